// =============================================================================
// vsp_const_prefetch.sv : constant requests and constant buffer
// =============================================================================

module vsp_const_prefetch
  import vsp_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [2:0]  epoch,
  input  logic        redirect,
  input  logic [QUEUE_SIZE-1:0] entry_write,
  input  logic [127:0] pair_data,
  input  logic [63:0] entry_word [QUEUE_SIZE],
  input  logic [2:0]  head_index,
  input  logic        issue,
  output logic        head_uses,
  output logic        head_ready,

  output logic        const_req,
  output logic [8:0]  const_addr,
  output logic [5:0]  const_id,
  input  logic        ack_valid,
  input  logic        ack_grant,
  input  logic [5:0]  ack_id,
  input  logic        load_valid,
  input  logic        load_const,
  input  logic [5:0]  load_id,
  input  logic [95:0] load_data,
  output logic        const_busy,

  input  logic [2:0]  read_index,
  output logic [95:0] read_data
);

  typedef enum logic [1:0] {
    CONST_WAIT,
    CONST_SENT,
    CONST_GRANTED,
    CONST_PRESENT
  } const_state_t;

  // ---------------------------------------------------------------------------
  // Entry decode
  // ---------------------------------------------------------------------------

  function automatic logic uses_constant(input logic [63:0] word);
    logic [3:0] vop;
    logic [2:0] flow;
    logic       active;
    logic       reads_b;
    logic       jump;

    vop     = word[VOP_HI:VOP_LO];
    flow    = word[FLOW_HI:FLOW_LO];
    active  = (vop >= VOP_MOV) && (vop <= VOP_SNE) && (word[VMASK_HI:VMASK_LO] != 4'd0);
    reads_b = (vop >= VOP_MUL);
    jump    = (flow == FLOW_BRA) || (flow == FLOW_CALL);
    return active && !jump && ((reads_b && word[BSEL_BIT]) || ((vop == VOP_MAD) && !word[BSEL_BIT]));
  endfunction

  logic [QUEUE_SIZE-1:0]         entry_valid;
  logic [QUEUE_SIZE-1:0]         uses;
  logic [QUEUE_SIZE-1:0]         want;
  logic [1:0]                    pair_uses;
  const_state_t [QUEUE_SIZE-1:0] state;

  // A word may ask for its constant in the cycle it enters the queue
  assign pair_uses[0] = uses_constant(pair_data[63:0]);
  assign pair_uses[1] = uses_constant(pair_data[127:64]);

  for (genvar e = 0; e < QUEUE_SIZE; e++) begin : gen_decode
    assign uses[e] = uses_constant(entry_word[e]);
    assign want[e] = (entry_valid[e] && uses[e] && (state[e] == CONST_WAIT))
                  || (entry_write[e] && pair_uses[e % 2]);
  end

  // ---------------------------------------------------------------------------
  // Request selection
  // ---------------------------------------------------------------------------

  // Oldest first, counting from the queue head, so a lost request goes out
  // again ahead of every younger one.
  logic [QUEUE_SIZE-1:0] from_head;
  logic [QUEUE_SIZE-1:0] candidates;
  logic [QUEUE_SIZE-1:0] pick;
  logic [2:0]            select;
  logic [8:0]            entry_caddr [QUEUE_SIZE];
  logic [8:0]            caddr;
  logic                  ready;
  logic                  request;

  always_comb begin
    from_head = '0;
    for (int e = 0; e < QUEUE_SIZE; e++) begin
      from_head[e] = (3'(e) >= head_index);
    end
  end

  assign candidates = ((want & from_head) != '0) ? (want & from_head) : want;
  assign pick       = candidates & (~candidates + 1'b1);
  assign ready      = (want != '0);
  assign request    = ready && !redirect;

  for (genvar e = 0; e < QUEUE_SIZE; e++) begin : gen_caddr
    assign entry_caddr[e] = entry_write[e] ? pair_data[64 * (e % 2) + CADDR_LO +: 9]
                                           : entry_word[e][CADDR_HI:CADDR_LO];
  end

  // The pick is one-hot, so the address and the entry number are plain ORs
  always_comb begin
    select = '0;
    caddr  = '0;
    for (int e = 0; e < QUEUE_SIZE; e++) begin
      select = select | ({3{pick[e]}} & 3'(e));
      caddr  = caddr | ({9{pick[e]}} & entry_caddr[e]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      const_req <= 1'b0;
    end else begin
      const_req <= request;
    end
  end

  always_ff @(posedge clk) begin
    const_addr <= caddr;
    const_id   <= {epoch, select};
  end

  // ---------------------------------------------------------------------------
  // Replies
  // ---------------------------------------------------------------------------

  logic ack_current;
  logic load_current;
  logic lost;
  logic arrived;

  assign ack_current  = ack_valid && (ack_id[5:3] == epoch);
  assign load_current = load_valid && load_const && (load_id[5:3] == epoch);
  assign lost         = ack_valid && !ack_grant;
  assign arrived      = load_valid && load_const;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= '0;
      state       <= {QUEUE_SIZE{CONST_WAIT}};
    end else begin
      for (int e = 0; e < QUEUE_SIZE; e++) begin
        if (redirect) begin
          entry_valid[e] <= 1'b0;
        end else if (entry_write[e]) begin
          entry_valid[e] <= 1'b1;
        end else if (issue && (head_index == 3'(e))) begin
          entry_valid[e] <= 1'b0;
        end

        if (pick[e]) begin
          state[e] <= CONST_SENT;
        end else if (entry_write[e]) begin
          state[e] <= CONST_WAIT;
        end else if (ack_current && (ack_id[2:0] == 3'(e))) begin
          state[e] <= ack_grant ? CONST_GRANTED : CONST_WAIT;
        end else if (load_current && (load_id[2:0] == 3'(e))) begin
          state[e] <= CONST_PRESENT;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Outstanding requests
  // ---------------------------------------------------------------------------

  // Every request ends in a loss or in a load, whatever its epoch
  logic [2:0] outstanding;
  logic [2:0] settled;

  assign settled = outstanding - {2'b00, lost} - {2'b00, arrived};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      outstanding <= '0;
    end else begin
      outstanding <= request ? settled + 3'd1 : settled;
    end
  end

  assign const_busy = (outstanding != 3'd0);

  // ---------------------------------------------------------------------------
  // Head entry
  // ---------------------------------------------------------------------------

  // A constant held in the load port register counts as present. It is
  // written at the end of the cycle, before the word reads it in O.
  logic head_loading;

  assign head_loading = load_current && (load_id[2:0] == head_index);
  assign head_uses    = uses[head_index];
  assign head_ready   = !head_uses || (state[head_index] == CONST_PRESENT) || head_loading;

  // ---------------------------------------------------------------------------
  // Constant buffer
  // ---------------------------------------------------------------------------

  logic [95:0] entry_value [QUEUE_SIZE];

  for (genvar e = 0; e < QUEUE_SIZE; e++) begin : gen_entry
    logic        write_clk;
    logic [95:0] value;

    vsp_clock_gate u_gate (
      .clk       (clk),
      .enable    (load_current && (load_id[2:0] == 3'(e))),
      .scan_en   (scan_en),
      .gated_clk (write_clk)
    );

    always_ff @(posedge write_clk) begin
      value <= load_data;
    end

    assign entry_value[e] = value;
  end

  assign read_data = entry_value[read_index];

endmodule
