// Sixteen chains of two scan flops. The second flop of chain 3 has its SE pin tied low, so that chain cannot
// shift, and one more scan flop is on no chain, which the scan shift simulation must both report.
module gce (clk_pix, clk_ring, rst_pix_n, rst_ring_n, pix_in_rgb, pix_in_de, pix_in_sof, pix_in_eol,
  pix_out_rgb, pix_out_de, pix_out_sof, pix_out_eol, ring_in_valid, ring_in_data, ring_out_valid,
  ring_out_data, scan_en, scan_in, scan_out);
 input clk_pix;
 input clk_ring;
 input rst_pix_n;
 input rst_ring_n;
 input [35:0] pix_in_rgb;
 input pix_in_de;
 input pix_in_sof;
 input pix_in_eol;
 output [35:0] pix_out_rgb;
 output pix_out_de;
 output pix_out_sof;
 output pix_out_eol;
 input ring_in_valid;
 input [15:0] ring_in_data;
 output ring_out_valid;
 output [15:0] ring_out_data;
 input scan_en;
 input [15:0] scan_in;
 output [15:0] scan_out;

 wire [15:0] middle;
 wire stuck;
 wire unchained_q;

 TIELOx1_ASAP7_75t_L tie (.L(stuck));
 SDFHx1_ASAP7_75t_L first_0 (.CLK(clk_pix), .QN(middle[0]), .D(1'b0), .SE(scan_en), .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_L second_0 (.CLK(clk_pix), .QN(scan_out[0]), .D(1'b0), .SE(scan_en), .SI(middle[0]));
 SDFHx1_ASAP7_75t_L first_1 (.CLK(clk_pix), .QN(middle[1]), .D(1'b0), .SE(scan_en), .SI(scan_in[1]));
 SDFHx1_ASAP7_75t_L second_1 (.CLK(clk_pix), .QN(scan_out[1]), .D(1'b0), .SE(scan_en), .SI(middle[1]));
 SDFHx1_ASAP7_75t_L first_2 (.CLK(clk_pix), .QN(middle[2]), .D(1'b0), .SE(scan_en), .SI(scan_in[2]));
 SDFHx1_ASAP7_75t_L second_2 (.CLK(clk_pix), .QN(scan_out[2]), .D(1'b0), .SE(scan_en), .SI(middle[2]));
 SDFHx1_ASAP7_75t_L first_3 (.CLK(clk_pix), .QN(middle[3]), .D(1'b0), .SE(scan_en), .SI(scan_in[3]));
 SDFHx1_ASAP7_75t_L second_3 (.CLK(clk_pix), .QN(scan_out[3]), .D(1'b0), .SE(stuck), .SI(middle[3]));
 SDFHx1_ASAP7_75t_L first_4 (.CLK(clk_pix), .QN(middle[4]), .D(1'b0), .SE(scan_en), .SI(scan_in[4]));
 SDFHx1_ASAP7_75t_L second_4 (.CLK(clk_pix), .QN(scan_out[4]), .D(1'b0), .SE(scan_en), .SI(middle[4]));
 SDFHx1_ASAP7_75t_L first_5 (.CLK(clk_pix), .QN(middle[5]), .D(1'b0), .SE(scan_en), .SI(scan_in[5]));
 SDFHx1_ASAP7_75t_L second_5 (.CLK(clk_pix), .QN(scan_out[5]), .D(1'b0), .SE(scan_en), .SI(middle[5]));
 SDFHx1_ASAP7_75t_L first_6 (.CLK(clk_pix), .QN(middle[6]), .D(1'b0), .SE(scan_en), .SI(scan_in[6]));
 SDFHx1_ASAP7_75t_L second_6 (.CLK(clk_pix), .QN(scan_out[6]), .D(1'b0), .SE(scan_en), .SI(middle[6]));
 SDFHx1_ASAP7_75t_L first_7 (.CLK(clk_pix), .QN(middle[7]), .D(1'b0), .SE(scan_en), .SI(scan_in[7]));
 SDFHx1_ASAP7_75t_L second_7 (.CLK(clk_pix), .QN(scan_out[7]), .D(1'b0), .SE(scan_en), .SI(middle[7]));
 SDFHx1_ASAP7_75t_L first_8 (.CLK(clk_pix), .QN(middle[8]), .D(1'b0), .SE(scan_en), .SI(scan_in[8]));
 SDFHx1_ASAP7_75t_L second_8 (.CLK(clk_pix), .QN(scan_out[8]), .D(1'b0), .SE(scan_en), .SI(middle[8]));
 SDFHx1_ASAP7_75t_L first_9 (.CLK(clk_pix), .QN(middle[9]), .D(1'b0), .SE(scan_en), .SI(scan_in[9]));
 SDFHx1_ASAP7_75t_L second_9 (.CLK(clk_pix), .QN(scan_out[9]), .D(1'b0), .SE(scan_en), .SI(middle[9]));
 SDFHx1_ASAP7_75t_L first_10 (.CLK(clk_pix), .QN(middle[10]), .D(1'b0), .SE(scan_en), .SI(scan_in[10]));
 SDFHx1_ASAP7_75t_L second_10 (.CLK(clk_pix), .QN(scan_out[10]), .D(1'b0), .SE(scan_en), .SI(middle[10]));
 SDFHx1_ASAP7_75t_L first_11 (.CLK(clk_pix), .QN(middle[11]), .D(1'b0), .SE(scan_en), .SI(scan_in[11]));
 SDFHx1_ASAP7_75t_L second_11 (.CLK(clk_pix), .QN(scan_out[11]), .D(1'b0), .SE(scan_en), .SI(middle[11]));
 SDFHx1_ASAP7_75t_L first_12 (.CLK(clk_pix), .QN(middle[12]), .D(1'b0), .SE(scan_en), .SI(scan_in[12]));
 SDFHx1_ASAP7_75t_L second_12 (.CLK(clk_pix), .QN(scan_out[12]), .D(1'b0), .SE(scan_en), .SI(middle[12]));
 SDFHx1_ASAP7_75t_L first_13 (.CLK(clk_pix), .QN(middle[13]), .D(1'b0), .SE(scan_en), .SI(scan_in[13]));
 SDFHx1_ASAP7_75t_L second_13 (.CLK(clk_pix), .QN(scan_out[13]), .D(1'b0), .SE(scan_en), .SI(middle[13]));
 SDFHx1_ASAP7_75t_L first_14 (.CLK(clk_pix), .QN(middle[14]), .D(1'b0), .SE(scan_en), .SI(scan_in[14]));
 SDFHx1_ASAP7_75t_L second_14 (.CLK(clk_pix), .QN(scan_out[14]), .D(1'b0), .SE(scan_en), .SI(middle[14]));
 SDFHx1_ASAP7_75t_L first_15 (.CLK(clk_ring), .QN(middle[15]), .D(1'b0), .SE(scan_en), .SI(scan_in[15]));
 SDFHx1_ASAP7_75t_L second_15 (.CLK(clk_ring), .QN(scan_out[15]), .D(1'b0), .SE(scan_en), .SI(middle[15]));
 SDFHx1_ASAP7_75t_L unchained (.CLK(clk_pix), .QN(unchained_q), .D(1'b0), .SE(scan_en), .SI(1'b0));
endmodule
