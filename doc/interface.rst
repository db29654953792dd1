Pasni-DET interface
===================

Pasni-DET has four groups of ports: the front-end link on the west edge, the decision stream on the east edge, an AXI4-Lite slave on the north edge, and clock, resets and test on the south edge.
Everything on this page is seen at the ports, and the testbench checks it against the reference model cycle by cycle.
Times are in core cycles of ``clk`` unless they say AXI cycles.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - description
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1176 ps
   * - ``axi_clk_en``
     - in
     - 1
     - ``clk``
     - high in the core cycle that ends at the AXI fabric clock's rising edge, alternating
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - core reset, synchronous, active low, at least 4 cycles
   * - ``axi_rst_n``
     - in
     - 1
     - ``axi_clk``
     - AXI reset, synchronous, active low, at least 2 AXI cycles
   * - ``scan_en``, ``scan_in[4:0]``, ``scan_out[4:0]``
     - in, in, out
     - 1, 5, 5
     - scan clock on ``clk``
     - scan shift; ``scan_en`` is 0 in functional mode
   * - ``fe_sample_a[7:0]``, ``fe_sample_b[7:0]``
     - in
     - 8, 8
     - ``clk``
     - equalized samples of readers A and B, signed
   * - ``fe_valid``
     - in
     - 1
     - ``clk``
     - a sample is on ``fe_sample_a`` and ``fe_sample_b``
   * - ``fe_sector_start``
     - in
     - 1
     - ``clk``
     - with ``fe_valid``: this sample is a sector's first
   * - ``fe_tent_valid``
     - out
     - 1
     - ``clk``
     - one cycle per accepted sample, 6 cycles after it
   * - ``fe_tent_bit``, ``fe_tent_offset[2:0]``
     - out
     - 1, 3
     - ``clk``
     - tentative bit and best offset level; zero while ``fe_tent_valid`` is low
   * - ``dec_data[19:0]``
     - out
     - 20
     - ``clk``
     - four decisions, decision ``n`` in ``[5n+4:5n]`` as ``{reliability[3:0], bit}``, oldest at ``n = 0``
   * - ``dec_first``
     - out
     - 1
     - ``clk``
     - the oldest decision is a sector's first, or a dropped word had it
   * - ``dec_count[1:0]``
     - out
     - 2
     - ``clk``
     - decisions in the word, 0 meaning four
   * - ``dec_lost``
     - out
     - 1
     - ``clk``
     - words were dropped just before this one
   * - ``dec_valid``, ``dec_ready``
     - out, in
     - 1, 1
     - ``clk``
     - a word moves at each edge where both are high; ``dec_data`` and the flags are zero while ``dec_valid`` is low
   * - ``s_axi_aw*``, ``s_axi_w*``, ``s_axi_b*``, ``s_axi_ar*``, ``s_axi_r*``
     -
     -
     - ``axi_clk``
     - AXI4-Lite slave: ``awaddr[11:0]``, ``awvalid``, ``awready``, ``wdata[31:0]``, ``wstrb[3:0]``, ``wvalid``, ``wready``, ``bresp[1:0]``, ``bvalid``, ``bready``, ``araddr[11:0]``, ``arvalid``, ``arready``, ``rdata[31:0]``, ``rresp[1:0]``, ``rvalid``, ``rready``

``s_axi_wstrb`` is ignored, so every write writes the whole register.
``s_axi_rdata``, ``s_axi_rresp`` and ``s_axi_bresp`` are zero while their valid is low.

West link
---------

A sample is accepted in a slot as described in ``doc/plan.rst`` (Bit slots).
``fe_tent_valid`` rises exactly 6 cycles after the cycle in which an accepted sample was on the pins, for one cycle, with the tentative bit and the best offset level of that sample.
Padding slots and dropped samples give no tentative decision.

The channel top's link must obey the slot phase.
While a sector runs, samples come in cycle 0 of a slot, which is every second cycle from the last slot start.
A new sector may start in any slot, or off phase at an odd distance of at least 3 cycles from the last accepted sample.

East stream
-----------

