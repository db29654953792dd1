Design review
=============

The plan was reviewed against the requirements alone, twice, by working concrete cases through it.
Each row is a case that broke the plan, with the fix that the specification now carries and the test or run that covers it.
Bench runs are named by their plusargs (``test=...``) in ``design.json``; the project's own checks by their make targets.

.. list-table::
   :header-rows: 1
   :widths: 4 40 10 30 16

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - After a core reset the first traceback reads history banks and reversal buffers that were never written, so unknown padding flags reach ``dec_valid`` and the table write enables, and stale rows of a killed sector replay after a reset in mid-traffic.
     - serious
     - The first sector after a core reset starts at row 0 of bank 0, and a flag per bank and per reversal buffer marks it written since reset. Rows from unwritten ones are padding.
     - ``test=core_reset`` (reset in mid-traffic, then a new sector); the four-state run ``test=fourstate``
   * - 2
     - While idle there are no slots, so a table write that waits for a slot boundary never completes and the boot-time table load hangs. A request left in the core by an AXI reset completes later and answers another access.
     - serious
     - While idle a table access takes the port in the next core cycle. Either reset withdraws or drops a request in the core, and the AXI domain starts no request while the core's acknowledge is high.
     - ``test=idle`` (table load and read-back before any sector); ``test=axi_reset`` (AXI reset in each cycle of a request)
   * - 3
     - A sector that starts an odd number of cycles after the last one is off the slot phase, so its start sample and all later ones are dropped.
     - serious
     - A sample with ``fe_sector_start`` sets the phase. Off phase after a padding slot it cancels that slot, so the slot before has lasted 3 cycles.
     - ``test=sectors`` (odd and even gaps, off-phase starts)
   * - 4
     - With the loop cut after the candidate add, the select needs about 1,675 ps at SS against about 1,040 ps available.
     - serious
     - The loop register holds the candidates with their pairwise beat and equal-state flags, and normalization is folded into the candidate add. The select was synthesized and timed first.
     - trial synthesis of the loop, ``runs/trial_select.rst``; placed timing at SS
   * - 5
     - Two clock ports with no stated phase let the channel top's divider lag ``axi_clk`` by 33 to 69 ps, which breaks hold on core-to-AXI paths, and the tree builder cannot balance two trees.
     - serious
     - One clock port. ``axi_clk`` comes from an integrated clock gate on ``clk`` enabled by ``axi_clk_en``, a gated branch of the one tree.
     - assertion in the testbench that ``axi_clk_en`` alternates; setup and hold in ``func`` at SS and FF
   * - 6
     - Back-to-back sectors: the sector start and the old sector's last select write the survivor register at the same edge, corrupting the old bit's tentative decision and history row.
     - moderate
     - The start state enters through a multiplexer at the candidate network's input.
     - ``test=sectors`` (back-to-back sectors, every tentative and final decision compared with the model)
   * - 7
     - The adaptation forms a sector's first contexts from the previous sector's final bits, while the trellis started from (0, 0).
     - moderate
     - The adaptation takes 0 for the two bits before a sector's first bit.
     - ``test=workload`` and ``test=sectors`` (the tables change the decisions, which are compared with the model)
   * - 8
     - An AXI reset alone in mid-sector clears the configuration under a running detector.
     - moderate
     - CTRL lives in the core domain and is reset by ``rst_n`` only.
     - ``test=axi_reset`` (detector outputs compared with the model)
   * - 9
     - The pairwise select grows as (6M)^2, so the planned 50,000 cells at M = 6 and the 156 x 104 um core do not hold.
     - moderate
     - M is set from the first synthesis to come nearest 50,000 cells, and the outline from the measured area.
     - first synthesis, cells by unit in ``doc/plan.rst``
   * - 10
     - Difference, magnitude and square in one cycle take about 1,230 ps at SS.
     - moderate
     - Cycle 1 forms the difference and magnitude, cycle 2 the squares and their sum.
     - placed timing at SS
   * - 11
     - The final reliability exists only at the reversal buffers by the east edge, so the threshold ECO would carry it across the die with no room kept.
     - moderate
     - The reliability enters the record register beside the tables and feeds LOWREL_COUNT, and the area there is kept below average density.
     - base placement; the ECO run's cell count
   * - 12
     - Padding slots after a sector's last sample let the survivors expand on meaningless samples, so the traceback can reach the sector's last row in the wrong slot and change its last bits. A gap inside a sector shifts a false bit into the states and contexts.
     - serious
     - A padding slot holds the survivors and writes a row whose parents are the slots' own indices, the traceback keeps its slot index across padding, and the adaptation context skips padding.
     - ``test=sectors`` (noise-free sectors ending at several rows of a bank, followed by padding until idle, and a sector with gaps of padding inside it, must decode every sent bit)
   * - 13
     - The phase of ``axi_clk_en`` was undefined, and the divider's natural output puts ``axi_clk`` one core cycle late, leaving 201 ps for AXI inputs.
     - serious
     - ``axi_clk_en`` is high in the core cycle that ends at the fabric clock's rising edge, stated in ``doc/interface.rst`` and ``doc/integration.rst`` with a waveform.
     - the testbench drives that phase; the channel top's assertion is given in ``doc/integration.rst``
   * - 14
     - A FIFO overflow across a sector boundary drops the word that carries the first flag, and the receiver joins two sectors.
     - moderate
     - The next accepted word carries ``dec_lost`` and any dropped ``dec_first``.
     - ``test=east`` (overflow across a sector boundary)

Raised and settled in the specification without a failing case: the partial last word of a sector (sent on padding or on the next sector's first decision), the range of the level-7 extrapolation (saturated to 12 bits), tearing of a table word read in two halves (the read snapshot), and timing in ``shift`` (its own SDC).
The routing density of the 768-bit metric bus and the pin access of the 64x28 macros are judged at placement and routing.
