// Control and status registers of the core domain, and the core side of the request
// handshake with the AXI slave. A request is taken when it is high, the acknowledge is low and
// no table access is pending. A register access completes in that cycle. A table access stays
// pending until the back end answers with table_done, and a withdrawn request drops it at once.
module core_registers (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Request from the AXI slave
  input  logic        request,
  input  logic        request_write,
  input  logic [11:2] request_address,
  input  logic [45:0] request_data,
  output logic        acknowledge,
  output logic        acknowledge_error,
  output logic [45:0] acknowledge_data,
  output logic        core_up,

  // Table port
  output logic        table_request,
  output logic        table_write,
  output logic        table_select,
  output logic [4:0]  table_word,
  output logic [45:0] table_write_data,
  input  logic        table_done,
  input  logic [45:0] table_read_data,

  // Events
  input  logic        idle,
  input  logic        framing_error,
  input  logic        word_dropped,
  input  logic        low_reliability,
  input  logic        adaptation_skipped,

  // CTRL fields
  output logic [2:0]  init_offset,
  output logic [3:0]  rel_shift,
  output logic [3:0]  step,
  output logic        adapt_a,
  output logic        adapt_b
);

  localparam logic [31:0] BLOCK_ID = 32'h5044_0001;

  localparam int ID = 0;
  localparam int CTRL = 1;
  localparam int STATUS = 2;
  localparam int COUNTERS = 3;

  logic        take;
  logic        table_pending;
  logic        table_access;
  logic        register_write;
  logic        table_answer;
  logic        load_answer;
  logic [6:0]  select;
  logic [6:0]  write_strobe;
  logic [31:0] read_data;
  logic [3:0]  count_event;
  logic [15:0] count [4];
  logic [3:0]  count_clk;
  logic        overflow;
  logic        framing;
  logic        ctrl_clk;
  logic        answer_clk;

  // Request decode
  // The AXI slave sends only mapped addresses, so bit 10 tells the tables from the registers.
  assign take = request & ~acknowledge & ~table_pending;
  assign table_access = request_address[10];
  assign register_write = take & ~table_access & request_write;

  always_comb begin
    for (int r = 0; r < 7; r++) begin
      select[r] = request_address[4:2] == r[2:0];
      write_strobe[r] = register_write & select[r];
    end
  end

  // Table request
  // The AXI slave holds the address, direction and data until its next transaction, also
  // through its own reset. The request is masked as soon as it is withdrawn, so the back end
  // never takes the port for a request that is gone.
  assign table_request = table_pending & request;
  assign table_write = request_write;
  assign table_select = request_address[8];
  assign table_word = request_address[7:3];
  assign table_write_data = request_data;
  assign table_answer = table_done & table_request;

  // Handshake
  // Every error is decided in the AXI domain, and a write to ID is ignored.
  assign acknowledge_error = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_up <= 1'b0;
      table_pending <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      core_up <= 1'b1;
      if (!request) begin
        table_pending <= 1'b0;
        acknowledge <= 1'b0;
      end else if (take) begin
        table_pending <= table_access;
        acknowledge <= ~table_access;
      end else if (table_answer) begin
        table_pending <= 1'b0;
        acknowledge <= 1'b1;
      end
    end
  end

  // Answer data
  assign load_answer = (take & ~table_access & ~request_write) | table_answer;

  clock_gate u_answer_gate (
    .clk         (clk),
    .enable      (load_answer),
    .test_enable (scan_en),
    .gated_clk   (answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    if (table_pending) begin
      acknowledge_data <= table_read_data;
    end else begin
      acknowledge_data <= {14'd0, read_data};
    end
  end

  // CTRL
  clock_gate u_ctrl_gate (
    .clk         (clk),
    .enable      (write_strobe[CTRL] | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (ctrl_clk)
  );

  always_ff @(posedge ctrl_clk) begin
    if (!rst_n) begin
      adapt_a <= 1'b0;
      adapt_b <= 1'b0;
      init_offset <= 3'd4;
      rel_shift <= 4'd4;
      step <= 4'd6;
    end else begin
      adapt_a <= request_data[0];
      adapt_b <= request_data[1];
      init_offset <= request_data[6:4];
      rel_shift <= request_data[11:8];
      step <= request_data[15:12];
    end
  end

  // STATUS
  // An event in the cycle of a write-one-to-clear keeps the bit set.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overflow <= 1'b0;
      framing <= 1'b0;
    end else begin
      overflow <= word_dropped | (overflow & ~(write_strobe[STATUS] & request_data[1]));
      framing <= framing_error | (framing & ~(write_strobe[STATUS] & request_data[2]));
    end
  end

  // Event counters
  // FRAMING_COUNT, DROP_COUNT, LOWREL_COUNT and SKIP_COUNT, in address order. The gate opens
  // only for an event, a clearing write or the reset, so a count steps at every opening. A
  // clearing write in the cycle of an event leaves the count at 1, so no event is lost.
  assign count_event = {adaptation_skipped, low_reliability, word_dropped, framing_error};

  for (genvar c = 0; c < 4; c++) begin : g_counter
    clock_gate u_count_gate (
      .clk         (clk),
      .enable      (count_event[c] | write_strobe[COUNTERS + c] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (count_clk[c])
    );

    logic [15:0] value;

    always_ff @(posedge count_clk[c]) begin
      if (!rst_n) begin
        value <= 16'd0;
      end else if (write_strobe[COUNTERS + c]) begin
        value <= {15'd0, count_event[c]};
      end else if (value != 16'hffff) begin
        value <= value + 16'd1;
      end
    end

    assign count[c] = value;
  end

  // Read data
  always_comb begin
    read_data = 32'd0;
    if (select[ID]) begin
      read_data = BLOCK_ID;
    end
    if (select[CTRL]) begin
      read_data[0] = adapt_a;
      read_data[1] = adapt_b;
      read_data[6:4] = init_offset;
      read_data[11:8] = rel_shift;
      read_data[15:12] = step;
    end
    if (select[STATUS]) begin
      read_data[2:0] = {framing, overflow, idle};
    end
    for (int c = 0; c < 4; c++) begin
      if (select[COUNTERS + c]) begin
        read_data[15:0] = count[c];
      end
    end
  end

endmodule
