// Back end of the detector: path history and traceback, reversal and delay buffers, the record
// register with the adaptation of the response tables and their port, and the east output.
module detector_back #(
  parameter int M = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // East, decision stream
  output logic [19:0] dec_data,
  output logic        dec_valid,
  output logic        dec_first,
  output logic [1:0]  dec_count,
  output logic        dec_lost,
  input  logic        dec_ready,

  // Slots and samples
  input  logic [7:0]  capture_sample_a,
  input  logic [7:0]  capture_sample_b,
  input  logic        slot_go,
  input  logic [9:0]  slot_index,
  input  logic        idle,

  // History rows
  input  logic        history_write,
  input  logic [9:0]  history_index,
  input  logic [63:0] history_row,

  // Working-set refresh
  output logic        refresh_a,
  output logic [4:0]  refresh_address_a,
  output logic [11:0] refresh_value_a,
  output logic        refresh_b,
  output logic [4:0]  refresh_address_b,
  output logic [11:0] refresh_value_b,

  // Table port
  input  logic        table_request,
  input  logic        table_write,
  input  logic        table_select,
  input  logic [4:0]  table_word,
  input  logic [45:0] table_write_data,
  output logic        table_done,
  output logic [45:0] table_read_data,

  // Events
  output logic        low_reliability,
  output logic        adaptation_skipped,
  output logic        word_dropped,

  // CTRL fields
  input  logic [3:0]  step,
  input  logic        adapt_a,
  input  logic        adapt_b
);

  logic        history_read;
  logic [1:0]  history_read_bank;
  logic [5:0]  history_read_row;
  logic [63:0] history_read_data;
  logic        history_read_written;
  logic        trace_write;
  logic        trace_buffer;
  logic [5:0]  trace_row;
  logic [9:0]  trace_decision;
  logic [9:0]  final_decision;
  logic [7:0]  delayed_sample_a;
  logic [7:0]  delayed_sample_b;
  logic        record_new;
  logic        record_padding;
  logic        record_first;
  logic        record_bit;
  logic [3:0]  record_reliability;

  history_banks u_history (
    .clk           (clk),
    .rst_n         (rst_n),
    .history_write (history_write),
    .history_index (history_index),
    .history_row   (history_row),
    .read_enable   (history_read),
    .read_bank     (history_read_bank),
    .read_row      (history_read_row),
    .read_data     (history_read_data),
    .read_written  (history_read_written)
  );

  traceback #(
    .M (M)
  ) u_traceback (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .slot_go              (slot_go),
    .slot_index           (slot_index),
    .history_read         (history_read),
    .history_read_bank    (history_read_bank),
    .history_read_row     (history_read_row),
    .history_read_data    (history_read_data),
    .history_read_written (history_read_written),
    .trace_write          (trace_write),
    .trace_buffer         (trace_buffer),
    .trace_row            (trace_row),
    .trace_decision       (trace_decision)
  );

  reversal_buffers u_reversal (
    .clk            (clk),
    .rst_n          (rst_n),
    .trace_write    (trace_write),
    .trace_buffer   (trace_buffer),
    .trace_row      (trace_row),
    .trace_decision (trace_decision),
    .slot_go        (slot_go),
    .slot_index     (slot_index),
    .final_decision (final_decision)
  );

  delay_buffer u_delay (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .slot_go          (slot_go),
    .slot_index       (slot_index),
    .capture_sample_a (capture_sample_a),
    .capture_sample_b (capture_sample_b),
    .delayed_sample_a (delayed_sample_a),
    .delayed_sample_b (delayed_sample_b)
  );

  adaptation u_adaptation (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .slot_go            (slot_go),
    .idle               (idle),
    .final_decision     (final_decision),
    .delayed_sample_a   (delayed_sample_a),
    .delayed_sample_b   (delayed_sample_b),
    .step               (step),
    .adapt_a            (adapt_a),
    .adapt_b            (adapt_b),
    .table_request      (table_request),
    .table_write        (table_write),
    .table_select       (table_select),
    .table_word         (table_word),
    .table_write_data   (table_write_data),
    .table_done         (table_done),
    .table_read_data    (table_read_data),
    .refresh_a          (refresh_a),
    .refresh_address_a  (refresh_address_a),
    .refresh_value_a    (refresh_value_a),
    .refresh_b          (refresh_b),
    .refresh_address_b  (refresh_address_b),
    .refresh_value_b    (refresh_value_b),
    .low_reliability    (low_reliability),
    .adaptation_skipped (adaptation_skipped),
    .record_new         (record_new),
    .record_padding     (record_padding),
    .record_first       (record_first),
    .record_bit         (record_bit),
    .record_reliability (record_reliability)
  );

  output_stage u_output (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .record_new         (record_new),
    .record_padding     (record_padding),
    .record_first       (record_first),
    .record_bit         (record_bit),
    .record_reliability (record_reliability),
    .dec_ready          (dec_ready),
    .dec_data           (dec_data),
    .dec_valid          (dec_valid),
    .dec_first          (dec_first),
    .dec_count          (dec_count),
    .dec_lost           (dec_lost),
    .word_dropped       (word_dropped)
  );

endmodule
