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

The derivative's equal-state mutant
-----------------------------------

The mutant draw of the eight-survivor derivative (``build/m8/signoff/pasni_det/mutants/mutants.csv``) leaves one survivor in the survivor loop:

.. code-block:: text

   5,all,survived,,"../../var/cache/pasni_build/m8/src/rtl/candidate_network.sv:130: 'step_valid[3*i+d] & step_valid[3*h+e]' stuck at 1, in the logic of u_front.u_candidate_network.equal"

The loop on that line unrolls into 252 equal-state flags, and the draw mutates one of them.
In the draw's netlist the mutant select is ORed into the AND of ``step_valid[6]`` (survivor 2, step -1) and ``step_valid[22]`` (survivor 7, step 0), which feeds bit 208 of the flag register, ``equal_index(2, 7, 0, 1)``.
``formal/equal_valid.patch`` sets exactly that term to 1 and leaves the other 251 flags alone.
The patch applies unchanged to the derivative's RTL (``build/m8/src/rtl``) and to its threshold ECO's (``build/m8/eco/src/rtl``), since neither changes ``candidate_network.sv``.
We proved that, from power-up, no input sequence tells the mutant from the original at any output of ``pasni_det`` or at any SRAM pin, on both RTL copies.

Why it survives
~~~~~~~~~~~~~~~

The select uses the equal flags in one place only, where a candidate k is killed by any j of the same state that beats it (``equals[j][k] & beats[j][k]``).
Both directions of a beat flag are 0 when the beating candidate is invalid, since the stored flag of j < k is ANDed with ``valid[j]`` and the derived flag of k over j with ``valid[k]``.
So a set equal flag with one invalid candidate can only kill that invalid candidate, and ``alive = valid & ~killed`` is 0 for it anyway.
``alive`` and everything after it (rank, choice, new survivors, best metrics) is the same in both copies.

For example, survivor 2 at offset level 0 has no step -1 candidates, and its wrapped level reads 7.
If survivor 7 is at level 7 with the same newer bit, the mutant sets flag 208 and kills candidates 12 and 15, which were never alive.
Only the flag register and the select's ``equals`` and ``killed`` differ, and no port or SRAM pin sees them.

How it was proved
~~~~~~~~~~~~~~~~~

``make SURVIVORS=8 mutant_proof_m8`` and ``make SURVIVORS=8 mutant_proof_m8_eco`` follow ``make mutant_proof`` with the same environment (``formal/environment.sv``) and the same copies of the design (``formal/copies.tcl``).
Without ``SURVIVORS=8`` they call make again with it.
The miter compares every output and SRAM pin, and the flag register ``cand_equal`` too.

1. A bounded check from power-up (ABC ``bmc3``, 4 cycles) shows that the outputs, the SRAM pins and the flag register agree in cycles 0 to 3.
   The flag register is the only one whose next state differs, so the whole state agrees in those cycles.
2. ``formal/induct_equal.tcl`` pairs every signal of the same name in the two copies except the flag (``equal``), its register (``cand_equal``, under three names) and the select's ``equals`` and ``killed`` (``formal/equal_unpaired.txt``).
   One-step SAT proves every pair but the 48 bits of ``alive``, and ``equiv_induct`` proves those at its first induction step.

The induction needs no invariant on the flag register, because agreement of ``alive`` in the previous cycle stands in for one.
If the loop register did not load, ``alive`` is the same function of the same register values as a cycle before, when it agreed.
If it loaded, the new flags differ only where a candidate is invalid, and the select masks that in the same cycle.
Together the two parts give equivalence in every cycle after power-up, with no bound.

What the proof assumes
~~~~~~~~~~~~~~~~~~~~~~

The proof assumes exactly what the ``go_next`` proof does and nothing more:

* every flop of both copies powers up at 0, read as a core reset in cycle 0, and every core reset lasts at least 4 cycles,
* ``axi_clk_en`` alternates from a free first phase, ``scan_en`` is 0, and every other input is free in every cycle,
* the SRAMs are compared at their pins with shared read data,
* every clock gate enable settles before the rising edge, so gated flops become enable flops on ``clk``,
* undefined values (out-of-range selects) read 0 in both copies.

Nothing is assumed about the flag register, the select or the sector state.

Results
~~~~~~~

Both runs started from an empty ``build/m8/formal`` and ran side by side, each on one core.

.. list-table::
   :header-rows: 1

   * - step
     - derivative
     - threshold ECO
   * - miter (inputs, latches, AND gates)
     - 556, 12,288, 798,977 in 243 s
     - 556, 12,296, 799,103 in 238 s
   * - bounded, from power-up
     - no difference in 4 cycles, 1.6 s
     - no difference in 4 cycles, 1.4 s
   * - one-step SAT
     - 33,929 of 33,977 pairs in 622 s
     - 33,946 of 33,994 pairs in 599 s
   * - induction
     - 48 of 48 at step 1 in 725 s
     - 48 of 48 at step 1 in 723 s
   * - whole target
     - 1,657 s, pass
     - 1,626 s, pass

