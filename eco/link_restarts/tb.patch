diff --git a/tb/hlt_ref_pkg.sv b/tb/hlt_ref_pkg.sv
index abc75a8..4a973d1 100644
--- a/tb/hlt_ref_pkg.sv
+++ b/tb/hlt_ref_pkg.sv
@@ -44,6 +44,7 @@ package hlt_ref_pkg;
   localparam logic [7:0] REG_REPLAY_TIMEOUTS = 8'h15;
   localparam logic [7:0] REG_STALE_RESPONSES = 8'h16;
   localparam logic [7:0] REG_SLOT_ERRORS     = 8'h17;
+  localparam logic [7:0] REG_LINK_RESTARTS   = 8'h18;
 
   localparam logic [31:0] ID_VALUE = 32'h484C_5401;
 
@@ -56,6 +57,8 @@ package hlt_ref_pkg;
   localparam int COUNT_TIMEOUT   = 5;
   localparam int COUNT_STALE     = 6;
   localparam int COUNT_SLOT      = 7;
+  localparam int COUNT_RESTART   = 8;
+  localparam int COUNTERS        = 9;
 
   // crc-32 of ieee 802.3, byte at a time over the reflected polynomial
   logic [31:0] crc_table [256];
@@ -214,7 +217,7 @@ package hlt_ref_pkg;
     logic [9:0] full_drop_seq;
 
     // error counters as the block should hold them
-    int unsigned counter [8];
+    int unsigned counter [COUNTERS];
 
     // configuration
     logic [15:0] replay_timeout;
@@ -266,7 +269,7 @@ package hlt_ref_pkg;
       port_valid = 1'b0;
       now = 0;
       reset_core();
-      for (int index = 0; index < 8; index++) begin
+      for (int index = 0; index < COUNTERS; index++) begin
         counter[index] = 0;
       end
     endfunction
@@ -289,7 +292,7 @@ package hlt_ref_pkg;
       up_settle_cycle = 0;
       full_drop_due = 1'b0;
       full_drop_seq = '0;
-      for (int index = 0; index < 8; index++) begin
+      for (int index = 0; index < COUNTERS; index++) begin
         counter[index] = 0;
       end
       replay_timeout = 16'd512;
@@ -323,6 +326,7 @@ package hlt_ref_pkg;
       hlt_command command;
       link_up = 1'b0;
       restarts++;
+      count(COUNT_RESTART);
       restart_cycle = cycle;
       init_guard_cycle = cycle + INIT_GUARD_CYCLES;
       rx_expected = '0;
