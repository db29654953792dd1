Timing closure of the base and ECO layouts
==========================================

Pasni-DET runs its core on ``clk`` at 850 MHz (1176.4 ps) and its AXI4-Lite
slave on ``axi_clk``, which the AXI clock gate passes on every other ``clk``
pulse, so the AXI registers see a 2352.8 ps period with edges on the core
clock's edges.
In mode ``shift`` the same tree carries a 10 ns scan clock, with ``scan_en``
held high and every clock gate open.
This record says where the timing margin of each path class lies in both
revisions, what limits it and what we would do if a class needed more.
It is written for the channel top's team, who will time the block flat.

All figures were measured on the final layouts in place (base
``build/flow/final``, ECO ``build/eco/final``) with the parasitics that each
sign-off extracted for its corner (``parasitics/SS.spef`` and ``FF.spef`` in
``build/signoff/pasni_det`` and ``build/signoff/eco``).
Each corner and mode ran in a timer run of its own, on 4 threads, with
the constraints of ``constraints/`` read behind the built tree, as the
sign-off reads them.
Times are in ps.

How the figures were made
-------------------------

Two scripts of ours do the measuring, and ``scripts/closure.mk`` runs them.
None of its targets depends on the layout stages, so they never rebuild a
database.

.. list-table::
   :header-rows: 1

   * - target
     - script
     - timer runs
     - wall time
     - output, in ``build/closure/``
   * - ``make clock_tree``
     - ``scripts/clock_tree.tcl``
     - 4 (base and ECO, SS and FF, mode ``func``)
     - 9 to 11 s
     - ``base/clock_tree_ss.txt`` and the like
   * - ``make clock_tree_bad``
     - ``scripts/clock_tree.tcl``
     - 1, on ``build/repair/repair.odb``
     - 3 s
     - ``bad/clock_tree_ss.log``, must fail
   * - ``make closure_paths``
     - ``scripts/closure_paths.tcl``
     - 8 (base and ECO, ``func`` and ``shift``, SS and FF)
     - 17 to 19 s
     - ``base/paths_func_ss.txt`` and the like
   * - ``make closure``
     - all three
     - 13
     - 29 s
     -

The clock tree table below comes from ``make clock_tree``.
Every path table, the hold buffer counts and the slew, capacitance and fanout
figures come from ``make closure_paths``, which also writes the two table
write-enable paths in full into its logs.
The comparison with the sign-off was made from the same outputs and the
sign-off's per-endpoint slacks (``timing/<mode>/<corner>/sta.tsv``), outside
these targets, and so were the OpenROAD runs quoted under
`Where our figures differ`_.

A clock arrival here is the rising edge halfway between the early and the
late arrival, as the port budgets count it.
``clock_tree.tcl`` first checks that every clock sink hangs on a tree buffer,
directly or behind a clock gate, and stops with a ``FAIL`` line and exit 1
where one does not, because an insertion delay without a tree means nothing.
On the placed database before the tree, all 5330 sinks hang on the port:

.. code-block:: text

   FAIL clock tree figures placed SS
        u_back.u_adaptation.u_table_a.u_ram/clk is driven by the port, not by the tree
        ...
        5330 of 5330 clock sinks hang on no tree buffer
        no clock tree buffer in the layout
   clock_tree fails on build/repair/repair.odb, as it must

``closure_paths.tcl`` takes the worst setup and the worst hold path of each
class from the timer's full report and adds up its delays by kind.
The sums must give the reported slack back to within 0.5 ps, and a class that
finds no path fails the run (only ``scan_en`` may be empty, in ``shift``).
In the path tables, *cells* is the sum of cell delays with the launch
register's clock-to-output, and *n* counts the stages after it.
*Wire* is the sum of net delays, *SRAM* is a memory's clock-to-output with
its 10% derate, and *skew* is the capture clock's latency less the launch
clock's, with the reconvergence credit added.
Because the launch clock is late and the capture clock early under the 5%
derate, two registers with the same nominal arrival on the 225 ps tree still
show up to about -22 ps of skew at SS, less the credit for the tree they
share.

Agreement with the sign-off
---------------------------

The headline figures agree with the sign-off reports to within 1 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - sign-off, base
     - ours, base
     - sign-off, ECO
     - ours, ECO
   * - setup slack, ``func``, SS / FF
     - 52.4 / 253.0
     - 51.7 / 253.2
     - 52.4 / 253.1
     - 51.7 / 253.3
   * - hold slack, ``func``, SS / FF
     - 28.2 / 13.7
     - 28.2 / 13.7
     - 28.7 / 13.7
     - 28.8 / 13.7
   * - setup slack, ``shift``, SS / FF
     - 4493.8 / 4711.8
     - 4493.0 / 4712.5
     - 4493.9 / 4711.9
     - 4493.2 / 4712.6
   * - hold slack, ``shift``, SS / FF
     - 28.2 / 13.7
     - 28.2 / 12.9
     - 28.7 / 13.7
     - 28.8 / 12.9
   * - mean ``clk`` arrival at the registers, SS / FF
     - 224.8 / 130.5
     - 224.7 / 130.5
     - 224.9 / 130.5
     - 224.7 / 130.6
   * - mean ``axi_clk`` arrival, SS / FF
     - 223.5 / 126.5
     - 223.5 / 126.6
     - 223.5 / 126.5
     - 223.5 / 126.6
   * - spread of register clock arrivals, SS
     - 25.3
     - 25.4
     - 25.6
     - 25.7
   * - worst slew, SS
     - 236.3
     - 236.2
     - 236.3
     - 236.2
   * - worst capacitance (fF)
     - 8.36
     - 8.36
     - 8.36
     - 8.36

