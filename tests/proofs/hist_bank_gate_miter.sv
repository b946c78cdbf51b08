module hist_bank_gate_miter (
  input logic        rst,
  input logic        scan_en,
  input logic        update_valid,
  input logic [6:0]  update_word,
  input logic        update_half,
  input logic        host_read,
  input logic        host_write,
  input logic [6:0]  host_word,
  input logic [1:0]  host_mask,
  input logic [31:0] host_wdata,
  input logic [63:0] ram_rdata
);

  logic clk = 1'b0;

  always @($global_clock) clk <= !clk;

  // both slices
  logic        gold_busy;
  logic        gate_busy;
  logic [63:0] gold_rdata;
  logic [63:0] gate_rdata;
  logic        gold_read;
  logic        gate_read;
  logic [6:0]  gold_read_word;
  logic [6:0]  gate_read_word;
  logic        gold_write;
  logic        gate_write;
  logic [6:0]  gold_write_word;
  logic [6:0]  gate_write_word;
  logic [1:0]  gold_write_half;
  logic [1:0]  gate_write_half;
  logic [31:0] gold_wdata;
  logic [31:0] gate_wdata;

  gce_hist_bank gold (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .update_valid   (update_valid),
    .update_word    (update_word),
    .update_half    (update_half),
    .host_read      (host_read),
    .host_write     (host_write),
    .host_word      (host_word),
    .host_mask      (host_mask),
    .host_wdata     (host_wdata),
    .rdata          (gold_rdata),
    .busy           (gold_busy),
    .\ram.rdata     (ram_rdata),
    .\ram.read      (gold_read),
    .\ram.read_word (gold_read_word),
    .\ram.write     (gold_write),
    .\ram.write_word (gold_write_word),
    .\ram.write_half (gold_write_half),
    .\ram.wdata     (gold_wdata)
  );

  gce_hist_bank_mutant gate (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .update_valid   (update_valid),
    .update_word    (update_word),
    .update_half    (update_half),
    .host_read      (host_read),
    .host_write     (host_write),
    .host_word      (host_word),
    .host_mask      (host_mask),
    .host_wdata     (host_wdata),
    .rdata          (gate_rdata),
    .busy           (gate_busy),
    .\ram.rdata     (ram_rdata),
    .\ram.read      (gate_read),
    .\ram.read_word (gate_read_word),
    .\ram.write     (gate_write),
    .\ram.write_word (gate_write_word),
    .\ram.write_half (gate_write_half),
    .\ram.wdata     (gate_wdata)
  );

  // gce_hist takes a slice's rdata only three cycles after its host_read, as return_select does
  logic       started = 1'b0;
  logic [2:0] taken = 3'b000;

  always @(posedge clk) begin
    started <= 1'b1;
    taken <= rst ? 3'b000 : {taken[1:0], host_read};
  end

  // Power-up state of both slices is free. The first edge is a reset edge, and after it every pin that the
  // macro or gce_hist acts on must match.
  always @* begin
    if (!started) assume (rst);
    if (started) begin
      assert (gold_busy == gate_busy);
      assert (gold_read == gate_read);
      assert (gold_write == gate_write);
      if (gold_read) assert (gold_read_word == gate_read_word);
      if (gold_write) assert ({gold_write_word, gold_write_half, gold_wdata} == {gate_write_word, gate_write_half,
                                                                                 gate_wdata});
      if (taken[2]) assert (gold_rdata == gate_rdata);
    end
  end

endmodule
