// One LMS step of a response-table word, V' = sat46(V + ((e << 34) >>> step)) with e = 16 * sample - V[45:34]
module lms_update (
  input  logic [45:0] value,
  input  logic [7:0]  sample,
  input  logic [3:0]  step,
  output logic [45:0] updated
);

  logic [5:0]  shift;
  logic [47:0] scaled_sample;
  logic [47:0] scaled_expected;
  logic [47:0] sum;
  logic        overflow;

  // The error is never formed on its own. Both of its terms are scaled by 2^(34 - step) and
  // added to the word in one carry-save sum, which keeps the subtraction off the path from the
  // table read to the refresh of the working set. No bit is lost, so the result is exact.
  assign shift = 6'd34 - {2'b00, step};
  assign scaled_sample = 48'(signed'({sample, 4'b0000})) << shift;
  assign scaled_expected = 48'(signed'(value[45:34])) << shift;
  assign sum = 48'(signed'(value)) + scaled_sample - scaled_expected;

  // Saturate to the 46-bit range
  assign overflow = sum[47:45] != {3{sum[47]}};
  assign updated = overflow ? {sum[47], {45{!sum[47]}}} : sum[45:0];

endmodule
