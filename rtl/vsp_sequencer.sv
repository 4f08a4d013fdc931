// =============================================================================
// vsp_sequencer.sv : issue, flow control and thread state
// =============================================================================

module vsp_sequencer
  import vsp_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic                start,
  input  logic [8:0]          start_pc,
  output logic                running,
  output logic                idle,
  output logic                fault,

  input  logic                head_valid,
  input  logic [2:0]          head_index,
  input  logic [63:0]         head_word,
  input  logic                head_uses,
  input  logic                head_ready,
  output logic                issue,
  output logic                redirect,
  output logic                new_path,
  output logic [8:0]          redirect_pc,

  input  logic [NUM_REGS-1:0] pipe_pending,
  input  logic                pipe_compare,
  input  logic                pipe_busy,
  input  logic                fetch_busy,
  input  logic                const_busy,
  input  logic [3:0]          cc_write,
  input  logic [3:0]          cc_value,

  output logic                o_vwen,
  output logic                o_vcmp,
  output logic                o_swen,
  output logic [3:0]          o_vop,
  output logic [1:0]          o_sop,
  output logic [3:0]          o_vdst,
  output logic [3:0]          o_vmask,
  output logic [3:0]          o_sdst,
  output logic [3:0]          o_smask,
  output logic [3:0]          o_ra,
  output logic [3:0]          o_rb,
  output logic [7:0]          o_swza,
  output logic [7:0]          o_swzb,
  output logic                o_nega,
  output logic                o_negb,
  output logic                o_bsel,
  output logic                o_ssrc,
  output logic [1:0]          o_scomp,
  output logic                o_const_use,
  output logic [2:0]          o_entry
);

  // ---------------------------------------------------------------------------
  // Head word decode
  // ---------------------------------------------------------------------------

  logic [3:0] vop;
  logic [2:0] flow;
  logic [3:0] vdst;
  logic [3:0] vmask;
  logic [3:0] sdst;
  logic [3:0] smask;
  logic [3:0] ra;
  logic [3:0] rb;
  logic [8:0] caddr;
  logic [7:0] swzb;
  logic       bsel;
  logic       ssrc;

  assign vop   = head_word[VOP_HI:VOP_LO];
  assign flow  = head_word[FLOW_HI:FLOW_LO];
  assign vdst  = head_word[VDST_HI:VDST_LO];
  assign vmask = head_word[VMASK_HI:VMASK_LO];
  assign sdst  = head_word[SDST_HI:SDST_LO];
  assign smask = head_word[SMASK_HI:SMASK_LO];
  assign ra    = head_word[RA_HI:RA_LO];
  assign rb    = head_word[RB_HI:RB_LO];
  assign caddr = head_word[CADDR_HI:CADDR_LO];
  assign swzb  = head_word[SWZB_HI:SWZB_LO];
  assign bsel  = head_word[BSEL_BIT];
  assign ssrc  = head_word[SSRC_BIT];

  logic vec_active;
  logic vec_compare;
  logic vec_write;
  logic scalar_write;
  logic reads_ra;
  logic reads_rb;

  assign vec_active   = (vop >= VOP_MOV) && (vop <= VOP_SNE) && (vmask != 4'd0);
  assign vec_compare  = vec_active && (vop >= VOP_SLT);
  assign vec_write    = vec_active && (int'(vdst) < NUM_REGS);
  assign scalar_write = (smask != 4'd0) && (int'(sdst) < NUM_REGS);
  assign reads_ra     = vec_active || (scalar_write && !ssrc);
  assign reads_rb     = (vec_active && (((vop >= VOP_MUL) && !bsel) || ((vop == VOP_MAD) && bsel)))
                     || (scalar_write && ssrc);

  // ---------------------------------------------------------------------------
  // Scoreboard
  // ---------------------------------------------------------------------------

  // Writes pending from O to E2. A producer in N reaches W with the reader in
  // O and is taken from the bypass.
  logic [15:0] pending;
  logic        hazard;

  always_comb begin
    pending = '0;
    for (int r = 0; r < NUM_REGS; r++) begin
      pending[r] = pipe_pending[r]
                || (o_vwen && (o_vdst == 4'(r)))
                || (o_swen && (o_sdst == 4'(r)));
    end
  end

  assign hazard = (reads_ra && pending[ra]) || (reads_rb && pending[rb]);

  // ---------------------------------------------------------------------------
  // Condition codes
  // ---------------------------------------------------------------------------

  // Branch condition in SWZB of BRA and CALL
  localparam int COND_ALWAYS  = 13;
  localparam int COND_COMP_HI = 12;
  localparam int COND_COMP_LO = 11;
  localparam int COND_VALUE   = 10;

  // The compare in W updates the codes at the end of this cycle, so its
  // result is forwarded to the branch test.
  logic [3:0] cc;
  logic [3:0] cc_now;
  logic       conditional;
  logic       condition;

  assign cc_now      = (cc_write & cc_value) | (~cc_write & cc);
  assign conditional = ((flow == FLOW_BRA) || (flow == FLOW_CALL)) && !head_word[COND_ALWAYS];
  assign condition   = head_word[COND_ALWAYS]
                    || (cc_now[head_word[COND_COMP_HI:COND_COMP_LO]] == head_word[COND_VALUE]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cc <= '0;
    end else if (start) begin
      cc <= '0;
    end else begin
      cc <= cc_now;
    end
  end

  // ---------------------------------------------------------------------------
  // Issue
  // ---------------------------------------------------------------------------

  assign issue = running
              && head_valid
              && head_ready
              && !hazard
              && !(conditional && (o_vcmp || pipe_compare));

  // ---------------------------------------------------------------------------
  // Flow control
  // ---------------------------------------------------------------------------

  logic [8:0]                  pc;
  logic [9:0]                  pc_next;
  logic [2:0]                  depth;
  logic [STACK_SIZE-1:0][9:0]  stack_addr;
  logic [STACK_SIZE-1:0][7:0]  stack_count;
  logic                        stack_full;
  logic                        stack_empty;

  logic       jump;
  logic [8:0] target;
  logic       push;
  logic [7:0] push_count;
  logic       pop;
  logic       count_down;
  logic       stop;
  logic       error;

  assign pc_next     = {1'b0, pc} + 10'd1;
  assign stack_full  = (depth == 3'(STACK_SIZE));
  assign stack_empty = (depth == 3'd0);

  always_comb begin
    jump       = 1'b0;
    target     = caddr;
    push       = 1'b0;
    push_count = '0;
    pop        = 1'b0;
    count_down = 1'b0;
    stop       = 1'b0;
    error      = 1'b0;

    case (flow)
      FLOW_BRA: begin
        jump = condition;
      end
      FLOW_CALL: begin
        if (condition) begin
          error = stack_full;
          push  = !stack_full;
          jump  = !stack_full;
        end
      end
      FLOW_RET: begin
        target = stack_addr[0][8:0];
        error  = stack_empty || stack_addr[0][9];
        pop    = !stack_empty;
        jump   = !error;
      end
      FLOW_LOOP: begin
        error      = stack_full;
        push       = !stack_full;
        push_count = swzb;
      end
      FLOW_ENDLOOP: begin
        target     = stack_addr[0][8:0];
        error      = stack_empty;
        count_down = !stack_empty && (stack_count[0] != 8'd0);
        pop        = !stack_empty && (stack_count[0] == 8'd0);
        jump       = count_down;
      end
      FLOW_END: begin
        stop = 1'b1;
      end
      default: begin
      end
    endcase

    // Sequential execution past the last address
    if (!jump && !stop && pc_next[9]) begin
      error = 1'b1;
    end
  end

  assign redirect    = start || (issue && (jump || stop || error));
  assign new_path    = start || (issue && jump);
  assign redirect_pc = start ? start_pc : target;

  // ---------------------------------------------------------------------------
  // Program counter and stack
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pc <= '0;
    end else if (start) begin
      pc <= start_pc;
    end else if (issue) begin
      pc <= jump ? target : pc_next[8:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      depth       <= '0;
      stack_addr  <= '0;
      stack_count <= '0;
    end else if (start) begin
      depth <= '0;
    end else if (issue) begin
      if (push) begin
        depth          <= depth + 3'd1;
        stack_addr[0]  <= pc_next;
        stack_count[0] <= push_count;
        for (int i = 1; i < STACK_SIZE; i++) begin
          stack_addr[i]  <= stack_addr[i - 1];
          stack_count[i] <= stack_count[i - 1];
        end
      end else if (pop) begin
        depth <= depth - 3'd1;
        for (int i = 0; i < STACK_SIZE - 1; i++) begin
          stack_addr[i]  <= stack_addr[i + 1];
          stack_count[i] <= stack_count[i + 1];
        end
      end else if (count_down) begin
        stack_count[0] <= stack_count[0] - 8'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Thread state
  // ---------------------------------------------------------------------------

  logic o_busy;

  assign o_busy = o_vwen || o_vcmp || o_swen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      fault   <= 1'b0;
      idle    <= 1'b0;
    end else begin
      if (start) begin
        running <= 1'b1;
      end else if (issue && (stop || error)) begin
        running <= 1'b0;
      end

      if (start) begin
        fault <= 1'b0;
      end else if (issue && error) begin
        fault <= 1'b1;
      end

      idle <= !start && !running && !o_busy && !pipe_busy && !fetch_busy && !const_busy;
    end
  end

  // ---------------------------------------------------------------------------
  // Issue to O register
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      o_vwen <= 1'b0;
      o_vcmp <= 1'b0;
      o_swen <= 1'b0;
    end else begin
      o_vwen <= issue && vec_write;
      o_vcmp <= issue && vec_compare;
      o_swen <= issue && scalar_write;
    end
  end

  logic issue_clk;

  vsp_clock_gate u_issue_gate (
    .clk       (clk),
    .enable    (issue),
    .scan_en   (scan_en),
    .gated_clk (issue_clk)
  );

  // Jump and loop words carry their argument in SWZB, so B is not swizzled
  always_ff @(posedge issue_clk) begin
    o_vop       <= vop;
    o_sop       <= head_word[SOP_HI:SOP_LO];
    o_vdst      <= vdst;
    o_vmask     <= vmask;
    o_sdst      <= sdst;
    o_smask     <= smask;
    o_ra        <= ra;
    o_rb        <= rb;
    o_swza      <= head_word[SWZA_HI:SWZA_LO];
    o_swzb      <= ((flow == FLOW_BRA) || (flow == FLOW_CALL) || (flow == FLOW_LOOP)) ? 8'hE4 : swzb;
    o_nega      <= head_word[NEGA_BIT];
    o_negb      <= head_word[NEGB_BIT];
    o_bsel      <= bsel;
    o_ssrc      <= ssrc;
    o_scomp     <= head_word[SCOMP_HI:SCOMP_LO];
    o_const_use <= head_uses;
    o_entry     <= head_index;
  end

endmodule