Class by class the figures do not all agree so closely.
Port paths timed against a reference register differ by up to 31 ps, because
the two timers take that register's clock on different sides of the derate,
and a few core paths differ by 3 to 15 ps.
Every case is listed under `Where our figures differ`_, and in every case
ours is the smaller margin.

Clock tree
----------

The tree has 403 buffers under one BUFx12f root.
Most registers sit behind clock gates, and the tree was built for at most
25 ps of skew over the register sinks, which came out at 25.4 ps at SS.
The ten SRAMs hang on leaf buffers of their own, chosen to bring each one
near the registers' mean arrival (``runs/sram_clocks.rst``).
Offsets are taken from the core registers' mean at the same corner, and ECO
figures are given in parentheses where they differ.

.. list-table::
   :header-rows: 1

   * - sinks
     - SS arrival, min / mean / max
     - SS offset
     - FF arrival, min / mean / max
     - FF offset
   * - core registers (5173, ECO 5177)
     - 217.7 / 224.7 / 243.1 (243.4)
     - spread 25.4 (25.7)
     - 124.5 / 130.5 / 140.1 (141.7)
     - spread 15.6 (17.2)
   * - AXI registers behind the gate (143)
     - 220.6 / 223.5 / 227.1
     - spread 6.6
     - 124.4 / 126.6 / 129.2
     - spread 4.8
   * - AXI clock gate, ``CLK`` / ``GCLK``
     - 97.5 / 123.4
     -
     - 55.7 / 69.5
     -
   * - response table A / B
     - 221.8 / 226.9 (227.6)
     - -2.9 / +2.3 (+2.9)
     - 128.5 / 132.1 (132.6)
     - -2.0 / +1.6
   * - delay buffer A / B
     - 221.5 / 221.5
     - -3.2 / -3.2
     - 129.3 / 128.4
     - -1.2 / -2.1
   * - history bank 0 (``rclk``)
     - 246.0 (246.7)
     - +21.3 (+22.0)
     - 142.8 (143.2)
     - +12.3
   * - history bank 1
     - 205.8 (206.1)
     - -18.9 (-18.6)
     - 118.7
     - -11.8
   * - history bank 2 / 3
     - 214.2 / 215.2
     - -10.5 / -9.4
     - 123.2 / 124.3
     - -7.3 / -6.2
   * - reversal buffer 0 / 1
     - 233.1 / 233.6 (233.5 / 233.9)
     - +8.5 / +8.9
     - 133.2 / 133.7
     - +2.7 / +3.1
   * - west port registers (23)
     - 218.3 to 226.5
     - at most 6.4 from the mean
     - 125.7 to 133.7
     - at most 4.8
   * - east port registers (200)
     - 228.1 to 229.6
     - at most 4.9 (5.1)
     - 131.5 to 133.5
     - at most 3.0
   * - north port registers (80)
     - 222.1 to 227.1
     - at most 3.7 from the AXI mean
     - 125.1 to 129.2
     - at most 2.6

A history bank's ``wclk`` arrives 0.6 ps after its ``rclk``.
The port registers are those that take an interface's inputs or drive its
outputs.
The east side counts 200 because ``dec_ready`` reaches every entry of the
output queue.
The sign-off's port skew of 18.4 ps (base, SS) is a different figure, taken
over every register that any port reaches, ``scan_en`` and the resets
included, and its worst pin is ``u_back.u_history.data_bank[0]``.

The AXI branch leaves the tree at 97.5 ps, well above the leaves, so its
registers need their own depth of buffers behind the gate to land on the core
registers' mean, which they do within 1.2 ps at SS.
History banks 0 and 1 sit 22 ps late and 19 ps early at SS.
The clock tree stage placed them within 9 ps of the mean from estimated
parasitics, and routing moved them.
A late bank clock helps the paths into the bank and costs the paths out of
it.
Bank 0 sets the limit of the history outputs, at 415.9 ps, which is far from
tight, and the history inputs are limited at bank 3.
If the history paths ever needed the margin, the first step would be to move
those two leaf buffers to the next candidate net, as the clock tree stage
already does for every SRAM.

The worst clock slew is 39.3 ps at a register (SS, against the 40 ps that the
tree was built for) and 67.1 ps at the ``wclk`` pin of history bank 2, whose
two clock pins load one BUFx8 with 50 fF.
The sign-off holds register clock pins to 60 ps at TT and passes at 28.0 ps.
No SRAM clock pin has a slew limit in the constraints.

Margins by class, mode ``func``
-------------------------------

The summary gives the slack of each class at both corners, with the ECO's in
parentheses where it differs by 0.5 ps or more.
Setup is always tightest at SS and hold at FF, so the detail tables that
follow give those two checks.

