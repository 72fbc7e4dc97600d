diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -71,15 +71,20 @@
   a link reset not before its replayed SNOOP can have arrived. At the end of a run nothing is outstanding,
   the fabric holds all 8 credits of each inbound channel again and every dirty
   sector has reached the accelerator.
+- No victim snoop reaches a line whose READ is outstanding at the accelerator, or
+  a line with a WriteBackFull between its CompDBIDResp and its last data flit.
 - Link credits: no flit without a credit on any channel, at most 8 credits granted
   per inbound channel, no credit while core reset is asserted or within 256 cycles
   of its release, and no REQ credit after a LINK_ERROR.
-- The register port gives no reg_ack while it is in reset, and reg_ack follows the
-  four-phase handshake. ``reg_rdata`` is zero after a write, and reg_ack and
-  ``reg_rdata`` hold while the master keeps its request high.
+- The register port gives no reg_ack while it is in reset. Across a core reset,
+  reg_ack rises no later than the first reg_clk edge that sees core_rst_n low and
+  not again until two edges after its release. reg_ack follows the four-phase
+  handshake, ``reg_rdata`` is zero after a write, and ``reg_rdata`` holds while
+  reg_ack is high.
 - Transmit lanes: equal valids, no idle inside a frame, good check bits, LINK_RESET
   frames with both slots set and zero data, no data message in slot 1, writes only
-  with a write credit, at most 32 reads outstanding.
+  with a write credit, every field that a message does not use sent as zero, at
+  most 32 reads outstanding.
 - Link resets happen only where the run causes one, and LINK_RESETS counts each.
   No CHI flit and no transmit valid while core reset is asserted. ``scan_out``
   stays low in functional mode.
@@ -91,20 +96,25 @@
 one, and starts a frame on a rising edge of rx_fclk0 only with a token. Frames
 therefore start 4 or 5 ns apart under load, at one frame every four core cycles on
 average, with no idle inside a frame. The lanes change data on the falling edge of
-their own rx_fclk, whose phases are 0.31, 0.54, 0.78 and 0.97 ns.
+their own rx_fclk, whose phases are 0.31, 0.54, 0.78 and 0.97 ns. Only the snoop
+run moves them, by stretching one low phase of all four clocks together while the
+link is idle, so the lane offsets stay as they are.
 
-An upstream read is answered 85 core cycles after its READ frame is complete, and
+An upstream read is answered 86 core cycles after its READ frame is complete, and
 every message then passes a 4-cycle pipe to the sender, so read data, snoops and
 write acknowledges leave in the order in which they were decided. On an idle link
 the accelerator's read latency from pin to pin, from the capture of the READ
 frame's last beat to the capture of the READ_DATA frame's first beat, is then
-about 90 tx_fclk cycles (96.5 ns), and the CPU returns CompAck 4 cycles after
-the last CompData flit. We chose the latency so that a single read on an idle
-bridge takes 128 core cycles from its request flit to its CompAck flit at the CHI
-pins, which is the round trip that the workload figure ``round_trip_cycles``
-reports. The tracker entry lives slightly longer than that, from the request's
-arrival in the tracker to the CompAck's, which the bench cannot see. The
-accelerator grants 16 write credits and returns one with each WRITE_ACK 6 cycles
+about 92 tx_fclk cycles (98.4 ns), and the CPU returns CompAck 4 cycles after
+the last CompData flit. With this latency a single read on an idle bridge takes
+129 core cycles from its request flit to its CompAck flit at the CHI pins, which
+is the round trip that the workload figure ``round_trip_cycles`` reports. Since
+release 1.4 the receive lanes give up a beat one cycle sooner, and 85 cycles
+gave 127. Frames start only with a token, so no latency gives exactly 128, and
+we take the nearest round trip at or above it. The tracker entry lives slightly
+longer than the round trip, from the request's arrival in the tracker to the
+CompAck's, which the bench cannot see.
+The accelerator grants 16 write credits and returns one with each WRITE_ACK 6 cycles
 after the write.
 
 On a LINK_RESET frame the accelerator drops everything it has not sent, cancels
@@ -136,12 +146,14 @@
        taken 64 earlier are written back, beside non-caching reads and writes and
        accelerator snoops. The phases touch 4352 lines (544 KB), beyond the
        directory's 512 KB. The read phase fails if lines 256 to 1024 or 1024 to
-       2000 take more than four cycles each while the round trip is 128 cycles.
+       2000 take more than four cycles each while the round trip is 132 cycles or
+       less, the loop that 33 entries cover (128 cycles before release 1.4).
        After the write window, four snoops to lines the CPU does not hold must
        each be answered within 80 cycles while the writes still leave back to
        back. This run also gives the activity for power.
    * - ``snoop``
-     - Snoop latency without contention, in slot 0 and in slot 1. Clean, dirty,
+     - Snoop latency without contention, in slot 0 and in slot 1, at frame phases
+       spread over the core_clk period. Clean, dirty,
        sector-masked and missing snoops, a shared snoop of a shared line, all eight
        snoop IDs in service at once on lines the CPU holds (with its answers 40 to 60
        cycles late). All eight IDs again on lines of one directory bank, half of
@@ -152,7 +164,12 @@
      - A ReadUnique after a ReadShared of the other sector, 0 to 7 cycles apart, and
        the reverse. A request (ReadUnique, ReadShared, Evict or WriteBackFull) and
        a snoop to one line swept from 24 cycles apart through the same cycle.
