package hlt_tb_pkg;

  import hlt_ref_pkg::*;

  // xorshift64*, so that every simulator draws the same traffic
  class hlt_random;
    logic [63:0] state;

    function new(input longint seed);
      state = 64'(seed) ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0) begin
        state = 64'd1;
      end
    endfunction

    function logic [63:0] next64();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    function int below(input int limit);
      logic [63:0] value;
      value = next64();
      return int'({1'b0, value[62:32]}) % limit;
    endfunction

    function bit percent(input int chance);
      return below(100) < chance;
    endfunction

    function logic [511:0] line();
      logic [511:0] value;
      for (int word = 0; word < 8; word++) begin
        value[64*word +: 64] = next64();
      end
      return value;
    endfunction
  endclass

  typedef enum int {PLAN_COMMAND, PLAN_DATA, PLAN_GAP} plan_kind_t;

  class hlt_plan;
    plan_kind_t   kind;
    int           slots;
    logic [447:0] body;
    int           gap;
    bit           beyond_pool;
  endclass

  // host end of the link
  class hlt_host;
    hlt_random    random;

    // link state
    bit           up;
    logic [9:0]   tx_next;
    logic [9:0]   tx_oldest;
    flit_t        stored [1024];
    bit           replaying;
    logic [9:0]   replay_cursor;
    logic [9:0]   rx_expected;
    bit           nak_pending;
    bit           nak_episode;
    logic [9:0]   last_ack_sent;
    bit           ack_sent_once;
    bit           duplicate_seen;
    bit           hold_ack;
    logic [9:0]   held_ack;
    int           init_answers;
    int           cmd_credits;
    int           data_credits;
    int           quiet_cycles;
    int           timeout;
    int           timeouts;
    int           window;
    int           naks_sent;
    int           naks_received;
    int           credits_granted;
    int           resets;
    int           restarts;
    bit           request_due;
    int           requests_sent;
    int           answers_sent;

    // host tags of commands sent and not completed, and of those abandoned at a restart
    int           tags_open [logic [15:0]];
    bit           tags_abandoned [logic [15:0]];
    int           late_responses;
    string        failure [$];
    bit           sent_beyond_pool;
    bit           drop_expected;
    logic [9:0]   beyond_pool_seq;

    // transmit pacing, at most 10 flits in 11 cycles
    bit           paced;
    logic [9:0]   history;

    // traffic
    bit           strict;
    bit           silent;
    bit           generating;
    int           read_percent;
    int           full_mask_percent;
    logic [39:0]  addr_mask;
    logic [15:0]  next_host_tag;
    hlt_plan      plan [$];
    int           gap_left;
    logic [63:0]  data_words [$];
    int           data_wait;
    int           commands_sent;
    int           flits_sent;

    function new(input hlt_random source);
      random = source;
      paced = 1'b1;
      strict = 1'b0;
      silent = 1'b0;
      generating = 1'b0;
      read_percent = 67;
      full_mask_percent = 50;
      addr_mask = '1;
      next_host_tag = 16'h0100;
      timeout = 1500;
      timeouts = 0;
      window = 500;
      hold_ack = 1'b0;
      held_ack = '0;
      sent_beyond_pool = 1'b0;
      drop_expected = 1'b0;
      beyond_pool_seq = '0;
      naks_sent = 0;
      naks_received = 0;
      history = '0;
      gap_left = 0;
      commands_sent = 0;
      flits_sent = 0;
      resets = 0;
      restarts = 0;
      request_due = 1'b0;
      requests_sent = 0;
      answers_sent = 0;
      late_responses = 0;
      up = 1'b0;
      init_answers = 0;
      link_reset();
    endfunction

    function void link_reset();
      tx_next = '0;
      tx_oldest = '0;
      replaying = 1'b0;
      replay_cursor = '0;
      rx_expected = '0;
      nak_pending = 1'b0;
      nak_episode = 1'b0;
      last_ack_sent = '0;
      ack_sent_once = 1'b0;
      duplicate_seen = 1'b0;
      cmd_credits = 0;
      data_credits = 0;
      quiet_cycles = 0;
      credits_granted = 0;
      data_words.delete();
      data_wait = 0;
    endfunction

    function int outstanding();
      return seq_distance(tx_oldest, tx_next);
    endfunction

    function bit idle();
      return up && !request_due && outstanding() == 0 && !replaying && plan.size() == 0 && data_words.size() == 0 && init_answers == 0;
    endfunction

    // every command not completed is abandoned, and no response to it may arrive afterwards
    function void abandon_commands();
      foreach (tags_open[tag]) begin
        tags_abandoned[tag] = 1'b1;
      end
      tags_open.delete();
    endfunction

    // the host restarts its own link: it drops its link state and its queued traffic and sends requests
    function void restart();
      up = 1'b0;
      restarts++;
      request_due = 1'b1;
      link_reset();
      init_answers = 0;
      plan.delete();
      gap_left = 0;
      abandon_commands();
    endfunction

    function void note_sent_commands(input flit_t flit);
      logic [63:0] word;
      int          slot;
      slot = 0;
      while (slot < slots_of(flit)) begin
        word = slot_of(flit, slot);
        if (word[1:0] == OP_READ || word[1:0] == OP_WRITE) begin
          if (tags_open.exists(word[17:2])) begin
            tags_open[word[17:2]]++;
          end else begin
            tags_open[word[17:2]] = 1;
          end
        end
        slot += (word[1:0] == OP_WRITE) ? 2 : 1;
      end
    endfunction

    function void note_responses(input flit_t flit);
      logic [63:0] word;
      for (int slot = 0; slot < slots_of(flit); slot++) begin
        word = slot_of(flit, slot);
        if (tags_abandoned.exists(word[17:2])) begin
          late_responses++;
          failure.push_back($sformatf("host received a %s for host tag %h, a command abandoned at a restart",
                                      word[1:0] == OP_READ ? "read response" : "write completion", word[17:2]));
        end else if (tags_open.exists(word[17:2])) begin
          tags_open[word[17:2]]--;
          if (tags_open[word[17:2]] == 0) begin
            tags_open.delete(word[17:2]);
          end
        end
      end
    endfunction

    function void start_nak();
      if (!nak_episode) begin
        nak_episode = 1'b1;
        nak_pending = 1'b1;
      end
    endfunction

    // a flit from the block, after the link delay
    function void receive(input flit_t flit);
      logic [9:0] ack;
      if (!crc_good(flit)) begin
        if (up) begin
          start_nak();
        end
        return;
      end
      // a request comes from a block whose link is down: a host that is up takes it as a restart of the
      // block, and a host that is down comes up on it; either way it is answered
      if (kind_of(flit) == KIND_INIT) begin
        if (flit[2] == 1'b0) begin
          if (up) begin
            resets++;
            abandon_commands();
          end
          up = 1'b1;
          link_reset();
          init_answers++;
        end
        return;
      end
      if (!up) begin
        return;
      end

      // acknowledgement
      ack = ack_of(flit);
      if (seq_distance(tx_oldest, ack) <= outstanding()) begin
        if (ack != tx_oldest) begin
          quiet_cycles = 0;
        end
        tx_oldest = ack;
        if (nak_of(flit) && ack != tx_next) begin
          naks_received++;
          replaying = 1'b1;
          replay_cursor = ack;
          quiet_cycles = 0;
        end
        if (replaying && seq_distance(tx_oldest, replay_cursor) > outstanding()) begin
          replay_cursor = tx_oldest;
        end
      end

      if (!is_sequenced(flit)) begin
        return;
      end
      if (seq_of(flit) == rx_expected) begin
        rx_expected = rx_expected + 10'd1;
        nak_episode = 1'b0;
        cmd_credits += cmd_credit_of(flit);
        data_credits += data_credit_of(flit);
        credits_granted += cmd_credit_of(flit) + data_credit_of(flit);
        if (kind_of(flit) == KIND_COMMAND) begin
          note_responses(flit);
        end
      end else if (seq_distance(rx_expected, seq_of(flit)) < 512) begin
        start_nak();
      end else begin
        duplicate_seen = 1'b1;
      end
    endfunction

    // workload traffic: two commands a flit, reads and writes at random
    function hlt_plan generate_command_flit();
      hlt_plan      entry;
      int           slot;
      logic [39:0]  addr;
      logic [511:0] line;
      logic [63:0]  mask;
      entry = new();
      entry.kind = PLAN_COMMAND;
      entry.body = '0;
      slot = 0;
      for (int command = 0; command < 2; command++) begin
        addr = 40'(random.next64()) & addr_mask;
        if (random.percent(read_percent)) begin
          entry.body[64*slot +: 64] = read_slot(next_host_tag, addr);
          slot++;
        end else begin
          mask = random.percent(full_mask_percent) ? '1 : random.next64();
          entry.body[64*slot +: 64] = write_slot(next_host_tag, addr);
          entry.body[64*(slot+1) +: 64] = mask;
          slot += 2;
          line = random.line();
          for (int word = 0; word < 8; word++) begin
            data_words.push_back(line[64*word +: 64]);
          end
        end
        next_host_tag++;
      end
      entry.slots = slot;
      return entry;
    endfunction

    function hlt_plan data_flit_from_words();
      hlt_plan entry;
      entry = new();
      entry.kind = PLAN_DATA;
      entry.body = '0;
      entry.slots = 0;
      while (entry.slots < 7 && data_words.size() > 0) begin
        entry.body[64*entry.slots +: 64] = data_words.pop_front();
        entry.slots++;
      end
      data_wait = 0;
      return entry;
    endfunction

    // the next new sequenced flit, or null
    function hlt_plan next_new();
      hlt_plan entry;
      if (strict) begin
        if (plan.size() == 0) begin
          return null;
        end
        entry = plan[0];
        if (entry.kind == PLAN_GAP) begin
          return null;
        end
        if (!entry.beyond_pool &&
            ((entry.kind == PLAN_COMMAND && cmd_credits <= 0) || (entry.kind == PLAN_DATA && data_credits <= 0))) begin
          return null;
        end
        return plan.pop_front();
      end
      if (data_words.size() >= 7 && data_credits > 0) begin
        return data_flit_from_words();
      end
      if (generating && cmd_credits > 0) begin
        return generate_command_flit();
      end
      if (data_words.size() > 0 && data_credits > 0 && (!generating || data_wait >= 16)) begin
        return data_flit_from_words();
      end
      return null;
    endfunction

    // one cycle of the host transmitter
    function bit transmit(output flit_t flit);
      hlt_plan entry;
      bit      sent;
      bit      allowed;
      logic    nak;
      logic [9:0] ack;
      sent = 1'b0;
      flit = '0;
      allowed = !silent && !(paced && history == 10'h3FF);

      if (data_words.size() > 0) begin
        data_wait++;
      end
      if (strict && plan.size() > 0 && plan[0].kind == PLAN_GAP) begin
        if (gap_left == 0) begin
          gap_left = plan[0].gap;
        end
        gap_left--;
        if (gap_left <= 0) begin
          void'(plan.pop_front());
          gap_left = 0;
        end
      end

      if (up && outstanding() > 0) begin
        quiet_cycles++;
        if (quiet_cycles >= timeout) begin
          timeouts++;
          quiet_cycles = 0;
          replaying = 1'b1;
          replay_cursor = tx_oldest;
        end
      end else begin
        quiet_cycles = 0;
      end

      if (allowed) begin
        nak = nak_pending;
        ack = hold_ack ? held_ack : rx_expected;
        if (!up || request_due) begin
          flit = make_flit(KIND_INIT, 10'd0, '0, 1'b0, 0, 0, 0, '0);
          request_due = 1'b0;
          requests_sent++;
          sent = 1'b1;
        end else if (init_answers > 0) begin
          flit = make_flit(KIND_INIT, 10'd1, '0, 1'b0, 0, 0, 0, '0);
          init_answers--;
          answers_sent++;
          sent = 1'b1;
        end else if (up && replaying) begin
          flit = stored[replay_cursor];
          flit[21:12] = ack;
          flit[22] = nak;
          flit = seal(flit);
          replay_cursor = replay_cursor + 10'd1;
          if (replay_cursor == tx_next) begin
            replaying = 1'b0;
          end
          sent = 1'b1;
        end else if (up) begin
          entry = (outstanding() < window) ? next_new() : null;
          if (entry != null) begin
            if (entry.beyond_pool) begin
              cmd_credits--;
              sent_beyond_pool = 1'b1;
              beyond_pool_seq = tx_next;
              flit = make_flit(entry.kind == PLAN_COMMAND ? KIND_COMMAND : KIND_DATA, tx_next, ack, nak,
                               entry.slots, 0, 0, entry.body);
            end else if (entry.kind == PLAN_COMMAND) begin
              cmd_credits--;
              flit = make_flit(KIND_COMMAND, tx_next, ack, nak, entry.slots, 0, 0, entry.body);
              commands_sent++;
            end else begin
              data_credits--;
              flit = make_flit(KIND_DATA, tx_next, ack, nak, entry.slots, 0, 0, entry.body);
            end
            if (kind_of(flit) == KIND_COMMAND) begin
              note_sent_commands(flit);
            end
            stored[tx_next] = flit;
            tx_next = tx_next + 10'd1;
            sent = 1'b1;
          end else if (nak_pending || !ack_sent_once || rx_expected != last_ack_sent || duplicate_seen) begin
            flit = make_flit(KIND_IDLE, '0, ack, nak, 0, 0, 0, '0);
            sent = 1'b1;
          end
        end
        if (sent && kind_of(flit) != KIND_INIT) begin
          if (nak) begin
            naks_sent++;
          end
          nak_pending = 1'b0;
          duplicate_seen = 1'b0;
          last_ack_sent = ack;
          ack_sent_once = 1'b1;
        end
      end
      history = {history[8:0], sent};
      if (sent) begin
        flits_sent++;
      end
      return sent;
    endfunction
  endclass

  // memory controller: a line transfer (write taken or read returned) holds the data bus for two cycles,
  // and reads come back out of order
  class hlt_controller;
    hlt_random    random;
    bit           slot_mode;
    bit           hold;
    bit           hold_one;
    logic [7:0]   hold_one_tag;
    bit           refuse;
    bit           in_reset;
    int           latency_min;
    int           latency_max;
    int           stall_percent;
    int           error_percent;
    bit           slot;
    bit           stall;
    bit           transferred;

    bit           waiting [256];
    longint       ready_at [256];
    logic [511:0] line [256];
    bit           error [256];
    int           order [$];

    bit           offer;
    logic [7:0]   offer_tag;
    logic [511:0] offer_data;
    bit           offer_error;
    bit           offer_stale;
    int           stale_left;
    logic [7:0]   stale_tag;

    logic [511:0] memory [logic [39:0]];

    int unsigned  writes_taken;
    int unsigned  reads_taken;
    int unsigned  responses_taken;

    function new(input hlt_random source);
      random = source;
      slot_mode = 1'b1;
      hold = 1'b0;
      hold_one = 1'b0;
      hold_one_tag = '0;
      refuse = 1'b0;
      in_reset = 1'b1;
      latency_min = 20;
      latency_max = 100;
      stall_percent = 0;
      error_percent = 3;
      slot = 1'b1;
      stall = 1'b0;
      transferred = 1'b0;
      stale_left = 0;
      writes_taken = 0;
      reads_taken = 0;
      responses_taken = 0;
      reset();
    endfunction

    function void reset();
      for (int tag = 0; tag < 256; tag++) begin
        waiting[tag] = 1'b0;
      end
      order.delete();
      offer = 1'b0;
      offer_stale = 1'b0;
    endfunction

    function logic [511:0] read_memory(input logic [39:0] addr);
      logic [511:0] value;
      if (memory.exists(addr)) begin
        return memory[addr];
      end
      for (int word = 0; word < 8; word++) begin
        value[64*word +: 64] = {addr[23:0], 8'(word), 32'hD0D0_0000 | 32'(addr[39:24])};
      end
      return value;
    endfunction

    function void take_command(input bit write, input logic [39:0] addr, input logic [7:0] tag,
                               input logic [511:0] wdata, input logic [63:0] wbe, input longint cycle);
      logic [511:0] value;
      if (write) begin
        writes_taken++;
        transferred = 1'b1;
        value = read_memory(addr);
        for (int index = 0; index < 64; index++) begin
          if (wbe[index]) begin
            value[8*index +: 8] = wdata[8*index +: 8];
          end
        end
        memory[addr] = value;
      end else begin
        reads_taken++;
        waiting[tag] = 1'b1;
        ready_at[tag] = cycle + longint'(latency_min + random.below(latency_max - latency_min + 1));
        line[tag] = read_memory(addr);
        error[tag] = random.percent(error_percent);
        order.push_back(int'(tag));
      end
    endfunction

    function void take_response();
      if (offer_stale) begin
        offer_stale = 1'b0;
      end else begin
        waiting[offer_tag] = 1'b0;
        responses_taken++;
        transferred = 1'b1;
      end
      offer = 1'b0;
    endfunction

    function int outstanding();
      return order.size();
    endfunction

    // choose the state for the next cycle
    function void step(input longint cycle);
      int candidates [$];
      int pick;
      slot = !transferred;
      transferred = 1'b0;
      stall = stall_percent > 0 && random.percent(stall_percent);
      if (in_reset) begin
        offer = 1'b0;
        return;
      end
      if (offer) begin
        return;
      end
      if (stale_left > 0) begin
        stale_left--;
        offer = 1'b1;
        offer_stale = 1'b1;
        offer_tag = stale_tag;
        offer_data = random.line();
        offer_error = 1'b0;
        return;
      end
      if (hold) begin
        return;
      end
      for (int index = 0; index < order.size() && candidates.size() < 8; index++) begin
        if (ready_at[order[index]] <= cycle && !(hold_one && order[index] == int'(hold_one_tag))) begin
          candidates.push_back(index);
        end
      end
      if (candidates.size() == 0) begin
        return;
      end
      pick = candidates[random.below(candidates.size())];
      offer = 1'b1;
      offer_stale = 1'b0;
      offer_tag = 8'(order[pick]);
      offer_data = line[order[pick]];
      offer_error = error[order[pick]];
      order.delete(pick);
    endfunction
  endclass

endpackage
