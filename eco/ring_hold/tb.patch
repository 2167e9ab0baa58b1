--- a/tb/hlt_tb.sv
+++ b/tb/hlt_tb.sv
@@ -25,12 +25,25 @@
     end
   end
 
+  realtime ring_high_ns = 5.0;
+  realtime ring_low_ns = 5.0;
+  bit      ring_lock_due = 1'b0;
+  realtime ring_lock_offset_ns = 0.0;
+
   // ring clock starts a third of a period late so that its edges stay clear of the core clock's
   initial begin
     void'($value$plusargs("ring_period_ns=%f", ring_period_ns));
+    ring_high_ns = ring_period_ns / 2.0;
+    ring_low_ns = ring_period_ns / 2.0;
     #(ring_period_ns / 3.0);
     forever begin
-      #(ring_period_ns / 2.0);
+      #(ring_clk ? ring_high_ns : ring_low_ns);
+      // a lock stretches one low phase, so that the next rising edge falls a set time after a core edge
+      if (!ring_clk && ring_lock_due) begin
+        @(posedge clk);
+        #(ring_lock_offset_ns);
+        ring_lock_due = 1'b0;
+      end
       ring_clk = !ring_clk;
     end
   end
@@ -938,6 +951,8 @@
   longint      aim_edge_cycle = 0;
   longint      response_start_cycle = 0;
   longint      ring_busy_cycle = 0;
+  longint      aim_ring_edge = 0;
+  longint      response_start_ring = 0;
 
   always @(posedge ring_clk) begin
     ring_cycle++;
