Integration notes
=================

These notes are for the channel top that places the six detectors.
The ports and registers are in ``doc/interface.rst``, and the behaviour in ``doc/plan.rst``.

Clock and AXI phase
-------------------

Each detector takes the core clock on ``clk`` and the phase of the channel top's divide-by-two on ``axi_clk_en``.
``axi_clk_en`` must be high in the core cycle that ends at the AXI fabric clock's rising edge.
Inside the block an integrated clock gate then gives ``axi_clk``, whose rising edges fall on the fabric's.

::

   clk          _|~|_|~|_|~|_|~|_|~|_|~|_
   axi_clk_en   ___|~~~|___|~~~|___|~~~|_
   fabric clock _______|~~~~~~~|_______|~

The divider's plain toggle output has the other phase (high from the fabric edge for one core cycle).
Fed with it, ``axi_clk`` would rise one core cycle after the fabric clock, and AXI inputs arriving 940 ps after the fabric edge would have 201 ps instead of 1377 ps.
Drive ``axi_clk_en`` from the inverse of the toggle, or from a register that is 1 in the cycle before the fabric edge.
The channel top should hold this with an assertion of its own, for example that ``axi_clk_en`` is 1 at every ``clk`` edge that precedes a rising edge of the fabric clock by one core cycle.
Inside the block the testbench only checks that ``axi_clk_en`` alternates.

``axi_clk_en`` keeps alternating through both resets.
Its phase must not change while ``axi_rst_n`` is high.

Resets
------

``rst_n`` is synchronous to ``clk`` and must stay low for at least 4 core cycles.
``axi_rst_n`` is synchronous to the AXI fabric clock and must stay low for at least 2 AXI cycles.
Either can be applied alone, and the other domain keeps working (see ``doc/plan.rst``, Resets).

Boot sequence
-------------

1. Release both resets. STATUS.IDLE reads 1.
2. Load all 32 words of both response tables, each word low half first (``0x400 + 8i``, then ``0x404 + 8i``; table B at ``0x500``). The tables and the working set are unknown until then.
3. Write CTRL with INIT_OFFSET, REL_SHIFT, STEP and the ADAPT bits.
4. Start sectors on the west link.

Decision stream
---------------

The sink should keep ``dec_ready`` high.
The detector never stalls, and the 8-word FIFO covers a stall of 64 core cycles at the full rate (one word every 8 core cycles).
Words that do not fit are dropped, and the next word carries ``dec_lost`` and any dropped ``dec_first``.
A word's ``dec_count`` gives its decisions, and a partial word closes a sector or a gap in it.

Hand-off views
--------------

``make handoff`` writes the GDS, LEF abstract, Liberty views at SS and FF, the netlist, SPEF and SDC of the routed block under ``build/handoff/``.
The port budgets of the block are those of ``signoff/pasni_det.limits.toml``, counted from the mean clock arrival at the port registers.

Power
-----

The block's supply pins are on M9, and the channel top's mesh must meet them.
The block's static IR-drop limit is 3% per rail.
The channel top's own grid drop adds to it, so the chip's budget must leave the block that share.
