// =============================================================================
// vsp_tile.sv : shader tile top
// =============================================================================

module vsp_tile
  import vsp_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  output logic         fetch_req,
  output logic [7:0]   fetch_addr,
  output logic [2:0]   fetch_epoch,
  input  logic         fetch_valid,
  input  logic [127:0] fetch_data,
  input  logic [2:0]   fetch_repoch,

  output logic         const_req,
  output logic [8:0]   const_addr,
  output logic [5:0]   const_id,
  input  logic         const_ack,
  input  logic         const_gnt,
  input  logic [5:0]   const_ack_id,

  input  logic         load_valid,
  input  logic         load_const,
  input  logic [5:0]   load_id,
  input  logic [95:0]  load_data,

  input  logic         drain_req,
  input  logic [3:0]   drain_reg,
  output logic         drain_valid,
  output logic [95:0]  drain_data,

  input  logic         ctl_start,
  input  logic [8:0]   ctl_entry,
  output logic         ctl_idle,
  output logic         ctl_fault,

  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]   scan_out
);

  // ---------------------------------------------------------------------------
  // Port registers
  // ---------------------------------------------------------------------------

  logic         fetch_valid_q;
  logic [127:0] fetch_data_q;
  logic [2:0]   fetch_repoch_q;
  logic         const_ack_q;
  logic         const_gnt_q;
  logic [5:0]   const_ack_id_q;
  logic         load_valid_q;
  logic         load_const_q;
  logic [5:0]   load_id_q;
  logic [95:0]  load_data_q;
  logic         drain_req_q;
  logic [3:0]   drain_reg_q;
  logic         ctl_start_q;
  logic [8:0]   ctl_entry_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_valid_q <= 1'b0;
      const_ack_q   <= 1'b0;
      load_valid_q  <= 1'b0;
      drain_req_q   <= 1'b0;
      ctl_start_q   <= 1'b0;
    end else begin
      fetch_valid_q <= fetch_valid;
      const_ack_q   <= const_ack;
      load_valid_q  <= load_valid;
      drain_req_q   <= drain_req;
      ctl_start_q   <= ctl_start;
    end
  end

  always_ff @(posedge clk) begin
    fetch_data_q   <= fetch_data;
    fetch_repoch_q <= fetch_repoch;
    const_gnt_q    <= const_gnt;
    const_ack_id_q <= const_ack_id;
    load_const_q   <= load_const;
    load_id_q      <= load_id;
    load_data_q    <= load_data;
    drain_reg_q    <= drain_reg;
    ctl_entry_q    <= ctl_entry;
  end

  // ---------------------------------------------------------------------------
  // Front end
  // ---------------------------------------------------------------------------

  logic        running;
  logic        redirect;
  logic        new_path;
  logic [8:0]  redirect_pc;
  logic        issue;
  logic [2:0]  epoch;
  logic        fetch_busy;
  logic [QUEUE_SIZE-1:0] entry_write;
  logic [63:0] entry_word [QUEUE_SIZE];
  logic        head_valid;
  logic [2:0]  head_index;
  logic [63:0] head_word;
  logic        head_uses;
  logic        head_ready;
  logic        const_busy;
  logic [2:0]  o_entry;
  logic [95:0] const_data;

  vsp_fetch_queue u_fetch (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .running     (running),
    .redirect    (redirect),
    .new_path    (new_path),
    .redirect_pc (redirect_pc),
    .issue       (issue),
    .epoch       (epoch),
    .fetch_req   (fetch_req),
    .fetch_addr  (fetch_addr),
    .fetch_epoch (fetch_epoch),
    .reply_valid (fetch_valid_q),
    .reply_data  (fetch_data_q),
    .reply_epoch (fetch_repoch_q),
    .fetch_busy  (fetch_busy),
    .entry_write (entry_write),
    .entry_word  (entry_word),
    .head_valid  (head_valid),
    .head_index  (head_index),
    .head_word   (head_word)
  );

  vsp_const_prefetch u_const (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .epoch       (epoch),
    .redirect    (redirect),
    .entry_write (entry_write),
    .pair_data   (fetch_data_q),
    .entry_word  (entry_word),
    .head_index  (head_index),
    .issue       (issue),
    .head_uses   (head_uses),
    .head_ready  (head_ready),
    .const_req   (const_req),
    .const_addr  (const_addr),
    .const_id    (const_id),
    .ack_valid   (const_ack_q),
    .ack_grant   (const_gnt_q),
    .ack_id      (const_ack_id_q),
    .load_valid  (load_valid_q),
    .load_const  (load_const_q),
    .load_id     (load_id_q),
    .load_data   (load_data_q),
    .const_busy  (const_busy),
    .read_index  (o_entry),
    .read_data   (const_data)
  );

  // ---------------------------------------------------------------------------
  // Issue
  // ---------------------------------------------------------------------------

  logic [NUM_REGS-1:0] pipe_pending;
  logic                pipe_compare;
  logic                pipe_busy;
  logic [3:0]          w_cc_write;
  logic [3:0]          vec_compare;

  logic       o_vwen;
  logic       o_vcmp;
  logic       o_swen;
  logic [3:0] o_vop;
  logic [1:0] o_sop;
  logic [3:0] o_vdst;
  logic [3:0] o_vmask;
  logic [3:0] o_sdst;
  logic [3:0] o_smask;
  logic [3:0] o_ra;
  logic [3:0] o_rb;
  logic [7:0] o_swza;
  logic [7:0] o_swzb;
  logic       o_nega;
  logic       o_negb;
  logic       o_bsel;
  logic       o_ssrc;
  logic [1:0] o_scomp;
  logic       o_const_use;

  vsp_sequencer u_sequencer (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .start        (ctl_start_q),
    .start_pc     (ctl_entry_q),
    .running      (running),
    .idle         (ctl_idle),
    .fault        (ctl_fault),
    .head_valid   (head_valid),
    .head_index   (head_index),
    .head_word    (head_word),
    .head_uses    (head_uses),
    .head_ready   (head_ready),
    .issue        (issue),
    .redirect     (redirect),
    .new_path     (new_path),
    .redirect_pc  (redirect_pc),
    .pipe_pending (pipe_pending),
    .pipe_compare (pipe_compare),
    .pipe_busy    (pipe_busy),
    .fetch_busy   (fetch_busy),
    .const_busy   (const_busy),
    .cc_write     (w_cc_write),
    .cc_value     (vec_compare),
    .o_vwen       (o_vwen),
    .o_vcmp       (o_vcmp),
    .o_swen       (o_swen),
    .o_vop        (o_vop),
    .o_sop        (o_sop),
    .o_vdst       (o_vdst),
    .o_vmask      (o_vmask),
    .o_sdst       (o_sdst),
    .o_smask      (o_smask),
    .o_ra         (o_ra),
    .o_rb         (o_rb),
    .o_swza       (o_swza),
    .o_swzb       (o_swzb),
    .o_nega       (o_nega),
    .o_negb       (o_negb),
    .o_bsel       (o_bsel),
    .o_ssrc       (o_ssrc),
    .o_scomp      (o_scomp),
    .o_const_use  (o_const_use),
    .o_entry      (o_entry)
  );

  // ---------------------------------------------------------------------------
  // Operands
  // ---------------------------------------------------------------------------

  logic [3:0]  read_a_index;
  logic [3:0]  read_b_index;
  logic [95:0] read_a_data;
  logic [95:0] read_b_data;
  logic        w_vec_write;
  logic [3:0]  w_vec_dst;
  logic [3:0]  w_vec_mask;
  logic        w_scalar_write;
  logic [3:0]  w_scalar_dst;
  logic [3:0]  w_scalar_mask;
  logic [95:0] vec_result;
  logic [23:0] scalar_result;
  logic        vec_valid;
  logic [3:0]  vec_op;
  logic [95:0] operand_a;
  logic [95:0] operand_b;
  logic [95:0] operand_c;
  logic        scalar_valid;
  logic [1:0]  scalar_op;
  logic [23:0] operand_x;

  vsp_operand u_operand (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .o_vwen         (o_vwen),
    .o_vcmp         (o_vcmp),
    .o_swen         (o_swen),
    .o_vop          (o_vop),
    .o_sop          (o_sop),
    .o_ra           (o_ra),
    .o_rb           (o_rb),
    .o_swza         (o_swza),
    .o_swzb         (o_swzb),
    .o_nega         (o_nega),
    .o_negb         (o_negb),
    .o_bsel         (o_bsel),
    .o_ssrc         (o_ssrc),
    .o_scomp        (o_scomp),
    .o_const_use    (o_const_use),
    .const_data     (const_data),
    .drain_req      (drain_req_q),
    .drain_reg      (drain_reg_q),
    .drain_valid    (drain_valid),
    .read_a_index   (read_a_index),
    .read_b_index   (read_b_index),
    .read_a_data    (read_a_data),
    .read_b_data    (read_b_data),
    .w_vec_write    (w_vec_write),
    .w_vec_dst      (w_vec_dst),
    .w_vec_mask     (w_vec_mask),
    .vec_result     (vec_result),
    .w_scalar_write (w_scalar_write),
    .w_scalar_dst   (w_scalar_dst),
    .w_scalar_mask  (w_scalar_mask),
    .scalar_result  (scalar_result),
    .vec_valid      (vec_valid),
    .vec_op         (vec_op),
    .operand_a      (operand_a),
    .operand_b      (operand_b),
    .operand_c      (operand_c),
    .scalar_valid   (scalar_valid),
    .scalar_op      (scalar_op),
    .operand_x      (operand_x)
  );

  // The drain result leaves from the operand A register
  assign drain_data = operand_a;

  // ---------------------------------------------------------------------------
  // Arithmetic units
  // ---------------------------------------------------------------------------

  logic vec_done;
  logic scalar_done;

  vsp_vec_unit u_vec (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .in_valid    (vec_valid),
    .in_op       (vec_op),
    .in_a        (operand_a),
    .in_b        (operand_b),
    .in_c        (operand_c),
    .out_valid   (vec_done),
    .out_result  (vec_result),
    .out_compare (vec_compare)
  );

  vsp_scalar_unit u_scalar (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .in_valid   (scalar_valid),
    .in_op      (scalar_op),
    .in_x       (operand_x),
    .out_valid  (scalar_done),
    .out_result (scalar_result)
  );

  vsp_dest_pipe u_dest (
    .clk            (clk),
    .rst_n          (rst_n),
    .o_vwen         (o_vwen),
    .o_vcmp         (o_vcmp),
    .o_swen         (o_swen),
    .o_vdst         (o_vdst),
    .o_vmask        (o_vmask),
    .o_sdst         (o_sdst),
    .o_smask        (o_smask),
    .vec_done       (vec_done),
    .scalar_done    (scalar_done),
    .pending        (pipe_pending),
    .compare        (pipe_compare),
    .busy           (pipe_busy),
    .w_vec_write    (w_vec_write),
    .w_vec_dst      (w_vec_dst),
    .w_vec_mask     (w_vec_mask),
    .w_cc_write     (w_cc_write),
    .w_scalar_write (w_scalar_write),
    .w_scalar_dst   (w_scalar_dst),
    .w_scalar_mask  (w_scalar_mask)
  );

  // ---------------------------------------------------------------------------
  // Register file
  // ---------------------------------------------------------------------------

  // The preload shares the vec4 port. It only comes while the tile is idle.
  logic        preload;
  logic        rf_vec_write;
  logic [3:0]  rf_vec_dst;
  logic [3:0]  rf_vec_mask;
  logic [95:0] rf_vec_data;

  assign preload      = load_valid_q && !load_const_q;
  assign rf_vec_write = w_vec_write || preload;
  assign rf_vec_dst   = preload ? load_id_q[3:0] : w_vec_dst;
  assign rf_vec_mask  = preload ? 4'hF : w_vec_mask;
  assign rf_vec_data  = preload ? load_data_q : vec_result;

  vsp_regfile u_regfile (
    .clk          (clk),
    .scan_en      (scan_en),
    .vec_write    (rf_vec_write),
    .vec_dst      (rf_vec_dst),
    .vec_mask     (rf_vec_mask),
    .vec_data     (rf_vec_data),
    .scalar_write (w_scalar_write),
    .scalar_dst   (w_scalar_dst),
    .scalar_mask  (w_scalar_mask),
    .scalar_data  (scalar_result),
    .read_a_index (read_a_index),
    .read_a_data  (read_a_data),
    .read_b_index (read_b_index),
    .read_b_data  (read_b_data)
  );

  // ---------------------------------------------------------------------------
  // Scan
  // ---------------------------------------------------------------------------

  // Chains are stitched by the flow
  assign scan_out = '0;

endmodule
