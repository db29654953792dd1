Clocking the SRAMs on the register tree
=======================================

The tree builder would put the ten SRAMs on a tree of their own, so the clock
tree stage takes their fourteen clock pins off ``clk`` before the tree is built
and hangs them back on afterwards, each SRAM behind a leaf buffer of its own
(BUFx6f, or BUFx8 for a history bank with its two clock pins).
These runs decided where that buffer is fed from.
All were made on the M = 5 placement, and the latencies are at the slow corner,
halfway between the early and the late arrival.

First try
---------

The buffer went beside the SRAM's clock pins, on the net that feeds the
nearest leaf buffer of the ungated register tree.
Most registers sit behind clock gates, so the nearest ungated leaf was 12 to
61 um away, and the SRAMs came out late:

.. code-block:: text

   [INFO CTS-0901]  Latency 233.0 - 242.4 ps, skew 9.4 ps, largest slew at a register 38.6 ps
   lat u_back.u_history.u_bank2.u_ram/rclk 271.3 312.2
   lat u_back.u_history.u_bank3.u_ram/wclk 270.5 311.2
   lat u_back.u_adaptation.u_table_a.u_ram/clk 241.5 278.0

The registers' mean arrival was 229.5 ps, so the history banks were clocked
46 to 62 ps after their registers.
That costs setup on every path into a bank and would need hold buffers on
the read data.
A ``repair_clock_tree`` round on top moved the banks only to about 272 ps and
left a skew of 72 ps over the tree, so it was not kept.

Fix
---

The buffer is now tried on each of the twelve tree nets whose drivers lie
nearest to the SRAM, with the parasitics estimated after each try, and stays
on the one that brings the SRAM's arrival closest to the registers' mean
arrival (``flow/cts.tcl``, report ``build/cts/reports/sram_clocks.txt``).
The search takes about 18 s.

.. list-table:: Offset of each SRAM from the registers' mean clock arrival, slow corner
   :header-rows: 1

   * - SRAM
     - nearest leaf (M = 5)
     - chosen net (M = 5)
     - chosen net (M = 6)
   * - history bank 0
     - +47 ps
     - +18 ps
     - +8 ps
   * - history bank 1
     - +46 ps
     - -14 ps
     - +9 ps
   * - history bank 2
     - +62 ps
     - -10 ps
     - -8 ps
   * - history bank 3
     - +61 ps
     - -10 ps
     - -8 ps
   * - response tables
     - +29 to +30 ps
     - -5 to 0 ps
     - -5 to -1 ps
   * - delay buffers
     - +23 to +34 ps
     - -2 to -1 ps
     - 0 ps
   * - reversal buffers
     - +34 to +36 ps
     - -4 to -3 ps
     - -1 to +1 ps

With the chosen nets the M = 6 layout passed the sign-off's clocks check, and
its hold at the SRAM inputs was met by the repair behind the tree.
The number of hold buffers with the first try was not measured, so the saving
is not known.
