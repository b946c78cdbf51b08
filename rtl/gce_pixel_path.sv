module gce_pixel_path
  import gce_pkg::*;
#(
  localparam int STAGES = LATENCY,
  localparam int TABLE_RESETS = (SECTORS + 5) / 6 + 2,
  localparam int RESET_COPIES = 13 + TABLE_RESETS
) (
  input  logic                      clk_pix,
  input  logic [RESET_COPIES-1:0]   rst,
  input  logic                      scan_en,

  // pixel in, west edge
  input  logic [35:0]               pix_in_rgb,
  input  logic                      pix_in_de,
  input  logic                      pix_in_sof,
  input  logic                      pix_in_eol,

  // pixel out, east edge
  output logic [35:0]               pix_out_rgb,
  output logic                      pix_out_de,
  output logic                      pix_out_sof,
  output logic                      pix_out_eol,

  // commit
  input  logic                      commit_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  // the histogram and the solver take the other fields
  input  config_t                   commit_config,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                      commit_taken,
  output logic                      commit_done,

  // histogram tap, stage 10
  output logic                      hist_de,
  output logic                      hist_sof,
  output logic                      hist_eol,
  output logic                      hist_flag,
  output logic [SECTOR_BITS-1:0]    hist_sector,
  output logic [11:0]               hist_chroma,

  // solver port and swap
  input  logic                      sol_we,
  input  logic [SECTOR_BITS-1:0]    sol_sector,
  input  logic [PARAM_BITS-1:0]     sol_knee,
  input  logic [PARAM_BITS-1:0]     sol_slope,
  output logic [PARAM_BITS-1:0]     sol_boundary,
  input  logic                      table_ready,
  output logic                      table_swap,

  // indirect table access
  input  logic                      tab_req,
  input  logic                      tab_write,
  input  logic [1:0]                tab_param,
  input  logic                      tab_bank,
  input  logic [SECTOR_BITS-1:0]    tab_sector,
  input  logic [PARAM_BITS-1:0]     tab_wdata,
  output logic                      tab_done,
  output logic [PARAM_BITS-1:0]     tab_rdata
);

  // reset copies, none with more than 24 loads
  localparam int RESET_SYNC = 0;
  localparam int RESET_GATES = 3;
  localparam int RESET_OUTPUT = 4;
  localparam int RESET_TAP = 6;
  localparam int RESET_COEFFICIENT = 7;
  localparam int RESET_TABLE = 13;

  // sync shift register with the commit flag, never gated
  // SOF and EOL enter only with DE, so that no stage and no output port holds either without DE.
  logic launch;
  logic [STAGES:1] de;
  logic [STAGES:1] sof;
  logic [STAGES:1] eol;
  logic [STAGES:1] flag;

  assign launch = pix_in_de & pix_in_sof & commit_ready;

  always_ff @(posedge clk_pix) begin
    for (int n = 1; n <= STAGES; n++) begin
      if (rst[(n <= 18) ? RESET_SYNC + (n - 1) / 6 : RESET_OUTPUT + 1]) begin
        de[n] <= 1'b0;
        sof[n] <= 1'b0;
        eol[n] <= 1'b0;
        flag[n] <= 1'b0;
      end else if (n == 1) begin
        de[n] <= pix_in_de;
        sof[n] <= pix_in_sof & pix_in_de;
        eol[n] <= pix_in_eol & pix_in_de;
        flag[n] <= launch;
      end else begin
        de[n] <= de[n - 1];
        sof[n] <= sof[n - 1];
        eol[n] <= eol[n - 1];
        flag[n] <= flag[n - 1];
      end
    end
  end

  assign pix_out_de = de[STAGES];
  assign pix_out_sof = sof[STAGES];
  assign pix_out_eol = eol[STAGES];
  assign commit_taken = flag[1];
  assign commit_done = flag[STAGES];

  assign hist_de = de[10];
  assign hist_sof = sof[10];
  assign hist_eol = eol[10];
  assign hist_flag = flag[10];

  // data registers of stage n are clocked while stage n - 1 holds a pixel
  logic [STAGES-1:0] valid_before;
  logic [STAGES:1] stage_clock;

  assign valid_before = {de[STAGES-1:1], pix_in_de};

  for (genvar n = 1; n <= STAGES; n++) begin : g_stage_gate
    logic gated_clock;

    gce_clock_gate u_gate (
      .clk       (clk_pix),
      .enable    (valid_before[n - 1]),
      .scan_en   (scan_en),
      .rst       (rst[RESET_GATES]),
      .gated_clk (gated_clock)
    );

    assign stage_clock[n] = gated_clock;
  end

  // flat nets, because Icarus selects no member of a struct parameter
  logic [9*COEF_BITS-1:0] reset_coefficient;
  logic [9*COEF_BITS-1:0] committed_coefficient;
  // the histogram and the solver take the other fields
  /* verilator lint_off UNUSEDSIGNAL */
  config_t reset_config;
  /* verilator lint_on UNUSEDSIGNAL */

  assign reset_config = CONFIG_RESET;
  assign reset_coefficient = reset_config.coef;
  assign committed_coefficient = commit_config.coef;

  // coefficient copy, loaded as the flagged SOF enters stage 1
  logic coefficient_clock;
  logic [9*COEF_BITS-1:0] coefficient;

  gce_clock_gate u_coefficient_gate (
    .clk       (clk_pix),
    .enable    (launch),
    .scan_en   (scan_en),
    .rst       (rst[RESET_GATES]),
    .gated_clk (coefficient_clock)
  );

  (* keep *) always_ff @(posedge coefficient_clock) begin
    for (int i = 0; i < 9 * COEF_BITS; i++) begin
      if (rst[RESET_COEFFICIENT + i / 24]) begin
        coefficient[i] <= reset_coefficient[i];
      end else begin
        coefficient[i] <= committed_coefficient[i];
      end
    end
  end

  // A second copy of each coefficient's sign bit feeds the top bits and the one of the sign row in the matrix.
  logic [8:0] coefficient_sign;

  (* keep *) always_ff @(posedge coefficient_clock) begin
    for (int i = 0; i < 9; i++) begin
      if (rst[RESET_COEFFICIENT + 5]) begin
        coefficient_sign[i] <= reset_coefficient[COEF_BITS * i + COEF_BITS - 1];
      end else begin
        coefficient_sign[i] <= committed_coefficient[COEF_BITS * i + COEF_BITS - 1];
      end
    end
  end

  // bypass copy, loaded as the flagged SOF enters stage 11
  // A single flop, so it has an enable and no clock gate.
  logic bypass;

  always_ff @(posedge clk_pix) begin
    if (rst[RESET_GATES]) begin
      bypass <= reset_config.bypass;
    end else if (flag[10]) begin
      bypass <= commit_config.bypass;
    end
  end

  // input port registers, one copy for each matrix row; copy 1 also starts the delay line
  logic [2:0][35:0] pixel_s1;

  for (genvar copy = 0; copy < 3; copy++) begin : g_input
    logic [35:0] pixel_copy;

    (* keep *) always_ff @(posedge stage_clock[1]) begin
      pixel_copy <= pix_in_rgb;
    end

    assign pixel_s1[copy] = pixel_copy;
  end

  // pipeline registers for values used several stages later
  logic signed [15:0] luma_s4;
  logic [11:0] chroma_s5;
  logic [3:0] chroma_exponent_s6;
  logic [16:0] chroma_reciprocal_s7;

  logic [35:0] pixel_delay [1:17];
  logic signed [15:0] luma_delay [4:16];
  logic [11:0] chroma_delay [5:10];
  logic [3:0] chroma_exponent_delay [6:14];
  logic [16:0] chroma_reciprocal_delay [7:13];

  assign pixel_delay[1] = pixel_s1[1];
  assign luma_delay[4] = luma_s4;
  assign chroma_delay[5] = chroma_s5;
  assign chroma_exponent_delay[6] = chroma_exponent_s6;
  assign chroma_reciprocal_delay[7] = chroma_reciprocal_s7;

  for (genvar n = 2; n <= 17; n++) begin : g_pixel_delay
    logic [35:0] pixel;

    always_ff @(posedge stage_clock[n]) pixel <= pixel_delay[n - 1];

    assign pixel_delay[n] = pixel;
  end

  for (genvar n = 5; n <= 16; n++) begin : g_luma_delay
    logic signed [15:0] luma;

    always_ff @(posedge stage_clock[n]) luma <= luma_delay[n - 1];

    assign luma_delay[n] = luma;
  end

  // chroma in stage 10 is also the histogram tap, so it has a reset
  for (genvar n = 6; n <= 10; n++) begin : g_chroma_delay
    logic [11:0] chroma;

    always_ff @(posedge stage_clock[n]) begin
      if (n == 10 && rst[RESET_TAP]) begin
        chroma <= '0;
      end else begin
        chroma <= chroma_delay[n - 1];
      end
    end

    assign chroma_delay[n] = chroma;
  end

  assign hist_chroma = chroma_delay[10];

  for (genvar n = 7; n <= 14; n++) begin : g_exponent_delay
    logic [3:0] exponent;

    always_ff @(posedge stage_clock[n]) exponent <= chroma_exponent_delay[n - 1];

    assign chroma_exponent_delay[n] = exponent;
  end

  for (genvar n = 8; n <= 13; n++) begin : g_reciprocal_delay
    logic [16:0] reciprocal;

    always_ff @(posedge stage_clock[n]) reciprocal <= chroma_reciprocal_delay[n - 1];

    assign chroma_reciprocal_delay[n] = reciprocal;
  end

  logic [16:0] chroma_reciprocal_s14;

  always_ff @(posedge stage_clock[14]) begin
    chroma_reciprocal_s14 <= chroma_reciprocal_delay[13];
  end

  // stages 2 to 4
  logic [1:0][14:0] a_magnitude_s4;
  logic [1:0][14:0] b_magnitude_s4;
  logic a_negative_s4;
  logic b_negative_s4;
  logic [7:0][3:0] a_exponent_s4;
  logic [7:0][3:0] b_exponent_s4;

  gce_matrix u_matrix (
    .clock_s2       (stage_clock[2]),
    .clock_s3       (stage_clock[3]),
    .clock_s4       (stage_clock[4]),
    .pixel_s1       (pixel_s1),
    .coefficient    (coefficient),
    .coefficient_sign (coefficient_sign),
    .luma_s4        (luma_s4),
    .a_magnitude_s4 (a_magnitude_s4),
    .b_magnitude_s4 (b_magnitude_s4),
    .a_negative_s4  (a_negative_s4),
    .b_negative_s4  (b_negative_s4),
    .a_exponent_s4  (a_exponent_s4),
    .b_exponent_s4  (b_exponent_s4)
  );

  // stages 5 and 6
  logic [14:0] a_mantissa;
  logic [14:0] b_mantissa;
  logic swap;
  logic [14:0] chroma_mantissa;
  logic [15:0] scaled_min_s6;
  logic swap_s6;
  logic a_negative_s6;
  logic b_negative_s6;

  gce_chroma u_chroma (
    .clock_s5           (stage_clock[5]),
    .clock_s6           (stage_clock[6]),
    .a_magnitude_s4     (a_magnitude_s4),
    .b_magnitude_s4     (b_magnitude_s4),
    .a_negative_s4      (a_negative_s4),
    .b_negative_s4      (b_negative_s4),
    .a_exponent_s4      (a_exponent_s4),
    .b_exponent_s4      (b_exponent_s4),
    .a_mantissa         (a_mantissa),
    .b_mantissa         (b_mantissa),
    .swap               (swap),
    .chroma_s5          (chroma_s5),
    .chroma_mantissa    (chroma_mantissa),
    .chroma_exponent_s6 (chroma_exponent_s6),
    .scaled_min_s6      (scaled_min_s6),
    .swap_s6            (swap_s6),
    .a_negative_s6      (a_negative_s6),
    .b_negative_s6      (b_negative_s6)
  );

  // reciprocals, of max in stages 5 and 6 and of c in stages 6 and 7
  logic [16:0] max_reciprocal_s6;

  gce_recip u_max_recip (
    .clock_table  (stage_clock[5]),
    .clock_result (stage_clock[6]),
    .mantissa_a   (a_mantissa),
    .mantissa_b   (b_mantissa),
    .choose_b     (swap),
    .reciprocal   (max_reciprocal_s6)
  );

  gce_recip u_chroma_recip (
    .clock_table  (stage_clock[6]),
    .clock_result (stage_clock[7]),
    .mantissa_a   (chroma_mantissa),
    .mantissa_b   (chroma_mantissa),
    .choose_b     (1'b0),
    .reciprocal   (chroma_reciprocal_s7)
  );

  // stages 7 to 9, and the histogram sector in stage 10
  logic [3:0][SECTORS-1:0] sector_select_s9;
  logic [FRACTION_BITS-1:0] fraction;

  gce_hue u_hue (
    .clock_s7          (stage_clock[7]),
    .clock_s8          (stage_clock[8]),
    .clock_s9          (stage_clock[9]),
    .clock_s10         (stage_clock[10]),
    .rst_tap           (rst[RESET_TAP]),
    .scaled_min_s6     (scaled_min_s6),
    .max_reciprocal_s6 (max_reciprocal_s6),
    .swap_s6           (swap_s6),
    .a_negative_s6     (a_negative_s6),
    .b_negative_s6     (b_negative_s6),
    .sector_select_s9  (sector_select_s9),
    .fraction          (fraction),
    .hist_sector       (hist_sector)
  );

  // stage 10
  logic [PARAM_BITS-1:0] knee_low_s10;
  logic [PARAM_BITS:0] knee_delta_s10;
  logic [PARAM_BITS-1:0] slope_low_s10;
  logic signed [PARAM_BITS:0] slope_delta_s10;
  logic [PARAM_BITS-1:0] boundary_low_s10;
  logic signed [PARAM_BITS:0] boundary_delta_s10;

  gce_param_table u_table (
    .clk_pix            (clk_pix),
    .clock_s10          (stage_clock[10]),
    .rst                (rst[RESET_TABLE +: TABLE_RESETS]),
    .scan_en            (scan_en),
    .sector_select_s9   (sector_select_s9),
    .knee_low_s10       (knee_low_s10),
    .knee_delta_s10     (knee_delta_s10),
    .slope_low_s10      (slope_low_s10),
    .slope_delta_s10    (slope_delta_s10),
    .boundary_low_s10   (boundary_low_s10),
    .boundary_delta_s10 (boundary_delta_s10),
    .frame_start_s8     (de[8] & sof[8]),
    .table_ready        (table_ready),
    .table_swap         (table_swap),
    .sol_we             (sol_we),
    .sol_sector         (sol_sector),
    .sol_knee           (sol_knee),
    .sol_slope          (sol_slope),
    .sol_boundary       (sol_boundary),
    .tab_req            (tab_req),
    .tab_write          (tab_write),
    .tab_param          (tab_param),
    .tab_bank           (tab_bank),
    .tab_sector         (tab_sector),
    .tab_wdata          (tab_wdata),
    .tab_done           (tab_done),
    .tab_rdata          (tab_rdata)
  );

  // stages 11 to 14
  logic [PARAM_BITS-1:0] compressed_s14;
  logic force_s14;

  gce_compress u_compress (
    .clock_s10          (stage_clock[10]),
    .clock_s11          (stage_clock[11]),
    .clock_s12          (stage_clock[12]),
    .clock_s13          (stage_clock[13]),
    .clock_s14          (stage_clock[14]),
    .fraction           (fraction),
    .chroma_s10         (chroma_delay[10]),
    .knee_low_s10       (knee_low_s10),
    .knee_delta_s10     (knee_delta_s10),
    .slope_low_s10      (slope_low_s10),
    .slope_delta_s10    (slope_delta_s10),
    .boundary_low_s10   (boundary_low_s10),
    .boundary_delta_s10 (boundary_delta_s10),
    .bypass             (bypass),
    .compressed_s14     (compressed_s14),
    .force_s14          (force_s14)
  );

  // stages 15 to 18
  gce_gain u_gain (
    .clock_s15             (stage_clock[15]),
    .clock_s16             (stage_clock[16]),
    .clock_s17             (stage_clock[17]),
    .clock_s18             (stage_clock[18]),
    .rst_output            (rst[RESET_OUTPUT +: 2]),
    .chroma_exponent_s14   (chroma_exponent_delay[14]),
    .chroma_reciprocal_s14 (chroma_reciprocal_s14),
    .compressed_s14        (compressed_s14),
    .force_s14             (force_s14),
    .pixel_s15             (pixel_delay[15]),
    .luma_s15              (luma_delay[15]),
    .luma_s16              (luma_delay[16]),
    .pixel_s17             (pixel_delay[17]),
    .pixel_out             (pix_out_rgb)
  );

endmodule
