// =============================================================================
// vsp_fp24_compound_adder.sv : adder giving A + B and A + B + 1
// =============================================================================

module vsp_fp24_compound_adder #(
  parameter int WIDTH = 34
) (
  input  logic [WIDTH-1:0] in_a,
  input  logic [WIDTH-1:0] in_b,
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] sum_next
);

  localparam int TOP = WIDTH - 2;

  logic [TOP:0]     bit_generate;
  logic [WIDTH-1:0] bit_propagate;
  logic [TOP:0]     group_generate;
  logic [TOP:0]     group_propagate;

  assign bit_generate  = in_a[TOP:0] & in_b[TOP:0];
  assign bit_propagate = in_a ^ in_b;

  // The carry out of the top bit is not formed
  vsp_fp24_prefix #(
    .WIDTH (WIDTH - 1)
  ) u_prefix (
    .bit_generate    (bit_generate),
    .bit_propagate   (bit_propagate[TOP:0]),
    .group_generate  (group_generate),
    .group_propagate (group_propagate)
  );

  // Both sums share the tree, the second with a carry in of one
  assign sum      = bit_propagate ^ {group_generate, 1'b0};
  assign sum_next = bit_propagate ^ {group_generate | group_propagate, 1'b1};

endmodule
