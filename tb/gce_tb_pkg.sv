package gce_tb_pkg;

  import gce_pkg::*;

  typedef longint signed value_t;

  // settings one frame sees
  typedef struct {
    value_t coef[9];
    bit bypass;
    bit stats_enable;
    bit solver_enable;
    bit hist_hold;
    int chroma_shift;
    int iir_shift;
    value_t percentile;
    value_t knee_fraction;
    int line_count;
    value_t knee[SECTORS];
    value_t slope[SECTORS];
    value_t boundary[SECTORS];
  } frame_setting_t;

  typedef struct {
    value_t out_rgb;
    int angle;
    int sector;
    int sector_near;
    int bin;
    value_t chroma;
  } pixel_result_t;

  value_t recip_base[65];
  value_t recip_step[64];
  value_t atan_base[65];
  value_t atan_step[64];
  bit tables_ready = 1'b0;

  // Pure functions stay out of line, because inlining every call made the bench take minutes to compile.
  function automatic value_t rnd(value_t v, int k);
    /*verilator no_inline_task*/
    return (v + (value_t'(1) <<< (k - 1))) >>> k;
  endfunction

  function automatic value_t min2(value_t a, value_t b);
    /*verilator no_inline_task*/
    return a < b ? a : b;
  endfunction

  function automatic value_t clamp(value_t v, value_t lo, value_t hi);
    /*verilator no_inline_task*/
    if (v < lo) return lo;
    if (v > hi) return hi;
    return v;
  endfunction

  // floor(x + 1/2) of a positive real without relying on conversion rounding
  function automatic value_t round_real(real x);
    /*verilator no_inline_task*/
    value_t whole;
    whole = value_t'($floor(x + 0.5));
    return whole;
  endfunction

  function automatic void build_tables();
    real pi;
    pi = 3.14159265358979323846;
    for (int k = 0; k <= 64; k++) begin
      recip_base[k] = (k == 0) ? 65536 : ((value_t'(1) <<< 22) + (64 + k) / 2) / (64 + k);
    end
    recip_base[64] = 32768;
    for (int k = 0; k < 64; k++) recip_step[k] = recip_base[k] - recip_base[k + 1];
    for (int j = 0; j <= 64; j++) atan_base[j] = round_real($atan(real'(j) / 64.0) * 8192.0 / pi);
    for (int j = 0; j < 64; j++) atan_step[j] = atan_base[j + 1] - atan_base[j];
    tables_ready = 1'b1;
  endfunction

  function automatic void recip(value_t v, output value_t r, output value_t e);
    value_t n;
    value_t k;
    value_t t;
    value_t w;
    w = (v < 1) ? 1 : v;
    e = 0;
    while ((value_t'(1) <<< (e + 1)) <= w) e++;
    n = w <<< (15 - e);
    k = (n >> 9) & 63;
    t = n & 511;
    r = recip_base[k] - rnd(recip_step[k] * t, 9);
  endfunction

  function automatic pixel_result_t pixel(frame_setting_t setting, value_t in_rgb);
    pixel_result_t result;
    value_t x[3];
    value_t p;
    value_t opp[3];
    value_t ax, bx, mx, mn, c;
    bit swap;
    value_t d[3];
    value_t r_m, e_m, r_c, e_c;
    value_t nm, ratio, j, u, theta, q8, q, phi, h, s, f, s1;
    value_t knee_i, slope_i, boundary_i, cc, cp, g, o;
    bit below;

    if (!tables_ready) build_tables();
    x[0] = (in_rgb >> 24) & 4095;
    x[1] = (in_rgb >> 12) & 4095;
    x[2] = in_rgb & 4095;

    for (int row = 0; row < 3; row++) begin
      opp[row] = 0;
      for (int col = 0; col < 3; col++) begin
        p = rnd(x[col] * setting.coef[row * 3 + col], 12);
        opp[row] += p;
      end
    end

    ax = opp[1] < 0 ? -opp[1] : opp[1];
    bx = opp[2] < 0 ? -opp[2] : opp[2];
    swap = bx > ax;
    mx = swap ? bx : ax;
    mn = swap ? ax : bx;
    c = min2(rnd(30 * mx + 15 * mn, 5), 4095);
    for (int col = 0; col < 3; col++) d[col] = x[col] - opp[0];

    recip(mx, r_m, e_m);
    recip(c, r_c, e_c);

    nm = mn <<< (15 - e_m);
    ratio = min2(rnd(nm * r_m, 19), 4095);
    j = (ratio >> 6) & 63;
    u = ratio & 63;
    theta = atan_base[j] + rnd(atan_step[j] * u, 6);
    q8 = rnd(theta, 4);
    q = swap ? 256 - q8 : q8;
    if (opp[1] >= 0 && opp[2] >= 0) phi = q;
    else if (opp[1] < 0 && opp[2] >= 0) phi = 512 - q;
    else if (opp[1] < 0) phi = 512 + q;
    else phi = 1024 - q;
    phi = phi % 1024;
    h = phi * SECTORS;
    s = h >> 10;
    f = h % 1024;
    s1 = (s + 1) % SECTORS;

    knee_i = setting.knee[s] + rnd((setting.knee[s1] - setting.knee[s]) * f, 10);
    slope_i = setting.slope[s] + rnd((setting.slope[s1] - setting.slope[s]) * f, 10);
    boundary_i = setting.boundary[s] + rnd((setting.boundary[s1] - setting.boundary[s]) * f, 10);

    below = c <= knee_i;
    cc = knee_i + rnd((c - knee_i) * slope_i, 11);
    cp = min2(cc, boundary_i);
    if (below || setting.bypass) g = 4096;
    else g = min2(rnd(cp * r_c, 4 + int'(e_c)), 8191);

    result.out_rgb = 0;
    for (int col = 0; col < 3; col++) begin
      o = clamp(opp[0] + rnd(g * d[col], 12), 0, 4095);
      result.out_rgb = (result.out_rgb << 12) | o;
    end
    result.angle = int'(phi);
    result.sector = int'(s);
    result.sector_near = int'((s + ((f >> 9) & 1)) % SECTORS);
    result.bin = int'(min2(c >> setting.chroma_shift, 63));
    result.chroma = c;
    return result;
  endfunction

  // solver arithmetic for one sector
  function automatic value_t solve_new(value_t counts[BINS], value_t percentile, int chroma_shift);
    /*verilator no_inline_task*/
    value_t total;
    value_t target;
    value_t running;
    value_t best;
    total = 0;
    for (int b = 1; b < BINS; b++) total += counts[b];
    target = (total * percentile) >> 8;
    running = 0;
    best = BINS - 1;
    for (int b = 1; b < BINS; b++) begin
      running += counts[b];
      if (running >= target) begin
        best = b;
        break;
      end
    end
    return min2(((best + 1) <<< chroma_shift) - 1, 4095);
  endfunction

  function automatic value_t iir_step(value_t state, value_t fresh, bit first, int shift);
    /*verilator no_inline_task*/
    if (first) return fresh <<< 8;
    return state + (((fresh <<< 8) - state) >>> shift);
  endfunction

  function automatic void knee_slope(value_t state, value_t boundary, value_t knee_fraction,
                                     output value_t knee, output value_t slope);
    /*verilator no_inline_task*/
    value_t st;
    st = rnd(state, 8);
    if (st <= boundary) begin
      knee = boundary;
      slope = 2048;
    end else begin
      knee = rnd(boundary * knee_fraction, 8);
      slope = ((boundary - knee) * 4096 + (st - knee)) / (2 * (st - knee));
    end
  endfunction

  function automatic frame_setting_t reset_setting();
    /*verilator no_inline_task*/
    frame_setting_t setting;
    setting.coef = '{1024, 2048, 1024, 2048, -2048, 0, 1024, 1024, -2048};
    setting.bypass = 1'b0;
    setting.stats_enable = 1'b0;
    setting.solver_enable = 1'b0;
    setting.hist_hold = 1'b0;
    setting.chroma_shift = 6;
    setting.iir_shift = 0;
    setting.percentile = 250;
    setting.knee_fraction = 192;
    setting.line_count = 2160;
    for (int i = 0; i < SECTORS; i++) begin
      setting.knee[i] = 4095;
      setting.slope[i] = 2048;
      setting.boundary[i] = 4095;
    end
    return setting;
  endfunction


  typedef struct packed {
    logic de;
    logic sof;
    logic eol;
    logic [35:0] rgb;
    logic has_reference;
    logic [35:0] reference_rgb;
  } pixel_word_t;

  localparam int PIXEL_UNIFORM = 0;
  localparam int PIXEL_VIVID = 1;
  localparam int PIXEL_CORNER = 2;
  localparam int PIXEL_GREY = 3;
  localparam int PIXEL_NEUTRAL = 4;

  localparam int PARAM_KNEE = 0;
  localparam int PARAM_SLOPE = 1;
  localparam int PARAM_BOUNDARY = 2;

  function automatic pixel_word_t make_pixel(logic [35:0] rgb, bit sof, bit eol);
    /*verilator no_inline_task*/
    pixel_word_t word;
    word.de = 1'b1;
    word.sof = sof;
    word.eol = eol;
    word.rgb = rgb;
    word.has_reference = 1'b0;
    word.reference_rgb = '0;
    return word;
  endfunction

  function automatic int random_range(int low, int high);
    /*verilator no_inline_task*/
    return low + int'($urandom % (high - low + 1));
  endfunction

  function automatic logic [35:0] random_pixel(int kind);
    /*verilator no_inline_task*/
    logic [11:0] channel[3];
    int pick;
    for (int col = 0; col < 3; col++) begin
      case (kind)
        PIXEL_VIVID: begin
          pick = random_range(0, 3);
          channel[col] = pick == 0 ? 12'(random_range(0, 300)) : pick == 1 ? 12'(random_range(3500, 4095)) :
                                                                          12'($urandom);
        end
        PIXEL_CORNER: begin
          pick = random_range(0, 5);
          channel[col] = pick == 0 ? 12'd0 : pick == 1 ? 12'd4095 : pick == 2 ? 12'd1 : pick == 3 ? 12'd4094 :
                         pick == 4 ? 12'd2048 : 12'($urandom);
        end
        PIXEL_GREY: channel[col] = col == 0 ? 12'($urandom) : channel[0];
        // grey in steps of 4, so that the reset matrix gives A = B = 0 exactly
        PIXEL_NEUTRAL: channel[col] = col == 0 ? 12'(4 * random_range(0, 1023)) : channel[0];
        default: channel[col] = 12'($urandom);
      endcase
    end
    return {channel[0], channel[1], channel[2]};
  endfunction

  function automatic logic [15:0] header_flit(bit write, int hop, int address);
    /*verilator no_inline_task*/
    return {write, 5'(hop), 10'(address)};
  endfunction

  function automatic logic [15:0] control_word(frame_setting_t setting);
    /*verilator no_inline_task*/
    return {12'h000, setting.hist_hold, setting.solver_enable, setting.stats_enable, setting.bypass};
  endfunction

  function automatic frame_setting_t apply_config(frame_setting_t setting, frame_setting_t value);
    /*verilator no_inline_task*/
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
    return setting;
  endfunction

  function automatic value_t table_value(frame_setting_t setting, int param, int sector);
    /*verilator no_inline_task*/
    return param == PARAM_KNEE ? setting.knee[sector] : param == PARAM_SLOPE ? setting.slope[sector] :
                                 setting.boundary[sector];
  endfunction

  // frame_skipped events by the clk_pix cycle that drove the refused SOF, kept until a write of 1 or a ring reset
  class skip_events;
    longint cycle[$];
    bit sure[$];
    longint lag_min;
    longint lag_max;
    longint pair_gap;

    // Two events closer than two clk_ring periods can cancel in the toggle, so neither is certain.
    function void add(longint at, bit certain);
      int last;
      last = cycle.size() - 1;
      if (last >= 0 && at - cycle[last] < pair_gap) begin
        sure[last] = 1'b0;
        certain = 1'b0;
      end
      cycle.push_back(at);
      sure.push_back(certain);
    endfunction

    // bit at a STATUS read sampled on clk_pix edge at
    function void expected(longint at, output bit must, output bit may, output longint refused);
      must = 1'b0;
      may = 1'b0;
      refused = -1;
      foreach (cycle[i]) begin
        if (cycle[i] + lag_min <= at) may = 1'b1;
        if (sure[i] && cycle[i] + lag_max <= at && !must) begin
          must = 1'b1;
          refused = cycle[i];
        end
      end
    endfunction

    // write of 1 applied on clk_pix edge at
    function void cleared(longint at);
      for (int i = cycle.size() - 1; i >= 0; i--) begin
        if (cycle[i] + lag_max <= at) begin
          cycle.delete(i);
          sure.delete(i);
        end else if (cycle[i] + lag_min <= at) begin
          sure[i] = 1'b0;
        end
      end
    endfunction

    function void unsure_from(longint from);
      foreach (cycle[i]) if (cycle[i] >= from) sure[i] = 1'b0;
    endfunction

    // A ring reset clears STATUS, and an event that lands before the ring logic leaves reset is lost.
    function void ring_reset(longint out_of_reset);
      for (int i = cycle.size() - 1; i >= 0; i--) begin
        if (cycle[i] + lag_max < out_of_reset) begin
          cycle.delete(i);
          sure.delete(i);
        end else begin
          sure[i] = 1'b0;
        end
      end
    endfunction
  endclass

endpackage
