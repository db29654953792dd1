Pasni-DET specification
=======================

Pasni-DET is one of the six M-algorithm detectors of the two-reader (TDMR) read channel.
Every bit time it takes one 8-bit equalized sample from each reader, tracks the data bits and the reader offset jointly over a trellis, and gives a tentative decision 6 core cycles after the sample and a final decision with a 4-bit reliability 196 bit times later.
The final decisions also adapt two response tables, one per reader, from which the expected samples are interpolated.
The block is built flat in ASAP7 as one level, ``pasni_det``, and signed off at SS, 0.63 V, 100 C.

This document is the specification that the RTL, the reference model and the testbench are written from.
What is seen at the ports and registers, and the outcome where requests meet, is in ``doc/interface.rst``.

Clocks and phases
-----------------

The core clock ``clk`` runs at 850 MHz (1176 ps).
The channel top divides it by two for its AXI fabric and gives us the phase of that division on ``axi_clk_en``.
``axi_clk_en`` is high in the core cycle that ends at the fabric clock's rising edge and low in the next.
It alternates while ``axi_rst_n`` is high and may change its phase only while ``axi_rst_n`` is low.
The AXI domain's register-to-register paths fit in one core cycle, so the one short AXI cycle of a change does no harm in the reset.
An integrated clock gate on ``clk``, enabled by ``axi_clk_en`` and with its test enable on ``scan_en``, gives ``axi_clk``.
The gate latches its enable while ``clk`` is low, so ``axi_clk`` rises at the end of each core cycle in which ``axi_clk_en`` is high, which is the fabric clock's edge.

::

   clk          _|~|_|~|_|~|_|~|_|~|_|~|_
   axi_clk_en   ___|~~~|___|~~~|___|~~~|_
   axi_clk      _______|~|_____|~|_____|~
   fabric clock _______|~~~~~~~|_______|~

In the SDC ``axi_clk`` is a clock generated on the gate's output with edges 1, 2 and 5 of ``clk``.
It is a gated branch of the one clock tree, so every crossing between the domains is an ordinary synchronous path.
In this document an AXI-domain register "updates at an AXI edge", which is the end of a core cycle in which ``axi_clk_en`` is 1.
The testbench asserts that ``axi_clk_en`` alternates.

In ``shift`` mode a 10 ns scan clock enters on ``clk``, ``scan_en`` is high, and every clock gate is open, so every register shifts on ``clk``.

Numbers and formats
-------------------

All signed values are two's complement.

