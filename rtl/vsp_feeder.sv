// =============================================================================
// vsp_feeder.sv : vertex dispatch, preload and thread start
// =============================================================================

module vsp_feeder (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            store_rst_n,

  // Draw settings
  input  logic            draw_start,
  input  logic [3:0]      in_base,
  input  logic [4:0]      in_count,

  // Input buffer
  input  logic            vertex_available,
  input  logic            read_free,
  output logic            read_enable,
  output logic [7:0]      read_row,
  output logic            vertex_dispatched,
  output logic            slot_released,

  // Output buffer
  input  logic            output_slot_free,

  // Tile control pins
  input  logic [3:0]      ctl_idle,
  input  logic [3:0]      ctl_fault,
  output logic [3:0]      ctl_start,

  // Preload towards the hub
  output logic            preload_valid,
  output logic [1:0]      preload_tile,
  output logic [3:0]      preload_reg,

  // Drain handover
  output logic [3:0]      finished,
  output logic [3:0][3:0] finished_slot,
  input  logic [3:0]      drained,

  // Sticky fault bits
  output logic [3:0]      fault_set
);

  typedef enum logic [2:0] {
    TILE_FREE,
    TILE_LOAD,
    TILE_WAIT,
    TILE_RUN,
    TILE_DONE
  } tile_state_t;

  // ---------------------------------------------------------------------------
  // Tile pins
  // ---------------------------------------------------------------------------
  logic [3:0] idle_seen;
  logic [3:0] fault_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle_seen  <= 4'd0;
      fault_seen <= 4'd0;
    end else begin
      idle_seen  <= ctl_idle;
      fault_seen <= ctl_fault;
    end
  end

  // ---------------------------------------------------------------------------
  // Dispatch
  // ---------------------------------------------------------------------------
  tile_state_t [3:0] tile_state;
  logic [3:0][1:0]   tile_wait;
  logic [3:0]        tile_free;
  logic [1:0]        free_tile;
  logic              busy;
  logic [1:0]        busy_tile;
  logic [3:0]        busy_attr;
  logic [3:0]        next_slot;
  logic              last_attr;

  always_comb begin
    for (int tile = 0; tile < 4; tile++) begin
      tile_free[tile] = tile_state[tile] == TILE_FREE;
    end
    free_tile = 2'd0;
    for (int tile = 3; tile >= 0; tile--) begin
      if (tile_free[tile]) begin
        free_tile = 2'(tile);
      end
    end
  end

  assign vertex_dispatched = !busy & vertex_available & output_slot_free & (|tile_free);
  assign last_attr         = ({1'b0, busy_attr} + 5'd1) == in_count;
  assign read_enable       = busy & read_free;
  assign read_row          = {finished_slot[busy_tile], busy_attr};
  assign slot_released     = read_enable & last_attr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy      <= 1'b0;
      next_slot <= 4'd0;
    end else if (draw_start) begin
      next_slot <= 4'd0;
    end else begin
      if (vertex_dispatched) begin
        busy      <= 1'b1;
        next_slot <= next_slot + 4'd1;
      end else if (slot_released) begin
        busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (vertex_dispatched) begin
      busy_tile                <= free_tile;
      busy_attr                <= 4'd0;
      finished_slot[free_tile] <= next_slot;
    end else if (read_enable) begin
      busy_attr <= busy_attr + 4'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Preload and start pipeline
  // ---------------------------------------------------------------------------
  logic       preload_last;
  logic       start_valid;
  logic [1:0] start_tile;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      preload_valid <= 1'b0;
      start_valid   <= 1'b0;
    end else begin
      preload_valid <= read_enable;
      start_valid   <= preload_valid & preload_last;
    end
  end

  // ctl_start also selects the constant banks' rows, through the
  // arbiter's debts, so it is cleared on a clk edge
  always_ff @(posedge clk or negedge store_rst_n) begin
    if (!store_rst_n) begin
      ctl_start <= 4'd0;
    end else begin
      for (int tile = 0; tile < 4; tile++) begin
        ctl_start[tile] <= start_valid & (start_tile == 2'(tile));
      end
    end
  end

  always_ff @(posedge clk) begin
    preload_tile <= busy_tile;
    preload_reg  <= in_base + busy_attr;
    preload_last <= last_attr;
    start_tile   <= preload_tile;
  end

  // ---------------------------------------------------------------------------
  // Tile states
  // ---------------------------------------------------------------------------
  // ctl_idle drops two cycles after ctl_start on the pins and arrives here one
  // cycle later, so idle is watched from the third cycle after the start.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tile_state <= {4{TILE_FREE}};
      tile_wait  <= '0;
      fault_set  <= 4'd0;
    end else begin
      for (int tile = 0; tile < 4; tile++) begin
        fault_set[tile] <= 1'b0;
        case (tile_state[tile])
          TILE_FREE: begin
            if (vertex_dispatched & (free_tile == 2'(tile))) begin
              tile_state[tile] <= TILE_LOAD;
            end
          end
          TILE_LOAD: begin
            if (start_valid & (start_tile == 2'(tile))) begin
              tile_state[tile] <= TILE_WAIT;
              tile_wait[tile]  <= 2'd3;
            end
          end
          TILE_WAIT: begin
            tile_wait[tile] <= tile_wait[tile] - 2'd1;
            if (tile_wait[tile] == 2'd1) begin
              tile_state[tile] <= TILE_RUN;
            end
          end
          TILE_RUN: begin
            if (idle_seen[tile]) begin
              tile_state[tile] <= TILE_DONE;
              fault_set[tile]  <= fault_seen[tile];
            end
          end
          default: begin  // TILE_DONE
            if (drained[tile]) begin
              tile_state[tile] <= TILE_FREE;
            end
          end
        endcase
      end
    end
  end

  always_comb begin
    for (int tile = 0; tile < 4; tile++) begin
      finished[tile] = tile_state[tile] == TILE_DONE;
    end
  end

endmodule
