// =============================================================================
// vsp_vertex_in.sv : vertex input port and input buffer
// =============================================================================

module vsp_vertex_in (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Vertex input port
  input  logic         vin_valid,
  output logic         vin_ready,
  input  logic [127:0] vin_data,

  // Draw settings
  input  logic         draw_start,
  input  logic [15:0]  vertex_count,
  input  logic [4:0]   in_count,

  // Feeder reads
  input  logic         read_enable,
  input  logic [7:0]   read_row,
  output logic         read_free,
  output logic [95:0]  read_data,

  // Slot bookkeeping
  input  logic         vertex_dispatched,
  input  logic         slot_released,
  output logic         vertex_available
);

  // ---------------------------------------------------------------------------
  // Beat capture
  // ---------------------------------------------------------------------------
  // vin_valid arrives late in the cycle, so it only loads the beat register
  // and selects the ready flag. The row for the next beat comes from
  // registered state.
  logic         accept;
  logic         beat_valid;
  logic [3:0]   beat_attr;
  logic [3:0]   beat_slot;
  logic         beat_last;
  logic [127:0] beat_data;
  logic         beat_clk;

  assign accept    = vin_valid & vin_ready;
  assign beat_last = ({1'b0, beat_attr} + 5'd1) == in_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= accept;
    end
  end

  vsp_clock_gate u_beat_gate (
    .clk       (clk),
    .enable    (accept),
    .scan_en   (scan_en),
    .gated_clk (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data <= vin_data;
  end

  // ---------------------------------------------------------------------------
  // Row of the next beat
  // ---------------------------------------------------------------------------
  logic [3:0] next_attr;
  logic [3:0] next_slot;
  logic       next_last;

  always_comb begin
    next_attr = beat_attr;
    next_slot = beat_slot;
    if (beat_valid & beat_last) begin
      next_attr = 4'd0;
      next_slot = beat_slot + 4'd1;
    end else if (beat_valid) begin
      next_attr = beat_attr + 4'd1;
    end
  end

  assign next_last = ({1'b0, next_attr} + 5'd1) == in_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_attr <= 4'd0;
      beat_slot <= 4'd0;
    end else if (draw_start) begin
      beat_attr <= 4'd0;
      beat_slot <= 4'd0;
    end else begin
      beat_attr <= next_attr;
      beat_slot <= next_slot;
    end
  end

  // ---------------------------------------------------------------------------
  // Vertex count and slots
  // ---------------------------------------------------------------------------
  logic [15:0] receive_left;
  logic [4:0]  filled;
  logic [15:0] left_counted;
  logic [4:0]  filled_counted;
  logic        room;
  logic        closes;
  logic        room_taken;
  logic        ready_next;

  assign left_counted   = receive_left - {15'd0, beat_valid & beat_last};
  assign filled_counted = filled + {4'd0, beat_valid & beat_last} - {4'd0, slot_released};

  // Ready stays high while a vertex and a slot are left, and falls after a
  // taken beat that completes the last vertex or fills the last slot.
  assign room       = (left_counted != 16'd0) & (filled_counted != 5'd16);
  assign closes     = next_last & ((left_counted == 16'd1) | (filled_counted == 5'd15));
  assign room_taken = room & !(vin_ready & closes);

  // vin_valid arrives 4.9 ns into the cycle, so it selects between the two
  // early values in a kit cell, where synthesis cannot fold it into the
  // counts' logic.
  sg13g2_mux2_2 u_ready_select (
    .A0 (room),
    .A1 (room_taken),
    .S  (vin_valid),
    .X  (ready_next)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vin_ready    <= 1'b0;
      receive_left <= 16'd0;
      filled       <= 5'd0;
    end else if (draw_start) begin
      vin_ready    <= 1'b1;
      receive_left <= vertex_count;
      filled       <= 5'd0;
    end else begin
      vin_ready    <= ready_next;
      receive_left <= left_counted;
      filled       <= filled_counted;
    end
  end

  // ---------------------------------------------------------------------------
  // Conversion and input buffer
  // ---------------------------------------------------------------------------
  logic [95:0] beat_fp24;
  logic        buffer_enable;
  logic [7:0]  buffer_row;
  logic [95:0] buffer_rdata;

  for (genvar k = 0; k < 4; k++) begin : g_convert
    vsp_fp32_to_fp24 u_convert (
      .value_in  (beat_data[32*k +: 32]),
      .value_out (beat_fp24[24*k +: 24])
    );
  end

  // Beats write as soon as they are captured, the feeder reads in free cycles
  assign read_free     = !beat_valid;
  assign buffer_enable = beat_valid | read_enable;
  assign buffer_row    = beat_valid ? {beat_slot, beat_attr} : read_row;

  vsp_sram_256x48 u_buffer_low (
    .clk    (clk),
    .enable (buffer_enable),
    .write  (beat_valid),
    .addr   (buffer_row),
    .wdata  (beat_fp24[47:0]),
    .rdata  (buffer_rdata[47:0])
  );

  vsp_sram_256x48 u_buffer_high (
    .clk    (clk),
    .enable (buffer_enable),
    .write  (beat_valid),
    .addr   (buffer_row),
    .wdata  (beat_fp24[95:48]),
    .rdata  (buffer_rdata[95:48])
  );

  // ---------------------------------------------------------------------------
  // Read capture
  // ---------------------------------------------------------------------------
  logic read_captured;
  logic read_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_captured <= 1'b0;
    end else begin
      read_captured <= read_enable & !beat_valid;
    end
  end

  vsp_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (read_captured),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= buffer_rdata;
  end

  // ---------------------------------------------------------------------------
  // Complete vertices waiting for dispatch
  // ---------------------------------------------------------------------------
  logic [4:0] available;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      available <= 5'd0;
    end else begin
      available <= available + {4'd0, beat_valid & beat_last} - {4'd0, vertex_dispatched};
    end
  end

  assign vertex_available = available != 5'd0;

endmodule
