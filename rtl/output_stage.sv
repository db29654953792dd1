// East output: packs final decisions four to a word and queues the words toward dec_* in an
// 8-word FIFO. A word is pushed in the cycle after the record that completes it was loaded, and
// a padding record or a sector's first decision sends the decisions held so far as a partial
// word. The detector never waits, so a word that finds 8 words queued is dropped, and the next
// accepted word carries dec_lost and any dec_first that was dropped.
module output_stage (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        record_new,
  input  logic        record_padding,
  input  logic        record_first,
  input  logic        record_bit,
  input  logic [3:0]  record_reliability,
  input  logic        dec_ready,
  output logic [19:0] dec_data,
  output logic        dec_valid,
  output logic        dec_first,
  output logic [1:0]  dec_count,
  output logic        dec_lost,
  output logic        word_dropped
);

  logic [4:0]  decision;
  logic        decision_new;
  logic        start_word;
  logic        flush;
  logic        full;
  logic        push;
  logic        accept;
  logic        pop;
  logic [1:0]  held_count;
  logic        held_first;
  logic [14:0] held_data;
  logic        held_clk;
  logic        lost;
  logic        lost_first;
  logic [23:0] push_word;
  logic [7:0]  entry_valid;
  logic [23:0] entry [8];
  logic [7:0]  shifted_valid;
  logic [23:0] shifted_entry [8];
  logic [7:0]  insert;
  logic        fifo_clk;

  // Packer
  assign decision = {record_reliability, record_bit};
  assign decision_new = record_new && !record_padding;
  assign start_word = decision_new && (held_count == 2'd0 || record_first);
  assign flush = record_new && held_count != 2'd0 && (record_padding || record_first);
  assign full = decision_new && !start_word && held_count == 2'd3;
  assign push = flush || full;

  clock_gate u_held_gate (
    .clk         (clk),
    .enable      (record_new || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    if (!rst_n) begin
      held_count <= 2'd0;
      held_first <= 1'b0;
    end else if (record_padding || full) begin
      held_count <= 2'd0;
    end else if (start_word) begin
      held_count <= 2'd1;
      held_first <= record_first;
    end else begin
      held_count <= held_count + 2'd1;
    end
  end

  // Positions above the held decisions stay zero, which fills a partial word.
  always_ff @(posedge held_clk) begin
    if (start_word) begin
      held_data <= {10'd0, decision};
    end else if (decision_new && held_count == 2'd1) begin
      held_data[9:5] <= decision;
    end else if (decision_new && held_count == 2'd2) begin
      held_data[14:10] <= decision;
    end
  end

  always_comb begin
    push_word[23] = lost;
    push_word[22] = held_first || lost_first;
    if (full) begin
      push_word[21:20] = 2'd0;
      push_word[19:0] = {decision, held_data};
    end else begin
      push_word[21:20] = held_count;
      push_word[19:0] = {5'd0, held_data};
    end
  end

  // Push, drop and pop
  assign accept = push && !entry_valid[7];
  assign word_dropped = push && entry_valid[7];
  assign pop = entry_valid[0] && dec_ready;

  clock_gate u_fifo_gate (
    .clk         (clk),
    .enable      (push || pop || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (fifo_clk)
  );

  always_ff @(posedge fifo_clk) begin
    if (!rst_n) begin
      lost <= 1'b0;
      lost_first <= 1'b0;
    end else if (accept) begin
      lost <= 1'b0;
      lost_first <= 1'b0;
    end else if (word_dropped) begin
      lost <= 1'b1;
      lost_first <= lost_first || held_first;
    end
  end

  // FIFO
  // Entry 0 is the head. A pop shifts the queue down, and an accepted word fills the first
  // entry left empty.
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      if (pop) begin
        shifted_valid[i] = i < 7 ? entry_valid[(i + 1) % 8] : 1'b0;
        shifted_entry[i] = entry[(i + 1) % 8];
      end else begin
        shifted_valid[i] = entry_valid[i];
        shifted_entry[i] = entry[i];
      end
    end
    insert[0] = accept && !shifted_valid[0];
    for (int i = 1; i < 8; i++) begin
      insert[i] = accept && !shifted_valid[i] && shifted_valid[i - 1];
    end
  end

  always_ff @(posedge fifo_clk) begin
    if (!rst_n) begin
      entry_valid <= 8'd0;
    end else begin
      entry_valid <= shifted_valid | insert;
    end
  end

  always_ff @(posedge fifo_clk) begin
    for (int i = 0; i < 8; i++) begin
      entry[i] <= insert[i] ? push_word : shifted_entry[i];
    end
  end

  // East pins, zero while no word is offered
  assign dec_valid = entry_valid[0];
  assign dec_data = entry_valid[0] ? entry[0][19:0] : 20'd0;
  assign dec_count = entry_valid[0] ? entry[0][21:20] : 2'd0;
  assign dec_first = entry_valid[0] && entry[0][22];
  assign dec_lost = entry_valid[0] && entry[0][23];

endmodule
