module hlt_tx_link (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         link_up,
  input  logic [9:0]   rx_expected_seq,
  input  logic         rx_nak_request,
  input  logic         rx_ack_request,
  input  logic         rx_ack_valid,
  input  logic [9:0]   rx_ack_seq,
  input  logic         rx_ack_nak,

  input  logic         credit_return_cmd,
  input  logic         credit_return_data,

  input  logic         rsp_valid,
  output logic         rsp_ready,
  input  logic [15:0]  rsp_host_tag,
  input  logic         rsp_error,
  input  logic [511:0] rsp_data,

  input  logic         wrcpl_valid,
  output logic         wrcpl_ready,
  input  logic [15:0]  wrcpl_host_tag,

  input  logic [15:0]  cfg_replay_timeout,
  input  logic [8:0]   cfg_replay_window,

  output logic         phy_tx_valid,
  output logic [511:0] phy_tx_flit,

  output logic         ev_nak_rx,
  output logic         ev_replay_timeout
);

  import hlt_pkg::*;

  localparam int FLIT_BITS  = 480;
  localparam int CHUNKS     = 16;
  localparam int CHUNK_BITS = 30;
  localparam int MACROS     = 4;

  // crc-32 columns: bit j of CRC_MASK[k][j] lists the bits of chunk k that feed crc bit j
  typedef logic [CHUNKS-1:0][31:0][CHUNK_BITS-1:0] crc_mask_t;

  function automatic crc_mask_t crc_masks();
    crc_mask_t    masks;
    crc_columns_t columns;
    columns = crc32_columns();
    for (int i = 0; i < FLIT_BITS; i++) begin
      for (int j = 0; j < 32; j++) begin
        masks[i / CHUNK_BITS][j][i % CHUNK_BITS] = columns[i][j];
      end
    end
    return masks;
  endfunction

  localparam crc_mask_t   CRC_MASK = crc_masks();
  localparam logic [31:0] CRC_ZERO = crc32_480('0);

  localparam logic [31:0] INIT_HEADER = {30'd0, KIND_INIT};
  localparam logic [31:0] IDLE_HEADER = {30'd0, KIND_IDLE};

  // The sequence, replay, timer and credit state starts again whenever the link goes down. The packer gets a
  // registered copy, and drops what the reorder buffer and the completion queue hand it while the link is down.
  logic link_rst_n;
  logic pack_rst_n;

  assign link_rst_n = rst_n & link_up;

  always_ff @(posedge clk) begin
    pack_rst_n <= link_rst_n;
  end

  // response packing
  logic         pack_valid;
  logic         pack_take;
  logic         pack_is_data;
  logic [2:0]   pack_slots;
  logic [447:0] pack_payload;

  hlt_tx_pack u_pack (
    .clk            (clk),
    .rst_n          (pack_rst_n),
    .scan_en        (scan_en),
    .rsp_valid      (rsp_valid),
    .rsp_ready      (rsp_ready),
    .rsp_host_tag   (rsp_host_tag),
    .rsp_error      (rsp_error),
    .rsp_data       (rsp_data),
    .wrcpl_valid    (wrcpl_valid),
    .wrcpl_ready    (wrcpl_ready),
    .wrcpl_host_tag (wrcpl_host_tag),
    .pack_valid     (pack_valid),
    .pack_take      (pack_take),
    .pack_is_data   (pack_is_data),
    .pack_slots     (pack_slots),
    .pack_payload   (pack_payload)
  );

  // pacing: every eleventh cycle is left empty
  // the slot flags are registered a cycle ahead to keep the select shallow
  logic [3:0] pace_count;
  logic       slot_open;
  logic       read_slot_open;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pace_count     <= '0;
      slot_open      <= 1'b1;
      read_slot_open <= 1'b1;
    end else begin
      pace_count     <= pace_count == 4'd10 ? 4'd0 : pace_count + 4'd1;
      slot_open      <= pace_count != 4'd9;
      read_slot_open <= pace_count != 4'd7;
    end
  end

  // received acknowledgements, registered once
  logic       ack_valid;
  logic [9:0] ack_seq;
  logic       ack_nak;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_valid <= 1'b0;
    end else begin
      ack_valid <= rx_ack_valid && link_up;
    end
  end

  always_ff @(posedge clk) begin
    ack_seq <= rx_ack_seq;
    ack_nak <= rx_ack_nak;
  end

  // outstanding window, kept as a count and with the window check registered
  logic [9:0] next_seq;
  logic [9:0] ack_ptr;
  logic [9:0] outstanding;
  logic [9:0] ack_offset;
  logic       ack_in_window;
  logic       window_advance;
  logic       window_open;
  logic       nak_replay;
  logic [9:0] outstanding_kept;

  assign ack_offset       = ack_seq - ack_ptr;
  assign ack_in_window    = ack_valid && ack_offset <= outstanding;
  assign window_advance   = ack_in_window && ack_offset != '0;
  assign nak_replay       = ack_in_window && ack_nak;
  assign outstanding_kept = outstanding - (ack_in_window ? ack_offset : 10'd0);

  // replay timer, loaded at every restart so a new timeout applies from then
  logic [15:0] timer;
  logic        timer_restart;
  logic        timeout_replay;

  assign timeout_replay = outstanding != '0 && timer == '0 && !window_advance && !nak_replay;
  assign timer_restart  = window_advance || nak_replay || timeout_replay || outstanding == '0;

  always_ff @(posedge clk) begin
    if (!link_rst_n) begin
      timer <= '0;
    end else if (timer_restart) begin
      timer <= cfg_replay_timeout;
    end else if (timer != '0) begin
      timer <= timer - 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_nak_rx         <= 1'b0;
      ev_replay_timeout <= 1'b0;
    end else begin
      ev_nak_rx         <= nak_replay;
      ev_replay_timeout <= timeout_replay;
    end
  end

  // replay reads
  // a read is issued only where its flit will meet an open slot two cycles later
  logic          replay_active;
  logic [9:0]    replay_ptr;
  logic          replay_restart;
  logic          replay_read;
  logic          replay_landing;
  logic          replay_valid;
  logic [479:0]  replay_flit;
  logic [479:23] replay_high;
  logic [11:0]   replay_low;
  logic          replay_clk;
  logic [511:0]  replay_rdata;

  assign replay_restart = nak_replay || timeout_replay;
  assign replay_read    = replay_active && replay_ptr != next_seq && read_slot_open;

  always_ff @(posedge clk) begin
    if (!link_rst_n) begin
      replay_active  <= 1'b0;
      replay_ptr     <= '0;
      replay_landing <= 1'b0;
      replay_valid   <= 1'b0;
    end else if (replay_restart) begin
      replay_active  <= 1'b1;
      replay_ptr     <= nak_replay ? ack_seq : ack_ptr;
      replay_landing <= 1'b0;
      replay_valid   <= 1'b0;
    end else begin
      if (replay_active && replay_ptr == next_seq && !replay_landing && !replay_valid) begin
        replay_active <= 1'b0;
      end
      if (replay_read) begin
        replay_ptr <= replay_ptr + 10'd1;
      end
      replay_landing <= replay_read;
      replay_valid   <= replay_landing;
    end
  end

  // retiming register on the replay read bus, ahead of the select
  hlt_clock_gate u_replay_gate (
    .clk         (clk),
    .enable      (replay_landing),
    .test_enable (scan_en),
    .gated_clk   (replay_clk)
  );

  // the ack and nak bits are stored as 0 and not retimed
  always_ff @(posedge replay_clk) begin
    replay_high <= replay_rdata[479:23];
    replay_low  <= replay_rdata[11:0];
  end

  assign replay_flit = {replay_high, 11'd0, replay_low};

  // credits
  logic [5:0] cmd_credits_due;
  logic [5:0] data_credits_due;
  logic [2:0] cmd_credits_sent;
  logic [2:0] data_credits_sent;
  logic       credits_due;
  logic [5:0] cmd_credits_after;
  logic [5:0] data_credits_after;

  assign cmd_credits_sent   = cmd_credits_due > 6'd7 ? 3'd7 : cmd_credits_due[2:0];
  assign data_credits_sent  = data_credits_due > 6'd7 ? 3'd7 : data_credits_due[2:0];
  assign credits_due        = cmd_credits_due != '0 || data_credits_due != '0;
  assign cmd_credits_after  = cmd_credits_due - 6'(cmd_credits_sent);
  assign data_credits_after = data_credits_due - 6'(data_credits_sent);

  // flit select
  logic [9:0] last_ack;
  logic       nak_pending;
  logic       ack_pending;
  logic       flit_valid;
  logic       flit_carries_ack;
  logic       ack_due;
  logic       send_replay;
  logic       send_new;
  logic       send_init;
  logic       send_idle;
  logic       send_any;

  assign ack_due     = link_up && !(flit_valid && flit_carries_ack) &&
                       (rx_expected_seq != last_ack || nak_pending || rx_nak_request || ack_pending || rx_ack_request);
  assign send_replay = replay_valid;
  assign send_new    = link_up && !replay_active && window_open && slot_open && (pack_valid || credits_due);
  assign send_init   = !link_up && slot_open;
  assign send_idle   = ack_due && slot_open && !send_replay && !send_new;
  assign send_any    = send_replay || send_new || send_init || send_idle;
  assign pack_take   = send_new && pack_valid;

  logic [1:0]   new_kind;
  logic [2:0]   new_slots;
  logic [31:0]  new_header;
  logic [447:0] new_payload;
  logic [479:0] new_flit;
  logic [479:0] select_flit;

  assign new_kind    = pack_valid && pack_is_data ? KIND_DATA : KIND_COMMAND;
  assign new_slots   = pack_valid ? pack_slots : 3'd0;
  assign new_payload = pack_valid ? pack_payload : '0;
  assign new_header  = {data_credits_sent, cmd_credits_sent, new_slots, 1'b0, 10'd0, next_seq, new_kind};
  assign new_flit    = {new_payload, new_header};

  always_comb begin
    select_flit = '0;
    if (send_replay) begin
      select_flit = replay_flit;
    end else if (send_new) begin
      select_flit = new_flit;
    end else if (send_init) begin
      select_flit[31:0] = INIT_HEADER;
    end else begin
      select_flit[31:0] = IDLE_HEADER;
    end
  end

  // sequence and credit state
  always_ff @(posedge clk) begin
    if (!link_rst_n) begin
      next_seq         <= '0;
      ack_ptr          <= '0;
      outstanding      <= '0;
      window_open      <= 1'b1;
      cmd_credits_due  <= 6'(CMD_RING_DEPTH);
      data_credits_due <= 6'(DATA_RING_DEPTH);
    end else begin
      if (ack_in_window) begin
        ack_ptr <= ack_seq;
      end
      if (send_new) begin
        next_seq         <= next_seq + 10'd1;
        outstanding      <= outstanding_kept + 10'd1;
        window_open      <= outstanding_kept + 10'd1 < {1'b0, cfg_replay_window};
        cmd_credits_due  <= cmd_credits_after + 6'(credit_return_cmd);
        data_credits_due <= data_credits_after + 6'(credit_return_data);
      end else begin
        outstanding      <= outstanding_kept;
        window_open      <= outstanding_kept < {1'b0, cfg_replay_window};
        cmd_credits_due  <= cmd_credits_due + 6'(credit_return_cmd);
        data_credits_due <= data_credits_due + 6'(credit_return_data);
      end
    end
  end

  // replay buffer: written with every new sequenced flit, read only during a replay
  logic       replay_ce;
  logic [7:0] replay_addr;

  // flits are kept by sequence number modulo the replay depth
  localparam int REPLAY_ADDR_BITS = $clog2(REPLAY_DEPTH);

  assign replay_ce   = send_new || replay_read;
  assign replay_addr = 8'(replay_active ? replay_ptr[REPLAY_ADDR_BITS-1:0] : next_seq[REPLAY_ADDR_BITS-1:0]);

  for (genvar m = 0; m < MACROS; m++) begin : g_replay
    logic [127:0] write_word;

    if (m == MACROS - 1) begin : g_top
      assign write_word = {32'd0, new_flit[128*m +: 96]};
    end else begin : g_lower
      assign write_word = new_flit[128*m +: 128];
    end

    hlt_sram_256x128 u_sram (
      .clk   (clk),
      .ce    (replay_ce),
      .we    (send_new),
      .addr  (replay_addr),
      .wdata (write_word),
      .rdata (replay_rdata[128*m +: 128])
    );
  end

  // crc partial sums of 30-bit chunks, with ack and nak at 0 until the final stage
  logic [31:0]   select_partial [CHUNKS];
  logic [31:0]   flit_partial [CHUNKS];
  logic [479:23] flit_high;
  logic [11:0]   flit_low;
  logic          flit_clk;

  always_comb begin
    for (int k = 0; k < CHUNKS; k++) begin
      for (int j = 0; j < 32; j++) begin
        select_partial[k][j] = ^(select_flit[CHUNK_BITS*k +: CHUNK_BITS] & CRC_MASK[k][j]);
      end
    end
  end

  hlt_clock_gate u_flit_gate (
    .clk         (clk),
    .enable      (send_any),
    .test_enable (scan_en),
    .gated_clk   (flit_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flit_valid <= 1'b0;
    end else begin
      flit_valid <= send_any;
    end
  end

  always_ff @(posedge flit_clk) begin
    flit_high        <= select_flit[479:23];
    flit_low         <= select_flit[11:0];
    flit_carries_ack <= !send_init;
    flit_partial     <= select_partial;
  end

  // final crc with the ack and nak of the time of sending
  logic [10:0] ack_field;
  logic [29:0] ack_bits;
  logic [31:0] crc;
  logic        port_clk;

  assign ack_field = flit_carries_ack ? {nak_pending || rx_nak_request, rx_expected_seq} : 11'd0;
  assign ack_bits  = {7'd0, ack_field, 12'd0};

  always_comb begin
    crc = CRC_ZERO;
    for (int k = 0; k < CHUNKS; k++) begin
      crc = crc ^ flit_partial[k];
    end
    for (int j = 0; j < 32; j++) begin
      crc[j] = crc[j] ^ ^(ack_bits & CRC_MASK[0][j]);
    end
  end

  always_ff @(posedge clk) begin
    if (!link_rst_n) begin
      last_ack    <= '0;
      nak_pending <= 1'b0;
    end else if (flit_valid && flit_carries_ack) begin
      last_ack    <= rx_expected_seq;
      nak_pending <= 1'b0;
    end else if (rx_nak_request) begin
      nak_pending <= 1'b1;
    end
  end

  // A replayed duplicate asks for an ack even when the ack has not moved, since the one that freed the
  // host may have been lost and the host may have nothing new to send.
  always_ff @(posedge clk) begin
    if (!link_rst_n) begin
      ack_pending <= 1'b0;
    end else if (flit_valid && flit_carries_ack) begin
      ack_pending <= 1'b0;
    end else if (rx_ack_request) begin
      ack_pending <= 1'b1;
    end
  end

  // port registers at the pins
  hlt_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (flit_valid),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phy_tx_valid <= 1'b0;
    end else begin
      phy_tx_valid <= flit_valid;
    end
  end

  always_ff @(posedge port_clk) begin
    phy_tx_flit <= {crc, flit_high, ack_field, flit_low};
  end

endmodule
