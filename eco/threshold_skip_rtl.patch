--- a/rtl/adaptation.sv
+++ b/rtl/adaptation.sv
@@ -135,8 +135,10 @@
 
   // Table port
   // An AXI request holds its address and data until table_done, so they are used directly.
-  // A port taken at a go cycle is still busy at a following cancelling go, and that table's
-  // adaptation is then skipped again without being counted again.
+  // A go in the cycle after a go (replacing) cancels an access taken at the first one: the
+  // request takes the port again if it is still up, and otherwise the port is free for the
+  // adaptation. A skipped adaptation is therefore counted in the cycle after the go that took
+  // the port, once that go is not cancelled.
   logic replacing;
   assign replacing = slot_go && go_next;
   assign take = table_request && (!port_busy || replacing) && (idle || slot_go);
@@ -161,17 +163,17 @@
 
   // Reliability threshold
   // The record holds still from the go cycle through the write cycle, so the one compare serves
-  // the skip count in the first and the write enables in the second.
+  // the skip count and the write enables, both in the write cycle.
   assign below_threshold = record_reliability < threshold;
 
   assign table_done = port_busy && !replacing;
   assign table_read_data = busy_select ? word_b : word_a;
-  assign adaptation_skipped = take && slot_go && !(replacing && port_busy) && !record_padding && !below_threshold
-                              && (table_select ? adapt_b : adapt_a);
+  assign adaptation_skipped = go_next && !slot_go && port_busy && !record_padding && !below_threshold
+                              && (busy_select ? adapt_b : adapt_a);
 
   // Adaptation read, at a go cycle
-  assign adapt_read_a = slot_go && adapt_a && !record_padding && !take_a && !(port_busy && !busy_select);
-  assign adapt_read_b = slot_go && adapt_b && !record_padding && !take_b && !(port_busy && busy_select);
+  assign adapt_read_a = slot_go && adapt_a && !record_padding && !take_a && !(port_busy && !replacing && !busy_select);
+  assign adapt_read_b = slot_go && adapt_b && !record_padding && !take_b && !(port_busy && !replacing && busy_select);
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -199,7 +201,7 @@
   assign table_write_enable_b = (axi_write_b && !replacing) || (adapt_write_b && !slot_go && !below_threshold);
 
   // Table A
-  assign address_a = (take_a || axi_write_a) ? table_word : adaptation_address;
+  assign address_a = (take_a || (axi_write_a && !replacing)) ? table_word : adaptation_address;
   assign write_data_a = axi_write_a ? table_write_data : updated_a;
 
   ram_32x46 u_table_a (
@@ -226,7 +228,7 @@
   end
 
   // Table B
-  assign address_b = (take_b || axi_write_b) ? table_word : adaptation_address;
+  assign address_b = (take_b || (axi_write_b && !replacing)) ? table_word : adaptation_address;
   assign write_data_b = axi_write_b ? table_write_data : updated_b;
 
   ram_32x46 u_table_b (
