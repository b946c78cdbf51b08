module fanout_bad (
  input  clk,
  input  d,
  output [26:0] y
);

  wire select;
  wire [2:0] branch;

  DFFHQNx1_ASAP7_75t_L \pixel_path.u_hue.g_select[0].select_copy[3]$_DFF_P_  (.CLK(clk), .D(d), .QN(select));

  // three loads on the register's own net, 27 behind two buffers and an inverter, of which the buffers
  // alone hide 18
  BUFx2_ASAP7_75t_L buffer_0 (.A(select), .Y(branch[0]));
  BUFx2_ASAP7_75t_L buffer_1 (.A(select), .Y(branch[1]));
  INVx1_ASAP7_75t_L inverter (.A(select), .Y(branch[2]));

  NAND2x1_ASAP7_75t_L load_0 (.A(branch[0]), .B(d), .Y(y[0]));
  NAND2x1_ASAP7_75t_L load_1 (.A(branch[0]), .B(d), .Y(y[1]));
  NAND2x1_ASAP7_75t_L load_2 (.A(branch[0]), .B(d), .Y(y[2]));
  NAND2x1_ASAP7_75t_L load_3 (.A(branch[0]), .B(d), .Y(y[3]));
  NAND2x1_ASAP7_75t_L load_4 (.A(branch[0]), .B(d), .Y(y[4]));
  NAND2x1_ASAP7_75t_L load_5 (.A(branch[0]), .B(d), .Y(y[5]));
  NAND2x1_ASAP7_75t_L load_6 (.A(branch[0]), .B(d), .Y(y[6]));
  NAND2x1_ASAP7_75t_L load_7 (.A(branch[0]), .B(d), .Y(y[7]));
  NAND2x1_ASAP7_75t_L load_8 (.A(branch[0]), .B(d), .Y(y[8]));
  NAND2x1_ASAP7_75t_L load_9 (.A(branch[1]), .B(d), .Y(y[9]));
  NAND2x1_ASAP7_75t_L load_10 (.A(branch[1]), .B(d), .Y(y[10]));
  NAND2x1_ASAP7_75t_L load_11 (.A(branch[1]), .B(d), .Y(y[11]));
  NAND2x1_ASAP7_75t_L load_12 (.A(branch[1]), .B(d), .Y(y[12]));
  NAND2x1_ASAP7_75t_L load_13 (.A(branch[1]), .B(d), .Y(y[13]));
  NAND2x1_ASAP7_75t_L load_14 (.A(branch[1]), .B(d), .Y(y[14]));
  NAND2x1_ASAP7_75t_L load_15 (.A(branch[1]), .B(d), .Y(y[15]));
  NAND2x1_ASAP7_75t_L load_16 (.A(branch[1]), .B(d), .Y(y[16]));
  NAND2x1_ASAP7_75t_L load_17 (.A(branch[1]), .B(d), .Y(y[17]));
  NAND2x1_ASAP7_75t_L load_18 (.A(branch[2]), .B(d), .Y(y[18]));
  NAND2x1_ASAP7_75t_L load_19 (.A(branch[2]), .B(d), .Y(y[19]));
  NAND2x1_ASAP7_75t_L load_20 (.A(branch[2]), .B(d), .Y(y[20]));
  NAND2x1_ASAP7_75t_L load_21 (.A(branch[2]), .B(d), .Y(y[21]));
  NAND2x1_ASAP7_75t_L load_22 (.A(branch[2]), .B(d), .Y(y[22]));
  NAND2x1_ASAP7_75t_L load_23 (.A(branch[2]), .B(d), .Y(y[23]));
  NAND2x1_ASAP7_75t_L load_24 (.A(branch[2]), .B(d), .Y(y[24]));
  NAND2x1_ASAP7_75t_L load_25 (.A(branch[2]), .B(d), .Y(y[25]));
  NAND2x1_ASAP7_75t_L load_26 (.A(branch[2]), .B(d), .Y(y[26]));

endmodule
