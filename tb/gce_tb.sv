`timescale 1ns / 1ps

module gce_tb;

  import gce_pkg::*;
  import gce_tb_pkg::*;

  // ports
  logic clk_pix;
  logic clk_ring;
  logic rst_pix_n;
  logic rst_ring_n;
  logic [35:0] pix_in_rgb;
  logic pix_in_de;
  logic pix_in_sof;
  logic pix_in_eol;
  logic [35:0] pix_out_rgb;
  logic pix_out_de;
  logic pix_out_sof;
  logic pix_out_eol;
  logic ring_in_valid;
  logic [15:0] ring_in_data;
  logic ring_out_valid;
  logic [15:0] ring_out_data;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;
  logic node_out_valid;
  logic [15:0] node_out_data;
  logic node_reset;

  gce dut (
    .clk_pix(clk_pix),
    .clk_ring(clk_ring),
    .rst_pix_n(rst_pix_n),
    .rst_ring_n(rst_ring_n),
    .pix_in_rgb(pix_in_rgb),
    .pix_in_de(pix_in_de),
    .pix_in_sof(pix_in_sof),
    .pix_in_eol(pix_in_eol),
    .pix_out_rgb(pix_out_rgb),
    .pix_out_de(pix_out_de),
    .pix_out_sof(pix_out_sof),
    .pix_out_eol(pix_out_eol),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  gce_tb_ring_node node (
    .clk(clk_ring),
    .rst(node_reset),
    .in_valid(ring_out_valid),
    .in_data(ring_out_data),
    .out_valid(node_out_valid),
    .out_data(node_out_data)
  );

  initial begin
    node_reset = 1'b1;
    #50;
    node_reset = 1'b0;
  end

  // run control
  string test_name;
  int seed;
  int failures;
  real pix_period_ns;
  real ring_period_ns;
  longint pix_cycle;
  longint ring_cycle;

  function automatic void fail(string message);
    failures++;
    if (failures <= 20) $display("BENCH FAIL t=%0t pix_cycle=%0d %s", $time, pix_cycle, message);
    if (failures == 20) $display("BENCH FAIL further failures not printed");
  endfunction


  // clocks
  initial begin
    clk_pix = 1'b0;
    clk_ring = 1'b0;
    pix_period_ns = 0.909;
    ring_period_ns = 10.0;
    void'($value$plusargs("period_ns=%f", pix_period_ns));
    void'($value$plusargs("ring_ns=%f", ring_period_ns));
    fork
      forever #(pix_period_ns / 2.0) clk_pix = !clk_pix;
      begin
        #(ring_period_ns * 0.37);
        forever #(ring_period_ns / 2.0) clk_ring = !clk_ring;
      end
    join_none
  end

  initial begin
    pix_cycle = 0;
    ring_cycle = 0;
  end

  always @(posedge clk_ring) ring_cycle++;

  // pixel stream
  localparam int HISTORY = 256;
  localparam int SPEC_LATENCY = 18;

  pixel_word_t pixel_queue[$];
  longint pixel_release;
  pixel_word_t driven_word[HISTORY];
  bit driven_known[HISTORY];
  int driven_frame[HISTORY];
  bit idle_garbage;
  bit check_armed;
  int frame_driven;
  int frame_seen;
  longint input_unknown_from;
  longint input_known_from;
  longint lost_from;
  longint lost_to;

  // latency and throughput
  longint first_in_cycle;
  longint first_out_cycle;
  int measured_latency;
  int scoreboard_latency;
  longint pixels_out;
  bit measure_enable;

  int reference_checked;
  int reference_queued;
  bit identity_expected;

  // output history
  logic [35:0] last_out_rgb;
  bit hold_known;

  function automatic pixel_word_t idle_word();
    pixel_word_t word;
    word.de = 1'b0;
    word.sof = 1'b0;
    word.eol = 1'b0;
    word.rgb = idle_garbage ? 36'({$urandom, $urandom}) : '0;
    word.has_reference = 1'b0;
    word.reference_rgb = '0;
    return word;
  endfunction


  // settings a frame may see
  typedef enum int {
    CHANGE_COMMIT,
    CHANGE_SWAP
  } change_kind_t;

  typedef struct {
    int change_count;
    int change_id[2];
    int candidate_count;
    frame_setting_t candidate[4];
    int candidate_mask[4];
    bit candidate_alive[4];
    bit resolved;
  } frame_record_t;

  frame_setting_t base_setting;
  frame_setting_t shadow_bank;
  frame_record_t frames[int];
  change_kind_t change_kind[int];
  frame_setting_t change_value[int];
  longint change_earliest_cycle[int];
  longint change_certain_cycle[int];
  bit change_open[int];
  int change_frame[int];
  int change_next;
  int pending_changes[$];

  function automatic frame_setting_t apply_change(frame_setting_t setting, int id);
    frame_setting_t value;
    value = change_value[id];
    if (change_kind[id] == CHANGE_COMMIT) begin
      setting.coef = value.coef;
      setting.bypass = value.bypass;
      setting.stats_enable = value.stats_enable;
      setting.solver_enable = value.solver_enable;
      setting.hist_hold = value.hist_hold;
      setting.chroma_shift = value.chroma_shift;
      setting.iir_shift = value.iir_shift;
      setting.percentile = value.percentile;
      setting.knee_fraction = value.knee_fraction;
      setting.line_count = value.line_count;
    end else begin
      setting.knee = value.knee;
      setting.slope = value.slope;
      setting.boundary = value.boundary;
    end
    return setting;
  endfunction

  // change seen by SOFs from certain_cycle on, by none before earliest_cycle
  function automatic int post_change(change_kind_t kind, frame_setting_t value, longint earliest_cycle,
                                     longint certain_cycle);
    int id;
    id = change_next++;
    change_kind[id] = kind;
    change_value[id] = value;
    change_earliest_cycle[id] = earliest_cycle;
    change_open[id] = 1'b0;
    change_certain_cycle[id] = certain_cycle;
    change_frame[id] = -1;
    pending_changes.push_back(id);
    return id;
  endfunction

  function automatic void drop_change(int id);
    foreach (pending_changes[i]) begin
      if (pending_changes[i] == id) begin
        pending_changes.delete(i);
        break;
      end
    end
  endfunction

  function automatic bit change_pending(int id);
    foreach (pending_changes[i]) if (pending_changes[i] == id) return 1'b1;
    return 1'b0;
  endfunction

  function automatic void fold_change(int id, int frame);
    if (!change_pending(id)) return;
    base_setting = apply_change(base_setting, id);
    change_frame[id] = frame;
    drop_change(id);
  endfunction

  // newest candidate setting
  function automatic frame_setting_t newest_setting(int frame);
    frame_record_t record;
    record = frames[frame];
    return record.candidate[record.candidate_count - 1];
  endfunction

  function automatic void start_frame(int frame);
    frame_record_t record;
    int uncertain[$];
    int pending_copy[$];
    pending_copy = pending_changes;
    foreach (pending_copy[i]) begin
      if (pix_cycle >= change_certain_cycle[pending_copy[i]]) fold_change(pending_copy[i], frame);
      else if (pix_cycle >= change_earliest_cycle[pending_copy[i]]) uncertain.push_back(pending_copy[i]);
    end
    if (uncertain.size() > 2) begin
      fail($sformatf("bench: %0d configuration changes open at one SOF", uncertain.size()));
      uncertain = uncertain[0:1];
    end
    record.change_count = uncertain.size();
    foreach (uncertain[i]) record.change_id[i] = uncertain[i];
    record.candidate_count = 1 << uncertain.size();
    for (int mask = 0; mask < record.candidate_count; mask++) begin
      frame_setting_t setting;
      setting = base_setting;
      for (int i = 0; i < record.change_count; i++) begin
        if (mask[i]) setting = apply_change(setting, record.change_id[i]);
      end
      record.candidate[mask] = setting;
      record.candidate_mask[mask] = mask;
      record.candidate_alive[mask] = 1'b1;
    end
    record.resolved = 1'b0;
    frames[frame] = record;
  endfunction

  // Resolve a frame after its last pixel has left. Later frames then lose the candidates that lack its changes.
  function automatic void resolve_frame(int frame);
    frame_record_t record;
    if (!frames.exists(frame)) return;
    record = frames[frame];
    if (record.resolved) return;
    for (int i = 0; i < record.change_count; i++) begin
      bit with_change;
      bit without_change;
      with_change = 1'b0;
      without_change = 1'b0;
      for (int c = 0; c < record.candidate_count; c++) begin
        if (record.candidate_alive[c]) begin
          if (record.candidate_mask[c] >> i & 1) with_change = 1'b1;
          else without_change = 1'b1;
        end
      end
      if (with_change && !without_change) begin
        int id;
        id = record.change_id[i];
        fold_change(id, frame);
        foreach (frames[later]) begin
          if (later > frame && !frames[later].resolved) begin
            for (int j = 0; j < frames[later].change_count; j++) begin
              if (frames[later].change_id[j] == id) begin
                for (int c = 0; c < frames[later].candidate_count; c++) begin
                  if (!(frames[later].candidate_mask[c] >> j & 1)) frames[later].candidate_alive[c] = 1'b0;
                end
              end
            end
          end
        end
      end
    end
    record.resolved = 1'b1;
    frames[frame].resolved = 1'b1;
  endfunction

  function automatic void resolve_before(int frame);
    foreach (frames[f]) if (f < frame && !frames[f].resolved) resolve_frame(f);
  endfunction

  function automatic bit change_seen(int id);
    return change_frame.exists(id) && change_frame[id] >= 0;
  endfunction

  // output pixel against live candidates
  function automatic void check_pixel(int frame, logic [35:0] in_rgb, logic [35:0] out_rgb);
    pixel_result_t result;
    pixel_result_t first;
    int alive;
    int matched;
    if (!frames.exists(frame)) begin
      fail($sformatf("bench: pixel of unknown frame %0d", frame));
      return;
    end
    alive = 0;
    matched = 0;
    for (int c = 0; c < frames[frame].candidate_count; c++) begin
      if (frames[frame].candidate_alive[c]) begin
        result = pixel(frames[frame].candidate[c], value_t'(in_rgb));
        if (alive == 0) first = result;
        alive++;
        if (result.out_rgb == value_t'(out_rgb)) matched++;
        else frames[frame].candidate_alive[c] = 1'b0;
      end
    end
    if (matched == 0) begin
      if (alive == 0) fail($sformatf("pixel frame %0d: no configuration left for the frame, input %09h output %09h",
                                     frame, in_rgb, out_rgb));
      else fail($sformatf("pixel frame %0d: input %09h expected %09h seen %09h (%0d settings tried)",
                          frame, in_rgb, first.out_rgb, out_rgb, alive));
      for (int c = 0; c < frames[frame].candidate_count; c++) frames[frame].candidate_alive[c] = 1'b0;
    end
  endfunction

  // statistics and solver model
  value_t hist_counts[SECTORS][BINS];
  bit hist_model_valid;
  value_t iir_state[SECTORS];
  bit iir_loaded[SECTORS];
  bit frame_counting;
  bit counting_blocked;
  int lines_counted;
  frame_setting_t count_setting;
  bit solver_running;
  longint solver_earliest_done;
  longint solver_latest_done;
  longint count_end_cycle;
  int solves_expected;
  int discards_expected;
  frame_setting_t solved_bank;
  bit solved_bank_valid;
  int swap_change;

  // frame_skipped events
  skip_events skips;
  longint pix_blind_until;
  longint ring_blind_until;
  longint load_run_from;
  longint load_run_to;
  longint held_from;
  longint status_sampled_at;

  // run ends without the margin, for the frame_skipped run
  bit run_exact;
  int run_extra;
  int run_open;
  int run_cycles;

  function automatic longint ring_pix(int cycles);
    return longint'(real'(cycles) * ring_period_ns / pix_period_ns + 0.999);
  endfunction

  // Events during a reset hold may be lost.
  function automatic void skip_event(bit sure);
    skips.add(pix_cycle, sure && pix_cycle >= pix_blind_until && pix_cycle >= ring_blind_until);
  endfunction

  function automatic void skip_check(bit seen, longint at);
    bit must;
    bit may;
    longint refused;
    skips.expected(at, must, may, refused);
    if (seen && !may) fail("frame_skipped set, but no frame was refused since the bit was cleared");
    if (!seen && must)
      fail($sformatf("frame_skipped clear, but the frame whose SOF was driven in pixel cycle %0d was refused", refused));
  endfunction

  function automatic void exact_run(int cycles);
    run_cycles = cycles;
    if (!run_exact) return;
    solver_earliest_done = pix_cycle + cycles + run_extra;
    solver_latest_done = solver_earliest_done + run_open;
  endfunction

  function automatic void clear_hist_model();
    for (int s = 0; s < SECTORS; s++) for (int b = 0; b < BINS; b++) hist_counts[s][b] = 0;
  endfunction

  // solve, returning the run length
  function automatic int solve_model(frame_setting_t setting);
    value_t counts[BINS];
    value_t fresh;
    int cycles;
    cycles = 0;
    for (int s = 0; s < SECTORS; s++) begin
      for (int b = 0; b < BINS; b++) counts[b] = hist_counts[s][b];
      fresh = solve_new(counts, setting.percentile, setting.chroma_shift);
      iir_state[s] = iir_step(iir_state[s], fresh, !iir_loaded[s], setting.iir_shift);
      cycles += rnd(iir_state[s], 8) > shadow_bank.boundary[s] ? SECTOR_LONG_CYCLES : SECTOR_CYCLES;
      knee_slope(iir_state[s], shadow_bank.boundary[s], setting.knee_fraction, shadow_bank.knee[s], shadow_bank.slope[s]);
    end
    for (int s = 0; s < SECTORS; s++) iir_loaded[s] = 1'b1;
    solved_bank = shadow_bank;
    solved_bank_valid = 1'b1;
    return cycles;
  endfunction

  // solver or clear run in progress
  function automatic void start_run(int cycles);
    solver_running = 1'b1;
    solver_earliest_done = pix_cycle + cycles - RUN_MARGIN;
    solver_latest_done = pix_cycle + cycles + RUN_MARGIN;
  endfunction

  function automatic void end_of_count();
    int cycles;
    count_end_cycle = pix_cycle;
    frame_counting = 1'b0;
    if (count_setting.hist_hold) counting_blocked = 1'b1;

    // hist_held rises at the end of the drain, or as the solve ends, three cycles before a SOF could count again
    held_from = pix_cycle + RUN_START_CYCLES - 3;
    if (!count_setting.solver_enable) begin
      if (!count_setting.hist_hold) clear_hist_model();
      start_run(CLEAR_CYCLES + RUN_START_CYCLES);
      exact_run(CLEAR_CYCLES + RUN_START_CYCLES);
      return;
    end
    cycles = solve_model(count_setting);
    solves_expected++;
    if (!count_setting.hist_hold) clear_hist_model();
    start_run(cycles + RUN_START_CYCLES);
    exact_run(cycles + RUN_START_CYCLES);
    held_from = pix_cycle + cycles + RUN_START_CYCLES - 3;
    if (swap_change >= 0) drop_change(swap_change);
    swap_change = post_change(CHANGE_SWAP, shadow_bank, solver_earliest_done, solver_latest_done);
  endfunction

  function automatic void model_sof(int frame);
    frame_setting_t setting;
    bit busy;
    bit discarded;
    bit stats_all;
    bit stats_any;
    bit held;
    bit held_near;
    setting = newest_setting(frame);
    discarded = frame_counting;
    if (frame_counting) begin
      frame_counting = 1'b0;
      discards_expected++;
      clear_hist_model();
    end
    busy = 1'b0;
    if (solver_running) begin
      if (pix_cycle >= solver_latest_done) solver_running = 1'b0;
      else if (pix_cycle < solver_earliest_done) busy = 1'b1;
      else begin
        busy = 1'b1;
        hist_model_valid = 1'b0;
      end
    end

    // refused by a run while the other rules would count it
    stats_all = 1'b1;
    stats_any = 1'b0;
    for (int c = 0; c < frames[frame].candidate_count; c++) begin
      if (frames[frame].candidate_alive[c]) begin
        stats_all &= frames[frame].candidate[c].stats_enable;
        stats_any |= frames[frame].candidate[c].stats_enable;
      end
    end
    held = counting_blocked && pix_cycle >= held_from + RUN_MARGIN;
    held_near = counting_blocked && pix_cycle + SKIP_SURE_MARGIN >= held_from;
    if (!discarded && stats_any && !held &&
        (busy || pix_cycle >= load_run_from && pix_cycle <= load_run_to))
      skip_event(stats_all && !held_near && busy && pix_cycle + SKIP_SURE_MARGIN < solver_earliest_done);
    if (discarded) start_run(CLEAR_CYCLES + RUN_START_CYCLES);
    lines_counted = 0;
    count_setting = setting;
    frame_counting = 1'b0;
    if (counting_blocked && !setting.hist_hold) begin
      counting_blocked = 1'b0;
      clear_hist_model();
      start_run(CLEAR_CYCLES + RUN_START_CYCLES);
    end else begin
      frame_counting = setting.stats_enable && !busy && !counting_blocked && !discarded;
    end
  endfunction

  function automatic void model_pixel(pixel_word_t word);
    pixel_result_t result;
    if (!frame_counting) return;
    result = pixel(count_setting, value_t'(word.rgb));
    if (hist_counts[result.sector_near][result.bin] < 64'hffff_ffff) hist_counts[result.sector_near][result.bin]++;
    if (word.eol) begin
      lines_counted++;
      if (lines_counted == (count_setting.line_count == 0 ? 4096 : count_setting.line_count)) end_of_count();
    end
  endfunction

  // output frames for the throughput
  longint out_frame_first[int];
  longint out_frame_last[int];
  longint out_frame_pixels[int];

  function automatic void check_outputs();
    int index;
    pixel_word_t expected;
    int frame;
    if (!check_armed) return;
    if ($isunknown({pix_out_de, pix_out_sof, pix_out_eol, pix_out_rgb})) begin
      fail($sformatf("output port unknown: de %b sof %b eol %b rgb %09h", pix_out_de, pix_out_sof, pix_out_eol,
                     pix_out_rgb));
      return;
    end
    if (pix_cycle >= zero_from && pix_cycle <= zero_to) begin
      if ({pix_out_de, pix_out_sof, pix_out_eol} != 3'b000 || pix_out_rgb != '0)
        fail($sformatf("during pixel reset expected de/sof/eol 000 and rgb 0, seen %b%b%b %09h", pix_out_de,
                       pix_out_sof, pix_out_eol, pix_out_rgb));
      last_out_rgb = '0;
      hold_known = 1'b1;
      return;
    end
    assert (pix_out_de || !(pix_out_sof || pix_out_eol))
    else fail($sformatf("SOF or EOL without DE at the output: sof %b eol %b", pix_out_sof, pix_out_eol));
    if (!pix_out_de && hold_known && !(pix_cycle >= zero_from - RESET_HELD_EDGE && pix_cycle < zero_from)) begin
      assert (pix_out_rgb == last_out_rgb)
      else fail($sformatf("output data with DE low expected to hold %09h, seen %09h", last_out_rgb, pix_out_rgb));
    end
    if (pix_out_de && measure_enable && first_out_cycle < 0 && first_in_cycle >= 0) begin
      first_out_cycle = pix_cycle;
      measured_latency = int'(first_out_cycle - first_in_cycle);
      if (measured_latency != SPEC_LATENCY) begin
        fail($sformatf("latency expected %0d register stages, seen %0d; later checks use %0d", SPEC_LATENCY,
                       measured_latency, measured_latency));
        if (measured_latency > 0 && measured_latency < HISTORY) scoreboard_latency = measured_latency;
      end
    end
    index = int'((pix_cycle - scoreboard_latency) % HISTORY);
    expected = driven_word[index];

    // SOF and EOL are ignored while DE is low
    expected.sof &= expected.de;
    expected.eol &= expected.de;
    if (driven_known[index]) begin
      if ({pix_out_de, pix_out_sof, pix_out_eol} != {expected.de, expected.sof, expected.eol}) begin
        fail($sformatf("output de/sof/eol expected %b%b%b (input %0d cycles earlier) seen %b%b%b",
                       expected.de, expected.sof, expected.eol, scoreboard_latency, pix_out_de, pix_out_sof,
                       pix_out_eol));
      end else if (pix_out_de) begin
        frame = driven_frame[index];
        if (frame > frame_seen) begin
          resolve_before(frame);
          frame_seen = frame;
        end
        check_pixel(frame, expected.rgb, pix_out_rgb);
        if (expected.has_reference && pix_out_rgb != expected.reference_rgb) begin
          fail($sformatf("pixel against the reference: input %09h expected %09h seen %09h", expected.rgb,
                         expected.reference_rgb, pix_out_rgb));
        end
        if (expected.has_reference) reference_checked++;
        if (identity_expected && pix_out_rgb != expected.rgb)
          fail($sformatf("identity: input %09h left as %09h", expected.rgb, pix_out_rgb));
        if (!out_frame_first.exists(frame)) begin
          out_frame_first[frame] = pix_cycle;
          out_frame_pixels[frame] = 0;
        end
        out_frame_last[frame] = pix_cycle;
        out_frame_pixels[frame]++;
      end
    end
    if (pix_out_de) pixels_out++;
    if (pix_out_de) begin
      last_out_rgb = pix_out_rgb;
      hold_known = 1'b1;
    end
  endfunction

  function automatic void drive_inputs();
    pixel_word_t word;
    int index;
    bit known;
    word = idle_word();
    if (pixel_queue.size() > 0 && pix_cycle >= pixel_release) begin
      word = pixel_queue[0];
      pixel_queue.delete(0);
    end
    pix_in_de = word.de;
    pix_in_sof = word.sof;
    pix_in_eol = word.eol;
    pix_in_rgb = word.rgb;
    known = !(pix_cycle >= input_unknown_from && pix_cycle < input_known_from);
    index = int'(pix_cycle % HISTORY);
    driven_word[index] = word;
    driven_known[index] = known;

    // lost, as the logic is still in reset
    if (!word.de && pix_cycle >= lost_from && pix_cycle <= lost_to) begin
      driven_known[index] = 1'b1;
      word = make_pixel(random_pixel(PIXEL_UNIFORM), 1'b0, 1'($urandom));
      pix_in_de = word.de;
      pix_in_eol = word.eol;
      pix_in_rgb = word.rgb;
      known = 1'b0;
    end

    if (known && word.de && word.sof) begin
      frame_driven++;
      start_frame(frame_driven);
      model_sof(frame_driven);
    end
    driven_frame[index] = frame_driven;
    if (known && word.de) begin
      model_pixel(word);
      if (measure_enable && first_in_cycle < 0) first_in_cycle = pix_cycle;
    end
  endfunction

  always @(negedge clk_pix) begin
    pix_cycle++;
    check_outputs();
    drive_inputs();
  end

  task automatic wait_pix(int cycles);
    repeat (cycles) @(negedge clk_pix);
  endtask

  task automatic wait_ring(int cycles);
    repeat (cycles) @(negedge clk_ring);
  endtask

  task automatic drain_pixels();
    while (pixel_queue.size() > 0) @(negedge clk_pix);
    wait_pix(scoreboard_latency + 2);
    resolve_before(frame_driven + 1);
  endtask

  // random frames
  task automatic queue_frame(int width, int lines, int hblank, int vblank, int kind);
    for (int line = 0; line < lines; line++) begin
      for (int x = 0; x < width; x++) begin
        pixel_queue.push_back(make_pixel(random_pixel(kind), line == 0 && x == 0, x == width - 1));
      end
      for (int x = 0; x < hblank; x++) pixel_queue.push_back(idle_word());
    end
    for (int x = 0; x < vblank; x++) pixel_queue.push_back(idle_word());
  endtask


  // ring master
  localparam int HOPS_TO_NODE = 1;
  localparam int RING_NODES = 2;

  typedef struct {
    logic [15:0] header;
    logic [15:0] data;
    bit lone;
    bit check_data;
    int tag;
    longint sent_cycle;
  } ring_expect_t;

  ring_expect_t ring_expected[$];
  bit ring_unchecked[longint];
  longint ring_sent_cycle[int];
  logic [15:0] ring_answer[int];
  longint ring_apply_at[int];
  bit ring_checking;
  longint pix_edge;
  longint ring_apply_edge;
  logic [15:0] returned_header;
  longint returned_header_cycle;
  bit returned_header_valid;
  bit ring_previous_header;

  initial begin
    pix_edge = 0;
    ring_checking = 1'b1;
    returned_header_valid = 1'b0;
    ring_previous_header = 1'b0;
  end

  always @(posedge clk_pix) pix_edge++;


  function automatic void ring_returned(logic [15:0] header, logic [15:0] data, bit lone, longint cycle);
    ring_expect_t expected;
    if (!ring_checking) return;
    if (ring_unchecked.exists(cycle - RING_NODES)) return;
    if (ring_expected.size() == 0) begin
      fail($sformatf("ring: unexpected packet %04h %04h came back", header, data));
      return;
    end
    expected = ring_expected[0];
    ring_expected.delete(0);
    if (header != expected.header || lone != expected.lone)
      fail($sformatf("ring: expected header %04h%s back, seen %04h%s", expected.header, expected.lone ? " alone" : "",
                     header, lone ? " alone" : ""));
    if (cycle != expected.sent_cycle + RING_NODES)
      fail($sformatf("ring: header %04h took %0d cycles round %0d nodes, expected one each", header,
                     cycle - expected.sent_cycle, RING_NODES));
    if (!lone && expected.check_data && data != expected.data)
      fail($sformatf("ring: data flit behind %04h expected back as %04h, seen %04h", header, expected.data, data));
    if (!lone) ring_answer[expected.tag] = data;
  endfunction

  // returned flits
  always @(negedge clk_ring) begin
    if (!rst_ring_n || !ring_checking) begin
      returned_header_valid = 1'b0;
      ring_previous_header = 1'b0;
    end else begin
      if (returned_header_valid && !(node_out_valid && ring_previous_header)) begin
        ring_returned(returned_header, 16'h0000, 1'b1, returned_header_cycle);
        returned_header_valid = 1'b0;
      end
      if (node_out_valid && ring_previous_header) begin
        ring_returned(returned_header, node_out_data, 1'b0, returned_header_cycle);
        returned_header_valid = 1'b0;
        ring_previous_header = 1'b0;
      end else if (node_out_valid) begin
        returned_header = node_out_data;
        returned_header_cycle = ring_cycle;
        returned_header_valid = 1'b1;
        ring_previous_header = 1'b1;
      end else begin
        ring_previous_header = 1'b0;
      end
    end
    while (ring_checking && ring_expected.size() > 0 && ring_cycle > ring_expected[0].sent_cycle + RING_NODES + 2) begin
      fail($sformatf("ring: packet with header %04h did not come back", ring_expected[0].header));
      ring_expected.delete(0);
    end
    if (rst_ring_n && !ring_out_valid && ring_out_data != 16'h0000)
      fail($sformatf("ring_out_data %04h with ring_out_valid low", ring_out_data));
  end

  // One process drives the ring, and tasks queue their packets for it. Forks inside the tests broke the
  // compiled bench when Verilator split its functions.
  typedef struct {
    bit lone;
    bit write;
    int hop;
    int address;
    logic [15:0] data;
    bit check_data;
    int change;
  } ring_request_t;

  ring_request_t ring_requests[$];
  longint expected_start_edge;
  longint ring_apply_delay;
  int ring_started;
  int ring_requests_sent;
  event ring_start;
  event ring_sent;
  int ring_requests_made;

  initial begin
    ring_request_t request;
    ring_expect_t expected;
    bit checked;
    ring_requests_sent = 0;
    ring_requests_made = 0;
    ring_started = 0;
    forever begin
      @(negedge clk_ring);
      if (ring_requests.size() > 0) begin
        request = ring_requests[0];
        ring_requests.delete(0);
        expected.sent_cycle = ring_cycle;
        expected_start_edge = pix_edge;
        checked = ring_checking;
        ring_started = ring_started + 1;
        -> ring_start;
        ring_in_valid = 1'b1;
        ring_in_data = header_flit(request.write, request.hop, request.address);
        if (!request.lone) begin
          @(negedge clk_ring);
          ring_in_data = request.data;
        end
        @(posedge clk_ring);
        #0.001;
        ring_apply_edge = pix_edge;
        ring_apply_at[ring_requests_sent] = ring_apply_edge;
        ring_apply_delay = ring_apply_edge - expected_start_edge;
        if (request.change >= 0) begin
          change_earliest_cycle[request.change] = ring_apply_edge + COMMIT_NEVER_EDGE;
          if (!change_open[request.change]) change_certain_cycle[request.change] = ring_apply_edge + COMMIT_SURE_EDGE - 1;
        end
        @(negedge clk_ring);
        ring_in_valid = 1'b0;
        ring_in_data = 16'h0000;
        expected.header = header_flit(request.write, request.hop - RING_NODES, request.address);
        expected.data = request.data;
        expected.lone = request.lone;
        expected.check_data = request.write;
        expected.tag = ring_requests_sent;
        if (checked && ring_checking) ring_expected.push_back(expected);
        else begin
          ring_unchecked[expected.sent_cycle] = 1'b1;
          ring_unchecked[expected.sent_cycle + 1] = 1'b1;
        end
        ring_sent_cycle[expected.tag] = expected.sent_cycle;
        ring_requests_sent++;
        -> ring_sent;
      end
    end
  end

  task automatic ring_send(bit write, int hop, int address, logic [15:0] data, bit lone, output int tag);
    ring_send_change(write, hop, address, data, lone, -1, 1'b1, tag);
  endtask

  // packet that may carry a commit
  task automatic ring_send_change(bit write, int hop, int address, logic [15:0] data, bit lone, int change,
                                  bit wait_sent, output int tag);
    ring_request_t request;
    request.change = change;
    request.lone = lone;
    request.write = write;
    request.hop = hop;
    request.address = address;
    request.data = data;
    request.check_data = write;
    tag = ring_requests_made++;
    ring_requests.push_back(request);
    if (wait_sent) while (ring_requests_sent <= tag) @(ring_sent);
  endtask

  task automatic ring_wait_answer(int tag, output logic [15:0] data);
    int waited;
    waited = 0;
    while (!ring_answer.exists(tag) && waited < 20) begin
      @(negedge clk_ring);
      waited++;
    end
    if (!ring_answer.exists(tag)) begin
      fail($sformatf("ring: read answer %0d never came back", tag));
      data = 16'h0000;
    end else begin
      data = ring_answer[tag];
      ring_answer.delete(tag);
    end
  endtask

  task automatic ring_wait_idle();
    while (ring_requests.size() > 0 || ring_requests_sent != ring_requests_made) @(negedge clk_ring);
    wait_ring(RING_NODES + 3);
  endtask

  task automatic ring_flush();
    wait_ring(RING_NODES + 3);
    if (ring_expected.size() != 0) begin
      fail($sformatf("ring: %0d packets did not come back", ring_expected.size()));
      ring_expected.delete();
    end
  endtask

  task automatic reg_write(int address, logic [15:0] data);
    int tag;
    ring_send(1'b1, 0, address, data, 1'b0, tag);
  endtask

  task automatic reg_read(int address, output logic [15:0] data);
    int tag;
    ring_send(1'b0, 0, address, 16'($urandom), 1'b0, tag);
    ring_wait_answer(tag, data);
  endtask

  task automatic node_write(int address, logic [15:0] data);
    int tag;
    ring_send(1'b1, HOPS_TO_NODE, address, data, 1'b0, tag);
  endtask

  task automatic node_read(int address, output logic [15:0] data);
    int tag;
    ring_send(1'b0, HOPS_TO_NODE, address, 16'($urandom), 1'b0, tag);
    ring_wait_answer(tag, data);
  endtask

  // register map
  localparam int REG_ID = 'h000;
  localparam int REG_CONTROL = 'h001;
  localparam int REG_CHROMA_SHIFT = 'h002;
  localparam int REG_IIR_SHIFT = 'h003;
  localparam int REG_PERCENTILE = 'h004;
  localparam int REG_KNEE_FRACTION = 'h005;
  localparam int REG_LINE_COUNT = 'h006;
  localparam int REG_COEF = 'h008;
  localparam int REG_COMMIT = 'h020;
  localparam int REG_STATUS = 'h021;
  localparam int REG_ACCESS_ADDR = 'h030;
  localparam int REG_ACCESS_WDATA_LO = 'h031;
  localparam int REG_ACCESS_WDATA_HI = 'h032;
  localparam int REG_ACCESS_GO = 'h033;
  localparam int REG_ACCESS_RDATA_LO = 'h034;
  localparam int REG_ACCESS_RDATA_HI = 'h035;

  localparam int STATUS_COMMIT_PENDING = 0;
  localparam int STATUS_ACCESS_BUSY = 1;
  localparam int STATUS_RESET_HOLD = 2;
  localparam int STATUS_SOLVER_BUSY = 3;
  localparam int STATUS_TABLE_READY = 4;
  localparam int STATUS_FRAME_COUNTED = 5;
  localparam int STATUS_HIST_HELD = 6;
  localparam int STATUS_WRITE_IGNORED = 8;
  localparam int STATUS_RESET_REFUSED = 9;
  localparam int STATUS_ACCESS_REFUSED = 10;
  localparam int STATUS_LATE_SOF = 11;
  localparam int STATUS_TABLE_SWAPPED = 12;
  localparam int STATUS_FRAME_SKIPPED = 13;

  localparam int TARGET_TABLE = 0;
  localparam int TARGET_HIST = 1;
  localparam int TARGET_LOAD = 2;
  localparam int BANK_SHADOW = 0;
  localparam int BANK_ACTIVE = 1;

  // commit and access timing
  localparam int COMMIT_NEVER_EDGE = 3;
  localparam int COMMIT_SURE_EDGE = 6;
  localparam int TABLE_ACCESS_EDGES = 8;
  localparam int TABLE_DONE_EDGES = 10;
  localparam int LOAD_NEVER_EDGE = -1;
  localparam int LOAD_SURE_EDGE = 1;
  localparam int ACCESS_CLEAR_RING = 4;
  localparam int STATUS_AGE_RING = 4;

  // reset timing
  localparam int PIX_RESET_MIN = 24;
  localparam int RING_RESET_MIN = 4;
  localparam int RESET_HELD_EDGE = 7;
  localparam int RESET_ACCEPT_EDGE = 7;
  localparam int HOLD_SET_RING = 5;
  localparam int HOLD_CLEAR_RING = 9;

  localparam real PI = 3.14159265358979323846;

  // run lengths from the last counted EOL
  localparam int SECTOR_CYCLES = 91;
  localparam int SECTOR_LONG_CYCLES = 115;
  localparam int RUN_START_CYCLES = 10;
  localparam int CLEAR_CYCLES = 128;
  localparam int RUN_MARGIN = 4;
  localparam int SOLVE_MAX_CYCLES = SECTORS * SECTOR_LONG_CYCLES + RUN_START_CYCLES;
  localparam int VBLANK_CYCLES = SOLVE_MAX_CYCLES + 2 * RUN_MARGIN;

  // frame_skipped timing, in clk_pix cycles from the driven SOF
  localparam int SKIP_PIPE = 13;
  localparam int SKIP_SURE_MARGIN = 12;

  frame_setting_t staged;


  // staging registers
  task automatic write_staging(frame_setting_t setting);
    reg_write(REG_CONTROL, control_word(setting));
    reg_write(REG_CHROMA_SHIFT, 16'(setting.chroma_shift));
    reg_write(REG_IIR_SHIFT, 16'(setting.iir_shift));
    reg_write(REG_PERCENTILE, 16'(setting.percentile));
    reg_write(REG_KNEE_FRACTION, 16'(setting.knee_fraction));
    reg_write(REG_LINE_COUNT, 16'(setting.line_count));
    for (int i = 0; i < 9; i++) reg_write(REG_COEF + i, 16'(setting.coef[i]) & 16'h3fff);
    staged = apply_config(staged, setting);
  endtask


  task automatic read_staging_check(frame_setting_t setting, string where);
    logic [15:0] data;
    logic [15:0] expected[15];
    int address[15];
    expected[0] = control_word(setting);
    expected[1] = 16'(setting.chroma_shift);
    expected[2] = 16'(setting.iir_shift);
    expected[3] = 16'(setting.percentile);
    expected[4] = 16'(setting.knee_fraction);
    expected[5] = 16'(setting.line_count);
    for (int i = 0; i < 6; i++) address[i] = REG_CONTROL + i;
    for (int i = 0; i < 9; i++) begin
      expected[6 + i] = 16'(setting.coef[i]);
      expected[6 + i][15:14] = {2{expected[6 + i][13]}};
      address[6 + i] = REG_COEF + i;
    end
    for (int i = 0; i < 15; i++) begin
      reg_read(address[i], data);
      if (data !== expected[i]) fail($sformatf("%s: register %03h expected %04h seen %04h", where, address[i],
                                               expected[i], data));
    end
  endtask

  // commit
  localparam longint NEVER = 64'h7fff_ffff_ffff_ffff;

  task automatic commit(output int id);
    int tag;
    id = post_change(CHANGE_COMMIT, staged, NEVER, NEVER);
    ring_send_change(1'b1, 0, REG_COMMIT, 16'h0001, 1'b0, id, 1'b1, tag);
  endtask

  // queued commit, open when it may or may not be taken
  task automatic commit_queued(bit open, output int id, output int tag);
    id = post_change(CHANGE_COMMIT, staged, NEVER, NEVER);
    change_open[id] = open;
    ring_send_change(1'b1, 0, REG_COMMIT, 16'h0001, 1'b0, id, 1'b0, tag);
  endtask

  // Every STATUS read checks frame_skipped against the frames that the model refused.
  task automatic read_status(output logic [15:0] status);
    int tag;
    ring_send(1'b0, 0, REG_STATUS, 16'($urandom), 1'b0, tag);
    ring_wait_answer(tag, status);
    status_sampled_at = ring_apply_at[tag];
    skip_check(status[STATUS_FRAME_SKIPPED], status_sampled_at);
  endtask

  task automatic status_write(logic [15:0] data);
    int tag;
    ring_send(1'b1, 0, REG_STATUS, data, 1'b0, tag);
    if (data[STATUS_FRAME_SKIPPED]) skips.cleared(ring_apply_at[tag]);
  endtask

  task automatic clear_status();
    status_write(16'hff00);
  endtask

  // sticky bits, then clear them
  // frame_skipped is cleared at every call, since read_status has checked it.
  task automatic check_sticky(logic [15:0] mask, logic [15:0] expected, string where);
    logic [15:0] status;
    read_status(status);
    if ((status & mask) != (expected & mask))
      fail($sformatf("%s: status sticky bits %04h expected %04h (status %04h)", where, status & mask,
                     expected & mask, status));
    status_write(mask | 16'h2000);
  endtask

  task automatic wait_status_clear(int bit_index, int limit_ring, string where);
    logic [15:0] status;
    int waited;
    waited = 0;
    read_status(status);
    while (status[bit_index] && waited < limit_ring) begin
      wait_ring(8);
      waited += 12;
      read_status(status);
    end
    if (status[bit_index]) fail($sformatf("%s: status bit %0d still set after %0d ring cycles", where, bit_index,
                                          limit_ring));
  endtask

  task automatic wait_commit_done(string where);
    wait_status_clear(STATUS_COMMIT_PENDING, 200, where);
  endtask

  // indirect access
  task automatic access(int target, bit write, int sector, int bin, int param, int bank, logic [31:0] wdata,
                        bit fast, output logic [31:0] rdata);
    logic [15:0] data;
    longint go_edge;
    int waited;
    reg_write(REG_ACCESS_ADDR, {2'b00, 1'(bank), 2'(param), 6'(bin), 5'(sector)});
    if (write) begin
      reg_write(REG_ACCESS_WDATA_LO, wdata[15:0]);
      if (target == TARGET_HIST) reg_write(REG_ACCESS_WDATA_HI, wdata[31:16]);
    end
    reg_write(REG_ACCESS_GO, {13'h0000, 2'(target), write});
    go_edge = ring_apply_edge;
    rdata = 32'h0000_0000;
    if (fast) begin
      while (pix_edge < go_edge + TABLE_ACCESS_EDGES) @(negedge clk_pix);
      wait_ring(ACCESS_CLEAR_RING);
      return;
    end
    access_wait($sformatf("access target %0d sector %0d", target, sector), target == TARGET_HIST, rdata);
  endtask

  task automatic access_wait(string where, bit high, output logic [31:0] rdata);
    logic [15:0] data;
    int waited;
    rdata = 32'h0000_0000;
    waited = 0;
    reg_read(REG_ACCESS_GO, data);
    while (data[0] && waited < 4000) begin
      wait_ring(4);
      waited += 9;
      reg_read(REG_ACCESS_GO, data);
    end
    if (data[0]) fail($sformatf("%s: still busy after %0d ring cycles", where, waited));
    reg_read(REG_ACCESS_RDATA_LO, data);
    rdata[15:0] = data;
    if (high) begin
      reg_read(REG_ACCESS_RDATA_HI, data);
      rdata[31:16] = data;
    end
  endtask

  // access done within its bound
  task automatic access_bounded(int target, bit write, int sector, int param, int bank, logic [15:0] wdata,
                                string where, output logic [15:0] rdata, output longint go_edge);
    reg_write(REG_ACCESS_ADDR, {2'b00, 1'(bank), 2'(param), 6'd0, 5'(sector)});
    if (write) reg_write(REG_ACCESS_WDATA_LO, wdata);
    reg_write(REG_ACCESS_GO, {13'h0000, 2'(target), write});
    go_edge = ring_apply_edge;
    while (pix_edge < go_edge + TABLE_DONE_EDGES) @(negedge clk_pix);
    wait_ring(ACCESS_CLEAR_RING);
    expect_register(REG_ACCESS_GO, 16'h0000, $sformatf("%s: access_busy after its bound", where));
    reg_read(REG_ACCESS_RDATA_LO, rdata);
  endtask

  // packet with the held queue head sampled at an offset from its apply edge
  task automatic send_and_release(int address, logic [15:0] data, int offset, output int actual);
    int tag;
    int started;
    longint expected_apply;
    ring_wait_idle();
    started = ring_started;
    ring_send_change(1'b1, 0, address, data, 1'b0, -1, 1'b0, tag);
    while (ring_started <= started) @(ring_start);
    expected_apply = expected_start_edge + ring_apply_delay;
    pixel_release = expected_apply + offset - 1;
    while (ring_requests_sent <= tag) @(ring_sent);
    actual = int'(pixel_release + 1 - ring_apply_edge);
  endtask


  // shadow write
  task automatic table_write(int param, int sector, value_t value, bit fast);
    logic [31:0] rdata;
    access(TARGET_TABLE, 1'b1, sector, 0, param, BANK_SHADOW, 32'(value), fast, rdata);
    if (param == PARAM_KNEE) shadow_bank.knee[sector] = value;
    else if (param == PARAM_SLOPE) shadow_bank.slope[sector] = value;
    else shadow_bank.boundary[sector] = value;
  endtask

  task automatic table_read(int bank, int param, int sector, output value_t value);
    logic [31:0] rdata;
    access(TARGET_TABLE, 1'b0, sector, 0, param, bank, 32'h0, 1'b0, rdata);
    value = value_t'(rdata);
  endtask

  task automatic table_check(int bank, frame_setting_t expected, string where);
    value_t value;
    for (int param = 0; param < 3; param++) begin
      for (int sector = 0; sector < SECTORS; sector++) begin
        table_read(bank, param, sector, value);
        if (value != table_value(expected, param, sector))
          fail($sformatf("%s: %s bank %s of sector %0d expected %0d seen %0d", where, bank ? "active" : "shadow",
                         param == 0 ? "knee" : param == 1 ? "slope" : "boundary", sector,
                         table_value(expected, param, sector), value));
      end
    end
  endtask

  // Table writes are refused while a run is in progress, and that includes the histogram clear after a pixel
  // reset.
  task automatic wait_run_done();
    while (solver_running && pix_cycle < solver_latest_done) @(negedge clk_pix);
  endtask

  task automatic load_shadow(frame_setting_t setting);
    wait_run_done();
    for (int sector = 0; sector < SECTORS; sector++) begin
      table_write(PARAM_KNEE, sector, setting.knee[sector], 1'b1);
      table_write(PARAM_SLOPE, sector, setting.slope[sector], 1'b1);
      table_write(PARAM_BOUNDARY, sector, setting.boundary[sector], 1'b1);
    end
  endtask

  // load-only run
  task automatic load_command(output int id);
    logic [31:0] rdata;
    load_run_from = pix_cycle;
    load_run_to = NEVER;
    access(TARGET_LOAD, 1'b1, 0, 0, 0, 0, 32'h0, 1'b1, rdata);
    load_run_to = ring_apply_edge + TABLE_DONE_EDGES;
    if (swap_change >= 0) drop_change(swap_change);
    id = post_change(CHANGE_SWAP, shadow_bank, ring_apply_edge + LOAD_NEVER_EDGE,
                     ring_apply_edge + LOAD_SURE_EDGE - 1);
    swap_change = id;
  endtask

  // load command whose run may wait
  task automatic load_command_waiting(string where, output int id, output longint go_edge);
    logic [15:0] rdata;
    access_bounded(TARGET_LOAD, 1'b1, 0, 0, 0, 16'h0000, where, rdata, go_edge);
    check_sticky(16'h0600, 16'h0000, where);
    if (swap_change >= 0) drop_change(swap_change);
    id = post_change(CHANGE_SWAP, shadow_bank, go_edge + LOAD_NEVER_EDGE, NEVER);
    swap_change = id;
  endtask

  task automatic hist_read(int sector, int bin, output value_t value);
    logic [31:0] rdata;
    access(TARGET_HIST, 1'b0, sector, bin, 0, 0, 32'h0, 1'b0, rdata);
    value = value_t'(rdata);
  endtask

  task automatic hist_write(int sector, int bin, value_t value);
    logic [31:0] rdata;
    access(TARGET_HIST, 1'b1, sector, bin, 0, 0, 32'(value), 1'b0, rdata);
    hist_counts[sector][bin] = value;
  endtask

  // resets
  longint zero_from;
  longint pixel_rise_ring_cycle;
  longint pixel_rise_edge;
  bit release_after_reset;
  longint zero_to;
  longint ring_quiet_from;
  longint ring_quiet_to;
  longint ring_rise_cycle;

  always @(negedge clk_ring) begin
    if (ring_cycle >= ring_quiet_from && ring_cycle <= ring_quiet_to) begin
      if (ring_out_valid !== 1'b0 || ring_out_data !== 16'h0000)
        fail($sformatf("during ring reset expected ring_out idle and 0, seen %b %04h", ring_out_valid,
                       ring_out_data));
    end
  end

  function automatic void model_pixel_reset(longint fall);
    resolve_before(frame_driven + 1);
    pending_changes.delete();
    swap_change = -1;
    base_setting = reset_setting();
    shadow_bank = reset_setting();
    clear_hist_model();
    for (int s = 0; s < SECTORS; s++) iir_loaded[s] = 1'b0;
    frame_counting = 1'b0;
    counting_blocked = 1'b0;
    solver_running = 1'b0;
    solved_bank_valid = 1'b0;
    hist_model_valid = 1'b1;
    load_run_to = -1;
    skips.unsure_from(fall - skips.lag_max);
    pix_blind_until = NEVER;

    // Pixels that leave by the 5th edge after the fall are still checked, because the logic is held from the
    // 6th edge at the earliest.
    for (longint c = fall - (SPEC_LATENCY - RESET_HELD_EDGE + 1); c <= fall; c++)
      if (c >= 0) driven_known[c % HISTORY] = 1'b0;
    frame_driven++;
    start_frame(frame_driven);
  endfunction

  // Pixel reset. It returns so that the next queued pixel is the first one accepted.
  task automatic pixel_reset(int cycles);
    longint fall;
    @(negedge clk_pix);
    fall = pix_edge;
    rst_pix_n = 1'b0;
    hold_known = 1'b0;
    input_unknown_from = fall;
    input_known_from = 64'h7fff_ffff_ffff_ffff;
    model_pixel_reset(fall);
    zero_from = fall + RESET_HELD_EDGE;
    zero_to = NEVER;
    wait_pix(cycles);
    rst_pix_n = 1'b1;
    pix_blind_until = pix_edge + ring_pix(HOLD_CLEAR_RING) + 4;
    zero_to = pix_edge + RESET_ACCEPT_EDGE - 2;
    pixel_rise_ring_cycle = ring_cycle;
    pixel_rise_edge = pix_edge;
    input_known_from = pix_edge + RESET_ACCEPT_EDGE - 1;
    lost_from = pix_edge;
    lost_to = pix_edge + RESET_ACCEPT_EDGE - 3;
    if (release_after_reset) pixel_release = input_known_from;
    release_after_reset = 1'b0;
    start_run(CLEAR_CYCLES + RESET_ACCEPT_EDGE + 2);
    wait_pix(RESET_ACCEPT_EDGE - 2);
    @(posedge clk_pix);
  endtask

  // ring reset
  task automatic ring_reset(int cycles, real phase_ns);
    longint fall;
    @(negedge clk_ring);
    #(phase_ns);
    fall = ring_cycle;
    ring_checking = 1'b0;
    rst_ring_n = 1'b0;
    ring_blind_until = NEVER;
    ring_quiet_from = fall + RESET_HELD_EDGE;
    ring_quiet_to = NEVER;
    wait_ring(cycles);
    rst_ring_n = 1'b1;
    skips.ring_reset(pix_edge + ring_pix(RESET_HELD_EDGE - 2));
    ring_blind_until = pix_edge + ring_pix(RESET_ACCEPT_EDGE + 1);
    ring_rise_cycle = ring_cycle;
    ring_quiet_to = ring_cycle + RESET_ACCEPT_EDGE - 2;
    staged = apply_config(staged, reset_setting());
    wait_ring(RESET_ACCEPT_EDGE - 2);
    ring_expected.delete();
    ring_answer.delete();
    ring_checking = 1'b1;
  endtask

  // reset services
  bit pixel_reset_busy;
  bit pixel_reset_request;
  int pixel_reset_length;
  int pixel_reset_delay;
  bit ring_reset_busy;
  bit ring_reset_request;
  int ring_reset_length;
  int ring_reset_delay;
  real ring_reset_phase;

  initial begin
    pixel_reset_busy = 1'b0;
    pixel_reset_request = 1'b0;
    forever begin
      @(negedge clk_pix);
      if (pixel_reset_request) begin
        pixel_reset_request = 1'b0;
        wait_pix(pixel_reset_delay);
        pixel_reset(pixel_reset_length);
        pixel_reset_busy = 1'b0;
      end
    end
  end

  initial begin
    ring_reset_busy = 1'b0;
    ring_reset_request = 1'b0;
    forever begin
      @(negedge clk_ring);
      if (ring_reset_request) begin
        ring_reset_request = 1'b0;
        wait_ring(ring_reset_delay);
        ring_reset(ring_reset_length, ring_reset_phase);
        ring_reset_busy = 1'b0;
      end
    end
  end

  task automatic pixel_reset_start(int cycles, int delay);
    pixel_reset_length = cycles;
    pixel_reset_delay = delay;
    pixel_reset_busy = 1'b1;
    pixel_reset_request = 1'b1;
  endtask

  task automatic ring_reset_start(int cycles, int delay, real phase_ns);
    ring_reset_length = cycles;
    ring_reset_delay = delay;
    ring_reset_phase = phase_ns;
    ring_reset_busy = 1'b1;
    ring_reset_request = 1'b1;
  endtask

  task automatic resets_wait();
    while (pixel_reset_busy || ring_reset_busy) @(posedge clk_pix);
  endtask

  // model test cases
  localparam int CASE_WORDS = 11 + 3 * SECTORS + 5;
  localparam int CASE_PIXELS_MAX = 8192;

  logic [31:0] case_config[CASE_WORDS];
  logic [87:0] case_pixels[CASE_PIXELS_MAX];
  logic [31:0] case_solve[2 * SECTORS];
  logic [31:0] case_count[1];
  int case_width;

  task automatic read_case(string name, bit with_solve, output int count, output frame_setting_t setting);
    case_count[0] = 32'hffff_ffff;
    $readmemh({"tests/cases/", name, ".count.hex"}, case_count);
    $readmemh({"tests/cases/", name, ".config.hex"}, case_config);
    count = int'(case_count[0]);
    if (case_count[0] > CASE_PIXELS_MAX || case_count[0] == 0) begin
      fail($sformatf("case %s: pixel count %0d not readable or over %0d", name, case_count[0], CASE_PIXELS_MAX));
      count = 0;
    end
    if (count > 0) $readmemh({"tests/cases/", name, ".pixels.hex"}, case_pixels, 0, count - 1);
    if (with_solve) $readmemh({"tests/cases/", name, ".solve.hex"}, case_solve);
    setting = reset_setting();
    for (int i = 0; i < 9; i++) setting.coef[i] = value_t'(signed'(case_config[i]));
    setting.bypass = case_config[9][0];
    setting.chroma_shift = int'(case_config[10]);
    for (int s = 0; s < SECTORS; s++) begin
      setting.knee[s] = value_t'(case_config[11 + s]);
      setting.slope[s] = value_t'(case_config[11 + SECTORS + s]);
      setting.boundary[s] = value_t'(case_config[11 + 2 * SECTORS + s]);
    end
    setting.percentile = value_t'(case_config[11 + 3 * SECTORS]);
    setting.iir_shift = int'(case_config[12 + 3 * SECTORS]);
    setting.knee_fraction = value_t'(case_config[13 + 3 * SECTORS]);
    setting.line_count = int'(case_config[14 + 3 * SECTORS]);
    case_width = int'(case_config[15 + 3 * SECTORS]);
    $display("case %s: %0d pixels, width %0d", name, count, case_width);
  endtask

  // case pixels in lines of 64 unless the case gives a width
  task automatic queue_case(int count, int hblank);
    int width;
    pixel_word_t word;
    width = case_width > 0 ? case_width : 64;
    for (int i = 0; i < count; i++) begin
      word = make_pixel(case_pixels[i][71:36], i == 0, (i % width) == width - 1 || (case_width == 0 && i == count - 1));
      word.has_reference = 1'b1;
      word.reference_rgb = case_pixels[i][35:0];
      reference_queued++;
      pixel_queue.push_back(word);
      if ((i % width) == width - 1) for (int x = 0; x < hblank; x++) pixel_queue.push_back(idle_word());
    end
  endtask

  // table and configuration through the ring
  task automatic install_setting(frame_setting_t setting);
    int id;
    load_shadow(setting);
    load_command(id);
    write_staging(setting);
    commit(id);
    check_sticky(16'h0700, 16'h0000, "table load and commit");
  endtask

  function automatic void compare_bench_solve(string name);
    for (int s = 0; s < SECTORS; s++) begin
      if (solved_bank.knee[s] != value_t'(case_solve[s]) || solved_bank.slope[s] != value_t'(case_solve[SECTORS + s]))
        fail($sformatf("bench: case %s sector %0d solved by the bench as %0d/%0d, by the case as %0d/%0d", name, s,
                       solved_bank.knee[s], solved_bank.slope[s], case_solve[s], case_solve[SECTORS + s]));
    end
  endfunction

  task automatic compare_solve(string name);
    value_t value;
    for (int s = 0; s < SECTORS; s++) begin
      table_read(BANK_SHADOW, PARAM_KNEE, s, value);
      if (value != value_t'(case_solve[s]))
        fail($sformatf("case %s: solved knee of sector %0d expected %0d seen %0d", name, s, case_solve[s], value));
      if (solved_bank_valid && solved_bank.knee[s] != value_t'(case_solve[s]))
        fail($sformatf("bench: case %s knee %0d of the bench solver %0d against the case %0d", name, s,
                       solved_bank.knee[s], case_solve[s]));
      table_read(BANK_SHADOW, PARAM_SLOPE, s, value);
      if (value != value_t'(case_solve[SECTORS + s]))
        fail($sformatf("case %s: solved slope of sector %0d expected %0d seen %0d", name, s, case_solve[SECTORS + s],
                       value));
      if (solved_bank_valid && solved_bank.slope[s] != value_t'(case_solve[SECTORS + s]))
        fail($sformatf("bench: case %s slope %0d of the bench solver %0d against the case %0d", name, s,
                       solved_bank.slope[s], case_solve[SECTORS + s]));
    end
  endtask

  // workload
  task automatic test_workload();
    frame_setting_t setting;
    int count;
    int id;
    longint pixels;
    longint cycles;
    logic [15:0] status;
    read_case("workload", 1'b1, count, setting);
    setting.stats_enable = 1'b1;
    setting.solver_enable = 1'b0;
    load_shadow(setting);
    load_command(id);
    setting.solver_enable = 1'b1;
    write_staging(setting);
    commit(id);
    wait_ring(2);
    check_sticky(16'h0700, 16'h0000, "workload setup");

    queue_case(count, 0);
    for (int x = 0; x < VBLANK_CYCLES; x++) pixel_queue.push_back(idle_word());
    for (int frame = 0; frame < 2; frame++) queue_frame(64, setting.line_count, 0, VBLANK_CYCLES, PIXEL_VIVID);
    while (solves_expected == 0) @(negedge clk_pix);
    compare_bench_solve("workload");
    drain_pixels();
    read_status(status);
    if (status[STATUS_LATE_SOF] || status[STATUS_FRAME_SKIPPED] || status[STATUS_SOLVER_BUSY])
      fail($sformatf("workload: status %04h after the frames, expected no late SOF, no skipped frame and an idle solver",
                     status));
    if (solves_expected != 3) fail($sformatf("bench: workload expected 3 solves, modelled %0d", solves_expected));

    pixels = 0;
    cycles = 0;
    foreach (out_frame_first[f]) begin
      pixels += out_frame_pixels[f];
      cycles += out_frame_last[f] - out_frame_first[f] + 1;
    end
    if (cycles == 0) fail("workload: no output frame seen");
    else $display("FIGURE pixels_per_cycle %0.4f", real'(pixels) / real'(cycles));
    $display("FIGURE latency_cycles %0d", measured_latency);
  endtask

  // pixels
  task automatic test_pixels();
    string names[5];
    frame_setting_t setting;
    int count;
    names = '{"rounding", "random", "corners", "midsector", "letterbox"};
    foreach (names[n]) begin
      read_case(names[n], 1'b0, count, setting);
      install_setting(setting);
      wait_ring(2);
      queue_case(count, n % 3);
      queue_frame(8, 2, 1, 40, PIXEL_CORNER);
      drain_pixels();
      pixel_reset(PIX_RESET_MIN);
    end

    // bypass
    read_case("random_bypass", 1'b0, count, setting);
    install_setting(setting);
    wait_ring(2);
    queue_case(count, 0);
    queue_frame(32, 8, 0, 40, PIXEL_VIVID);
    drain_pixels();
    pixel_reset(PIX_RESET_MIN);

    // identity table
    identity_expected = 1'b1;
    queue_frame(64, 8, 2, 40, PIXEL_VIVID);
    queue_frame(64, 8, 2, 40, PIXEL_CORNER);
    drain_pixels();
    identity_expected = 1'b0;
    if (reference_checked != reference_queued)
      fail($sformatf("bench: %0d case pixels queued, %0d compared", reference_queued, reference_checked));

    pixels_at_sector_edges();
    pixel_reset(PIX_RESET_MIN);
    loads_while_busy();
  endtask

  // pixel at an exact hue angle
  function automatic bit pixel_at_angle(frame_setting_t setting, int angle, value_t min_chroma,
                                        output logic [35:0] rgb);
    pixel_result_t result;
    real theta;
    real magnitude;
    real luma;
    real a;
    real b;
    real channel[3];
    bit in_range;
    rgb = '0;
    for (int attempt = 0; attempt < 4000; attempt++) begin
      theta = (real'(angle) + real'(random_range(-1000, 1000)) / 1000.0) * 2.0 * PI / 1024.0;
      magnitude = real'(random_range(1300, 1900));
      luma = real'(random_range(1200, 2900));
      a = magnitude * $cos(theta);
      b = magnitude * $sin(theta);
      channel[0] = luma + 1.25 * a + 0.5 * b;
      channel[1] = luma - 0.75 * a + 0.5 * b;
      channel[2] = luma + 0.25 * a - 1.5 * b;
      in_range = 1'b1;
      for (int col = 0; col < 3; col++) if (channel[col] < 0.0 || channel[col] > 4095.0) in_range = 1'b0;
      if (in_range) begin
        rgb = {12'(int'(channel[0])), 12'(int'(channel[1])), 12'(int'(channel[2]))};
        result = pixel(setting, value_t'(rgb));
        if (result.angle == angle && result.chroma >= min_chroma) return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // sector edges and nearest-sector ties, one step either side
  task automatic pixels_at_sector_edges();
    frame_setting_t setting;
    logic [35:0] rgb;
    logic [35:0] edge_rgb[$];
    pixel_result_t result;
    bit compared[int];
    int span;
    int angle;
    int width;
    int last;

    span = 1024 / SECTORS;
    setting = reset_setting();
    for (int s = 0; s < SECTORS; s++) begin
      setting.knee[s] = s % 2 ? 700 : 400;
      setting.slope[s] = s % 2 ? 1600 : 600;
      setting.boundary[s] = s % 2 ? 1100 : 800;
    end
    setting.stats_enable = 1'b1;
    setting.hist_hold = 1'b1;
    for (int k = 0; k < SECTORS; k++) begin
      for (int step = -1; step <= 1; step++) begin
        for (int tie = 0; tie < 2; tie++) begin
          angle = (k * span + tie * span / 2 + step + 1024) % 1024;
          if (pixel_at_angle(setting, angle, 1200, rgb)) edge_rgb.push_back(rgb);
          else fail($sformatf("bench: no pixel found at hue angle %0d", angle));
        end
      end
    end

    width = 16;
    last = edge_rgb.size() - 1;
    setting.line_count = (last + width) / width;
    install_setting(setting);
    wait_ring(2);
    foreach (edge_rgb[i]) pixel_queue.push_back(make_pixel(edge_rgb[i], i == 0, i % width == width - 1 || i == last));
    for (int x = 0; x < 60; x++) pixel_queue.push_back(idle_word());
    drain_pixels();
    foreach (edge_rgb[i]) begin
      result = pixel(setting, value_t'(edge_rgb[i]));
      if (!compared.exists(result.sector_near * BINS + result.bin)) begin
        compared[result.sector_near * BINS + result.bin] = 1'b1;
        hist_compare(result.sector_near, result.bin, $sformatf("nearest sector at hue angle %0d", result.angle));
      end
    end
  endtask

  // load commands while busy
  task automatic loads_while_busy();
    frame_setting_t setting;
    int id;
    longint go_edge;
    int sector;
    int bin;
    logic [15:0] status;

    setting = compressing_setting();
    install_setting(setting);
    queue_frame(64, 2, 0, 40, PIXEL_VIVID);
    drain_pixels();
    load_shadow(compressing_setting());
    setting.stats_enable = 1'b1;
    setting.line_count = 6;
    write_staging(setting);
    commit(id);
    wait_ring(2);

    // while a frame is counted
    queue_frame(128, 6, 0, 300, PIXEL_VIVID);
    while (!frame_counting) @(negedge clk_pix);
    wait_pix(40);
    load_command_waiting("load command while a frame is counted", id, go_edge);
    read_status(status);
    if (!status[STATUS_FRAME_COUNTED] || status[STATUS_TABLE_READY])
      fail($sformatf("load command while a frame is counted: status %04h, expected the frame counted and no table_ready",
                     status));
    while (frame_counting) @(negedge clk_pix);
    change_certain_cycle[id] = solver_latest_done + 1;

    // during the clear-only run after the next frame
    queue_frame(256, 6, 0, 300, PIXEL_VIVID);
    while (!frame_counting) @(negedge clk_pix);
    wait_pix(30);
    for (int s = 0; s < SECTORS; s += 4) table_write(PARAM_KNEE, s, value_t'(random_range(200, 600)), 1'b1);
    if (!frame_counting) fail("bench: the counted frame ended before its table writes");
    while (frame_counting) @(negedge clk_pix);
    load_command_waiting("load command during a clear-only run", id, go_edge);
    if (go_edge < count_end_cycle + RUN_START_CYCLES + RUN_MARGIN ||
        go_edge + TABLE_DONE_EDGES > count_end_cycle + RUN_START_CYCLES + CLEAR_CYCLES - RUN_MARGIN)
      fail($sformatf("bench: load command applied %0d clk_pix edges after the last counted EOL, outside the clear",
                     go_edge - count_end_cycle));
    change_certain_cycle[id] = solver_latest_done + 1;
    queue_frame(64, 6, 0, 40, PIXEL_VIVID);
    busiest_bin(setting, sector, bin);
    drain_pixels();
    check_sticky(16'h1f00, 16'h1000, "load commands while busy");
    wait_run_done();
    hist_compare(sector, bin, "bins after a clear-only run");
  endtask

  // pixel for a given bin, near a seed colour
  function automatic logic [35:0] find_pixel(frame_setting_t setting, int sector, int bin, logic [35:0] seed);
    pixel_result_t result;
    logic [35:0] trial;
    int spread;
    for (int attempt = 0; attempt < 200000; attempt++) begin
      spread = attempt < 20000 ? 96 : 4095;
      for (int col = 0; col < 3; col++) begin
        int value;
        value = int'(seed[col * 12 +: 12]) + random_range(-spread, spread);
        trial[col * 12 +: 12] = 12'(value < 0 ? 0 : value > 4095 ? 4095 : value);
      end
      result = pixel(setting, value_t'(trial));
      if (result.sector_near == sector && result.bin == bin) return trial;
    end
    fail($sformatf("bench: no pixel found for sector %0d bin %0d", sector, bin));
    return seed;
  endfunction

  function automatic void queue_hit(logic [35:0] rgb, ref int position, input int width);
    pixel_queue.push_back(make_pixel(rgb, position == 0, position % width == width - 1));
    position++;
  endfunction

  task automatic hist_compare(int sector, int bin, string where);
    value_t value;
    if (!hist_model_valid) fail($sformatf("bench: %s: a SOF met the solver's end, so the bins are not known", where));
    hist_read(sector, bin, value);
    if (value != hist_counts[sector][bin])
      fail($sformatf("%s: histogram sector %0d bin %0d expected %0d seen %0d", where, sector, bin,
                     hist_counts[sector][bin], value));
  endtask

  // histogram
  task automatic test_histogram();
    frame_setting_t setting;
    int id;
    int width;
    int position;
    int target_sector[4];
    int target_bin[4];
    logic [35:0] target_rgb[4];
    logic [35:0] partner_rgb[4];
    pixel_result_t result;
    value_t value;
    logic [31:0] raw;
    logic [15:0] data;
    logic [15:0] status;

    width = 64;
    setting = reset_setting();
    setting.stats_enable = 1'b1;
    setting.hist_hold = 1'b1;
    setting.chroma_shift = 4;
    setting.line_count = 6;
    write_staging(setting);
    commit(id);
    wait_ring(2);

    for (int t = 0; t < 4; t++) begin
      do begin
        target_rgb[t] = random_pixel(PIXEL_UNIFORM);
        result = pixel(setting, value_t'(target_rgb[t]));
      end while (result.bin < 2 || result.bin > 61);
      target_sector[t] = result.sector_near;
      target_bin[t] = result.bin;
      partner_rgb[t] = find_pixel(setting, result.sector_near, result.bin ^ 1, target_rgb[t]);
    end

    // hits 1 to 5 pixels apart, same bin and other half of the word
    position = 0;
    for (int t = 0; t < 4; t++) begin
      for (int distance = 1; distance <= 5; distance++) begin
        for (int repeat_index = 0; repeat_index < 3; repeat_index++) begin
          queue_hit(target_rgb[t], position, width);
          for (int gap = 1; gap < distance; gap++) queue_hit(random_pixel(PIXEL_UNIFORM), position, width);
        end
        for (int repeat_index = 0; repeat_index < 3; repeat_index++) begin
          queue_hit(repeat_index % 2 ? partner_rgb[t] : target_rgb[t], position, width);
          for (int gap = 1; gap < distance; gap++) queue_hit(random_pixel(PIXEL_UNIFORM), position, width);
        end
      end
    end
    while (position < width * setting.line_count) queue_hit(target_rgb[position % 4], position, width);
    for (int x = 0; x < 200; x++) pixel_queue.push_back(idle_word());
    drain_pixels();
    read_status(status);
    if (!status[STATUS_HIST_HELD] || status[STATUS_FRAME_COUNTED] || status[STATUS_SOLVER_BUSY])
      fail($sformatf("hold with the solver disabled: status %04h, expected hist_held alone", status));

    for (int t = 0; t < 4; t++) begin
      hist_compare(target_sector[t], target_bin[t], "distance hits");
      hist_compare(target_sector[t], target_bin[t] ^ 1, "neighbour half");
    end
    for (int i = 0; i < 6; i++) hist_compare(random_range(0, SECTORS - 1), random_range(0, BINS - 1), "random bin");

    // hold released, bins cleared
    setting.hist_hold = 1'b0;
    write_staging(setting);
    commit(id);
    wait_ring(2);
    queue_frame(8, 1, 0, 20, PIXEL_UNIFORM);
    drain_pixels();
    hist_compare(target_sector[0], target_bin[0], "hold released");
    setting.hist_hold = 1'b1;
    write_staging(setting);
    commit(id);

    // saturation from seeded counts
    hist_write(target_sector[0], target_bin[0], 64'hffff_fffd);
    hist_write(target_sector[0], target_bin[0] ^ 1, 64'hffff_fffe);
    hist_write(target_sector[1], target_bin[1], 64'hffff_ffff);
    hist_compare(target_sector[0], target_bin[0], "seeded bin");
    position = 0;
    for (int i = 0; i < width * setting.line_count; i++) begin
      case (i % 8)
        0, 1, 2: queue_hit(target_rgb[0], position, width);
        3: queue_hit(partner_rgb[0], position, width);
        4: queue_hit(target_rgb[1], position, width);
        default: queue_hit(random_pixel(PIXEL_UNIFORM), position, width);
      endcase
    end

    // access during a counted frame
    while (pixel_queue.size() > width * setting.line_count - 40) @(negedge clk_pix);
    reg_write(REG_ACCESS_ADDR, {2'b00, 1'b0, 2'b00, 6'(target_bin[2]), 5'(target_sector[2])});
    reg_write(REG_ACCESS_GO, {13'h0000, 2'(TARGET_HIST), 1'b0});
    read_status(status);
    if (!status[STATUS_FRAME_COUNTED] || !status[STATUS_ACCESS_BUSY])
      fail($sformatf("histogram read during a counted frame: status %04h, expected frame_counted and access_busy", status));
    reg_write(REG_ACCESS_ADDR, 16'h0000);
    reg_write(REG_ACCESS_GO, 16'h0003);
    expect_register(REG_ACCESS_ADDR, {2'b00, 1'b0, 2'b00, 6'(target_bin[2]), 5'(target_sector[2])}, "access registers while busy");
    check_sticky(16'h0100, 16'h0100, "access writes while busy");
    wait_status_clear(STATUS_ACCESS_BUSY, 2000, "histogram read during a counted frame");
    if (pixel_queue.size() > 0) fail("histogram read served while the frame was being counted");
    reg_read(REG_ACCESS_RDATA_LO, data);
    raw[15:0] = data;
    reg_read(REG_ACCESS_RDATA_HI, data);
    raw[31:16] = data;
    if (value_t'(raw) != hist_counts[target_sector[2]][target_bin[2]])
      fail($sformatf("histogram read during a frame: expected %0d seen %0d", hist_counts[target_sector[2]][target_bin[2]],
                     raw));
    drain_pixels();
    for (int t = 0; t < 4; t++) begin
      hist_compare(target_sector[t], target_bin[t], "saturation");
      hist_compare(target_sector[t], target_bin[t] ^ 1, "saturation neighbour");
    end
    check_sticky(16'h1f00, 16'h0000, "histogram");

    // every count bit in both word halves
    for (int swap = 0; swap < 2; swap++) begin
      hist_write(target_sector[3], target_bin[3] & ~1, swap ? 32'hc3a5_6916 : 32'h3c5a_96e9);
      hist_write(target_sector[3], target_bin[3] | 1, swap ? 32'h3c5a_96e9 : 32'hc3a5_6916);
      hist_compare(target_sector[3], target_bin[3] & ~1, "even half of a word");
      hist_compare(target_sector[3], target_bin[3] | 1, "odd half of a word");
    end

    // refused access and clear after reset
    access(TARGET_HIST, 1'b0, SECTORS, 0, 0, 0, 32'h0, 1'b0, raw);
    check_sticky(16'h0400, 16'h0400, "histogram sector out of range");
    pixel_reset(PIX_RESET_MIN);
    hist_compare(target_sector[0], target_bin[0], "after pixel reset");
    hist_compare(target_sector[1], target_bin[1], "after pixel reset");

    // one counted line whose only pixel is the SOF
    setting.line_count = 1;
    write_staging(setting);
    commit(id);
    wait_ring(2);
    wait_run_done();
    pixel_queue.push_back(make_pixel(target_rgb[2], 1'b1, 1'b1));
    for (int x = 0; x < 16; x++) pixel_queue.push_back(make_pixel(partner_rgb[3], 1'b0, x == 15));
    for (int x = 0; x < 40; x++) pixel_queue.push_back(idle_word());
    drain_pixels();
    read_status(status);
    if (!status[STATUS_HIST_HELD]) fail($sformatf("frame of one counted pixel: status %04h, expected hist_held", status));
    result = pixel(setting, value_t'(target_rgb[2]));
    hist_compare(result.sector_near, result.bin, "frame of one counted pixel");
    result = pixel(setting, value_t'(partner_rgb[3]));
    hist_compare(result.sector_near, result.bin, "line after the counted one");
  endtask

  // solver idle, so the pending swap is certain
  task automatic wait_solver_idle(string where);
    wait_status_clear(STATUS_SOLVER_BUSY, 1000, where);
    if (solver_running && solver_latest_done > pix_cycle) solver_latest_done = pix_cycle;
    if (swap_change >= 0 && change_pending(swap_change) && change_certain_cycle[swap_change] > pix_cycle)
      change_certain_cycle[swap_change] = pix_cycle;
  endtask

  task automatic shadow_compare(string where);
    value_t value;
    for (int s = 0; s < SECTORS; s++) begin
      table_read(BANK_SHADOW, PARAM_KNEE, s, value);
      if (value != shadow_bank.knee[s])
        fail($sformatf("%s: shadow knee of sector %0d expected %0d seen %0d", where, s, shadow_bank.knee[s], value));
      table_read(BANK_SHADOW, PARAM_SLOPE, s, value);
      if (value != shadow_bank.slope[s])
        fail($sformatf("%s: shadow slope of sector %0d expected %0d seen %0d", where, s, shadow_bank.slope[s], value));
    end
  endtask

  // solver
  task automatic test_solver();
    frame_setting_t setting;
    frame_setting_t changed;
    int count;
    int id;
    value_t value;
    logic [15:0] status;
    logic [31:0] raw;

    read_case("solve", 1'b1, count, setting);
    setting.stats_enable = 1'b1;
    setting.solver_enable = 1'b0;
    load_shadow(setting);
    load_command(id);
    setting.solver_enable = 1'b1;
    write_staging(setting);
    commit(id);
    wait_ring(2);
    queue_case(count, 3);
    for (int x = 0; x < 60; x++) pixel_queue.push_back(idle_word());
    drain_pixels();
    wait_solver_idle("solve case");
    compare_solve("solve case");
    compare_bench_solve("solve case");
    read_status(status);
    if (!status[STATUS_TABLE_READY])
      fail($sformatf("solve case: table_ready expected after the solve, status %04h", status));

    // swap and second solve
    queue_frame(case_width, setting.line_count, 2, 60, PIXEL_VIVID);
    drain_pixels();
    wait_solver_idle("second frame");
    shadow_compare("second solve");
    check_sticky(16'h1f00, 16'h1000, "two solves");

    // one line long
    queue_frame(case_width, setting.line_count + 1, 2, 60, PIXEL_VIVID);
    drain_pixels();
    wait_solver_idle("line long");
    shadow_compare("one line long");

    // SOF while the solver runs
    queue_frame(case_width, setting.line_count, 0, 4, PIXEL_VIVID);
    queue_frame(case_width, setting.line_count, 0, 60, PIXEL_UNIFORM);
    drain_pixels();
    wait_solver_idle("sof while busy");
    shadow_compare("sof while busy");
    check_sticky(16'h0800, 16'h0000, "sof while busy");

    // one line short
    queue_frame(case_width, setting.line_count - 1, 2, 30, PIXEL_VIVID);
    queue_frame(case_width, 1, 0, 60, PIXEL_VIVID);
    drain_pixels();
    check_sticky(16'h0800, 16'h0800, "one line short");
    if (discards_expected != 1) fail($sformatf("bench: one discard expected, modelled %0d", discards_expected));
    hist_compare(0, 5, "after a discard");

    // access during a solve
    queue_frame(case_width, setting.line_count, 0, 200, PIXEL_VIVID);
    id = solves_expected + 1;
    while (solves_expected < id) @(negedge clk_pix);
    hist_read(3, 7, value);
    read_status(status);
    if (status[STATUS_SOLVER_BUSY]) fail("histogram access completed while the solver was busy");
    if (value != hist_counts[3][7])
      fail($sformatf("access during a solve: expected %0d seen %0d", hist_counts[3][7], value));
    drain_pixels();

    // commit taken during a solve
    changed = setting;
    changed.percentile = 40;
    changed.knee_fraction = 100;
    changed.iir_shift = 3;
    changed.chroma_shift = 3;
    write_staging(changed);
    queue_frame(case_width, setting.line_count, 0, 5, PIXEL_VIVID);
    id = solves_expected + 1;
    while (solves_expected < id) @(negedge clk_pix);
    commit(id);
    queue_frame(case_width, 2, 0, 60, PIXEL_VIVID);
    drain_pixels();
    wait_solver_idle("commit during a solve");
    shadow_compare("commit during a solve");
    wait_commit_done("commit during a solve");

    // hold
    changed.hist_hold = 1'b1;
    write_staging(changed);
    commit(id);
    wait_ring(2);
    queue_frame(case_width, setting.line_count, 1, 60, PIXEL_VIVID);
    queue_frame(case_width, setting.line_count, 1, 60, PIXEL_VIVID);
    drain_pixels();
    wait_solver_idle("hold");
    for (int i = 0; i < 4; i++) hist_compare(random_range(0, SECTORS - 1), random_range(1, 20), "held bins");
    shadow_compare("hold");
    read_status(status);
    if (!status[STATUS_HIST_HELD] || status[STATUS_FRAME_COUNTED])
      fail($sformatf("hold: status %04h, expected hist_held and no counted frame", status));
    hist_write(3, 20, 'h0abc_0123);
    hist_compare(3, 20, "write to held bins");

    // refusals, then a load-only run
    access(TARGET_LOAD, 1'b1, 0, 0, 0, 0, 32'h0, 1'b0, raw);
    check_sticky(16'h0400, 16'h0400, "load command with the solver enabled");
    access(TARGET_TABLE, 1'b1, 2, 0, PARAM_BOUNDARY, BANK_SHADOW, 32'd100, 1'b0, raw);
    check_sticky(16'h0400, 16'h0400, "table write with the solver enabled");
    changed.solver_enable = 1'b0;
    changed.hist_hold = 1'b0;
    changed.stats_enable = 1'b0;
    write_staging(changed);
    commit(id);
    wait_ring(2);
    queue_frame(case_width, 2, 0, 40, PIXEL_VIVID);
    drain_pixels();
    hist_compare(3, 20, "held write after the release");
    read_status(status);
    if (status[STATUS_HIST_HELD]) fail($sformatf("release: status %04h, hist_held still set", status));
    for (int s = 0; s < SECTORS; s += 5) table_write(PARAM_KNEE, s, value_t'(random_range(200, 900)), 1'b0);
    table_write(PARAM_SLOPE, 7, 600, 1'b0);
    table_read(BANK_SHADOW, PARAM_SLOPE, 7, value);
    load_command(id);
    expect_register(REG_ACCESS_RDATA_LO, 16'h0000, "read data of a load command");
    queue_frame(case_width, 4, 0, 40, PIXEL_VIVID);
    drain_pixels();
    table_check(BANK_ACTIVE, shadow_bank, "load-only swap");
    check_sticky(16'h1f00, 16'h1000, "load-only");

    solver_wide_bins();
    solver_reads_at_run_start();
    solver_writes_before_solve();
    solver_shortest_blank();
  endtask

  // solved chroma limited to 4095
  task automatic solver_wide_bins();
    frame_setting_t setting;
    int id;
    wait_solver_idle("before a wide-bin solve");
    hist_write(5, 40, 1000000);
    setting = reset_setting();
    setting.stats_enable = 1'b1;
    setting.solver_enable = 1'b1;
    setting.chroma_shift = 7;
    setting.percentile = 128;
    setting.line_count = 2;
    write_staging(setting);
    commit(id);
    wait_ring(2);
    queue_frame(32, 2, 0, VBLANK_CYCLES, PIXEL_VIVID);
    drain_pixels();
    wait_solver_idle("wide-bin solve");
    if (rnd(iir_state[5], 8) != 4095) fail($sformatf("bench: wide-bin solve of sector 5 modelled at %0d, not 4095",
                                                      rnd(iir_state[5], 8)));
    shadow_compare("wide-bin solve");
  endtask

  // histogram reads around the start of a run
  task automatic solver_reads_at_run_start();
    frame_setting_t setting;
    logic [35:0] spread_rgb[4];
    int spread_bin[4];
    int actual;
    int id;
    logic [31:0] raw;
    value_t value;
    string where;

    setting = reset_setting();
    setting.stats_enable = 1'b1;
    setting.solver_enable = 1'b1;
    setting.line_count = 2;
    write_staging(setting);
    commit(id);
    for (int i = 0; i < 4; i++) begin
      spread_bin[i] = 8 * (i + 1);
      spread_rgb[i] = find_pixel(setting, 0, spread_bin[i], random_pixel(PIXEL_VIVID));
    end

    // around the start of a solve
    for (int offset = -20; offset <= -4; offset += 2) begin
      wait_solver_idle("before a read at the start of a solve");
      reg_write(REG_ACCESS_ADDR, {2'b00, 1'b0, 2'b00, 6'(spread_bin[1]), 5'd0});
      pixel_release = 0;
      for (int i = 0; i < 63; i++) pixel_queue.push_back(make_pixel(spread_rgb[i % 4], i == 0, i == 31));
      while (pixel_queue.size() > 0) @(negedge clk_pix);
      pixel_release = NEVER;
      pixel_queue.push_back(make_pixel(spread_rgb[3], 1'b0, 1'b1));
      for (int x = 0; x < 40; x++) pixel_queue.push_back(idle_word());
      send_and_release(REG_ACCESS_GO, {13'h0000, 2'(TARGET_HIST), 1'b0}, offset, actual);
      where = $sformatf("histogram read applied %0d clk_pix edges after the last counted EOL", -actual);
      access_wait(where, 1'b1, raw);
      if (value_t'(raw) != hist_counts[0][spread_bin[1]])
        fail($sformatf("%s: expected %0d seen %0d", where, hist_counts[0][spread_bin[1]], raw));
      table_read(BANK_SHADOW, PARAM_KNEE, 0, value);
      if (value != shadow_bank.knee[0]) fail($sformatf("%s: solved knee of sector 0 expected %0d seen %0d", where,
                                                        shadow_bank.knee[0], value));
      table_read(BANK_SHADOW, PARAM_SLOPE, 0, value);
      if (value != shadow_bank.slope[0]) fail($sformatf("%s: solved slope of sector 0 expected %0d seen %0d", where,
                                                         shadow_bank.slope[0], value));
    end

    // around the start of the clear after a late SOF
    for (int offset = -20; offset <= -4; offset += 2) begin
      wait_solver_idle("before a read at the start of a clear");
      reg_write(REG_ACCESS_ADDR, {2'b00, 1'b0, 2'b00, 6'(spread_bin[1]), 5'd0});
      pixel_release = 0;
      for (int i = 0; i < 32; i++) pixel_queue.push_back(make_pixel(spread_rgb[i % 4], i == 0, i == 31));
      while (pixel_queue.size() > 0) @(negedge clk_pix);
      pixel_release = NEVER;
      for (int i = 0; i < 8; i++) pixel_queue.push_back(make_pixel(spread_rgb[1], i == 0, i == 7));
      for (int x = 0; x < 200; x++) pixel_queue.push_back(idle_word());
      send_and_release(REG_ACCESS_GO, {13'h0000, 2'(TARGET_HIST), 1'b0}, offset, actual);
      where = $sformatf("histogram read applied %0d clk_pix edges after a late SOF", -actual);
      access_wait(where, 1'b1, raw);
      if (value_t'(raw) != hist_counts[0][spread_bin[1]])
        fail($sformatf("%s: expected %0d seen %0d", where, hist_counts[0][spread_bin[1]], raw));
      check_sticky(16'h0800, 16'h0800, where);
    end
    drain_pixels();
    pixel_release = 0;
  endtask

  // table writes between the last counted EOL and its solve
  task automatic solver_writes_before_solve();
    frame_setting_t setting;
    int actual;
    int id;
    logic [31:0] raw;
    value_t value;
    string where;

    setting = reset_setting();
    setting.stats_enable = 1'b1;
    setting.solver_enable = 1'b1;
    setting.line_count = 2;
    write_staging(setting);
    for (int offset = -14; offset <= -3; offset++) begin
      wait_solver_idle("before a table write ahead of a solve");
      stage_solver_enable(1'b1);
      commit(id);
      pixel_release = 0;
      for (int i = 0; i < 63; i++) pixel_queue.push_back(make_pixel(random_pixel(PIXEL_VIVID), i == 0, i == 31));
      while (pixel_queue.size() > 0) @(negedge clk_pix);
      pixel_release = NEVER;
      wait_commit_done("commit of a counted frame");
      stage_solver_enable(1'b0);
      commit(id);
      reg_write(REG_ACCESS_ADDR, {2'b00, 1'b0, 2'(PARAM_KNEE), 6'd0, 5'd9});
      reg_write(REG_ACCESS_WDATA_LO, 16'd321);
      pixel_queue.push_back(make_pixel(random_pixel(PIXEL_VIVID), 1'b0, 1'b1));
      for (int i = 0; i < 16; i++) pixel_queue.push_back(make_pixel(random_pixel(PIXEL_VIVID), i == 0, i == 15));
      for (int x = 0; x < 40; x++) pixel_queue.push_back(idle_word());
      send_and_release(REG_ACCESS_GO, {13'h0000, 2'(TARGET_TABLE), 1'b1}, offset, actual);
      where = $sformatf("table write applied %0d clk_pix edges after the last counted EOL", -actual);
      access_wait(where, 1'b0, raw);
      check_sticky(16'h0400, 16'h0400, where);
      drain_pixels();
      wait_solver_idle(where);
      table_read(BANK_SHADOW, PARAM_KNEE, 9, value);
      if (value != shadow_bank.knee[9]) fail($sformatf("%s: shadow knee of sector 9 expected %0d seen %0d", where,
                                                        shadow_bank.knee[9], value));
    end
    pixel_release = 0;
  endtask

  task automatic stage_solver_enable(bit enable);
    staged.solver_enable = enable;
    reg_write(REG_CONTROL, control_word(staged));
  endtask

  // longest solve, shortest vertical blank
  task automatic solver_shortest_blank();
    frame_setting_t setting;
    int id;
    int solves;
    longint run_end;
    logic [15:0] status;

    wait_solver_idle("before the longest solve");
    setting = reset_setting();
    for (int s = 0; s < SECTORS; s++) begin
      setting.knee[s] = 100;
      setting.slope[s] = 2048;
      setting.boundary[s] = 100;
    end
    install_setting(setting);
    queue_frame(32, 2, 0, 40, PIXEL_VIVID);
    drain_pixels();
    setting.stats_enable = 1'b1;
    setting.solver_enable = 1'b1;
    setting.line_count = 2;
    write_staging(setting);
    commit(id);
    wait_ring(2);
    solves = solves_expected;
    queue_frame(256, 2, 0, SOLVE_MAX_CYCLES - 1, PIXEL_VIVID);
    queue_frame(256, 2, 0, 60, PIXEL_VIVID);
    while (solves_expected == solves) @(negedge clk_pix);
    run_end = solver_latest_done - RUN_MARGIN;
    if (run_end != count_end_cycle + SOLVE_MAX_CYCLES)
      fail($sformatf("bench: the solve before the shortest blank is modelled at %0d cycles, not the longest",
                     run_end - count_end_cycle));
    solver_earliest_done = run_end;
    solver_latest_done = run_end;
    change_earliest_cycle[swap_change] = run_end;
    change_certain_cycle[swap_change] = run_end;
    while (pix_cycle < run_end + 100) @(negedge clk_pix);
    read_status(status);
    if (!status[STATUS_FRAME_COUNTED])
      fail($sformatf("frame after the shortest vertical blank: status %04h, expected it counted", status));
    drain_pixels();
    wait_solver_idle("solve after the shortest vertical blank");
    if (solves_expected != solves + 2) fail($sformatf("bench: %0d solves modelled, expected 2", solves_expected - solves));
    shadow_compare("solve after the shortest vertical blank");
  endtask

  task automatic expect_register(int address, logic [15:0] expected, string where);
    logic [15:0] data;
    reg_read(address, data);
    if (data !== expected) fail($sformatf("%s: register %03h expected %04h seen %04h", where, address, expected, data));
  endtask

  task automatic expect_node(int address, logic [15:0] expected, string where);
    logic [15:0] data;
    node_read(address, data);
    if (data !== expected) fail($sformatf("%s: second node register %03h expected %04h seen %04h", where, address,
                                          expected, data));
  endtask

  // ring
  task automatic test_ring();
    int tag;
    logic [31:0] raw;
    value_t value;
    int node_writes;
    logic [15:0] node_value;
    logic [15:0] header_like;

    expect_register(REG_ID, 16'hce00 + 16'(SECTORS), "ID");
    expect_register(REG_CHROMA_SHIFT, 16'h0006, "reset value");
    expect_register(REG_LINE_COUNT, 16'h0870, "reset value");
    expect_register(REG_COEF + 4, 16'hf800, "coefficient sign");

    // write and read of each node
    node_writes = node.writes_applied;
    reg_write(REG_PERCENTILE, 16'h0033);
    node_write(REG_PERCENTILE, 16'hbeef);
    expect_register(REG_PERCENTILE, 16'h0033, "engine write");
    expect_node(REG_PERCENTILE, 16'hbeef, "node write");
    if (node.writes_applied != node_writes + 1)
      fail($sformatf("second node applied %0d writes, expected 1", node.writes_applied - node_writes));
    reg_write(REG_COEF + 1, 16'h7fff);
    expect_register(REG_COEF + 1, 16'hffff, "coefficient bits 15:14 follow bit 13");
    reg_write(REG_COEF + 1, 16'h1000);
    expect_register(REG_COEF + 1, 16'h1000, "coefficient");

    // hop counts beyond the ring
    node_writes = node.writes_applied;
    ring_send(1'b1, 2, REG_PERCENTILE, 16'h0077, 1'b0, tag);
    ring_send(1'b1, 31, REG_PERCENTILE, 16'h0078, 1'b0, tag);
    expect_register(REG_PERCENTILE, 16'h0033, "hop count beyond the ring");
    if (node.writes_applied != node_writes) fail("second node applied a write addressed beyond the ring");

    // unmapped and read-only bits
    reg_write('h3ff, 16'hffff);
    expect_register('h3ff, 16'h0000, "unmapped address");
    reg_write(REG_ID, 16'h0000);
    expect_register(REG_ID, 16'hce00 + 16'(SECTORS), "ID after a write");
    reg_write(REG_CHROMA_SHIFT, 16'hfff5);
    expect_register(REG_CHROMA_SHIFT, 16'h0005, "unused bits");
    reg_write(REG_CONTROL, 16'hfff0);
    expect_register(REG_CONTROL, 16'h0000, "unused control bits");

    // lone headers
    header_like = header_flit(1'b1, 1, REG_PERCENTILE);
    node_writes = node.writes_applied;
    ring_send(1'b1, 0, REG_PERCENTILE, 16'h0000, 1'b1, tag);
    ring_send(1'b1, 1, REG_PERCENTILE, 16'h0000, 1'b1, tag);
    reg_write(REG_IIR_SHIFT, 16'h0002);
    expect_register(REG_PERCENTILE, 16'h0033, "after a lone header");
    expect_register(REG_IIR_SHIFT, 16'h0002, "after a lone header");
    expect_node(REG_PERCENTILE, 16'hbeef, "after a lone header");
    if (node.writes_applied != node_writes) fail("second node applied a lone header");

    // ring reset in each flit
    for (int offset = 0; offset < 20; offset++) begin
      ring_wait_idle();
      ring_reset_start(RING_RESET_MIN + offset % 3, 0, ring_period_ns * real'(offset % 4) * 0.25);
      wait_ring(offset / 2 + 1);
      ring_send_change(1'b1, offset % 2, REG_PERCENTILE, header_like, 1'b0, -1, 1'b0, tag);
      resets_wait();
      ring_wait_idle();

      // taken from the 7th edge after the rise, lost before the 6th
      reg_read(REG_PERCENTILE, node_value);
      if (offset % 2 == 0 && ring_sent_cycle[tag] + 1 >= ring_rise_cycle + RESET_ACCEPT_EDGE) begin
        if (node_value != 16'h0004)
          fail($sformatf("write after a ring reset (header at edge %0d after the rise) lost, register %04h",
                         ring_sent_cycle[tag] + 1 - ring_rise_cycle, node_value));
      end else if (ring_sent_cycle[tag] + 1 < ring_rise_cycle + RESET_ACCEPT_EDGE - 1 || offset % 2 == 1) begin
        if (node_value != 16'h00fa)
          fail($sformatf("ring reset in a packet (header at edge %0d after the rise): register %03h expected %04h seen %04h",
                         ring_sent_cycle[tag] + 1 - ring_rise_cycle, REG_PERCENTILE, 16'h00fa, node_value));
      end
      reg_write(REG_PERCENTILE, 16'h00fa);
      node_read(REG_PERCENTILE, node_value);
      if (node_value != 16'hbeef && !(offset % 2 == 1 && node_value == header_like))
        fail($sformatf("ring reset in a packet: second node register %03h holds %04h", REG_PERCENTILE, node_value));
      node_write(REG_PERCENTILE, 16'hbeef);
      node_value = 16'h1200 + 16'(offset);
      node_write(REG_KNEE_FRACTION, node_value);
      reg_write(REG_KNEE_FRACTION, 16'h0011);
      expect_node(REG_KNEE_FRACTION, node_value, "framing after a ring reset");
      expect_register(REG_KNEE_FRACTION, 16'h0011, "framing after a ring reset");
      expect_node(REG_PERCENTILE, 16'hbeef, "no stray write after a ring reset");
      expect_register(REG_ID, 16'hce00 + 16'(SECTORS), "ID after a ring reset");
    end

    // refused accesses
    access(TARGET_TABLE, 1'b1, 4, 0, PARAM_KNEE, BANK_SHADOW, 32'h0000_0123, 1'b0, raw);
    if (raw != 0) fail($sformatf("read data of a table write expected 0, seen %08h", raw));
    check_sticky(16'h0400, 16'h0000, "table write with the solver disabled");
    table_read(BANK_SHADOW, PARAM_KNEE, 4, value);
    if (value != 'h123) fail($sformatf("shadow knee of sector 4 expected %0d seen %0d", 'h123, value));
    access(TARGET_TABLE, 1'b1, 4, 0, PARAM_KNEE, BANK_ACTIVE, 32'h0000_0456, 1'b0, raw);
    check_sticky(16'h0400, 16'h0400, "table write to the active bank");
    table_read(BANK_ACTIVE, PARAM_KNEE, 4, value);
    if (value != 4095) fail($sformatf("active knee of sector 4 expected 4095 seen %0d", value));
    table_read(BANK_SHADOW, PARAM_KNEE, 4, value);
    if (value != 'h123) fail($sformatf("refused write changed the shadow knee of sector 4 to %0d", value));
    access(TARGET_TABLE, 1'b0, 4, 0, 3, BANK_SHADOW, 32'h0, 1'b0, raw);
    if (raw != 0) fail($sformatf("refused table read expected data 0, seen %08h", raw));
    check_sticky(16'h0400, 16'h0400, "table parameter 3");
    access(TARGET_TABLE, 1'b0, SECTORS, 0, PARAM_KNEE, BANK_SHADOW, 32'h0, 1'b0, raw);
    check_sticky(16'h0400, 16'h0400, "table sector out of range");
    access(3, 1'b0, 0, 0, 0, 0, 32'h0, 1'b0, raw);
    reg_write(REG_STATUS, 16'h0000);
    check_sticky(16'h0400, 16'h0400, "access target 3, then a status write of 0");
    shadow_bank.knee[4] = 'h123;

    // pixels through a ring reset
    queue_frame(32, 4, 0, 20, PIXEL_VIVID);
    ring_reset(RING_RESET_MIN, 0.0);
    drain_pixels();
    check_sticky(16'h1f00, 16'h0000, "ring");
  endtask


  // compressing table
  function automatic frame_setting_t compressing_setting();
    frame_setting_t setting;
    setting = reset_setting();
    for (int s = 0; s < SECTORS; s++) begin
      setting.boundary[s] = value_t'(random_range(1400, 2600));
      setting.knee[s] = setting.boundary[s] * value_t'(random_range(40, 75)) / 100;
      setting.slope[s] = value_t'(random_range(500, 1700));
    end
    return setting;
  endfunction

  // bypass and one coefficient
  task automatic stage_variant(int variant);
    staged.bypass = variant[0];
    staged.coef[3] = variant[1] ? 1800 : 2048;
    reg_write(REG_CONTROL, control_word(staged));
    reg_write(REG_COEF + 3, 16'(staged.coef[3]) & 16'h3fff);
  endtask

  int commit_frame;
  int actual_offset;

  // SOF at an offset in clk_pix edges from the COMMIT write
  task automatic commit_at_offset(int offset, int lines, bit open, output int id);
    int tag;
    int started;
    longint expected_apply;
    pixel_release = NEVER;
    queue_frame(32, lines, 0, 8, PIXEL_VIVID);
    queue_frame(32, 2, 0, 8, PIXEL_VIVID);
    started = ring_started;
    commit_frame = frame_driven + 1;
    commit_queued(open, id, tag);
    while (ring_started <= started) @(ring_start);
    expected_apply = expected_start_edge + ring_apply_delay;
    pixel_release = expected_apply + offset - 1;
    while (ring_requests_sent <= tag) @(ring_sent);
    actual_offset = int'(pixel_release + 1 - ring_apply_edge);
  endtask

  // commit
  task automatic test_commit();
    frame_setting_t setting;
    int id;
    logic [15:0] status;

    setting = compressing_setting();
    install_setting(setting);
    queue_frame(32, 2, 0, 10, PIXEL_VIVID);
    drain_pixels();
    wait_commit_done("first commit");

    // every SOF offset
    for (int offset = -12; offset <= 10; offset++) begin
      stage_variant(offset & 3 ^ 1);
      commit_at_offset(offset, 2, 1'b0, id);
      drain_pixels();
      wait_commit_done($sformatf("commit at SOF offset %0d", offset));
      if (!change_seen(id)) fail($sformatf("commit at SOF offset %0d: no frame showed the new configuration", offset));
      else if (actual_offset >= COMMIT_SURE_EDGE && change_frame[id] != commit_frame)
        fail($sformatf("commit at SOF offset %0d: not taken by that SOF", actual_offset));
      else if (actual_offset <= COMMIT_NEVER_EDGE && change_frame[id] == commit_frame)
        fail($sformatf("commit at SOF offset %0d: taken by that SOF", actual_offset));
    end
    pixel_release = 0;
    check_sticky(16'h0f00, 16'h0000, "commit offsets");

    // commit_pending bound
    stage_variant(1);
    commit_at_offset(COMMIT_SURE_EDGE + 2, 2, 1'b0, id);
    while (pix_edge < pixel_release + 1 + SPEC_LATENCY + 3) @(negedge clk_pix);
    wait_ring(STATUS_AGE_RING);
    expect_register(REG_COMMIT, 16'h0000, "commit_pending at its bound after the SOF");
    drain_pixels();
    pixel_release = 0;

    // writes while pending
    stage_variant(2);
    commit(id);
    wait_ring(3);
    reg_write(REG_CONTROL, 16'h0001 ^ control_word(staged));
    reg_write(REG_COEF + 3, 16'h0123);
    reg_write(REG_COMMIT, 16'h0001);
    expect_register(REG_CONTROL, control_word(staged), "staging write while pending");
    expect_register(REG_COMMIT, 16'h0001, "commit pending");
    check_sticky(16'h0100, 16'h0100, "writes while pending");
    queue_frame(32, 2, 0, 10, PIXEL_VIVID);
    queue_frame(32, 2, 0, 10, PIXEL_VIVID);
    drain_pixels();
    wait_commit_done("after ignored writes");
    expect_register(REG_COMMIT, 16'h0000, "no second commit");
    if (!change_seen(id)) fail("commit with ignored writes never showed");

    // ring reset with a captured commit
    stage_variant(1);
    commit(id);
    wait_ring(4);
    ring_reset(RING_RESET_MIN, 0.0);
    drop_change(id);
    expect_register(REG_COMMIT, 16'h0000, "commit pending after a ring reset");
    read_staging_check(reset_setting(), "staging after a ring reset");
    queue_frame(32, 3, 0, 10, PIXEL_VIVID);
    drain_pixels();
    if (change_seen(id)) fail("a commit captured before a ring reset was still taken");

    // ring reset in each commit step
    write_staging(base_setting);
    for (int step = 0; step < 12; step++) begin
      stage_variant(step & 3 ^ 2);
      ring_reset_start(RING_RESET_MIN, 0, ring_period_ns * real'(step % 4) * 0.25);
      wait_ring(step);
      commit_at_offset(7 + 4 * (step % 3), 3, 1'b1, id);
      resets_wait();
      drain_pixels();
      pixel_release = 0;
      wait_commit_done($sformatf("ring reset in commit step %0d", step));
      if (change_seen(id) && change_frame[id] != commit_frame)
        fail($sformatf("ring reset in commit step %0d: the commit showed in frame %0d, after the SOF that could take it",
                       step, change_frame[id]));
      if (change_pending(id)) drop_change(id);
      write_staging(base_setting);
    end
    check_sticky(16'h0100, 16'h0000, "ring resets in a commit");

    // plain commit afterwards
    stage_variant(3);
    commit(id);
    queue_frame(32, 2, 0, 10, PIXEL_VIVID);
    queue_frame(32, 2, 0, 10, PIXEL_VIVID);
    drain_pixels();
    wait_commit_done("commit after ring resets");
    if (!change_seen(id)) fail("commit after ring resets never showed");

    requests_after_ring_reset();
    load_every_offset();
  endtask

  // requests as the ring logic leaves reset
  task automatic requests_after_ring_reset();
    int id;
    int tag;
    int header_edge;
    bit access_step;
    bit taken;
    bit edge_seen[int];
    logic [15:0] status;
    logic [15:0] data;
    string where;

    for (int step = 0; step < 20; step++) begin
      access_step = step >= 10;
      stage_variant(step % 3 + 1);
      commit(id);
      queue_frame(32, 2, 0, 10, PIXEL_VIVID);
      drain_pixels();
      wait_commit_done("commit ahead of a ring reset");
      ring_wait_idle();
      ring_reset_start(RING_RESET_MIN, 0, ring_period_ns * real'(step % 4) * 0.25);
      wait (!rst_ring_n);
      wait (rst_ring_n);
      wait_ring(1 + step % 10);
      if (access_step) begin
        ring_send_change(1'b1, 0, REG_ACCESS_GO, {13'h0000, 2'(TARGET_TABLE), 1'b0}, 1'b0, -1, 1'b0, tag);
      end else begin
        id = post_change(CHANGE_COMMIT, staged, NEVER, NEVER);
        ring_send_change(1'b1, 0, REG_COMMIT, 16'h0001, 1'b0, id, 1'b0, tag);
      end
      resets_wait();
      ring_wait_idle();
      header_edge = int'(ring_sent_cycle[tag] + 1 - ring_rise_cycle);
      edge_seen[header_edge * 2 + int'(access_step)] = 1'b1;
      where = $sformatf(" with its header at edge %0d after a ring reset", header_edge);
      where = access_step ? {"ACCESS_GO", where} : {"COMMIT", where};
      read_status(status);
      if (access_step) begin
        reg_read(REG_ACCESS_RDATA_LO, data);
        taken = data == 16'(shadow_bank.knee[0]);
        if (!taken && data != 16'h0000) fail($sformatf("%s: read data %04h", where, data));
      end else begin
        taken = status[STATUS_COMMIT_PENDING];
      end
      if (status[STATUS_RESET_REFUSED]) fail($sformatf("%s: reset_refused set", where));
      if (header_edge < RESET_ACCEPT_EDGE - 1 && taken) fail($sformatf("%s: taken while the ring logic was in reset",
                                                                       where));
      if (header_edge >= RESET_ACCEPT_EDGE && !taken) fail($sformatf("%s: lost", where));
      if (!access_step) begin
        if (!taken) drop_change(id);
        queue_frame(32, 2, 0, 10, PIXEL_VIVID);
        drain_pixels();
        wait_commit_done(where);
        if (taken && !change_seen(id)) fail($sformatf("%s: accepted, but never applied", where));
      end
      clear_status();
    end
    for (int e = RESET_ACCEPT_EDGE - 3; e <= RESET_ACCEPT_EDGE; e++) begin
      if (!edge_seen.exists(e * 2)) fail($sformatf("bench: no COMMIT header at edge %0d after a ring reset", e));
      if (!edge_seen.exists(e * 2 + 1)) fail($sformatf("bench: no ACCESS_GO header at edge %0d after a ring reset", e));
    end
  endtask

  // random vivid pixel of a sector in first .. last, above the given chroma
  function automatic logic [35:0] pixel_in_sectors(frame_setting_t setting, int first, int last, value_t min_chroma);
    pixel_result_t result;
    logic [35:0] trial;
    trial = '0;
    for (int attempt = 0; attempt < 100000; attempt++) begin
      trial = random_pixel(PIXEL_VIVID);
      result = pixel(setting, value_t'(trial));
      if (result.sector >= first && result.sector <= last && result.chroma >= min_chroma) return trial;
    end
    fail($sformatf("bench: no pixel found in sectors %0d to %0d", first, last));
    return trial;
  endfunction

  task automatic queue_sector_frame(int width, int lines, int vblank, int first, int last);
    for (int line = 0; line < lines; line++) begin
      for (int x = 0; x < width; x++)
        pixel_queue.push_back(make_pixel(pixel_in_sectors(base_setting, first, last, 1000), line == 0 && x == 0,
                                         x == width - 1));
    end
    for (int x = 0; x < vblank; x++) pixel_queue.push_back(idle_word());
  endtask

  // load command with the SOF at an offset in clk_pix edges from the ACCESS_GO write
  task automatic load_at_offset(int offset, output int id);
    int tag;
    int started;
    longint expected_apply;
    pixel_release = NEVER;
    queue_sector_frame(32, 2, 8, 2, 4);
    queue_sector_frame(32, 2, 8, 2, 4);
    commit_frame = frame_driven + 1;
    if (swap_change >= 0) drop_change(swap_change);
    id = post_change(CHANGE_SWAP, shadow_bank, NEVER, NEVER);
    swap_change = id;
    ring_wait_idle();
    started = ring_started;
    load_run_from = pix_cycle;
    load_run_to = NEVER;
    ring_send_change(1'b1, 0, REG_ACCESS_GO, {13'h0000, 2'(TARGET_LOAD), 1'b1}, 1'b0, -1, 1'b0, tag);
    while (ring_started <= started) @(ring_start);
    expected_apply = expected_start_edge + ring_apply_delay;

    // The SOF may be placed before the write is applied, so the window opens one edge ahead of the expected
    // edge and stays open. The frames then show which SOF took the swap, and the checks use the offset reached.
    change_earliest_cycle[id] = expected_apply + LOAD_NEVER_EDGE - 1;
    pixel_release = expected_apply + offset - 1;
    while (ring_requests_sent <= tag) @(ring_sent);
    load_run_to = ring_apply_edge + TABLE_DONE_EDGES;
    actual_offset = int'(pixel_release + 1 - ring_apply_edge);
  endtask

  // load command at every SOF offset
  // Bypass goes off first, or the frames could not show which bank they used.
  task automatic load_every_offset();
    int id;
    stage_variant(0);
    commit(id);
    queue_frame(32, 2, 0, 10, PIXEL_VIVID);
    drain_pixels();
    wait_commit_done("bypass off before the load commands");
    for (int offset = -6; offset <= 6; offset++) begin
      table_write(PARAM_KNEE, 3, offset & 1 ? 300 : 900, 1'b1);
      table_write(PARAM_KNEE, 4, offset & 1 ? 300 : 900, 1'b1);
      load_at_offset(offset, id);
      drain_pixels();
      pixel_release = 0;
      if (!change_seen(id)) fail($sformatf("load command at SOF offset %0d: no frame showed the loaded bank",
                                           actual_offset));
      else if (actual_offset >= LOAD_SURE_EDGE && change_frame[id] != commit_frame)
        fail($sformatf("load command at SOF offset %0d: not taken by that SOF", actual_offset));
      else if (actual_offset <= LOAD_NEVER_EDGE && change_frame[id] == commit_frame)
        fail($sformatf("load command at SOF offset %0d: taken by that SOF", actual_offset));
    end
    check_sticky(16'h0700, 16'h0000, "load commands at every SOF offset");
  endtask


  task automatic identity_check(string where);
    value_t value;
    for (int i = 0; i < 6; i++) begin
      int sector;
      int param;
      int bank;
      sector = random_range(0, SECTORS - 1);
      param = i % 3;
      bank = i / 3;
      table_read(bank, param, sector, value);
      if (value != (param == PARAM_SLOPE ? 2048 : 4095))
        fail($sformatf("%s: %s %s of sector %0d expected the identity, seen %0d", where, bank ? "active" : "shadow",
                       param == 0 ? "knee" : param == 1 ? "slope" : "boundary", sector, value));
    end
  endtask

  // most frequent bin among the queued pixels
  function automatic void busiest_bin(frame_setting_t setting, output int sector, output int bin);
    int tally[SECTORS][BINS];
    pixel_result_t result;
    for (int s = 0; s < SECTORS; s++) for (int b = 0; b < BINS; b++) tally[s][b] = 0;
    sector = 0;
    bin = 0;
    foreach (pixel_queue[i]) begin
      if (pixel_queue[i].de) begin
        result = pixel(setting, value_t'(pixel_queue[i].rgb));
        tally[result.sector_near][result.bin]++;
        if (tally[result.sector_near][result.bin] > tally[sector][bin]) begin
          sector = result.sector_near;
          bin = result.bin;
        end
      end
    end
  endfunction

  // traffic for a reset to cut
  task automatic start_traffic(frame_setting_t setting);
    install_setting(setting);
    wait_ring(1);
    for (int frame = 0; frame < 3; frame++) queue_frame(48, 4, 1, 30, PIXEL_VIVID);
  endtask

  task automatic status_bit_within(int bit_index, bit value, int limit_ring, string where);
    logic [15:0] status;
    int waited;
    waited = 0;
    read_status(status);
    while (status[bit_index] != value && waited < limit_ring) begin
      waited += 5;
      read_status(status);
    end
    if (status[bit_index] != value)
      fail($sformatf("%s: status bit %0d not %0d within %0d ring cycles", where, bit_index, value, limit_ring));
  endtask

  // resets
  task automatic test_resets();
    frame_setting_t setting;
    int busy_sector;
    int busy_bin;
    frame_setting_t kept;
    int id;
    int tag;
    value_t value;
    logic [31:0] raw;
    logic [15:0] data;
    logic [15:0] status;
    frame_setting_t gap_setting;
    bit refused;
    string where;
    longint go_edge;

    // pixel reset alone
    setting = compressing_setting();
    setting.chroma_shift = 3;
    setting.percentile = 200;
    start_traffic(setting);
    kept = staged;
    wait_pix(random_range(60, 300));
    pixel_reset_start(PIX_RESET_MIN, 0);
    while (rst_pix_n) @(posedge clk_pix);
    pixel_queue.delete();
    pixel_release = NEVER;
    release_after_reset = 1'b1;
    queue_frame(40, 3, 0, 20, PIXEL_VIVID);
    expect_register(REG_ID, 16'hce00 + 16'(SECTORS), "ring during a pixel reset");
    status_bit_within(STATUS_RESET_HOLD, 1'b1, 8, "reset_hold after a pixel reset");
    resets_wait();
    drain_pixels();
    pixel_release = 0;
    status_bit_within(STATUS_RESET_HOLD, 1'b0, HOLD_CLEAR_RING + 6, "reset_hold after the pixel reset");
    identity_check("after a pixel reset");
    read_staging_check(kept, "staging after a pixel reset");

    // requests during reset_hold
    check_sticky(16'h0200, 16'h0000, "before a refused commit");
    pixel_reset_start(PIX_RESET_MIN * 4, 0);
    wait_ring(HOLD_SET_RING + 1);
    reg_write(REG_COMMIT, 16'h0001);
    reg_write(REG_ACCESS_GO, 16'h0000);
    resets_wait();
    expect_register(REG_COMMIT, 16'h0000, "commit during reset_hold");
    check_sticky(16'h0200, 16'h0200, "commit during reset_hold");

    // requests as reset_hold ends
    pixel_reset(PIX_RESET_MIN);
    while (ring_cycle < pixel_rise_ring_cycle + HOLD_CLEAR_RING - 1) @(negedge clk_ring);
    id = post_change(CHANGE_COMMIT, staged, NEVER, NEVER);
    ring_send_change(1'b1, 0, REG_COMMIT, 16'h0001, 1'b0, id, 1'b1, tag);
    table_read(BANK_ACTIVE, PARAM_SLOPE, 3, value);
    expect_register(REG_COMMIT, 16'h0001, "commit right after reset_hold");
    check_sticky(16'h0600, 16'h0000, "requests right after reset_hold");
    if (value != 2048) fail($sformatf("access right after reset_hold: active slope %0d, expected 2048", value));
    queue_frame(40, 2, 0, 20, PIXEL_VIVID);
    drain_pixels();
    wait_commit_done("commit right after reset_hold");
    if (!change_seen(id)) fail("commit right after reset_hold never showed");

    // table write during the clear that follows a pixel reset
    check_sticky(16'h0600, 16'h0000, "before a table write in the clear");
    reg_write(REG_ACCESS_ADDR, {2'b00, 1'b0, 2'(PARAM_KNEE), 6'd0, 5'd6});
    reg_write(REG_ACCESS_WDATA_LO, 16'd777);
    pixel_reset(PIX_RESET_MIN);
    while (ring_cycle < pixel_rise_ring_cycle + HOLD_CLEAR_RING - 1) @(negedge clk_ring);
    reg_write(REG_ACCESS_GO, {13'h0000, 2'(TARGET_TABLE), 1'b1});
    if (ring_apply_edge + TABLE_DONE_EDGES >= pixel_rise_edge + RESET_ACCEPT_EDGE + CLEAR_CYCLES - 1)
      fail($sformatf("bench: table write applied %0d clk_pix edges after the rise, after the clear",
                     ring_apply_edge - pixel_rise_edge));
    access_wait("table write in the clear after a pixel reset", 1'b0, raw);
    check_sticky(16'h0600, 16'h0400, "table write in the clear after a pixel reset");
    table_read(BANK_SHADOW, PARAM_KNEE, 6, value);
    if (value != 4095) fail($sformatf("table write refused in the clear: shadow knee of sector 6 is %0d", value));
    wait_status_clear(STATUS_SOLVER_BUSY, 40, "clear after a pixel reset");
    table_write(PARAM_KNEE, 6, 777, 1'b0);
    check_sticky(16'h0600, 16'h0000, "table write after the clear");
    table_read(BANK_SHADOW, PARAM_KNEE, 6, value);
    if (value != 777) fail($sformatf("table write after the clear: shadow knee of sector 6 is %0d", value));

    // commit and load command in each ring cycle after a minimum pixel reset
    // A request from the first two ring cycles still waits when the pixel logic leaves reset, so those are
    // repeated at every clk_pix phase, with two-pixel frames running to take a commit before the hold arrives.
    gap_setting = staged;
    gap_setting.stats_enable = 1'b1;
    gap_setting.hist_hold = 1'b1;
    gap_setting.solver_enable = 1'b0;
    gap_setting.line_count = 1;
    write_staging(gap_setting);
    for (int pass = 0; pass < 2; pass++) begin
      for (int trial = 0; trial < 24; trial++) begin
        int cycle;
        cycle = trial < 12 ? trial % 2 : trial - 10;
        where = $sformatf("sent %0d ring cycles after a pixel reset (trial %0d)", cycle, trial);
        where = pass ? {"load command ", where} : {"commit ", where};
        ring_wait_idle();
        clear_status();
        pixel_reset_start(PIX_RESET_MIN, trial % 12);
        while (rst_pix_n) @(posedge clk_pix);
        if (pass == 0) begin
          pixel_release = NEVER;
          release_after_reset = 1'b1;
          for (int f = 0; f < 120; f++) queue_frame(2, 1, 0, 0, PIXEL_VIVID);
        end
        wait_ring(cycle);
        if (pass == 0) begin
          id = post_change(CHANGE_COMMIT, staged, NEVER, NEVER);
          change_open[id] = 1'b1;
          ring_send_change(1'b1, 0, REG_COMMIT, 16'h0001, 1'b0, id, 1'b0, tag);
        end else begin
          ring_send_change(1'b1, 0, REG_ACCESS_GO, {13'h0000, 2'(TARGET_LOAD), 1'b1}, 1'b0, -1, 1'b0, tag);
        end
        resets_wait();
        ring_wait_idle();
        wait_status_clear(STATUS_RESET_HOLD, 20, where);
        if (pass == 0) begin
          drain_pixels();
          wait_run_done();
          queue_frame(32, 2, 0, 10, PIXEL_VIVID);
          drain_pixels();
          wait_commit_done(where);
        end else begin
          access_wait(where, 1'b0, raw);
          wait_status_clear(STATUS_SOLVER_BUSY, 40, where);
          wait_ring(STATUS_AGE_RING);
        end
        read_status(status);
        refused = status[STATUS_RESET_REFUSED];
        if (pass == 0) begin
          if (refused && status[STATUS_HIST_HELD]) fail($sformatf("%s: applied, but reset_refused reports it dropped", where));
          if (!refused && !status[STATUS_HIST_HELD]) fail($sformatf("%s: accepted, but never applied", where));
          if (change_pending(id)) drop_change(id);
        end else begin
          if (refused && status[STATUS_TABLE_READY]) fail($sformatf("%s: run, but reset_refused reports it dropped", where));
          if (!refused && !status[STATUS_TABLE_READY]) fail($sformatf("%s: accepted, but table_ready is low", where));
        end
      end
    end
    pixel_reset(PIX_RESET_MIN);
    clear_status();

    // ring reset alone
    start_traffic(setting);
    wait_pix(random_range(100, 400));
    ring_reset(RING_RESET_MIN, 0.0);
    expect_register(REG_ID, 16'hce00 + 16'(SECTORS), "first packet after a ring reset");
    read_staging_check(reset_setting(), "staging after a ring reset");
    drain_pixels();
    table_check(BANK_ACTIVE, base_setting, "active bank after a ring reset");

    // pixel reset in each commit step
    write_staging(base_setting);
    for (int step = 0; step < 16; step++) begin
      stage_variant(step & 3);
      pixel_reset_start(PIX_RESET_MIN, step * 4);
      commit_at_offset(8, 2, 1'b1, id);
      resets_wait();
      pixel_release = 0;
      pixel_queue.delete();
      queue_frame(32, 2, 0, 10, PIXEL_VIVID);
      drain_pixels();
      wait_status_clear(STATUS_COMMIT_PENDING, 40, $sformatf("pixel reset in commit step %0d", step));
      if (change_seen(id) && change_frame[id] != commit_frame)
        fail($sformatf("pixel reset in commit step %0d: the commit showed late", step));
      clear_status();
      write_staging(base_setting);
    end

    // resets in each access step
    for (int step = 0; step < 12; step++) begin
      ring_wait_idle();
      if (step % 2) ring_reset_start(RING_RESET_MIN, step / 2, ring_period_ns * real'(step % 4) * 0.25);
      else pixel_reset_start(PIX_RESET_MIN, step * 6);
      access(TARGET_TABLE, 1'b1, step, 0, PARAM_KNEE, BANK_SHADOW, 32'(100 + step), 1'b1, raw);
      resets_wait();
      wait_ring(HOLD_CLEAR_RING + 2);
      wait_status_clear(STATUS_ACCESS_BUSY, 40, $sformatf("reset in access step %0d", step));
      table_read(BANK_SHADOW, PARAM_KNEE, step, value);
      if (step % 2 == 0 && value != 4095)
        fail($sformatf("pixel reset in access step %0d: shadow knee %0d, expected the identity", step, value));
      if (step % 2 == 1 && value != 4095 && value != 100 + step)
        fail($sformatf("ring reset in access step %0d: shadow knee %0d, expected 4095 or %0d", step, value, 100 + step));
      table_write(PARAM_KNEE, step, 300 + step, 1'b0);
      table_read(BANK_SHADOW, PARAM_KNEE, step, value);
      if (value != 300 + step)
        fail($sformatf("access after a reset in access step %0d: shadow knee %0d, expected %0d", step, value, 300 + step));
      clear_status();
    end

    // pixel reset during a waiting histogram read
    setting = reset_setting();
    setting.stats_enable = 1'b1;
    setting.hist_hold = 1'b1;
    setting.chroma_shift = 4;
    setting.line_count = 6;
    write_staging(setting);
    commit(id);
    wait_ring(2);
    table_read(BANK_SHADOW, PARAM_SLOPE, 0, value);
    queue_frame(48, 6, 0, 20, PIXEL_VIVID);
    while (!frame_counting) @(negedge clk_pix);
    wait_pix(60);
    reg_write(REG_ACCESS_ADDR, 16'h00a5);
    reg_write(REG_ACCESS_GO, {13'h0000, 2'(TARGET_HIST), 1'b0});
    expect_register(REG_ACCESS_GO, 16'h0001, "histogram read during a counted frame");
    pixel_reset(PIX_RESET_MIN);
    pixel_queue.delete();
    wait_status_clear(STATUS_ACCESS_BUSY, HOLD_CLEAR_RING + 12, "histogram read cut by a pixel reset");
    check_sticky(16'h0200, 16'h0200, "histogram read cut by a pixel reset");
    expect_register(REG_ACCESS_RDATA_LO, 16'h0800, "read data after a dropped access");
    status_bit_within(STATUS_RESET_HOLD, 1'b0, HOLD_CLEAR_RING + 6, "reset_hold after a cut histogram read");
    access_bounded(TARGET_TABLE, 1'b0, 3, PARAM_KNEE, BANK_SHADOW, 16'h0000, "table read after a cut histogram read",
                   data, go_edge);
    if (data != 16'(shadow_bank.knee[3]))
      fail($sformatf("table read after a cut histogram read: expected %0d seen %0d", shadow_bank.knee[3], data));
    wait_run_done();
    commit(id);
    wait_ring(2);
    queue_frame(48, 6, 0, 20, PIXEL_VIVID);
    drain_pixels();
    for (int i = 0; i < 6; i++) hist_compare(random_range(0, SECTORS - 1), random_range(0, 40), "count after a pixel reset");

    // ring reset during a waiting histogram write
    setting.hist_hold = 1'b0;
    write_staging(setting);
    commit(id);
    wait_ring(2);
    queue_frame(8, 1, 0, 20, PIXEL_VIVID);
    drain_pixels();
    setting.hist_hold = 1'b1;
    write_staging(setting);
    commit(id);
    wait_run_done();
    table_write(PARAM_KNEE, 7, 1234, 1'b0);
    queue_frame(200, 6, 0, 20, PIXEL_VIVID);
    busiest_bin(setting, busy_sector, busy_bin);
    while (!frame_counting) @(negedge clk_pix);
    wait_pix(60);
    reg_write(REG_ACCESS_ADDR, {2'b00, 1'b0, 2'b00, 6'd9, 5'd3});
    reg_write(REG_ACCESS_WDATA_LO, 16'h1234);
    reg_write(REG_ACCESS_WDATA_HI, 16'h0000);
    reg_write(REG_ACCESS_GO, {13'h0000, 2'(TARGET_HIST), 1'b1});
    ring_reset(RING_RESET_MIN, 0.0);
    staged = apply_config(staged, reset_setting());
    access_bounded(TARGET_TABLE, 1'b0, 7, PARAM_KNEE, BANK_SHADOW, 16'h0000, "table read after a cut histogram write",
                   data, go_edge);
    if (data != 16'(shadow_bank.knee[7]))
      fail($sformatf("table read after a cut histogram write: expected %0d seen %0d", shadow_bank.knee[7], data));
    read_status(status);
    if (!status[STATUS_FRAME_COUNTED]) fail("bench: the counted frame ended before the table read after the ring reset");
    hist_read(busy_sector, busy_bin, value);
    if (value != hist_counts[busy_sector][busy_bin])
      fail($sformatf("histogram read after a ring reset: sector %0d bin %0d expected %0d seen %0d", busy_sector, busy_bin,
                     hist_counts[busy_sector][busy_bin], value));
    hist_read(3, 9, value);
    if (value != hist_counts[3][9])
      fail($sformatf("waiting histogram write cut by a ring reset: sector 3 bin 9 holds %0d, expected %0d", value,
                     hist_counts[3][9]));
    drain_pixels();
    setting = reset_setting();
    write_staging(setting);
    commit(id);
    wait_ring(2);
    queue_frame(8, 1, 0, 20, PIXEL_VIVID);
    drain_pixels();

    // both resets together
    start_traffic(setting);
    wait_pix(random_range(50, 500));
    pixel_reset_start(PIX_RESET_MIN, 0);
    ring_reset_start(RING_RESET_MIN, 0, ring_period_ns * real'(random_range(0, 9)) * 0.1);
    resets_wait();
    pixel_queue.delete();
    wait_ring(HOLD_CLEAR_RING);
    expect_register(REG_STATUS, 16'h0000, "status after both resets");
    read_staging_check(reset_setting(), "staging after both resets");
    identity_check("after both resets");
    hist_compare(random_range(0, SECTORS - 1), random_range(0, BINS - 1), "histogram after both resets");
    start_traffic(setting);
    drain_pixels();
  endtask


  // frame_skipped
  localparam int SKIP_WIDTH = 128;
  localparam int SKIP_SOLVE = 0;
  localparam int SKIP_HELD = 1;
  localparam int SKIP_CLEAR = 2;
  localparam int SKIP_LOAD = 3;
  localparam int LOAD_SEARCH = 8;

  int skip_passes;
  longint measured_busy;
  longint measured_idle;

  function automatic string run_name(int kind);
    return kind == SKIP_SOLVE ? "solve" : kind == SKIP_HELD ? "solve with hist_hold" :
           kind == SKIP_CLEAR ? "clear run" : "load-only run";
  endfunction

  // two counted lines a frame
  task automatic skip_commit(bit stats_enable, bit solver_enable, bit hist_hold);
    int id;
    wait_commit_done("before a frame_skipped commit");
    staged.stats_enable = stats_enable;
    staged.solver_enable = solver_enable;
    staged.hist_hold = hist_hold;
    staged.line_count = 2;
    reg_write(REG_CONTROL, control_word(staged));
    reg_write(REG_LINE_COUNT, 16'(staged.line_count));
    commit(id);
  endtask

  // STATUS is read a while after the model's run, so that a run it missed shows in solver_busy
  task automatic skip_wait_idle(string where);
    wait_run_done();
    wait_pix(int'(ring_pix(STATUS_AGE_RING + 2)));
    wait_solver_idle(where);
  endtask

  // Frame A, idle cycles after its last EOL, then frame B, which is counted unless the run after A or hist_held
  // refuses it. B was skipped when frame_skipped reads 1 after it.
  task automatic skip_pass(int kind, int idle, bit measure, string where, output bit counted, output bit skipped);
    int id;
    int frame_b;
    longint ended;
    longint eol;
    logic [15:0] status;

    skip_wait_idle({where, ": before frame A"});
    if (kind == SKIP_LOAD)
      for (int s = 0; s < SECTORS; s++) table_write(PARAM_KNEE, s, skip_passes % 2 ? 400 : 900, 1'b1);
    if (kind == SKIP_HELD) skip_commit(1'b1, 1'b1, 1'b1);
    skip_passes++;
    status_write(16'h3800);
    ended = count_end_cycle;
    pixel_release = NEVER;
    queue_frame(SKIP_WIDTH, 2, 0, idle, PIXEL_VIVID);
    queue_frame(SKIP_WIDTH, 2, 0, 0, PIXEL_VIVID);
    frame_b = frame_driven + 2;
    pixel_release = 0;

    // load command while A is counted, so that its run follows A's clear run
    if (kind == SKIP_LOAD) begin
      while (!frame_counting && pixel_queue.size() > 0) @(negedge clk_pix);
      reg_write(REG_ACCESS_GO, {13'h0000, 2'(TARGET_LOAD), 1'b1});
      if (!frame_counting) fail($sformatf("bench: %s: load command applied outside frame A", where));
      if (swap_change >= 0) drop_change(swap_change);
      id = post_change(CHANGE_SWAP, shadow_bank, NEVER, NEVER);
      swap_change = id;
    end

    while (frame_driven < frame_b - 1) @(negedge clk_pix);
    while (frame_counting) @(negedge clk_pix);
    eol = count_end_cycle;
    if (eol == ended) fail($sformatf("%s: frame A was not counted", where));
    if (kind == SKIP_LOAD) begin
      change_earliest_cycle[id] = solver_earliest_done;
      change_certain_cycle[id] = solver_latest_done;
    end

    // run length through solver_busy
    if (measure) begin
      measured_busy = -1;
      measured_idle = -1;
      while (measured_idle < 0 && pix_cycle < eol + idle) begin
        read_status(status);
        if (status[STATUS_SOLVER_BUSY]) measured_busy = status_sampled_at - eol;
        else if (measured_busy >= 0) measured_idle = status_sampled_at - eol;
      end
      if (measured_idle < 0) fail($sformatf("%s: solver_busy not seen high and then low before frame B", where));
    end

    // frame B
    while (frame_driven < frame_b) @(negedge clk_pix);
    if (pix_cycle != eol + idle + 1)
      fail($sformatf("bench: %s: SOF of frame B driven %0d cycles after the last counted EOL", where, pix_cycle - eol));
    wait_pix(SKIP_WIDTH / 2);
    read_status(status);
    counted = status[STATUS_FRAME_COUNTED];
    if (idle > SKIP_WIDTH) begin
      if (status[STATUS_SOLVER_BUSY]) fail($sformatf("%s: status %04h in frame B, solver still busy", where, status));
      if (kind != SKIP_CLEAR && status[STATUS_TABLE_READY] == counted)
        fail($sformatf("%s: status %04h in frame B, table_ready %0d where the frame was %s", where, status,
                       status[STATUS_TABLE_READY], counted ? "counted" : "refused"));
    end
    drain_pixels();
    wait_run_done();
    wait_pix(int'(ring_pix(STATUS_AGE_RING + 2)));
    wait_solver_idle(where);
    wait_ring(STATUS_AGE_RING);
    read_status(status);
    skipped = status[STATUS_FRAME_SKIPPED];
    if (skipped && counted) fail($sformatf("%s: frame B counted and skipped (status %04h)", where, status));
    if (status[STATUS_LATE_SOF]) fail($sformatf("%s: late_sof set (status %04h)", where, status));
    if (kind == SKIP_HELD && !status[STATUS_HIST_HELD])
      fail($sformatf("%s: status %04h after frame B, expected hist_held", where, status));

    // A frame takes a loaded bank that B left, so that the next table writes do not join its swap. The bins are
    // clear whether or not B was counted, because the solver is disabled.
    if (kind == SKIP_LOAD) begin
      queue_frame(32, 2, 0, 40, PIXEL_VIVID);
      drain_pixels();
      if (!change_seen(id)) fail($sformatf("%s: no frame took the loaded bank", where));
      else if ((change_frame[id] == frame_b) != counted)
        fail($sformatf("%s: frame B %s, but the loaded bank was taken by the %s frame", where,
                       counted ? "counted" : "refused", change_frame[id] == frame_b ? "same" : "next"));
      hist_model_valid = 1'b1;
    end

    // hold released by a frame that is not counted, then its clear run
    if (kind == SKIP_HELD) begin
      skip_commit(1'b1, 1'b1, 1'b0);
      queue_frame(32, 2, 0, 200, PIXEL_VIVID);
      drain_pixels();
      wait_commit_done(where);
    end

    status_write(16'h2000);
    read_status(status);
    if (status[STATUS_FRAME_SKIPPED]) fail($sformatf("%s: frame_skipped still set after a write of 1", where));
  endtask

  // Both sides of a run's end, in idle cycles after the last counted EOL. Each step is one pass, and the
  // steps share one call so that the compiled bench stays small.
  task automatic skip_run_end(int kind, int run_end);
    bit counted;
    bit skipped;
    bit held;
    int step;
    int idle;
    int found;
    longint low;
    longint high;
    string name;

    name = run_name(kind);
    held = kind == SKIP_HELD;
    run_exact = 1'b1;
    run_extra = 0;
    run_open = 0;
    found = run_end;
    step = held ? 2 : 0;
    while (step < 5) begin
      idle = step == 0 ? run_end + 300 : step == 2 ? found - 1 : step == 4 ? 4 : found;
      skip_pass(kind, idle, step == 0, $sformatf("%s, SOF %0d idle cycles after the last counted EOL", name, idle),
                counted, skipped);
      if (held && counted) fail($sformatf("%s: frame counted %0d idle cycles after the last counted EOL", name, idle));
      if (!held && skipped == counted)
        fail($sformatf("%s: frame %s %0d idle cycles after the last counted EOL, but frame_skipped is %0d", name,
                       counted ? "counted" : "refused", idle, skipped));
      case (step)

        // run length through solver_busy
        // The solver turns idle as the first counted SOF enters stage 8, and the level takes one clk_pix register
        // and up to four clk_ring cycles to reach STATUS.
        0: begin
          if (!counted) fail($sformatf("%s: frame refused %0d idle cycles after the last counted EOL", name, idle));
          if (kind != SKIP_LOAD && run_cycles - 1 != run_end)
            fail($sformatf("bench: %s modelled at %0d idle cycles, expected %0d", name, run_cycles - 1, run_end));
          low = measured_busy - 10 - ring_pix(STATUS_AGE_RING);
          high = measured_idle - 10;
          $display("frame_skipped: %s: solver_busy read high %0d and low %0d cycles after the last counted EOL, so the run ends after %0d to %0d idle cycles",
                   name, measured_busy, measured_idle, low, high);
          if (kind == SKIP_LOAD) run_open = LOAD_SEARCH;
          step = kind == SKIP_LOAD ? 1 : 2;
        end

        // The load-only run waits for the clear run by a margin that the specification leaves open.
        1: begin
          if (counted && found == run_end)
            fail($sformatf("%s: frame counted %0d idle cycles after the last counted EOL, where the load-only run was to follow the clear run",
                           name, found));
          if (!counted && found + 1 >= run_end + LOAD_SEARCH)
            fail($sformatf("%s: frames refused up to %0d idle cycles", name, found));
          if (counted || found + 1 >= run_end + LOAD_SEARCH) begin
            run_extra = found - run_end;
            run_open = 0;
            step = 2;
          end else begin
            found++;
          end
        end

        // an identical pass either side of the end
        2: begin
          if (!held && (found < low - 2 || found > high + 2))
            fail($sformatf("%s: run end at %0d idle cycles, solver_busy showed %0d to %0d", name, found, low, high));
          if (!skipped) fail($sformatf("%s: frame_skipped clear %0d idle cycles after the last counted EOL, one before the end",
                                       name, idle));
          step = 3;
        end
        3: begin
          if (skipped) fail($sformatf("%s: frame_skipped set %0d idle cycles after the last counted EOL, %s", name, idle,
                                      held ? "where hist_held alone refuses the frame" : "after the run's end"));
          if (held) $display("frame_skipped: %s: SOF skipped at %0d idle cycles and refused for hist_held alone at %0d",
                             name, found - 1, found);
          else $display("frame_skipped: %s ends after %0d idle cycles: SOF refused at %0d and counted at %0d", name,
                        found, found - 1, found);
          step = 4;
        end

        // drain window
        default: begin
          if (!skipped) fail($sformatf("%s: frame_skipped clear 4 idle cycles after the last counted EOL", name));
          step = 5;
        end
      endcase
    end
    run_exact = 1'b0;
  endtask

  // one SOF refused by a clear run, then the bit read
  task automatic skip_set(string where);
    logic [15:0] status;
    skip_wait_idle(where);
    queue_frame(32, 2, 0, 30, PIXEL_VIVID);
    queue_frame(32, 2, 0, 40, PIXEL_VIVID);
    drain_pixels();
    wait_ring(STATUS_AGE_RING);
    read_status(status);
    if (!status[STATUS_FRAME_SKIPPED])
      fail($sformatf("%s: SOF 30 idle cycles into a clear run left frame_skipped clear (status %04h)", where, status));
  endtask

  // frames not counted for another reason alone
  task automatic skip_other_reasons();
    int id;
    logic [15:0] status;

    // statistics off from the SOF that meets the clear run
    skip_wait_idle("before statistics off");
    pixel_release = NEVER;
    queue_frame(SKIP_WIDTH, 2, 0, 30, PIXEL_VIVID);
    queue_frame(32, 2, 0, 40, PIXEL_VIVID);
    pixel_release = 0;
    while (!frame_counting && pixel_queue.size() > 0) @(negedge clk_pix);
    staged.stats_enable = 1'b0;
    reg_write(REG_CONTROL, control_word(staged));
    commit(id);
    if (!frame_counting) fail("bench: statistics off committed outside the counted frame");
    drain_pixels();
    wait_commit_done("statistics off");
    wait_ring(STATUS_AGE_RING);
    read_status(status);
    if (status[STATUS_FRAME_SKIPPED]) fail($sformatf("statistics off in a clear run: frame_skipped set (status %04h)", status));

    // hist_held
    skip_commit(1'b1, 1'b0, 1'b1);
    skip_wait_idle("before a held frame");
    queue_frame(32, 2, 0, 40, PIXEL_VIVID);
    queue_frame(32, 2, 0, 40, PIXEL_VIVID);
    drain_pixels();
    wait_ring(STATUS_AGE_RING);
    read_status(status);
    if (!status[STATUS_HIST_HELD] || status[STATUS_FRAME_SKIPPED])
      fail($sformatf("frame after a held one: status %04h, expected hist_held and no skipped frame", status));
    skip_commit(1'b1, 1'b0, 1'b0);
    queue_frame(32, 2, 0, 300, PIXEL_VIVID);
    drain_pixels();
    read_status(status);
    if (status[STATUS_HIST_HELD] || status[STATUS_FRAME_SKIPPED])
      fail($sformatf("frame that releases hist_held: status %04h, expected neither hist_held nor a skipped frame",
                     status));

    // late SOF, then a SOF in the clear run that follows it
    skip_wait_idle("before a late SOF");
    status_write(16'h2800);
    queue_frame(32, 1, 0, 10, PIXEL_VIVID);
    queue_frame(32, 1, 0, 300, PIXEL_VIVID);
    drain_pixels();
    wait_ring(STATUS_AGE_RING);
    read_status(status);
    if (!status[STATUS_LATE_SOF] || status[STATUS_FRAME_SKIPPED])
      fail($sformatf("late SOF: status %04h, expected late_sof and no skipped frame", status));
    skip_wait_idle("before a late SOF and its clear");
    status_write(16'h2800);
    queue_frame(32, 1, 0, 10, PIXEL_VIVID);
    queue_frame(32, 1, 0, 30, PIXEL_VIVID);
    queue_frame(32, 2, 0, 300, PIXEL_VIVID);
    drain_pixels();
    wait_ring(STATUS_AGE_RING);
    read_status(status);
    if (!status[STATUS_LATE_SOF] || !status[STATUS_FRAME_SKIPPED])
      fail($sformatf("SOF in the clear run after a late SOF: status %04h, expected late_sof and frame_skipped", status));

    // writes of 1 to other bits, of 0, then of 1
    status_write(16'h2000);
    read_status(status);
    if (!status[STATUS_LATE_SOF] || status[STATUS_FRAME_SKIPPED])
      fail($sformatf("write of 1 to frame_skipped: status %04h, expected late_sof alone", status));
    skip_set("before writes to other bits");
    status_write(16'h1f00);
    status_write(16'h0000);
    read_status(status);
    if (!status[STATUS_FRAME_SKIPPED] || status[STATUS_LATE_SOF])
      fail($sformatf("writes of 1f00 and 0000 to STATUS: status %04h, expected frame_skipped alone", status));
    status_write(16'h2000);
    read_status(status);
    if (status[STATUS_FRAME_SKIPPED]) fail($sformatf("write of 1: status %04h, frame_skipped still set", status));
  endtask

  // SOF sampled offset clk_pix edges from the apply edge of a STATUS write, behind writes of 0 that give the time to
  // release the words ahead of it
  task automatic sof_at_clear(logic [15:0] clear, int ahead, int offset, output int actual);
    int tag;
    int started;
    longint apply;
    ring_wait_idle();
    started = ring_started;
    for (int i = 0; i < 7; i++) ring_send_change(1'b1, 0, REG_STATUS, 16'h0000, 1'b0, -1, 1'b0, tag);
    ring_send_change(1'b1, 0, REG_STATUS, clear, 1'b0, -1, 1'b0, tag);
    while (ring_started <= started) @(ring_start);

    // each packet takes three clk_ring cycles
    apply = expected_start_edge + ring_apply_delay + longint'(21.0 * ring_period_ns / pix_period_ns);
    pixel_release = apply + offset - ahead - 1;
    if (pixel_release <= pix_cycle) fail("bench: frames against a status write released late");
    while (ring_requests_sent <= tag) @(ring_sent);
    actual = int'(pixel_release + ahead + 1 - ring_apply_at[tag]);
    if (clear[STATUS_FRAME_SKIPPED]) skips.cleared(ring_apply_at[tag]);
  endtask

  // late SOF, or a SOF in a clear run, against a write of 1 to its bit
  task automatic skip_collision(bit late, int offset, output bit kept, output int actual);
    logic [15:0] status;
    skip_wait_idle("before an event against a status write");
    status_write(16'h2800);
    pixel_release = NEVER;
    if (late) queue_frame(48, 1, 0, 16, PIXEL_VIVID);
    else queue_frame(32, 2, 0, 16, PIXEL_VIVID);
    queue_frame(32, 1, 0, 40, PIXEL_VIVID);
    sof_at_clear(late ? 16'h0800 : 16'h2000, late ? 64 : 80, offset, actual);
    drain_pixels();
    pixel_release = 0;
    wait_ring(STATUS_AGE_RING);
    read_status(status);
    kept = late ? status[STATUS_LATE_SOF] : status[STATUS_FRAME_SKIPPED];
  endtask

  // Set wins over a clear in the same clk_ring cycle. The late_sof event takes the same path from the same
  // histogram stage, so the offset at which a late SOF first survives the write marks the clk_ring cycle of
  // the write, and 11 offsets map to each clk_ring cycle. The offsets reached can differ from those asked by an
  // edge or two, which the probes 5 edges inside the cycle and 6 outside it allow for. The trials share one call.
  task automatic skip_set_wins();
    int low;
    int high;
    int low_actual;
    int high_actual;
    int offset;
    int actual;
    int first;
    int probe[3];
    bit late;
    bit kept;

    low = -100;
    high = -10;
    probe = '{5, -6, 16};
    first = 0;
    for (int trial = 0; trial < 12; trial++) begin
      late = trial < 9;
      offset = trial == 0 ? low : trial == 1 ? high : late ? (low + high) / 2 : first + probe[trial - 9];
      if (!late || trial < 2 || high - low > 1) begin
        skip_collision(late, offset, kept, actual);
        if (trial == 0 && kept) fail($sformatf("bench: late SOF %0d edges before a write of 1 survived it", -actual));
        if (trial == 1 && !kept)
          fail($sformatf("bench: late SOF %0d edges before a write of 1 was cleared by it", -actual));
        if (late && kept) begin
          high = offset;
          high_actual = actual;
        end
        if (late && !kept) begin
          low = offset;
          low_actual = actual;
        end
        if (!late && kept != (actual >= first))
          fail($sformatf("refused SOF sampled %0d clk_pix edges before a write of 1 to frame_skipped: bit %0d, expected %0d%s",
                         -actual, kept, actual >= first,
                         actual >= first && actual - first <= 10 ? " as set wins in the same cycle" : ""));
      end
      if (trial == 8) begin
        first = high_actual;
        if (high_actual - low_actual > 3)
          fail($sformatf("bench: late SOF against a write of 1 not resolved (%0d to %0d edges)", low_actual, high_actual));
        $display("frame_skipped: a late SOF sampled %0d clk_pix edges before a write of 1 is the first to survive it",
                 -first);
      end
    end
  endtask

  // Through resets. A pixel reset keeps the ring registers, so the bit stays, and the clear run that it starts
  // refuses frames. A ring reset returns STATUS to 0 and loses the events of its hold. Both clear it.
  task automatic skip_resets();
    int id;
    logic [15:0] status;

    // pixel reset alone
    skip_set("before a pixel reset");
    pixel_reset(PIX_RESET_MIN);
    status_bit_within(STATUS_RESET_HOLD, 1'b0, HOLD_CLEAR_RING + 6, "reset_hold after a pixel reset");
    read_status(status);
    if (!status[STATUS_FRAME_SKIPPED]) fail($sformatf("pixel reset: frame_skipped cleared (status %04h)", status));
    status_write(16'h2000);

    // The hold clears the pixel end of the event toggle, which one refused SOF has just flipped.
    skip_commit(1'b1, 1'b0, 1'b0);
    skip_set("before a pixel reset with frame_skipped cleared");
    status_write(16'h2000);
    pixel_reset(PIX_RESET_MIN);
    status_bit_within(STATUS_RESET_HOLD, 1'b0, HOLD_CLEAR_RING + 6, "reset_hold after a pixel reset");
    wait_ring(STATUS_AGE_RING);
    read_status(status);
    if (status[STATUS_FRAME_SKIPPED]) fail($sformatf("pixel reset: frame_skipped set (status %04h)", status));

    // SOF that takes statistics on in the clear run after a pixel reset
    pixel_reset(PIX_RESET_MIN);
    while (ring_cycle < pixel_rise_ring_cycle + HOLD_CLEAR_RING - 1) @(negedge clk_ring);
    commit_at_offset(COMMIT_SURE_EDGE + 1, 2, 1'b0, id);
    if (pixel_release + 8 >= pixel_rise_edge + RESET_ACCEPT_EDGE - 1 + CLEAR_CYCLES)
      fail($sformatf("bench: SOF sampled %0d clk_pix edges after the rise, after the clear", pixel_release + 1 -
                     pixel_rise_edge));
    drain_pixels();
    pixel_release = 0;
    wait_commit_done("commit in the clear after a pixel reset");
    if (!change_seen(id) || change_frame[id] != commit_frame)
      fail("commit in the clear after a pixel reset: not taken by its SOF");
    wait_ring(STATUS_AGE_RING);
    read_status(status);
    if (!status[STATUS_FRAME_SKIPPED])
      fail($sformatf("SOF in the clear run after a pixel reset: frame_skipped clear (status %04h)", status));
    status_write(16'h2000);

    // ring reset alone
    skip_set("before a ring reset");
    ring_reset(RING_RESET_MIN, 0.0);
    read_status(status);
    if (status[STATUS_FRAME_SKIPPED]) fail($sformatf("ring reset: frame_skipped still set (status %04h)", status));

    // SOF refused while the ring logic is in reset
    skip_wait_idle("before a ring reset over a refused SOF");
    pixel_release = NEVER;
    queue_frame(SKIP_WIDTH, 2, 0, 20, PIXEL_VIVID);
    queue_frame(32, 2, 0, 40, PIXEL_VIVID);
    ring_reset_start(RING_RESET_MIN + 30, 0, 0.0);
    wait (!rst_ring_n);
    pixel_release = pix_cycle;
    resets_wait();
    drain_pixels();
    read_status(status);
    if (status[STATUS_FRAME_SKIPPED])
      fail($sformatf("SOF refused during a ring reset: frame_skipped set (status %04h)", status));
    skip_set("after a ring reset");
    status_write(16'h2000);

    // both resets
    skip_set("before both resets");
    pixel_reset_start(PIX_RESET_MIN, 0);
    ring_reset_start(RING_RESET_MIN, 0, 0.0);
    resets_wait();
    wait_ring(HOLD_CLEAR_RING);
    read_status(status);
    if (status[15:8] != 8'h00) fail($sformatf("both resets: status %04h, expected no sticky bit", status));
    skip_commit(1'b1, 1'b0, 1'b0);
    skip_set("after both resets");
    status_write(16'h2000);
  endtask

  task automatic test_frame_skipped();
    int id;
    int long_sectors;
    int solve_end;

    for (int kind = SKIP_SOLVE; kind <= SKIP_LOAD; kind++) begin
      skip_wait_idle("before a run's end");

      // Every fourth sector's boundary lies below any solved chroma, so those sectors take the long path.
      if (kind == SKIP_SOLVE) begin
        long_sectors = 0;
        for (int s = 0; s < SECTORS; s += 4) begin
          table_write(PARAM_KNEE, s, 100, 1'b1);
          table_write(PARAM_BOUNDARY, s, 100, 1'b1);
          long_sectors++;
        end
        load_command(id);
      end
      solve_end = SECTORS * SECTOR_CYCLES + long_sectors * (SECTOR_LONG_CYCLES - SECTOR_CYCLES) + RUN_START_CYCLES - 1;

      // slope and boundary that compress, so that each loaded knee shows
      if (kind == SKIP_LOAD) begin
        for (int s = 0; s < SECTORS; s++) begin
          table_write(PARAM_SLOPE, s, 1200, 1'b1);
          table_write(PARAM_BOUNDARY, s, 3000, 1'b1);
        end
      end else if (kind != SKIP_HELD) begin
        skip_commit(1'b1, kind == SKIP_SOLVE, 1'b0);
      end

      // hist_held rises as a held solve ends, three cycles before a SOF could count
      skip_run_end(kind, kind == SKIP_SOLVE ? solve_end : kind == SKIP_HELD ? solve_end - 3 :
                         CLEAR_CYCLES + RUN_START_CYCLES - 1);
    end

    skip_other_reasons();
    skip_set_wins();
    skip_resets();
  endtask


  // SOF and EOL with DE low
  function automatic pixel_word_t blank_word(bit sof, bit eol);
    pixel_word_t word;
    word = idle_word();
    word.sof = sof;
    word.eol = eol;
    return word;
  endfunction

  function automatic pixel_word_t stray_word();
    int flags;
    flags = random_range(1, 3);
    return blank_word(flags[1], flags[0]);
  endfunction

  // frame with flags in DE gaps inside its lines, in its line blanking and on either side of it
  task automatic queue_stray_frame(int width, int lines, int hblank, int vblank, int kind);
    pixel_queue.push_back(blank_word(1'b1, 1'b1));
    for (int line = 0; line < lines; line++) begin
      for (int x = 0; x < width; x++) begin
        if (line == 0 && x == 1) pixel_queue.push_back(blank_word(1'b1, 1'b0));
        else if (x == width - 1 || (x > 0 && random_range(0, 5) == 0)) pixel_queue.push_back(stray_word());
        pixel_queue.push_back(make_pixel(random_pixel(kind), line == 0 && x == 0, x == width - 1));
      end
      for (int x = 0; x < hblank; x++) pixel_queue.push_back(stray_word());
    end
    for (int x = 0; x < vblank; x++)
      pixel_queue.push_back(x < 3 || random_range(0, 15) == 0 ? stray_word() : idle_word());
  endtask

  task automatic test_sof_without_de();
    frame_setting_t setting;
    int id;
    int sector;
    int bin;
    logic [15:0] status;

    // alone after both resets, then every combination back to back
    pixel_queue.push_back(blank_word(1'b1, 1'b0));
    pixel_queue.push_back(blank_word(1'b0, 1'b1));
    for (int x = 0; x < 30; x++) pixel_queue.push_back(idle_word());
    for (int x = 0; x < 30; x++) pixel_queue.push_back(stray_word());
    drain_pixels();
    read_status(status);
    if (status[STATUS_FRAME_COUNTED] || status[STATUS_HIST_HELD])
      fail($sformatf("SOF and EOL without DE in idle cycles: status %04h, expected no counted or held frame", status));
    check_sticky(16'h3f00, 16'h0000, "SOF and EOL without DE in idle cycles");

    // around frames
    queue_stray_frame(24, 3, 2, 12, PIXEL_VIVID);
    queue_stray_frame(24, 2, 1, 12, PIXEL_CORNER);
    drain_pixels();

    // not taken as the SOF of a commit
    stage_variant(2);
    for (int x = 0; x < 400; x++) pixel_queue.push_back(stray_word());
    commit(id);
    wait_ring(10);
    expect_register(REG_COMMIT, 16'h0001, "commit over SOFs without DE");
    if (pixel_queue.size() == 0) fail("bench: SOFs without DE ended before commit_pending was read");
    queue_frame(24, 2, 1, 20, PIXEL_VIVID);
    drain_pixels();
    wait_commit_done("commit over SOFs without DE");
    if (!change_seen(id) || change_frame[id] != frame_driven)
      fail("commit over SOFs without DE: not taken by the first SOF with DE");

    // counted frame, its bins held
    // Neutral pixels all fall in bin 0 of sector 0, which thus counts every pixel of the frame that was counted.
    setting = reset_setting();
    setting.stats_enable = 1'b1;
    setting.hist_hold = 1'b1;
    setting.chroma_shift = 4;
    setting.line_count = 4;
    write_staging(setting);
    commit(id);
    wait_ring(2);
    queue_stray_frame(48, 4, 3, 40, PIXEL_NEUTRAL);
    busiest_bin(setting, sector, bin);
    queue_stray_frame(48, 4, 3, 40, PIXEL_UNIFORM);
    drain_pixels();
    if (hist_counts[sector][bin] != 48 * 4)
      fail($sformatf("bench: %0d neutral pixels modelled in one bin, expected %0d", hist_counts[sector][bin],
                     48 * 4));
    wait_commit_done("counted frame with SOF and EOL without DE");
    read_status(status);
    if (!status[STATUS_HIST_HELD] || status[STATUS_FRAME_COUNTED] || status[STATUS_SOLVER_BUSY])
      fail($sformatf("counted frame with SOF and EOL without DE: status %04h, expected hist_held alone", status));
    check_sticky(16'h3f00, 16'h0000, "counted frame with SOF and EOL without DE");
    hist_compare(sector, bin, "neutral bin of a frame with SOF and EOL without DE");
    for (int i = 0; i < 4; i++)
      hist_compare(random_range(0, SECTORS - 1), random_range(0, BINS - 1), "frame with SOF and EOL without DE");

    // hold released, then SOFs without DE in a clear run
    setting.hist_hold = 1'b0;
    setting.line_count = 2;
    write_staging(setting);
    commit(id);
    wait_ring(2);
    queue_frame(16, 1, 0, 30, PIXEL_VIVID);
    drain_pixels();
    skip_wait_idle("hold released");
    queue_stray_frame(32, 2, 2, 0, PIXEL_VIVID);
    for (int x = 0; x < 120; x++) pixel_queue.push_back(stray_word());
    drain_pixels();
    wait_ring(STATUS_AGE_RING);
    check_sticky(16'h3f00, 16'h0000, "SOFs without DE in a clear run");

    // table swap not taken by a SOF without DE
    skip_wait_idle("before a load command");
    load_shadow(compressing_setting());
    load_command(id);
    for (int x = 0; x < 300; x++) pixel_queue.push_back(stray_word());
    wait_ring(8);
    read_status(status);
    if (!status[STATUS_TABLE_READY] || status[STATUS_TABLE_SWAPPED])
      fail($sformatf("loaded bank over SOFs without DE: status %04h, expected table_ready and no swap", status));
    if (pixel_queue.size() == 0) fail("bench: SOFs without DE ended before table_ready was read");
    queue_stray_frame(32, 2, 2, 40, PIXEL_VIVID);
    drain_pixels();
    if (!change_seen(id) || change_frame[id] != frame_driven)
      fail("loaded bank over SOFs without DE: not taken by the first SOF with DE");
    check_sticky(16'h3f00, 16'h1000, "loaded bank over SOFs without DE");

    // solves of frames with flags everywhere
    skip_wait_idle("before solves");
    setting.solver_enable = 1'b1;
    setting.line_count = 4;
    write_staging(setting);
    commit(id);
    wait_ring(2);
    for (int frame = 0; frame < 3; frame++) queue_stray_frame(48, 4, 2, VBLANK_CYCLES, PIXEL_VIVID);
    drain_pixels();
    wait_solver_idle("solves of frames with SOF and EOL without DE");
    if (solves_expected != 3) fail($sformatf("bench: 3 solves expected, modelled %0d", solves_expected));
    shadow_compare("solves of frames with SOF and EOL without DE");
    check_sticky(16'h3f00, 16'h1000, "solves of frames with SOF and EOL without DE");
  endtask


  // load command against the SOF of a counted frame
  localparam int LOAD_SOF_FIRST = -8;
  localparam int LOAD_SOF_LAST = 2;
  localparam int LOAD_SOF_WIDTH = 300;

  // outcomes, in the order of the frame that takes the bank
  localparam int LOAD_SWAPPED = 0;
  localparam int LOAD_SKIPPED = 1;
  localparam int LOAD_WAITED = 2;

  int load_sof_passes;

  function automatic string load_outcome_name(int outcome);
    return outcome == LOAD_SWAPPED ? "counted and swapped" : outcome == LOAD_SKIPPED ? "skipped" :
           "counted, with the load-only run after its clear run";
  endfunction

  // The load-only run takes the cycle after the 6th or 7th clk_pix edge from the apply edge, because a SOF at the
  // 1st edge takes the swap and one at the -1st does not. It skips a SOF that is in stage 8 in that cycle or in the
  // 3 before, and waits for a frame whose SOF pixel reached the histogram's input register before that cycle.
  function automatic bit load_outcome_allowed(int offset, int outcome);
    if (offset >= 1) return outcome == LOAD_SWAPPED;
    if (offset == 0) return outcome != LOAD_WAITED;
    if (offset >= -3) return outcome == LOAD_SKIPPED;
    if (offset == -4) return outcome != LOAD_SWAPPED;
    return outcome == LOAD_WAITED;
  endfunction

  // Frames of one line in sectors 2 to 4: the first against the load command, the second 20 idle cycles after
  // it, the third after 400.
  task automatic load_sof_pass(int offset, output int actual);
    int id;
    int first;
    int outcome;
    longint eol;
    logic [15:0] status;
    logic [15:0] expected;
    string where;

    skip_wait_idle("before a load command against a SOF");
    read_status(status);
    if (status[STATUS_TABLE_READY] || status[STATUS_FRAME_COUNTED] || status[STATUS_COMMIT_PENDING])
      fail($sformatf("bench: status %04h before a load command against a SOF", status));
    status_write(16'h3800);
    for (int s = 2; s <= 5; s++) table_write(PARAM_KNEE, s, load_sof_passes % 2 ? 400 : 900, 1'b1);
    load_sof_passes++;

    // Every frame may take the bank, and their pixels show which one did.
    pixel_release = NEVER;
    first = frame_driven + 1;
    queue_sector_frame(LOAD_SOF_WIDTH, 1, 20, 2, 4);
    queue_sector_frame(40, 1, 400, 2, 4);
    if (swap_change >= 0) drop_change(swap_change);
    id = post_change(CHANGE_SWAP, shadow_bank, pix_cycle, NEVER);
    swap_change = id;
    load_run_from = pix_cycle;
    load_run_to = NEVER;
    send_and_release(REG_ACCESS_GO, {13'h0000, 2'(TARGET_LOAD), 1'b1}, offset, actual);
    load_run_to = ring_apply_edge + TABLE_DONE_EDGES;
    where = $sformatf("load command with the SOF %0d clk_pix edges from its apply edge", actual);

    // first frame
    while (frame_driven < first) @(negedge clk_pix);
    wait_pix(LOAD_SOF_WIDTH / 2);
    read_status(status);
    outcome = !status[STATUS_FRAME_COUNTED] ? LOAD_SKIPPED : status[STATUS_TABLE_SWAPPED] ? LOAD_SWAPPED : LOAD_WAITED;
    expected = outcome == LOAD_SWAPPED ? 16'h1020 : outcome == LOAD_SKIPPED ? 16'h2010 : 16'h0020;
    if ((status & 16'h3f7f) != expected)
      fail($sformatf("%s: status %04h in the first frame, expected %04h for a frame %s", where, status, expected,
                     load_outcome_name(outcome)));
    if (!load_outcome_allowed(actual, outcome))
      fail($sformatf("%s: first frame %s", where, load_outcome_name(outcome)));
    $display("%s: first frame %s", where, load_outcome_name(outcome));
    if (outcome == LOAD_SKIPPED) begin
      if (!frame_counting) fail($sformatf("bench: %s: the model ended the first frame before its status", where));
      frame_counting = 1'b0;
    end
    status_write(16'h3800);

    // clear run of a counted first frame
    if (outcome != LOAD_SKIPPED) begin
      while (frame_counting) @(negedge clk_pix);
      eol = count_end_cycle;
      while (pix_cycle < eol + 50) @(negedge clk_pix);
      read_status(status);
      if (status_sampled_at < eol + RUN_START_CYCLES + ring_pix(STATUS_AGE_RING) ||
          status_sampled_at > eol + CLEAR_CYCLES)
        fail($sformatf("bench: %s: STATUS sampled %0d cycles after the last counted EOL, outside the clear run", where,
                       status_sampled_at - eol));
      if (!status[STATUS_SOLVER_BUSY] || status[STATUS_TABLE_READY])
        fail($sformatf("%s: status %04h in the clear run of the first frame, expected solver_busy and no table_ready",
                       where, status));
    end

    // second frame
    while (pixel_queue.size() > 0) @(negedge clk_pix);
    read_status(status);
    expected = outcome == LOAD_SWAPPED ? 16'h2000 : outcome == LOAD_SKIPPED ? 16'h1000 : 16'h2010;
    if ((status & 16'h3f7f) != expected)
      fail($sformatf("%s: status %04h after the second frame, expected %04h (%s)", where, status, expected,
                     outcome == LOAD_SKIPPED ? "counted and swapped" : outcome == LOAD_SWAPPED ?
                     "skipped in the clear run" : "skipped in the clear run, not swapped, then table_ready"));
    status_write(16'h3800);

    // third frame
    queue_sector_frame(40, 1, 300, 2, 4);
    drain_pixels();
    read_status(status);
    expected = outcome == LOAD_WAITED ? 16'h1000 : 16'h0000;
    if ((status & 16'h3f77) != expected)
      fail($sformatf("%s: status %04h after the third frame, expected %04h", where, status, expected));
    if (!change_seen(id)) fail($sformatf("%s: no frame showed the loaded bank", where));
    else if (change_frame[id] != first + outcome)
      fail($sformatf("%s: the loaded bank was taken by frame %0d of three, expected frame %0d", where,
                     change_frame[id] - first + 1, outcome + 1));
    status_write(16'h3800);
  endtask

  task automatic test_load_at_sof();
    int id;
    int asked;
    int actual;
    bit reached[int];
    logic [15:0] status;

    // statistics on, solver off, one line a frame
    staged.stats_enable = 1'b1;
    staged.solver_enable = 1'b0;
    staged.hist_hold = 1'b0;
    staged.line_count = 1;
    reg_write(REG_CONTROL, control_word(staged));
    reg_write(REG_LINE_COUNT, 16'(staged.line_count));
    commit(id);
    wait_ring(2);
    queue_frame(2, 1, 0, 20, PIXEL_VIVID);
    drain_pixels();
    wait_commit_done("statistics on");
    skip_wait_idle("statistics on");
    read_status(status);
    if (status[STATUS_COMMIT_PENDING] || status[STATUS_SOLVER_BUSY] || status[STATUS_FRAME_COUNTED])
      fail($sformatf("statistics on: status %04h, expected no commit, run or counted frame", status));

    // slope and boundary that compress, so that each loaded knee shows
    for (int s = 2; s <= 5; s++) begin
      table_write(PARAM_SLOPE, s, 1200, 1'b1);
      table_write(PARAM_BOUNDARY, s, 3000, 1'b1);
    end

    // each offset until it is reached
    load_sof_passes = 0;
    for (int offset = LOAD_SOF_FIRST; offset <= LOAD_SOF_LAST; offset++) begin
      asked = offset;
      for (int attempt = 0; attempt < 4 && !reached.exists(offset); attempt++) begin
        load_sof_pass(asked, actual);
        reached[actual] = 1'b1;
        asked += offset - actual;
      end
      if (!reached.exists(offset))
        fail($sformatf("bench: no SOF placed %0d clk_pix edges from a load command", offset));
    end
    pixel_release = 0;
  endtask


  // run control
  longint watchdog_cycles;

  initial begin
    failures = 0;
    seed = 1;
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    build_tables();

    rst_pix_n = 1'b0;
    rst_ring_n = 1'b0;
    pix_in_rgb = '0;
    pix_in_de = 1'b0;
    pix_in_sof = 1'b0;
    pix_in_eol = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    scan_en = 1'b0;
    scan_in = '0;
    idle_garbage = 1'b1;
    check_armed = 1'b0;
    frame_driven = 0;
    frame_seen = 0;
    first_in_cycle = -1;
    first_out_cycle = -1;
    measured_latency = -1;
    scoreboard_latency = SPEC_LATENCY;
    if (LATENCY != SPEC_LATENCY) fail($sformatf("package latency %0d differs from the specification's %0d", LATENCY,
                                                SPEC_LATENCY));
    measure_enable = 1'b0;
    pixels_out = 0;
    pixel_release = 0;
    release_after_reset = 1'b0;
    last_out_rgb = '0;
    hold_known = 1'b0;
    reference_checked = 0;
    reference_queued = 0;
    identity_expected = 1'b0;
    change_next = 0;
    swap_change = -1;
    solves_expected = 0;
    discards_expected = 0;
    pix_blind_until = 0;
    ring_blind_until = 0;
    load_run_from = 0;
    load_run_to = -1;
    held_from = 0;
    run_exact = 1'b0;
    run_extra = 0;
    run_open = 0;
    run_cycles = 0;
    skip_passes = 0;
    hist_model_valid = 1'b1;
    input_unknown_from = 0;
    input_known_from = 64'h7fff_ffff_ffff_ffff;
    lost_from = 64'h7fff_ffff_ffff_ffff;
    lost_to = 0;
    zero_from = 64'h7fff_ffff_ffff_ffff;
    zero_to = 0;
    ring_quiet_from = 64'h7fff_ffff_ffff_ffff;
    ring_quiet_to = 0;
    base_setting = reset_setting();
    staged = reset_setting();
    shadow_bank = reset_setting();
    for (int i = 0; i < HISTORY; i++) begin
      driven_known[i] = 1'b0;
      driven_frame[i] = 0;
      driven_word[i] = '0;
    end

    // power-up
    wait_pix(3);
    // The fields are set after new(), as constructor arguments that called ring_pix came through as 0 in the
    // compiled bench.
    skips = new();
    skips.lag_min = SKIP_PIPE + ring_pix(1);
    skips.lag_max = SKIP_PIPE + ring_pix(STATUS_AGE_RING + 2);
    skips.pair_gap = ring_pix(2);
    pixel_reset_start(PIX_RESET_MIN, 0);
    ring_reset_start(RING_RESET_MIN, 0, 0.0);
    resets_wait();
    check_armed = 1'b1;
    measure_enable = 1'b1;

    case (test_name)
      "workload": test_workload();
      "pixels": test_pixels();
      "histogram": test_histogram();
      "solver": test_solver();
      "ring": test_ring();
      "commit": test_commit();
      "resets": test_resets();
      "frame_skipped": test_frame_skipped();
      "sof_without_de": test_sof_without_de();
      "load_at_sof": test_load_at_sof();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    drain_pixels();
    ring_flush();
    $display("test %s: %0d pixel cycles, %0d ring cycles, %0d pixels out, %0d case pixels compared", test_name,
             pix_cycle, ring_cycle, pixels_out, reference_checked);
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d checks failed", failures);
    $finish;
  end

  // watchdog
  initial begin
    watchdog_cycles = 400000;
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    #1;
    #(real'(watchdog_cycles) * pix_period_ns);
    $display("BENCH FAIL watchdog: test %s still running after %0d pixel cycles", test_name, watchdog_cycles);
    $finish;
  end

endmodule
