Release notes
=============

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

Known limits
------------

* The SRAMs are the kit's fake views with typical-only timing, derated by 10%, so the figures through them are estimates, and their GDS cells are empty.
* The delay buffer needs SRAM read data to hold until the next access of the macro.
* Hold at FF is 13.7 ps inside the block, and the top's flat timing must confirm it.
* The sign-off's DRC deck samples the die in windows, and ASAP7 has no antenna rules.
* One control mutant (the reset of ``go_next``) survives the sign-off's draw in both revisions. A proof from power-up with resets of at least 4 cycles shows that no test can kill it (``runs/mutant_proof.rst``).
* The timing views cover mode ``func`` and rest on the flow's extraction, which is about 10% heavier in wire capacitance than the sign-off's.
