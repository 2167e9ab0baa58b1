package hlt_ref_pkg;

  typedef logic [511:0] flit_t;

  // flit kinds
  localparam logic [1:0] KIND_IDLE    = 2'd0;
  localparam logic [1:0] KIND_INIT    = 2'd1;
  localparam logic [1:0] KIND_COMMAND = 2'd2;
  localparam logic [1:0] KIND_DATA    = 2'd3;

  // slot opcodes
  localparam logic [1:0] OP_READ  = 2'd1;
  localparam logic [1:0] OP_WRITE = 2'd2;

  // credit pools and tags
  localparam int CMD_POOL  = 36;
  localparam int DATA_POOL = 28;
  localparam int TAG_COUNT = 256;

  // an init answer counts from this many cycles after the block leaves reset; the bench allows the band
  // either side because the documents do not fix the register at which the count is compared
  localparam int INIT_GUARD_CYCLES = 1024;
  localparam int INIT_GUARD_BAND   = 4;

  // after a host restart the last abandoned tag is freed only when the release pointer has passed every
  // abandoned tag, at most one every other cycle, so the link may come up that much later
  localparam int RELEASE_BAND = 24;

  // commands the issue stage still passes to the controller while the restart reaches the command layer
  localparam int RESTART_ISSUE_CYCLES = 6;

  // register ring
  localparam logic [5:0] NODE_NUMBER = 6'd1;

  localparam logic [7:0] REG_ID              = 8'h00;
  localparam logic [7:0] REG_STATUS          = 8'h01;
  localparam logic [7:0] REG_REPLAY_TIMEOUT  = 8'h02;
  localparam logic [7:0] REG_REPLAY_WINDOW   = 8'h03;
  localparam logic [7:0] REG_CRC_ERRORS      = 8'h10;
  localparam logic [7:0] REG_SEQ_ERRORS      = 8'h11;
  localparam logic [7:0] REG_DUPLICATES      = 8'h12;
  localparam logic [7:0] REG_PROTOCOL_ERRORS = 8'h13;
  localparam logic [7:0] REG_NAKS_RECEIVED   = 8'h14;
  localparam logic [7:0] REG_REPLAY_TIMEOUTS = 8'h15;
  localparam logic [7:0] REG_STALE_RESPONSES = 8'h16;
  localparam logic [7:0] REG_SLOT_ERRORS     = 8'h17;

  localparam logic [31:0] ID_VALUE = 32'h484C_5401;

  // counter index, as the counter's address less 0x10
  localparam int COUNT_CRC       = 0;
  localparam int COUNT_SEQ       = 1;
  localparam int COUNT_DUPLICATE = 2;
  localparam int COUNT_PROTOCOL  = 3;
  localparam int COUNT_NAK       = 4;
  localparam int COUNT_TIMEOUT   = 5;
  localparam int COUNT_STALE     = 6;
  localparam int COUNT_SLOT      = 7;

  // crc-32 of ieee 802.3, byte at a time over the reflected polynomial
  logic [31:0] crc_table [256];
  bit          crc_table_ready = 1'b0;

  function automatic void crc_build_table();
    logic [31:0] value;
    for (int index = 0; index < 256; index++) begin
      value = 32'(index);
      for (int step = 0; step < 8; step++) begin
        if (value[0]) begin
          value = (value >> 1) ^ 32'hEDB8_8320;
        end else begin
          value = value >> 1;
        end
      end
      crc_table[index] = value;
    end
    crc_table_ready = 1'b1;
  endfunction

  function automatic logic [31:0] crc32(input logic [479:0] body);
    logic [31:0] crc;
    if (!crc_table_ready) begin
      crc_build_table();
    end
    crc = 32'hFFFF_FFFF;
    for (int k = 0; k < 60; k++) begin
      crc = (crc >> 8) ^ crc_table[crc[7:0] ^ body[8*k +: 8]];
    end
    return ~crc;
  endfunction

  // flit fields
  function automatic logic [1:0] kind_of(input flit_t flit);
    return flit[1:0];
  endfunction

  function automatic logic [9:0] seq_of(input flit_t flit);
    return flit[11:2];
  endfunction

  function automatic logic [9:0] ack_of(input flit_t flit);
    return flit[21:12];
  endfunction

  function automatic logic nak_of(input flit_t flit);
    return flit[22];
  endfunction

  function automatic int slots_of(input flit_t flit);
    return int'(flit[25:23]);
  endfunction

  function automatic int cmd_credit_of(input flit_t flit);
    return int'(flit[28:26]);
  endfunction

  function automatic int data_credit_of(input flit_t flit);
    return int'(flit[31:29]);
  endfunction

  function automatic logic [63:0] slot_of(input flit_t flit, input int slot);
    return flit[64*slot+32 +: 64];
  endfunction

  function automatic bit is_sequenced(input flit_t flit);
    return flit[1:0] == KIND_COMMAND || flit[1:0] == KIND_DATA;
  endfunction

  function automatic bit crc_good(input flit_t flit);
    return flit[511:480] === crc32(flit[479:0]);
  endfunction

  function automatic flit_t seal(input flit_t flit);
    flit[511:480] = crc32(flit[479:0]);
    return flit;
  endfunction

  function automatic flit_t make_flit(input logic [1:0] kind, input logic [9:0] seq, input logic [9:0] ack,
                                      input logic nak, input int slots, input int cmd_credit,
                                      input int data_credit, input logic [447:0] body);
    flit_t flit;
    flit = '0;
    flit[1:0]     = kind;
    flit[11:2]    = seq;
    flit[21:12]   = ack;
    flit[22]      = nak;
    flit[25:23]   = 3'(slots);
    flit[28:26]   = 3'(cmd_credit);
    flit[31:29]   = 3'(data_credit);
    flit[479:32]  = body;
    return seal(flit);
  endfunction

  // forward distance between sequence numbers, modulo 1024
  function automatic int seq_distance(input logic [9:0] from, input logic [9:0] to);
    logic [9:0] difference;
    difference = to - from;
    return int'(difference);
  endfunction

  // command slots
  function automatic logic [63:0] read_slot(input logic [15:0] host_tag, input logic [39:0] addr);
    return {6'd0, addr, host_tag, OP_READ};
  endfunction

  function automatic logic [63:0] write_slot(input logic [15:0] host_tag, input logic [39:0] addr);
    return {6'd0, addr, host_tag, OP_WRITE};
  endfunction

  // one command of the host, from its flit to the controller and back
  class hlt_command;
    bit           write;
    logic [39:0]  addr;
    logic [15:0]  host_tag;
    logic [63:0]  wbe;
    logic [511:0] wdata;
    int           words;
    logic [7:0]   tag;
    longint       flit_cycle;
    longint       data_cycle;
    int           index;
    bit           data_first;
    bit           clean;
    bit           responded;
    logic [511:0] rdata;
    bit           error;
    longint       issue_cycle;
    bit           abandoned;
  endclass

  typedef enum int {TAG_FREE, TAG_WAITING, TAG_HAS_DATA} tag_state_t;

  typedef enum int {
    RX_DROPPED, RX_CRC_ERROR, RX_LINK_UP, RX_INIT_EARLY, RX_INIT_BUSY, RX_INIT_IGNORED, RX_REQUEST_DROPPED,
    RX_HOST_RESTART, RX_IDLE, RX_ACCEPTED, RX_DUPLICATE, RX_AHEAD, RX_DOWN
  } rx_result_t;

  class hlt_ref_model;

    // receive link
    bit         link_up;
    logic [9:0] rx_expected;
    bit         nak_episode;
    logic [9:0] nak_episode_expected;
    int         naks_due;
    int         accepted_cmd_flits;
    int         accepted_data_flits;
    longint     init_guard_cycle;
    longint     link_up_cycle;
    longint     up_settle_cycle;
    longint     restart_cycle;
    int         restarts;
    bit         full_drop_due;
    logic [9:0] full_drop_seq;

    // error counters as the block should hold them
    int unsigned counter [8];

    // configuration
    logic [15:0] replay_timeout;
    logic [8:0]  replay_window;

    // command layer
    hlt_command   pending [$];
    hlt_command   write_waiting [$];
    logic [63:0]  spare_words [$];
    int unsigned  words_accepted;
    logic [7:0]   next_tag;

    // reorder buffer and transmit
    tag_state_t   tag_state [TAG_COUNT];
    hlt_command   tag_command [TAG_COUNT];
    hlt_command   reads_issued [$];
    hlt_command   writes_taken [$];
    hlt_command   line_in_flight [$];
    int           line_words;
    logic [511:0] line_data;
    int           reads_in_use;

    // totals
    int unsigned  commands_issued;
    int unsigned  reads_returned;
    int unsigned  writes_completed;

    // commands abandoned at a host restart
    hlt_command   abandoned_pending [$];
    bit           port_abandoned;
    longint       abandon_issue_until;
    int           abandoned_waiting;
    int           abandoned_in_use;
    longint       last_abandoned_return;
    int           abandoned_issued;
    int           abandoned_returned;

    // port state and time, set by the bench every cycle
    bit           port_valid;
    longint       now;

    string        failure [$];

    function new();
      restarts = 0;
      restart_cycle = 0;
      abandoned_issued = 0;
      abandoned_returned = 0;
      port_valid = 1'b0;
      now = 0;
      reset_core();
      for (int index = 0; index < 8; index++) begin
        counter[index] = 0;
      end
    endfunction

    function void fail(input string message);
      failure.push_back(message);
    endfunction

    // core reset: link, command layer, tags, configuration and counters
    function void reset_core();
      link_up = 1'b0;
      rx_expected = '0;
      nak_episode = 1'b0;
      nak_episode_expected = '0;
      naks_due = 0;
      accepted_cmd_flits = 0;
      accepted_data_flits = 0;
      init_guard_cycle = 64'h7FFF_FFFF_FFFF;
      link_up_cycle = 0;
      up_settle_cycle = 0;
      full_drop_due = 1'b0;
      full_drop_seq = '0;
      for (int index = 0; index < 8; index++) begin
        counter[index] = 0;
      end
      replay_timeout = 16'd512;
      replay_window = 9'd256;
      pending.delete();
      write_waiting.delete();
      spare_words.delete();
      words_accepted = 0;
      next_tag = '0;
      for (int index = 0; index < TAG_COUNT; index++) begin
        tag_state[index] = TAG_FREE;
        tag_command[index] = null;
      end
      reads_issued.delete();
      writes_taken.delete();
      line_in_flight.delete();
      line_words = 0;
      line_data = '0;
      reads_in_use = 0;
      abandoned_pending.delete();
      port_abandoned = 1'b0;
      abandon_issue_until = 0;
      abandoned_waiting = 0;
      abandoned_in_use = 0;
      last_abandoned_return = 0;
    endfunction

    // a request from the host while the link is up: the link goes down and every command accepted so far is
    // abandoned; a command on the controller port stays there, and the issue stage may pass a few more
    function void host_restart(input longint cycle);
      hlt_command command;
      link_up = 1'b0;
      restarts++;
      restart_cycle = cycle;
      init_guard_cycle = cycle + INIT_GUARD_CYCLES;
      rx_expected = '0;
      nak_episode = 1'b0;
      accepted_cmd_flits = 0;
      accepted_data_flits = 0;
      full_drop_due = 1'b0;

      // commands not yet issued
      port_abandoned = port_valid && pending.size() > 0;
      abandon_issue_until = cycle + RESTART_ISSUE_CYCLES;
      while (pending.size() > 0) begin
        command = pending.pop_front();
        command.abandoned = 1'b1;
        abandoned_pending.push_back(command);
      end
      write_waiting.delete();
      spare_words.delete();

      // reads whose response has not been sent hold their tags until they return and are released
      foreach (reads_issued[index]) begin
        command = reads_issued[index];
        command.abandoned = 1'b1;
        if (tag_state[command.tag] == TAG_WAITING) begin
          abandoned_waiting++;
        end
      end
      abandoned_in_use = reads_in_use;
      reads_issued.delete();
      writes_taken.delete();
      line_in_flight.delete();
      line_words = 0;
    endfunction

    function void count(input int index);
      if (counter[index] != 32'hFFFF) begin
        counter[index]++;
      end
    endfunction

    // the cycle on the receive pins from which an init flit may bring the link up
    function void leave_reset(input longint first_cycle);
      init_guard_cycle = first_cycle + INIT_GUARD_CYCLES;
    endfunction

    // a flit on the receive pins, seen by the receive link
    function rx_result_t receive(input flit_t flit, input longint cycle);
      logic [9:0] seq;
      int         ahead;
      if (!crc_good(flit)) begin
        count(COUNT_CRC);
        if (link_up) begin
          start_nak_episode();
        end
        return RX_CRC_ERROR;
      end
      if (kind_of(flit) == KIND_INIT) begin
        if (flit[2] == 1'b0) begin
          if (!link_up) begin
            return RX_REQUEST_DROPPED;
          end
          host_restart(cycle);
          return RX_HOST_RESTART;
        end
        if (link_up) begin
          return RX_INIT_IGNORED;
        end
        if (cycle < init_guard_cycle - INIT_GUARD_BAND) begin
          return RX_INIT_EARLY;
        end
        // the abandoned commands must be finished: no tag in use and the controller port empty
        if (abandoned_waiting > 0 || port_abandoned) begin
          return RX_INIT_BUSY;
        end
        link_up = 1'b1;
        link_up_cycle = cycle;
        up_settle_cycle = cycle;
        if (up_settle_cycle < init_guard_cycle + INIT_GUARD_BAND) begin
          up_settle_cycle = init_guard_cycle + INIT_GUARD_BAND;
        end
        if (abandoned_in_use > 0 && up_settle_cycle < last_abandoned_return + 2 * abandoned_in_use + RELEASE_BAND) begin
          up_settle_cycle = last_abandoned_return + 2 * abandoned_in_use + RELEASE_BAND;
        end
        rx_expected = '0;
        abandoned_pending.delete();
        abandoned_in_use = 0;
        reads_in_use = 0;
        return RX_LINK_UP;
      end
      if (!link_up) begin
        if (is_sequenced(flit)) begin
          count(COUNT_PROTOCOL);
        end
        return RX_DOWN;
      end
      if (kind_of(flit) == KIND_IDLE) begin
        return RX_IDLE;
      end
      seq = seq_of(flit);
      if (seq == rx_expected) begin
        rx_expected = rx_expected + 10'd1;
        nak_episode = 1'b0;
        if (full_drop_due && seq == full_drop_seq) begin
          // sent beyond the pool into a full ring: accepted, then dropped by staging
          full_drop_due = 1'b0;
          count(COUNT_PROTOCOL);
        end else if (kind_of(flit) == KIND_COMMAND) begin
          accepted_cmd_flits++;
          accept_commands(flit, cycle);
        end else begin
          accepted_data_flits++;
          accept_data(flit, cycle);
        end
        return RX_ACCEPTED;
      end
      ahead = seq_distance(rx_expected, seq);
      if (ahead >= 512) begin
        count(COUNT_DUPLICATE);
        return RX_DUPLICATE;
      end
      count(COUNT_SEQ);
      start_nak_episode();
      return RX_AHEAD;
    endfunction

    function void start_nak_episode();
      if (!nak_episode) begin
        nak_episode = 1'b1;
        nak_episode_expected = rx_expected;
        naks_due++;
      end
    endfunction

    // slot decode of an accepted command flit
    function void accept_commands(input flit_t flit, input longint cycle);
      int         slots;
      int         slot;
      int         commands;
      int unsigned errors_before;
      logic [63:0] word;
      hlt_command command;
      hlt_command decoded [$];
      errors_before = counter[COUNT_SLOT];
      slots = slots_of(flit);
      slot = 0;
      commands = 0;
      while (slot < slots) begin
        word = slot_of(flit, slot);
        if (word[1:0] != OP_READ && word[1:0] != OP_WRITE) begin
          count(COUNT_SLOT);
          slot++;
        end else if (word[1:0] == OP_WRITE && slot + 1 >= slots) begin
          count(COUNT_SLOT);
          slot++;
        end else if (commands >= 2) begin
          count(COUNT_SLOT);
          slot += (word[1:0] == OP_WRITE) ? 2 : 1;
        end else begin
          command = new();
          command.write = (word[1:0] == OP_WRITE);
          command.host_tag = word[17:2];
          command.addr = word[57:18];
          command.flit_cycle = cycle;
          command.data_cycle = cycle;
          command.index = commands;
          command.wdata = '0;
          command.wbe = '0;
          command.words = 0;
          command.tag = '0;
          if (command.write) begin
            command.wbe = slot_of(flit, slot + 1);
            while (command.words < 8 && spare_words.size() > 0) begin
              command.wdata[64*command.words +: 64] = spare_words.pop_front();
              command.words++;
              command.data_first = 1'b1;
            end
            if (command.words < 8) begin
              write_waiting.push_back(command);
            end
            slot += 2;
          end else begin
            slot++;
          end
          pending.push_back(command);
          decoded.push_back(command);
          commands++;
        end
      end
      foreach (decoded[index]) begin
        decoded[index].clean = (counter[COUNT_SLOT] == errors_before);
      end
    endfunction

    function void accept_data(input flit_t flit, input longint cycle);
      hlt_command command;
      for (int slot = 0; slot < slots_of(flit); slot++) begin
        words_accepted++;
        if (write_waiting.size() > 0) begin
          command = write_waiting[0];
          command.wdata[64*command.words +: 64] = slot_of(flit, slot);
          command.words++;
          if (command.words == 8) begin
            command.data_cycle = cycle;
            void'(write_waiting.pop_front());
          end
        end else begin
          spare_words.push_back(slot_of(flit, slot));
        end
      end
    endfunction

    // a command taken at the controller port; returns the expected command
    function hlt_command issue(input bit write, input logic [39:0] addr, input logic [7:0] tag,
                               input logic [511:0] wdata, input logic [63:0] wbe, input longint cycle);
      hlt_command command;
      if (abandoned_pending.size() > 0 && !(port_abandoned || cycle <= abandon_issue_until)) begin
        abandoned_pending.delete();
      end
      if (abandoned_pending.size() > 0) begin
        command = abandoned_pending.pop_front();
        port_abandoned = 1'b0;
        abandoned_issued++;
        last_abandoned_return = cycle;
      end else if (pending.size() == 0) begin
        fail($sformatf("controller took a %s to %h that the host never sent%s", write ? "write" : "read", addr,
                       restarts > 0 ? ", or one abandoned at a restart" : ""));
        return null;
      end else begin
        command = pending.pop_front();
      end
      command.issue_cycle = cycle;
      commands_issued++;
      if (command.write) begin
        if (command.words != 8) begin
          fail($sformatf("write %h issued with %0d of its 8 words received", command.host_tag, command.words));
        end
        if (!write || addr !== command.addr || wdata !== command.wdata || wbe !== command.wbe || tag !== 8'd0) begin
          fail($sformatf("command %0d: expected write addr %h wbe %h, got %s addr %h wbe %h tag %0d%s",
                         commands_issued, command.addr, command.wbe, write ? "write" : "read", addr, wbe, tag,
                         (wdata !== command.wdata) ? " with wrong data" : ""));
        end
        if (!command.abandoned) begin
          writes_taken.push_back(command);
        end
      end else begin
        command.tag = next_tag;
        next_tag = next_tag + 8'd1;
        if (write || addr !== command.addr || tag !== command.tag || wdata !== '0 || wbe !== '0) begin
          fail($sformatf("command %0d: expected read addr %h tag %0d, got %s addr %h tag %0d",
                         commands_issued, command.addr, command.tag, write ? "write" : "read", addr, tag));
        end
        if (tag_state[command.tag] == TAG_WAITING) begin
          fail($sformatf("read issued with tag %0d, which still waits for its data", command.tag));
        end
        tag_state[command.tag] = TAG_WAITING;
        tag_command[command.tag] = command;
        reads_in_use++;
        if (command.abandoned) begin
          abandoned_waiting++;
          abandoned_in_use++;
        end else begin
          reads_issued.push_back(command);
        end
      end
      return command;
    endfunction

    // a read response taken from the controller; 0 when it must be dropped
    function bit respond(input logic [7:0] tag, input logic [511:0] data, input bit error);
      hlt_command command;
      if (tag_state[tag] != TAG_WAITING) begin
        count(COUNT_STALE);
        return 1'b0;
      end
      command = tag_command[tag];
      if (command.abandoned) begin
        // taken and dropped; the tag is freed when the release pointer passes it
        tag_state[tag] = TAG_FREE;
        abandoned_waiting--;
        abandoned_returned++;
        last_abandoned_return = now;
        return 1'b1;
      end
      command.rdata = data;
      command.error = error;
      command.responded = 1'b1;
      tag_state[tag] = TAG_HAS_DATA;
      return 1'b1;
    endfunction

    // a new command flit from the block: response headers
    function void transmit_commands(input flit_t flit);
      logic [63:0] word;
      hlt_command  command;
      for (int slot = 0; slot < slots_of(flit); slot++) begin
        word = slot_of(flit, slot);
        if (word[63:19] !== '0) begin
          fail($sformatf("response slot %0d has reserved bits set: %h", slot, word));
        end
        if (word[1:0] == OP_READ) begin
          if (reads_issued.size() == 0) begin
            fail($sformatf("read response for host tag %h with no read outstanding", word[17:2]));
            continue;
          end
          command = reads_issued.pop_front();
          if (!command.responded) begin
            fail($sformatf("read response for host tag %h sent before the controller returned its data", word[17:2]));
          end
          if (word[17:2] !== command.host_tag || word[18] !== command.error) begin
            fail($sformatf("read response out of host order: expected host tag %h error %0d, got %h error %0d",
                           command.host_tag, command.error, word[17:2], word[18]));
          end
          line_in_flight.push_back(command);
          if (tag_state[command.tag] == TAG_HAS_DATA && tag_command[command.tag] == command) begin
            tag_state[command.tag] = TAG_FREE;
          end
        end else if (word[1:0] == OP_WRITE) begin
          if (word[18] !== 1'b0) begin
            fail("write completion with the error bit set");
          end
          if (writes_taken.size() == 0) begin
            fail($sformatf("write completion for host tag %h with no write taken", word[17:2]));
            continue;
          end
          command = writes_taken.pop_front();
          if (word[17:2] !== command.host_tag) begin
            fail($sformatf("write completion out of order: expected host tag %h, got %h", command.host_tag, word[17:2]));
          end
          writes_completed++;
        end else begin
          fail($sformatf("response slot %0d with opcode %0d", slot, word[1:0]));
        end
      end
    endfunction

    // a new data flit from the block: read data in the order of the headers
    function void transmit_data(input flit_t flit);
      hlt_command command;
      for (int slot = 0; slot < slots_of(flit); slot++) begin
        if (line_in_flight.size() == 0) begin
          fail("read data sent ahead of its response header");
          return;
        end
        line_data[64*line_words +: 64] = slot_of(flit, slot);
        line_words++;
        if (line_words == 8) begin
          command = line_in_flight.pop_front();
          if (line_data !== command.rdata) begin
            fail($sformatf("read data for host tag %h (local tag %0d, addr %h) differs from the controller's line",
                           command.host_tag, command.tag, command.addr));
          end
          line_words = 0;
          reads_returned++;
          reads_in_use--;
        end
      end
    endfunction

    function bit quiet();
      return pending.size() == 0 && reads_issued.size() == 0 && writes_taken.size() == 0 &&
             line_in_flight.size() == 0 && spare_words.size() == 0 && abandoned_pending.size() == 0 &&
             abandoned_waiting == 0;
    endfunction

    // register model: the value a ring access returns, given the block's status
    function logic [31:0] register_access(input bit write, input logic [7:0] addr, input logic [31:0] wdata,
                                          input logic [31:0] status);
      case (addr)
        REG_ID: begin
          return ID_VALUE;
        end
        REG_STATUS: begin
          return status;
        end
        REG_REPLAY_TIMEOUT: begin
          if (write) begin
            replay_timeout = wdata[15:0];
          end
          return {16'd0, replay_timeout};
        end
        REG_REPLAY_WINDOW: begin
          if (write) begin
            if (wdata[8:0] == 9'd0 || wdata[8:0] > 9'd256) begin
              replay_window = 9'd256;
            end else begin
              replay_window = wdata[8:0];
            end
          end
          return {23'd0, replay_window};
        end
        REG_CRC_ERRORS, REG_SEQ_ERRORS, REG_DUPLICATES, REG_PROTOCOL_ERRORS,
        REG_NAKS_RECEIVED, REG_REPLAY_TIMEOUTS, REG_STALE_RESPONSES, REG_SLOT_ERRORS: begin
          if (write) begin
            counter[int'(addr) - 16] = 0;
          end
          return {16'd0, 16'(counter[int'(addr) - 16])};
        end
        default: begin
          return 32'd0;
        end
      endcase
    endfunction

  endclass

  // staging rings, which share the staging macros' single port
  localparam int RING_COMMAND = 0;
  localparam int RING_DATA    = 1;

  // a read granted in cycle t lands at the end of t+1, so its flit is in register 4 in t+2 and, with the
  // command layer empty and the controller ready, its first command is on the controller pins in t+5
  localparam int READ_TO_PINS = 5;

  // order of staging reads, cycle by cycle, from the arrivals at staging and the flits that the command
  // layer takes from each register 4
  class hlt_stage_reads;
    int     held [2];
    bit     in_flight [2];
    bit     full [2];
    int     last_read;
    int     arrivals [2];
    int     ring_flits [2][$];
    int     loaded_flit [2][$];
    longint loaded_read [2][$];
    longint tie_cycle [$];
    int     tie_read [$];
    int     unknown_ties;

    // the last read before the model starts is not known
    function new();
      for (int ring = 0; ring < 2; ring++) begin
        held[ring] = 0;
        in_flight[ring] = 1'b0;
        full[ring] = 1'b0;
        arrivals[ring] = 0;
      end
      last_read = -1;
      unknown_ties = 0;
    endfunction

    // the ring read in this cycle, or -1
    function int step(input longint cycle, input logic [1:0] arrive, input logic [1:0] take);
      logic [1:0] asks;
      logic [1:0] free;
      logic [1:0] bypass;
      logic [1:0] write;
      int         read;

      // a flit bypasses when its ring is empty and register 4 is free or taken in this cycle
      for (int ring = 0; ring < 2; ring++) begin
        free[ring] = !full[ring] || take[ring];
        bypass[ring] = arrive[ring] && held[ring] == 0 && free[ring];
        write[ring] = arrive[ring] && !bypass[ring];
        asks[ring] = held[ring] > 0 && !in_flight[ring];
      end

      // a staging write has the port; otherwise an empty register 4 first, else the ring not read last
      read = -1;
      if (write == 2'b00 && asks == 2'b11) begin
        if (full[RING_COMMAND] != full[RING_DATA]) begin
          read = full[RING_COMMAND] ? RING_DATA : RING_COMMAND;
        end else if (last_read >= 0) begin
          read = 1 - last_read;
        end else begin
          unknown_ties++;
          read = RING_COMMAND;
        end
        tie_cycle.push_back(cycle);
        tie_read.push_back(read);
      end else if (write == 2'b00 && asks[RING_COMMAND]) begin
        read = RING_COMMAND;
      end else if (write == 2'b00 && asks[RING_DATA]) begin
        read = RING_DATA;
      end

      // end of the cycle: a landing read that finds register 4 still full is dropped and repeated
      for (int ring = 0; ring < 2; ring++) begin
        if (arrive[ring]) begin
          arrivals[ring]++;
        end
        if (in_flight[ring] && free[ring]) begin
          held[ring]--;
          loaded_flit[ring].push_back(ring_flits[ring].pop_front());
          loaded_read[ring].push_back(cycle - 1);
          full[ring] = 1'b1;
        end else if (bypass[ring]) begin
          full[ring] = 1'b1;
        end else if (take[ring]) begin
          full[ring] = 1'b0;
        end
        if (write[ring]) begin
          held[ring]++;
          ring_flits[ring].push_back(arrivals[ring]);
        end
        in_flight[ring] = (read == ring);
      end
      if (read >= 0) begin
        last_read = read;
      end
      return read;
    endfunction
  endclass

endpackage
