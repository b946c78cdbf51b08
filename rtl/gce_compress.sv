module gce_compress
  import gce_pkg::*;
(
  input  logic                              clock_s10,
  input  logic                              clock_s11,
  input  logic                              clock_s12,
  input  logic                              clock_s13,
  input  logic                              clock_s14,
  input  logic [FRACTION_BITS-1:0]          fraction,
  input  logic [11:0]                       chroma_s10,
  input  logic [PARAM_BITS-1:0]             knee_low_s10,
  input  logic [PARAM_BITS:0]               knee_delta_s10,
  input  logic [PARAM_BITS-1:0]             slope_low_s10,
  input  logic signed [PARAM_BITS:0]        slope_delta_s10,
  input  logic [PARAM_BITS-1:0]             boundary_low_s10,
  input  logic signed [PARAM_BITS:0]        boundary_delta_s10,
  input  logic                              bypass,
  output logic [PARAM_BITS-1:0]             compressed_s14,
  output logic                              force_s14
);

  // fraction, two copies for each interpolation, one for the low seven bits of its delta and one for the rest
  logic [7:0][FRACTION_BITS-1:0] fraction_s10;

  for (genvar copy = 0; copy < 8; copy++) begin : g_fraction
    logic [FRACTION_BITS-1:0] fraction_copy;

    (* keep *) always_ff @(posedge clock_s10) begin
      fraction_copy <= fraction;
    end

    assign fraction_s10[copy] = fraction_copy;
  end

  function automatic logic [31:0] fraction_mask(input logic low, input logic high);
    fraction_mask = {{25{high}}, {7{low}}};
  endfunction

  // interpolation rows, 1024 P[s] + (P[s1] - P[s]) f + 512
  logic [15:0][31:0] knee_rows;
  logic [15:0][31:0] slope_rows;
  logic [15:0][31:0] boundary_rows;
  logic [15:0][31:0] excess_rows;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      knee_rows[i] = '0;
      slope_rows[i] = '0;
      boundary_rows[i] = '0;
      excess_rows[i] = '0;
    end
    for (int i = 0; i < FRACTION_BITS; i++) begin
      knee_rows[i] = (32'($signed(knee_delta_s10)) & fraction_mask(fraction_s10[0][i], fraction_s10[1][i])) << i;
      slope_rows[i] = (32'(slope_delta_s10) & fraction_mask(fraction_s10[2][i], fraction_s10[3][i])) << i;
      boundary_rows[i] = (32'(boundary_delta_s10) & fraction_mask(fraction_s10[4][i], fraction_s10[5][i])) << i;
      excess_rows[i] = (~32'($signed(knee_delta_s10)) & fraction_mask(fraction_s10[6][i], fraction_s10[7][i])) << i;
    end
    knee_rows[10] = 32'(knee_low_s10) << 10;
    knee_rows[11] = 32'd512;
    slope_rows[10] = 32'(slope_low_s10) << 10;
    slope_rows[11] = 32'd512;
    boundary_rows[10] = 32'(boundary_low_s10) << 10;
    boundary_rows[11] = 32'd512;
    // 1024 (c - K[s]) - (K[s1] - K[s]) f + 511, with both negations as a complement plus one
    excess_rows[10] = 32'(fraction_s10[7]);
    excess_rows[11] = 32'(chroma_s10) << 10;
    excess_rows[12] = ~32'(knee_low_s10) << 10;
    excess_rows[13] = 32'd1535;
  end

  logic [1:0][31:0] knee_reduced;
  logic [1:0][31:0] slope_reduced;
  logic [1:0][31:0] boundary_reduced;
  logic [1:0][31:0] excess_reduced;

  assign knee_reduced = carry_save(knee_rows);
  assign slope_reduced = carry_save(slope_rows);
  assign boundary_reduced = carry_save(boundary_rows);
  assign excess_reduced = carry_save(excess_rows);

  // the ten bits below the rounding point are added here, and only their carry goes on
  logic [1:0][12:0] knee_s11;
  logic [1:0][12:0] slope_s11;
  logic [1:0][12:0] boundary_s11;
  logic [1:0][12:0] excess_s11;
  logic [3:0] low_carry_s11;

  always_ff @(posedge clock_s11) begin
    knee_s11[0] <= knee_reduced[0][22:10];
    knee_s11[1] <= knee_reduced[1][22:10];
    slope_s11[0] <= slope_reduced[0][22:10];
    slope_s11[1] <= slope_reduced[1][22:10];
    boundary_s11[0] <= boundary_reduced[0][22:10];
    boundary_s11[1] <= boundary_reduced[1][22:10];
    excess_s11[0] <= excess_reduced[0][22:10];
    excess_s11[1] <= excess_reduced[1][22:10];
    low_carry_s11[0] <= carry_below(knee_reduced, 10);
    low_carry_s11[1] <= carry_below(slope_reduced, 10);
    low_carry_s11[2] <= carry_below(boundary_reduced, 10);
    low_carry_s11[3] <= carry_below(excess_reduced, 10);
  end

  // interpolated knee, slope and boundary, and the knee excess c - K_i
  logic [12:0] excess;
  logic below;

  assign excess = excess_s11[0] + excess_s11[1] + 13'(low_carry_s11[3]);
  assign below = excess[12] | (excess == '0);

  logic [PARAM_BITS-1:0] knee_s12;
  logic [PARAM_BITS-1:0] slope_s12;
  logic [PARAM_BITS-1:0] boundary_s12;
  logic [11:0] excess_s12;
  logic force_s12;

  always_ff @(posedge clock_s12) begin
    knee_s12 <= 12'(knee_s11[0] + knee_s11[1] + 13'(low_carry_s11[0]));
    slope_s12 <= 12'(slope_s11[0] + slope_s11[1] + 13'(low_carry_s11[1]));
    boundary_s12 <= 12'(boundary_s11[0] + boundary_s11[1] + 13'(low_carry_s11[2]));
    excess_s12 <= excess[11:0];
    force_s12 <= below | bypass;
  end

  // compressed chroma above the knee, 2048 K_i + (c - K_i) S_i + 1024
  logic [15:0][31:0] compressed_rows;
  logic [1:0][31:0] compressed_reduced;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      compressed_rows[i] = '0;
    end
    for (int i = 0; i < 12; i++) begin
      compressed_rows[i] = excess_s12[i] ? (32'(slope_s12) << i) : '0;
    end
    compressed_rows[12] = 32'(knee_s12) << 11;
    compressed_rows[13] = 32'd1024;
  end

  assign compressed_reduced = carry_save(compressed_rows);

  logic [1:0][13:0] compressed_s13;
  logic compressed_carry_s13;
  logic [PARAM_BITS-1:0] boundary_s13;
  logic force_s13;

  always_ff @(posedge clock_s13) begin
    compressed_s13[0] <= compressed_reduced[0][24:11];
    compressed_s13[1] <= compressed_reduced[1][24:11];
    compressed_carry_s13 <= carry_below(compressed_reduced, 11);
    boundary_s13 <= boundary_s12;
    force_s13 <= force_s12;
  end

  // clamp to the boundary
  logic [13:0] compressed;
  logic clip;

  assign compressed = compressed_s13[0] + compressed_s13[1] + 14'(compressed_carry_s13);
  assign clip = compressed > 14'(boundary_s13);

  always_ff @(posedge clock_s14) begin
    force_s14 <= force_s13;
    compressed_s14 <= clip ? boundary_s13 : compressed[11:0];
  end

endmodule
