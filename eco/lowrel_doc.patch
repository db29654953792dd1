--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -135,13 +135,13 @@
    * - 0x000
      - ID
      - read
-     - 0x50440001
+     - 0x50440002
      - block identifier and revision; a write answers OKAY and changes nothing
    * - 0x004
      - CTRL
      - read, write
      - 0x00006440
-     - [0] ADAPT_A, [1] ADAPT_B, [6:4] INIT_OFFSET, [11:8] REL_SHIFT, [15:12] STEP; other bits read 0
+     - [0] ADAPT_A, [1] ADAPT_B, [6:4] INIT_OFFSET, [11:8] REL_SHIFT, [15:12] STEP, [21:20] LOWREL_LEVEL; other bits read 0
    * - 0x008
      - STATUS
      - read, write 1 to clear
@@ -161,7 +161,7 @@
      - LOWREL_COUNT
      - read, write clears
      - 0
-     - final decisions with reliability 0, 16 bits, saturating
+     - final decisions (padding left out) with reliability at most CTRL.LOWREL_LEVEL, 16 bits, saturating
    * - 0x018
      - SKIP_COUNT
      - read, write clears
@@ -185,7 +185,7 @@
 
 Table word ``i`` is context ``i >> 2`` at coarse point ``i & 3`` (level ``2 * (i & 3)``).
 The tables and the working set are unknown after power-up, and software loads all 32 words of both tables before the first sector.
-CTRL fields take effect at their next use: INIT_OFFSET in cycle 3 of a start sample, REL_SHIFT in cycle 5 of a slot, ADAPT and STEP in the adaptation's table read.
+CTRL fields take effect at their next use: INIT_OFFSET in cycle 3 of a start sample, REL_SHIFT in cycle 5 of a slot, ADAPT and STEP in the adaptation's table read, and LOWREL_LEVEL in the cycle in which a record counts, the cycle after the record register loads.
 
 AXI slave
 ---------
@@ -275,6 +275,8 @@
      - the bit stays set
    * - CTRL written while a sector runs
      - each field takes effect at its next use
+   * - CTRL write that the core takes in the cycle in which a record counts
+     - that record is compared with the old LOWREL_LEVEL; the next record with the new one
    * - sector start in mid-sector, in cycle 0 of a slot
      - the new sector starts in that slot; the old sector's last sample keeps its tentative decision and history row
    * - sector start one cycle after an accepted sample
--- a/doc/plan.rst
+++ b/doc/plan.rst
@@ -292,7 +292,8 @@
 
 A table is adapted only when its CTRL.ADAPT bit is set.
 When an AXI table access has taken that table's port in this slot, an adaptation of that table that was due (record not padding, ADAPT set) is skipped and counted in SKIP_COUNT.
-A non-padding record with reliability 0 counts in LOWREL_COUNT.
+A non-padding record with reliability at most CTRL.LOWREL_LEVEL counts in LOWREL_COUNT, compared in the cycle after the record register loads, in which it counts.
+At the reset level 0 only reliability 0 counts.
 
 Interpolation
 ^^^^^^^^^^^^^
