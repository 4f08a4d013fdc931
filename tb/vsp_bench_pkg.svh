// =============================================================================
// vsp_bench_pkg.svh : stimulus and checks of the shader array testbench
// =============================================================================

package vsp_bench_pkg;

  import vsp_model_pkg::*;

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------
  localparam logic [11:0] ADDR_STATUS       = 12'h000;
  localparam logic [11:0] ADDR_ENTRY        = 12'h001;
  localparam logic [11:0] ADDR_IN_MAP       = 12'h002;
  localparam logic [11:0] ADDR_OUT_MAP      = 12'h003;
  localparam logic [11:0] ADDR_DRAW         = 12'h004;
  localparam logic [11:0] ADDR_ERROR_CLEAR  = 12'h005;
  localparam logic [11:0] ADDR_VERTICES_OUT = 12'h006;
  localparam logic [11:0] ADDR_IMEM         = 12'h400;
  localparam logic [11:0] ADDR_CONST        = 12'h800;

  localparam int STATUS_RUNNING      = 0;
  localparam int STATUS_ERR_WRITE    = 1;
  localparam int STATUS_ERR_SETTINGS = 2;
  localparam int STATUS_CORE_RESET   = 8;

  localparam logic [31:0] STICKY_ERR_WRITE    = 32'h2;
  localparam logic [31:0] STICKY_ERR_SETTINGS = 32'h4;

  localparam int  REG_TIMEOUT    = 4000;
  localparam int  BUFFER_SLOTS   = 16;

  // ---------------------------------------------------------------------------
  // Run sizes and limits
  // ---------------------------------------------------------------------------
  localparam int  WORKLOAD_VERTICES = 256;
  localparam real WORKLOAD_LIMIT    = 24.0;
  localparam int  RANDOM_PROGRAMS   = 8;
  localparam int  RANDOM_VERTICES   = 10;
  localparam int  PERIPH_VERTICES   = 48;
  localparam int  PERIPH_RESETS     = 40;
  localparam int  PERIPH_WRITES     = 30;
  localparam int  SHORT_CHAIN       = 4;
  localparam int  LONG_CHAIN        = 16;
  localparam real LINK_LIMIT        = 10.0;
  localparam real WORD_LIMIT        = 2.0;
  localparam int  LONE_END_ROUNDS   = 4;
  localparam int  FOLLOW_ENTRY      = 40;
  localparam int  FOLLOW_VERTICES   = 40;
  localparam int  FOLLOW_SETTLE     = 100;
  localparam int  FOLLOW_TRICKLE    = 12;
  localparam int  FOLLOW_TIMEOUT    = 1000;
  localparam int  CUT_WORD_BASE     = 200;
  localparam int  CUT_CONST_BASE    = 400;
  localparam int  CUT_VERTICES      = 8;
  localparam int  CUT_SETTLE        = 4;
  localparam real CUT_RESET_NS      = 26.35;

  // ---------------------------------------------------------------------------
  // Test values
  // ---------------------------------------------------------------------------
  localparam int SPECIAL_COUNT = 26;
  localparam logic [31:0] SPECIAL_FP32 [SPECIAL_COUNT] = '{
    32'h00000000, 32'h80000000, 32'h00000001, 32'h807FFFFF, 32'h7F800000, 32'hFF800000,
    32'h7FC00000, 32'hFFFFFFFF, 32'h3F800000, 32'hBF800000, 32'h40000000, 32'h3F000000,
    32'h40400000, 32'h3FC00000, 32'h5FFFFF80, 32'hDFFFFF80, 32'h20800000, 32'hA0800000,
    32'h20000000, 32'h207FFFC0, 32'h60000000, 32'h5FFFFFC0, 32'h3F800040, 32'h3F8000C0,
    32'h3F8000BF, 32'h3FFFFFC0
  };

  // FP24 edge values given as FP32
  localparam int EDGE_COUNT = 22;
  localparam logic [31:0] EDGE_FP32 [EDGE_COUNT] = '{
    32'h3F800000, 32'hBF800000, 32'h00000000, 32'h5FFFFF80, 32'hDFFFFF80, 32'h20800000,
    32'hA0800000, 32'h20800080, 32'h40000000, 32'h3F000000, 32'h3F800080, 32'h3FFFFF80,
    32'h53800000, 32'h2B800000, 32'h42FE0000, 32'h43000000, 32'hC3000000, 32'h37000000,
    32'h37800000, 32'h3F7FFF80, 32'h5F000000, 32'h21000000
  };

  // The last row rounds LG2 up to the next power of two
  localparam int SCALAR_COUNT = 40;
  localparam logic [31:0] SCALAR_FP32 [SCALAR_COUNT] = '{
    32'h00000000, 32'h3F800000, 32'hBF800000, 32'h40000000, 32'hC0000000, 32'h3F000000,
    32'h40400000, 32'h3FC00000, 32'h5FFFFF80, 32'hDFFFFF80, 32'h20800000, 32'hA0800000,
    32'h5F000000, 32'h21000000, 32'h42FFFF80, 32'h43000000, 32'hC3000000, 32'hC2FFFF80,
    32'h37000000, 32'h37800000, 32'hB7800000, 32'h3F800080, 32'h3F7FFF80, 32'h40E00000,
    32'h40DFFF80, 32'hC0E00000, 32'h5FFFFF80, 32'h3E800000, 32'h41200000, 32'h3EFFFF80,
    32'h417FFF80, 32'h437FFF80, 32'h477FFF80, 32'h4F7FFF80, 32'h5F7FFF80, 32'h3D800080,
    32'h3B800080, 32'h37800080, 32'hAF800080, 32'h40FFFF80
  };

  // FP24 pairs whose product by 1 + 2^-16 nearly cancels
  localparam int NEAR_CANCEL_COUNT = 3;
  localparam logic [23:0] NEAR_CANCEL_A [NEAR_CANCEL_COUNT] = '{24'h3F5A10, 24'h3C8B1D, 24'h42C45D};
  localparam logic [23:0] NEAR_CANCEL_C [NEAR_CANCEL_COUNT] = '{24'hBF5B00, 24'hBC8B24, 24'hC2C487};

  class vsp_bench;

    virtual vsp_tb_if vif;

    // -------------------------------------------------------------------------
    // Run settings
    // -------------------------------------------------------------------------
    real           clk_period_ns = 7.5;
    string         test_name     = "workload";
    int            seed          = 1;
    real           watchdog_ns   = 4000000.0;
    int            num_regs      = 8;
    int            errors        = 0;
    longint        cycle         = 0;
    bit            checks_armed  = 1'b0;
    vsp_random     rng;
    vsp_random     traffic_rng;
    vsp_tile_model model;

    function new(virtual vsp_tb_if bus);
      vif = bus;
    endfunction

    // -------------------------------------------------------------------------
    // Reporting
    // -------------------------------------------------------------------------
    function void report_error(string message);
      errors = errors + 1;
      if (errors <= 20)
        $display("ERROR at %0.1f ns, cycle %0d: %s", $realtime, cycle, message);
      if (errors >= 50) begin
        $display("too many errors");
        $display("BENCH FAIL");
        $finish;
      end
    endfunction

    function void fail_now(string message);
      report_error(message);
      $display("BENCH FAIL");
      $finish;
    endfunction

    function string beat_text(beat_t b);
      return $sformatf("(%08h %08h %08h %08h)", b[31:0], b[63:32], b[95:64], b[127:96]);
    endfunction

    // -------------------------------------------------------------------------
    // Vertex input driver and output monitor
    // -------------------------------------------------------------------------
    beat_t  vin_queue [$];
    int     vin_gap_percent = 0;
    bit     vin_follow      = 1'b0;
    bit     vin_junk        = 1'b0;
    bit     vin_all_in      = 1'b0;
    longint vin_accepted    = 0;
    longint vin_total       = 0;
    longint first_vin_cycle = -1;
    bit     vin_ready_unused = 1'b0;
    bit     vin_drop_seen    = 1'b0;

    beat_t  expect_queue  [$];
    int     expect_vertex [$];
    int     expect_attr   [$];
    int     vout_stall_percent = 0;
    bit     vout_hold          = 1'b0;
    longint vout_accepted      = 0;
    longint last_vout_cycle    = 0;
    bit     vout_waiting       = 1'b0;
    beat_t  vout_waiting_data  = '0;
    bit     core_reset_seen    = 1'b0;
    longint beats_checked      = 0;

    // vin_ready high shows a free slot, which only a beat can fill, so it
    // must stay high after a cycle without a beat while the draw has beats
    // left. Only the ready-following sender is held to this, since it is
    // the sender that a needless drop starves.
    function void check_ready_drop();
      if (vin_follow && vif.rst_n && vin_total > 0 && vin_ready_unused && vif.vin_ready !== 1'b1 &&
          !vin_drop_seen) begin
        vin_drop_seen = 1'b1;
        report_error($sformatf("vin_ready fell after a cycle high with no beat taken, %0d of %0d beats taken",
                               vin_accepted, vin_total));
      end
      vin_ready_unused = vif.rst_n && vin_total > 0 && !vin_all_in && vif.vin_ready === 1'b1 &&
                         vif.vin_valid !== 1'b1;
    endfunction

    task run_traffic();
      forever begin
        @(posedge vif.clk);
        cycle = cycle + 1;

        // Inputs
        if (vif.rst_n) begin
          if (vif.vin_valid && vif.vin_ready) begin
            if (vin_queue.size() == 0) begin
              report_error("vin beat taken while no draw should accept it");
            end else begin
              void'(vin_queue.pop_front());
              if (first_vin_cycle < 0)
                first_vin_cycle = cycle;
              vin_accepted = vin_accepted + 1;
            end
          end else if (vin_all_in && vif.vin_ready) begin
            report_error("vin_ready high after every beat of the draw was taken");
          end
          if (vin_total > 0 && vin_accepted == vin_total)
            vin_all_in = 1'b1;
        end
        check_ready_drop();

        if (!vif.rst_n) begin
          vif.vin_valid <= 1'b0;
        end else if (vin_queue.size() > 0) begin
          if (vin_follow) begin
            vif.vin_valid <= vif.vin_ready === 1'b1;
            vif.vin_data  <= vin_queue[0];
          end else if (vin_gap_percent > 0 && traffic_rng.chance(vin_gap_percent)) begin
            vif.vin_valid <= 1'b0;
          end else begin
            vif.vin_valid <= 1'b1;
            vif.vin_data  <= vin_queue[0];
          end
        end else if (vin_junk) begin
          vif.vin_valid <= 1'b1;
          vif.vin_data  <= {traffic_rng.next(), traffic_rng.next(), traffic_rng.next(), traffic_rng.next()};
        end else begin
          vif.vin_valid <= 1'b0;
        end

        // Outputs
        if (!vif.rst_n) begin
          if (checks_armed && (vif.vin_ready !== 1'b0 || vif.vout_valid !== 1'b0))
            report_error("vin_ready or vout_valid high during core reset");
          vout_waiting = 1'b0;
        end else begin
          if (vout_waiting && !core_reset_seen) begin
            if (vif.vout_valid !== 1'b1)
              report_error("vout_valid dropped before the beat was accepted");
            else if (vif.vout_data !== vout_waiting_data)
              report_error("vout_data changed before the beat was accepted");
          end
          core_reset_seen = 1'b0;

          if (vif.vout_valid === 1'b1 && expect_queue.size() == 0)
            report_error("vout_valid high with no beat expected");

          if (vif.vout_valid === 1'b1 && vif.vout_ready && expect_queue.size() > 0) begin
            if (vif.vout_data !== expect_queue[0])
              report_error($sformatf("vertex %0d output %0d: got %s expected %s", expect_vertex[0],
                                     expect_attr[0], beat_text(vif.vout_data), beat_text(expect_queue[0])));
            void'(expect_queue.pop_front());
            void'(expect_vertex.pop_front());
            void'(expect_attr.pop_front());
            vout_accepted   = vout_accepted + 1;
            beats_checked   = beats_checked + 1;
            last_vout_cycle = cycle;
          end
          vout_waiting      = vif.vout_valid === 1'b1 && !vif.vout_ready;
          vout_waiting_data = vif.vout_data;
        end

        if (vout_hold)
          vif.vout_ready <= 1'b0;
        else if (vout_stall_percent > 0)
          vif.vout_ready <= !traffic_rng.chance(vout_stall_percent);
        else
          vif.vout_ready <= 1'b1;
      end
    endtask

    // -------------------------------------------------------------------------
    // Register port host
    // -------------------------------------------------------------------------
    bit ack_seen = 1'b0;
    bit req_seen = 1'b0;

    // The acknowledge may only rise for a request and fall after it
    task watch_port();
      forever begin
        @(posedge vif.pclk);
        if (!vif.prst_n) begin
          if (checks_armed && vif.reg_ack !== 1'b0)
            report_error("reg_ack high during peripheral reset");
          ack_seen = 1'b0;
          req_seen = 1'b0;
        end else begin
          if (vif.reg_ack === 1'b1 && !ack_seen && !req_seen)
            report_error("reg_ack rose without a request");
          if (vif.reg_ack === 1'b0 && ack_seen && req_seen)
            report_error("reg_ack fell while reg_req was high");
          ack_seen = vif.reg_ack === 1'b1;
          req_seen = vif.reg_req;
        end
      end
    endtask

    // An access cut by a peripheral reset returns with acked low
    task reg_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                    output logic [31:0] read_data, output bit acked);
      int waited;
      acked     = 1'b0;
      read_data = '0;
      vif.reg_write <= write;
      vif.reg_addr  <= address;
      vif.reg_wdata <= data;
      @(posedge vif.pclk);
      if (!vif.prst_n)
        return;
      vif.reg_req <= 1'b1;

      waited = 0;
      do begin
        @(posedge vif.pclk);
        if (!vif.prst_n) begin
          vif.reg_req <= 1'b0;
          return;
        end
        waited = waited + 1;
        if (waited > REG_TIMEOUT)
          fail_now($sformatf("no reg_ack for the access to %03h", address));
      end while (vif.reg_ack !== 1'b1);
      read_data = vif.reg_rdata;
      acked     = 1'b1;
      vif.reg_req <= 1'b0;

      waited = 0;
      do begin
        @(posedge vif.pclk);
        if (!vif.prst_n)
          return;
        waited = waited + 1;
        if (waited > REG_TIMEOUT)
          fail_now($sformatf("reg_ack stuck high after the access to %03h", address));
      end while (vif.reg_ack !== 1'b0);
    endtask

    task reg_write32(input logic [11:0] address, input logic [31:0] data);
      logic [31:0] unused;
      bit          acked;
      reg_access(1'b1, address, data, unused, acked);
      if (!acked)
        report_error($sformatf("write to %03h was not acknowledged", address));
    endtask

    task reg_read32(input logic [11:0] address, output logic [31:0] data);
      bit acked;
      reg_access(1'b0, address, '0, data, acked);
      if (!acked)
        report_error($sformatf("read of %03h was not acknowledged", address));
    endtask

    task expect_register(input logic [11:0] address, input logic [31:0] expected, input string what);
      logic [31:0] value;
      reg_read32(address, value);
      if (value !== expected)
        report_error($sformatf("%s: register %03h reads %08h, expected %08h", what, address, value, expected));
    endtask

    function logic [31:0] idle_status(logic [31:0] sticky);
      return (32'(num_regs) << 16) | sticky;
    endfunction

    // -------------------------------------------------------------------------
    // Stores
    // -------------------------------------------------------------------------
    task write_word(input int address, input word_t value);
      reg_write32(ADDR_IMEM | 12'(address << 1), value[31:0]);
      reg_write32(ADDR_IMEM | 12'(address << 1) | 12'd1, value[63:32]);
      model.write_word(address, value);
    endtask

    task load_program(input int base, input word_t words [$]);
      foreach (words[i])
        write_word(base + i, words[i]);
    endtask

    task write_constant(input int address, input beat_t value);
      for (int k = 0; k < 4; k++)
        reg_write32(ADDR_CONST | 12'(address << 2) | 12'(k), value[k*32 +: 32]);
      model.write_constant(address, value);
    endtask

    // -------------------------------------------------------------------------
    // Draws
    // -------------------------------------------------------------------------
    int  cfg_entry;
    int  cfg_in_base;
    int  cfg_in_count;
    int  cfg_out_base;
    int  cfg_out_count;
    int  draw_queued;
    int  draw_faults;
    bit  draw_fault_first;
    int  draw_cost;
    int  draw_cost_max;
    int  draw_size;

    task configure(input int entry, input int in_base, input int in_count,
                   input int out_base, input int out_count);
      cfg_entry     = entry;
      cfg_in_base   = in_base;
      cfg_in_count  = in_count;
      cfg_out_base  = out_base;
      cfg_out_count = out_count;
      reg_write32(ADDR_ENTRY, 32'(entry));
      reg_write32(ADDR_IN_MAP, 32'((in_count << 4) | in_base));
      reg_write32(ADDR_OUT_MAP, 32'((out_count << 4) | out_base));
      reg_write32(ADDR_ERROR_CLEAR, 32'hFE);
      draw_queued      = 0;
      draw_faults      = 0;
      draw_fault_first = 1'b0;
      draw_cost        = 0;
      draw_cost_max    = 0;
    endtask

    // Rough upper bound of a thread's cycles, for the progress checks
    function int thread_cost();
      return model.steps * 10 + model.jumps * 12 + 60;
    endfunction

    task queue_vertex(input beat_t inputs [16]);
      beat_t outputs [16];
      model.run_vertex(cfg_entry, cfg_in_base, cfg_in_count, cfg_out_base, cfg_out_count, inputs, outputs);
      if (model.invalid)
        fail_now($sformatf("test vertex is not valid for the model: %s", model.reason));
      if (model.fault) begin
        draw_faults = draw_faults + 1;
        if (draw_queued == 0)
          draw_fault_first = 1'b1;
      end
      draw_cost     = draw_cost + thread_cost();
      draw_cost_max = thread_cost() > draw_cost_max ? thread_cost() : draw_cost_max;
      for (int a = 0; a < cfg_out_count; a++) begin
        expect_queue.push_back(outputs[a]);
        expect_vertex.push_back(draw_queued);
        expect_attr.push_back(a);
      end
      for (int a = 0; a < cfg_in_count; a++)
        vin_queue.push_back(inputs[a]);
      draw_queued = draw_queued + 1;
    endtask

    task open_draw(input int vertices, input logic [15:0] upper = '0);
      vin_junk = 1'b0;
      @(posedge vif.clk);
      @(posedge vif.clk);
      draw_size       = vertices;
      vin_total       = longint'(vertices) * cfg_in_count;
      vin_accepted    = 0;
      vin_all_in      = 1'b0;
      first_vin_cycle = -1;
      vout_accepted   = 0;
      reg_write32(ADDR_DRAW, {upper, 16'(vertices)});
    endtask

    task wait_outputs(input int timeout_cycles);
      int waited;
      waited = 0;
      while (expect_queue.size() > 0) begin
        @(posedge vif.clk);
        waited = waited + 1;
        if (waited > timeout_cycles)
          fail_now($sformatf("draw stalled: %0d of %0d input beats taken, %0d output beats left",
                             vin_accepted, vin_total, expect_queue.size()));
      end
    endtask

    // The port's copy of STATUS may trail the last beat by a few cycles
    task wait_not_running(output logic [31:0] status);
      int polls;
      polls = 0;
      do begin
        reg_read32(ADDR_STATUS, status);
        polls = polls + 1;
      end while (status[STATUS_RUNNING] && polls < 8);
    endtask

    task finish_draw(input logic [31:0] sticky = '0, input int timeout_cycles = 0);
      logic [31:0] status;
      logic [3:0]  fault;
      if (timeout_cycles == 0)
        timeout_cycles = 4000 + draw_cost;
      wait_outputs(timeout_cycles);

      wait_not_running(status);
      fault = status[7:4];
      if (status[STATUS_RUNNING])
        report_error("STATUS.RUNNING still set after the last output beat");
      if ((status & ~32'hF0) !== idle_status(sticky))
        report_error($sformatf("STATUS after the draw reads %08h, expected %08h apart from FAULT",
                               status, idle_status(sticky)));
      if (draw_faults == 0 && fault != 4'h0)
        report_error($sformatf("STATUS.FAULT is %h with no faulting vertex", fault));
      if (draw_faults > 0 && fault == 4'h0)
        report_error("STATUS.FAULT is clear after a faulting vertex");
      if (draw_fault_first && !fault[0])
        report_error("STATUS.FAULT misses tile 0, which ran vertex 0");
      if (draw_size == 1 && draw_faults > 0 && fault != 4'h1)
        report_error($sformatf("STATUS.FAULT is %h for a single faulting vertex, expected 1", fault));
      expect_register(ADDR_VERTICES_OUT, 32'(draw_size), "VERTICES_OUT after the draw");
      expect_register(ADDR_DRAW, 32'(draw_size), "DRAW after the draw");
      vin_junk = 1'b1;
    endtask

    task run_queued(input int vertices, input logic [31:0] sticky = '0);
      open_draw(vertices);
      finish_draw(sticky);
    endtask

    // -------------------------------------------------------------------------
    // Test data
    // -------------------------------------------------------------------------
    function logic [31:0] random_fp32(int spread);
      logic [31:0] v;
      int          kind;
      kind = rng.range(0, 19);
      if (kind == 0)
        return SPECIAL_FP32[rng.range(0, SPECIAL_COUNT - 1)];
      if (kind == 1)
        return 32'h0;
      v = rng.next();
      v[30:23] = 8'(127 + rng.range(-spread, spread));
      if (kind == 2)
        v[6:0] = 7'h40;
      if (kind == 3)
        v[22:7] = 16'(rng.range(0, 3));
      return v;
    endfunction

    function beat_t random_beat(int spread);
      return {random_fp32(spread), random_fp32(spread), random_fp32(spread), random_fp32(spread)};
    endfunction

    function beat_t uniform_beat(real low, real high);
      return beat_from_reals(rng.uniform(low, high), rng.uniform(low, high),
                             rng.uniform(low, high), rng.uniform(low, high));
    endfunction

    function beat_t splat(real value);
      return beat_from_reals(value, value, value, value);
    endfunction

    // -------------------------------------------------------------------------
    // Transform-and-light program
    // -------------------------------------------------------------------------
    // Inputs R0 position, R1 normal, R2 base colour. Outputs R3 clip position,
    // R4 lit colour, R5 projected position with 1/w.
    task load_workload(input int base, input int constants);
      word_t words [$];
      words = {};
      words.push_back(asm_word(.vop(VOP_DP3), .vdst(6), .vmask(1), .ra(1), .caddr(constants + 4), .bsel(1)));
      words.push_back(asm_word(.vop(VOP_DP3), .vdst(6), .vmask(2), .ra(1), .caddr(constants + 5), .bsel(1)));
      words.push_back(asm_word(.vop(VOP_DP3), .vdst(6), .vmask(4), .ra(1), .caddr(constants + 6), .bsel(1)));
      words.push_back(asm_word(.vop(VOP_ADD), .vdst(2), .vmask(7), .ra(2), .caddr(constants + 11), .bsel(1)));
      words.push_back(asm_word(.vop(VOP_DP4), .vdst(3), .vmask(1), .ra(0), .caddr(constants + 0), .bsel(1)));
      words.push_back(asm_word(.vop(VOP_DP4), .vdst(3), .vmask(2), .ra(0), .caddr(constants + 1), .bsel(1)));
      words.push_back(asm_word(.vop(VOP_DP4), .vdst(3), .vmask(4), .ra(0), .caddr(constants + 2), .bsel(1)));
      words.push_back(asm_word(.vop(VOP_DP4), .vdst(3), .vmask(8), .ra(0), .caddr(constants + 3), .bsel(1)));
      words.push_back(asm_word(.vop(VOP_DP3), .vdst(7), .vmask(1), .ra(6), .rb(6)));
      words.push_back(asm_word(.vop(VOP_MOV), .vdst(4), .vmask(8), .ra(2), .rb(7),
                               .sop(SOP_RSQ), .sdst(7), .smask(2), .ssrc(1), .scomp(0)));
      words.push_back(asm_word(.vop(VOP_MUL), .vdst(6), .vmask(7), .ra(6), .rb(7), .swzb(swizzle_all(1))));
      words.push_back(asm_word(.vop(VOP_DP3), .vdst(7), .vmask(1), .ra(6), .rb(3), .caddr(constants + 7), .bsel(1),
                               .sop(SOP_RCP), .sdst(5), .smask(8), .ssrc(1), .scomp(3)));
      words.push_back(asm_word(.vop(VOP_MAX), .vdst(7), .vmask(1), .ra(7), .swza(swizzle_all(0)),
                               .caddr(constants + 8), .bsel(1)));
      words.push_back(asm_word(.vop(VOP_MUL), .vdst(5), .vmask(7), .ra(3), .rb(5), .swzb(swizzle_all(3))));
      words.push_back(asm_word(.vop(VOP_MAD), .vdst(4), .vmask(7), .ra(7), .rb(2), .swza(swizzle_all(0)),
                               .caddr(constants + 9), .bsel(1)));
      words.push_back(asm_word(.vop(VOP_MIN), .vdst(4), .vmask(7), .ra(4), .caddr(constants + 10), .bsel(1),
                               .flow(FLOW_END)));
      load_program(base, words);

      // Projection with view, normal matrix, light and material
      write_constant(constants + 0,  beat_from_reals(1.2, 0.0, 0.3, 0.1));
      write_constant(constants + 1,  beat_from_reals(0.0, 1.6, -0.2, 0.4));
      write_constant(constants + 2,  beat_from_reals(0.1, 0.2, -1.01, 2.5));
      write_constant(constants + 3,  beat_from_reals(0.05, -0.02, -0.3, 6.0));
      write_constant(constants + 4,  beat_from_reals(0.96, 0.0, 0.28, 0.0));
      write_constant(constants + 5,  beat_from_reals(0.0, 1.0, 0.0, 0.0));
      write_constant(constants + 6,  beat_from_reals(-0.28, 0.0, 0.96, 0.0));
      write_constant(constants + 7,  beat_from_reals(0.267, 0.534, 0.802, 0.0));
      write_constant(constants + 8,  splat(0.0));
      write_constant(constants + 9,  beat_from_reals(0.9, 0.85, 0.7, 1.0));
      write_constant(constants + 10, splat(1.0));
      write_constant(constants + 11, beat_from_reals(0.05, 0.05, 0.08, 0.0));
    endtask

    function void workload_vertex(output beat_t inputs [16]);
      real nx, ny, nz;
      for (int a = 0; a < 16; a++)
        inputs[a] = '0;
      nx = rng.uniform(-1.0, 1.0);
      ny = rng.uniform(-1.0, 1.0);
      nz = rng.uniform(-1.0, 1.0);
      inputs[0] = beat_from_reals(rng.uniform(-4.0, 4.0), rng.uniform(-4.0, 4.0), rng.uniform(-4.0, 4.0), 1.0);
      inputs[1] = beat_from_reals(nx, ny, nz, 0.0);
      inputs[2] = beat_from_reals(rng.uniform(0.0, 0.6), rng.uniform(0.0, 0.6), rng.uniform(0.0, 0.6), 1.0);
    endfunction

    task queue_workload(input int vertices);
      beat_t inputs [16];
      for (int v = 0; v < vertices; v++) begin
        workload_vertex(inputs);
        queue_vertex(inputs);
      end
    endtask

    // -------------------------------------------------------------------------
    // Workload
    // -------------------------------------------------------------------------
    task test_workload();
      real per_vertex;
      load_workload(0, 0);
      configure(0, 0, 3, 3, 3);
      queue_workload(WORKLOAD_VERTICES);
      run_queued(WORKLOAD_VERTICES);
      per_vertex = real'(last_vout_cycle - first_vin_cycle) / real'(WORKLOAD_VERTICES);
      $display("FIGURE cycles_per_vertex %0.2f", per_vertex);
      if (per_vertex > WORKLOAD_LIMIT)
        report_error($sformatf("%0.2f cycles per vertex, limit %0.1f", per_vertex, WORKLOAD_LIMIT));
    endtask

    // -------------------------------------------------------------------------
    // Random straight-line programs
    // -------------------------------------------------------------------------
    function int random_register();
      return rng.chance(85) ? rng.range(0, num_regs - 1) : rng.range(0, 15);
    endfunction

    function word_t random_word(int constant_list [$], bit last);
      int vdst;
      int vmask;
      int smask;
      int sdst;
      vdst  = random_register();
      vmask = rng.range(0, 15);
      smask = rng.chance(30) ? 0 : rng.range(1, 15);
      sdst  = rng.chance(50) ? vdst : random_register();
      if (rng.chance(25))
        smask = vmask | (1 << rng.range(0, 3));
      return asm_word(.vop(rng.range(0, 15)), .vdst(vdst), .vmask(vmask),
                      .ra(random_register()), .rb(random_register()),
                      .caddr(constant_list[rng.range(0, constant_list.size() - 1)]),
                      .swza(rng.range(0, 255)), .swzb(rng.range(0, 255)),
                      .nega(rng.range(0, 1)), .negb(rng.range(0, 1)), .bsel(rng.range(0, 1)),
                      .sop(rng.range(0, 3)), .sdst(sdst), .smask(smask),
                      .ssrc(rng.range(0, 1)), .scomp(rng.range(0, 3)),
                      .flow(last ? FLOW_END : (rng.chance(8) ? 7 : FLOW_NONE)));
    endfunction

    task test_random();
      word_t words [$];
      int    constant_list [$];
      int    length;
      int    base;
      int    spread;
      beat_t inputs [16];
      for (int p = 0; p < RANDOM_PROGRAMS; p++) begin
        length = rng.range(6, 30);
        base   = rng.range(0, 511 - length);
        spread = p == 0 ? 40 : rng.range(3, 12);
        constant_list = {};
        for (int c = 0; c < 10; c++) begin
          constant_list.push_back(rng.range(0, 511));
          write_constant(constant_list[c], random_beat(spread));
        end
        words = {};
        for (int i = 0; i < length; i++)
          words.push_back(random_word(constant_list, i == length - 1));
        load_program(base, words);
        configure(base, 0, num_regs, 0, num_regs);
        vin_gap_percent    = p == 2 ? 30 : 0;
        vout_stall_percent = p == 3 ? 30 : 0;
        for (int v = 0; v < RANDOM_VERTICES; v++) begin
          for (int a = 0; a < 16; a++)
            inputs[a] = random_beat(spread);
          queue_vertex(inputs);
        end
        run_queued(RANDOM_VERTICES);
      end
      vin_gap_percent    = 0;
      vout_stall_percent = 0;
    endtask

    // -------------------------------------------------------------------------
    // Arithmetic corners
    // -------------------------------------------------------------------------
    function logic [31:0] edge_fp32();
      int kind;
      kind = rng.range(0, 9);
      if (kind < 3)
        return SPECIAL_FP32[rng.range(0, SPECIAL_COUNT - 1)];
      if (kind < 7)
        return EDGE_FP32[rng.range(0, EDGE_COUNT - 1)];
      return random_fp32(kind == 9 ? 64 : 8);
    endfunction

    function beat_t edge_beat();
      return {edge_fp32(), edge_fp32(), edge_fp32(), edge_fp32()};
    endfunction

    // 1 + k ulp, for rounding ties
    function logic [31:0] near_one(int ulps, bit negative);
      return {negative, 8'd127, 16'(ulps), 7'd0};
    endfunction

    function logic [31:0] pow2(int exponent, bit negative);
      return {negative, 8'(127 + exponent), 23'd0};
    endfunction

    function logic [31:0] negate32(logic [31:0] v);
      return {~v[31], v[30:0]};
    endfunction

    function void arith_vertex(int kind, output beat_t inputs [16]);
      logic [31:0] a, b, c, d;
      for (int i = 0; i < 16; i++)
        inputs[i] = '0;
      case (kind)
        0: begin
          inputs[0] = edge_beat();
          inputs[1] = edge_beat();
          inputs[2] = edge_beat();
        end
        1: begin
          // Cancellation in a*b - a*b + c*d - c*d(1 + ulp)
          a = random_fp32(20);
          b = random_fp32(20);
          c = random_fp32(4);
          d = random_fp32(4);
          inputs[0] = {c, c, a, a};
          inputs[1] = {negate32(d) | 32'(rng.range(0, 1) << 7), d, negate32(b), b};
          inputs[2] = {negate32(a), c, negate32(a), a};
        end
        2: begin
          // Terms far apart
          inputs[0] = {pow2(rng.range(-40, 40), 0), random_fp32(3), pow2(-40, 1), pow2(40, 0)};
          inputs[1] = {random_fp32(3), pow2(rng.range(-30, 30), 1), pow2(40, 0), pow2(-20, 0)};
          inputs[2] = {pow2(rng.range(-60, 60), 0), random_fp32(30), near_one(rng.range(0, 9), 0), pow2(-29, 1)};
        end
        3: begin
          // Rounding ties in sums and products
          inputs[0] = {near_one(rng.range(0, 65535), 0), near_one(rng.range(0, 65535), 1),
                       near_one(rng.range(0, 65535), 0), near_one(rng.range(0, 65535), 0)};
          inputs[1] = {32'h3FC00000, pow2(-17, 0), 32'h3FC00000 | 32'(rng.range(0, 3) << 7), pow2(-17, rng.range(0, 1))};
          inputs[2] = {pow2(-17, 1), near_one(rng.range(0, 65535), 1), pow2(-17, 0), near_one(1, 0)};
        end
        4: begin
          // Saturation and flush
          inputs[0] = {32'h5FFFFF80, 32'h20800000, 32'hDFFFFF80, 32'h5F800000};
          inputs[1] = {32'h40000000, 32'h3F000000, 32'h5FFFFF80, 32'h3F800000 | 32'(rng.range(0, 255) << 7)};
          inputs[2] = {32'h5FFFFF80, 32'h20800000, 32'h3F800000, 32'hDF800000};
          if (rng.chance(50)) begin
            inputs[0] = {32'h20800000, 32'h21000000, 32'h5FFFFF80, 32'h20800000};
            inputs[1] = {32'h3F7FFF80, 32'hA0800000, 32'h5FFFFF80, 32'h3F000000};
          end
        end
        default: begin
          inputs[0] = random_beat(12);
          inputs[1] = random_beat(12);
          inputs[2] = random_beat(12);
        end
      endcase
    endfunction

    function void compare_vertex(output beat_t inputs [16]);
      logic [31:0] a, b;
      for (int i = 0; i < 16; i++)
        inputs[i] = '0;
      for (int k = 0; k < 4; k++) begin
        a = rng.chance(50) ? edge_fp32() : random_fp32(4);
        case (rng.range(0, 5))
          0:       b = a;
          1:       b = negate32(a);
          2:       b = a + 32'h80;
          3:       b = a - 32'h80;
          4:       b = rng.chance(50) ? 32'h80000000 : 32'h0;
          default: b = edge_fp32();
        endcase
        inputs[0][k*32 +: 32] = a;
        inputs[1][k*32 +: 32] = b;
      end
    endfunction

    function logic [31:0] scalar_fp32();
      logic [31:0] v;
      if (rng.chance(45))
        return SCALAR_FP32[rng.range(0, SCALAR_COUNT - 1)];
      v = rng.next();
      v[6:0]   = 7'd0;
      v[30:23] = rng.chance(20) ? 8'(rng.range(65, 191)) : 8'(127 + rng.range(-20, 7));
      return v;
    endfunction

    task test_arith();
      word_t words [$];
      beat_t inputs [16];

      // Sums and products
      words = {};
      words.push_back(asm_word(.vop(VOP_MUL), .vdst(3), .vmask(15), .ra(0), .rb(1)));
      words.push_back(asm_word(.vop(VOP_ADD), .vdst(4), .vmask(15), .ra(0), .rb(1)));
      words.push_back(asm_word(.vop(VOP_MAD), .vdst(5), .vmask(15), .ra(0), .rb(1), .caddr(20)));
      words.push_back(asm_word(.vop(VOP_MAD), .vdst(6), .vmask(15), .ra(0), .rb(2), .caddr(21), .bsel(1)));
      words.push_back(asm_word(.vop(VOP_DP4), .vdst(7), .vmask(1), .ra(0), .rb(1)));
      words.push_back(asm_word(.vop(VOP_DP3), .vdst(7), .vmask(2), .ra(0), .rb(2), .negb(1)));
      words.push_back(asm_word(.vop(VOP_DP4), .vdst(7), .vmask(4), .ra(1), .rb(2), .swza(swizzle_of(3, 2, 1, 0))));
      words.push_back(asm_word(.vop(VOP_DP3), .vdst(7), .vmask(8), .ra(2), .caddr(21), .bsel(1), .nega(1),
                               .flow(FLOW_END)));
      load_program(16, words);
      write_constant(20, {32'h00000000, 32'h2B800000, 32'hDFFFFF80, 32'h3F800000});
      write_constant(21, {32'h5FFFFF80, 32'h3F000000, 32'hBF800000, 32'h3F800000});
      configure(16, 0, 3, 3, 5);
      for (int v = 0; v < 60; v++) begin
        arith_vertex(v % 6, inputs);
        queue_vertex(inputs);
      end
      run_queued(60);

      write_constant(20, {32'h3F800000 | 32'(rng.range(0, 255) << 7), 32'hBF800080, 32'h53800000, 32'h34000000});
      write_constant(21, {32'h3F800080, 32'h2B800000, 32'h3F7FFF80, 32'hC0000000});
      configure(16, 0, 3, 3, 5);
      for (int v = 0; v < 36; v++) begin
        arith_vertex(v % 6, inputs);
        queue_vertex(inputs);
      end

      // MAD of R0.w by 1 + 2^-16 that nearly cancels R2.w. These leave a
      // carry out of the four lowest bits of the final add in the w lane.
      for (int v = 0; v < NEAR_CANCEL_COUNT; v++) begin
        arith_vertex(5, inputs);
        inputs[0][127:96] = fp24_to_fp32(NEAR_CANCEL_A[v]);
        inputs[2][127:96] = fp24_to_fp32(NEAR_CANCEL_C[v]);
        queue_vertex(inputs);
      end
      run_queued(36 + NEAR_CANCEL_COUNT);

      // Compares, MIN and MAX
      words = {};
      words.push_back(asm_word(.vop(VOP_MIN), .vdst(2), .vmask(15), .ra(0), .rb(1)));
      words.push_back(asm_word(.vop(VOP_MAX), .vdst(3), .vmask(15), .ra(0), .rb(1)));
      words.push_back(asm_word(.vop(VOP_SLT), .vdst(4), .vmask(15), .ra(0), .rb(1)));
      words.push_back(asm_word(.vop(VOP_SGE), .vdst(5), .vmask(15), .ra(0), .rb(1), .negb(1)));
      words.push_back(asm_word(.vop(VOP_SEQ), .vdst(6), .vmask(3), .ra(0), .rb(1)));
      words.push_back(asm_word(.vop(VOP_SNE), .vdst(6), .vmask(12), .ra(0), .rb(1)));
      words.push_back(asm_word(.vop(VOP_MIN), .vdst(7), .vmask(3), .ra(1), .rb(0), .nega(1), .negb(1)));
      words.push_back(asm_word(.vop(VOP_MAX), .vdst(7), .vmask(12), .ra(1), .rb(1), .negb(1)));
      words.push_back(asm_word(.vop(VOP_MOV), .vdst(1), .vmask(15), .ra(0), .nega(1), .swza(swizzle_of(1, 0, 3, 2)),
                               .flow(FLOW_END)));
      load_program(40, words);
      configure(40, 0, 2, 1, 7);
      for (int v = 0; v < 48; v++) begin
        compare_vertex(inputs);
        queue_vertex(inputs);
      end
      run_queued(48);

      // Scalar functions, with the scalar result kept over the vec4 one
      words = {};
      for (int f = 0; f < 4; f++)
        for (int k = 0; k < 4; k++)
          words.push_back(asm_word(.vop(k == 0 ? VOP_MOV : VOP_NOP), .vdst(7), .vmask(15), .ra(k < 2 ? 0 : 1),
                                   .rb(k < 2 ? 0 : 1), .sop(f), .sdst(2 + f), .smask(1 << k), .ssrc(k >= 2),
                                   .scomp(k)));
      words.push_back(asm_word(.vop(VOP_MUL), .vdst(6), .vmask(15), .ra(0), .rb(1),
                               .sop(SOP_EX2), .sdst(6), .smask(10), .ssrc(0), .scomp(2)));
      words.push_back(asm_word(.vop(VOP_ADD), .vdst(7), .vmask(7), .ra(0), .rb(1),
                               .sop(SOP_LG2), .sdst(7), .smask(6), .ssrc(1), .scomp(3), .flow(FLOW_END)));
      load_program(60, words);
      configure(60, 0, 2, 2, 6);
      for (int v = 0; v < 64; v++) begin
        for (int i = 0; i < 16; i++)
          inputs[i] = '0;
        for (int k = 0; k < 4; k++) begin
          inputs[0][k*32 +: 32] = scalar_fp32();
          inputs[1][k*32 +: 32] = scalar_fp32();
        end
        queue_vertex(inputs);
      end
      run_queued(64);
    endtask

    // -------------------------------------------------------------------------
    // Flow control
    // -------------------------------------------------------------------------
    task load_flow_constants();
      write_constant(140, splat(0.5));
      write_constant(141, beat_from_reals(1.0, 2.0, 3.0, 4.0));
      write_constant(142, beat_from_reals(0.75, 1.25, -0.5, 2.0));
      write_constant(143, beat_from_reals(0.5, 0.25, 0.125, 1.0));
      write_constant(144, beat_from_reals(1.5, -1.0, 0.25, 3.0));
      write_constant(145, splat(0.0));
      write_constant(146, splat(1.5));
      write_constant(147, splat(1.0));
    endtask

    // Branches, calls and nested loops. Inputs R0 and R1, outputs R2 to R5.
    task load_flow_program(input int base);
      word_t words [$];
      for (int i = 0; i < 48; i++)
        words.push_back(asm_word(.vop(VOP_MOV), .vdst(2), .vmask(15), .ra(7), .flow(FLOW_END)));
      words[0]  = asm_word(.vop(VOP_MOV), .vdst(6), .vmask(15), .ra(0), .flow(FLOW_BRA), .caddr(base + 40),
                           .swzb(condition_of(1, 1)));
      words[1]  = asm_word(.vop(VOP_SLT), .vdst(7), .vmask(15), .ra(0), .caddr(140), .bsel(1));
      words[2]  = asm_word(.vop(VOP_MOV), .vdst(2), .vmask(15), .ra(1), .flow(FLOW_BRA), .caddr(base + 4),
                           .swzb(condition_of(3, 1)));
      words[3]  = asm_word(.vop(VOP_MOV), .vdst(2), .vmask(15), .ra(0));
      words[4]  = asm_word(.vop(VOP_MOV), .vdst(3), .vmask(15), .ra(0));
      words[5]  = asm_word(.vop(VOP_MUL), .vdst(4), .vmask(15), .ra(0), .rb(1));
      words[6]  = asm_word(.vop(VOP_ADD), .vdst(5), .vmask(15), .ra(1), .caddr(141), .bsel(1));
      words[7]  = asm_word(.vop(VOP_MAD), .vdst(6), .vmask(3), .ra(0), .rb(1), .caddr(base + 11), .flow(FLOW_BRA),
                           .swzb(condition_of(0, 1)));
      words[8]  = asm_word(.vop(VOP_ADD), .vdst(2), .vmask(15), .ra(2), .caddr(141), .bsel(1));
      words[9]  = asm_word(.vop(VOP_MUL), .vdst(2), .vmask(15), .ra(2), .caddr(142), .bsel(1));
      words[10] = asm_word(.vop(VOP_ADD), .vdst(3), .vmask(1), .ra(3), .caddr(144), .bsel(1));
      words[11] = asm_word(.vop(VOP_ADD), .vdst(2), .vmask(15), .ra(2), .rb(2));
      words[12] = asm_word(.vop(VOP_NOP), .flow(FLOW_BRA), .caddr(base + 14), .swzb(condition_of(1, 0)));
      words[13] = asm_word(.vop(VOP_MUL), .vdst(3), .vmask(15), .ra(3), .caddr(142), .bsel(1));
      words[14] = asm_word(.vop(VOP_ADD), .vdst(6), .vmask(12), .ra(0), .caddr(base + 33), .bsel(1),
                           .flow(FLOW_CALL), .swzb(COND_ALWAYS));
      words[15] = asm_word(.vop(VOP_ADD), .vdst(4), .vmask(15), .ra(4), .rb(2));
      words[16] = asm_word(.flow(FLOW_LOOP), .swzb(2));
      words[17] = asm_word(.flow(FLOW_LOOP), .swzb(1));
      words[18] = asm_word(.vop(VOP_MAD), .vdst(5), .vmask(15), .ra(5), .rb(1), .caddr(143), .bsel(1));
      words[19] = asm_word(.vop(VOP_ADD), .vdst(5), .vmask(15), .ra(5), .rb(0));
      words[20] = asm_word(.vop(VOP_NOP), .flow(FLOW_CALL), .caddr(base + 33), .swzb(condition_of(2, 1)));
      words[21] = asm_word(.vop(VOP_ADD), .vdst(3), .vmask(2), .ra(3), .caddr(140), .bsel(1), .flow(FLOW_ENDLOOP));
      words[22] = asm_word(.vop(VOP_MUL), .vdst(4), .vmask(15), .ra(4), .caddr(143), .bsel(1));
      words[23] = asm_word(.vop(VOP_ADD), .vdst(6), .vmask(15), .ra(6), .rb(5), .flow(FLOW_ENDLOOP));
      words[24] = asm_word(.vop(VOP_NOP), .flow(FLOW_CALL), .caddr(base + 38), .swzb(condition_of(3, 1)));
      words[25] = asm_word(.vop(VOP_MUL), .vdst(2), .vmask(15), .ra(2), .rb(3));
      words[26] = asm_word(.vop(VOP_MAX), .vdst(3), .vmask(15), .ra(3), .rb(6));
      words[27] = asm_word(.vop(VOP_ADD), .vdst(3), .vmask(15), .ra(3), .caddr(141), .bsel(1), .flow(FLOW_END));
      // Subroutine at an odd address, calling one at an even address
      words[33] = asm_word(.vop(VOP_MUL), .vdst(4), .vmask(15), .ra(4), .caddr(143), .bsel(1));
      words[34] = asm_word(.vop(VOP_NOP), .flow(FLOW_CALL), .caddr(base + 36), .swzb(COND_ALWAYS));
      words[35] = asm_word(.vop(VOP_ADD), .vdst(4), .vmask(15), .ra(4), .rb(0), .flow(FLOW_RET));
      words[36] = asm_word(.vop(VOP_ADD), .vdst(4), .vmask(15), .ra(4), .caddr(144), .bsel(1));
      words[37] = asm_word(.vop(VOP_MUL), .vdst(5), .vmask(8), .ra(5), .caddr(143), .bsel(1), .flow(FLOW_RET));
      // Subroutine that changes the condition codes
      words[38] = asm_word(.vop(VOP_SGE), .vdst(7), .vmask(15), .ra(1), .caddr(140), .bsel(1));
      words[39] = asm_word(.vop(VOP_MAX), .vdst(3), .vmask(15), .ra(3), .rb(7), .flow(FLOW_RET));
      // Trap for a condition code left over from the last thread
      words[40] = asm_word(.vop(VOP_MUL), .vdst(2), .vmask(15), .ra(0), .caddr(144), .bsel(1));
      words[41] = asm_word(.vop(VOP_MOV), .vdst(3), .vmask(15), .ra(1));
      words[42] = asm_word(.vop(VOP_MOV), .vdst(4), .vmask(15), .ra(1));
      words[43] = asm_word(.vop(VOP_MOV), .vdst(5), .vmask(15), .ra(0), .flow(FLOW_END));
      load_program(base, words);
    endtask

    // One-word loop body and the longest count
    task load_long_loop(input int base);
      word_t words [$];
      words = {};
      words.push_back(asm_word(.vop(VOP_MOV), .vdst(2), .vmask(15), .ra(0)));
      words.push_back(asm_word(.vop(VOP_MOV), .vdst(3), .vmask(15), .ra(1), .flow(FLOW_LOOP), .swzb(255)));
      words.push_back(asm_word(.vop(VOP_MAD), .vdst(2), .vmask(15), .ra(2), .rb(1), .caddr(143), .bsel(1),
                               .flow(FLOW_ENDLOOP)));
      words.push_back(asm_word(.flow(FLOW_LOOP), .swzb(0)));
      words.push_back(asm_word(.vop(VOP_ADD), .vdst(3), .vmask(15), .ra(3), .rb(2), .flow(FLOW_ENDLOOP)));
      words.push_back(asm_word(.vop(VOP_MUL), .vdst(3), .vmask(15), .ra(3), .caddr(142), .bsel(1), .flow(FLOW_END)));
      load_program(base, words);
    endtask

    // ENDLOOP pops a CALL entry and RET returns to the top of a loop, since
    // CALL and LOOP share the stack. Inputs R0 and R1, outputs R2 and R3.
    task load_shared_stack(input int base);
      word_t words [$];
      for (int i = 0; i < 16; i++)
        words.push_back(asm_word(.flow(FLOW_END)));
      words[0]  = asm_word(.vop(VOP_MUL), .vdst(6), .vmask(15), .ra(0), .caddr(145), .bsel(1));
      words[1]  = asm_word(.vop(VOP_MOV), .vdst(3), .vmask(15), .ra(1));
      words[2]  = asm_word(.vop(VOP_MOV), .vdst(2), .vmask(15), .ra(0), .flow(FLOW_LOOP), .swzb(3));
      words[3]  = asm_word(.vop(VOP_ADD), .vdst(6), .vmask(15), .ra(6), .caddr(147), .bsel(1));
      words[4]  = asm_word(.vop(VOP_SGE), .vdst(7), .vmask(1), .ra(6), .caddr(146), .bsel(1));
      words[5]  = asm_word(.vop(VOP_ADD), .vdst(2), .vmask(15), .ra(2), .rb(1), .flow(FLOW_BRA), .caddr(base + 9),
                           .swzb(condition_of(0, 1)));
      words[6]  = asm_word(.flow(FLOW_CALL), .caddr(base + 12), .swzb(COND_ALWAYS));
      words[7]  = asm_word(.vop(VOP_ADD), .vdst(3), .vmask(15), .ra(3), .rb(0), .flow(FLOW_RET));
      words[9]  = asm_word(.vop(VOP_MUL), .vdst(3), .vmask(15), .ra(3), .caddr(142), .bsel(1), .flow(FLOW_END));
      words[12] = asm_word(.vop(VOP_MUL), .vdst(2), .vmask(15), .ra(2), .caddr(143), .bsel(1));
      words[13] = asm_word(.vop(VOP_ADD), .vdst(3), .vmask(15), .ra(3), .rb(2), .flow(FLOW_ENDLOOP));
      words[14] = asm_word(.vop(VOP_ADD), .vdst(3), .vmask(15), .ra(3), .rb(1));
      words[15] = asm_word(.flow(FLOW_BRA), .caddr(base + 7), .swzb(COND_ALWAYS));
      load_program(base, words);
    endtask

    // Loops of several counts in a row
    task load_loop_counts(input int base);
      word_t words [$];
      words = {};
      words.push_back(asm_word(.vop(VOP_MOV), .vdst(2), .vmask(15), .ra(0), .flow(FLOW_LOOP), .swzb(4)));
      words.push_back(asm_word(.vop(VOP_ADD), .vdst(2), .vmask(15), .ra(2), .rb(1), .flow(FLOW_ENDLOOP)));
      words.push_back(asm_word(.vop(VOP_MOV), .vdst(3), .vmask(15), .ra(1), .flow(FLOW_LOOP), .swzb(6)));
      words.push_back(asm_word(.vop(VOP_ADD), .vdst(3), .vmask(15), .ra(3), .rb(0), .flow(FLOW_ENDLOOP)));
      words.push_back(asm_word(.flow(FLOW_LOOP), .swzb(12)));
      words.push_back(asm_word(.vop(VOP_ADD), .vdst(2), .vmask(15), .ra(2), .rb(0), .flow(FLOW_ENDLOOP)));
      words.push_back(asm_word(.flow(FLOW_LOOP), .swzb(100)));
      words.push_back(asm_word(.vop(VOP_ADD), .vdst(3), .vmask(15), .ra(3), .rb(1), .flow(FLOW_ENDLOOP)));
      words.push_back(asm_word(.flow(FLOW_LOOP), .swzb(128)));
      words.push_back(asm_word(.vop(VOP_ADD), .vdst(2), .vmask(3), .ra(2), .caddr(144), .bsel(1)));
      words.push_back(asm_word(.flow(FLOW_ENDLOOP)));
      words.push_back(asm_word(.flow(FLOW_END)));
      load_program(base, words);
    endtask

    // END reached by a branch, followed by words of a longer program
    task load_end_target(input int base, input int target);
      word_t words [$];
      words = {};
      words.push_back(asm_word(.vop(VOP_MUL), .vdst(2), .vmask(15), .ra(0), .caddr(150), .bsel(1)));
      words.push_back(asm_word(.vop(VOP_ADD), .vdst(3), .vmask(15), .ra(0), .caddr(151), .bsel(1)));
      words.push_back(asm_word(.vop(VOP_MOV), .vdst(4), .vmask(15), .ra(1), .flow(FLOW_BRA), .caddr(base + target),
                               .swzb(COND_ALWAYS)));
      while (words.size() < target)
        words.push_back(asm_word(.vop(VOP_MUL), .vdst(2), .vmask(15), .ra(1), .caddr(152), .bsel(1)));
      words.push_back(asm_word(.vop(VOP_MAD), .vdst(4), .vmask(15), .ra(0), .rb(1), .caddr(153), .bsel(1),
                               .flow(FLOW_END)));
      // The longer program starts here
      words.push_back(asm_word(.vop(VOP_MUL), .vdst(5), .vmask(15), .ra(0), .caddr(154), .bsel(1)));
      words.push_back(asm_word(.vop(VOP_ADD), .vdst(2), .vmask(15), .ra(1), .caddr(155), .bsel(1)));
      words.push_back(asm_word(.vop(VOP_MAD), .vdst(3), .vmask(15), .ra(0), .rb(1), .caddr(156)));
      words.push_back(asm_word(.vop(VOP_MUL), .vdst(4), .vmask(15), .ra(1), .caddr(157), .bsel(1)));
      words.push_back(asm_word(.vop(VOP_ADD), .vdst(5), .vmask(15), .ra(5), .caddr(158), .bsel(1)));
      words.push_back(asm_word(.vop(VOP_MAD), .vdst(2), .vmask(15), .ra(2), .rb(0), .caddr(159)));
      words.push_back(asm_word(.vop(VOP_MUL), .vdst(3), .vmask(15), .ra(3), .caddr(150), .bsel(1), .flow(FLOW_END)));
      load_program(base, words);
    endtask

    // Two inputs, R0 in low..high and R1 in -2..2
    task queue_flow_vertices(input int vertices, input real low, input real high);
      beat_t inputs [16];
      for (int v = 0; v < vertices; v++) begin
        for (int i = 0; i < 16; i++)
          inputs[i] = '0;
        inputs[0] = uniform_beat(low, high);
        inputs[1] = uniform_beat(-2.0, 2.0);
        queue_vertex(inputs);
      end
    endtask

    task run_flow_draw(input int entry, input int out_base, input int out_count, input int vertices,
                       input real low, input real high);
      configure(entry, 0, 2, out_base, out_count);
      queue_flow_vertices(vertices, low, high);
      run_queued(vertices);
    endtask

    task test_flow();
      word_t words [$];

      load_flow_constants();
      for (int c = 150; c < 160; c++)
        write_constant(c, uniform_beat(-3.0, 3.0));

      // Branches, calls and loops, with diverging vertices
      load_flow_program(64);
      run_flow_draw(64, 2, 4, 24, -1.0, 1.5);
      load_flow_program(129);
      run_flow_draw(129, 2, 4, 8, -1.0, 1.5);

      load_long_loop(200);
      run_flow_draw(200, 2, 2, 5, -1.0, 1.0);
      load_shared_stack(260);
      run_flow_draw(260, 2, 2, 6, -1.0, 1.0);
      load_shared_stack(277);
      run_flow_draw(277, 2, 2, 4, -1.0, 1.0);
      load_loop_counts(180);
      run_flow_draw(180, 2, 2, 4, -1.0, 1.0);

      // END as a branch target at an odd and an even address
      load_end_target(220, 5);
      run_flow_draw(220, 2, 3, 10, -2.0, 2.0);
      run_flow_draw(226, 2, 4, 6, -2.0, 2.0);
      run_flow_draw(220, 2, 3, 6, -2.0, 2.0);
      load_end_target(240, 4);
      run_flow_draw(240, 2, 3, 9, -2.0, 2.0);
      run_flow_draw(245, 2, 4, 5, -2.0, 2.0);

      // Push onto a full stack by CALL
      words = {};
      words.push_back(asm_word(.vop(VOP_MOV), .vdst(2), .vmask(15), .ra(0), .flow(FLOW_CALL), .caddr(302),
                               .swzb(COND_ALWAYS)));
      words.push_back(asm_word(.flow(FLOW_END)));
      words.push_back(asm_word(.vop(VOP_ADD), .vdst(3), .vmask(15), .ra(0), .rb(1), .flow(FLOW_CALL), .caddr(304),
                               .swzb(COND_ALWAYS)));
      words.push_back(asm_word(.flow(FLOW_RET)));
      words.push_back(asm_word(.vop(VOP_MUL), .vdst(4), .vmask(15), .ra(0), .rb(1), .flow(FLOW_CALL), .caddr(306),
                               .swzb(COND_ALWAYS)));
      words.push_back(asm_word(.flow(FLOW_RET)));
      words.push_back(asm_word(.vop(VOP_MOV), .vdst(5), .vmask(15), .ra(1), .flow(FLOW_CALL), .caddr(308),
                               .swzb(COND_ALWAYS)));
      words.push_back(asm_word(.flow(FLOW_RET)));
      words.push_back(asm_word(.vop(VOP_MOV), .vdst(5), .vmask(3), .ra(0), .flow(FLOW_CALL), .caddr(310),
                               .swzb(condition_of(0, 1))));
      words.push_back(asm_word(.vop(VOP_ADD), .vdst(4), .vmask(3), .ra(4), .rb(0), .flow(FLOW_CALL), .caddr(310),
                               .swzb(COND_ALWAYS)));
      words.push_back(asm_word(.vop(VOP_MOV), .vdst(2), .vmask(15), .ra(1), .flow(FLOW_END)));
      load_program(300, words);
      run_flow_draw(300, 2, 4, 1, -1.0, 1.0);
      run_flow_draw(300, 2, 4, 6, -1.0, 1.0);

      // Push onto a full stack by LOOP
      words = {};
      words.push_back(asm_word(.vop(VOP_MOV), .vdst(2), .vmask(15), .ra(0), .flow(FLOW_LOOP), .swzb(1)));
      words.push_back(asm_word(.vop(VOP_MOV), .vdst(3), .vmask(15), .ra(1), .flow(FLOW_LOOP), .swzb(1)));
      words.push_back(asm_word(.vop(VOP_NOP), .flow(FLOW_CALL), .caddr(324), .swzb(COND_ALWAYS)));
      words.push_back(asm_word(.flow(FLOW_END)));
      words.push_back(asm_word(.vop(VOP_MUL), .vdst(4), .vmask(15), .ra(0), .rb(0), .flow(FLOW_LOOP), .swzb(3)));
      words.push_back(asm_word(.vop(VOP_ADD), .vdst(3), .vmask(15), .ra(3), .rb(0), .flow(FLOW_LOOP), .swzb(3)));
      words.push_back(asm_word(.vop(VOP_MOV), .vdst(2), .vmask(15), .ra(1), .flow(FLOW_END)));
      load_program(320, words);
      run_flow_draw(320, 2, 3, 1, -1.0, 1.0);

      // RET on an empty stack
      words = {};
      words.push_back(asm_word(.vop(VOP_MUL), .vdst(2), .vmask(15), .ra(0), .rb(1)));
      words.push_back(asm_word(.vop(VOP_ADD), .vdst(3), .vmask(15), .ra(0), .caddr(142), .bsel(1), .flow(FLOW_RET)));
      words.push_back(asm_word(.vop(VOP_MOV), .vdst(2), .vmask(15), .ra(1), .flow(FLOW_END)));
      load_program(341, words);
      run_flow_draw(341, 2, 2, 1, -1.0, 1.0);

      // ENDLOOP on an empty stack after a finished loop
      words = {};
      words.push_back(asm_word(.vop(VOP_MOV), .vdst(2), .vmask(15), .ra(0), .flow(FLOW_LOOP), .swzb(1)));
      words.push_back(asm_word(.vop(VOP_ADD), .vdst(2), .vmask(15), .ra(2), .rb(1), .flow(FLOW_ENDLOOP)));
      words.push_back(asm_word(.vop(VOP_MUL), .vdst(3), .vmask(15), .ra(2), .caddr(143), .bsel(1),
                               .flow(FLOW_ENDLOOP)));
      words.push_back(asm_word(.vop(VOP_MOV), .vdst(2), .vmask(15), .ra(1), .flow(FLOW_END)));
      load_program(350, words);
      run_flow_draw(350, 2, 2, 1, -1.0, 1.0);

      // Past the end of the store, once after a loop and once straight
      words = {};
      words.push_back(asm_word(.vop(VOP_MOV), .vdst(2), .vmask(15), .ra(0)));
      words.push_back(asm_word(.vop(VOP_MOV), .vdst(3), .vmask(15), .ra(1), .flow(FLOW_LOOP), .swzb(1)));
      words.push_back(asm_word(.vop(VOP_ADD), .vdst(2), .vmask(15), .ra(2), .rb(1)));
      words.push_back(asm_word(.vop(VOP_MUL), .vdst(4), .vmask(15), .ra(2), .caddr(143), .bsel(1),
                               .flow(FLOW_ENDLOOP)));
      load_program(508, words);
      run_flow_draw(508, 2, 3, 1, -1.0, 1.0);
      write_word(511, asm_word(.vop(VOP_MUL), .vdst(3), .vmask(15), .ra(0), .rb(1),
                               .sop(SOP_RCP), .sdst(2), .smask(15), .ssrc(1), .scomp(2)));
      run_flow_draw(511, 2, 2, 1, -1.0, 1.0);
      write_word(510, asm_word(.vop(VOP_ADD), .vdst(2), .vmask(15), .ra(0), .rb(1)));
      run_flow_draw(510, 2, 2, 3, -1.0, 1.0);

      // A lone END word with only a scalar write, at the last address, so
      // that no other word or pair keeps the tile busy
      write_word(511, asm_word(.ra(1), .sop(SOP_RCP), .sdst(2), .smask(15), .scomp(2), .flow(FLOW_END)));
      run_flow_draw(511, 2, 1, 8, -1.0, 1.0);

      // Fault flags are cleared for the next thread
      run_flow_draw(64, 2, 4, 8, -1.0, 1.5);
    endtask

    // -------------------------------------------------------------------------
    // Constant bank conflicts
    // -------------------------------------------------------------------------
    // Two paths with loops of one period. Path A reads constants 300, 304 and
    // 306, path B 310, 312 and 314, all on bank 0, and both read 302 and 308.
    task load_conflict_program(input int base, input int count);
      word_t words [$];
      for (int i = 0; i < 32; i++)
        words.push_back(asm_word(.flow(FLOW_END)));
      words[0]  = asm_word(.vop(VOP_SLT), .vdst(5), .vmask(1), .ra(0), .caddr(301), .bsel(1));
      words[1]  = asm_word(.vop(VOP_MOV), .vdst(2), .vmask(15), .ra(1));
      words[2]  = asm_word(.vop(VOP_MOV), .vdst(3), .vmask(15), .ra(1));
      words[3]  = asm_word(.vop(VOP_MOV), .vdst(4), .vmask(15), .ra(0));
      words[4]  = asm_word(.vop(VOP_NOP), .flow(FLOW_BRA), .caddr(base + 14), .swzb(condition_of(0, 1)));
      words[5]  = asm_word(.flow(FLOW_LOOP), .swzb(count - 1));
      words[6]  = asm_word(.vop(VOP_MAD), .vdst(2), .vmask(15), .ra(2), .rb(1), .caddr(300), .bsel(1));
      words[7]  = asm_word(.vop(VOP_ADD), .vdst(3), .vmask(15), .ra(3), .caddr(302), .bsel(1));
      words[8]  = asm_word(.vop(VOP_MUL), .vdst(4), .vmask(15), .ra(4), .caddr(304), .bsel(1), .flow(FLOW_ENDLOOP));
      words[9]  = asm_word(.vop(VOP_ADD), .vdst(2), .vmask(15), .ra(2), .caddr(303), .bsel(1));
      words[10] = asm_word(.vop(VOP_NOP), .flow(FLOW_CALL), .caddr(base + 24), .swzb(COND_ALWAYS));
      words[11] = asm_word(.vop(VOP_ADD), .vdst(2), .vmask(15), .ra(2), .caddr(306), .bsel(1));
      words[12] = asm_word(.vop(VOP_MAD), .vdst(3), .vmask(15), .ra(3), .rb(2), .caddr(308), .bsel(1),
                           .flow(FLOW_END));
      words[14] = asm_word(.flow(FLOW_LOOP), .swzb(count - 1));
      words[15] = asm_word(.vop(VOP_MAD), .vdst(2), .vmask(15), .ra(2), .rb(1), .caddr(310), .bsel(1));
      words[16] = asm_word(.vop(VOP_ADD), .vdst(3), .vmask(15), .ra(3), .caddr(302), .bsel(1));
      words[17] = asm_word(.vop(VOP_MUL), .vdst(4), .vmask(15), .ra(4), .caddr(312), .bsel(1), .flow(FLOW_ENDLOOP));
      words[18] = asm_word(.vop(VOP_ADD), .vdst(2), .vmask(15), .ra(2), .caddr(305), .bsel(1));
      words[19] = asm_word(.vop(VOP_NOP), .flow(FLOW_CALL), .caddr(base + 24), .swzb(COND_ALWAYS));
      words[20] = asm_word(.vop(VOP_ADD), .vdst(2), .vmask(15), .ra(2), .caddr(314), .bsel(1));
      words[21] = asm_word(.vop(VOP_MAD), .vdst(3), .vmask(15), .ra(3), .rb(2), .caddr(308), .bsel(1),
                           .flow(FLOW_END));
      words[24] = asm_word(.vop(VOP_MUL), .vdst(2), .vmask(15), .ra(2), .caddr(316), .bsel(1));
      words[25] = asm_word(.vop(VOP_ADD), .vdst(4), .vmask(15), .ra(4), .caddr(318), .bsel(1), .flow(FLOW_RET));
      load_program(base, words);
    endtask

    // Independent words that each read another constant of bank 0
    task load_bank_stream(input int base);
      word_t words [$];
      words = {};
      words.push_back(asm_word(.vop(VOP_MOV), .vdst(2), .vmask(15), .ra(1)));
      words.push_back(asm_word(.vop(VOP_MOV), .vdst(3), .vmask(15), .ra(1)));
      words.push_back(asm_word(.vop(VOP_MOV), .vdst(4), .vmask(15), .ra(0), .flow(FLOW_LOOP), .swzb(5)));
      for (int i = 0; i < 9; i++)
        words.push_back(asm_word(.vop(VOP_MAD), .vdst(5 + i % 3), .vmask(15), .ra(0), .rb(1),
                                 .caddr(320 + 2 * i), .bsel(1)));
      words.push_back(asm_word(.vop(VOP_ADD), .vdst(2), .vmask(15), .ra(2), .rb(5)));
      words.push_back(asm_word(.vop(VOP_ADD), .vdst(3), .vmask(15), .ra(3), .rb(6)));
      words.push_back(asm_word(.vop(VOP_ADD), .vdst(4), .vmask(15), .ra(4), .rb(7), .flow(FLOW_ENDLOOP)));
      words.push_back(asm_word(.vop(VOP_MUL), .vdst(2), .vmask(15), .ra(2), .caddr(320), .bsel(1), .flow(FLOW_END)));
      load_program(base, words);
    endtask

    task run_conflict_draw(input int entry, input int vertices, input real low, input real high);
      beat_t  inputs [16];
      longint bound;
      longint taken;
      configure(entry, 0, 2, 2, 3);
      for (int v = 0; v < vertices; v++) begin
        for (int i = 0; i < 16; i++)
          inputs[i] = '0;
        inputs[0] = uniform_beat(low, high);
        inputs[1] = uniform_beat(-1.0, 1.0);
        queue_vertex(inputs);
      end
      bound = longint'(draw_cost / 4 + 2 * draw_cost_max + 200);
      run_queued(vertices);
      taken = last_vout_cycle - first_vin_cycle;
      $display("conflicts: entry %0d, %0d vertices in %0d cycles, bound %0d", entry, vertices, taken, bound);
      if (taken > bound)
        report_error($sformatf("draw took %0d cycles, bound %0d", taken, bound));
    endtask

    task test_conflicts();
      write_constant(300, splat(0.5));
      write_constant(301, splat(0.0));
      for (int c = 302; c < 340; c++)
        write_constant(c, uniform_beat(0.5, 1.25));

      load_conflict_program(400, 12);
      run_conflict_draw(400, 24, -1.0, 1.0);
      run_conflict_draw(400, 8, 0.5, 1.0);
      run_conflict_draw(400, 8, -1.0, -0.5);
      load_conflict_program(433, 5);
      run_conflict_draw(433, 16, -1.0, 1.0);
      load_bank_stream(470);
      run_conflict_draw(470, 12, -1.0, 1.0);
    endtask

    // -------------------------------------------------------------------------
    // Register port
    // -------------------------------------------------------------------------
    task expect_status(input logic [31:0] expected, input string what);
      expect_register(ADDR_STATUS, expected, what);
    endtask

    task bad_settings(input int in_base, input int in_count, input int out_base, input int out_count);
      logic [31:0] status;
      reg_write32(ADDR_IN_MAP, 32'((in_count << 4) | in_base));
      reg_write32(ADDR_OUT_MAP, 32'((out_count << 4) | out_base));
      reg_write32(ADDR_DRAW, 32'd5);
      reg_read32(ADDR_STATUS, status);
      if (status !== idle_status(STICKY_ERR_SETTINGS))
        report_error($sformatf("DRAW with IN_MAP %0d+%0d, OUT_MAP %0d+%0d: STATUS %08h, expected %08h",
                               in_base, in_count, out_base, out_count, status, idle_status(STICKY_ERR_SETTINGS)));
      repeat (20) @(posedge vif.clk);
      reg_write32(ADDR_ERROR_CLEAR, STICKY_ERR_SETTINGS);
      expect_status(idle_status(0), "after clearing ERR_SETTINGS");
    endtask

    task dropped_write(input logic [11:0] address, input logic [31:0] data, input string what);
      logic [31:0] status;
      reg_write32(ADDR_ERROR_CLEAR, STICKY_ERR_WRITE);
      reg_write32(address, data);
      reg_read32(ADDR_STATUS, status);
      if (status[STATUS_ERR_WRITE] !== 1'b1 || status[STATUS_RUNNING] !== 1'b1)
        report_error($sformatf("%s during a draw: STATUS %08h, expected RUNNING and ERR_WRITE", what, status));
    endtask

    task test_regport();
      word_t       words [$];
      beat_t       inputs [16];
      logic [31:0] value;
      int          base;

      // Reset values and unmapped addresses
      expect_status(idle_status(0), "STATUS after reset");
      expect_register(ADDR_ENTRY, 0, "ENTRY after reset");
      expect_register(ADDR_IN_MAP, 0, "IN_MAP after reset");
      expect_register(ADDR_OUT_MAP, 0, "OUT_MAP after reset");
      expect_register(ADDR_DRAW, 0, "DRAW after reset");
      expect_register(ADDR_ERROR_CLEAR, 0, "ERROR_CLEAR");
      expect_register(ADDR_VERTICES_OUT, 0, "VERTICES_OUT after reset");
      expect_register(12'h007, 0, "unmapped");
      expect_register(12'h3FF, 0, "unmapped");
      expect_register(12'h5A3, 0, "IMEM read");
      expect_register(12'hC02, 0, "CONST read");

      // Read-only and unmapped writes are ignored
      reg_write32(ADDR_STATUS, 32'hFFFFFFFF);
      reg_write32(ADDR_VERTICES_OUT, 32'hFFFFFFFF);
      reg_write32(12'h007, 32'hFFFFFFFF);
      reg_write32(12'h3FF, 32'hFFFFFFFF);
      expect_status(idle_status(0), "STATUS after writes to read-only and unmapped addresses");
      expect_register(ADDR_VERTICES_OUT, 0, "VERTICES_OUT after a write");
      expect_register(12'h007, 0, "unmapped after a write");

      // Settings registers, walking one and all ones
      for (int b = 0; b < 10; b++) begin
        value = b < 9 ? (32'd1 << b) : 32'hFFFFFFFF;
        reg_write32(ADDR_ENTRY, value);
        reg_write32(ADDR_IN_MAP, ~value ^ 32'(b));
        reg_write32(ADDR_OUT_MAP, value ^ 32'h0AA);
        expect_register(ADDR_ENTRY, value & 32'h1FF, "ENTRY");
        expect_register(ADDR_IN_MAP, (~value ^ 32'(b)) & 32'h1FF, "IN_MAP");
        expect_register(ADDR_OUT_MAP, (value ^ 32'h0AA) & 32'h1FF, "OUT_MAP");
      end
      expect_status(idle_status(0), "STATUS after settings writes");

      // Held low half and held components
      words = {};
      words.push_back(asm_word(.vop(VOP_MUL), .vdst(2), .vmask(15), .ra(0), .caddr(9), .bsel(1)));
      words.push_back(asm_word(.vop(VOP_ADD), .vdst(3), .vmask(15), .ra(0), .caddr(9), .bsel(1)));
      words.push_back(asm_word(.vop(VOP_MAD), .vdst(4), .vmask(15), .ra(1), .rb(0), .caddr(10), .bsel(1)));
      words.push_back(asm_word(.vop(VOP_MUL), .vdst(5), .vmask(15), .ra(1), .caddr(11), .bsel(1), .flow(FLOW_END)));
      if (words[0][31:0] != words[1][31:0])
        fail_now("held-half words differ in the low half");
      reg_write32(ADDR_IMEM | 12'(20 << 1), words[0][31:0]);
      reg_write32(ADDR_IMEM | 12'(20 << 1) | 12'd1, words[0][63:32]);
      reg_write32(ADDR_IMEM | 12'(21 << 1) | 12'd1, words[1][63:32]);
      model.write_word(20, words[0]);
      model.write_word(21, words[1]);
      write_word(22, words[2]);
      write_word(23, words[3]);
      write_constant(9, beat_from_reals(1.5, -2.0, 0.25, 3.0));
      write_constant(10, beat_from_reals(0.5, 0.75, -1.0, 2.0));
      reg_write32(ADDR_CONST | 12'(11 << 2) | 12'd3, 32'h40800000);
      model.write_constant(11, beat_from_reals(0.5, 0.75, -1.0, 4.0));
      configure(20, 0, 2, 2, 4);
      for (int v = 0; v < 6; v++) begin
        for (int i = 0; i < 16; i++)
          inputs[i] = '0;
        inputs[0] = uniform_beat(-2.0, 2.0);
        inputs[1] = uniform_beat(-2.0, 2.0);
        queue_vertex(inputs);
      end
      run_queued(6);

      // Every tile, so both instruction copies, runs a faulting thread
      words = {};
      words.push_back(asm_word(.vop(VOP_MUL), .vdst(1), .vmask(15), .ra(0), .caddr(30), .bsel(1)));
      for (int i = 0; i < 20; i++)
        words.push_back(asm_word(.vop(VOP_MAD), .vdst(1), .vmask(15), .ra(1), .rb(0), .caddr(31 + i % 2), .bsel(1)));
      words.push_back(asm_word(.vop(VOP_ADD), .vdst(1), .vmask(15), .ra(1), .rb(0), .flow(FLOW_RET)));
      load_program(100, words);
      write_constant(30, splat(0.5));
      write_constant(31, splat(0.75));
      write_constant(32, splat(-0.5));
      configure(100, 0, 1, 1, 1);
      for (int v = 0; v < 8; v++) begin
        for (int i = 0; i < 16; i++)
          inputs[i] = '0;
        inputs[0] = uniform_beat(-2.0, 2.0);
        queue_vertex(inputs);
      end
      run_queued(8);
      expect_status(idle_status(32'hF0), "STATUS after a faulting thread on every tile");
      reg_write32(ADDR_ERROR_CLEAR, 32'h10);
      expect_status(idle_status(32'hE0), "STATUS after clearing the fault of tile 0");
      reg_write32(ADDR_ERROR_CLEAR, 32'h60);
      expect_status(idle_status(32'h80), "STATUS after clearing the faults of tiles 1 and 2");
      reg_write32(ADDR_ERROR_CLEAR, 32'h80);
      expect_status(idle_status(0), "STATUS after clearing every fault");

      // Writes during a draw are dropped
      base = 120;
      words = {};
      words.push_back(asm_word(.vop(VOP_MOV), .vdst(2), .vmask(15), .ra(0)));
      words.push_back(asm_word(.vop(VOP_MOV), .vdst(3), .vmask(15), .ra(1), .flow(FLOW_LOOP), .swzb(9)));
      words.push_back(asm_word(.vop(VOP_MAD), .vdst(2), .vmask(15), .ra(2), .rb(1), .caddr(40), .bsel(1)));
      words.push_back(asm_word(.vop(VOP_MAD), .vdst(3), .vmask(15), .ra(3), .rb(2), .caddr(41), .bsel(1),
                               .flow(FLOW_ENDLOOP)));
      words.push_back(asm_word(.vop(VOP_ADD), .vdst(2), .vmask(15), .ra(2), .caddr(42), .bsel(1), .flow(FLOW_END)));
      load_program(base, words);
      write_constant(40, splat(0.5));
      write_constant(41, splat(0.25));
      write_constant(42, beat_from_reals(1.0, 2.0, 3.0, 4.0));
      for (int pass = 0; pass < 2; pass++) begin
        configure(base, 0, 2, 2, 2);
        for (int v = 0; v < 12; v++) begin
          for (int i = 0; i < 16; i++)
            inputs[i] = '0;
          inputs[0] = uniform_beat(-1.0, 1.0);
          inputs[1] = uniform_beat(-1.0, 1.0);
          queue_vertex(inputs);
        end
        if (pass == 1) begin
          run_queued(12);
          break;
        end
        vout_hold = 1'b1;
        open_draw(12);
        dropped_write(ADDR_IMEM | 12'((base + 2) << 1), 32'hFFFFFFFF, "IMEM low half");
        dropped_write(ADDR_IMEM | 12'((base + 2) << 1) | 12'd1, 32'h63000000, "IMEM high half");
        dropped_write(ADDR_CONST | 12'(40 << 2), 32'h40000000, "CONST x");
        dropped_write(ADDR_CONST | 12'(40 << 2) | 12'd3, 32'h40000000, "CONST w");
        dropped_write(ADDR_ENTRY, 32'd0, "ENTRY");
        dropped_write(ADDR_IN_MAP, 32'h011, "IN_MAP");
        dropped_write(ADDR_OUT_MAP, 32'h011, "OUT_MAP");
        dropped_write(ADDR_DRAW, 32'd3, "DRAW");
        while (!vin_all_in)
          @(posedge vif.clk);
        dropped_write(ADDR_IMEM | 12'((base + 3) << 1), 32'h00000000, "IMEM low half after the inputs");
        dropped_write(ADDR_IMEM | 12'((base + 3) << 1) | 12'd1, 32'h63000000, "IMEM high half after the inputs");
        dropped_write(ADDR_CONST | 12'(42 << 2) | 12'd3, 32'h40000000, "CONST w after the inputs");
        dropped_write(ADDR_ENTRY, 32'd1, "ENTRY after the inputs");
        vout_hold = 1'b0;
        finish_draw(STICKY_ERR_WRITE);
        expect_register(ADDR_ENTRY, 32'(base), "ENTRY after dropped writes");
        expect_register(ADDR_IN_MAP, 32'h020, "IN_MAP after dropped writes");
        expect_register(ADDR_OUT_MAP, 32'h022, "OUT_MAP after dropped writes");
        reg_write32(ADDR_ERROR_CLEAR, STICKY_ERR_WRITE);
      end

      // Settings that do not fit
      reg_write32(ADDR_ENTRY, 32'(base));
      bad_settings(num_regs - 2, 3, 0, 1);
      bad_settings(0, 1, num_regs - 1, 2);
      bad_settings(1, 16, 0, 1);
      bad_settings(0, 0, 0, 1);
      bad_settings(0, 1, 0, 0);
      reg_write32(ADDR_IN_MAP, 32'h010);
      reg_write32(ADDR_OUT_MAP, 32'h010);
      reg_write32(ADDR_DRAW, 32'd0);
      reg_read32(ADDR_STATUS, value);
      if (value[STATUS_RUNNING])
        report_error("a DRAW of zero vertices opened a draw");
      repeat (20) @(posedge vif.clk);
      reg_write32(ADDR_ERROR_CLEAR, 32'hFE);

      // Settings that fit exactly
      words = {};
      words.push_back(asm_word(.vop(VOP_ADD), .vdst(num_regs - 2), .vmask(15), .ra(num_regs - 3), .rb(num_regs - 2)));
      words.push_back(asm_word(.vop(VOP_MUL), .vdst(num_regs - 1), .vmask(15), .ra(num_regs - 1), .rb(num_regs - 3),
                               .flow(FLOW_END)));
      load_program(140, words);
      configure(140, num_regs - 3, 3, num_regs - 2, 2);
      for (int v = 0; v < 4; v++) begin
        for (int i = 0; i < 16; i++)
          inputs[i] = '0;
        for (int a = 0; a < 3; a++)
          inputs[a] = uniform_beat(-2.0, 2.0);
        queue_vertex(inputs);
      end
      open_draw(4, 16'hFFFF);
      finish_draw();

      // Sticky bits are cleared one by one
      configure(base, 0, 2, 2, 2);
      for (int v = 0; v < 3; v++) begin
        for (int i = 0; i < 16; i++)
          inputs[i] = '0;
        inputs[0] = uniform_beat(-1.0, 1.0);
        inputs[1] = uniform_beat(-1.0, 1.0);
        queue_vertex(inputs);
      end
      reg_write32(ADDR_IN_MAP, 32'h000);
      reg_write32(ADDR_DRAW, 32'd3);
      reg_write32(ADDR_IN_MAP, 32'h020);
      vout_hold = 1'b1;
      open_draw(3);
      reg_write32(ADDR_ENTRY, 32'd7);
      vout_hold = 1'b0;
      wait_outputs(20000);
      wait_not_running(value);
      expect_status(idle_status(STICKY_ERR_WRITE | STICKY_ERR_SETTINGS), "STATUS with both error bits");
      reg_write32(ADDR_ERROR_CLEAR, STICKY_ERR_WRITE);
      expect_status(idle_status(STICKY_ERR_SETTINGS), "STATUS after clearing ERR_WRITE");
      reg_write32(ADDR_ERROR_CLEAR, STICKY_ERR_SETTINGS);
      expect_status(idle_status(0), "STATUS after clearing ERR_SETTINGS");
      expect_register(ADDR_VERTICES_OUT, 32'd3, "VERTICES_OUT");
      expect_register(ADDR_ENTRY, 32'(base), "ENTRY");
      vin_junk = 1'b1;
    endtask

    // -------------------------------------------------------------------------
    // Core reset
    // -------------------------------------------------------------------------
    real core_release_time = 0.0;

    // Everything in flight is lost, so the bench forgets it too
    function void forget_traffic();
      vin_queue.delete();
      expect_queue.delete();
      expect_vertex.delete();
      expect_attr.delete();
      vin_total    = 0;
      vin_all_in   = 1'b0;
      vin_junk     = 1'b0;
    endfunction

    task pulse_core_reset(input real length_ns);
      vif.rst_n = 1'b0;
      core_reset_seen = 1'b1;
      forget_traffic();
      #(length_ns);
      vif.rst_n = 1'b1;
      core_release_time = $realtime;
    endtask

    task check_reset_values(input logic [31:0] entry);
      expect_status(idle_status(0), "STATUS after a core reset");
      expect_register(ADDR_ENTRY, entry, "ENTRY after a core reset");
      expect_register(ADDR_IN_MAP, 0, "IN_MAP after a core reset");
      expect_register(ADDR_OUT_MAP, 0, "OUT_MAP after a core reset");
      expect_register(ADDR_DRAW, 0, "DRAW after a core reset");
      expect_register(ADDR_VERTICES_OUT, 0, "VERTICES_OUT after a core reset");
    endtask

    // Store write cut by a core reset
    task cut_store_write(input logic [11:0] address, input logic [31:0] data, input real offset_ns);
      fork
        reg_write32(address, data);
        begin
          wait (vif.reg_req === 1'b1);
          @(posedge vif.clk);
          #(offset_ns);
          pulse_core_reset(CUT_RESET_NS);
        end
      join
      repeat (CUT_SETTLE) @(posedge vif.pclk);
    endtask

    // clk edges from request to acknowledge
    task timed_write(input logic [11:0] address, input logic [31:0] data, output int cycles);
      cycles = 0;
      fork
        reg_write32(address, data);
        begin
          wait (vif.reg_req === 1'b1);
          while (vif.reg_ack !== 1'b1) begin
            @(posedge vif.clk);
            cycles = cycles + 1;
          end
        end
      join
    endtask

    // Offsets count from the first clk edge after the request. Each cycle
    // of the access is cut twice: 0.45 to 0.75 ns after its rising edge,
    // while the macros may still sample their row, and at a phase that moves
    // through the rest of the cycle from one cycle to the next.
    function real cut_offset(int cut, int shift);
      int cycle;
      cycle = cut / 2;
      if (cut % 2 == 0)
        return clk_period_ns * real'(cycle) + 0.45 + 0.1 * real'(cycle % 4);
      return clk_period_ns * real'(cycle) + 1.2 + real'((17 * (cycle + shift)) % 60) / 10.0;
    endfunction

    // The cycle in which a write reaches the macros cannot be seen at the
    // pins, so the cuts cover the whole access
    task cut_store_writes();
      word_t word;
      beat_t value;
      beat_t held;
      int    cycles;
      int    cuts;
      beat_t inputs [16];

      // Length of one store write
      timed_write(ADDR_IMEM | 12'(CUT_WORD_BASE << 1), 32'h0, cycles);
      cuts = 2 * cycles;
      if (CUT_WORD_BASE + cuts >= STORE_WORDS || CUT_CONST_BASE + cuts >= STORE_WORDS)
        fail_now($sformatf("a store write takes %0d clk cycles, too many to cut", cycles));
      $display("core_reset: store writes acknowledged %0d clk edges after the request, %0d cuts each",
               cycles, cuts);

      // Instruction words, high half cut
      for (int k = 0; k < cuts; k++) begin
        word = asm_word(.vop(VOP_ADD), .vdst(1), .vmask(15), .ra(1), .caddr(CUT_CONST_BASE + k), .bsel(1),
                        .swzb(rng.range(0, 255)), .negb(rng.range(0, 1)));
        reg_write32(ADDR_IMEM | 12'((CUT_WORD_BASE + k) << 1), word[31:0]);
        cut_store_write(ADDR_IMEM | 12'((CUT_WORD_BASE + k) << 1) | 12'd1, word[63:32], cut_offset(k, 0));
        model.write_word(CUT_WORD_BASE + k, word);
      end

      // Constants, w component cut. A core reset keeps the held x, y and z,
      // so they are written once and serve every vec4.
      held = uniform_beat(-1.0, 1.0);
      for (int c = 0; c < 3; c++)
        reg_write32(ADDR_CONST | 12'(CUT_CONST_BASE << 2) | 12'(c), held[c*32 +: 32]);
      for (int k = 0; k < cuts; k++) begin
        value = {fp32_from_real(rng.uniform(-1.0, 1.0)), held[95:0]};
        cut_store_write(ADDR_CONST | 12'((CUT_CONST_BASE + k) << 2) | 12'd3, value[127:96], cut_offset(k, 5));
        model.write_constant(CUT_CONST_BASE + k, value);
      end
      check_reset_values(32'h0);

      // Draw through the cut words and constants
      write_constant(CUT_CONST_BASE + cuts, beat_from_reals(0.5, -2.0, 1.5, 0.75));
      write_word(CUT_WORD_BASE + cuts, asm_word(.vop(VOP_MUL), .vdst(2), .vmask(15), .ra(1),
                                                .caddr(CUT_CONST_BASE + cuts), .bsel(1), .flow(FLOW_END)));
      configure(CUT_WORD_BASE, 0, 2, 1, 2);
      for (int v = 0; v < CUT_VERTICES; v++) begin
        for (int i = 0; i < 16; i++)
          inputs[i] = i < 2 ? uniform_beat(-2.0, 2.0) : '0;
        queue_vertex(inputs);
      end
      run_queued(CUT_VERTICES);
    endtask

    task test_core_reset();
      logic [31:0] value;
      logic [31:0] expected;
      real         offset;
      bit          acked;

      load_workload(0, 0);

      // Resets across store writes
      cut_store_writes();

      // Reset in the middle of a draw, with accesses during it
      configure(0, 0, 3, 3, 3);
      queue_workload(48);
      vout_stall_percent = 20;
      open_draw(48);
      while (vout_accepted < 30)
        @(posedge vif.clk);
      #(1.7);
      fork
        pulse_core_reset(900.0);
        begin
          #(60.0);
          reg_read32(ADDR_STATUS, value);
          if (!value[STATUS_CORE_RESET])
            report_error($sformatf("STATUS read during a core reset gives %08h without CORE_RESET", value));
          if (!vif.rst_n)
            $display("core_reset: STATUS %08h read during the reset", value);
          reg_read32(ADDR_VERTICES_OUT, value);
          if (!vif.rst_n || core_release_time == 0.0)
            report_error("read of VERTICES_OUT acknowledged during the core reset");
          if (value !== 32'h0)
            report_error($sformatf("VERTICES_OUT reads %08h after the core reset", value));
        end
      join
      fork
        pulse_core_reset(500.0);
        begin
          #(40.0);
          reg_write32(ADDR_ENTRY, 32'h0AB);
          if (!vif.rst_n)
            report_error("write to ENTRY acknowledged during the core reset");
        end
      join
      vout_stall_percent = 0;
      check_reset_values(32'h0AB);

      // The stores kept their contents
      configure(0, 0, 3, 3, 3);
      queue_workload(24);
      run_queued(24);

      // Reset in both phases of an access
      for (int k = 0; k < 12; k++) begin
        offset = 7.0 * k;
        fork
          begin
            if (k % 2 == 0)
              reg_write32(ADDR_IN_MAP, 32'h030 + 32'(k));
            else
              reg_read32(ADDR_STATUS, value);
          end
          begin
            if (k < 6) begin
              wait (vif.reg_req === 1'b1);
            end else begin
              wait (vif.reg_ack === 1'b1);
              offset = 3.0 * (k - 6);
            end
            #(offset + 0.3);
            pulse_core_reset(150.0 + 20.0 * k);
          end
        join

        // A STATUS read still in flight when the reset starts is answered by
        // the front end during the reset, not by the core after it
        if (k % 2 == 1) begin
          expected = idle_status(k < 6 ? (32'd1 << STATUS_CORE_RESET) : 32'h0);
          if (value !== expected)
            report_error($sformatf("STATUS read with a core reset %s reg_ack gives %08h, expected %08h",
                                   k < 6 ? "before" : "after", value, expected));
        end

        reg_read32(ADDR_IN_MAP, value);
        if (value !== 32'h0 && value !== 32'h030 + 32'(k) && k % 2 == 0)
          report_error($sformatf("IN_MAP reads %08h after a write cut by a core reset", value));
        reg_write32(ADDR_IN_MAP, 32'h0);
      end
      check_reset_values(32'h0);

      // Access started in the first cycle after the reset ends
      for (int k = 0; k < 4; k++) begin
        #(3.3);
        pulse_core_reset(200.0);
        #(2.4 * k);
        reg_write32(ADDR_OUT_MAP, 32'h041 + 32'(k));
        expect_register(ADDR_OUT_MAP, 32'h041 + 32'(k), "OUT_MAP written just after a core reset");
      end
      expect_status(idle_status(0), "STATUS after the resets");

      // Draw again without reloading
      configure(0, 0, 3, 3, 3);
      queue_workload(32);
      vin_gap_percent = 20;
      run_queued(32);
      vin_gap_percent = 0;

      // Resets while every tile fetches constants
      for (int c = 320; c < 340; c++)
        write_constant(c, uniform_beat(0.5, 1.25));
      load_bank_stream(470);
      for (int k = 0; k < 6; k++) begin
        configure(470, 0, 2, 2, 3);
        queue_flow_vertices(8, -1.0, 1.0);
        open_draw(8);
        repeat (40 + 47 * k) @(posedge vif.clk);
        #(0.9 + 0.8 * k);
        pulse_core_reset(30.0 + 7.0 * k);
        configure(470, 0, 2, 2, 3);
        queue_flow_vertices(8, -1.0, 1.0);
        run_queued(8);
      end

      // Both resets with their synchronizers bypassed
      vif.test_mode = 1'b1;
      #(4.1);
      pulse_core_reset(120.0);
      #(13.7);
      pulse_periph_reset(70.0);
      check_reset_values(32'h0);
      configure(0, 0, 3, 3, 3);
      queue_workload(16);
      run_queued(16);
      #(2.9);
      vif.test_mode = 1'b0;
      expect_status(idle_status(0), "STATUS after leaving test mode");
    endtask

    // -------------------------------------------------------------------------
    // Peripheral reset
    // -------------------------------------------------------------------------
    task pulse_periph_reset(input real length_ns);
      vif.prst_n = 1'b0;
      #(length_ns);
      vif.prst_n = 1'b1;
    endtask

    task periph_reset_access(input int k, input bit write, input logic [11:0] address,
                             input logic [31:0] data, output bit acked);
      logic [31:0] unused;
      real         delay;
      delay = 6.3 * real'(k % 37);
      fork
        reg_access(write, address, data, unused, acked);
        begin
          wait (vif.reg_req === 1'b1);
          #(delay + 0.2);
          pulse_periph_reset(45.0 + 5.0 * real'(k % 4));
        end
      join
    endtask

    task test_periph_reset();
      logic [31:0] value;
      logic [31:0] status;
      logic [31:0] entry;
      logic [31:0] fresh;
      bit          acked;
      int          cut;
      int          landed;

      // Core keeps streaming during resets of the port
      load_workload(0, 0);
      configure(0, 0, 3, 3, 3);
      queue_workload(6);
      vout_stall_percent = 25;
      open_draw(PERIPH_VERTICES);
      cut = 0;
      for (int k = 0; k < PERIPH_RESETS; k++) begin
        queue_workload(1);
        case (k % 3)
          0:       periph_reset_access(k, 1'b0, ADDR_STATUS, 0, acked);
          1:       periph_reset_access(k, 1'b0, ADDR_VERTICES_OUT, 0, acked);
          default: periph_reset_access(k, 1'b1, ADDR_ERROR_CLEAR, 32'h80, acked);
        endcase
        cut = cut + (acked ? 0 : 1);
        if (k % 2 == 1)
          repeat (12) @(posedge vif.pclk);
        reg_read32(ADDR_STATUS, status);
        if (status !== idle_status(1))
          report_error($sformatf("STATUS read after a peripheral reset gives %08h, expected %08h",
                                 status, idle_status(1)));
      end
      queue_workload(PERIPH_VERTICES - 6 - PERIPH_RESETS);
      vout_stall_percent = 0;
      finish_draw();
      $display("periph_reset: %0d of %0d accesses during the draw cut by the reset", cut, PERIPH_RESETS);

      // Writes cut by a reset take effect whole or not at all
      entry  = 32'h0;
      cut    = 0;
      landed = 0;
      reg_write32(ADDR_ENTRY, entry);
      for (int k = 0; k < PERIPH_WRITES; k++) begin
        fresh = 32'(rng.range(0, 511));
        periph_reset_access(k * 3, 1'b1, ADDR_ENTRY, fresh, acked);
        if (k % 2 == 1)
          repeat (10) @(posedge vif.pclk);
        reg_read32(ADDR_ENTRY, value);
        if (value !== entry && value !== fresh)
          report_error($sformatf("ENTRY reads %03h after a cut write of %03h over %03h", value, fresh, entry));
        if (acked && value !== fresh)
          report_error("acknowledged write to ENTRY did not take effect");
        if (!acked) begin
          cut    = cut + 1;
          landed = landed + (value === fresh && fresh !== entry ? 1 : 0);
        end
        entry = value;
      end
      $display("periph_reset: %0d of %0d writes cut by the reset, %0d of them took effect",
               cut, PERIPH_WRITES, landed);
      expect_status(idle_status(0), "STATUS after the peripheral resets");

      // Draw after the resets
      configure(0, 0, 3, 3, 3);
      queue_workload(12);
      run_queued(12);
    endtask

    // -------------------------------------------------------------------------
    // Backpressure
    // -------------------------------------------------------------------------
    logic [31:0] vertices_seen;

    // VERTICES_OUT only grows and never passes the vertices the bench took
    task check_progress();
      logic [31:0] value;
      logic [31:0] status;
      longint      total;
      total = longint'(draw_size) * cfg_out_count;
      reg_read32(ADDR_VERTICES_OUT, value);
      if (value < vertices_seen || value > vout_accepted / cfg_out_count)
        report_error($sformatf("VERTICES_OUT reads %0d, after %0d and with %0d vertices taken",
                               value, vertices_seen, vout_accepted / cfg_out_count));
      vertices_seen = value;
      reg_read32(ADDR_STATUS, status);
      if (!status[STATUS_RUNNING] && vout_accepted < total)
        report_error("STATUS.RUNNING clear before the last output beat");
    endtask
    task test_backpressure();
      beat_t inputs [16];
      load_workload(0, 0);

      configure(0, 0, 3, 3, 3);
      queue_workload(80);
      vin_gap_percent    = 40;
      vout_stall_percent = 50;
      open_draw(80);
      vertices_seen = 0;
      for (int k = 0; k < 3; k++) begin
        while (vout_accepted < 40 * (k + 1))
          check_progress();
        vout_hold = 1'b1;
        repeat (150 + 50 * k) @(posedge vif.clk);
        check_progress();
        vout_hold = 1'b0;
      end
      finish_draw();

      // Output stalls only, one output per vertex
      configure(0, 0, 3, 4, 1);
      queue_workload(40);
      vin_gap_percent    = 0;
      vout_stall_percent = 85;
      run_queued(40);

      // Input gaps only
      configure(0, 0, 3, 3, 3);
      queue_workload(40);
      vin_gap_percent    = 85;
      vout_stall_percent = 0;
      run_queued(40);
      vin_gap_percent = 0;

      follow_ready_draws();
    endtask

    // -------------------------------------------------------------------------
    // Sender that follows vin_ready
    // -------------------------------------------------------------------------
    task queue_single_inputs(input int vertices);
      beat_t inputs [16];
      for (int v = 0; v < vertices; v++) begin
        for (int i = 0; i < 16; i++)
          inputs[i] = i == 0 ? uniform_beat(-4.0, 4.0) : '0;
        queue_vertex(inputs);
      end
    endtask

    // The sender offers a beat in the cycle after it saw vin_ready high, so a
    // design that drops vin_ready for a beat it has not taken starves it
    task follow_ready_draws();
      int taken;
      int still;

      write_word(FOLLOW_ENTRY, asm_word(.flow(FLOW_END)));
      vin_follow    = 1'b1;
      vin_drop_seen = 1'b0;

      // Single-beat draw
      configure(FOLLOW_ENTRY, 0, 1, 0, 1);
      queue_single_inputs(1);
      open_draw(1);
      finish_draw(0, FOLLOW_TIMEOUT);

      // Both vertex buffers fill while vout_ready is held low. Outputs are
      // then let out one at a time, so that every remaining beat, the last
      // included, waits for a slot and is offered just after vin_ready rises.
      configure(FOLLOW_ENTRY, 0, 1, 0, 1);
      queue_single_inputs(FOLLOW_VERTICES);
      vout_hold = 1'b1;
      open_draw(FOLLOW_VERTICES);
      taken = -1;
      still = 0;
      while (still < FOLLOW_SETTLE) begin
        @(posedge vif.clk);
        still = int'(vin_accepted) == taken ? still + 1 : 0;
        taken = int'(vin_accepted);
      end
      $display("backpressure: %0d beats taken with vout_ready held low", taken);
      if (taken < 2 * BUFFER_SLOTS)
        report_error($sformatf("%0d beats taken with vout_ready held low, both vertex buffers hold %0d",
                               taken, 2 * BUFFER_SLOTS));
      for (int k = 0; k < FOLLOW_VERTICES && !vin_all_in; k++) begin
        vout_hold = 1'b0;
        @(posedge vif.clk);
        vout_hold = 1'b1;
        repeat (FOLLOW_TRICKLE) @(posedge vif.clk);
      end
      vout_hold = 1'b0;
      finish_draw(0, FOLLOW_TIMEOUT);
      vin_follow = 1'b0;
    endtask

    // -------------------------------------------------------------------------
    // Overlapping input and output registers
    // -------------------------------------------------------------------------
    task run_overlap_draw(input int entry, input int in_base, input int in_count,
                          input int out_base, input int out_count, input int vertices);
      beat_t inputs [16];
      configure(entry, in_base, in_count, out_base, out_count);
      for (int v = 0; v < vertices; v++) begin
        for (int i = 0; i < 16; i++)
          inputs[i] = i < in_count ? uniform_beat(-3.0, 3.0) : '0;
        queue_vertex(inputs);
      end
      run_queued(vertices);
    endtask

    task test_drain_overlap();
      word_t words [$];

      write_constant(80, beat_from_reals(0.5, -1.5, 2.0, 0.25));

      // Inputs R2 to R5, outputs R0 to R3
      words = {};
      words.push_back(asm_word(.vop(VOP_MUL), .vdst(0), .vmask(15), .ra(2), .rb(3)));
      words.push_back(asm_word(.vop(VOP_ADD), .vdst(1), .vmask(15), .ra(4), .rb(5)));
      words.push_back(asm_word(.vop(VOP_MAD), .vdst(2), .vmask(3), .ra(2), .rb(5), .caddr(80), .bsel(1),
                               .flow(FLOW_END)));
      load_program(0, words);
      vout_stall_percent = 60;
      run_overlap_draw(0, 2, 4, 0, 4, 40);
      vout_stall_percent = 0;
      run_overlap_draw(0, 2, 4, 0, 4, 24);

      // Identical ranges
      words = {};
      words.push_back(asm_word(.vop(VOP_ADD), .vdst(0), .vmask(15), .ra(0), .rb(1)));
      words.push_back(asm_word(.vop(VOP_MUL), .vdst(2), .vmask(5), .ra(2), .rb(3), .flow(FLOW_END)));
      load_program(8, words);
      vout_stall_percent = 40;
      run_overlap_draw(8, 0, 4, 0, 4, 40);

      // No work at all, so the tiles finish together
      write_word(16, asm_word(.flow(FLOW_END)));
      vout_stall_percent = 0;
      run_overlap_draw(16, 1, 4, 1, 4, 40);
      vout_stall_percent = 70;
      run_overlap_draw(16, 1, 4, 1, 4, 40);
      run_overlap_draw(16, 0, num_regs, 0, num_regs, 20);
      vout_stall_percent = 0;
    endtask

    // -------------------------------------------------------------------------
    // Dependent-issue latency
    // -------------------------------------------------------------------------
    task load_chain(input int base, input int links, input bit scalar);
      word_t words [$];
      words = {};
      words.push_back(asm_word(.vop(VOP_MOV), .vdst(1), .vmask(15), .ra(0)));
      for (int i = 0; i < links; i++) begin
        if (scalar)
          words.push_back(asm_word(.rb(1), .sop(SOP_RCP), .sdst(1), .smask(15), .ssrc(1), .scomp(i % 4)));
        else
          words.push_back(asm_word(.vop(VOP_ADD), .vdst(1), .vmask(15), .ra(1), .rb(0)));
      end
      words.push_back(asm_word(.flow(FLOW_END)));
      load_program(base, words);
    endtask

    // Words that name R1, written by the word before, without reading it
    task load_independent(input int base, input int words_count, input int kind);
      word_t words [$];
      words = {};
      words.push_back(asm_word(.vop(VOP_MOV), .vdst(1), .vmask(15), .ra(0)));
      for (int i = 0; i < words_count; i++) begin
        case (kind)
          0:       words.push_back(asm_word(.ra(1), .rb(0), .sop(SOP_RCP), .sdst(1), .smask(1 << (i % 4)),
                                            .ssrc(1), .scomp(i % 4)));
          1:       words.push_back(asm_word(.vop(VOP_MOV), .vdst(1), .vmask(1 << (i % 4)), .ra(0), .rb(1)));
          2:       words.push_back(asm_word(.vop(VOP_ADD), .vdst(1), .vmask(1 << (i % 4)), .ra(0), .rb(1),
                                            .caddr(8), .bsel(1)));
          default: words.push_back(asm_word(.vmask(15), .ra(1), .rb(1), .ssrc(i % 2), .scomp(i % 4)));
        endcase
      end
      words.push_back(asm_word(.flow(FLOW_END)));
      load_program(base, words);
    endtask

    // One vertex for each tile, so that the slowest tile sets the time
    task time_chain(input int base, output longint cycles);
      beat_t inputs [16];
      configure(base, 0, 1, 1, 1);
      for (int v = 0; v < 4; v++) begin
        for (int i = 0; i < 16; i++)
          inputs[i] = '0;
        // Far from 1.0, so that an operand read too early shows in the result
        inputs[0] = uniform_beat(1.5, 3.0);
        queue_vertex(inputs);
      end
      run_queued(4);
      cycles = last_vout_cycle - first_vin_cycle;
    endtask

    // One vertex whose input is its output
    task time_lone_end(input int entry, output longint cycles);
      beat_t inputs [16];
      configure(entry, 0, 1, 0, 1);
      for (int i = 0; i < 16; i++)
        inputs[i] = '0;
      inputs[0] = uniform_beat(-2.0, 2.0);
      queue_vertex(inputs);
      run_queued(1);
      cycles = last_vout_cycle - first_vin_cycle;
    endtask

    task test_latency();
      longint short_cycles;
      longint long_cycles;
      longint low_fastest;
      longint top_slowest;
      real    per_link;
      for (int scalar = 0; scalar < 2; scalar++) begin
        load_chain(0, SHORT_CHAIN, scalar);
        load_chain(64, LONG_CHAIN, scalar);
        time_chain(0, short_cycles);
        time_chain(64, long_cycles);
        per_link = real'(long_cycles - short_cycles) / real'(LONG_CHAIN - SHORT_CHAIN);
        $display("latency: %s chain, %0d links in %0d cycles, %0d links in %0d cycles, %0.2f cycles per link",
                 scalar ? "scalar" : "vec4", SHORT_CHAIN, short_cycles, LONG_CHAIN, long_cycles, per_link);
        if (per_link > LINK_LIMIT)
          report_error($sformatf("a dependent link costs %0.2f cycles, limit %0.1f", per_link, LINK_LIMIT));
      end

      // A register that a word names but does not read holds nothing
      write_constant(8, beat_from_reals(0.5, -1.5, 2.0, 4.0));
      for (int kind = 0; kind < 4; kind++) begin
        load_independent(128, SHORT_CHAIN, kind);
        load_independent(192, LONG_CHAIN, kind);
        time_chain(128, short_cycles);
        time_chain(192, long_cycles);
        per_link = real'(long_cycles - short_cycles) / real'(LONG_CHAIN - SHORT_CHAIN);
        $display("latency: independent words of kind %0d, %0.2f cycles per word", kind, per_link);
        if (per_link > WORD_LIMIT)
          report_error($sformatf("independent words of kind %0d cost %0.2f cycles each, limit %0.1f",
                                 kind, per_link, WORD_LIMIT));
      end

      // A lone END at the top of the store has no pair past address 511 to
      // wait for, so it must finish sooner than one lower down, which waits
      // for the pairs fetched behind it.
      write_word(250, asm_word(.flow(FLOW_END)));
      write_word(511, asm_word(.flow(FLOW_END)));
      low_fastest = 0;
      top_slowest = 0;
      for (int r = 0; r < LONE_END_ROUNDS; r++) begin
        time_lone_end(250, short_cycles);
        time_lone_end(511, long_cycles);
        low_fastest = (r == 0 || short_cycles < low_fastest) ? short_cycles : low_fastest;
        top_slowest = long_cycles > top_slowest ? long_cycles : top_slowest;
      end
      $display("latency: lone END at 250 in %0d cycles or more, at 511 in %0d cycles or fewer",
               low_fastest, top_slowest);
      if (top_slowest >= low_fastest)
        report_error("a thread ending at address 511 waits for pairs fetched past the store");
    endtask

    // -------------------------------------------------------------------------
    // Run
    // -------------------------------------------------------------------------
    task apply_reset();
      logic [31:0] status;

      // Both resets fall after time zero and before the first clock edge.
      // A reset that is low from the start gives the asynchronous resets no
      // edge, so flip-flops would keep their initial values until a clock.
      #(1.0);
      vif.rst_n  = 1'b0;
      vif.prst_n = 1'b0;
      #(59.0);
      checks_armed = 1'b1;
      #(37.3);
      vif.prst_n = 1'b1;
      #(11.9);
      vif.rst_n = 1'b1;
      repeat (4) @(posedge vif.pclk);
      reg_read32(ADDR_STATUS, status);
      num_regs = int'(status[20:16]);
      $display("NUM_REGS %0d", num_regs);
      if (num_regs < 8 || num_regs > 16)
        fail_now($sformatf("STATUS reads %08h, NUM_REGS out of range", status));
      if (status !== idle_status(0))
        report_error($sformatf("STATUS after reset reads %08h, expected %08h", status, idle_status(0)));
    endtask

    task run();
      if (!$value$plusargs("period_ns=%f", clk_period_ns))
        clk_period_ns = 7.5;
      if (!$value$plusargs("test=%s", test_name))
        test_name = "workload";
      if (!$value$plusargs("seed=%d", seed))
        seed = 1;
      rng         = new(longint'(seed));
      traffic_rng = new(longint'(seed) + 1000);
      watchdog_ns = 1000000.0 + 100000.0 * clk_period_ns;
      $display("test %s, seed %0d, clk %0.3f ns", test_name, seed, clk_period_ns);

      fork
        run_traffic();
        watch_port();
        begin
          #(watchdog_ns);
          fail_now($sformatf("watchdog expired after %0.0f ns", watchdog_ns));
        end
      join_none

      apply_reset();
      model = new(num_regs);
      vin_junk = 1'b1;

      case (test_name)
        "workload":      test_workload();
        "random":        test_random();
        "arith":         test_arith();
        "conflicts":     test_conflicts();
        "flow":          test_flow();
        "regport":       test_regport();
        "core_reset":    test_core_reset();
        "periph_reset":  test_periph_reset();
        "backpressure":  test_backpressure();
        "drain_overlap": test_drain_overlap();
        "latency":       test_latency();
        default:         fail_now($sformatf("unknown test %s", test_name));
      endcase

      vin_junk = 1'b0;
      repeat (20) @(posedge vif.clk);
      if (expect_queue.size() != 0)
        report_error($sformatf("%0d output beats never arrived", expect_queue.size()));
      $display("test %s done at %0.1f ns, %0d cycles, %0d output beats checked, %0d errors",
               test_name, $realtime, cycle, beats_checked, errors);
      if (errors == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL");
      $finish;
    endtask

  endclass

endpackage
