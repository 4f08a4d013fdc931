// =============================================================================
// vsp_reg_front.sv : register port front end on pclk
// =============================================================================

module vsp_reg_front (
  input  logic        pclk,
  input  logic        rst_n,
  input  logic        core_rst_n,

  // Register port
  input  logic        reg_req,
  output logic        reg_ack,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,

  // Handshake with the core
  output logic        request,
  output logic        access_write,
  output logic [11:0] access_addr,
  output logic [31:0] access_wdata,
  input  logic        core_ack,
  input  logic [31:0] core_rdata
);

  localparam logic [4:0]  NUM_REGS_FIELD = 5'(vsp_pkg::NUM_REGS);
  localparam logic [31:0] STATUS_IN_RESET = {11'd0, NUM_REGS_FIELD, 7'd0, 1'b1, 8'd0};

  typedef enum logic [1:0] {
    FRONT_IDLE,
    FRONT_WAIT,
    FRONT_ACK
  } front_state_t;

  // ---------------------------------------------------------------------------
  // Synchronizers
  // ---------------------------------------------------------------------------
  logic ack_seen;
  logic core_up;

  vsp_sync #(
    .RESET_VALUE (1'b0)
  ) u_ack_sync (
    .clk      (pclk),
    .rst_n    (rst_n),
    .async_in (core_ack),
    .sync_out (ack_seen)
  );

  // Cleared at once by a core reset and set two edges after it ends. Only
  // reg_ack samples the synchronizer directly, every other register uses the
  // copy one cycle later. The copy is not reset, so the view stays valid
  // through a peripheral reset.
  logic core_up_now;

  vsp_sync #(
    .RESET_VALUE (1'b0)
  ) u_core_sync (
    .clk      (pclk),
    .rst_n    (core_rst_n),
    .async_in (1'b1),
    .sync_out (core_up_now)
  );

  always_ff @(posedge pclk) begin
    core_up <= core_up_now;
  end

  // ---------------------------------------------------------------------------
  // Access sequence
  // ---------------------------------------------------------------------------
  // While the core is in reset STATUS is answered here with its reset value,
  // and every other access waits until the core is back. The request drops
  // once reg_ack is up, so the core never repeats an access on its own after
  // a core reset.
  front_state_t state;
  logic         port_status_read;
  logic         held_status_read;
  logic         launch;
  logic         answer_local;
  logic         answer_core;
  logic         answered;
  logic [1:0]   fresh_write;
  logic         replay;

  assign port_status_read = !reg_write & (reg_addr == 12'd0);
  assign held_status_read = !access_write & (access_addr == 12'd0);

  assign launch       = (state == FRONT_IDLE) & reg_req & core_up & !replay & !request & !ack_seen;
  assign answer_local = ((state == FRONT_IDLE) & reg_req & port_status_read & !core_up)
                      | ((state == FRONT_WAIT) & !reg_ack & held_status_read & !core_up);
  assign answer_core  = (state == FRONT_WAIT) & !reg_ack & ack_seen & core_up & core_up_now;
  assign answered     = (state == FRONT_WAIT) & reg_ack;

  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      state   <= FRONT_IDLE;
      request <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      case (state)
        FRONT_IDLE: begin
          if (answer_local) begin
            reg_ack <= 1'b1;
            state   <= FRONT_ACK;
          end else if (launch) begin
            request <= 1'b1;
            state   <= FRONT_WAIT;
          end
        end
        FRONT_WAIT: begin
          reg_ack <= reg_ack | answer_core | answer_local;
          if (reg_ack) begin
            request <= 1'b0;
            state   <= FRONT_ACK;
          end
        end
        default: begin  // FRONT_ACK
          if (!reg_req) begin
            reg_ack <= 1'b0;
            state   <= FRONT_IDLE;
          end
        end
      endcase

      // Replayed write, never acknowledged at the port
      if (replay & !request & !ack_seen & core_up) begin
        request <= 1'b1;
      end else if (replay & request & ack_seen & core_up) begin
        request <= 1'b0;
      end
    end
  end

  // A core reset that starts after reg_ack rises but before the host samples
  // it shows here within the two cycles that follow. The write is then
  // applied once more when the core is back, so that it takes effect after
  // the reset.
  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      fresh_write <= 2'b00;
      replay      <= 1'b0;
    end else begin
      fresh_write <= {fresh_write[0], answered & access_write & request};
      if ((fresh_write != 2'b00) & !core_up) begin
        replay <= 1'b1;
      end else if (request & ack_seen & core_up) begin
        replay <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Held access and read data
  // ---------------------------------------------------------------------------
  // Kept through a peripheral reset, so a core access in flight sees a
  // stable word until the core lets go of it.
  always_ff @(posedge pclk) begin
    if (launch) begin
      access_write <= reg_write;
      access_addr  <= reg_addr;
      access_wdata <= reg_wdata;
    end
  end

  always_ff @(posedge pclk) begin
    if (answer_local) begin
      reg_rdata <= STATUS_IN_RESET;
    end else if ((state == FRONT_WAIT) & !reg_ack & ack_seen) begin
      reg_rdata <= core_rdata;
    end
  end

endmodule
