// =============================================================================
// vsp_fp24_to_fp32.sv : exact FP24 to FP32 conversion
// =============================================================================

module vsp_fp24_to_fp32 (
  input  logic [23:0] value_in,
  output logic [31:0] value_out
);

  logic [6:0] exponent;

  assign exponent = value_in[22:16];

  // FP24 bias 63 against FP32 bias 127
  always_comb begin
    if (exponent == 7'd0) begin
      value_out = 32'd0;
    end else begin
      value_out = {value_in[23], {1'b0, exponent} + 8'd64, value_in[15:0], 7'd0};
    end
  end

endmodule
