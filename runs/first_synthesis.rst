First full synthesis and the choice of M
========================================

The number of survivors M sets the size of the candidate network and the select, which grow as (6M)^2.
The plan asks for the M within 4 to 8 that comes nearest the estimate of 50,000 cells.
We synthesized the whole block at SS with the project's synthesis script (LVT cells, registers kept with their names and polarity, the platform's wire RC) for M = 4, 5 and 6.
The RTL was that of commit 0a0469d with only the top's parameter changed, and each run used its own build folder.

.. list-table:: Whole block at SS, 1176 ps
   :header-rows: 1

   * - M
     - cells
     - registers
     - cell area (um2)
     - slack by the synthesis estimate (ps)
   * - 4
     - 33,917
     - 4,653
     - 6,664
     - +7
   * - 5
     - 42,054
     - 4,962
     - 7,609
     - +7
   * - 6
     - 52,431
     - 5,316
     - 8,843
     - +9

M = 6 lies 2,431 cells above the estimate and M = 5 lies 7,946 below it, so M = 6 was chosen.
The trial of the loop alone (``runs/trial_select.rst``) kept 46 to 50 ps of placed slack at M = 6, against 89 to 98 ps at M = 4.
The plan's hand estimate of 70,000 cells at M = 6 was high mainly in the select, which the pairwise flags in the loop register made smaller than a sorting network.

The cell area leaves out the ten macros, which add 1,950 um2.

Cells by unit at M = 5 (the floorplan stage's count, with each logic cell given to the unit of the registers it feeds):

.. list-table::
   :header-rows: 1

   * - unit
     - cells
   * - candidate network
     - 15,767
   * - branch-metric array
     - 14,406
   * - select
     - 5,479
   * - working set and interpolator
     - 2,722
   * - adaptation and tables
     - 910
   * - output stage
     - 892
   * - AXI slave
     - 350
   * - core registers and counters
     - 543
   * - history, traceback, reversal and delay buffers
     - 743
   * - other
     - 242
   * - total
     - 42,054

The branch-metric array and the working set do not depend on M, and most of the growth from M = 5 to 6 is in the candidate network and the select.