=======================  =============  =============  =============  ===========
class                    setup SS       setup FF       hold SS        hold FF
=======================  =============  =============  =============  ===========
loop, candidate half     54.0           535.2          56.5           22.1
loop, select half        61.4           541.7          54.2           24.4
west inputs              134.8          253.2          40.9           17.8
west outputs             213.1          294.4          70.1           33.2
east inputs              138.7          357.9          62.5           30.6
east outputs             364.5          479.5          107.0          48.3
AXI inputs               1138.0         1250.3         43.4           16.7
AXI outputs              1118.5         1244.0         91.9           45.1
AXI to core              478.7 (479.2)  768.1          104.7 (88.2)   32.1
core to AXI              768.3 (767.3)  935.2 (934.6)  36.7           18.4
delay buffer inputs      356.1 (354.3)  697.8 (697.0)  63.3 (64.4)    14.4 (15.0)
delay buffer outputs     760.7          826.2          189.9          185.3
response table inputs    51.7           411.5          95.0 (109.2)   24.7 (30.8)
response table outputs   51.7           411.5          179.6 (180.1)  161.5
table write enables      670.0 (590.0)  865.5 (820.9)  95.0 (163.9)   24.7 (59.9)
history bank inputs      89.5 (87.7)    541.0 (540.0)  70.2 (70.9)    25.0
history bank outputs     415.9 (415.3)  627.5          172.8          179.5
reversal buffer inputs   368.1 (366.8)  709.2 (708.5)  87.2           21.5
reversal buffer outputs  750.2          824.6          194.0          184.3
core reset rst_n         111.7 (110.8)  309.9 (309.4)  75.5           39.0 (38.3)
AXI reset axi_rst_n      898.7          1001.8         46.1           28.9
AXI clock enable         274.3          391.7          182.6          103.8
scan_en                  95.3           281.4          47.2           24.9
scan chain (SI)          723.6          914.6          28.2 (28.8)    14.5
scan_in                  317.0          423.5          39.0           13.7
scan_out                 314.0          424.5          126.9          58.4
all paths                51.7           253.2          28.2 (28.8)    13.7
=======================  =============  =============  =============  ===========

In ``func`` the scan inputs and the ``scan_en`` pin carry half a core period of
input delay, and the scan hops are timed at the core clock, because
``scan_en`` is not held there.
The hold figures of the scan hops therefore appear in this mode too.

Survivor loop
^^^^^^^^^^^^^

====================  ========  =====  ==============================================================================================  =========  ====  ====  ====
class                 check     slack  path                                                                                            cells (n)  wire  SRAM  skew
====================  ========  =====  ==============================================================================================  =========  ====  ====  ====
loop, candidate half  SS setup  54.0   u_front.u_survivor_select.survivor_older[4] to u_front.u_candidate_network.cand_beat[402]/D     1016 (30)  8           -47
loop, candidate half  FF hold   22.1   u_front.u_survivor_select.survivor_level[5] to u_front.u_candidate_network.parent_level[5]/D    44 (2)     1           +9
loop, select half     SS setup  61.4   u_front.u_candidate_network.cand_beat[484] to u_front.u_survivor_select.survivor_metric[39]/D   1011 (23)  33          -14
loop, select half     FF hold   24.4   u_front.u_candidate_network.cand_metric[57] to u_front.u_survivor_select.survivor_metric[29]/D  58 (3)     1           +21
====================  ========  =====  ==============================================================================================  =========  ====  ====  ====

Both halves fill a full cycle with logic, 30 stages of metric add and
pairwise compare in the candidate network and 23 stages of kill, rank and
metric steering in the select.
Wire adds only 8 and 33 ps.
Of the candidate half's -47 ps of skew, about 17 ps is real, because the
survivor register's leaves arrive at 242 ps and the loop register's, behind
``u_loop_gate``, at 225 ps.
The same offset gives the select half 17 ps, and without it the halves would
have about 71 and 45 ps.
The loop is limited by its logic depth, and it has no pipelining to give,
since it must close every two cycles.
The next step would be SLVT on the two compare chains, because the block uses
1.8% SLVT against the 32% allowed, and only then moving the offset between
the two registers, which helps one half at the cost of the other.

West, front-end link
^^^^^^^^^^^^^^^^^^^^

============  ========  =====  ============================================================  =========  ====  ====  ====
class         check     slack  path                                                          cells (n)  wire  SRAM  skew
============  ========  =====  ============================================================  =========  ====  ====  ====
west inputs   SS setup  134.8  fe_sector_start to u_front.u_capture.capture_start/D          154 (4)    27          -36
west inputs   FF hold   17.8   fe_sample_b[3] to u_front.u_capture.capture_sample_b[3]/D     42 (4)     1           +15
west outputs  SS setup  213.1  u_front.u_west_output.fe_tent_valid to fe_tent_valid          136 (3)    3           -25
west outputs  FF hold   33.2   u_front.u_west_output.fe_tent_offset[1] to fe_tent_offset[1]  56 (3)     2           +17
============  ========  =====  ============================================================  =========  ====  ====  ====

