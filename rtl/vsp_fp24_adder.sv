// =============================================================================
// vsp_fp24_adder.sv : parallel-prefix adder with carry in
// =============================================================================

module vsp_fp24_adder #(
  parameter int WIDTH = 34
) (
  input  logic [WIDTH-1:0] in_a,
  input  logic [WIDTH-1:0] in_b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum,
  output logic             carry_out
);

  logic [WIDTH-1:0] bit_propagate;
  logic [WIDTH-1:0] group_generate;
  logic [WIDTH-1:0] group_propagate;
  logic [WIDTH:0]   carries;

  assign bit_propagate = in_a ^ in_b;

  vsp_fp24_prefix #(
    .WIDTH (WIDTH)
  ) u_prefix (
    .bit_generate    (in_a & in_b),
    .bit_propagate   (bit_propagate),
    .group_generate  (group_generate),
    .group_propagate (group_propagate)
  );

  // The carry in joins after the tree
  assign carries   = {group_generate | (group_propagate & {WIDTH{carry_in}}), carry_in};
  assign sum       = bit_propagate ^ carries[WIDTH-1:0];
  assign carry_out = carries[WIDTH];

endmodule
