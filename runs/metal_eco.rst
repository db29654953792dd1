Release 1.3: metal-only change on the spare cells
=================================================

Release 1.3 adds LOWREL_LEVEL (CTRL[21:20]) and the ID 0x50440002 to the 850 MHz block and the 950 MHz grade by a change in metal alone, on the spare cells of their release 1.2 layouts (``doc/plan.rst``, Metal-only change).
This record covers the layouts built in the working build at 8 threads from the commits of this release, their sign-offs and the project's own checks; the release run of a clean clone built the same layouts byte for byte and passed the same checks (``runs/release.rst``).
Figures marked "sign-off" come from the ``--record`` runs in ``runs/signoff.csv``, the others from our own extraction and scripts.

The start
---------

Both release 1.2 layouts rebuild byte for byte from the committed sources, as ``make metal_start`` checks against ``eco/release12.sha256``.
A copy of the base's DEF with its first cell moved by one site fails the check (``make metal_start_bad``).

.. code-block:: text

   PASS start: build/flow/final/pasni_det.def is release 1.2's build/flow/final/pasni_det.def
   PASS start: build/flow/final/pasni_det.gds is release 1.2's build/flow/final/pasni_det.gds
   FAIL start: build/metal/start_bad/pasni_det.def is not release 1.2's build/flow/final/pasni_det.def

The patch
---------

.. list-table::
   :header-rows: 1

   * - figure
     - 850 MHz
     - 950 MHz
   * - changed ends
     - 8
     - 8
   * - gates of the new netlist in the changed cones
     - 23
     - 22
   * - layout nets the cones are cut at
     - 48
     - 47
   * - spare gates after mapping
     - 55
     - 52
   * - spare flops
     - 2
     - 2
   * - base pins moved onto new cones
     - 6
     - 6
   * - clusters used
     - 13
     - 13
   * - nets routed (changed nets), of them keeping their wires
     - 124, 50
     - 120, 49

The ends are the two new bits, LOWREL_COUNT's gate enable and its bit 0 (the clearing write loads the event), and read-back bits 0, 1, 20 and 21.
In the grade, read-back bit 0 is moved at the input of the hold cell in front of its register, which the patch keeps.

.. list-table:: Spares taken, by cell
   :header-rows: 1

   * - cell
     - 850 MHz
     - 950 MHz
   * - ``INVx2``
     - 12
     - 11
   * - ``NAND2x1``
     - 22
     - 22
   * - ``NOR2x1``
     - 9
     - 6
   * - ``AOI22x1``
     - 9
     - 10
   * - ``OAI22x1``
     - 3
     - 3
   * - ``SDFHx1``
     - 2: ``spare_c25_11`` (bit 0), ``spare_c24_11`` (bit 1)
     - 2: ``spare_c24_11`` (bit 0), ``spare_c25_11`` (bit 1)
   * - ``XOR2x1``, ``BUFx4``, ``HB4xp67``, ``TIEHIx1``
     - none
     - none

.. list-table:: Spare gates taken, by cluster
   :header-rows: 1

   * - cluster
     - stands for
     - 850 MHz
     - 950 MHz
   * - ``spare_c15``, ``c16``
     - grid, second row
     - 3, 1
     - 3, 1
   * - ``spare_c20`` to ``c23``
     - grid, top row
     - 3, 4, 7, 3
     - 3, 6, 4, 1
   * - ``spare_c24``, ``c25``
     - AXI register file
     - 5, 7 (and both flops)
     - 5, 6 (and both flops)
   * - ``spare_c26``, ``c27``
     - table write enables
     - 1, 3
     - 2, 3
   * - ``spare_c28``
     - decision output
     - 2
     - 3
   * - ``spare_c30``, ``c31``
     - slot control
     - 8, 8
     - 7, 8

Spares left for a second fix
----------------------------

``make metal_spare_map`` counts the spares within 30 um of each control group's registers, placed and free, and the free ones by cell.
Both layouts pass the tie verdict (every spare input on a tie net or in use) and the reach rule for the placed spares.

.. list-table:: Free spares within 30 um, 850 MHz (950 MHz where it differs)
   :header-rows: 1

   * - group
     - flops
     - gates
     - free gates by cell
   * - AXI register file
     - 3
     - 27 (30)
     - 1 ``INVx2`` (2), no ``NAND2x1`` or ``AOI22x1``, 5 ``NOR2x1`` (7), 3 ``OAI22x1``, 6 ``XOR2x1``, 6 ``BUFx4``, 6 ``HB4xp67``
   * - table write enables
     - 4 (5)
     - 38 (36)
     - every kind, 2 ``AOI22x1`` (1), 3 ``NAND2x1``
   * - decision output
     - 4
     - 39 (40)
     - every kind
   * - slot control
     - 4
     - 27 (30)
     - as the AXI register file

