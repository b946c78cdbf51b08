// Two scan flops behind hold buffers on the scan port, the scan hop and the data path, and a fourth hold buffer
// whose output reaches no endpoint, which the hold buffer report must refuse.
module hold_bad (clk, scan_in, d, y);
  input clk;
  input scan_in;
  input d;
  output y;

  wire low;
  wire first_q;
  wire second_q;
  wire port_delayed;
  wire hop_delayed;
  wire data_delayed;
  wire stray;
  wire unused;

  TIELOx1_ASAP7_75t_L tie (.L(low));
  BUFx2_ASAP7_75t_L hold1 (.A(scan_in), .Y(port_delayed));
  SDFHx1_ASAP7_75t_L first (.CLK(clk), .D(d), .SE(low), .SI(port_delayed), .QN(first_q));
  BUFx2_ASAP7_75t_L hold2 (.A(first_q), .Y(hop_delayed));
  BUFx2_ASAP7_75t_L hold3 (.A(first_q), .Y(data_delayed));
  SDFHx1_ASAP7_75t_L second (.CLK(clk), .D(data_delayed), .SE(low), .SI(hop_delayed), .QN(second_q));
  INVx1_ASAP7_75t_L out (.A(second_q), .Y(y));
  BUFx2_ASAP7_75t_L hold4 (.A(second_q), .Y(stray));
  INVx1_ASAP7_75t_L dangling (.A(stray), .Y(unused));

endmodule
