module gce_hue
  import gce_pkg::*;
  import gce_tables_pkg::*;
(
  input  logic                              clock_s7,
  input  logic                              clock_s8,
  input  logic                              clock_s9,
  input  logic                              clock_s10,
  input  logic                              rst_tap,
  input  logic [15:0]                       scaled_min_s6,
  input  logic [16:0]                       max_reciprocal_s6,
  input  logic                              swap_s6,
  input  logic                              a_negative_s6,
  input  logic                              b_negative_s6,
  output logic [3:0][SECTORS-1:0]           sector_select_s9,
  output logic [FRACTION_BITS-1:0]          fraction,
  output logic [SECTOR_BITS-1:0]            hist_sector
);

  // ratio of min to max in carry-save form, rounding constant in the row of nm[0]
  // The product stays below 2^32, so the 32-bit rows lose nothing. Only the carry out of the low 10 bits is
  // formed here, because a carry out of all 19 bits below the rounding point would follow the whole tree.
  logic [15:0][31:0] ratio_rows;
  logic [1:0][31:0] ratio_reduced;
  logic [21:0] ratio_sum_s7;
  logic [21:0] ratio_carry_s7;
  logic ratio_low_carry_s7;
  logic swap_s7;
  logic a_negative_s7;
  logic b_negative_s7;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      ratio_rows[i] = (32'(max_reciprocal_s6) & {32{scaled_min_s6[i]}}) << i;
    end
    ratio_rows[0] |= 32'd262144;
  end

  assign ratio_reduced = carry_save(ratio_rows);

  always_ff @(posedge clock_s7) begin
    ratio_sum_s7 <= ratio_reduced[0][31:10];
    ratio_carry_s7 <= ratio_reduced[1][31:10];
    ratio_low_carry_s7 <= carry_below(ratio_reduced, 10);
    swap_s7 <= swap_s6;
    a_negative_s7 <= a_negative_s6;
    b_negative_s7 <= b_negative_s6;
  end

  // final add and limit of the ratio
  logic [12:0] ratio_total;
  logic [11:0] ratio;

  assign ratio_total = 13'((ratio_sum_s7 + ratio_carry_s7 + 22'(ratio_low_carry_s7)) >> 9);
  assign ratio = (ratio_total > 13'd4095) ? 12'd4095 : ratio_total[11:0];

  // arctangent table, E[j] * u in carry-save form
  logic [15:0][31:0] angle_rows;
  logic [1:0][31:0] angle_reduced;
  logic [10:0] atan_low_s8;
  logic [11:0] angle_sum_s8;
  logic [11:0] angle_carry_s8;
  logic swap_s8;
  logic a_negative_s8;
  logic b_negative_s8;

  always_comb begin
    angle_rows = '0;
    for (int i = 0; i < 6; i++) begin
      angle_rows[i] = ratio[i] ? 32'(atan_delta(ratio[11:6])) << i : '0;
    end
  end

  assign angle_reduced = carry_save(angle_rows);

  always_ff @(posedge clock_s8) begin
    atan_low_s8 <= atan_base(ratio[11:6]);
    angle_sum_s8 <= angle_reduced[0][11:0];
    angle_carry_s8 <= angle_reduced[1][11:0];
    swap_s8 <= swap_s7;
    a_negative_s8 <= a_negative_s7;
    b_negative_s8 <= b_negative_s7;
  end

  // angle in the octant, both roundings folded into one sum
  logic [17:0] angle_total;
  logic [7:0] octant_angle;

  assign angle_total = (18'(atan_low_s8) << 6) + 18'(angle_sum_s8) + 18'(angle_carry_s8) + 18'd544;
  assign octant_angle = 8'(angle_total >> 10);

  // octant fold as a quadrant base and a direction
  // The angle is quadrant * 256 + q8 or quadrant * 256 - q8, and a quadrant spans SECTORS / 4 whole sectors, so
  // the sector follows from compares of q8 against constants and phi is never formed.
  logic negative;
  logic [1:0] quadrant;

  assign negative = swap_s8 ^ a_negative_s8 ^ b_negative_s8;

  always_comb begin
    case ({a_negative_s8, b_negative_s8, swap_s8})
      3'b000: quadrant = 2'd0;
      3'b001: quadrant = 2'd1;
      3'b100: quadrant = 2'd2;
      3'b101: quadrant = 2'd1;
      3'b110: quadrant = 2'd2;
      3'b111: quadrant = 2'd3;
      3'b010: quadrant = 2'd0;
      default: quadrant = 2'd3;
    endcase
  end

  // sector, counted from the quadrant base
  logic [SECTOR_BITS:0] steps_up;
  logic [SECTOR_BITS:0] steps_down;
  logic [SECTOR_BITS+1:0] sector_sum;
  logic [SECTOR_BITS-1:0] sector;

  always_comb begin
    steps_up = '0;
    steps_down = '0;
    for (int m = 1; m <= SECTORS / 8 + 1; m++) begin
      if (9'(octant_angle) >= 9'((1024 * m + SECTORS - 1) / SECTORS)) steps_up += 1'b1;
      if (9'(octant_angle) > 9'((1024 * (m - 1)) / SECTORS)) steps_down += 1'b1;
    end
  end

  assign sector_sum = (SECTOR_BITS + 2)'(quadrant) * (SECTOR_BITS + 2)'(SECTORS / 4)
                    + (negative ? (SECTOR_BITS + 2)'(SECTORS) - (SECTOR_BITS + 2)'(steps_down)
                                : (SECTOR_BITS + 2)'(steps_up));
  assign sector = (sector_sum >= (SECTOR_BITS + 2)'(SECTORS)) ? SECTOR_BITS'(sector_sum - (SECTOR_BITS + 2)'(SECTORS))
                                                              : SECTOR_BITS'(sector_sum);

  logic [7:0] octant_angle_s9;
  logic negative_s9;
  logic [1:0] quadrant_s9;

  always_ff @(posedge clock_s9) begin
    octant_angle_s9 <= octant_angle;
    negative_s9 <= negative;
    quadrant_s9 <= quadrant;
  end

  // one-hot select in four copies
  // Each select bit drives 72 AND terms of the table read, so four copies carry 18 each. Three would carry 24,
  // and the scan input of the next flop in the chain would make 25.
  for (genvar copy = 0; copy < 4; copy++) begin : g_select
    logic [SECTORS-1:0] select_copy;

    (* keep *) always_ff @(posedge clock_s9) begin
      for (int i = 0; i < SECTORS; i++) begin
        select_copy[i] <= (sector == SECTOR_BITS'(i));
      end
    end

    assign sector_select_s9[copy] = select_copy;
  end

  // fraction, the angle times SECTORS modulo 1024
  logic [ANGLE_BITS+SECTOR_BITS-1:0] scaled_angle;

  assign scaled_angle = (ANGLE_BITS + SECTOR_BITS)'(octant_angle_s9) * (ANGLE_BITS + SECTOR_BITS)'(SECTORS);
  assign fraction = negative_s9 ? FRACTION_BITS'(0 - scaled_angle) : FRACTION_BITS'(scaled_angle);

  // nearest sector for the histogram, rounded from the quadrant base in the same way
  logic [SECTOR_BITS:0] nearest_up;
  logic [SECTOR_BITS:0] nearest_down;
  logic [SECTOR_BITS+1:0] nearest_sum;

  always_comb begin
    nearest_up = '0;
    nearest_down = '0;
    for (int m = 1; m <= SECTORS / 8 + 1; m++) begin
      if (9'(octant_angle_s9) >= 9'((1024 * m - 512 + SECTORS - 1) / SECTORS)) nearest_up += 1'b1;
      if (9'(octant_angle_s9) > 9'((1024 * m - 512) / SECTORS)) nearest_down += 1'b1;
    end
  end

  assign nearest_sum = (SECTOR_BITS + 2)'(quadrant_s9) * (SECTOR_BITS + 2)'(SECTORS / 4)
                     + (negative_s9 ? (SECTOR_BITS + 2)'(SECTORS) - (SECTOR_BITS + 2)'(nearest_down)
                                    : (SECTOR_BITS + 2)'(nearest_up));

  always_ff @(posedge clock_s10) begin
    if (rst_tap) begin
      hist_sector <= '0;
    end else if (nearest_sum >= (SECTOR_BITS + 2)'(SECTORS)) begin
      hist_sector <= SECTOR_BITS'(nearest_sum - (SECTOR_BITS + 2)'(SECTORS));
    end else begin
      hist_sector <= SECTOR_BITS'(nearest_sum);
    end
  end

endmodule
