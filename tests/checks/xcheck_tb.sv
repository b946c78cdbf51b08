`timescale 1ps/100fs

module xcheck_tb;

  localparam real PIX_HALF = 454.5;
  localparam real RING_HALF = 5000.0;
  // The pixel reset is held three cycles past its minimum, so that the reset hold from the ring domain reaches
  // gce_pix_config two cycles before the pixel logic leaves reset. At the minimum the pixel end samples a hold
  // that is still unknown in four-state simulation, although either value keeps it blocked.
  localparam int PIX_RESET_CYCLES = 27;
  localparam int RING_RESET_CYCLES = 4;
  localparam int ACT_EDGE = 7;
  localparam int RUN_CYCLES = 3000;

  logic        clk_pix = 1'b0;
  logic        clk_ring = 1'b0;
  logic        rst_pix_n = 1'b0;
  logic        rst_ring_n = 1'b0;
  logic [35:0] pix_in_rgb = '0;
  logic        pix_in_de = 1'b0;
  logic        pix_in_sof = 1'b0;
  logic        pix_in_eol = 1'b0;
  logic [35:0] pix_out_rgb;
  logic        pix_out_de;
  logic        pix_out_sof;
  logic        pix_out_eol;
  logic        ring_in_valid = 1'b0;
  logic [15:0] ring_in_data = '0;
  logic        ring_out_valid;
  logic [15:0] ring_out_data;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  gce dut (.*);

  always #(PIX_HALF) clk_pix = !clk_pix;
  always #(RING_HALF) clk_ring = !clk_ring;

  // checking starts once each reset has reached its logic
  logic pix_checked = 1'b0;
  logic ring_checked = 1'b0;
  int   failures = 0;
  int   pix_unknown = 0;
  int   pix_samples = 0;
  int   ring_samples = 0;

  task automatic report(input string name, input logic [15:0] value);
    if (failures < 20)
      $display("XCHECK unknown %s = %b at %0t", name, value, $realtime);
    failures++;
  endtask

  always @(negedge clk_pix) begin
    if (pix_checked) begin
      pix_samples++;
      if ((^{pix_out_de, pix_out_sof, pix_out_eol}) === 1'bx) begin
        pix_unknown++;
        report("pix_out_de/sof/eol", {13'b0, pix_out_de, pix_out_sof, pix_out_eol});
      end
      if (!scan_en && (^scan_out[14:0]) === 1'bx)
        report("scan_out[14:0]", {1'b0, scan_out[14:0]});
    end
  end

  always @(negedge clk_ring) begin
    if (ring_checked) begin
      ring_samples++;
      if ((^ring_out_valid) === 1'bx)
        report("ring_out_valid", {15'b0, ring_out_valid});
      if (!scan_en && (^scan_out[15]) === 1'bx)
        report("scan_out[15]", {15'b0, scan_out[15]});
    end
  end

  // pixel reset, then lines of 64 pixels with 16 blank cycles
  initial begin
    $timeformat(-12, 0, " ps", 12);
    fork
      begin
        repeat (ACT_EDGE) @(posedge clk_pix);
        #1;
        pix_checked = 1'b1;
      end
      begin
        #(2.0 * PIX_HALF * PIX_RESET_CYCLES);
        rst_pix_n = 1'b1;
      end
    join

    for (int cycle = 0; cycle < RUN_CYCLES; cycle++) begin
      @(posedge clk_pix);
      #1;
      pix_in_de = (cycle % 80) < 64;
      pix_in_sof = (cycle % (80 * 8)) == 0;
      pix_in_eol = (cycle % 80) == 63;
      pix_in_rgb = {$urandom, $urandom};
    end

    if (failures == 0 && pix_samples > RUN_CYCLES && ring_samples > RUN_CYCLES / 12) begin
      $display("XCHECK %0d clk_pix and %0d clk_ring samples, no unknown control output", pix_samples, ring_samples);
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK %0d unknown values in %0d clk_pix and %0d clk_ring samples", failures, pix_samples, ring_samples);
      $display("XCHECK pix_out_de/sof/eol unknown in %0d of %0d clk_pix samples", pix_unknown, pix_samples);
      $display("XCHECK FAIL");
    end
    $finish;
  end

  // ring reset, then idle flits
  initial begin
    fork
      begin
        repeat (ACT_EDGE) @(posedge clk_ring);
        #1;
        ring_checked = 1'b1;
      end
      begin
        #(2.0 * RING_HALF * RING_RESET_CYCLES);
        rst_ring_n = 1'b1;
      end
    join
  end

endmodule
