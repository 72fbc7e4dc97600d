diff -ruN a/rtl/ctb_coherence.sv b/rtl/ctb_coherence.sv
--- a/rtl/ctb_coherence.sv
+++ b/rtl/ctb_coherence.sv
@@ -52,11 +52,14 @@
   input  dir_res_t [3:0] dir_res,
   input  logic [3:0] dir_probe_valid,
   input  logic [3:0][SET_W+BANK_W-1:0] dir_probe_set,
+  input  logic [3:0][ENTRY_IDX_W-1:0] dir_probe_entry,
   output logic [3:0][3:0] dir_probe_pinned,
+  output logic [3:0] dir_probe_closed,
 
   // Line buffer
   input  logic lb_alloc_valid,
   input  logic [LINE_IDX_W-1:0] lb_alloc_line,
+  input  logic lb_alloc_spare,
   output logic lb_alloc_take,
   output logic lb_release_valid,
   output logic [LINE_IDX_W-1:0] lb_release_line,
@@ -304,6 +307,7 @@
   logic [N-1:0][1:0] write_mask;
   logic [N-1:0] write_grant;
   logic [N-1:0] write_accept;
+  logic write_ready;
   logic [N-1:0] rsp_request;
   rsp_flit_t [N-1:0] entry_rsp_flit;
   logic [N-1:0] rsp_grant;
@@ -318,6 +322,7 @@
   logic data_done_sector;
 
   logic [3:0][3:0] tracker_pinned;
+  logic [3:0] tracker_closed;
   logic [3:0][3:0] evict_pinned;
   logic [3:0][3:0] snoop_pinned;
 
@@ -440,9 +445,12 @@
     .dir_res_valid(dir_res_valid),
     .dir_res(dir_res),
     .probe_set(dir_probe_set),
+    .probe_entry(dir_probe_entry),
     .probe_pinned(tracker_pinned),
+    .probe_closed(tracker_closed),
     .lb_alloc_valid(lb_alloc_valid),
     .lb_alloc_line(lb_alloc_line),
+    .lb_alloc_spare(lb_alloc_spare),
     .lb_alloc_take(lb_alloc_take),
     .lb_release_valid(lb_release_valid),
     .lb_release_line(lb_release_line),
@@ -485,6 +493,7 @@
     .write_mask(write_mask),
     .write_grant(write_grant),
     .write_accept(write_accept),
+    .write_ready(write_ready),
     .rsp_request(rsp_request),
     .rsp_flit(entry_rsp_flit),
     .rsp_grant(rsp_grant),
@@ -610,6 +619,7 @@
   // Victim probe answer
   for (genvar b = 0; b < 4; b++) begin : g_probe
     assign dir_probe_pinned[b] = (tracker_pinned[b] | evict_pinned[b] | snoop_pinned[b]) & {4{dir_probe_valid[b]}};
+    assign dir_probe_closed[b] = tracker_closed[b] && dir_probe_valid[b];
   end
 
   // Outbound CHI responses and read data
@@ -661,6 +671,7 @@
     .rst_n(rst_n),
     .link_up(link_up),
     .link_reset_start(link_reset_start),
+    .credits_loaded(credits_loaded),
     .align_valid(align_valid),
     .write_ack_valid(write_ack_valid),
     .rx_credits(rx_msg.credits),
@@ -675,6 +686,7 @@
     .entry_lb_line(entry_lb_line),
     .write_grant(write_grant),
     .write_accept(write_accept),
+    .write_ready(write_ready),
     .evict_write_request(evict_write_request),
     .evict_write_mask(evict_write_mask),
     .evict_line(evict_line),
diff -ruN a/rtl/ctb_dir_bank.sv b/rtl/ctb_dir_bank.sv
--- a/rtl/ctb_dir_bank.sv
+++ b/rtl/ctb_dir_bank.sv
@@ -23,7 +23,9 @@
   output dir_res_t res,
   output logic probe_valid,
   output logic [SET_W+BANK_W-1:0] probe_set,
+  output logic [ENTRY_IDX_W-1:0] probe_entry,
   input  logic [3:0] probe_pinned,
+  input  logic probe_closed,
   output logic parity_event
 );
 
@@ -148,7 +150,8 @@
     assign empty[way] = !way_valid[way] && open_way[way];
   end
 
-  // Victim choice: first empty unpinned way, else pseudo-LRU among unpinned ways
+  // Victim choice: first empty unpinned way, else pseudo-LRU among unpinned ways. A closed set
+  // offers its empty ways only, because a live entry in it may still hold any of the valid ones.
   logic any_hit;
   logic any_empty;
   logic all_pinned;