The miter peaked at 5.3 GB and the paired proof at 3.6 GB.
The derivative's lines:

.. code-block:: text

   No output asserted in 4 frames. Resource limit reached (conf limit 0). Time =     1.59 sec
   Found 48 unproven $equiv cells in module equiv:
     Proving existence of base case for step 1. (6770443 clauses over 2404954 variables)
     Proving induction step 1. (13664005 clauses over 4852747 variables)
     Proof for induction step holds. Entire workset of 48 cells proven!
   Found 14977 $equiv cells in equiv:
     Of those cells 14977 are proven and 0 are unproven.
     Equivalence successfully proven!

The ECO's end the same way, with 14,982 cells proven.

A merging mutant
~~~~~~~~~~~~~~~~

``make SURVIVORS=8 mutant_proof_m8_bad`` runs the same check on a mutant that does matter and passes only when the check fails with a counterexample of the bounded check.
``formal/equal_merge.patch`` drops the level term of flag 4 (survivors 0 and 1, no offset step), so two live candidates with the same new bit and different levels are merged.
The target took 255 s and fails as it must:

.. code-block:: text

   Output 0 of miter "build/m8/formal/equal_merge/miter" was asserted in frame 10. Time =     2.73 sec
   first difference in cycle 10 after power-up (cycle 0)
     u_dut.u_front.u_candidate_network.cand_equal: ...
   mutant_proof_m8 fails on the merging mutant, as it must

In the counterexample a sector starts right after the power-up reset, and in cycle 10 bit 4 of the flag register is 1 in the mutant and 0 in the original.
A first version of this mutant forced the whole flag to 1, and the check failed in cycle 0 instead.
The optimization in ``formal/copies.tcl`` replaces a flop that has a constant input and no reset by that constant, before ``setundef -init -zero`` gives the flops their power-up value.
Dropping one term keeps the flag a function of the candidates, so this failure is a real one.

The merging mutant also shows at the ports.
We ran the derivative's bench by hand in the simulator (``+test=sectors +seed=3``) on the mutated copy in ``build/m8/formal/equal_merge/mutated/rtl``, and it fails:

.. code-block:: text

   cycle 11486: dec_data differs: dut 00025989, model 00015989
   BENCH FAIL

The same run passes on the derivative's RTL and on the equal-state validity mutant.

What stays unchecked
~~~~~~~~~~~~~~~~~~~~

* The flag was identified by tracing the draw's netlist, not by an equivalence of that netlist against the patched RTL.
* The bounded part starts from the all-zero state only, and scan shift was not covered, as for ``go_next``.
* The merging mutant's counterexample ends at the flag register. Its effect at the ports was shown by the bench alone, because a bounded check of the merging mutant without the flag register was stopped after 518 s, still in cycle 12 (cycle 11 had taken 197 s).
* This proof is not part of the sign-off, whose mutant report still lists the mutant as survived.

The derivative's ``go_next`` mutant
-----------------------------------

The derivative's draw also leaves the ``go_next`` reset mutant (``adaptation.sv:80`` of the derivative's RTL, line 83 of its threshold ECO's).
With ``SURVIVORS=8`` the go_next proofs take the derivative's RTL (``build/m8/src/rtl``) in place of the frozen RTL, and ``make SURVIVORS=8 mutant_proof_eco`` takes its threshold ECO's, with the same patch, environment and unpaired signals as above.
Both passed, each on one core beside the other:

.. code-block:: text

   make SURVIVORS=8 mutant_proof       No output asserted in 4 frames ... Time = 1.69 sec
                                       Of those cells 15528 are proven and 0 are unproven.  (1,018 s in all)
   make SURVIVORS=8 mutant_proof_eco   No output asserted in 4 frames ... Time = 1.32 sec
                                       Of those cells 15533 are proven and 0 are unproven.  (1,063 s in all)

The assumptions are those of the six-survivor proof.
With a one-cycle reset, ``make SURVIVORS=8 mutant_proof_bad`` fails as it must on the derivative's RTL, in 241 s:

.. code-block:: text

   Output 0 of miter "build/m8/formal/short_reset/miter" was asserted in frame 4. Time =     1.61 sec
   first difference in cycle 4 after power-up (cycle 0)
     u_dut.u_back.u_adaptation.u_table_a.u_ram.wd_in: ...
   mutant_proof fails with a one-cycle reset, as it must

