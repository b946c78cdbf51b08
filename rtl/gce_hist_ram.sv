module gce_hist_ram
  import gce_pkg::*;
(
  input  logic                     clk,
  input  logic                     scan_en,

  input  logic                     read,
  input  logic [RAM_ADDR_BITS-1:0] read_word,
  output logic [RAM_DATA_BITS-1:0] rdata,

  input  logic                     write,
  input  logic [RAM_ADDR_BITS-1:0] write_word,
  input  logic [1:0]               write_half,
  input  logic [COUNT_BITS-1:0]    wdata
);

  logic read_clk;
  logic write_clk;

  // Both gates stay shut in reset, because the macro has no reset state and an open gate would clock it in
  // cycles with no access.
  gce_clock_gate read_gate (
    .clk       (clk),
    .enable    (read),
    .scan_en   (scan_en),
    .rst       (1'b0),
    .gated_clk (read_clk)
  );

  gce_clock_gate write_gate (
    .clk       (clk),
    .enable    (write),
    .scan_en   (scan_en),
    .rst       (1'b0),
    .gated_clk (write_clk)
  );

  // both halves share one data net per bit, and one mask net per half
  fakeregfile_128x64 macro (
    .rclk      (read_clk),
    .ren_in    (read),
    .raddr_in  (read_word),
    .rdata_out (rdata),
    .wclk      (write_clk),
    .wen_in    (write),
    .waddr_in  (write_word),
    .wdata_in  ({wdata, wdata}),
    .wmask_in  ({{COUNT_BITS{write_half[1]}}, {COUNT_BITS{write_half[0]}}})
  );

endmodule
