--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -141,7 +141,7 @@
      - CTRL
      - read, write
      - 0x00006440
-     - [0] ADAPT_A, [1] ADAPT_B, [6:4] INIT_OFFSET, [11:8] REL_SHIFT, [15:12] STEP; other bits read 0
+     - [0] ADAPT_A, [1] ADAPT_B, [6:4] INIT_OFFSET, [11:8] REL_SHIFT, [15:12] STEP, [19:16] THRESHOLD; other bits read 0
    * - 0x008
      - STATUS
      - read, write 1 to clear
@@ -166,7 +166,7 @@
      - SKIP_COUNT
      - read, write clears
      - 0
-     - table adaptations that were due (record not padding, ADAPT set) and skipped for an AXI table access, 16 bits, saturating
+     - table adaptations that were due (record not padding, ADAPT set, reliability at least THRESHOLD) and skipped for an AXI table access, 16 bits, saturating
    * - 0x400 + 8i
      - TABLE_A low half
      - read, write
@@ -185,7 +185,7 @@
 
 Table word ``i`` is context ``i >> 2`` at coarse point ``i & 3`` (level ``2 * (i & 3)``).
 The tables and the working set are unknown after power-up, and software loads all 32 words of both tables before the first sector.
-CTRL fields take effect at their next use: INIT_OFFSET in cycle 3 of a start sample, REL_SHIFT in cycle 5 of a slot, ADAPT and STEP in the adaptation's table read.
+CTRL fields take effect at their next use: INIT_OFFSET in cycle 3 of a start sample, REL_SHIFT in cycle 5 of a slot, ADAPT and STEP in the adaptation's table read, and THRESHOLD in its table write.
 
 AXI slave
 ---------
@@ -259,6 +259,10 @@
      - outcome
    * - AXI table access and the adaptation on the same table in one slot
      - the AXI access takes the port; that table's adaptation is skipped for the slot and counted in SKIP_COUNT; the other table adapts. A read returns the word as it was before the slot. The next slot's adaptation reads what AXI wrote
+   * - AXI table access in a slot whose record is below THRESHOLD
+     - the AXI access takes the port; nothing is counted, because no adaptation was due
+   * - CTRL write that completes in the go cycle of a slot
+     - a new THRESHOLD already decides that slot's table write
    * - AXI table access while idle
      - the port is taken in the next core cycle; there is no adaptation to skip
    * - AXI read and write waiting together (any addresses)
--- a/doc/plan.rst
+++ b/doc/plan.rst
@@ -291,9 +291,23 @@
 * ``V' = sat46(V + ((e << 34) >>> STEP))``, computed in 48 bits and saturated to the 46-bit range.
 
 A table is adapted only when its CTRL.ADAPT bit is set.
-When an AXI table access has taken that table's port in this slot, an adaptation of that table that was due (record not padding, ADAPT set) is skipped and counted in SKIP_COUNT.
+When an AXI table access has taken that table's port in this slot, an adaptation of that table that was due (record not padding, ADAPT set, reliability at least THRESHOLD) is skipped and counted in SKIP_COUNT.
 A non-padding record with reliability 0 counts in LOWREL_COUNT.
 
+Reliability threshold
+^^^^^^^^^^^^^^^^^^^^^
+
+A decision of low reliability is more likely to be wrong, and adapting from a wrong decision moves the table word away from the channel.
+A record whose reliability is below CTRL.THRESHOLD is therefore not adapted: both tables are still read in the go cycle, but neither is written in the write cycle, so the working set does not change either.
+With THRESHOLD = 8, for example, a decision of reliability 7 leaves both tables as they were, and one of reliability 8 adapts them.
+THRESHOLD resets to 0, which adapts every record.
+
+The compare uses THRESHOLD as it stands in the write cycle, so a CTRL write that completes in a go cycle already applies to that slot.
+An adaptation below the threshold is not due, so an AXI table access that takes the port in that slot is not counted in SKIP_COUNT.
+The skip count compares in the go cycle, one cycle before the write.
+The two compares can only disagree when a CTRL write completes in the go cycle, and a table access cannot take the port in that cycle, so nothing is counted either way.
+LOWREL_COUNT does not depend on THRESHOLD.
+
 Interpolation
 ^^^^^^^^^^^^^
 
@@ -453,7 +467,7 @@
      - back
      - registers
      - one cycle per event (a skipped adaptation in the cycle after the go cycle whose table access made it skip)
-   * - ``init_offset[2:0]``, ``rel_shift[3:0]``, ``step[3:0]``, ``adapt_a``, ``adapt_b``
+   * - ``init_offset[2:0]``, ``rel_shift[3:0]``, ``step[3:0]``, ``adapt_a``, ``adapt_b``, ``threshold[3:0]``
      - registers
      - front, back
      - CTRL fields
