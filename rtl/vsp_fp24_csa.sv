// =============================================================================
// vsp_fp24_csa.sv : carry-save adder on whole rows
// =============================================================================

module vsp_fp24_csa #(
  parameter int WIDTH = 34
) (
  input  logic [WIDTH-1:0] in_a,
  input  logic [WIDTH-1:0] in_b,
  input  logic [WIDTH-1:0] in_c,
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  localparam int TOP = WIDTH - 2;

  logic [TOP:0] majority;

  assign sum = in_a ^ in_b ^ in_c;

  // The carry out of the top bit is dropped, so the rows add modulo 2^WIDTH
  assign majority = (in_a[TOP:0] & in_b[TOP:0]) | (in_a[TOP:0] & in_c[TOP:0]) | (in_b[TOP:0] & in_c[TOP:0]);
  assign carry    = {majority, 1'b0};

endmodule
