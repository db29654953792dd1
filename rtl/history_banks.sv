// Path history: four banks of 64 rows, one row per slot, written by the select and read by the
// traceback. Slot t goes to row t mod 64 of bank (t div 64) mod 4. A reset flag per bank marks
// it written since reset, and the flag of the bank being read comes out with its row, so that
// the traceback takes a row of an unwritten bank as padding.
module history_banks (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        history_write,
  input  logic [9:0]  history_index,
  input  logic [63:0] history_row,
  input  logic        read_enable,
  input  logic [1:0]  read_bank,
  input  logic [5:0]  read_row,
  output logic [63:0] read_data,
  output logic        read_written
);

  logic [3:0]  write_enable;
  logic [3:0]  bank_read;
  logic [3:0]  written;
  logic [1:0]  data_bank;
  logic [63:0] bank_data [4];

  // Bank decode
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      write_enable[b] = history_write && history_index[7:6] == b[1:0];
      bank_read[b] = read_enable && read_bank == b[1:0];
    end
  end

  // Written since reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written <= '0;
      read_written <= 1'b0;
    end else begin
      written <= written | write_enable;
      read_written <= written[read_bank];
    end
  end

  // Bank of the row on the read port
  always_ff @(posedge clk) begin
    data_bank <= read_bank;
  end

  assign read_data = bank_data[data_bank];

  // Banks
  regfile_64x64 u_bank0 (
    .clk           (clk),
    .write_enable  (write_enable[0]),
    .write_address (history_index[5:0]),
    .write_data    (history_row),
    .read_enable   (bank_read[0]),
    .read_address  (read_row),
    .read_data     (bank_data[0])
  );

  regfile_64x64 u_bank1 (
    .clk           (clk),
    .write_enable  (write_enable[1]),
    .write_address (history_index[5:0]),
    .write_data    (history_row),
    .read_enable   (bank_read[1]),
    .read_address  (read_row),
    .read_data     (bank_data[1])
  );

  regfile_64x64 u_bank2 (
    .clk           (clk),
    .write_enable  (write_enable[2]),
    .write_address (history_index[5:0]),
    .write_data    (history_row),
    .read_enable   (bank_read[2]),
    .read_address  (read_row),
    .read_data     (bank_data[2])
  );

  regfile_64x64 u_bank3 (
    .clk           (clk),
    .write_enable  (write_enable[3]),
    .write_address (history_index[5:0]),
    .write_data    (history_row),
    .read_enable   (bank_read[3]),
    .read_address  (read_row),
    .read_data     (bank_data[3])
  );

endmodule
