module fanout_bad (
  input  clk,
  input  d,
  output [26:0] y
);

  wire select;
  wire [2:0] branch;

  DFFHQNx1_ASAP7_75t_L \pixel_path.u_hue.g_select[0].select_copy[3]$_DFF_P_  (.CLK(clk), .D(d), .QN(select));

  // three loads on the register's own net, 27 behind the buffers
  BUFx2_ASAP7_75t_L buffer_0 (.A(select), .Y(branch[0]));
  BUFx2_ASAP7_75t_L buffer_1 (.A(select), .Y(branch[1]));
  BUFx2_ASAP7_75t_L buffer_2 (.A(select), .Y(branch[2]));

  INVx1_ASAP7_75t_L load_0 (.A(branch[0]), .Y(y[0]));
  INVx1_ASAP7_75t_L load_1 (.A(branch[0]), .Y(y[1]));
  INVx1_ASAP7_75t_L load_2 (.A(branch[0]), .Y(y[2]));
  INVx1_ASAP7_75t_L load_3 (.A(branch[0]), .Y(y[3]));
  INVx1_ASAP7_75t_L load_4 (.A(branch[0]), .Y(y[4]));
  INVx1_ASAP7_75t_L load_5 (.A(branch[0]), .Y(y[5]));
  INVx1_ASAP7_75t_L load_6 (.A(branch[0]), .Y(y[6]));
  INVx1_ASAP7_75t_L load_7 (.A(branch[0]), .Y(y[7]));
  INVx1_ASAP7_75t_L load_8 (.A(branch[0]), .Y(y[8]));
  INVx1_ASAP7_75t_L load_9 (.A(branch[1]), .Y(y[9]));
  INVx1_ASAP7_75t_L load_10 (.A(branch[1]), .Y(y[10]));
  INVx1_ASAP7_75t_L load_11 (.A(branch[1]), .Y(y[11]));
  INVx1_ASAP7_75t_L load_12 (.A(branch[1]), .Y(y[12]));
  INVx1_ASAP7_75t_L load_13 (.A(branch[1]), .Y(y[13]));
  INVx1_ASAP7_75t_L load_14 (.A(branch[1]), .Y(y[14]));
  INVx1_ASAP7_75t_L load_15 (.A(branch[1]), .Y(y[15]));
  INVx1_ASAP7_75t_L load_16 (.A(branch[1]), .Y(y[16]));
  INVx1_ASAP7_75t_L load_17 (.A(branch[1]), .Y(y[17]));
  INVx1_ASAP7_75t_L load_18 (.A(branch[2]), .Y(y[18]));
  INVx1_ASAP7_75t_L load_19 (.A(branch[2]), .Y(y[19]));
  INVx1_ASAP7_75t_L load_20 (.A(branch[2]), .Y(y[20]));
  INVx1_ASAP7_75t_L load_21 (.A(branch[2]), .Y(y[21]));
  INVx1_ASAP7_75t_L load_22 (.A(branch[2]), .Y(y[22]));
  INVx1_ASAP7_75t_L load_23 (.A(branch[2]), .Y(y[23]));
  INVx1_ASAP7_75t_L load_24 (.A(branch[2]), .Y(y[24]));
  INVx1_ASAP7_75t_L load_25 (.A(branch[2]), .Y(y[25]));
  INVx1_ASAP7_75t_L load_26 (.A(branch[2]), .Y(y[26]));

endmodule
