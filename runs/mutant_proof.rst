Proof of the go_next reset mutant
=================================

The sign-off's mutation check left one control mutant alive:

.. code-block:: text

   91,control,survived,,"rtl/adaptation.sv:79: u_back.u_adaptation.rst_n stuck at 1 in 'go_next <= 1'b0;', in the logic of u_back.u_adaptation.go_next"

In the mutant, ``go_next`` takes ``slot_go`` in every cycle, in reset too.
We proved that, from power-up, no legal input sequence tells it from the original at any output of ``pasni_det`` or at any SRAM pin, so no better test can kill it.
The RTL is unchanged.

Why it survives
---------------

``go_next`` can differ only in the cycle after the first cycle of a core reset, and only if ``slot_go`` was high in that first cycle.
From the second reset cycle on, ``slot_go`` is low, because ``on_phase``, ``padding_go`` and the registered west pins are cleared and ``idle_reached`` is set.
In that cycle ``rst_n`` is still low, so the extra ``record_load`` only reaches ``record_new``, which is reset anyway, and the record clock gate, which ``!rst_n`` enables anyway.
``replacing`` needs ``slot_go`` and stays low.
One cycle later both copies hold ``go_next`` at 0 again.
A core reset must last at least 4 core cycles (the specification's Resets section), so the masking cycle always exists.

How it was proved
-----------------

``make mutant_proof`` builds a mutated copy of the RTL with ``formal/go_next_reset.patch`` and wraps each copy in ``formal/environment.sv``.
The environment is logic, not assumptions:

* every flop of both copies powers up at 0, which the environment reads as a core reset in cycle 0,
* a reset stretcher holds every core reset for at least 4 cycles and passes a reset request one cycle late,
* ``axi_clk_en`` alternates from a first phase that is a free input,
* ``scan_en`` is 0 (functional mode),
* every other input, ``axi_rst_n`` included, is free in every core cycle.

Every flop runs on ``clk``, directly or behind an integrated clock gate, and every gate enable settles before the rising edge.
Yosys' ``formalff -declockgate`` therefore turns each gated flop into an enable flop on ``clk``, in two passes because the gates of the AXI domain hang under the AXI clock gate.
The scripts fail if a latch or a second clock remains.
The ten SRAMs are compared at their pins: their read data is one input shared by both copies, and every other pin is an output of the miter.
Equal pins in every cycle keep the contents of each SRAM equal.

The proof has two parts.

1. A bounded check from power-up (ABC ``bmc3`` on the AIGER miter, 4 cycles) shows that ``go_next``, every output and every SRAM pin agree in cycles 0 to 3.
   ``go_next`` is the only register whose next state differs, so the whole state agrees too.
2. Yosys' equivalence commands pair every signal of the same name in the two copies, except ``go_next`` and ``record_load`` (``formal/unpaired.txt``), and prove each pair.
   ``equiv_induct`` with a depth of 4 shows that once all pairs agree for 4 cycles they agree in every later cycle, from any state.

Together they give equivalence in every cycle after power-up, with no bound.

.. list-table:: Results (one core each)
   :header-rows: 1

   * - check
     - core reset
     - result
     - run time
   * - miter, both copies
     - at least 4 cycles
     - 556 inputs, 10,599 latches, 577,907 AND gates
     - 127 s
   * - bounded, from power-up
     - at least 4 cycles
     - no difference in 4 cycles
     - 1 s
   * - paired signals
     - at least 4 cycles
     - 12,304 of 12,304 proven
     - 343 s
   * - bounded, from power-up
     - 1 cycle
     - difference in cycle 4
     - 1 s
   * - paired signals
     - 1 cycle
     - 1 unproven (record clock gate enable)
     - 467 s

From an empty build folder, ``make mutant_proof`` took 485 s and ``make mutant_proof_short_reset`` 139 s, run side by side.
Each step peaked at about 3.8 GB.

The ECO revision carries the same survivor (its draw names ``adaptation.sv:82`` of the patched RTL).
``make mutant_proof_eco`` runs the same proof on the ECO's patched RTL in ``build/eco/src/rtl``, with the same patch applied a few lines further down, and took 458 s:

.. code-block:: text

   No output asserted in 4 frames. Resource limit reached (conf limit 0). Time =     0.96 sec
   Found 12309 $equiv cells in equiv:
     Of those cells 12309 are proven and 0 are unproven.
     Equivalence successfully proven!

Of the 30,871 pairs that ``equiv_make`` found, one-step SAT proved 30,866.
The other five were ``record_new`` under its three names and the record clock gate's enable under two, and ``equiv_induct`` proved them at the second step:

.. code-block:: text

   Proving induction step 2. (16059197 clauses over 5674777 variables)
   Proof for induction step holds. Entire workset of 2 cells proven!
   Of those cells 12304 are proven and 0 are unproven.
   Equivalence successfully proven!

Run for 7 cycles, the bounded check reports ``go_next`` differing first in cycle 6, the earliest that a reset in mid-traffic can follow the reset at power-up.

A one-cycle reset
-----------------

``make mutant_proof_short_reset`` runs the same flow with the stretcher cut to one cycle and must fail, and ``make mutant_proof_bad`` passes only when it fails with a counterexample of the bounded check.
It does, at the bounded check:

.. code-block:: text

   Output 0 of miter "build/formal/short_reset/miter" was asserted in frame 4. Time =     1.81 sec
   first difference in cycle 4 after power-up (cycle 0)
     u_dut.u_back.u_adaptation.u_table_a.u_ram.wd_in: original 1111111000000111110000111110111111111111111111, mutated 0000000000000111110000111110111111111111111111

In the counterexample ``fe_valid`` and ``fe_sector_start`` are high in cycle 1, when a reset is also requested, so ``rst_n`` is low in cycle 2 alone while ``slot_go`` is high.
The mutated ``go_next`` is 1 in cycle 3 with ``rst_n`` high again, ``record_load`` loads the record register, and in cycle 4 ``record_new`` is 1 and the write data at the table A pins carries the new record's LMS step.
Run by hand with ``RESET_CYCLES=1``, the paired proof leaves the record clock gate's enable unproven:

.. code-block:: text

   Unproven $equiv $auto$equiv_make.cc:295:find_same_wires$9615: \u_dut.u_back.u_adaptation.u_record_gate.u_icg.ENA_gold \u_dut.u_back.u_adaptation.u_record_gate.u_icg.ENA_gate

A one-cycle reset is outside the specification, so this is no fault of the design.

What stays unchecked
--------------------

* The bounded part starts from the all-zero state only. The paired part holds from any state, and by the argument above any equal start state of both copies also agrees for the first 4 cycles, but that was not run.
* Scan shift (``scan_en`` high) was not covered.
* The clock gate is its simulation model from ``models/``. The SRAMs enter only through their pins, so the result holds for any SRAM whose read data follows from its pin history.
* Undefined values (out-of-range selects) were set to 0 in both copies.
* The clock gates were turned into enables on the assumption that every enable settles before the rising edge, which the timing sign-off covers.
* This proof is not part of the sign-off, whose mutant report still lists the mutant as survived.

Before the paired proof we tried sequential equivalence on the AIGER miter alone.
ABC's ``dprove`` gave no answer in 20 minutes.
``&scorr`` merged about 11% of the register pairs, and only 60% even with two copies of the unchanged RTL, because random simulation rarely takes the design out of reset and leaves poor candidates.
Bounded checking alone took 244 s for its twelfth cycle, too slow to reach a sector's first decisions.
