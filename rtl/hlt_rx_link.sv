module hlt_rx_link
  import hlt_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         phy_rx_valid,
  input  logic [511:0] phy_rx_flit,
  input  logic         drained,

  output logic         rx_flit_valid,
  output logic         rx_flit_is_data,
  output logic [479:0] rx_flit,

  output logic         link_up,
  output logic [9:0]   rx_expected_seq,
  output logic         rx_nak_request,
  output logic         rx_ack_valid,
  output logic [9:0]   rx_ack_seq,
  output logic         rx_ack_nak,

  output logic         ev_crc_err,
  output logic         ev_seq_err,
  output logic         ev_dup_drop,
  output logic         ev_proto_err
);

  localparam logic [31:0] CRC_OF_ZERO = crc32_480('0);

  // port register
  logic         port_valid;
  logic         port_clk;
  logic [511:0] port_flit;

  hlt_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (phy_rx_valid),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge clk) begin
    port_valid <= phy_rx_valid;
  end

  always_ff @(posedge port_clk) begin
    port_flit <= phy_rx_flit;
  end

  // crc partial sums, built from the crc of each single flit bit so that they stay plain XOR trees
  localparam crc_columns_t CRC_COLUMN = crc32_columns();

  logic [31:0] partial [16];

  always_comb begin
    for (int chunk = 0; chunk < 16; chunk++) begin
      partial[chunk] = '0;
      for (int position = 30 * chunk; position < 30 * chunk + 30; position++) begin
        partial[chunk] = partial[chunk] ^ (CRC_COLUMN[position] & {32{port_flit[position]}});
      end
    end
  end

  // check register
  logic         reset_done;
  logic         check_valid;
  logic         check_clk;
  logic [479:0] check_flit;
  logic [31:0]  check_partial [16];
  logic [31:0]  check_crc;
  logic         check_is_init;
  logic         check_up_flag;
  logic         check_is_command;
  logic         check_is_data;

  // The port register has no reset, so flits are held off here for one cycle past the unit's own reset.
  // None that reaches the pins before the second cycle after rst_n rises is taken.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_done  <= 1'b0;
      check_valid <= 1'b0;
    end else begin
      reset_done  <= 1'b1;
      check_valid <= port_valid & reset_done;
    end
  end

  hlt_clock_gate u_check_gate (
    .clk         (clk),
    .enable      (port_valid),
    .test_enable (scan_en),
    .gated_clk   (check_clk)
  );

  always_ff @(posedge check_clk) begin
    check_flit       <= port_flit[479:0];
    check_partial    <= partial;
    check_crc        <= port_flit[511:480] ^ CRC_OF_ZERO;
    check_is_init    <= port_flit[HDR_KIND_LSB +: 2] == KIND_INIT;
    check_up_flag    <= port_flit[HDR_INIT_UP_BIT];
    check_is_command <= port_flit[HDR_KIND_LSB +: 2] == KIND_COMMAND;
    check_is_data    <= port_flit[HDR_KIND_LSB +: 2] == KIND_DATA;
  end

  // crc compare
  logic [31:0] syndrome;
  logic        crc_good;
  logic        crc_error;

  always_comb begin
    syndrome = check_crc;
    for (int chunk = 0; chunk < 16; chunk++) begin
      syndrome = syndrome ^ check_partial[chunk];
    end
  end

  assign crc_good  = syndrome == '0;
  assign crc_error = check_valid & !crc_good;

  // sequence check
  logic [9:0] seq_offset;
  logic       sequenced;
  logic       accept;
  logic       ahead;
  logic       behind;
  logic       nak_pending;
  logic       nak;

  assign seq_offset = check_flit[HDR_SEQ_LSB +: 10] - rx_expected_seq;
  assign sequenced  = check_valid & crc_good & (check_is_command | check_is_data);
  assign accept     = sequenced & link_up & (seq_offset == '0);
  assign ahead      = sequenced & link_up & (seq_offset != '0) & !seq_offset[9];
  assign behind     = sequenced & link_up & seq_offset[9];
  assign nak        = link_up & !nak_pending & (crc_error | ahead);

  // An init answer is taken only once the guard has run out. Answers to requests sent before the link went
  // down arrive within one round trip of it, and would bring the link up with the host unaware of the reset.
  localparam int INIT_GUARD_BITS = $clog2(INIT_GUARD_CYCLES);

  logic [INIT_GUARD_BITS:0] init_guard;
  logic                     restart;

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      init_guard <= '0;
    end else if (!init_guard[INIT_GUARD_BITS]) begin
      init_guard <= init_guard + 1'b1;
    end
  end

  // init requests and answers
  logic init_good;
  logic come_up;

  assign init_good = check_valid & crc_good & check_is_init;
  assign restart   = init_good & !check_up_flag & link_up;
  assign come_up   = init_good & check_up_flag & !link_up & init_guard[INIT_GUARD_BITS] & drained;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_up         <= 1'b0;
      rx_expected_seq <= '0;
      nak_pending     <= 1'b0;
      rx_flit_valid   <= 1'b0;
      rx_nak_request  <= 1'b0;
      rx_ack_valid    <= 1'b0;
      ev_crc_err      <= 1'b0;
      ev_seq_err      <= 1'b0;
      ev_dup_drop     <= 1'b0;
      ev_proto_err    <= 1'b0;
    end else begin
      link_up         <= (link_up & !restart) | come_up;
      rx_expected_seq <= restart ? 10'd0 : rx_expected_seq + 10'(accept);
      nak_pending     <= !restart & !accept & (nak_pending | nak);
      rx_flit_valid   <= accept;
      rx_nak_request  <= nak;
      rx_ack_valid    <= check_valid & crc_good & link_up & !check_is_init;
      ev_crc_err      <= crc_error;
      ev_seq_err      <= ahead;
      ev_dup_drop     <= behind;
      ev_proto_err    <= sequenced & !link_up;
    end
  end

  // accepted flit
  logic accept_clk;

  hlt_clock_gate u_accept_gate (
    .clk         (clk),
    .enable      (check_valid),
    .test_enable (scan_en),
    .gated_clk   (accept_clk)
  );

  always_ff @(posedge accept_clk) begin
    rx_flit         <= check_flit;
    rx_flit_is_data <= check_is_data;
  end

  assign rx_ack_seq = rx_flit[HDR_ACK_LSB +: 10];
  assign rx_ack_nak = rx_flit[HDR_NAK_BIT];

endmodule
