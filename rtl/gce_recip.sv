module gce_recip
  import gce_tables_pkg::*;
(
  input  logic         clock_table,
  input  logic         clock_result,
  input  logic [14:0]  mantissa_a,
  input  logic [14:0]  mantissa_b,
  input  logic         choose_b,
  output logic [16:0]  reciprocal
);

  // table read on the normalized values below their leading one
  // Both candidates are read and the choice is made after the read, so the compare that makes it runs beside
  // the read. The reciprocal of c takes its one mantissa on both inputs.
  logic [16:0] base_q;
  logic [9:0] delta_q;
  logic [8:0] step_q;

  always_ff @(posedge clock_table) begin
    base_q <= choose_b ? recip_base(mantissa_b[14:9]) : recip_base(mantissa_a[14:9]);
    delta_q <= choose_b ? recip_delta(mantissa_b[14:9]) : recip_delta(mantissa_a[14:9]);
    step_q <= choose_b ? mantissa_b[8:0] : mantissa_a[8:0];
  end

  // T - rnd(D * t, 9) in a single sum
  logic [25:0] difference;

  assign difference = (26'(base_q) << 9) - delta_q * step_q + 26'd255;

  always_ff @(posedge clock_result) begin
    reciprocal <= 17'(difference >> 9);
  end

endmodule
