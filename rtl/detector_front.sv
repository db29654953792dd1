// Front pipeline of the detector, from the west pins to the history row. A confirmed slot
// (slot_go in cycle 1) runs through the branch metrics (cycles 1 and 2), the candidate network
// (cycle 3) and the select (cycle 4); in cycle 5 it gives the history row and loads the
// tentative decision. Valid tags follow each slot down the pipeline and enable its registers.
module detector_front #(
  parameter int M = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // West link
  input  logic [7:0]  fe_sample_a,
  input  logic [7:0]  fe_sample_b,
  input  logic        fe_valid,
  input  logic        fe_sector_start,
  output logic        fe_tent_valid,
  output logic        fe_tent_bit,
  output logic [2:0]  fe_tent_offset,

  // Capture
  output logic        capture_valid,
  output logic        capture_start,
  output logic [7:0]  capture_sample_a,
  output logic [7:0]  capture_sample_b,

  // Slots
  input  logic        slot_go,
  input  logic        slot_sample,
  input  logic        slot_first,
  input  logic [9:0]  slot_index,

  // Working-set refresh
  input  logic        refresh_a,
  input  logic [4:0]  refresh_address_a,
  input  logic [11:0] refresh_value_a,
  input  logic        refresh_b,
  input  logic [4:0]  refresh_address_b,
  input  logic [11:0] refresh_value_b,

  // Configuration
  input  logic [2:0]  init_offset,
  input  logic [3:0]  rel_shift,

  // History
  output logic        history_write,
  output logic [9:0]  history_index,
  output logic [63:0] history_row
);

  // Slot tags, cycles 2 to 5
  logic go_2;
  logic go_3;
  logic go_4;
  logic go_5;
  logic sample_2;
  logic sample_3;
  logic sample_4;
  logic sample_5;
  logic first_2;
  logic first_3;
  logic first_4;
  logic first_5;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      go_2 <= 1'b0;
      go_3 <= 1'b0;
      go_4 <= 1'b0;
      go_5 <= 1'b0;
      sample_2 <= 1'b0;
      sample_3 <= 1'b0;
      sample_4 <= 1'b0;
      sample_5 <= 1'b0;
      first_2 <= 1'b0;
      first_3 <= 1'b0;
      first_4 <= 1'b0;
      first_5 <= 1'b0;
    end else begin
      go_2 <= slot_go;
      go_3 <= go_2;
      go_4 <= go_3;
      go_5 <= go_4;
      sample_2 <= slot_go & slot_sample;
      sample_3 <= sample_2;
      sample_4 <= sample_3;
      sample_5 <= sample_4;
      first_2 <= slot_go & slot_sample & slot_first;
      first_3 <= first_2;
      first_4 <= first_3;
      first_5 <= first_4;
    end
  end

  // Slot index, held from cycle 2 and again from cycle 4. Slots start at least two
  // cycles apart, except where a sector start replaces a padding slot in the next cycle
  // with the same index, so each register keeps its slot until the row is written.
  logic [9:0] index_2;
  logic       index_2_clk;
  logic       index_4_clk;

  clock_gate u_index_2_gate (
    .clk         (clk),
    .enable      (slot_go),
    .test_enable (scan_en),
    .gated_clk   (index_2_clk)
  );

  clock_gate u_index_4_gate (
    .clk         (clk),
    .enable      (go_3),
    .test_enable (scan_en),
    .gated_clk   (index_4_clk)
  );

  always_ff @(posedge index_2_clk) begin
    index_2 <= slot_index;
  end

  always_ff @(posedge index_4_clk) begin
    history_index <= index_2;
  end

  // A sector start one cycle after a padding slot gives a second go with the same index
  slot_spacing : assert property (@(posedge clk) disable iff (!rst_n) slot_go |=> !slot_go || (slot_sample && slot_first));

  // Capture, cycle 0
  west_capture u_capture (
    .clk              (clk),
    .rst_n            (rst_n),
    .fe_sample_a      (fe_sample_a),
    .fe_sample_b      (fe_sample_b),
    .fe_valid         (fe_valid),
    .fe_sector_start  (fe_sector_start),
    .capture_valid    (capture_valid),
    .capture_start    (capture_start),
    .capture_sample_a (capture_sample_a),
    .capture_sample_b (capture_sample_b)
  );

  // Working set
  logic [767:0] expected_a;
  logic [767:0] expected_b;

  working_set u_working_set (
    .clk               (clk),
    .scan_en           (scan_en),
    .refresh_a         (refresh_a),
    .refresh_address_a (refresh_address_a),
    .refresh_value_a   (refresh_value_a),
    .refresh_b         (refresh_b),
    .refresh_address_b (refresh_address_b),
    .refresh_value_b   (refresh_value_b),
    .expected_a        (expected_a),
    .expected_b        (expected_b)
  );

  // Branch metrics, cycles 1 and 2
  logic [767:0] branch_metric;

  branch_metric_array u_branch_metric (
    .clk             (clk),
    .scan_en         (scan_en),
    .load_difference (slot_go & slot_sample),
    .load_metric     (sample_2),
    .sample_a        (capture_sample_a),
    .sample_b        (capture_sample_b),
    .expected_a      (expected_a),
    .expected_b      (expected_b),
    .branch_metric   (branch_metric)
  );

  // Survivor loop, cycles 3 and 4
  logic [M-1:0]               survivor_valid;
  logic [M-1:0]               survivor_older;
  logic [M-1:0]               survivor_newer;
  logic [3*M-1:0]             survivor_level;
  logic [14*M-1:0]            survivor_metric;
  logic [3*M-1:0]             survivor_parent;
  logic [3*M-1:0]             cand_step_valid;
  logic [14*6*M-1:0]          cand_metric;
  logic [M-1:0]               parent_newer;
  logic [3*M-1:0]             parent_level;
  logic [3*M*(6*M-1)-1:0]     cand_beat;
  logic [9*M*(M-1)/2-1:0]     cand_equal;
  logic                       zero_valid;
  logic [13:0]                zero_metric;
  logic                       one_valid;
  logic [13:0]                one_metric;

  candidate_network #(.M(M)) u_candidate_network (
    .clk             (clk),
    .scan_en         (scan_en),
    .load            (sample_3),
    .start           (first_3),
    .init_offset     (init_offset),
    .survivor_valid  (survivor_valid),
    .survivor_older  (survivor_older),
    .survivor_newer  (survivor_newer),
    .survivor_level  (survivor_level),
    .survivor_metric (survivor_metric),
    .branch_metric   (branch_metric),
    .cand_step_valid (cand_step_valid),
    .cand_metric     (cand_metric),
    .parent_newer    (parent_newer),
    .parent_level    (parent_level),
    .cand_beat       (cand_beat),
    .cand_equal      (cand_equal)
  );

  survivor_select #(.M(M)) u_survivor_select (
    .clk              (clk),
    .scan_en          (scan_en),
    .update           (sample_4),
    .cand_step_valid  (cand_step_valid),
    .cand_metric      (cand_metric),
    .parent_newer     (parent_newer),
    .parent_level     (parent_level),
    .cand_beat        (cand_beat),
    .cand_equal       (cand_equal),
    .survivor_valid   (survivor_valid),
    .survivor_older   (survivor_older),
    .survivor_newer   (survivor_newer),
    .survivor_level   (survivor_level),
    .survivor_metric  (survivor_metric),
    .survivor_parent  (survivor_parent),
    .best_zero_valid  (zero_valid),
    .best_zero_metric (zero_metric),
    .best_one_valid   (one_valid),
    .best_one_metric  (one_metric)
  );

  // Reliability and history row, cycle 5
  logic [3:0] reliability_value;

  reliability u_reliability (
    .best_bit    (survivor_newer[0]),
    .zero_valid  (zero_valid),
    .zero_metric (zero_metric),
    .one_valid   (one_valid),
    .one_metric  (one_metric),
    .rel_shift   (rel_shift),
    .value       (reliability_value)
  );

  history_row #(.M(M)) u_history_row (
    .sample          (sample_5),
    .first           (first_5),
    .reliability     (reliability_value),
    .survivor_valid  (survivor_valid),
    .survivor_newer  (survivor_newer),
    .survivor_level  (survivor_level),
    .survivor_parent (survivor_parent),
    .row             (history_row)
  );

  assign history_write = go_5;

  // Tentative decision, on the pins in cycle 6
  west_output u_west_output (
    .clk            (clk),
    .rst_n          (rst_n),
    .decide         (sample_5),
    .best_bit       (survivor_newer[0]),
    .best_level     (survivor_level[2:0]),
    .fe_tent_valid  (fe_tent_valid),
    .fe_tent_bit    (fe_tent_bit),
    .fe_tent_offset (fe_tent_offset)
  );

endmodule
