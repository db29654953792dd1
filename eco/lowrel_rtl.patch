diff -ruN a/rtl/adaptation.sv b/rtl/adaptation.sv
--- a/rtl/adaptation.sv
+++ b/rtl/adaptation.sv
@@ -16,6 +16,7 @@
   input  logic [3:0]  step,
   input  logic        adapt_a,
   input  logic        adapt_b,
+  input  logic [1:0]  lowrel_level,
   input  logic        table_request,
   input  logic        table_write,
   input  logic        table_select,
@@ -125,7 +126,8 @@
     end
   end
 
-  assign low_reliability = record_new && !record_padding && record_reliability == 4'd0;
+  // A final decision counts in LOWREL_COUNT when its reliability is at most LOWREL_LEVEL.
+  assign low_reliability = record_new && !record_padding && record_reliability <= {2'b00, lowrel_level};
 
   // Table word of the record: context, then coarse point
   assign adaptation_address = {record_first ? 2'b00 : {context_older, context_newer}, record_bit, record_point};
diff -ruN a/rtl/core_registers.sv b/rtl/core_registers.sv
--- a/rtl/core_registers.sv
+++ b/rtl/core_registers.sv
@@ -38,10 +38,11 @@
   output logic [3:0]  rel_shift,
   output logic [3:0]  step,
   output logic        adapt_a,
-  output logic        adapt_b
+  output logic        adapt_b,
+  output logic [1:0]  lowrel_level
 );
 
-  localparam logic [31:0] BLOCK_ID = 32'h5044_0001;
+  localparam logic [31:0] BLOCK_ID = 32'h5044_0002;
 
   localparam int ID = 0;
   localparam int CTRL = 1;
@@ -155,6 +156,15 @@
     end
   end
 
+  // LOWREL_LEVEL
+  // Loaded with the CTRL gate's enable as a hold select on the free-running clock, the form that
+  // the field takes on a spare flop of the routed block.
+  always_ff @(posedge clk) begin
+    if (write_strobe[CTRL] | ~rst_n) begin
+      lowrel_level <= rst_n ? request_data[21:20] : 2'd0;
+    end
+  end
+
   // STATUS
   // An event in the cycle of a write-one-to-clear keeps the bit set.
   always_ff @(posedge clk) begin
@@ -208,6 +218,7 @@
       read_data[6:4] = init_offset;
       read_data[11:8] = rel_shift;
       read_data[15:12] = step;
+      read_data[21:20] = lowrel_level;
     end
     if (select[STATUS]) begin
       read_data[2:0] = {framing, overflow, idle};
diff -ruN a/rtl/detector_back.sv b/rtl/detector_back.sv
--- a/rtl/detector_back.sv
+++ b/rtl/detector_back.sv
@@ -52,7 +52,8 @@
   // CTRL fields
   input  logic [3:0]  step,
   input  logic        adapt_a,
-  input  logic        adapt_b
+  input  logic        adapt_b,
+  input  logic [1:0]  lowrel_level
 );
 
   logic        history_read;
@@ -141,6 +142,7 @@
     .step               (step),
     .adapt_a            (adapt_a),
     .adapt_b            (adapt_b),
+    .lowrel_level       (lowrel_level),
     .table_request      (table_request),
     .table_write        (table_write),
     .table_select       (table_select),
diff -ruN a/rtl/pasni_det.sv b/rtl/pasni_det.sv
--- a/rtl/pasni_det.sv
+++ b/rtl/pasni_det.sv
@@ -95,6 +95,7 @@
   logic [3:0]  step;
   logic        adapt_a;
   logic        adapt_b;
+  logic [1:0]  lowrel_level;
 
   // Request between the domains
   logic        request;
@@ -203,7 +204,8 @@
     .word_dropped       (word_dropped),
     .step               (step),
     .adapt_a            (adapt_a),
-    .adapt_b            (adapt_b)
+    .adapt_b            (adapt_b),
+    .lowrel_level       (lowrel_level)
   );
 
   axi_slave u_axi (
@@ -265,7 +267,8 @@
     .rel_shift          (rel_shift),
     .step               (step),
     .adapt_a            (adapt_a),
-    .adapt_b            (adapt_b)
+    .adapt_b            (adapt_b),
+    .lowrel_level       (lowrel_level)
   );
 
 endmodule
