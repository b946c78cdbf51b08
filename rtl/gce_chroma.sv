module gce_chroma (
  input  logic             clock_s5,
  input  logic             clock_s6,
  input  logic [1:0][14:0] a_magnitude_s4,
  input  logic [1:0][14:0] b_magnitude_s4,
  input  logic             a_negative_s4,
  input  logic             b_negative_s4,
  input  logic [7:0][3:0]  a_exponent_s4,
  input  logic [7:0][3:0]  b_exponent_s4,
  output logic [14:0]      a_mantissa,
  output logic [14:0]      b_mantissa,
  output logic             swap,
  output logic [11:0]      chroma_s5,
  output logic [14:0]      chroma_mantissa,
  output logic [3:0]       chroma_exponent_s6,
  output logic [15:0]      scaled_min_s6,
  output logic             swap_s6,
  output logic             a_negative_s6,
  output logic             b_negative_s6
);

  function automatic logic [11:0] limit_chroma(input logic [20:0] value);
    limit_chroma = (value > 21'd4095) ? 12'd4095 : value[11:0];
  endfunction

  // swap and chroma, both orders computed and limited beside the compare
  logic [20:0] chroma_a_major;
  logic [20:0] chroma_b_major;

  // Magnitude copy 0 feeds the compare and the shifters, copy 1 the sums of 30 x major and 15 x minor.
  function automatic logic [20:0] chroma_sum(input logic [14:0] major, input logic [14:0] minor);
    chroma_sum = (21'(major) << 4) + (21'(major) << 3) + (21'(major) << 2) + (21'(major) << 1)
               + (21'(minor) << 3) + (21'(minor) << 2) + (21'(minor) << 1) + 21'(minor) + 21'd16;
  endfunction

  assign swap = b_magnitude_s4[0] > a_magnitude_s4[0];
  assign chroma_a_major = chroma_sum(a_magnitude_s4[1], b_magnitude_s4[1]) >> 5;
  assign chroma_b_major = chroma_sum(b_magnitude_s4[1], a_magnitude_s4[1]) >> 5;

  // mantissas of both axes and of min, shifted by exponents found a stage early
  // A zero gives a zero mantissa, which is the mantissa of one. The reciprocal selects the mantissa of max.
  logic [15:0] a_by_b_exponent;
  logic [15:0] b_by_a_exponent;

  // Exponent copies 0 to 6 shift the own mantissa, each copy a group of result bits. An upper bit selects among
  // more shifts than a lower one, so the groups narrow towards the top. Copy 7 shifts bits 0 to 6 of min, and copy
  // 0 the others, which have few loads.
  function automatic logic [15:0] shifted(input logic [14:0] magnitude, input logic [6:0][3:0] exponent);
    logic [6:0][15:0] group;

    for (int copy = 0; copy < 7; copy++) begin
      group[copy] = 16'(magnitude) << (4'd15 - exponent[copy]);
    end
    shifted = {group[6][15:14], group[5][13], group[4][12], group[3][11], group[2][10], group[1][9:7], group[0][6:0]};
  endfunction

  function automatic logic [6:0][3:0] min_groups(input logic [7:0][3:0] exponent);
    min_groups = {{6{exponent[0]}}, exponent[7]};
  endfunction

  assign a_mantissa = 15'(shifted(a_magnitude_s4[0], a_exponent_s4[6:0]));
  assign b_mantissa = 15'(shifted(b_magnitude_s4[0], b_exponent_s4[6:0]));
  assign a_by_b_exponent = shifted(a_magnitude_s4[0], min_groups(b_exponent_s4));
  assign b_by_a_exponent = shifted(b_magnitude_s4[0], min_groups(a_exponent_s4));

  logic swap_s5;
  logic a_negative_s5;
  logic b_negative_s5;
  logic [15:0] scaled_min_s5;

  always_ff @(posedge clock_s5) begin
    swap_s5 <= swap;
    a_negative_s5 <= a_negative_s4;
    b_negative_s5 <= b_negative_s4;
    chroma_s5 <= swap ? limit_chroma(chroma_b_major) : limit_chroma(chroma_a_major);
    scaled_min_s5 <= swap ? a_by_b_exponent : b_by_a_exponent;
  end

  // normalized chroma
  logic [3:0] chroma_exponent;

  always_comb begin
    chroma_exponent = '0;
    for (int i = 1; i < 12; i++) begin
      if (chroma_s5[i]) chroma_exponent = 4'(i);
    end
  end

  assign chroma_mantissa = 15'({3'b000, chroma_s5} << (4'd15 - chroma_exponent));

  always_ff @(posedge clock_s6) begin
    chroma_exponent_s6 <= chroma_exponent;
    swap_s6 <= swap_s5;
    a_negative_s6 <= a_negative_s5;
    b_negative_s6 <= b_negative_s5;
  end

  always_ff @(posedge clock_s6) begin
    scaled_min_s6 <= scaled_min_s5;
  end

endmodule
