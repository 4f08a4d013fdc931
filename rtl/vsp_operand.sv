// =============================================================================
// vsp_operand.sv : operand read, bypass, swizzle and select
// =============================================================================

module vsp_operand
  import vsp_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        o_vwen,
  input  logic        o_vcmp,
  input  logic        o_swen,
  input  logic [3:0]  o_vop,
  input  logic [1:0]  o_sop,
  input  logic [3:0]  o_ra,
  input  logic [3:0]  o_rb,
  input  logic [7:0]  o_swza,
  input  logic [7:0]  o_swzb,
  input  logic        o_nega,
  input  logic        o_negb,
  input  logic        o_bsel,
  input  logic        o_ssrc,
  input  logic [1:0]  o_scomp,
  input  logic        o_const_use,
  input  logic [95:0] const_data,

  input  logic        drain_req,
  input  logic [3:0]  drain_reg,
  output logic        drain_valid,

  output logic [3:0]  read_a_index,
  output logic [3:0]  read_b_index,
  input  logic [95:0] read_a_data,
  input  logic [95:0] read_b_data,

  input  logic        w_vec_write,
  input  logic [3:0]  w_vec_dst,
  input  logic [3:0]  w_vec_mask,
  input  logic [95:0] vec_result,
  input  logic        w_scalar_write,
  input  logic [3:0]  w_scalar_dst,
  input  logic [3:0]  w_scalar_mask,
  input  logic [23:0] scalar_result,

  output logic        vec_valid,
  output logic [3:0]  vec_op,
  output logic [95:0] operand_a,
  output logic [95:0] operand_b,
  output logic [95:0] operand_c,
  output logic        scalar_valid,
  output logic [1:0]  scalar_op,
  output logic [23:0] operand_x
);

  // ---------------------------------------------------------------------------
  // Swizzle and negate
  // ---------------------------------------------------------------------------

  function automatic logic [95:0] swizzle(input logic [95:0] value, input logic [7:0] select);
    logic [95:0] result;
    for (int k = 0; k < 4; k++) begin
      result[24 * k +: 24] = value[24 * select[2 * k +: 2] +: 24];
    end
    return result;
  endfunction

  // A zero keeps its all-zero encoding
  function automatic logic [95:0] negate(input logic [95:0] value, input logic enable);
    logic [95:0] result;
    result = value;
    for (int k = 0; k < 4; k++) begin
      result[24 * k + 23] = value[24 * k + 23] ^ (enable && (value[24 * k + 16 +: 7] != 7'd0));
    end
    return result;
  endfunction

  // ---------------------------------------------------------------------------
  // Register read and bypass
  // ---------------------------------------------------------------------------

  // The drain reads through port A while the tile is idle
  logic [7:0] swizzle_a;
  logic       negate_a;

  assign read_a_index = drain_req ? drain_reg : o_ra;
  assign read_b_index = o_rb;
  assign swizzle_a    = drain_req ? 8'hE4 : o_swza;
  assign negate_a     = o_nega && !drain_req;

  // N-to-W bypass, the scalar result first as in the register write
  logic [3:0]  a_scalar_hit;
  logic [3:0]  a_vec_hit;
  logic [3:0]  b_scalar_hit;
  logic [3:0]  b_vec_hit;
  logic [95:0] ra_value;
  logic [95:0] rb_value;

  assign a_scalar_hit = {4{w_scalar_write && (w_scalar_dst == read_a_index)}} & w_scalar_mask;
  assign a_vec_hit    = {4{w_vec_write && (w_vec_dst == read_a_index)}} & w_vec_mask;
  assign b_scalar_hit = {4{w_scalar_write && (w_scalar_dst == read_b_index)}} & w_scalar_mask;
  assign b_vec_hit    = {4{w_vec_write && (w_vec_dst == read_b_index)}} & w_vec_mask;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      if (a_scalar_hit[k]) begin
        ra_value[24 * k +: 24] = scalar_result;
      end else if (a_vec_hit[k]) begin
        ra_value[24 * k +: 24] = vec_result[24 * k +: 24];
      end else begin
        ra_value[24 * k +: 24] = read_a_data[24 * k +: 24];
      end

      if (b_scalar_hit[k]) begin
        rb_value[24 * k +: 24] = scalar_result;
      end else if (b_vec_hit[k]) begin
        rb_value[24 * k +: 24] = vec_result[24 * k +: 24];
      end else begin
        rb_value[24 * k +: 24] = read_b_data[24 * k +: 24];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Operand select
  // ---------------------------------------------------------------------------

  logic [95:0] const_value;
  logic [95:0] b_source;
  logic [95:0] x_source;
  logic [95:0] a_next;
  logic [95:0] b_next;
  logic [95:0] c_next;

  assign const_value = o_const_use ? const_data : '0;
  assign b_source    = o_bsel ? const_value : rb_value;
  assign x_source    = o_ssrc ? rb_value : ra_value;
  assign a_next      = negate(swizzle(ra_value, swizzle_a), negate_a);
  assign b_next      = negate(swizzle(b_source, o_swzb), o_negb);
  assign c_next      = o_bsel ? rb_value : const_value;

  // ---------------------------------------------------------------------------
  // O to M1 registers
  // ---------------------------------------------------------------------------

  logic vec_issue;

  assign vec_issue = o_vwen || o_vcmp;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vec_valid    <= 1'b0;
      scalar_valid <= 1'b0;
      drain_valid  <= 1'b0;
    end else begin
      vec_valid    <= vec_issue;
      scalar_valid <= o_swen;
      drain_valid  <= drain_req;
    end
  end

  logic a_clk;
  logic vec_clk;
  logic scalar_clk;

  vsp_clock_gate u_a_gate (
    .clk       (clk),
    .enable    (vec_issue || drain_req),
    .scan_en   (scan_en),
    .gated_clk (a_clk)
  );

  vsp_clock_gate u_vec_gate (
    .clk       (clk),
    .enable    (vec_issue),
    .scan_en   (scan_en),
    .gated_clk (vec_clk)
  );

  vsp_clock_gate u_scalar_gate (
    .clk       (clk),
    .enable    (o_swen),
    .scan_en   (scan_en),
    .gated_clk (scalar_clk)
  );

  always_ff @(posedge a_clk) begin
    operand_a <= a_next;
  end

  always_ff @(posedge vec_clk) begin
    vec_op    <= o_vop;
    operand_b <= b_next;
    operand_c <= c_next;
  end

  always_ff @(posedge scalar_clk) begin
    scalar_op <= o_sop;
    operand_x <= x_source[24 * o_scomp +: 24];
  end

endmodule
