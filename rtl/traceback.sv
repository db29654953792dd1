// Traceback of the path history, once per block of 64 slots. It starts at the go cycle of a
// slot whose index is 2 mod 64 and takes one step per cycle: 64 steps from slot 0 of row 63
// converge through the bank written last, and 64 more through the bank before it give that
// bank's decisions, newest first, to the reversal buffer of the bank's parity. Read, step and
// buffer write form a three-stage pipeline, so the next traceback may start in the cycle of the
// last read.
module traceback #(
  parameter int M = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        slot_go,
  input  logic [9:0]  slot_index,
  output logic        history_read,
  output logic [1:0]  history_read_bank,
  output logic [5:0]  history_read_row,
  input  logic [63:0] history_read_data,
  input  logic        history_read_written,
  output logic        trace_write,
  output logic        trace_buffer,
  output logic [5:0]  trace_row,
  output logic [9:0]  trace_decision
);

  localparam int RELIABILITY = 7 * M;
  localparam int FIRST = 7 * M + 4;
  localparam int PADDING = 7 * M + 5;

  logic       start;
  logic       active;
  logic [6:0] count;
  logic [1:0] converge_bank;
  logic       trace_clk;
  logic       step_valid;
  logic       step_decode;
  logic       step_first;
  logic [5:0] step_row;
  logic       step_buffer;
  logic [2:0] slot;
  logic [2:0] current_slot;
  logic [2:0] parent;
  logic       decision_bit;
  logic [2:0] decision_level;
  logic       padding_row;
  logic [3:0] reliability;
  logic [9:0] decision;

  // Read stage
  // A cancelled padding slot is followed by a go with the same index, which restarts a
  // traceback begun in its go cycle.
  assign start = slot_go && slot_index[5:0] == 6'd2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      count <= 7'd0;
      converge_bank <= 2'd0;
    end else if (start) begin
      active <= 1'b1;
      count <= 7'd0;
      converge_bank <= slot_index[7:6] - 2'd1;
    end else if (active) begin
      active <= count != 7'd127;
      count <= count + 7'd1;
    end
  end

  assign history_read = active;
  assign history_read_bank = count[6] ? converge_bank - 2'd1 : converge_bank;
  assign history_read_row = ~count[5:0];

  // Step stage
  clock_gate u_trace_gate (
    .clk         (clk),
    .enable      (active || step_valid),
    .test_enable (scan_en),
    .gated_clk   (trace_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_valid <= 1'b0;
      trace_write <= 1'b0;
    end else begin
      step_valid <= active;
      trace_write <= step_valid && step_decode;
    end
  end

  always_ff @(posedge trace_clk) begin
    step_decode <= count[6];
    step_first <= count == 7'd0;
    step_row <= ~count[5:0];
    step_buffer <= ~converge_bank[0];
  end

  // A row of an unwritten bank is taken as padding.
  assign padding_row = !history_read_written || history_read_data[PADDING];
  assign current_slot = step_first ? 3'd0 : slot;

  always_comb begin
    parent = history_read_data[6:4];
    decision_bit = history_read_data[3];
    decision_level = history_read_data[2:0];
    for (int i = 1; i < M; i++) begin
      if (current_slot == i[2:0]) begin
        parent = history_read_data[7 * i + 4 +: 3];
        decision_bit = history_read_data[7 * i + 3];
        decision_level = history_read_data[7 * i +: 3];
      end
    end
  end

  // Where the final path leaves the tentative one, the reliability is 0.
  assign reliability = decision_bit == history_read_data[3] ? history_read_data[RELIABILITY +: 4] : 4'd0;

  always_comb begin
    if (padding_row) begin
      decision = 10'b10_0000_0000;
    end else begin
      decision = {1'b0, history_read_data[FIRST], decision_level, reliability, decision_bit};
    end
  end

  // A padding row names every slot as its own parent, so the path holds across it. A row of an
  // unwritten bank leaves the slot unknown, which does no harm, because a traceback that
  // converges through an unwritten bank also decodes one.
  always_ff @(posedge trace_clk) begin
    slot <= parent;
  end

  // Write stage
  always_ff @(posedge trace_clk) begin
    trace_buffer <= step_buffer;
    trace_row <= step_row;
    trace_decision <= decision;
  end

endmodule
