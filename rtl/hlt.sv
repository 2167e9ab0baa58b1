module hlt #(
  parameter int NODE_ID = 1
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  input  logic         phy_rx_valid,
  input  logic [511:0] phy_rx_flit,
  output logic         phy_tx_valid,
  output logic [511:0] phy_tx_flit,

  output logic         mc_cmd_valid,
  input  logic         mc_cmd_ready,
  output logic         mc_cmd_write,
  output logic [39:0]  mc_cmd_addr,
  output logic [7:0]   mc_cmd_tag,
  output logic [511:0] mc_cmd_wdata,
  output logic [63:0]  mc_cmd_wbe,

  input  logic         mc_rsp_valid,
  output logic         mc_rsp_ready,
  input  logic [7:0]   mc_rsp_tag,
  input  logic [511:0] mc_rsp_data,
  input  logic         mc_rsp_error,

  input  logic         ring_in_valid,
  input  logic [7:0]   ring_in_data,
  output logic         ring_out_valid,
  output logic [7:0]   ring_out_data,

  input  logic         scan_en,
  input  logic [16:0]  scan_in,
  output logic [16:0]  scan_out
);

  // reset trees
  logic link_up;
  logic rst_pin_q;
  logic rst_rx_q;
  logic rst_stage_q;
  logic rst_cmd_q;
  logic rst_rob_q;
  logic rst_tx_q;
  logic rst_regs_q;
  logic ring_rst_pin_q;
  logic ring_rst_q;

  always_ff @(posedge clk) begin
    rst_pin_q   <= rst_n;
    rst_rx_q    <= rst_pin_q;
    rst_stage_q <= rst_pin_q & link_up;
    rst_cmd_q   <= rst_pin_q;
    rst_rob_q   <= rst_pin_q;
    rst_tx_q    <= rst_pin_q;
    rst_regs_q  <= rst_pin_q;
  end

  always_ff @(posedge ring_clk) begin
    ring_rst_pin_q <= ring_rst_n;
    ring_rst_q     <= ring_rst_pin_q;
  end

  // Staging follows the link state, and the command layer's front gets its own copy, so that a restart of the
  // host's link empties them. The link comes up again only once the abandoned commands have left the controller.
  logic       link_cmd_q;
  logic       drained_q;
  logic [8:0] tag_alloc_ptr;
  logic [8:0] tag_release_ptr;

  always_ff @(posedge clk) begin
    link_cmd_q   <= link_up;
    drained_q    <= !mc_cmd_valid & (tag_alloc_ptr == tag_release_ptr);
  end

  // macro slot phase: 0 writes, 1 reads
  logic phase;

  always_ff @(posedge clk) begin
    if (!rst_cmd_q) begin
      phase <= 1'b0;
    end else begin
      phase <= !phase;
    end
  end

  // receive link to staging and transmit
  logic         rx_flit_valid;
  logic         rx_flit_is_data;
  logic [479:0] rx_flit;
  logic [9:0]   rx_expected_seq;
  logic         rx_nak_request;
  logic         rx_ack_valid;
  logic [9:0]   rx_ack_seq;
  logic         rx_ack_nak;

  // staging to command layer and transmit
  logic         cmd_flit_valid;
  logic         cmd_flit_ready;
  logic [479:0] cmd_flit;
  logic         data_flit_valid;
  logic         data_flit_ready;
  logic [479:0] data_flit;
  logic         credit_return_cmd;
  logic         credit_return_data;

  // command layer and reorder buffer
  logic         tagmap_rd;
  logic [7:0]   tagmap_rd_addr;
  logic [33:0]  tagmap_rdata;
  logic         wrcpl_valid;
  logic         wrcpl_ready;
  logic [15:0]  wrcpl_host_tag;
  logic         rsp_valid;
  logic         rsp_ready;
  logic [15:0]  rsp_host_tag;
  logic         rsp_error;
  logic [511:0] rsp_data;

  // configuration and error events
  logic [15:0]  cfg_replay_timeout;
  logic [8:0]   cfg_replay_window;
  logic         ev_crc_err;
  logic         ev_seq_err;
  logic         ev_dup_drop;
  logic         ev_proto_err;
  logic         ev_nak_rx;
  logic         ev_replay_timeout;
  logic         ev_stale_rsp;
  logic         ev_slot_err;
  logic         ev_stage_overflow;

  // ring crossing
  logic         ring_req;
  logic         ring_write;
  logic [7:0]   ring_addr;
  logic [31:0]  ring_wdata;
  logic         regs_ack;
  logic [31:0]  regs_rdata;

  hlt_rx_link u_rx_link (
    .clk             (clk),
    .rst_n           (rst_rx_q),
    .scan_en         (scan_en),
    .phy_rx_valid    (phy_rx_valid),
    .phy_rx_flit     (phy_rx_flit),
    .drained         (drained_q),
    .rx_flit_valid   (rx_flit_valid),
    .rx_flit_is_data (rx_flit_is_data),
    .rx_flit         (rx_flit),
    .link_up         (link_up),
    .rx_expected_seq (rx_expected_seq),
    .rx_nak_request  (rx_nak_request),
    .rx_ack_valid    (rx_ack_valid),
    .rx_ack_seq      (rx_ack_seq),
    .rx_ack_nak      (rx_ack_nak),
    .ev_crc_err      (ev_crc_err),
    .ev_seq_err      (ev_seq_err),
    .ev_dup_drop     (ev_dup_drop),
    .ev_proto_err    (ev_proto_err)
  );

  hlt_rx_stage u_rx_stage (
    .clk                (clk),
    .rst_n              (rst_stage_q),
    .scan_en            (scan_en),
    .rx_flit_valid      (rx_flit_valid),
    .rx_flit_is_data    (rx_flit_is_data),
    .rx_flit            (rx_flit),
    .cmd_flit_valid     (cmd_flit_valid),
    .cmd_flit_ready     (cmd_flit_ready),
    .cmd_flit           (cmd_flit),
    .data_flit_valid    (data_flit_valid),
    .data_flit_ready    (data_flit_ready),
    .data_flit          (data_flit),
    .credit_return_cmd  (credit_return_cmd),
    .credit_return_data (credit_return_data),
    .ev_overflow        (ev_stage_overflow)
  );

  hlt_cmd u_cmd (
    .clk             (clk),
    .rst_n           (rst_cmd_q),
    .link_up         (link_cmd_q),
    .scan_en         (scan_en),
    .phase           (phase),
    .cmd_flit_valid  (cmd_flit_valid),
    .cmd_flit_ready  (cmd_flit_ready),
    .cmd_flit        (cmd_flit),
    .data_flit_valid (data_flit_valid),
    .data_flit_ready (data_flit_ready),
    .data_flit       (data_flit),
    .mc_cmd_valid    (mc_cmd_valid),
    .mc_cmd_ready    (mc_cmd_ready),
    .mc_cmd_write    (mc_cmd_write),
    .mc_cmd_addr     (mc_cmd_addr),
    .mc_cmd_tag      (mc_cmd_tag),
    .mc_cmd_wdata    (mc_cmd_wdata),
    .mc_cmd_wbe      (mc_cmd_wbe),
    .tag_alloc_ptr   (tag_alloc_ptr),
    .tag_release_ptr (tag_release_ptr),
    .tagmap_rd       (tagmap_rd),
    .tagmap_rd_addr  (tagmap_rd_addr),
    .tagmap_rdata    (tagmap_rdata),
    .wrcpl_valid     (wrcpl_valid),
    .wrcpl_ready     (wrcpl_ready),
    .wrcpl_host_tag  (wrcpl_host_tag),
    .ev_slot_err     (ev_slot_err)
  );

  hlt_rob u_rob (
    .clk             (clk),
    .rst_n           (rst_rob_q),
    .scan_en         (scan_en),
    .phase           (phase),
    .mc_rsp_valid    (mc_rsp_valid),
    .mc_rsp_ready    (mc_rsp_ready),
    .mc_rsp_tag      (mc_rsp_tag),
    .mc_rsp_data     (mc_rsp_data),
    .mc_rsp_error    (mc_rsp_error),
    .tag_alloc_ptr   (tag_alloc_ptr),
    .tag_release_ptr (tag_release_ptr),
    .tagmap_rd       (tagmap_rd),
    .tagmap_rd_addr  (tagmap_rd_addr),
    .tagmap_rdata    (tagmap_rdata),
    .rsp_valid       (rsp_valid),
    .rsp_ready       (rsp_ready),
    .rsp_host_tag    (rsp_host_tag),
    .rsp_error       (rsp_error),
    .rsp_data        (rsp_data),
    .ev_stale_rsp    (ev_stale_rsp)
  );

  hlt_tx_link u_tx_link (
    .clk                (clk),
    .rst_n              (rst_tx_q),
    .scan_en            (scan_en),
    .link_up            (link_up),
    .rx_expected_seq    (rx_expected_seq),
    .rx_nak_request     (rx_nak_request),
    .rx_ack_request     (ev_dup_drop),
    .rx_ack_valid       (rx_ack_valid),
    .rx_ack_seq         (rx_ack_seq),
    .rx_ack_nak         (rx_ack_nak),
    .credit_return_cmd  (credit_return_cmd),
    .credit_return_data (credit_return_data),
    .rsp_valid          (rsp_valid),
    .rsp_ready          (rsp_ready),
    .rsp_host_tag       (rsp_host_tag),
    .rsp_error          (rsp_error),
    .rsp_data           (rsp_data),
    .wrcpl_valid        (wrcpl_valid),
    .wrcpl_ready        (wrcpl_ready),
    .wrcpl_host_tag     (wrcpl_host_tag),
    .cfg_replay_timeout (cfg_replay_timeout),
    .cfg_replay_window  (cfg_replay_window),
    .phy_tx_valid       (phy_tx_valid),
    .phy_tx_flit        (phy_tx_flit),
    .ev_nak_rx          (ev_nak_rx),
    .ev_replay_timeout  (ev_replay_timeout)
  );

  hlt_regs u_regs (
    .clk                (clk),
    .rst_n              (rst_regs_q),
    .ring_req           (ring_req),
    .ring_write         (ring_write),
    .ring_addr          (ring_addr),
    .ring_wdata         (ring_wdata),
    .regs_ack           (regs_ack),
    .regs_rdata         (regs_rdata),
    .link_up            (link_up),
    .tag_alloc_ptr      (tag_alloc_ptr),
    .tag_release_ptr    (tag_release_ptr),
    .ev_crc_err         (ev_crc_err),
    .ev_seq_err         (ev_seq_err),
    .ev_dup_drop        (ev_dup_drop),
    .ev_proto_err       (ev_proto_err | ev_stage_overflow),
    .ev_nak_rx          (ev_nak_rx),
    .ev_replay_timeout  (ev_replay_timeout),
    .ev_stale_rsp       (ev_stale_rsp),
    .ev_slot_err        (ev_slot_err),
    .cfg_replay_timeout (cfg_replay_timeout),
    .cfg_replay_window  (cfg_replay_window)
  );

  hlt_ring_node #(
    .NODE_ID (NODE_ID)
  ) u_ring_node (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_q),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .ring_req       (ring_req),
    .ring_write     (ring_write),
    .ring_addr      (ring_addr),
    .ring_wdata     (ring_wdata),
    .regs_ack       (regs_ack),
    .regs_rdata     (regs_rdata)
  );

  // chains are stitched after placement
  assign scan_out = '0;

endmodule
