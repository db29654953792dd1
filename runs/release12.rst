Release 1.2: spare cells, hold recovery and edge rows
====================================================

Release 1.2 is the block's last base-layer revision before the channel top tapes out.
Every layout (the 850 MHz base, the base under the threshold ECO and the 950 MHz grade) now carries 32 clusters of spare cells, the scan chains are stitched again along the clock tree, hold repair takes the kit's hold cells, a last stage pads the few ends that routing leaves short, and the core's top and bottom rows hold taps and fill alone (``doc/plan.rst``, Spare cells, hold repair and edge rows).
The RTL is still d1a3375 and the threshold ECO patch is the released one.
This record covers the layouts that decided the flow, each on 8 layout threads in ``build`` and ``build/950``.
The release run of 99739e2 rebuilt the layouts of runs f and g from a clean clone with the same sign-off figures and signed all three off with the release bars (``runs/release.rst``).

Layouts
-------

.. list-table::
   :header-rows: 1

   * - run
     - change
     - base setup SS, hold FF (ps)
     - grade setup SS, hold FF (ps)
     - what it decided
   * - release 1.1
     - as released
     - +52.4, +13.7
     - +49.7, +13.0
     - the bars: setup no worse than 47.4 and 44.7, hold no smaller than 13.7 and 13.0
   * - a
     - spares, chains along the tree, hold cells freed for hold repair, edge-row blockages
     - +49.1, +10.0
     - +45.9, +13.3, one slew over its limit
     - hold cells fell from 2,271 to 1,026 in the base, but routing left an SRAM address pin 10 ps short, and a weak hold cell drove a long wire
   * - b
     - design repair behind each hold repair, and a hold stage on the extracted routes in ``func``
     - +61.8, +13.2
     - +34.8, +13.3
     - the hold stage mends what the router leaves, but ``shift`` needs its own pass (an AXI input, 13.2 ps), and the grade's select half fell to +34.8 ps
   * - margins 18 and 20
     - hold margin on the global routes raised from 15 ps (trial, 4 threads)
     - 
     - 
     - rejected: scan hops took 800 to 1,158 hold cells and the extracted hold did not improve (8.6 ps)
   * - c
     - hold stage in ``func`` and ``shift``; grade's setup repair aiming 25 and 15 ps
     - +61.8, +14.7
     - +65.4, +11.9
     - a hold margin of 16 ps in that stage padded 244 ends that the repairs had left at 15.0 ps, so it stays at 15; the sign-off counts ``scan_in[3]`` 3 ps worse than our timer
   * - d
     - inputs held to 19 ps in the hold stage
     - +61.8, +14.7
     - +65.4, +14.6
     - the whole base sign-off passed every check but ``equiv``: two spare flops behind the ``axi_clk`` gate had an undecided next state
   * - e
     - every spare flop on the core clock
     - +46.3, +14.3
     - +50.1, +14.6
     - the new tree cost the base 1.1 ps against its bar
   * - f
     - setup repair aiming 25 and 15 ps in both grades
     - +51.4, +14.2
     - +50.1, +14.6
     - released; the ECO on it kept 6.2 ps of hold on the hop into its new flops
   * - g
     - ECO flops join the chain at a flop of their own leaf
     - ECO +51.4, +14.2 (slack, electrical and frozen checks)
     -
     - released

Runs a to f were whole flows of 3 to 4 minutes each for a grade, judged by ``signoff run ... --only slack,electrical`` (about 4 minutes), and whole sign-offs ran on d (base), f (all three) and the release (``runs/release.rst``).
The hold stage needs very few cells (``build/hold_eco/hold_eco.log`` of the base):

.. code-block:: text

   hold eco: round 1, 16 ends under 15.0 ps at the fast corner (19.0 ps from inputs)
   hold eco: round 2, 0 ends under 15.0 ps at the fast corner (19.0 ps from inputs)
   hold eco: 16 hold cells; setup 47.7 to 47.7 ps at the slow corner, hold 14.0 to 15.0 ps at the fast corner

The grade's layout follows the content of ``views/base/pasni_det.lef``, from which it takes its pins, so renewing the base's views rebuilt the grade.
The rebuilt grade gave the same figures at the sign-off but slightly different timing views, and a second clean build reproduced it byte for byte, so the grade's views were committed from it (e9054b5).

Hold cells before and after
---------------------------

``make hold_census`` (``scripts/hold_census.tcl``) counts the hold cells of a routed layout, every instance that a hold repair named, and follows each through further hold cells to the pins it reaches.
A chain that ends on a scan input is a scan hop, one that ends on an SRAM pin goes into a memory, one that starts at an input port or its buffer comes from an input port, and the rest are register to register.
Release 1.1 was counted on the databases of its release run, release 1.2 on run f.

