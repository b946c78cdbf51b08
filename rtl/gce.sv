module gce
  import gce_pkg::*;
(
  // clocks and resets
  input  logic        clk_pix,
  input  logic        clk_ring,
  input  logic        rst_pix_n,
  input  logic        rst_ring_n,

  // pixel in, west edge
  input  logic [35:0] pix_in_rgb,
  input  logic        pix_in_de,
  input  logic        pix_in_sof,
  input  logic        pix_in_eol,

  // pixel out, east edge
  output logic [35:0] pix_out_rgb,
  output logic        pix_out_de,
  output logic        pix_out_sof,
  output logic        pix_out_eol,

  // register ring
  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,

  // scan, stitched after placement
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  localparam int PIXEL_PATH_RESETS = 13 + (SECTORS + 5) / 6 + 2;
  localparam int PIXEL_RESETS = PIXEL_PATH_RESETS + 3;
  localparam int RING_RESETS = 17;

  // scan ports are wired by the flow
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0] scan_in_unused;
  /* verilator lint_on UNUSEDSIGNAL */
  assign scan_in_unused = scan_in;
  assign scan_out = '0;

  // reset trees
  logic                    pix_reset_early;
  logic [PIXEL_RESETS-1:0] pix_reset;
  logic                    ring_reset_early;
  logic [RING_RESETS-1:0]  ring_reset;

  gce_reset_sync #(.COPIES(PIXEL_RESETS)) pix_reset_tree (
    .clk       (clk_pix),
    .rst_n     (rst_pix_n),
    .rst_early (pix_reset_early),
    .rst       (pix_reset)
  );

  gce_reset_sync #(.COPIES(RING_RESETS)) ring_reset_tree (
    .clk       (clk_ring),
    .rst_n     (rst_ring_n),
    .rst_early (ring_reset_early),
    .rst       (ring_reset)
  );

  // ring domain
  logic                     reg_write;
  logic [REG_ADDR_BITS-1:0] reg_addr;
  logic [FLIT_BITS-1:0]     reg_wdata;
  logic [FLIT_BITS-1:0]     reg_rdata;

  gce_ring_node ring_node (
    .clk       (clk_ring),
    .rst       (ring_reset[16]),
    .in_valid  (ring_in_valid),
    .in_data   (ring_in_data),
    .out_valid (ring_out_valid),
    .out_data  (ring_out_data),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_rdata (reg_rdata)
  );

  logic        ring_hold;
  config_t     staging;
  logic        commit_req;
  logic        commit_ack;
  logic        access_req;
  logic [13:0] access_addr;
  logic [2:0]  access_go;
  logic [31:0] access_wdata;
  logic        access_ack;
  logic [31:0] access_rdata;
  logic        access_refused;
  logic        late_sof_toggle;
  logic        frame_skipped_toggle;
  logic        swap_toggle;
  logic        status_solver_busy;
  logic        status_table_ready;
  logic        status_frame_counted;
  logic        status_hist_held;

  gce_regs regs (
    .clk                  (clk_ring),
    .rst                  (ring_reset[15:0]),
    .rst_early            (ring_reset_early),
    .scan_en              (scan_en),
    .reg_write            (reg_write),
    .reg_addr             (reg_addr),
    .reg_wdata            (reg_wdata),
    .reg_rdata            (reg_rdata),
    .pix_reset            (pix_reset_early),
    .ring_hold            (ring_hold),
    .staging              (staging),
    .commit_req           (commit_req),
    .commit_ack           (commit_ack),
    .access_req           (access_req),
    .access_addr          (access_addr),
    .access_go            (access_go),
    .access_wdata         (access_wdata),
    .access_ack           (access_ack),
    .access_rdata         (access_rdata),
    .access_refused       (access_refused),
    .late_sof_toggle      (late_sof_toggle),
    .frame_skipped_toggle (frame_skipped_toggle),
    .swap_toggle          (swap_toggle),
    .status_solver_busy   (status_solver_busy),
    .status_table_ready   (status_table_ready),
    .status_frame_counted (status_frame_counted),
    .status_hist_held     (status_hist_held)
  );

  // pixel-domain configuration end
  logic                   commit_ready;
  config_t                commit_config;
  logic                   commit_taken;
  logic                   commit_done;
  logic                   tab_req;
  logic                   tab_write;
  logic [1:0]             tab_param;
  logic                   tab_bank;
  logic [SECTOR_BITS-1:0] tab_sector;
  logic [PARAM_BITS-1:0]  tab_wdata;
  logic                   tab_done;
  logic [PARAM_BITS-1:0]  tab_rdata;
  logic                   table_swap;
  logic                   hist_req;
  logic                   hist_write;
  logic [SECTOR_BITS-1:0] hist_req_sector;
  logic [5:0]             hist_bin;
  logic [COUNT_BITS-1:0]  hist_wdata;
  logic                   hist_done;
  logic [COUNT_BITS-1:0]  hist_rdata;
  logic                   load_start;
  logic                   solver_enable;
  logic                   solver_busy;
  logic                   table_ready;
  logic                   frame_counted;
  logic                   frame_busy;
  logic                   frame_start;
  logic                   hist_held;
  logic                   access_busy;
  logic                   late_sof;
  logic                   frame_skipped;

  gce_pix_config pix_config (
    .clk                  (clk_pix),
    .rst                  (pix_reset[PIXEL_PATH_RESETS]),
    .scan_en              (scan_en),
    .ring_hold            (ring_hold),
    .staging              (staging),
    .commit_req           (commit_req),
    .commit_ack           (commit_ack),
    .access_req           (access_req),
    .access_addr          (access_addr),
    .access_go            (access_go),
    .access_wdata         (access_wdata),
    .access_ack           (access_ack),
    .access_rdata         (access_rdata),
    .access_refused       (access_refused),
    .late_sof_toggle      (late_sof_toggle),
    .frame_skipped_toggle (frame_skipped_toggle),
    .swap_toggle          (swap_toggle),
    .status_solver_busy   (status_solver_busy),
    .status_table_ready   (status_table_ready),
    .status_frame_counted (status_frame_counted),
    .status_hist_held     (status_hist_held),
    .commit_ready         (commit_ready),
    .commit_config        (commit_config),
    .commit_taken         (commit_taken),
    .commit_done          (commit_done),
    .tab_req              (tab_req),
    .tab_write            (tab_write),
    .tab_param            (tab_param),
    .tab_bank             (tab_bank),
    .tab_sector           (tab_sector),
    .tab_wdata            (tab_wdata),
    .tab_done             (tab_done),
    .tab_rdata            (tab_rdata),
    .table_swap           (table_swap),
    .hist_req             (hist_req),
    .hist_write           (hist_write),
    .hist_req_sector      (hist_req_sector),
    .hist_bin             (hist_bin),
    .hist_wdata           (hist_wdata),
    .hist_done            (hist_done),
    .hist_rdata           (hist_rdata),
    .hist_busy            (access_busy),
    .load_start           (load_start),
    .solver_enable        (solver_enable),
    .solver_busy          (solver_busy),
    .table_ready          (table_ready),
    .frame_counted        (frame_counted),
    .frame_busy           (frame_busy),
    .hist_held            (hist_held),
    .late_sof             (late_sof),
    .frame_skipped        (frame_skipped)
  );

  // pixel path
  logic                   tap_de;
  logic                   tap_sof;
  logic                   tap_eol;
  logic                   tap_flag;
  logic [SECTOR_BITS-1:0] tap_sector;
  logic [11:0]            tap_chroma;
  logic                   sol_we;
  logic [SECTOR_BITS-1:0] sol_sector;
  logic [PARAM_BITS-1:0]  sol_knee;
  logic [PARAM_BITS-1:0]  sol_slope;
  logic [PARAM_BITS-1:0]  sol_boundary;

  gce_pixel_path pixel_path (
    .clk_pix       (clk_pix),
    .rst           (pix_reset[PIXEL_PATH_RESETS-1:0]),
    .scan_en       (scan_en),
    .pix_in_rgb    (pix_in_rgb),
    .pix_in_de     (pix_in_de),
    .pix_in_sof    (pix_in_sof),
    .pix_in_eol    (pix_in_eol),
    .pix_out_rgb   (pix_out_rgb),
    .pix_out_de    (pix_out_de),
    .pix_out_sof   (pix_out_sof),
    .pix_out_eol   (pix_out_eol),
    .commit_ready  (commit_ready),
    .commit_config (commit_config),
    .commit_taken  (commit_taken),
    .commit_done   (commit_done),
    .hist_de       (tap_de),
    .hist_sof      (tap_sof),
    .hist_eol      (tap_eol),
    .hist_flag     (tap_flag),
    .hist_sector   (tap_sector),
    .hist_chroma   (tap_chroma),
    .sol_we        (sol_we),
    .sol_sector    (sol_sector),
    .sol_knee      (sol_knee),
    .sol_slope     (sol_slope),
    .sol_boundary  (sol_boundary),
    .table_ready   (table_ready),
    .table_swap    (table_swap),
    .tab_req       (tab_req),
    .tab_write     (tab_write),
    .tab_param     (tab_param),
    .tab_bank      (tab_bank),
    .tab_sector    (tab_sector),
    .tab_wdata     (tab_wdata),
    .tab_done      (tab_done),
    .tab_rdata     (tab_rdata)
  );

  // histogram and solver
  logic                     count_start;
  logic                     solve_start;
  logic                     clear_start;
  logic                     active_hist_hold;
  logic [2:0]               active_chroma_shift;
  logic [2:0]               active_iir_shift;
  logic [7:0]               active_percentile;
  logic [7:0]               active_knee_fraction;
  logic                     ram_read;
  logic                     ram_clear;
  logic [MACROS-1:0]        ram_macro;
  logic [RAM_ADDR_BITS-1:0] ram_word;
  logic                     ram_rvalid;
  logic [RAM_DATA_BITS-1:0] ram_rdata;

  gce_hist hist (
    .clk                  (clk_pix),
    .rst                  (pix_reset[PIXEL_PATH_RESETS + 1]),
    .scan_en              (scan_en),
    .hist_de              (tap_de),
    .hist_sof             (tap_sof),
    .hist_eol             (tap_eol),
    .hist_flag            (tap_flag),
    .hist_sector          (tap_sector),
    .hist_chroma          (tap_chroma),
    .commit_config        (commit_config),
    .hist_req             (hist_req),
    .hist_write           (hist_write),
    .hist_req_sector      (hist_req_sector),
    .hist_bin             (hist_bin),
    .hist_wdata           (hist_wdata),
    .hist_done            (hist_done),
    .hist_rdata           (hist_rdata),
    .frame_counted        (frame_counted),
    .late_sof             (late_sof),
    .frame_skipped        (frame_skipped),
    .solver_busy          (solver_busy),
    .hist_held            (hist_held),
    .count_start          (count_start),
    .frame_busy           (frame_busy),
    .frame_start          (frame_start),
    .solve_start          (solve_start),
    .clear_start          (clear_start),
    .access_busy          (access_busy),
    .active_solver_enable (solver_enable),
    .active_hist_hold     (active_hist_hold),
    .active_chroma_shift  (active_chroma_shift),
    .active_iir_shift     (active_iir_shift),
    .active_percentile    (active_percentile),
    .active_knee_fraction (active_knee_fraction),
    .ram_read             (ram_read),
    .ram_clear            (ram_clear),
    .ram_macro            (ram_macro),
    .ram_word             (ram_word),
    .ram_rvalid           (ram_rvalid),
    .ram_rdata            (ram_rdata)
  );

  gce_solver solver (
    .clk                  (clk_pix),
    .rst                  (pix_reset[PIXEL_PATH_RESETS + 2]),
    .scan_en              (scan_en),
    .count_start          (count_start),
    .frame_busy           (frame_busy),
    .frame_start          (frame_start),
    .solve_start          (solve_start),
    .clear_start          (clear_start),
    .access_busy          (access_busy),
    .load_start           (load_start),
    .active_solver_enable (solver_enable),
    .active_hist_hold     (active_hist_hold),
    .active_chroma_shift  (active_chroma_shift),
    .active_iir_shift     (active_iir_shift),
    .active_percentile    (active_percentile),
    .active_knee_fraction (active_knee_fraction),
    .ram_read             (ram_read),
    .ram_clear            (ram_clear),
    .ram_macro            (ram_macro),
    .ram_word             (ram_word),
    .ram_rvalid           (ram_rvalid),
    .ram_rdata            (ram_rdata),
    .sol_we               (sol_we),
    .sol_sector           (sol_sector),
    .sol_knee             (sol_knee),
    .sol_slope            (sol_slope),
    .sol_boundary         (sol_boundary),
    .table_ready          (table_ready),
    .table_swap           (table_swap),
    .solver_busy          (solver_busy),
    .hist_held            (hist_held)
  );

endmodule
