module gce_solver
  import gce_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,

  // frame events
  input  logic                     count_start,
  input  logic                     solve_start,
  input  logic                     clear_start,
  input  logic                     access_busy,
  input  logic                     frame_busy,
  input  logic                     frame_start,
  input  logic                     load_start,

  // settings
  input  logic                     active_solver_enable,
  input  logic                     active_hist_hold,
  input  logic [2:0]               active_chroma_shift,
  input  logic [2:0]               active_iir_shift,
  input  logic [7:0]               active_percentile,
  input  logic [7:0]               active_knee_fraction,

  // histogram words
  output logic                     ram_read,
  output logic                     ram_clear,
  output logic [MACROS-1:0]        ram_macro,
  output logic [RAM_ADDR_BITS-1:0] ram_word,
  input  logic                     ram_rvalid,
  input  logic [RAM_DATA_BITS-1:0] ram_rdata,

  // parameter table
  output logic                     sol_we,
  output logic [SECTOR_BITS-1:0]   sol_sector,
  output logic [PARAM_BITS-1:0]    sol_knee,
  output logic [PARAM_BITS-1:0]    sol_slope,
  input  logic [PARAM_BITS-1:0]    sol_boundary,
  output logic                     table_ready,
  input  logic                     table_swap,

  // status
  output logic                     solver_busy,
  output logic                     hist_held
);

  localparam int MACRO_BITS = SECTOR_BITS - 2;
  localparam int TOTAL_BITS = COUNT_BITS + 6;
  localparam int PRODUCT_BITS = TOTAL_BITS + 8;
  localparam int STATE_BITS = PARAM_BITS + 8;
  localparam int WORDS = BINS / 2;

  typedef enum logic [3:0] {
    SOLVER_IDLE,
    SOLVER_CLEAR,
    SOLVER_SUM,
    SOLVER_TARGET,
    SOLVER_SCAN,
    SOLVER_SMOOTH,
    SOLVER_BLEND,
    SOLVER_KNEE,
    SOLVER_DECIDE,
    SOLVER_SCALE,
    SOLVER_DIVIDE,
    SOLVER_WRITE,
    SOLVER_LOAD
  } solver_state_t;

  solver_state_t state;

  // settings of the counted frame
  logic       run_solver_enable;
  logic       run_hold;
  logic [2:0] run_chroma_shift;
  logic [2:0] run_iir_shift;
  logic [7:0] run_percentile;
  logic [7:0] run_knee_fraction;
  logic       settings_clk;

  gce_clock_gate settings_gate (
    .clk       (clk),
    .enable    (count_start),
    .scan_en   (scan_en),
    .rst       (rst),
    .gated_clk (settings_clk)
  );

  always_ff @(posedge settings_clk) begin
    run_solver_enable <= active_solver_enable;
    run_hold <= active_hist_hold;
    run_chroma_shift <= active_chroma_shift;
    run_iir_shift <= active_iir_shift;
    run_percentile <= active_percentile;
    run_knee_fraction <= active_knee_fraction;
  end

  // control registers
  logic [SECTOR_BITS-1:0]   sector;
  logic [RAM_ADDR_BITS-1:0] word;
  logic                     issuing;
  logic [4:0]               returned;
  logic [4:0]               processed;
  logic                     sample_valid;
  logic                     found;
  logic [3:0]               multiply_count;
  logic                     divide_start;
  logic                     divide_done;
  logic                     primed;
  logic                     load_pending;

  // datapath registers
  logic                     sample_first;
  logic [4:0]               sample_index;
  logic [COUNT_BITS-1:0]    sample_low;
  logic [COUNT_BITS:0]      sample_pair;
  logic [TOTAL_BITS-1:0]    total;
  logic [TOTAL_BITS-1:0]    remaining;
  logic [5:0]               best_bin;
  logic [PRODUCT_BITS-1:0]  product;
  logic [TOTAL_BITS-1:0]    multiplicand;
  logic [7:0]               multiplier;
  logic [PARAM_BITS-1:0]    new_chroma;
  logic [STATE_BITS-1:0]    state_old;
  logic [STATE_BITS-1:0]    state_new;
  logic [PARAM_BITS-1:0]    smoothed;
  logic [PARAM_BITS-1:0]    boundary;
  logic [PARAM_BITS-1:0]    knee;
  logic [PARAM_BITS-1:0]    slope;
  logic [STATE_BITS-1:0]    smoothing [SECTORS];

  logic [PARAM_BITS-1:0]    divide_quotient;
  logic                     pass_end;
  logic                     last_issue;
  logic                     release_hold;

  assign solver_busy = state != SOLVER_IDLE;
  assign sol_sector = sector;
  assign sol_knee = knee;
  assign sol_slope = slope;
  assign sol_we = state == SOLVER_WRITE;

  // word requests
  logic clearing;

  assign clearing = state == SOLVER_CLEAR;
  assign ram_read = issuing;
  assign ram_clear = clearing | (issuing & (state == SOLVER_SCAN) & ~run_hold);
  assign ram_word = clearing ? word : {sector[1:0], word[4:0]};

  for (genvar m = 0; m < MACROS; m++) begin : decode
    assign ram_macro[m] = clearing | (sector[SECTOR_BITS-1:2] == MACRO_BITS'(m));
  end

  assign last_issue = word[4:0] == 5'(WORDS - 1);
  assign pass_end = sample_valid & (processed == 5'(WORDS - 1));
  assign release_hold = hist_held & ~active_hist_hold & ~access_busy;

  // scan compares
  logic hit_low;
  logic hit_pair;

  assign hit_low = ~sample_first & (TOTAL_BITS'(sample_low) >= remaining);
  assign hit_pair = TOTAL_BITS'(sample_pair) >= remaining;

  always_ff @(posedge clk)
    if (rst) begin
      state <= SOLVER_CLEAR;
      sector <= '0;
      word <= '0;
      issuing <= 1'b0;
      returned <= '0;
      processed <= '0;
      sample_valid <= 1'b0;
      found <= 1'b0;
      multiply_count <= '0;
      divide_start <= 1'b0;
      primed <= 1'b0;
      load_pending <= 1'b0;
      table_ready <= 1'b0;
      hist_held <= 1'b0;
    end else begin
      divide_start <= 1'b0;
      sample_valid <= ram_rvalid & ((state == SOLVER_SUM) | (state == SOLVER_SCAN));

      if (load_start)
        load_pending <= 1'b1;

      if (table_swap)
        table_ready <= 1'b0;

      if (issuing) begin
        word <= word + 1'b1;
        if (last_issue)
          issuing <= 1'b0;
      end

      if (ram_rvalid)
        returned <= returned + 1'b1;

      if (sample_valid)
        processed <= processed + 1'b1;

      if (multiply_count != 0)
        multiply_count <= multiply_count - 1'b1;

      case (state)
        SOLVER_IDLE:
          if (solve_start) begin
            sector <= '0;
            word <= '0;
            if (run_solver_enable) begin
              state <= SOLVER_SUM;
              issuing <= 1'b1;
              returned <= '0;
              processed <= '0;
            end else if (run_hold)
              hist_held <= 1'b1;
            else
              state <= SOLVER_CLEAR;
          end else if (clear_start || release_hold) begin
            hist_held <= 1'b0;
            word <= '0;
            state <= SOLVER_CLEAR;
          // A frame is in progress from the cycle in which its SOF pixel is counted (frame_start) on.
          end else if (load_pending && !frame_busy && !frame_start) begin
            load_pending <= 1'b0;
            state <= SOLVER_LOAD;
          end

        SOLVER_CLEAR: begin
          word <= word + 1'b1;
          if (&word)
            state <= SOLVER_IDLE;
        end

        SOLVER_SUM:
          if (pass_end) begin
            multiply_count <= 4'd9;
            state <= SOLVER_TARGET;
          end

        SOLVER_TARGET:
          if (multiply_count == 0) begin
            word <= '0;
            issuing <= 1'b1;
            returned <= '0;
            processed <= '0;
            found <= 1'b0;
            state <= SOLVER_SCAN;
          end

        SOLVER_SCAN: begin
          if (sample_valid && (hit_low || hit_pair))
            found <= 1'b1;
          if (pass_end)
            state <= SOLVER_SMOOTH;
        end

        SOLVER_SMOOTH:
          state <= SOLVER_BLEND;

        SOLVER_BLEND:
          state <= SOLVER_KNEE;

        SOLVER_KNEE:
          state <= SOLVER_DECIDE;

        SOLVER_DECIDE:
          if (smoothed <= boundary)
            state <= SOLVER_WRITE;
          else begin
            multiply_count <= 4'd9;
            state <= SOLVER_SCALE;
          end

        SOLVER_SCALE:
          if (multiply_count == 0) begin
            divide_start <= 1'b1;
            state <= SOLVER_DIVIDE;
          end

        SOLVER_DIVIDE:
          if (divide_done)
            state <= SOLVER_WRITE;

        SOLVER_WRITE:
          if (sector == SECTOR_BITS'(SECTORS - 1)) begin
            primed <= 1'b1;
            table_ready <= 1'b1;
            hist_held <= run_hold;
            state <= SOLVER_IDLE;
          end else begin
            sector <= sector + 1'b1;
            word <= '0;
            issuing <= 1'b1;
            returned <= '0;
            processed <= '0;
            state <= SOLVER_SUM;
          end

        // load-only run
        default: begin
          table_ready <= 1'b1;
          state <= SOLVER_IDLE;
        end
      endcase
    end

  // datapath
  logic data_clk;

  gce_clock_gate data_gate (
    .clk       (clk),
    .enable    (solver_busy),
    .scan_en   (scan_en),
    .rst       (rst),
    .gated_clk (data_clk)
  );

  // word sample: bin 0 is left out of every sum
  logic [COUNT_BITS-1:0] low;

  assign low = returned == 0 ? '0 : ram_rdata[COUNT_BITS-1:0];

  always_ff @(posedge data_clk)
    if (ram_rvalid) begin
      sample_first <= returned == 0;
      sample_index <= returned;
      sample_low <= low;
      sample_pair <= {1'b0, low} + {1'b0, ram_rdata[RAM_DATA_BITS-1:COUNT_BITS]};
    end

  // sector total and percentile scan
  always_ff @(posedge data_clk)
    case (state)
      SOLVER_SUM:
        if (sample_valid)
          total <= (processed == 0 ? '0 : total) + TOTAL_BITS'(sample_pair);
      SOLVER_TARGET:
        remaining <= product[PRODUCT_BITS-1:8];
      SOLVER_SCAN:
        if (sample_valid && !found) begin
          if (hit_low)
            best_bin <= {sample_index, 1'b0};
          else if (hit_pair)
            best_bin <= {sample_index, 1'b1};
          else
            remaining <= remaining - TOTAL_BITS'(sample_pair);
        end
      default: ;
    endcase

  // shift-add multiplier, most significant multiplier bit first
  always_ff @(posedge data_clk)
    if (multiply_count == 4'd9) begin
      product <= '0;
      multiplicand <= state == SOLVER_TARGET ? total : TOTAL_BITS'(boundary);
      multiplier <= state == SOLVER_TARGET ? run_percentile : run_knee_fraction;
    end else if (multiply_count != 0) begin
      product <= {product[PRODUCT_BITS-2:0], 1'b0} + (multiplier[7] ? PRODUCT_BITS'(multiplicand) : '0);
      multiplier <= {multiplier[6:0], 1'b0};
    end

  // smoothing
  logic [PARAM_BITS+1:0]   widened;
  logic [STATE_BITS-1:0]   target_state;
  logic signed [STATE_BITS:0] difference;
  logic signed [STATE_BITS:0] step;

  assign widened = (((PARAM_BITS + 2)'(best_bin) + 1'b1) << run_chroma_shift) - 1'b1;
  assign target_state = {new_chroma, 8'd0};
  assign difference = $signed({1'b0, target_state}) - $signed({1'b0, state_old});
  assign step = difference >>> run_iir_shift;

  always_ff @(posedge data_clk)
    case (state)
      SOLVER_SMOOTH: begin
        new_chroma <= |widened[PARAM_BITS+1:PARAM_BITS] ? {PARAM_BITS{1'b1}} : widened[PARAM_BITS-1:0];
        state_old <= smoothing[sector];
      end
      SOLVER_BLEND:
        state_new <= primed ? STATE_BITS'($signed({1'b0, state_old}) + step) : target_state;
      SOLVER_KNEE: begin
        smoothed <= PARAM_BITS'((state_new + STATE_BITS'(128)) >> 8);
        boundary <= sol_boundary;
      end
      SOLVER_DECIDE: begin
        knee <= boundary;
        slope <= PARAM_BITS'(2048);
      end
      SOLVER_SCALE:
        knee <= PARAM_BITS'((product[PARAM_BITS+7:0] + (PARAM_BITS + 8)'(128)) >> 8);
      SOLVER_DIVIDE:
        slope <= divide_quotient[PARAM_BITS-1:0];
      default: ;
    endcase

  // smoothing state, one entry per sector
  logic state_clk;

  gce_clock_gate state_gate (
    .clk       (clk),
    .enable    (state == SOLVER_KNEE),
    .scan_en   (scan_en),
    .rst       (rst),
    .gated_clk (state_clk)
  );

  always_ff @(posedge state_clk)
    for (int s = 0; s < SECTORS; s++)
      if (sector == SECTOR_BITS'(s))
        smoothing[s] <= state_new;

  gce_divider #(
    .WIDTH    (PARAM_BITS),
    .FRACTION (PARAM_BITS - 1)
  ) divider (
    .clk      (clk),
    .rst      (rst),
    .scan_en  (scan_en),
    .start    (divide_start),
    .dividend (boundary - knee),
    .divisor  (smoothed - knee),
    .done     (divide_done),
    .quotient (divide_quotient)
  );

endmodule
