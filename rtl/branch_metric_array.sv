// Branch metrics of all 8 contexts x 8 offset levels, over two cycles. Cycle 1 compares each
// reader's sample with its 64 expected samples and registers the saturated magnitude of the
// difference; cycle 2 squares both readers' magnitudes, adds them and saturates, giving the
// 64 branch metrics that the candidate network reads.
module branch_metric_array (
  input  logic          clk,
  input  logic          scan_en,
  input  logic          load_difference,
  input  logic          load_metric,
  input  logic [7:0]    sample_a,
  input  logic [7:0]    sample_b,
  input  logic [767:0]  expected_a,
  input  logic [767:0]  expected_b,
  output logic [767:0]  branch_metric
);

  // Cycle 1: difference and its magnitude
  logic [5:0] magnitude_a [64];
  logic [5:0] magnitude_b [64];
  logic [5:0] next_magnitude_a [64];
  logic [5:0] next_magnitude_b [64];

  function automatic logic [5:0] error_magnitude(input logic [7:0] sample, input logic [11:0] expected);
    logic signed [12:0] error;
    logic [12:0] size;
    error = 13'(signed'({sample, 4'b0000})) - 13'(signed'(expected));
    size = error[12] ? -error : error;
    return (size[12:2] > 11'd63) ? 6'd63 : size[7:2];
  endfunction

  always_comb begin
    for (int n = 0; n < 64; n++) begin
      next_magnitude_a[n] = error_magnitude(sample_a, expected_a[12*n +: 12]);
      next_magnitude_b[n] = error_magnitude(sample_b, expected_b[12*n +: 12]);
    end
  end

  logic difference_clk;

  clock_gate u_difference_gate (
    .clk         (clk),
    .enable      (load_difference),
    .test_enable (scan_en),
    .gated_clk   (difference_clk)
  );

  always_ff @(posedge difference_clk) begin
    magnitude_a <= next_magnitude_a;
    magnitude_b <= next_magnitude_b;
  end

  // Cycle 2: sum of squares
  logic [11:0] next_metric [64];

  always_comb begin
    for (int n = 0; n < 64; n++) begin
      automatic logic [11:0] wide_a = {6'b000000, magnitude_a[n]};
      automatic logic [11:0] wide_b = {6'b000000, magnitude_b[n]};
      automatic logic [12:0] sum = {1'b0, wide_a * wide_a} + {1'b0, wide_b * wide_b};
      next_metric[n] = sum[12] ? 12'hfff : sum[11:0];
    end
  end

  logic metric_clk;

  clock_gate u_metric_gate (
    .clk         (clk),
    .enable      (load_metric),
    .test_enable (scan_en),
    .gated_clk   (metric_clk)
  );

  always_ff @(posedge metric_clk) begin
    for (int n = 0; n < 64; n++) begin
      branch_metric[12*n +: 12] <= next_metric[n];
    end
  end

endmodule
