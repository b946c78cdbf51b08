module gce_matrix
  import gce_pkg::*;
(
  input  logic                                clock_s2,
  input  logic                                clock_s3,
  input  logic                                clock_s4,
  input  logic [2:0][35:0]                    pixel_s1,
  input  logic signed [8:0][COEF_BITS-1:0]    coefficient,
  input  logic [8:0]                          coefficient_sign,
  output logic signed [15:0]                  luma_s4,
  output logic [1:0][14:0]                    a_magnitude_s4,
  output logic [1:0][14:0]                    b_magnitude_s4,
  output logic                                a_negative_s4,
  output logic                                b_negative_s4,
  output logic [7:0][3:0]                     a_exponent_s4,
  output logic [7:0][3:0]                     b_exponent_s4
);

  function automatic logic [3:0] exponent_of(input logic [14:0] value);
    exponent_of = '0;
    for (int i = 1; i < 15; i++) begin
      if (value[i]) exponent_of = 4'(i);
    end
  endfunction

  // products in carry-save form, rounding constant included
  // The sign row of the coefficient is added as its complement plus one, so no row needs a negation. The low
  // thirteen bits of the complement are all ones, so they and the one are added as a single bit at 2^13, from the
  // second copy of the sign. Each row of the matrix has its own pixel copy.
  // The twelve bits below the rounding point are added here, so that stage 3 only adds the upper bits and
  // the carry out of them.
  logic [14:0] product_sum_s2 [3][3];
  logic [14:0] product_carry_s2 [3][3];
  logic product_low_carry_s2 [3][3];

  for (genvar row = 0; row < 3; row++) begin : g_row
    for (genvar col = 0; col < 3; col++) begin : g_col
      logic [11:0] channel;
      logic [COEF_BITS-1:0] weight;
      logic [15:0][31:0] rows;
      logic [1:0][31:0] reduced;

      assign channel = pixel_s1[row][35 - 12 * col -: 12];
      assign weight = coefficient[3 * row + col];

      always_comb begin
        for (int i = 0; i < 13; i++) begin
          rows[i] = weight[i] ? (32'(channel) << i) : '0;
        end
        rows[13] = (weight[13] ? ~(32'(channel) << 13) & 32'h01ff_e000 : '0)
                 | (coefficient_sign[3 * row + col] ? 32'hfe00_0000 : '0);
        rows[14] = 32'd2048 | (32'(coefficient_sign[3 * row + col]) << 13);
        rows[15] = '0;
      end

      assign reduced = carry_save(rows);

      always_ff @(posedge clock_s2) begin
        product_sum_s2[row][col] <= reduced[0][26:12];
        product_carry_s2[row][col] <= reduced[1][26:12];
        product_low_carry_s2[row][col] <= carry_below(reduced, 12);
      end
    end
  end

  // rounded products
  logic signed [13:0] product_s3 [3][3];

  for (genvar row = 0; row < 3; row++) begin : g_final
    for (genvar col = 0; col < 3; col++) begin : g_col
      always_ff @(posedge clock_s3) begin
        product_s3[row][col] <= 14'(product_sum_s2[row][col] + product_carry_s2[row][col]
                                    + 15'(product_low_carry_s2[row][col]));
      end
    end
  end

  // sums and magnitudes
  logic signed [15:0] luma;
  logic signed [15:0] a_sum;
  logic signed [15:0] b_sum;
  logic [14:0] a_negated;
  logic [14:0] b_negated;
  logic [14:0] a_magnitude;
  logic [14:0] b_magnitude;

  assign luma = 16'(product_s3[0][0]) + 16'(product_s3[0][1]) + 16'(product_s3[0][2]);
  assign a_sum = 16'(product_s3[1][0]) + 16'(product_s3[1][1]) + 16'(product_s3[1][2]);
  assign b_sum = 16'(product_s3[2][0]) + 16'(product_s3[2][1]) + 16'(product_s3[2][2]);

  // negated sums run beside the sums so the magnitude is only a select
  assign a_negated = 15'(-16'(product_s3[1][0]) - 16'(product_s3[1][1]) - 16'(product_s3[1][2]));
  assign b_negated = 15'(-16'(product_s3[2][0]) - 16'(product_s3[2][1]) - 16'(product_s3[2][2]));

  assign a_magnitude = a_sum[15] ? a_negated : a_sum[14:0];
  assign b_magnitude = b_sum[15] ? b_negated : b_sum[14:0];

  always_ff @(posedge clock_s4) begin
    luma_s4 <= luma;
    a_negative_s4 <= a_sum[15];
    b_negative_s4 <= b_sum[15];
  end

  // magnitude and exponent copies for the chroma stage, none with more than 24 loads
  // Keep stops yosys from merging the copies, and the attribute from taking the exponent registers for state
  // machines and recoding them.
  for (genvar copy = 0; copy < 2; copy++) begin : g_magnitude
    logic [14:0] a_magnitude_copy;
    logic [14:0] b_magnitude_copy;

    (* keep *) always_ff @(posedge clock_s4) begin
      a_magnitude_copy <= a_magnitude;
      b_magnitude_copy <= b_magnitude;
    end

    assign a_magnitude_s4[copy] = a_magnitude_copy;
    assign b_magnitude_s4[copy] = b_magnitude_copy;
  end

  for (genvar copy = 0; copy < 8; copy++) begin : g_exponent
    (* fsm_encoding = "none" *) logic [3:0] a_exponent_copy;
    (* fsm_encoding = "none" *) logic [3:0] b_exponent_copy;

    (* keep *) always_ff @(posedge clock_s4) begin
      a_exponent_copy <= exponent_of(a_magnitude);
      b_exponent_copy <= exponent_of(b_magnitude);
    end

    assign a_exponent_s4[copy] = a_exponent_copy;
    assign b_exponent_s4[copy] = b_exponent_copy;
  end

endmodule
