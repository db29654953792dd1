// Record register, adaptation and the port of both response tables. The final decision and the
// samples of slot s - 196 are recorded in the cycle after the go cycle of slot s. At the next go
// cycle each table reads the word of the record's context and coarse point, and in the cycle
// after that writes it back with one LMS step and sends the new expected sample to the working
// set. An AXI table request takes its table's port in the first idle or go cycle instead, which
// skips that table's adaptation for the slot.
module adaptation (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        slot_go,
  input  logic        idle,
  input  logic [9:0]  final_decision,
  input  logic [7:0]  delayed_sample_a,
  input  logic [7:0]  delayed_sample_b,
  input  logic [3:0]  step,
  input  logic        adapt_a,
  input  logic        adapt_b,
  input  logic        table_request,
  input  logic        table_write,
  input  logic        table_select,
  input  logic [4:0]  table_word,
  input  logic [45:0] table_write_data,
  output logic        table_done,
  output logic [45:0] table_read_data,
  output logic        refresh_a,
  output logic [4:0]  refresh_address_a,
  output logic [11:0] refresh_value_a,
  output logic        refresh_b,
  output logic [4:0]  refresh_address_b,
  output logic [11:0] refresh_value_b,
  output logic        low_reliability,
  output logic        adaptation_skipped,
  output logic        record_new,
  output logic        record_padding,
  output logic        record_first,
  output logic        record_bit,
  output logic [3:0]  record_reliability
);

  logic        go_next;
  logic        record_load;
  logic        record_clk;
  logic [1:0]  record_point;
  logic [7:0]  record_sample_a;
  logic [7:0]  record_sample_b;
  logic        context_older;
  logic        context_newer;
  logic [4:0]  adaptation_address;
  logic        take;
  logic        take_a;
  logic        take_b;
  logic        port_busy;
  logic        busy_select;
  logic        axi_write_a;
  logic        axi_write_b;
  logic        adapt_read_a;
  logic        adapt_read_b;
  logic        adapt_write_a;
  logic        adapt_write_b;
  logic        table_write_enable_a;
  logic        table_write_enable_b;
  logic        port_clk;
  logic [3:0]  step_used;
  logic [4:0]  address_a;
  logic [4:0]  address_b;
  logic [45:0] word_a;
  logic [45:0] word_b;
  logic [45:0] updated_a;
  logic [45:0] updated_b;
  logic [45:0] write_data_a;
  logic [45:0] write_data_b;

  // Record register
  // A go in the cycle after a go cancels the first one (a padding slot replaced by a sector
  // start with the same index), so whatever the first go scheduled for this cycle is dropped.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      go_next <= 1'b0;
    end else begin
      go_next <= slot_go;
    end
  end

  assign record_load = go_next && !slot_go;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_new <= 1'b0;
    end else begin
      record_new <= record_load;
    end
  end

  clock_gate u_record_gate (
    .clk         (clk),
    .enable      (record_load || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk) begin
    record_first <= final_decision[8];
    record_point <= final_decision[7:6];
    record_reliability <= final_decision[4:1];
    record_bit <= final_decision[0];
    record_sample_a <= delayed_sample_a;
    record_sample_b <= delayed_sample_b;
  end

  // Padding flag and context
  // The context holds the two bits before the record, from the records of its sector that
  // give a decision. It moves on as the next record loads.
  always_ff @(posedge record_clk) begin
    if (!rst_n) begin
      record_padding <= 1'b1;
      context_older <= 1'b0;
      context_newer <= 1'b0;
    end else begin
      record_padding <= final_decision[9];
      if (!record_padding) begin
        context_older <= context_newer && !record_first;
        context_newer <= record_bit;
      end
    end
  end

  assign low_reliability = record_new && !record_padding && record_reliability == 4'd0;

  // Table word of the record: context, then coarse point
  assign adaptation_address = {record_first ? 2'b00 : {context_older, context_newer}, record_bit, record_point};

  // Table port
  // An AXI request holds its address and data until table_done, so they are used directly.
  // A port taken at a go cycle is still busy at a following cancelling go, and that table's
  // adaptation is then skipped again without being counted again.
  logic replacing;
  assign replacing = slot_go && go_next;
  assign take = table_request && (!port_busy || replacing) && (idle || slot_go);
  assign take_a = take && !table_select;
  assign take_b = take && table_select;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_busy <= 1'b0;
      axi_write_a <= 1'b0;
      axi_write_b <= 1'b0;
    end else begin
      port_busy <= take;
      axi_write_a <= take_a && table_write;
      axi_write_b <= take_b && table_write;
    end
  end

  always_ff @(posedge clk) begin
    busy_select <= table_select;
  end

  assign table_done = port_busy && !replacing;
  assign table_read_data = busy_select ? word_b : word_a;
  assign adaptation_skipped = take && slot_go && !(replacing && port_busy) && !record_padding && (table_select ? adapt_b : adapt_a);

  // Adaptation read, at a go cycle
  assign adapt_read_a = slot_go && adapt_a && !record_padding && !take_a && !(port_busy && !busy_select);
  assign adapt_read_b = slot_go && adapt_b && !record_padding && !take_b && !(port_busy && busy_select);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      adapt_write_a <= 1'b0;
      adapt_write_b <= 1'b0;
    end else begin
      adapt_write_a <= adapt_read_a;
      adapt_write_b <= adapt_read_b;
    end
  end

  clock_gate u_port_gate (
    .clk         (clk),
    .enable      (slot_go),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    step_used <= step;
  end

  // Table write enables
  assign table_write_enable_a = (axi_write_a && !replacing) || (adapt_write_a && !slot_go);
  assign table_write_enable_b = (axi_write_b && !replacing) || (adapt_write_b && !slot_go);

  // Table A
  assign address_a = (take_a || axi_write_a) ? table_word : adaptation_address;
  assign write_data_a = axi_write_a ? table_write_data : updated_a;

  ram_32x46 u_table_a (
    .clk        (clk),
    .enable     (take_a || adapt_read_a || table_write_enable_a),
    .write      (table_write_enable_a),
    .address    (address_a),
    .write_data (write_data_a),
    .read_data  (word_a)
  );

  lms_update u_update_a (
    .value   (word_a),
    .sample  (record_sample_a),
    .step    (step_used),
    .updated (updated_a)
  );

  // Working-set refresh, one cycle after the write to keep the interpolator off the table's read path
  always_ff @(posedge clk) begin
    refresh_a <= table_write_enable_a;
    refresh_address_a <= address_a;
    refresh_value_a <= write_data_a[45:34];
  end

  // Table B
  assign address_b = (take_b || axi_write_b) ? table_word : adaptation_address;
  assign write_data_b = axi_write_b ? table_write_data : updated_b;

  ram_32x46 u_table_b (
    .clk        (clk),
    .enable     (take_b || adapt_read_b || table_write_enable_b),
    .write      (table_write_enable_b),
    .address    (address_b),
    .write_data (write_data_b),
    .read_data  (word_b)
  );

  lms_update u_update_b (
    .value   (word_b),
    .sample  (record_sample_b),
    .step    (step_used),
    .updated (updated_b)
  );

  // Working-set refresh, one cycle after the write to keep the interpolator off the table's read path
  always_ff @(posedge clk) begin
    refresh_b <= table_write_enable_b;
    refresh_address_b <= address_b;
    refresh_value_b <= write_data_b[45:34];
  end

endmodule
