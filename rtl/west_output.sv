// Tentative decision registers at the west edge
module west_output (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       decide,
  input  logic       best_bit,
  input  logic [2:0] best_level,
  output logic       fe_tent_valid,
  output logic       fe_tent_bit,
  output logic [2:0] fe_tent_offset
);

  // The data bits are reset and cleared between decisions, so the
  // port never shows an unknown value.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fe_tent_valid <= 1'b0;
      fe_tent_bit <= 1'b0;
      fe_tent_offset <= '0;
    end else begin
      fe_tent_valid <= decide;
      fe_tent_bit <= decide & best_bit;
      fe_tent_offset <= decide ? best_level : 3'd0;
    end
  end

endmodule