The 765 ps budget leaves the capture registers 411 ps.
``fe_sector_start`` also feeds logic beyond its capture flop, so its input
buffer drives 15.7 fF and 20 ps of wire, and the flop's synchronous reset
puts an AND2 in front of it.
The outputs leave ``u_west_output`` through one output buffer each.
West inputs are limited by the budget itself.
The next step would be a separate input buffer for the capture flop's
branch, so that the pin sees only that branch, which is a repair change and
needs no RTL change.
Hold at FF is limited by the zero minimum input delay, which the 65 hold
buffers on input paths into core registers cover.

East, decision stream
^^^^^^^^^^^^^^^^^^^^^

============  ========  =====  ==============================================  =========  ====  ====  ====
class         check     slack  path                                            cells (n)  wire  SRAM  skew
============  ========  =====  ==============================================  =========  ====  ====  ====
east inputs   SS setup  138.7  dec_ready to u_back.u_output.entry[3][12]/D     405 (12)   9           -35
east inputs   FF hold   30.6   dec_ready to u_back.u_output.entry_valid[5]/D   64 (6)     2           +21
east outputs  SS setup  364.5  u_back.u_output.entry_valid[0] to dec_count[1]  214 (4)    6           -27
east outputs  FF hold   48.3   u_back.u_output.entry[0][11] to dec_data[11]    69 (4)     1           +14
============  ========  =====  ==============================================  =========  ====  ====  ====

``dec_ready`` steers every entry of the output queue, so it passes 12 stages
before the entry registers, and it limits the east side at 139 ps.
If more were needed, we would register ``dec_ready`` inside the block, which
needs one more queue entry to absorb the extra cycle of ready latency.

AXI4-Lite
^^^^^^^^^

===========  ========  ======  =========================================  =========  ====  ====  ====
class        check     slack   path                                       cells (n)  wire  SRAM  skew
===========  ========  ======  =========================================  =========  ====  ====  ====
AXI inputs   SS setup  1138.0  s_axi_rready to u_axi.state[0]/D           177 (8)    2           -36
AXI inputs   FF hold   16.7    s_axi_wdata[30] to u_axi.write_data[30]/D  52 (4)     1           +22
AXI outputs  SS setup  1118.5  u_axi.state[1] to s_axi_awready            240 (4)    3           -15
AXI outputs  FF hold   45.1    u_axi.state[2] to s_axi_arready            58 (3)     1           +6
===========  ========  ======  =========================================  =========  ====  ====  ====

With 940 ps of budget in a 2352.8 ps period, the AXI ports keep more than a
core period of setup slack.
Their hold at FF (16.7 ps on ``s_axi_wdata[30]``) rests on the 142 hold
buffers on the AXI inputs, since the minimum input delay is zero.
Nothing here needs a next step.

AXI to core and core to AXI
^^^^^^^^^^^^^^^^^^^^^^^^^^^

===========  ========  =====  ==========================================================================  =========  ====  ====  ====
class        check     slack  path                                                                        cells (n)  wire  SRAM  skew
===========  ========  =====  ==========================================================================  =========  ====  ====  ====
AXI to core  SS setup  478.7  u_axi.request_address[10] to u_back.u_adaptation.u_table_b.u_ram/wd_in[25]  568 (13)   20          -25
AXI to core  FF hold   32.1   u_axi.staged_data[0] to u_back.u_adaptation.u_table_b.u_ram/wd_in[0]        108 (6)    3           +21
core to AXI  SS setup  768.3  u_registers.core_up to u_axi.read_data[6]/D                                 304 (10)   4           -41
core to AXI  FF hold   18.4   u_registers.acknowledge_data[21] to u_axi.read_data[21]/D                   41 (2)     0           +9
===========  ========  =====  ==========================================================================  =========  ====  ====  ====

Both clocks come from one tree and the transfers are timed as single-cycle
paths from the launching edge to the next capturing edge.
The AXI-to-core limit is a table load, from ``request_address`` through the
table's write-data selection to ``wd_in`` of table B, 479 ps at SS.
Core to AXI is a register read into ``read_data``.
Both have several hundred ps to spare.
In the ECO the new THRESHOLD registers take their value from
``u_axi.staged_data``, and that is the AXI-to-core hold at SS (88.2 ps, from
104.7).

SRAM inputs and outputs
^^^^^^^^^^^^^^^^^^^^^^^