@@ -189,8 +192,8 @@
 
   assign is_allocate = compare_op.kind == DIR_ALLOCATE;
   assign hit_writes = compare_valid && (is_allocate || compare_op.kind == DIR_UPDATE);
-  assign allocate_new = compare_valid && is_allocate && !any_hit && !all_pinned;
-  assign retry = is_allocate && !any_hit && all_pinned;
+  assign allocate_new = compare_valid && is_allocate && !any_hit && !all_pinned && (any_empty || !probe_closed);
+  assign retry = is_allocate && !any_hit && (all_pinned || (probe_closed && !any_empty));
   assign write_hit = hit & {WAYS{hit_writes}};
   assign write_new = victim & {WAYS{allocate_new}};
   assign keep = ~write_hit & ~write_new & {WAYS{compare_valid}};
@@ -310,5 +313,6 @@
   // Probe of the set under compare
   assign probe_valid = compare_valid;
   assign probe_set = compare_op.line[SET_W+BANK_W-1:0];
+  assign probe_entry = compare_op.id[ENTRY_IDX_W-1:0];
 
 endmodule
diff -ruN a/rtl/ctb_directory.sv b/rtl/ctb_directory.sv
--- a/rtl/ctb_directory.sv
+++ b/rtl/ctb_directory.sv
@@ -17,7 +17,9 @@
   output dir_res_t [3:0] res,
   output logic [3:0] probe_valid,
   output logic [3:0][SET_W+BANK_W-1:0] probe_set,
+  output logic [3:0][ENTRY_IDX_W-1:0] probe_entry,
   input  logic [3:0][3:0] probe_pinned,
+  input  logic [3:0] probe_closed,
   output logic event_parity
 );
 
@@ -73,7 +75,9 @@
       .res(res[bank]),
       .probe_valid(probe_valid[bank]),
       .probe_set(probe_set[bank]),
+      .probe_entry(probe_entry[bank]),
       .probe_pinned(probe_pinned[bank]),
+      .probe_closed(probe_closed[bank]),
       .parity_event(parity_event[bank])
     );
   end
diff -ruN a/rtl/ctb_line_buffer.sv b/rtl/ctb_line_buffer.sv
--- a/rtl/ctb_line_buffer.sv
+++ b/rtl/ctb_line_buffer.sv
@@ -11,6 +11,7 @@
   input  logic scan_en,
   output logic alloc_valid,
   output logic [LINE_IDX_W-1:0] alloc_line,
+  output logic alloc_spare,
   input  logic alloc_take,
   input  logic release_valid,
   input  logic [LINE_IDX_W-1:0] release_line,
@@ -55,6 +56,7 @@
     .rst_n(rst_n),
     .alloc_valid(alloc_valid),
     .alloc_line(alloc_line),
+    .alloc_spare(alloc_spare),
     .alloc_take(alloc_take),
     .release_valid(release_valid),
     .release_line(release_line)
diff -ruN a/rtl/ctb_line_free_list.sv b/rtl/ctb_line_free_list.sv
--- a/rtl/ctb_line_free_list.sv
+++ b/rtl/ctb_line_free_list.sv
@@ -6,6 +6,7 @@
   input  logic rst_n,
   output logic alloc_valid,
   output logic [LINE_IDX_W-1:0] alloc_line,
+  output logic alloc_spare,
   input  logic alloc_take,
   input  logic release_valid,
   input  logic [LINE_IDX_W-1:0] release_line
@@ -28,6 +29,7 @@
   end
 
   assign any_free = |free;
+  assign alloc_spare = alloc_valid && any_free;
   assign refill = !alloc_valid || alloc_take;
 
   always_comb begin
diff -ruN a/rtl/ctb_match_stage.sv b/rtl/ctb_match_stage.sv
--- a/rtl/ctb_match_stage.sv
+++ b/rtl/ctb_match_stage.sv
@@ -288,7 +288,7 @@
   assign passed = entry_hit & pass_ok;
   assign snoop_pass = passed & {N{snoop_clear}};
   assign snoop_block = entry_hit & ~pass_ok & ~entry_is_write & {N{snoop_clear}};
-  assign victim_hold = entry_hit & ~entry_is_write & {N{is_victim}};
+  assign victim_hold = entry_hit & {N{is_victim}};
 
   always_comb begin
     entry_index = '0;
diff -ruN a/rtl/ctb_reg_port.sv b/rtl/ctb_reg_port.sv
--- a/rtl/ctb_reg_port.sv
+++ b/rtl/ctb_reg_port.sv
@@ -1,12 +1,13 @@
 // Register port, reg_clk side of the four-phase handshake.
 //
 // A high reg_req raises the request level toward the core domain and freezes
