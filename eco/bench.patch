--- a/tb/pasni_det_model.sv
+++ b/tb/pasni_det_model.sv
@@ -203,6 +203,7 @@
   logic [2:0]  init_offset;
   logic [3:0]  rel_shift;
   logic [3:0]  step;
+  logic [3:0]  threshold;
   logic        overflow;
   logic        framing;
   logic [15:0] framing_count;
@@ -331,13 +332,15 @@
     logic [2:0] tail;
 
     // Table writes from a port taken in the cycle before go ahead even in
-    // a reset cycle, because the write enable comes from that cycle.
+    // a reset cycle, because the write enable comes from that cycle. The
+    // record still holds the adapted decision, and THRESHOLD is compared
+    // with its reliability in this, the write cycle.
     for (int t = 0; t < 2; t++) begin
       refresh_pending[t] <= 1'b0;
       if (refresh_pending[t]) refresh_working_set(t, refresh_address[t], refresh_value[t]);
     end
     for (int t = 0; t < 2; t++) begin
-      if (adapt_write[t]) write_table(t, adapt_address[t], adapt_value[t]);
+      if (adapt_write[t] && record[4:1] >= threshold) write_table(t, adapt_address[t], adapt_value[t]);
     end
     if (table_busy && busy_write) write_table(int'(busy_select), busy_word, busy_data);
 
@@ -378,6 +381,7 @@
       init_offset <= 3'd4;
       rel_shift <= 4'd4;
       step <= 4'd6;
+      threshold <= 4'd0;
       overflow <= 1'b0;
       framing <= 1'b0;
       framing_count <= '0;
@@ -543,13 +547,15 @@
         end
       end
 
-      // Adaptation in the go cycle after the record
+      // Adaptation in the go cycle after the record. A record below
+      // THRESHOLD has no adaptation due, so losing the port to AXI is not
+      // counted.
       skipped = 1'b0;
       for (int t = 0; t < 2; t++) begin
         adapt_write[t] <= 1'b0;
         if (go && record_valid && !record[9] && (t == 0 ? adapt_a : adapt_b)) begin
           if (port_take && int'(pending_select) == t) begin
-            skipped = 1'b1;
+            skipped = record[4:1] >= threshold;
           end else begin
             adapt_write[t] <= 1'b1;
             adapt_address[t] <= record_address;
@@ -618,7 +624,7 @@
       if (take && register_access) begin
         case (register_number)
           10'd0: register_value = ID_VALUE;
-          10'd1: register_value = {16'd0, step, rel_shift, 1'b0, init_offset, 2'b00, adapt_b, adapt_a};
+          10'd1: register_value = {12'd0, threshold, step, rel_shift, 1'b0, init_offset, 2'b00, adapt_b, adapt_a};
           10'd2: register_value = {29'd0, framing, overflow, idle};
           10'd3: register_value = {16'd0, framing_count};
           10'd4: register_value = {16'd0, drop_count};
@@ -635,6 +641,7 @@
           init_offset <= request_data[6:4];
           rel_shift <= request_data[11:8];
           step <= request_data[15:12];
+          threshold <= request_data[19:16];
         end
       end
       if (take && !register_access) begin
--- a/tb/pasni_det_tb.sv
+++ b/tb/pasni_det_tb.sv
@@ -724,10 +724,13 @@
     wait_reads();
   endtask
 
+  // THRESHOLD for the CTRL writes below; 0 keeps every adaptation
+  logic [3:0] ctrl_threshold;
+
   task automatic post_ctrl(input logic adapt_a, input logic adapt_b, input logic [2:0] init_offset,
                            input logic [3:0] rel_shift, input logic [3:0] step);
