// AXI4-Lite slave of the block, one transaction at a time, on the AXI clock. An accepted
// access is decoded in EXECUTE, where table half-word staging, snapshot reads and errors end at
// once and everything else raises a request to the core and waits for its acknowledge. A table
// word is written low half first into the staging and committed by its high half, and a
// low-half read keeps the high half as a snapshot for the read that follows.
module axi_slave (
  input  logic        axi_clk,
  input  logic        axi_rst_n,
  input  logic        scan_en,

  // AXI4-Lite
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [11:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  // Request to the core
  output logic        request,
  output logic        request_write,
  output logic [11:2] request_address,
  output logic [45:0] request_data,
  input  logic        acknowledge,
  input  logic        acknowledge_error,
  input  logic [45:0] acknowledge_data,
  input  logic        core_up
);

  // One-hot states
  localparam int IDLE = 0;
  localparam int WRITE_ACCEPT = 1;
  localparam int READ_ACCEPT = 2;
  localparam int EXECUTE = 3;
  localparam int WAIT = 4;
  localparam int WRITE_RESPONSE = 5;
  localparam int READ_RESPONSE = 6;

  logic [6:0]  state;
  logic [6:0]  next_state;

  logic        accept_clk;
  logic        write_clk;
  logic        staging_clk;
  logic        snapshot_clk;
  logic        read_clk;

  logic [31:0] write_data;
  logic        staged;
  logic [5:0]  staged_word;
  logic [31:0] staged_data;
  logic        snapshot;
  logic [5:0]  snapshot_word;
  logic [13:0] snapshot_data;
  logic [31:0] read_data;
  logic        error;

  logic        is_register;
  logic        is_table;
  logic        high_half;
  logic [5:0]  word;
  logic        stage;
  logic        commit;
  logic        orphan;
  logic        snapshot_hit;
  logic        needs_core;
  logic        local_error;
  logic        local_end;
  logic        to_core;
  logic        core_end;
  logic        finish;
  logic        end_error;
  logic [31:0] end_data;
  logic        take_snapshot;

  // Handshake outputs
  // s_axi_wstrb is not used, because every write writes the whole register.
  assign s_axi_awready = state[WRITE_ACCEPT];
  assign s_axi_wready = state[WRITE_ACCEPT];
  assign s_axi_arready = state[READ_ACCEPT];
  assign s_axi_bvalid = state[WRITE_RESPONSE];
  assign s_axi_rvalid = state[READ_RESPONSE];
  assign s_axi_bresp = {s_axi_bvalid & error, 1'b0};
  assign s_axi_rresp = {s_axi_rvalid & error, 1'b0};
  assign s_axi_rdata = s_axi_rvalid ? read_data : 32'd0;

  // Accepted address and data
  // These registers carry no reset and hold until the next transaction, because the core
  // passes them to the table port. A table write that has taken its port therefore still
  // finds its data in the cycle after, even through an AXI reset.
  clock_gate u_accept_gate (
    .clk         (axi_clk),
    .enable      (state[WRITE_ACCEPT] | state[READ_ACCEPT]),
    .test_enable (scan_en),
    .gated_clk   (accept_clk)
  );

  always_ff @(posedge accept_clk) begin
    request_write <= state[WRITE_ACCEPT];
    if (state[WRITE_ACCEPT]) begin
      request_address <= s_axi_awaddr[11:2];
    end else begin
      request_address <= s_axi_araddr[11:2];
    end
  end

  clock_gate u_write_gate (
    .clk         (axi_clk),
    .enable      (state[WRITE_ACCEPT]),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_data <= s_axi_wdata;
  end

  // Address decode
  // Registers at 0x000 to 0x018, table A at 0x400 and table B at 0x500, two words each entry.
  assign is_register = request_address[11:5] == 7'd0 && request_address[4:2] != 3'd7;
  assign is_table = request_address[11:9] == 3'b010;
  assign high_half = request_address[2];
  assign word = request_address[8:3];

  // Local endings
  assign stage = is_table & request_write & ~high_half;
  assign commit = staged & staged_word == word;
  assign orphan = is_table & request_write & high_half & ~commit;
  assign snapshot_hit = is_table & ~request_write & high_half & snapshot & snapshot_word == word;
  assign needs_core = (is_register | is_table) & ~stage & ~orphan & ~snapshot_hit;
  assign local_error = ~(is_register | is_table) | orphan | (needs_core & ~core_up);
  assign local_end = stage | snapshot_hit | local_error;

  // A new request waits while the acknowledge of the last one is still high.
  assign to_core = needs_core & core_up & ~acknowledge;

  // Core endings
  assign core_end = ~core_up | acknowledge;

  // Response
  assign finish = (state[EXECUTE] & local_end) | (state[WAIT] & core_end);
  assign end_error = state[EXECUTE] ? local_error : ~core_up | acknowledge_error;

  always_comb begin
    end_data = 32'd0;
    if (state[EXECUTE] & snapshot_hit) begin
      end_data[13:0] = snapshot_data;
    end
    if (state[WAIT] & core_up & ~acknowledge_error) begin
      if (is_table & high_half) begin
        end_data[13:0] = acknowledge_data[45:32];
      end else begin
        end_data = acknowledge_data[31:0];
      end
    end
  end

  // Request data
  // A table write sends the staged low half under its own high half.
  assign request_data[45:32] = write_data[13:0];
  assign request_data[31:0] = is_table ? staged_data : write_data;

  // State
  always_comb begin
    next_state = '0;
    case (1'b1)
      state[IDLE]: begin
        if (s_axi_awvalid & s_axi_wvalid) begin
          next_state[WRITE_ACCEPT] = 1'b1;
        end else if (s_axi_arvalid) begin
          next_state[READ_ACCEPT] = 1'b1;
        end else begin
          next_state[IDLE] = 1'b1;
        end
      end
      state[WRITE_ACCEPT], state[READ_ACCEPT]: begin
        next_state[EXECUTE] = 1'b1;
      end
      state[EXECUTE]: begin
        if (local_end) begin
          next_state[WRITE_RESPONSE] = request_write;
          next_state[READ_RESPONSE] = ~request_write;
        end else if (to_core) begin
          next_state[WAIT] = 1'b1;
        end else begin
          next_state[EXECUTE] = 1'b1;
        end
      end
      state[WAIT]: begin
        if (core_end) begin
          next_state[WRITE_RESPONSE] = request_write;
          next_state[READ_RESPONSE] = ~request_write;
        end else begin
          next_state[WAIT] = 1'b1;
        end
      end
      state[WRITE_RESPONSE]: begin
        next_state[IDLE] = s_axi_bready;
        next_state[WRITE_RESPONSE] = ~s_axi_bready;
      end
      state[READ_RESPONSE]: begin
        next_state[IDLE] = s_axi_rready;
        next_state[READ_RESPONSE] = ~s_axi_rready;
      end
      default: begin
        next_state[IDLE] = 1'b1;
      end
    endcase
  end

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      state <= 7'd1 << IDLE;
    end else begin
      state <= next_state;
    end
  end

  assign request = state[WAIT];

  // Staging and snapshot flags
  // Every high-half write ends the staging, and every write to a table address clears the
  // snapshot, whatever the outcome.
  assign take_snapshot = state[WAIT] & acknowledge & core_up & is_table & ~request_write & ~high_half;

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      staged <= 1'b0;
      snapshot <= 1'b0;
    end else if (state[EXECUTE] & (local_end | to_core)) begin
      if (is_table & request_write) begin
        staged <= ~high_half;
        snapshot <= 1'b0;
      end
      if (snapshot_hit) begin
        snapshot <= 1'b0;
      end
    end else if (take_snapshot) begin
      snapshot <= 1'b1;
    end
  end

  // Staged low half
  clock_gate u_staging_gate (
    .clk         (axi_clk),
    .enable      (state[EXECUTE] & stage),
    .test_enable (scan_en),
    .gated_clk   (staging_clk)
  );

  always_ff @(posedge staging_clk) begin
    staged_word <= word;
    staged_data <= write_data;
  end

  // Snapshot of a high half
  clock_gate u_snapshot_gate (
    .clk         (axi_clk),
    .enable      (take_snapshot),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot_word <= word;
    snapshot_data <= acknowledge_data[45:32];
  end

  // Read data and response
  clock_gate u_read_gate (
    .clk         (axi_clk),
    .enable      (finish),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= end_data;
    error <= end_error;
  end

endmodule