A second change at the AXI registers or the slot control finds its NAND2 and and-or cells, and a fourth flop, only in clusters beyond 30 um.

Routing and masks
-----------------

Nets that only gained pins keep their wires and get a branch; the others are routed anew, all on M2 to M5 with every other net held as special wiring.
The router left no violation in either grade, and its check of the final layout found none.
``make metal_nets`` compares the routed DEF with the start net by net: exactly the changed nets differ (124 of 61,227 in the base, 120 of 59,559 in the grade), and the sign-off's frozen check counts the same nets as rerouted.

.. list-table:: Layer-by-layer XOR against release 1.2 (``make metal_xor``), polygons
   :header-rows: 1

   * - layer
     - 850 MHz
     - 950 MHz
   * - V1
     - 378
     - 383
   * - M2
     - 403
     - 407
   * - V2
     - 534
     - 535
   * - M3
     - 465
     - 470
   * - V3
     - 405
     - 415
   * - M4
     - 329
     - 357
   * - V4
     - 262
     - 309
   * - M5
     - 138
     - 156
   * - V5
     - 12
     - 2
   * - M6
     - 5
     - 1
   * - every other layer (wells, fins, gates, active, local interconnect, V0, M1, V6 to M9, implants, boundary)
     - 0
     - 0

So the change costs ten masks, V1 to V5 and M2 to M6, in each grade.
V5 and M6 change only where a branch joins a kept wire on M6.
``make metal_xor_bad`` runs the same XOR on the threshold ECO's layout, which adds cells, and fails on the active, local interconnect, V0 and M1 layers among others.

New paths
---------

Every changed end, setup at SS and hold at FF in our extraction (``build/metal/layout/reports/new_paths.txt``).

.. list-table::
   :header-rows: 1

   * - end
     - 850 MHz setup, hold (ps)
     - 950 MHz setup, hold (ps)
   * - LOWREL_LEVEL bit 0 (spare flop D)
     - +172.0, +39.6
     - +104.5, +34.9
   * - LOWREL_LEVEL bit 1 (spare flop D)
     - +154.3, +52.5
     - +88.1, +44.6
   * - read-back bit 0
     - +443.8, +98.5
     - +181.1, +89.7 (at its hold cell)
   * - read-back bit 1
     - +519.5, +77.6
     - +261.5, +75.5
   * - read-back bit 20
     - +695.0, +82.6
     - +533.5, +73.2
   * - read-back bit 21
     - +704.1, +83.3
     - +551.3, +83.4
   * - LOWREL_COUNT gate enable
     - +186.0, +102.7
     - +123.7, +111.3
   * - LOWREL_COUNT bit 0
     - +80.5, +44.8
     - +208.1, +73.5

No end needed a spare hold cell or buffer.

Sign-off
--------

Both changed layouts gave SIGNOFF PASS at their grade's locked limits, recorded with ``--record`` (``runs/signoff.csv``), one sign-off at a time.
The frozen check found no change to the base layers, ports, pins, pin order, outline, clock tree or the masks V6 to M9, and counted no cell added, removed, resized or moved.

.. list-table:: Sign-off figures beside release 1.2
   :header-rows: 1

   * - figure
     - 850 MHz, 1.2
     - 850 MHz, 1.3
     - 950 MHz, 1.2
     - 950 MHz, 1.3
   * - setup at SS (``func``)
     - +51.4 ps
     - +51.4 ps (+51.40)
     - +50.1 ps
     - +49.6 ps
   * - hold at FF (``func``)
     - +14.2 ps
     - +14.2 ps
     - +14.6 ps
     - +14.6 ps
   * - worst setup path
     - ``dec_ready`` to ``entry[3][7]``
     - the same
     - table A read to write data
     - the same
   * - power at SS, workload
     - 55.65 mW
     - 55.65 mW
     - 60.97 mW
     - 60.98 mW
   * - wire length
     - 435,811 um
     - 437,990 um
     - 442,405 um
     - 444,550 um
   * - timed ends
     - 28,216
     - 28,220
     - 28,216
     - 28,220
   * - DRC markers (all in the 13 rules not judged)
     - 51,496
     - 51,506 (8 more M4.S.5, 2 more M5.S.5)
     - 51,586
     - 51,596 (6 more M4.S.5, 4 more M5.S.5)
   * - rtl check, registers proved (the rest on random runs)
     - 4,454 of 5,337
     - 4,454 of 5,337
     - 4,452 of 5,335
     - 4,452 of 5,335

The block's worst setup and hold paths are those of release 1.2 in both grades.
The grade's worst path, the table update, lost 0.5 ps; none of its nets changed, so the loss comes from the new wires routed beside it, which the sign-off's extraction couples in (not traced net by net).
The four more timed ends are the two spare flops, whose data inputs left their tie nets, in each grade.
The synthesized patched netlists differ from release 1.2's synthesis by a few hundred cells (52,782 against 52,421 in the base), which is the reference for the register proof only; the layout has the cells of release 1.2.

