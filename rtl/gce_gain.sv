module gce_gain
  import gce_pkg::*;
(
  input  logic                  clock_s15,
  input  logic                  clock_s16,
  input  logic                  clock_s17,
  input  logic                  clock_s18,
  input  logic [1:0]            rst_output,
  input  logic [3:0]            chroma_exponent_s14,
  input  logic [16:0]           chroma_reciprocal_s14,
  input  logic [11:0]           compressed_s14,
  input  logic                  force_s14,
  input  logic [35:0]           pixel_s15,
  input  logic signed [15:0]    luma_s15,
  input  logic signed [15:0]    luma_s16,
  input  logic [35:0]           pixel_s17,
  output logic [35:0]           pixel_out
);

  // c' x r_c with the rounding bit of rnd(., 4 + e_c) as one more row
  logic [15:0][31:0] gain_rows;
  logic [1:0][31:0] gain_reduced;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      gain_rows[i] = '0;
    end
    for (int i = 0; i < 12; i++) begin
      gain_rows[i] = (32'(chroma_reciprocal_s14) & {32{compressed_s14[i]}}) << i;
    end
    gain_rows[12] = 32'd8 << chroma_exponent_s14;
  end

  assign gain_reduced = carry_save(gain_rows);

  // the four bits below the smallest rounding point are added here, and only their carry goes on
  logic [1:0][25:0] gain_product_s15;
  logic gain_carry_s15;
  logic [11:0] shift_select_s15;
  logic force_s15;

  always_ff @(posedge clock_s15) begin
    gain_product_s15[0] <= gain_reduced[0][29:4];
    gain_product_s15[1] <= gain_reduced[1][29:4];
    gain_carry_s15 <= carry_below(gain_reduced, 4);
    for (int k = 0; k < 12; k++) begin
      shift_select_s15[k] <= (chroma_exponent_s14 == 4'(k));
    end
    force_s15 <= force_s14;
  end

  // gain limited to 8191, and the colour differences
  logic [25:0] gain_total;
  logic [12:0] gain_shifted;
  logic overflow;
  logic [12:0] gain;

  assign gain_total = gain_product_s15[0] + gain_product_s15[1] + 26'(gain_carry_s15);

  always_comb begin
    gain_shifted = '0;
    overflow = 1'b0;
    for (int k = 0; k < 12; k++) begin
      gain_shifted |= {13{shift_select_s15[k]}} & 13'(gain_total >> k);
      overflow |= shift_select_s15[k] & ((gain_total >> (13 + k)) != '0);
    end
  end

  assign gain = overflow ? 13'd8191 : gain_shifted;

  // gain and colour difference of each channel, a gain copy for each, which synthesis keeps apart
  logic [2:0][12:0] gain_s16;
  logic [2:0][15:0] difference_s16;
  logic force_s16;

  for (genvar channel = 0; channel < 3; channel++) begin : g_gain
    logic [12:0] gain_copy;

    (* keep *) always_ff @(posedge clock_s16) begin
      gain_copy <= gain;
    end

    assign gain_s16[channel] = gain_copy;
  end

  always_ff @(posedge clock_s16) begin
    for (int channel = 0; channel < 3; channel++) begin
      difference_s16[channel] <= 16'($signed({4'b0000, pixel_s15[35 - 12 * channel -: 12]}) - luma_s15);
    end
    force_s16 <= force_s15;
  end

  // g x d + 4096 I + 2048 for each channel
  logic [1:0][17:0] mix_s17 [3];
  logic [2:0] mix_carry_s17;
  logic [2:0] force_s17;

  for (genvar channel = 0; channel < 3; channel++) begin : g_mix
    logic [15:0][31:0] rows;
    logic [1:0][31:0] reduced;
    logic force_copy;

    always_comb begin
      for (int i = 0; i < 16; i++) begin
        rows[i] = '0;
      end
      for (int i = 0; i < 13; i++) begin
        rows[i] = (32'($signed(difference_s16[channel])) & {32{gain_s16[channel][i]}}) << i;
      end
      rows[13] = 32'(luma_s16) << 12;
      rows[14] = 32'd2048;
    end

    assign reduced = carry_save(rows);

    always_ff @(posedge clock_s17) begin
      mix_s17[channel][0] <= reduced[0][29:12];
      mix_s17[channel][1] <= reduced[1][29:12];
      mix_carry_s17[channel] <= carry_below(reduced, 12);
    end

    (* keep *) always_ff @(posedge clock_s17) begin
      force_copy <= force_s16;
    end

    assign force_s17[channel] = force_copy;
  end

  // I + rnd(g x d, 12), clamped, into the output port registers
  for (genvar channel = 0; channel < 3; channel++) begin : g_output
    logic signed [17:0] mixed;
    logic [11:0] limited;

    assign mixed = mix_s17[channel][0] + mix_s17[channel][1] + 18'(mix_carry_s17[channel]);

    always_comb begin
      if (mixed < 0) begin
        limited = '0;
      end else if (mixed > 18'sd4095) begin
        limited = 12'd4095;
      end else begin
        limited = mixed[11:0];
      end
    end

    always_ff @(posedge clock_s18) begin
      if (rst_output[channel / 2]) begin
        pixel_out[35 - 12 * channel -: 12] <= '0;
      end else if (force_s17[channel]) begin
        pixel_out[35 - 12 * channel -: 12] <= pixel_s17[35 - 12 * channel -: 12];
      end else begin
        pixel_out[35 - 12 * channel -: 12] <= limited;
      end
    end
  end

endmodule