.. list-table:: Hold cells by class
   :header-rows: 1

   * - class
     - base 1.1
     - base 1.2
     - grade 1.1
     - grade 1.2
   * - scan hops
     - 1,306
     - 90
     - 1,547
     - 118
   * - into memories
     - 149
     - 448
     - 109
     - 273
   * - from input ports
     - 175
     - 116
     - 203
     - 106
   * - register to register
     - 641
     - 376
     - 553
     - 204
   * - all
     - 2,271
     - 1,030
     - 2,412
     - 701
   * - their area (um2)
     - 187.5
     - 68.1
     - 195.1
     - 46.8

.. list-table:: Hold cells by cell
   :header-rows: 1

   * - cell
     - base 1.1
     - base 1.2
     - grade 1.1
     - grade 1.2
   * - ``BUFx2`` (LVT and SLVT)
     - 1,518
     - 21
     - 1,749
     - 16
   * - ``BUFx3``
     -
     -
     - 2
     -
   * - ``BUFx4``
     - 753
     - 9
     - 661
     - 6
   * - ``HB1xp67``
     -
     - 720
     -
     - 490
   * - ``HB2xp67``
     -
     - 133
     -
     - 59
   * - ``HB3xp67``
     -
     - 73
     -
     - 77
   * - ``HB4xp67``
     -
     - 74
     -
     - 53

.. list-table:: Area, utilization, SLVT and power
   :header-rows: 1

   * - figure
     - base 1.1
     - base 1.2
     - grade 1.1
     - grade 1.2
   * - standard-cell area, fill left out (um2)
     - 7,989.5
     - 7,965.5
     - 7,889.3
     - 7,735.6
   * - of which hold cells, spares (um2)
     - 187.5, none
     - 68.1, 50.9
     - 195.1, none
     - 46.8, 50.9
   * - utilization (``make targets``; window)
     - 0.533 (0.515 to 0.537)
     - 0.532
     - 0.528 (0.508 to 0.530)
     - 0.520
   * - SLVT share
     - 1.8%
     - 3.3%
     - 7.8%
     - 11.4%
   * - power at the workload, sign-off (mW)
     - 55.3
     - 55.6
     - 60.9
     - 61.0
   * - setup at SS, hold at FF (ps)
     - +52.4, +13.7
     - +51.4, +14.2
     - +49.7, +13.0
     - +50.1, +14.6

The base keeps 45% of release 1.1's hold cells (1,030 against the aim of at most 1,135) and the grade 29%, with more hold margin than before and setup within 1 ps of release 1.1's in the base.
Scan hops fell from 1,306 to 90 because consecutive flops of a chain now share a leaf of the tree.
The count into memories rose from 149 to 448.
The census follows hold cells alone, so a 1.1 buffer that fed logic in front of an SRAM counted as register to register; by the end of its timing path through logic, release 1.1 had about 750 buffers serving SRAM inputs (the figure in the plan), and the rise was not traced further.
The plan's 1,205 scan hops for release 1.1 are the hops from one flop straight to the next, and the census's 1,306 add 95 chains that reach a scan input and other pins at once and 6 that start at a scan input's port buffer.
The SLVT share rose in both grades, because the repairs now aim 15 and 10 ps further for setup, and stays far under the 32% allowed.

Path classes before and after
-----------------------------

``make closure`` times every path class of each layout with the sign-off's own parasitics, one corner a session.
Release 1.1's figures come from its release run, release 1.2's from the layouts of run f, which the release run rebuilt unchanged; ``scripts/closure_compare.py`` put them side by side.