-// the command flops until the request drops. reg_ack rises, with the read data
-// already in its flops, once the core's done level has come back through a
-// synchronizer, and a new request waits until that level has fallen again.
-// The core reset reaches this side through a reset synchronizer, which
-// asserts at once, so reg_ack never rises while the core is in reset; an
-// access that the core finished just before its reset is done again after it.
+// the command flops until the request drops. reg_ack rises once the core's done
+// level has come back through a synchronizer, and reg_rdata loads only at that
+// edge, so it holds while reg_ack is high. A new request waits until the done
+// level has fallen again. The core reset reaches this side through a reset
+// synchronizer whose output falls at the first reg_clk edge after core_rst_n,
+// so reg_ack can still rise at that edge, with the read data that the core
+// keeps through its reset, and not again until two edges after the release.
 module ctb_reg_port #(
   parameter int COMMAND_W = 8
 ) (
@@ -74,7 +75,7 @@
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       reg_rdata <= '0;
-    end else if (request & done_seen) begin
+    end else if (request & ~reg_ack & done_seen) begin
       reg_rdata <= done_rdata;
     end
   end
diff -ruN a/rtl/ctb_regs.sv b/rtl/ctb_regs.sv
--- a/rtl/ctb_regs.sv
+++ b/rtl/ctb_regs.sv
@@ -235,10 +235,10 @@
     end
   end
 
+  // No reset on the read data. The reg_clk side may still take it at the first reg_clk edge after
+  // core_rst_n falls, and done qualifies it at every other time.
   always_ff @(posedge core_clk) begin
-    if (!core_rst_n) begin
-      done_rdata <= '0;
-    end else if (pending) begin
+    if (pending) begin
       done_rdata <= access_write ? '0 : read_value;
     end
   end
diff -ruN a/rtl/ctb_rx_lane.sv b/rtl/ctb_rx_lane.sv
--- a/rtl/ctb_rx_lane.sv
+++ b/rtl/ctb_rx_lane.sv
@@ -21,6 +21,8 @@
   output logic ready,
   output logic head_valid,
   output logic [79:0] head_word,
+  output logic next_valid,
+  output logic [79:0] next_word,
   input  logic pop,
   output logic overflow
 );
@@ -295,6 +297,7 @@
   logic [OUTPUT_W-1:0] slot;
   logic available;
   logic take;
+  logic direct;
   logic load;
   logic [79:0] storage_word;
   logic [OUTPUT_DEPTH-1:0][79:0] output_word;
@@ -309,12 +312,17 @@
   );
 
   // Entries leave the storage as soon as they are visible, so that the lockstep wait for the
-  // latest lane builds up here and not in storage that the write side still counts as full.
+  // latest lane builds up here and not in storage that the write side still counts as full. A pop
+  // while the output queue is empty takes the oldest visible entry straight from the storage, at
+  // the edge that would otherwise have moved it into the queue.
   assign available = read_gray != write_gray_sync;
   assign take = pop & head_valid;
