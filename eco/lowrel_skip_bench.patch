--- a/tb/pasni_det_tb.sv
+++ b/tb/pasni_det_tb.sv
@@ -1592,6 +1592,10 @@
 
   task automatic run_axi_reset();
     start_run(120000);
+    // The replaced-slot cases run first, since they rely on the state
+    // that a fresh start leaves.
+    replaced_slot_cases();
+
     resets_expected = 1'b1;
     reset_sweep(1);
     resets_in_traffic(1'b0);
@@ -1806,6 +1810,149 @@
     finish_run();
   endtask
 
+  // Table access against a start that replaces a padding slot. The core
+  // takes the access in the padding slot's cycle 0, and a start sample in
+  // the padding slot's go cycle replaces it. With an AXI reset whose first
+  // edge ends that go cycle the access is dropped and the due adaptation of
+  // its table is done; without one the access takes the port at the new
+  // slot's go and the adaptation is skipped and counted.
+  int replaced_cases;
+
+  // Cycle 0 of a slot on the low phase of axi_clk_en, in mid-sector, at the
+  // edge that starts it. When the slots run on the other phase, a start
+  // after one padding slot moves them by one cycle first.
+  task automatic replaced_slot_phase();
+    if (west_queue.size() < 40) push_samples(100, 1'b0, 0, 0);
+    forever begin
+      @(posedge clk);
+      if (west_queue.size() > 8 && west_queue[0].valid && !west_queue[0].start) begin
+        if (axi_clk_en) break;
+        while (west_queue.size() > 2) void'(west_queue.pop_back());
+        push_gap(3);
+        push_sector(100, 0, 0);
+      end
+    end
+  endtask
+
+  // Access 0 is a high-half read with no snapshot, 1 a low-half read and 2
+  // a staged high-half write. The cycles are counted from the padding
+  // slot's cycle 0 (n), and each one is checked against the model's state.
+  task automatic replaced_case(input int access, input int reader, input logic reset);
+    int index;
+    int adapted;
+    logic [45:0] word;
+    logic [11:0] address;
+    string name;
+    index = random_range(0, 31);
+    word = channel_word(reader, index, 16);
+    address = table_address(reader, index, access != 1);
+    name = $sformatf("%s of %h, %s", access == 0 ? "high-half read" : access == 1 ? "low-half read" : "high-half write",
+                     address, reset ? "AXI reset" : "no reset");
+    write_register(ADDRESS_SKIP, 32'd0);
+    if (access == 2) write_register(table_address(reader, index, 1'b0), word[31:0]);
+
+    // Three more samples, the padding slot and the start. The access goes
+    // out now and the slave raises its request at the end of cycle n-1.
+    replaced_slot_phase();
+    while (west_queue.size() > 6) void'(west_queue.pop_back());
+    push_gap(3);
+    push_sector(100, 0, 0);
+    if (access == 2) post_write(address, {18'(random_word()), word[45:32]});
+    else post_read(address);
+    repeat (5) @(posedge clk);
+
+    // n-1
+    @(negedge clk);
+    if (model.request || !axi_clk_en) fail($sformatf("%s: request raised before cycle n", name));
+    @(posedge clk);
+    if (reset) axi_reset(2);
+
+    // n
+    @(negedge clk);
+    if (!model.request || !model.take || fe_valid || axi_clk_en || model.idle || model.previous_cycle0
+        || axi_rst_n !== !reset) begin
+      fail($sformatf("%s: not taken by the core in cycle 0 of a padding slot", name));
+    end
+
+    // n+1, the padding slot's go
+    @(negedge clk);
+    if (!model.previous_cycle0 || model.capture_valid || !model.cancel || !fe_valid || !fe_sector_start || !axi_clk_en
+        || !model.table_pending || !model.request || axi_rst_n !== !reset) begin
+      fail($sformatf("%s: the start sample did not replace the padding slot at an AXI edge", name));
+    end
+
+    // n+2, the new slot's go
+    @(negedge clk);
+    if (!model.go || !model.go_first || !model.table_pending || !model.record_valid || model.record[9]
+        || !(reader == 0 ? model.adapt_a : model.adapt_b)) begin
+      fail($sformatf("%s: no adaptation of the table due at the new slot's go", name));
+    end
+    if (reset && (model.request || model.port_take)) fail($sformatf("%s: the request outlived the reset edge", name));
+    if (!reset && !(model.port_take && int'(model.pending_select) == reader)) begin
+      fail($sformatf("%s: the port was not taken at the new slot's go", name));
+    end
+    adapted = int'(model.record_address);
+
+    // n+3, the adaptation's table write
+    @(negedge clk);
+    if (reset && !(model.adapt_write[reader]
+                   && model.adapt_value[reader] !== model.table_word[reader][model.adapt_address[reader]])) begin
+      fail($sformatf("%s: the due adaptation leaves its word as it was", name));
+    end
+    if (!reset && (model.adapt_write[reader] || !model.table_busy)) fail($sformatf("%s: the table was adapted", name));
+
+    // n+4
+    @(negedge clk);
+    if (!axi_rst_n) fail($sformatf("%s: the AXI reset is longer than two AXI cycles", name));
+    $display("cycle %0d: %s, word %0d adapted", cycle, name, adapted);
+    replaced_cases++;
+
+    // SKIP_COUNT before any table read, since a read skips adaptations too
+    wait_axi();
+    post_read_expect(ADDRESS_SKIP, reset ? 32'd0 : 32'd1, OKAY);
+    post_table_read_pair(reader, adapted);
+    post_table_read_pair(reader, index);
+    post_table_read_pair(1 - reader, adapted);
+    wait_reads();
+  endtask
+
+  // Twelve cases, then both tables whole
+  task automatic replaced_slot_cases();
+    load_tables(16);
+    write_ctrl(1'b1, 1'b1, 3'd4, 4'd8, 4'd6);
+    start_level = 3'd4;
+    axi_delay_max = 0;
+    replaced_cases = 0;
+
+    // more than 196 slots with a sample each, so every record is a decision
+    push_sector(300, 0, 0);
+    while (west_queue.size() > 180) @(posedge clk);
+
+    for (int reader = 1; reader >= 0; reader--) begin
+      for (int access = 0; access < 3; access++) begin
+        replaced_case(access, reader, 1'b1);
+        replaced_case(access, reader, 1'b0);
+      end
+    end
+
+    // both tables whole, once the last records are adapted
+    wait_west();
+    wait_cycles(600);
+    post_read(ADDRESS_SKIP);
+    for (int index = 0; index < 32; index++) begin
+      for (int reader = 0; reader < 2; reader++) post_table_read_pair(reader, index);
+    end
+    wait_reads();
+    $display("%0d table accesses placed against a replaced padding slot", replaced_cases);
+    if (replaced_cases != 12) fail("a case of the replaced padding slot did not run");
+  endtask
+
+  task automatic run_replaced_reset();
+    start_run(20000);
+    replaced_slot_cases();
+    finish_run();
+  endtask
+
   // Test selection
 
   initial begin
@@ -1888,6 +2035,7 @@
       "axi_reset": run_axi_reset();
       "random": run_random();
       "fourstate": run_fourstate();
+      "replaced_reset": run_replaced_reset();
       "lowrel": run_lowrel("all");
       "lowrel_levels": run_lowrel("levels");
       "lowrel_change": run_lowrel("change");
