// =============================================================================
// vsp_fp32_to_fp24.sv : FP32 to FP24 conversion with rounding
// =============================================================================

module vsp_fp32_to_fp24 (
  input  logic [31:0] value_in,
  output logic [23:0] value_out
);

  logic        sign;
  logic [7:0]  exponent;
  logic [22:0] fraction;
  logic        round_up;
  logic [16:0] rounded;
  logic [8:0]  biased;

  assign sign     = value_in[31];
  assign exponent = value_in[30:23];
  assign fraction = value_in[22:0];

  // Round to nearest, ties to even
  assign round_up = fraction[6] & ((|fraction[5:0]) | fraction[7]);
  assign rounded  = {1'b0, fraction[22:7]} + {16'd0, round_up};

  // FP32 bias 127 against FP24 bias 63
  assign biased = {1'b0, exponent} + {8'd0, rounded[16]} - 9'd64;

  always_comb begin
    if (exponent == 8'd0) begin
      value_out = 24'd0;
    end else if (exponent == 8'hFF) begin
      value_out = {sign, 23'h7FFFFF};
    end else if (biased[8]) begin
      value_out = 24'd0;
    end else if (biased[7]) begin
      value_out = {sign, 23'h7FFFFF};
    end else if (biased[6:0] == 7'd0) begin
      value_out = 24'd0;
    end else begin
      value_out = {sign, biased[6:0], rounded[15:0]};
    end
  end

endmodule
