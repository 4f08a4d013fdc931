// =============================================================================
// vsp_tb_if.svh : testbench signals of the shader array
// =============================================================================

interface vsp_tb_if;

  logic         clk;
  logic         pclk;
  logic         rst_n      = 1'b1;
  logic         prst_n     = 1'b1;
  logic         test_mode  = 1'b0;
  logic         vin_valid  = 1'b0;
  logic         vin_ready;
  logic [127:0] vin_data   = '0;
  logic         vout_valid;
  logic         vout_ready = 1'b0;
  logic [127:0] vout_data;
  logic         reg_req    = 1'b0;
  logic         reg_ack;
  logic         reg_write  = 1'b0;
  logic [11:0]  reg_addr   = '0;
  logic [31:0]  reg_wdata  = '0;
  logic [31:0]  reg_rdata;

endinterface