-       Merged write-backs with both sectors' data interleaved in reverse order. Review case 4 (a masked line write keeps
+       Merged write-backs with both sectors' data interleaved in reverse order.
+       From release 1.4: a write-back partner arriving while the first sector's
+       WRITE waits for a write credit (16 WRITEs outstanding, acknowledges 200
+       cycles late, the partner 30 cycles before the first is due) must merge into
+       one WRITE of both sectors, and no WRITE may leave before that acknowledge.
+       Review case 4 (a masked line write keeps
        ownership, and a ReadShared goes upstream unique while the other sector is
        unique). Review case 5 (a snoop passes a read without data, and waits for
        the CompAck of one with data, with the CompAck held 60 to 67 cycles, and each
@@ -177,7 +194,12 @@
        WRITE: eight steps in which three ways are pinned by held reads, the
        fourth holds a dirty sector, a fifth line evicts it, and a read of its
        other sector follows one cycle later, as tracker entry 0 frees up and two
-       snoops arrive.
+       snoops arrive. From release 1.4: no victim among lines with a live entry, in
+       a fresh set whose other three ways are pinned by held reads. A ReadShared of
+       a fifth line one cycle ahead of a ReadUnique of a line in the set, a
+       WriteBackFull whose data the CPU holds back after its CompDBIDResp, and a
+       WriteBackFull 3, 4 and 5 cycles after the fifth line while two dirty snoops
+       hold both snoop data buffer lines for 150 cycles.
    * - ``dirty_full``
      - Reads of 33 lines at once, whose CompData DBIDs must name all 33 tracker
        entries. 32 lines hold CPU write-backs of both sectors, with data withheld, in 32
@@ -195,7 +217,15 @@
        release 1.3: a second core reset whose core_rst_n falls 8 falling edges of
        core_clk into a READ_DATA frame with two bad bits on every lane in beats 2 and
        3, so an uncorrectable beat is live as the reset starts. LANE_ERRORS must read
-       zero in a read queued during that reset and once the link is up again.
+       zero in a read queued during that reset and once the link is up again. From
+       release 1.4: register reads that meet 28 core resets of 21 to 29 ns. In 24 of
+       them core_rst_n falls at 20 points 0.5 ns apart in the reg_clk period that
+       ends at the edge at which reg_ack would rise, and at 4 points of the period
+       before, during reads of TRACKER and of NODE_IDS set to 0x0533. A read
+       acknowledged before the release must return the value from before the
+       reset, and one acknowledged after it the reset value. In the other 4 the
+       reset falls after reg_ack while the master holds its request for 8 cycles,
+       and reg_rdata must hold.
    * - ``reset_link``
      - Review case 3: link_rst_n with a read held at the accelerator and snoops in
        service, and a request in the first cycle after the reset. Then rx_fclk2
@@ -218,7 +248,12 @@
        6 ns into the READ_DATA frame of a read, and while the link is down issue a
        read of another line and a non-caching write of the first line, which take
        the freed tracker entries. At least one step must see the read complete
-       before link up (on seed 1 the 5 and 6 ns steps do).
+       before link up (on seed 1 the 5 and 6 ns steps do). From release 1.4: with
+       one write credit and WRITE_ACK 24 cycles after each WRITE, WriteBackFulls of
+       sector 0 of eight dirty lines sent while the link is down, after link_rst_n
+       held 2 and then 20 cycles. All eight must be in the bridge at link up, exactly
+       eight WRITEs must arrive, and no WRITE may be outstanding beyond the one
+       credit that ALIGN restates.
    * - ``reset_reg``
      - reg_rst_n in the middle of a register read with CHI traffic running, then a
        read raised at the first reg_clk edge after the reset, which must see the
@@ -296,19 +331,31 @@
 The bench cannot see a FIFO read, so it takes the snoop latency's first edge
 from the crossing that the specification fixes. On each lane the beat that
 completes the SNOOP slot (beat 1 for slot 0, beat 3 for slot 1) is written into
-the FIFO at the rx_fclk rising edge after its capture and leaves at the third
-core_clk rising edge after that write. The count runs from the latest of the
-four lanes' edges to the core_clk edge at which chi_txsnp_flitv is seen high.
-The figure is the larger of the slot 0 and slot 1 snoops, and the run fails
-above 7.
-
-Edges that coincide would make the count depend on event order, so the frame
-carrying a measured snoop starts only on an rx_fclk0 edge 365 to 435 ps after a
-core_clk edge. With the lane phases above, every capture and write edge used is
-then at least 35 ps from a core_clk edge. The run keeps those phases, because
-the snoop's issue time moves with the design's latencies and fixed phases alone
-would not keep the edges clear, and it fails a measurement in which an edge
-comes within 20 ps.
+the FIFO at the rx_fclk rising edge after its capture, and the count starts at
+the third core_clk rising edge after that write. The count runs from the latest
+of the four lanes' edges to the core_clk edge at which chi_txsnp_flitv is seen
+high.
+
+The run measures one SNOOP at a time on an idle bridge, first in slot 0 and
+then in slot 1, with the frame starting at phases spread over the whole
+core_clk period. The phase is that of the rx_fclk0 edge starting the frame
+after the last core_clk edge. Before each SNOOP the four lane clocks are slipped
+together so that the twelfth rx_fclk0 edge after it falls at the chosen phase,
+and the frame may start only within 3 ps of that phase. A phase is left out
+when a write edge of the frame that the slot depends on (beats 0 and 1 for
+slot 0, beats 0 to 3 for slot 1, on every lane) would come within 20 ps of a
+core_clk edge, because the count would then depend on event order. An earlier
+beat counts because the FIFO gives up one beat a cycle, so a beat written in
+the same core_clk cycle as the one before it leaves one cycle later. The run
+predicts these edges from the lane phases, and samples each clear stretch of
+the period at points at most 25 ps apart. With the lane phases above that is
+30 phases in slot 0 and 16 in slot 1, about 2.3 us of simulated time. Each
+measurement checks again that its write edges are 20 ps clear and fails
+otherwise.
+
+The figure is the worst count over all phases of both slots, and the run fails
+above 7, listing the phases at which it was exceeded. After the last phase the
+lane clocks are slipped back onto their starting grid.
 
 Overflow assertions
 -------------------
diff -ruN a/tb/ctb_accel_model.sv b/tb/ctb_accel_model.sv
--- a/tb/ctb_accel_model.sv
+++ b/tb/ctb_accel_model.sv
@@ -31,11 +31,19 @@
   logic [LANES-1:0] lane_gate = '1;
   bit stop_clock [LANES] = '{0, 0, 0, 0};
 
+  // A slip stretches the next low phase of a lane clock once. The snoop run slips all four lanes
+  // together on an idle link to move the frames against core_clk without changing the lane offsets.
+  realtime lane_slip [LANES] = '{0, 0, 0, 0};
+
   for (genvar lane = 0; lane < LANES; lane++) begin : g_clock
     initial begin
       #(lane_phase[lane]);
       forever begin
         #0.5 lane_clock[lane] = ~lane_clock[lane];
+        if (!lane_clock[lane] && lane_slip[lane] > 0) begin
+          #(lane_slip[lane]);
+          lane_slip[lane] = 0;
+        end
       end
     end
 
@@ -134,7 +142,7 @@
 
   // Read timing: cycles from a READ frame to the decision to answer, then a
   // fixed pipe to the sender
-  int read_latency = 85;
+  int read_latency = 86;
   int pipe_cycles = 4;
   bit hold_reads = 0;
   line_t held_lines[$];
@@ -813,6 +821,41 @@
     end
   endfunction
 
+  // Every field that a message from the bridge does not use must be zero
+  function automatic void check_unused_fields(slot_t slot, int index);
+    slot_t unused;
+    unused = slot;
+    unused.msg_type = '0;
+    case (slot.msg_type)
+      MSG_READ: begin
+        unused.id = '0;
+        unused.kind = '0;
+        unused.line_low = '0;
+        unused.line_high = '0;
+      end
+      MSG_WRITE: begin
+        unused.mask = '0;
+        unused.line_low = '0;
+        unused.line_high = '0;
+      end
+      MSG_SNOOP_RESP, MSG_SNOOP_RESP_DATA: begin
+        unused.id = '0;
+        unused.kind = '0;
+        unused.line_low = '0;
+        unused.line_high = '0;
+        if (slot.msg_type == MSG_SNOOP_RESP_DATA) begin
+          unused.mask = '0;
+        end
+      end
+      default: ;
+    endcase
+    if (unused != '0) begin
+      fail($sformatf("%s of line 0x%09h in slot %0d has unused fields set (id %0d, kind %0d, mask %b, poison %0d, credits %0d, reserved 0x%02h, spare 0x%01h)",
+                     msg_name(slot.msg_type), slot_line(slot), index, unused.id, unused.kind, unused.mask,
+                     unused.poison, unused.credits, unused.reserved, unused.spare));
+    end
+  endfunction
+
   function automatic void on_frame();
     slot_t slot0;
     slot_t slot1;
@@ -860,6 +903,8 @@
       return;
     end
     other_frames_received++;
+    check_unused_fields(slot0, 0);
+    check_unused_fields(slot1, 1);
     if (link_state == LINK_RESETTING) begin
       link_up_now();
     end else if (link_state == LINK_DOWN) begin
diff -ruN a/tb/ctb_chi_fabric.sv b/tb/ctb_chi_fabric.sv
--- a/tb/ctb_chi_fabric.sv
+++ b/tb/ctb_chi_fabric.sv
@@ -797,6 +797,21 @@
     endcase
   endfunction
 
+  // AMBA CHI: after CompDBIDResp for a CopyBack the home sends no snoop to that address until the
+  // CopyBackWrData has arrived. A victim's back-invalidation must therefore wait for a write-back of
+  // either sector that holds its DBID, whose transaction ends with its last data flit.
+  function automatic void victim_after_copyback(line_t line);
+    for (int s = 0; s < 2; s++) begin
+      sector_t written;
+      written = {line, 1'(s)};
+      if (cpu_busy.exists(written) && txns.exists(cpu_busy[written]) &&
+          txns[cpu_busy[written]].opcode == REQ_WRITE_BACK_FULL && txns[cpu_busy[written]].dbid_valid) begin
+        fail($sformatf("victim snoop of line 0x%09h after the CompDBIDResp of the WriteBackFull of %s and before its data",
+                       line, where(written)));
+      end
+    end
+  endfunction
+
   // Snoops to the CPU: the cache state changes at once and the answer follows
   function automatic void on_snp(snp_flit_t flit);
     sector_t sector;
@@ -813,6 +828,7 @@
     if (flit.txn_id[4]) begin
       last_evict_line = sector[33:1];
       evict_snoops++;
+      victim_after_copyback(sector[33:1]);
     end
     if (flit.src_id != home_nid) begin
       fail($sformatf("snoop SrcID 0x%02h, expected 0x%02h", flit.src_id, home_nid));
diff -ruN a/tb/ctb_reg_master.sv b/tb/ctb_reg_master.sv
--- a/tb/ctb_reg_master.sv
+++ b/tb/ctb_reg_master.sv
@@ -6,6 +6,7 @@
 (
   input  logic reg_clk,
   input  logic reg_rst_n,
+  input  logic core_rst_n,
   output logic reg_req,
   output logic reg_write,
   output logic [15:0] reg_addr,
@@ -69,6 +70,32 @@
     reset_at_last_edge = !reg_rst_n;
   end
 
+  // Across a core reset, reg_ack may still rise at the first edge that sees core_rst_n low, and then
+  // not until two edges after its release. reg_rdata holds while reg_ack is high.
+  bit [3:0] core_reset_at_edge = '0;
+  logic ack_at_last_edge = 1'b0;
+  logic [31:0] rdata_at_last_edge = '0;
+  realtime ack_rise_time = 0;
+
+  always @(posedge reg_ack) begin
+    ack_rise_time = $realtime;
+  end
+
+  always @(posedge reg_clk) begin
+    core_reset_at_edge = {core_reset_at_edge[2:0], !core_rst_n};
+    if (checks_on) begin
+      if (reg_ack === 1'b1 && ack_at_last_edge === 1'b1 && reg_rdata !== rdata_at_last_edge) begin
+        fail($sformatf("register port: reg_rdata changed from 0x%08h to 0x%08h while reg_ack is high",
+                       rdata_at_last_edge, reg_rdata));
+      end
+      if (reg_ack === 1'b1 && ack_at_last_edge === 1'b0 && (core_reset_at_edge[2] || core_reset_at_edge[3])) begin
+        fail("register port: reg_ack rose while core_rst_n held the core in reset");
+      end
+    end
+    ack_at_last_edge = reg_ack;
+    rdata_at_last_edge = reg_rdata;
+  end
+
   function automatic int unsigned queue_access(bit write, bit [15:0] addr, bit [31:0] wdata, bit check,
                                                bit [31:0] expected, bit [31:0] mask, string name,
                                                bit at_release = 0);
diff -ruN a/tb/ctb_tb.sv b/tb/ctb_tb.sv
--- a/tb/ctb_tb.sv
+++ b/tb/ctb_tb.sv
@@ -196,6 +196,7 @@
   ctb_reg_master u_reg (
     .reg_clk(reg_clk),
     .reg_rst_n(reg_rst_n),
+    .core_rst_n(core_rst_n),
     .reg_req(reg_req),
     .reg_write(reg_write),
     .reg_addr(reg_addr),
@@ -258,6 +259,9 @@
         if (flit.opcode != SNP_CLEAN_INVALID) begin
           fail($sformatf("victim snoop of line 0x%09h has opcode 0x%02h, expected SnpCleanInvalid", line, flit.opcode));
         end
+        if (read_live_for(line)) begin
+          fail($sformatf("victim snoop of line 0x%09h while its READ is outstanding at the accelerator", line));
+        end
       end else begin
         id = -1;
         for (int i = 0; i < SNOOPS; i++) begin
@@ -730,12 +734,12 @@
       fail("read phase: too few CompData flits for the window");
     end
 
-    // With 33 entries and a 128-cycle round trip the read rate has no margin,
+    // The 33 entries keep the read rate for round trips up to 33 x 4 = 132 cycles,
     // so one cycle lost in either window is a miss of the specified rate
     foreach (read_windows[w]) begin
       longint unsigned taken;
       taken = data_flit_cycles[read_windows[w][1] * 4] - data_flit_cycles[read_windows[w][0] * 4];
-      if (round_trip <= 128 && taken > longint'(4 * (read_windows[w][1] - read_windows[w][0]))) begin
+      if (round_trip <= 132 && taken > longint'(4 * (read_windows[w][1] - read_windows[w][0]))) begin
         fail($sformatf("read phase: lines %0d to %0d took %0d cycles, above one line every four cycles",
                        read_windows[w][0], read_windows[w][1], taken));
       end
@@ -895,17 +899,16 @@
       edges_after = 0;
       lane_exit = edges.size();
       foreach (edges[i]) begin
-        realtime to_write;
-        realtime to_capture;
-        to_write = edges[i] > u_accel.probe_write_edge[lane] ? edges[i] - u_accel.probe_write_edge[lane] :
-                                                               u_accel.probe_write_edge[lane] - edges[i];
-        to_capture = edges[i] > u_accel.probe_capture_edge[lane] ? edges[i] - u_accel.probe_capture_edge[lane] :
-                                                                   u_accel.probe_capture_edge[lane] - edges[i];
-        if (to_write < clearance) begin
-          clearance = to_write;
-        end
-        if (to_capture < clearance) begin
-          clearance = to_capture;
+        // Every write edge of the frame up to the completing beat counts, because an earlier beat
+        // written in the same core_clk cycle can hold the completing beat back
+        for (int back = 0; back <= (slot1 ? 3 : 1); back++) begin
+          realtime write_edge;
+          realtime distance;
+          write_edge = u_accel.probe_write_edge[lane] - real'(back);
+          distance = edges[i] > write_edge ? edges[i] - write_edge : write_edge - edges[i];
+          if (distance < clearance) begin
+            clearance = distance;
+          end
         end
         if (edges[i] > u_accel.probe_write_edge[lane]) begin
           edges_after++;
@@ -919,7 +922,7 @@
       end
     end
     if (clearance < 0.020) begin
-      fail($sformatf("snoop latency: a lane's capture or write edge lies %0.0f ps from a core_clk edge, so the count is ambiguous",
+      fail($sformatf("snoop latency: a lane's write edge lies %0.0f ps from a core_clk edge, so the count is ambiguous",
                      clearance * 1000.0));
     end
     if (exit_edge > flit_edge) begin
@@ -930,34 +933,164 @@
     wait_snoop_answered(id, 400, "latency snoop");
   endtask
 
+  realtime core_period_seen = 1.06667;
+
+  // Distance from core_clk of the write edges that a probed slot depends on, as predicted for a
+  // frame that starts on an rx_fclk0 edge at the given phase after a core_clk edge. Each lane
+  // drives beat 0 at its first falling edge after the start, captures it half a cycle later and
+  // writes it into the FIFO one cycle after that.
+  function automatic realtime snoop_frame_clearance(realtime phase, bit slot1);
+    realtime clearance;
+    clearance = 1.0;
+    for (int lane = 0; lane < LANES; lane++) begin
+      realtime lead;
+      realtime drive;
+      lead = u_accel.lane_phase[lane] - u_accel.lane_phase[0];
+      lead = lead - $floor(lead);
+      drive = lead < 0.5 ? lead + 0.5 : lead - 0.5;
+      for (int beat = 0; beat <= (slot1 ? 3 : 1); beat++) begin
+        realtime write_phase;
+        write_phase = phase + drive + 1.5 + real'(beat);
+        write_phase = write_phase - core_period_seen * $floor(write_phase / core_period_seen);
+        if (write_phase < clearance) begin
+          clearance = write_phase;
+        end
+        if (core_period_seen - write_phase < clearance) begin
+          clearance = core_period_seen - write_phase;
+        end
+      end
+    end
+    return clearance;
+  endfunction
+
+  // The probed frame starts on the twelfth rx_fclk0 edge from now, after the SNOOP is ready to
+  // send. All four lane clocks slip before their next rising edge, so that edge falls at the given
+  // phase after a core_clk edge, and the frame may start only within 3 ps of that phase. Earlier
+  // edges cannot qualify, since consecutive edges move by core_period - 1 ns against core_clk.
+  realtime lane_slip_total = 0;
+
+  task automatic set_snoop_frame_phase(realtime phase);
+    realtime offset;
+    realtime slip;
+    @(posedge u_accel.lane_clock[0]);
+    offset = $realtime - u_accel.last_core_edge;
+    slip = phase - offset - 12.0;
+    slip = slip - core_period_seen * $floor(slip / core_period_seen);
+    for (int lane = 0; lane < LANES; lane++) begin
+      u_accel.lane_slip[lane] = slip;
+    end
+    lane_slip_total += slip;
+    u_accel.probe_offset_low = phase - 0.003;
+    u_accel.probe_offset_high = phase + 0.003;
+  endtask
+
   task automatic test_snoop();
+    localparam realtime SPACING = 0.025;
     line_t line;
+    int last;
     int id;
     int latency;
-    int latency_slot1;
+    int worst;
+    int at_worst;
+    int samples [2];
+    int late [2];
+    realtime covered [2];
+    string late_phases;
     realtime clearance;
-    realtime clearance_slot1;
+    realtime nearest;
     longint unsigned flits;
 
     bring_up();
 
-    // Latency without contention: the line is in the directory, the bridge idle
+    // Latency without contention: the line is in the directory, the bridge idle. The frame
+    // carrying the SNOOP starts at phases spread over the whole core_clk period, in slot 0 and in
+    // slot 1. Phases at which a write edge that the slot depends on comes within 20 ps of a
+    // core_clk edge are left out, because the count there would follow event order. Every clear
+    // stretch of the period gets samples at most 25 ps apart.
+    @(posedge core_clk);
+    core_period_seen = $realtime;
+    @(posedge core_clk);
+    core_period_seen = $realtime - core_period_seen;
     line = line_at(17, 3);
-    u_fabric.load(address(line, 0));
-    wait_cpu_idle(1000);
-    drain("latency setup", 1000);
-    measure_snoop_latency(line, 0, latency, clearance);
-    u_fabric.load(address(line, 1));
-    wait_cpu_idle(1000);
-    drain("latency setup", 1000);
-    measure_snoop_latency(line, 1, latency_slot1, clearance_slot1);
-    $display("FIGURE snoop_latency_cycles %0d", latency > latency_slot1 ? latency : latency_slot1);
-    note($sformatf("snoop latency, counted from the core_clk edge at which the beat completing the SNOOP slot leaves the lane FIFOs to the edge that sees chi_txsnp_flitv: %0d cycles (slot 0), %0d cycles (slot 1)",
-                   latency, latency_slot1));
-    note($sformatf("snoop latency: lane capture and write edges at least %0.0f ps (slot 0) and %0.0f ps (slot 1) from any core_clk edge",
-                   clearance * 1000.0, clearance_slot1 * 1000.0));
-    if (latency > 7 || latency_slot1 > 7) begin
-      fail($sformatf("snoop latency %0d (slot 0) and %0d (slot 1) cycles, the limit is 7", latency, latency_slot1));
+    worst = 0;
+    at_worst = 0;
+    late_phases = "";
+    nearest = 1.0;
+    for (int slot = 0; slot < 2; slot++) begin
+      realtime phases[$];
+      realtime start;
+      samples[slot] = 0;
+      late[slot] = 0;
+      covered[slot] = 0;
+
+      // Clear stretches of the period
+      start = -1.0;
+      last = int'($floor((core_period_seen - 0.012) * 1000.0));
+      for (int step = 12; step <= last + 1; step++) begin
+        realtime phase;
+        bit clear;
+        phase = real'(step) * 0.001;
+        clear = step <= last && snoop_frame_clearance(phase, slot[0]) >= 0.022;
+        if (clear && start < 0) begin
+          start = phase;
+        end else if (!clear && start >= 0) begin
+          realtime width;
+          int pieces;
+          width = phase - 0.001 - start;
+          pieces = int'($ceil(width / SPACING));
+          if (pieces < 1) begin
+            pieces = 1;
+          end
+          for (int piece = 0; piece < pieces; piece++) begin
+            phases.push_back(start + width * (real'(piece) + 0.5) / real'(pieces));
+          end
+          covered[slot] += width;
+          start = -1.0;
+        end
+      end
+
+      u_fabric.load(address(line, slot));
+      wait_cpu_idle(1000);
+      drain("latency setup", 1000);
+      foreach (phases[i]) begin
+        set_snoop_frame_phase(phases[i]);
+        measure_snoop_latency(line, slot[0], latency, clearance);
+        if (latency < 0) begin
+          return;
+        end
+        samples[slot]++;
+        if (clearance < nearest) begin
+          nearest = clearance;
+        end
+        if (latency > worst) begin
+          worst = latency;
+          at_worst = 0;
+        end
+        if (latency == worst) begin
+          at_worst++;
+        end
+        if (latency > 7) begin
+          late[slot]++;
+          late_phases = {late_phases, $sformatf(" %0.0f ps (slot %0d, %0d cycles)", phases[i] * 1000.0, slot, latency)};
+        end
+      end
+    end
+
+    // Lane clocks back on their starting grid
+    for (int lane = 0; lane < LANES; lane++) begin
+      u_accel.lane_slip[lane] = $ceil(lane_slip_total) - lane_slip_total;
+    end
+    $display("FIGURE snoop_latency_cycles %0d", worst);
+    note($sformatf("snoop latency, counted from the core_clk edge at which the beat completing the SNOOP slot leaves the lane FIFOs to the edge that sees chi_txsnp_flitv: at most %0d cycles (at %0d phases) over %0d phases in slot 0 and %0d in slot 1",
+                   worst, at_worst, samples[0], samples[1]));
+    note($sformatf("snoop latency: above 7 cycles at %0d phases in slot 0 and %0d in slot 1, clear stretches %0.0f%% (slot 0) and %0.0f%% (slot 1) of the period, write edges at least %0.0f ps from any core_clk edge",
+                   late[0], late[1], 100.0 * covered[0] / core_period_seen, 100.0 * covered[1] / core_period_seen,
+                   nearest * 1000.0));
+    if (samples[0] == 0 || samples[1] == 0) begin
+      fail("snoop latency: no phase clear of core_clk in one of the slots");
+    end
+    if (worst > 7) begin
+      fail($sformatf("snoop latency above the limit of 7 cycles at frame phases (rx_fclk0 edge after core_clk):%s", late_phases));
     end
 
     // Clean snoop: both sectors shared
@@ -1117,6 +1250,52 @@
   endtask
 
   // Same-line races
+  // A write-back partner merges while the first sector's WRITE waits for a credit. Sixteen WRITEs
+  // take every write credit with acknowledges 200 cycles late. A WriteBackFull of sector 1 of a line
+  // then has its data in at once and waits, and sector 0's WriteBackFull follows 30 cycles before the
+  // first acknowledge is due. Exactly one WRITE must carry both sectors.
+  task automatic partner_during_credit_wait();
+    line_t line;
+    longint unsigned writes;
+    longint unsigned halves;
+    int waited;
+    line = line_at(880, 8);
+    u_fabric.store(address(line, 0));
+    u_fabric.store(address(line, 1));
+    for (int i = 0; i < 16; i++) begin
+      u_fabric.store(address(line_at(860 + i, 8), 0));
+    end
+    wait_cpu_idle(3000);
+    drain("credit wait setup", 3000);
+
+    u_accel.ack_delay = 200;
+    for (int i = 0; i < 16; i++) begin
+      u_fabric.evict(address(line_at(860 + i, 8), 0));
+    end
+    waited = 0;
+    while (u_accel.writes_outstanding < 16 && waited < 1000) begin
+      cycles(1);
+      waited++;
+    end
+    writes = u_accel.writes_seen;
+    halves = u_accel.write_halves;
+    u_fabric.evict(address(line, 1));
+    while (u_accel.ack_due.size() != 0 && core_cycle + 30 < u_accel.ack_due[0]) begin
+      cycles(1);
+    end
+    if (u_accel.writes_seen != writes) begin
+      fail("credit wait: a WRITE left before the first write acknowledge");
+    end
+    u_fabric.evict(address(line, 0));
+    wait_cpu_idle(2000);
+    drain("partner during a credit wait", 2000);
+    u_accel.ack_delay = 6;
+    if (u_accel.writes_seen - writes != 1 || u_accel.write_halves - halves != 2) begin
+      fail($sformatf("write-backs of both sectors of line 0x%09h, the second during the first's credit wait, went as %0d WRITEs of %0d sectors, expected one WRITE of both",
+                     line, u_accel.writes_seen - writes, u_accel.write_halves - halves));
+    end
+  endtask
+
   task automatic test_races();
     line_t line;
     int id;
@@ -1319,6 +1498,8 @@
     drain("write data against read data", 4000);
     u_fabric.split_gap = 0;
     u_fabric.be_pattern = '0;
+
+    partner_during_credit_wait();
     final_checks();
   endtask
 
@@ -1331,6 +1512,124 @@
     return 0;
   endfunction
 
+  // No victim with a live tracker entry. Three ways of a fresh set are pinned by reads held at the
+  // accelerator and the fourth holds line L. In the first step a read of a fifth line reaches the
+  // bridge one cycle ahead of a ReadUnique of L's sector 1, so the fifth line's allocation compares
+  // while L's entry waits for its first directory answer. In the second the CPU holds back the data
+  // of a WriteBackFull of L after its CompDBIDResp while the fifth line arrives. L may be evicted
+  // only once its entry has ended.
+  task automatic victims_of_live_entries();
+    for (int step = 0; step < 2; step++) begin
+      int index;
+      line_t live;
+      line_t fifth;
+      sector_t request;
+      longint unsigned evictions;
+      int waited;
+      index = 820 + 4 * step;
+      live = line_at(index, 80);
+      fifth = line_at(index, 84);
+      request = sector_of(address(live, 1));
+      u_fabric.store(address(live, step));
+      if (step == 1) begin
+        u_fabric.load(address(live, 0));
+      end
+      for (int t = 81; t < 84; t++) begin
+        u_fabric.load(address(line_at(index, t), 0));
+      end
+      wait_cpu_idle(2000);
+      for (int t = 81; t < 84; t++) begin
+        u_accel.held_lines.push_back(line_at(index, t));
+        u_fabric.load(address(line_at(index, t), 1));
+      end
+      cycles(40);
+
+      evictions = u_fabric.evict_snoops;
+      if (step == 0) begin
+        u_fabric.load(address(fifth, 0));
+        u_fabric.store(address(live, 1));
+      end else begin
+        u_fabric.hold_write_data = 1;
+        u_fabric.evict(address(live, 1));
+        waited = 0;
+        while (u_fabric.parked_writes.size() == 0 && waited < 500) begin
+          cycles(1);
+          waited++;
+        end
+        u_fabric.load(address(fifth, 0));
+        cycles(100);
+        u_fabric.hold_write_data = 0;
+      end
+      cycles(1);
+      waited = 0;
+      while (u_fabric.sector_busy(request) && waited < 1000) begin
+        if (u_fabric.evict_snoops != evictions && u_fabric.last_evict_line == live) begin
+          fail($sformatf("line 0x%09h evicted while the %s of its sector 1 was live", live,
+                         step == 0 ? "ReadUnique" : "WriteBackFull"));
+          break;
+        end
+        cycles(1);
+        waited++;
+      end
+      u_accel.held_lines.delete();
+      wait_cpu_idle(3000);
+      drain("victims of live entries", 3000);
+    end
+
+    // A WriteBackFull of L arrives 3 to 5 cycles after the fifth line, around the cycle in which the
+    // fifth line's allocation compares. Snoops of two dirty lines hold both snoop data buffer lines
+    // for 150 cycles, so an eviction of L sends its snoops late, and the CPU holds back its write
+    // data for 200 cycles. The CompDBIDResp must wait for any eviction of L.
+    for (int t = 81; t < 84; t++) begin
+      u_fabric.load(address(line_at(828, t), 0));
+    end
+    wait_cpu_idle(2000);
+    for (int t = 81; t < 84; t++) begin
+      u_accel.held_lines.push_back(line_at(828, t));
+      u_fabric.load(address(line_at(828, t), 1));
+    end
+    for (int gap = 3; gap <= 5; gap++) begin
+      line_t live;
+      line_t fifth;
+      longint unsigned when;
+      int waited;
+      int ids [2];
+      live = line_at(828, 84 + gap);
+      fifth = line_at(828, 90 + gap);
+      u_fabric.store(address(live, 1));
+      u_fabric.store(address(line_at(832, 95), 0));
+      u_fabric.store(address(line_at(836, 95), 0));
+      cycles(1);
+      waited = 0;
+      while ((u_fabric.sector_busy(sector_of(address(live, 1))) ||
+              u_fabric.sector_busy(sector_of(address(line_at(836, 95), 0))) || u_fabric.cpu_ops.size() != 0) &&
+             waited < 1000) begin
+        cycles(1);
+        waited++;
+      end
+      u_fabric.snoop_answer_at = core_cycle + 150;
+      snoop_line(line_at(832, 95), KIND_UNIQUE, ids[0]);
+      snoop_line(line_at(836, 95), KIND_UNIQUE, ids[1]);
+      u_fabric.hold_write_data = 1;
+      when = core_cycle + 10;
+      u_fabric.load(address(fifth, 0), when);
+      u_fabric.evict(address(live, 1), when + longint'(gap));
+      cycles(200);
+      u_fabric.hold_write_data = 0;
+      waited = 0;
+      while ((u_fabric.sector_busy(sector_of(address(live, 1))) ||
+              u_fabric.sector_busy(sector_of(address(fifth, 0)))) && waited < 1000) begin
+        cycles(1);
+        waited++;
+      end
+      wait_snoop_answered(ids[0], 1000, "buffer-holding snoop");
+      wait_snoop_answered(ids[1], 1000, "buffer-holding snoop");
+    end
+    u_accel.held_lines.delete();
+    wait_cpu_idle(3000);
+    drain("write-back meeting a victim", 3000);
+  endtask
+
   // Directory evictions
   task automatic test_evict();
     line_t pool[$];
@@ -1558,6 +1857,8 @@
       u_fabric.snoop_delay_max = 3;
       drain("overtaken read", 3000);
     end
+
+    victims_of_live_entries();
     final_checks();
   endtask
 
@@ -1753,6 +2054,7 @@
     expect_lane_errors("after core reset and traffic");
     drain("before the uncorrectable beat at core reset", 10000);
     uncorrectable_at_core_reset(line_at(960, 1), 8);
+    register_reads_at_core_reset();
     final_checks();
   endtask
 
@@ -1802,6 +2104,103 @@
     expect_lane_errors("after a core reset with an uncorrectable beat live");
   endtask
 
+  // One read with core_rst_n falling at the given time after the reg_clk edge that is the given
+  // number of edges after reg_req rises, held low for the given time. The value before the reset
+  // is expected when reg_ack rose before the release, and the reset value after it.
+  task automatic read_at_core_reset(bit [15:0] addr, bit [31:0] old_value, bit [31:0] reset_value, int edges,
+                                    real offset_ns, real hold_ns, string name, output bit early);
+    int unsigned ticket;
+    realtime released;
+    bit [31:0] expected;
+    ticket = u_reg.queue_access(0, addr, '0, 0, '0, '0, name);
+    @(posedge reg_req);
+    repeat (edges) @(posedge reg_clk);
+    #(offset_ns);
+    core_rst_n = 0;
+    #(hold_ns);
+    core_rst_n = 1;
+    released = $realtime;
+    while (u_reg.completed < ticket) begin
+      @(posedge reg_clk);
+    end
+    early = u_reg.ack_rise_time < released;
+    expected = early ? old_value : reset_value;
+    if (!u_reg.last_ok) begin
+      fail($sformatf("%s read with core_rst_n %0.2f ns after edge %0d did not complete", name, offset_ns, edges));
+    end else if (u_reg.last_rdata != expected) begin
+      fail($sformatf("%s read with core_rst_n %0.2f ns after edge %0d returned 0x%08h, expected 0x%08h (reg_ack %s the release)",
+                     name, offset_ns, edges, u_reg.last_rdata, expected, early ? "before" : "after"));
+    end
+  endtask
+
+  // Reads of TRACKER and NODE_IDS that meet a short core reset. core_rst_n falls at 20 points, 0.5 ns
+  // apart, of the reg_clk period that ends at the edge at which reg_ack would rise, and at four of the
+  // period before it. NODE_IDS holds 0x533 before each reset, so that its value before the reset, its
+  // reset value and zero all differ. Then four resets at points after reg_ack with the request held
+  // for 8 cycles, during which reg_ack and reg_rdata must not change. The directory walk never ends
+  // between these resets, so the link stays down until the last one.
+  task automatic register_reads_at_core_reset();
+    int ack_edges;
+    realtime requested;
+    int early_count;
+    bit early;
+    int unsigned ticket;
+
+    // Read latency in reg_clk edges from reg_req to reg_ack
+    ticket = u_reg.queue_access(0, REG_TRACKER, '0, 1, TRACKER_EXPECTED, 32'hFFFF_FFFF, "TRACKER");
+    @(posedge reg_req);
+    requested = $realtime;
+    while (u_reg.completed < ticket) begin
+      @(posedge reg_clk);
+    end
+    ack_edges = $rtoi((u_reg.ack_rise_time - requested) / 10.0 + 0.5);
+    note($sformatf("register reads at core reset: reg_ack rises %0d reg_clk edges after reg_req", ack_edges));
+
+    early_count = 0;
+    for (int step = 0; step < 24; step++) begin
+      int edges;
+      real offset_ns;
+      real hold_ns;
+      edges = step < 20 ? ack_edges - 1 : ack_edges - 2;
+      offset_ns = step < 20 ? 0.25 + 0.5 * step : 0.25 + 2.5 * (step - 20);
+      hold_ns = 21.0 + 2.0 * (step % 5);
+      if (step % 2 == 0) begin
+        read_at_core_reset(REG_TRACKER, TRACKER_EXPECTED, TRACKER_EXPECTED, edges, offset_ns, hold_ns, "TRACKER",
+                           early);
+      end else begin
+        reg_write_value(REG_NODE_IDS, 32'h0000_0533);
+        read_at_core_reset(REG_NODE_IDS, 32'h0000_0533, 32'h0000_0110, edges, offset_ns, hold_ns, "NODE_IDS",
+                           early);
+      end
+      early_count += early;
+    end
+    note($sformatf("register reads at core reset: %0d of 24 acknowledged at the first edge of the reset",
+                   early_count));
+
+    // Acknowledged read with the request held while the core resets
+    u_reg.hold_cycles = 8;
+    for (int step = 0; step < 4; step++) begin
+      reg_write_value(REG_NODE_IDS, 32'h0000_0533);
+      ticket = u_reg.queue_access(0, REG_NODE_IDS, '0, 1, 32'h0000_0533, 32'hFFFF_FFFF,
+                                  "NODE_IDS held over a core reset");
+      @(posedge reg_ack);
+      #(0.25 + 2.5 * step);
+      core_rst_n = 0;
+      #(21.0);
+      core_rst_n = 1;
+      while (u_reg.completed < ticket) begin
+        @(posedge reg_clk);
+      end
+      if (!u_reg.last_ok) begin
+        fail("NODE_IDS read held over a core reset did not complete");
+      end
+    end
+    u_reg.hold_cycles = 0;
+
+    wait_link_up(3000, 1);
+    expect_register(REG_NODE_IDS, 32'h0000_0110, "NODE_IDS after the resets under register reads");
+  endtask
+
   // The bridge announces a link reset with LINK_RESET frames
   task automatic expect_reset_frames(string what);
     longint unsigned frames;
@@ -1974,6 +2373,46 @@
                    placed ? "completed while the link was down" : "not placed"));
   endtask
 
+  // One write credit, and WriteBackFulls of eight dirty lines sent while the link is down after a
+  // link_rst_n pulse of hold cycles. Their WRITEs must wait for the count that the first aligned
+  // frame's ALIGN loads, then go one per WRITE_ACK, which comes 24 cycles after each WRITE.
+  task automatic writes_at_link_reset(int first_index, int hold);
+    line_t lines[$];
+    longint unsigned writes;
+    bit placed;
+    for (int i = 0; i < 8; i++) begin
+      lines.push_back(line_at(first_index + i, 4));
+      u_fabric.store(address(lines[i], 0));
+    end
+    wait_cpu_idle(4000);
+    drain("dirty lines before a link reset with one write credit", 4000);
+
+    u_accel.write_credits = 1;
+    u_accel.ack_delay = 24;
+    writes = u_accel.writes_seen;
+    foreach (lines[i]) begin
+      u_fabric.evict(address(lines[i], 0), core_cycle + 1);
+    end
+    pulse_link_reset(hold);
+    expect_reset_frames("link reset with one write credit");
+    wait_link_up(LINK_UP_LIMIT);
+    placed = u_fabric.quiet();
+    wait_cpu_idle(4000);
+    drain("writes on one credit after a link reset", 6000);
+    if (!placed) begin
+      fail($sformatf("link_rst_n held %0d cycles: the WriteBackFull data was not all in the bridge before link up",
+                     hold));
+    end
+    if (u_accel.writes_seen != writes + 8) begin
+      fail($sformatf("link_rst_n held %0d cycles: %0d WRITEs for 8 WriteBackFulls", hold,
+                     u_accel.writes_seen - writes));
+    end
+
+    // The next link reset restates the usual count
+    u_accel.write_credits = 16;
+    u_accel.ack_delay = 6;
+  endtask
+
   // Link reset alone in mid-traffic, then one with a lane clock stopped
   task automatic test_reset_link();
     line_t pool[$];
@@ -2071,6 +2510,8 @@
         fail("no step placed the read data in the receive pipeline as the link reset started");
       end
     end
+    writes_at_link_reset(380, 2);
+    writes_at_link_reset(390, 20);
 
     // The lane reset with rx_fclk2 stopped before it, restarted at each of the 16 phases against
     // core_clk. The write half cannot reset until its clock returns, so the lane stays down until
