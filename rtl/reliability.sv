// Reliability of the tentative bit: the metric gap to the best candidate of the other bit
module reliability (
  input  logic        best_bit,
  input  logic        zero_valid,
  input  logic [13:0] zero_metric,
  input  logic        one_valid,
  input  logic [13:0] one_metric,
  input  logic [3:0]  rel_shift,
  output logic [3:0]  value
);

  logic        other_valid;
  logic [13:0] other_metric;
  logic [13:0] best_metric;
  logic [13:0] gap;
  logic [13:0] scaled;

  assign other_valid = best_bit ? zero_valid : one_valid;
  assign other_metric = best_bit ? zero_metric : one_metric;
  assign best_metric = best_bit ? one_metric : zero_metric;
  assign gap = other_metric - best_metric;
  assign scaled = gap >> rel_shift;

  // No candidate of the other bit counts as the largest gap
  assign value = (!other_valid || scaled > 14'd15) ? 4'd15 : scaled[3:0];

endmodule
