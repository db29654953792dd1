First full pass to GDS
======================

These runs took the block for the first time from synthesis through the
clock tree, global and detailed routing and fill to a merged GDS, and then
through the sign-off.
The flow behind the tree is the one in ``flow/`` (``cts``, ``cts_repair``,
``groute``, ``route``, ``finish``), with both corners timed from the clock
tree on.
Every stage ran on 8 threads, and the whole flow from the RTL to the GDS takes
about two and a half minutes, of which detailed routing takes ten seconds.

M = 5 trial
-----------

The first pass ran on the M = 5 netlist while M was still open.
It routed with no violation left after the router's sixth iteration and
passed the sign-off's slack and electrical checks with 84.7 ps of setup slack
and 7.5 ps of hold slack.
Its cell count after routing was not kept.

M = 6
-----

With M = 6 set from the first synthesis, the same flow gave these figures:

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS, SS
     - hold WNS, FF
     - notes
   * - placement (ideal clocks)
     - met
     - not timed
     - 54,794 cells, 52% utilization
   * - clock tree and repair
     - +20.3 ps
     - +8.0 ps
     - latency about 233 ps at SS, 1,041 hold buffers
   * - global route
     - +29.3 ps
     - +8.4 ps
     - no overflow, tightest gcell 113%
   * - detailed route and fill
     - 
     - 
     - 0 violations
   * - sign-off (extracted)
     - +55.7 ps
     - +9.0 ps
     - clock skew 37 ps, port skew 29 ps, clock slew 29 ps

The whole sign-off on this layout ended in SIGNOFF FAIL, with 24 checks
passed.
Every check of the layout itself passed: placement, grid, macros, routing,
DRC, LVS, parasitics, corners, slack, clocks, electrical, sdc, constrained,
exceptions, equiv and rtl.
These failed:

.. code-block:: text

   FAIL  structure    4 of 6 items passed, 57 s
         fail constant_output: 2 constant outputs not listed under [[allow]] what = "constant_output": s_axi_bresp[0], s_axi_rresp[0]
         fail unread_input: 8 unread inputs not listed under [[allow]] what = "unread_input": s_axi_araddr[0], s_axi_araddr[1], s_axi_awaddr[0], s_axi_awaddr[1], s_axi_wstrb[0] and 3 more
   ERROR power        0 of 1 items passed, 450 s
         error run: the workload test=workload,seed=1 fails on the final netlist: BENCH FAIL, after: cycle 8: scan_out differs: dut 0000001f, model 00000000
   FAIL  gatesim      11 of 22 items passed, 597 s

The structure check wants the two response bits that the AXI slave never
drives to 1, and the low address bits and byte strobes that it ignores,
listed with their reason in the sign-off configuration.
The testbench compares ``scan_out`` with the model, which ties it low as the
RTL does, while in the final netlist it follows the stitched chains, so every
netlist run fails in its eighth cycle, and with it the power and IR checks
that run the workload on that netlist.
Neither is a fault of the layout.

IR drop
-------

To see the drop before the testbench is mended, the power and IR checks were
run on a scratch copy of the project in which the ``scan_out`` comparison was
left out.
The workload then ran, and the drop failed the specification's 3%:

.. code-block:: text

   PASS  power        3 of 3 items passed, 461 s
   FAIL  ir           0 of 2 items passed, 614 s
         fail drop/VDD: 4.4644 % (at most 3), 28.1 mV at u_back.u_adaptation.u_table_b.u_ram (90.684, 107.04)
         fail drop/VSS: 3.336 % (at most 3), 21 mV at u_back.u_reversal.u_buffer0.u_ram (161.921, 61.872)
   figures: power_mw=55.291

The worst 20 um tiles were all at the edges of the die and at the SRAMs along
them, while the middle of the core dropped 1.5 to 3 mV.
The M8 mesh had a pitch of 21.6 um, so its last strap stood 19 um below the
north edge, and the current of the north row of SRAMs and cells ran sideways
through M7 straps 10.8 um apart.

