// =============================================================================
// vsp_const_store.sv : two-bank constant store with pin capture
// =============================================================================

module vsp_const_store (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // Reads from the arbiter
  input  logic [1:0]       bank_read,
  input  logic [1:0][7:0]  bank_row,

  // Store writes
  input  logic             write_enable,
  input  logic [8:0]       write_addr,
  input  logic [95:0]      write_data,

  // Captured vec4 per bank
  output logic [1:0][95:0] bank_data
);

  logic [1:0] captured;
  logic       check_armed = 1'b0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      captured <= 2'b00;
    end else begin
      captured <= bank_read & ~{2{write_enable}};
    end
  end

  // Armed at the first edge, whatever the registers start with
  always_ff @(posedge clk) begin
    check_armed <= 1'b1;
  end

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic        bank_write;
    logic        enable;
    logic [7:0]  row;
    logic [95:0] rdata;
    logic [95:0] captured_data;
    logic        capture_clk;

    // Host writes only reach the store outside a draw
    assign bank_write = write_enable & (write_addr[0] == 1'(b));
    assign enable     = bank_read[b] | bank_write;
    assign row        = write_enable ? write_addr[8:1] : bank_row[b];

    vsp_sram_256x48 u_low (
      .clk    (clk),
      .enable (enable),
      .write  (bank_write),
      .addr   (row),
      .wdata  (write_data[47:0]),
      .rdata  (rdata[47:0])
    );

    vsp_sram_256x48 u_high (
      .clk    (clk),
      .enable (enable),
      .write  (bank_write),
      .addr   (row),
      .wdata  (write_data[95:48]),
      .rdata  (rdata[95:48])
    );

    // The macros sample their row up to 0.85 ns after the edge but their
    // enables only 0.37 ns after it, so a pin that changes between edges
    // can write another row.
    always @(enable, bank_write, row) begin
      assert (!check_armed | (clk & !$sampled(clk)))
        else $error("constant bank %0d pins changed between clk edges", b);
    end

    vsp_clock_gate u_capture_gate (
      .clk       (clk),
      .enable    (captured[b]),
      .scan_en   (scan_en),
      .gated_clk (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      captured_data <= rdata;
    end

    assign bank_data[b] = captured_data;
  end

endmodule
