module gce_hist_bank
  import gce_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,

  input  logic                     update_valid,
  input  logic [RAM_ADDR_BITS-1:0] update_word,
  input  logic                     update_half,

  input  logic                     host_read,
  input  logic                     host_write,
  input  logic [RAM_ADDR_BITS-1:0] host_word,
  input  logic [1:0]               host_mask,
  input  logic [COUNT_BITS-1:0]    host_wdata,

  output logic [RAM_DATA_BITS-1:0] rdata,
  output logic                     busy
);

  // stage valids
  logic read_issue;
  logic update_issue;
  logic read_return;
  logic update_return;
  logic update_ready;
  logic write_issue;
  logic write_done;

  // stage data
  logic [RAM_ADDR_BITS-1:0] issue_word;
  logic                     issue_half;
  logic [RAM_ADDR_BITS-1:0] return_word;
  logic                     return_half;
  logic [RAM_ADDR_BITS-1:0] ready_word;
  logic                     ready_half;
  logic [RAM_ADDR_BITS-1:0] write_word;
  logic [1:0]               write_mask;
  logic [RAM_ADDR_BITS-1:0] done_word;
  logic [1:0]               done_mask;
  logic [COUNT_BITS-1:0]    sum;
  logic [COUNT_BITS-1:0]    written;
  logic [COUNT_BITS-1:0]    written_before;

  // forward selects
  logic pick_sum;
  logic pick_written;
  logic pick_written_before;

  logic [RAM_DATA_BITS-1:0] ram_rdata;
  logic                     active;
  logic                     data_clk;

  assign busy = update_issue | update_return | update_ready | write_issue;
  assign active = update_valid | host_read | host_write | read_issue | read_return | update_ready | write_issue
                | write_done;

  gce_clock_gate data_gate (
    .clk       (clk),
    .enable    (active),
    .scan_en   (scan_en),
    .rst       (rst),
    .gated_clk (data_clk)
  );

  gce_hist_ram ram (
    .clk        (clk),
    .scan_en    (scan_en),
    .read       (read_issue),
    .read_word  (issue_word),
    .rdata      (ram_rdata),
    .write      (write_issue),
    .write_word (write_word),
    .write_half (write_mask),
    .wdata      (sum)
  );

  // stage valids
  always_ff @(posedge clk)
    if (rst) begin
      read_issue <= 1'b0;
      update_issue <= 1'b0;
      read_return <= 1'b0;
      update_return <= 1'b0;
      update_ready <= 1'b0;
      write_issue <= 1'b0;
      write_done <= 1'b0;
    end else begin
      read_issue <= update_valid | host_read;
      update_issue <= update_valid;
      read_return <= read_issue;
      update_return <= update_issue;
      update_ready <= update_return;
      write_issue <= update_ready | host_write;
      write_done <= write_issue;
    end

  // address to the macro
  always_ff @(posedge data_clk) begin
    issue_word <= host_read ? host_word : update_word;
    issue_half <= update_half;
  end

  // read data registered, in-flight writes compared
  always_ff @(posedge data_clk) begin
    return_word <= issue_word;
    return_half <= issue_half;
    ready_word <= return_word;
    ready_half <= return_half;
    rdata <= ram_rdata;
  end

  // Compares against the three writes still in flight when this word was read are made here, a
  // cycle ahead of the add, so only registered selects reach the forward mux. The youngest match wins.
  logic match_ready;
  logic match_write;
  logic match_done;

  assign match_ready = update_ready & (return_word == ready_word) & (return_half == ready_half);
  assign match_write = write_issue & (return_word == write_word) & write_mask[return_half];
  assign match_done = write_done & (return_word == done_word) & done_mask[return_half];

  always_ff @(posedge data_clk) begin
    pick_sum <= match_ready;
    pick_written <= match_write & ~match_ready;
    pick_written_before <= match_done & ~match_write & ~match_ready;
  end

  // forward select and increment
  logic [COUNT_BITS-1:0] stored;
  logic [COUNT_BITS-1:0] base;
  logic [COUNT_BITS-1:0] increment;
  logic                  pick_stored;

  assign stored = ready_half ? rdata[RAM_DATA_BITS-1:COUNT_BITS] : rdata[COUNT_BITS-1:0];
  assign pick_stored = ~pick_sum & ~pick_written & ~pick_written_before;
  assign base = ({COUNT_BITS{pick_sum}} & sum)
              | ({COUNT_BITS{pick_written}} & written)
              | ({COUNT_BITS{pick_written_before}} & written_before)
              | ({COUNT_BITS{pick_stored}} & stored);
  assign increment = &base ? base : base + 1'b1;

  // masked write
  always_ff @(posedge data_clk) begin
    sum <= host_write ? host_wdata : increment;
    write_word <= host_write ? host_word : ready_word;
    write_mask <= host_write ? host_mask : {ready_half, ~ready_half};
    written <= sum;
    done_word <= write_word;
    done_mask <= write_mask;
    written_before <= written;
  end

endmodule
