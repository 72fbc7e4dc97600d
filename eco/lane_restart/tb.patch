diff --git a/tb/ctb_accel_model.sv b/tb/ctb_accel_model.sv
index 448dbb6..4976bf3 100644
--- a/tb/ctb_accel_model.sv
+++ b/tb/ctb_accel_model.sv
@@ -154,6 +154,14 @@ module ctb_accel_model
   bit [79:0] next_read_flip [BEATS][LANES];
   bit next_read_flip_set = 0;
 
+  // READ_DATA of one line that a run places against a reset. Its frame starts on an rx_fclk0 edge
+  // 365 to 435 ps after a core_clk edge, like a probed snoop, so its beats meet the same core_clk
+  // edges whatever the phase of the two clocks, and its start time is kept.
+  line_t watch_line;
+  bit watch_armed = 0;
+  bit watch_sent = 0;
+  realtime watch_start = 0;
+
   // Snoop latency probe: per lane, the rx_fclk edge that captures the beat
   // completing the probed slot and the next one, which writes it into the FIFO
   int probe_edges_left [LANES] = '{0, 0, 0, 0};
@@ -493,6 +501,11 @@ module ctb_accel_model
         end
       end
       entry_poisoned[slot0.id] = damaged && !lost;
+      if (watch_armed && slot_line(slot0) == watch_line) begin
+        watch_armed = 0;
+        watch_sent = 1;
+        watch_start = $realtime;
+      end
       if ($realtime + 1.0 - read_frame_time[slot0.id] < read_pin_min) begin
         read_pin_min = $realtime + 1.0 - read_frame_time[slot0.id];
       end
@@ -1006,6 +1019,9 @@ module ctb_accel_model
                 end
               end
             end
+            if (watch_armed && reads[i].line == watch_line) begin
+              align_probe_frame = 1;
+            end
             send(message);
             reads[i].live = 0;
             reads_live--;
diff --git a/tb/ctb_tb.sv b/tb/ctb_tb.sv
index 0888604..23a5660 100644
--- a/tb/ctb_tb.sv
+++ b/tb/ctb_tb.sv
@@ -436,6 +436,9 @@ module ctb_tb;
   int expected_link_resets = 0;
   longint unsigned link_resets_reported = 0;
   longint unsigned link_resets_cleared = 0;
+  // Link resets that restart one already under way. LINK_RESETS counts them, but the accelerator
+  // sees a single reset.
+  int restarts_caused = 0;
 
   always @(posedge core_clk) begin
     if (u_accel.link_resets_seen < link_resets_reported) begin
@@ -465,9 +468,9 @@ module ctb_tb;
       fail($sformatf("%0d link resets seen after bring-up, the run caused %0d", u_accel.link_resets_seen,
                      expected_link_resets));
     end