-    post_write(ADDRESS_CTRL, {16'(random_range(0, 16'hFFFF)), step, rel_shift, 1'(random_word()), init_offset, 2'(random_word()),
-                              adapt_b, adapt_a});
+    post_write(ADDRESS_CTRL, {12'(random_range(0, 12'hFFF)), ctrl_threshold, step, rel_shift, 1'(random_word()), init_offset,
+                              2'(random_word()), adapt_b, adapt_a});
   endtask
 
   task automatic write_ctrl(input logic adapt_a, input logic adapt_b, input logic [2:0] init_offset,
@@ -886,6 +889,27 @@
     end
   end
 
+  // Adaptations against THRESHOLD, from the model: table writes done and
+  // suppressed, and AXI takes in a slot whose adaptation was not due
+  int adaptations_written;
+  int adaptations_suppressed;
+  int takes_not_due;
+
+  always @(negedge clk) begin
+    if (checking && rst_n) begin
+      for (int t = 0; t < 2; t++) begin
+        if (model.adapt_write[t]) begin
+          if (model.record[4:1] >= model.threshold) adaptations_written++;
+          else adaptations_suppressed++;
+        end
+      end
+      if (model.go && model.port_take && model.record_valid && !model.record[9]
+          && (model.pending_select ? model.adapt_b : model.adapt_a) && model.record[4:1] < model.threshold) begin
+        takes_not_due++;
+      end
+    end
+  end
+
   // Driver: inputs change just after clk edges, AXI inputs only after
   // axi_clk edges
 
@@ -987,7 +1011,7 @@
   endtask
 
   function automatic logic [31:0] ctrl_readback(input logic [31:0] value);
-    return {16'd0, value[15:8], 1'b0, value[6:4], 2'b00, value[1:0]};
+    return {12'd0, value[19:8], 1'b0, value[6:4], 2'b00, value[1:0]};
   endfunction
 
   // Registers, tables, staging and requests that meet
@@ -1584,6 +1608,70 @@
     finish_run();
   endtask
 
+  // Adaptation at THRESHOLD 0, 8 and 15, with table reads against it, then
+  // THRESHOLD rewritten in mid-sector. Every table word is read back after
+  // each step, so a table that took a suppressed write differs at the port.
+  task automatic threshold_step(input logic [3:0] threshold, input int length);
+    ctrl_threshold = threshold;
+    write_ctrl(1'b1, 1'b1, 3'd4, 4'd7, 4'd5);
+    post_read(ADDRESS_CTRL);
+    write_register(ADDRESS_SKIP, 32'd0);
+    adaptations_written = 0;
+    adaptations_suppressed = 0;
+    takes_not_due = 0;
+    push_sector(length, 5, 0);
+    while (west_queue.size() != 0) begin
+      post_table_read_pair(random_range(0, 1), random_range(0, 31));
+      wait_reads();
+      wait_cycles(random_range(0, 40));
+    end
+    wait_cycles(450);
+    for (int index = 0; index < 32; index++) begin
+      for (int reader = 0; reader < 2; reader++) post_table_read_pair(reader, index);
+    end
+    post_read(ADDRESS_SKIP);
+    post_read(ADDRESS_LOWREL);
+    wait_reads();
+    $display("THRESHOLD %0d: %0d table writes, %0d suppressed, %0d AXI takes with no adaptation due", threshold,
+             adaptations_written, adaptations_suppressed, takes_not_due);
+    if (adaptations_written == 0) fail($sformatf("no adaptation was written at THRESHOLD %0d", threshold));
+    if (threshold == 4'd0 && adaptations_suppressed != 0) fail("an adaptation was suppressed at THRESHOLD 0");
+    if (threshold != 4'd0 && (adaptations_suppressed == 0 || takes_not_due == 0)) begin
+      fail($sformatf("THRESHOLD %0d suppressed no adaptation or no AXI take", threshold));
+    end
+  endtask
+
+  task automatic run_threshold();
+    start_run(30000);
+    load_tables(0);
+    noise_range = 60;
+    drift_permille = 10;
+    threshold_step(4'd0, 500);
+    threshold_step(4'd8, 700);
+    threshold_step(4'd15, 700);
+
+    // THRESHOLD rewritten every few slots, so that some writes land in a go
+    // cycle and take effect in the table write of that slot
+    ctrl_threshold = 4'd0;
+    push_sector(800, 0, 0);
+    while (west_queue.size() != 0) begin
+      ctrl_threshold = 4'(random_range(0, 15));
+      write_ctrl(1'b1, 1'b1, 3'd4, 4'd7, 4'd5);
+      post_read(ADDRESS_CTRL);
+      post_table_read_pair(random_range(0, 1), random_range(0, 31));
+      wait_reads();
+      wait_cycles(random_range(0, 9));
+    end
+    wait_cycles(450);
+    for (int index = 0; index < 32; index++) begin
+      for (int reader = 0; reader < 2; reader++) post_table_read_pair(reader, index);
+    end
+    post_read(ADDRESS_SKIP);
+    wait_reads();
+    ctrl_threshold = 4'd0;
+    finish_run();
+  endtask
+
   task automatic run_fourstate();
     four_state = 1'b1;
     start_run(10000);
@@ -1664,6 +1752,10 @@
     strict = 1'b0;
     lost_first_words = 0;
     strict_checked = 0;
+    ctrl_threshold = 4'd0;
+    adaptations_written = 0;
+    adaptations_suppressed = 0;
+    takes_not_due = 0;
     if (!$value$plusargs("test=%s", test)) test = "workload";
     if (!$value$plusargs("seed=%d", seed)) seed = 1;
     random_state = 32'(seed) * 32'h9E37_79B9 + 32'h1234_5678;
@@ -1676,6 +1768,7 @@
       "axi_reset": run_axi_reset();
       "random": run_random();
       "fourstate": run_fourstate();
+      "threshold": run_threshold();
       default: fail($sformatf("unknown test %s", test));
     endcase
   end
