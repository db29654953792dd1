// West-edge capture of the front-end link, every core cycle
module west_capture (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [7:0] fe_sample_a,
  input  logic [7:0] fe_sample_b,
  input  logic       fe_valid,
  input  logic       fe_sector_start,
  output logic       capture_valid,
  output logic       capture_start,
  output logic [7:0] capture_sample_a,
  output logic [7:0] capture_sample_b
);

  // Link flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
      capture_start <= 1'b0;
    end else begin
      capture_valid <= fe_valid;
      capture_start <= fe_sector_start;
    end
  end

  // Samples
  always_ff @(posedge clk) begin
    capture_sample_a <= fe_sample_a;
    capture_sample_b <= fe_sample_b;
  end

endmodule
