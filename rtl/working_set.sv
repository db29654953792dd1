// Expected samples of both readers at all 8 offset levels, refreshed on every table write.
// Each level of each context has its own clock gate, so a refresh loads only the levels
// that the interpolator changes and no register needs a hold multiplexer.
module working_set (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         refresh_a,
  input  logic [4:0]   refresh_address_a,
  input  logic [11:0]  refresh_value_a,
  input  logic         refresh_b,
  input  logic [4:0]   refresh_address_b,
  input  logic [11:0]  refresh_value_b,
  output logic [767:0] expected_a,
  output logic [767:0] expected_b
);

  logic [63:0] write_a;
  logic [63:0] write_b;
  logic [95:0] value_a;
  logic [95:0] value_b;

  interpolator u_interpolator_a (
    .refresh     (refresh_a),
    .address     (refresh_address_a),
    .value       (refresh_value_a),
    .expected    (expected_a),
    .level_write (write_a),
    .level_value (value_a)
  );

  interpolator u_interpolator_b (
    .refresh     (refresh_b),
    .address     (refresh_address_b),
    .value       (refresh_value_b),
    .expected    (expected_b),
    .level_write (write_b),
    .level_value (value_b)
  );

  // One gated word per reader, context and level
  for (genvar n = 0; n < 64; n++) begin : g_word
    logic        clk_a;
    logic        clk_b;
    logic [11:0] word_a;
    logic [11:0] word_b;

    clock_gate u_gate_a (
      .clk         (clk),
      .enable      (write_a[n]),
      .test_enable (scan_en),
      .gated_clk   (clk_a)
    );

    clock_gate u_gate_b (
      .clk         (clk),
      .enable      (write_b[n]),
      .test_enable (scan_en),
      .gated_clk   (clk_b)
    );

    always_ff @(posedge clk_a) begin
      word_a <= value_a[12*(n%8) +: 12];
    end

    always_ff @(posedge clk_b) begin
      word_b <= value_b[12*(n%8) +: 12];
    end

    assign expected_a[12*n +: 12] = word_a;
    assign expected_b[12*n +: 12] = word_b;
  end

endmodule