.. code-block:: text

   worst drop on VDD by 20 um tile, mV (north row first)
   100   6.8   7.7  11.0  21.8  28.1   9.8  11.9  19.3
    80   7.3   6.8   8.5   9.5   9.8   6.3  23.8  11.0  26.0
    60   4.3   4.3   3.0   2.1   2.5   2.8   5.0   7.9  21.5
    40   2.3   2.4   1.6   2.3   2.0   2.1   2.8   7.0  19.1
    20   1.6   1.6   1.4   1.4   2.0   2.9   5.4   7.0   5.9
     0   0.9   1.7   1.6   1.5   2.0   2.9  19.0   6.7  19.6

The fix halves the pitch of the upper mesh: M7 straps every 5.4 um, and M8
and M9 every 10.8 um, which puts a strap of each within 11 um of every edge.
M8 and M9 carry power alone, and M7 had 14% of its tracks in use by signals
at global route.

With the denser mesh the same copy read 2.49% on VDD (15.7 mV), within the
limit, for the same 55.3 mW.
The layout kept its timing, but the sign-off now read only 5.7 ps of hold
slack at FF, against 9.0 ps before.

Hold margin
-----------

The channel top times the block flat, where hold inside a block has read a
few picoseconds worse than the block alone, so 5.7 ps leaves too little.
The hold margin of the repairs behind the tree and on the global routes went
from 8 and 5 ps to 15 ps each.
That took 2,239 hold buffers in place of about 1,560 and raised the
utilization from 53.1% to 53.3%.

.. list-table:: Sign-off figures of the M = 6 layouts
   :header-rows: 1

   * - layout
     - setup, SS
     - hold, FF
     - IR drop, VDD
     - cells
     - result
   * - first pass
     - +55.7 ps
     - +9.0 ps
     - 4.46% (on the copy)
     - 57,124
     - FAIL (structure, gatesim, power, ir)
   * - denser mesh
     - +59.4 ps
     - +5.7 ps
     - 2.49% (on the copy)
     - 
     - slack, electrical, clocks and routing pass
   * - hold margin 15 ps
     - +52.4 ps
     - +13.7 ps
     - 2.49%
     - 57,411
     - SIGNOFF PASS

The last run had the constant outputs and unread inputs listed in the
sign-off configuration and the testbench's ``scan_out`` comparison mended,
and it ended in SIGNOFF PASS with 28 checks passed.
Its clock skew was 25 ps, port skew 18 ps and clock slew 28 ps, and the
project's own checks (``make targets fourstate scan_shift``) passed: SLVT
1.8% of the cells, utilization 0.533, aspect ratio 1.499:1, and 664 and
668 ps of setup slack at SS on the two table write enables against their
250 ps margin.

Not checked: the drop is static, with the SRAMs at the specification's
powers and the activity of one workload, and the DRC deck ran on 44 of the
die's 216 windows.
The ECO is not started.

From a clean checkout
---------------------

``make signoff`` then ran in a fresh clone of commit 246b71d, with an empty
build folder, from synthesis through the GDS, the whole sign-off and the
project's own checks.
It gave the same figures as the run above (setup +52.4 ps at SS, hold
+13.7 ps at FF, 2.49% drop, 57,411 placed cells) and ended as follows:

.. code-block:: text

   SIGNOFF PASS pasni_det: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS SLVT share 1.8% of 57042 cells (limit 32%)
   PASS utilization 0.533 (target 0.52)
   PASS aspect ratio 1.499:1 (target 1.50:1)
   PASS table write enable setup slack at SS 668, 664 ps (margin 250 ps)
   scan_shift: every chain shifts its pattern through

The SLVT share counts the standard cells of LEF class CORE, without the taps,
so its total differs from the sign-off's placed-cell count.
