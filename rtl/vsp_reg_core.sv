// =============================================================================
// vsp_reg_core.sv : control registers, store writes and draw state
// =============================================================================

module vsp_reg_core (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        store_rst_n,
  input  logic        scan_en,
  input  logic        front_rst_n,

  // Handshake with the front end
  input  logic        request,
  input  logic        access_write,
  input  logic [11:0] access_addr,
  input  logic [31:0] access_wdata,
  output logic        core_ack,
  output logic [31:0] core_rdata,

  // Store writes
  output logic        imem_write,
  output logic        const_write,
  output logic [8:0]  store_addr,
  output logic [63:0] imem_data,
  output logic [95:0] const_data,

  // Draw settings and state
  output logic        draw_start,
  output logic [15:0] vertex_count,
  output logic [8:0]  entry,
  output logic [3:0]  in_base,
  output logic [4:0]  in_count,
  output logic [3:0]  out_base,
  output logic [4:0]  out_count,
  input  logic [3:0]  fault_set,
  input  logic        vertex_done
);

  localparam logic [5:0] NUM_REGS_WIDE = 6'(vsp_pkg::NUM_REGS);

  localparam logic [11:0] ADDR_STATUS       = 12'h000;
  localparam logic [11:0] ADDR_ENTRY        = 12'h001;
  localparam logic [11:0] ADDR_IN_MAP       = 12'h002;
  localparam logic [11:0] ADDR_OUT_MAP      = 12'h003;
  localparam logic [11:0] ADDR_DRAW         = 12'h004;
  localparam logic [11:0] ADDR_ERROR_CLEAR  = 12'h005;
  localparam logic [11:0] ADDR_VERTICES_OUT = 12'h006;

  logic        running;
  logic        err_write;
  logic        err_settings;
  logic [3:0]  fault;
  logic [15:0] vertices_out;

  // ---------------------------------------------------------------------------
  // Handshake
  // ---------------------------------------------------------------------------
  // The front end's reset state passes a synchronizer and then a plain
  // register, so a peripheral reset reaches this logic on a clock edge.
  logic request_seen;
  logic front_up_sync;
  logic front_up;
  logic execute;

  vsp_sync #(
    .RESET_VALUE (1'b0)
  ) u_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (request),
    .sync_out (request_seen)
  );

  vsp_sync #(
    .RESET_VALUE (1'b0)
  ) u_front_sync (
    .clk      (clk),
    .rst_n    (front_rst_n),
    .async_in (1'b1),
    .sync_out (front_up_sync)
  );

  always_ff @(posedge clk) begin
    front_up <= front_up_sync;
  end

  assign execute = request_seen & front_up & !core_ack;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_ack <= 1'b0;
    end else begin
      core_ack <= request_seen & front_up;
    end
  end

  // ---------------------------------------------------------------------------
  // Decode
  // ---------------------------------------------------------------------------
  logic        write_imem;
  logic        write_const;
  logic        write_setting;
  logic        write_blocked;
  logic        write_entry;
  logic        write_in_map;
  logic        write_out_map;
  logic        write_draw;
  logic        write_clear;
  logic        write_imem_low;
  logic        write_imem_high;
  logic [3:0]  write_component;
  logic [15:0] draw_count;
  logic        settings_fit;

  assign write_imem    = execute & access_write & (access_addr[11:10] == 2'b01);
  assign write_const   = execute & access_write & access_addr[11];
  assign write_setting = execute & access_write
                       & (access_addr >= ADDR_ENTRY) & (access_addr <= ADDR_DRAW);
  assign write_blocked = running & (write_imem | write_const | write_setting);

  assign write_entry   = !running & write_setting & (access_addr == ADDR_ENTRY);
  assign write_in_map  = !running & write_setting & (access_addr == ADDR_IN_MAP);
  assign write_out_map = !running & write_setting & (access_addr == ADDR_OUT_MAP);
  assign write_draw    = !running & write_setting & (access_addr == ADDR_DRAW);
  assign write_clear   = execute & access_write & (access_addr == ADDR_ERROR_CLEAR);

  assign write_imem_low  = !running & write_imem & !access_addr[0];
  assign write_imem_high = !running & write_imem & access_addr[0];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      write_component[k] = !running & write_const & (access_addr[1:0] == 2'(k));
    end
  end

  assign draw_count   = access_wdata[15:0];
  assign settings_fit = (in_count != 5'd0)
                      & (out_count != 5'd0)
                      & (({2'd0, in_base} + {1'b0, in_count}) <= NUM_REGS_WIDE)
                      & (({2'd0, out_base} + {1'b0, out_count}) <= NUM_REGS_WIDE);

  // ---------------------------------------------------------------------------
  // Settings and draw state
  // ---------------------------------------------------------------------------
  logic        draw_opens;
  logic        draw_refused;

  assign draw_opens   = write_draw & (draw_count != 16'd0) & settings_fit;
  assign draw_refused = write_draw & (draw_count != 16'd0) & !settings_fit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry        <= 9'd0;
      in_base      <= 4'd0;
      in_count     <= 5'd0;
      out_base     <= 4'd0;
      out_count    <= 5'd0;
      vertex_count <= 16'd0;
      vertices_out <= 16'd0;
      running      <= 1'b0;
      draw_start   <= 1'b0;
      err_write    <= 1'b0;
      err_settings <= 1'b0;
      fault        <= 4'd0;
    end else begin
      if (write_entry) begin
        entry <= access_wdata[8:0];
      end
      if (write_in_map) begin
        in_base  <= access_wdata[3:0];
        in_count <= access_wdata[8:4];
      end
      if (write_out_map) begin
        out_base  <= access_wdata[3:0];
        out_count <= access_wdata[8:4];
      end

      // A zero count is stored and opens nothing, refused settings keep DRAW
      if (write_draw & !draw_refused) begin
        vertex_count <= draw_count;
      end
      draw_start <= draw_opens;
      if (draw_opens) begin
        running      <= 1'b1;
        vertices_out <= 16'd0;
      end else if (vertex_done) begin
        vertices_out <= vertices_out + 16'd1;
        if (vertices_out + 16'd1 == vertex_count) begin
          running <= 1'b0;
        end
      end

      // Clear first, so that events of the same cycle are kept
      err_write    <= (err_write & !(write_clear & access_wdata[1])) | write_blocked;
      err_settings <= (err_settings & !(write_clear & access_wdata[2])) | draw_refused;
      fault        <= (fault & ~({4{write_clear}} & access_wdata[7:4])) | fault_set;
    end
  end

  // ---------------------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------------------
  logic [31:0] read_value;

  always_comb begin
    case (access_addr)
      ADDR_STATUS:       read_value = {11'd0, NUM_REGS_WIDE[4:0], 7'd0, 1'b0, fault, 1'b0,
                                       err_settings, err_write, running};
      ADDR_ENTRY:        read_value = {23'd0, entry};
      ADDR_IN_MAP:       read_value = {23'd0, in_count, in_base};
      ADDR_OUT_MAP:      read_value = {23'd0, out_count, out_base};
      ADDR_DRAW:         read_value = {16'd0, vertex_count};
      ADDR_VERTICES_OUT: read_value = {16'd0, vertices_out};
      default:           read_value = 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (execute & !access_write) begin
      core_rdata <= read_value;
    end
  end

  // ---------------------------------------------------------------------------
  // Store writes
  // ---------------------------------------------------------------------------
  // The word and vec4 are assembled in holding registers that are not reset.
  // The upper half or w component starts the write in the next cycle.
  logic [23:0] wdata_fp24;

  vsp_fp32_to_fp24 u_convert (
    .value_in  (access_wdata),
    .value_out (wdata_fp24)
  );

  always_ff @(posedge clk or negedge store_rst_n) begin
    if (!store_rst_n) begin
      imem_write  <= 1'b0;
      const_write <= 1'b0;
    end else begin
      imem_write  <= write_imem_high;
      const_write <= write_component[3];
    end
  end

  always_ff @(posedge clk) begin
    if (write_imem_high) begin
      store_addr <= access_addr[9:1];
    end else if (write_component[3]) begin
      store_addr <= access_addr[10:2];
    end
  end

  logic        imem_low_clk;
  logic        imem_high_clk;
  logic [31:0] imem_low;
  logic [31:0] imem_high;

  vsp_clock_gate u_imem_low_gate (
    .clk       (clk),
    .enable    (write_imem_low),
    .scan_en   (scan_en),
    .gated_clk (imem_low_clk)
  );

  vsp_clock_gate u_imem_high_gate (
    .clk       (clk),
    .enable    (write_imem_high),
    .scan_en   (scan_en),
    .gated_clk (imem_high_clk)
  );

  always_ff @(posedge imem_low_clk) begin
    imem_low <= access_wdata;
  end

  always_ff @(posedge imem_high_clk) begin
    imem_high <= access_wdata;
  end

  assign imem_data = {imem_high, imem_low};

  for (genvar k = 0; k < 4; k++) begin : g_component
    logic        component_clk;
    logic [23:0] component;

    vsp_clock_gate u_component_gate (
      .clk       (clk),
      .enable    (write_component[k]),
      .scan_en   (scan_en),
      .gated_clk (component_clk)
    );

    always_ff @(posedge component_clk) begin
      component <= wdata_fp24;
    end

    assign const_data[24*k +: 24] = component;
  end

endmodule
