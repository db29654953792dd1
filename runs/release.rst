Release run of release 1.0
==========================

Release 1.0 is commit 7df726d.
This run took a clean clone of that commit with an empty build folder and an empty HOME, on 8 layout threads, and ran in order:

.. code-block:: text

   make signoff THREADS=8 SIGNOFF_OPTIONS=--record
   make handoff THREADS=8
   signoff run signoff/pasni_det.toml --release --out build/signoff/release_pasni_det
   signoff run signoff/pasni_det_eco.toml --release --out build/signoff/release_pasni_det_eco

The sign-off refuses ``--record`` and ``--release`` in one run, so each revision had one whole sign-off that recorded its figures and one with the release bars, which compares them with that record.

Verdicts
--------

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
-------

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

What was not checked
--------------------

* The DRC deck ran on 44 of the die's 216 windows in every run, its own sampling.
* The kit has no antenna rules, so the antenna check was not applicable.
* No ``[[fault]]`` of the project's own is listed, so ``faults`` was not applicable.
* The proofs about the surviving mutant (``make mutant_proof``, ``make mutant_proof_eco``) are outside ``make signoff`` and were not part of this run; their record is ``runs/mutant_proof.rst``.
