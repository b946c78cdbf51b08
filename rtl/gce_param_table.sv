module gce_param_table
  import gce_pkg::*;
#(
  localparam int GATE_RESETS = (SECTORS + 5) / 6,
  localparam int RESETS = GATE_RESETS + 2
) (
  input  logic                              clk_pix,
  input  logic                              clock_s10,
  input  logic [RESETS-1:0]                 rst,
  input  logic                              scan_en,

  // read in stage 10
  input  logic [3:0][SECTORS-1:0]           sector_select_s9,
  output logic [PARAM_BITS-1:0]             knee_low_s10,
  output logic [PARAM_BITS:0]               knee_delta_s10,
  output logic [PARAM_BITS-1:0]             slope_low_s10,
  output logic signed [PARAM_BITS:0]        slope_delta_s10,
  output logic [PARAM_BITS-1:0]             boundary_low_s10,
  output logic signed [PARAM_BITS:0]        boundary_delta_s10,

  // swap
  input  logic                              frame_start_s8,
  input  logic                              table_ready,
  output logic                              table_swap,

  // solver port
  input  logic                              sol_we,
  input  logic [SECTOR_BITS-1:0]            sol_sector,
  input  logic [PARAM_BITS-1:0]             sol_knee,
  input  logic [PARAM_BITS-1:0]             sol_slope,
  output logic [PARAM_BITS-1:0]             sol_boundary,

  // indirect access
  input  logic                              tab_req,
  input  logic                              tab_write,
  input  logic [1:0]                        tab_param,
  input  logic                              tab_bank,
  input  logic [SECTOR_BITS-1:0]            tab_sector,
  input  logic [PARAM_BITS-1:0]             tab_wdata,
  output logic                              tab_done,
  output logic [PARAM_BITS-1:0]             tab_rdata
);

  localparam logic [PARAM_BITS-1:0] KNEE_RESET = 12'd4095;
  localparam logic [PARAM_BITS-1:0] SLOPE_RESET = 12'd2048;
  localparam logic [PARAM_BITS-1:0] BOUNDARY_RESET = 12'd4095;

  localparam int RESET_KNEE_SLOPE = GATE_RESETS;
  localparam int RESET_BOUNDARY = GATE_RESETS + 1;

  logic [PARAM_BITS-1:0] shadow_knee [SECTORS];
  logic [PARAM_BITS-1:0] shadow_slope [SECTORS];
  logic [PARAM_BITS-1:0] shadow_boundary [SECTORS];
  logic [PARAM_BITS-1:0] active_knee [SECTORS];
  logic [PARAM_BITS-1:0] active_slope [SECTORS];
  logic [PARAM_BITS-1:0] active_boundary [SECTORS];

  // shadow write data, which carries the reset values while reset is asserted
  logic shadow_write;
  logic [PARAM_BITS-1:0] knee_bus;
  logic [PARAM_BITS-1:0] slope_bus;
  logic [PARAM_BITS-1:0] boundary_bus;

  assign shadow_write = tab_req & tab_write & !tab_bank;

  always_comb begin
    if (rst[RESET_KNEE_SLOPE]) begin
      knee_bus = KNEE_RESET;
      slope_bus = SLOPE_RESET;
    end else if (sol_we) begin
      knee_bus = sol_knee;
      slope_bus = sol_slope;
    end else begin
      knee_bus = tab_wdata;
      slope_bus = tab_wdata;
    end
  end

  assign boundary_bus = rst[RESET_BOUNDARY] ? BOUNDARY_RESET : tab_wdata;

  // banks, with a clock gate for each shadow parameter and each active sector
  logic active_load;

  assign active_load = frame_start_s8 & table_ready;

  for (genvar i = 0; i < SECTORS; i++) begin : g_sector
    logic knee_enable;
    logic slope_enable;
    logic boundary_enable;
    logic knee_clock;
    logic slope_clock;
    logic boundary_clock;
    logic active_clock;

    assign knee_enable = (sol_we & (sol_sector == SECTOR_BITS'(i)))
                       | (shadow_write & (tab_param == 2'd0) & (tab_sector == SECTOR_BITS'(i)));
    assign slope_enable = (sol_we & (sol_sector == SECTOR_BITS'(i)))
                        | (shadow_write & (tab_param == 2'd1) & (tab_sector == SECTOR_BITS'(i)));
    assign boundary_enable = shadow_write & (tab_param == 2'd2) & (tab_sector == SECTOR_BITS'(i));

    gce_clock_gate u_knee_gate (
      .clk       (clk_pix),
      .enable    (knee_enable),
      .scan_en   (scan_en),
      .rst       (rst[i / 6]),
      .gated_clk (knee_clock)
    );

    gce_clock_gate u_slope_gate (
      .clk       (clk_pix),
      .enable    (slope_enable),
      .scan_en   (scan_en),
      .rst       (rst[i / 6]),
      .gated_clk (slope_clock)
    );

    gce_clock_gate u_boundary_gate (
      .clk       (clk_pix),
      .enable    (boundary_enable),
      .scan_en   (scan_en),
      .rst       (rst[i / 6]),
      .gated_clk (boundary_clock)
    );

    gce_clock_gate u_active_gate (
      .clk       (clk_pix),
      .enable    (active_load),
      .scan_en   (scan_en),
      .rst       (rst[i / 6]),
      .gated_clk (active_clock)
    );

    logic [PARAM_BITS-1:0] knee;
    logic [PARAM_BITS-1:0] slope;
    logic [PARAM_BITS-1:0] boundary;
    logic [PARAM_BITS-1:0] knee_in_use;
    logic [PARAM_BITS-1:0] slope_in_use;
    logic [PARAM_BITS-1:0] boundary_in_use;

    always_ff @(posedge knee_clock) begin
      knee <= knee_bus;
    end

    always_ff @(posedge slope_clock) begin
      slope <= slope_bus;
    end

    always_ff @(posedge boundary_clock) begin
      boundary <= boundary_bus;
    end

    // reset reaches the active bank through the shadow bank on the second edge
    always_ff @(posedge active_clock) begin
      knee_in_use <= knee;
      slope_in_use <= slope;
      boundary_in_use <= boundary;
    end

    assign shadow_knee[i] = knee;
    assign shadow_slope[i] = slope;
    assign shadow_boundary[i] = boundary;
    assign active_knee[i] = knee_in_use;
    assign active_slope[i] = slope_in_use;
    assign active_boundary[i] = boundary_in_use;
  end

  always_ff @(posedge clk_pix) begin
    if (rst[RESET_BOUNDARY]) begin
      table_swap <= 1'b0;
      tab_done <= 1'b0;
    end else begin
      table_swap <= active_load;
      tab_done <= tab_req;
    end
  end

  // read of sectors s and s + 1, where s + 1 is the select rotated by one
  // The 72 bits of a sector's entry are split into four runs of 18, one for each copy of the select.
  localparam int READ_BITS = 6 * PARAM_BITS;
  localparam int COPY_BITS = READ_BITS / 4;

  logic [READ_BITS-1:0] entry [SECTORS];
  logic [READ_BITS-1:0] read_word;
  logic [PARAM_BITS-1:0] knee_low;
  logic [PARAM_BITS-1:0] knee_high;
  logic [PARAM_BITS-1:0] slope_low;
  logic [PARAM_BITS-1:0] slope_high;
  logic [PARAM_BITS-1:0] boundary_low;
  logic [PARAM_BITS-1:0] boundary_high;

  for (genvar i = 0; i < SECTORS; i++) begin : g_entry
    assign entry[i] = {active_boundary[(i + 1) % SECTORS], active_boundary[i],
                       active_slope[(i + 1) % SECTORS], active_slope[i],
                       active_knee[(i + 1) % SECTORS], active_knee[i]};
  end

  for (genvar b = 0; b < READ_BITS; b++) begin : g_read
    logic [SECTORS-1:0] column;

    for (genvar i = 0; i < SECTORS; i++) begin : g_column
      assign column[i] = entry[i][b];
    end

    assign read_word[b] = |(sector_select_s9[b / COPY_BITS] & column);
  end

  assign {boundary_high, boundary_low, slope_high, slope_low, knee_high, knee_low} = read_word;

  always_ff @(posedge clock_s10) begin
    knee_low_s10 <= knee_low;
    slope_low_s10 <= slope_low;
    slope_delta_s10 <= $signed({1'b0, slope_high}) - $signed({1'b0, slope_low});
    boundary_low_s10 <= boundary_low;
    boundary_delta_s10 <= $signed({1'b0, boundary_high}) - $signed({1'b0, boundary_low});
    knee_delta_s10 <= {1'b0, knee_high} - {1'b0, knee_low};
  end

  // solver and indirect reads
  logic [PARAM_BITS-1:0] boundary_for_solver;
  logic [PARAM_BITS-1:0] access_read;

  always_comb begin
    boundary_for_solver = '0;
    access_read = '0;
    for (int i = 0; i < SECTORS; i++) begin
      if (sol_sector == SECTOR_BITS'(i)) begin
        boundary_for_solver = shadow_boundary[i];
      end
      if (tab_sector == SECTOR_BITS'(i)) begin
        case ({tab_bank, tab_param})
          3'b000: access_read = shadow_knee[i];
          3'b001: access_read = shadow_slope[i];
          3'b010: access_read = shadow_boundary[i];
          3'b100: access_read = active_knee[i];
          3'b101: access_read = active_slope[i];
          3'b110: access_read = active_boundary[i];
          default: access_read = '0;
        endcase
      end
    end
  end

  always_ff @(posedge clk_pix) begin
    sol_boundary <= boundary_for_solver;
    tab_rdata <= access_read;
  end

endmodule