=======================  ========  =====  ==========================================================================================  =========  ====  ====  ====
class                    check     slack  path                                                                                        cells (n)  wire  SRAM  skew
=======================  ========  =====  ==========================================================================================  =========  ====  ====  ====
delay buffer inputs      SS setup  356.1  u_front.u_capture.capture_valid to u_back.u_delay.u_delay_a.u_ram/addr_in[7]                676 (18)   35          -25
delay buffer inputs      FF hold   14.4   u_back.u_delay.write_word[6] to u_back.u_delay.u_delay_a.u_ram/addr_in[6]                   56 (3)     23          +7
delay buffer outputs     SS setup  760.7  u_back.u_delay.u_delay_a.u_ram to u_back.u_adaptation.record_sample_a[2]/D                  97 (2)     4     240   -16
delay buffer outputs     FF hold   185.3  u_back.u_delay.u_delay_b.u_ram to u_back.u_adaptation.record_sample_b[6]/D                  14 (1)     0     196   +13
response table inputs    SS setup  51.7   u_back.u_adaptation.u_table_b.u_ram to u_back.u_adaptation.u_table_b.u_ram/wd_in[45]        792 (23)   7     240   +0
response table inputs    FF hold   24.7   u_back.u_adaptation.adapt_write_b to u_back.u_adaptation.u_table_b.u_ram/we_in              76 (4)     5           -2
response table outputs   SS setup  51.7   u_back.u_adaptation.u_table_b.u_ram to u_back.u_adaptation.u_table_b.u_ram/wd_in[45]        792 (23)   7     240   +0
response table outputs   FF hold   161.5  u_back.u_adaptation.u_table_b.u_ram to u_back.u_adaptation.u_table_b.u_ram/wd_in[17]        22 (1)     1     196   +0
table write enables      SS setup  670.0  u_front.u_capture.capture_valid to u_back.u_adaptation.u_table_b.u_ram/we_in                388 (8)    8           -25
table write enables      FF hold   24.7   u_back.u_adaptation.adapt_write_b to u_back.u_adaptation.u_table_b.u_ram/we_in              76 (4)     5           -2
history bank inputs      SS setup  89.5   u_front.u_survivor_select.survivor_newer[0] to u_back.u_history.u_bank3.u_ram/wdata_in[42]  922 (23)   38          -41
history bank inputs      FF hold   25.0   u_back.u_traceback.count[4] to u_back.u_history.u_bank3.u_ram/raddr_in[4]                   74 (4)     9           +0
history bank outputs     SS setup  415.9  u_back.u_history.u_bank0.u_ram to u_back.u_traceback.trace_decision[3]/D                    408 (7)    23    240   -33
history bank outputs     FF hold   179.5  u_back.u_history.u_bank3.u_ram to u_back.u_traceback.trace_decision[4]/D                    14 (1)     1     196   +20
reversal buffer inputs   SS setup  368.1  u_front.u_capture.capture_valid to u_back.u_reversal.u_buffer0.u_ram/ce_in                  689 (19)   15          -19
reversal buffer inputs   FF hold   21.5   u_back.u_traceback.trace_decision[8] to u_back.u_reversal.u_buffer1.u_ram/wd_in[8]          81 (5)     10          +12
reversal buffer outputs  SS setup  750.2  u_back.u_reversal.u_buffer1.u_ram to u_back.u_adaptation.record_padding/D                   96 (2)     3     240   -31
reversal buffer outputs  FF hold   184.3  u_back.u_reversal.u_buffer0.u_ram to u_back.u_adaptation.record_reliability[1]/D            16 (1)     1     196   +17
=======================  ========  =====  ==========================================================================================  =========  ====  ====  ====

Every memory pin has a 50 ps setup and a 50 ps hold check against its clock
pin, and the outputs carry 218 ps of access time, derated to 240 ps late and
196 ps early.
The tightest path of the whole block is the response-table update, 51.7 ps
at SS in both revisions.
Table B is read, the LMS update runs through 23 stages, and the result is
written back into the same table.
The same path is the worst table output, so the two table rows agree.
It is limited by the access time plus the update logic in one cycle.
The next step would be SLVT on the update adder.
After that would come a register between the update and ``wd_in``, which
delays the write by a cycle and needs a check of back-to-back updates to one
table word.
The history bank inputs follow at 89.5 ps (87.7 in the ECO), where the new
survivors go through the history row into the bank's write data.
Their next step is the same kind of SLVT swap.
The delay and reversal buffer inputs have more than 350 ps.
The memory outputs keep more than 400 ps at SS, and the longest of them is
the history read through 7 stages of traceback.
At FF, hold into the delay buffer address (14.4 ps), the reversal buffer
data (21.5 ps) and the table write enable (24.7 ps) are the smallest memory
margins, and the 50 ps hold checks are what the 750 hold buffers on memory
inputs are for.

Table write enable
^^^^^^^^^^^^^^^^^^

The ECO was planned on the expectation that the table write enable would be
tight against macro setup in the densest channel, and the specification keeps
at least 250 ps there for the ECO's compare (section Margins).
The base keeps 664 ps (``make targets``, which times with the flow's own
extraction).
With the sign-off's parasitics the two enables keep 673.5 ps (table A) and
670.0 ps (table B) at SS.
The enable of table B reaches ``we_in`` this way:

.. code-block:: text

   Startpoint: u_front.u_capture.capture_valid$_SDFF_PP0_
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_back.u_adaptation.u_table_b.u_ram
             (rising edge-triggered flip-flop clocked by clk)
      Cap   Slew  Delay   Time   Description
                    0.0    0.0   clock clk (rise edge)
                  244.0  244.0   clock network delay (propagated)
            20.9    0.0  244.0 ^ u_front.u_capture.capture_valid$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
      6.2   72.2   93.7  337.7 v u_front.u_capture.capture_valid$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
      2.2   19.5   40.3  378.8 v _057504_/Y (OR2x2_ASAP7_75t_L)
      3.3   22.9   35.8  414.8 v _057506_/Y (OR2x2_ASAP7_75t_L)
      1.8   21.9   32.1  447.0 v _057615_/Y (AO21x1_ASAP7_75t_L)
      7.8   42.5   39.2  486.3 v _057616_/Y (OA21x2_ASAP7_75t_L)
      1.1   13.8   33.1  520.8 v _057728_/Y (OR2x2_ASAP7_75t_L)
     10.7   63.2   67.3  588.2 v _069085_/Y (AO32x2_ASAP7_75t_L)
      5.2   29.9   46.4  639.7 v hold6695/Y (BUFx2_ASAP7_75t_L)
            22.5    0.6  640.3 v u_back.u_adaptation.u_table_b.u_ram/we_in (fakeram_32x46)
                         640.3   data arrival time
                 1176.4 1176.4   clock clk (rise edge)
                  210.9 1387.3   clock network delay (propagated)
                  -35.0 1352.3   clock uncertainty
                    8.0 1360.3   clock reconvergence pessimism
                        1360.3 ^ u_back.u_adaptation.u_table_b.u_ram/clk (fakeram_32x46)
                  -50.0 1310.3   library setup time
                        1310.3   data required time
                         670.0   slack (MET)

The enable is ``(axi_write_b && !replacing) || (adapt_write_b && !slot_go)``.
Both write flags are registers, and the longest input is ``slot_go``, the
slot decode of the capture stage, five gates deep from ``capture_valid``.
So the enable is short by construction, and that is why it is long on
slack.
No constraint is missing from it.
The check at ``we_in`` is the macro's own ``setup_rising`` arc to ``clk``
(50 ps), a plain single-cycle check on ``clk`` at its full period.
The constraints hold no false path, multicycle path or case setting in
``func``, and the endpoint is in the timer's ``clk`` group like any register.
Its hold check is the matching 50 ps ``hold_rising`` arc, which one hold
buffer (``hold6695``, ``hold8821`` for table A) satisfies.
What is tight at the table is its write data, as the previous section shows.

In the ECO the enable also compares the record's reliability with
THRESHOLD, and it now starts at ``u_back.u_adaptation.record_reliability[2]``:

.. code-block:: text

      Cap   Slew  Delay   Time   Description
      5.5   79.1   91.1  337.2 ^ u_back.u_adaptation.record_reliability[2]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     10.2  104.3   66.7  405.7 v _058336_/Y (INVx1_ASAP7_75t_L)
      1.2   22.3   60.4  472.2 v eco_057936/Y (AO32x1_ASAP7_75t_L)
      1.1   23.6   52.1  524.4 v eco_057938/Y (OA331x1_ASAP7_75t_L)
      1.9   24.8   34.0  558.6 v eco_057939/Y (AO21x1_ASAP7_75t_L)
     15.5  144.8   95.7  654.3 v eco_069430/Y (AO32x1_ASAP7_75t_L)
      5.2   32.9   59.1  720.4 v hold6695/Y (BUFx2_ASAP7_75t_L)
            24.7    0.6  721.0 v u_back.u_adaptation.u_table_b.u_ram/we_in (fakeram_32x46)
                         589.9   slack (MET)

Table B keeps 589.9 ps and table A 596.7 ps at SS (820.9 and 823.8 ps at FF),
well above the 250 ps that the base set aside.
Much of the new path is drive strength.
``eco_069430`` is an AO32x1 where the base had an AO32x2, and it drives the
hold buffer with a 145 ps slew.
The base inverter ``_058336_``, whose output the compare taps, now drives
10 fF and takes 66.7 ps.
If this margin were ever needed, upsizing those two cells would come first.

Resets and clock control
^^^^^^^^^^^^^^^^^^^^^^^^

===================  ========  =====  =============================================================  =========  ====  ====  ====
class                check     slack  path                                                           cells (n)  wire  SRAM  skew
===================  ========  =====  =============================================================  =========  ====  ====  ====
core reset rst_n     SS setup  111.7  rst_n to u_back.u_output.u_fifo_gate.u_icg/ENA                 236 (6)    35          -118
core reset rst_n     FF hold   39.0   rst_n to u_front.sample_5/D                                    60 (5)     16          +25
AXI reset axi_rst_n  SS setup  898.7  axi_rst_n to u_axi.state[1]/D                                  157 (6)    26          -36
AXI reset axi_rst_n  FF hold   28.9   axi_rst_n to u_axi.state[4]/D                                  42 (5)     19          +20
AXI clock enable     SS setup  274.3  axi_clk_en to u_axi_clock_gate.u_icg/ENA                       48 (1)     21          -154
AXI clock enable     FF hold   103.8  axi_clk_en to u_axi_clock_gate.u_icg/ENA                       19 (1)     18          -61
scan_en              SS setup  95.3   scan_en to u_front.u_working_set.g_word[43].u_gate_a.u_icg/SE  258 (8)    53          -90
scan_en              FF hold   24.9   scan_en to u_front.u_working_set.g_word[5].word_b[4]/SE        47 (3)     8           +20
===================  ========  =====  =============================================================  =========  ====  ====  ====

