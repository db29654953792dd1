Release runs
============

Release 1.6
-----------

Release 1.6's release run took a clean clone of ec65ed6 with an empty build folder and an empty HOME, on 8 layout threads, and ran in order, with no target run by hand:

.. code-block:: text

   make signoff THREADS=8 SIGNOFF_OPTIONS=--record
   make handoff THREADS=8
   signoff run signoff/pasni_det_m8_eco.toml --release --out build/signoff/release_pasni_det_m8_eco
   signoff run signoff/pasni_det_m8.toml --release --out build/signoff/release_pasni_det_m8

The clone stood in a folder where the sign-off's ``lock`` check found no locked files beside the project, so for the base and the threshold ECO, the first two configurations of ``make signoff``, it had nothing to compare and says so (``N/A``).
The locked files were linked beside the clone 31 minutes into the run, and every later step ran the check and passed it.
The sign-off command was version 1.6d in every step.

Verdicts
^^^^^^^^

.. list-table::
   :header-rows: 1

   * - step
     - time (s)
     - result
   * - ``make signoff``, base
     - 9,890 for all seven, with the own checks, ``make closure`` and the failing cases (21:03:13 to 23:48:03)
     - ``SIGNOFF PASS pasni_det: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record``
   * - ``make signoff``, threshold ECO
     -
     - ``SIGNOFF PASS pasni_det-eco: 29 passed; not applicable: lock, antenna, levels, faults, record``
   * - ``make signoff``, 950 MHz grade
     -
     - ``SIGNOFF PASS pasni_det_950: 30 passed; not applicable: antenna, levels, faults, record``
   * - ``make signoff``, 850 MHz metal-only
     -
     - ``SIGNOFF OPEN pasni_det_metal (not signed off): 29 passed; open: frozen; not applicable: antenna, levels, faults, record`` (the M1 row of ``signoff/pending``)
   * - ``make signoff``, 950 MHz metal-only
     -
     - ``SIGNOFF OPEN pasni_det_950_metal (not signed off): 29 passed; open: frozen; not applicable: antenna, levels, faults, record`` (the same row)
   * - ``make signoff``, eight-survivor derivative, second revision
     -
     - ``SIGNOFF PASS pasni_det_m8: 29 passed; not applicable: frozen, antenna, levels, faults, record``
   * - ``make signoff``, the derivative's threshold ECO
     -
     - ``SIGNOFF PASS pasni_det_m8-eco: 30 passed; not applicable: antenna, levels, faults, record``
   * - ``make handoff``
     - 143
     - seven hand-offs written, every read-back check passes and fails on its bad input
   * - ``--release``, the derivative's threshold ECO
     - 1,813
     - ``SIGNOFF PASS pasni_det_m8-eco: 31 passed; not applicable: antenna, levels, faults``
   * - ``--release``, eight-survivor derivative, second revision
     - 1,518
     - ``SIGNOFF PASS pasni_det_m8: 30 passed; not applicable: frozen, antenna, levels, faults``

``make signoff`` also ran the project's own checks on all seven layouts, and all passed: the scan shift through every chain, the four-state run, the targets and the floorplan checks of each (seven of each), the proofs of the seven routed netlists (``Verdict: EQUIVALENT``), the starts of both metal-only changes against ``eco/release12.sha256`` and of the derivative's ECO against ``eco/release16_m8.sha256``, the derivative's and its ECO's outline against release 1.4's, the layer XOR and net comparison, the derivative ECO's write-enable slack and net count (15 nets rerouted with unchanged pins), and the spare maps and hold censuses.
Each failing case failed as it must: the wrong utilization, the short spares, the clock tree on a placed layout, the moved cell at both starts, the moved pins of the outline, and the threshold ECO's layout in the layer XOR and the net comparison.
The metal-only rows of ``signoff/pending`` were tried again in this run and gave the same open item.

``--record`` left ``runs/signoff.csv`` as it was, so every figure of the seven configurations equals the one recorded in the working build.
The run's DEF and GDS of the five configurations of the 850 MHz block and its grade equal release 1.4's byte for byte (``eco/release14.sha256``), the derivative's equal ``eco/release16_m8.sha256``, its ECO's equal the working build's, and the abstracts, timing views and spare lists of all seven hand-offs equal those committed in ``views/``.

Second clone
^^^^^^^^^^^^

The first clone and its build folder were lost from the build machine before the other ``--release`` runs could follow.
They ran in a second clean clone of ec65ed6 with an empty build folder and an empty HOME, on 8 layout threads, with the locked files beside it from the start, in order and with no target run by hand:

.. code-block:: text

   make signoff THREADS=8 SIGNOFF_OPTIONS=--record    (stopped after the 950 MHz grade's part)
   signoff run signoff/pasni_det.toml --release --out build/signoff/release_pasni_det
   signoff run signoff/pasni_det_eco.toml --release --out build/signoff/release_pasni_det_eco
   signoff run signoff/pasni_det_950.toml --release --out build/signoff/release_pasni_det_950

``make signoff`` ran more slowly than in the first clone (2 h 29 min for the base, the threshold ECO and the 950 MHz grade with their own checks), so it was stopped once the grade's part had ended, to leave time for the ``--release`` runs.
The three parts it finished gave the same verdicts as in the first clone, with ``lock`` checked in each (``SIGNOFF PASS pasni_det: 29 passed``, ``SIGNOFF PASS pasni_det-eco: 30 passed``, ``SIGNOFF PASS pasni_det_950: 30 passed``), and every own check of theirs passed; ``--record`` again left ``runs/signoff.csv`` as it was.
Their DEF and GDS equal ``eco/release14.sha256`` before and after the ``--release`` runs.
The ``--release`` runs read the hand-off views that ``make`` writes ahead of each sign-off and compare them with ``views/``; ``make handoff`` was not run in this clone.

.. list-table::
   :header-rows: 1

   * - step, second clone
     - time (s)
     - result
   * - ``--release``, base
     - 2,343
     - ``SIGNOFF PASS pasni_det: 30 passed; not applicable: frozen, antenna, levels, faults``
   * - ``--release``, threshold ECO
     - 2,415
     - ``SIGNOFF PASS pasni_det-eco: 31 passed; not applicable: antenna, levels, faults``
   * - ``--release``, 950 MHz grade
     - 2,449
     - ``SIGNOFF PASS pasni_det_950: 31 passed; not applicable: antenna, levels, faults``

The ``--release`` runs of the two metal-only configurations were not made in either clone, so release 1.6 has none for them; in ``make signoff`` of the first clone they were open on the M1 row of ``signoff/pending`` alone, as in release 1.5, whose ``--release`` runs failed on that row alone.

Release 1.5
-----------

Release 1.5's release run took a clean clone of 9ee570c with an empty build folder and an empty HOME, on 8 layout threads, and ran in order, with no target run by hand:

.. code-block:: text

   make signoff THREADS=8 SIGNOFF_OPTIONS=--record
   make handoff THREADS=8
   signoff run signoff/pasni_det_m8_eco.toml --release --out build/signoff/release_pasni_det_m8_eco
   signoff run signoff/pasni_det.toml --release --out build/signoff/release_pasni_det
   signoff run signoff/pasni_det_eco.toml --release --out build/signoff/release_pasni_det_eco
   signoff run signoff/pasni_det_950.toml --release --out build/signoff/release_pasni_det_950
   signoff run signoff/pasni_det_metal.toml --release --out build/signoff/release_pasni_det_metal
   signoff run signoff/pasni_det_950_metal.toml --release --out build/signoff/release_pasni_det_950_metal
   signoff run signoff/pasni_det_m8.toml --release --out build/signoff/release_pasni_det_m8

``make signoff`` ran in one pass for all seven configurations.
The run spanned two working sessions: the first ended after the derivative ECO's ``--release`` run, and the other six ``--release`` runs followed in the next one, in the same clone and build folder, with nothing changed, rebuilt or run in between (the clone's HEAD was still 9ee570c with a clean tree, and its layouts still matched the checksums below).
The sign-off command was version 1.6d in every step.

Verdicts
^^^^^^^^

.. list-table::
   :header-rows: 1

   * - step
     - time (s)
     - result
   * - ``make signoff``, base
     - 9,186 for all seven, with the own checks, ``make closure`` and the failing cases (13:39:27 to 16:12:33)
     - ``SIGNOFF PASS pasni_det: 29 passed; not applicable: frozen, antenna, levels, faults, record``
   * - ``make signoff``, threshold ECO
     -
     - ``SIGNOFF PASS pasni_det-eco: 30 passed; not applicable: antenna, levels, faults, record``
   * - ``make signoff``, 950 MHz grade
     -
     - ``SIGNOFF PASS pasni_det_950: 30 passed; not applicable: antenna, levels, faults, record``
   * - ``make signoff``, 850 MHz metal-only
     -
     - ``SIGNOFF OPEN pasni_det_metal (not signed off): 29 passed; open: frozen; not applicable: antenna, levels, faults, record`` (the M1 row of ``signoff/pending``)
   * - ``make signoff``, 950 MHz metal-only
     -
     - ``SIGNOFF OPEN pasni_det_950_metal (not signed off): 29 passed; open: frozen; not applicable: antenna, levels, faults, record`` (the same row)
   * - ``make signoff``, eight-survivor derivative
     -
     - ``SIGNOFF PASS pasni_det_m8: 29 passed; not applicable: frozen, antenna, levels, faults, record``
   * - ``make signoff``, the derivative's threshold ECO
     -
     - ``SIGNOFF PASS pasni_det_m8-eco: 30 passed; not applicable: antenna, levels, faults, record``
   * - ``make handoff``
     - 107
     - seven hand-offs written, every read-back check passes and fails on its bad input
   * - ``--release``, the derivative's threshold ECO
     - 1,431
     - ``SIGNOFF PASS pasni_det_m8-eco: 31 passed; not applicable: antenna, levels, faults``
   * - ``--release``, base
     - 853
     - ``SIGNOFF PASS pasni_det: 30 passed; not applicable: frozen, antenna, levels, faults``
   * - ``--release``, threshold ECO
     - 1,024
     - ``SIGNOFF PASS pasni_det-eco: 31 passed; not applicable: antenna, levels, faults``
   * - ``--release``, 950 MHz grade
     - 1,001
     - ``SIGNOFF PASS pasni_det_950: 31 passed; not applicable: antenna, levels, faults``
   * - ``--release``, 850 MHz metal-only
     - 918
     - ``SIGNOFF FAIL pasni_det_metal (not signed off): 30 passed; failed: frozen; not applicable: antenna, levels, faults`` (``layer/M1`` alone, 114 changes)
   * - ``--release``, 950 MHz metal-only
     - 925
     - ``SIGNOFF FAIL pasni_det_950_metal (not signed off): 30 passed; failed: frozen; not applicable: antenna, levels, faults`` (``layer/M1`` alone, 111 changes)
   * - ``--release``, eight-survivor derivative
     - 1,211
     - ``SIGNOFF PASS pasni_det_m8: 30 passed; not applicable: frozen, antenna, levels, faults``

The two metal-only configurations are open on the ``frozen`` item ``layer/M1`` alone, the row of ``signoff/pending`` whose reason starts with ``tool:``: the check counts the M1 enclosure of each new V1 via (114 and 111) as an M1 change, and ``make metal_xor``, which passed in the same run, finds the M1 mask unchanged.
With ``--release`` nothing may be open, so both metal-only runs failed on that row alone; every other check of theirs passed.
The row was also tried again by itself on the working build's 850 MHz metal-only layout (``signoff run signoff/pasni_det_metal.toml --only frozen``, 129 s): the same 114 changes, the same open row.

