950 MHz grade: first layout
===========================

The 950 MHz grade is the RTL of d1a3375 laid out again at a core period of 1052.6 ps, in the outline and on the pins of release 1.0 (``doc/plan.rst``, 950 MHz speed grade).
The plan expected four path classes to start 35 to 72 ps short at the new period, if the 850 MHz layout were simply timed at 1052.6 ps: both loop halves, the table update and the history bank inputs.
This record covers the first layout of the grade, which met every sign-off check at the first attempt, and what closed those classes.

Runs
----

The runs used the files of commit e802a3d on 8 threads, in ``build/950``, except that the first layout was made before the grade's utilization target was added to ``flow/config_950.tcl``.
Only the checks read that target, and the layout rebuilt at e802a3d gave the same DEF.
The release run of release 1.1 rebuilt the grade from a clean clone and gave the same figures (``runs/release.rst``).

.. list-table::
   :header-rows: 1

   * - run
     - what it did
     - wall time
   * - ``make GRADE=950 repair``
     - synthesis at 1052.6 ps and the flow through placement repair
     - 27 s
   * - ``make GRADE=950 gds``
     - the tree, routing, fill and GDS
     - 75 s
   * - ``signoff run signoff/pasni_det_950.toml --only slack,electrical``
     - sign-off timing of the routed layout
     - 193 s
   * - ``signoff run signoff/pasni_det_950.toml`` (``build/950/signoff/full1``)
     - whole sign-off
     - 1,048 s

The whole sign-off passed 29 checks and failed only ``record``, because ``runs/signoff.csv`` had no row for ``pasni_det_950`` yet.
That row is written by the release run with ``--record``.

.. code-block:: text

   figures: bench_cycles_per_bit=2 bench_tentative_latency=6 synth_cells=50252 die_area_um2=19563 core_area_um2=18643
   cell_area_um2=7808.1 wire_length_um=4.3144e+05 power_mw=60.885 period_ns=1.0526 setup_slack_ns=0.049661
   hold_slack_ns=0.013035 timed_endpoints=28120 exceptions=1 excepted_endpoints=0
   SIGNOFF FAIL pasni_det_950 (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

``rebuilt`` was not applicable in that run because the grade's views were committed after it.

What closed the short classes
-----------------------------

Synthesis did most of it.
Mapped for 1052.6 ps, the netlist came out with 50,262 cells and 6,836.9 um2 of cells, against 52,421 cells and 6,963.6 um2 at 1176.4 ps, so the shorter period gave a smaller netlist, not a larger one.
Its estimate missed the period by 17 ps where the 850 MHz netlist met its own with 9 ps to spare.
The loop's worst path is now 25 stages and 885 ps of cell delay, where the 850 MHz layout had 30 stages and 1016 ps.

Placement repair and the repairs behind the tree then took SLVT where the slack was short.
The grade ends with 4,354 SLVT cells (7.8%), against 1,003 (1.8%) in the 850 MHz block, far inside the 32% allowed.
The utilization stayed inside the grade's window, and the outline, pins and supply straps equal release 1.0's, which the sign-off's ``frozen`` check confirms against the 850 MHz block's routed layout (ports, pins, pin order and outline).

Worst setup slack at SS by stage, in ps, from each stage's own timing (ideal clocks before the tree):

.. list-table::
   :header-rows: 1

   * - stage
     - 850 MHz block at 1176.4 ps
     - 950 MHz grade at 1052.6 ps
   * - global placement
     - 62.5
     - 45.6
   * - placement repair
     - 66.5
     - 53.8
   * - clock tree, before repair
     - -18.8
     - -46.3
   * - repair behind the tree
     - 4.6
     - 23.0
   * - global route
     - 32.7
     - 31.6
   * - sign-off, SS
     - 52.4
     - 49.7
   * - sign-off hold, FF
     - 13.7
     - 13.0

The planned second step, placement of the loop and the table update, and the clock-gate offsets were not needed.

Classes against the plan
------------------------

.. list-table::
   :header-rows: 1

   * - class
     - 850 MHz layout at 1052.6 ps, from the plan
     - 950 MHz layout (SS setup)
   * - loop, candidate half
     - -69.8
     - 61.0
   * - loop, select half
     - -62.4
     - 49.4
   * - response table inputs and outputs
     - -72.1
     - 54.9
   * - history bank inputs
     - -34.3
     - 96.0
   * - east inputs
     - 70.9
     - 55.6
   * - core reset ``rst_n``
     - 49.8
     - 102.9
   * - ``scan_en``
     - 33.4
     - 102.3

The class figures are those of ``make closure`` on the grade's final layout with the parasitics of the whole sign-off above (``build/closure/950``), and ``runs/closure.rst`` gives every class at both corners beside the 850 MHz block's.

Power and drop
--------------

.. list-table::
   :header-rows: 1

   * - figure
     - 850 MHz block
     - 950 MHz grade
     - limit
   * - power on the workload (mW)
     - 55.3
     - 60.9
     -
   * - static drop at SS, VDD
     - 2.49% (15.7 mV)
     - 2.71% (17.1 mV)
     - 3%
   * - static drop at SS, VSS
     - 2.17% (13.7 mV)
     - 2.37% (14.9 mV)
     - 3%

Both worst places are at response table B, at (90.7, 107.0) um, as in the 850 MHz block.
The power is an estimate, because the activity comes from a simulation without cell delays, which leaves glitch power out, and the SRAMs draw only what their Liberty and the specification's macro powers state.
The drop keeps 0.29 points to the limit, which is the grade's smallest margin after hold.

Left open
---------

Nothing failed but ``record``.
The grade's hold margin at FF (13.0 ps) has the same standing as the 850 MHz block's: the channel top's flat timing is not run here.
The GDS merge wrote dates into the file until it was told not to, so this run's GDS differs from a rebuild in its headers only.
