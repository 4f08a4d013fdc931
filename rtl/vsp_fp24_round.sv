// =============================================================================
// vsp_fp24_round.sv : normalize shift and round to 17 bits
// =============================================================================

module vsp_fp24_round #(
  parameter int WIDTH = 33
) (
  input  logic [WIDTH-1:0]         magnitude,
  input  logic [$clog2(WIDTH)-1:0] zeros,
  output logic [15:0]              fraction,
  output logic                     carry
);

  logic              unused_leading;
  logic [15:0]       kept;
  logic              guard;
  logic [WIDTH-19:0] rest;
  logic              round_up;

  // The leading one moves to the top and is dropped
  assign {unused_leading, kept, guard, rest} = magnitude << zeros;

  // ---------------------------------------------------------------------------
  // Round to nearest, ties to even
  // ---------------------------------------------------------------------------
  assign round_up = guard & ((rest != '0) | kept[0]);

  // A carry out of the fraction leaves 2.0, whose fraction bits are zero
  vsp_fp24_adder #(
    .WIDTH (16)
  ) u_increment (
    .in_a      (kept),
    .in_b      (16'd0),
    .carry_in  (round_up),
    .sum       (fraction),
    .carry_out (carry)
  );

endmodule
