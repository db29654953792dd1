// Legal environment of pasni_det for the sequential equivalence proofs
module formal_environment #(
  parameter int RESET_CYCLES = 4
) (
  input  logic        clk,
  input  logic        reset_request_n,
  input  logic        axi_rst_n,
  input  logic        axi_first_phase,

  input  logic [7:0]  fe_sample_a,
  input  logic [7:0]  fe_sample_b,
  input  logic        fe_valid,
  input  logic        fe_sector_start,
  output logic        fe_tent_valid,
  output logic        fe_tent_bit,
  output logic [2:0]  fe_tent_offset,

  output logic [19:0] dec_data,
  output logic        dec_valid,
  output logic        dec_first,
  output logic [1:0]  dec_count,
  output logic        dec_lost,
  input  logic        dec_ready,

  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [11:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  output logic [4:0]  scan_out
);

  logic       running;
  logic [2:0] reset_length;
  logic       rst_n;
  logic       phase_known;
  logic       next_phase;
  logic       axi_clk_en;

  // Core reset stretcher
  // Every flop here powers up at 0, which is a core reset in its first cycle. A request takes
  // one cycle to reach rst_n, and rst_n then stays low for at least RESET_CYCLES cycles.
  always_ff @(posedge clk) begin
    if (running) begin
      if (!reset_request_n) begin
        running <= 1'b0;
        reset_length <= 3'd0;
      end
    end else begin
      if (reset_length != 3'd7) begin
        reset_length <= reset_length + 3'd1;
      end
      running <= reset_request_n && 32'(reset_length) + 1 >= RESET_CYCLES;
    end
  end

  assign rst_n = running;

  // AXI clock enable
  // The enable alternates from the first cycle on, and its phase at power-up is a free choice.
  always_ff @(posedge clk) begin
    phase_known <= 1'b1;
    next_phase <= !axi_clk_en;
  end

  assign axi_clk_en = phase_known ? next_phase : axi_first_phase;

  // Functional mode
  pasni_det u_dut (
    .clk             (clk),
    .axi_clk_en      (axi_clk_en),
    .rst_n           (rst_n),
    .axi_rst_n       (axi_rst_n),
    .scan_en         (1'b0),
    .scan_in         (5'd0),
    .scan_out        (scan_out),
    .fe_sample_a     (fe_sample_a),
    .fe_sample_b     (fe_sample_b),
    .fe_valid        (fe_valid),
    .fe_sector_start (fe_sector_start),
    .fe_tent_valid   (fe_tent_valid),
    .fe_tent_bit     (fe_tent_bit),
    .fe_tent_offset  (fe_tent_offset),
    .dec_data        (dec_data),
    .dec_valid       (dec_valid),
    .dec_first       (dec_first),
    .dec_count       (dec_count),
    .dec_lost        (dec_lost),
    .dec_ready       (dec_ready),
    .s_axi_awaddr    (s_axi_awaddr),
    .s_axi_awvalid   (s_axi_awvalid),
    .s_axi_awready   (s_axi_awready),
    .s_axi_wdata     (s_axi_wdata),
    .s_axi_wstrb     (s_axi_wstrb),
    .s_axi_wvalid    (s_axi_wvalid),
    .s_axi_wready    (s_axi_wready),
    .s_axi_bresp     (s_axi_bresp),
    .s_axi_bvalid    (s_axi_bvalid),
    .s_axi_bready    (s_axi_bready),
    .s_axi_araddr    (s_axi_araddr),
    .s_axi_arvalid   (s_axi_arvalid),
    .s_axi_arready   (s_axi_arready),
    .s_axi_rdata     (s_axi_rdata),
    .s_axi_rresp     (s_axi_rresp),
    .s_axi_rvalid    (s_axi_rvalid),
    .s_axi_rready    (s_axi_rready)
  );

endmodule