``rst_n`` and ``axi_clk_en`` get half a clock period of input delay, and
``axi_rst_n`` half an AXI period.
The core reset is limited at 111.7 ps by the enable of the output queue's
clock gate (``u_fifo_gate``).
A gate's enable is checked against the gate's own clock pin, which sits about
100 ps higher in the tree than the registers that the input budget is
counted from.
The AXI clock enable has the same shape with one cell and 274 ps.
If the reset needed more, the first step would be to register ``rst_n`` once
inside the block, which delays the reset by a cycle and must be checked
against the reset lengths in the specification.
The second would be to agree a smaller share of the period with the channel
top's reset controller.
``scan_en`` in ``func`` reaches a working-set clock gate's test enable through
its buffer tree in 8 stages, with 95.3 ps to spare.
That figure only matters if a tester switches ``scan_en`` at the core clock.

Scan
^^^^

In ``func`` the scan rows of the summary are timed at the core clock.
In ``shift`` every register is clocked at 10 ns, so setup has more than
4.4 ns everywhere and only hold matters:

===============  ========  ========  ===========  =======
class            setup SS  setup FF  hold SS      hold FF
===============  ========  ========  ===========  =======
scan chain (SI)  9547.2    9738.2    28.2 (28.8)  14.5
scan_in          4729.5    4836.3    38.5         12.9
scan_out         4725.4    4835.5    127.6        59.4
all paths        4493.0    4712.5    28.2 (28.8)  12.9
===============  ========  ========  ===========  =======

===============  =======  =====  ===========================================================================================  =========  ====  ====  ====
class            check    slack  path                                                                                         cells (n)  wire  SRAM  skew
===============  =======  =====  ===========================================================================================  =========  ====  ====  ====
scan chain (SI)  SS hold  28.2   u_registers.g_counter[3].value[1] to u_axi.staged_data[31]/SI                                64 (1)     0           +19
scan chain (SI)  FF hold  14.5   u_front.u_working_set.g_word[29].word_b[3] to u_front.u_working_set.g_word[37].word_b[2]/SI  32 (1)     0           +6
scan_in          SS hold  38.5   scan_in[3] to u_front.u_branch_metric.branch_metric[310]/SI                                  81 (3)     9           +34
scan_in          FF hold  12.9   scan_in[3] to u_front.u_branch_metric.branch_metric[310]/SI                                  40 (3)     8           +21
scan_out         SS hold  127.6  u_front.u_working_set.g_word[49].word_a[11] to scan_out[0]                                   154 (3)    14          +33
scan_out         FF hold  59.4   u_front.u_candidate_network.cand_beat[132] to scan_out[3]                                    75 (2)     8           +15
===============  =======  =====  ===========================================================================================  =========  ====  ====  ====

The hold of the scan hops is the same as in ``func``, since the tree and the
hops are the same, and it is limited by neighbouring flops on different
leaves.
The ``scan_in`` hold is 0.8 ps lower at FF, because ``shift`` counts its input
delay from the scan clock's mean arrival.
A scan hop has no logic between ``QN`` and ``SI``, so at FF a hop whose
capture leaf is later than its launch leaf gets a hold buffer, and that is
where most hold buffers went (next section).
Chains ordered by clock leaf would remove many of them.
No class needs more hold margin, so that is an area saving, not a timing
step.

Hold buffers
------------

The hold repair behind the tree and on the global routes left 2271 buffers
in the base (1518 BUFx2, 753 BUFx4).
The ECO removed one of them with the old enable cone, so it has 2270.
Each buffer is counted once by the start and the kind of endpoint of the
paths it serves, and once by where it stands.
Where a buffer feeds several kinds, a memory counts before a register and a
register before a scan input.

.. list-table::
   :header-rows: 1

   * - paths served
     - base
     - ECO
   * - register to scan input (scan hop)
     - 1205
     - 1205
   * - register to a response table
     - 279
     - 278
   * - register to a delay buffer
     - 239
     - 239
   * - register to a history bank
     - 154
     - 154
   * - register to a reversal buffer
     - 59
     - 59
   * - a memory to a response table
     - 19
     - 19
   * - input port to AXI register
     - 142
     - 142
   * - input port to core register
     - 65
     - 65
   * - input port to scan input
     - 14
     - 14
   * - register to core register
     - 94
     - 94
   * - register to AXI register
     - 1
     - 1

.. list-table::
   :header-rows: 1

   * - where, within 10 um of a memory or 20 um of an edge
     - base
   * - beside the response tables
     - 567
   * - beside the delay buffers
     - 363
   * - beside the history banks
     - 289
   * - beside the reversal buffers
     - 66
   * - north edge (AXI pins)
     - 220
   * - west edge (front-end pins)
     - 205
   * - south edge (scan, resets)
     - 183
   * - elsewhere in the core
     - 378

Half of the buffers serve scan hops and a third serve the memories' 50 ps
hold checks.
The channel between the response tables holds the most, 567.

Slew, capacitance and fanout
----------------------------