``make signoff`` also ran the project's own checks on all seven layouts, and all passed: the scan shift through every chain, the four-state run, the targets and the floorplan checks of each (seven of each), the proofs of the seven routed netlists (``Verdict: EQUIVALENT``), the starts of both metal-only changes against ``eco/release12.sha256`` and of the derivative's ECO against ``eco/release14_m8.sha256``, the layer XOR and net comparison, the derivative ECO's write-enable slack and net count, and the spare maps and hold censuses.
Each failing case failed as it must: the wrong utilization, the short spares, the clock tree on a placed layout, the moved cell at both starts, and the threshold ECO's layout in the layer XOR and the net comparison.

``--record`` left ``runs/signoff.csv`` as it was, so every figure of the seven configurations equals the one recorded before.
The run's DEF and GDS of the six configurations of release 1.4 equal release 1.4's byte for byte (``eco/release14.sha256``), the derivative ECO's equal the working build's, and the abstracts, timing views and spare lists of all seven hand-offs equal those committed in ``views/``.

Release 1.4
-----------

Release 1.4's release run took a clean clone of a7a564b with an empty build folder and an empty HOME, on 8 layout threads, and ran in order, with no target run by hand:

.. code-block:: text

   make signoff THREADS=8 SIGNOFF_OPTIONS=--record
   make handoff THREADS=8
   signoff run signoff/pasni_det_m8.toml --release --out build/signoff/release_pasni_det_m8
   signoff run signoff/pasni_det.toml --release --out build/signoff/release_pasni_det
   signoff run signoff/pasni_det_eco.toml --release --out build/signoff/release_pasni_det_eco
   signoff run signoff/pasni_det_950.toml --release --out build/signoff/release_pasni_det_950
   signoff run signoff/pasni_det_metal.toml --release --out build/signoff/release_pasni_det_metal
   signoff run signoff/pasni_det_950_metal.toml --release --out build/signoff/release_pasni_det_950_metal

``make signoff`` ran in one pass.
The first ``make handoff`` stopped after 19 s, because the machine's disk was full (the copy of the derivative's database into its hand-off failed with "No space left on device").
Build folders of earlier runs outside the clone were removed, and ``make handoff`` then ran again by name in the same clone, with nothing else changed, and passed.
The ``--release`` runs followed in the order above, the derivative's first.

Verdicts
^^^^^^^^

.. list-table::
   :header-rows: 1

   * - step
     - time (s)
     - result
   * - ``make signoff``, base
     - 8,812 for all six, with the own checks, ``make closure`` and the failing cases
     - ``SIGNOFF PASS pasni_det: 29 passed; not applicable: frozen, antenna, levels, faults, record``
   * - ``make signoff``, threshold ECO
     -
     - ``SIGNOFF PASS pasni_det-eco: 30 passed; not applicable: antenna, levels, faults, record``
   * - ``make signoff``, 950 MHz grade
     -
     - ``SIGNOFF PASS pasni_det_950: 30 passed; not applicable: antenna, levels, faults, record``
   * - ``make signoff``, 850 MHz metal-only
     -
     - ``SIGNOFF OPEN pasni_det_metal (not signed off): 29 passed; open: frozen; not applicable: antenna, levels, faults, record``
   * - ``make signoff``, 950 MHz metal-only
     -
     - ``SIGNOFF OPEN pasni_det_950_metal (not signed off): 29 passed; open: frozen; not applicable: antenna, levels, faults, record``
   * - ``make signoff``, eight-survivor derivative
     -
     - ``SIGNOFF PASS pasni_det_m8: 29 passed; not applicable: frozen, antenna, levels, faults, record``
   * - ``make handoff``
     - 98
     - six hand-offs written, every read-back check passes and fails on its bad input
   * - ``--release``, base
     - 900
     - ``SIGNOFF PASS pasni_det: 30 passed; not applicable: frozen, antenna, levels, faults``
   * - ``--release``, threshold ECO
     - 1,106
     - ``SIGNOFF PASS pasni_det-eco: 31 passed; not applicable: antenna, levels, faults``
   * - ``--release``, 950 MHz grade
     - 1,035
     - ``SIGNOFF PASS pasni_det_950: 31 passed; not applicable: antenna, levels, faults``
   * - ``--release``, 850 MHz metal-only
     - 1,054
     - ``SIGNOFF FAIL pasni_det_metal (not signed off): 30 passed; failed: frozen; not applicable: antenna, levels, faults`` (``layer/M1`` alone)
   * - ``--release``, 950 MHz metal-only
     - 1,087
     - ``SIGNOFF FAIL pasni_det_950_metal (not signed off): 30 passed; failed: frozen; not applicable: antenna, levels, faults`` (``layer/M1`` alone, 111 changes); the second run, see below
   * - ``--release``, eight-survivor derivative
     - 1,263
     - ``SIGNOFF PASS pasni_det_m8: 30 passed; not applicable: frozen, antenna, levels, faults``

The two metal-only configurations are open on the ``frozen`` item ``layer/M1`` alone, the row of ``signoff/pending`` whose reason starts with ``tool:``: the check counts the M1 enclosure of each new V1 via (114 and 111) as an M1 change, and ``make metal_xor``, which passed in the same run, finds the M1 mask unchanged.
With ``--release`` nothing may be open, so both metal-only runs failed on that row alone; every other check of theirs passed.

The first ``--release`` run of the 950 MHz metal-only configuration, the last of the six, started at 10:24:54 and ended with the working session before it gave a verdict; its log is kept beside the others as ``release_pasni_det_950_metal_killed.log`` and holds only its first three lines.
That one command then ran again in the same clone, with its build folder as the steps above left it and nothing changed or rebuilt, from 10:34:59 to 10:53:06; the table gives that run.
The sign-off command was the same version (1.6d) as in every other step, and its frozen check gave the same count of M1 changes (111) as in ``make signoff``.

``make signoff`` also ran the project's own checks on all six layouts, all of which passed, each failing case failing as it must, as in release 1.3, and for the derivative the scan shift through its five chains, its four-state run, ``make targets``, the floorplan and edge-row checks, the spare map, the hold census and the proof of its routed netlist against the patched RTL from any power-up state (``ladder: it served``).
``make closure`` gave the path classes of all six layouts.

