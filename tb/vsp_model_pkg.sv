// =============================================================================
// vsp_model_pkg.sv : reference model of the shader array
// =============================================================================

`timescale 1ns / 1ps

package vsp_model_pkg;

  // ---------------------------------------------------------------------------
  // Word fields and codes
  // ---------------------------------------------------------------------------
  localparam int STACK_DEPTH = 4;
  localparam int STORE_WORDS = 512;

  localparam int VOP_NOP = 0;
  localparam int VOP_MOV = 1;
  localparam int VOP_MUL = 2;
  localparam int VOP_ADD = 3;
  localparam int VOP_MAD = 4;
  localparam int VOP_DP3 = 5;
  localparam int VOP_DP4 = 6;
  localparam int VOP_MIN = 7;
  localparam int VOP_MAX = 8;
  localparam int VOP_SLT = 9;
  localparam int VOP_SGE = 10;
  localparam int VOP_SEQ = 11;
  localparam int VOP_SNE = 12;

  localparam int SOP_RCP = 0;
  localparam int SOP_RSQ = 1;
  localparam int SOP_EX2 = 2;
  localparam int SOP_LG2 = 3;

  localparam int FLOW_NONE    = 0;
  localparam int FLOW_BRA     = 1;
  localparam int FLOW_CALL    = 2;
  localparam int FLOW_RET     = 3;
  localparam int FLOW_LOOP    = 4;
  localparam int FLOW_ENDLOOP = 5;
  localparam int FLOW_END     = 6;

  localparam int SWZ_IDENTITY = 'hE4;
  localparam int COND_ALWAYS  = 'h80;

  typedef logic [23:0]  fp24_t;
  typedef logic [95:0]  vec_t;
  typedef logic [127:0] beat_t;
  typedef logic [63:0]  word_t;

  localparam fp24_t FP24_ZERO = 24'h000000;
  localparam fp24_t FP24_ONE  = 24'h3F0000;
  localparam fp24_t FP24_MAX  = 24'h7FFFFF;

  // ---------------------------------------------------------------------------
  // Assembler
  // ---------------------------------------------------------------------------
  function automatic word_t asm_word(
    input int vop   = VOP_NOP,
    input int vdst  = 0,
    input int vmask = 0,
    input int ra    = 0,
    input int rb    = 0,
    input int caddr = 0,
    input int swza  = SWZ_IDENTITY,
    input int swzb  = SWZ_IDENTITY,
    input int nega  = 0,
    input int negb  = 0,
    input int bsel  = 0,
    input int sop   = SOP_RCP,
    input int sdst  = 0,
    input int smask = 0,
    input int ssrc  = 0,
    input int scomp = 0,
    input int flow  = FLOW_NONE
  );
    word_t w;
    w = '0;
    w[63:60] = 4'(vop);
    w[59:58] = 2'(sop);
    w[57:55] = 3'(flow);
    w[54:51] = 4'(vdst);
    w[50:47] = 4'(vmask);
    w[46:43] = 4'(sdst);
    w[42:39] = 4'(smask);
    w[38:35] = 4'(ra);
    w[34:31] = 4'(rb);
    w[30:22] = 9'(caddr);
    w[21:14] = 8'(swza);
    w[13:6]  = 8'(swzb);
    w[5]     = 1'(nega);
    w[4]     = 1'(negb);
    w[3]     = 1'(bsel);
    w[2]     = 1'(ssrc);
    w[1:0]   = 2'(scomp);
    return w;
  endfunction

  function automatic int swizzle_of(int x, int y, int z, int w);
    return (w << 6) | (z << 4) | (y << 2) | x;
  endfunction

  function automatic int swizzle_all(int component);
    return swizzle_of(component, component, component, component);
  endfunction

  // BRA and CALL condition on the code of one component
  function automatic int condition_of(int component, int value);
    return (component << 5) | (value << 4);
  endfunction

  // ---------------------------------------------------------------------------
  // Format helpers
  // ---------------------------------------------------------------------------
  function automatic bit fp24_is_zero(fp24_t x);
    return x[22:16] == 7'd0;
  endfunction

  function automatic fp24_t fp24_neg(fp24_t x);
    if (fp24_is_zero(x))
      return FP24_ZERO;
    return {~x[23], x[22:0]};
  endfunction

  function automatic fp24_t fp24_abs(fp24_t x);
    if (fp24_is_zero(x))
      return FP24_ZERO;
    return {1'b0, x[22:0]};
  endfunction

  function automatic fp24_t fp24_canonical(fp24_t x);
    if (fp24_is_zero(x))
      return FP24_ZERO;
    return x;
  endfunction

  function automatic fp24_t fp32_to_fp24(logic [31:0] v);
    logic       sign;
    int         exponent;
    logic [22:0] fraction;
    int         rounded;
    int         remainder;
    sign     = v[31];
    exponent = int'(v[30:23]);
    fraction = v[22:0];
    if (exponent == 0)
      return FP24_ZERO;
    if (exponent == 255)
      return {sign, 7'h7F, 16'hFFFF};
    rounded   = int'(fraction[22:7]);
    remainder = int'(fraction[6:0]);
    if (remainder > 64 || (remainder == 64 && rounded[0]))
      rounded = rounded + 1;
    exponent = exponent - 64;
    if (rounded == 'h10000) begin
      rounded  = 0;
      exponent = exponent + 1;
    end
    if (exponent > 127)
      return {sign, 7'h7F, 16'hFFFF};
    if (exponent < 1)
      return FP24_ZERO;
    return {sign, 7'(exponent), 16'(rounded)};
  endfunction

  function automatic logic [31:0] fp24_to_fp32(fp24_t x);
    if (fp24_is_zero(x))
      return 32'h0;
    return {x[23], 8'(int'(x[22:16]) + 64), x[15:0], 7'd0};
  endfunction

  function automatic vec_t beat_to_vec(beat_t b);
    vec_t v;
    for (int k = 0; k < 4; k++)
      v[k*24 +: 24] = fp32_to_fp24(b[k*32 +: 32]);
    return v;
  endfunction

  function automatic beat_t vec_to_beat(vec_t v);
    beat_t b;
    for (int k = 0; k < 4; k++)
      b[k*32 +: 32] = fp24_to_fp32(v[k*24 +: 24]);
    return b;
  endfunction

  // Nearest FP24 value of a real, for building test data
  function automatic fp24_t fp24_from_real(real r);
    logic [63:0] bits;
    int          exponent;
    longint unsigned mantissa;
    longint unsigned remainder;
    bits = $realtobits(r);
    if (bits[62:52] == 11'd0)
      return FP24_ZERO;
    exponent  = int'(bits[62:52]) - 1023 + 63;
    mantissa  = longint'(bits[51:36]);
    remainder = longint'(bits[35:0]);
    if (remainder > 64'h8_0000_0000 || (remainder == 64'h8_0000_0000 && mantissa[0]))
      mantissa = mantissa + 1;
    if (mantissa == 64'h10000) begin
      mantissa = 0;
      exponent = exponent + 1;
    end
    if (exponent > 127)
      return {bits[63], 7'h7F, 16'hFFFF};
    if (exponent < 1)
      return FP24_ZERO;
    return {bits[63], 7'(exponent), 16'(mantissa)};
  endfunction

  function automatic real fp24_to_real(fp24_t x);
    real value;
    if (fp24_is_zero(x))
      return 0.0;
    value = (1.0 + real'(x[15:0]) / 65536.0) * $pow(2.0, real'(int'(x[22:16]) - 63));
    return x[23] ? -value : value;
  endfunction

  function automatic logic [31:0] fp32_from_real(real r);
    return fp24_to_fp32(fp24_from_real(r));
  endfunction

  function automatic beat_t beat_from_reals(real x, real y, real z, real w);
    return {fp32_from_real(w), fp32_from_real(z), fp32_from_real(y), fp32_from_real(x)};
  endfunction

  // ---------------------------------------------------------------------------
  // Sums and products
  // ---------------------------------------------------------------------------
  // A term is (-1)^sign x mantissa x 2^exponent, exact
  typedef struct {
    bit              sign;
    longint unsigned mantissa;
    int              exponent;
  } term_t;

  typedef term_t term_list_t [4];

  function automatic int leading_bit(longint unsigned v);
    for (int b = 63; b >= 0; b--)
      if (v[b])
        return b;
    return -1;
  endfunction

  function automatic term_t product_term(fp24_t a, fp24_t b);
    term_t t;
    t.sign     = a[23] ^ b[23];
    t.mantissa = 0;
    t.exponent = 0;
    if (fp24_is_zero(a) || fp24_is_zero(b))
      return t;
    t.mantissa = longint'({1'b1, a[15:0]}) * longint'({1'b1, b[15:0]});
    t.exponent = int'(a[22:16]) + int'(b[22:16]) - 126 - 32;
    return t;
  endfunction

  function automatic term_t plain_term(fp24_t a);
    term_t t;
    t.sign     = a[23];
    t.mantissa = 0;
    t.exponent = 0;
    if (fp24_is_zero(a))
      return t;
    t.mantissa = longint'({1'b1, a[15:0]});
    t.exponent = int'(a[22:16]) - 63 - 16;
    return t;
  endfunction

  // Round total x 2^scale to FP24, nearest even, then saturate or flush
  function automatic fp24_t round_to_fp24(longint total, int scale);
    bit              sign;
    longint unsigned magnitude;
    longint unsigned kept;
    longint unsigned remainder;
    longint unsigned half;
    int              lead;
    int              dropped;
    int              exponent;
    if (total == 0)
      return FP24_ZERO;
    sign      = total < 0;
    magnitude = sign ? longint'(-total) : longint'(total);
    lead      = leading_bit(magnitude);
    if (lead > 16) begin
      dropped   = lead - 16;
      kept      = magnitude >> dropped;
      remainder = magnitude & ((64'd1 << dropped) - 1);
      half      = 64'd1 << (dropped - 1);
      if (remainder > half || (remainder == half && kept[0]))
        kept = kept + 1;
      if (kept == 64'h20000) begin
        kept = kept >> 1;
        lead = lead + 1;
      end
    end else begin
      kept = magnitude << (16 - lead);
    end
    exponent = lead + scale + 63;
    if (exponent > 127)
      return {sign, 7'h7F, 16'hFFFF};
    if (exponent < 1)
      return FP24_ZERO;
    return {sign, 7'(exponent), 16'(kept[15:0])};
  endfunction

  function automatic fp24_t sum_terms(term_list_t terms, int count);
    int     lead;
    bit     any;
    int     position;
    int     shift;
    longint total;
    longint unsigned part;
    lead = 0;
    any  = 0;
    for (int i = 0; i < count; i++) begin
      if (terms[i].mantissa != 0) begin
        position = leading_bit(terms[i].mantissa) + terms[i].exponent;
        if (!any || position > lead)
          lead = position;
        any = 1;
      end
    end
    if (!any)
      return FP24_ZERO;

    // Truncate every term to a multiple of 2^(lead-30), then add exactly
    total = 0;
    for (int i = 0; i < count; i++) begin
      if (terms[i].mantissa != 0) begin
        shift = terms[i].exponent - (lead - 30);
        if (shift >= 0)
          part = terms[i].mantissa << shift;
        else if (shift <= -64)
          part = 0;
        else
          part = terms[i].mantissa >> (-shift);
        total = terms[i].sign ? total - longint'(part) : total + longint'(part);
      end
    end
    return round_to_fp24(total, lead - 30);
  endfunction

  function automatic fp24_t fp24_mul(fp24_t a, fp24_t b);
    term_list_t terms;
    terms[0] = product_term(a, b);
    return sum_terms(terms, 1);
  endfunction

  function automatic fp24_t fp24_add(fp24_t a, fp24_t b);
    term_list_t terms;
    terms[0] = plain_term(a);
    terms[1] = plain_term(b);
    return sum_terms(terms, 2);
  endfunction

  function automatic fp24_t fp24_mad(fp24_t a, fp24_t b, fp24_t c);
    term_list_t terms;
    terms[0] = product_term(a, b);
    terms[1] = plain_term(c);
    return sum_terms(terms, 2);
  endfunction

  function automatic fp24_t fp24_dot(vec_t a, vec_t b, int count);
    term_list_t terms;
    for (int k = 0; k < 4; k++)
      terms[k] = product_term(a[k*24 +: 24], b[k*24 +: 24]);
    return sum_terms(terms, count);
  endfunction

  // ---------------------------------------------------------------------------
  // Compares
  // ---------------------------------------------------------------------------
  function automatic int fp24_compare(fp24_t a, fp24_t b);
    longint key_a;
    longint key_b;
    key_a = fp24_is_zero(a) ? 0 : (a[23] ? -longint'(a[22:0]) : longint'(a[22:0]));
    key_b = fp24_is_zero(b) ? 0 : (b[23] ? -longint'(b[22:0]) : longint'(b[22:0]));
    if (key_a < key_b)
      return -1;
    if (key_a > key_b)
      return 1;
    return 0;
  endfunction

  // ---------------------------------------------------------------------------
  // Scalar functions
  // ---------------------------------------------------------------------------
  localparam int TABLE_R  = 0;
  localparam int TABLE_Q0 = 1;
  localparam int TABLE_Q1 = 2;
  localparam int TABLE_E  = 3;
  localparam int TABLE_G  = 4;

  function automatic int table_entry(int table_id, int j);
    real x;
    real v;
    x = 1.0 + real'(j) / 64.0;
    case (table_id)
      TABLE_R:  v = 131072.0 / x;
      TABLE_Q0: v = 131072.0 / $sqrt(x);
      TABLE_Q1: v = 131072.0 / $sqrt(2.0 * x);
      TABLE_E:  v = 65536.0 * $pow(2.0, real'(j) / 64.0);
      default:  v = 65536.0 * $ln(x) / $ln(2.0);
    endcase
    return int'($floor(v + 0.5));
  endfunction

  function automatic int interpolate(int table_id, int segment, int position);
    int low;
    int high;
    int product;
    low     = table_entry(table_id, segment);
    high    = table_entry(table_id, segment + 1);
    product = (high - low) * position;
    return low + (product >>> 10);
  endfunction

  function automatic fp24_t pack_fp24(bit sign, int exponent, int fraction);
    if (exponent > 127)
      return {sign, 7'h7F, 16'hFFFF};
    if (exponent < 1)
      return FP24_ZERO;
    return {sign, 7'(exponent), 16'(fraction)};
  endfunction

  function automatic fp24_t fp24_rcp(fp24_t x);
    int e;
    int y;
    if (fp24_is_zero(x))
      return FP24_MAX;
    e = int'(x[22:16]);
    if (x[15:0] == 16'd0)
      return pack_fp24(x[23], 126 - e, 0);
    y = interpolate(TABLE_R, int'(x[15:10]), int'(x[9:0]));
    return pack_fp24(x[23], 125 - e, y & 'hFFFF);
  endfunction

  function automatic fp24_t fp24_rsq(fp24_t x);
    int e;
    int h;
    int y;
    if (fp24_is_zero(x))
      return FP24_MAX;
    e = int'(x[22:16]);
    if (e % 2 == 1) begin
      h = (e - 63) / 2;
      y = interpolate(TABLE_Q0, int'(x[15:10]), int'(x[9:0]));
      if (y == 'h20000)
        return pack_fp24(1'b0, 63 - h, 0);
      return pack_fp24(1'b0, 62 - h, y & 'hFFFF);
    end
    h = (e - 64) / 2;
    y = interpolate(TABLE_Q1, int'(x[15:10]), int'(x[9:0]));
    return pack_fp24(1'b0, 62 - h, y & 'hFFFF);
  endfunction

  function automatic fp24_t fp24_ex2(fp24_t x);
    int     u;
    longint fixed;
    longint whole;
    int     part;
    int     y;
    if (fp24_is_zero(x))
      return FP24_ONE;
    u = int'(x[22:16]) - 63;
    if (u >= 7)
      return x[23] ? FP24_ZERO : FP24_MAX;
    if (u < -16)
      fixed = 0;
    else if (u >= 0)
      fixed = longint'({1'b1, x[15:0]}) << u;
    else
      fixed = longint'({1'b1, x[15:0]}) >> (-u);
    if (x[23])
      fixed = -fixed;
    whole = fixed >>> 16;
    part  = int'(fixed & 'hFFFF);
    y     = interpolate(TABLE_E, part >> 10, part & 'h3FF);
    return pack_fp24(1'b0, 63 + int'(whole), y & 'hFFFF);
  endfunction

  function automatic fp24_t fp24_lg2(fp24_t x);
    int     y;
    longint z;
    if (fp24_is_zero(x))
      return 24'hFFFFFF;
    y = interpolate(TABLE_G, int'(x[15:10]), int'(x[9:0]));
    z = longint'(int'(x[22:16]) - 63) * 65536 + longint'(y);
    return round_to_fp24(z, -16);
  endfunction

  function automatic fp24_t scalar_function(int sop, fp24_t x);
    case (sop)
      SOP_RCP: return fp24_rcp(x);
      SOP_RSQ: return fp24_rsq(x);
      SOP_EX2: return fp24_ex2(x);
      default: return fp24_lg2(x);
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // Vec4 slot
  // ---------------------------------------------------------------------------
  function automatic bit vop_active(int vop);
    return vop >= VOP_MOV && vop <= VOP_SNE;
  endfunction

  function automatic bit vop_reads_b(int vop);
    return vop >= VOP_MUL && vop <= VOP_SNE;
  endfunction

  function automatic bit vop_is_compare(int vop);
    return vop >= VOP_SLT && vop <= VOP_SNE;
  endfunction

  function automatic vec_t vec_swizzle(vec_t v, int swizzle);
    vec_t r;
    for (int k = 0; k < 4; k++)
      r[k*24 +: 24] = v[((swizzle >> (2 * k)) & 3) * 24 +: 24];
    return r;
  endfunction

  function automatic vec_t vec_negate(vec_t v);
    vec_t r;
    for (int k = 0; k < 4; k++)
      r[k*24 +: 24] = fp24_neg(v[k*24 +: 24]);
    return r;
  endfunction

  function automatic vec_t vec_operation(int vop, vec_t a, vec_t b, vec_t c);
    vec_t  r;
    fp24_t ak;
    fp24_t bk;
    fp24_t dot;
    int    order;
    bit    truth;
    r = '0;
    if (vop == VOP_DP3 || vop == VOP_DP4) begin
      dot = fp24_dot(a, b, vop == VOP_DP3 ? 3 : 4);
      return {dot, dot, dot, dot};
    end
    for (int k = 0; k < 4; k++) begin
      ak    = a[k*24 +: 24];
      bk    = b[k*24 +: 24];
      order = fp24_compare(ak, bk);
      truth = 0;
      case (vop)
        VOP_MOV: r[k*24 +: 24] = fp24_canonical(ak);
        VOP_MUL: r[k*24 +: 24] = fp24_mul(ak, bk);
        VOP_ADD: r[k*24 +: 24] = fp24_add(ak, bk);
        VOP_MAD: r[k*24 +: 24] = fp24_mad(ak, bk, c[k*24 +: 24]);
        VOP_MIN: r[k*24 +: 24] = fp24_canonical(order <= 0 ? ak : bk);
        VOP_MAX: r[k*24 +: 24] = fp24_canonical(order >= 0 ? ak : bk);
        default: begin
          case (vop)
            VOP_SLT: truth = order < 0;
            VOP_SGE: truth = order >= 0;
            VOP_SEQ: truth = order == 0;
            default: truth = order != 0;
          endcase
          r[k*24 +: 24] = truth ? FP24_ONE : FP24_ZERO;
        end
      endcase
    end
    return r;
  endfunction

  // ---------------------------------------------------------------------------
  // Tile
  // ---------------------------------------------------------------------------
  // Each register component and condition code carries a known flag, so that
  // a test which reads a value left over from another vertex is caught in the
  // model instead of showing up as a mismatch.
  class vsp_tile_model;
    int          num_regs;
    word_t       imem       [STORE_WORDS];
    bit          imem_known [STORE_WORDS];
    vec_t        cmem       [STORE_WORDS];
    bit          cmem_known [STORE_WORDS];
    vec_t        regs       [16];
    logic [3:0]  known      [16];
    logic [3:0]  cc;
    logic [3:0]  cc_known;
    int          stack_address [STACK_DEPTH];
    int          stack_count   [STACK_DEPTH];
    int          depth;

    // Outcome of the last thread
    bit          fault;
    bit          invalid;
    string       reason;
    int          steps;
    int          jumps;

    function new(int regs_in_tile);
      num_regs = regs_in_tile;
      for (int a = 0; a < STORE_WORDS; a++) begin
        imem[a]       = '0;
        imem_known[a] = 0;
        cmem[a]       = '0;
        cmem_known[a] = 0;
      end
      forget_registers();
    endfunction

    function void forget_registers();
      for (int r = 0; r < 16; r++) begin
        regs[r]  = '0;
        known[r] = 4'h0;
      end
    endfunction

    function void write_word(int address, word_t value);
      imem[address]       = value;
      imem_known[address] = 1;
    endfunction

    function void write_constant(int address, beat_t value);
      cmem[address]       = beat_to_vec(value);
      cmem_known[address] = 1;
    endfunction

    function void preload(int index, vec_t value);
      if (index < num_regs) begin
        regs[index]  = value;
        known[index] = 4'hF;
      end
    endfunction

    function vec_t read_register(int index, output logic [3:0] flags);
      if (index >= num_regs) begin
        flags = 4'hF;
        return '0;
      end
      flags = known[index];
      return regs[index];
    endfunction

    function logic [3:0] swizzle_flags(logic [3:0] flags, int swizzle);
      logic [3:0] r;
      for (int k = 0; k < 4; k++)
        r[k] = flags[(swizzle >> (2 * k)) & 3];
      return r;
    endfunction

    function void mark_invalid(string why);
      if (!invalid)
        reason = why;
      invalid = 1;
    endfunction

    function void push(int address, int count);
      stack_address[depth] = address;
      stack_count[depth]   = count;
      depth                = depth + 1;
    endfunction

    // One thread from entry until END or a fault
    function void run_thread(int entry, int step_limit = 20000);
      int         pc;
      int         next_pc;
      bit         finished;
      word_t      w;
      int         vop, sop, flow, vdst, vmask, sdst, smask, ra, rb, caddr;
      int         swza, swzb, nega, negb, bsel, ssrc, scomp;
      vec_t       value_a, value_b, constant, operand_a, operand_b, operand_c;
      logic [3:0] flags_a, flags_b, flags_constant, flags_opa, flags_opb, flags_opc;
      vec_t       vec_result;
      logic [3:0] vec_flags;
      fp24_t      scalar_source;
      fp24_t      scalar_result;
      bit         scalar_flag;
      bit         condition;
      int         select;

      pc       = entry;
      depth    = 0;
      cc       = 4'h0;
      cc_known = 4'hF;
      fault    = 0;
      invalid  = 0;
      reason   = "";
      steps    = 0;
      jumps    = 0;
      finished = 0;

      while (!finished) begin
        if (steps >= step_limit) begin
          mark_invalid("step limit reached");
          return;
        end
        if (!imem_known[pc]) begin
          mark_invalid($sformatf("word %0d was never loaded", pc));
          return;
        end
        w     = imem[pc];
        steps = steps + 1;

        // Decode
        vop   = int'(w[63:60]);
        sop   = int'(w[59:58]);
        flow  = int'(w[57:55]);
        vdst  = int'(w[54:51]);
        vmask = int'(w[50:47]);
        sdst  = int'(w[46:43]);
        smask = int'(w[42:39]);
        ra    = int'(w[38:35]);
        rb    = int'(w[34:31]);
        caddr = int'(w[30:22]);
        swza  = int'(w[21:14]);
        swzb  = int'(w[13:6]);
        nega  = int'(w[5]);
        negb  = int'(w[4]);
        bsel  = int'(w[3]);
        ssrc  = int'(w[2]);
        scomp = int'(w[1:0]);

        // Operands
        value_a = read_register(ra, flags_a);
        value_b = read_register(rb, flags_b);
        if (flow == FLOW_BRA || flow == FLOW_CALL) begin
          constant       = '0;
          flags_constant = 4'hF;
        end else begin
          constant       = cmem[caddr];
          flags_constant = cmem_known[caddr] ? 4'hF : 4'h0;
        end
        if (flow == FLOW_BRA || flow == FLOW_CALL || flow == FLOW_LOOP)
          select = SWZ_IDENTITY;
        else
          select = swzb;
        operand_a = vec_swizzle(value_a, swza);
        flags_opa = swizzle_flags(flags_a, swza);
        if (nega)
          operand_a = vec_negate(operand_a);
        operand_b = vec_swizzle(bsel ? constant : value_b, select);
        flags_opb = swizzle_flags(bsel ? flags_constant : flags_b, select);
        if (negb)
          operand_b = vec_negate(operand_b);
        operand_c = bsel ? value_b : constant;
        flags_opc = bsel ? flags_b : flags_constant;

        // Vec4 slot
        vec_result = vec_operation(vop, operand_a, operand_b, operand_c);
        vec_flags  = flags_opa;
        if (vop_reads_b(vop))
          vec_flags = vec_flags & flags_opb;
        if (vop == VOP_MAD)
          vec_flags = vec_flags & flags_opc;
        if (vop == VOP_DP3)
          vec_flags = {4{&vec_flags[2:0]}};
        if (vop == VOP_DP4)
          vec_flags = {4{&vec_flags}};

        // Scalar slot
        scalar_source = ssrc ? value_b[scomp*24 +: 24] : value_a[scomp*24 +: 24];
        scalar_flag   = ssrc ? flags_b[scomp] : flags_a[scomp];
        scalar_result = scalar_function(sop, scalar_source);

        // Flow control, tested against the codes before this word's compare
        next_pc = pc + 1;
        if (flow == FLOW_BRA || flow == FLOW_CALL) begin
          if (swzb[7]) begin
            condition = 1;
          end else begin
            if (!cc_known[(swzb >> 5) & 3])
              mark_invalid($sformatf("branch at %0d on an unknown condition code", pc));
            condition = cc[(swzb >> 5) & 3] == swzb[4];
          end
          if (condition) begin
            if (flow == FLOW_CALL && depth == STACK_DEPTH) begin
              fault = 1;
            end else begin
              if (flow == FLOW_CALL)
                push(pc + 1, 1);
              next_pc = caddr;
              jumps   = jumps + 1;
            end
          end
        end else if (flow == FLOW_RET) begin
          if (depth == 0) begin
            fault = 1;
          end else begin
            depth   = depth - 1;
            next_pc = stack_address[depth];
            jumps   = jumps + 1;
          end
        end else if (flow == FLOW_LOOP) begin
          if (depth == STACK_DEPTH)
            fault = 1;
          else
            push(pc + 1, swzb + 1);
        end else if (flow == FLOW_ENDLOOP) begin
          if (depth == 0) begin
            fault = 1;
          end else if (stack_count[depth-1] > 1) begin
            stack_count[depth-1] = stack_count[depth-1] - 1;
            next_pc = stack_address[depth-1];
            jumps   = jumps + 1;
          end else begin
            depth = depth - 1;
          end
        end else if (flow == FLOW_END) begin
          finished = 1;
        end
        if (fault)
          finished = 1;
        if (!finished && next_pc >= STORE_WORDS) begin
          if (next_pc == pc + 1)
            fault = 1;
          else
            mark_invalid("return to an address past the store");
          finished = 1;
        end

        // Writes, scalar last so that it wins
        if (vop_active(vop) && vdst < num_regs) begin
          for (int k = 0; k < 4; k++) begin
            if (vmask[k]) begin
              regs[vdst][k*24 +: 24] = vec_result[k*24 +: 24];
              known[vdst][k]         = vec_flags[k];
            end
          end
        end
        if (smask != 0 && sdst < num_regs) begin
          for (int k = 0; k < 4; k++) begin
            if (smask[k]) begin
              regs[sdst][k*24 +: 24] = scalar_result;
              known[sdst][k]         = scalar_flag;
            end
          end
        end
        if (vop_active(vop) && vop_is_compare(vop)) begin
          for (int k = 0; k < 4; k++) begin
            if (vmask[k]) begin
              cc[k]       = vec_result[k*24 +: 24] == FP24_ONE;
              cc_known[k] = vec_flags[k];
            end
          end
        end

        pc = next_pc;
      end
    endfunction

    // One vertex as the array runs it. Registers that the vertex did not
    // preload are unknown, since the bench cannot tell which tile ran last.
    function void run_vertex(int entry, int in_base, int in_count, int out_base, int out_count,
                             input beat_t inputs [16], output beat_t outputs [16]);
      forget_registers();
      for (int a = 0; a < in_count; a++)
        preload(in_base + a, beat_to_vec(inputs[a]));
      run_thread(entry);
      for (int a = 0; a < 16; a++)
        outputs[a] = '0;
      for (int a = 0; a < out_count; a++) begin
        if (known[out_base + a] != 4'hF)
          mark_invalid($sformatf("output register %0d is not set by the vertex", out_base + a));
        outputs[a] = vec_to_beat(regs[out_base + a]);
      end
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // Random numbers (xorshift64*), independent of the simulator's seed
  // ---------------------------------------------------------------------------
  class vsp_random;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9E3779B97F4A7C15 + 64'h2545F4914F6CDD1D;
      if (state == 0)
        state = 1;
    endfunction

    function int unsigned next();
      longint unsigned product;
      state   = state ^ (state >> 12);
      state   = state ^ (state << 25);
      state   = state ^ (state >> 27);
      product = state * 64'h2545F4914F6CDD1D;
      return product[63:32];
    endfunction

    // Uniform in low..high
    function int range(int low, int high);
      return low + int'(next() % (high - low + 1));
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction

    function real uniform(real low, real high);
      return low + (high - low) * real'(next()) / 4294967296.0;
    endfunction
  endclass

endpackage
