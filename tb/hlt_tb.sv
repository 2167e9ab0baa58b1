module hlt_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import hlt_ref_pkg::*;
  import hlt_tb_pkg::*;

  // clocks
  real  period_ns = 0.909;
  real  ring_period_ns = 10.0;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  // high phase rounded down to the picosecond, so that the period stays exact
  initial begin
    real high_ns;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    forever begin
      #(period_ns - high_ns);
      clk = 1'b1;
      #(high_ns);
      clk = 1'b0;
    end
  end

  // ring clock starts a third of a period late so that its edges stay clear of the core clock's
  initial begin
    void'($value$plusargs("ring_period_ns=%f", ring_period_ns));
    #(ring_period_ns / 3.0);
    forever begin
      #(ring_period_ns / 2.0);
      ring_clk = !ring_clk;
    end
  end

  // ports
  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         phy_rx_valid = 1'b0;
  logic [511:0] phy_rx_flit = '0;
  logic         phy_tx_valid;
  logic [511:0] phy_tx_flit;
  logic         mc_cmd_valid;
  logic         mc_cmd_ready;
  logic         mc_cmd_write;
  logic [39:0]  mc_cmd_addr;
  logic [7:0]   mc_cmd_tag;
  logic [511:0] mc_cmd_wdata;
  logic [63:0]  mc_cmd_wbe;
  logic         mc_rsp_valid;
  logic         mc_rsp_ready;
  logic [7:0]   mc_rsp_tag = '0;
  logic [511:0] mc_rsp_data = '0;
  logic         mc_rsp_error = 1'b0;
  logic         ring_in_valid = 1'b0;
  logic [7:0]   ring_in_data = '0;
  logic         ring_out_valid;
  logic [7:0]   ring_out_data;
  logic         scan_en = 1'b0;
  logic [16:0]  scan_in = '0;
  logic [16:0]  scan_out;

  hlt dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .phy_rx_valid   (phy_rx_valid),
    .phy_rx_flit    (phy_rx_flit),
    .phy_tx_valid   (phy_tx_valid),
    .phy_tx_flit    (phy_tx_flit),
    .mc_cmd_valid   (mc_cmd_valid),
    .mc_cmd_ready   (mc_cmd_ready),
    .mc_cmd_write   (mc_cmd_write),
    .mc_cmd_addr    (mc_cmd_addr),
    .mc_cmd_tag     (mc_cmd_tag),
    .mc_cmd_wdata   (mc_cmd_wdata),
    .mc_cmd_wbe     (mc_cmd_wbe),
    .mc_rsp_valid   (mc_rsp_valid),
    .mc_rsp_ready   (mc_rsp_ready),
    .mc_rsp_tag     (mc_rsp_tag),
    .mc_rsp_data    (mc_rsp_data),
    .mc_rsp_error   (mc_rsp_error),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // bench objects
  hlt_random     random;
  hlt_ref_model  model;
  hlt_host       host;
  hlt_controller controller;
  string         test_name = "workload";
  int            seed = 1;
  int            errors = 0;
  longint        cycle = 0;

  function void error(input string message);
    errors++;
    if (errors <= 25) begin
      $display("ERROR %0t ns cycle %0d: %s", $realtime, cycle, message);
    end
  endfunction

  // controller port drive: ready and response valid depend on the offered command, so they are combinational
  logic ready_any = 1'b0;
  logic ready_write = 1'b0;
  logic offer_valid = 1'b0;
  logic offer_shares_slot = 1'b0;

  assign mc_cmd_ready = (mc_cmd_write === 1'b1) ? ready_write : ready_any;
  assign mc_rsp_valid = offer_valid && !(offer_shares_slot && mc_cmd_valid === 1'b1 && mc_cmd_write === 1'b1 && ready_write);

  // link delay lines, indexed by cycle
  localparam int LINE_SIZE = 512;
  bit     to_block_valid [LINE_SIZE];
  flit_t  to_block_flit [LINE_SIZE];
  bit     to_host_valid [LINE_SIZE];
  flit_t  to_host_flit [LINE_SIZE];
  int     delay_to_block = 54;
  int     delay_to_host = 55;

  // core reset edges: rst_n sampled low at reset_low_edge, high again at reset_high_edge
  bit     rst_seen_high = 1'b0;
  longint reset_low_edge = 1;
  longint reset_high_edge = 0;
  bit     first_access_pending = 1'b0;
  bit     stale_after_reset = 1'b0;
  logic [7:0] stale_after_reset_tag = 8'd7;
  int     rsp_not_ready_after_reset = 0;

  // receive side
  logic [9:0] ack_latest = '0;
  int     corrupt_to_block = 0;
  logic [1:0] corrupt_to_block_kind = KIND_COMMAND;
  int     corrupted_to_block = 0;
  int     corrupt_bit = 0;
  flit_t  inject_to_block [$];
  bit     duplicate_waiting = 1'b0;
  longint duplicate_cycle = 0;
  logic [9:0] duplicate_ack = '0;
  int     duplicates_answered = 0;

  // transmit side, as seen at the pins
  flit_t      device_sent [1024];
  logic [9:0] device_next = '0;
  bit         device_up_seen = 1'b0;
  bit         device_replaying = 1'b0;
  logic [9:0] device_replay_cursor = '0;
  logic [9:0] device_last_ack = '0;
  int         device_naks = 0;
  int         device_new_flits = 0;
  int         device_replays = 0;
  int         granted_cmd = 0;
  int         granted_data = 0;
  int         outstanding_max = 0;
  longint     init_since = 0;
  bit         ack_waiting = 1'b0;
  logic [9:0] ack_target = '0;
  longint     ack_since = 0;
  int         tx_window = 256;
  logic [10:0] tx_history = '0;
  int         sent_by_kind [4] = '{0, 0, 0, 0};
  int         corrupt_to_host = 0;
  int         corrupted_to_host = 0;
  bit         host_loss = 1'b0;
  logic [9:0] host_loss_seq = '0;
  bit         ack_loss = 1'b0;
  logic [9:0] ack_loss_value = '0;
  int         ack_losses = 0;
  longint     last_tx_cycle = 0;
  logic [9:0] replay_first_seq = '0;
  int         host_timeouts_allowed = 0;
  longint     ack_loss_quiet = 0;
  int         init_early = 0;
  longint     host_last_send = 0;
  int         short_data_flits = 0;
  int         short_command_flits = 0;
  int         read_header_slots [7] = '{0, 0, 0, 0, 0, 0, 0};
  bit         corrupt_seq_armed = 1'b0;
  logic [9:0] corrupt_seq = '0;
  longint     corrupt_seq_cycle = 0;
  longint     replay_start_cycle = 0;
  longint     nak_rx_cycle = 0;
  logic [9:0] nak_rx_value = '0;
  bit         nak_rx_at_oldest = 1'b0;

  // host restarts: flits still in the transmit stages when the request arrives may follow it
  localparam int RESTART_TAIL_CYCLES = 12;
  int         restart_tail_flits = 0;
  longint     first_flit_cycle = 0;
  int         requests_seen = 0;
  int         answers_ignored = 0;
  int         answers_busy = 0;
  int         requests_dropped = 0;
  bit         partial_write_armed = 1'b0;
  logic [39:0] partial_write_addr = '0;

  // the host's own rule on a nak from the block
  bit         host_replay_due = 1'b0;
  logic [9:0] host_replay_from = '0;
  int         host_naks_checked = 0;
  int         host_naks_at_oldest = 0;

  // controller port history
  bit           last_cmd_waiting = 1'b0;
  logic         last_write;
  logic [39:0]  last_addr;
  logic [7:0]   last_tag;
  logic [511:0] last_wdata;
  logic [63:0]  last_wbe;
  longint       cmd_first_edge = 0;
  longint       last_issue_cycle = -100;
  longint       last_unready_cycle = 0;
  longint       last_write_unready_cycle = 0;
  int           tag_queue [2] = '{0, 0};
  int           tag_queue_bound [1024];
  int           latency_checked = 0;
  int           latency_worst [2] = '{0, 0};

  // arrivals and commands of the staging read-order phase, by their cycle on the pins
  bit           order_recording = 1'b0;
  bit           order_release_wait = 1'b0;
  longint       order_release_cycle = 0;
  longint       order_arrival_cycle [$];
  bit           order_arrival_data [$];
  logic [15:0]  order_issue_tag [$];
  longint       order_issue_cycle [$];

  // read burst against the tag-map write queue
  logic [15:0]  burst_tag_first = '0;
  logic [15:0]  burst_tag_end = '0;
  longint       burst_issue [$];
  int           burst_waiting [$];
  int           burst_out_of_order = 0;

  // throughput window
  bit     measuring = 1'b0;
  longint measure_start = 0;
  longint measure_cycles = 0;
  longint measure_transfers = 0;

  logic  drive_rx_valid = 1'b0;
  flit_t drive_rx_flit = '0;
  logic  next_ready_any = 1'b0;
  logic  next_ready_write = 1'b0;
  logic  next_offer_valid = 1'b0;
  logic  next_offer_shares_slot = 1'b0;

  // core clock engine
  always @(posedge clk) begin
    cycle++;
    core_step();
    phy_rx_valid <= drive_rx_valid;
    phy_rx_flit <= drive_rx_flit;
    ready_any <= next_ready_any;
    ready_write <= next_ready_write;
    offer_valid <= next_offer_valid;
    offer_shares_slot <= next_offer_shares_slot;
    mc_rsp_tag <= controller.offer_tag;
    mc_rsp_data <= controller.offer_data;
    mc_rsp_error <= controller.offer_error;
  end

  function bit units_in_reset(input longint edge_number);
    return edge_number >= reset_low_edge + 2 && (reset_high_edge <= reset_low_edge || edge_number <= reset_high_edge + 1);
  endfunction

  function bit outputs_in_reset(input longint edge_number);
    return edge_number >= reset_low_edge + 3 && (reset_high_edge <= reset_low_edge || edge_number <= reset_high_edge + 2);
  endfunction

  function void core_step();
    flit_t flit;
    bit    sent;
    int    index;

    // reset edges
    if (rst_n === 1'b0) begin
      if (rst_seen_high) begin
        reset_low_edge = cycle;
      end
      rst_seen_high = 1'b0;
    end else begin
      if (!rst_seen_high) begin
        reset_high_edge = cycle;
        model.leave_reset(cycle + 1);
        controller.in_reset = 1'b0;
        first_access_pending = 1'b1;
        if (stale_after_reset) begin
          controller.stale_left = 1;
          controller.stale_tag = stale_after_reset_tag;
        end
      end
      rst_seen_high = 1'b1;
    end

    model.now = cycle - 1;
    model.port_valid = (mc_cmd_valid === 1'b1);

    if (outputs_in_reset(cycle)) begin
      if (phy_tx_valid !== 1'b0 || mc_cmd_valid !== 1'b0 || mc_rsp_ready !== 1'b0) begin
        error($sformatf("ports active in reset: phy_tx_valid %b mc_cmd_valid %b mc_rsp_ready %b",
                        phy_tx_valid, mc_cmd_valid, mc_rsp_ready));
      end
      if (mc_rsp_valid === 1'b1 && cycle > reset_high_edge && reset_high_edge > reset_low_edge) begin
        rsp_not_ready_after_reset++;
      end
    end else if (cycle > 3) begin
      observe_receive();
      observe_controller();
      observe_transmit();
    end

    // the controller fabric is reset with the block, after the handshakes of the cycle before
    if (cycle == reset_low_edge && rst_n === 1'b0) begin
      controller.in_reset = 1'b1;
      controller.reset();
    end
    if (cycle == reset_low_edge + 2) begin
      model.reset_core();
      reset_transmit_view();
    end

    while (model.failure.size() > 0) begin
      error(model.failure.pop_front());
    end

    // host side of the link
    index = int'(cycle % LINE_SIZE);
    if (to_host_valid[index]) begin
      to_host_valid[index] = 1'b0;
      host_receive(to_host_flit[index]);
      if (host_loss && seq_distance(host_loss_seq, host.rx_expected) >= 1 && seq_distance(host_loss_seq, host.rx_expected) <= 512) begin
        host_loss = 1'b0;
      end
    end
    if (host.cmd_credits > CMD_POOL || host.data_credits > DATA_POOL) begin
      error($sformatf("host holds %0d command and %0d data credits, beyond the pools", host.cmd_credits, host.data_credits));
    end
    sent = host.transmit(flit);
    if (sent && is_sequenced(flit) && host_replay_due) begin
      if (seq_of(flit) != host_replay_from) begin
        error($sformatf("host sent flit %0d first after a nak for %0d", seq_of(flit), host_replay_from));
      end
      host_replay_due = 1'b0;
    end
    while (host.failure.size() > 0) begin
      error(host.failure.pop_front());
    end
    if (!sent && inject_to_block.size() > 0) begin
      to_block_valid[(cycle + delay_to_block) % LINE_SIZE] = 1'b1;
      to_block_flit[(cycle + delay_to_block) % LINE_SIZE] = inject_to_block.pop_front();
    end
    if (host.sent_beyond_pool) begin
      host.sent_beyond_pool = 1'b0;
      if (host.drop_expected) begin
        host.drop_expected = 1'b0;
        model.full_drop_due = 1'b1;
        model.full_drop_seq = host.beyond_pool_seq;
      end
    end
    if (sent && is_sequenced(flit)) begin
      host_last_send = cycle;
    end
    if (sent) begin
      if (corrupt_to_block > 0 && kind_of(flit) == corrupt_to_block_kind && !nak_of(flit) && model.link_up) begin
        corrupt_bit = random.below(512);
        flit[corrupt_bit] = !flit[corrupt_bit];
        corrupt_to_block--;
        corrupted_to_block++;
      end
      to_block_valid[(cycle + delay_to_block) % LINE_SIZE] = 1'b1;
      to_block_flit[(cycle + delay_to_block) % LINE_SIZE] = flit;
    end

    // receive pins for the next cycle
    drive_rx_valid = to_block_valid[index];
    drive_rx_flit = to_block_flit[index];
    to_block_valid[index] = 1'b0;
    if (reset_high_edge > reset_low_edge && cycle == reset_high_edge && first_access_pending) begin
      // a flit in the first cycle after the reset ends must be dropped
      drive_rx_valid = 1'b1;
      drive_rx_flit = make_flit(KIND_INIT, 10'd1, '0, 1'b0, 0, 0, 0, '0);
      first_access_pending = 1'b0;
    end
    if (reset_high_edge > reset_low_edge && cycle == reset_high_edge + 1) begin
      // the cycle after is left empty: whether the block takes it is not fixed
      drive_rx_valid = 1'b0;
    end

    // controller for the next cycle
    controller.step(cycle);
    next_ready_any = !controller.in_reset && !controller.stall && !controller.refuse;
    next_ready_write = next_ready_any && (!controller.slot_mode || controller.slot);
    next_offer_valid = controller.offer && (!controller.slot_mode || controller.slot || controller.offer_stale);
    next_offer_shares_slot = controller.slot_mode && !controller.offer_stale;

    if (measuring) begin
      measure_cycles++;
    end
  endfunction

  // a flit from the block reaches the host; a nak in its window must retire only the flits before its
  // number and make the host replay from it
  function void host_receive(input flit_t flit);
    bit         nak_due;
    logic [9:0] nak;
    logic [9:0] oldest;
    nak = ack_of(flit);
    oldest = host.tx_oldest;
    nak_due = crc_good(flit) && host.up && kind_of(flit) != KIND_INIT && nak_of(flit) &&
              seq_distance(host.tx_oldest, nak) <= host.outstanding() && nak != host.tx_next;
    host.receive(flit);
    if (nak_due) begin
      host_naks_checked++;
      if (nak == oldest) begin
        host_naks_at_oldest++;
      end
      if (host.tx_oldest != nak || !host.replaying || host.replay_cursor != nak) begin
        error($sformatf("host on a nak for %0d kept flits from %0d and replays from %0d (replaying %0d)", nak,
                        host.tx_oldest, host.replay_cursor, host.replaying));
      end
      host_replay_due = 1'b1;
      host_replay_from = nak;
    end
  endfunction

  // flits on the receive pins
  function void observe_receive();
    flit_t      flit;
    rx_result_t result;
    logic [9:0] ack;
    if (phy_rx_valid !== 1'b1) begin
      return;
    end
    flit = phy_rx_flit;
    if (reset_high_edge > reset_low_edge && cycle <= reset_high_edge + 2) begin
      return;
    end
    if (crc_good(flit) && model.link_up && kind_of(flit) != KIND_INIT) begin
      ack = ack_of(flit);
      if (seq_distance(ack_latest, ack) <= seq_distance(ack_latest, device_next)) begin
        if (nak_of(flit)) begin
          model.count(COUNT_NAK);
          nak_rx_cycle = cycle - 1;
          nak_rx_value = ack;
          nak_rx_at_oldest = (ack == ack_latest);
        end
        ack_latest = ack;
      end else if (nak_of(flit)) begin
        error($sformatf("bench: host nak %0d outside the window %0d to %0d", ack, ack_latest, device_next));
      end
    end
    result = model.receive(flit, cycle - 1);
    if (order_recording && result == RX_ACCEPTED) begin
      order_arrival_cycle.push_back(cycle - 1);
      order_arrival_data.push_back(kind_of(flit) == KIND_DATA);
    end

    case (result)
      RX_INIT_EARLY:      init_early++;
      RX_INIT_BUSY:       answers_busy++;
      RX_INIT_IGNORED:    answers_ignored++;
      RX_REQUEST_DROPPED: requests_dropped++;
      default: ;
    endcase

    // a duplicate makes an acknowledgement due
    if (result == RX_DUPLICATE && ack_loss) begin
      ack_loss = 1'b0;
      ack_loss_quiet = cycle - 1 - last_tx_cycle;
    end
    if (result == RX_DUPLICATE && !duplicate_waiting) begin
      duplicate_waiting = 1'b1;
      duplicate_cycle = cycle - 1;
      duplicate_ack = model.rx_expected;
    end
  endfunction

  // controller ports
  function void observe_controller();
    hlt_command command;
    longint     on_pins;
    longint     reference;
    longint     deadline;
    int         queue_start;
    int         queue_due;
    bit         eligible;

    if (ready_any !== 1'b1) begin
      last_unready_cycle = cycle - 1;
    end
    if (ready_write !== 1'b1) begin
      last_write_unready_cycle = cycle - 1;
    end

    if (order_release_wait && ready_any === 1'b1) begin
      order_release_cycle = cycle - 1;
      order_release_wait = 1'b0;
    end

    // a waiting command holds still
    if (last_cmd_waiting) begin
      if (mc_cmd_valid !== 1'b1 || mc_cmd_write !== last_write || mc_cmd_addr !== last_addr || mc_cmd_tag !== last_tag ||
          mc_cmd_wdata !== last_wdata || mc_cmd_wbe !== last_wbe) begin
        error("controller command changed or withdrawn while it waited for ready");
      end
    end else if (mc_cmd_valid === 1'b1) begin
      cmd_first_edge = cycle;
    end
    last_cmd_waiting = (mc_cmd_valid === 1'b1 && mc_cmd_ready !== 1'b1);
    last_write = mc_cmd_write;
    last_addr = mc_cmd_addr;
    last_tag = mc_cmd_tag;
    last_wdata = mc_cmd_wdata;
    last_wbe = mc_cmd_wbe;
    if (mc_cmd_valid !== 1'b1 && mc_cmd_valid !== 1'b0) begin
      error("mc_cmd_valid is unknown");
    end

    if (mc_cmd_valid === 1'b1 && mc_cmd_ready === 1'b1) begin
      if (partial_write_armed && mc_cmd_write === 1'b1 && mc_cmd_addr === partial_write_addr) begin
        error($sformatf("write to %h issued, whose line was only partly sent before the host restarted", mc_cmd_addr));
      end
      command = model.issue(mc_cmd_write, mc_cmd_addr, mc_cmd_tag, mc_cmd_wdata, mc_cmd_wbe, cycle - 1);
      if (command != null) begin
        if (!command.write && command.host_tag >= burst_tag_first && command.host_tag < burst_tag_end) begin
          burst_issue.push_back(cycle - 1);
          burst_waiting.push_back(int'(command.tag));
        end
      end
      controller.take_command(mc_cmd_write, mc_cmd_addr, mc_cmd_tag, mc_cmd_wdata, mc_cmd_wbe, cycle - 1);
      if (measuring && mc_cmd_write) begin
        measure_transfers++;
      end

      // latency of a command that met an empty command layer and a ready controller
      if (command != null) begin
        on_pins = cmd_first_edge - 1;
        reference = command.flit_cycle;
        if (command.write && command.data_cycle > reference) begin
          reference = command.data_cycle;
        end
        deadline = reference + 7 + command.index;
        // the tag-map queue must be empty at the count's start and have room when the command is due
        queue_start = tag_queue_bound[int'(reference % 1024)];
        queue_due = tag_queue_bound[int'((deadline - 1) % 1024)];
        // a write completed by a data flit counts only if every earlier command was out by then
        eligible = command.clean && !command.data_first && last_issue_cycle < deadline &&
                   (reference == command.flit_cycle || last_issue_cycle <= reference) &&
                   last_unready_cycle < reference && (!command.write || last_write_unready_cycle < reference) &&
                   reference > reset_high_edge + 2 && queue_start == 0 && queue_due <= 2 && model.reads_in_use < 250;
        if (eligible) begin
          latency_checked++;
          if (on_pins - reference > latency_worst[command.index]) begin
            latency_worst[command.index] = int'(on_pins - reference);
          end
          if (on_pins > deadline) begin
            error($sformatf("%s %0d of its flit (addr %h) reached the controller %0d cycles after the %s flit (limit %0d)",
                            command.write ? "write" : "read", command.index + 1, command.addr, on_pins - reference,
                            reference == command.flit_cycle ? "command" : "data", 7 + command.index));
          end
        end
      end
      if (order_recording && command != null) begin
        order_issue_tag.push_back(command.host_tag);
        order_issue_cycle.push_back(cycle - 1);
      end
      last_issue_cycle = cycle - 1;
    end

    // tag-map write queue: four entries drained in every other cycle, of either phase
    for (int parity = 0; parity < 2; parity++) begin
      if (tag_queue[parity] > 0 && (cycle - 1) % 2 == parity) begin
        tag_queue[parity]--;
      end
      if (mc_cmd_valid === 1'b1 && mc_cmd_ready === 1'b1 && mc_cmd_write === 1'b0) begin
        tag_queue[parity]++;
      end
    end
    tag_queue_bound[int'((cycle - 1) % 1024)] = (tag_queue[0] > tag_queue[1]) ? tag_queue[0] : tag_queue[1];

    if (mc_rsp_valid === 1'b1 && mc_rsp_ready === 1'b1) begin
      foreach (burst_waiting[position]) begin
        if (burst_waiting[position] == int'(mc_rsp_tag) && !controller.offer_stale) begin
          if (position > 0) begin
            burst_out_of_order++;
          end
          burst_waiting.delete(position);
          break;
        end
      end
      if (model.respond(mc_rsp_tag, mc_rsp_data, mc_rsp_error)) begin
        if (controller.offer_stale) begin
          error($sformatf("bench: stale response offered for tag %0d, which waits for data", mc_rsp_tag));
        end
      end else if (!controller.offer_stale) begin
        error($sformatf("response for tag %0d taken while the tag was not waiting for data", mc_rsp_tag));
      end
      controller.take_response();
      if (measuring) begin
        measure_transfers++;
      end
    end
    if (mc_rsp_ready !== 1'b1 && mc_rsp_ready !== 1'b0) begin
      error("mc_rsp_ready is unknown");
    end
  endfunction

  function void reset_transmit_view();
    reset_link_view();
    device_naks = 0;
    tx_window = 256;
    last_cmd_waiting = 1'b0;
    tag_queue = '{0, 0};
  endfunction

  // a new link-up numbers the block's flits and grants credits afresh; the registers and the controller
  // port are not part of it
  function void reset_link_view();
    device_next = '0;
    device_up_seen = 1'b0;
    device_replaying = 1'b0;
    device_last_ack = '0;
    device_new_flits = 0;
    host_loss = 1'b0;
    ack_loss = 1'b0;
    duplicate_waiting = 1'b0;
    granted_cmd = 0;
    granted_data = 0;
    ack_latest = '0;
    ack_waiting = 1'b0;
    init_since = 0;
    host_replay_due = 1'b0;
  endfunction

  // the acknowledgement that every non-replayed flit carries
  function void check_ack(input flit_t flit);
    logic [9:0] ack;
    ack = ack_of(flit);
    if (seq_distance(ack, model.rx_expected) > 512) begin
      error($sformatf("block acknowledged %0d, beyond the %0d flits accepted", ack, model.rx_expected));
    end
    if (seq_distance(device_last_ack, ack) > 512) begin
      error($sformatf("acknowledgement went back from %0d to %0d", device_last_ack, ack));
    end
    device_last_ack = ack;
    if (nak_of(flit)) begin
      device_naks++;
      if (device_naks > model.naks_due) begin
        error("block sent a nak with no receive error to answer");
      end
      if (seq_distance(model.nak_episode_expected, ack) > seq_distance(model.nak_episode_expected, model.rx_expected)) begin
        error($sformatf("nak asks for %0d, not the expected sequence number %0d", ack, model.nak_episode_expected));
      end
    end
  endfunction

  // flits on the transmit pins
  function void observe_transmit();
    flit_t      flit;
    logic [9:0] seq;
    int         distance;
    int         index;
    bit         corrupt;

    if (phy_tx_valid !== 1'b1 && phy_tx_valid !== 1'b0) begin
      error("phy_tx_valid is unknown");
    end
    tx_history = {tx_history[9:0], phy_tx_valid === 1'b1};
    if (tx_history == 11'h7FF) begin
      error("phy_tx_valid high in 11 consecutive cycles");
    end

    // while the link is down, init flits go out at every opportunity that pacing allows
    if (!model.link_up && !device_up_seen && init_since > 0 && cycle > init_since + 11 && $countones(tx_history) < 10) begin
      error($sformatf("link down and only %0d flits sent in 11 cycles", $countones(tx_history)));
    end
    if (model.link_up) begin
      init_since = 0;
    end else if (phy_tx_valid === 1'b1 && phy_tx_flit[1:0] == KIND_INIT && init_since == 0) begin
      init_since = cycle;
    end

    // the first sequenced flit follows the init answer that brought the link up
    if (model.link_up && !device_up_seen && cycle == model.up_settle_cycle + 60) begin
      error($sformatf("no sequenced flit within 60 cycles of the init answer at cycle %0d", model.link_up_cycle));
    end

    // a flit answers a received duplicate within 40 cycles
    if (duplicate_waiting && cycle - duplicate_cycle > 40) begin
      error($sformatf("no flit acknowledged %0d within 40 cycles of the duplicate received at cycle %0d",
                      duplicate_ack, duplicate_cycle));
      duplicate_waiting = 1'b0;
    end

    // every accepted flit is acknowledged within 300 cycles
    if (model.link_up && device_up_seen) begin
      if (ack_waiting && seq_distance(ack_target, device_last_ack) < 512) begin
        ack_waiting = 1'b0;
      end
      if (ack_waiting && cycle - ack_since == 300) begin
        error($sformatf("flits up to %0d accepted but not acknowledged in 300 cycles", ack_target));
      end
      if (!ack_waiting && device_last_ack != model.rx_expected) begin
        ack_waiting = 1'b1;
        ack_target = model.rx_expected;
        ack_since = cycle;
      end
    end

    if (phy_tx_valid !== 1'b1) begin
      return;
    end
    flit = phy_tx_flit;
    sent_by_kind[kind_of(flit)]++;
    corrupt = 1'b0;
    if (!crc_good(flit)) begin
      error($sformatf("block sent a flit with a bad crc: header %h", flit[31:0]));
    end
    for (int slot = slots_of(flit); slot < 7; slot++) begin
      if (slot_of(flit, slot) !== '0) begin
        error($sformatf("flit with %0d slots (header %h) has slot %0d set to %h", slots_of(flit), flit[31:0], slot,
                        slot_of(flit, slot)));
        break;
      end
    end
    if (duplicate_waiting && kind_of(flit) != KIND_INIT && cycle - 1 > duplicate_cycle &&
        seq_distance(duplicate_ack, ack_of(flit)) < 512) begin
      duplicate_waiting = 1'b0;
      duplicates_answered++;
    end
    // flits that carry one acknowledgement are lost on the way to the host
    if (ack_loss && kind_of(flit) != KIND_INIT && ack_of(flit) == ack_loss_value) begin
      corrupt = 1'b1;
      ack_losses++;
    end
    last_tx_cycle = cycle - 1;
    if (kind_of(flit) == KIND_DATA && slots_of(flit) < 7) begin
      short_data_flits++;
    end
    if (kind_of(flit) == KIND_COMMAND && slots_of(flit) > 0 && slots_of(flit) < 7) begin
      short_command_flits++;
    end
    for (int slot = 0; slot < slots_of(flit); slot++) begin
      if (kind_of(flit) == KIND_COMMAND && (slot_of(flit, slot) & 64'h3) == 64'(OP_READ)) begin
        read_header_slots[slot]++;
      end
    end
    case (kind_of(flit))
      KIND_INIT: begin
        requests_seen++;
        if (flit[31:2] !== '0) begin
          error($sformatf("init flit from the block with fields set: header %h", flit[31:0]));
        end
        if (device_up_seen && model.link_up) begin
          error("request from the block while its link is up");
        end else if (device_up_seen) begin
          // the host restarted the link, and the block numbers its flits afresh after the next link-up
          reset_link_view();
        end
      end
      KIND_IDLE: begin
        if (flit[11:2] !== '0 || flit[31:23] !== '0) begin
          error($sformatf("idle flit with sequence, slots or credits set: header %h", flit[31:0]));
        end
        if (model.link_up) begin
          check_ack(flit);
        end
      end
      default: begin
        seq = seq_of(flit);
        if (!model.link_up && device_up_seen && model.restarts > 0 && cycle - 1 <= model.restart_cycle + RESTART_TAIL_CYCLES) begin
          restart_tail_flits++;
        end else if (!model.link_up) begin
          error("sequenced flit sent while the link is down");
        end
        if (!device_up_seen && model.link_up) begin
          first_flit_cycle = cycle - 1;
        end
        device_up_seen = 1'b1;
        if (!model.link_up) begin
          // a flit from before the restart, which the restarted host ignores
        end else if (seq == device_next) begin
          if (device_replaying) begin
            error($sformatf("new flit %0d sent during a replay", seq));
          end
          if (seq_distance(ack_latest, seq) >= tx_window) begin
            error($sformatf("flit %0d sent with %0d outstanding, window %0d", seq, seq_distance(ack_latest, seq) + 1, tx_window));
          end
          if (seq_distance(ack_latest, seq) + 1 > outstanding_max) begin
            outstanding_max = seq_distance(ack_latest, seq) + 1;
          end
          device_sent[seq] = flit;
          device_next = device_next + 10'd1;
          device_new_flits++;
          check_ack(flit);

          // credits
          granted_cmd += cmd_credit_of(flit);
          granted_data += data_credit_of(flit);
          if (granted_cmd > CMD_POOL + model.accepted_cmd_flits || granted_data > DATA_POOL + model.accepted_data_flits) begin
            error($sformatf("credits granted (%0d, %0d) exceed the pools plus flits accepted (%0d, %0d)",
                            granted_cmd, granted_data, model.accepted_cmd_flits, model.accepted_data_flits));
          end
          if (device_new_flits <= 6 && (granted_cmd < ((7 * device_new_flits < CMD_POOL) ? 7 * device_new_flits : CMD_POOL) ||
                                        granted_data < ((7 * device_new_flits < DATA_POOL) ? 7 * device_new_flits : DATA_POOL))) begin
            error($sformatf("first sequenced flits grant only %0d command and %0d data credits after %0d flits",
                            granted_cmd, granted_data, device_new_flits));
          end

          // responses
          if (kind_of(flit) == KIND_COMMAND) begin
            model.transmit_commands(flit);
          end else begin
            if (slots_of(flit) == 0) begin
              error("data flit with no words");
            end
            model.transmit_data(flit);
          end

          if (corrupt_seq_armed && seq == corrupt_seq) begin
            corrupt = 1'b1;
            corrupt_seq_armed = 1'b0;
            corrupt_seq_cycle = cycle - 1;
          end
          if (corrupt_to_host > 0 && !nak_of(flit) && !host_loss && !host.nak_episode) begin
            corrupt = 1'b1;
            host_loss = 1'b1;
            host_loss_seq = seq;
            corrupt_to_host--;
            corrupted_to_host++;
          end
        end else begin
          distance = seq_distance(seq, device_next);
          if (distance >= 1 && distance <= 512) begin
            // a replay carries the acknowledgement of its own time
            if (flit[479:23] !== device_sent[seq][479:23] || flit[11:0] !== device_sent[seq][11:0]) begin
              error($sformatf("replayed flit %0d differs from the one first sent: header %h, first %h", seq,
                              flit[31:0], device_sent[seq][31:0]));
            end
            check_ack(flit);
            if (!device_replaying || seq != device_replay_cursor) begin
              device_replays++;
              replay_first_seq = seq;
              replay_start_cycle = cycle - 1;
            end
            device_replay_cursor = seq + 10'd1;
            device_replaying = (device_replay_cursor != device_next);
          end else begin
            error($sformatf("block skipped from sequence %0d to %0d", device_next, seq));
          end
        end
      end
    endcase

    if (corrupt) begin
      corrupt_bit = random.below(512);
      flit[corrupt_bit] = !flit[corrupt_bit];
    end
    index = int'((cycle + delay_to_host) % LINE_SIZE);
    to_host_valid[index] = 1'b1;
    to_host_flit[index] = flit;
  endfunction

  // register ring: master upstream of the node, other nodes around it
  longint      ring_cycle = 0;
  bit          ring_rst_seen_high = 1'b0;
  longint      ring_reset_low_edge = 1;
  longint      ring_reset_high_edge = 0;
  logic [8:0]  ring_queue [$];
  logic        ring_drive_valid = 1'b0;
  logic [7:0]  ring_drive_data = '0;
  bit          node_parsing = 1'b0;
  bit          node_in_packet = 1'b0;
  bit          node_removing = 1'b0;
  bit          ring_expect_pass = 1'b0;
  logic [7:0]  ring_expect_data = '0;
  logic [7:0]  response_bytes [6];
  int          response_count = 0;
  logic [47:0] ring_responses [$];
  int          ring_passed = 0;

  always @(posedge ring_clk) begin
    ring_cycle++;
    ring_step();
    ring_in_valid <= ring_drive_valid;
    ring_in_data <= ring_drive_data;
  end

  function void ring_step();
    bit node_reset;
    bit pass;

    if (ring_rst_n === 1'b0) begin
      if (ring_rst_seen_high) begin
        ring_reset_low_edge = ring_cycle;
      end
      ring_rst_seen_high = 1'b0;
    end else begin
      if (!ring_rst_seen_high) begin
        ring_reset_high_edge = ring_cycle;
      end
      ring_rst_seen_high = 1'b1;
    end
    node_reset = ring_cycle >= ring_reset_low_edge + 2 &&
                 (ring_reset_high_edge <= ring_reset_low_edge || ring_cycle <= ring_reset_high_edge + 1);

    // what leaves the node now against what entered it one cycle before
    if (ring_cycle > 3) begin
      if (ring_expect_pass) begin
        if (ring_out_valid !== 1'b1 || ring_out_data !== ring_expect_data) begin
          error($sformatf("ring byte %h not passed one cycle late: out valid %b data %h",
                          ring_expect_data, ring_out_valid, ring_out_data));
        end
        ring_passed++;
        if (response_count != 0) begin
          error("ring response interrupted by a passing byte");
          response_count = 0;
        end
      end else if (ring_out_valid === 1'b1) begin
        response_bytes[response_count] = ring_out_data;
        response_count++;
        if (response_count == 6) begin
          ring_responses.push_back({response_bytes[5], response_bytes[4], response_bytes[3],
                                    response_bytes[2], response_bytes[1], response_bytes[0]});
          response_count = 0;
        end
      end else if (ring_out_valid !== 1'b0) begin
        error("ring_out_valid is unknown");
      end else if (response_count != 0) begin
        if (!node_reset) begin
          error($sformatf("ring response cut short after %0d bytes", response_count));
        end
        response_count = 0;
      end
    end

    // the byte the node samples at this edge
    pass = 1'b0;
    if (node_reset) begin
      node_parsing = 1'b0;
      node_removing = 1'b0;
      node_in_packet = (ring_in_valid === 1'b1);
      pass = (ring_in_valid === 1'b1);
    end else if (ring_in_valid !== 1'b1) begin
      node_parsing = 1'b1;
      node_in_packet = 1'b0;
    end else begin
      if (!node_in_packet) begin
        node_in_packet = 1'b1;
        node_removing = node_parsing && ring_in_data[7] == 1'b0 && ring_in_data[5:0] == NODE_NUMBER;
      end
      pass = !node_removing;
    end
    ring_expect_pass = pass;
    ring_expect_data = ring_in_data;

    // next byte from the master
    if (ring_queue.size() > 0) begin
      {ring_drive_valid, ring_drive_data} = ring_queue.pop_front();
    end else begin
      ring_drive_valid = 1'b0;
      ring_drive_data = '0;
    end
  endfunction

  // scripted steps: core side acts on the falling edge, away from the engines
  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic ring_send(input logic [47:0] packet);
    @(negedge ring_clk);
    for (int index = 0; index < 6; index++) begin
      ring_queue.push_back({1'b1, packet[8*index +: 8]});
    end
    ring_queue.push_back(9'h000);
  endtask

  task automatic ring_request(input bit write, input logic [7:0] addr, input logic [31:0] wdata);
    ring_send({wdata, addr, 1'b0, write, NODE_NUMBER});
  endtask

  task automatic ring_take_response(input bit write, input logic [7:0] addr, output logic [31:0] value);
    logic [47:0] packet;
    int          waited;
    waited = 0;
    value = 'x;
    while (ring_responses.size() == 0 && waited < 600) begin
      @(negedge ring_clk);
      waited++;
    end
    if (ring_responses.size() == 0) begin
      error($sformatf("no ring response to the %s of register %h", write ? "write" : "read", addr));
    end else begin
      packet = ring_responses.pop_front();
      if (packet[7:0] !== {1'b1, write, NODE_NUMBER} || packet[15:8] !== addr) begin
        error($sformatf("ring response header %h %h to the %s of register %h", packet[7:0], packet[15:8],
                        write ? "write" : "read", addr));
      end
      value = packet[47:16];
    end
    @(negedge clk);
  endtask

  task automatic ring_response(input bit write, input logic [7:0] addr, input logic [31:0] expected, input bit check);
    logic [31:0] value;
    ring_take_response(write, addr, value);
    if (check && value !== expected) begin
      error($sformatf("register %h %s %h, expected %h", addr, write ? "write returned" : "read", value, expected));
    end
  endtask

  task automatic ring_read(input logic [7:0] addr, output logic [31:0] value);
    ring_request(1'b0, addr, '0);
    ring_take_response(1'b0, addr, value);
  endtask

  // status is exact only while no read is in flight
  task automatic ring_check_status(input bit exact);
    logic [31:0] value;
    ring_read(REG_STATUS, value);
    if (exact && value !== expected_status()) begin
      error($sformatf("STATUS read %h, expected %h", value, expected_status()));
    end
    if (value[0] !== 1'b1 || value[31:10] !== '0 || value[9:1] > 9'd256) begin
      error($sformatf("STATUS read %h with the link up", value));
    end
  endtask

  function logic [31:0] expected_status();
    return {22'd0, 9'(model.reads_in_use), model.link_up};
  endfunction

  task automatic ring_check(input bit write, input logic [7:0] addr, input logic [31:0] wdata);
    logic [31:0] expected;
    ring_request(write, addr, wdata);
    @(negedge clk);
    expected = model.register_access(write, addr, wdata, expected_status());
    if (write && addr == REG_REPLAY_WINDOW && int'(expected) > tx_window) begin
      tx_window = int'(expected);
    end
    ring_response(write, addr, expected, 1'b1);
    if (write && addr == REG_REPLAY_WINDOW) begin
      tx_window = int'(expected);
    end
  endtask

  // replay timeouts depend on the block's own timer, so only their range is known
  task automatic check_counters(input int timeouts_min, input int timeouts_max);
    logic [31:0] value;
    for (int index = 0; index < 8; index++) begin
      if (index == COUNT_TIMEOUT) begin
        ring_read(REG_REPLAY_TIMEOUTS, value);
        if (value === 'x || int'(value) < timeouts_min || int'(value) > timeouts_max) begin
          error($sformatf("REPLAY_TIMEOUTS %0d, expected %0d to %0d", value, timeouts_min, timeouts_max));
        end
      end else begin
        ring_check(1'b0, 8'h10 + 8'(index), '0);
      end
    end
  endtask

  task automatic start_up();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (3) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    wait_link_up();
  endtask

  task automatic wait_link_up();
    int waited;
    waited = 0;
    while (!(host.up && host.credits_granted >= CMD_POOL + DATA_POOL) && waited < 4000) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= 4000) begin
      error($sformatf("link did not come up with full credits (host up %0d, credits %0d)", host.up, host.credits_granted));
    end else begin
      $display("link up at cycle %0d, %0d cycles after the reset ended", cycle, cycle - reset_high_edge);
    end
  endtask

  function bit everything_quiet();
    return host.idle() && model.quiet() && controller.outstanding() == 0 && !controller.offer &&
           host.cmd_credits == CMD_POOL && host.data_credits == DATA_POOL && host.rx_expected == device_next &&
           !device_replaying;
  endfunction

  task automatic drain(input int limit);
    int waited;
    int quiet;
    host.generating = 1'b0;
    waited = 0;
    quiet = 0;
    while (quiet < 40 && waited < limit) begin
      @(negedge clk);
      waited++;
      quiet = everything_quiet() ? quiet + 1 : 0;
    end
    if (quiet < 40) begin
      error($sformatf("traffic did not drain in %0d cycles: %0d commands and %0d reads pending, %0d writes uncompleted, host credits %0d/%0d, host outstanding %0d, controller holds %0d",
                      limit, model.pending.size(), model.reads_issued.size(), model.writes_taken.size(),
                      host.cmd_credits, host.data_credits, host.outstanding(), controller.outstanding()));
    end
  endtask

  // plan building for scripted traffic
  logic [63:0] plan_slots [$];
  logic [63:0] plan_words [$];
  logic [15:0] plan_tag = 16'h4000;

  function void add_read(input logic [39:0] addr);
    plan_slots.push_back(read_slot(plan_tag, addr));
    plan_tag++;
  endfunction

  function void add_write(input logic [39:0] addr, input logic [63:0] mask);
    logic [511:0] line;
    plan_slots.push_back(write_slot(plan_tag, addr));
    plan_slots.push_back(mask);
    plan_tag++;
    line = random.line();
    for (int word = 0; word < 8; word++) begin
      plan_words.push_back(line[64*word +: 64]);
    end
  endfunction

  function void end_command_flit();
    hlt_plan entry;
    entry = new();
    entry.kind = PLAN_COMMAND;
    entry.body = '0;
    entry.slots = plan_slots.size();
    foreach (plan_slots[index]) begin
      entry.body[64*index +: 64] = plan_slots[index];
    end
    plan_slots.delete();
    host.plan.push_back(entry);
  endfunction

  function void plan_data(input int words);
    hlt_plan entry;
    entry = new();
    entry.kind = PLAN_DATA;
    entry.body = '0;
    entry.slots = 0;
    while (entry.slots < words && plan_words.size() > 0) begin
      entry.body[64*entry.slots +: 64] = plan_words.pop_front();
      entry.slots++;
    end
    host.plan.push_back(entry);
  endfunction

  function void plan_all_data();
    while (plan_words.size() > 0) begin
      plan_data(7);
    end
  endfunction

  function void plan_gap(input int cycles);
    hlt_plan entry;
    entry = new();
    entry.kind = PLAN_GAP;
    entry.gap = cycles;
    host.plan.push_back(entry);
  endfunction

  task automatic wait_plan(input int limit);
    int waited;
    waited = 0;
    while (host.plan.size() > 0 && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (host.plan.size() > 0) begin
      error($sformatf("host could not send its planned flits in %0d cycles, %0d left", limit, host.plan.size()));
    end
  endtask

  task automatic measure(input int cycles);
    measure_transfers = 0;
    measure_cycles = 0;
    measure_start = cycle;
    measuring = 1'b1;
    wait_cycles(cycles);
    measuring = 1'b0;
  endtask

  function real gbps();
    return real'(measure_transfers) * 64.0 * 1.1 / real'(measure_cycles);
  endfunction

  task automatic wait_first_credit_return();
    int waited;
    waited = 0;
    while (host.credits_granted <= CMD_POOL + DATA_POOL && waited < 2000) begin
      @(negedge clk);
      waited++;
    end
  endtask

  // runs
  task automatic run_workload();
    start_up();
    host.generating = 1'b1;
    wait_first_credit_return();
    $display("first credit returned at cycle %0d", cycle);
    measure(3300);
    $display("FIGURE dram_gbps %0.2f", gbps());
    $display("window %0d cycles: %0d transfers, %0d commands issued", measure_cycles, measure_transfers, model.commands_issued);
    drain(3000);
    ring_check(1'b0, REG_ID, '0);
    ring_check_status(1'b1);
    ring_check(1'b0, REG_REPLAY_TIMEOUT, '0);
    ring_check(1'b0, REG_REPLAY_WINDOW, '0);
    check_counters(0, 0);
  endtask

  task automatic run_latency();
    controller.slot_mode = 1'b0;
    controller.latency_min = 6;
    controller.latency_max = 30;
    controller.error_percent = 10;
    host.strict = 1'b1;
    host.paced = 1'b0;
    start_up();

    // one read, then two reads, into an empty command layer
    for (int repeat_index = 0; repeat_index < 4; repeat_index++) begin
      add_read(40'(random.next64()));
      end_command_flit();
      plan_gap(24);
      add_read(40'(random.next64()));
      add_read(40'(random.next64()));
      end_command_flit();
      plan_gap(24);
    end

    // back-to-back one-command flits
    for (int repeat_index = 0; repeat_index < 3; repeat_index++) begin
      for (int flit_index = 0; flit_index < 3; flit_index++) begin
        add_read(40'(random.next64()));
        end_command_flit();
      end
      plan_gap(30);
    end

    // writes whose data follows, one flit or two
    add_write(40'h00_0000_1000, '1);
    end_command_flit();
    plan_data(7);
    plan_data(1);
    plan_gap(30);
    add_read(40'h00_0000_1000);
    add_write(40'h00_0000_1040, 64'h00FF_00FF_F0F0_0F0F);
    end_command_flit();
    plan_all_data();
    plan_gap(30);
    add_write(40'h00_0000_1080, '1);
    add_write(40'h00_0000_10C0, '1);
    end_command_flit();
    plan_data(7);
    plan_data(7);
    plan_data(2);
    plan_gap(30);
    add_write(40'h00_0000_1000, 64'hFFFF_0000_FFFF_0000);
    add_read(40'h00_0000_1000);
    end_command_flit();
    plan_all_data();
    plan_gap(30);

    // data ahead of its command
    add_write(40'h00_0000_2000, '1);
    plan_data(5);
    plan_gap(10);
    plan_data(3);
    plan_gap(10);
    end_command_flit();
    plan_gap(30);

    // back-to-back two-command flits
    add_read(40'h00_0000_3000);
    add_read(40'h00_0000_3040);
    end_command_flit();
    add_read(40'h00_0000_3080);
    add_write(40'h00_0000_30C0, '1);
    end_command_flit();
    add_write(40'h00_0000_3100, '1);
    add_read(40'h00_0000_3140);
    end_command_flit();
    add_write(40'h00_0000_3180, '1);
    add_write(40'h00_0000_31C0, '1);
    end_command_flit();
    plan_all_data();
    plan_gap(40);

    // two reads with one host tag
    plan_slots.push_back(read_slot(16'hBEEF, 40'h00_0000_4000));
    plan_slots.push_back(read_slot(16'hBEEF, 40'h00_0000_4040));
    end_command_flit();
    plan_gap(30);

    // slot errors: each flit drops one slot or command and issues the rest
    plan_slots.push_back(64'd0);
    add_read(40'h00_0000_5000);
    end_command_flit();
    plan_gap(20);
    add_read(40'h00_0000_5040);
    plan_slots.push_back(write_slot(plan_tag, 40'h00_0000_5080));
    plan_tag++;
    end_command_flit();
    plan_gap(20);
    add_read(40'h00_0000_50C0);
    add_read(40'h00_0000_5100);
    add_read(40'h00_0000_5140);
    end_command_flit();
    plan_gap(20);
    add_write(40'h00_0000_5180, '1);
    add_read(40'h00_0000_51C0);
    add_read(40'h00_0000_5200);
    end_command_flit();
    plan_all_data();
    plan_gap(20);
    plan_slots.push_back(64'h3 | (64'h77 << 2));
    end_command_flit();
    plan_gap(20);
    end_command_flit();
    plan_gap(20);
    wait_plan(4000);
    drain(2000);

    // stale responses for a tag long since released
    controller.stale_tag = 8'd5;
    controller.stale_left = 2;
    wait_cycles(40);

    // packed traffic, back to back
    for (int flit_index = 0; flit_index < 40; flit_index++) begin
      if (random.percent(50)) begin
        add_read(40'(random.next64()));
      end else begin
        add_write(40'(random.next64()), random.next64());
      end
      if (random.percent(70)) begin
        if (random.percent(50)) begin
          add_read(40'(random.next64()));
        end else begin
          add_write(40'(random.next64()), random.next64());
        end
      end
      end_command_flit();
      if (plan_words.size() >= 7 && random.percent(50)) begin
        plan_data(1 + random.below(7));
      end
    end
    plan_all_data();
    wait_plan(4000);
    drain(3000);

    // a burst of two-read flits outruns the tag-map write queue, and the lines return out of order
    controller.latency_min = 20;
    controller.latency_max = 120;
    burst_tag_first = plan_tag;
    for (int flit_index = 0; flit_index < BURST_FLITS; flit_index++) begin
      add_read(40'(random.next64()));
      add_read(40'(random.next64()));
      end_command_flit();
    end
    burst_tag_end = plan_tag;
    wait_plan(1000);
    drain(3000);
    check_burst(host_last_send + delay_to_block);

    $display("latency checked on %0d commands, worst %0d (first) and %0d (second)",
             latency_checked, latency_worst[0], latency_worst[1]);
    if (latency_checked < 30) begin
      error($sformatf("only %0d commands met the conditions of the latency check", latency_checked));
    end
    check_counters(0, 0);
  endtask

  localparam int BURST_FLITS = 16;

  // reads taken in consecutive cycles first, then slowed to the queue's drain of one every other cycle
  function void check_burst(input longint last_arrival);
    int  run;
    int  longest;
    int  longest_end;
    int  after;
    longint span;
    run = 1;
    longest = 0;
    longest_end = 0;
    foreach (burst_issue[index]) begin
      if (index > 0 && burst_issue[index] == burst_issue[index - 1] + 1) begin
        run++;
      end else begin
        run = 1;
      end
      if (run > longest) begin
        longest = run;
        longest_end = index;
      end
    end
    after = burst_issue.size() - 1 - longest_end;
    span = (after > 0) ? burst_issue[burst_issue.size() - 1] - burst_issue[longest_end] : 0;
    $display("read burst: %0d reads taken over %0d cycles, last flit on the pins at cycle %0d; longest run %0d consecutive cycles, then %0d reads over %0d cycles; %0d lines returned out of order",
             burst_issue.size(), burst_issue.size() > 0 ? burst_issue[burst_issue.size() - 1] - burst_issue[0] + 1 : 0,
             last_arrival, longest, after, span, burst_out_of_order);
    if (burst_issue.size() != 2 * BURST_FLITS) begin
      error($sformatf("%0d reads of the burst of %0d were taken", burst_issue.size(), 2 * BURST_FLITS));
    end
    if (longest < 5 || longest > 12) begin
      error($sformatf("longest run of reads taken in consecutive cycles is %0d, expected 5 to 12 for a queue of four", longest));
    end
    if (after < 4 || span < 2 * after - 2) begin
      error($sformatf("issue did not slow after the run: %0d reads in %0d cycles", after, span));
    end
    if (burst_out_of_order == 0) begin
      error("bench: the controller returned the burst in order");
    end
  endfunction

  task automatic run_crc();
    start_up();
    ring_check(1'b1, REG_REPLAY_TIMEOUT, 32'd300);
    host.generating = 1'b1;
    wait_cycles(400);

    // host to block: a command flit and a data flit
    corrupt_to_block_kind = KIND_COMMAND;
    corrupt_to_block = 1;
    wait_cycles(300);
    corrupt_to_block_kind = KIND_DATA;
    corrupt_to_block = 1;
    wait_cycles(300);

    // block to host
    corrupt_to_host = 1;
    wait_cycles(300);
    corrupt_to_host = 1;
    wait_cycles(300);

    // host replays flits the block may already hold
    while (host.outstanding() < 4) begin
      @(negedge clk);
    end
    host.replaying = 1'b1;
    host.replay_cursor = host.tx_oldest;
    wait_cycles(300);

    // a corrupted idle flit while responses stream out
    host.read_percent = 100;
    wait_cycles(200);
    host.generating = 1'b0;
    for (int waited = 0; waited < 2000; waited++) begin
      if (host.plan.size() == 0 && host.data_words.size() == 0 && host.outstanding() == 0 && model.reads_issued.size() > 8) begin
        break;
      end
      @(negedge clk);
    end
    corrupt_to_block_kind = KIND_IDLE;
    corrupt_to_block = 1;
    wait_cycles(200);
    drain(3000);
    ring_check(1'b0, REG_REPLAY_TIMEOUTS, '0);

    // host silent: the block's timer replays
    host.read_percent = 67;
    host.generating = 1'b1;
    wait_cycles(200);
    host.silent = 1'b1;
    wait_cycles(700);
    host.silent = 1'b0;
    wait_cycles(300);
    drain(4000);
    $display("corrupted %0d flits to the block and %0d to the host; block sent %0d naks and started %0d replays",
             corrupted_to_block, corrupted_to_host, device_naks, device_replays);
    if (corrupted_to_block != 3 || corrupted_to_host != 2) begin
      error("not every planned corruption was made");
    end
    if (device_naks != model.naks_due) begin
      error($sformatf("block sent %0d naks for %0d receive errors", device_naks, model.naks_due));
    end
    check_counters(1, 3);
    ring_check(1'b1, REG_CRC_ERRORS, '0);
    ring_check(1'b0, REG_CRC_ERRORS, '0);
  endtask

  task automatic run_write_ahead();
    host.strict = 1'b1;
    start_up();

    // first write's line and part of the second's arrive before the next command flit
    add_write(40'h00_0000_8000, '1);
    add_write(40'h00_0000_8040, '1);
    end_command_flit();
    plan_data(7);
    plan_data(7);
    add_write(40'h00_0000_8080, '1);
    add_read(40'h00_0000_8040);
    end_command_flit();
    add_read(40'h00_0000_8000);
    add_read(40'h00_0000_8080);
    end_command_flit();
    plan_all_data();
    wait_plan(3000);

    // twenty writes and twelve reads ahead of all their data
    for (int flit_index = 0; flit_index < 10; flit_index++) begin
      add_write(40'(random.next64()), random.next64());
      add_write(40'(random.next64()), '1);
      end_command_flit();
    end
    for (int flit_index = 0; flit_index < 6; flit_index++) begin
      add_read(40'(random.next64()));
      add_read(40'(random.next64()));
      end_command_flit();
    end
    plan_all_data();
    wait_plan(6000);

    // data of four writes ahead of their commands
    for (int write_index = 0; write_index < 4; write_index++) begin
      add_write(40'h00_0001_0000 + 40'(64 * write_index), random.next64());
      if (write_index % 2 == 1) begin
        plan_data(7);
      end
    end
    plan_all_data();
    for (int flit_index = 0; flit_index < 2; flit_index++) begin
      hlt_plan entry;
      entry = new();
      entry.kind = PLAN_COMMAND;
      entry.body = '0;
      entry.slots = 4;
      for (int slot = 0; slot < 4; slot++) begin
        entry.body[64*slot +: 64] = plan_slots[slot];
      end
      for (int slot = 0; slot < 4; slot++) begin
        void'(plan_slots.pop_front());
      end
      host.plan.push_back(entry);
    end
    wait_plan(3000);
    drain(4000);
    check_counters(0, 0);
  endtask

  task automatic run_replay_window();
    delay_to_host = 64;
    delay_to_block = 63;
    start_up();
    ring_check(1'b1, REG_REPLAY_WINDOW, 32'd128);
    host.generating = 1'b1;
    wait_first_credit_return();
    measure(1600);
    $display("window 128, round trip %0d cycles: %0.2f GB/s at the controller, %0d flits outstanding at most",
             delay_to_host + delay_to_block + 1, gbps(), outstanding_max);
    for (int error_index = 0; error_index < 4; error_index++) begin
      corrupt_to_host = 1;
      wait_cycles(250);
    end

    // acknowledgements held back until the window fills
    host.silent = 1'b1;
    wait_cycles(300);
    host.silent = 1'b0;
    wait_cycles(600);
    drain(4000);
    $display("sent %0d new flits, %0d flits outstanding at most, %0d replays",
             device_new_flits, outstanding_max, device_replays);
    if (device_new_flits < 1100) begin
      error($sformatf("only %0d flits sent; the sequence number did not wrap", device_new_flits));
    end
    check_counters(0, 1);
  endtask

  task automatic run_core_reset();
    start_up();
    ring_check(1'b1, REG_REPLAY_WINDOW, 32'd100);
    host.generating = 1'b1;
    wait_cycles(900);

    // reset alone in mid-traffic; a ring read arrives during it
    stale_after_reset = 1'b1;
    rst_n = 1'b0;
    ring_request(1'b0, REG_REPLAY_WINDOW, '0);
    wait_cycles(100);
    rst_n = 1'b1;
    wait_cycles(4);
    ring_response(1'b0, REG_REPLAY_WINDOW, 32'd256, 1'b1);
    tx_window = 256;
    wait_link_up();
    if (rsp_not_ready_after_reset < 2) begin
      error("stale response was not offered in the first cycles after the reset");
    end
    wait_cycles(1200);
    drain(4000);
    $display("host saw %0d link resets", host.resets);
    check_counters(0, 0);
    ring_check(1'b0, REG_REPLAY_WINDOW, '0);
  endtask

  // packets of other nodes: requests for node 2, responses from node 3 and node 1
  task automatic ring_stream(input int packets);
    logic [63:0] value;
    logic [7:0]  first;
    for (int index = 0; index < packets; index++) begin
      value = random.next64();
      case (index % 4)
        0: first = 8'h42;
        1: first = 8'h02;
        2: first = 8'h83;
        default: first = 8'hC1;
      endcase
      ring_send({value[39:0], first});
    end
  endtask

  task automatic run_ring();
    start_up();
    host.generating = 1'b1;
    host.read_percent = 50;

    // registers
    ring_check(1'b0, REG_ID, '0);
    ring_check(1'b1, REG_ID, 32'h1234_5678);
    ring_check_status(1'b0);
    ring_request(1'b1, REG_STATUS, 32'hFFFF_FFFF);
    ring_response(1'b1, REG_STATUS, '0, 1'b0);
    ring_check_status(1'b0);
    ring_check(1'b1, REG_REPLAY_TIMEOUT, 32'hABCD_2345);
    ring_check(1'b0, REG_REPLAY_TIMEOUT, '0);
    ring_check(1'b1, REG_REPLAY_TIMEOUT, 32'd512);
    ring_check(1'b1, REG_REPLAY_WINDOW, 32'd0);
    ring_check(1'b1, REG_REPLAY_WINDOW, 32'd300);
    ring_check(1'b1, REG_REPLAY_WINDOW, 32'd200);
    ring_check(1'b0, REG_REPLAY_WINDOW, '0);
    ring_check(1'b1, REG_REPLAY_WINDOW, 32'd256);
    ring_check(1'b0, 8'h05, '0);
    ring_check(1'b1, 8'h20, 32'hFFFF_FFFF);
    ring_check(1'b0, 8'h20, '0);
    ring_check(1'b1, 8'hFF, 32'h5555_AAAA);
    ring_check(1'b1, REG_SLOT_ERRORS, 32'h1);

    // other nodes' traffic passes, across a ring reset
    ring_stream(4);
    ring_stream(8);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (5) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring_stream(6);
    while (ring_queue.size() > 0) begin
      @(negedge ring_clk);
    end
    repeat (4) @(negedge ring_clk);

    // a request in the first cycle after the reset passes unanswered
    ring_rst_n = 1'b0;
    repeat (3) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    for (int index = 0; index < 6; index++) begin
      ring_queue.push_back({1'b1, index == 1 ? REG_ID : (index == 0 ? {2'b00, NODE_NUMBER} : 8'h00)});
    end
    ring_queue.push_back(9'h000);
    repeat (40) @(negedge ring_clk);
    if (ring_responses.size() != 0) begin
      error("request that began during the ring reset was answered");
      ring_responses.delete();
    end
    @(negedge clk);
    ring_check(1'b0, REG_ID, '0);
    ring_check(1'b1, REG_REPLAY_TIMEOUT, 32'd600);

    // a request removed just before a ring reset may be lost, and the next one is served
    ring_request(1'b0, REG_ID, '0);
    repeat (8) @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (3) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (60) @(negedge ring_clk);
    ring_responses.delete();
    @(negedge clk);
    ring_check(1'b0, REG_REPLAY_TIMEOUT, '0);
    $display("ring passed %0d bytes of other nodes' packets", ring_passed);
    if (ring_passed < 18 * 6 + 6) begin
      error($sformatf("only %0d ring bytes passed the node", ring_passed));
    end

    drain(4000);
    ring_check_status(1'b1);
    check_counters(0, 0);
  endtask

  task automatic run_tags();
    controller.hold = 1'b1;
    host.read_percent = 100;
    start_up();
    host.generating = 1'b1;
    while (model.reads_in_use < 256 && cycle < 20000) begin
      @(negedge clk);
    end
    wait_cycles(500);
    if (host.cmd_credits != 0) begin
      error($sformatf("host still holds %0d command credits with every tag in use", host.cmd_credits));
    end
    if (model.reads_in_use != 256) begin
      error($sformatf("%0d reads outstanding, expected 256", model.reads_in_use));
    end
    ring_check_status(1'b1);
    controller.hold = 1'b0;
    wait_cycles(300);
    host.read_percent = 67;
    wait_cycles(600);
    drain(6000);
    ring_check_status(1'b1);
    check_counters(0, 0);
  endtask

  // scripted steps of the link and staging runs
  task automatic wait_issued(input int limit);
    int waited;
    waited = 0;
    while (model.pending.size() > 0 && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (model.pending.size() > 0) begin
      error($sformatf("%0d commands not issued after %0d cycles", model.pending.size(), limit));
    end
  endtask

  task automatic wait_model_up(input int limit);
    int waited;
    waited = 0;
    while (!model.link_up && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (!model.link_up) begin
      error($sformatf("no init answer brought the link up in %0d cycles", limit));
    end
  endtask

  // a counter that has counted reads its count back, and a write returns 0 and leaves it at 0
  task automatic check_counter_clear(input int index);
    logic [31:0] value;
    logic [7:0]  addr;
    addr = 8'h10 + 8'(index);
    ring_read(addr, value);
    if (index == COUNT_TIMEOUT) begin
      if (value === 'x || value == 0) begin
        error($sformatf("REPLAY_TIMEOUTS reads %h before its clear, expected a count", value));
      end
    end else begin
      if (model.counter[index] == 0) begin
        error($sformatf("bench: counter %h has not counted before its clear", addr));
      end
      if (value !== 32'(model.counter[index])) begin
        error($sformatf("register %h read %h before its clear, expected %h", addr, value, model.counter[index]));
      end
    end
    ring_check(1'b1, addr, 32'(random.next64()));
    ring_check(1'b0, addr, '0);
  endtask

  function logic [63:0] bad_slot();
    logic [63:0] word;
    word = random.next64();
    word[1:0] = random.percent(50) ? 2'd0 : 2'd3;
    return word;
  endfunction

  function void add_random_read();
    plan_slots.push_back(read_slot(16'(random.next64()), 40'(random.next64())));
  endfunction

  // a write whose command is issued gets its line in the data stream
  function void add_random_write(input bit issued);
    logic [511:0] line;
    plan_slots.push_back(write_slot(16'(random.next64()), 40'(random.next64())));
    plan_slots.push_back(random.percent(30) ? '1 : random.next64());
    if (issued) begin
      line = random.line();
      for (int word = 0; word < 8; word++) begin
        plan_words.push_back(line[64*word +: 64]);
      end
    end
  endfunction

  // unused slots carry other bits, which the block must ignore
  function void fill_unused(input int first);
    hlt_plan entry;
    entry = host.plan[host.plan.size() - 1];
    for (int slot = first; slot < 7; slot++) begin
      entry.body[64*slot +: 64] = random.next64();
    end
  endfunction

  // protocol model cases, staging and slot decode
  task automatic run_reset_twice();
    int delays [4] = '{20, 80, 125, 200};
    int resets_before;
    int early_before;
    int sent_before;
    bit write_sent;
    int waited;
    host.strict = 1'b1;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (3) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;

    // a write as the host's flit 0, sent once credits arrive
    sent_before = host.commands_sent;
    add_write(40'(random.next64()), random.next64());
    end_command_flit();
    plan_all_data();

    foreach (delays[round]) begin
      wait_model_up(3000);
      while (cycle < model.link_up_cycle + delays[round]) begin
        @(negedge clk);
      end

      // second reset while answers to the earlier init flits may still be in flight
      resets_before = host.resets;
      early_before = init_early;
      write_sent = host.commands_sent > sent_before;
      rst_n = 1'b0;
      wait_cycles(10);
      rst_n = 1'b1;
      wait_cycles(110);
      $display("round %0d: reset %0d cycles after the init answer, write %0s sent before it, %0d stale init flits dropped after it",
               round, delays[round], write_sent ? "already" : "not yet", init_early - early_before);
      if (round < 2 && init_early - early_before == 0) begin
        error("bench: no stale init answer reached the block after the second reset");
      end
      if (round > 0 && !write_sent) begin
        error("bench: the write was not sent before the second reset");
      end
      waited = 0;
      while (host.resets == resets_before && waited < 400) begin
        @(negedge clk);
        waited++;
      end
      if (host.resets == resets_before) begin
        error("host did not see the second reset");
      end

      // the next round's write waits for the credits of the next link-up
      if (round < 3) begin
        sent_before = host.commands_sent;
        add_write(40'(random.next64()), random.next64());
        end_command_flit();
        plan_all_data();
      end
      wait_link_up();
      if (cycle - reset_high_edge < INIT_GUARD_CYCLES) begin
        error($sformatf("link up %0d cycles after the reset, inside the init guard", cycle - reset_high_edge));
      end
      $display("round %0d: host restarted %0d times, %0d writes completed so far", round, host.resets - resets_before,
               model.writes_completed);
    end

    // traffic after the last initialization
    for (int flit_index = 0; flit_index < 6; flit_index++) begin
      add_read(40'(random.next64()));
      add_write(40'(random.next64()), random.next64());
      end_command_flit();
    end
    plan_all_data();
    wait_plan(3000);
    drain(3000);
    check_counters(0, 0);

    // the host's own restarts, from the quiet link
    phase_host_restart();
  endtask

  task automatic run_link_rules();
    logic [9:0]  command_seq;
    logic [9:0]  oldest;
    logic [9:0]  newest;
    int          replays_before;
    int          answered_before;
    int          waited;
    host.strict = 1'b1;
    start_up();

    // the only flit with the command flit's acknowledgement is lost, and the host's replay gets it again
    host.window = 1;
    host.timeout = 200;
    host_timeouts_allowed = 1;
    command_seq = host.tx_next;
    add_write(40'(random.next64()), '1);
    end_command_flit();
    plan_all_data();
    answered_before = duplicates_answered;
    ack_loss_value = command_seq + 10'd1;
    ack_loss = 1'b1;
    waited = 0;
    while (ack_loss && waited < 1000) begin
      @(negedge clk);
      waited++;
    end
    wait_cycles(45);
    $display("%0d flits with ack %0d lost; block silent for %0d cycles before the replay", ack_losses, ack_loss_value,
             ack_loss_quiet);
    if (ack_loss || ack_losses == 0 || host.timeouts != 1) begin
      error($sformatf("bench: lost acknowledgement not set up (%0d flits lost, %0d host replays)", ack_losses,
                      host.timeouts));
    end
    if (ack_loss_quiet < 20) begin
      error($sformatf("bench: block sent a flit %0d cycles before the replay arrived", ack_loss_quiet));
    end
    if (duplicates_answered == answered_before) begin
      error("replayed command flit not answered with its acknowledgement");
    end
    wait_plan(1000);
    drain(3000);
    host.window = 500;
    host.timeout = 1500;

    // init flits while the link is up change nothing, ack and nak included
    ring_check(1'b1, REG_REPLAY_TIMEOUT, 32'd1000);
    host.strict = 1'b0;
    host.read_percent = 100;
    controller.hold = 1'b1;
    host.generating = 1'b1;
    wait_cycles(400);
    host.generating = 1'b0;
    waited = 0;
    while ((host.outstanding() > 0 || model.pending.size() > 0 || ack_latest != device_next) && waited < 2000) begin
      @(negedge clk);
      waited++;
    end
    host.silent = 1'b1;
    wait_cycles(60);
    controller.hold = 1'b0;
    waited = 0;
    while (seq_distance(ack_latest, device_next) < 16 && waited < 1000) begin
      @(negedge clk);
      waited++;
    end
    oldest = ack_latest;
    newest = device_next;
    replays_before = device_replays;
    inject_to_block.push_back(make_flit(KIND_INIT, 10'd1, oldest, 1'b1, 0, 0, 0, '0));
    inject_to_block.push_back(make_flit(KIND_INIT, 10'd1, newest, 1'b0, 0, 0, 0, '0));
    wait_cycles(delay_to_block + 300);
    if (device_replays != replays_before) begin
      error($sformatf("replay from %0d after an init flit with nak %0d while the link was up", replay_first_seq, oldest));
    end
    ring_check(1'b0, REG_NAKS_RECEIVED, '0);

    // the timer replays from the oldest flit, so none was freed by the init flit's ack
    waited = 0;
    while (device_replays == replays_before && waited < 1500) begin
      @(negedge clk);
      waited++;
    end
    if (device_replays == replays_before) begin
      error($sformatf("no timer replay with flits %0d to %0d outstanding", oldest, device_next));
    end else if (replay_first_seq != oldest) begin
      error($sformatf("timer replay starts at %0d, not at the oldest unacknowledged flit %0d", replay_first_seq, oldest));
    end
    host.silent = 1'b0;
    drain(4000);
    ring_check(1'b1, REG_REPLAY_TIMEOUT, 32'd512);

    // a corrupted flit in each direction
    host.read_percent = 67;
    host.generating = 1'b1;
    wait_cycles(200);
    corrupt_to_block_kind = KIND_COMMAND;
    corrupt_to_block = 1;
    wait_cycles(300);
    corrupt_to_host = 1;
    wait_cycles(300);
    drain(4000);
    check_counters(1, 3);
    check_counter_clear(COUNT_CRC);
    check_counter_clear(COUNT_SEQ);
    check_counter_clear(COUNT_DUPLICATE);
    check_counter_clear(COUNT_NAK);
    check_counter_clear(COUNT_TIMEOUT);
    check_counters(0, 0);

    // naks at the oldest unacknowledged flit, on the quiet link
    phase_nak_oldest();
  endtask

  // the host's nak carries the block's oldest unacknowledged flit, and the block's nak the host's
  localparam int NAK_REPLAY_BOUND = 16;

  task automatic phase_nak_oldest();
    logic [9:0]  oldest;
    logic [31:0] value;
    int          replays_before;
    int          timeouts_before;
    int          waited;
    host.strict = 1'b1;
    clear_counters();
    timeouts_before = host.timeouts;
    host_naks_checked = 0;
    host_naks_at_oldest = 0;
    nak_rx_cycle = 0;
    nak_rx_value = '0;
    nak_rx_at_oldest = 1'b0;
    ring_check(1'b1, REG_REPLAY_TIMEOUT, 32'd65535);
    wait_cycles(200);
    if (!everything_quiet() || ack_latest != device_next) begin
      error("bench: link not quiet before the nak");
    end

    // block to host: the host acknowledges up to flit n and loses n
    oldest = device_next;
    host.held_ack = oldest;
    host.hold_ack = 1'b1;
    corrupt_seq = oldest;
    corrupt_seq_armed = 1'b1;
    replays_before = device_replays;
    for (int flit_index = 0; flit_index < 3; flit_index++) begin
      add_read(40'(random.next64()));
      add_read(40'(random.next64()));
      end_command_flit();
    end
    waited = 0;
    while (device_replays == replays_before && waited < 2000) begin
      @(negedge clk);
      waited++;
    end
    $display("flit %0d lost at cycle %0d; nak %0d on the receive pins at cycle %0d (%0s); replay from %0d at cycle %0d, %0d cycles after the nak and %0d after the loss",
             oldest, corrupt_seq_cycle, nak_rx_value, nak_rx_cycle, nak_rx_at_oldest ? "the oldest unacknowledged flit" : "inside the window",
             replay_first_seq, replay_start_cycle, replay_start_cycle - nak_rx_cycle, replay_start_cycle - corrupt_seq_cycle);
    if (corrupt_seq_armed) begin
      error($sformatf("bench: flit %0d was never sent", oldest));
    end else if (device_replays != replays_before + 1) begin
      error($sformatf("%0d replays after the nak for %0d, expected 1", device_replays - replays_before, oldest));
    end else begin
      if (nak_rx_value != oldest || !nak_rx_at_oldest) begin
        error($sformatf("bench: host nak %0d is not the oldest unacknowledged flit %0d", nak_rx_value, oldest));
      end
      if (replay_first_seq != oldest) begin
        error($sformatf("replay after a nak for the oldest flit %0d starts at %0d", oldest, replay_first_seq));
      end
      if (replay_start_cycle - nak_rx_cycle > NAK_REPLAY_BOUND) begin
        error($sformatf("replay started %0d cycles after the nak, limit %0d", replay_start_cycle - nak_rx_cycle,
                        NAK_REPLAY_BOUND));
      end
    end
    wait_plan(1000);
    wait_cycles(200);
    host.hold_ack = 1'b0;
    drain(3000);
    if (model.counter[COUNT_NAK] != 1) begin
      error($sformatf("bench: %0d naks from the host, expected 1", model.counter[COUNT_NAK]));
    end
    ring_check(1'b0, REG_NAKS_RECEIVED, '0);
    ring_read(REG_REPLAY_TIMEOUTS, value);
    if (value !== 32'd0) begin
      error($sformatf("REPLAY_TIMEOUTS read %h after the nak, expected 0", value));
    end

    // host to block: the block naks the host's oldest unacknowledged flit
    if (host.outstanding() != 0) begin
      error("bench: host has flits outstanding before its flit is corrupted");
    end
    waited = host_naks_at_oldest;
    corrupt_to_block_kind = KIND_COMMAND;
    corrupt_to_block = 1;
    for (int flit_index = 0; flit_index < 3; flit_index++) begin
      add_read(40'(random.next64()));
      add_write(40'(random.next64()), random.next64());
      end_command_flit();
    end
    plan_all_data();
    wait_plan(1000);
    drain(3000);
    $display("host checked on %0d naks from the block, %0d of them at its oldest unacknowledged flit",
             host_naks_checked, host_naks_at_oldest);
    if (host_naks_at_oldest == waited) begin
      error("bench: no nak from the block reached the host at its oldest unacknowledged flit");
    end
    if (host.timeouts != timeouts_before) begin
      error($sformatf("host replay timer expired %0d times in the nak phase", host.timeouts - timeouts_before));
    end
    check_counters(0, 0);
  endtask

  // a phase that follows another starts with the counters at 0, as after a reset
  task automatic clear_counters();
    for (int index = 0; index < 8; index++) begin
      if (index != COUNT_TIMEOUT && model.counter[index] != 0) begin
        ring_check(1'b1, 8'h10 + 8'(index), '0);
      end
    end
  endtask

  // wait for the block to take a host request, and return the cycle it was on the receive pins
  task automatic wait_block_down(input int restarts, output longint down_cycle);
    int waited;
    waited = 0;
    while (model.restarts < restarts && waited < 400) begin
      @(negedge clk);
      waited++;
    end
    if (model.restarts < restarts) begin
      error("host request did not reach the block");
    end
    down_cycle = model.restart_cycle;
  endtask

  task automatic wait_until(input longint target);
    while (cycle < target) begin
      @(negedge clk);
    end
  endtask

  // the link comes up after the guard of the restart and once the abandoned commands are finished
  task automatic check_restart_up(input int round, input longint down_cycle, input longint finished_cycle);
    int waited;
    waited = 0;
    if (finished_cycle < model.last_abandoned_return) begin
      finished_cycle = model.last_abandoned_return;
    end
    while (!(host.up && host.credits_granted > 0 && device_up_seen) && waited < 5000) begin
      @(negedge clk);
      waited++;
    end
    $display("restart %0d: request on the pins at cycle %0d, abandoned commands finished at %0d, answer taken at %0d, first flit at %0d (%0d cycles after the restart)",
             round, down_cycle, finished_cycle, model.link_up_cycle, first_flit_cycle, first_flit_cycle - down_cycle);
    if (!model.link_up || waited >= 5000) begin
      error($sformatf("restart %0d: link did not come up", round));
    end else if (first_flit_cycle - down_cycle < INIT_GUARD_CYCLES) begin
      error($sformatf("restart %0d: first flit %0d cycles after the restart, inside the guard", round,
                      first_flit_cycle - down_cycle));
    end else if (model.link_up_cycle <= finished_cycle) begin
      error($sformatf("restart %0d: link up at %0d before the abandoned commands finished at %0d", round,
                      model.link_up_cycle, finished_cycle));
    end
  endtask

  task automatic check_link_down_status();
    logic [31:0] value;
    ring_read(REG_STATUS, value);
    if (value[0] !== 1'b0 || value[31:10] !== '0 || value[9:1] > 9'd256) begin
      error($sformatf("STATUS read %h while the host's restart holds the link down", value));
    end
  endtask

  task automatic phase_host_restart();
    longint      down_cycle;
    longint      held_cycle;
    longint      port_cycle;
    int          staged_cmd;
    int          staged_data;
    int          requests_before;
    int          ignored_before;
    int          dropped_before;
    int          returned_before;
    int          restarts_before;
    int          issued_before;
    int          abandoned_returned_before;
    int          host_restarts_before;
    int          host_requests_before;
    int          host_answers_before;
    int          late_before;
    logic [7:0]  held_tag;
    logic [39:0] port_addr;
    string       port_kind;
    logic [39:0] write_addr;
    host.strict = 1'b0;
    clear_counters();
    restart_tail_flits = 0;
    requests_seen = 0;
    answers_ignored = 0;
    answers_busy = 0;
    requests_dropped = 0;
    init_early = 0;
    restarts_before = model.restarts;
    issued_before = model.abandoned_issued;
    abandoned_returned_before = model.abandoned_returned;
    host_restarts_before = host.restarts;
    host_requests_before = host.requests_sent;
    host_answers_before = host.answers_sent;
    late_before = host.late_responses;
    controller.latency_min = 40;
    controller.latency_max = 150;
    host.generating = 1'b1;
    wait_cycles(600);

    // reads stay at the controller, and the port stops taking commands
    host.generating = 1'b0;
    controller.hold = 1'b1;
    wait_cycles(200);
    controller.refuse = 1'b1;
    host.strict = 1'b1;

    // both staging rings fill, and a write's line is left half sent
    for (int flit_index = 0; flit_index < 10; flit_index++) begin
      add_read(40'(random.next64()));
      add_write(40'(random.next64()), random.next64());
      end_command_flit();
    end
    plan_all_data();
    partial_write_addr = 40'h00_00AB_C000;
    add_write(partial_write_addr, '1);
    end_command_flit();
    plan_data(3);
    plan_words.delete();
    wait_plan(2000);
    wait_cycles(delay_to_block + 40);

    staged_cmd = model.accepted_cmd_flits - (granted_cmd - CMD_POOL);
    staged_data = model.accepted_data_flits - (granted_data - DATA_POOL);
    port_addr = mc_cmd_addr;
    port_kind = (mc_cmd_write === 1'b1) ? "write" : "read";
    $display("restart 1 at cycle %0d: %0d command and %0d data flits held in the block, %0d reads at the controller, %s to %h waiting at the port",
             cycle, staged_cmd, staged_data, controller.outstanding(), port_kind, port_addr);
    if (staged_cmd < 4 || staged_data < 4) begin
      error("bench: staging rings not filled before the restart");
    end
    if (mc_cmd_valid !== 1'b1 || controller.outstanding() < 4) begin
      error("bench: no command waits at the port, or too few reads at the controller");
    end

    // restart 1: one abandoned read is held back until after the guard
    held_tag = 8'(controller.order[0]);
    controller.hold_one = 1'b1;
    controller.hold_one_tag = held_tag;
    requests_before = requests_seen;
    partial_write_armed = 1'b1;
    host.restart();
    wait_block_down(restarts_before + 1, down_cycle);
    wait_cycles(40);
    if (requests_seen == requests_before) begin
      error("block sent no request after the host's restart");
    end
    check_link_down_status();

    // the waiting command is taken, then every abandoned read but one returns
    wait_until(down_cycle + 150);
    controller.refuse = 1'b0;
    wait_until(down_cycle + 250);
    controller.hold = 1'b0;

    // restart 2, while the block is down: its request is dropped and the guard runs on
    wait_until(down_cycle + 500);
    dropped_before = requests_dropped;
    host.restart();
    wait_cycles(delay_to_block + 20);
    if (requests_dropped == dropped_before) begin
      error("bench: the second restart's request did not reach the block");
    end
    if (model.restarts != restarts_before + 1) begin
      error("bench: the second restart's request was taken as a restart");
    end

    // the next round's write goes out with the first credits of the link-up
    controller.refuse = 1'b1;
    write_addr = 40'(random.next64());
    add_write(write_addr, random.next64());
    add_read(40'(random.next64()));
    plan_data(7);
    plan_data(1);
    end_command_flit();

    wait_until(down_cycle + 1300);
    returned_before = model.abandoned_returned;
    controller.hold_one = 1'b0;
    while (model.abandoned_returned == returned_before && cycle < down_cycle + 1500) begin
      @(negedge clk);
    end
    held_cycle = model.now;
    check_restart_up(1, down_cycle, held_cycle);
    if (model.abandoned_issued - issued_before != 1) begin
      error($sformatf("%0d commands issued after the restart, expected the one waiting at the port",
                      model.abandoned_issued - issued_before));
    end

    // restart 3, with answers still in flight to the block and the write waiting at the port
    wait_plan(500);
    wait_cycles(15);
    ignored_before = answers_ignored;
    host.restart();
    wait_block_down(restarts_before + 2, down_cycle);
    $display("restart 3: %0d answers reached the block while it was up, %0d of them after the restart", answers_ignored,
             answers_ignored - ignored_before);
    if (answers_ignored == ignored_before) begin
      error("bench: no answer was in flight when the host restarted");
    end
    if (!model.port_abandoned || mc_cmd_addr !== write_addr || mc_cmd_write !== 1'b1) begin
      error("bench: the write was not waiting at the port at the restart");
    end
    wait_cycles(40);
    check_link_down_status();
    wait_until(down_cycle + 1300);
    controller.refuse = 1'b0;
    while (model.port_abandoned && cycle < down_cycle + 1400) begin
      @(negedge clk);
    end
    port_cycle = model.now;
    check_restart_up(3, down_cycle, port_cycle);

    // restart 4, in traffic with the controller ready
    host.strict = 1'b0;
    controller.latency_min = 20;
    controller.latency_max = 100;
    host.generating = 1'b1;
    wait_cycles(500);
    host.restart();
    wait_block_down(restarts_before + 3, down_cycle);
    wait_cycles(20);
    check_restart_up(4, down_cycle, 0);
    $display("%0d flits from before the restarts followed them, %0d abandoned commands issued, %0d abandoned reads returned; block answers dropped: %0d before the guard ended, %0d with commands unfinished",
             restart_tail_flits, model.abandoned_issued - issued_before, model.abandoned_returned - abandoned_returned_before,
             init_early, answers_busy);

    // traffic resumes and drains
    host.generating = 1'b1;
    wait_cycles(1500);
    drain(5000);
    partial_write_armed = 1'b0;
    $display("host restarted %0d times, sent %0d requests and answered %0d; %0d responses to abandoned commands reached it",
             host.restarts - host_restarts_before, host.requests_sent - host_requests_before,
             host.answers_sent - host_answers_before, host.late_responses - late_before);
    ring_check(1'b0, REG_STALE_RESPONSES, '0);
    ring_check_status(1'b1);
    check_counters(0, 0);
  endtask

  // staging read order: flits of one read each in the command ring, lines ahead of their writes in the data ring
  localparam int ORDER_COMMAND_FLITS = 16;
  localparam int ORDER_DATA_LINES = 7;
  localparam int ORDER_DATA_FLITS = (8 * ORDER_DATA_LINES + 6) / 7;

  task automatic phase_read_order();
    int          flits;
    int          command_start;
    int          data_start;
    int          command_taken;
    int          data_taken;
    int          previous;
    int          stable;
    int          waited;
    logic [15:0] first_tag;

    // the port is closed, so both registers 4 stay full once the command layer has filled
    controller.refuse = 1'b1;
    command_start = granted_cmd;
    data_start = granted_data;
    order_arrival_cycle.delete();
    order_arrival_data.delete();
    order_issue_tag.delete();
    order_issue_cycle.delete();
    order_recording = 1'b1;
    first_tag = plan_tag;
    for (int flit_index = 0; flit_index < ORDER_COMMAND_FLITS; flit_index++) begin
      add_read(40'(random.next64()));
      end_command_flit();
    end
    // the command ring is read alone in the gap, and the data flits then arrive back to back
    plan_gap(8);
    for (int word = 0; word < 8 * ORDER_DATA_LINES; word++) begin
      plan_words.push_back(random.next64());
    end
    plan_all_data();
    flits = ORDER_COMMAND_FLITS + ORDER_DATA_FLITS;
    wait_plan(400);
    waited = 0;
    while (order_arrival_cycle.size() < flits && waited < 400) begin
      @(negedge clk);
      waited++;
    end

    // returned credits count the flits that the command layer took before the port opened
    previous = -1;
    stable = 0;
    waited = 0;
    while (stable < 60 && waited < 1000) begin
      @(negedge clk);
      waited++;
      stable = (granted_cmd + granted_data == previous) ? stable + 1 : 0;
      previous = granted_cmd + granted_data;
    end
    command_taken = granted_cmd - command_start;
    data_taken = granted_data - data_start;
    $display("read order: %0d command and %0d data flits arrived, the command layer took %0d and %0d with its port closed",
             ORDER_COMMAND_FLITS, ORDER_DATA_FLITS, command_taken, data_taken);
    if (order_arrival_cycle.size() != flits || command_taken > ORDER_COMMAND_FLITS - 8 || data_taken > ORDER_DATA_FLITS - 2) begin
      error($sformatf("bench: read-order setup left %0d of %0d flits arrived and %0d command and %0d data flits taken",
                      order_arrival_cycle.size(), flits, command_taken, data_taken));
    end

    order_release_wait = 1'b1;
    controller.refuse = 1'b0;
    wait_issued(400);
    wait_cycles(60);
    order_recording = 1'b0;
    // the data ring must have held its flits throughout, or the reads would not have alternated
    if (granted_data - data_start != data_taken) begin
      error($sformatf("bench: %0d data flits left staging while the command ring drained", granted_data - data_start - data_taken));
    end
    check_read_order(first_tag, command_taken, data_taken);

    // writes take the staged lines
    for (int line = 0; line < ORDER_DATA_LINES; line++) begin
      plan_slots.push_back(write_slot(plan_tag, 40'(random.next64())));
      plan_slots.push_back(random.next64());
      plan_tag++;
      if (line % 2 == 1 || line == ORDER_DATA_LINES - 1) begin
        end_command_flit();
      end
    end
    wait_plan(400);
    wait_issued(400);
    drain(3000);
  endtask

  // the reference's staging reads over the recorded arrivals give the cycle of each command from the ring
  function void check_read_order(input logic [15:0] first_tag, input int command_taken, input int data_taken);
    hlt_stage_reads reads;
    logic [1:0]     arrive;
    logic [1:0]     take;
    int             taken [2];
    int             next;
    int             flit;
    int             checked;
    int             tie;
    longint         due_of [int];
    longint         due;
    longint         previous_issue;
    longint         last_arrival;

    if (order_arrival_cycle.size() == 0 || order_issue_cycle.size() == 0) begin
      error("bench: read-order phase recorded no arrival or no command");
      return;
    end
    reads = new();
    taken = '{0, 0};
    next = 0;
    // a flit on the receive pins in cycle t arrives at staging in t+3
    last_arrival = order_arrival_cycle[order_arrival_cycle.size() - 1] + 3;
    for (longint at = order_arrival_cycle[0] + 3; at <= order_issue_cycle[order_issue_cycle.size() - 1]; at++) begin
      arrive = 2'b00;
      while (next < order_arrival_cycle.size() && order_arrival_cycle[next] + 3 == at) begin
        arrive[order_arrival_data[next]] = 1'b1;
        next++;
      end
      // the command layer takes flits until it is full, and every command flit once its port is open
      take[RING_COMMAND] = reads.full[RING_COMMAND] && (taken[RING_COMMAND] < command_taken || at >= order_release_cycle);
      take[RING_DATA] = reads.full[RING_DATA] && taken[RING_DATA] < data_taken;
      for (int ring = 0; ring < 2; ring++) begin
        if (take[ring]) begin
          taken[ring]++;
        end
      end
      void'(reads.step(at, arrive, take));
    end
    if (reads.unknown_ties > 0) begin
      error($sformatf("bench: %0d staging reads of the read-order phase met both rings with no read before them",
                      reads.unknown_ties));
    end
    tie = -1;
    foreach (reads.tie_cycle[index]) begin
      if (tie < 0 && reads.tie_cycle[index] > last_arrival) begin
        tie = index;
      end
    end
    if (tie < 0) begin
      error("bench: the two rings never asked together after the last arrival of the read-order phase");
    end else begin
      $display("read order: both rings ask in cycle %0d, %0d after the last arrival, and the %0s ring is read",
               reads.tie_cycle[tie], reads.tie_cycle[tie] - last_arrival, reads.tie_read[tie] == RING_DATA ? "data" : "command");
    end

    // a flit read from the command ring after the port opened is taken from register 4 at once
    for (int position = 0; position < reads.loaded_flit[RING_COMMAND].size(); position++) begin
      if (reads.loaded_read[RING_COMMAND][position] >= order_release_cycle - 1) begin
        due_of[reads.loaded_flit[RING_COMMAND][position]] = reads.loaded_read[RING_COMMAND][position] + READ_TO_PINS;
      end
    end

    // the command before must be gone and the tag-map write queue, modelled as for latency, must have room
    checked = 0;
    previous_issue = 0;
    foreach (order_issue_tag[index]) begin
      flit = int'(order_issue_tag[index] - first_tag) + 1;
      if (due_of.exists(flit)) begin
        due = due_of[flit];
        if (previous_issue < due && tag_queue_bound[int'((due - 1) % 1024)] < 4) begin
          checked++;
          if (order_issue_cycle[index] != due) begin
            error($sformatf("read of command flit %0d reached the controller in cycle %0d, expected %0d from the command ring's read in cycle %0d",
                            flit, order_issue_cycle[index], due, due - READ_TO_PINS));
          end
        end
      end
      previous_issue = order_issue_cycle[index];
    end
    $display("read order: port open from cycle %0d, %0d flits read from the command ring, %0d of their commands checked",
             order_release_cycle, due_of.num(), checked);
    if (checked < 6) begin
      error($sformatf("bench: only %0d commands of the read-order phase met the check's conditions", checked));
    end
  endfunction

  task automatic run_staging();
    longint      arrival;
    int          commands;
    int          settle;
    int          stable;
    int          waited;
    host.strict = 1'b1;
    host.paced = 1'b0;
    controller.slot_mode = 1'b0;
    start_up();

    // a command flit that arrives one cycle later each time, across the issue of a write that the
    // flit before it was staged behind
    for (int offset = 0; offset <= 24; offset++) begin
      add_write(40'(random.next64()), random.next64());
      end_command_flit();
      add_read(40'(random.next64()));
      end_command_flit();
      add_read(40'(random.next64()));
      end_command_flit();
      plan_data(7);
      plan_data(1);
      if (offset > 0) begin
        plan_gap(offset + 1);
      end
      add_read(40'(random.next64()));
      if (offset % 2 == 1) begin
        add_read(40'(random.next64()));
      end
      end_command_flit();
      wait_plan(400);
      wait_issued(300);
      wait_cycles(30);
    end

    // both rings hold flits while the write at the head waits for its line
    for (int round = 0; round < 4; round++) begin
      host.paced = (round == 3);
      commands = 2;
      add_write(40'(random.next64()), random.next64());
      add_write(40'(random.next64()), random.next64());
      end_command_flit();
      if (round == 2) begin
        plan_data(4);
      end
      for (int flit_index = 0; flit_index < (round == 3 ? 30 : 10); flit_index++) begin
        add_read(40'(random.next64()));
        add_write(40'(random.next64()), random.next64());
        end_command_flit();
        commands += 2;
        if (round == 1 && flit_index % 2 == 1) begin
          plan_data(7);
        end
      end
      plan_all_data();
      wait_plan(1000);
      arrival = host_last_send + delay_to_block;
      while (cycle <= arrival + 1) begin
        @(negedge clk);
      end
      wait_issued(1000);
      settle = int'(last_issue_cycle - arrival);
      $display("round %0d: %0d commands, last issued %0d cycles after the last flit arrived", round, commands, settle);
      if (settle > 2 * commands + 16) begin
        error($sformatf("round %0d: last of %0d commands issued %0d cycles after the last flit, limit %0d", round,
                        commands, settle, 2 * commands + 16));
      end
      wait_cycles(40);
    end
    host.paced = 1'b0;
    drain(3000);

    // read order of the two rings when both ask
    phase_read_order();

    // a command flit beyond the pool, into a full command ring
    controller.refuse = 1'b1;
    for (int flit_index = 0; flit_index < 48; flit_index++) begin
      add_read(40'h00_0002_0000 + 40'(64 * flit_index));
      end_command_flit();
    end
    stable = 0;
    waited = 0;
    while (stable < 200 && waited < 3000) begin
      @(negedge clk);
      waited++;
      stable = (host.cmd_credits == 0) ? stable + 1 : 0;
    end
    // register 4 holds one of the credited flits, so the ring has room for the first flit beyond the pool
    $display("host holds %0d command credits with %0d flits unsent; two more go without credit",
             host.cmd_credits, host.plan.size());
    if (host.cmd_credits != 0 || host.plan.size() < 3) begin
      error("bench: command credits did not run out");
    end
    host.plan[0].beyond_pool = 1'b1;
    wait_cycles(2);
    host.plan[0].beyond_pool = 1'b1;
    host.drop_expected = 1'b1;
    wait_cycles(delay_to_block + 100);
    if (model.full_drop_due) begin
      error("bench: flit sent beyond the pool was not accepted");
    end
    ring_check(1'b0, REG_PROTOCOL_ERRORS, '0);
    controller.refuse = 1'b0;
    wait_plan(3000);
    // the dropped flit's credit never returns
    wait_cycles(300);
    host.cmd_credits++;
    drain(4000);
    check_counters(0, 0);
    check_counter_clear(COUNT_PROTOCOL);
  endtask

  task automatic run_slots();
    int          length;
    int          slot;
    int          commands;
    int          choice;
    logic [7:0]  first_tag;
    int          waited;
    host.strict = 1'b1;
    start_up();

    // a read or a write at every starting slot, behind bad opcodes
    for (int start = 0; start < 7; start++) begin
      for (int index = 0; index < start; index++) begin
        plan_slots.push_back(bad_slot());
      end
      add_random_read();
      end_command_flit();
      for (int index = 0; index < start; index++) begin
        plan_slots.push_back(bad_slot());
      end
      if (start < 6) begin
        add_random_write(1'b1);
      end else begin
        plan_slots.push_back(write_slot(16'(random.next64()), 40'(random.next64())));
      end
      end_command_flit();
      plan_all_data();
    end

    // pairs, with bad opcodes between them and a third command after them
    for (int pair = 0; pair < 4; pair++) begin
      for (int third = 0; third < 3; third++) begin
        if (pair[1]) begin
          add_random_write(1'b1);
        end else begin
          add_random_read();
        end
        if (third == 1) begin
          plan_slots.push_back(bad_slot());
        end
        if (pair[0]) begin
          add_random_write(1'b1);
        end else begin
          add_random_read();
        end
        if (third == 1) begin
          add_random_read();
        end else if (third == 2) begin
          add_random_write(1'b0);
        end
        end_command_flit();
      end
      plan_all_data();
    end

    // random arrangements, some with other bits in the unused slots
    for (int flit_index = 0; flit_index < 60; flit_index++) begin
      length = 1 + random.below(7);
      slot = 0;
      commands = 0;
      while (slot < length) begin
        choice = random.below(10);
        if (choice < 2) begin
          plan_slots.push_back(bad_slot());
          slot++;
        end else if (choice < 6 || slot + 1 == length) begin
          if (choice >= 6) begin
            plan_slots.push_back(write_slot(16'(random.next64()), 40'(random.next64())));
          end else begin
            add_random_read();
            commands++;
          end
          slot++;
        end else begin
          add_random_write(commands < 2);
          commands++;
          slot += 2;
        end
      end
      end_command_flit();
      if (random.percent(30)) begin
        fill_unused(length);
      end
      if (plan_words.size() > 0 && (flit_index % 4 == 3 || random.percent(40))) begin
        plan_data(1 + random.below(7));
        if (random.percent(50)) begin
          fill_unused(host.plan[host.plan.size() - 1].slots);
        end
      end
      if (flit_index % 4 == 3) begin
        plan_all_data();
      end
    end
    plan_all_data();
    wait_plan(6000);
    drain(4000);
    $display("%0d data flits with fewer than seven words and %0d command flits with fewer than seven headers checked",
             short_data_flits, short_command_flits);
    if (short_data_flits == 0 || short_command_flits == 0) begin
      error("bench: no short flit from the block was checked");
    end

    // a second response for a tag whose line waits behind an earlier read
    first_tag = model.next_tag;
    controller.hold_one = 1'b1;
    controller.hold_one_tag = first_tag;
    add_read(40'h00_0003_0000);
    add_read(40'h00_0003_0040);
    end_command_flit();
    waited = 0;
    while (model.tag_state[first_tag + 8'd1] != TAG_HAS_DATA && waited < 1000) begin
      @(negedge clk);
      waited++;
    end
    controller.stale_tag = first_tag + 8'd1;
    controller.stale_left = 1;
    wait_cycles(60);
    if (controller.stale_left != 0 || controller.offer) begin
      error("second response for a held line was not taken");
    end
    ring_check(1'b0, REG_STALE_RESPONSES, '0);
    controller.hold_one = 1'b0;
    drain(3000);

    // response headers at every slot: with a window of one flit and the host's acknowledgement held back,
    // headers queue in the block, and each write completion queued ahead of a read moves it one slot on
    ring_check(1'b1, REG_REPLAY_WINDOW, 32'd1);
    ring_check(1'b1, REG_REPLAY_TIMEOUT, 32'd2000);
    for (int writes = 0; writes < 8; writes++) begin
      host.held_ack = host.rx_expected;
      host.hold_ack = 1'b1;
      for (int write_index = 0; write_index < writes; write_index++) begin
        add_write(40'(random.next64()), random.next64());
        end_command_flit();
      end
      plan_all_data();
      add_read(40'(random.next64()));
      add_read(40'(random.next64()));
      end_command_flit();
      wait_plan(1000);
      wait_cycles(250);
      host.hold_ack = 1'b0;
      drain(2000);
    end
    ring_check(1'b1, REG_REPLAY_WINDOW, 32'd256);
    ring_check(1'b1, REG_REPLAY_TIMEOUT, 32'd512);
    $display("read response headers by slot: %0d %0d %0d %0d %0d %0d %0d", read_header_slots[0], read_header_slots[1],
             read_header_slots[2], read_header_slots[3], read_header_slots[4], read_header_slots[5], read_header_slots[6]);
    foreach (read_header_slots[slot]) begin
      if (read_header_slots[slot] == 0) begin
        error($sformatf("bench: no read response header was sent in slot %0d", slot));
      end
    end

    check_counters(0, 0);
    check_counter_clear(COUNT_SLOT);
    check_counter_clear(COUNT_STALE);
  endtask

  // watchdog
  initial begin
    #120_000;
    error("watchdog: run did not finish");
    $display("BENCH FAIL %s: %0d errors", test_name, errors);
    $finish;
  end

  initial begin
    logic [479:0] pattern;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random = new(longint'(seed));
    model = new();
    host = new(random);
    controller = new(random);
    for (int index = 0; index < LINE_SIZE; index++) begin
      to_block_valid[index] = 1'b0;
      to_host_valid[index] = 1'b0;
    end
    foreach (tag_queue_bound[index]) begin
      tag_queue_bound[index] = 0;
    end

    // crc of bytes 0 to 59, from zlib
    for (int index = 0; index < 60; index++) begin
      pattern[8*index +: 8] = 8'(index);
    end
    if (crc32(pattern) !== 32'hB0EC_7FEE) begin
      error($sformatf("crc of the test pattern is %h", crc32(pattern)));
    end

    $display("test %s, seed %0d, clk %0.3f ns, ring_clk %0.3f ns", test_name, seed, period_ns, ring_period_ns);
    case (test_name)
      "workload":    run_workload();
      "latency":     run_latency();
      "crc":         run_crc();
      "write_ahead": run_write_ahead();
      "replay128":   run_replay_window();
      "core_reset":  run_core_reset();
      "ring":        run_ring();
      "tags":        run_tags();
      "reset_twice": run_reset_twice();
      "link_rules":  run_link_rules();
      "staging":     run_staging();
      "slots":       run_slots();
      default:       error($sformatf("unknown test %s", test_name));
    endcase

    if (host.timeouts > host_timeouts_allowed) begin
      error($sformatf("host replay timer expired %0d times: the block stopped acknowledging", host.timeouts));
    end
    $display("cycles %0d, commands %0d, reads returned %0d, writes completed %0d, errors %0d",
             cycle, model.commands_issued, model.reads_returned, model.writes_completed, errors);
    $display("block sent %0d idle, %0d init, %0d command and %0d data flits; controller took %0d reads, %0d writes, returned %0d lines",
             sent_by_kind[0], sent_by_kind[1], sent_by_kind[2], sent_by_kind[3], controller.reads_taken,
             controller.writes_taken, controller.responses_taken);
    $display("counters: crc %0d, sequence %0d, duplicate %0d, protocol %0d, nak %0d, stale %0d, slot %0d; %0.4f ns a cycle",
             model.counter[COUNT_CRC], model.counter[COUNT_SEQ], model.counter[COUNT_DUPLICATE],
             model.counter[COUNT_PROTOCOL], model.counter[COUNT_NAK], model.counter[COUNT_STALE],
             model.counter[COUNT_SLOT], $realtime / real'(cycle));
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    end
    $finish;
  end

endmodule
