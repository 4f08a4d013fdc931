// =============================================================================
// vsp_xprop_tb.sv : four-state reset check of the top's netlist
// =============================================================================

`timescale 1ns / 1ps

module vsp_xprop_tb;

  localparam real CLK_HALF_NS   = 3.75;
  localparam real PCLK_HALF_NS  = 10.0;
  localparam      IDLE_CYCLES   = 200;
  localparam      REG_TIMEOUT   = 200;
  localparam      ERROR_LIMIT   = 20;

  localparam [11:0] ADDR_STATUS       = 12'h000;
  localparam [11:0] ADDR_ENTRY        = 12'h001;
  localparam [11:0] ADDR_IN_MAP       = 12'h002;
  localparam [11:0] ADDR_OUT_MAP      = 12'h003;
  localparam [11:0] ADDR_DRAW         = 12'h004;
  localparam [11:0] ADDR_ERROR_CLEAR  = 12'h005;
  localparam [11:0] ADDR_VERTICES_OUT = 12'h006;
  localparam [11:0] ADDR_IMEM         = 12'h400;
  localparam [11:0] ADDR_CONST        = 12'h800;

  // ---------------------------------------------------------------------------
  // Clocks and ports
  // ---------------------------------------------------------------------------
  reg clk  = 1'b0;
  reg pclk = 1'b0;

  initial forever #(CLK_HALF_NS) clk = ~clk;

  initial begin
    #3.1;
    forever #(PCLK_HALF_NS) pclk = ~pclk;
  end

  reg          rst_n      = 1'b1;
  reg          prst_n     = 1'b1;
  reg          vin_valid  = 1'b0;
  reg  [127:0] vin_data   = 128'd0;
  reg          vout_ready = 1'b0;
  reg          test_mode  = 1'b0;
  reg          reg_req    = 1'b0;
  reg          reg_write  = 1'b0;
  reg  [11:0]  reg_addr   = 12'd0;
  reg  [31:0]  reg_wdata  = 32'd0;
  wire         vin_ready;
  wire         vout_valid;
  wire [127:0] vout_data;
  wire         reg_ack;
  wire [31:0]  reg_rdata;
  wire [5:0]   scan_out;

  vsp_top dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .pclk       (pclk),
    .prst_n     (prst_n),
    .vin_valid  (vin_valid),
    .vin_ready  (vin_ready),
    .vin_data   (vin_data),
    .vout_valid (vout_valid),
    .vout_ready (vout_ready),
    .vout_data  (vout_data),
    .reg_req    (reg_req),
    .reg_ack    (reg_ack),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (reg_rdata),
    .scan_en    (1'b0),
    .test_mode  (test_mode),
    .scan_in    (6'd0),
    .scan_out   (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  integer errors  = 0;
  integer checked = 0;
  reg     armed   = 1'b0;

  task report_error(input string message);
    begin
      errors = errors + 1;
      if (errors <= ERROR_LIMIT)
        $display("ERROR at %0.1f ns: %0s", $realtime, message);
    end
  endtask

  // The tile pins are checked too, because an unknown tile handshake reaches
  // the top's ports only once a draw runs.
  wire [19:0] tile_control = {
    dut.u_tile3.fetch_req, dut.u_tile3.const_req, dut.u_tile3.drain_valid, dut.u_tile3.ctl_idle, dut.u_tile3.ctl_fault,
    dut.u_tile2.fetch_req, dut.u_tile2.const_req, dut.u_tile2.drain_valid, dut.u_tile2.ctl_idle, dut.u_tile2.ctl_fault,
    dut.u_tile1.fetch_req, dut.u_tile1.const_req, dut.u_tile1.drain_valid, dut.u_tile1.ctl_idle, dut.u_tile1.ctl_fault,
    dut.u_tile0.fetch_req, dut.u_tile0.const_req, dut.u_tile0.drain_valid, dut.u_tile0.ctl_idle, dut.u_tile0.ctl_fault
  };

  task check_control(input on_pclk);
    begin
      checked = checked + 1;
      if (^{vin_ready, vout_valid, reg_ack} === 1'bx)
        report_error($sformatf("vin_ready %b, vout_valid %b, reg_ack %b at a %0s edge",
                               vin_ready, vout_valid, reg_ack, on_pclk ? "pclk" : "clk"));
      if (^tile_control === 1'bx)
        report_error($sformatf("tile control pins %b at a %0s edge", tile_control, on_pclk ? "pclk" : "clk"));
    end
  endtask

  always @(posedge clk)
    if (armed)
      check_control(1'b0);

  always @(posedge pclk)
    if (armed)
      check_control(1'b1);

  // ---------------------------------------------------------------------------
  // Register port host
  // ---------------------------------------------------------------------------
  reg [31:0] read_data;
  integer    accesses = 0;

  task reg_access(input write, input [11:0] address, input [31:0] data);
    integer waited;
    begin
      accesses = accesses + 1;
      @(posedge pclk);
      reg_write <= write;
      reg_addr  <= address;
      reg_wdata <= data;
      @(posedge pclk);
      reg_req <= 1'b1;
      waited = 0;
      @(posedge pclk);
      while (reg_ack !== 1'b1 && waited < REG_TIMEOUT) begin
        @(posedge pclk);
        waited = waited + 1;
      end
      if (reg_ack !== 1'b1)
        report_error($sformatf("no reg_ack for the access to %03h", address));
      read_data = reg_rdata;
      if (!write && ^reg_rdata === 1'bx)
        report_error($sformatf("reg_rdata %h unknown for the read of %03h", reg_rdata, address));
      reg_req <= 1'b0;
      waited = 0;
      @(posedge pclk);
      while (reg_ack !== 1'b0 && waited < REG_TIMEOUT) begin
        @(posedge pclk);
        waited = waited + 1;
      end
      if (reg_ack !== 1'b0)
        report_error($sformatf("reg_ack stuck after the access to %03h", address));
    end
  endtask

  task reg_write32(input [11:0] address, input [31:0] data);
    reg_access(1'b1, address, data);
  endtask

  task expect_register(input [11:0] address, input [31:0] mask, input [31:0] expected);
    begin
      reg_access(1'b0, address, 32'd0);
      if ((read_data & mask) !== (expected & mask))
        report_error($sformatf("register %03h reads %08h, expected %08h under mask %08h",
                               address, read_data, expected, mask));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Idle traffic
  // ---------------------------------------------------------------------------
  // Every input stays known. Junk beats are offered while no draw runs.
  integer idle_count;

  task idle(input integer cycles, input junk);
    begin
      for (idle_count = 0; idle_count < cycles; idle_count = idle_count + 1) begin
        @(posedge clk);
        vout_ready <= idle_count[2];
        vin_valid  <= junk & idle_count[0];
        vin_data   <= {4{idle_count[31:0] ^ 32'h3F800000}};
        if (vin_valid && vin_ready === 1'b1)
          report_error("vin beat taken while no draw runs");
        if (vout_valid === 1'b1)
          report_error("vout_valid high while no draw runs");
      end
      vin_valid <= 1'b0;
    end
  endtask

  // ---------------------------------------------------------------------------
  // One-vertex draw
  // ---------------------------------------------------------------------------
  // The program moves R0 to R1 and ends. The words behind it are END words,
  // because the tile fetches ahead and an unknown word in its queue would
  // make its constant request unknown, which a real store never gives.
  localparam [63:0] WORD_MOVE_END = 64'h130F8000_00393900;
  localparam [63:0] WORD_END      = 64'h03000000_00000000;
  localparam        PROGRAM_BASE  = 8;
  localparam        PROGRAM_WORDS = 24;
  localparam [127:0] VERTEX_BEAT  = {32'h40800000, 32'h40400000, 32'h40000000, 32'h3F800000};

  integer waited_cycles;
  integer k;
  reg     taken;

  task write_word(input integer address, input [63:0] value);
    begin
      reg_write32(ADDR_IMEM | (address << 1), value[31:0]);
      reg_write32(ADDR_IMEM | (address << 1) | 1, value[63:32]);
    end
  endtask

  task run_vertex;
    begin
      for (k = 0; k < PROGRAM_WORDS; k = k + 1)
        write_word(PROGRAM_BASE + k, k == 0 ? WORD_MOVE_END : WORD_END);
      reg_write32(ADDR_ENTRY, PROGRAM_BASE);
      reg_write32(ADDR_IN_MAP, 32'h010);
      reg_write32(ADDR_OUT_MAP, 32'h011);
      reg_write32(ADDR_DRAW, 32'd1);

      // Handshakes are sampled at the falling edge, where the outputs of
      // the rising-edge flip-flops have settled.
      @(negedge clk);
      vin_valid = 1'b1;
      vin_data  = VERTEX_BEAT;
      waited_cycles = 0;
      while (vin_ready !== 1'b1 && waited_cycles < 400) begin
        @(negedge clk);
        waited_cycles = waited_cycles + 1;
      end
      if (vin_ready !== 1'b1)
        report_error("vertex beat not taken");
      @(posedge clk);
      vin_valid <= 1'b0;

      waited_cycles = 0;
      taken = 1'b0;
      while (!taken && waited_cycles < 400) begin
        @(negedge clk);
        vout_ready    = waited_cycles[1];
        taken         = vout_valid === 1'b1 && vout_ready === 1'b1;
        waited_cycles = waited_cycles + 1;
      end
      if (!taken)
        report_error("no output beat");
      else if (vout_data !== VERTEX_BEAT)
        report_error($sformatf("output beat %h, expected %h", vout_data, VERTEX_BEAT));
      @(posedge clk);
      vout_ready <= 1'b0;

      repeat (20) @(posedge pclk);
      expect_register(ADDR_STATUS, 32'h0000FFFF, 32'h00000000);
      expect_register(ADDR_VERTICES_OUT, 32'hFFFFFFFF, 32'd1);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------

  initial begin
    $display("xprop: four-state run of the netlist, flip-flops and memories start unknown");

    // Both resets fall after time zero so that every asynchronous reset sees
    // an edge, and are held for 14 clk cycles.
    #1.0;
    rst_n  = 1'b0;
    prst_n = 1'b0;
    @(posedge clk);
    armed = 1'b1;
    #(96.3 - $realtime);
    prst_n = 1'b1;
    #(109.2 - $realtime);
    rst_n = 1'b1;

    // Idle after reset
    idle(IDLE_CYCLES, 1'b0);
    idle(IDLE_CYCLES / 2, 1'b1);

    // Every register, reset values
    expect_register(ADDR_STATUS, 32'hFFE0FFFF, 32'h00000000);
    expect_register(ADDR_ENTRY, 32'hFFFFFFFF, 32'd0);
    expect_register(ADDR_IN_MAP, 32'hFFFFFFFF, 32'd0);
    expect_register(ADDR_OUT_MAP, 32'hFFFFFFFF, 32'd0);
    expect_register(ADDR_DRAW, 32'hFFFFFFFF, 32'd0);
    expect_register(ADDR_ERROR_CLEAR, 32'hFFFFFFFF, 32'd0);
    expect_register(ADDR_VERTICES_OUT, 32'hFFFFFFFF, 32'd0);
    expect_register(12'h007, 32'hFFFFFFFF, 32'd0);
    expect_register(12'h3FF, 32'hFFFFFFFF, 32'd0);

    // Settings written and read back
    for (k = 0; k < 4; k = k + 1) begin
      reg_write32(ADDR_ENTRY, 32'h155 >> k);
      reg_write32(ADDR_IN_MAP, 32'h012 + k);
      reg_write32(ADDR_OUT_MAP, 32'h021 + (k << 4));
      expect_register(ADDR_ENTRY, 32'hFFFFFFFF, 32'h155 >> k);
      expect_register(ADDR_IN_MAP, 32'hFFFFFFFF, 32'h012 + k);
      expect_register(ADDR_OUT_MAP, 32'hFFFFFFFF, 32'h021 + (k << 4));
    end

    // One constant, and reads of both stores, which are write-only
    for (k = 0; k < 4; k = k + 1)
      reg_write32(ADDR_CONST | 12'h020 | k, 32'h3F800000);
    expect_register(ADDR_IMEM | 12'h011, 32'hFFFFFFFF, 32'd0);
    expect_register(ADDR_CONST | 12'h023, 32'hFFFFFFFF, 32'd0);

    // A DRAW of zero opens nothing, and one whose settings do not fit sets
    // ERR_SETTINGS only
    reg_write32(ADDR_DRAW, 32'd0);
    expect_register(ADDR_STATUS, 32'h0000FFFF, 32'h00000000);
    reg_write32(ADDR_IN_MAP, 32'h000);
    reg_write32(ADDR_DRAW, 32'd4);
    expect_register(ADDR_STATUS, 32'h0000FFFF, 32'h00000004);
    reg_write32(ADDR_ERROR_CLEAR, 32'hFE);
    expect_register(ADDR_STATUS, 32'h0000FFFF, 32'h00000000);
    expect_register(ADDR_VERTICES_OUT, 32'hFFFFFFFF, 32'd0);

    // Idle again, with junk beats offered
    idle(IDLE_CYCLES, 1'b1);

    // One vertex, then idle
    run_vertex;
    idle(IDLE_CYCLES / 2, 1'b1);

    // Test mode entered with the core running, then a core reset through the
    // bypass: the core must come back, with CORE_RESET clear
    test_mode = 1'b1;
    #4.1;
    rst_n = 1'b0;
    #120.0;
    rst_n = 1'b1;
    idle(IDLE_CYCLES / 2, 1'b0);
    expect_register(ADDR_STATUS, 32'h0000FFFF, 32'h00000000);
    #2.9;
    test_mode = 1'b0;
    idle(IDLE_CYCLES / 2, 1'b0);
    expect_register(ADDR_STATUS, 32'h0000FFFF, 32'h00000000);

    $display("xprop: %0d clock edges checked, %0d register accesses, %0d errors", checked, accesses, errors);
    if (errors == 0)
      $display("XPROP PASS");
    else
      $display("XPROP FAIL");
    $finish;
  end

  // Watchdog
  initial begin
    #200000.0;
    $display("ERROR: watchdog expired");
    $display("XPROP FAIL");
    $finish;
  end

endmodule