.. list-table::
   :header-rows: 1

   * - quantity
     - width
     - format
   * - sample (``fe_sample_a``, ``fe_sample_b``)
     - 8
     - signed integer
   * - expected sample
     - 12
     - signed, 4 fraction bits (the sample's unit is 16)
   * - table word
     - 46
     - signed fixed-point value V; the expected sample is V[45:34], the 34 bits below it accumulate the LMS updates
   * - difference magnitude
     - 6
     - unsigned, 2 fraction bits, saturated at 63
   * - branch metric
     - 12
     - unsigned, saturated at 4095
   * - path metric
     - 14
     - unsigned, saturated at 16383
   * - offset level
     - 3
     - 0 to 7
   * - reliability
     - 4
     - unsigned, 0 to 15

Trellis
-------

A survivor holds a state and a path metric.
The state is the last two data bits (``older`` and ``newer``) and the offset level.
There are M survivor slots (M = 6, the top's parameter, set by the first synthesis; the design works for 4 to 8), and slot 0 always holds the best survivor.
A slot can be invalid.

For each sample the detector expands every valid survivor into six candidates, one per new bit ``b`` (0 or 1) and offset step ``d`` (-1, 0 or +1).
Candidate ``k = 6*i + 3*b + (d + 1)`` comes from survivor ``i``.
Its level is the survivor's level plus ``d``, and it is invalid if that leaves 0 to 7 or if the survivor is invalid.
Its context is the 3-bit number ``{older, newer, b}`` of the survivor, with ``older`` as the most significant bit.
Its metric is ``min(pm[i] - pm[0] + bm[context][level], 16383)``, so the best survivor's metric is subtracted as the paths are extended.
Its new state is ``{newer, b, level}``.

Candidate ``j`` beats candidate ``k`` when ``j`` is valid and either ``k`` is invalid, or ``m[j] < m[k]``, or ``m[j] == m[k]`` and ``j < k``.
This orders the valid candidates by metric, and ties by index.
A valid candidate is killed when a candidate of the same new state beats it, which merges paths that meet in one state.
The surviving candidates are ranked by how many surviving candidates beat them, and the one of rank ``r`` goes to slot ``r`` for ``r < M``.
Slots without a candidate become invalid.
The new survivor takes the candidate's state and metric, and the history row records its parent ``i``, its new bit and its level.

Branch metrics
^^^^^^^^^^^^^^

For each reader, context ``c`` (8) and level ``l`` (8), the working set holds an expected sample ``w[reader][c][l]``.
The difference is ``e = 16 * sample - w`` (13 bits, signed).
Its magnitude is ``min(|e| >> 2, 63)`` (6 bits, 2 fraction bits).
The branch metric is ``bm[c][l] = min(mag_a^2 + mag_b^2, 4095)``.

Reliability
^^^^^^^^^^^

With the candidates of one sample, ``min0`` is the lowest metric of a valid candidate with new bit 0, and ``min1`` the lowest with new bit 1.
The new slot 0 has new bit ``b0``, and its metric is ``min_b0``.
The gap is ``min_(1-b0) - min_b0``, and the reliability is ``min(gap >> REL_SHIFT, 15)``.
When no valid candidate has the opposite bit, the reliability is 15.

Sector start
^^^^^^^^^^^^

A sample with ``fe_sector_start`` starts a sector.
It is expanded from the start state rather than from the survivors.
The start state has slot 0 valid with ``older = newer = 0``, level ``INIT_OFFSET`` (a field of CTRL) and metric 0, and every other slot invalid.
The start state enters through a multiplexer at the candidate network's input, so the survivor register still takes the previous sample's select.
That sample's tentative decision and history row are therefore whole.
Because every candidate of a start sample has parent 0, the traceback passes from a sector's first bit to slot 0 of the row before it, which is the previous sector's best path.
Final decisions therefore flow without a gap between sectors.

Padding
^^^^^^^

A slot without a sample is a padding slot.
It leaves the survivor register unchanged and writes a history row flagged as padding, in which every slot's parent is its own index.
The traceback keeps its slot index across padding rows, and gives no decision for them.
A gap inside a sector therefore neither moves the best path nor shifts a false bit into the states.

Bit slots
---------

While the detector is idle no slots run, and a sample with ``fe_sector_start`` starts them.
From then on a slot starts every second core cycle, counted from the last slot start.
Cycle 0 of a slot is the cycle in which its sample is on the west pins, and cycle 1, its *go* cycle, is when the slot is confirmed.
A slot whose cycle 0 carries ``fe_valid`` holds a sample, and otherwise it is a padding slot.

In a cycle one after a slot start (off phase), a sample is handled as follows:

* A sample with ``fe_sector_start`` after a padding slot replaces that padding slot and starts a new slot at once.
  The slot before the replaced one has then lasted 3 cycles.
  This happens when a sector starts an odd number of cycles, at least 3, after the last accepted sample.
* A sample with ``fe_sector_start`` one cycle after an accepted sample, and any sample without ``fe_sector_start``, is dropped.

A dropped sample counts one framing error (FRAMING_COUNT and STATUS.FRAMING) in the cycle after its pin cycle.
While idle, a sample without ``fe_sector_start`` is dropped the same way.
A sample with ``fe_sector_start`` in cycle 0 of a slot starts the new sector in that slot, whatever the previous sector was doing.

Slot control decides from the registered pins, so the padding slot's go cycle has already come when the start sample is seen.
The new slot then has its go cycle one cycle later, with the same slot index.
Every unit drops what the padding slot's go scheduled, and the new slot's history row, record and table port replace the padding slot's.
At the ports the padding slot leaves no trace, and a waiting AXI table request takes the port at the new slot's go cycle.
This is the only case in which two go cycles follow each other.

After 256 padding slots in a row, counted at their go cycles, no further slot starts.
The detector is idle from the cycle after the 256th padding slot's go cycle (unless a start sample replaces that slot), and after a core reset, through the go cycle of the next start sample.
STATUS.IDLE and the table port follow it.
By then every final decision has left the history (196 slots), and the clock gates of the slot pipeline close.
Slot indices count confirmed slots from 0 after a core reset, modulo 1024, and stop while idle.

Pipeline
--------

Cycles are counted from cycle 0 of a slot.

.. list-table::
   :header-rows: 1

   * - cycle
     - unit
     - work
   * - 0
     - capture
     - samples, ``fe_valid`` and ``fe_sector_start`` are registered at the west edge, every cycle
   * - 1
     - slot control, branch metrics
     - slot confirmed (go); difference and magnitude for 8 contexts x 8 levels x 2 readers from the working set
   * - 2
     - branch metrics
     - squares of both readers and their sum in one carry-save tree, saturated: 64 branch metrics
   * - 3
     - candidate network
     - 6M candidate metrics with normalization, their new states, pairwise beat and equal-state flags into the loop register
   * - 4
     - select
     - merge, rank, the new survivors; ``min0`` and ``min1``
   * - 5
     - history, west output
     - reliability; history row written; slot 0's new bit and level into the west output registers
   * - 6
     -
     - ``fe_tent_valid``, ``fe_tent_bit``, ``fe_tent_offset`` on the pins

The tentative latency is 6 cycles, against a bound of 7.
The survivor loop closes over cycles 3 and 4, and the next slot's cycle 3 comes at least two cycles later, so the loop has 2352 ps and needs no multicycle path.
The register between its halves holds the candidates with their pairwise flags.

Flush length
^^^^^^^^^^^^

From cycle 6 of a start sample, the west outputs depend only on the new sector, ``INIT_OFFSET`` and the working set.
This flush length of 6 cycles is part of this specification.
Synthesis does not retime, and any later retiming or ECO must keep it.
"The Initialization of Synchronous Hardware Systems" (J.-H. Jiang, section "Initializing retimed circuits") shows why.
Moving registers forward across logic lengthens the sequence that brings a circuit into a known state, by as many registers as were moved.
The testbench checks the flush from a random start state.

History and traceback
---------------------

Four history banks (``fakeregfile_64x64``, one write and one read port) hold one 64-bit row per slot.
Slot ``t`` writes row ``t mod 64`` of bank ``(t div 64) mod 4`` in its cycle 5.

.. list-table:: History row
   :header-rows: 1

   * - bits
     - field
   * - ``7i+6 : 7i+4``
     - slot ``i``: parent index
   * - ``7i+3``
     - slot ``i``: new bit
   * - ``7i+2 : 7i``
     - slot ``i``: level
   * - ``7M+3 : 7M``
     - reliability of slot 0
   * - ``7M+4``
     - first bit of a sector
   * - ``7M+5``
     - padding
   * - above
     - zero

In a padding row each slot's fields are its parent ``i`` and its survivor's current bit and level.
Invalid slots are written as zero.

The traceback runs once per block of 64 slots.
At the go cycle of slot ``t`` with ``t mod 64 = 2``, it starts at slot 0 of row 63 of the bank written before the current one, and takes one step per core cycle.
The first 64 steps converge through that bank, and the next 64 go through the bank before it and write its 64 decisions in reverse into one of two reversal buffers (``fakeram7_64x28``, buffer ``bank mod 2``, at the row's own index).
A step reads the row, takes the current slot's fields, and moves to the slot named by its parent.
The traceback runs to its end once started, also through idle.

A decision holds the slot's new bit and level, the row's first and padding flags, and a reliability.
The reliability is the row's, or 0 where the decision's bit differs from slot 0's new bit in that row (the tentative decision).

After a core reset each history bank and each reversal buffer has a flag that it has not been written.
A row read from a bank or buffer whose flag is still clear is taken as a padding row, with each slot's parent its own index.
The first sector after a core reset starts at slot 0, which is row 0 of bank 0.

Final decisions
^^^^^^^^^^^^^^^

At the go cycle of slot ``s``, the reversal buffer is read for slot ``s - 196``, and in the next cycle the decision enters the record register beside the tables, with that slot's samples from the delay buffer.
Every slot therefore gives one record, and the final decision of slot ``t`` is recorded in slot ``t + 196``.
A record from a padding row gives no decision.

The delay buffer (two ``fakeram7_256x32``, one per reader) keeps the samples of 1024 slots, four consecutive samples a word, at word ``(t div 4) mod 256``.
It is written and read once every four slots.

Output stream
-------------

The output stage packs four decisions with their reliabilities into each 20-bit word.
Decision ``n`` of a word (0 is the oldest) stands in ``dec_data[5n+4 : 5n]`` as ``{reliability, bit}``.
A word is pushed into the output FIFO in the cycle after the record that completes it was recorded, which is one of three:

* its fourth decision;
* a padding record after a decision, which sends a partial word;
* a decision with the first flag while the word holds decisions, which sends the partial word before the new decision starts the next word.

The unused decision fields of a partial word are zero.

``dec_first`` marks a word whose oldest decision is a sector's first.
``dec_count`` gives the number of decisions, with 0 meaning four.
The FIFO holds 8 words and the detector never stalls.
A word is accepted when the FIFO holds fewer than 8 words at the start of the push cycle.
Otherwise it is dropped and counted (DROP_COUNT, STATUS.OVERFLOW).
The next accepted word then carries ``dec_lost``, and also ``dec_first`` if any dropped word had it, so the receiver still finds the sector boundary.

Adaptation
----------

The adaptation runs one slot behind the record register.
For a record that is not padding, the context is the last three final bits ``{b2, b1, bit}``, where ``b2`` and ``b1`` are the two previous non-padding final bits of the same sector, and 0 before a sector's first bit.
The coarse point is ``level >> 1`` (levels 0, 2, 4 and 6 stand for points 0 to 3, and odd levels round down).
The table address is ``context * 4 + point``.

In the go cycle of the next slot each table is read, and in the cycle after that it is written with

* ``e = 16 * sample - V[45:34]``, 13 bits signed;
* ``V' = sat46(V + ((e << 34) >>> STEP))``, computed in 48 bits and saturated to the 46-bit range.

A table is adapted only when its CTRL.ADAPT bit is set.
When an AXI table access has taken that table's port in this slot, an adaptation of that table that was due (record not padding, ADAPT set) is skipped and counted in SKIP_COUNT.
A non-padding record with reliability 0 counts in LOWREL_COUNT.

Interpolation
^^^^^^^^^^^^^

Every table write, from the adaptation or from AXI, refreshes the working set of that reader and context at the end of the cycle after the write cycle.
The refresh is registered once, so that the table's read time, the LMS step and the interpolator do not fall into one cycle.
For a write of point ``p`` with new expected sample ``x``:

* ``w[2p] = x``;
* ``w[2p-1] = (w[2p-2] + x) >>> 1`` for ``p > 0``;
* ``w[2p+1] = (x + w[2p+2]) >>> 1`` for ``p < 3``;
* for ``p`` of 2 or 3, ``w[7] = sat12((3 * w[6] - w[4]) >>> 1)`` with the new values of ``w[4]`` and ``w[6]``.

The working set therefore always equals the interpolation of the tables, once each table word has been written after power-up.
A sample whose cycle 1 comes two or more cycles after the write cycle sees the new values.

Table port
^^^^^^^^^^

Each table has one port, used in go cycles by the adaptation.
An AXI table request waits for the first cycle in which the detector is idle or in a go cycle, reads in that cycle and writes in the next.
While idle the detector has no slots, so the request takes the port in the next core cycle.

Control and status registers
----------------------------

The registers, the counters and the table port live in the core domain, reset by ``rst_n``, and are reached from the AXI domain over a request and acknowledge handshake.
The register map and its behaviour are in ``doc/interface.rst``.

Resets
------

Both resets are synchronous and active low.
``rst_n`` acts at ``clk`` edges and resets the core domain.
``axi_rst_n`` acts at AXI edges and resets the AXI domain.
Datapath, survivor, working-set, delay-buffer and history flops carry no reset.
Every control output depends on reset flops only, and the data outputs are zero while their valid is low, so no output is unknown after reset.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - clears
   * - ``rst_n``
     - 4 core cycles
     - slot control (idle, slot index 0), the pipeline's valid tags, the traceback, the written flags, the record and context, the output FIFO and packer, CTRL, STATUS and counters, the core's side of the handshake
   * - ``axi_rst_n``
     - 2 AXI cycles (4 core cycles)
     - the AXI handshakes, the read data and response registers, the half-word staging and the read snapshot, the request to the core
   * - both
     - 4 core cycles
     - all of the above

A core reset alone ends any sector and leaves the detector idle.
The AXI domain sees it on ``core_up``, a core register that is 0 from the first reset edge until the first edge after ``rst_n`` returns high.
An AXI access that needs the core while ``core_up`` is 0 ends with SLVERR at once, and one that was waiting for the core ends with SLVERR too.
The length of 4 core cycles follows from this.
The AXI domain must see ``core_up`` low at an AXI edge and withdraw its request before the core leaves reset, which takes 3 core cycles in the worst phase.

An AXI reset alone withdraws any request to the core.
The core drops a table request that has not yet taken its port, and drops the acknowledge of one that has.
The detector keeps running on its configuration, because CTRL lives in the core domain.
One AXI cycle would do, and the minimum of two AXI cycles leaves the core one more cycle to drop its acknowledge before a new request can arrive.

No port accepts a transfer while the logic behind it is in reset, and its inputs are ignored from the first reset cycle.
The valid and ready outputs are register outputs, so they are low from the first edge that samples the reset low (the first AXI edge for ``axi_rst_n``): ``dec_valid`` and ``fe_tent_valid`` in a core reset, every AXI ready and valid in an AXI reset.
A handshake at that edge is lost with the reset, so the AXI master must be reset by the same edge.

Test
----

Every clock gate, the AXI clock gate included, is the ASAP7 integrated clock gate behind the ``clock_gate`` wrapper, with its test enable on ``scan_en``.
Flops are swapped to scan flops after the floorplan and stitched by location after global placement into 5 chains (``scan_in[4:0]``, ``scan_out[4:0]``), of at most about 1,200 flops each.
No chain ends on a synchronizer stage (the design has none).
The RTL ties ``scan_out`` low.

RTL structure
-------------

One module per file under ``rtl/``.
The units and the signals between them are below, with the cycle in which each is valid, counted in the slot whose go cycle is ``G`` (``G`` = cycle 1).

.. list-table::
   :header-rows: 1

   * - module
     - contents
   * - ``pasni_det``
     - top: AXI clock gate, units, ``scan_out`` tied low
   * - ``clock_gate``
     - wrapper of the ASAP7 integrated clock gate (``clk``, ``enable``, ``test_enable``, ``gated_clk``)
   * - ``slot_control``
     - slots, go cycles, padding, sector starts, framing errors, idle, slot index
   * - ``detector_front``
     - west capture and outputs, branch metrics, working set and interpolator, candidate network, select, reliability, history row
   * - ``detector_back``
     - history banks, traceback, reversal buffers, delay buffer, record register, adaptation and tables with their port, output packer and FIFO
   * - ``axi_slave``
     - AXI4-Lite handshakes, address decode, staging and snapshot, request to the core (on ``axi_clk``)
   * - ``core_registers``
     - CTRL, STATUS, counters, the core side of the handshake, table requests
   * - memory wrappers
     - one per macro type, the only place where a macro is instantiated

.. list-table:: Signals between the units
   :header-rows: 1

   * - signal
     - from
     - to
     - meaning
   * - ``capture_valid``, ``capture_start``
     - front
     - slot control
     - registered ``fe_valid`` and ``fe_sector_start`` (reset flops), in cycle 1
   * - ``capture_sample_a[7:0]``, ``capture_sample_b[7:0]``
     - front
     - back
     - registered samples, valid in ``G``
   * - ``slot_go``
     - slot control
     - front, back, registers
     - ``G`` of a confirmed slot
   * - ``slot_sample``, ``slot_first``
     - slot control
     - front
     - with ``slot_go``: the slot holds a sample; the sample starts a sector
   * - ``slot_index[9:0]``
     - slot control
     - front, back
     - with ``slot_go``: the slot's index
   * - ``idle``
     - slot control
     - back, registers
     - the detector is idle
   * - ``framing_error``
     - slot control
     - registers
     - one cycle for each dropped sample
   * - ``history_write``, ``history_index[9:0]``, ``history_row[63:0]``
     - front
     - back
     - in ``G + 4``: write the row of slot ``history_index``
   * - ``refresh_a``, ``refresh_address_a[4:0]``, ``refresh_value_a[11:0]`` (and ``_b``)
     - back
     - front
     - in the cycle after a table write: word ``address`` of that reader's table now has expected sample ``value``
   * - ``table_request``, ``table_write``, ``table_select``, ``table_word[4:0]``, ``table_write_data[45:0]``
     - registers
     - back
     - a pending AXI table access (``table_select`` 1 for table B)
   * - ``table_done``, ``table_read_data[45:0]``
     - back
     - registers
     - one cycle, in the cycle after the port was taken
   * - ``low_reliability``, ``adaptation_skipped``, ``word_dropped``
     - back
     - registers
     - one cycle per event (a skipped adaptation in the cycle after the go cycle whose table access made it skip)
   * - ``init_offset[2:0]``, ``rel_shift[3:0]``, ``step[3:0]``, ``adapt_a``, ``adapt_b``
     - registers
     - front, back
     - CTRL fields
   * - ``request``, ``request_write``, ``request_address[11:2]``, ``request_data[45:0]``
     - AXI slave
     - registers
     - the request to the core, a level held until acknowledged or withdrawn
   * - ``acknowledge``, ``acknowledge_error``, ``acknowledge_data[45:0]``, ``core_up``
     - registers
     - AXI slave
     - the core's answer, held until the request is withdrawn

Floorplan
---------

Data flows west to east.
The capture and west output registers sit in a 5 um band along the west edge, within 13 um of their pins, because only 1176 - 765 - 35 = 376 ps of each west cycle is left inside the block.
The branch-metric array, the candidate network and the select fill the middle, where the 768-bit metric bus and the candidate buses stay short.
The delay buffers stand against the north edge at the north-west with their pins facing east (MY), and the response tables stand on the north edge in the middle with their pins facing each other (table A in MY, table B in R0) across the adaptation and interpolator logic.
The history banks stand in the east half, two against the north edge and two against the south edge, and the reversal buffers by the east edge, all in R0 with their pins facing west.
The area between the tables holds the record register and the table write enables, and is kept at low density in global placement for the ECO's cells.

The outline follows from the first synthesis at M = 6 and a utilization of 52% with the macros counted:

.. list-table::
   :header-rows: 1

   * - item
     - area (um2)
   * - cells as synthesized
     - 6,964
   * - placement growth (4%)
     - 279
   * - scan flops (5,316 swapped)
     - 388
   * - taps
     - 108
   * - macros
     - 1,950
   * - total
     - 9,688

The core is then 9,688 / 0.52 = 18,631 um2, which at 1.5:1 gives 167.2 x 111.5 um, rounded to whole sites and rows.
The die adds a margin of 1.35 um north and south and 1.5 times that east and west (rounded to whole rows and sites), which keeps the die at 1.5:1, so it is 171.3 x 114.2 um (19,563 um2).

Utilization of the final layout
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The sizing above counts the cells as they leave placement repair.
What comes after placement is not in it: the clock tree, the hold buffers that the repairs behind the tree insert for their 15 ps margin, and the resizing done with them.
So the final layout is expected to sit above 52%, and the check of the final layout (``scripts/check_targets.tcl``) accepts 51.5% to 53.7%.
Utilization counts cells, taps and macros over the core area of 18,642.7 um2, where one point is 186.4 um2, and leaves fill out.
The table compares the sizing (``build/floorplan/reports/outline.txt``) with the final layout of the signed-off base (``build/flow/final/pasni_det.def``, the stage databases before it, and the sign-off's placement figures in ``build/signoff/pasni_det/report.json``).

.. list-table::
   :header-rows: 1

   * - item
     - sizing (um2)
     - final layout (um2)
     - difference (points)
   * - cells as synthesized (52,421)
     - 6,963.6
     - 6,963.6
     -
   * - scan flops (5,316 swapped)
     - 387.5
     - 387.5
     -
   * - placement repair
     - 278.5 (4%)
     - 243.0 (3.5%)
     - -0.19
   * - clock tree (413 cells)
     -
     - 85.6
     - +0.46
   * - hold buffers (2,271)
     -
     - 187.5
     - +1.01
   * - resizing behind the tree
     -
     - 41.1
     - +0.22
   * - taps
     - 108.4 (estimate)
     - 81.2 (2,783)
     - -0.15
   * - macros
     - 1,950.3
     - 1,950.3
     -
   * - total
     - 9,688.3
     - 9,939.8
     -
   * - utilization
     - 51.97%
     - 53.32%
     - +1.35

The sizing itself lands at 51.97% rather than 52%, because the core was rounded to 413 rows and 3,096 sites.
The final layout holds 57,411 placed cells (7,908.3 um2) and 271,303 fill cells (7,658.9 um2), which would bring the core to 94.4% if fill were counted.

The window follows from the table.
Above the target, the layout may add what the sizing leaves out, 0.46 + 1.01 + 0.22 = 1.69 points, so the upper limit is 52% + 1.7 points.
Below it, the tap estimate (0.15), placement growth that goes unused (0.19 here) and the rounding of the outline (at most half a row, 0.12) can take off at most 0.46 points, so the lower limit is 52% - 0.5 points.
The measured 53.3% is the target plus 1.69 points of tree and hold repair, less 0.34 points of unused allowance and 0.03 points of rounding.
For the same content, the window passes cores from 0.7% smaller to 3.5% larger than the one built.
The former window of 52% plus or minus 3 points passed cores about 12% apart.
A layout whose settings were sized for 51%, which gives a core 2% larger, passed that window and fails this one (``tests/cases/config_wrong_utilization.tcl``).
The threshold ECO adds 2.9 um2 (53.33%), well inside.

Power grid
----------

M1 and M2 carry the rails, straps on M5 and M6 carry current to them and cross the macros to reach their M4 supply pins, and M7 straps feed a mesh on M8 and M9, which carries power only.
The block's supply pins are on M9.
The static drop limit is 3% of 0.63 V (18.9 mV) on each rail at SS, with the macros at 0.6 mW per 32x46, 1.2 mW per 64x64 and 256x32, and 0.5 mW per 64x28.
The channel top's own grid drop adds to the block's, so the chip's budget must leave the block this share.

Margins
-------

A core cycle at SS has 1176 - 35 = 1141 ps after uncertainty.
Flop clock-to-output and setup take about 80 ps and the 5% OCV derate about 50 ps more, which leaves roughly 1000 ps of logic and wire per stage.
The survivor loop has two such stages and no multicycle path.
An SRAM output is derated by 10% to about 240 ps, and its inputs need about 55 ps of hold, so each macro's pin channel leaves room for hold buffers.
The response-table write enable keeps at least 250 ps of setup slack at SS in the base revision, for the ECO's 4-bit compare.

RTL freeze
----------

M was set by the first full synthesis, which gave 33,917 cells at M = 4, 42,054 at M = 5 and 52,431 at M = 6 (``runs/first_synthesis.rst``), so M = 6 comes nearest the estimate of 50,000.
The RTL was frozen at commit d1a3375 with M = 6: 52,431 cells after synthesis (52,421 in the sign-off's count), and the die outline above.
Later RTL changes need a reason from a report, a review or a failing test.

Memories
--------

All memories are the kit's fake SRAM views, with typical-only Liberty.
Their timing carries a 10% derate, and every figure that rests on them is an estimate.
The kit ships no working model for ``fakeram7_64x28`` and a model with the wrong ports for ``fakeregfile_64x64``, and its other models OR a write into the old word, so the project has its own models of all four in ``models/``.

.. list-table::
   :header-rows: 1

   * - function
     - macro
     - count
     - word
   * - delay buffer
     - ``fakeram7_256x32``
     - 2
     - four samples
   * - response table
     - ``fakeram_32x46``
     - 2
     - one 46-bit table word
   * - path history
     - ``fakeregfile_64x64``
     - 4
     - one history row, 7M + 6 bits used
   * - reversal buffer
     - ``fakeram7_64x28``
     - 2
     - one decision, 10 bits used: ``{padding, first, level[2:0], reliability[3:0], bit}``

Read data must hold
^^^^^^^^^^^^^^^^^^^

The delay buffer requires of its memory that read data holds on ``rd_out`` until the next access (read or write) of that macro.
It reads a word of four samples at the go cycle of a slot whose index is a multiple of 4, and the record register takes one byte lane of that word in the cycle after each of the next four go cycles.
The last lane is taken 7 core cycles after the read (9 when a sector start stretches a slot), at the edge where the next access, the write of the newest word, starts.
The project's models in ``models/`` hold read data between accesses, and the kit's fake views state no output timing beyond the clock-to-output arc, so a macro that replaces them must be checked for this.
The other memories use their read data only in the cycle after the access.

A macro whose read data does not hold needs a holding register for the three later lanes.
It takes 24 flops per delay buffer, 48 in all, loaded at the same edge as lane 0, once every four slots, behind one clock gate enabled by that record.
It is placed beside the delay buffers' pins at the north-west, and lanes 1 to 3 of the record multiplexer then read it in place of ``rd_out``.
As scan flops with their gate this is about 18 um2 (0.1 point of utilization), and 48 flops more on the chains.
The new path from ``rd_out`` to the holding register has the SRAM's clock-to-output (about 240 ps with its derate) and a few microns of wire in a 1,176 ps cycle.
Lane 0 keeps its path from ``rd_out`` to the record register, and lanes 1 to 3 then start at a flop, so no path gets longer and the latency does not change.

950 MHz speed grade
-------------------

The next drive generation runs the channel at 2.85 Gb/s, six instances at 475 Mb/s, so each instance takes one bit every two cycles of a 950 MHz core clock.
The 950 MHz grade is a second layout of the RTL frozen at d1a3375, with the same function cycle for cycle, built in the slot of the 850 MHz block.
Its die (171.3 x 114.2 um), its signal pins and its M9 supply pins are those of release 1.0, so that the channel top can place either grade with one set of straps.
``clk`` has a period of 1052.6 ps, ``axi_clk`` 2105.2 ps, and scan shift stays at 10 ns.
Each interface keeps its share of the period:

.. list-table::
   :header-rows: 1

   * - ports
     - budget at 850 MHz (ps)
     - budget at 950 MHz (ps)
     - left inside the block (ps)
   * - west ``fe_*``
     - 765
     - 684
     - 368.6 (411.4 at 850 MHz)
   * - east ``dec_*``
     - 530
     - 474
     - 578.6 (646.4)
   * - north ``s_axi_*``, on ``axi_clk``
     - 940
     - 841
     - 1264.2 (1412.8)
   * - south ``rst_n``, ``axi_clk_en`` and scan ports, half a core period
     - 588.2
     - 526.3
     - 526.3 (588.2)
   * - south ``axi_rst_n``, half an AXI period
     - 1176.4
     - 1052.6
     - 1052.6 (1176.4)

Corners, uncertainty, the 5% OCV derate, the 3% static drop per rail, signals on M1 to M7, SLVT on at most 32% of cells and the SRAM powers are unchanged.
The grade's settings are ``constraints/func_950.sdc`` (period and budgets), ``flow/config_950.tcl`` (outline, pins and utilization target) and ``signoff/pasni_det_950.toml``, and ``make GRADE=950`` builds it in ``build/950``.

Where each class starts
^^^^^^^^^^^^^^^^^^^^^^^

Taking the 850 MHz layout's slack at SS (``runs/closure.rst``) and removing what the shorter period takes from each class gives the table below.
Core paths lose the full 123.8 ps, port paths lose what the budgets leave less inside the block, and hold does not move.

.. list-table::
   :header-rows: 1

   * - class
     - setup at 850 MHz (ps)
     - lost (ps)
     - at 1052.6 ps, same layout (ps)
   * - loop, candidate half
     - 54.0
     - 123.8
     - -69.8
   * - loop, select half
     - 61.4
     - 123.8
     - -62.4
   * - response table inputs and outputs (the table update, one path from table B's read data through the LMS step to its write data)
     - 51.7
     - 123.8
     - -72.1
   * - history bank inputs
     - 89.5
     - 123.8
     - -34.3
   * - core reset ``rst_n``
     - 111.7
     - 61.9
     - 49.8
   * - ``scan_en`` (timed at the core clock in ``func``)
     - 95.3
     - 61.9
     - 33.4
   * - west inputs
     - 134.8
     - 42.8
     - 92.0
   * - east inputs
     - 138.7
     - 67.8
     - 70.9
   * - every other class
     - 212 or more
     - 148.6 at most
     - 170 or more (west outputs)

So four classes are short, by 35 to 72 ps, and three more keep less than 50 ps.

What closes them
^^^^^^^^^^^^^^^^

The short classes are all logic depth in a full cycle: 30 stages of add and compare in the candidate half, 23 of kill, rank and steering in the select half, and the table's write-data and address selection in front of an SRAM setup.
None of them can take a pipeline stage, because the loop must close every two cycles and a table write or decision moved by a cycle changes the function.
So the grade closes them in the layout, in this order:

1. Synthesis at 1052.6 ps, so that the adders and comparators of the loop are mapped for the shorter cycle.
   The 850 MHz netlist was mapped for a cycle with slack to spare and has slow, small structures on those paths.
2. SLVT in placement repair on the critical cones.
   The 850 MHz block uses 1.8% SLVT against the 32% allowed, and an SLVT gate is about a fifth faster than its LVT twin, so the loop's 1000 ps of logic can gain well over 70 ps within the limit.
3. Sizing behind the tree and on the global routes, as in the 850 MHz flow.
4. Placement of the loop and the table update.
   Their wire is 8 to 33 ps, so placement can give little, and it is kept for a second attempt.
5. The clock gate offsets.
   The survivor register's leaves arrive 17 ps after the loop register's, which helps the select half and costs the candidate half.
   Moving that offset only trades one half for the other, so it comes last.

RTL changes are not planned: the function must stay cycle for cycle, and the locked testbench must pass unchanged.

Utilization and hold
^^^^^^^^^^^^^^^^^^^^

The grade keeps the outline, so its utilization follows from its cells.
Synthesized at 1052.6 ps, the cells take 6,836.9 um2 (against 6,963.6 um2 at 850 MHz), and with the same placement growth, scan flops, taps and macros the fixed core holds them at 51.3% (``build/950/floorplan/reports/outline.txt``).
That is the grade's target, and the window of the 850 MHz block applies around it for the same reasons, so the final layout must sit between 50.8% and 53.0%.
SLVT swaps keep a cell's area, so the shorter period shows in utilization only through sizing and buffering.

Hold does not depend on the period, so the grade keeps the 15 ps hold margin of the repairs behind the tree and on the global routes.
The channel top's flat timing reads hold inside a block some picoseconds worse than the block alone, which this margin is meant to cover, as at 850 MHz.

The outcome of each step is recorded in ``runs/grade_950.rst``, and the grade's margins by class stand beside the 850 MHz block's in ``runs/closure.rst``.

Spare cells, hold repair and edge rows
--------------------------------------

Release 1.2 is the block's last base-layer revision before the channel top tapes out, so every layout (the 850 MHz base, the base under the threshold ECO and the 950 MHz grade) now carries spare cells, and any later functional fix can be made in metal alone.
The same revision takes back most of the hold repair and removes the one-site gaps from the core's edge rows.
The RTL stays at d1a3375, the threshold ECO patch is the one released, and the outline, signal pins and M9 supply pins are those of release 1.0.

Spare mix and count
^^^^^^^^^^^^^^^^^^^

The threshold ECO is the only functional change this block has had.
It took 29 cells: 4 registers and 24 gates of compare and enable logic, and one removed hold buffer's worth of rewiring.
A change of that kind needs inverters, two-input gates, an and-or for a select, an exclusive-or for a compare, a buffer for a long new net, a delay cell for hold in front of an SRAM and a register for a new state bit.
So a spare cluster holds these thirteen cells beside one tie cell:

.. list-table::
   :header-rows: 1

   * - cell
     - per cluster
     - used for
   * - ``INVx2``
     - 2
     - polarity, and a weak enable
   * - ``NAND2x1``, ``NOR2x1``
     - 2 each
     - random logic
   * - ``AOI22x1``, ``OAI22x1``
     - 1 each
     - a two-way select or an and-or term
   * - ``XOR2x1``
     - 1
     - a bit compare or a parity
   * - ``BUFx4``
     - 1
     - a long new net, or a slow edge after a change
   * - ``HB4xp67``
     - 1
     - about 30 ps of hold at FF, in front of an SRAM input
   * - ``SDFHx1``
     - 1
     - a new state bit
   * - ``TIEHIx1``
     - 1
     - a constant high, for an and-or cell used with fewer inputs
   * - ``TIELOx1``
     - 1
     - ties every spare input of the cluster low

All are LVT, and all but the buffer are small, because they drive a few local loads at the speed of the surrounding logic and a metal change cannot resize a cell.
A cluster is 1.59 um2, and 32 clusters hold 416 spare cells (32 of them flops) and 32 tie cells.
That is more than twice the ECO limit of 150 cells.
A change at one piece of control logic draws on the spares near it, not on all of them, so each control group must find the threshold ECO's 4 flops and 24 gates among the spares within 30 um of its registers' centre (``make spare_map`` checks it on every routed layout).

Where the clusters stand
^^^^^^^^^^^^^^^^^^^^^^^^

Twenty-four clusters stand on a grid of six columns and four rows over the core, about 27 um apart, so no cell is farther than about 28 um from a cluster.
A grid point that falls on a macro, its halo, the west port fence or an edge row moves to the nearest free point in 2 um steps.
Eight more stand at the control logic, where functional changes are likeliest, two at the centre of each group's registers:

.. list-table::
   :header-rows: 1

   * - group
     - registers found by name
   * - AXI register file
     - ``u_axi.*``, ``u_registers.*``
   * - table write enables
     - ``u_back.u_adaptation.*``
   * - decision output
     - ``u_back.u_output.*``
   * - slot control
     - ``u_slot_control.*``

The clusters are placed by ``flow/spares.tcl`` right after global placement, so the control groups' registers have their places, and before the tree.
They are legalized once and then fixed (``FIRM``, and marked so that no repair sizes or removes them), and the finish stage fails if any spare has moved, changed or gone.

Ties, clock and scan
^^^^^^^^^^^^^^^^^^^^

Every spare input sits on its cluster's tie net, one tie cell per cluster, and every output is open.
A metal change cuts a pin off the tie net and joins it to the new net, and no pin is ever floating.
With inputs low, the gates sit at a fixed level and draw leakage alone.

The spare flop is a scan flop on the clock tree and in a scan chain.
A metal change cannot bring a clock to a flop without a new wire across the tree, whose skew and slew would then be unchecked, and a flop that is already a sink of a leaf has its clock timed at every sign-off.
It sits on the core clock, ahead of every clock gate.
Behind a gate it would hold its state while the gate is shut, and the sign-off's proof of the routed registers against the synthesized netlist could not decide its next state (the first whole sign-off left the AXI group's two spare flops on the ``axi_clk`` branch undecided).
A new bit behind a gate or on ``axi_clk`` takes the gate's enable through a spare ``AOI22x1`` and ``INVx2`` as a hold multiplexer, which keeps it at the gated registers' edges.
In a chain, the flop is tested by the shift test before it is used, and a used flop keeps its scan.
Its data input is tied low, its scan enable is on ``scan_en`` and its scan input is stitched with the rest.
The 32 spare flops add 0.6% to the tree's sinks.

Cost
^^^^

The spares take 50.9 um2, 0.27 points of the core (one point is 186.4 um2).
Against the windows of 51.5% to 53.7% at 850 MHz and 50.8% to 53.0% at 950 MHz this is paid for by the hold repair below, which frees about 0.6 points in the base and 0.8 in the grade.
The ECO takes none of the spares: it is a base-layer revision of its own, made as in release 1.1 by new cells beside the table write enables, so that it still proves the ECO flow on this base.

Hold repair
^^^^^^^^^^^

The base layout of releases 1.0 and 1.1 carries 2,271 hold buffers and the grade 2,412, all ``BUFx2`` and ``BUFx4``, of which 1,205 and 1,522 sat on scan hops.
The chains were stitched by place after global placement, before the tree existed, so consecutive flops often sat on different leaves.
Hold on a hop between leaves sees the clock paths below their common buffer, derated by 5% each way, plus 8 ps of uncertainty and the repair's 15 ps margin.
On a hop inside one leaf the common path reaches the leaf net, and the hop keeps about 24 ps at FF (29 ps clock to ``QN``, 4 ps of negative hold on ``SI``, less the uncertainty), so it needs no padding.

So the chains are stitched again once the tree stands (``flow/scan_restitch.tcl``).
Each chain follows the tree depth first: the flops of one leaf in turn, each the nearest to the last, then the leaf that shares the nearest buffer.
The order is cut into five chains of equal length (1,069 or 1,070 flops with the spares), which go to the same scan ports and pins, each to the chain whose ends lie nearest its ports.
A chain still never ends on a synchronizer.

The kit's hold cells (``HB1xp67`` to ``HB4xp67``) give more delay per area than ``BUFx2``, and the platform bars them with the other small sizes.
They are now freed for hold repair alone, behind the tree and on the global routes, and barred again before any other step, so that no setup repair or buffering takes a slow cell.
Margins stay as they were: 15 ps of hold behind the tree and on the global routes, inputs with a minimum input delay of zero.
The hold cells drive weakly, so design repair runs again behind each hold repair, for slew.

A few ends come out of the router some picoseconds short of the margin, because the repairs time estimated wires.
A last stage on the routed layout (``flow/hold_eco.tcl``) extracts the routes, puts the smallest hold cell that covers the shortfall in front of each end under 15 ps at FF, places it beside its pin with every other cell locked, routes the touched nets again and repeats until no end is short.
It runs once with the ``func`` constraints and once with the ``shift`` constraints, whose input ports the repairs before it never see.
In the released layouts it took 16 cells (base) and 21 (grade) in ``func`` and none in ``shift``.

The expected count by class, from the first layout of the new flow, is about 100 scan hops (hops between leaves), 400 into memories (each SRAM input needs about 55 ps of hold less the driving flop's clock to output), 100 from input ports and 300 to 400 from register to register, about 1,000 cells in the base and 800 in the grade.
That is under half of release 1.0's 2,271.
The classes follow each hold cell's chain of hold cells to the pins it reaches (``scripts/hold_census.tcl``), which counts a buffer into logic that reaches an SRAM as register to register.

The spares and the new chains cost the critical paths 5 to 15 ps of setup in the first layouts, and setup may not lose more than 5 ps against release 1.1.
So the repairs behind the tree and on the global routes now aim at 25 ps and 15 ps of setup in both grades, against 10 ps and 5 ps before.

Edge rows
^^^^^^^^^

A one-site gap between two cells in the core's top row is filled by ``FILLERxp5``, whose gate stripe stops 0.5 nm short of the logic cells'.
Inside the core the row above covers the difference, but at the core's edge nothing does, and the deck's gate spacing rule (GATE.S.1) fires (``runs/closure.rst``).
Placement now keeps every cell but the taps out of the core's top and bottom rows, by hard blockages between the taps, so those rows hold taps and fill alone.
This costs 2 of 413 rows (0.5% of the row area), whose cells move to the rows inside.
The floorplan check counts one-site gaps between cells in both rows, on the placed and on the final layout, and fails on one.

Metal-only change
-----------------

Release 1.3 adds a level to the low-reliability count.
At the usual REL_SHIFT a reliability of exactly 0 is rare, so LOWREL_COUNT says little about the detector's margin.
CTRL[21:20] becomes LOWREL_LEVEL (read-write, reset 0), and LOWREL_COUNT counts every final decision but padding whose reliability is at most that level, so at level 0 it counts as before.
A record is compared with the level that CTRL holds in the cycle in which it counts, the cycle after the record register loads, so a CTRL write that the core takes in that cycle applies from the next record.
ID reads 0x50440002, so that software can tell the changed layouts from release 1.2 (0x50440001).
The threshold ECO revision is not changed: it keeps ID 0x50440001 and its THRESHOLD field in CTRL[19:16], which does not overlap the new field.

The base layers of the 850 MHz block and of the 950 MHz grade are already in the channel top, so the change is made in metal alone on the spare cells of their release 1.2 layouts.
Every cell keeps its master, place and orientation, and the fill, taps, pins, outline and clock tree stay as they are.
The RTL and testbench stay frozen, and the change is a set of patches in ``eco/`` (``lowrel_rtl.patch``, ``lowrel_bench.patch``, ``lowrel_doc.patch``) that make applies to a copy, as for the threshold ECO.
The bench patch is written from the patched specification alone.
Its run ``test=lowrel`` sets each level from 0 to 3 over sectors in which reliabilities 0 to 3 all occur and checks the count against the model and against the decisions seen at the east port, reads the field back beside the other CTRL fields and reads ID, writes the level about 400 times while decisions stream (some writes taken in the counting cycle, some in the cycle before), and resets the core in mid-traffic with the field set.
No cone of a west output changes, so the flush length stays at 6 cycles.

The start
^^^^^^^^^

The change starts from the routed database that the release 1.2 flow rebuilds from the committed sources.
``eco/release12.sha256`` holds the checksums of release 1.2's routed DEF and GDS of both grades, from the clean build of its release run.
The flow writes no date into the GDS and runs at a fixed 8 threads, so a rebuild matches byte for byte, and the change stops when it does not (``make metal_start``; a start with one cell moved by one site fails, ``make metal_start_bad``).

The patch
^^^^^^^^^

We synthesize the patched RTL as usual.
Its netlist is the reference for the sign-off's register proof, and it gives the changed cones.
As for the threshold ECO, both netlists are simulated on the same random register, memory and input values, every register input, memory pin and output whose value differs is an end of the patch, and each end's cone is copied from the new netlist back to the first nets that the layout already drives with the same value (``eco/cone_patch.py``).
Random values rarely show a difference that needs several rare signals at once, such as a clearing write of LOWREL_COUNT in the cycle of a new event.
So for this change every end and net whose cone reaches a new register counts as changed and is never cut onto a net of the layout, and runs with ones rarer or likelier than zeros join the even run, so that a wide AND, such as the count's saturation, can still be a cut.
A cut never lands on a port net, whose load the views would then change.

The change has eight ends: the two new register bits, the enable of LOWREL_COUNT's clock gate and the data input of its bit 0 (a clearing write loads the event), read-back bits 20 and 21, and read-back bits 0 and 1, which carry the new ID.
Their cones hold 23 gates of the new netlist (22 in the grade), cut at 48 nets of the layout (47 in the grade).
``eco/metal_patch.py`` writes these cones as one module of plain expressions, with constant inputs folded in, and synthesis maps it onto the spare gate masters alone (``INVx2``, ``NAND2x1``, ``NOR2x1``, ``AOI22x1``, ``OAI22x1``, ``XOR2x1`` and, as the mapper needs a buffer, ``BUFx4``), for area.
The result is 55 gates in the base (12 ``INVx2``, 22 ``NAND2x1``, 9 ``NOR2x1``, 9 ``AOI22x1``, 3 ``OAI22x1``) and 52 in the grade, with the two flops 57 and 54 cells, under the ECO limit of 150.

New bits on spare flops
^^^^^^^^^^^^^^^^^^^^^^^

A spare flop is a sink of the ungated core clock, and a metal change cannot move it behind CTRL's clock gate, so the new bits cannot join the gated CTRL register.
The RTL therefore loads LOWREL_LEVEL on the free-running clock, with the CTRL gate's enable as a hold select and a reset term:

* ``if (write_strobe[CTRL] | ~rst_n) LOWREL_LEVEL <= rst_n ? request_data[21:20] : 0``

This loads on exactly the edges on which the gated CTRL fields load, and the enable is high during a core reset, so the reset loads 0.
The RTL says what the layout holds, so synthesis gives the multiplexer and the reset term as part of each bit's cone, the patch maps them onto spares like any other logic, and the proof can pair the spare flop with its register from any power-up state.
A new register behind a gate in the RTL would need the multiplexer added by the patch (``metal_patch.py`` writes it from the gate's enable pin), but its proof then stays undecided from power-up (``runs/release12_traced.rst``, The threshold ECO's proof).
The spare flop (``SDFHx1``) has only ``QN``, so it holds the bit itself and ``QN`` gives its inverse, exactly as the synthesized register's ``QN`` does, and its loads join ``QN`` unchanged.
Each new bit takes the free spare flop nearest to the centre of its module's registers, the two flops of the AXI register clusters (``spare_c24_11`` and ``spare_c25_11``) in both grades.
The flops keep their clock, scan enable and scan input, so they stay in their chains and the shift test reaches them.
In shift the spare flop takes its scan input as every flop does; in capture the multiplexer follows the same enable as the CTRL gate.
The patch writes a map of each new register to its spare flop (``build/metal/patch/registers.tsv``), which the proof's copy of the synthesis stages takes.

Spare assignment
^^^^^^^^^^^^^^^^

Each gate gets a point: the mean place of the layout's drivers of its input nets and the loads of its output net, then the mean with its neighbours in the cone, repeated until it settles.
Gates with the most pins on layout nets come first, and each takes the free spare of its master nearest its point.
In the base the gates draw on 13 clusters: 28 of them on the four clusters at the AXI registers and slot control (``spare_c24``, ``c25``, ``c30``, ``c31``), the rest on grid clusters between the adaptation and the registers (``c15`` to ``c23``) and on the table write enable and decision output clusters (``c26`` to ``c28``).
The grade draws on the same 13 clusters, 26 of its gates at the AXI registers and slot control.

The spare map counts, for each control group, the spares within 30 um of its registers' centre, cell by cell, and the reach rule of release 1.2 (the threshold ECO's 4 flops and 24 gates) still holds for the spares placed in the base layers, which no metal change alters.
What a second fix finds is the free ones, and in the base:

.. list-table::
   :header-rows: 1

   * - control group
     - spare flops, placed / free
     - spare gates, placed / free
   * - AXI register file
     - 5 / 3
     - 66 / 27
   * - table write enables
     - 4 / 4
     - 46 / 38
   * - decision output
     - 4 / 4
     - 44 / 39
   * - slot control
     - 6 / 4
     - 66 / 27

A cell counts when its own place lies within the reach.
The AXI register file and slot control keep one free ``INVx2`` and no free ``NAND2x1`` or ``AOI22x1`` within 30 um, so a second change there takes those cells, and its fourth flop, from the clusters beyond (``make metal_spare_map`` prints the free cells by master, with the inputs left on each tie net).
A new bit behind a gate needs an and-or cell and an inverter of its own besides its logic, so a change of the threshold ECO's size (4 flops, 24 gates) there needs about 33 gates, 4 of them and-or cells.

Hold and long nets
^^^^^^^^^^^^^^^^^^

The new flops' data comes from the CTRL write decode and ``request_data`` through a few spare gates, and from their own ``QN`` through the hold multiplexer.
A spare ``HB4xp67`` goes in front of an end whose hold at FF stays under the repairs' 15 ps margin, and a spare ``BUFx4`` splits a new net whose slew or setup misses.
The routed layouts need neither: every changed end keeps at least 34 ps of hold at FF and 80 ps of setup at SS in both grades (``runs/metal_eco.rst``).
The change adds no cell, so no antenna diode either, and the layout stage fails on a net over the antenna rules.

Routing
^^^^^^^

``flow/metal_edit.tcl`` cuts each used spare input from its cluster's tie net, joins it to its net and moves the six ends onto the new cones.
The old cones keep their cells, which a metal change cannot remove, and lose those loads.
A net that lost a pin (a tie net or an old end's net) loses its wires.
A net that only gained pins keeps them, and the router adds the branch to the new pin alone.
A scratch session then reads the patched DEF (the database crashes the router's ECO path), makes every other net special, with its wires as special shapes, and routes the 124 changed nets (120 in the grade) on M2 to M5, so that the router neither rips up nor moves any held wire.
A branch may still start on a kept wire's M6 segment through a V5 via.
The routed changed nets, each with its kept wires and new branches, are spliced into the patched DEF (``flow/splice_def.py``), with the ports in the start's order, and that DEF becomes the final database.

So the masks that change are V1 to V5 and M2 to M6.
The base layers (wells, fins, gates, active, local interconnect and V0), M1 and V6 to M9 stay exactly as in release 1.2.
``make metal_xor`` compares every GDS layer with release 1.2's and fails if any other layer differs; ``make metal_xor_bad`` shows it failing on the threshold ECO's layout, which adds cells.
The sign-off's ``[frozen]`` check keeps ``base_layers`` (every cell with its master, place and orientation, and the fill), ports, pins, pin order, outline and clock tree, and the masks M1 and V6 to M9.
It counts the M1 enclosure of each new V1 via as a change of M1 (114 in the 850 MHz block and 111 in the grade), though the enclosure lies inside the cell's pin shape and the XOR finds the M1 mask unchanged.
That item is listed in ``signoff/pending`` as a fault of the check, with the XOR standing in for M1, so the two changed layouts are open on that row alone.

Timing and equivalence
^^^^^^^^^^^^^^^^^^^^^^

The changed nets are about 120 of 60,000, so the block's worst setup and hold should stay within a picosecond of release 1.2's.
Each changed layout is extracted and timed with the block's constraints, fails on any pin over its slew or load limits at either corner, every changed end is listed at SS and FF, the worst path of every class is compared with release 1.2's (``make closure``), and the whole sign-off runs at its grade's limits (``signoff/pasni_det_metal.toml``, ``signoff/pasni_det_950_metal.toml``).
Our own proof shows each routed changed netlist equal to the patched RTL, and the sign-off's register proof compares it with the sign-off netlist (Skip-count mend, How each layout takes it) and its rtl check with the patched RTL; an unmatched or undecided register fails both.
Both proofs and LVS read the netlist and GDS written from the final database.
``make signoff`` also runs, on each changed layout, the XOR, the scan shift through every chain, the four-state run of the patched RTL and bench, the targets, the floorplan and edge-row checks, the spare map and the hold census.
The abstract must equal release 1.2's but for the obstructions on M2 to M6 (``make metal_abstract``, which fails on the other grade's abstract), and the timing views, netlist and parasitics are renewed.

Skip-count mend
---------------

Table port at a replacing go
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

When a start sample replaces a padding slot (Bit slots), the padding slot's go and the new slot's go follow each other, and an AXI table access that took a table's port at the padding slot's go is cancelled with that slot.
The port then behaves as follows:

* The cancelled access reaches no table and does not hold the port, so it does not block the adaptation read at the new slot's go.
* At the new slot's go the table address follows the AXI word only if an AXI access takes the port there; otherwise the adaptation reads its own word.
  An AXI request that is still waiting takes the port at that go, and one that an AXI reset has dropped by then (``doc/interface.rst``, Resets at the ports) takes nothing, so the due adaptation is done.
* A due adaptation that an AXI access skips is counted in SKIP_COUNT in the cycle after the go at which the access took the port, and only if that cycle is not itself a go.
  So the cancelled access is never counted, and an access taken at the new slot's go is counted once.

No register read can tell the count in the cycle after the go from a count at the go, since the access that caused it is still outstanding then and no other request reaches the core in that cycle.
No register, field or ID depends on this logic.

How each revision takes it
^^^^^^^^^^^^^^^^^^^^^^^^^^

The logic is in ``adaptation.sv``, and each revision takes it as one more patch on its patched copy: ``eco/skip_rtl.patch`` on the frozen RTL, ``eco/lowrel_skip_rtl.patch`` after the LOWREL_LEVEL patches (also in the derivative), and ``eco/threshold_skip_rtl.patch`` and ``m8/threshold_skip_rtl.patch`` after the threshold patches.
The frozen RTL and the released patches stay as they are, so make rebuilds every released layout as the start of its mended one.
The bench of each revision has twelve directed cases for it (``eco/skip_bench.patch`` and its siblings): a high-half read, a low-half read and a staged high-half write on each table, each taken at the go of a padding slot that a start sample replaces, once with an AXI reset whose first edge ends that go and once without.
Each case's alignment is checked cycle by cycle, then SKIP_COUNT and the table words concerned are read, and both tables whole at the end.
The cases are the run ``test=replaced_reset`` (seed 14) of the frozen bench, and open ``test=axi_reset`` in the threshold, LOWREL_LEVEL and derivative benches, which already have the twelve runs that the sign-off allows.

How each layout takes it
^^^^^^^^^^^^^^^^^^^^^^^^

The base layers of the 850 MHz block and its grade are in the channel top, so their mend is a metal-only change on the spares of their release 1.2 layouts, as in release 1.3 (``fix``, ``950_fix``, ID 0x50440001).
LOWREL_LEVEL is made as a second metal change on the mended layout (``metal``, ``950_metal``), so that the mend's gates take the spares next to the tables first.
The derivative's mend is small and its spares are placed, so it takes the same metal-only change on its release 1.6 layout (``m8_fix``).
The two threshold ECO revisions are made by the ECO script from their starts, with both patches applied.
``doc/integration.rst`` (Skip-count mend for the channel top) names the layout and views that the channel top uses for each configuration.

The patch keeps every base net that can take a new driver (``eco/cone_patch.py``, ``--redrive-depth``).
Within six gates of the changed ends it tries every pair of a base net and a net of the new netlist, drives the base net with the new value in the random simulation, and keeps the pair that makes the most changed ends equal while leaving every other end as it was.
For the mend it finds the two address selects, each feeding the five multiplexers and the refresh address of its table, the two adaptation read terms and the skip count's event, so the base multiplexers stay next to their memories and only the new select logic goes onto spares.
Pins that take the same new net share one driver.

In the grade the router, left free, takes M6 and M7 for a long branch, so there new wiring stays at M6 and below: the cut layer above M6 is blocked over the changed nets' reach, but for a hole round each cut that stands there, of the cut's size and 0.04 um more, in which no new cut fits (``flow/metal_route.tcl``, ``METAL_TOP_LAYER`` in ``eco/metal.mk``).
The 850 MHz block and the derivative route below V6 without that limit.
In the grade the mend takes the NAND2 and NOR2 spares near the AXI registers, so there LOWREL_LEVEL's choice of spares is refined: its cells move and swap among the free spares of their own master and of others that give the same function with their unused inputs on the tie-low net, by annealing with a fixed seed, against an estimate of wire length and of each changed end's slack from the start's timing at the cuts, with each spare-driven net held to 60 um (``eco/metal_patch.py``, ``flow/metal_timing.tcl``, ``METAL_REFINE`` in ``eco/metal.mk``).
There LOWREL_LEVEL's cones are copied whole, with no base net given a new driver, since the random runs chose one there that the sign-off's register proof rejects.
A second change names its new nets with a prefix of its own where the names of the first change's nets are taken, and the layout script stops on a new net whose name the layout has.

The sign-off compares each changed layout, and the 850 MHz threshold ECO, with a sign-off netlist: the start's synthesized netlist into which the same cone patch copies the changed cones of the fresh synthesis (``eco/netlist_patch.py``).
A fresh synthesis of the whole RTL restructures the unchanged survivor select, which the register proof does not decide against the start's gates.
The rtl check proves the routed netlist against the patched RTL, and the gate-level bench runs on both netlists.
The project's own proof shows the sign-off netlist equal to the patched RTL, with the stages of the start's synthesis as hints (``make metal_signoff_equivalence``, ``make eco_signoff_equivalence``), and fails on the start's netlist without the change (``make metal_signoff_equivalence_bad``); with the sign-off's register proof it carries the routed netlist to the RTL where the direct proof finds no relation between the registers.

Eight-survivor derivative
-------------------------

The architects accept M from 4 to 8, and eight survivors per detector keep more paths alive through a noisy stretch of a sector at the same data rate.
The eight-survivor derivative is a base-layer design of its own: the RTL frozen at d1a3375 with M = 8 and the LOWREL_LEVEL change of release 1.3 in its source, laid out anew at 850 MHz in an outline of its own.
Its ID is 0x50440003, so that software can tell it from the six-survivor block (0x50440001 before release 1.3, 0x50440002 after).
Ports, clocks, modes, port budgets, uncertainty, corners, layers, the SLVT share and the static drop limit are those of the 850 MHz block.
Release 1.5 adds its threshold ECO revision, made on its routed layout of release 1.4 (``m8/threshold_*.patch``, ``runs/eco_m8.rst``).

The changes to the frozen sources are patches that ``make`` applies to a copy in ``build/m8/src`` (``m8/m8.mk``): first ``eco/lowrel_rtl.patch``, ``eco/lowrel_bench.patch`` and ``eco/lowrel_doc.patch`` as released, then ``m8/rtl.patch`` (M = 8 as the top's default and the new ID), ``m8/bench.patch`` (the model's M and ID, and two directed cases) and ``m8/doc.patch``.
The bench keeps its twelve runs: ``test=lowrel`` ends by driving LOWREL_COUNT to its ceiling at LOWREL_LEVEL 3 and holding it there, and ``test=axi_reset`` ends with AXI resets alone in mid-traffic at levels 1 to 3, after each of which LOWREL_LEVEL must read back as it was and the count must still follow it.
``make SURVIVORS=8`` builds the derivative in ``build/m8`` with ``designs/pasni_det_m8.json``, ``flow/config_m8.tcl`` and ``signoff/pasni_det_m8.toml``, and the released configurations do not see it.

Function at M = 8
^^^^^^^^^^^^^^^^^

The trellis, the slot and the pipeline are those described above with M = 8.
Each bit expands eight survivors into 48 candidates, so the loop register holds 1,128 pairwise beat flags (630 at M = 6) and 252 equal-state flags (135), and the select ranks each live candidate by counting up to 47 flags.
The rank still fits its 6 bits and a parent index its 3 bits, and a history row takes 7M + 6 = 62 of the bank's 64 bits, so no width in the RTL changes.
The loop still closes over cycles 3 and 4 with one register stage in each, so the block still takes one bit every two core cycles and gives its tentative decision 6 cycles after the sample (at most 7 allowed).

First synthesis
^^^^^^^^^^^^^^^

The same synthesis at SS gives 71,715 cells at M = 8, 10% under the estimate of 80,000 that was extrapolated from M = 4, 5 and 6.
The growth is in the candidate network and the select alone, which grow with the square of the number of candidates.
Logic is counted with the unit of the first register or macro that it feeds (``scripts/unit_sizes.py`` on ``build/synth/pasni_det.v`` and ``build/m8/synth/pasni_det.v``):

.. list-table::
   :header-rows: 1

   * - unit
     - cells, M = 6
     - cells, M = 8
     - registers, M = 6
     - registers, M = 8
     - area, M = 6 (um2)
     - area, M = 8 (um2)
   * - candidate network
     - 21,034
     - 34,743
     - 1,311
     - 2,108
     - 2,758.5
     - 4,597.9
   * - select
     - 10,433
     - 15,935
     - 168
     - 214
     - 1,157.3
     - 1,809.3
   * - branch-metric array
     - 14,635
     - 14,574
     - 1,536
     - 1,536
     - 1,947.0
     - 1,948.5
   * - working set and interpolator
     - 2,680
     - 2,722
     - 1,536
     - 1,536
     - 600.4
     - 604.8
   * - back end (history, traceback, reversal, delay, adaptation, output)
     - 2,077
     - 2,095
     - 422
     - 422
     - 288.1
     - 289.6
   * - AXI slave, registers, slot control, clock gates, capture and the rest
     - 1,572
     - 1,646
     - 343
     - 345
     - 212.3
     - 220.0
   * - total
     - 52,431
     - 71,715
     - 5,316
     - 6,161
     - 6,963.6
     - 9,470.1

Outline
^^^^^^^

The outline is sized as for the 850 MHz block, at 52% utilization with the macros counted and a 1.5:1 core (``build/m8/floorplan/reports/outline.txt``):

.. list-table::
   :header-rows: 1

   * - item
     - area (um2)
   * - cells as synthesized
     - 9,470.1
   * - placement growth (4%)
     - 378.8
   * - scan flops (6,161 swapped)
     - 449.1
   * - taps
     - 136.2
   * - macros
     - 1,950.3
   * - total
     - 12,384.5

The core is then 12,384.5 / 0.52 = 23,816 um2, which at 1.5:1 gives 189.0 x 126.0 um, rounded to 467 rows and 3,500 sites (189.000 x 126.090 um).
With the same margins the die is 193.104 x 128.790 um (24,870 um2), 27% larger than the 850 MHz block's, so the derivative needs a slot of its own in the channel top.
The final layout is held to the same window around 52% as the 850 MHz block (51.5% to 53.7%), since the tree and the hold repair add about the same share.

Macros, pins and power
^^^^^^^^^^^^^^^^^^^^^^

The data still flows west to east, and the floorplan script places the macros by their roles from the outline, so the arrangement is that of the 850 MHz block stretched to the larger core.
The band of west port registers runs along the west edge, the branch-metric array, candidate network and select fill the middle, where the candidate network's 79% more comparators want the room, and the history banks and reversal buffers stand in the east with their pins facing west.
The delay buffers stand at the north-west with their pin channels, and the response tables on the north edge between them and the history banks, with the adaptation logic and the ECO room between them.
The pins keep their sides and layers (``fe_*`` west, ``dec_*`` east, ``s_axi_*`` north, clocks, resets and scan south), spread over the longer edges.

The power grid keeps its layers, widths and pitches, so its straps simply cover more core.
The derivative draws more power than the 850 MHz block in proportion to its candidate network and select, and the static drop is judged from its own power at SS.

Clock tree, scan and spares
^^^^^^^^^^^^^^^^^^^^^^^^^^^

The clock tree is built with the 850 MHz block's buffers, skew and slew targets, and the SRAMs keep their stronger leaf buffers.
The tree builder puts its root near the middle of the sinks, which in the taller core is 77 um above the clock pin, and the hand-off's timing view takes that wire as a lumped load on the pin, which a driver at the channel top sees 4 ps slower than the real wire.
So in the first revision the root moved next to the clock pin once the tree stood, and drove the long wire itself (the second revision below keeps the root in place and gives the wire a driver of its own).
The five scan chains carry 6,197 flops with the spares (1,239 or 1,240 each), since the scan ports stay the same, so the derivative's specification allows about 1,250 flops a chain and ``flow/config_m8.tcl`` holds the chains to 1,250, against 1,200 for the 850 MHz block.
The spare clusters follow the scheme of release 1.2 with the same cluster.
The 6 by 4 grid stands about 32 um apart in the larger core, and the first layout left the table write enables three spare flops within 30 um, one short of a threshold-ECO-sized change.
A 7 by 5 grid then left the decision output short in the same way, since a grid point can fall on either side of a group.
So each control group has three clusters of its own instead of two, with the 6 by 4 grid (36 clusters, 468 spare cells).
The reach rule (4 flops and 24 gates within 30 um of each control group) is checked on the final layout by ``make SURVIVORS=8 spare_map``.

Hold repair keeps a setup floor in this layout (``hold_setup_floor`` in ``flow/config_m8.tcl``): behind the tree and on the global routes, hold repair may not take setup below the worst slack that setup repair left.
A hold cell on a net that short and long paths share would otherwise make the long path critical.
The released layouts keep their repair as it was.

Second revision
^^^^^^^^^^^^^^^

The first revision signs off, but two of its figures are the flow's doing rather than the design's (``runs/m8.rst``).
Its register clock arrivals at SS spread over 49.6 ps, against 20.2 ps in the 850 MHz block, because the root was moved beside the clock pin after the tree had been balanced from the middle of the sinks.
And 22.2% of its cells are SLVT, against 3.3%, because on the global routes the repair resizes the whole design as soon as one end fails, and 12 failing ends cost 17,840 resized cells.
The derivative has no slot in the channel top yet, so its base layers can still change.
The second revision keeps the RTL, benches, ID (0x50440003), die, core, pins, supply pins, macro places, power grid and spare clusters of the first, and changes the clock tree and the repair.
The five scan chains keep their ports and lengths (1,239 or 1,240 flops), but they are stitched again along the new tree, so their order changes and test patterns must be generated again from the new netlist.
Every change is a setting in ``flow/config_m8.tcl``, so the five configurations of the 850 MHz block and its grade rebuild byte for byte.
From this release on, ``make SURVIVORS=8`` builds the second revision, and the first revision's layouts of releases 1.4 and 1.5 are built from their release commits (a7a564b, 9ee570c).
The threshold ECO is made again, by the same script, on the second revision's routed layout, whose DEF and GDS checksums are committed in ``eco/release16_m8.sha256`` and checked before the ECO starts.

Clock tree
""""""""""

The root stays where the tree builder balanced the tree from, and a BUFx12f beside the clock pin drives the 103 um of wire up to it (``cts_port_driver``).
The channel top still sees the pin drive 2 um and one buffer input, which is what the driven timing view needs.

The survivor loop runs from the candidate network, behind the loop gate, to the select's registers, behind the survivor gate, and back.
In the first revision the two gates sat on different branches below the root, so the two halves shared only the path up to the root, and the derates on everything below it counted against each half.
A BUFx12f placed between the two gates now drives both before the tree is built (``cts_shared_gates``), the builder balances it like any other branch, and the shared path runs one stage further down.
The builder may add buffers below the shared one, so the tree stage checks that both gates are still reached from it through buffers alone.

Each SRAM leaf buffer used to hang directly on a tree net, whose registers then got the wire to the SRAM and the leaf buffer as extra load (12.4 ps on one net in the first revision's trial).
Now it hangs on a small tap placed beside the tree net's driver (``cts_macro_tap_cells``), so the net sees one buffer input.
The tap adds a stage, so the candidates are the nets of every level within 60 um of the SRAM whose arrival, with the tap's path added, comes nearest the registers' mean, and each is tried with the four tap sizes.

Repair and recovery
"""""""""""""""""""

Setup repair behind the tree and on the global routes works on the failing ends alone, a few cells at a time, each change timed (``repair_failing_paths_only``), where the repair of the first revision resized the whole design once any end failed.
Behind the tree, on placement parasitics, this mode changes no cell in our flow and only moves cells, so the repair on the global routes does the work.
There it aims at 45 ps (``groute_setup_margin``) rather than 15 ps, and it ends near 55 ps, because it aims past its margin on global routes.
The clock tree's cells, places and nets stay as the tree stage left them through every later stage.

Hold repair behind the tree and on the global routes keeps its setup floor, which is now the higher margin.
The last hold stage on the extracted routes keeps the 850 MHz block's guard, 15 ps of setup left after a hold cell (``hold_eco_setup_margin``), since with the 45 ps margin it would leave unrepaired every short end whose path shares a pin with one under 65 ps.

A recovery step follows on the global routes (``recover_setup_margin``).
Each SLVT cell whose output still has more than 55 ps of setup slack at SS goes back to its LVT twin, from the most slack down, and a swap that takes the output under 55 ps is undone.
The twins share a footprint, so no cell moves and the routes stay.
A swap also changes its cell's input load a little, which the check at its own output does not see, so the stage reports the worst setup and the number of ends under the margin before and after recovery.
We tried the layout tool's own power recovery first, but it took its changes back because they saved no area, so the recovery swaps thresholds and does not downsize.
The 10% SLVT target also stops the flow at placement (``repair_slvt_max_share``), where the first revision had 7.3%.

The recovery margin follows from what the worst end loses between the global routes and the sign-off.
That differs by class, and the class that sets it is the survivor loop, whose paths are the longest once the rest of the design has given its spare slack back.
We measured it on this revision's layouts, end by end on layout 2d and on the worst loop ends of the later runs (``runs/m8.rst``):

.. list-table::
   :header-rows: 1

   * - step
     - change of setup slack at SS on the loop's worst ends
   * - global routes to the routed layout, our extraction
     - 20 to 30 ps lower, because the clocks of the two loop groups route about 6 ps later than estimated while the data nets stay
   * - our extraction to the sign-off
     - 19.6 to 25.2 ps higher (the east inputs, the first revision's worst class, gained 18.2 ps)

So a loop path that keeps 55 ps on the global routes reads at least 55 - 30 + 19.6 = 44.6 ps at the sign-off, above the 40 ps target, and the signed-off layout gave +44.7 ps on the select half.
The global-route stage prints the worst setup and the number of ends under the recovery margin before and after recovery, and the sign-off's setup goal (+40 ps) is the check.
Setup repair at 45 ps ends near 55 ps, because it aims past its margin on global routes and hold repair's floor then follows it (56.1 ps in the signed-off layout, and 54.6 ps with 5 ends just under 55 ps after recovery).

Targets
"""""""

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - where it is checked
   * - spread of the register clock arrivals at SS
     - 30 ps at most
     - sign-off ``clock_skew_ns``, a goal in ``signoff/pasni_det_m8.toml``
   * - skew lost by each half of the survivor loop on its worst path
     - at most the 850 MHz block's worst, 30.6 ps
     - ``make closure`` (sign-off parasitics), printed and read from ``build/closure/m8/paths_func_ss.txt``, not judged by a check
   * - SLVT cells
     - 10% at most
     - ``make SURVIVORS=8 targets``
   * - worst setup at SS in ``func``
     - +40 ps at least
     - sign-off ``setup_slack_func_SS_ns``, a goal
   * - hold at FF in ``func`` and ``shift``
     - +10 ps at least
     - sign-off ``hold_slack_func_FF_ns`` and ``hold_slack_shift_FF_ns``, goals
   * - threshold ECO: cells added or moved, write-enable setup at SS
     - 150 at most, 250 ps at least
     - ``signoff/pasni_det_m8_eco.toml`` (goal ``eco_cells``), ``make SURVIVORS=8 eco_targets``

The die, core, signal pins and M9 supply pins must equal release 1.4's (``make SURVIVORS=8 m8_outline``, against ``m8/outline_release14.txt``).

What the channel top sees
"""""""""""""""""""""""""

The abstract keeps its outline, pins and supply pins, and the ID reads 0x50440003 as before.
The clock insertion delay grows by some 40 ps at SS and 24 ps at FF, since the driver and its wire now carry the delay that the moved root had saved and the loop's shared buffer adds a stage, while the ``clk`` pin still drives about 2 um and one buffer input.
The port budgets count from the registers' mean arrival, so they do not move, but a top that balances its tree to the block's views must take the new ones.
Power and leakage change with the cells' threshold voltages, and so does the static drop, whose share left to the top is worked out again.
The scan chains are stitched along the new tree, so test patterns come from the new hand-off netlist.
The timing views and spare map are renewed from the second revision's layout (``views/m8`` and ``views/m8_eco``), and ``doc/integration.rst`` lists the figures.

Survivor loop at M = 8
^^^^^^^^^^^^^^^^^^^^^^

Each half of the loop has one core cycle.
The candidate half adds the branch metric to each survivor's metric less slot 0's, compares all 1,128 candidate pairs and checks the 252 equal-state pairs, and the select half merges equal states, ranks every live candidate by counting the flags that beat it (47 inputs against 35 at M = 6) and steers the winners into the eight slots.
The count takes one more adder level, each live flag fans out to 47 counts, and the steering into a slot becomes a 48-way OR instead of 36, so the select half is the one to watch.
The candidate half grows mostly in width (79% more comparators side by side), which costs wire and fanout on the metric buses rather than depth.
The select itself grows by 1.53 times in cells against 1.79 times more pairs, because the merge and the steering grow with the candidates rather than with the pairs.

The sum of the two halves' slacks is fixed by the logic, and the clock tree can only move slack from one half to the other, so both are read together.
Should the loop miss, the fixes are tried in order: SLVT on the loop's cones within the 32% share, synthesis of the derivative at a shorter period, and last a change of the select in the derivative's RTL patch (for example the count split over the two halves), with the model and bench unchanged and throughput and latency kept.
The placed layout already had 62 ps of slack in each half at SS, and the routed one keeps about 73 ps in each half with the sign-off's parasitics, so none was needed.
The figures by stage and class are in ``runs/m8.rst``.
