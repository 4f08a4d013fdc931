// =============================================================================
// vsp_scalar_unit.sv : RCP, RSQ, EX2 and LG2 by table, five stages
// =============================================================================

module vsp_scalar_unit
  import vsp_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [1:0]  in_op,
  input  logic [23:0] in_x,
  output logic        out_valid,
  output logic [23:0] out_result
);

  `include "vsp_scalar_tables.svh"

  // ===========================================================================
  // Table steps
  // ===========================================================================
  // Segment i starts at entry i and steps to entry i + 1. R, Q0 and Q1 fall
  // and E and G rise, so only the magnitude of each step is kept.
  typedef logic [17:0] table_t [65];
  typedef logic [10:0] steps_t [64];

  function automatic steps_t steps_of(input table_t entries);
    steps_t steps;
    for (int index = 0; index < 64; index++) begin
      if (entries[index] > entries[index+1]) begin
        steps[index] = 11'(entries[index] - entries[index+1]);
      end else begin
        steps[index] = 11'(entries[index+1] - entries[index]);
      end
    end
    return steps;
  endfunction

  // Bit b of the first 64 entries, entry j at bit j
  function automatic logic [63:0] base_bits_of(input table_t entries, input int b);
    logic [63:0] bits;
    for (int index = 0; index < 64; index++) begin
      bits[index] = entries[index][b];
    end
    return bits;
  endfunction

  function automatic logic [63:0] step_bits_of(input steps_t steps, input int b);
    logic [63:0] bits;
    for (int index = 0; index < 64; index++) begin
      bits[index] = steps[index][b];
    end
    return bits;
  endfunction

  localparam steps_t STEPS_R  = steps_of(TABLE_R);
  localparam steps_t STEPS_Q0 = steps_of(TABLE_Q0);
  localparam steps_t STEPS_Q1 = steps_of(TABLE_Q1);
  localparam steps_t STEPS_E  = steps_of(TABLE_E);
  localparam steps_t STEPS_G  = steps_of(TABLE_G);

  // Results that bypass the tables
  localparam logic [1:0] SPECIAL_ZERO     = 2'd0;
  localparam logic [1:0] SPECIAL_MAX      = 2'd1;
  localparam logic [1:0] SPECIAL_NEGATIVE = 2'd2;
  localparam logic [1:0] SPECIAL_ONE      = 2'd3;

  // ===========================================================================
  // Stage valids and clock gates
  // ===========================================================================
  logic m2_valid;
  logic e1_valid;
  logic e2_valid;
  logic n_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m2_valid  <= 1'b0;
      e1_valid  <= 1'b0;
      e2_valid  <= 1'b0;
      n_valid   <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      m2_valid  <= in_valid;
      e1_valid  <= m2_valid;
      e2_valid  <= e1_valid;
      n_valid   <= e2_valid;
      out_valid <= n_valid;
    end
  end

  logic m2_clk;
  logic e1_clk;
  logic e2_clk;
  logic n_clk;
  logic out_clk;

  vsp_clock_gate u_gate_m2  (.clk(clk), .enable(in_valid), .scan_en(scan_en), .gated_clk(m2_clk));
  vsp_clock_gate u_gate_e1  (.clk(clk), .enable(m2_valid), .scan_en(scan_en), .gated_clk(e1_clk));
  vsp_clock_gate u_gate_e2  (.clk(clk), .enable(e1_valid), .scan_en(scan_en), .gated_clk(e2_clk));
  vsp_clock_gate u_gate_n   (.clk(clk), .enable(e2_valid), .scan_en(scan_en), .gated_clk(n_clk));
  vsp_clock_gate u_gate_out (.clk(clk), .enable(n_valid),  .scan_en(scan_en), .gated_clk(out_clk));

  // ===========================================================================
  // M1: reduction, table look-up, result scale
  // ===========================================================================
  // The result exponent is the scale less the leading zeros of the 23-bit
  // magnitude formed in E2, plus one on a rounding carry. RCP, RSQ and EX2
  // place y at bit 5, so y below 2^17 has one leading zero and y = 2^17 has
  // none. LG2 places |Z| at bit 0.
  logic        m1_sign;
  logic [6:0]  m1_exp;
  logic [15:0] m1_frac;
  logic        m1_zero;

  assign m1_sign = in_x[23];
  assign m1_exp  = in_x[22:16];
  assign m1_frac = in_x[15:0];
  assign m1_zero = m1_exp == '0;

  // EX2 input in fixed point with 16 fraction bits, X = floor(1.f * 2^(e-47)),
  // negated for a negative input
  logic [6:0]  m1_fixed_shift;
  logic [22:0] m1_fixed;
  logic [23:0] m1_power;
  logic        unused_power_carry;
  logic [7:0]  m1_power_integer;

  assign m1_fixed_shift = 7'd69 - m1_exp;
  assign m1_fixed       = {1'b1, m1_frac, 6'd0} >> m1_fixed_shift;

  vsp_fp24_adder #(.WIDTH(24)) u_power_negate (
    .in_a      ({1'b0, m1_fixed} ^ {24{m1_sign}}),
    .in_b      (24'd0),
    .carry_in  (m1_sign),
    .sum       (m1_power),
    .carry_out (unused_power_carry)
  );

  assign m1_power_integer = m1_power[23:16];

  // Segment and position, the EX2 segment kept apart as it settles last
  logic [9:0]  m1_position;
  logic [17:0] m1_base;
  logic [10:0] m1_step;

  assign m1_position = (in_op == SOP_EX2) ? m1_power[9:0] : m1_frac[9:0];

  // Each table bit is built apart from the others (vsp_scalar_table_bit),
  // and the operation selects among the five tables' bits. EX2's segment
  // settles last, so its table bits feed the selection directly.
  logic [17:0] m1_base_r;
  logic [17:0] m1_base_q0;
  logic [17:0] m1_base_q1;
  logic [17:0] m1_base_e;
  logic [17:0] m1_base_g;
  logic [10:0] m1_step_r;
  logic [10:0] m1_step_q0;
  logic [10:0] m1_step_q1;
  logic [10:0] m1_step_e;
  logic [10:0] m1_step_g;

  for (genvar b = 0; b < 18; b++) begin : g_base
    vsp_scalar_table_bit #(.BITS(base_bits_of(TABLE_R, b))) u_r (
      .entry (m1_frac[15:10]),
      .value (m1_base_r[b])
    );
    vsp_scalar_table_bit #(.BITS(base_bits_of(TABLE_Q0, b))) u_q0 (
      .entry (m1_frac[15:10]),
      .value (m1_base_q0[b])
    );
    vsp_scalar_table_bit #(.BITS(base_bits_of(TABLE_Q1, b))) u_q1 (
      .entry (m1_frac[15:10]),
      .value (m1_base_q1[b])
    );
    vsp_scalar_table_bit #(.BITS(base_bits_of(TABLE_E, b))) u_e (
      .entry (m1_power[15:10]),
      .value (m1_base_e[b])
    );
    vsp_scalar_table_bit #(.BITS(base_bits_of(TABLE_G, b))) u_g (
      .entry (m1_frac[15:10]),
      .value (m1_base_g[b])
    );
  end

  for (genvar b = 0; b < 11; b++) begin : g_step
    vsp_scalar_table_bit #(.BITS(step_bits_of(STEPS_R, b))) u_r (
      .entry (m1_frac[15:10]),
      .value (m1_step_r[b])
    );
    vsp_scalar_table_bit #(.BITS(step_bits_of(STEPS_Q0, b))) u_q0 (
      .entry (m1_frac[15:10]),
      .value (m1_step_q0[b])
    );
    vsp_scalar_table_bit #(.BITS(step_bits_of(STEPS_Q1, b))) u_q1 (
      .entry (m1_frac[15:10]),
      .value (m1_step_q1[b])
    );
    vsp_scalar_table_bit #(.BITS(step_bits_of(STEPS_E, b))) u_e (
      .entry (m1_power[15:10]),
      .value (m1_step_e[b])
    );
    vsp_scalar_table_bit #(.BITS(step_bits_of(STEPS_G, b))) u_g (
      .entry (m1_frac[15:10]),
      .value (m1_step_g[b])
    );
  end

  always_comb begin
    case (in_op)
      SOP_RCP: begin
        m1_base = m1_base_r;
        m1_step = m1_step_r;
      end
      SOP_RSQ: begin
        m1_base = m1_exp[0] ? m1_base_q0 : m1_base_q1;
        m1_step = m1_exp[0] ? m1_step_q0 : m1_step_q1;
      end
      SOP_EX2: begin
        m1_base = m1_base_e;
        m1_step = m1_step_e;
      end
      default: begin
        m1_base = m1_base_g;
        m1_step = m1_step_g;
      end
    endcase
  end

  // Scale, sign and results that bypass the tables
  logic [9:0] m1_scale;
  logic       m1_result_sign;
  logic       m1_special;
  logic [1:0] m1_special_value;

  always_comb begin
    m1_scale         = 10'd69;
    m1_result_sign   = 1'b0;
    m1_special       = m1_zero;
    m1_special_value = SPECIAL_MAX;
    case (in_op)
      // 125 - e
      SOP_RCP: begin
        m1_scale       = 10'd126 - 10'(m1_exp);
        m1_result_sign = m1_sign;
      end
      // 62 - h, which is (188 - e) >> 1 for odd and even e
      SOP_RSQ: begin
        m1_scale = ((10'd188 - 10'(m1_exp)) >> 1) + 10'd1;
      end
      // 63 + n
      SOP_EX2: begin
        m1_scale = 10'd64 + 10'($signed(m1_power_integer));
        if (m1_zero) begin
          m1_special_value = SPECIAL_ONE;
        end else if (m1_exp >= 7'd70) begin
          m1_special       = 1'b1;
          m1_special_value = m1_sign ? SPECIAL_ZERO : SPECIAL_MAX;
        end
      end
      // 63 + m - 16 with m = 22 - zeros
      default: begin
        m1_special_value = SPECIAL_NEGATIVE;
      end
    endcase
  end

  logic [17:0] m2_base;
  logic [10:0] m2_step;
  logic [9:0]  m2_position;
  logic        m2_falling;
  logic        m2_log;
  logic [7:0]  m2_log_integer;
  logic [9:0]  m2_scale;
  logic        m2_sign;
  logic        m2_special;
  logic [1:0]  m2_special_value;

  always_ff @(posedge m2_clk) begin
    m2_base          <= m1_base;
    m2_step          <= m1_step;
    m2_position      <= m1_position;
    m2_falling       <= (in_op == SOP_RCP) || (in_op == SOP_RSQ);
    m2_log           <= in_op == SOP_LG2;
    m2_log_integer   <= 8'(m1_exp) - 8'd63;
    m2_scale         <= m1_scale;
    m2_sign          <= m1_result_sign;
    m2_special       <= m1_special;
    m2_special_value <= m1_special_value;
  end

  // ===========================================================================
  // M2: interpolation product
  // ===========================================================================
  logic [20:0] m2_product_sum;
  logic [20:0] m2_product_carry;
  logic [20:0] m2_product;
  logic        unused_product_carry;

  vsp_fp24_mul_array #(
    .A_WIDTH (11),
    .B_WIDTH (10)
  ) u_multiplier (
    .multiplicand (m2_step),
    .multiplier   (m2_position),
    .sum          (m2_product_sum),
    .carry        (m2_product_carry)
  );

  vsp_fp24_adder #(.WIDTH(21)) u_product (
    .in_a      (m2_product_sum),
    .in_b      (m2_product_carry),
    .carry_in  (1'b0),
    .sum       (m2_product),
    .carry_out (unused_product_carry)
  );

  logic [17:0] e1_base;
  logic [20:0] e1_product;
  logic        e1_falling;
  logic        e1_log;
  logic [7:0]  e1_log_integer;
  logic [9:0]  e1_scale;
  logic        e1_sign;
  logic        e1_special;
  logic [1:0]  e1_special_value;

  always_ff @(posedge e1_clk) begin
    e1_base          <= m2_base;
    e1_product       <= m2_product;
    e1_falling       <= m2_falling;
    e1_log           <= m2_log;
    e1_log_integer   <= m2_log_integer;
    e1_scale         <= m2_scale;
    e1_sign          <= m2_sign;
    e1_special       <= m2_special;
    e1_special_value <= m2_special_value;
  end

  // ===========================================================================
  // E1: interpolation sum
  // ===========================================================================
  // On a falling table the shifted step must round toward minus infinity, so
  // it is subtracted as ~(product >> 10) plus a carry in only when no product
  // bits are shifted out.
  logic [17:0] e1_step;
  logic        e1_exact;
  logic [17:0] e1_y;
  logic        unused_y_carry;

  assign e1_step  = {7'd0, e1_product[20:10]} ^ {18{e1_falling}};
  assign e1_exact = e1_product[9:0] == '0;

  vsp_fp24_adder #(.WIDTH(18)) u_interpolate (
    .in_a      (e1_base),
    .in_b      (e1_step),
    .carry_in  (e1_falling & e1_exact),
    .sum       (e1_y),
    .carry_out (unused_y_carry)
  );

  logic [17:0] e2_y;
  logic        e2_log;
  logic [7:0]  e2_log_integer;
  logic [9:0]  e2_scale;
  logic        e2_sign;
  logic        e2_special;
  logic [1:0]  e2_special_value;

  always_ff @(posedge e2_clk) begin
    e2_y             <= e1_y;
    e2_log           <= e1_log;
    e2_log_integer   <= e1_log_integer;
    e2_scale         <= e1_scale;
    e2_sign          <= e1_sign;
    e2_special       <= e1_special;
    e2_special_value <= e1_special_value;
  end

  // ===========================================================================
  // E2: LG2 fixed-point value, magnitude, leading zeros
  // ===========================================================================
  // y from G stays below 2^16, so Z = (e - 63) * 2^16 + y is a concatenation
  logic [23:0] e2_log_value;
  logic [22:0] e2_log_negated;
  logic        unused_log_carry;
  logic        e2_log_negative;
  logic [22:0] e2_magnitude;
  logic        e2_nonzero;
  logic [4:0]  e2_zeros;

  assign e2_log_value    = {e2_log_integer, e2_y[15:0]};
  assign e2_log_negative = e2_log_value[23];

  vsp_fp24_adder #(.WIDTH(23)) u_log_negate (
    .in_a      (~e2_log_value[22:0]),
    .in_b      (23'd0),
    .carry_in  (1'b1),
    .sum       (e2_log_negated),
    .carry_out (unused_log_carry)
  );

  always_comb begin
    if (!e2_log) begin
      e2_magnitude = {e2_y, 5'd0};
    end else if (e2_log_negative) begin
      e2_magnitude = e2_log_negated;
    end else begin
      e2_magnitude = e2_log_value[22:0];
    end
  end

  vsp_fp24_leading_zeros #(.WIDTH(23)) u_zeros (
    .value   (e2_magnitude),
    .nonzero (e2_nonzero),
    .zeros   (e2_zeros)
  );

  logic [22:0] n_magnitude;
  logic        n_nonzero;
  logic [4:0]  n_zeros;
  logic [9:0]  n_scale;
  logic [9:0]  n_scale_next;
  logic        n_sign;
  logic        n_special;
  logic [1:0]  n_special_value;

  always_ff @(posedge n_clk) begin
    n_magnitude     <= e2_magnitude;
    n_nonzero       <= e2_nonzero;
    n_zeros         <= e2_zeros;
    n_scale         <= e2_scale;
    n_scale_next    <= e2_scale + 10'd1;
    n_sign          <= e2_sign | (e2_log & e2_log_negative);
    n_special       <= e2_special;
    n_special_value <= e2_special_value;
  end

  // ===========================================================================
  // N: normalize, round, saturate or flush
  // ===========================================================================
  logic [15:0] n_fraction;
  logic        n_carry;
  logic [9:0]  n_exp_low;
  logic [9:0]  n_exp_high;
  logic        unused_low_carry;
  logic        unused_high_carry;
  logic        n_low_overflow;
  logic        n_low_underflow;
  logic        n_high_overflow;
  logic        n_high_underflow;
  logic [6:0]  n_exponent;
  logic        n_overflow;
  logic        n_underflow;
  logic [23:0] n_result;

  vsp_fp24_round #(.WIDTH(23)) u_round (
    .magnitude (n_magnitude),
    .zeros     (n_zeros),
    .fraction  (n_fraction),
    .carry     (n_carry)
  );

  vsp_fp24_adder #(.WIDTH(10)) u_exp_low (
    .in_a      (n_scale),
    .in_b      (~{5'd0, n_zeros}),
    .carry_in  (1'b1),
    .sum       (n_exp_low),
    .carry_out (unused_low_carry)
  );

  vsp_fp24_adder #(.WIDTH(10)) u_exp_high (
    .in_a      (n_scale_next),
    .in_b      (~{5'd0, n_zeros}),
    .carry_in  (1'b1),
    .sum       (n_exp_high),
    .carry_out (unused_high_carry)
  );

  // Signed exponents above 127 saturate and those below 1 flush
  assign n_low_overflow   = !n_exp_low[9] & (n_exp_low[8:7] != '0);
  assign n_low_underflow  = n_exp_low[9] | (n_exp_low == '0);
  assign n_high_overflow  = !n_exp_high[9] & (n_exp_high[8:7] != '0);
  assign n_high_underflow = n_exp_high[9] | (n_exp_high == '0);

  assign n_exponent  = n_carry ? n_exp_high[6:0] : n_exp_low[6:0];
  assign n_overflow  = n_carry ? n_high_overflow : n_low_overflow;
  assign n_underflow = n_carry ? n_high_underflow : n_low_underflow;

  always_comb begin
    if (n_special) begin
      case (n_special_value)
        SPECIAL_ZERO:     n_result = '0;
        SPECIAL_MAX:      n_result = FP24_MAX;
        SPECIAL_NEGATIVE: n_result = {1'b1, FP24_MAX[22:0]};
        default:          n_result = FP24_ONE;
      endcase
    end else if (!n_nonzero || n_underflow) begin
      n_result = '0;
    end else if (n_overflow) begin
      n_result = {n_sign, FP24_MAX[22:0]};
    end else begin
      n_result = {n_sign, n_exponent, n_fraction};
    end
  end

  always_ff @(posedge out_clk) begin
    out_result <= n_result;
  end

endmodule
