module gce_regs
  import gce_pkg::*;
(
  input  logic                     clk,
  input  logic [15:0]              rst,
  input  logic                     rst_early,
  input  logic                     scan_en,

  // register port from the ring node
  input  logic                     reg_write,
  input  logic [REG_ADDR_BITS-1:0] reg_addr,
  input  logic [FLIT_BITS-1:0]     reg_wdata,
  output logic [FLIT_BITS-1:0]     reg_rdata,

  // reset indications
  input  logic                     pix_reset,
  output logic                     ring_hold,

  // commit handshake
  output config_t                  staging,
  output logic                     commit_req,
  input  logic                     commit_ack,

  // access handshake
  output logic                     access_req,
  output logic [13:0]              access_addr,
  output logic [2:0]               access_go,
  output logic [31:0]              access_wdata,
  input  logic                     access_ack,
  input  logic [31:0]              access_rdata,
  input  logic                     access_refused,

  // pixel-domain status
  input  logic                     late_sof_toggle,
  input  logic                     frame_skipped_toggle,
  input  logic                     swap_toggle,
  input  logic                     status_solver_busy,
  input  logic                     status_table_ready,
  input  logic                     status_frame_counted,
  input  logic                     status_hist_held
);

  // register map
  localparam logic [REG_ADDR_BITS-1:0] ADDR_ID = 10'h000;
  localparam logic [REG_ADDR_BITS-1:0] ADDR_CONTROL = 10'h001;
  localparam logic [REG_ADDR_BITS-1:0] ADDR_CHROMA_SHIFT = 10'h002;
  localparam logic [REG_ADDR_BITS-1:0] ADDR_IIR_SHIFT = 10'h003;
  localparam logic [REG_ADDR_BITS-1:0] ADDR_PERCENTILE = 10'h004;
  localparam logic [REG_ADDR_BITS-1:0] ADDR_KNEE_FRACTION = 10'h005;
  localparam logic [REG_ADDR_BITS-1:0] ADDR_LINE_COUNT = 10'h006;
  localparam logic [REG_ADDR_BITS-1:0] ADDR_COEF = 10'h008;
  localparam logic [REG_ADDR_BITS-1:0] ADDR_COMMIT = 10'h020;
  localparam logic [REG_ADDR_BITS-1:0] ADDR_STATUS = 10'h021;
  localparam logic [REG_ADDR_BITS-1:0] ADDR_ACCESS_ADDR = 10'h030;
  localparam logic [REG_ADDR_BITS-1:0] ADDR_ACCESS_WDATA_LO = 10'h031;
  localparam logic [REG_ADDR_BITS-1:0] ADDR_ACCESS_WDATA_HI = 10'h032;
  localparam logic [REG_ADDR_BITS-1:0] ADDR_ACCESS_GO = 10'h033;
  localparam logic [REG_ADDR_BITS-1:0] ADDR_ACCESS_RDATA_LO = 10'h034;
  localparam logic [REG_ADDR_BITS-1:0] ADDR_ACCESS_RDATA_HI = 10'h035;

  localparam logic [15:0] ID = 16'hCE00 | 16'(SECTORS);

  // reset copies, at most 24 loads each
  localparam int RST_COEF = 0;
  localparam int RST_CONTROL = 9;
  localparam int RST_SHAPE = 10;
  localparam int RST_ACCESS_ADDR = 11;
  localparam int RST_WDATA_LO = 12;
  localparam int RST_WDATA_HI = 13;
  localparam int RST_RDATA_LO = 14;
  localparam int RST_RDATA_HI = 15;

  logic commit_pending;
  logic access_busy;

  // address decode
  logic write_control;
  logic write_chroma_shift;
  logic write_iir_shift;
  logic write_percentile;
  logic write_knee_fraction;
  logic write_line_count;
  logic [8:0] write_coef;
  logic write_staging;
  logic write_commit;
  logic write_status;
  logic write_access_addr;
  logic write_wdata_lo;
  logic write_wdata_hi;
  logic write_go;
  logic write_access_regs;

  assign write_control = reg_write & (reg_addr == ADDR_CONTROL);
  assign write_chroma_shift = reg_write & (reg_addr == ADDR_CHROMA_SHIFT);
  assign write_iir_shift = reg_write & (reg_addr == ADDR_IIR_SHIFT);
  assign write_percentile = reg_write & (reg_addr == ADDR_PERCENTILE);
  assign write_knee_fraction = reg_write & (reg_addr == ADDR_KNEE_FRACTION);
  assign write_line_count = reg_write & (reg_addr == ADDR_LINE_COUNT);

  always_comb begin
    for (int k = 0; k < 9; k++) begin
      write_coef[k] = reg_write & (reg_addr == ADDR_COEF + REG_ADDR_BITS'(k));
    end
  end

  assign write_staging = write_control | write_chroma_shift | write_iir_shift | write_percentile
                       | write_knee_fraction | write_line_count | (|write_coef);
  assign write_commit = reg_write & (reg_addr == ADDR_COMMIT) & reg_wdata[0];
  assign write_status = reg_write & (reg_addr == ADDR_STATUS);
  assign write_access_addr = reg_write & (reg_addr == ADDR_ACCESS_ADDR);
  assign write_wdata_lo = reg_write & (reg_addr == ADDR_ACCESS_WDATA_LO);
  assign write_wdata_hi = reg_write & (reg_addr == ADDR_ACCESS_WDATA_HI);
  assign write_go = reg_write & (reg_addr == ADDR_ACCESS_GO);
  assign write_access_regs = write_access_addr | write_wdata_lo | write_wdata_hi | write_go;

  // staging registers, locked while a commit is pending
  logic [3:0] control;
  logic [2:0] chroma_shift;
  logic [2:0] iir_shift;
  logic [7:0] percentile;
  logic [7:0] knee_fraction;
  logic [11:0] line_count;
  logic [8:0][COEF_BITS-1:0] coef;
  logic open_staging;

  assign open_staging = !commit_pending;

  logic control_clk;
  logic chroma_shift_clk;
  logic iir_shift_clk;
  logic percentile_clk;
  logic knee_fraction_clk;
  logic line_count_clk;

  // a net, because Icarus selects no member of a struct parameter
  config_t reset_config;

  assign reset_config = CONFIG_RESET;

  gce_clock_gate control_gate (
    .clk(clk),
    .enable(write_control & open_staging),
    .scan_en(scan_en),
    .rst(rst[RST_CONTROL]),
    .gated_clk(control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (rst[RST_CONTROL]) begin
      control <= {reset_config.hist_hold, reset_config.solver_enable,
                  reset_config.stats_enable, reset_config.bypass};
    end else begin
      control <= reg_wdata[3:0];
    end
  end

  gce_clock_gate chroma_shift_gate (
    .clk(clk),
    .enable(write_chroma_shift & open_staging),
    .scan_en(scan_en),
    .rst(rst[RST_CONTROL]),
    .gated_clk(chroma_shift_clk)
  );

  always_ff @(posedge chroma_shift_clk) begin
    if (rst[RST_CONTROL]) begin
      chroma_shift <= reset_config.chroma_shift;
    end else begin
      chroma_shift <= reg_wdata[2:0];
    end
  end

  gce_clock_gate iir_shift_gate (
    .clk(clk),
    .enable(write_iir_shift & open_staging),
    .scan_en(scan_en),
    .rst(rst[RST_CONTROL]),
    .gated_clk(iir_shift_clk)
  );

  always_ff @(posedge iir_shift_clk) begin
    if (rst[RST_CONTROL]) begin
      iir_shift <= reset_config.iir_shift;
    end else begin
      iir_shift <= reg_wdata[2:0];
    end
  end

  gce_clock_gate percentile_gate (
    .clk(clk),
    .enable(write_percentile & open_staging),
    .scan_en(scan_en),
    .rst(rst[RST_CONTROL]),
    .gated_clk(percentile_clk)
  );

  always_ff @(posedge percentile_clk) begin
    if (rst[RST_CONTROL]) begin
      percentile <= reset_config.percentile;
    end else begin
      percentile <= reg_wdata[7:0];
    end
  end

  gce_clock_gate knee_fraction_gate (
    .clk(clk),
    .enable(write_knee_fraction & open_staging),
    .scan_en(scan_en),
    .rst(rst[RST_SHAPE]),
    .gated_clk(knee_fraction_clk)
  );

  always_ff @(posedge knee_fraction_clk) begin
    if (rst[RST_SHAPE]) begin
      knee_fraction <= reset_config.knee_fraction;
    end else begin
      knee_fraction <= reg_wdata[7:0];
    end
  end

  gce_clock_gate line_count_gate (
    .clk(clk),
    .enable(write_line_count & open_staging),
    .scan_en(scan_en),
    .rst(rst[RST_SHAPE]),
    .gated_clk(line_count_clk)
  );

  always_ff @(posedge line_count_clk) begin
    if (rst[RST_SHAPE]) begin
      line_count <= reset_config.line_count;
    end else begin
      line_count <= reg_wdata[11:0];
    end
  end

  // COEF_k is m[k / 3][k % 3], held in coef[k]
  for (genvar k = 0; k < 9; k++) begin : coef_register
    logic coef_clk;
    logic [COEF_BITS-1:0] value;

    gce_clock_gate gate (
      .clk(clk),
      .enable(write_coef[k] & open_staging),
      .scan_en(scan_en),
      .rst(rst[RST_COEF + k]),
      .gated_clk(coef_clk)
    );

    always_ff @(posedge coef_clk) begin
      if (rst[RST_COEF + k]) begin
        value <= reset_config.coef[k];
      end else begin
        value <= reg_wdata[COEF_BITS-1:0];
      end
    end

    assign coef[k] = value;
  end

  always_comb begin
    staging.bypass = control[0];
    staging.stats_enable = control[1];
    staging.solver_enable = control[2];
    staging.hist_hold = control[3];
    staging.chroma_shift = chroma_shift;
    staging.iir_shift = iir_shift;
    staging.percentile = percentile;
    staging.knee_fraction = knee_fraction;
    staging.line_count = line_count;
    staging.coef = coef;
  end

  // reset hold, at least four cycles so that toggles cleared by the far end return first
  logic pix_reset_synced;
  logic [1:0] pix_reset_age;

  gce_sync pix_reset_sync (
    .clk(clk),
    .d(pix_reset),
    .q(pix_reset_synced)
  );

  always_ff @(posedge clk) begin
    if (pix_reset_synced) begin
      pix_reset_age <= 2'd0;
    end else if (rst_early) begin
      pix_reset_age <= 2'd3;
    end else if (pix_reset_age != 2'd3) begin
      pix_reset_age <= pix_reset_age + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    ring_hold <= rst_early | pix_reset_synced | (pix_reset_age != 2'd3);
  end

  // commit handshake
  logic commit_ack_synced;
  logic commit_ack_last;
  logic commit_acked;

  gce_sync commit_ack_sync (
    .clk(clk),
    .d(commit_ack),
    .q(commit_ack_synced)
  );

  assign commit_acked = commit_ack_synced != commit_ack_last;

  always_ff @(posedge clk) begin
    commit_ack_last <= commit_ack_synced;
  end

  always_ff @(posedge clk) begin
    if (ring_hold) begin
      commit_req <= 1'b0;
      commit_pending <= 1'b0;
    end else if (write_commit & !commit_pending) begin
      commit_req <= !commit_req;
      commit_pending <= 1'b1;
    end else if (commit_acked) begin
      commit_pending <= 1'b0;
    end
  end

  // access handshake
  logic access_ack_synced;
  logic access_ack_last;
  logic access_acked;
  logic access_start;
  logic open_access;

  gce_sync access_ack_sync (
    .clk(clk),
    .d(access_ack),
    .q(access_ack_synced)
  );

  assign access_acked = !ring_hold & access_busy & (access_ack_synced != access_ack_last);
  assign access_start = write_go & !access_busy & !ring_hold;
  assign open_access = !access_busy;

  always_ff @(posedge clk) begin
    access_ack_last <= access_ack_synced;
  end

  always_ff @(posedge clk) begin
    if (ring_hold) begin
      access_req <= 1'b0;
      access_busy <= 1'b0;
    end else if (access_start) begin
      access_req <= !access_req;
      access_busy <= 1'b1;
    end else if (access_acked) begin
      access_busy <= 1'b0;
    end
  end

  // access registers, locked while an access is busy
  logic access_addr_clk;
  logic wdata_lo_clk;
  logic wdata_hi_clk;
  logic go_clk;
  logic rdata_lo_clk;
  logic rdata_hi_clk;
  logic [15:0] access_wdata_lo;
  logic [15:0] access_wdata_hi;
  logic [15:0] access_rdata_lo;
  logic [15:0] access_rdata_hi;

  assign access_wdata = {access_wdata_hi, access_wdata_lo};

  gce_clock_gate access_addr_gate (
    .clk(clk),
    .enable(write_access_addr & open_access),
    .scan_en(scan_en),
    .rst(rst[RST_ACCESS_ADDR]),
    .gated_clk(access_addr_clk)
  );

  always_ff @(posedge access_addr_clk) begin
    if (rst[RST_ACCESS_ADDR]) begin
      access_addr <= '0;
    end else begin
      access_addr <= reg_wdata[13:0];
    end
  end

  gce_clock_gate wdata_lo_gate (
    .clk(clk),
    .enable(write_wdata_lo & open_access),
    .scan_en(scan_en),
    .rst(rst[RST_WDATA_LO]),
    .gated_clk(wdata_lo_clk)
  );

  always_ff @(posedge wdata_lo_clk) begin
    if (rst[RST_WDATA_LO]) begin
      access_wdata_lo <= '0;
    end else begin
      access_wdata_lo <= reg_wdata;
    end
  end

  gce_clock_gate wdata_hi_gate (
    .clk(clk),
    .enable(write_wdata_hi & open_access),
    .scan_en(scan_en),
    .rst(rst[RST_WDATA_HI]),
    .gated_clk(wdata_hi_clk)
  );

  always_ff @(posedge wdata_hi_clk) begin
    if (rst[RST_WDATA_HI]) begin
      access_wdata_hi <= '0;
    end else begin
      access_wdata_hi <= reg_wdata;
    end
  end

  gce_clock_gate go_gate (
    .clk(clk),
    .enable(access_start),
    .scan_en(scan_en),
    .rst(rst[RST_RDATA_HI]),
    .gated_clk(go_clk)
  );

  always_ff @(posedge go_clk) begin
    if (rst[RST_RDATA_HI]) begin
      access_go <= '0;
    end else begin
      access_go <= reg_wdata[2:0];
    end
  end

  // read data, qualified by the acknowledge
  gce_clock_gate rdata_lo_gate (
    .clk(clk),
    .enable(access_acked),
    .scan_en(scan_en),
    .rst(rst[RST_RDATA_LO]),
    .gated_clk(rdata_lo_clk)
  );

  always_ff @(posedge rdata_lo_clk) begin
    if (rst[RST_RDATA_LO]) begin
      access_rdata_lo <= '0;
    end else begin
      access_rdata_lo <= access_rdata[15:0];
    end
  end

  gce_clock_gate rdata_hi_gate (
    .clk(clk),
    .enable(access_acked),
    .scan_en(scan_en),
    .rst(rst[RST_RDATA_HI]),
    .gated_clk(rdata_hi_clk)
  );

  always_ff @(posedge rdata_hi_clk) begin
    if (rst[RST_RDATA_HI]) begin
      access_rdata_hi <= '0;
    end else begin
      access_rdata_hi <= access_rdata[31:16];
    end
  end

  // pixel-domain status levels and events
  logic solver_busy_synced;
  logic table_ready_synced;
  logic frame_counted_synced;
  logic hist_held_synced;
  logic late_sof_synced;
  logic late_sof_last;
  logic frame_skipped_synced;
  logic frame_skipped_last;
  logic swap_synced;
  logic swap_last;

  gce_sync solver_busy_sync (
    .clk(clk),
    .d(status_solver_busy),
    .q(solver_busy_synced)
  );

  gce_sync table_ready_sync (
    .clk(clk),
    .d(status_table_ready),
    .q(table_ready_synced)
  );

  gce_sync frame_counted_sync (
    .clk(clk),
    .d(status_frame_counted),
    .q(frame_counted_synced)
  );

  gce_sync hist_held_sync (
    .clk(clk),
    .d(status_hist_held),
    .q(hist_held_synced)
  );

  gce_sync late_sof_sync (
    .clk(clk),
    .d(late_sof_toggle),
    .q(late_sof_synced)
  );

  gce_sync frame_skipped_sync (
    .clk(clk),
    .d(frame_skipped_toggle),
    .q(frame_skipped_synced)
  );

  gce_sync swap_sync (
    .clk(clk),
    .d(swap_toggle),
    .q(swap_synced)
  );

  always_ff @(posedge clk) begin
    late_sof_last <= late_sof_synced;
    frame_skipped_last <= frame_skipped_synced;
    swap_last <= swap_synced;
  end

  // sticky status
  logic [5:0] sticky;
  logic [5:0] sticky_set;

  assign sticky_set[0] = ((write_staging | write_commit) & commit_pending)
                       | (write_access_regs & access_busy);
  assign sticky_set[1] = ring_hold & (write_commit | write_go | commit_pending | access_busy);
  assign sticky_set[2] = access_acked & access_refused;
  assign sticky_set[3] = !ring_hold & (late_sof_synced != late_sof_last);
  assign sticky_set[4] = !ring_hold & (swap_synced != swap_last);
  assign sticky_set[5] = !ring_hold & (frame_skipped_synced != frame_skipped_last);

  always_ff @(posedge clk) begin
    if (rst[RST_ACCESS_ADDR]) begin
      sticky <= '0;
    end else if (write_status) begin
      sticky <= (sticky & ~reg_wdata[13:8]) | sticky_set;
    end else begin
      sticky <= sticky | sticky_set;
    end
  end

  // read mux
  always_comb begin
    reg_rdata = '0;
    case (reg_addr)
      ADDR_ID: reg_rdata = ID;
      ADDR_CONTROL: reg_rdata = {12'd0, control};
      ADDR_CHROMA_SHIFT: reg_rdata = {13'd0, chroma_shift};
      ADDR_IIR_SHIFT: reg_rdata = {13'd0, iir_shift};
      ADDR_PERCENTILE: reg_rdata = {8'd0, percentile};
      ADDR_KNEE_FRACTION: reg_rdata = {8'd0, knee_fraction};
      ADDR_LINE_COUNT: reg_rdata = {4'd0, line_count};
      ADDR_COMMIT: reg_rdata = {15'd0, commit_pending};
      ADDR_STATUS: reg_rdata = {2'd0, sticky, 1'd0, hist_held_synced, frame_counted_synced, table_ready_synced,
                                solver_busy_synced, ring_hold, access_busy, commit_pending};
      ADDR_ACCESS_ADDR: reg_rdata = {2'd0, access_addr};
      ADDR_ACCESS_WDATA_LO: reg_rdata = access_wdata_lo;
      ADDR_ACCESS_WDATA_HI: reg_rdata = access_wdata_hi;
      ADDR_ACCESS_GO: reg_rdata = {15'd0, access_busy};
      ADDR_ACCESS_RDATA_LO: reg_rdata = access_rdata_lo;
      ADDR_ACCESS_RDATA_HI: reg_rdata = access_rdata_hi;
      default: reg_rdata = '0;
    endcase
    for (int k = 0; k < 9; k++) begin
      if (reg_addr == ADDR_COEF + REG_ADDR_BITS'(k)) begin
        reg_rdata = FLIT_BITS'($signed(coef[k]));
      end
    end
  end

endmodule
