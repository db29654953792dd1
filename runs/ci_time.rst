CI time
=======

``make ci`` runs the flow through placement with its floorplan and scan
checks, the sign-off's early run on the placed layout, the equivalence proof
of the placed netlist, and the sign-off's function checks (lock, design,
bench, coverage, mutants).
On the landing machine it took 745 s, and about 25 minutes when the machine
was loaded, against an aim of 20 minutes.

Where the time goes
-------------------

Each step was timed alone from a clean clone of commit 63ca85a with an empty
build folder and an empty HOME, on this machine (15 cores, load about 5 from
other runs).

.. list-table::
   :header-rows: 1

   * - step
     - time (s)
   * - synthesis
     - 12
   * - floorplan, grid, scan, placement, stitching, repair
     - 21
   * - floorplan checks, good and bad settings
     - 2
   * - early sign-off run on the placed layout
     - 81
   * - equivalence proof of the placed netlist
     - 22
   * - function checks at 4 cores
     - 524
   * - total, one after another
     - 662

The function checks are almost all compilation.
Each simulation run of the bench takes under a second, but the bench, the
coverage build and the mutant builds each compile the full design into C++
first, and these compilations share the cores given to the sign-off.
At 4 cores the bench took 354 s, coverage 360 s and the mutants 522 s, side by
side.

Fix
---

The function checks now get 8 cores (``SIGNOFF_CORES`` in
``signoff/signoff.mk``), and they run beside the layout checks, which keep
their order and the flow's 8 threads (``ci`` and ``ci_layout`` in the
Makefile).
Nothing was dropped: the same checks run on the same inputs, and the layout
still runs at 8 threads, as the release flow does.

.. list-table::
   :header-rows: 1

   * - run
     - function checks (s)
     - ``.ci/run`` (s)
   * - before: one after another, 4 cores for the sign-off
     - 524
     - 662
   * - after: side by side, 8 cores for the sign-off
     - 317 alone, 330 beside the layout
     - 337

The after run was ``.ci/run`` from a clean clone with the change applied,
with an empty build folder and an empty HOME, and it printed
``1 passed, 0 failed``.
At peak the two halves ask for 16 threads on 15 cores, for the two minutes
that the layout checks take.
On a loaded machine the compilation still dominates, so the margin to 20
minutes there is about three times the unloaded run, not measured.

With the 950 MHz grade
----------------------

From release 1.1 on, ``ci_layout`` also runs ``ci_950``: the check of the
grade's design description with its bad case, and the grade through placement
with its floorplan checks, its early sign-off run and the proof of its placed
netlist. These run after the block's layout checks, beside the function
checks, at the same pinned 8 threads.

.. list-table::
   :header-rows: 1

   * - run of ``.ci/run``, clean clone, empty HOME
     - machine
     - time
   * - commit f820304
     - loaded by the release run of release 1.1
     - 9 min 23 s
   * - commit f8d1490
     - idle
     - 5 min 20 s

The grade's steps fit in the time that the function checks take anyway, so
CI stays well inside its aim of 20 minutes.

With release 1.2's checks
-------------------------

Release 1.2 adds to ``ci_layout`` the failing case of the edge-row count
(``check_floorplan_edge_bad``), and to ``ci_950`` the check of the grade's
slot and its failing case (``check_slot``, ``check_slot_bad``). The
placements now include the spare cells, and the proof of the placed netlist
covers them.

.. list-table::
   :header-rows: 1

   * - run of ``.ci/run``, clean clone, empty HOME
     - machine
     - time
   * - commit 3691d07
     - loaded by the ECO's whole sign-off, then the grade's rebuild and sign-off
     - 6 min 23 s
   * - commit 6066521
     - loaded by the grade's ``--release`` run of release 1.2
     - 6 min 42 s

Release 1.3
-----------

Release 1.3 adds nothing to CI: the metal-only layouts start from routed layouts, which CI does not build, and their checks run in ``make signoff``.
The proofs in CI now print whether the checker followed the synthesis stages (``ladder_names``: 0 registers renamed for the base and the grade).

.. list-table::
   :header-rows: 1

   * - run of ``.ci/run``, clean clone, empty HOME
     - machine
     - time
   * - commit 3337fa9
     - loaded by a whole sign-off of the base
     - 5 min 40 s
   * - commit a05bb9d, which records release 1.3's release run
     - idle
     - 4 min 39 s

Release 1.4
-----------

CI now also takes the eight-survivor derivative through placement, with its floorplan and scan checks, the sign-off's early run and the proof of its placed netlist (``make m8_ci``).
Neither run below had the machine to itself, so the derivative's own share was not measured alone.

.. list-table::
   :header-rows: 1

   * - run of ``.ci/run``, clean clone, empty HOME
     - machine
     - time
   * - commit e760038
     - loaded by a whole sign-off of the derivative
     - 12 min 15 s
   * - commit a7a564b, at the lowest priority
     - loaded by the release run of release 1.4
     - 14 min 38 s

Release 1.5
-----------

CI runs the same checks as in release 1.4; the derivative's threshold ECO is checked in ``make signoff`` alone, since it starts from a routed layout.
This run had the machine to itself, with no layout, sign-off or proof running beside it.

.. list-table::
   :header-rows: 1

   * - run of ``.ci/run``, clean clone, empty HOME
     - machine
     - time
   * - commit b7865f3
     - idle
     - 7 min 36 s

Release 1.6
-----------

CI runs the same checks as in release 1.5, with the derivative's placement now laid out by its second revision's settings.
This run had the machine to itself, with no layout, sign-off or proof running beside it.

.. list-table::
   :header-rows: 1

   * - run of ``.ci/run``, clean clone, empty HOME
     - machine
     - time
   * - commit f2306b6
     - idle
     - 7 min 19 s

After release 1.6
-----------------

The documentation changes after release 1.6 add nothing to CI, and the runs below ran the same checks as f2306b6's.
Both took about four times as long, most of it in the coverage step (1,669 s and 1,858 s).
The build machine was slower throughout that working session: the ``--release`` run of the base took 2,343 s in release 1.6's second clone against 853 s in release 1.5's release run, with the same checks.
On that machine CI misses its aim of 20 minutes, and stays far inside the limit of 180 minutes.

.. list-table::
   :header-rows: 1

   * - run of ``.ci/run``, clean clone, empty HOME
     - machine
     - time
   * - commit 17fed11
     - loaded by ``make signoff`` in release 1.6's second clone
     - 27 min 58 s
   * - commit 19a3fd1
     - idle
     - 31 min 10 s