+  assign direct = pop & ~head_valid & next_valid;
   assign load = read_run & available & (queued != OUTPUT_W'(OUTPUT_DEPTH) | take);
   assign slot = queued - OUTPUT_W'(take);
   assign storage_word = storage[read_pointer[ADDRESS_W-1:0]];
+  assign next_valid = read_run & available;
+  assign next_word = storage_word;
 
   always_ff @(posedge core_clk) begin
     if (!read_run) begin
@@ -326,7 +334,7 @@
         read_pointer <= read_pointer + 1'b1;
         read_gray <= to_gray(read_pointer + 1'b1);
       end
-      queued <= slot + OUTPUT_W'(load);
+      queued <= slot + OUTPUT_W'(load && !direct);
     end
   end
 
@@ -335,7 +343,7 @@
     logic fill;
     logic shift;
 
-    assign fill = load && slot == OUTPUT_W'(index);
+    assign fill = load && !direct && slot == OUTPUT_W'(index);
 
     if (index == OUTPUT_DEPTH - 1) begin : g_last
       assign shift = 1'b0;
diff -ruN a/rtl/ctb_rx_link.sv b/rtl/ctb_rx_link.sv
--- a/rtl/ctb_rx_link.sv
+++ b/rtl/ctb_rx_link.sv
@@ -2,8 +2,8 @@
 //
 // While the link aligns, each lane drops beats until its head is a clean alignment beat, and once
 // all four heads show one of the same frame the lanes are popped together, four beats a frame. A
-// popped beat gets its syndrome in the pop cycle and is corrected in the next cycle, where the slots
-// are assembled, so a message is valid two cycles after the pop of the beat that completes it. Read
+// popped beat is registered as it is and gets its syndrome and correction in the next cycle, where the
+// slots are assembled, so a message is valid two cycles after the pop of the beat that completes it. Read
 // data leaves a beat at a time with the frame's tag, and an uncorrectable beat outside read data
 // starts a link reset.
 module ctb_rx_link
@@ -16,6 +16,8 @@
   output logic align_failed,
   input  logic [LANES-1:0] lane_head_valid,
   input  logic [LANES-1:0][79:0] lane_head_word,
+  input  logic [LANES-1:0] lane_next_valid,
+  input  logic [LANES-1:0][79:0] lane_next_word,
   output logic [LANES-1:0] lane_pop,
   output logic msg_valid,
   output slot_t msg,
@@ -66,7 +68,7 @@
   assign holding = searching & (|align_match);
   assign found = searching & (&align_match);
   assign align_failed = holding & ~found & hold_time == 2'd2;
-  assign take = found | (locked & (&lane_head_valid));
+  assign take = found | (locked & (&(lane_head_valid | lane_next_valid)));
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -97,7 +99,7 @@
 
   always_comb begin
     if (locked) begin
-      lane_pop = {LANES{&lane_head_valid}};
+      lane_pop = {LANES{&(lane_head_valid | lane_next_valid)}};
     end else if (aligning) begin
       lane_pop = lane_head_valid & (~align_match | {LANES{~searching | found}});
     end else begin
@@ -122,19 +124,18 @@
 
   assign aligned = locked;
 
-  // Syndrome stage
-  logic [LANES-1:0][7:0] head_check;
+  // Word stage. Once locked, a lane with an empty output queue is popped straight from its storage,
+  // while the aligner looks at the output queues alone. The stage takes the popped words as they are
+  // and the check bits are compared in the next stage, so that a word read from the storage, a path
+  // from rx_fclk under the crossing's 500 ps bound, passes only the two multiplexers.
+  logic [LANES-1:0][79:0] pop_word;
   logic [1:0] pop_beat;
   logic stage_valid;
   logic [1:0] stage_beat;
-  logic [LANES-1:0][71:0] stage_word;
-  logic [LANES-1:0][7:0] stage_syndrome;
+  logic [LANES-1:0][79:0] stage_word;
 
-  for (genvar lane = 0; lane < LANES; lane++) begin : g_syndrome
-    ctb_secded_encode u_head_check (
-      .word(lane_head_word[lane][71:0]),
-      .check(head_check[lane])
-    );
+  for (genvar lane = 0; lane < LANES; lane++) begin : g_pop
+    assign pop_word[lane] = lane_head_valid[lane] ? lane_head_word[lane] : lane_next_word[lane];
   end
 
   always_ff @(posedge clk) begin
@@ -153,10 +154,7 @@
 
   always_ff @(posedge clk) begin
     stage_beat <= found ? 2'd0 : pop_beat;
-    for (int lane = 0; lane < LANES; lane++) begin
-      stage_word[lane] <= lane_head_word[lane][71:0];
-      stage_syndrome[lane] <= head_check[lane] ^ lane_head_word[lane][79:72];
-    end
+    stage_word <= pop_word;
   end
 
   // Correction stage
@@ -168,9 +166,19 @@
   logic live;
   logic beat_bad;
 
+  logic [LANES-1:0][7:0] stage_check;
+  logic [LANES-1:0][7:0] stage_syndrome;
+
   for (genvar lane = 0; lane < LANES; lane++) begin : g_correct
+    ctb_secded_encode u_check (
+      .word(stage_word[lane][71:0]),
+      .check(stage_check[lane])
+    );
+
+    assign stage_syndrome[lane] = stage_check[lane] ^ stage_word[lane][79:72];
+
     ctb_secded_correct u_correct (
-      .word(stage_word[lane]),
+      .word(stage_word[lane][71:0]),
       .syndrome(stage_syndrome[lane]),
       .corrected(fixed_word[lane]),
       .error_corrected(lane_corrected[lane]),
diff -ruN a/rtl/ctb_tracker.sv b/rtl/ctb_tracker.sv
--- a/rtl/ctb_tracker.sv
+++ b/rtl/ctb_tracker.sv
@@ -1,7 +1,8 @@
 // Transaction tracker: TRACKER_ENTRIES line entries and the ports they share.
 // This level arbitrates the entries' directory operations into the request-side port register,
 // gives them line-buffer lines and returns them, steers upstream read data and CHI write data
-// into their lines, and answers the victim probe from each entry's recorded way.
+// into their lines, and answers the victim probe from each entry's recorded way, closing a set
+// to victims while one of its entries waits for its first directory answer.
 module ctb_tracker
   import ctb_pkg::*;
 #(
@@ -52,11 +53,14 @@
   input  logic [3:0] dir_res_valid,
   input  dir_res_t [3:0] dir_res,
   input  logic [3:0][SET_W+BANK_W-1:0] probe_set,
+  input  logic [3:0][ENTRY_IDX_W-1:0] probe_entry,
   output logic [3:0][3:0] probe_pinned,
+  output logic [3:0] probe_closed,
 
   // Line-buffer lines and movers
   input  logic lb_alloc_valid,
   input  logic [LINE_IDX_W-1:0] lb_alloc_line,
+  input  logic lb_alloc_spare,
   output logic lb_alloc_take,
   output logic lb_release_valid,
   output logic [LINE_IDX_W-1:0] lb_release_line,
@@ -105,6 +109,7 @@
   output logic [TRACKER_ENTRIES-1:0][1:0] write_mask,
   input  logic [TRACKER_ENTRIES-1:0] write_grant,
   input  logic [TRACKER_ENTRIES-1:0] write_accept,
+  input  logic write_ready,
 
   // CHI responses
   output logic [TRACKER_ENTRIES-1:0] rsp_request,
@@ -130,11 +135,13 @@
   dir_op_t [N-1:0] entry_dir_op;
   logic [N-1:0] dir_grant;
   logic [N-1:0] line_request;
+  logic [N-1:0] line_early;
   logic [N-1:0] line_grant;
   logic [N-1:0] release_request;
   logic [N-1:0] release_grant;
   logic [N-1:0] pin_valid;
   logic [N-1:0][1:0] pin_way;
+  logic [N-1:0] pin_set;
   logic [N-1:0] accepts_read_data;
   logic [N-1:0] accepts_write_data;
   logic [N-1:0] read_data;
@@ -184,6 +191,7 @@
       .directory_sectors(entry_directory_sectors[e]),
       .pin_valid(pin_valid[e]),
       .pin_way(pin_way[e]),
+      .pin_set(pin_set[e]),
       .lb_line(entry_lb_line[e]),
       .accepts_read_data(accepts_read_data[e]),
       .accepts_write_data(accepts_write_data[e]),
@@ -195,6 +203,7 @@
       .dir_res_valid(dir_res_valid),
       .dir_res(dir_res),
       .line_request(line_request[e]),
+      .line_early(line_early[e]),
       .line_grant(line_grant[e]),
       .line_grant_line(lb_alloc_line),
       .release_request(release_request[e]),
@@ -229,7 +238,8 @@
       .write_request(write_request[e]),
       .write_mask(write_mask[e]),
       .write_grant(write_grant[e]),
-      .write_accept(write_accept[e])
+      .write_accept(write_accept[e]),
+      .write_ready(write_ready)
     );
   end
 
@@ -270,7 +280,8 @@
 
   // A read's first op goes ahead of the rest, because its upstream READ waits for the result.
   // A joined sector's op would otherwise push the next entry's READ back by a cycle, and at full
-  // read rate every later READ would then wait a cycle for its transmit frame.
+  // read rate every later READ would then wait a cycle for its transmit frame. Only the first try
+  // goes ahead, since retried allocations that kept it could shut out every other entry's op.
   assign dir_urgent = dir_candidate & dir_first;
   assign dir_choice = (|dir_urgent) ? dir_urgent : dir_candidate;
 
@@ -323,26 +334,39 @@
     end
   end
 
-  // Victim probe: pin every way recorded by a live entry in the set under compare
+  // Victim probe: pin every way recorded by a live entry in the set under compare, and close the
+  // set while an entry in it has no directory answer yet. The entry whose own operation is under
+  // compare does not close it, or its first allocation would retry on itself.
   always_comb begin
     probe_pinned = '0;
+    probe_closed = '0;
     for (int e = 0; e < N; e++) begin
-      if (pin_valid[e] && entry_line[e][9:2] == probe_set[entry_line[e][1:0]][9:2]) begin
-        probe_pinned[entry_line[e][1:0]][pin_way[e]] = 1'b1;
+      if (entry_line[e][9:2] == probe_set[entry_line[e][1:0]][9:2]) begin
+        if (pin_valid[e]) begin
+          probe_pinned[entry_line[e][1:0]][pin_way[e]] = 1'b1;
+        end
+        if (pin_set[e] && probe_entry[entry_line[e][1:0]] != ENTRY_IDX_W'(e)) begin
+          probe_closed[entry_line[e][1:0]] = 1'b1;
+        end
       end
     end
   end
 
-  // Line-buffer lines
+  // Line-buffer lines. An entry that takes its line before its allocation has succeeded leaves
+  // the last free line to the others: it may be retried for as long as its set stays closed or
+  // pinned, and the entries that close or pin the set need lines to end.
   logic [N-1:0] line_winner;
   logic line_any;
+  logic [N-1:0] line_candidate;
+
+  assign line_candidate = line_request & (~line_early | {N{lb_alloc_spare}});
 
   ctb_round_robin #(
     .WIDTH(N)
   ) u_line_arbiter (
     .clk(clk),
     .rst_n(rst_n),
-    .request(line_request),
+    .request(line_candidate),
     .advance(lb_alloc_valid),
     .grant(line_winner),
     .any(line_any)
diff -ruN a/rtl/ctb_tracker_entry.sv b/rtl/ctb_tracker_entry.sv
--- a/rtl/ctb_tracker_entry.sv
+++ b/rtl/ctb_tracker_entry.sv
@@ -4,6 +4,8 @@
 // last CompAck. A write entry grants a DBID per sector, collects the data, clears written-back
 // sectors in the directory and ends when its WRITE is launched. A passing snoop or an overtaking
 // eviction holds the entry's responses, and a snoop that waits for it stops further joins.
+// Until its first directory answer the entry closes its set to victims, and from then on it pins
+// the way that answer names.
 module ctb_tracker_entry
   import ctb_pkg::*;
 #(
@@ -46,6 +48,7 @@
   output logic [1:0] directory_sectors,
   output logic pin_valid,
   output logic [1:0] pin_way,
+  output logic pin_set,
   output logic [LINE_IDX_W-1:0] lb_line,
   output logic accepts_read_data,
   output logic accepts_write_data,
@@ -61,6 +64,7 @@
 
   // Line-buffer lines
   output logic line_request,
+  output logic line_early,
   input  logic line_grant,
   input  logic [LINE_IDX_W-1:0] line_grant_line,
   output logic release_request,
@@ -101,7 +105,8 @@
   output logic write_request,
   output logic [1:0] write_mask,
   input  logic write_grant,
-  input  logic write_accept
+  input  logic write_accept,
+  input  logic write_ready
 );
 
   localparam logic [2:0] PHASE_WAIT = 3'd0;
@@ -126,9 +131,11 @@
   logic victim_near;
   logic way_valid;
   logic [1:0] way;
+  logic dir_answered;
   logic dir_busy;
   logic dir_sector;
   logic write_queued;
+  logic write_armed;
   logic line_held;
   logic line_returning;
   logic line_owned;
@@ -204,6 +211,8 @@
   logic [1:0] rsp_ready;
   logic all_full;
   logic any_dir_pending;
+  logic write_waiting;
+  logic clean_end;
 
   for (genvar s = 0; s < 2; s++) begin : g_ready
     assign dir_pending[s] = dir_need[s] || (dir_busy && dir_sector == 1'(s));
@@ -211,7 +220,8 @@
                           && data_in && !dir_pending[s] && !hold && !evict_hold && !victim_near;
     assign data_ready[s] = answer_ready[s] && !op_clean_unique[s];
     assign rsp_ready[s] = (answer_ready[s] && op_clean_unique[s])
-                       || (valid && entry_write && sector_active[s] && phase[s] == PHASE_WAIT && line_owned);
+                       || (valid && entry_write && sector_active[s] && phase[s] == PHASE_WAIT && line_owned
+                           && !evict_hold && !victim_near);
   end
 
   assign all_full = (|sector_active)
@@ -228,13 +238,14 @@
   assign is_write = entry_write;
   assign joinable_shared = valid && !entry_write && !blocked;
   assign joinable_unique = joinable_shared && (data_in ? granted_unique : (kind_known && unique_kind));
-  assign mergeable = valid && entry_write && !all_full && !write_queued;
+  assign mergeable = valid && entry_write && !write_queued && !write_armed && !clean_end;
   assign held = hold;
   assign held_by = hold_index;
   assign active_sectors = sector_active;
   assign directory_sectors = sector_active & op_changes_directory;
   assign pin_valid = valid && way_valid;
   assign pin_way = way;
+  assign pin_set = valid && !dir_answered;
   assign accepts_read_data = valid && !entry_write && line_owned && !data_in;
   assign accepts_write_data = valid && entry_write && line_owned;
 
@@ -244,7 +255,7 @@
   assign dir_pick = !dir_need[0];
   assign dir_request = valid && !dir_busy && (|dir_need);
   assign dir_allocate = op_changes_directory[dir_pick];
-  assign dir_first = !entry_write && !kind_known;
+  assign dir_first = !entry_write && !kind_known && !dir_answered;
 
   always_comb begin
     if (op_write_back[dir_pick]) begin
@@ -263,6 +274,7 @@
 
   // Lines and the upstream read
   assign line_request = valid && !line_held && (kind_known || entry_write);
+  assign line_early = !entry_write && !non_snoop && !way_valid;
   assign release_request = line_returning;
   assign read_request = valid && !entry_write && kind_known && line_owned && !read_queued
                      && !read_sent && !data_in && !evict_hold && !victim_near;
@@ -293,10 +305,13 @@
   assign data_resp = op_no_snoop[data_pick] ? RESP_I : (op_unique[data_pick] ? RESP_UC : RESP_SC);
   assign data_poison = poison;
 
-  // Upstream write
+  // Upstream write. The entry arms its request one cycle after it sees a write credit, and takes
+  // no merge while armed, so a merge and the WRITE's launch never fall in the same cycle.
   assign write_mask = sector_active & dirty;
-  assign write_request = valid && entry_write && all_full && (|write_mask) && !any_dir_pending
+  assign write_waiting = valid && entry_write && all_full && (|write_mask) && !any_dir_pending
                       && !write_queued;
+  assign write_request = write_waiting && write_armed;
+  assign clean_end = valid && entry_write && all_full && write_mask == 2'b00 && !any_dir_pending;
 
   // Sector next state
   logic [1:0] active_next;
@@ -364,7 +379,7 @@
   assign release_entry = valid && !alloc
                       && ((!entry_write && active_next == 2'b00)
                           || (entry_write && write_accept)
-                          || (entry_write && all_full && write_mask == 2'b00 && !any_dir_pending));
+                          || clean_end);
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -386,9 +401,11 @@
       victim_near <= 1'b0;
       way_valid <= 1'b0;
       way <= '0;
+      dir_answered <= 1'b0;
       dir_busy <= 1'b0;
       dir_sector <= 1'b0;
       write_queued <= 1'b0;
+      write_armed <= 1'b0;
       line_held <= 1'b0;
       line_returning <= 1'b0;
       lb_line <= '0;
@@ -407,6 +424,7 @@
       dir_need <= dir_need_next;
       beats <= beats_next;
       dirty <= dirty_next;
+      write_armed <= write_waiting && write_ready;
 
       if (alloc) begin
         valid <= 1'b1;
@@ -423,6 +441,7 @@
         hold <= 1'b0;
         evict_hold <= 1'b0;
         way_valid <= 1'b0;
+        dir_answered <= 1'b0;
         write_queued <= 1'b0;
       end else begin
         if (release_entry) begin
@@ -436,6 +455,9 @@
         end else if (result_here) begin
           dir_busy <= 1'b0;
         end
+        if (result_here) begin
+          dir_answered <= 1'b1;
+        end
         if (result_done && (result_kind == DIR_ALLOCATE || result_hit)) begin
           way_valid <= 1'b1;
           way <= result_way;
diff -ruN a/rtl/ctb_upstream_out.sv b/rtl/ctb_upstream_out.sv
--- a/rtl/ctb_upstream_out.sv
+++ b/rtl/ctb_upstream_out.sv
@@ -15,6 +15,7 @@
   input  logic link_reset_start,
 
   // Credit messages
+  input  logic credits_loaded,
   input  logic align_valid,
   input  logic write_ack_valid,
   input  logic [4:0] rx_credits,
@@ -31,6 +32,7 @@
   input  logic [TRACKER_ENTRIES-1:0][LINE_IDX_W-1:0] entry_lb_line,
   output logic [TRACKER_ENTRIES-1:0] write_grant,
   output logic [TRACKER_ENTRIES-1:0] write_accept,
+  output logic write_ready,
 
   // Eviction writes
   input  logic [EVICTS-1:0] evict_write_request,
@@ -249,7 +251,13 @@
   logic [LINE_IDX_W-1:0] dmsg_next_lb_line;
   logic dmsg_next_buffer_line;
 
-  assign dmsg_valid = dmsg_held && link_up && !pump_full;
+  // After a reset no data message leaves until the ALIGN of the first aligned frame has loaded the
+  // write credit count, because the count left from before a link reset is stale. A WRITE taken in
+  // against that count then waits here until the new count holds a credit, since ALIGN may load 0.
+  // Holding snoop data as well is harmless, since no snoop is answered before its replay, which
+  // follows that ALIGN.
+  assign dmsg_valid = dmsg_held && link_up && credits_loaded && (dmsg_source == SOURCE_SNOOP || credits != 6'd0)
+                   && !pump_full;
   assign dmsg_accept = dmsg_valid && dmsg_ready;
   assign dmsg_load = (!dmsg_held || dmsg_accept) && !link_reset_start;
   assign write_sent = dmsg_accept && dmsg_source != SOURCE_SNOOP;
@@ -318,7 +326,7 @@
     end else begin
       for (int e = 0; e < N; e++) begin
         if (tracker_winner[e]) begin
-          dmsg_next = message(MSG_WRITE, 6'(e), KIND_SHARED, write_mask[e], entry_line[e]);
+          dmsg_next = message(MSG_WRITE, 6'd0, KIND_SHARED, write_mask[e], entry_line[e]);
           dmsg_next_index = ENTRY_IDX_W'(e);
           dmsg_next_lb_line = entry_lb_line[e];
         end
@@ -380,6 +388,9 @@
     assign write_accept[e] = dmsg_accept && dmsg_source == SOURCE_TRACKER && dmsg_index == ENTRY_IDX_W'(e);
   end
 
+  // Tracker entries arm their WRITE requests from this
+  assign write_ready = credit_ok && lb_rb_cmd_ready;
+
   // Beat pump, in the order the data messages were accepted
   typedef struct packed {
     logic from_lb;
diff -ruN a/rtl/rushlight_ctb.sv b/rtl/rushlight_ctb.sv
--- a/rtl/rushlight_ctb.sv
+++ b/rtl/rushlight_ctb.sv
@@ -241,6 +241,8 @@
   logic [LANES-1:0] lane_ready;
   logic [LANES-1:0] lane_head_valid;
   logic [LANES-1:0][79:0] lane_head_word;
+  logic [LANES-1:0] lane_next_valid;
+  logic [LANES-1:0][79:0] lane_next_word;
   logic [LANES-1:0] lane_pop;
   logic [LANES-1:0] lane_overflow;
 
@@ -264,6 +266,8 @@
       .ready(lane_ready[lane]),
       .head_valid(lane_head_valid[lane]),
       .head_word(lane_head_word[lane]),
+      .next_valid(lane_next_valid[lane]),
+      .next_word(lane_next_word[lane]),
       .pop(lane_pop[lane]),
       .overflow(lane_overflow[lane])
     );
@@ -309,6 +313,8 @@
     .align_failed(align_failed),
     .lane_head_valid(lane_head_valid),
     .lane_head_word(lane_head_word),
+    .lane_next_valid(lane_next_valid),
+    .lane_next_word(lane_next_word),
     .lane_pop(lane_pop),
     .msg_valid(rx_msg_valid),
     .msg(rx_msg),
@@ -388,7 +394,9 @@
   dir_res_t [3:0] dir_res;
   logic [3:0] dir_probe_valid;
   logic [3:0][SET_W+BANK_W-1:0] dir_probe_set;
+  logic [3:0][ENTRY_IDX_W-1:0] dir_probe_entry;
   logic [3:0][3:0] dir_probe_pinned;
+  logic [3:0] dir_probe_closed;
 
   ctb_directory u_directory (
     .clk(core_clk),
@@ -402,13 +410,16 @@
     .res(dir_res),
     .probe_valid(dir_probe_valid),
     .probe_set(dir_probe_set),
+    .probe_entry(dir_probe_entry),
     .probe_pinned(dir_probe_pinned),
+    .probe_closed(dir_probe_closed),
     .event_parity(event_parity)
   );
 
   // Line buffer
   logic lb_alloc_valid;
   logic [LINE_IDX_W-1:0] lb_alloc_line;
+  logic lb_alloc_spare;
   logic lb_alloc_take;
   logic lb_release_valid;
   logic [LINE_IDX_W-1:0] lb_release_line;
@@ -449,6 +460,7 @@
     .scan_en(scan_en),
     .alloc_valid(lb_alloc_valid),
     .alloc_line(lb_alloc_line),
+    .alloc_spare(lb_alloc_spare),
     .alloc_take(lb_alloc_take),
     .release_valid(lb_release_valid),
     .release_line(lb_release_line),
@@ -523,9 +535,12 @@
     .dir_res(dir_res),
     .dir_probe_valid(dir_probe_valid),
     .dir_probe_set(dir_probe_set),
+    .dir_probe_entry(dir_probe_entry),
     .dir_probe_pinned(dir_probe_pinned),
+    .dir_probe_closed(dir_probe_closed),
     .lb_alloc_valid(lb_alloc_valid),
     .lb_alloc_line(lb_alloc_line),
+    .lb_alloc_spare(lb_alloc_spare),
     .lb_alloc_take(lb_alloc_take),
     .lb_release_valid(lb_release_valid),
     .lb_release_line(lb_release_line),