.. list-table:: Worst setup slack at SS by class, mode func (ps)
   :header-rows: 1

   * - class
     - base 1.1
     - base 1.2
     - grade 1.1
     - grade 1.2
   * - loop, candidate half
     - +54.0
     - +77.9
     - +61.0
     - +65.9
   * - loop, select half
     - +61.4
     - +69.7
     - +49.4
     - +64.1
   * - west inputs
     - +134.8
     - +120.4
     - +122.5
     - +110.4
   * - west outputs
     - +213.1
     - +187.4
     - +170.7
     - +134.9
   * - east inputs
     - +138.7
     - +49.5
     - +55.6
     - +82.4
   * - east outputs
     - +364.5
     - +355.3
     - +278.0
     - +282.8
   * - AXI inputs
     - +1138.0
     - +1130.8
     - +952.6
     - +964.3
   * - AXI outputs
     - +1118.5
     - +1137.0
     - +1021.0
     - +977.6
   * - AXI to core
     - +478.7
     - +498.7
     - +451.8
     - +401.9
   * - core to AXI
     - +768.3
     - +777.8
     - +623.7
     - +609.5
   * - delay buffer inputs
     - +356.1
     - +267.4
     - +215.2
     - +232.0
   * - delay buffer outputs
     - +760.7
     - +745.8
     - +632.7
     - +629.5
   * - response table inputs
     - +51.7
     - +65.5
     - +54.9
     - +49.4
   * - history bank inputs
     - +89.5
     - +91.1
     - +96.0
     - +75.0
   * - history bank outputs
     - +415.9
     - +437.9
     - +342.9
     - +332.6
   * - table write enables
     - +670.0
     - +543.0
     - +447.6
     - +439.5
   * - core reset rst_n
     - +111.7
     - +177.8
     - +102.9
     - +84.3
   * - AXI reset axi_rst_n
     - +898.7
     - +885.8
     - +780.6
     - +713.2
   * - AXI clock enable
     - +274.3
     - +281.7
     - +233.9
     - +211.9
   * - scan_en
     - +95.3
     - +103.6
     - +102.3
     - +80.8
   * - scan_in
     - +317.0
     - +323.9
     - +282.3
     - +301.2
   * - scan_out
     - +314.0
     - +252.4
     - +221.6
     - +174.9
   * - scan chain (SI)
     - +723.6
     - +901.9
     - +656.2
     - +747.1
   * - all paths
     - +51.7
     - +49.5
     - +49.4
     - +49.4

.. list-table:: Worst hold slack at FF by class, mode func (ps)
   :header-rows: 1

   * - class
     - base 1.1
     - base 1.2
     - grade 1.1
     - grade 1.2
   * - loop, candidate half
     - +22.1
     - +24.1
     - +24.9
     - +22.8
   * - loop, select half
     - +24.4
     - +25.4
     - +29.4
     - +33.9
   * - west inputs
     - +17.8
     - +26.8
     - +24.9
     - +16.0
   * - west outputs
     - +33.2
     - +33.5
     - +41.3
     - +49.2
   * - east inputs
     - +30.6
     - +35.8
     - +31.2
     - +29.5
   * - east outputs
     - +48.3
     - +50.9
     - +52.5
     - +49.3
   * - AXI inputs
     - +16.7
     - +18.2
     - +15.2
     - +18.7
   * - AXI outputs
     - +45.1
     - +42.6
     - +43.5
     - +50.1
   * - AXI to core
     - +32.1
     - +32.9
     - +23.9
     - +25.6
   * - core to AXI
     - +18.4
     - +16.4
     - +21.4
     - +16.4
   * - delay buffer inputs
     - +14.4
     - +19.8
     - +14.0
     - +16.2
   * - delay buffer outputs
     - +185.3
     - +179.1
     - +183.9
     - +176.2
   * - response table inputs
     - +24.7
     - +32.9
     - +13.8
     - +16.0
   * - history bank inputs
     - +25.0
     - +18.0
     - +16.8
     - +17.9
   * - history bank outputs
     - +179.5
     - +180.2
     - +182.1
     - +179.6
   * - table write enables
     - +24.7
     - +34.0
     - +22.1
     - +28.8
   * - core reset rst_n
     - +39.0
     - +37.1
     - +37.7
     - +24.6
   * - AXI reset axi_rst_n
     - +28.9
     - +22.0
     - +19.1
     - +21.3
   * - AXI clock enable
     - +103.8
     - +94.3
     - +87.7
     - +97.5
   * - scan_en
     - +24.9
     - +38.6
     - +30.9
     - +42.2
   * - scan_in
     - +13.7
     - +20.3
     - +21.8
     - +15.6
   * - scan_out
     - +58.4
     - +73.4
     - +67.9
     - +60.5
   * - scan chain (SI)
     - +14.5
     - +14.2
     - +13.0
     - +14.6
   * - all paths
     - +13.7
     - +14.2
     - +13.0
     - +14.6

