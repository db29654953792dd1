// History row of one slot: parent, new bit and level of every survivor, then the flags
module history_row #(
  parameter int M = 4
) (
  input  logic          sample,
  input  logic          first,
  input  logic [3:0]    reliability,
  input  logic [M-1:0]  survivor_valid,
  input  logic [M-1:0]  survivor_newer,
  input  logic [3*M-1:0] survivor_level,
  input  logic [3*M-1:0] survivor_parent,
  output logic [63:0]   row
);

  always_comb begin
    row = '0;

    // Slot fields; a padding row points every slot at itself
    for (int i = 0; i < M; i++) begin
      if (survivor_valid[i]) begin
        row[7*i+4 +: 3] = sample ? survivor_parent[3*i +: 3] : 3'(i);
        row[7*i+3] = survivor_newer[i];
        row[7*i +: 3] = survivor_level[3*i +: 3];
      end
    end

    // Flags
    row[7*M +: 4] = sample ? reliability : 4'd0;
    row[7*M+4] = sample & first;
    row[7*M+5] = ~sample;
  end

endmodule
