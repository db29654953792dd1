// Delay buffer: keeps the samples of 1024 slots, four consecutive samples to a word at word
// (t div 4) mod 256, until the final decision of their slot is recorded 196 slots later. A word
// is written in the cycle after the go cycle of its last slot and read at the go cycle of the
// first slot that records it. The next access is the write at the edge where the fourth record
// loads, so the read word stays on the SRAM outputs for all four records.
module delay_buffer (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       slot_go,
  input  logic [9:0] slot_index,
  input  logic [7:0] capture_sample_a,
  input  logic [7:0] capture_sample_b,
  output logic [7:0] delayed_sample_a,
  output logic [7:0] delayed_sample_b
);

  logic [3:0]  lane_clk;
  logic [31:0] stage_a;
  logic [31:0] stage_b;
  logic [7:0]  write_word;
  logic [7:0]  read_word;
  logic        write_pending;
  logic        write;
  logic        read;
  logic [1:0]  record_lane;
  logic [31:0] word_a;
  logic [31:0] word_b;

  // Staging, one byte lane per slot mod 4
  for (genvar l = 0; l < 4; l++) begin : g_lane
    logic [7:0] lane_a;
    logic [7:0] lane_b;

    clock_gate u_lane_gate (
      .clk         (clk),
      .enable      (slot_go && slot_index[1:0] == l),
      .test_enable (scan_en),
      .gated_clk   (lane_clk[l])
    );

    always_ff @(posedge lane_clk[l]) begin
      lane_a <= capture_sample_a;
      lane_b <= capture_sample_b;
    end

    assign stage_a[8 * l +: 8] = lane_a;
    assign stage_b[8 * l +: 8] = lane_b;
  end

  always_ff @(posedge lane_clk[3]) begin
    write_word <= slot_index[9:2];
  end

  // Access
  // A go in the cycle after a go cancels the first one, so its write waits for the second.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
    end else begin
      write_pending <= slot_go && slot_index[1:0] == 2'd3;
    end
  end

  assign write = write_pending && !slot_go;
  assign read = slot_go && slot_index[1:0] == 2'd0;
  assign read_word = slot_index[9:2] - 8'd49;

  // Sample of slot s - 196, in the cycle after the go cycle of slot s
  always_ff @(posedge clk) begin
    record_lane <= slot_index[1:0];
  end

  assign delayed_sample_a = word_a[8 * record_lane +: 8];
  assign delayed_sample_b = word_b[8 * record_lane +: 8];

  // Buffers
  ram_256x32 u_delay_a (
    .clk        (clk),
    .enable     (write || read),
    .write      (write),
    .address    (write ? write_word : read_word),
    .write_data (stage_a),
    .read_data  (word_a)
  );

  ram_256x32 u_delay_b (
    .clk        (clk),
    .enable     (write || read),
    .write      (write),
    .address    (write ? write_word : read_word),
    .write_data (stage_b),
    .read_data  (word_b)
  );

endmodule
