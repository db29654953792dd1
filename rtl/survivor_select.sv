// Second half of the survivor loop (cycle 4). A candidate is killed by a better one of the
// same state, and each remaining candidate counts the remaining candidates that beat it;
// that count is its slot in the new survivor register, so slot 0 is the best. The best
// metric of each new bit is also registered here, off the loop, for the reliability.
module survivor_select #(
  parameter int M = 4
) (
  input  logic                    clk,
  input  logic                    scan_en,
  input  logic                    update,
  input  logic [3*M-1:0]          cand_step_valid,
  input  logic [14*6*M-1:0]       cand_metric,
  input  logic [M-1:0]            parent_newer,
  input  logic [3*M-1:0]          parent_level,
  input  logic [3*M*(6*M-1)-1:0]  cand_beat,
  input  logic [9*M*(M-1)/2-1:0]  cand_equal,
  output logic [M-1:0]            survivor_valid,
  output logic [M-1:0]            survivor_older,
  output logic [M-1:0]            survivor_newer,
  output logic [3*M-1:0]          survivor_level,
  output logic [14*M-1:0]         survivor_metric,
  output logic [3*M-1:0]          survivor_parent,
  output logic                    best_zero_valid,
  output logic [13:0]             best_zero_metric,
  output logic                    best_one_valid,
  output logic [13:0]             best_one_metric
);

  localparam int N = 6 * M;

  function automatic int pair_index(input int j, input int k);
    return k * (k - 1) / 2 + j;
  endfunction

  function automatic int equal_index(input int i, input int h, input int d, input int e);
    return ((h * (h - 1) / 2 + i) * 3 + d) * 3 + e;
  endfunction

  logic [N-1:0] valid;
  logic [N-1:0] beats [N];
  logic [N-1:0] equals [N];
  logic [N-1:0] killed;
  logic [N-1:0] alive;
  logic [5:0]   rank [N];
  logic [N-1:0] chosen [M];

  // Full beat and equal matrices, row j beats column k
  // The loop register holds beat(j, k) for j < k only. For a valid k the reverse is its
  // complement, and an invalid k beats nothing.
  always_comb begin
    for (int k = 0; k < N; k++) begin
      valid[k] = cand_step_valid[3 * (k / 6) + k % 3];
    end
    for (int j = 0; j < N; j++) begin
      beats[j] = '0;
      equals[j] = '0;
    end
    for (int k = 1; k < N; k++) begin
      for (int j = 0; j < k; j++) begin
        beats[j][k] = cand_beat[pair_index(j, k)];
        beats[k][j] = valid[k] & ~cand_beat[pair_index(j, k)];
      end
    end
    for (int h = 1; h < M; h++) begin
      for (int i = 0; i < h; i++) begin
        for (int b = 0; b < 2; b++) begin
          for (int d = 0; d < 3; d++) begin
            for (int e = 0; e < 3; e++) begin
              automatic int j = 6 * i + 3 * b + d;
              automatic int k = 6 * h + 3 * b + e;
              equals[j][k] = cand_equal[equal_index(i, h, d, e)];
              equals[k][j] = cand_equal[equal_index(i, h, d, e)];
            end
          end
        end
      end
    end
  end

  // Merge of equal states
  always_comb begin
    for (int k = 0; k < N; k++) begin
      killed[k] = 1'b0;
      for (int j = 0; j < N; j++) begin
        killed[k] = killed[k] | (equals[j][k] & beats[j][k]);
      end
      alive[k] = valid[k] & ~killed[k];
    end
  end

  // Rank among the live candidates
  always_comb begin
    for (int k = 0; k < N; k++) begin
      rank[k] = '0;
      for (int j = 0; j < N; j++) begin
        rank[k] = rank[k] + 6'(alive[j] & beats[j][k]);
      end
    end
  end

  // One-hot choice for each slot
  always_comb begin
    for (int r = 0; r < M; r++) begin
      for (int k = 0; k < N; k++) begin
        chosen[r][k] = alive[k] & (rank[k] == 6'(r));
      end
    end
  end

  // New survivors
  logic [M-1:0]  next_valid;
  logic [M-1:0]  next_older;
  logic [M-1:0]  next_newer;
  logic [2:0]    next_level [M];
  logic [13:0]   next_metric [M];
  logic [2:0]    next_parent [M];

  always_comb begin
    for (int r = 0; r < M; r++) begin
      next_valid[r] = |chosen[r];
      next_older[r] = 1'b0;
      next_newer[r] = 1'b0;
      next_level[r] = '0;
      next_metric[r] = '0;
      next_parent[r] = '0;
      for (int i = 0; i < M; i++) begin
        for (int b = 0; b < 2; b++) begin
          for (int d = 0; d < 3; d++) begin
            automatic int k = 6 * i + 3 * b + d;
            automatic logic [2:0] level = parent_level[3*i +: 3] + 3'(d) - 3'd1;
            next_older[r] = next_older[r] | (chosen[r][k] & parent_newer[i]);
            next_newer[r] = next_newer[r] | (chosen[r][k] & 1'(b));
            next_level[r] = next_level[r] | ({3{chosen[r][k]}} & level);
            next_metric[r] = next_metric[r] | ({14{chosen[r][k]}} & cand_metric[14*k +: 14]);
            next_parent[r] = next_parent[r] | ({3{chosen[r][k]}} & 3'(i));
          end
        end
      end
    end
  end

  // Best metric of each new bit
  logic [N-1:0] best;
  logic         zero_valid;
  logic         one_valid;
  logic [13:0]  zero_metric;
  logic [13:0]  one_metric;

  always_comb begin
    for (int k = 0; k < N; k++) begin
      best[k] = valid[k];
      for (int j = 0; j < N; j++) begin
        if ((j % 6) / 3 == (k % 6) / 3) begin
          best[k] = best[k] & ~beats[j][k];
        end
      end
    end
    zero_valid = 1'b0;
    one_valid = 1'b0;
    zero_metric = '0;
    one_metric = '0;
    for (int k = 0; k < N; k++) begin
      if ((k % 6) < 3) begin
        zero_valid = zero_valid | valid[k];
        zero_metric = zero_metric | ({14{best[k]}} & cand_metric[14*k +: 14]);
      end else begin
        one_valid = one_valid | valid[k];
        one_metric = one_metric | ({14{best[k]}} & cand_metric[14*k +: 14]);
      end
    end
  end

  // Survivor register
  logic survivor_clk;

  clock_gate u_survivor_gate (
    .clk         (clk),
    .enable      (update),
    .test_enable (scan_en),
    .gated_clk   (survivor_clk)
  );

  always_ff @(posedge survivor_clk) begin
    survivor_valid <= next_valid;
    survivor_older <= next_older;
    survivor_newer <= next_newer;
    for (int r = 0; r < M; r++) begin
      survivor_level[3*r +: 3] <= next_level[r];
      survivor_metric[14*r +: 14] <= next_metric[r];
      survivor_parent[3*r +: 3] <= next_parent[r];
    end
    best_zero_valid <= zero_valid;
    best_zero_metric <= zero_metric;
    best_one_valid <= one_valid;
    best_one_metric <= one_metric;
  end

endmodule
