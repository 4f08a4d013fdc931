// =============================================================================
// vsp_tb.sv : self-checking testbench of the shader array
// =============================================================================

`timescale 1ns / 1ps

`include "vsp_tb_if.svh"
`include "vsp_bench_pkg.svh"

module vsp_tb;

  import vsp_bench_pkg::*;

  // pclk is kept slightly off 20 ns so that its phase against clk drifts
  localparam real PCLK_HALF_NS = 9.994;

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------
  logic clk  = 1'b0;
  logic pclk = 1'b0;
  real  clk_period_ns;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period_ns))
      clk_period_ns = 7.5;
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #3.1;
    forever #(PCLK_HALF_NS) pclk = ~pclk;
  end

  // ---------------------------------------------------------------------------
  // Design
  // ---------------------------------------------------------------------------
  vsp_tb_if   bus ();
  logic [5:0] scan_out;

  assign bus.clk  = clk;
  assign bus.pclk = pclk;

  vsp_top dut (
    .clk        (clk),
    .rst_n      (bus.rst_n),
    .pclk       (pclk),
    .prst_n     (bus.prst_n),
    .vin_valid  (bus.vin_valid),
    .vin_ready  (bus.vin_ready),
    .vin_data   (bus.vin_data),
    .vout_valid (bus.vout_valid),
    .vout_ready (bus.vout_ready),
    .vout_data  (bus.vout_data),
    .reg_req    (bus.reg_req),
    .reg_ack    (bus.reg_ack),
    .reg_write  (bus.reg_write),
    .reg_addr   (bus.reg_addr),
    .reg_wdata  (bus.reg_wdata),
    .reg_rdata  (bus.reg_rdata),
    .scan_en    (1'b0),
    .test_mode  (bus.test_mode),
    .scan_in    (6'd0),
    .scan_out   (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------
  vsp_bench bench;

  initial begin
    bench = new(bus);
    bench.run();
  end

endmodule
