--- a/rtl/adaptation.sv
+++ b/rtl/adaptation.sv
@@ -3,7 +3,8 @@
 // cycle each table reads the word of the record's context and coarse point, and in the cycle
 // after that writes it back with one LMS step and sends the new expected sample to the working
 // set. An AXI table request takes its table's port in the first idle or go cycle instead, which
-// skips that table's adaptation for the slot.
+// skips that table's adaptation for the slot. A record whose reliability is below the threshold
+// is read but not written back.
 module adaptation (
   input  logic        clk,
   input  logic        rst_n,
@@ -16,6 +17,7 @@
   input  logic [3:0]  step,
   input  logic        adapt_a,
   input  logic        adapt_b,
+  input  logic [3:0]  threshold,
   input  logic        table_request,
   input  logic        table_write,
   input  logic        table_select,
@@ -60,6 +62,7 @@
   logic        adapt_write_b;
   logic        table_write_enable_a;
   logic        table_write_enable_b;
+  logic        below_threshold;
   logic        port_clk;
   logic [3:0]  step_used;
   logic [4:0]  address_a;
@@ -156,9 +159,15 @@
     busy_select <= table_select;
   end
 
+  // Reliability threshold
+  // The record holds still from the go cycle through the write cycle, so the one compare serves
+  // the skip count in the first and the write enables in the second.
+  assign below_threshold = record_reliability < threshold;
+
   assign table_done = port_busy && !replacing;
   assign table_read_data = busy_select ? word_b : word_a;
-  assign adaptation_skipped = take && slot_go && !(replacing && port_busy) && !record_padding && (table_select ? adapt_b : adapt_a);
+  assign adaptation_skipped = take && slot_go && !(replacing && port_busy) && !record_padding && !below_threshold
+                              && (table_select ? adapt_b : adapt_a);
 
   // Adaptation read, at a go cycle
   assign adapt_read_a = slot_go && adapt_a && !record_padding && !take_a && !(port_busy && !busy_select);
@@ -186,8 +195,8 @@
   end
 
   // Table write enables
-  assign table_write_enable_a = (axi_write_a && !replacing) || (adapt_write_a && !slot_go);
-  assign table_write_enable_b = (axi_write_b && !replacing) || (adapt_write_b && !slot_go);
+  assign table_write_enable_a = (axi_write_a && !replacing) || (adapt_write_a && !slot_go && !below_threshold);
+  assign table_write_enable_b = (axi_write_b && !replacing) || (adapt_write_b && !slot_go && !below_threshold);
 
   // Table A
   assign address_a = (take_a || axi_write_a) ? table_word : adaptation_address;
--- a/rtl/core_registers.sv
+++ b/rtl/core_registers.sv
@@ -38,7 +38,8 @@
   output logic [3:0]  rel_shift,
   output logic [3:0]  step,
   output logic        adapt_a,
-  output logic        adapt_b
+  output logic        adapt_b,
+  output logic [3:0]  threshold
 );
 
   localparam logic [31:0] BLOCK_ID = 32'h5044_0001;
@@ -155,6 +156,17 @@
     end
   end
 
+  // CTRL.THRESHOLD
+  // Loaded through an enable on the free clock, not behind the CTRL gate, so that its flops
+  // can share the clock leaf of the table port, where the compare that reads them sits.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      threshold <= 4'd0;
+    end else if (write_strobe[CTRL]) begin
+      threshold <= request_data[19:16];
+    end
+  end
+
   // STATUS
   // An event in the cycle of a write-one-to-clear keeps the bit set.
   always_ff @(posedge clk) begin
@@ -208,6 +220,7 @@
       read_data[6:4] = init_offset;
       read_data[11:8] = rel_shift;
       read_data[15:12] = step;
+      read_data[19:16] = threshold;
     end
     if (select[STATUS]) begin
       read_data[2:0] = {framing, overflow, idle};
--- a/rtl/detector_back.sv
+++ b/rtl/detector_back.sv
@@ -52,7 +52,8 @@
   // CTRL fields
   input  logic [3:0]  step,
   input  logic        adapt_a,
-  input  logic        adapt_b
+  input  logic        adapt_b,
+  input  logic [3:0]  threshold
 );
 
   logic        history_read;
@@ -141,6 +142,7 @@
     .step               (step),
     .adapt_a            (adapt_a),
     .adapt_b            (adapt_b),
+    .threshold          (threshold),
     .table_request      (table_request),
     .table_write        (table_write),
     .table_select       (table_select),
--- a/rtl/pasni_det.sv
+++ b/rtl/pasni_det.sv
@@ -95,6 +95,7 @@
   logic [3:0]  step;
   logic        adapt_a;
   logic        adapt_b;
+  logic [3:0]  threshold;
 
   // Request between the domains
   logic        request;
@@ -203,7 +204,8 @@
     .word_dropped       (word_dropped),
     .step               (step),
     .adapt_a            (adapt_a),
-    .adapt_b            (adapt_b)
+    .adapt_b            (adapt_b),
+    .threshold          (threshold)
   );
 
   axi_slave u_axi (
@@ -265,7 +267,8 @@
     .rel_shift          (rel_shift),
     .step               (step),
     .adapt_a            (adapt_a),
-    .adapt_b            (adapt_b)
+    .adapt_b            (adapt_b),
+    .threshold          (threshold)
   );
 
 endmodule