@@ -714,7 +718,7 @@ package hlt_ref_pkg;
           return {23'd0, replay_window};
         end
         REG_CRC_ERRORS, REG_SEQ_ERRORS, REG_DUPLICATES, REG_PROTOCOL_ERRORS,
-        REG_NAKS_RECEIVED, REG_REPLAY_TIMEOUTS, REG_STALE_RESPONSES, REG_SLOT_ERRORS: begin
+        REG_NAKS_RECEIVED, REG_REPLAY_TIMEOUTS, REG_STALE_RESPONSES, REG_SLOT_ERRORS, REG_LINK_RESTARTS: begin
           if (write) begin
             counter[int'(addr) - 16] = 0;
           end
diff --git a/tb/hlt_tb.sv b/tb/hlt_tb.sv
index a2dacfa..1b95f3d 100644
--- a/tb/hlt_tb.sv
+++ b/tb/hlt_tb.sv
@@ -101,6 +101,7 @@ module hlt_tb;
   int            seed = 1;
   int            errors = 0;
   longint        cycle = 0;
+  realtime       clk_rise_ns = 0.0;
 
   function void error(input string message);
     errors++;
@@ -257,6 +258,7 @@ module hlt_tb;
   // core clock engine
   always @(posedge clk) begin
     cycle++;
+    clk_rise_ns = $realtime;
     core_step();
     phy_rx_valid <= drive_rx_valid;
     phy_rx_flit <= drive_rx_flit;
@@ -888,6 +890,10 @@ module hlt_tb;
   int          response_count = 0;
   logic [47:0] ring_responses [$];
   int          ring_passed = 0;
+  bit          aim_armed = 1'b0;
+  longint      aim_edge_cycle = 0;
+  longint      response_start_cycle = 0;
+  longint      ring_busy_cycle = 0;
 
   always @(posedge ring_clk) begin
     ring_cycle++;
@@ -899,6 +905,9 @@ module hlt_tb;
   function void ring_step();
     bit node_reset;
     bit pass;
+    if (ring_in_valid === 1'b1 || ring_out_valid === 1'b1) begin
+      ring_busy_cycle = ring_cycle;
+    end
 
     if (ring_rst_n === 1'b0) begin
       if (ring_rst_seen_high) begin
@@ -927,6 +936,9 @@ module hlt_tb;
           response_count = 0;
         end
       end else if (ring_out_valid === 1'b1) begin
+        if (response_count == 0) begin
+          response_start_cycle = cycle;
+        end
         response_bytes[response_count] = ring_out_data;
         response_count++;
         if (response_count == 6) begin
@@ -967,6 +979,10 @@ module hlt_tb;
     // next byte from the master
     if (ring_queue.size() > 0) begin
       {ring_drive_valid, ring_drive_data} = ring_queue.pop_front();
+      if (aim_armed) begin
+        aim_edge_cycle = cycle;
+        aim_armed = 1'b0;
+      end
     end else begin
       ring_drive_valid = 1'b0;
       ring_drive_data = '0;
@@ -1058,7 +1074,7 @@ module hlt_tb;
   // replay timeouts depend on the block's own timer, so only their range is known
   task automatic check_counters(input int timeouts_min, input int timeouts_max);
     logic [31:0] value;
-    for (int index = 0; index < 8; index++) begin
+    for (int index = 0; index < COUNTERS; index++) begin
       if (index == COUNT_TIMEOUT) begin
         ring_read(REG_REPLAY_TIMEOUTS, value);
         if (value === 'x || int'(value) < timeouts_min || int'(value) > timeouts_max) begin
@@ -2109,7 +2125,7 @@ module hlt_tb;
 
   // a phase that follows another starts with the counters at 0, as after a reset
   task automatic clear_counters();
-    for (int index = 0; index < 8; index++) begin
+    for (int index = 0; index < COUNTERS; index++) begin
       if (index != COUNT_TIMEOUT && model.counter[index] != 0) begin
         ring_check(1'b1, 8'h10 + 8'(index), '0);
       end
@@ -2168,6 +2184,297 @@ module hlt_tb;
     end
   endtask
 
+  // an aimed ring access falls access_offset core cycles after the ring edge that drives its first byte. Ring
+  // edges drift by 1 ps a ring cycle against the core clock, so an edge is used only when the ring edges of the
+  // crossing stay clear of core edges.
+  localparam int AIM_GUARD_PS = 30;
+  localparam int AIM_RING_CYCLES = 12;
+  int access_offset = 0;
+
+  function automatic longint to_ps(input realtime value_ns);
+    return longint'(value_ns * 1000.0);
+  endfunction
+
+  function automatic bit ring_edge_clear(input realtime edge_ns);
+    longint period_ps;
+    longint offset_ps;
+    period_ps = to_ps(period_ns);
+    for (int ring_edge = 0; ring_edge <= AIM_RING_CYCLES; ring_edge++) begin
+      offset_ps = to_ps(edge_ns + ring_edge * ring_period_ns - clk_rise_ns) % period_ps;
+      if (offset_ps < AIM_GUARD_PS || offset_ps > period_ps - AIM_GUARD_PS) begin
+        return 1'b0;
+      end
+    end
+    return 1'b1;
+  endfunction
+
+  function automatic longint ring_edge_cycle(input realtime edge_ns);
+    return cycle + to_ps(edge_ns - clk_rise_ns) / to_ps(period_ns);
+  endfunction
+
+  // no ring traffic for six ring cycles, so the node's handshake is back at rest
+  task automatic ring_idle();
+    while (ring_queue.size() > 0 || ring_responses.size() > 0 || response_count != 0 || ring_cycle < ring_busy_cycle + 6) begin
+      @(negedge ring_clk);
+    end
+  endtask
+
+  // the next clear ring edge whose access falls at least lead core cycles after cycle first
+  task automatic find_aim_edge(input longint first, input int lead, output realtime edge_ns, output longint edge_cycle);
+    bit found;
+    found = 1'b0;
+    while (!found) begin
+      @(negedge ring_clk);
+      for (int ahead = 0; ahead < 100 && !found; ahead++) begin
+        edge_ns = $realtime + ring_period_ns * (real'(ahead) + 0.5);
+        edge_cycle = ring_edge_cycle(edge_ns);
+        found = ring_edge_clear(edge_ns) && edge_cycle + access_offset - lead >= first && edge_cycle + access_offset - lead >= cycle;
+      end
+    end
+  endtask
+
+  function void queue_aimed(input bit write, input logic [7:0] addr, input logic [31:0] wdata);
+    logic [47:0] packet;
+    packet = {wdata, addr, 1'b0, write, NODE_NUMBER};
+    aim_armed = 1'b1;
+    for (int index = 0; index < 6; index++) begin
+      ring_queue.push_back({1'b1, packet[8*index +: 8]});
+    end
+    ring_queue.push_back(9'h000);
+  endfunction
+
+  task automatic wait_time(input realtime target_ns);
+    while ($realtime < target_ns - 0.001) begin
+      @(negedge ring_clk);
+    end
+  endtask
+
+  // a host restart whose request is on the receive pins in cycle n, and a ring access of LINK_RESTARTS aimed
+  // at cycle n + offset; the host sends its request in the cycle after the call, delay_to_block cycles ahead
+  task automatic aimed_restart(input bit write, input int offset, input int round, output logic [31:0] value,
+                               output longint down_cycle);
+    realtime edge_ns;
+    realtime deadline_ns;
+    longint  edge_cycle;
+    longint  request_cycle;
+    longint  call_cycle;
+    logic [31:0] wdata;
+    int      restarts_before;
+    restarts_before = model.restarts;
+    wdata = write ? 32'(random.next64()) : '0;
+    ring_idle();
+
+    // the host sends init answers until the block's last request has reached it, and pacing could hold its
+    // request back, so the request is sent only after that
+    find_aim_edge(model.link_up_cycle + delay_to_host + 20, offset + delay_to_block + 1, edge_ns, edge_cycle);
+    request_cycle = edge_cycle + access_offset - offset;
+    call_cycle = request_cycle - delay_to_block - 1;
+    deadline_ns = clk_rise_ns + real'(call_cycle + 1 - cycle) * period_ns;
+    if (deadline_ns < edge_ns - ring_period_ns / 2.0) begin
+      wait_until(call_cycle);
+      host.restart();
+      wait_time(edge_ns - ring_period_ns / 2.0);
+      queue_aimed(write, REG_LINK_RESTARTS, wdata);
+    end else begin
+      wait_time(edge_ns - ring_period_ns / 2.0);
+      queue_aimed(write, REG_LINK_RESTARTS, wdata);
+      wait_until(call_cycle);
+      host.restart();
+    end
+    wait_block_down(restarts_before + 1, down_cycle);
+    ring_take_response(write, REG_LINK_RESTARTS, value);
+    if (down_cycle != request_cycle || aim_edge_cycle != edge_cycle) begin
+      error($sformatf("bench: restart %0d aimed at cycle %0d from ring edge %0d, request at %0d from ring edge %0d",
+                      round, request_cycle, edge_cycle, down_cycle, aim_edge_cycle));
+    end
+    if (write) begin
+      $display("restart %0d: request on the pins at cycle %0d, write of LINK_RESTARTS from ring edge %0d, offset %0d, aimed at n + %0d, returned %0d",
+               round, down_cycle, edge_cycle, access_offset, offset, value);
+    end else begin
+      $display("restart %0d: request on the pins at cycle %0d, read of LINK_RESTARTS from ring edge %0d, offset %0d, aimed at n + %0d, returned %0d",
+               round, down_cycle, edge_cycle, access_offset, offset, value);
+    end
+  endtask
+
+  // bad-crc idle flits on the receive pins from cycle first to cycle last, written straight into the link's delay
+  // line, so the host must be silent from delay_to_block cycles before the first
+  task automatic send_bad_crc(input longint first, input longint last);
+    flit_t flit;
+    int    index;
+    int    bit_index;
+    if (first <= cycle + delay_to_block || last - first >= LINE_SIZE - delay_to_block) begin
+      error($sformatf("bench: bad-crc flits for cycles %0d to %0d placed at cycle %0d", first, last, cycle));
+    end
+    for (longint pin_cycle = first; pin_cycle <= last; pin_cycle++) begin
+      index = int'(pin_cycle % LINE_SIZE);
+      if (to_block_valid[index]) begin
+        error($sformatf("bench: a host flit holds cycle %0d of the bad-crc burst", pin_cycle));
+      end
+      flit = make_flit(KIND_IDLE, '0, host.rx_expected, 1'b0, 0, 0, 0, '0);
+      bit_index = random.below(512);
+      flit[bit_index] = !flit[bit_index];
+      to_block_valid[index] = 1'b1;
+      to_block_flit[index] = flit;
+    end
+  endtask
+
+  // the documents do not give the crossing's latency, so access_offset is measured first with CRC_ERRORS, whose
+  // increment falls in cycle n + 3 as that of LINK_RESTARTS does. The offset lies between the node's receipt of
+  // the whole request and the start of the response, which waits two ring edges for the acknowledge. A burst of
+  // bad-crc flits covers that range with one flit to spare at each end, and a read aimed from one ring edge
+  // returns the number of increments before its own cycle, which places the access.
+  task automatic measure_access_offset();
+    logic [31:0] value;
+    realtime     edge_ns;
+    longint      edge_cycle;
+    longint      first;
+    longint      last;
+    int          low;
+    int          high;
+    int          naks_before;
+    int          naks_due_before;
+    int unsigned crc_before;
+    int unsigned counted;
+    bit          strict_before;
+
+    // range of the offset, from a read alone
+    access_offset = 0;
+    ring_idle();
+    find_aim_edge(cycle, 0, edge_ns, edge_cycle);
+    wait_time(edge_ns - ring_period_ns / 2.0);
+    queue_aimed(1'b0, REG_LINK_RESTARTS, '0);
+    ring_take_response(1'b0, REG_LINK_RESTARTS, value);
+    low = int'(6.0 * ring_period_ns / period_ns);
+    high = int'(response_start_cycle - edge_cycle) - int'(2.0 * ring_period_ns / period_ns);
+    $display("ring access offset between %0d and %0d core cycles", low, high);
+    if (aim_edge_cycle != edge_cycle || low > high) begin
+      error($sformatf("bench: ring read from edge %0d, aimed from %0d, answered %0d cycles later", aim_edge_cycle,
+                      edge_cycle, response_start_cycle - edge_cycle));
+    end
+
+    // the burst, on the quiet link with the host silent
+    if (!everything_quiet() || !model.link_up) begin
+      error("bench: the link is not quiet before the bad-crc burst");
+    end
+    host.silent = 1'b1;
+    naks_before = device_naks;
+    naks_due_before = model.naks_due;
+    crc_before = model.counter[COUNT_CRC];
+    access_offset = low;
+    ring_idle();
+    find_aim_edge(cycle + delay_to_block + 20, 4, edge_ns, edge_cycle);
+    first = edge_cycle + low - 4;
+    last = edge_cycle + high - 2;
+    send_bad_crc(first, last);
+    wait_time(edge_ns - ring_period_ns / 2.0);
+    queue_aimed(1'b0, REG_CRC_ERRORS, '0);
+    ring_take_response(1'b0, REG_CRC_ERRORS, value);
+    counted = int'(value) - crc_before;
+    access_offset = int'(first + 3 + counted - edge_cycle);
+    $display("ring access %0d core cycles after the ring edge of the request's first byte: CRC_ERRORS read %0d of %0d bad-crc flits on the pins from cycle %0d, ring edge %0d",
+             access_offset, counted, last - first + 1, first, edge_cycle);
+    if (aim_edge_cycle != edge_cycle) begin
+      error($sformatf("bench: CRC_ERRORS read aimed from ring edge %0d, sent from %0d", edge_cycle, aim_edge_cycle));
+    end
+    if (value === 'x || int'(value) <= int'(crc_before) || int'(value) >= int'(crc_before) + int'(last - first + 1)) begin
+      error($sformatf("CRC_ERRORS read %h in a burst of %0d bad-crc flits, expected %0d to %0d", value,
+                      last - first + 1, crc_before + 1, crc_before + last - first));
+      access_offset = low;
+    end
+    if (model.counter[COUNT_CRC] != crc_before + last - first + 1) begin
+      error($sformatf("bench: %0d bad-crc flits of %0d reached the block", model.counter[COUNT_CRC] - crc_before,
+                      last - first + 1));
+    end
+
+    // the burst is counted and answered by one nak. The nak episode is ended by an accepted read before the
+    // restarts, because the documents do not say whether a request is taken while later flits are dropped.
+    host.silent = 1'b0;
+    strict_before = host.strict;
+    host.strict = 1'b1;
+    add_read(40'(random.next64()));
+    end_command_flit();
+    ring_check(1'b0, REG_CRC_ERRORS, '0);
+    if (device_naks != naks_before + 1 || model.naks_due != naks_due_before + 1) begin
+      error($sformatf("block sent %0d naks for a burst of bad-crc flits (%0d due)", device_naks - naks_before,
+                      model.naks_due - naks_due_before));
+    end
+    wait_plan(500);
+    drain(3000);
+    host.strict = strict_before;
+    if (model.nak_episode) begin
+      error("bench: the nak episode of the bad-crc burst did not end");
+    end
+  endtask
+
+  // restarts with ring accesses of LINK_RESTARTS aimed at the cycles around its increment
+  task automatic phase_restart_counter();
+    int          clear_offsets [3] = '{2, 3, 0};
+    logic [31:0] value;
+    realtime     edge_ns;
+    longint      edge_cycle;
+    longint      down_cycle;
+    longint      reset_end;
+    int          round;
+    int unsigned count_before;
+    int unsigned expected;
+    round = 4;
+    measure_access_offset();
+
+    // a read in the increment's cycle returns the count before it, and one cycle later the count after it
+    for (int offset = 3; offset <= 4; offset++) begin
+      count_before = model.counter[COUNT_RESTART];
+      round++;
+      aimed_restart(1'b0, offset, round, value, down_cycle);
+      expected = (offset == 3) ? count_before : count_before + 1;
+      if (value !== 32'(expected)) begin
+        error($sformatf("LINK_RESTARTS read %h in cycle n + %0d of a restart, expected %0d", value, offset, expected));
+      end
+
+      // no other counter took the bad-crc burst, read while the guard runs
+      if (offset == 3) begin
+        check_counters(0, 0);
+      end
+      wait_model_up(1200);
+    end
+
+    // clearing writes one cycle before the increment, in its cycle, and in the request's own cycle
+    foreach (clear_offsets[index]) begin
+      round++;
+      aimed_restart(1'b1, clear_offsets[index], round, value, down_cycle);
+      if (value !== '0) begin
+        error($sformatf("LINK_RESTARTS write in cycle n + %0d of a restart returned %h", clear_offsets[index], value));
+      end
+      model.counter[COUNT_RESTART] = (clear_offsets[index] < 3) ? 1 : 0;
+      ring_check(1'b0, REG_LINK_RESTARTS, '0);
+      if (index < $size(clear_offsets) - 1) begin
+        wait_model_up(1200);
+      end
+    end
+
+    // a read aimed at the first cycle after a core reset, which falls in the guard of the last restart
+    if (model.counter[COUNT_RESTART] == 0) begin
+      error("bench: LINK_RESTARTS holds no count before the core reset");
+    end
+    ring_idle();
+    find_aim_edge(cycle, 12, edge_ns, edge_cycle);
+    reset_end = edge_cycle + access_offset;
+    wait_time(edge_ns - ring_period_ns / 2.0);
+    queue_aimed(1'b0, REG_LINK_RESTARTS, '0);
+    wait_until(reset_end - 11);
+    rst_n = 1'b0;
+    wait_until(reset_end - 1);
+    rst_n = 1'b1;
+    ring_take_response(1'b0, REG_LINK_RESTARTS, value);
+    if (reset_high_edge != reset_end || aim_edge_cycle != edge_cycle) begin
+      error($sformatf("bench: read aimed at cycle %0d from ring edge %0d, reset ended at %0d, ring edge %0d", reset_end,
+                      edge_cycle, reset_high_edge, aim_edge_cycle));
+    end
+    if (value !== '0) begin
+      error($sformatf("LINK_RESTARTS read %h in the first cycle after a core reset", value));
+    end
+    wait_link_up();
+  endtask
+
   task automatic phase_host_restart();
     longint      down_cycle;
     longint      held_cycle;
@@ -2263,6 +2570,7 @@ module hlt_tb;
     controller.refuse = 1'b0;
     wait_until(down_cycle + 250);
     controller.hold = 1'b0;
+    ring_check(1'b0, REG_LINK_RESTARTS, '0);
 
     // restart 2, while the block is down: its request is dropped and the guard runs on
     wait_until(down_cycle + 500);
@@ -2275,6 +2583,7 @@ module hlt_tb;
     if (model.restarts != restarts_before + 1) begin
       error("bench: the second restart's request was taken as a restart");
     end
+    ring_check(1'b0, REG_LINK_RESTARTS, '0);
 
     // the next round's write goes out with the first credits of the link-up
     controller.refuse = 1'b1;
@@ -2314,6 +2623,7 @@ module hlt_tb;
     end
     wait_cycles(40);
     check_link_down_status();
+    ring_check(1'b0, REG_LINK_RESTARTS, '0);
     wait_until(down_cycle + 1300);
     controller.refuse = 1'b0;
     while (model.port_abandoned && cycle < down_cycle + 1400) begin
@@ -2331,6 +2641,7 @@ module hlt_tb;
     host.restart();
     wait_block_down(restarts_before + 3, down_cycle);
     wait_cycles(20);
+    ring_check(1'b0, REG_LINK_RESTARTS, '0);
     check_restart_up(4, down_cycle, 0);
     $display("%0d flits from before the restarts followed them, %0d abandoned commands issued, %0d abandoned reads returned; block answers dropped: %0d before the guard ended, %0d with commands unfinished",
              restart_tail_flits, model.abandoned_issued - issued_before, model.abandoned_returned - abandoned_returned_before,
@@ -2347,6 +2658,9 @@ module hlt_tb;
     ring_check(1'b0, REG_STALE_RESPONSES, '0);
     ring_check_status(1'b1);
     check_counters(0, 0);
+    check_counter_clear(COUNT_RESTART);
+    phase_restart_counter();
+    check_counters(0, 0);
   endtask
 
   // staging read order: flits of one read each in the command ring, lines ahead of their writes in the data ring
@@ -2854,10 +3168,10 @@ module hlt_tb;
     $display("block sent %0d idle, %0d init, %0d command and %0d data flits; controller took %0d reads, %0d writes, returned %0d lines",
              sent_by_kind[0], sent_by_kind[1], sent_by_kind[2], sent_by_kind[3], controller.reads_taken,
              controller.writes_taken, controller.responses_taken);
-    $display("counters: crc %0d, sequence %0d, duplicate %0d, protocol %0d, nak %0d, stale %0d, slot %0d; %0.4f ns a cycle",
+    $display("counters: crc %0d, sequence %0d, duplicate %0d, protocol %0d, nak %0d, stale %0d, slot %0d, restarts %0d; %0.4f ns a cycle",
              model.counter[COUNT_CRC], model.counter[COUNT_SEQ], model.counter[COUNT_DUPLICATE],
              model.counter[COUNT_PROTOCOL], model.counter[COUNT_NAK], model.counter[COUNT_STALE],
-             model.counter[COUNT_SLOT], $realtime / real'(cycle));
+             model.counter[COUNT_SLOT], model.counter[COUNT_RESTART], $realtime / real'(cycle));
     $display("FIGURE cycles %0d", cycle);
     if (errors == 0) begin
       $display("BENCH PASS");
