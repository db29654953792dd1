// Reversal buffers: the traceback writes each decoded block into the buffer of its parity, and
// at the go cycle of slot s the decision of slot s - 196 is read for the record register. A
// reset flag per buffer marks it written since reset. A decision read from an unwritten buffer,
// or lost to a traceback write in the same cycle, comes out as padding.
module reversal_buffers (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       trace_write,
  input  logic       trace_buffer,
  input  logic [5:0] trace_row,
  input  logic [9:0] trace_decision,
  input  logic       slot_go,
  input  logic [9:0] slot_index,
  output logic [9:0] final_decision
);

  logic [9:0]  record_slot;
  logic [1:0]  write_hit;
  logic [1:0]  read_hit;
  logic [1:0]  written;
  logic        read_buffer;
  logic        read_padding;
  logic [27:0] buffer_data [2];
  logic [27:0] read_word;

  assign record_slot = slot_index - 10'd196;

  // Port of each buffer
  // The traceback writes a buffer only while no decision of it is due, except right after an
  // idle period, when the decisions due are padding. The write then takes the port.
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      write_hit[p] = trace_write && trace_buffer == p[0];
      read_hit[p] = slot_go && record_slot[6] == p[0];
    end
  end

  // Written since reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written <= 2'b00;
      read_padding <= 1'b1;
    end else begin
      written <= written | write_hit;
      read_padding <= !written[record_slot[6]] || write_hit[record_slot[6]];
    end
  end

  always_ff @(posedge clk) begin
    read_buffer <= record_slot[6];
  end

  // Decision of slot s - 196
  assign read_word = buffer_data[read_buffer];
  assign final_decision = {read_word[9] || read_padding, read_word[8:0]};

  // Buffers
  ram_64x28 u_buffer0 (
    .clk        (clk),
    .enable     (write_hit[0] || read_hit[0]),
    .write      (write_hit[0]),
    .address    (write_hit[0] ? trace_row : record_slot[5:0]),
    .write_data ({18'd0, trace_decision}),
    .read_data  (buffer_data[0])
  );

  ram_64x28 u_buffer1 (
    .clk        (clk),
    .enable     (write_hit[1] || read_hit[1]),
    .write      (write_hit[1]),
    .address    (write_hit[1] ? trace_row : record_slot[5:0]),
    .write_data ({18'd0, trace_decision}),
    .read_data  (buffer_data[1])
  );

endmodule
