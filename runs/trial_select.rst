Trial synthesis of the survivor loop
====================================

The survivor loop closes over cycles 3 and 4 of a slot and cannot be pipelined, so we synthesized it alone at SS before the rest of the RTL, for M = 4, 6 and 8.
The trial top holds the branch-metric register, the candidate network with the loop register, the select with the survivor register and the ``min0``/``min1`` registers, and flops on the slot tags, so that every path of the loop starts and ends at a register.

The cut
-------

Cycle 3 (``candidate_network``) expands the survivors into 6M candidates, pulls each branch metric first by context (``{older, newer, b}``) and then by new level, adds the survivor's metric less slot 0's and saturates.
It then compares every pair of candidates and forms the equal-state flags, and the loop register takes the metrics, the beat flag of each pair ``j < k`` and the equal-state flags.
Cycle 4 (``survivor_select``) forms the kills, counts for each live candidate the live candidates that beat it, and steers the candidate of rank ``r`` into slot ``r`` with one-hot selects.

Two candidates can only share a state if they come from different survivors and have the same new bit.
Their equal-state flag then does not depend on the new bit, so we store one flag per survivor pair and pair of offset steps, 9M(M-1)/2 in all, and one valid bit per survivor and step.
The first version stored them per new bit as well, which gave duplicate registers, and pulled each metric through one 32-way multiplexer per candidate.
With one flag per pair and the metric taken by context first, the loop lost 6 to 11% of its cells:

.. list-table:: First version against the one kept (LVT and SLVT cells, free register policy)
   :header-rows: 1

   * - M
     - cells, first version
     - cells, kept
   * - 4
     - 16,915
     - 14,984
   * - 6
     - 33,684
     - 31,617
   * - 8
     - 52,802
     - 49,372

Results
-------

The figures below come from synthesis at SS with the flow's settings: LVT cells only, registers kept with their polarity, the platform's wire RC, 35 ps setup uncertainty and a 5% late derate.
The clock is 1176 ps, and each half is an ordinary single-cycle path.
Synthesis spends any spare time on area, so at the target clock both halves end with a few ps of slack by construction.
To see the margin we also synthesized each half with the other half's endpoints cut and the period left free, which gives the shortest period that half reaches with the same overheads.

.. list-table:: Survivor loop at SS, LVT only
   :header-rows: 1

   * - M
     - cells, cycle 3
     - cells, cycle 4
     - registers (3 / 4)
     - area (um2)
     - slack at 1176 ps
     - shortest period, cycle 3
     - shortest period, cycle 4
   * - 4
     - 10,791
     - 3,137
     - 694 / 122
     - 1,741
     - +6 ps
     - 743 ps
     - 778 ps
   * - 6
     - 21,032
     - 8,916
     - 1,311 / 168
     - 3,730
     - +5 ps
     - 770 ps
     - 898 ps
   * - 8
     - 35,429
     - 15,186
     - 2,108 / 214
     - 6,275
     - +5 ps
     - 830 ps
     - 1,021 ps

The cells of cycle 3 include the loop register, those of cycle 4 the survivor and ``min`` registers; the area counts both halves without the trial's boundary registers (about 1,560 cells, mostly the 768-bit branch-metric register).
Every half meets 1176 ps with its flop, uncertainty and derate overheads, so no restructuring was needed and we kept the cut as planned.
The latest paths run from the survivor register through the context and level multiplexers, the add and a 14-bit compare into a beat flag (cycle 3), and from a valid or beat flag through the rank count and the one-hot steering into a survivor metric bit (cycle 4).

Cycle 3 holds the (6M)^2/2 comparators and dominates the cells, which is the reverse of the split assumed in the first cell estimate, though the totals are close: 14,000 cells for the loop at M = 4 against 17,000 estimated.
Cycle 4 grows faster in delay, because the rank count widens with 6M and the steering multiplexer with it.
At M = 8 it has the least margin, 155 ps.
If placement takes more than that, the kills can move into cycle 3, which has 346 ps to spare there, and the loop register would then hold the live flags in place of the equal-state flags.

Placed timing
-------------

The synthesis figures rest on an estimate of wires and buffering, and a plain timing report of the same netlists (ideal clocks, no buffers on the nets of high fan-out) gives cycle 3 a worst slack of +28 ps at M = 4, -168 ps at M = 6 and -158 ps at M = 8, on the survivor state bits that steer the 6M metric multiplexers.
To see whether layout closes that gap we placed each trial netlist alone at 55% utilization, with the same constraints, then repaired and timed it with wires estimated from the placement.
Before repair the loop misses by 329, 534 and 721 ps, almost all of it on unbuffered fan-out.
After repair both halves meet at every M:

.. list-table:: Placed loop at SS, ideal clocks, wires from placement
   :header-rows: 1

   * - M
     - repair cells
     - cells after repair
     - SLVT share
     - slack, cycle 3
     - slack, cycle 4
   * - 4
     - LVT
     - 16,678
     - 0%
     - +89 ps
     - +98 ps
   * - 4
     - LVT and SLVT
     - 15,903
     - 2.2%
     - +61 ps
     - +67 ps
   * - 6
     - LVT
     - 35,086
     - 0%
     - +46 ps
     - +50 ps
   * - 6
     - LVT and SLVT
     - 32,881
     - 8.9%
     - +58 ps
     - +62 ps
   * - 8
     - LVT
     - 60,131
     - 0%
     - +59 ps
     - +61 ps
   * - 8
     - LVT and SLVT
     - 55,977
     - 15.9%
     - +74 ps
     - +58 ps

Repair adds 3 to 15% cells, more at larger M and without SLVT.
The SLVT share stays well under the 32% limit of the specification.

What was not checked
--------------------

The placed runs had ideal clocks, so the skew and the insertion delay of the loop's two clock gates are not in them, and no net was routed.
The loop was placed alone, in a die of its own size, so the 768-bit metric bus from the branch-metric array and the survivor bus to the history row and the west outputs did not compete for its room.
Placed timing of the whole block is the next check of these margins.
A unit bench compared both modules with a plain model of the survivor step over 5,000 slots at each M, with random metrics, many ties, saturated metrics, invalid survivors and levels at both ends, and found no difference.
