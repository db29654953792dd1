Release notes
=============

Release 1.6
-----------

Release 1.6 is the eight-survivor derivative's second base-layer revision, with its threshold ECO made again on it (``doc/plan.rst``, Eight-survivor derivative, Second revision; ``runs/m8.rst``; ``runs/eco_m8.rst``).
The RTL, benches, ID (0x50440003), die, core, signal pins and M9 supply pins stay as in release 1.4, and the five configurations of the 850 MHz block and its grade stay as they were.

.. list-table::
   :header-rows: 1

   * - configuration
     - what changed
     - sign-off
   * - eight-survivor derivative
     - new clock tree (driver beside the pin, shared buffer for the loop's gates, SRAM leaf buffers on taps) and repair (failing ends alone, SLVT recovery): clock skew 21.9 ps, SLVT 6.9%
     - ``signoff/pasni_det_m8.toml``
   * - eight-survivor derivative, threshold ECO
     - made again on the new layout: 34 cells added, 10 removed, none moved, 15 nets rerouted with unchanged pins
     - ``signoff/pasni_det_m8_eco.toml``
   * - the five configurations of the 850 MHz block and its grade
     - nothing; their layouts equal release 1.4's (``eco/release14.sha256``)
     - as in release 1.4

New in this release:

* the derivative's settings in ``flow/config_m8.tcl`` for the clock tree, the repair, the recovery and the ECO's held wiring, with the stage scripts taking them only where they are set
* the outline check against release 1.4 (``make SURVIVORS=8 m8_outline``, ``m8_eco_outline``), with a failing case
* the ECO's start checked against ``eco/release16_m8.sha256``, with a failing case
* the revision's targets as goals in both derivative configurations (clock skew, setup at SS, hold at FF in both modes)
* the hand-off views of both derivative revisions renewed; the top must take the new insertion delay (``doc/integration.rst``, Second revision of the derivative)

Both revisions give SIGNOFF PASS at the derivative's locked limits, recorded with ``--record`` in the working build.
The loop's candidate half loses 1.2 ps more to skew than the 850 MHz block's worst, a target that stays open.
Release 1.6 is commit ec65ed6.
Its release run from a clean clone of that commit rebuilt all seven layouts in one pass of ``make signoff`` with every own check, and wrote and read back the seven hand-offs (``runs/release.rst``). ``signoff run --release`` gave SIGNOFF PASS on the derivative's threshold ECO and on the derivative, and in a second clean clone of the same commit on the base, the threshold ECO and the 950 MHz grade. The two metal-only configurations have no ``--release`` run in this release; ``make signoff`` leaves them open on the M1 row of ``signoff/pending`` alone.

Release 1.5
-----------

Release 1.5 adds the threshold ECO revision of the eight-survivor derivative, made as the 850 MHz block's was: a script on the derivative's routed layout of release 1.4, with every macro, pin, the clock tree and every other cell frozen (``doc/plan.rst`` of the patched copy, Threshold ECO of the derivative; ``runs/eco_m8.rst``).
It adds CTRL.THRESHOLD (CTRL[19:16]) beside LOWREL_LEVEL and keeps ID 0x50440003, and the six released configurations stay as they were.

.. list-table::
   :header-rows: 1

   * - configuration
     - what changed
     - sign-off
   * - eight-survivor derivative, threshold ECO
     - new: 34 cells added, 10 removed, none moved, 86 nets rerouted by the script and 87 more by the router
     - ``signoff/pasni_det_m8_eco.toml``
   * - the six configurations of release 1.4
     - nothing; their layouts equal release 1.4's (``eco/release14.sha256``)
     - as in release 1.4

New in this release:

* the derivative ECO's own RTL, bench and specification patches (``m8/threshold_*.patch``), applied after the derivative's, since the released threshold and LOWREL patches change the same lines; ``make SURVIVORS=8`` builds the revision in ``build/m8/eco``
* its start is checked against the checksums of release 1.4's derivative (``eco/release14_m8.sha256``), with a failing case
* the derivative's equal-state validity mutant and its ``go_next`` reset mutant are proved equivalent on the derivative's RTL and on its ECO's (``runs/mutant_proof.rst``)
* the derivative's clock skew is traced to the root move of its layout d, and a driver beside the clock pin that keeps the tree balanced is kept for a next revision (``runs/m8.rst``, Clock tree balance; ``runs/next_revision/m8_clock_tree.diff``); the released derivative does not change

The revision gives SIGNOFF PASS at the derivative's locked limits, recorded with ``--record`` in the working build.
Release 1.5 is commit 9ee570c.
Its release run from a clean clone of that commit rebuilt all seven layouts in one pass of ``make signoff`` with every own check, wrote and read back the seven hand-offs, and gave SIGNOFF PASS with the release bars on the derivative's threshold ECO, the base, the threshold ECO, the 950 MHz grade and the derivative (``runs/release.rst``); the metal-only configurations are open on the M1 row of ``signoff/pending`` alone, which fails both of their release bars, since those allow no open item.


Release 1.4 adds the eight-survivor derivative (M = 8) at 850 MHz, a base-layer design of its own in an outline of its own, and leaves the five released configurations as they were.
The derivative carries release 1.3's LOWREL_LEVEL field in its RTL and reads ID 0x50440003 (``doc/plan.rst``, Eight-survivor derivative; ``runs/m8.rst``).

.. list-table::
   :header-rows: 1

   * - configuration
     - what changed
     - sign-off
   * - eight-survivor derivative, 850 MHz
     - new: 71,715 cells synthesized, 79,259 placed, die 193.1 x 128.8 um, 36 spare clusters
     - ``signoff/pasni_det_m8.toml``
   * - base, threshold ECO, 950 MHz grade
     - nothing; they rebuild byte for byte as released in 1.2
     - as in release 1.2
   * - 850 MHz and 950 MHz metal-only changes
     - nothing in their layouts; their frozen masks now include M1
     - open on one row of ``signoff/pending``, below

New in this release:

* the derivative as patches on a copy of the frozen sources (``m8/``), built with ``make SURVIVORS=8`` in ``build/m8``, with its bench closing the two LOWREL gaps of release 1.3 (LOWREL_COUNT saturating at a level above 0, and an AXI reset alone keeping LOWREL_LEVEL)
* a setup floor for hold repair, set in the derivative's layout settings alone
* CI runs the derivative through placement with its floorplan and scan checks, the sign-off's early run and the proof of its placed netlist
* the metal-only configurations keep M1 in their sign-off's frozen masks; the sign-off counts the M1 enclosure of each new V1 via as an M1 change, while the layer XOR shows the M1 mask unchanged, so that item stands in ``signoff/pending`` as a fault of the check, with ``make metal_xor`` standing in

The derivative had no threshold ECO revision in this release; release 1.5 adds it.

Its release run from a clean clone of a7a564b rebuilt all six layouts in one pass of ``make signoff`` with every own check, wrote and read back the six hand-offs, and gave SIGNOFF PASS with the release bars on the derivative, the base, the threshold ECO and the 950 MHz grade (``runs/release.rst``); the metal-only configurations are open on the M1 row of ``signoff/pending`` alone, which fails both of their release bars, since those allow no open item.

Release 1.3
-----------

Release 1.3 adds LOWREL_LEVEL (CTRL[21:20]), a level for LOWREL_COUNT, and the ID 0x50440002 to the 850 MHz block and the 950 MHz grade, in metal alone on the spare cells of their release 1.2 layouts.
Every cell, the fill, the clock tree, the outline and the pins are those of release 1.2, and the masks V1 to V5 and M2 to M6 change (``doc/plan.rst``, Metal-only change; ``runs/metal_eco.rst``).

.. list-table::
   :header-rows: 1

   * - configuration
     - what changed
     - sign-off
   * - 850 MHz, metal-only change
     - 2 spare flops and 55 spare gates joined, 124 nets routed
     - ``signoff/pasni_det_metal.toml``
   * - 950 MHz, metal-only change
     - 2 spare flops and 52 spare gates joined, 120 nets routed
     - ``signoff/pasni_det_950_metal.toml``
   * - base, threshold ECO, 950 MHz grade
     - nothing; they rebuild byte for byte as released in 1.2
     - as in release 1.2

New in this release:

* the metal-only change as a flow stage (``flow/metal_edit.tcl``, ``flow/metal_route.tcl``, ``flow/metal_final.tcl``) from the changed cones, mapped onto spare gates, with every other wire held
* the start checked against release 1.2's checksums, the masks by a layer XOR and the nets net by net, each with a failing case
* the proof of the threshold ECO's routed netlist from any power-up state again, in under two minutes (``runs/release12_traced.rst``)

Its release run from a clean clone of 9283cb9 rebuilt all five layouts in one pass of ``make signoff``, with every own check, wrote and read back the five hand-offs, and gave SIGNOFF PASS with the release bars on all five configurations (``runs/release.rst``).

Release 1.2
-----------

Release 1.2 is the block's last base-layer revision before the channel top tapes out.
It keeps the function, the RTL (d1a3375), the threshold ECO patch, the outline, the signal pins and the M9 supply pins of the earlier releases, and lays out all three configurations again.

.. list-table::
   :header-rows: 1

   * - configuration
     - what changed
     - sign-off
   * - base
     - spare cells, chains along the clock tree, 1,030 hold cells (2,271 before), clean edge rows
     - ``signoff/pasni_det.toml``, SIGNOFF PASS with the release bars
   * - threshold ECO
     - the same ECO on the new base, its flops joining the chain on their own clock leaf; no spare taken
     - ``signoff/pasni_det_eco.toml``, SIGNOFF PASS with the release bars
   * - 950 MHz grade
     - as the base, 701 hold cells (2,412 before)
     - ``signoff/pasni_det_950.toml``, SIGNOFF PASS with the release bars

New in this release:

* 32 spare clusters in every layout and a spare-cell map in every hand-off (``views/*/spares.csv``), for fixes in metal alone
* the scan chains stitched along the clock tree, the kit's hold cells for hold repair and a hold stage on the extracted routes, in ``func`` and ``shift``
* setup repair aiming 25 and 15 ps behind the tree and on the global routes, in both grades
* the edge-row check of the floorplan on every final layout, and the check of the grade's slot in CI, each with a failing case

The new hold figures are +14.2 ps in the base and the ECO and +14.6 ps in the grade, and setup is +51.4 ps and +50.1 ps (``runs/release12.rst``).
Every instance of the channel top must take this release's timing views and netlist, and test patterns must follow the new chains (``doc/integration.rst``, Release 1.2 for the channel top).

Known limits beyond those of release 1.1:

* No metal-only change has been made from the spares yet.
* GATE.S.1 has no marker in the sign-off's windows, which sample the die.

Release 1.1
-----------

Release 1.1 adds a 950 MHz speed grade of the block and keeps both revisions of release 1.0 as they were released.

.. list-table::
   :header-rows: 1

   * - configuration
     - what it is
     - sign-off
   * - base
     - as in release 1.0, 850 MHz
     - ``signoff/pasni_det.toml``, SIGNOFF PASS with the release bars, at the figures recorded for release 1.0
   * - threshold ECO
     - as in release 1.0, 850 MHz
     - ``signoff/pasni_det_eco.toml``, SIGNOFF PASS with the release bars, at the figures recorded for release 1.0
   * - 950 MHz grade
     - the base revision's RTL (d1a3375) laid out for a 1052.6 ps core clock, in the 850 MHz block's die, signal pins and M9 supply pins
     - ``signoff/pasni_det_950.toml``, SIGNOFF PASS with the release bars

The grade has the base revision's function cycle for cycle, and the locked testbench passes on it unchanged.
It closes with +49.7 ps of setup at SS and +13.0 ps of hold at FF, 7.8% SLVT and a static drop of 2.71% (``runs/grade_950.rst``).
A channel top can place either grade in the same slot, but each grade needs its own timing views, netlist and clock balancing (``doc/integration.rst``, 950 MHz grade).

New in this release:

* the grade's constraints, layout settings, design description and sign-off configuration, which ``make GRADE=950`` builds in ``build/950``
* its hand-off in ``build/handoff/950`` and its committed views in ``views/950``
* the formal proof of each routed netlist against the RTL in ``make signoff``, and ``make targets`` on the ECO's layout
* the release records now state what each sign-off check covered, as its notes give it (``runs/release.rst``)

Known limits beyond those of release 1.0:

* The grade's static drop keeps 0.29 points to the 3% limit on VDD, so the channel top has less of the chip's drop budget at its pins than with the 850 MHz block.
* The grade's DRC has 22 markers in one more rule that stock blocks break too, GATE.S.1, which the sign-off does not judge (``runs/closure.rst``).
* The grade's hold at FF (13.0 ps) must be confirmed in the channel top's flat timing, as the 850 MHz block's.

Release 1.0
-----------

Release 1.0 of Pasni-DET is commit 7df726d, the first release to chip integration, and it holds the block in two revisions with one outline, one pin placement and one clock tree.

.. list-table::
   :header-rows: 1

   * - revision
     - what it is
     - sign-off
   * - base
     - the RTL frozen at commit d1a3375, M = 6, laid out flat at 850 MHz
     - ``signoff/pasni_det.toml``, SIGNOFF PASS with the release bars
   * - threshold ECO
     - CTRL.THRESHOLD (CTRL[19:16], reset 0) suppresses the table writes of a decision whose reliability lies below it; 29 cells added and 10 removed on the routed base, nothing moved
     - ``signoff/pasni_det_eco.toml``, SIGNOFF PASS with the release bars

At THRESHOLD 0 the ECO revision adapts exactly as the base does, so software written for the base runs on it unchanged.

What the release holds
----------------------

* The RTL, the testbench with its reference model, the constraints, the flow and the ECO script, from which ``make signoff`` rebuilds both layouts and signs them off.
* The committed abstract and timing views of both revisions in ``views/``, which the sign-off holds to the ones it rebuilds.
* The hand-off that ``make handoff`` writes for each revision: routed database and DEF, GDS, abstract, Liberty at SS and FF, netlist, SPEF, SDC for ``func`` and ``shift``, and a summary of the sign-off results.
* The specification (``doc/plan.rst``), the interface (``doc/interface.rst``), the integration notes (``doc/integration.rst``) and the run records in ``runs/``, among them the closure record by path class (``runs/closure.rst``) and the read-back of the views (``runs/handoff.rst``).

How it was checked
------------------

The release run started from a clean clone of the release commit with an empty build folder (``runs/release.rst``).
``make signoff`` rebuilt both layouts from the RTL and ran both whole sign-offs, which recorded their figures in ``runs/signoff.csv``, and a second whole sign-off of each with the release bars, which leave no item open, passed against that record.
It also ran the project's own checks on both: scan shift through every chain, the four-state run, the targets that the sign-off does not measure with their bad input, the equivalence proof of the ECO netlist, and the clock-tree and path-class measurements.
``make handoff`` then wrote both hand-offs and read them back as the channel top would, each check with a bad input that it must reject.

Equivalence with the RTL rests on the comparisons below, each with ``scan_en`` held at 0 and the ``scan_out`` outputs left out.

.. list-table::
   :header-rows: 1

   * - netlist
     - compared with
     - check
     - result
   * - placed base (``build/repair``)
     - RTL
     - formal proof, ``make equivalence`` in CI
     - not part of the release run
   * - routed base (``build/flow/final/pasni_det.v``)
     - RTL
     - formal proof, ``make equivalence_routed``, new in ``make signoff``
     - not in the release 1.0 run; ``Verdict: EQUIVALENT (exit 0)`` in the release 1.1 run
   * - routed base
     - RTL
     - the sign-off's ``rtl`` check
     - passes, but it is not a full proof, since 884 of its 16,863 compare points (the branch-metric squares, ``u_front.u_branch_metric.branch_metric[*]``) rest on 64 random runs of 20,000 cycles
   * - routed base
     - synthesized netlist
     - the sign-off's ``equiv`` check
     - proved
   * - routed ECO
     - patched RTL
     - formal proof, ``make eco_equivalence`` in ``make signoff``
     - ``Verdict: EQUIVALENT``

Known limits
------------

* The SRAMs are the kit's fake views with typical-only timing, derated by 10%, so the figures through them are estimates, and their GDS cells are empty.
* The power at the workload (55.3 mW) and the static IR drop (2.49%) of the release run are estimates. The activity comes from a simulation without cell delays, so glitch power is left out, and the SRAMs' power is only what their Liberty and the specification's macro powers state.
* The delay buffer needs SRAM read data to hold until the next access of the macro.
* Hold at FF is 13.7 ps inside the block, and the top's flat timing must confirm it.
* The sign-off's DRC deck ran on 44 of the die's 216 windows, and it does not judge 13 rules that stock blocks break too (51,495 markers in the base, listed by rule in ``runs/release.rst``). ASAP7 has no antenna rules.
* LVS is a connectivity check, because ASAP7 has no LVS deck. The GDS's metal and vias were traced to the cells' pins with no device extracted, and the SRAMs are black boxes taken as their LEF pins.
* One control mutant (the reset of ``go_next``) survives the sign-off's draw in both revisions. A proof from power-up with resets of at least 4 cycles shows that no test can kill it (``runs/mutant_proof.rst``).
* The timing views cover mode ``func`` and rest on the flow's extraction, which is about 10% heavier in wire capacitance than the sign-off's.
