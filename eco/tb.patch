diff -ruN a/tb/gce_tb.sv b/tb/gce_tb.sv
--- a/tb/gce_tb.sv	2026-12-27 06:16:09.936910887 +0000
+++ b/tb/gce_tb.sv	2026-12-27 10:03:23.656515868 +0000
@@ -370,6 +370,47 @@
   bit solved_bank_valid;
   int swap_change;
 
+  // frame_skipped events
+  skip_events skips;
+  longint pix_blind_until;
+  longint ring_blind_until;
+  longint load_run_from;
+  longint load_run_to;
+  longint held_from;
+  longint status_sampled_at;
+
+  // run ends without the margin, for the frame_skipped run
+  bit run_exact;
+  int run_extra;
+  int run_open;
+  int run_cycles;
+
+  function automatic longint ring_pix(int cycles);
+    return longint'(real'(cycles) * ring_period_ns / pix_period_ns + 0.999);
+  endfunction
+
+  // Events during a reset hold may be lost.
+  function automatic void skip_event(bit sure);
+    skips.add(pix_cycle, sure && pix_cycle >= pix_blind_until && pix_cycle >= ring_blind_until);
+  endfunction
+
+  function automatic void skip_check(bit seen, longint at);
+    bit must;
+    bit may;
+    longint refused;
+    skips.expected(at, must, may, refused);
+    if (seen && !may) fail("frame_skipped set, but no frame was refused since the bit was cleared");
+    if (!seen && must)
+      fail($sformatf("frame_skipped clear, but the frame whose SOF was driven in pixel cycle %0d was refused", refused));
+  endfunction
+
+  function automatic void exact_run(int cycles);
+    run_cycles = cycles;
+    if (!run_exact) return;
+    solver_earliest_done = pix_cycle + cycles + run_extra;
+    solver_latest_done = solver_earliest_done + run_open;
+  endfunction
+
   function automatic void clear_hist_model();
     for (int s = 0; s < SECTORS; s++) for (int b = 0; b < BINS; b++) hist_counts[s][b] = 0;
   endfunction
@@ -405,15 +446,21 @@
     count_end_cycle = pix_cycle;
     frame_counting = 1'b0;
     if (count_setting.hist_hold) counting_blocked = 1'b1;
+
+    // hist_held rises at the end of the drain, or as the solve ends, three cycles before a SOF could count again
+    held_from = pix_cycle + RUN_START_CYCLES - 3;
     if (!count_setting.solver_enable) begin
       if (!count_setting.hist_hold) clear_hist_model();
       start_run(CLEAR_CYCLES + RUN_START_CYCLES);
+      exact_run(CLEAR_CYCLES + RUN_START_CYCLES);
       return;
     end
     cycles = solve_model(count_setting);
     solves_expected++;
     if (!count_setting.hist_hold) clear_hist_model();
     start_run(cycles + RUN_START_CYCLES);
+    exact_run(cycles + RUN_START_CYCLES);
+    held_from = pix_cycle + cycles + RUN_START_CYCLES - 3;
     if (swap_change >= 0) drop_change(swap_change);
     swap_change = post_change(CHANGE_SWAP, shadow_bank, solver_earliest_done, solver_latest_done);
   endfunction
@@ -422,6 +469,10 @@
     frame_setting_t setting;
     bit busy;
     bit discarded;
+    bit stats_all;
+    bit stats_any;
+    bit held;
+    bit held_near;
     setting = newest_setting(frame);
     discarded = frame_counting;
     if (frame_counting) begin
@@ -438,6 +489,21 @@
         hist_model_valid = 1'b0;
       end
     end
+
+    // refused by a run while the other rules would count it
+    stats_all = 1'b1;
+    stats_any = 1'b0;
+    for (int c = 0; c < frames[frame].candidate_count; c++) begin
+      if (frames[frame].candidate_alive[c]) begin
+        stats_all &= frames[frame].candidate[c].stats_enable;
+        stats_any |= frames[frame].candidate[c].stats_enable;
+      end
+    end
+    held = counting_blocked && pix_cycle >= held_from + RUN_MARGIN;
+    held_near = counting_blocked && pix_cycle + SKIP_SURE_MARGIN >= held_from;
+    if (!discarded && stats_any && !held &&
+        (busy || pix_cycle >= load_run_from && pix_cycle <= load_run_to))
+      skip_event(stats_all && !held_near && busy && pix_cycle + SKIP_SURE_MARGIN < solver_earliest_done);
     if (discarded) start_run(CLEAR_CYCLES + RUN_START_CYCLES);
     lines_counted = 0;
     count_setting = setting;
@@ -625,6 +691,7 @@
   bit ring_unchecked[longint];
   longint ring_sent_cycle[int];
   logic [15:0] ring_answer[int];
+  longint ring_apply_at[int];
   bit ring_checking;
   longint pix_edge;
   longint ring_apply_edge;
@@ -742,6 +809,7 @@
         @(posedge clk_ring);
         #0.001;
         ring_apply_edge = pix_edge;
+        ring_apply_at[ring_requests_sent] = ring_apply_edge;
         ring_apply_delay = ring_apply_edge - expected_start_edge;
         if (request.change >= 0) begin
           change_earliest_cycle[request.change] = ring_apply_edge + COMMIT_NEVER_EDGE;
