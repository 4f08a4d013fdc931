// =============================================================================
// vsp_drain.sv : drain reads, output buffer and vertex output port
// =============================================================================

module vsp_drain (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // Draw settings
  input  logic             draw_start,
  input  logic [3:0]       out_base,
  input  logic [4:0]       out_count,

  // Handover from the feeder
  input  logic [3:0]       finished,
  input  logic [3:0][3:0]  finished_slot,
  output logic [3:0]       drained,
  input  logic             vertex_dispatched,
  output logic             output_slot_free,

  // Drain pins
  output logic [3:0]       drain_req,
  output logic [3:0]       drain_reg,
  input  logic [3:0]       drain_valid,
  input  logic [3:0][95:0] drain_data,

  // Vertex output port
  output logic             vout_valid,
  input  logic             vout_ready,
  output logic [127:0]     vout_data,
  output logic             vertex_done
);

  // ---------------------------------------------------------------------------
  // Drain sequence
  // ---------------------------------------------------------------------------
  logic       active;
  logic [1:0] active_tile;
  logic [3:0] active_attr;
  logic       active_last;
  logic [1:0] next_tile;

  always_comb begin
    next_tile = 2'd0;
    for (int tile = 3; tile >= 0; tile--) begin
      if (finished[tile]) begin
        next_tile = 2'(tile);
      end
    end
  end

  assign active_last = ({1'b0, active_attr} + 5'd1) == out_count;

  always_comb begin
    for (int tile = 0; tile < 4; tile++) begin
      drained[tile] = active & active_last & (active_tile == 2'(tile));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else if (active) begin
      active <= !active_last;
    end else begin
      active <= |finished;
    end
  end

  always_ff @(posedge clk) begin
    if (!active) begin
      active_tile <= next_tile;
      active_attr <= 4'd0;
    end else begin
      active_attr <= active_attr + 4'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Requests and the reply pipeline
  // ---------------------------------------------------------------------------
  // drain_valid reaches the pins two cycles after drain_req, so the request
  // travels three stages and meets its data at the arrival register.
  logic [2:0]      stage_valid;
  logic [2:0][3:0] stage_select;
  logic [2:0][7:0] stage_row;
  logic [2:0]      stage_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_req   <= 4'd0;
      stage_valid <= 3'd0;
    end else begin
      drain_req   <= {4{active}} & (4'd1 << active_tile);
      stage_valid <= {stage_valid[1:0], active};
    end
  end

  always_ff @(posedge clk) begin
    drain_reg       <= out_base + active_attr;
    stage_select[0] <= 4'd1 << active_tile;
    stage_row[0]    <= {finished_slot[active_tile], active_attr};
    stage_last[0]   <= active_last;
    stage_select[2:1] <= stage_select[1:0];
    stage_row[2:1]    <= stage_row[1:0];
    stage_last[2:1]   <= stage_last[1:0];
  end

  // ---------------------------------------------------------------------------
  // Arrival and output buffer writes
  // ---------------------------------------------------------------------------
  logic        write_valid;
  logic [7:0]  write_row;
  logic        write_last;
  logic [95:0] write_data;
  logic [95:0] reply_data;
  logic        write_clk;

  always_comb begin
    reply_data = 96'd0;
    for (int tile = 0; tile < 4; tile++) begin
      reply_data = reply_data | ({96{stage_select[2][tile]}} & drain_data[tile]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= stage_valid[2] & ((drain_valid & stage_select[2]) != 4'd0);
    end
  end

  always_ff @(posedge clk) begin
    write_row  <= stage_row[2];
    write_last <= stage_last[2];
  end

  vsp_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (stage_valid[2]),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_data <= reply_data;
  end

  // Checked out of reset only, since the flops start at random in gate runs
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!stage_valid[2] | ((drain_valid & stage_select[2]) != 4'd0))
        else $error("drain reply missing");
    end
  end

  // ---------------------------------------------------------------------------
  // Read pointer and slot state
  // ---------------------------------------------------------------------------
  logic [15:0] slot_ready;
  logic [3:0]  read_slot;
  logic [3:0]  read_attr;
  logic        read_last;
  logic        read_issue;
  logic [4:0]  slots_used;

  assign read_last = ({1'b0, read_attr} + 5'd1) == out_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_ready <= 16'd0;
      read_slot  <= 4'd0;
      read_attr  <= 4'd0;
      slots_used <= 5'd0;
    end else begin
      if (write_valid & write_last) begin
        slot_ready[write_row[7:4]] <= 1'b1;
      end
      if (read_issue & read_last) begin
        slot_ready[read_slot] <= 1'b0;
      end
      if (draw_start) begin
        read_slot <= 4'd0;
        read_attr <= 4'd0;
      end else if (read_issue & read_last) begin
        read_slot <= read_slot + 4'd1;
        read_attr <= 4'd0;
      end else if (read_issue) begin
        read_attr <= read_attr + 4'd1;
      end
      slots_used <= slots_used + {4'd0, vertex_dispatched} - {4'd0, read_issue & read_last};
    end
  end

  assign output_slot_free = !slots_used[4];

  // ---------------------------------------------------------------------------
  // Output buffer
  // ---------------------------------------------------------------------------
  logic        buffer_enable;
  logic [7:0]  buffer_row;
  logic [95:0] buffer_rdata;

  // Drain writes have fixed timing and take the port first
  assign buffer_enable = write_valid | read_issue;
  assign buffer_row    = write_valid ? write_row : {read_slot, read_attr};

  vsp_sram_256x48 u_buffer_low (
    .clk    (clk),
    .enable (buffer_enable),
    .write  (write_valid),
    .addr   (buffer_row),
    .wdata  (write_data[47:0]),
    .rdata  (buffer_rdata[47:0])
  );

  vsp_sram_256x48 u_buffer_high (
    .clk    (clk),
    .enable (buffer_enable),
    .write  (write_valid),
    .addr   (buffer_row),
    .wdata  (write_data[95:48]),
    .rdata  (buffer_rdata[95:48])
  );

  // ---------------------------------------------------------------------------
  // Output queue
  // ---------------------------------------------------------------------------
  // Read data is captured at the macro pins into one of three entries and
  // moves on to the output register. A read is issued only while the entries
  // can hold everything in flight, which keeps vout_ready off the read path
  // and still sustains a beat a cycle.
  logic             pending;
  logic             pending_last;
  logic [2:0][95:0] entry_data;
  logic [2:0]       entry_last;
  logic [1:0]       write_entry;
  logic [1:0]       read_entry;
  logic [1:0]       queued;
  logic             output_free;
  logic             output_load;
  logic             output_last;
  logic [95:0]      output_data;
  logic             output_clk;

  assign read_issue  = slot_ready[read_slot] & !write_valid & (({1'b0, queued} + {2'd0, pending}) <= 3'd2);
  assign output_free = !vout_valid | vout_ready;
  assign output_load = output_free & (queued != 2'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending     <= 1'b0;
      queued      <= 2'd0;
      write_entry <= 2'd0;
      read_entry  <= 2'd0;
      vout_valid  <= 1'b0;
      vertex_done <= 1'b0;
    end else begin
      pending     <= read_issue;
      queued      <= queued + {1'b0, pending} - {1'b0, output_load};
      vout_valid  <= output_load | !output_free;
      vertex_done <= vout_valid & vout_ready & output_last;
      if (pending) begin
        write_entry <= (write_entry == 2'd2) ? 2'd0 : write_entry + 2'd1;
      end
      if (output_load) begin
        read_entry <= (read_entry == 2'd2) ? 2'd0 : read_entry + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_issue) begin
      pending_last <= read_last;
    end
    if (pending) begin
      entry_last[write_entry] <= pending_last;
    end
    if (output_load) begin
      output_last <= entry_last[read_entry];
    end
  end

  for (genvar e = 0; e < 3; e++) begin : g_entry
    logic        entry_clk;
    logic [95:0] captured;

    vsp_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (pending & (write_entry == 2'(e))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      captured <= buffer_rdata;
    end

    assign entry_data[e] = captured;
  end

  vsp_clock_gate u_output_gate (
    .clk       (clk),
    .enable    (output_load),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk) begin
    output_data <= entry_data[read_entry];
  end

  for (genvar k = 0; k < 4; k++) begin : g_convert
    vsp_fp24_to_fp32 u_convert (
      .value_in  (output_data[24*k +: 24]),
      .value_out (vout_data[32*k +: 32])
    );
  end

endmodule