Classes far from their limit moved most (the delay buffer inputs by -89 ps and the table write enables by -127 ps, both still hundreds of picoseconds clear), and the loop halves gained 8 to 24 ps in the base from the repairs' larger setup aim.
The east inputs fell from +138.7 to +49.5 ps at SS: in release 1.2 the ``dec_ready`` port buffer is an ``HB2xp67`` and two more hold cells follow it, about 150 ps at SS, while its ends keep +81.8 ps of hold at FF, more than the margin asks.
Hold repair chose that padding before the tree's final shape, and the cause was not traced further; the class still meets its budget with the block's worst setup slack.
The grade's clock spread grew from 28.0 to 35.0 ps at SS with the new sinks of the spare flops and the new chains, and its port skew from 19.3 to 27.3 ps, against a limit of 52.6 ps.
The classes nearest their hold limit in release 1.1 (scan inputs, delay buffer inputs and the grade's table inputs) gained 2 to 7 ps, and the worst scan hop sits at +14.2 ps in the base and +14.6 ps in the grade.

Spare cells
-----------

Every layout holds 32 clusters of 13 spare cells and a tie cell, 448 cells and 50.9 um2 (0.27 points of the core).
``flow/spares.tcl`` placed them right after global placement at the points below, legalized them and fixed them, and the finish stage found all 448 where they were placed:

.. code-block:: text

   spares: spare_c24 at (97.2, 104.5) um for axi_registers_0
   spares: spare_c26 at (66.5, 89.6) um for table_write_enables_0
   spares: spare_c28 at (150.6, 81.0) um for decision_output_0
   spares: spare_c30 at (108.3, 99.4) um for slot_control_0
   spares: 32 clusters, 448 cells with their ties
   spares: 448 of 448 in place

``make spare_map`` writes each routed layout's map and checks it.
Every spare input sits on a tie net, and within 30 um of each control group's registers the spares hold 4 to 6 flops and 44 to 66 gates, against the threshold ECO's 4 and 24:

.. code-block:: text

   spare reach: axi_registers         5 flops,  66 gates within 30 um
   spare reach: table_write_enables   4 flops,  46 gates within 30 um
   spare reach: decision_output       4 flops,  44 gates within 30 um
   spare reach: slot_control          6 flops,  66 gates within 30 um

``make spare_map_bad`` opens one spare input and asks for twice the threshold ECO, and both verdicts fail.
The placed netlist with the spares is proved equal to the RTL (``make equivalence``), and so are the routed ones in the release run.
A first whole sign-off had the AXI group's two spare flops behind the ``axi_clk`` gate, and its ``equiv`` check could not decide their next state (``2 of 5335 registers' next states are undecided: spare_c24_11, spare_c25_11``), so every spare flop now sits on the core clock.
The threshold ECO takes no spare.
It is a base-layer revision of its own and still adds 29 cells, removes 9 and moves none, and its new flops now join the chain beside a flop of their own clock leaf.

Edge rows
---------

The placement keeps cells out of the core's top and bottom rows by hard blockages between the taps, so those rows hold taps and fill alone.
The floorplan check counts one-site gaps between cells in both rows; it passes on the placed and the final layout of the base and the grade and on the ECO's, and fails on ``tests/cases/edge_row_gap.tcl``, which moves one cell into the top row one site from its neighbour (``make check_floorplan_edge_bad``, in CI).
Before the change it found 2 such gaps in the top row of release 1.1's base and 7 in the grade's, and 4 in the bottom row of each.
The sign-off's DRC found no GATE.S.1 marker in any of the three layouts, where release 1.1's grade had 22.
The deck runs on 44 of the die's 216 windows, so this shows no marker where it looked, not that none is left.
The tap and the fillers draw their gate stripes to the same length, so a one-site filler beside a tap has nothing longer on either side, but that case was not drawn and run through the deck.

The grade's slot in CI
----------------------

``make check_slot`` (``scripts/check_slot.tcl``) holds the grade's placed layout to the base's die and core, to every signal pin's layer and shape in ``views/base/pasni_det.lef`` and to the 1052.6 ps period of its constraints.
CI runs it on the grade's placement, and ``make check_slot_bad`` shows all four verdicts failing on the case that passed CI in release 1.1: the first release run's outline (a 170.154 x 113.400 um die), the clock pin where that run put it, and ``constraints/func.sdc``.
On the actual database of that failed run, kept from release 1.1, the check failed the same four verdicts, with 168 of 170 pins moved.

.. code-block:: text

   FAIL die area 170.154 x 113.400 um
   FAIL core area 166.050 x 110.700 um
   FAIL signal pins (170) as in views/base/pasni_det.lef
   FAIL core clock clk at 1176.4 ps
   check_slot fails on tests/cases/slot_of_850_settings.tcl with constraints/func.sdc, as it must

What failed or was not checked
------------------------------

* A metal-only rebuild of the threshold ECO from the spares was not made, so using a spare has been checked only on paper and by the reach verdict.
* The hold stage times both modes with our extraction, which reads input paths up to 4 ps better than the sign-off; it keeps inputs to 19 ps for that reason, and the cause of the difference was not found.
* GATE.S.1 is judged only in the DRC deck's sample of windows.
* The census counts hold cells by the pins they reach, not by the timing paths they serve, so its classes are not the plan's release 1.1 figures.