``dec_valid`` and ``dec_ready`` follow the usual valid and ready rules: a word stays on the port until it is taken.
The FIFO holds 8 words, and a word pushed into an empty FIFO is on the port in the next cycle.
The detector never waits for ``dec_ready``, so a sink that stalls for long loses words, as described in ``doc/plan.rst`` (Output stream).

Register map
------------

Addresses are byte addresses, and bits 1:0 are ignored.
An address not listed answers SLVERR, with read data 0.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - contents
   * - 0x000
     - ID
     - read
     - 0x50440001
     - block identifier and revision; a write answers OKAY and changes nothing
   * - 0x004
     - CTRL
     - read, write
     - 0x00006440
     - [0] ADAPT_A, [1] ADAPT_B, [6:4] INIT_OFFSET, [11:8] REL_SHIFT, [15:12] STEP; other bits read 0
   * - 0x008
     - STATUS
     - read, write 1 to clear
     - 0x00000001
     - [0] IDLE (read only), [1] OVERFLOW, [2] FRAMING
   * - 0x00C
     - FRAMING_COUNT
     - read, write clears
     - 0
     - dropped samples, 16 bits, saturating
   * - 0x010
     - DROP_COUNT
     - read, write clears
     - 0
     - dropped east words, 16 bits, saturating
   * - 0x014
     - LOWREL_COUNT
     - read, write clears
     - 0
     - final decisions with reliability 0, 16 bits, saturating
   * - 0x018
     - SKIP_COUNT
     - read, write clears
     - 0
     - table adaptations that were due (record not padding, ADAPT set) and skipped for an AXI table access, 16 bits, saturating
   * - 0x400 + 8i
     - TABLE_A low half
     - read, write
     - none
     - bits [31:0] of word ``i`` (0 to 31) of reader A's table
   * - 0x404 + 8i
     - TABLE_A high half
     - read, write
     - none
     - bits [45:32] of word ``i`` in [13:0]; bits [31:14] read 0
   * - 0x500 + 8i, 0x504 + 8i
     - TABLE_B
     - as TABLE_A
     - none
     - reader B's table

Table word ``i`` is context ``i >> 2`` at coarse point ``i & 3`` (level ``2 * (i & 3)``).
The tables and the working set are unknown after power-up, and software loads all 32 words of both tables before the first sector.
CTRL fields take effect at their next use: INIT_OFFSET in cycle 3 of a start sample, REL_SHIFT in cycle 5 of a slot, ADAPT and STEP in the adaptation's table read.

AXI slave
---------

The slave takes one transaction at a time.
Its registers update at AXI edges, and its ready and valid outputs are registered.

.. list-table::
   :header-rows: 1

   * - state
     - outputs
     - at the AXI edge
   * - IDLE
     -
     - ``awvalid`` and ``wvalid`` both high: to WRITE_ACCEPT. Otherwise ``arvalid`` high: to READ_ACCEPT
   * - WRITE_ACCEPT
     - ``awready``, ``wready``
     - address and data are taken; to EXECUTE
   * - READ_ACCEPT
     - ``arready``
     - address is taken; to EXECUTE
   * - EXECUTE
     -
     - the access is decoded (below); it ends at once with a response, or raises the request to the core and goes to WAIT, or stays while the core's acknowledge of an earlier request is still high
   * - WAIT
     - request to the core
     - ``core_up`` low: the request is withdrawn and the access ends with SLVERR. Acknowledge high: the request is withdrawn and the access ends with the core's response
   * - WRITE_RESPONSE
     - ``bvalid``
     - ``bready`` high: to IDLE
   * - READ_RESPONSE
     - ``rvalid``
     - ``rready`` high: to IDLE

A write is therefore preferred when a read and a complete write are waiting together.
An access ends in EXECUTE, without the core, in these cases:

* a low-half table write stages its data (OKAY);
* a high-half table write with no staged low half of the same word (SLVERR);
* a high-half table read that matches the read snapshot (OKAY, the snapshot's data);
* an address not in the map (SLVERR, read data 0);
* any access that needs the core while ``core_up`` is 0 (SLVERR, read data 0).

The core takes a request in the first core cycle in which it sees the request high, its own acknowledge low and no table request pending.
A register access is done in that cycle, and the acknowledge rises at its end.
A table access becomes a pending table request, which takes the table's port as given in ``doc/plan.rst`` (Table port), and the acknowledge rises at the end of the cycle after that.
The core drops its acknowledge in the cycle after it sees the request low.

Half words and snapshot
^^^^^^^^^^^^^^^^^^^^^^^

A 46-bit table word is written low half first.
The low-half write only stages the 32 bits with the word's address, in the AXI domain.
The high-half write then commits ``{wdata[13:0], staged}`` to the table in one write, if the staged word is the same one; otherwise it answers SLVERR and writes nothing.
Every high-half write ends the staging, whatever its outcome.

A low-half read reads the whole word from the table and keeps its high part as a snapshot.
A high-half read of the same word then answers from the snapshot, so that the adaptation cannot tear a word read low half first.
A high-half read with no matching snapshot reads the table.
The snapshot is cleared when it is used and by every AXI write to a table address, whatever its outcome.
A read answered SLVERR leaves the snapshot as it was.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - AXI table access and the adaptation on the same table in one slot
     - the AXI access takes the port; that table's adaptation is skipped for the slot and counted in SKIP_COUNT; the other table adapts. A read returns the word as it was before the slot. The next slot's adaptation reads what AXI wrote
   * - AXI table access while idle
     - the port is taken in the next core cycle; there is no adaptation to skip
   * - AXI read and write waiting together (any addresses)
     - the write goes first; a read of the same register then returns the written value
   * - a read, or a register write, between the two halves of a table write
     - the staging is kept and the high half still commits
   * - a low-half write to another word between the halves
     - it replaces the staging; the first word's high half then answers SLVERR
   * - a table word read in two halves while the adaptation runs
     - low half first, with no AXI table write, low-half read of another word or AXI reset between the halves: both halves come from one read of the table. High half first: the halves come from two reads and may differ
   * - counter increment and a write clearing the counter in the same cycle
     - the counter reads 1 afterwards; no event is lost
   * - STATUS bit set and written 1 to clear in the same cycle
     - the bit stays set
   * - CTRL written while a sector runs
     - each field takes effect at its next use
   * - sector start in mid-sector, in cycle 0 of a slot
     - the new sector starts in that slot; the old sector's last sample keeps its tentative decision and history row
   * - sector start one cycle after an accepted sample
     - dropped, counted as a framing error; the running sector goes on
   * - sector start one cycle after a padding slot
     - the padding slot is replaced and the new sector starts
   * - sample without sector start off phase, or while idle
     - dropped, counted as a framing error
   * - east FIFO full when a word is pushed
     - the word is dropped and counted, STATUS.OVERFLOW is set, and the next accepted word carries ``dec_lost`` and any dropped ``dec_first``

Resets at the ports
-------------------

.. list-table::
   :header-rows: 1

   * - situation
     - outcome
   * - during a core reset
     - west inputs and ``dec_ready`` are ignored from the first cycle; ``fe_tent_valid`` and ``dec_valid`` are low from the first edge that samples the reset low, and a word that the sink takes at that edge is whole; AXI accesses that need the core answer SLVERR, low-half table writes still stage (OKAY)
   * - first cycle after a core reset
     - a sample with ``fe_sector_start`` is accepted and starts sector 0 at slot 0; an AXI access that reaches EXECUTE before the AXI domain has seen ``core_up`` high answers SLVERR
   * - core reset with a request waiting in the core
     - the access ends with SLVERR
   * - core reset and a table write, from AXI or from the adaptation
     - a write whose write cycle is the first cycle of the reset or earlier is done and refreshes the working set, and a later one is not. An AXI table write that ends with SLVERR in a core reset can therefore have been done
   * - during an AXI reset
     - every AXI ready and valid is low from the first AXI edge of the reset; a handshake at that edge is lost with the reset, so the AXI master must be reset by the same edge; the detector runs on with its configuration
   * - AXI reset with a request in the core
     - the request falls at the first AXI edge of the reset; a table access that has not taken its port by the core cycle that ends at that edge is dropped, one that has is done but not answered
   * - first AXI cycle after an AXI reset
     - the slave is in IDLE and can accept a transaction at that edge