-    if (counters[2] != 32'(u_accel.link_resets_seen - link_resets_cleared)) begin
-      fail($sformatf("LINK_RESETS reads %0d, the accelerator saw %0d since it was last cleared", counters[2],
-                     u_accel.link_resets_seen - link_resets_cleared));
+    if (counters[2] != 32'(u_accel.link_resets_seen + restarts_caused - link_resets_cleared)) begin
+      fail($sformatf("LINK_RESETS reads %0d, the accelerator saw %0d since it was last cleared, and the run restarted %0d",
+                     counters[2], u_accel.link_resets_seen - link_resets_cleared, restarts_caused));
     end
     for (int c = 0; c < 3; c++) begin
       if (u_fabric.rx_credits[c] != 8) begin
@@ -1748,9 +1751,57 @@ module ctb_tb;
     expect_register(REG_NODE_IDS, 32'h0000_0110, "NODE_IDS after core reset");
     reg_expect(REG_STATUS, 32'h3, 32'h7, "STATUS after core reset");
     expect_lane_errors("after core reset and traffic");
+    drain("before the uncorrectable beat at core reset", 10000);
+    uncorrectable_at_core_reset(line_at(960, 1), 8);
     final_checks();
   endtask
 
+  // Core reset in the cycle in which an uncorrectable beat of read data is live. Beats 2 and 3 of the
+  // READ_DATA have two bad bits on every lane, and core_rst_n falls at the given falling edge of
+  // core_clk after the frame starts, so the lane bits those beats set must be cleared with the rest.
+  task automatic uncorrectable_at_core_reset(line_t line, int falling_edges);
+    int unsigned ticket;
+    int waited;
+    for (int b = 2; b < BEATS; b++) begin
+      for (int l = 0; l < LANES; l++) begin
+        u_accel.next_read_flip[b][l] = 80'h3 << (7 + 13 * l);
+      end
+    end
+    u_accel.next_read_flip_set = 1;
+    u_accel.watch_line = line;
+    u_accel.watch_sent = 0;
+    u_accel.watch_armed = 1;
+    u_fabric.load(address(line, 0));
+    waited = 0;
+    while (!u_accel.watch_sent && waited < 400) begin
+      cycles(1);
+      waited++;
+    end
+    if (!u_accel.watch_sent) begin
+      fail($sformatf("no READ_DATA of line 0x%09h within 400 cycles", line));
+      return;
+    end
+    repeat (falling_edges) @(negedge core_clk);
+    core_rst_n = 0;
+    note($sformatf("core reset asserted %0d falling edges into a READ_DATA frame with uncorrectable beats",
+                   falling_edges));
+    ticket = u_reg.queue_access(0, REG_LANE_ERRORS, '0, 1, 32'h0, 32'hFFFF_FFFF,
+                                "LANE_ERRORS read queued during a core reset with an uncorrectable beat");
+    cycles(20);
+    @(negedge core_clk);
+    core_rst_n = 1;
+    u_fabric.load(address(line_at(961, 1), 0), core_cycle + 1);
+    while (u_reg.completed < ticket) begin
+      @(posedge reg_clk);
+    end
+    if (!u_reg.last_ok) begin
+      fail("LANE_ERRORS read queued during a core reset with an uncorrectable beat did not complete");
+    end
+    wait_link_up(3000, 1);
+    wait_cpu_idle(4000);
+    expect_lane_errors("after a core reset with an uncorrectable beat live");
+  endtask
+
   // The bridge announces a link reset with LINK_RESET frames
   task automatic expect_reset_frames(string what);
     longint unsigned frames;
@@ -1777,6 +1828,152 @@ module ctb_tb;
     end
   endtask
 
+  // The bridge must be up again within this many cycles of every lane clock running
+  localparam int LINK_UP_LIMIT = 3000;
+
+  task automatic pulse_link_reset(int hold);
+    @(negedge core_clk);
+    link_rst_n = 0;
+    expected_link_resets++;
+    cycles(hold);
+    @(negedge core_clk);
+    link_rst_n = 1;
+  endtask
+
+  // A failed link-up is reported, and the run goes on after one more link reset, as software would
+  // recover, so that a sweep shows every step that fails
+  task automatic expect_link_up(string what);
+    int waited;
+    waited = 0;
+    while (u_accel.link_state != u_accel.LINK_UP && waited < LINK_UP_LIMIT) begin
+      cycles(1);
+      waited++;
+    end
+    if (waited < LINK_UP_LIMIT) begin
+      return;
+    end
+    fail($sformatf("%s: link not up %0d cycles after the lane clocks run (%0d reset frames seen)", what,
+                   LINK_UP_LIMIT, u_accel.reset_frames_received));
+    pulse_link_reset(8);
+    restarts_caused++;
+    expected_link_resets--;
+    wait_link_up(LINK_UP_LIMIT);
+  endtask
+
+  // rx_fclk2 restarts delay_ns after the first of its falling edges that comes 400 to 420 ps after a
+  // core_clk edge. The gate opens at the next falling edge, so each delay puts the restart at its
+  // own phase against core_clk, 66 ps from the next.
+  task automatic restart_lane_clock(int delay_ns);
+    realtime offset;
+    int edges;
+    edges = 0;
+    do begin
+      @(negedge u_accel.lane_clock[2]);
+      offset = $realtime - u_accel.last_core_edge;
+      edges++;
+    end while ((offset < 0.400 || offset >= 0.420) && edges < 2000);
+    if (edges >= 2000) begin
+      fail("no rx_fclk2 falling edge 400 to 420 ps after a core_clk edge in 2000 edges");
+    end
+    #(real'(delay_ns) + 0.25);
+    u_accel.stop_clock[2] = 0;
+    note($sformatf("rx_fclk2 restart %0d ns, its first edge %0.3f ns after a core_clk edge", delay_ns,
+                   $realtime + 1.25 - u_accel.last_core_edge - core_period * $floor(($realtime + 1.25 -
+                   u_accel.last_core_edge) / core_period)));
+  endtask
+
+  // A lane reset with rx_fclk2 stopped just before it and restarted after it ends, in mid-traffic,
+  // with a request in the first cycle after the reset
+  task automatic stopped_lane_reset(ref line_t pool[$], input int delay_ns);
+    string what;
+    what = $sformatf("lane reset with rx_fclk2 stopped, restart %0d ns", delay_ns);
+    random_ops(pool, 12, 950, 4);
+    cycles(60);
+    u_accel.stop_clock[2] = 1;
+    cycles(4);
+    pulse_link_reset(8);
+    u_fabric.load(address(line_at(330 + delay_ns, 4), 1'(delay_ns)), core_cycle + 1);
+    expect_reset_frames(what);
+    hold_lane_stopped(what, 8);
+    restart_lane_clock(delay_ns);
+    expect_link_up(what);
+  endtask
+
+  // A new link reset while the lane reset handshake is under way, after_cycles after link_rst_n
+  // rises. With stop set, rx_fclk2 stops in the middle of the handshake and restarts after the new
+  // reset.
+  task automatic reset_during_handshake(ref line_t pool[$], input int after_cycles, input bit stop);
+    string what;
+    what = $sformatf("link reset %0d cycles into the handshake%s", after_cycles,
+                     stop ? " with rx_fclk2 stopped in it" : "");
+    random_ops(pool, 12, 950, 4);
+    cycles(60);
+    pulse_link_reset(8);
+    if (stop) begin
+      cycles(after_cycles - 2);
+      u_accel.stop_clock[2] = 1;
+      cycles(2);
+    end else begin
+      cycles(after_cycles);
+    end
+    pulse_link_reset(8);
+    restarts_caused++;
+    expected_link_resets--;
+    u_fabric.load(address(line_at(346 + after_cycles, 4), 1'(stop)), core_cycle + 1);
+    expect_reset_frames(what);
+    if (stop) begin
+      hold_lane_stopped(what, 8);
+      restart_lane_clock(after_cycles);
+    end
+    expect_link_up(what);
+  endtask
+
+  // F9: read data in the receive pipeline as the link reset starts completes its entry while the
+  // link is down, and a read of another line and a non-caching write of the same line follow before
+  // link up and take the freed entries. A READ of the first line sent again at link up would go out
+  // beside the new READ of its entry, or meet the write's data on its way upstream. The reset starts
+  // offset_ns after the READ_DATA frame, and the step counts as placed when the read completes while
+  // the link is down.
+  task automatic read_data_at_link_reset(line_t line, line_t other, real offset_ns, output bit placed);
+    int waited;
+    bit pending;
+    placed = 0;
+    u_accel.watch_line = line;
+    u_accel.watch_sent = 0;
+    u_accel.watch_armed = 1;
+    u_fabric.load(address(line, 0));
+    waited = 0;
+    while (!u_accel.watch_sent && waited < 400) begin
+      cycles(1);
+      waited++;
+    end
+    if (!u_accel.watch_sent) begin
+      fail($sformatf("no READ_DATA of line 0x%09h within 400 cycles", line));
+      return;
+    end
+    if (u_accel.watch_start + offset_ns > $realtime) begin
+      #(u_accel.watch_start + offset_ns - $realtime);
+    end
+    pending = !u_fabric.quiet();
+    link_rst_n = 0;
+    expected_link_resets++;
+    for (int i = 0; i < 40; i++) begin
+      cycles(1);
+      if (pending && !placed && u_fabric.quiet() && i < 30) begin
+        placed = 1;
+        u_fabric.load(address(other, 0));
+        u_fabric.nc_write(address(line, 0));
+      end
+    end
+    @(negedge core_clk);
+    link_rst_n = 1;
+    wait_link_up(LINK_UP_LIMIT);
+    wait_cpu_idle(4000);
+    drain("read data in the pipeline at a link reset", 4000);
+    note($sformatf("read data %0.1f ns into its frame at the link reset: %s", offset_ns,
+                   placed ? "completed while the link was down" : "not placed"));
+  endtask
+
   // Link reset alone in mid-traffic, then one with a lane clock stopped
   task automatic test_reset_link();
     line_t pool[$];
@@ -1859,29 +2056,42 @@ module ctb_tb;
     wait_cpu_idle(20000);
     drain("lane clock stopped during a link reset", 10000);
 
-    // The lane reset itself with rx_fclk2 already stopped: the write half cannot
-    // reset, so the lane must stay down until its clock returns. The link is
-    // quiet when the clock stops, so no frame is cut.
+    // F9, placed: read data in the receive pipeline as a link reset starts
+    begin
+      bit placed;
+      bit any_placed;
+      any_placed = 0;
+      u_accel.snoop_permille = 0;
+      drain("before the read data at a link reset", 10000);
+      for (int step = 0; step < 3; step++) begin
+        read_data_at_link_reset(line_at(360 + step, 4), line_at(370 + step, 4), 4.0 + 1.0 * step, placed);
+        any_placed |= placed;
+      end
+      if (!any_placed) begin
+        fail("no step placed the read data in the receive pipeline as the link reset started");
+      end
+    end
+
+    // The lane reset with rx_fclk2 stopped before it, restarted at each of the 16 phases against
+    // core_clk. The write half cannot reset until its clock returns, so the lane stays down until
+    // then, and it must come up after it whatever the phase.
+    u_accel.snoop_permille = 20;
+    for (int delay = 0; delay < 16; delay++) begin
+      stopped_lane_reset(pool, delay);
+    end
+
+    // A new link reset during the handshake, with rx_fclk2 running and with it stopped
+    for (int after_cycles = 4; after_cycles <= 10; after_cycles += 3) begin
+      reset_during_handshake(pool, after_cycles, 0);
+      reset_during_handshake(pool, after_cycles, 1);
+    end
     u_accel.snoop_permille = 0;
-    drain("before the lane clock stops", 10000);
-    u_accel.stop_clock[2] = 1;
-    cycles(4);
-    @(negedge core_clk);
-    link_rst_n = 0;
-    expected_link_resets++;
-    note("link reset with lane 2 clock stopped before it");
-    cycles(30);
-    @(negedge core_clk);
-    link_rst_n = 1;
-    expect_reset_frames("lane clock stopped before the link reset");
-    hold_lane_stopped("lane clock stopped before the link reset", 400);
-    u_accel.stop_clock[2] = 0;
-    wait_link_up(3000);
     random_ops(pool, 100, 950, 8);
     wait_cpu_idle(20000);
     final_checks();
-    expect_register(REG_LINK_RESETS, 32'(u_accel.link_resets_seen), "LINK_RESETS, as many as the accelerator saw");
-    reg_expect(REG_LANE_ERRORS, 32'(lane_errors), 32'hFFFF_FFFE, "LANE_ERRORS after three link resets");
+    expect_register(REG_LINK_RESETS, 32'(u_accel.link_resets_seen + restarts_caused),
+                    "LINK_RESETS, as many as the accelerator saw and the restarts");
+    reg_expect(REG_LANE_ERRORS, 32'(lane_errors), 32'hFFFF_FFFE, "LANE_ERRORS after every link reset");
   endtask
 
   // Register port reset alone in mid-traffic
@@ -2097,7 +2307,8 @@ module ctb_tb;
 
     expect_register(REG_ERR_UNCORRECTABLE, uncorrectable, "ERR_UNCORRECTABLE");
     expect_lane_errors("after corrected, poisoned and header errors");
-    expect_register(REG_LINK_RESETS, 32'(u_accel.link_resets_seen), "LINK_RESETS, as many as the accelerator saw");
+    expect_register(REG_LINK_RESETS, 32'(u_accel.link_resets_seen + restarts_caused),
+                    "LINK_RESETS, as many as the accelerator saw and the restarts");
     read_register(REG_FIFO_OVERFLOWS, value);
     if (value == 0) begin
       fail("FIFO_OVERFLOWS is 0 after an over-rate sender");
