// Pasni-DET, M-algorithm joint offset-and-data detector of the two-reader read channel
module pasni_det #(
  parameter int M = 6,
  parameter int SCAN_CHAINS = 5
) (
  input  logic                   clk,
  input  logic                   axi_clk_en,
  input  logic                   rst_n,
  input  logic                   axi_rst_n,
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out,

  // West, front-end link
  input  logic [7:0]             fe_sample_a,
  input  logic [7:0]             fe_sample_b,
  input  logic                   fe_valid,
  input  logic                   fe_sector_start,
  output logic                   fe_tent_valid,
  output logic                   fe_tent_bit,
  output logic [2:0]             fe_tent_offset,

  // East, decision stream
  output logic [19:0]            dec_data,
  output logic                   dec_valid,
  output logic                   dec_first,
  output logic [1:0]             dec_count,
  output logic                   dec_lost,
  input  logic                   dec_ready,

  // North, AXI4-Lite
  input  logic [11:0]            s_axi_awaddr,
  input  logic                   s_axi_awvalid,
  output logic                   s_axi_awready,
  input  logic [31:0]            s_axi_wdata,
  input  logic [3:0]             s_axi_wstrb,
  input  logic                   s_axi_wvalid,
  output logic                   s_axi_wready,
  output logic [1:0]             s_axi_bresp,
  output logic                   s_axi_bvalid,
  input  logic                   s_axi_bready,
  input  logic [11:0]            s_axi_araddr,
  input  logic                   s_axi_arvalid,
  output logic                   s_axi_arready,
  output logic [31:0]            s_axi_rdata,
  output logic [1:0]             s_axi_rresp,
  output logic                   s_axi_rvalid,
  input  logic                   s_axi_rready
);

  logic        axi_clk;

  // Slots
  logic        capture_valid;
  logic        capture_start;
  logic [7:0]  capture_sample_a;
  logic [7:0]  capture_sample_b;
  logic        slot_go;
  logic        slot_sample;
  logic        slot_first;
  logic [9:0]  slot_index;
  logic        idle;
  logic        framing_error;

  // History
  logic        history_write;
  logic [9:0]  history_index;
  logic [63:0] history_row;

  // Working-set refresh
  logic        refresh_a;
  logic [4:0]  refresh_address_a;
  logic [11:0] refresh_value_a;
  logic        refresh_b;
  logic [4:0]  refresh_address_b;
  logic [11:0] refresh_value_b;

  // Table port
  logic        table_request;
  logic        table_write;
  logic        table_select;
  logic [4:0]  table_word;
  logic [45:0] table_write_data;
  logic        table_done;
  logic [45:0] table_read_data;

  // Events
  logic        low_reliability;
  logic        adaptation_skipped;
  logic        word_dropped;

  // CTRL fields
  logic [2:0]  init_offset;
  logic [3:0]  rel_shift;
  logic [3:0]  step;
  logic        adapt_a;
  logic        adapt_b;

  // Request between the domains
  logic        request;
  logic        request_write;
  logic [11:2] request_address;
  logic [45:0] request_data;
  logic        acknowledge;
  logic        acknowledge_error;
  logic [45:0] acknowledge_data;
  logic        core_up;

  // Chains are stitched after placement.
  assign scan_out = '0;

  // AXI clock
  clock_gate u_axi_clock_gate (
    .clk         (clk),
    .enable      (axi_clk_en),
    .test_enable (scan_en),
    .gated_clk   (axi_clk)
  );

  slot_control u_slot_control (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .capture_valid (capture_valid),
    .capture_start (capture_start),
    .slot_go       (slot_go),
    .slot_sample   (slot_sample),
    .slot_first    (slot_first),
    .slot_index    (slot_index),
    .idle          (idle),
    .framing_error (framing_error)
  );

  detector_front #(
    .M (M)
  ) u_front (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .fe_sample_a       (fe_sample_a),
    .fe_sample_b       (fe_sample_b),
    .fe_valid          (fe_valid),
    .fe_sector_start   (fe_sector_start),
    .fe_tent_valid     (fe_tent_valid),
    .fe_tent_bit       (fe_tent_bit),
    .fe_tent_offset    (fe_tent_offset),
    .capture_valid     (capture_valid),
    .capture_start     (capture_start),
    .capture_sample_a  (capture_sample_a),
    .capture_sample_b  (capture_sample_b),
    .slot_go           (slot_go),
    .slot_sample       (slot_sample),
    .slot_first        (slot_first),
    .slot_index        (slot_index),
    .history_write     (history_write),
    .history_index     (history_index),
    .history_row       (history_row),
    .refresh_a         (refresh_a),
    .refresh_address_a (refresh_address_a),
    .refresh_value_a   (refresh_value_a),
    .refresh_b         (refresh_b),
    .refresh_address_b (refresh_address_b),
    .refresh_value_b   (refresh_value_b),
    .init_offset       (init_offset),
    .rel_shift         (rel_shift)
  );

  detector_back #(
    .M (M)
  ) u_back (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .dec_data           (dec_data),
    .dec_valid          (dec_valid),
    .dec_first          (dec_first),
    .dec_count          (dec_count),
    .dec_lost           (dec_lost),
    .dec_ready          (dec_ready),
    .capture_sample_a   (capture_sample_a),
    .capture_sample_b   (capture_sample_b),
    .slot_go            (slot_go),
    .slot_index         (slot_index),
    .idle               (idle),
    .history_write      (history_write),
    .history_index      (history_index),
    .history_row        (history_row),
    .refresh_a          (refresh_a),
    .refresh_address_a  (refresh_address_a),
    .refresh_value_a    (refresh_value_a),
    .refresh_b          (refresh_b),
    .refresh_address_b  (refresh_address_b),
    .refresh_value_b    (refresh_value_b),
    .table_request      (table_request),
    .table_write        (table_write),
    .table_select       (table_select),
    .table_word         (table_word),
    .table_write_data   (table_write_data),
    .table_done         (table_done),
    .table_read_data    (table_read_data),
    .low_reliability    (low_reliability),
    .adaptation_skipped (adaptation_skipped),
    .word_dropped       (word_dropped),
    .step               (step),
    .adapt_a            (adapt_a),
    .adapt_b            (adapt_b)
  );

  axi_slave u_axi (
    .axi_clk           (axi_clk),
    .axi_rst_n         (axi_rst_n),
    .scan_en           (scan_en),
    .s_axi_awaddr      (s_axi_awaddr),
    .s_axi_awvalid     (s_axi_awvalid),
    .s_axi_awready     (s_axi_awready),
    .s_axi_wdata       (s_axi_wdata),
    .s_axi_wstrb       (s_axi_wstrb),
    .s_axi_wvalid      (s_axi_wvalid),
    .s_axi_wready      (s_axi_wready),
    .s_axi_bresp       (s_axi_bresp),
    .s_axi_bvalid      (s_axi_bvalid),
    .s_axi_bready      (s_axi_bready),
    .s_axi_araddr      (s_axi_araddr),
    .s_axi_arvalid     (s_axi_arvalid),
    .s_axi_arready     (s_axi_arready),
    .s_axi_rdata       (s_axi_rdata),
    .s_axi_rresp       (s_axi_rresp),
    .s_axi_rvalid      (s_axi_rvalid),
    .s_axi_rready      (s_axi_rready),
    .request           (request),
    .request_write     (request_write),
    .request_address   (request_address),
    .request_data      (request_data),
    .acknowledge       (acknowledge),
    .acknowledge_error (acknowledge_error),
    .acknowledge_data  (acknowledge_data),
    .core_up           (core_up)
  );

  core_registers u_registers (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .request            (request),
    .request_write      (request_write),
    .request_address    (request_address),
    .request_data       (request_data),
    .acknowledge        (acknowledge),
    .acknowledge_error  (acknowledge_error),
    .acknowledge_data   (acknowledge_data),
    .core_up            (core_up),
    .table_request      (table_request),
    .table_write        (table_write),
    .table_select       (table_select),
    .table_word         (table_word),
    .table_write_data   (table_write_data),
    .table_done         (table_done),
    .table_read_data    (table_read_data),
    .idle               (idle),
    .framing_error      (framing_error),
    .word_dropped       (word_dropped),
    .low_reliability    (low_reliability),
    .adaptation_skipped (adaptation_skipped),
    .init_offset        (init_offset),
    .rel_shift          (rel_shift),
    .step               (step),
    .adapt_a            (adapt_a),
    .adapt_b            (adapt_b)
  );

endmodule
