// =============================================================================
// vsp_vec_unit.sv : vec4 arithmetic datapath, five stages
// =============================================================================

module vsp_vec_unit
  import vsp_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [3:0]  in_op,
  input  logic [95:0] in_a,
  input  logic [95:0] in_b,
  input  logic [95:0] in_c,
  output logic        out_valid,
  output logic [95:0] out_result,
  output logic [3:0]  out_compare
);

  localparam int LANES = 4;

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
  // M1: decode, compares, partial products, exponent sums
  // ===========================================================================
  // Every operation is a sum of one product term and one plain term per
  // component, or of the four product terms for DP3 and DP4. ADD takes A as
  // the product A * 1.0, and MOV, MIN and MAX pass their result as a plain
  // term. Exponents carry an offset of 63 per factor, so a zero term holds 0.
  logic m1_product_op;
  logic m1_by_one;
  logic m1_dot;
  logic m1_compare;

  always_comb begin
    m1_product_op = 1'b0;
    m1_dot        = 1'b0;
    m1_compare    = 1'b0;
    case (in_op)
      VOP_MUL, VOP_ADD, VOP_MAD: begin
        m1_product_op = 1'b1;
      end
      VOP_DP3, VOP_DP4: begin
        m1_product_op = 1'b1;
        m1_dot        = 1'b1;
      end
      VOP_SLT, VOP_SGE, VOP_SEQ, VOP_SNE: begin
        m1_compare = 1'b1;
      end
      default: ;
    endcase
  end

  assign m1_by_one = in_op == VOP_ADD;

  logic [33:0] m2_sum          [LANES];
  logic [33:0] m2_carry        [LANES];
  logic [7:0]  m2_product_exp  [LANES];
  logic        m2_product_sign [LANES];
  logic [15:0] m2_plain_frac   [LANES];
  logic [7:0]  m2_plain_exp    [LANES];
  logic        m2_plain_sign   [LANES];
  logic        m2_condition    [LANES];
  logic        m2_dot;
  logic        m2_compare;

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_m1
    logic [23:0] a;
    logic [23:0] b;
    logic [23:0] c;
    logic        less;
    logic        equal;
    logic        condition;
    logic [16:0] multiplier;
    logic [6:0]  multiplier_exp;
    logic        product_on;
    logic [33:0] sum;
    logic [33:0] carry;
    logic [7:0]  a_plain_exp;
    logic [7:0]  b_plain_exp;
    logic [7:0]  c_plain_exp;
    logic [15:0] plain_frac;
    logic [7:0]  plain_exp;
    logic        plain_sign;

    assign a = in_a[24*lane +: 24];
    assign b = in_b[24*lane +: 24];
    assign c = in_c[24*lane +: 24];

    // Compare
    vsp_fp24_compare u_compare (
      .value_a (a),
      .value_b (b),
      .less    (less),
      .equal   (equal)
    );

    always_comb begin
      case (in_op)
        VOP_SLT: condition = less;
        VOP_SGE: condition = !less;
        VOP_SEQ: condition = equal;
        VOP_SNE: condition = !equal;
        default: condition = 1'b0;
      endcase
    end

    // Product term
    assign multiplier     = m1_by_one ? 17'h10000 : {1'b1, b[15:0]};
    assign multiplier_exp = m1_by_one ? 7'd63 : b[22:16];

    assign product_on = m1_product_op
                      & (a[22:16] != '0)
                      & (multiplier_exp != '0)
                      & !(lane == 3 && in_op == VOP_DP3);

    vsp_fp24_mul_array #(
      .A_WIDTH (17),
      .B_WIDTH (17)
    ) u_multiplier (
      .multiplicand ({1'b1, a[15:0]}),
      .multiplier   (multiplier),
      .sum          (sum),
      .carry        (carry)
    );

    // Plain term, its exponent formed ahead of the MIN and MAX select
    assign a_plain_exp = (a[22:16] == '0) ? 8'd0 : 8'(a[22:16]) + 8'd63;
    assign b_plain_exp = (b[22:16] == '0) ? 8'd0 : 8'(b[22:16]) + 8'd63;
    assign c_plain_exp = (c[22:16] == '0) ? 8'd0 : 8'(c[22:16]) + 8'd63;

    always_comb begin
      plain_frac = a[15:0];
      plain_exp  = a_plain_exp;
      plain_sign = a[23];
      case (in_op)
        VOP_MOV: ;
        VOP_ADD: begin
          plain_frac = b[15:0];
          plain_exp  = b_plain_exp;
          plain_sign = b[23];
        end
        VOP_MAD: begin
          plain_frac = c[15:0];
          plain_exp  = c_plain_exp;
          plain_sign = c[23];
        end
        VOP_MIN: begin
          if (!less && !equal) begin
            plain_frac = b[15:0];
            plain_exp  = b_plain_exp;
            plain_sign = b[23];
          end
        end
        VOP_MAX: begin
          if (less) begin
            plain_frac = b[15:0];
            plain_exp  = b_plain_exp;
            plain_sign = b[23];
          end
        end
        default: plain_exp = 8'd0;
      endcase
    end

    always_ff @(posedge m2_clk) begin
      m2_sum[lane]          <= sum;
      m2_carry[lane]        <= carry;
      m2_product_exp[lane]  <= product_on ? 8'(a[22:16]) + 8'(multiplier_exp) : 8'd0;
      m2_product_sign[lane] <= a[23] ^ (b[23] & !m1_by_one);
      m2_plain_frac[lane]   <= plain_frac;
      m2_plain_exp[lane]    <= plain_exp;
      m2_plain_sign[lane]   <= plain_sign;
      m2_condition[lane]    <= condition;
    end
  end

  always_ff @(posedge m2_clk) begin
    m2_dot     <= m1_dot;
    m2_compare <= m1_compare;
  end

  // ===========================================================================
  // M2: product final add, largest exponent, alignment distances
  // ===========================================================================
  // Dot products: every pair of product exponents is subtracted both ways.
  // The largest exponent, the first one on a tie, then selects its row of
  // differences as the distances of the four terms.
  logic [7:0] dp_difference [LANES][LANES];
  logic       dp_not_less   [LANES][LANES];
  logic       dp_largest    [LANES];
  logic [7:0] dp_exp_max;

  for (genvar row = 0; row < LANES; row++) begin : gen_dp_row
    for (genvar column = 0; column < LANES; column++) begin : gen_dp_column
      if (row == column) begin : gen_same
        assign dp_difference[row][column] = 8'd0;
        assign dp_not_less[row][column]   = 1'b1;
      end else begin : gen_pair
        vsp_fp24_adder #(.WIDTH(8)) u_difference (
          .in_a      (m2_product_exp[row]),
          .in_b      (~m2_product_exp[column]),
          .carry_in  (1'b1),
          .sum       (dp_difference[row][column]),
          .carry_out (dp_not_less[row][column])
        );
      end
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_dp_largest
    logic [LANES-1:0] wins;

    for (genvar other = 0; other < LANES; other++) begin : gen_other
      if (other < lane) begin : gen_before
        assign wins[other] = !dp_not_less[other][lane];
      end else begin : gen_after
        assign wins[other] = dp_not_less[lane][other];
      end
    end

    assign dp_largest[lane] = &wins;
  end

  always_comb begin
    dp_exp_max = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      dp_exp_max = dp_exp_max | (dp_largest[lane] ? m2_product_exp[lane] : 8'd0);
    end
  end

  logic [33:0] e1_product       [LANES];
  logic [5:0]  e1_product_shift [LANES];
  logic        e1_product_top   [LANES];
  logic        e1_product_sign  [LANES];
  logic [15:0] e1_plain_frac    [LANES];
  logic [5:0]  e1_plain_shift   [LANES];
  logic        e1_plain_sign    [LANES];
  logic [7:0]  e1_exp_max       [LANES];
  logic        e1_condition     [LANES];
  logic        e1_dot;
  logic        e1_compare;

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_m2
    logic [33:0] product;
    logic        unused_product_carry;
    logic        product_on;
    logic        plain_on;
    logic [7:0]  forward;
    logic [7:0]  backward;
    logic        product_larger;
    logic        unused_backward_carry;
    logic [7:0]  own_max;
    logic [7:0]  own_product_distance;
    logic [7:0]  own_plain_distance;
    logic [7:0]  dot_distance;
    logic [7:0]  product_distance;
    logic [5:0]  product_shift;
    logic [5:0]  plain_shift;

    // The product is below 2^34, so the carry out is always zero
    vsp_fp24_adder #(.WIDTH(34)) u_product (
      .in_a      (m2_sum[lane]),
      .in_b      (m2_carry[lane]),
      .carry_in  (1'b0),
      .sum       (product),
      .carry_out (unused_product_carry)
    );

    assign product_on = m2_product_exp[lane] != '0;
    assign plain_on   = m2_plain_exp[lane] != '0;

    // Own pair of terms
    vsp_fp24_adder #(.WIDTH(8)) u_forward (
      .in_a      (m2_product_exp[lane]),
      .in_b      (~m2_plain_exp[lane]),
      .carry_in  (1'b1),
      .sum       (forward),
      .carry_out (product_larger)
    );

    vsp_fp24_adder #(.WIDTH(8)) u_backward (
      .in_a      (m2_plain_exp[lane]),
      .in_b      (~m2_product_exp[lane]),
      .carry_in  (1'b1),
      .sum       (backward),
      .carry_out (unused_backward_carry)
    );

    assign own_max              = product_larger ? m2_product_exp[lane] : m2_plain_exp[lane];
    assign own_product_distance = product_larger ? 8'd0 : backward;
    assign own_plain_distance   = product_larger ? forward : 8'd0;

    // Dot product distance, taken from the row of the largest exponent
    always_comb begin
      dot_distance = '0;
      for (int other = 0; other < LANES; other++) begin
        dot_distance = dot_distance | (dp_largest[other] ? dp_difference[other][lane] : 8'd0);
      end
    end

    assign product_distance = m2_dot ? dot_distance : own_product_distance;

    // Distances of 32 or more clear the term, and so does a zero term
    assign product_shift = product_on ? {|product_distance[7:5], product_distance[4:0]} : 6'd32;
    assign plain_shift   = plain_on ? {|own_plain_distance[7:5], own_plain_distance[4:0]} : 6'd32;

    always_ff @(posedge e1_clk) begin
      e1_product[lane]       <= product;
      e1_product_shift[lane] <= product_shift;
      e1_product_top[lane]   <= product_on & (product_distance == '0);
      e1_product_sign[lane]  <= m2_product_sign[lane];
      e1_plain_frac[lane]    <= m2_plain_frac[lane];
      e1_plain_shift[lane]   <= plain_shift;
      e1_plain_sign[lane]    <= m2_plain_sign[lane];
      e1_exp_max[lane]       <= m2_dot ? dp_exp_max : own_max;
      e1_condition[lane]     <= m2_condition[lane];
    end
  end

  always_ff @(posedge e1_clk) begin
    e1_dot     <= m2_dot;
    e1_compare <= m2_compare;
  end

  // ===========================================================================
  // E1: alignment, leading bit, truncation, carry-save sums
  // ===========================================================================
  // Terms are shifted by their distance first. A product of 2.0 or more among
  // the terms of the largest exponent moves the leading bit L up by one, which
  // is applied as a last one-place shift. Each term then keeps 31 bits below
  // L, the last of which weighs 2^(L-30).
  logic [LANES-1:0] e1_top_carry;
  logic             dp_carry;

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_e1_carry
    assign e1_top_carry[lane] = e1_product_top[lane] & e1_product[lane][33];
  end

  assign dp_carry = |e1_top_carry;

  // Negative terms enter in ones' complement. Their +1s, less one, form a
  // further row, so the final add yields the sum less one and, with a carry
  // in, the sum itself.
  logic [33:0] e1_product_row [LANES];
  logic [33:0] e1_own_sum     [LANES];
  logic [33:0] e1_own_carry   [LANES];
  logic [8:0]  e1_exp         [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_e1
    logic        carry;
    logic [31:0] product_shifted;
    logic [31:0] plain_shifted;
    logic [30:0] product_aligned;
    logic [30:0] plain_aligned;
    logic [33:0] plain_row;
    logic [33:0] correction;

    assign product_shifted = e1_product[lane][33:2] >> e1_product_shift[lane];
    assign plain_shifted   = {2'b01, e1_plain_frac[lane], 14'd0} >> e1_plain_shift[lane];

    // Bit 31 of a shifted term is set only for the term that moves L
    assign carry           = e1_dot ? dp_carry : e1_top_carry[lane];
    assign product_aligned = carry ? product_shifted[31:1] : product_shifted[30:0];
    assign plain_aligned   = carry ? plain_shifted[31:1] : plain_shifted[30:0];

    assign e1_product_row[lane] = {3'b0, product_aligned} ^ {34{e1_product_sign[lane]}};
    assign plain_row            = {3'b0, plain_aligned} ^ {34{e1_plain_sign[lane]}};
    assign correction           = 34'(e1_product_sign[lane]) + 34'(e1_plain_sign[lane]) - 34'd1;

    vsp_fp24_csa #(.WIDTH(34)) u_own (
      .in_a  (e1_product_row[lane]),
      .in_b  (plain_row),
      .in_c  (correction),
      .sum   (e1_own_sum[lane]),
      .carry (e1_own_carry[lane])
    );

    assign e1_exp[lane] = 9'(e1_exp_max[lane]) + 9'(carry);
  end

  // Dot product reduction across the four components
  logic [33:0] dp_correction;
  logic [33:0] dp_first_sum;
  logic [33:0] dp_first_carry;
  logic [33:0] dp_second_sum;
  logic [33:0] dp_second_carry;
  logic [33:0] dp_sum;
  logic [33:0] dp_carry_row;

  assign dp_correction = 34'(e1_product_sign[0]) + 34'(e1_product_sign[1])
                       + 34'(e1_product_sign[2]) + 34'(e1_product_sign[3]) - 34'd1;

  vsp_fp24_csa #(.WIDTH(34)) u_dp_first (
    .in_a  (e1_product_row[0]),
    .in_b  (e1_product_row[1]),
    .in_c  (e1_product_row[2]),
    .sum   (dp_first_sum),
    .carry (dp_first_carry)
  );

  vsp_fp24_csa #(.WIDTH(34)) u_dp_second (
    .in_a  (dp_first_sum),
    .in_b  (dp_first_carry),
    .in_c  (e1_product_row[3]),
    .sum   (dp_second_sum),
    .carry (dp_second_carry)
  );

  vsp_fp24_csa #(.WIDTH(34)) u_dp_third (
    .in_a  (dp_second_sum),
    .in_b  (dp_second_carry),
    .in_c  (dp_correction),
    .sum   (dp_sum),
    .carry (dp_carry_row)
  );

  logic [33:0] e2_sum       [LANES];
  logic [33:0] e2_carry     [LANES];
  logic [8:0]  e2_exp       [LANES];
  logic        e2_condition [LANES];
  logic        e2_compare;

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_e1_register
    always_ff @(posedge e2_clk) begin
      e2_sum[lane]       <= e1_dot ? dp_sum : e1_own_sum[lane];
      e2_carry[lane]     <= e1_dot ? dp_carry_row : e1_own_carry[lane];
      e2_exp[lane]       <= e1_exp[lane];
      e2_condition[lane] <= e1_condition[lane];
    end
  end

  always_ff @(posedge e2_clk) begin
    e2_compare <= e1_compare;
  end

  // ===========================================================================
  // E2: final add, magnitude, leading zeros
  // ===========================================================================
  // With T the exact sum, the rows add to T - 1. A negative T has the
  // magnitude ~(T - 1), and a positive one is taken from T.
  logic [32:0] n_magnitude [LANES];
  logic        n_nonzero   [LANES];
  logic [5:0]  n_zeros     [LANES];
  logic        n_sign      [LANES];
  logic [9:0]  n_exp       [LANES];
  logic [9:0]  n_exp_next  [LANES];
  logic        n_condition [LANES];
  logic        n_compare;

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_e2
    logic [32:0] less_one;
    logic        unused_less_one_sign;
    logic [33:0] total;
    logic [32:0] magnitude;
    logic        nonzero;
    logic [5:0]  zeros;

    vsp_fp24_compound_adder #(.WIDTH(34)) u_total (
      .in_a     (e2_sum[lane]),
      .in_b     (e2_carry[lane]),
      .sum      ({unused_less_one_sign, less_one}),
      .sum_next (total)
    );

    assign magnitude = total[33] ? ~less_one : total[32:0];

    vsp_fp24_leading_zeros #(.WIDTH(33)) u_zeros (
      .value   (magnitude),
      .nonzero (nonzero),
      .zeros   (zeros)
    );

    // The result exponent is e2_exp - 61 less the leading zeros, plus one on
    // a rounding carry
    always_ff @(posedge n_clk) begin
      n_magnitude[lane] <= magnitude;
      n_nonzero[lane]   <= nonzero;
      n_zeros[lane]     <= zeros;
      n_sign[lane]      <= total[33];
      n_exp[lane]       <= 10'(e2_exp[lane]) - 10'd61;
      n_exp_next[lane]  <= 10'(e2_exp[lane]) - 10'd60;
      n_condition[lane] <= e2_condition[lane];
    end
  end

  always_ff @(posedge n_clk) begin
    n_compare <= e2_compare;
  end

  // ===========================================================================
  // N: normalize, round, saturate or flush, compare results
  // ===========================================================================
  for (genvar lane = 0; lane < LANES; lane++) begin : gen_n
    logic [15:0] fraction;
    logic        carry;
    logic [9:0]  exp_low;
    logic [9:0]  exp_high;
    logic        unused_low_carry;
    logic        unused_high_carry;
    logic        low_overflow;
    logic        low_underflow;
    logic        high_overflow;
    logic        high_underflow;
    logic [6:0]  exponent;
    logic        overflow;
    logic        underflow;
    logic [23:0] sum_result;
    logic [23:0] result;

    vsp_fp24_round #(.WIDTH(33)) u_round (
      .magnitude (n_magnitude[lane]),
      .zeros     (n_zeros[lane]),
      .fraction  (fraction),
      .carry     (carry)
    );

    // Exponents without and with a rounding carry, both formed ahead of it
    vsp_fp24_adder #(.WIDTH(10)) u_exp_low (
      .in_a      (n_exp[lane]),
      .in_b      (~{4'd0, n_zeros[lane]}),
      .carry_in  (1'b1),
      .sum       (exp_low),
      .carry_out (unused_low_carry)
    );

    vsp_fp24_adder #(.WIDTH(10)) u_exp_high (
      .in_a      (n_exp_next[lane]),
      .in_b      (~{4'd0, n_zeros[lane]}),
      .carry_in  (1'b1),
      .sum       (exp_high),
      .carry_out (unused_high_carry)
    );

    // Signed exponents above 127 saturate and those below 1 flush
    assign low_overflow   = !exp_low[9] & (exp_low[8:7] != '0);
    assign low_underflow  = exp_low[9] | (exp_low == '0);
    assign high_overflow  = !exp_high[9] & (exp_high[8:7] != '0);
    assign high_underflow = exp_high[9] | (exp_high == '0);

    assign exponent  = carry ? exp_high[6:0] : exp_low[6:0];
    assign overflow  = carry ? high_overflow : low_overflow;
    assign underflow = carry ? high_underflow : low_underflow;

    always_comb begin
      if (!n_nonzero[lane] || underflow) begin
        sum_result = '0;
      end else if (overflow) begin
        sum_result = {n_sign[lane], FP24_MAX[22:0]};
      end else begin
        sum_result = {n_sign[lane], exponent, fraction};
      end
    end

    always_comb begin
      if (!n_compare) begin
        result = sum_result;
      end else if (n_condition[lane]) begin
        result = FP24_ONE;
      end else begin
        result = '0;
      end
    end

    always_ff @(posedge out_clk) begin
      out_result[24*lane +: 24] <= result;
      out_compare[lane]         <= n_compare & n_condition[lane];
    end
  end

endmodule
