Threshold ECO on the routed base
================================

The ECO adds CTRL.THRESHOLD (CTRL[19:16], reset 0) and suppresses both table
writes of an adaptation whose record reliability is below it.
The RTL and bench changes are patches in ``eco/``, which ``make eco_rtl``
applies to copies under ``build/eco/src``.
The patched RTL is synthesized as the base is, and ``eco/cone_patch.py``
compares that netlist with the routed base by simulating both on the same
8192 random values of registers, macro outputs and inputs.
These runs were made on the M = 6 base database whose whole sign-off passed.

Cone copy
---------

Fifteen ends differ from the base: the four THRESHOLD registers, the write
and chip enables of both tables, the two working-set refresh flags, bits
19:16 of the read answer and the clock-gate enable of SKIP_COUNT.
Their cones come from the patched netlist and stop at 37 nets that the base
already drives with the same signal, the record register's inverted
reliability bits among them.

.. code-block:: text

   eco: 15 changed ends, 4 new registers, 28 cells to add, 11 base pins to rewire
   eco: new registers on the clock net clknet_leaf_45_clk of u_back.u_adaptation.adapt_write_a$_SDFF_PP0_
   eco: router left 0 violations
   eco: 29 cells added, 10 removed, 0 moved, 70 nets rerouted

The table enables are rewired at the input of their hold-buffer chains, so
the hold padding in front of the macro pins stays.
Ten cells of the old cones lose their last load and are removed: nine gates
and one hold buffer.
The compare sits at about (118, 97) um beside the skip counter, and the new
registers share a clock leaf with the adaptation's write flops.
With the base locked, the placer moved no base cell, and the incremental
route touched 70 nets and finished in under two seconds.

Failures on the way
-------------------

The first cone run stopped because register names in the two netlists end
in different kinds (``acknowledge_data[16]$_SDFF_PP0_`` in the base,
``$_DFF_P_`` in the patched netlist), which follow how synthesis found the
reset.
Registers are now matched without that suffix.

The first whole sign-off of the ECO failed on extraction and stopped power
and IR drop:

.. code-block:: text

   FAIL  parasitics   fail SS: 11 of 61872 loaded nets have no or partial parasitics
         (unrouted or open?): _000112_, clknet_leaf_45_clk, eco_004370, eco_004371, eco_004372 and 6 more
   ERROR power        the parasitics do not fit the layout
         (instance u_registers.threshold\[2\]$_SDFFE_PP0P_:SI not found)

Every net on the new registers was affected.
The script had created them with plain brackets in their names, while the
base's registers keep escaped ones, so the DEF wrote the new names as bus
bits that the extracted nets did not reach.
The script now escapes them, and extraction passes.

That run also showed the worst hold of the block at the new scan hop,
5.3 ps at FF from ``u_slot_control.last_index[4]`` into
``threshold[2]/SI``, against 13.7 ps in the base.
A BUFx2 now sits in front of the first new register's scan input, and the
worst hold is the base's own path again.

Results
-------

.. list-table:: Sign-off figures, base against ECO
   :header-rows: 1

   * - figure
     - base
     - ECO
   * - placed cells
     - 57,411
     - 57,430
   * - cells added, removed, moved, resized
     - start
     - 29, 10, 0, 0
   * - setup slack, func, SS
     - 52.4 ps
     - 52.4 ps
   * - hold slack, FF
     - 13.7 ps
     - 13.7 ps
   * - table A write enable, setup slack SS / FF
     - 674 / 867 ps
     - 602 / 827 ps
   * - table B write enable, setup slack SS / FF
     - 671 / 866 ps
     - 595 / 824 ps
   * - static IR drop, VDD
     - 2.49%
     - 2.49%
   * - DRC, routing, LVS
     - pass
     - pass

The write enables now start at ``record_reliability[2]``, whose register the
placer had put near the reversal buffers at x = 153 um, and keep 345 ps more
than the 250 ps that the base had to leave for this compare.
All table memory figures rest on typical-only SRAM views and are estimates.

The equivalence check proves the routed ECO netlist equal to the patched RTL
(``Verdict: EQUIVALENT``, 5.5 minutes), and the sign-off's equiv and rtl
checks pass.
The patched bench passes all 12 runs in 12 s, among them ``test=threshold``,
which adapts at THRESHOLD 0, 8 and 15 and rewrites THRESHOLD in mid-sector.
At 8 it saw 1,099 table writes and 277 suppressed ones; a copy of the RTL
whose write enables ignore the threshold, and one whose skip count ignores
it, each fail that run.
Coverage is 99.7% of lines and 99.0% of branches, and 30 of 30 mutants were
caught.
The four-state run and the scan shift through all five chains (chain 3 now
1,067 flops) pass.

Open
----

The whole ECO sign-off ends in ``record`` alone, because
``runs/signoff.csv`` has no row for ``pasni_det-eco`` yet:

.. code-block:: text

   ERROR record  runs/signoff.csv has no row for pasni_det-eco: run once with --record, and commit it
   SIGNOFF FAIL pasni_det-eco (not signed off): 29 passed; failed: record

The cells that the ECO removes have names from the base database, so they
change with every base rebuild.
The layout script writes them to ``build/eco/final/frozen.toml``, which the
sign-off configuration includes.