``--record`` left ``runs/signoff.csv`` as it was, the derivative's row included: every figure of the six configurations equals the one recorded before.
The run's DEF and GDS of the five released configurations equal those of release 1.3's release run byte for byte (and so the three of release 1.2 equal release 1.2's, ``eco/release12.sha256``), the derivative's equal those of the working build, and the hand-off's abstracts, timing views and spare lists of all six equal those committed in ``views/``.

Release 1.3
-----------

Release 1.3's release run took a clean clone of 9283cb9 with an empty build folder and an empty HOME, on 8 layout threads, and ran in order, with no target run by hand:

.. code-block:: text

   make signoff THREADS=8 SIGNOFF_OPTIONS=--record
   make handoff THREADS=8
   signoff run signoff/pasni_det.toml --release --out build/signoff/release_pasni_det
   signoff run signoff/pasni_det_eco.toml --release --out build/signoff/release_pasni_det_eco
   signoff run signoff/pasni_det_950.toml --release --out build/signoff/release_pasni_det_950
   signoff run signoff/pasni_det_metal.toml --release --out build/signoff/release_pasni_det_metal
   signoff run signoff/pasni_det_950_metal.toml --release --out build/signoff/release_pasni_det_950_metal

A first release run, of commit 3337fa9, stopped in ``make signoff`` and is described under `First attempt of release 1.3`_.

Verdicts
^^^^^^^^

.. list-table::
   :header-rows: 1

   * - step
     - time (s)
     - result
   * - ``make signoff``, base
     - 6481 for all five, with the own checks, ``make closure`` and the failing cases
     - ``SIGNOFF PASS pasni_det: 29 passed; not applicable: frozen, antenna, levels, faults, record``
   * - ``make signoff``, threshold ECO
     -
     - ``SIGNOFF PASS pasni_det-eco: 30 passed; not applicable: antenna, levels, faults, record``
   * - ``make signoff``, 950 MHz grade
     -
     - ``SIGNOFF PASS pasni_det_950: 30 passed; not applicable: antenna, levels, faults, record``
   * - ``make signoff``, 850 MHz metal-only
     -
     - ``SIGNOFF PASS pasni_det_metal: 30 passed; not applicable: antenna, levels, faults, record``
   * - ``make signoff``, 950 MHz metal-only
     -
     - ``SIGNOFF PASS pasni_det_950_metal: 30 passed; not applicable: antenna, levels, faults, record``
   * - ``make handoff``
     - 81
     - five hand-offs written, every read-back check passes and fails on its bad input; both changed abstracts equal release 1.2's but for obstructions on M2 to M6
   * - ``--release``, base
     - 797
     - ``SIGNOFF PASS pasni_det: 30 passed; not applicable: frozen, antenna, levels, faults``
   * - ``--release``, threshold ECO
     - 796
     - ``SIGNOFF PASS pasni_det-eco: 31 passed; not applicable: antenna, levels, faults``
   * - ``--release``, 950 MHz grade
     - 935
     - ``SIGNOFF PASS pasni_det_950: 31 passed; not applicable: antenna, levels, faults``
   * - ``--release``, 850 MHz metal-only
     - 910
     - ``SIGNOFF PASS pasni_det_metal: 31 passed; not applicable: antenna, levels, faults``
   * - ``--release``, 950 MHz metal-only
     - 970
     - ``SIGNOFF PASS pasni_det_950_metal: 31 passed; not applicable: antenna, levels, faults``

The ``record`` item of the two metal-only ``--release`` runs printed, in ns, mW and um:

.. code-block:: text

   pasni_det_metal:     synth_cells=52782 cell_area_um2=7884.4 wire_length_um=4.3799e+05 power_mw=55.654 period_ns=1.1764 setup_slack_ns=0.051404 hold_slack_ns=0.014221 timed_endpoints=28220
   pasni_det_950_metal: synth_cells=49492 cell_area_um2=7654.4 wire_length_um=4.4455e+05 power_mw=60.983 period_ns=1.0526 setup_slack_ns=0.04959 hold_slack_ns=0.014623 timed_endpoints=28220

Both runs noted, as before, that paths through the SRAMs are estimates from typical-only views and that the DRC deck ran on 44 of the die's 216 windows.

``make signoff`` also ran the project's own checks, all of which passed, each failing case failing as it must:

* the scan shift through all five chains of every layout, the used spare flops included, and the four-state runs of the RTL and of both patched copies
* ``make targets`` and the floorplan and edge-row checks on every layout, with ``make targets_bad`` failing on utilization
* the spare maps, with the used spares and the remaining tie nets of the metal-only layouts, and ``make spare_map_bad`` failing on a short spare list
* the hold census of each layout
* the start of both metal-only changes against ``eco/release12.sha256``, failing on a start with a moved cell; the layer XOR, failing on the threshold ECO's layout on the active layer; the rerouted nets, failing on the threshold ECO's layout with 80 nets outside the change
* the proof of every routed netlist against its RTL from any power-up state, the checker following the synthesis stages each time (``ladder: it served``): base about 20 s, 950 MHz grade about 20 s, threshold ECO about 2 minutes, the 850 MHz metal-only layout about 1 minute and the 950 MHz one about 5 minutes (from the job file's and the log's times), on 8 threads
* ``make closure``, the path classes of all five layouts, with the clock-tree script failing on the placed database

``--record`` left ``runs/signoff.csv`` as it was: every figure of the five configurations equals the one recorded before.
The run's layouts (DEF and GDS of all five) equal those of the working build byte for byte, and the three layouts of release 1.2 equal release 1.2's (``eco/release12.sha256``); the hand-off's abstracts, timing views and spare lists equal those committed in ``views/``.

First attempt of release 1.3
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The first release run took a clean clone of 3337fa9 and ran ``make signoff THREADS=8 SIGNOFF_OPTIONS=--record``.
It rebuilt the three layouts of release 1.2 and recorded the base, the threshold ECO and the 950 MHz grade with SIGNOFF PASS, with every own check of those three passing, then stopped after 55 minutes at ``metal_xor_bad``: the XOR of the threshold ECO's layout against its start failed, as it must, but not on the gate layer that the target looked for, since added cells leave the gate stripes of the rows as the fill had them (``layer_xor: FAIL, layers that must not change differ: 10/0 11/0 16/0 17/0 18/0 19/0 65/0 70/0 88/0``).
Commit 67a22cf makes the target look for the active layer.
That run was finished by name in the same clone (both metal-only layouts gave SIGNOFF PASS with ``--record`` and then with ``--release``, in 972 s and 1,078 s), which is why a second run from a clean clone was made for the release.

Release 1.2
-----------

Release 1.2 is commit 99739e2.
Its release run took a clean clone of that commit with an empty build folder, on 8 layout threads, and ran:

.. code-block:: text

   make signoff THREADS=8 SIGNOFF_OPTIONS=--record
   make handoff THREADS=8
   signoff run signoff/pasni_det.toml --release --out build/signoff/release_pasni_det
   signoff run signoff/pasni_det_eco.toml --release --out build/signoff/release_pasni_det_eco
   signoff run signoff/pasni_det_950.toml --release --out build/signoff/release_pasni_det_950

``make signoff`` did not run to its end.
It built all three layouts, recorded the base and the ECO with SIGNOFF PASS and ran every own check of the base, and then stopped after 3,452 s at the proof of the routed ECO netlist, whose search ran out of its 30-minute budget (``Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation used up its share at 1525 s``).
The same proof had passed in 13 minutes on the same netlist an hour before.
So the run went on in the same clone, with nothing rebuilt:

.. code-block:: text

   make EQUIVALENCE_WALL_S=3600 THREADS=8 eco_equivalence
   make GRADE=950 THREADS=8 signoff_grade SIGNOFF_OPTIONS=--record
   make THREADS=8 eco_targets eco_floorplan eco_fourstate eco_scan_shift
   make THREADS=8 closure
   make THREADS=8 handoff

These are the targets of ``make signoff`` that had not run, by name, with the proof's budget raised on the command line; commit 6066521 then gives the ECO's proof that hour in ``eco/eco.mk``.
The base's ``--release`` run had started from the script before the continuation and passed.
The ECO's first ``--release`` run stopped at once on a folder that an earlier, abandoned release run of e9054b5 had left in the build tree (``holds files that signoff did not write``); the folder was removed and the run made again.
That earlier run had stopped at the same proof, which from any power-up state ended INCONCLUSIVE after 60 s; 99739e2 made it start from reset.

Verdicts
^^^^^^^^

.. list-table::
   :header-rows: 1

   * - step
     - time (s)
     - result
   * - ``make signoff``, base
     - 3,452 up to the stop
     - ``SIGNOFF PASS pasni_det: 29 passed; not applicable: frozen, antenna, levels, faults, record``
   * - ``make signoff``, ECO
     -
     - ``SIGNOFF PASS pasni_det-eco: 30 passed; not applicable: antenna, levels, faults, record``
   * - ECO proof, 3,600 s budget
     - about 750
     - ``Verdict: EQUIVALENT (exit 0)``, from four cycles of both resets
   * - ``make signoff_grade``, 950 MHz grade
     - about 1,000
     - ``SIGNOFF PASS pasni_det_950: 30 passed; not applicable: antenna, levels, faults, record``
   * - ``make handoff``
     - 45
     - three hand-offs written with their spare maps, every read-back check passes and fails on its bad input; the views agree with the routed blocks within 0.6 ps without port drivers and 1.9 ps with them
   * - ``--release``, base
     - about 880
     - ``SIGNOFF PASS pasni_det: 30 passed; not applicable: frozen, antenna, levels, faults``
   * - ``--release``, ECO
     - 934
     - ``SIGNOFF PASS pasni_det-eco: 31 passed; not applicable: antenna, levels, faults``
   * - ``--release``, 950 MHz grade
     - 960
     - ``SIGNOFF PASS pasni_det_950: 31 passed; not applicable: antenna, levels, faults``

The project's own checks on each layout all passed:

* scan shift through all five chains of the base, ECO and grade layouts (``every chain shifts its pattern through``)
* the four-state run of the RTL and of the ECO's patched RTL (``BENCH PASS``)
* ``make targets``, ``make check_floorplan_final`` (edge rows included) and ``make spare_map`` on the base and the grade, their ECO counterparts on the ECO, and the failing cases of the utilization window and the spare map
* the formal proofs of the routed base and grade netlists against the RTL from any power-up state, and of the routed ECO netlist against the patched RTL from reset (``Verdict: EQUIVALENT (exit 0)``)
* the hold census of the base (1,030 hold cells) and the grade (701)
* the clock-tree figures and path classes of all three at SS and FF, and ``clock_tree_bad``, which fails on the placed database as it must

.. list-table::
   :header-rows: 1

   * - layout
     - SLVT share
     - utilization (window)
     - table write-enable slack at SS
   * - base
     - 3.3% of 56,373 cells
     - 0.532 (0.515 to 0.537)
     - 593, 536 ps
   * - ECO
     - 3.3% of 56,393 cells
     - 0.532 (0.515 to 0.537)
     - 489, 455 ps
   * - 950 MHz grade
     - 11.4% of 54,276 cells
     - 0.520 (0.508 to 0.530)
     - 430, 438 ps

Recorded figures
^^^^^^^^^^^^^^^^

``--record`` renewed every row of ``runs/signoff.csv`` that changed, for all three configurations, because each layout is new.
Setup slack fell by 1.0 ps in the base and the ECO and rose by 0.4 ps in the grade, hold rose by 0.5 to 1.6 ps, power rose by 0.1 to 0.35 mW, and cell area fell with the smaller hold repair, by 24 um2 in the base and 154 um2 in the grade.
Wire length grew by 1.5% in the base and 2.5% in the grade, and the timed endpoints by 96 in each, with the spare flops' pins.
The synthesized cells and the areas of die and core did not change.


Release 1.1 is commit f820304.
Its release run took a clean clone of that commit with an empty build folder, on 8 layout threads, and ran in order:

.. code-block:: text

   make signoff THREADS=8 SIGNOFF_OPTIONS=--record
   make handoff THREADS=8
   signoff run signoff/pasni_det.toml --release --out build/signoff/release_pasni_det
   signoff run signoff/pasni_det_eco.toml --release --out build/signoff/release_pasni_det_eco
   signoff run signoff/pasni_det_950.toml --release --out build/signoff/release_pasni_det_950

A first release run, of commit fed1236, failed on the 950 MHz grade and is described under `First attempt`_.

Verdicts
^^^^^^^^

.. list-table::
   :header-rows: 1

   * - step
     - time (s)
     - result
   * - ``make signoff``, base
     - 4273 for all three
     - ``SIGNOFF PASS pasni_det: 29 passed; not applicable: frozen, antenna, levels, faults, record``
   * - ``make signoff``, ECO
     -
     - ``SIGNOFF PASS pasni_det-eco: 30 passed; not applicable: antenna, levels, faults, record``
   * - ``make signoff``, 950 MHz grade
     -
     - ``SIGNOFF PASS pasni_det_950: 30 passed; not applicable: antenna, levels, faults, record``
   * - ``make handoff``
     - 74
     - three hand-offs written, every read-back check passes and fails on its bad input
   * - ``--release``, base
     - 1102
     - ``SIGNOFF PASS pasni_det: 30 passed; not applicable: frozen, antenna, levels, faults``
   * - ``--release``, ECO
     - 1128
     - ``SIGNOFF PASS pasni_det-eco: 31 passed; not applicable: antenna, levels, faults``
   * - ``--release``, 950 MHz grade
     - 1033
     - ``SIGNOFF PASS pasni_det_950: 31 passed; not applicable: antenna, levels, faults``

``make signoff`` ran the project's own checks on each layout, all of which passed:

* scan shift through all five chains of the final base, ECO and grade layouts (``every chain shifts its pattern through``)
* the four-state run of the RTL with the testbench, for the base and the grade, and of the ECO's patched RTL and testbench (``BENCH PASS``)
* ``make targets`` on all three final layouts, and ``make targets_bad``, which fails on utilization as it must:

  .. list-table::
     :header-rows: 1

     * - layout
       - SLVT share
       - utilization (window)
       - table write-enable slack at SS
     * - base
       - 1.8% of 57,042 cells
       - 0.533 (0.515 to 0.537)
       - 668, 664 ps
     * - ECO
       - 1.8% of 57,061 cells
       - 0.533 (0.515 to 0.537)
       - 592, 583 ps
     * - 950 MHz grade
       - 7.8% of 55,797 cells
       - 0.528 (0.508 to 0.530)
       - 438, 456 ps

* the formal equivalence proof of the routed base, ECO and grade netlists (``Verdict: EQUIVALENT (exit 0)`` for each)
* the clock-tree figures and path classes of all three at SS and FF, and ``clock_tree_bad``, which fails on the placed database as it must

The base and ECO figures that the run recorded equal those of release 1.0 in ``runs/signoff.csv`` to the last digit, so ``git diff`` of that file shows only the 14 new rows of ``pasni_det_950``.
The grade's recorded figures equal those of its first whole sign-off (``runs/grade_950.rst``), and the clock-tree and path-class tables of all three equal, byte for byte, those that ``runs/closure.rst`` was made from.
The committed views of all three equal the rebuilt ones (``rebuilt``, 3 of 3 in each configuration), and the grade's ports, pins, pin order and outline equal the base's routed layout (``frozen``, 4 of 4).
The three runs with the release bars passed ``lock`` against the locked limits of both grades, ``goals`` and ``record`` (16, 17 and 16 figures against the record just written).

Figures of the grade
^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - figure
     - 950 MHz grade
   * - setup slack, ``func``, SS
     - +49.7 ps
   * - hold slack, ``func``, FF
     - +13.0 ps
   * - die area (goal at most 19,563 um2)
     - 19,562.8 um2
   * - synthesized, placed cells
     - 50,252, 56,166
   * - power at the workload, static IR drop
     - 60.9 mW, 2.71%
   * - hand-off views against the routed block
     - within 0.5 ps without port drivers, within 1.6 ps with them

The power and the drop are estimates, for the reasons given for release 1.0 below.

Equivalence
^^^^^^^^^^^

Each comparison holds ``scan_en`` at 0 and leaves the ``scan_out`` outputs out.

.. list-table::
   :header-rows: 1

   * - netlist
     - compared with
     - check
     - result
   * - routed base, routed grade
     - RTL
     - formal proof, ``make equivalence_routed``
     - ``Verdict: EQUIVALENT (exit 0)`` for each
   * - routed ECO
     - patched RTL
     - formal proof, ``make eco_equivalence``
     - ``Verdict: EQUIVALENT (exit 0)``
   * - routed base, ECO and grade
     - RTL
     - sign-off ``rtl``
     - pass, not a full proof: the branch-metric squares rest on 20,000 random cycles (884 of 16,863 compare points in the base and the grade, 883 of 16,875 in the ECO)
   * - routed base, ECO and grade
     - synthesized netlist
     - sign-off ``equiv``
     - proved
   * - placed base and grade
     - RTL
     - formal proof, ``make equivalence`` in CI
     - not part of this run

DRC markers of the grade
^^^^^^^^^^^^^^^^^^^^^^^^

The grade's sign-off noted ``50973 markers lie in 14 rules that stock blocks break too, and are not judged``, beside the same window sampling (44 of 216).
Its rules are the base's 13, where the counts move with the cells (20,636 V7.M8.AUX.2 down to 17 M4.S.4), and 22 markers of GATE.S.1.
Those lie at two places in the core's top row, where a one-site filler stands between two buffers, and the kit's cells break the rule in that arrangement on their own (``runs/closure.rst``, 950 MHz grade).
The ECO noted 51,514 markers in the base's 13 rules.

First attempt
^^^^^^^^^^^^^

The release run of fed1236 gave SIGNOFF PASS for the base and the ECO and SIGNOFF FAIL for the grade:

.. code-block:: text

   FAIL  frozen  fail outline: 2 changes: ... die (was 0.0 0.0 171.288 114.21, is 0.0 0.0 170.154 113.4)
   FAIL  slack   fail setup/func/SS: -0.032878 ns (at least 0), ...cand_step_valid[14]... to ...survivor_metric[48]...
   FAIL  rebuilt 0 of 3 items passed
   SIGNOFF FAIL pasni_det_950 (not signed off): 27 passed; failed: frozen, slack, rebuilt

``make signoff`` starts the grade's make from the block's, and the block's make exports ``FLOW_CONFIG`` and ``FLOW_SDC``.
The grade's settings were conditional assignments, so its make kept the block's, and the grade was laid out with the 850 MHz settings and constraints: a die derived from its own cells, pins placed afresh, and repair aiming at 1176.4 ps.
Only synthesis and the sign-off took the grade's own files.
The grade had been built with ``make GRADE=950`` from the shell before, which is why no earlier run showed it, and CI's run of the grade through placement had the same fault without failing.
Commit f820304 makes the grade's settings plain assignments, after which CI's placed grade equals that of ``make GRADE=950``, and the second run above passed.
The first run's base and ECO figures were equal to those of the second.


Release 1.0
-----------

Release 1.0 is commit 7df726d.
This run took a clean clone of that commit with an empty build folder and an empty HOME, on 8 layout threads, and ran in order:

.. code-block:: text

   make signoff THREADS=8 SIGNOFF_OPTIONS=--record
   make handoff THREADS=8
   signoff run signoff/pasni_det.toml --release --out build/signoff/release_pasni_det
   signoff run signoff/pasni_det_eco.toml --release --out build/signoff/release_pasni_det_eco

The sign-off refuses ``--record`` and ``--release`` in one run, so each revision had one whole sign-off that recorded its figures and one with the release bars, which compares them with that record.

Verdicts
^^^^^^^^

.. list-table::
   :header-rows: 1

   * - step
     - time (s)
     - result
   * - ``make signoff``, base
     - 2188 for both
     - ``SIGNOFF PASS pasni_det: 29 passed; not applicable: frozen, antenna, levels, faults, record``
   * - ``make signoff``, ECO
     -
     - ``SIGNOFF PASS pasni_det-eco: 30 passed; not applicable: antenna, levels, faults, record``
   * - ``make handoff``
     - 34
     - both hand-offs written, every read-back check passes and fails on its bad input
   * - ``--release``, base
     - 890
     - ``SIGNOFF PASS pasni_det: 30 passed; not applicable: frozen, antenna, levels, faults``
   * - ``--release``, ECO
     - 902
     - ``SIGNOFF PASS pasni_det-eco: 31 passed; not applicable: antenna, levels, faults``

``make signoff`` rebuilt both layouts from the RTL (the flow to GDS took under two minutes of it) and also ran the project's own checks, all of which passed:

* scan shift through all five chains of the base and of the ECO (``every chain shifts its pattern through``)
* the four-state run of the base and of the ECO's RTL and bench (``BENCH PASS``)
* ``make targets`` on the base (SLVT 1.8%, utilization 0.533 in 0.515 to 0.537, aspect 1.499:1, table write-enable slack 668 and 664 ps), and ``make targets_bad``, which fails on utilization as it must
* the equivalence proof of the routed ECO netlist with the patched RTL (``Verdict: EQUIVALENT (exit 0)``)
* the clock-tree figures and path classes of both revisions at SS and FF, and ``clock_tree_bad``, which fails on the placed database as it must

The recorded figures equal those already in ``runs/signoff.csv`` to the last digit, and the clock-tree and path-class tables and the views in ``build/handoff`` equal, byte for byte, those that ``runs/closure.rst`` and ``views/`` were made from.
The release runs passed ``lock`` (against the locked limits, die-area goal included), ``rebuilt`` (3 of 3 views of each revision), ``goals`` and ``record`` (16 of 16 figures).

Figures
^^^^^^^

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - ECO
   * - setup slack, ``func``, SS
     - +52.4 ps
     - +52.4 ps
   * - hold slack, ``func``, FF
     - +13.7 ps
     - +13.7 ps
   * - die area (goal at most 19,563 um2)
     - 19,562.8 um2
     - 19,562.8 um2
   * - synthesized, placed cells
     - 52,421, 57,411
     - 52,525, 57,430
   * - power at the workload, static IR drop
     - 55.3 mW, 2.49%
     - 55.3 mW, 2.49%
   * - ECO cells added, moved
     -
     - 29, 0 (goal at most 150)

The power and the IR drop are estimates.
The workload's activity comes from a simulation without cell delays, so glitch power is left out, and the SRAMs' share (42.8 mW of the base's 55.3 mW) is only what their Liberty and the specification's macro powers state.

The report lines and marker counts in the next two sections come from a whole sign-off of the same base layout, whose figures equal those of this run.

Equivalence
^^^^^^^^^^^

Each comparison below holds ``scan_en`` at 0 and leaves the ``scan_out`` outputs out.

.. list-table::
   :header-rows: 1

   * - netlist
     - compared with
     - check
     - result
   * - placed base (``build/repair``)
     - RTL
     - formal proof, ``make equivalence`` in CI
     - not part of this run
   * - routed base (``build/flow/final/pasni_det.v``)
     - RTL
     - formal proof, ``make equivalence_routed``, new in ``make signoff``
     - not in this run, proved in the release 1.1 run
   * - routed base
     - RTL
     - sign-off ``rtl``
     - pass, not a full proof
   * - routed base
     - synthesized netlist
     - sign-off ``equiv``
     - proved
   * - routed ECO
     - patched RTL
     - formal proof, ``make eco_equivalence``
     - ``Verdict: EQUIVALENT (exit 0)``

The sign-off's ``rtl`` check proves the outputs, clocks, resets and macro inputs, but not every register:

.. code-block:: text

   4432 of 5316 registers' next states proved equal to the RTL
   0 differences from the RTL in 64 random runs of 20000 cycles
   compared only with scan_en = 0
   outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4]
   not a full proof: 884 of 16863 compare points rest on 20000 random cycles
     (u_front.u_branch_metric.branch_metric[0], u_front.u_branch_metric.branch_metric[100],
     u_front.u_branch_metric.branch_metric[101] and 881 more)

The 884 points are the branch-metric squares (``u_front.u_branch_metric.branch_metric[*]``), which were only simulated.
The ``equiv`` check proves all 5316 registers, 71 outputs and 844 macro inputs of the routed netlist equal to the synthesized one, under the same two limits.

DRC markers
^^^^^^^^^^^

The sign-off judged no DRC marker in either revision, and notes for the base:

.. code-block:: text

   the deck ran on 44 of the die's 216 windows; --seed draws others
   51495 markers lie in 13 rules that stock blocks break too, and are not judged

Each marker of the base was matched against the power-grid vias and straps of the routed DEF and against the placed cells.
The deck that the sign-off ran was also run by hand on the kit's own GDS of the cells concerned, laid out alone, and on single test vias.

.. list-table:: Unjudged markers of the base, in the 44 windows
   :header-rows: 1

   * - rule
     - markers
     - where they lie
   * - V7.M8.AUX.2
     - 20,720
     - every cut of the grid's M7 to M8 vias (21 by 7 cuts under each 1.6 um M8 strap)
   * - V5.M6.AUX.2
     - 8,935
     - every V5 cut, 8,376 of them signal vias and 559 in the grid's M5 to M6 vias
   * - V6.M7.AUX.2
     - 7,901
     - every cut of the grid's M6 to M7 vias (4 by 7 cuts under each 544 nm M7 strap)
   * - V4.M5.AUX.2
     - 5,330
     - every V4 cut of the grid, under the 120 nm M5 straps
   * - V2.M3.AUX.2
     - 2,675
     - the middle cut of each three-cut V2 row in the grid's rail to M5 stacks
   * - M4.S.5
     - 2,022
     - wires on neighbouring tracks, 22 of them facing an M4 pad of the grid's stacks
   * - M1.S.2
     - 1,361
     - inside SDFHx1 (1,347) and SDFHx2 (14)
   * - LIG.S.4-5
     - 1,352
     - inside SDFHx1 (1,345) and SDFHx2 (7)
   * - M5.S.5
     - 768
     - signal wires on neighbouring tracks
   * - LIG.LISD.S.7
     - 254
     - inside TIEHIx1 (180) and TIELOx1 (74)
   * - V0.S.1
     - 111
     - inside TIEHIx1 (45), ICGx1 (42) and TIELOx1 (24)
   * - M4.S.3
     - 44
     - at the ends of the M4 pads of the grid's stacks
   * - M4.S.4
     - 22
     - the same places as 22 of the M4.S.3 markers
   * - total
     - 51,495
     -

Why each family is broken:

* Via rules (Vn.Mm.AUX.2). They want a cut exactly as wide as the metal above it across that metal, so every power grid breaks them where a strap is wider than its cuts, and V5.M6.AUX.2 also marks every signal V5 because the deck tests V5 on its vertical edges, along the horizontal M6, where even the kit's own VIA56 has 11 nm of M6 beyond the cut.
  Run by hand, the deck marks a lone VIA56 and a VIA45 under a 120 nm strap, but not a VIA45 between minimum-width wires, and no signal V2, V4 or V6 cut in the windows is marked.
* M4.S.5 and M5.S.5. The kit puts neighbouring M4 and M5 tracks 24 nm apart, under these rules' 25 nm, and its LEF, which the router follows, sets no length for such runs, so the router leaves short side-by-side runs wherever line ends or via pads on neighbouring tracks are staggered (nearly every marker faces another exactly 24 nm away).
* M4.S.3 and M4.S.4. Every marker lies at the end of an M4 pad of the grid's rail to M5 stacks or at a wire end facing one within 40 nm on a nearby track, but why the router leaves that gap, and whether a stock block shows it, was not traced.
* M1.S.2 and LIG.S.4-5. Every marker lies at fixed places in the layout of the scan flops SDFHx1 and SDFHx2, the same in every instance, and the deck marks the same places in the kit's GDS of those cells alone, so the cells themselves break these rules.
* LIG.LISD.S.7. Every marker lies at one of four places in the tie cells TIEHIx1 and TIELOx1, which the deck marks in the kit's GDS of those cells alone.
* V0.S.1. Every marker lies at one place in TIEHIx1, TIELOx1 and the clock gate ICGx1, which the deck marks in the kit's GDS of those cells alone.

What was not checked
^^^^^^^^^^^^^^^^^^^^

* The DRC deck ran on 44 of the die's 216 windows in every run, its own sampling, and did not judge the 13 rules above.
* LVS traced the GDS's metal and vias to the cells' pins, because ASAP7 has no LVS deck, so no device was extracted, and the SRAMs were black boxes taken as their LEF pins.
* ``make targets`` ran on the base only, so the ECO's SLVT share and its utilization by that script were not measured.
* No formal proof of the routed base netlist against the RTL was part of this run (Equivalence above).
* The kit has no antenna rules, so the antenna check was not applicable.
* No ``[[fault]]`` of the project's own is listed, so ``faults`` was not applicable.
* The proofs about the surviving mutant (``make mutant_proof``, ``make mutant_proof_eco``) are outside ``make signoff`` and were not part of this run; their record is ``runs/mutant_proof.rst``.
