diff --git a/rtl/ctb_lane_reset_sync.sv b/rtl/ctb_lane_reset_sync.sv
new file mode 100644
index 0000000..6f2e0e1
--- /dev/null
+++ b/rtl/ctb_lane_reset_sync.sv
@@ -0,0 +1,27 @@
+// Reset synchronizer of a lane's write half. Both stages are cleared asynchronously, so the reset
+// reaches the write half's registers at their first clock edge even when the pin was asserted
+// while rx_fclk was stopped, and only its release waits for two edges.
+module ctb_lane_reset_sync (
+  input  logic clk,
+  input  logic arst_n,
+  input  logic scan_mode,
+  output logic rst_n
+);
+
+  logic sync_first;
+  logic sync_second;
+
+  always_ff @(posedge clk or negedge arst_n) begin
+    if (!arst_n) begin
+      sync_first <= 1'b0;
+      sync_second <= 1'b0;
+    end else begin
+      sync_first <= 1'b1;
+      sync_second <= sync_first;
+    end
+  end
+
+  // The tester drives the reset straight from its pin in scan mode
+  assign rst_n = scan_mode ? arst_n : sync_second;
+
+endmodule
diff --git a/rtl/ctb_rx_lane.sv b/rtl/ctb_rx_lane.sv
index e173c2e..1f26176 100644
--- a/rtl/ctb_rx_lane.sv
+++ b/rtl/ctb_rx_lane.sv
@@ -5,9 +5,9 @@
 // A beat that finds the storage full, as the write side sees it, waits in a two-entry holding
 // queue on rx_fclk and is written in order as slots come back, so only a beat that meets a full
 // holding queue as well is an overflow. A lane reset clears both halves through their own reset
-// synchronizers. The read half stays down until it has seen the write half's done flag low and
-// then high again, so a lane whose rx_fclk is stopped stays down instead of reading a stale
-// write pointer.
+// synchronizers. The write half holds its done flag low until the read half acknowledges the low
+// level, and the read half stays down until the flag is high again, so a lane whose rx_fclk is
+// stopped stays down instead of reading a stale write pointer, whatever the restart phase.
 module ctb_rx_lane (
   input  logic rx_fclk,
   input  logic rx_valid,
@@ -40,7 +40,7 @@ module ctb_rx_lane (
   // Write half reset
   logic write_rst_n;
 
-  ctb_reset_sync u_write_reset_sync (
+  ctb_lane_reset_sync u_write_reset_sync (
     .clk(rx_fclk),
     .arst_n(lane_reset_n),
     .scan_mode(scan_mode),
@@ -150,7 +150,22 @@ module ctb_rx_lane (
     );
   end
 
-  // Write pointer and overflow
+  // Acknowledge of the read half
+  logic reset_seen;
+  logic reset_ack;
+
+  ctb_sync #(
+    .WIDTH(1)
+  ) u_reset_ack_sync (
+    .clk(rx_fclk),
+    .rst_n(write_rst_n),
+    .d(reset_seen),
+    .q(reset_ack)
+  );
+
+  // Write pointer, overflow and done flag
+  // The done flag stays low until the read half acknowledges the low level, so that the read half
+  // sees it whatever the ratio of the two clocks.
   always_ff @(posedge rx_fclk) begin
     if (!write_rst_n) begin
       write_pointer <= '0;
@@ -158,7 +173,9 @@ module ctb_rx_lane (
       overflow_toggle <= 1'b0;
       write_done <= 1'b0;
     end else begin
-      write_done <= 1'b1;
+      if (reset_ack) begin
+        write_done <= 1'b1;
+      end
       if (write) begin
         write_pointer <= write_pointer + 1'b1;
         write_gray <= to_gray(write_pointer + 1'b1);
@@ -190,11 +207,41 @@ module ctb_rx_lane (
     assign storage[entry] = entry_word;
   end
 
+  // Handshake rules, in simulation only: the bench sees the lane at the ports alone, with zero delays,
+  // so a done flag that rises before the write half's own reset or on an acknowledge left over from an
+  // earlier lane reset is checked here
+`ifndef SYNTHESIS
+  int check_lane_resets;
+  int check_write_reset;
+  int check_ack;
+
+  always @(negedge lane_reset_n) begin
+    check_lane_resets <= check_lane_resets + 1;
+  end
+
+  always @(posedge rx_fclk) begin
+    if (!write_rst_n) begin
+      check_write_reset <= check_lane_resets;
+    end
+  end
+
+  always @(posedge reset_seen) begin
+    check_ack <= check_lane_resets;
+  end
+
+  always @(posedge write_done) begin
+    if (!scan_mode && check_write_reset != check_lane_resets) begin
+      $error("lane reset: done flag rose before the write half's own reset");
+    end else if (!scan_mode && check_ack != check_lane_resets) begin
+      $error("lane reset: done flag rose on an acknowledge from an earlier reset");
+    end
+  end
+`endif
+
   // Reset handshake
   logic read_rst_n;
   logic done_sync;
   logic [1:0] settle;
-  logic reset_seen;
   logic read_run;
 
   ctb_reset_sync u_read_reset_sync (
@@ -214,11 +261,14 @@ module ctb_rx_lane (
   );
 
   // While the read half is held in reset, a low done sample counts as the write half's reset only
-  // from the third cycle on, because an older sample may come from an earlier reset that has been
-  // released since. A write half whose clock comes back later is still seen after the release.
+  // from the third cycle after the lane reset's release, because an older sample may come from an
+  // earlier reset. A new assertion starts the count again, also when it comes before the read half
+  // has left the earlier reset, so that no acknowledge of that reset survives into the next one.
+  // lane_reset_n comes from a core_clk flop, so it is sampled here directly. A write half whose
+  // clock comes back later is still seen after the release.
   always_ff @(posedge core_clk) begin
     if (!read_rst_n) begin
-      settle <= {settle[0], 1'b1};
+      settle <= lane_reset_n ? {settle[0], 1'b1} : '0;
       ready <= 1'b0;
       if (!settle[1]) begin
         reset_seen <= 1'b0;
