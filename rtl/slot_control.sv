// Bit slots of the detector. Once a sector has started, a slot begins every second core cycle
// and is confirmed in its go cycle (cycle 1) from the registered west pins, as a sample or as
// padding. A sector start one cycle after a padding slot cancels that slot and opens a new one
// at once. After 256 padding slots in a row the detector is idle until the next sector start.
module slot_control (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       capture_valid,
  input  logic       capture_start,
  output logic       slot_go,
  output logic       slot_sample,
  output logic       slot_first,
  output logic [9:0] slot_index,
  output logic       idle,
  output logic       framing_error
);

  logic       on_phase;
  logic       padding_go;
  logic       start;
  logic       cancel;
  logic       idle_reached;
  logic       slot_clk;
  logic [9:0] last_index;
  logic [7:0] padding_count;

  // Go decision
  // The start that cancels a padding slot is on the pins in the padding go cycle, and we see it
  // registered one cycle later. It then gives a second go with the same index, which replaces the
  // padding slot, and the units drop what the padding go had scheduled for that cycle.
  assign start = capture_valid & capture_start;
  assign cancel = start & padding_go;
  assign slot_go = idle_reached ? start : on_phase | cancel;
  assign slot_sample = slot_go & capture_valid;
  assign slot_first = slot_go & start;
  assign framing_error = capture_valid & ~slot_go;

  // A cancelled padding slot hands its index to the sector start. If it was the 256th padding
  // slot, the detector never counts as idle.
  assign slot_index = cancel ? last_index : last_index + 10'd1;
  assign idle = idle_reached & ~cancel;

  // Phase
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      on_phase <= 1'b0;
      padding_go <= 1'b0;
    end else begin
      on_phase <= ~slot_go;
      padding_go <= slot_go & ~capture_valid;
    end
  end

  // Per-slot state
  clock_gate u_slot_gate (
    .clk         (clk),
    .enable      (slot_go | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (slot_clk)
  );

  // The index resets to 1023 so that the first slot after reset is slot 0.
  always_ff @(posedge slot_clk) begin
    if (!rst_n) begin
      idle_reached <= 1'b1;
      last_index <= 10'h3ff;
      padding_count <= 8'd0;
    end else begin
      idle_reached <= ~capture_valid & (padding_count == 8'd255);
      last_index <= slot_index;
      if (capture_valid) begin
        padding_count <= 8'd0;
      end else begin
        padding_count <= padding_count + 8'd1;
      end
    end
  end

endmodule