@@ -982,6 +997,7 @@
       end else if (ring_out_valid === 1'b1) begin
         if (response_count == 0) begin
           response_start_cycle = cycle;
+          response_start_ring = ring_cycle;
         end
         response_bytes[response_count] = ring_out_data;
         response_count++;
@@ -1025,6 +1041,7 @@
       {ring_drive_valid, ring_drive_data} = ring_queue.pop_front();
       if (aim_armed) begin
         aim_edge_cycle = cycle;
+        aim_ring_edge = ring_cycle;
         aim_armed = 1'b0;
       end
     end else begin
@@ -1674,6 +1691,7 @@
     $display("host saw %0d link resets", host.resets);
     check_counters(0, 0);
     ring_check(1'b0, REG_REPLAY_WINDOW, '0);
+    phase_request_across_reset();
   endtask
 
   // packets of other nodes: requests for node 2, responses from node 3 and node 1
@@ -3863,6 +3881,236 @@
     check_counters(int'(value), int'(value));
   endtask
 
+  // ring requests in flight across a core reset, with the ring clock at a whole number of core periods so that the
+  // core cycle of every access follows from the ring edge of the request's first byte
+  localparam int HOLD_READ = 0;
+  localparam int HOLD_WRITE = 1;
+  localparam int HOLD_COUNTER = 2;
+  int ring_ratio = 0;
+  int hold_values = 0;
+  int hold_before = 0;
+  int hold_after = 0;
+  int hold_open_before = 0;
+  int hold_open_after = 0;
+  int hold_failed = 0;
+  string hold_request = "the last ring request";
+
+  task automatic lock_ring_clock();
+    longint period_ps;
+    longint ring_ps;
+    period_ps = to_ps(period_ns);
+    ring_ratio = int'(ring_period_ns / period_ns);
+    ring_ps = longint'(ring_ratio) * period_ps;
+    ring_high_ns = real'(ring_ps / 2) / 1000.0;
+    ring_low_ns = real'(ring_ps - ring_ps / 2) / 1000.0;
+    ring_period_ns = real'(ring_ps) / 1000.0;
+    ring_lock_offset_ns = real'(period_ps / 3) / 1000.0;
+    ring_lock_due = 1'b1;
+    while (ring_lock_due) begin
+      @(negedge clk);
+    end
+    @(negedge ring_clk);
+    $display("ring clock at %0d core periods (%0.3f ns), rising %0.3f ns after a core edge", ring_ratio,
+             ring_period_ns, ring_lock_offset_ns);
+  endtask
+
+  // values that differ from the reset value of REPLAY_WINDOW at either replay depth
+  function automatic logic [31:0] hold_value();
+    hold_values++;
+    return 32'(16 + (hold_values * 37) % 96);
+  endfunction
+
+  function automatic string access_name(input bit write, input logic [7:0] addr);
+    string name;
+    name = "read of ";
+    if (write) begin
+      name = "write of ";
+    end
+    if (addr == REG_CRC_ERRORS) begin
+      return {name, "CRC_ERRORS"};
+    end
+    return {name, "REPLAY_WINDOW"};
+  endfunction
+
+  // the ring at rest; a response that no request waits for is a second response to the last one
+  task automatic ring_quiet();
+    while (ring_queue.size() > 0 || response_count != 0 || ring_cycle < ring_busy_cycle + 6) begin
+      @(negedge ring_clk);
+    end
+    if (ring_responses.size() != 0) begin
+      error($sformatf("%s: a second response", hold_request));
+      ring_responses.delete();
+    end
+  endtask
+
+  // with no reset near it, the response's first byte is on ring_out six ring cycles after the request's last byte,
+  // and the master samples it at the next edge
+  task automatic timed_access(input bit write, input logic [7:0] addr, input logic [31:0] wdata,
+                              output logic [31:0] value);
+    ring_quiet();
+    hold_request = access_name(write, addr);
+    queue_aimed(write, addr, wdata);
+    ring_take_response(write, addr, value);
+    if (response_start_ring != aim_ring_edge + 12) begin
+      error($sformatf("ring response to the %s began %0d ring cycles after the request's last byte, expected 6",
+                      access_name(write, addr), response_start_ring - aim_ring_edge - 6));
+    end
+  endtask
+
+  // The node's request rises at the ring edge that ends the cycle after the request's last byte, and the access
+  // falls in the second core cycle after the one that holds that edge, or in the next one when the synchronizer
+  // resolves late. The registers are in reset from low_edge + 2 to high_edge + 1. Where the late cycle would put the
+  // access on the other side of low_edge + 2, the outcome is left open and either value is accepted.
+  task automatic request_across_reset(input int kind, input int late, input int hold);
+    bit          write;
+    logic [7:0]  addr;
+    logic [31:0] wdata;
+    logic [31:0] value;
+    logic [31:0] readback;
+    logic [31:0] old_value;
+    logic [31:0] new_value;
+    longint      access;
+    longint      low_edge;
+    longint      high_edge;
+    longint      burst;
+    bit          first_before;
+    bit          second_before;
+    bit          seen_before;
+    int          errors_before;
+    string       request;
+
+    errors_before = errors;
+    write = (kind == HOLD_WRITE);
+    addr = (kind == HOLD_COUNTER) ? REG_CRC_ERRORS : REG_REPLAY_WINDOW;
+    wdata = write ? hold_value() : '0;
+
+    // a register whose value before the reset differs from its reset value
+    if (kind == HOLD_READ) begin
+      old_value = hold_value();
+      timed_access(1'b1, addr, old_value, value);
+      void'(model.register_access(1'b1, addr, old_value, expected_status()));
+    end else if (kind == HOLD_COUNTER) begin
+      host.silent = 1'b1;
+      burst = cycle + delay_to_block + 2;
+      send_bad_crc(burst, burst + 2);
+      wait_until(burst + 6);
+      host.silent = 1'b0;
+    end
+
+    // the request, and a reset placed against its access
+    ring_quiet();
+    queue_aimed(write, addr, wdata);
+    while (aim_armed) begin
+      @(negedge clk);
+    end
+    // the first byte's ring edge lies in core cycle aim_edge_cycle, and the request rises seven ring cycles later
+    access = aim_edge_cycle + 7 * ring_ratio + 2;
+    low_edge = access + late;
+    high_edge = low_edge + hold;
+    request = $sformatf("%s accessed in cycle %0d or %0d, rst_n sampled low from cycle %0d for %0d cycles",
+                        access_name(write, addr), access, access + 1, low_edge, hold);
+    hold_request = request;
+    old_value = model.register_access(write, addr, wdata, expected_status());
+    wait_until(low_edge - 1);
+    rst_n = 1'b0;
+    wait_cycles(hold);
+    rst_n = 1'b1;
+    ring_take_response(write, addr, value);
+    wait_until(high_edge + 2);
+    if (reset_low_edge != low_edge || reset_high_edge != high_edge) begin
+      error($sformatf("bench: core reset aimed at cycles %0d to %0d, sampled at %0d to %0d", low_edge, high_edge,
+                      reset_low_edge, reset_high_edge));
+    end
+    new_value = write ? old_value : model.register_access(1'b0, addr, '0, expected_status());
+    first_before = (access <= low_edge + 1);
+    second_before = (access + 1 <= low_edge + 1);
+
+    // one response, with the value from before the reset or from after it
+    if (first_before != second_before) begin
+      if (value !== old_value && value !== new_value) begin
+        error($sformatf("%s: returned %h, expected %h from before the reset or %h from after it", request, value,
+                        old_value, new_value));
+      end
+    end else if (value !== (first_before ? old_value : new_value)) begin
+      error($sformatf("%s: returned %h, expected %h, the value %s the reset", request, value,
+                      first_before ? old_value : new_value, first_before ? "before" : "after"));
+    end
+    repeat (16) begin
+      @(negedge ring_clk);
+    end
+    ring_quiet();
+    seen_before = (value === old_value);
+
+    // a write accessed before the reset is not applied again after it, and one held back is applied once
+    if (write) begin
+      if (!first_before) begin
+        void'(model.register_access(1'b1, addr, wdata, expected_status()));
+      end
+      timed_access(1'b0, addr, '0, readback);
+      new_value = model.register_access(1'b0, addr, '0, expected_status());
+      seen_before = (readback === new_value);
+      if (first_before != second_before && readback === old_value) begin
+        void'(model.register_access(1'b1, addr, wdata, expected_status()));
+        new_value = old_value;
+      end
+      if (readback !== new_value) begin
+        error($sformatf("%s: REPLAY_WINDOW read %h after the reset, expected %h", request, readback, new_value));
+      end
+    end
+    if (errors != errors_before) begin
+      hold_failed++;
+    end
+
+    if (first_before != second_before && seen_before) begin
+      hold_open_before++;
+      $display("%s: accessed before the reset", request);
+    end else if (first_before != second_before) begin
+      hold_open_after++;
+      $display("%s: accessed after the reset", request);
+    end else if (first_before) begin
+      hold_before++;
+    end else begin
+      hold_after++;
+    end
+  endtask
+
+  task automatic phase_request_across_reset();
+    int holds [3];
+    int short_late [6] = '{-1, -2, -3, -4, -5, -6};
+    int long_late [5] = '{-1, -2, -16, -31, -32};
+    stale_after_reset = 1'b0;
+    lock_ring_clock();
+
+    // resets that begin 0 to 12 cycles after the access, held 4 to 30 cycles
+    for (int late = 0; late <= 12; late++) begin
+      holds = '{4, 30, 5 + 2 * late};
+      foreach (holds[index]) begin
+        request_across_reset(HOLD_READ, late, holds[index]);
+        request_across_reset(HOLD_WRITE, late, holds[index]);
+      end
+      request_across_reset(HOLD_COUNTER, late, holds[2]);
+    end
+
+    // resets that begin before the access, which then waits for the reset to end
+    foreach (short_late[index]) begin
+      request_across_reset(HOLD_READ, short_late[index], 4);
+      request_across_reset(HOLD_WRITE, short_late[index], 4);
+      request_across_reset(HOLD_COUNTER, short_late[index], 4);
+    end
+    foreach (long_late[index]) begin
+      request_across_reset(HOLD_READ, long_late[index], 30);
+      request_across_reset(HOLD_WRITE, long_late[index], 30);
+      request_across_reset(HOLD_COUNTER, long_late[index], 30);
+    end
+    $display("ring requests across a core reset: %0d accessed before it, %0d after it, %0d in the open cycle (%0d before, %0d after), %0d failed",
+             hold_before, hold_after, hold_open_before + hold_open_after, hold_open_before, hold_open_after, hold_failed);
+
+    ring_check(1'b1, REG_REPLAY_WINDOW, '0);
+    wait_link_up();
+    drain(4000);
+    check_counters(0, 0);
+  endtask
+
   // watchdog
   initial begin
     #120_000;
