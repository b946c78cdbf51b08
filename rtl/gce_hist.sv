module gce_hist
  import gce_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,

  // pixel path tap
  input  logic                     hist_de,
  input  logic                     hist_sof,
  input  logic                     hist_eol,
  input  logic                     hist_flag,
  input  logic [SECTOR_BITS-1:0]   hist_sector,
  input  logic [CHAN_BITS-1:0]     hist_chroma,
  // the coefficient and bypass fields belong to the pixel path
  /* verilator lint_off UNUSEDSIGNAL */
  input  config_t                  commit_config,
  /* verilator lint_on UNUSEDSIGNAL */

  // indirect access
  input  logic                     hist_req,
  input  logic                     hist_write,
  input  logic [SECTOR_BITS-1:0]   hist_req_sector,
  input  logic [$clog2(BINS)-1:0]  hist_bin,
  input  logic [COUNT_BITS-1:0]    hist_wdata,
  output logic                     hist_done,
  output logic [COUNT_BITS-1:0]    hist_rdata,

  // status
  output logic                     frame_counted,
  output logic                     late_sof,
  output logic                     frame_skipped,

  // solver control
  output logic                     count_start,
  input  logic                     solver_busy,
  input  logic                     hist_held,
  output logic                     solve_start,
  output logic                     clear_start,
  output logic                     access_busy,
  output logic                     frame_busy,
  output logic                     frame_start,

  // solver settings
  output logic                     active_solver_enable,
  output logic                     active_hist_hold,
  output logic [2:0]               active_chroma_shift,
  output logic [2:0]               active_iir_shift,
  output logic [7:0]               active_percentile,
  output logic [7:0]               active_knee_fraction,

  // solver word access
  input  logic                     ram_read,
  input  logic                     ram_clear,
  input  logic [MACROS-1:0]        ram_macro,
  input  logic [RAM_ADDR_BITS-1:0] ram_word,
  output logic                     ram_rvalid,
  output logic [RAM_DATA_BITS-1:0] ram_rdata
);

  localparam int MACRO_BITS = SECTOR_BITS - 2;
  localparam int BIN_BITS = $clog2(BINS);
  localparam int SWAP_LEAD = 3;

  // settings copies
  logic        stats_enable;
  logic [11:0] line_count;
  logic        settings_load;
  logic        settings_clk;

  assign settings_load = hist_de & hist_sof & hist_flag;

  gce_clock_gate settings_gate (
    .clk       (clk),
    .enable    (settings_load),
    .scan_en   (scan_en),
    .rst       (rst),
    .gated_clk (settings_clk)
  );

  // Fields are read from a net because Icarus cannot select a member of a struct parameter. Only the
  // histogram's fields of it are used.
  /* verilator lint_off UNUSEDSIGNAL */
  config_t reset_config;
  /* verilator lint_on UNUSEDSIGNAL */

  assign reset_config = CONFIG_RESET;

  always_ff @(posedge settings_clk)
    if (rst) begin
      stats_enable <= reset_config.stats_enable;
      line_count <= reset_config.line_count;
      active_solver_enable <= reset_config.solver_enable;
      active_hist_hold <= reset_config.hist_hold;
      active_chroma_shift <= reset_config.chroma_shift;
      active_iir_shift <= reset_config.iir_shift;
      active_percentile <= reset_config.percentile;
      active_knee_fraction <= reset_config.knee_fraction;
    end else begin
      stats_enable <= commit_config.stats_enable;
      line_count <= commit_config.line_count;
      active_solver_enable <= commit_config.solver_enable;
      active_hist_hold <= commit_config.hist_hold;
      active_chroma_shift <= commit_config.chroma_shift;
      active_iir_shift <= commit_config.iir_shift;
      active_percentile <= commit_config.percentile;
      active_knee_fraction <= commit_config.knee_fraction;
    end

  // tap registered
  logic                   in_de;
  logic                   in_sof;
  logic                   in_eol;
  logic [SECTOR_BITS-1:0] in_sector;
  logic [CHAN_BITS-1:0]   in_chroma;
  logic                   in_clk;

  gce_clock_gate in_gate (
    .clk       (clk),
    .enable    (hist_de),
    .scan_en   (scan_en),
    .rst       (rst),
    .gated_clk (in_clk)
  );

  always_ff @(posedge clk)
    if (rst) begin
      in_de <= 1'b0;
      in_sof <= 1'b0;
      in_eol <= 1'b0;
    end else begin
      in_de <= hist_de;
      in_sof <= hist_sof;
      in_eol <= hist_eol;
    end

  always_ff @(posedge in_clk) begin
    in_sector <= hist_sector;
    in_chroma <= hist_chroma;
  end

  // frame control
  typedef enum logic [1:0] {
    FRAME_IDLE,
    FRAME_COUNT,
    FRAME_SOLVE,
    FRAME_DISCARD
  } frame_state_t;

  frame_state_t frame_state;
  logic [11:0]  line;
  logic [11:0]  line_next;
  logic         frame_late;
  logic         frame_skip;
  logic         counting;
  logic         count_pixel;
  logic         line_end;
  logic         frame_end;
  logic         pipe_busy;
  logic [SWAP_LEAD-1:0] solver_was_busy;

  // The table decides the swap while the SOF pixel is in stage 8, three cycles before this decision, so
  // the solver must have been idle since then. Otherwise a frame could be counted without its swap.
  assign frame_start = in_de & in_sof & (frame_state == FRAME_IDLE) & ~solver_busy & ~|solver_was_busy & ~hist_held
                     & stats_enable;
  assign frame_late = in_de & in_sof & (frame_state == FRAME_COUNT);

  // A SOF that only the unfinished run of the last counted frame turns away. In FRAME_SOLVE and
  // FRAME_DISCARD the counts still drain into the start of that run, before solver_busy rises.
  assign frame_skip = in_de & in_sof & (frame_state != FRAME_COUNT) & ~hist_held & stats_enable
                    & ((frame_state != FRAME_IDLE) | solver_busy | |solver_was_busy);

  assign counting = frame_start | ((frame_state == FRAME_COUNT) & ~frame_late);
  assign count_pixel = in_de & counting;
  assign line_end = count_pixel & in_eol;
  assign line_next = (frame_start ? 12'd0 : line) + 12'd1;
  assign frame_end = line_end & (line_next == line_count);

  assign frame_busy = frame_state != FRAME_IDLE;
  assign frame_counted = frame_state == FRAME_COUNT;
  assign solve_start = (frame_state == FRAME_SOLVE) & ~pipe_busy;
  assign clear_start = (frame_state == FRAME_DISCARD) & ~pipe_busy;

  always_ff @(posedge clk)
    if (rst) begin
      frame_state <= FRAME_IDLE;
      solver_was_busy <= '0;
      line <= '0;
      count_start <= 1'b0;
      late_sof <= 1'b0;
      frame_skipped <= 1'b0;
    end else begin
      solver_was_busy <= {solver_was_busy[SWAP_LEAD-2:0], solver_busy};
      count_start <= frame_start;
      late_sof <= frame_late;
      frame_skipped <= frame_skip;

      if (line_end)
        line <= line_next;
      else if (frame_start)
        line <= '0;

      case (frame_state)
        FRAME_IDLE:
          if (frame_start && frame_end)
            frame_state <= FRAME_SOLVE;
          else if (frame_start)
            frame_state <= FRAME_COUNT;
        FRAME_COUNT:
          if (frame_late)
            frame_state <= FRAME_DISCARD;
          else if (frame_end)
            frame_state <= FRAME_SOLVE;
        default:
          if (!pipe_busy)
            frame_state <= FRAME_IDLE;
      endcase
    end

  // bin index
  logic [CHAN_BITS-1:0]     shifted;
  logic [BIN_BITS-1:0]      bin;
  logic [MACROS-1:0]        bin_valid;
  logic [RAM_ADDR_BITS-1:0] bin_word;
  logic                     bin_half;
  logic                     bin_clk;

  assign shifted = in_chroma >> active_chroma_shift;
  assign bin = |shifted[CHAN_BITS-1:BIN_BITS] ? {BIN_BITS{1'b1}} : shifted[BIN_BITS-1:0];

  gce_clock_gate bin_gate (
    .clk       (clk),
    .enable    (count_pixel),
    .scan_en   (scan_en),
    .rst       (rst),
    .gated_clk (bin_clk)
  );

  always_ff @(posedge clk)
    if (rst)
      bin_valid <= '0;
    else
      for (int m = 0; m < MACROS; m++)
        bin_valid[m] <= count_pixel & (in_sector[SECTOR_BITS-1:2] == MACRO_BITS'(m));

  always_ff @(posedge bin_clk) begin
    bin_word <= {in_sector[1:0], bin[BIN_BITS-1:1]};
    bin_half <= bin[0];
  end

  // indirect access
  typedef enum logic [1:0] {
    ACCESS_IDLE,
    ACCESS_BUSY,
    ACCESS_RELEASE
  } access_state_t;

  access_state_t     access_state;
  logic [2:0]        access_count;
  logic              access_grant;
  logic              access_half;
  logic [MACROS-1:0] access_macro;
  logic              access_clk;

  for (genvar m = 0; m < MACROS; m++) begin : decode
    assign access_macro[m] = hist_req_sector[SECTOR_BITS-1:2] == MACRO_BITS'(m);
  end

  // An access that starts in the cycle before a counted SOF pixel leaves the macro ports two cycles
  // ahead of that pixel, so only the SOF cycle itself has to be kept free.
  assign access_grant = hist_req & (access_state == ACCESS_IDLE) & ~solver_busy & (frame_state == FRAME_IDLE)
                      & ~frame_start & ~pipe_busy;
  assign access_busy = access_grant | (access_state == ACCESS_BUSY);

  always_ff @(posedge clk)
    if (rst) begin
      access_state <= ACCESS_IDLE;
      access_count <= '0;
      hist_done <= 1'b0;
    end else begin
      hist_done <= 1'b0;
      case (access_state)
        ACCESS_IDLE: begin
          access_count <= '0;
          if (access_grant)
            access_state <= ACCESS_BUSY;
        end
        ACCESS_BUSY: begin
          access_count <= access_count + 3'd1;
          if (access_count == 3'd4) begin
            hist_done <= 1'b1;
            access_state <= ACCESS_RELEASE;
          end
        end
        default:
          if (!hist_req)
            access_state <= ACCESS_IDLE;
      endcase
    end

  gce_clock_gate access_gate (
    .clk       (clk),
    .enable    (access_grant | (access_state == ACCESS_BUSY)),
    .scan_en   (scan_en),
    .rst       (rst),
    .gated_clk (access_clk)
  );

  always_ff @(posedge access_clk)
    if (rst) begin
      access_half <= 1'b0;
      hist_rdata <= '0;
    end else begin
      if (access_grant)
        access_half <= hist_bin[0];
      if (access_count == 3'd4)
        hist_rdata <= access_half ? ram_rdata[RAM_DATA_BITS-1:COUNT_BITS] : ram_rdata[COUNT_BITS-1:0];
    end

  // host port to the slices
  logic [MACROS-1:0]        host_read;
  logic [MACROS-1:0]        host_write;
  logic [RAM_ADDR_BITS-1:0] host_word;
  logic [1:0]               host_mask;
  logic [COUNT_BITS-1:0]    host_wdata;
  logic                     host_clk;

  gce_clock_gate host_gate (
    .clk       (clk),
    .enable    (ram_read | ram_clear | access_grant),
    .scan_en   (scan_en),
    .rst       (rst),
    .gated_clk (host_clk)
  );

  always_ff @(posedge clk)
    if (rst) begin
      host_read <= '0;
      host_write <= '0;
    end else begin
      host_read <= ({MACROS{ram_read}} & ram_macro) | ({MACROS{access_grant & ~hist_write}} & access_macro);
      host_write <= ({MACROS{ram_clear}} & ram_macro) | ({MACROS{access_grant & hist_write}} & access_macro);
    end

  always_ff @(posedge host_clk) begin
    host_word <= access_grant ? {hist_req_sector[1:0], hist_bin[BIN_BITS-1:1]} : ram_word;
    host_mask <= access_grant ? {hist_bin[0], ~hist_bin[0]} : 2'b11;
    host_wdata <= access_grant ? hist_wdata : '0;
  end

  // update slices
  logic [RAM_DATA_BITS-1:0] bank_rdata [MACROS];
  logic [MACROS-1:0]        bank_busy;

  for (genvar m = 0; m < MACROS; m++) begin : slice
    gce_hist_bank bank (
      .clk          (clk),
      .rst          (rst),
      .scan_en      (scan_en),
      .update_valid (bin_valid[m]),
      .update_word  (bin_word),
      .update_half  (bin_half),
      .host_read    (host_read[m]),
      .host_write   (host_write[m]),
      .host_word    (host_word),
      .host_mask    (host_mask),
      .host_wdata   (host_wdata),
      .rdata        (bank_rdata[m]),
      .busy         (bank_busy[m])
    );
  end

  assign pipe_busy = |bin_valid | |bank_busy;

  // read data return
  logic [MACROS-1:0]        return_select [3];
  logic [RAM_DATA_BITS-1:0] return_word;
  logic                     return_clk;

  always_ff @(posedge clk)
    if (rst) begin
      return_select[0] <= '0;
      return_select[1] <= '0;
      return_select[2] <= '0;
      ram_rvalid <= 1'b0;
    end else begin
      return_select[0] <= host_read;
      return_select[1] <= return_select[0];
      return_select[2] <= return_select[1];
      ram_rvalid <= |return_select[2];
    end

  always_comb begin
    return_word = '0;
    for (int m = 0; m < MACROS; m++)
      return_word = return_word | ({RAM_DATA_BITS{return_select[2][m]}} & bank_rdata[m]);
  end

  gce_clock_gate return_gate (
    .clk       (clk),
    .enable    (|return_select[2]),
    .scan_en   (scan_en),
    .rst       (rst),
    .gated_clk (return_clk)
  );

  always_ff @(posedge return_clk)
    ram_rdata <= return_word;

endmodule