Path classes
^^^^^^^^^^^^

Worst slack of each class in ``func`` from ``make closure`` on the sign-off's parasitics, where it moved by 0.5 ps or more (every other class within 0.5 ps of release 1.2):

.. list-table::
   :header-rows: 1

   * - class and check
     - 850 MHz, 1.2
     - 850 MHz, 1.3
     - 950 MHz, 1.2
     - 950 MHz, 1.3
   * - AXI to core, setup at SS
     - +498.7
     - +430.8
     - +401.9
     - +206.7
   * - core reset ``rst_n``, setup at SS
     - +177.8
     - +84.9
     - within 0.5
     - within 0.5
   * - delay buffer inputs, setup at SS
     - +267.4
     - +252.3
     - +232.0
     - +206.3
   * - table write enables, setup at SS
     - +543.0
     - +540.2
     - +439.5
     - +410.1
   * - history bank inputs, setup at SS
     - within 0.5
     - within 0.5
     - +75.0
     - +72.3
   * - response table inputs, setup at SS
     - within 0.5
     - within 0.5
     - +49.4
     - +48.9
   * - AXI to core, hold at FF
     - +32.9
     - +34.9
     - +25.6
     - +26.2
   * - core to AXI, hold at FF
     - +16.4
     - +17.2
     - within 0.5
     - within 0.5

The new paths run from the AXI request registers and from ``rst_n`` through the spare gates into the new flops, so AXI to core and the reset class lose most, and stay far from their limits.
The delay buffer inputs, table write enables and history bank inputs share nets with the new cones (the request data and the record register's outputs), whose new loads and branches cost them 3 to 30 ps.
The clock tree is that of release 1.2: insertion 232.1 ps and spread 20.4 ps at SS in the base (20.2 before, the two spare flops now among the loaded sinks), 217.4 ps and 35.3 ps in the grade (35.0 before).

Equivalence
-----------

``make metal_equivalence`` proves each routed changed netlist equal to the patched RTL from any power-up state, with ``scan_en`` held at 0 and the scan outputs left out, as for the base: 67 s in the base and 82 s in the grade on four threads.
The proof follows the synthesis stages, with each new register mapped to its spare flop (``build/metal/patch/registers.tsv``), and every stage was followed.
The sign-off's ``equiv`` check proves all registers' next states equal to the synthesized patched netlist, and its ``rtl`` check those it can prove against the patched RTL, the branch-metric squares resting on random runs as in release 1.2.

The project's own checks
------------------------

On both changed layouts: ``make metal_start`` (and its failing case), ``metal_xor`` (and ``metal_xor_bad``), ``metal_nets`` (and ``metal_nets_bad``), the four-state run of the patched RTL and bench (``metal_fourstate``, BENCH PASS), the shift through every chain including the two used spare flops (``metal_scan_shift``, five chains of 1,069 or 1,070 flops), ``metal_targets`` (utilization 0.532 and 0.520, SLVT 3.3% and 11.4%, table write enables 590 and 534 ps, 399 and 407 ps against the 250 ps margin), ``metal_floorplan`` (edge rows among its nine verdicts), ``metal_spare_map`` and ``metal_hold_census`` (1,030 and 701 hold cells, as release 1.2) all pass.
The views of both changed layouts were written and read back (``make compare_views_metal``, ``compare_views_950_metal``): within 0.6 and 0.5 ps of the routed block without port drivers, 1.4 and 1.9 ps with them, and ``make metal_abstract`` shows each abstract equal to release 1.2's but for obstructions on M2 to M5 (about 180 of 2,800 rectangles on M5, fewer below), which lie under the routing blockage that the channel top puts over the block.

What went wrong on the way
--------------------------

* The first sign-off of the base's change failed ``equiv`` on LOWREL_COUNT's bit 0. Random values never showed that its clearing write loads the new event, so the patch left that end alone. Every end and net whose cone reaches a new register now counts as changed and is never cut onto a layout net.
* The grade's first layout missed setup by 348 ps at that end: the count's saturation, a 16-input AND that random values cannot tell from a constant, was rebuilt from ten spare gates scattered over the core. Runs with rare and likely ones now join the even run, so that such a net can be a cut, and the cone shrank from 66 to 52 gates.
* A cut on a constant landed on a spare cluster's tie net across the core; constants are now folded before mapping.
* With LOWREL_LEVEL behind the CTRL clock gate in the RTL, the proof of the routed netlist stayed undecided from power-up, and the sign-off's ``equiv`` check of the grade could not pair the spare flops; with the field on the free clock, both decide (``runs/release12_traced.rst``, The threshold ECO's proof).
* The first routed abstract listed its pins in the DEF's order; the spliced DEF now keeps the start database's port order.

Not checked
-----------

* No second change on the remaining spares was tried.
