// Two scan flops, one with its SE on scan_en and one with its SE tied low, which has no arrival of scan_en.
module scan_enable_bad (clk, scan_en, scan_in, d, y);
  input clk;
  input scan_en;
  input scan_in;
  input d;
  output y;

  wire low;
  wire first_q;
  wire second_q;

  TIELOx1_ASAP7_75t_L tie (.L(low));
  SDFHx1_ASAP7_75t_L driven (.CLK(clk), .D(d), .SE(scan_en), .SI(scan_in), .QN(first_q));
  SDFHx1_ASAP7_75t_L tied (.CLK(clk), .D(first_q), .SE(low), .SI(first_q), .QN(second_q));
  INVx1_ASAP7_75t_L out (.A(second_q), .Y(y));

endmodule
