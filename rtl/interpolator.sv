// Working-set refresh for one reader. A table write of coarse point p in context c sets level
// 2p to the new expected sample, recomputes the odd levels beside it as the mean of their
// neighbours, and for p of 2 or 3 extrapolates level 7 from levels 4 and 6. Only the levels
// that change are enabled, and the new values are shared by all contexts.
module interpolator (
  input  logic         refresh,
  input  logic [4:0]   address,
  input  logic [11:0]  value,
  input  logic [767:0] expected,
  output logic [63:0]  level_write,
  output logic [95:0]  level_value
);

  logic [2:0]         word_context;
  logic [1:0]         point;
  logic signed [11:0] old_even [4];
  logic [7:0]         changed;

  assign word_context = address[4:2];
  assign point = address[1:0];

  // Even levels of the addressed context
  always_comb begin
    for (int q = 0; q < 4; q++) begin
      old_even[q] = expected[12 * (8 * word_context + 2 * q) +: 12];
    end
  end

  // Levels that a write of this point changes
  always_comb begin
    for (int q = 0; q < 4; q++) begin
      changed[2*q] = (point == 2'(q));
    end
    for (int q = 0; q < 3; q++) begin
      changed[2*q+1] = (point == 2'(q)) | (point == 2'(q + 1));
    end
    changed[7] = point[1];
  end

  // Enables by context and level
  always_comb begin
    for (int c = 0; c < 8; c++) begin
      for (int l = 0; l < 8; l++) begin
        level_write[8*c+l] = refresh & (word_context == 3'(c)) & changed[l];
      end
    end
  end

  // New values
  logic signed [11:0] even_value;
  logic signed [11:0] odd_value [3];
  logic signed [11:0] level_four;
  logic signed [11:0] level_six;
  logic signed [14:0] extrapolation;
  logic signed [13:0] half_extrapolation;
  logic signed [11:0] last_value;

  assign even_value = value;

  always_comb begin
    for (int q = 0; q < 3; q++) begin
      automatic logic signed [11:0] other = (point == 2'(q)) ? old_even[q+1] : old_even[q];
      automatic logic signed [12:0] sum = 13'(even_value) + 13'(other);
      odd_value[q] = sum[12:1];
    end
  end

  assign level_four = (point == 2'd2) ? even_value : old_even[2];
  assign level_six = (point == 2'd3) ? even_value : old_even[3];
  assign extrapolation = 15'(level_six) + 15'(level_six) + 15'(level_six) - 15'(level_four);
  assign half_extrapolation = extrapolation[14:1];

  always_comb begin
    if (half_extrapolation > 14'sd2047) begin
      last_value = 12'sd2047;
    end else if (half_extrapolation < -14'sd2048) begin
      last_value = -12'sd2048;
    end else begin
      last_value = half_extrapolation[11:0];
    end
  end

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      level_value[24*q +: 12] = even_value;
    end
    for (int q = 0; q < 3; q++) begin
      level_value[24*q+12 +: 12] = odd_value[q];
    end
    level_value[84 +: 12] = last_value;
  end

endmodule
