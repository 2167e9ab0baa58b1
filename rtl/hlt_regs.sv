module hlt_regs (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        ring_req,
  input  logic        ring_write,
  input  logic [7:0]  ring_addr,
  input  logic [31:0] ring_wdata,
  output logic        regs_ack,
  output logic [31:0] regs_rdata,

  input  logic        link_up,
  input  logic [8:0]  tag_alloc_ptr,
  input  logic [8:0]  tag_release_ptr,

  input  logic        ev_crc_err,
  input  logic        ev_seq_err,
  input  logic        ev_dup_drop,
  input  logic        ev_proto_err,
  input  logic        ev_nak_rx,
  input  logic        ev_replay_timeout,
  input  logic        ev_stale_rsp,
  input  logic        ev_slot_err,

  output logic [15:0] cfg_replay_timeout,
  output logic [8:0]  cfg_replay_window
);

  localparam logic [7:0]  ADDR_ID             = 8'h00;
  localparam logic [7:0]  ADDR_STATUS         = 8'h01;
  localparam logic [7:0]  ADDR_REPLAY_TIMEOUT = 8'h02;
  localparam logic [7:0]  ADDR_REPLAY_WINDOW  = 8'h03;
  localparam logic [7:0]  ADDR_COUNTER_BASE   = 8'h10;
  localparam int          COUNTERS            = 8;
  localparam logic [31:0] ID_VALUE            = 32'h484C_5401;

  // request crossing
  logic req_sync;
  logic req_seen;
  logic access;

  hlt_sync u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ring_req),
    .q     (req_sync)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_seen <= 1'b0;
    end else begin
      req_seen <= req_sync;
    end
  end

  assign access = req_sync && !req_seen;

  // the address, data and write flag have been steady since before the request rose
  logic write_access;

  assign write_access = access && ring_write;

  // counters
  logic [COUNTERS-1:0] events;
  logic [15:0]         counter [COUNTERS];
  logic [COUNTERS-1:0] counter_clear;

  assign events = {ev_slot_err, ev_stale_rsp, ev_replay_timeout, ev_nak_rx,
                   ev_proto_err, ev_dup_drop, ev_seq_err, ev_crc_err};

  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    assign counter_clear[i] = write_access && ring_addr == ADDR_COUNTER_BASE + 8'(i);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        counter[i] <= '0;
      end else if (counter_clear[i]) begin
        counter[i] <= '0;
      end else if (events[i] && counter[i] != 16'hFFFF) begin
        counter[i] <= counter[i] + 16'd1;
      end
    end
  end

  // configuration
  logic [8:0] window_written;

  assign window_written = (ring_wdata == '0 || ring_wdata > 32'(hlt_pkg::REPLAY_DEPTH)) ? 9'(hlt_pkg::REPLAY_DEPTH) : ring_wdata[8:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_replay_timeout <= 16'd512;
      cfg_replay_window  <= 9'(hlt_pkg::REPLAY_DEPTH);
    end else begin
      if (write_access && ring_addr == ADDR_REPLAY_TIMEOUT) begin
        cfg_replay_timeout <= ring_wdata[15:0];
      end
      if (write_access && ring_addr == ADDR_REPLAY_WINDOW) begin
        cfg_replay_window <= window_written;
      end
    end
  end

  // value after the access
  logic [8:0]  tags_in_use;
  logic [15:0] read_value;

  assign tags_in_use = tag_alloc_ptr - tag_release_ptr;

  always_comb begin
    read_value = '0;
    if (ring_addr == ADDR_ID) begin
      read_value = ID_VALUE[15:0];
    end
    if (ring_addr == ADDR_STATUS) begin
      read_value = {6'd0, tags_in_use, link_up};
    end
    if (ring_addr == ADDR_REPLAY_TIMEOUT) begin
      read_value = ring_write ? ring_wdata[15:0] : cfg_replay_timeout;
    end
    if (ring_addr == ADDR_REPLAY_WINDOW) begin
      read_value = {7'd0, ring_write ? window_written : cfg_replay_window};
    end
    for (int i = 0; i < COUNTERS; i++) begin
      if (ring_addr == ADDR_COUNTER_BASE + 8'(i) && !ring_write) begin
        read_value = counter[i];
      end
    end
  end

  // acknowledge crossing
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      regs_ack <= 1'b0;
    end else if (access) begin
      regs_ack <= 1'b1;
    end else if (!req_sync) begin
      regs_ack <= 1'b0;
    end
  end

  // no reset, so the data stays steady for a ring side that saw the acknowledge before a core reset
  logic [15:0] rdata_low;
  logic        rdata_id;

  always_ff @(posedge clk) begin
    if (access) begin
      rdata_low <= read_value;
      rdata_id  <= ring_addr == ADDR_ID;
    end
  end

  // only the identifier has upper bits, so they are not stored
  assign regs_rdata = {rdata_id ? ID_VALUE[31:16] : 16'd0, rdata_low};

endmodule