The worst data slew is 236.2 ps at SS on ``_101402_/B`` (an OA21x2 input),
against the library limit of 320 ps, and 129.5 ps at FF.
The worst capacitance is 8.36 fF on ``_094137_/Y`` against 23.04 fF.
The largest fanout is 81, on ``net4593``, which the repair buffer
``rebuffer4598`` (BUFx10) drives.
The constraints set no fanout limit.
The ECO changes none of these by more than 0.01.

Where our figures differ
------------------------

The first column is our slack, the second the sign-off's slack at the same
endpoint (``sta.tsv``), both for the base in ``func``.
Endpoints where ours is larger are left out, because there the sign-off's
worst path starts outside our class.

.. list-table::
   :header-rows: 1

   * - paths
     - ours, SS / FF
     - sign-off, SS / FF
     - cause
   * - west outputs (``fe_tent_valid``), setup
     - 213.1 / 294.4
     - 242.1 / 310.0
     - reference register's clock
   * - east outputs (``dec_count[1]``), setup
     - 364.5 / 479.5
     - 388.2 / 495.0
     - reference register's clock
   * - AXI outputs (``s_axi_awready``), setup
     - 1118.5 / 1244.0
     - 1132.9 / 1252.3
     - reference register's clock
   * - AXI inputs (``u_axi.state[6]``), hold
     - 43.4 / 16.7
     - 68.7 / 27.3
     - reference register's clock
   * - ``axi_rst_n`` (``u_axi.state[4]``), hold
     - 46.1 / 28.9
     - 67.5 / 38.4
     - reference register's clock
   * - ``scan_out[1]``, setup
     - 314.0 / 424.5
     - 343.2 / 436.4
     - reference register's clock
   * - table B write enable, hold
     - 95.0 / 24.7
     - 109.9 / 31.1
     - one gate's delay
   * - history bank 0 to ``trace_decision[3]``, setup
     - 415.9 / 627.5
     - 427.4 / 634.3
     - not traced
   * - survivor to loop register, setup
     - 54.0 / 535.2
     - 54.3 / 541.8
     - not traced
   * - ``core_up`` to ``read_data[6]``, setup
     - 768.3 / 935.2
     - 774.5 / 938.6
     - not traced

The port outputs, the AXI-side inputs and the scan outputs are timed against
the clock arrival at a reference register, which ``at_mean_arrival`` (the
procedure that the constraints source) picks near the mean.
To find where the difference comes from, we timed ``dec_count[1]`` and
``s_axi_rready`` in an OpenROAD run of our own on the sign-off's
database and parasitics.
Under our timer the procedure picks another register
(``cand_beat[383]`` against ``cand_beat[131]``), and our timer takes that
register's clock on the pessimistic side of the derate (early for setup,
late for hold), where the sign-off takes the other side.
On the AXI-side inputs the sign-off also credits 18.9 ps of reconvergence that
ours does not.
This is about 10% of the insertion delay, so 24 to 31 ps at SS and 12 to
16 ps at FF, and inputs on ``clk`` agree to within 3 ps.
We keep our figures as the conservative ones, and the channel top's flat
timing will replace both.

On the table B write enable, our timer gives the AO32x2 ``_069085_`` 35.5 ps
on the hold path, where OpenROAD on the same database gives 50.7 ps and our
timer's own ``report_dcalc`` table lookup gives about 52 ps.
Our hold figure is the smaller by 15 ps at SS and 6 ps at FF, and the cause
inside our timer was not found.
The ECO removed that gate from the path, and the ECO's hold figures at the
enables agree with the sign-off's to 1 ps.

In the ECO our table write enables keep 589.9 and 596.7 ps at SS, where the
sign-off records 595.4 and 602.3 ps (``runs/eco.rst`` quotes the latter).
The sign-off reads a copy of the sequential library in which the clock
gates' arcs carry no ``when`` condition.
OpenROAD gives 589.95 ps with the stock library and 595.36 ps with that
copy, so the 5.4 ps are the library copy and not the layout.
The same copy probably explains the survivor-loop and ``core_up`` rows,
whose clocks pass through gates, but that was not checked path by path.

Finally, ``make targets`` reports 668 and 664 ps at the two enables because
it times with the flow's own extraction (``build/flow/final/pasni_det.spef``)
and both corners in one run.
With the same extraction and one corner per run we get 668.5 and 663.8 ps,
so the 6 ps against the 673.5 and 670.0 ps above come from the extraction.
That extraction also gives 44.0 ps at the worst path against the sign-off's
52.4 ps, so the flow's reports are the more pessimistic ones.

What was not checked
--------------------

Only SS and FF were timed, and TT was not.
The memories are the kit's fake views with typical-only timing, so every
SRAM access, setup and hold figure here is an estimate, derated by 10%.
The comparison above lists the base in ``func``.
The same comparison for ``shift`` and for the ECO shows the same kinds of
difference, plus the ECO's table enables discussed above and 5.3 ps on the
ECO's table A write-data hold at SS, which was not traced.
The differences listed above as not traced were not followed into the
timer, and the 15 ps of the table B hold gate remain unexplained.
The clock tree's SRAM offsets have no sign-off figure to compare with,
because the sign-off leaves memories out of the tree's sinks.
The channel top's flat timing, with its own drivers and loads in place of our
port constraints, was not run.