@@ -868,6 +936,7 @@
   localparam int STATUS_ACCESS_REFUSED = 10;
   localparam int STATUS_LATE_SOF = 11;
   localparam int STATUS_TABLE_SWAPPED = 12;
+  localparam int STATUS_FRAME_SKIPPED = 13;
 
   localparam int TARGET_TABLE = 0;
   localparam int TARGET_HIST = 1;
@@ -904,6 +973,10 @@
   localparam int SOLVE_MAX_CYCLES = SECTORS * SECTOR_LONG_CYCLES + RUN_START_CYCLES;
   localparam int VBLANK_CYCLES = SOLVE_MAX_CYCLES + 2 * RUN_MARGIN;
 
+  // frame_skipped timing, in clk_pix cycles from the driven SOF
+  localparam int SKIP_PIPE = 13;
+  localparam int SKIP_SURE_MARGIN = 12;
+
   frame_setting_t staged;
 
 
@@ -959,22 +1032,34 @@
     ring_send_change(1'b1, 0, REG_COMMIT, 16'h0001, 1'b0, id, 1'b0, tag);
   endtask
 
+  // Every STATUS read checks frame_skipped against the frames that the model refused.
   task automatic read_status(output logic [15:0] status);
-    reg_read(REG_STATUS, status);
+    int tag;
+    ring_send(1'b0, 0, REG_STATUS, 16'($urandom), 1'b0, tag);
+    ring_wait_answer(tag, status);
+    status_sampled_at = ring_apply_at[tag];
+    skip_check(status[STATUS_FRAME_SKIPPED], status_sampled_at);
+  endtask
+
+  task automatic status_write(logic [15:0] data);
+    int tag;
+    ring_send(1'b1, 0, REG_STATUS, data, 1'b0, tag);
+    if (data[STATUS_FRAME_SKIPPED]) skips.cleared(ring_apply_at[tag]);
   endtask
 
   task automatic clear_status();
-    reg_write(REG_STATUS, 16'hff00);
+    status_write(16'hff00);
   endtask
 
   // sticky bits, then clear them
+  // frame_skipped is cleared at every call, since read_status has checked it.
   task automatic check_sticky(logic [15:0] mask, logic [15:0] expected, string where);
     logic [15:0] status;
     read_status(status);
     if ((status & mask) != (expected & mask))
       fail($sformatf("%s: status sticky bits %04h expected %04h (status %04h)", where, status & mask,
                      expected & mask, status));
-    reg_write(REG_STATUS, mask);
+    status_write(mask | 16'h2000);
   endtask
 
   task automatic wait_status_clear(int bit_index, int limit_ring, string where);
@@ -1112,7 +1197,10 @@
   // load-only run
   task automatic load_command(output int id);
     logic [31:0] rdata;
+    load_run_from = pix_cycle;
+    load_run_to = NEVER;
     access(TARGET_LOAD, 1'b1, 0, 0, 0, 0, 32'h0, 1'b1, rdata);
+    load_run_to = ring_apply_edge + TABLE_DONE_EDGES;
     if (swap_change >= 0) drop_change(swap_change);
     id = post_change(CHANGE_SWAP, shadow_bank, ring_apply_edge + LOAD_NEVER_EDGE,
                      ring_apply_edge + LOAD_SURE_EDGE - 1);
@@ -1172,6 +1260,9 @@
     solver_running = 1'b0;
     solved_bank_valid = 1'b0;
     hist_model_valid = 1'b1;
+    load_run_to = -1;
+    skips.unsure_from(fall - skips.lag_max);
+    pix_blind_until = NEVER;
 
     // Pixels that leave by the 5th edge after the fall are still checked, because the logic is held from the
     // 6th edge at the earliest.
@@ -1195,6 +1286,7 @@
     zero_to = NEVER;
     wait_pix(cycles);
     rst_pix_n = 1'b1;
+    pix_blind_until = pix_edge + ring_pix(HOLD_CLEAR_RING) + 4;
     zero_to = pix_edge + RESET_ACCEPT_EDGE - 2;
     pixel_rise_ring_cycle = ring_cycle;
     pixel_rise_edge = pix_edge;
@@ -1216,10 +1308,13 @@
     fall = ring_cycle;
     ring_checking = 1'b0;
     rst_ring_n = 1'b0;
+    ring_blind_until = NEVER;
     ring_quiet_from = fall + RESET_HELD_EDGE;
     ring_quiet_to = NEVER;
     wait_ring(cycles);
     rst_ring_n = 1'b1;
+    skips.ring_reset(pix_edge + ring_pix(RESET_HELD_EDGE - 2));
+    ring_blind_until = pix_edge + ring_pix(RESET_ACCEPT_EDGE + 1);
     ring_rise_cycle = ring_cycle;
     ring_quiet_to = ring_cycle + RESET_ACCEPT_EDGE - 2;
     staged = apply_config(staged, reset_setting());
@@ -1403,8 +1498,9 @@
     compare_bench_solve("workload");
     drain_pixels();
     read_status(status);
-    if (status[STATUS_LATE_SOF] || status[STATUS_SOLVER_BUSY])
-      fail($sformatf("workload: status %04h after the frames, expected no late SOF and an idle solver", status));
+    if (status[STATUS_LATE_SOF] || status[STATUS_FRAME_SKIPPED] || status[STATUS_SOLVER_BUSY])
+      fail($sformatf("workload: status %04h after the frames, expected no late SOF, no skipped frame and an idle solver",
+                     status));
     if (solves_expected != 3) fail($sformatf("bench: workload expected 3 solves, modelled %0d", solves_expected));
 
     pixels = 0;
@@ -2481,6 +2577,8 @@
     swap_change = id;
     ring_wait_idle();
     started = ring_started;
+    load_run_from = pix_cycle;
+    load_run_to = NEVER;
     ring_send_change(1'b1, 0, REG_ACCESS_GO, {13'h0000, 2'(TARGET_LOAD), 1'b1}, 1'b0, -1, 1'b0, tag);
     while (ring_started <= started) @(ring_start);
     expected_apply = expected_start_edge + ring_apply_delay;
@@ -2490,6 +2588,7 @@
     change_earliest_cycle[id] = expected_apply + LOAD_NEVER_EDGE - 1;
     pixel_release = expected_apply + offset - 1;
     while (ring_requests_sent <= tag) @(ring_sent);
+    load_run_to = ring_apply_edge + TABLE_DONE_EDGES;
     actual_offset = int'(pixel_release + 1 - ring_apply_edge);
   endtask
 
@@ -2860,6 +2959,532 @@
   endtask
 
 
+  // frame_skipped
+  localparam int SKIP_WIDTH = 128;
+  localparam int SKIP_SOLVE = 0;
+  localparam int SKIP_HELD = 1;
+  localparam int SKIP_CLEAR = 2;
+  localparam int SKIP_LOAD = 3;
+  localparam int LOAD_SEARCH = 8;
+
+  int skip_passes;
+  longint measured_busy;
+  longint measured_idle;
+
+  function automatic string run_name(int kind);
+    return kind == SKIP_SOLVE ? "solve" : kind == SKIP_HELD ? "solve with hist_hold" :
+           kind == SKIP_CLEAR ? "clear run" : "load-only run";
+  endfunction
+
+  // two counted lines a frame
+  task automatic skip_commit(bit stats_enable, bit solver_enable, bit hist_hold);
+    int id;
+    wait_commit_done("before a frame_skipped commit");
+    staged.stats_enable = stats_enable;
+    staged.solver_enable = solver_enable;
+    staged.hist_hold = hist_hold;
+    staged.line_count = 2;
+    reg_write(REG_CONTROL, control_word(staged));
+    reg_write(REG_LINE_COUNT, 16'(staged.line_count));
+    commit(id);
+  endtask
+
+  // STATUS is read a while after the model's run, so that a run it missed shows in solver_busy
+  task automatic skip_wait_idle(string where);
+    wait_run_done();
+    wait_pix(int'(ring_pix(STATUS_AGE_RING + 2)));
+    wait_solver_idle(where);
+  endtask
+
+  // Frame A, idle cycles after its last EOL, then frame B, which is counted unless the run after A or hist_held
+  // refuses it. B was skipped when frame_skipped reads 1 after it.
+  task automatic skip_pass(int kind, int idle, bit measure, string where, output bit counted, output bit skipped);
+    int id;
+    int frame_b;
+    longint ended;
+    longint eol;
+    logic [15:0] status;
+
+    skip_wait_idle({where, ": before frame A"});
+    if (kind == SKIP_LOAD)
+      for (int s = 0; s < SECTORS; s++) table_write(PARAM_KNEE, s, skip_passes % 2 ? 400 : 900, 1'b1);
+    if (kind == SKIP_HELD) skip_commit(1'b1, 1'b1, 1'b1);
+    skip_passes++;
+    status_write(16'h3800);
+    ended = count_end_cycle;
+    pixel_release = NEVER;
+    queue_frame(SKIP_WIDTH, 2, 0, idle, PIXEL_VIVID);
+    queue_frame(SKIP_WIDTH, 2, 0, 0, PIXEL_VIVID);
+    frame_b = frame_driven + 2;
+    pixel_release = 0;
+
+    // load command while A is counted, so that its run follows A's clear run
+    if (kind == SKIP_LOAD) begin
+      while (!frame_counting && pixel_queue.size() > 0) @(negedge clk_pix);
+      reg_write(REG_ACCESS_GO, {13'h0000, 2'(TARGET_LOAD), 1'b1});
+      if (!frame_counting) fail($sformatf("bench: %s: load command applied outside frame A", where));
+      if (swap_change >= 0) drop_change(swap_change);
+      id = post_change(CHANGE_SWAP, shadow_bank, NEVER, NEVER);
+      swap_change = id;
+    end
+
+    while (frame_driven < frame_b - 1) @(negedge clk_pix);
+    while (frame_counting) @(negedge clk_pix);
+    eol = count_end_cycle;
+    if (eol == ended) fail($sformatf("%s: frame A was not counted", where));
+    if (kind == SKIP_LOAD) begin
+      change_earliest_cycle[id] = solver_earliest_done;
+      change_certain_cycle[id] = solver_latest_done;
+    end
+
+    // run length through solver_busy
+    if (measure) begin
+      measured_busy = -1;
+      measured_idle = -1;
+      while (measured_idle < 0 && pix_cycle < eol + idle) begin
+        read_status(status);
+        if (status[STATUS_SOLVER_BUSY]) measured_busy = status_sampled_at - eol;
+        else if (measured_busy >= 0) measured_idle = status_sampled_at - eol;
+      end
+      if (measured_idle < 0) fail($sformatf("%s: solver_busy not seen high and then low before frame B", where));
+    end
+
+    // frame B
+    while (frame_driven < frame_b) @(negedge clk_pix);
+    if (pix_cycle != eol + idle + 1)
+      fail($sformatf("bench: %s: SOF of frame B driven %0d cycles after the last counted EOL", where, pix_cycle - eol));
+    wait_pix(SKIP_WIDTH / 2);
+    read_status(status);
+    counted = status[STATUS_FRAME_COUNTED];
+    if (idle > SKIP_WIDTH) begin
+      if (status[STATUS_SOLVER_BUSY]) fail($sformatf("%s: status %04h in frame B, solver still busy", where, status));
+      if (kind != SKIP_CLEAR && status[STATUS_TABLE_READY] == counted)
+        fail($sformatf("%s: status %04h in frame B, table_ready %0d where the frame was %s", where, status,
+                       status[STATUS_TABLE_READY], counted ? "counted" : "refused"));
+    end
+    drain_pixels();
+    wait_run_done();
+    wait_pix(int'(ring_pix(STATUS_AGE_RING + 2)));
+    wait_solver_idle(where);
+    wait_ring(STATUS_AGE_RING);
+    read_status(status);
+    skipped = status[STATUS_FRAME_SKIPPED];
+    if (skipped && counted) fail($sformatf("%s: frame B counted and skipped (status %04h)", where, status));
+    if (status[STATUS_LATE_SOF]) fail($sformatf("%s: late_sof set (status %04h)", where, status));
+    if (kind == SKIP_HELD && !status[STATUS_HIST_HELD])
+      fail($sformatf("%s: status %04h after frame B, expected hist_held", where, status));
+
+    // A frame takes a loaded bank that B left, so that the next table writes do not join its swap. The bins are
+    // clear whether or not B was counted, because the solver is disabled.
+    if (kind == SKIP_LOAD) begin
+      queue_frame(32, 2, 0, 40, PIXEL_VIVID);
+      drain_pixels();
+      if (!change_seen(id)) fail($sformatf("%s: no frame took the loaded bank", where));
+      else if ((change_frame[id] == frame_b) != counted)
+        fail($sformatf("%s: frame B %s, but the loaded bank was taken by the %s frame", where,
+                       counted ? "counted" : "refused", change_frame[id] == frame_b ? "same" : "next"));
+      hist_model_valid = 1'b1;
+    end
+
+    // hold released by a frame that is not counted, then its clear run
+    if (kind == SKIP_HELD) begin
+      skip_commit(1'b1, 1'b1, 1'b0);
+      queue_frame(32, 2, 0, 200, PIXEL_VIVID);
+      drain_pixels();
+      wait_commit_done(where);
+    end
+
+    status_write(16'h2000);
+    read_status(status);
+    if (status[STATUS_FRAME_SKIPPED]) fail($sformatf("%s: frame_skipped still set after a write of 1", where));
+  endtask
+
+  // Both sides of a run's end, in idle cycles after the last counted EOL. Each step is one pass, and the
+  // steps share one call so that the compiled bench stays small.
+  task automatic skip_run_end(int kind, int run_end);
+    bit counted;
+    bit skipped;
+    bit held;
+    int step;
+    int idle;
+    int found;
+    longint low;
+    longint high;
+    string name;
+
+    name = run_name(kind);
+    held = kind == SKIP_HELD;
+    run_exact = 1'b1;
+    run_extra = 0;
+    run_open = 0;
+    found = run_end;
+    step = held ? 2 : 0;
+    while (step < 5) begin
+      idle = step == 0 ? run_end + 300 : step == 2 ? found - 1 : step == 4 ? 4 : found;
+      skip_pass(kind, idle, step == 0, $sformatf("%s, SOF %0d idle cycles after the last counted EOL", name, idle),
+                counted, skipped);
+      if (held && counted) fail($sformatf("%s: frame counted %0d idle cycles after the last counted EOL", name, idle));
+      if (!held && skipped == counted)
+        fail($sformatf("%s: frame %s %0d idle cycles after the last counted EOL, but frame_skipped is %0d", name,
+                       counted ? "counted" : "refused", idle, skipped));
+      case (step)
+
+        // run length through solver_busy
+        // The solver turns idle as the first counted SOF enters stage 8, and the level takes one clk_pix register
+        // and up to four clk_ring cycles to reach STATUS.
+        0: begin
+          if (!counted) fail($sformatf("%s: frame refused %0d idle cycles after the last counted EOL", name, idle));
+          if (kind != SKIP_LOAD && run_cycles - 1 != run_end)
+            fail($sformatf("bench: %s modelled at %0d idle cycles, expected %0d", name, run_cycles - 1, run_end));
+          low = measured_busy - 10 - ring_pix(STATUS_AGE_RING);
+          high = measured_idle - 10;
+          $display("frame_skipped: %s: solver_busy read high %0d and low %0d cycles after the last counted EOL, so the run ends after %0d to %0d idle cycles",
+                   name, measured_busy, measured_idle, low, high);
+          if (kind == SKIP_LOAD) run_open = LOAD_SEARCH;
+          step = kind == SKIP_LOAD ? 1 : 2;
+        end
+
+        // The load-only run waits for the clear run by a margin that the specification leaves open.
+        1: begin
+          if (counted && found == run_end)
+            fail($sformatf("%s: frame counted %0d idle cycles after the last counted EOL, where the load-only run was to follow the clear run",
+                           name, found));
+          if (!counted && found + 1 >= run_end + LOAD_SEARCH)
+            fail($sformatf("%s: frames refused up to %0d idle cycles", name, found));
+          if (counted || found + 1 >= run_end + LOAD_SEARCH) begin
+            run_extra = found - run_end;
+            run_open = 0;
+            step = 2;
+          end else begin
+            found++;
+          end
+        end
+
+        // an identical pass either side of the end
+        2: begin
+          if (!held && (found < low - 2 || found > high + 2))
+            fail($sformatf("%s: run end at %0d idle cycles, solver_busy showed %0d to %0d", name, found, low, high));
+          if (!skipped) fail($sformatf("%s: frame_skipped clear %0d idle cycles after the last counted EOL, one before the end",
+                                       name, idle));
+          step = 3;
+        end
+        3: begin
+          if (skipped) fail($sformatf("%s: frame_skipped set %0d idle cycles after the last counted EOL, %s", name, idle,
+                                      held ? "where hist_held alone refuses the frame" : "after the run's end"));
+          if (held) $display("frame_skipped: %s: SOF skipped at %0d idle cycles and refused for hist_held alone at %0d",
+                             name, found - 1, found);
+          else $display("frame_skipped: %s ends after %0d idle cycles: SOF refused at %0d and counted at %0d", name,
+                        found, found - 1, found);
+          step = 4;
+        end
+
+        // drain window
+        default: begin
+          if (!skipped) fail($sformatf("%s: frame_skipped clear 4 idle cycles after the last counted EOL", name));
+          step = 5;
+        end
+      endcase
+    end
+    run_exact = 1'b0;
+  endtask
+
+  // one SOF refused by a clear run, then the bit read
+  task automatic skip_set(string where);
+    logic [15:0] status;
+    skip_wait_idle(where);
+    queue_frame(32, 2, 0, 30, PIXEL_VIVID);
+    queue_frame(32, 2, 0, 40, PIXEL_VIVID);
+    drain_pixels();
+    wait_ring(STATUS_AGE_RING);
+    read_status(status);
+    if (!status[STATUS_FRAME_SKIPPED])
+      fail($sformatf("%s: SOF 30 idle cycles into a clear run left frame_skipped clear (status %04h)", where, status));
+  endtask
+
+  // frames not counted for another reason alone
+  task automatic skip_other_reasons();
+    int id;
+    logic [15:0] status;
+
+    // statistics off from the SOF that meets the clear run
+    skip_wait_idle("before statistics off");
+    pixel_release = NEVER;
+    queue_frame(SKIP_WIDTH, 2, 0, 30, PIXEL_VIVID);
+    queue_frame(32, 2, 0, 40, PIXEL_VIVID);
+    pixel_release = 0;
+    while (!frame_counting && pixel_queue.size() > 0) @(negedge clk_pix);
+    staged.stats_enable = 1'b0;
+    reg_write(REG_CONTROL, control_word(staged));
+    commit(id);
+    if (!frame_counting) fail("bench: statistics off committed outside the counted frame");
+    drain_pixels();
+    wait_commit_done("statistics off");
+    wait_ring(STATUS_AGE_RING);
+    read_status(status);
+    if (status[STATUS_FRAME_SKIPPED]) fail($sformatf("statistics off in a clear run: frame_skipped set (status %04h)", status));
+
+    // hist_held
+    skip_commit(1'b1, 1'b0, 1'b1);
+    skip_wait_idle("before a held frame");
+    queue_frame(32, 2, 0, 40, PIXEL_VIVID);
+    queue_frame(32, 2, 0, 40, PIXEL_VIVID);
+    drain_pixels();
+    wait_ring(STATUS_AGE_RING);
+    read_status(status);
+    if (!status[STATUS_HIST_HELD] || status[STATUS_FRAME_SKIPPED])
+      fail($sformatf("frame after a held one: status %04h, expected hist_held and no skipped frame", status));
+    skip_commit(1'b1, 1'b0, 1'b0);
+    queue_frame(32, 2, 0, 300, PIXEL_VIVID);
+    drain_pixels();
+    read_status(status);
+    if (status[STATUS_HIST_HELD] || status[STATUS_FRAME_SKIPPED])
+      fail($sformatf("frame that releases hist_held: status %04h, expected neither hist_held nor a skipped frame",
+                     status));
+
+    // late SOF, then a SOF in the clear run that follows it
+    skip_wait_idle("before a late SOF");
+    status_write(16'h2800);
+    queue_frame(32, 1, 0, 10, PIXEL_VIVID);
+    queue_frame(32, 1, 0, 300, PIXEL_VIVID);
+    drain_pixels();
+    wait_ring(STATUS_AGE_RING);
+    read_status(status);
+    if (!status[STATUS_LATE_SOF] || status[STATUS_FRAME_SKIPPED])
+      fail($sformatf("late SOF: status %04h, expected late_sof and no skipped frame", status));
+    skip_wait_idle("before a late SOF and its clear");
+    status_write(16'h2800);
+    queue_frame(32, 1, 0, 10, PIXEL_VIVID);
+    queue_frame(32, 1, 0, 30, PIXEL_VIVID);
+    queue_frame(32, 2, 0, 300, PIXEL_VIVID);
+    drain_pixels();
+    wait_ring(STATUS_AGE_RING);
+    read_status(status);
+    if (!status[STATUS_LATE_SOF] || !status[STATUS_FRAME_SKIPPED])
+      fail($sformatf("SOF in the clear run after a late SOF: status %04h, expected late_sof and frame_skipped", status));
+
+    // writes of 1 to other bits, of 0, then of 1
+    status_write(16'h2000);
+    read_status(status);
+    if (!status[STATUS_LATE_SOF] || status[STATUS_FRAME_SKIPPED])
+      fail($sformatf("write of 1 to frame_skipped: status %04h, expected late_sof alone", status));
+    skip_set("before writes to other bits");
+    status_write(16'h1f00);
+    status_write(16'h0000);
+    read_status(status);
+    if (!status[STATUS_FRAME_SKIPPED] || status[STATUS_LATE_SOF])
+      fail($sformatf("writes of 1f00 and 0000 to STATUS: status %04h, expected frame_skipped alone", status));
+    status_write(16'h2000);
+    read_status(status);
+    if (status[STATUS_FRAME_SKIPPED]) fail($sformatf("write of 1: status %04h, frame_skipped still set", status));
+  endtask
+
+  // SOF sampled offset clk_pix edges from the apply edge of a STATUS write, behind writes of 0 that give the time to
+  // release the words ahead of it
+  task automatic sof_at_clear(logic [15:0] clear, int ahead, int offset, output int actual);
+    int tag;
+    int started;
+    longint apply;
+    ring_wait_idle();
+    started = ring_started;
+    for (int i = 0; i < 7; i++) ring_send_change(1'b1, 0, REG_STATUS, 16'h0000, 1'b0, -1, 1'b0, tag);
+    ring_send_change(1'b1, 0, REG_STATUS, clear, 1'b0, -1, 1'b0, tag);
+    while (ring_started <= started) @(ring_start);
+
+    // each packet takes three clk_ring cycles
+    apply = expected_start_edge + ring_apply_delay + longint'(21.0 * ring_period_ns / pix_period_ns);
+    pixel_release = apply + offset - ahead - 1;
+    if (pixel_release <= pix_cycle) fail("bench: frames against a status write released late");
+    while (ring_requests_sent <= tag) @(ring_sent);
+    actual = int'(pixel_release + ahead + 1 - ring_apply_at[tag]);
+    if (clear[STATUS_FRAME_SKIPPED]) skips.cleared(ring_apply_at[tag]);
+  endtask
+
+  // late SOF, or a SOF in a clear run, against a write of 1 to its bit
+  task automatic skip_collision(bit late, int offset, output bit kept, output int actual);
+    logic [15:0] status;
+    skip_wait_idle("before an event against a status write");
+    status_write(16'h2800);
+    pixel_release = NEVER;
+    if (late) queue_frame(48, 1, 0, 16, PIXEL_VIVID);
+    else queue_frame(32, 2, 0, 16, PIXEL_VIVID);
+    queue_frame(32, 1, 0, 40, PIXEL_VIVID);
+    sof_at_clear(late ? 16'h0800 : 16'h2000, late ? 64 : 80, offset, actual);
+    drain_pixels();
+    pixel_release = 0;
+    wait_ring(STATUS_AGE_RING);
+    read_status(status);
+    kept = late ? status[STATUS_LATE_SOF] : status[STATUS_FRAME_SKIPPED];
+  endtask
+
+  // Set wins over a clear in the same clk_ring cycle. The late_sof event takes the same path from the same
+  // histogram stage, so the offset at which a late SOF first survives the write marks the clk_ring cycle of
+  // the write, and 11 offsets map to each clk_ring cycle. The offsets reached can differ from those asked by an
+  // edge or two, which the probes 5 edges inside the cycle and 6 outside it allow for. The trials share one call.
+  task automatic skip_set_wins();
+    int low;
+    int high;
+    int low_actual;
+    int high_actual;
+    int offset;
+    int actual;
+    int first;
+    int probe[3];
+    bit late;
+    bit kept;
+
+    low = -100;
+    high = -10;
+    probe = '{5, -6, 16};
+    first = 0;
+    for (int trial = 0; trial < 12; trial++) begin
+      late = trial < 9;
+      offset = trial == 0 ? low : trial == 1 ? high : late ? (low + high) / 2 : first + probe[trial - 9];
+      if (!late || trial < 2 || high - low > 1) begin
+        skip_collision(late, offset, kept, actual);
+        if (trial == 0 && kept) fail($sformatf("bench: late SOF %0d edges before a write of 1 survived it", -actual));
+        if (trial == 1 && !kept)
+          fail($sformatf("bench: late SOF %0d edges before a write of 1 was cleared by it", -actual));
+        if (late && kept) begin
+          high = offset;
+          high_actual = actual;
+        end
+        if (late && !kept) begin
+          low = offset;
+          low_actual = actual;
+        end
+        if (!late && kept != (actual >= first))
+          fail($sformatf("refused SOF sampled %0d clk_pix edges before a write of 1 to frame_skipped: bit %0d, expected %0d%s",
+                         -actual, kept, actual >= first,
+                         actual >= first && actual - first <= 10 ? " as set wins in the same cycle" : ""));
+      end
+      if (trial == 8) begin
+        first = high_actual;
+        if (high_actual - low_actual > 3)
+          fail($sformatf("bench: late SOF against a write of 1 not resolved (%0d to %0d edges)", low_actual, high_actual));
+        $display("frame_skipped: a late SOF sampled %0d clk_pix edges before a write of 1 is the first to survive it",
+                 -first);
+      end
+    end
+  endtask
+
+  // Through resets. A pixel reset keeps the ring registers, so the bit stays, and the clear run that it starts
+  // refuses frames. A ring reset returns STATUS to 0 and loses the events of its hold. Both clear it.
+  task automatic skip_resets();
+    int id;
+    logic [15:0] status;
+
+    // pixel reset alone
+    skip_set("before a pixel reset");
+    pixel_reset(PIX_RESET_MIN);
+    status_bit_within(STATUS_RESET_HOLD, 1'b0, HOLD_CLEAR_RING + 6, "reset_hold after a pixel reset");
+    read_status(status);
+    if (!status[STATUS_FRAME_SKIPPED]) fail($sformatf("pixel reset: frame_skipped cleared (status %04h)", status));
+    status_write(16'h2000);
+
+    // The hold clears the pixel end of the event toggle, which one refused SOF has just flipped.
+    skip_commit(1'b1, 1'b0, 1'b0);
+    skip_set("before a pixel reset with frame_skipped cleared");
+    status_write(16'h2000);
+    pixel_reset(PIX_RESET_MIN);
+    status_bit_within(STATUS_RESET_HOLD, 1'b0, HOLD_CLEAR_RING + 6, "reset_hold after a pixel reset");
+    wait_ring(STATUS_AGE_RING);
+    read_status(status);
+    if (status[STATUS_FRAME_SKIPPED]) fail($sformatf("pixel reset: frame_skipped set (status %04h)", status));
+
+    // SOF that takes statistics on in the clear run after a pixel reset
+    pixel_reset(PIX_RESET_MIN);
+    while (ring_cycle < pixel_rise_ring_cycle + HOLD_CLEAR_RING - 1) @(negedge clk_ring);
+    commit_at_offset(COMMIT_SURE_EDGE + 1, 2, 1'b0, id);
+    if (pixel_release + 8 >= pixel_rise_edge + RESET_ACCEPT_EDGE - 1 + CLEAR_CYCLES)
+      fail($sformatf("bench: SOF sampled %0d clk_pix edges after the rise, after the clear", pixel_release + 1 -
+                     pixel_rise_edge));
+    drain_pixels();
+    pixel_release = 0;
+    wait_commit_done("commit in the clear after a pixel reset");
+    if (!change_seen(id) || change_frame[id] != commit_frame)
+      fail("commit in the clear after a pixel reset: not taken by its SOF");
+    wait_ring(STATUS_AGE_RING);
+    read_status(status);
+    if (!status[STATUS_FRAME_SKIPPED])
+      fail($sformatf("SOF in the clear run after a pixel reset: frame_skipped clear (status %04h)", status));
+    status_write(16'h2000);
+
+    // ring reset alone
+    skip_set("before a ring reset");
+    ring_reset(RING_RESET_MIN, 0.0);
+    read_status(status);
+    if (status[STATUS_FRAME_SKIPPED]) fail($sformatf("ring reset: frame_skipped still set (status %04h)", status));
+
+    // SOF refused while the ring logic is in reset
+    skip_wait_idle("before a ring reset over a refused SOF");
+    pixel_release = NEVER;
+    queue_frame(SKIP_WIDTH, 2, 0, 20, PIXEL_VIVID);
+    queue_frame(32, 2, 0, 40, PIXEL_VIVID);
+    ring_reset_start(RING_RESET_MIN + 30, 0, 0.0);
+    wait (!rst_ring_n);
+    pixel_release = pix_cycle;
+    resets_wait();
+    drain_pixels();
+    read_status(status);
+    if (status[STATUS_FRAME_SKIPPED])
+      fail($sformatf("SOF refused during a ring reset: frame_skipped set (status %04h)", status));
+    skip_set("after a ring reset");
+    status_write(16'h2000);
+
+    // both resets
+    skip_set("before both resets");
+    pixel_reset_start(PIX_RESET_MIN, 0);
+    ring_reset_start(RING_RESET_MIN, 0, 0.0);
+    resets_wait();
+    wait_ring(HOLD_CLEAR_RING);
+    read_status(status);
+    if (status[15:8] != 8'h00) fail($sformatf("both resets: status %04h, expected no sticky bit", status));
+    skip_commit(1'b1, 1'b0, 1'b0);
+    skip_set("after both resets");
+    status_write(16'h2000);
+  endtask
+
+  task automatic test_frame_skipped();
+    int id;
+    int long_sectors;
+    int solve_end;
+
+    for (int kind = SKIP_SOLVE; kind <= SKIP_LOAD; kind++) begin
+      skip_wait_idle("before a run's end");
+
+      // Every fourth sector's boundary lies below any solved chroma, so those sectors take the long path.
+      if (kind == SKIP_SOLVE) begin
+        long_sectors = 0;
+        for (int s = 0; s < SECTORS; s += 4) begin
+          table_write(PARAM_KNEE, s, 100, 1'b1);
+          table_write(PARAM_BOUNDARY, s, 100, 1'b1);
+          long_sectors++;
+        end
+        load_command(id);
+      end
+      solve_end = SECTORS * SECTOR_CYCLES + long_sectors * (SECTOR_LONG_CYCLES - SECTOR_CYCLES) + RUN_START_CYCLES - 1;
+
+      // slope and boundary that compress, so that each loaded knee shows
+      if (kind == SKIP_LOAD) begin
+        for (int s = 0; s < SECTORS; s++) begin
+          table_write(PARAM_SLOPE, s, 1200, 1'b1);
+          table_write(PARAM_BOUNDARY, s, 3000, 1'b1);
+        end
+      end else if (kind != SKIP_HELD) begin
+        skip_commit(1'b1, kind == SKIP_SOLVE, 1'b0);
+      end
+
+      // hist_held rises as a held solve ends, three cycles before a SOF could count
+      skip_run_end(kind, kind == SKIP_SOLVE ? solve_end : kind == SKIP_HELD ? solve_end - 3 :
+                         CLEAR_CYCLES + RUN_START_CYCLES - 1);
+    end
+
+    skip_other_reasons();
+    skip_set_wins();
+    skip_resets();
+  endtask
+
+
   // run control
   longint watchdog_cycles;
 
@@ -2905,6 +3530,16 @@
     swap_change = -1;
     solves_expected = 0;
     discards_expected = 0;
+    pix_blind_until = 0;
+    ring_blind_until = 0;
+    load_run_from = 0;
+    load_run_to = -1;
+    held_from = 0;
+    run_exact = 1'b0;
+    run_extra = 0;
+    run_open = 0;
+    run_cycles = 0;
+    skip_passes = 0;
     hist_model_valid = 1'b1;
     input_unknown_from = 0;
     input_known_from = 64'h7fff_ffff_ffff_ffff;
@@ -2925,6 +3560,12 @@
 
     // power-up
     wait_pix(3);
+    // The fields are set after new(), as constructor arguments that called ring_pix came through as 0 in the
+    // compiled bench.
+    skips = new();
+    skips.lag_min = SKIP_PIPE + ring_pix(1);
+    skips.lag_max = SKIP_PIPE + ring_pix(STATUS_AGE_RING + 2);
+    skips.pair_gap = ring_pix(2);
     pixel_reset_start(PIX_RESET_MIN, 0);
     ring_reset_start(RING_RESET_MIN, 0, 0.0);
     resets_wait();
@@ -2939,6 +3580,7 @@
       "ring": test_ring();
       "commit": test_commit();
       "resets": test_resets();
+      "frame_skipped": test_frame_skipped();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
 
diff -ruN a/tb/gce_tb_pkg.sv b/tb/gce_tb_pkg.sv
--- a/tb/gce_tb_pkg.sv	2026-12-27 06:16:09.937137843 +0000
+++ b/tb/gce_tb_pkg.sv	2026-12-27 08:38:27.253516095 +0000
@@ -319,4 +319,67 @@
                                  setting.boundary[sector];
   endfunction
 
+  // frame_skipped events by the clk_pix cycle that drove the refused SOF, kept until a write of 1 or a ring reset
+  class skip_events;
+    longint cycle[$];
+    bit sure[$];
+    longint lag_min;
+    longint lag_max;
+    longint pair_gap;
+
+    // Two events closer than two clk_ring periods can cancel in the toggle, so neither is certain.
+    function void add(longint at, bit certain);
+      int last;
+      last = cycle.size() - 1;
+      if (last >= 0 && at - cycle[last] < pair_gap) begin
+        sure[last] = 1'b0;
+        certain = 1'b0;
+      end
+      cycle.push_back(at);
+      sure.push_back(certain);
+    endfunction
+
+    // bit at a STATUS read sampled on clk_pix edge at
+    function void expected(longint at, output bit must, output bit may, output longint refused);
+      must = 1'b0;
+      may = 1'b0;
+      refused = -1;
+      foreach (cycle[i]) begin
+        if (cycle[i] + lag_min <= at) may = 1'b1;
+        if (sure[i] && cycle[i] + lag_max <= at && !must) begin
+          must = 1'b1;
+          refused = cycle[i];
+        end
+      end
+    endfunction
+
+    // write of 1 applied on clk_pix edge at
+    function void cleared(longint at);
+      for (int i = cycle.size() - 1; i >= 0; i--) begin
+        if (cycle[i] + lag_max <= at) begin
+          cycle.delete(i);
+          sure.delete(i);
+        end else if (cycle[i] + lag_min <= at) begin
+          sure[i] = 1'b0;
+        end
+      end
+    endfunction
+
+    function void unsure_from(longint from);
+      foreach (cycle[i]) if (cycle[i] >= from) sure[i] = 1'b0;
+    endfunction
+
+    // A ring reset clears STATUS, and an event that lands before the ring logic leaves reset is lost.
+    function void ring_reset(longint out_of_reset);
+      for (int i = cycle.size() - 1; i >= 0; i--) begin
+        if (cycle[i] + lag_max < out_of_reset) begin
+          cycle.delete(i);
+          sure.delete(i);
+        end else begin
+          sure[i] = 1'b0;
+        end
+      end
+    endfunction
+  endclass
+
 endpackage
