// First half of the survivor loop (cycle 3). Each survivor is expanded into six candidates
// (new bit, offset step -1, 0 or +1), which pull their branch metric by context and new level
// and add the survivor's metric less that of slot 0, saturating at the metric range.
// Every candidate pair is then compared and checked for equal state, and the loop register
// takes the metrics with the pair flags for the select in cycle 4.
module candidate_network #(
  parameter int M = 4
) (
  input  logic                    clk,
  input  logic                    scan_en,
  input  logic                    load,
  input  logic                    start,
  input  logic [2:0]              init_offset,
  input  logic [M-1:0]            survivor_valid,
  input  logic [M-1:0]            survivor_older,
  input  logic [M-1:0]            survivor_newer,
  input  logic [3*M-1:0]          survivor_level,
  input  logic [14*M-1:0]         survivor_metric,
  input  logic [767:0]            branch_metric,
  output logic [3*M-1:0]          cand_step_valid,
  output logic [14*6*M-1:0]       cand_metric,
  output logic [M-1:0]            parent_newer,
  output logic [3*M-1:0]          parent_level,
  output logic [3*M*(6*M-1)-1:0]  cand_beat,
  output logic [9*M*(M-1)/2-1:0]  cand_equal
);

  localparam int N = 6 * M;
  localparam int PAIRS = N * (N - 1) / 2;
  localparam int EQUAL_PAIRS = 9 * M * (M - 1) / 2;

  // Beat flag of the pair j < k
  function automatic int pair_index(input int j, input int k);
    return k * (k - 1) / 2 + j;
  endfunction

  // Equal-state flag of survivors i < h with steps d and e
  function automatic int equal_index(input int i, input int h, input int d, input int e);
    return ((h * (h - 1) / 2 + i) * 3 + d) * 3 + e;
  endfunction

  logic [M-1:0]   source_valid;
  logic [M-1:0]   source_older;
  logic [M-1:0]   source_newer;
  logic [2:0]     source_level [M];
  logic [13:0]    metric_offset [M];

  logic [3*M-1:0] step_valid;
  logic [2:0]     step_level [3*M];
  logic [95:0]    context_row [2*M];
  logic [N-1:0]   valid;
  logic [11:0]    branch [N];
  logic [14:0]    metric_sum [N];
  logic [13:0]    metric [N];
  logic [PAIRS-1:0]       beat;
  logic [EQUAL_PAIRS-1:0] equal;

  // Start state or survivor register
  always_comb begin
    for (int i = 0; i < M; i++) begin
      if (i == 0) begin
        source_valid[i] = start | survivor_valid[i];
        source_older[i] = survivor_older[i] & ~start;
        source_newer[i] = survivor_newer[i] & ~start;
        source_level[i] = start ? init_offset : survivor_level[3*i +: 3];
      end else begin
        source_valid[i] = survivor_valid[i] & ~start;
        source_older[i] = survivor_older[i];
        source_newer[i] = survivor_newer[i];
        source_level[i] = survivor_level[3*i +: 3];
      end
    end
  end

  // Normalization against slot 0
  always_comb begin
    for (int i = 0; i < M; i++) begin
      if (i == 0) begin
        metric_offset[i] = '0;
      end else begin
        metric_offset[i] = survivor_metric[14*i +: 14] - survivor_metric[13:0];
      end
    end
  end

  // Offset steps
  always_comb begin
    for (int i = 0; i < M; i++) begin
      for (int d = 0; d < 3; d++) begin
        automatic logic [3:0] level_sum = {1'b0, source_level[i]} + 4'(d) - 4'd1;
        step_level[3*i+d] = level_sum[2:0];
        step_valid[3*i+d] = source_valid[i] & ~level_sum[3];
      end
    end
  end

  // Branch metrics by context, then by new level
  always_comb begin
    for (int i = 0; i < M; i++) begin
      for (int b = 0; b < 2; b++) begin
        context_row[2*i+b] = branch_metric[96 * ({source_older[i], source_newer[i], 1'(b)}) +: 96];
        for (int d = 0; d < 3; d++) begin
          automatic int k = 6 * i + 3 * b + d;
          valid[k] = step_valid[3*i+d];
          branch[k] = context_row[2*i+b][12 * step_level[3*i+d] +: 12];
          metric_sum[k] = {1'b0, metric_offset[i]} + {3'b000, branch[k]};
          metric[k] = metric_sum[k][14] ? 14'h3fff : metric_sum[k][13:0];
        end
      end
    end
  end

  // Pairwise order
  always_comb begin
    for (int k = 1; k < N; k++) begin
      for (int j = 0; j < k; j++) begin
        beat[pair_index(j, k)] = valid[j] & (~valid[k] | (metric[j] <= metric[k]));
      end
    end
  end

  // Equal states
  // Only candidates of different survivors with the same new bit can share a state, and
  // their flag does not depend on that bit, so one flag serves both.
  always_comb begin
    for (int h = 1; h < M; h++) begin
      for (int i = 0; i < h; i++) begin
        for (int d = 0; d < 3; d++) begin
          for (int e = 0; e < 3; e++) begin
            equal[equal_index(i, h, d, e)] = step_valid[3*i+d] & step_valid[3*h+e] & (source_newer[i] == source_newer[h]) & (step_level[3*i+d] == step_level[3*h+e]);
          end
        end
      end
    end
  end

  // Loop register
  logic loop_clk;

  clock_gate u_loop_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (loop_clk)
  );

  always_ff @(posedge loop_clk) begin
    cand_step_valid <= step_valid;
    for (int k = 0; k < N; k++) begin
      cand_metric[14*k +: 14] <= metric[k];
    end
    parent_newer <= source_newer;
    for (int i = 0; i < M; i++) begin
      parent_level[3*i +: 3] <= source_level[i];
    end
    cand_beat <= beat;
    cand_equal <= equal;
  end

endmodule
