// =============================================================================
// vsp_fp24_compare.sv : FP24 less-than and equal compare
// =============================================================================

module vsp_fp24_compare (
  input  logic [23:0] value_a,
  input  logic [23:0] value_b,
  output logic        less,
  output logic        equal
);

  logic        zero_a;
  logic        zero_b;
  logic        sign_a;
  logic        sign_b;
  logic [22:0] difference;
  logic        magnitude_not_less;
  logic        magnitude_less;
  logic        magnitude_equal;

  assign zero_a = value_a[22:16] == '0;
  assign zero_b = value_b[22:16] == '0;
  assign sign_a = value_a[23];
  assign sign_b = value_b[23];

  // Magnitudes compare as integers, A - B carrying out when A >= B
  vsp_fp24_adder #(
    .WIDTH (23)
  ) u_subtract (
    .in_a      (value_a[22:0]),
    .in_b      (~value_b[22:0]),
    .carry_in  (1'b1),
    .sum       (difference),
    .carry_out (magnitude_not_less)
  );

  assign magnitude_less  = !magnitude_not_less;
  assign magnitude_equal = difference == '0;

  // Zeros compare equal whatever their sign and fraction
  always_comb begin
    if (zero_a && zero_b) begin
      less  = 1'b0;
      equal = 1'b1;
    end else if (zero_a) begin
      less  = !sign_b;
      equal = 1'b0;
    end else if (zero_b) begin
      less  = sign_a;
      equal = 1'b0;
    end else if (sign_a != sign_b) begin
      less  = sign_a;
      equal = 1'b0;
    end else begin
      less  = sign_a ? !magnitude_less & !magnitude_equal : magnitude_less;
      equal = magnitude_equal;
    end
  end

endmodule
