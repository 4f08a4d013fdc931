// =============================================================================
// vsp_fetch_copy.sv : instruction copy serving two tiles
// =============================================================================

module vsp_fetch_copy (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // Requests from the tile pins
  input  logic [1:0]       fetch_req,
  input  logic [1:0][7:0]  fetch_addr,
  input  logic [1:0][2:0]  fetch_epoch,

  // Registered requests, seen by the constant arbiter
  output logic [1:0]       request_seen,
  output logic [1:0][2:0]  request_epoch,

  // Store writes
  input  logic             write_enable,
  input  logic [8:0]       write_addr,
  input  logic [63:0]      write_data,

  // Replies to the tile pins
  output logic [1:0]       fetch_valid,
  output logic [127:0]     fetch_data,
  output logic [2:0]       fetch_repoch
);

  // ---------------------------------------------------------------------------
  // Arrival
  // ---------------------------------------------------------------------------
  logic [1:0]      pending;
  logic [1:0][7:0] pending_addr;
  logic            phase;
  logic [1:0]      served;

  assign served[0] = pending[0] & !phase;
  assign served[1] = pending[1] & phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending      <= 2'b00;
      request_seen <= 2'b00;
      phase        <= 1'b0;
    end else begin
      pending      <= fetch_req | (pending & ~served);
      request_seen <= fetch_req;
      phase        <= !phase;
    end
  end

  // A tile sends at most one pair request in two cycles, so the slot has
  // always been served before the next request of the same tile arrives.
  always_ff @(posedge clk) begin
    for (int tile = 0; tile < 2; tile++) begin
      if (fetch_req[tile]) begin
        pending_addr[tile]  <= fetch_addr[tile];
        request_epoch[tile] <= fetch_epoch[tile];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Address stage
  // ---------------------------------------------------------------------------
  logic       read_valid;
  logic       read_tile;
  logic [7:0] read_row;
  logic [2:0] read_epoch;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= |served;
    end
  end

  always_ff @(posedge clk) begin
    if (|served) begin
      read_tile  <= phase;
      read_row   <= pending_addr[phase];
      read_epoch <= request_epoch[phase];
    end
  end

  // ---------------------------------------------------------------------------
  // Even and odd banks
  // ---------------------------------------------------------------------------
  logic       bank_enable_even;
  logic       bank_enable_odd;
  logic       write_even;
  logic       write_odd;
  logic [7:0] bank_row;
  logic [63:0] rdata_even;
  logic [63:0] rdata_odd;

  // Host writes only reach the store outside a draw, when no tile fetches
  assign write_even       = write_enable & !write_addr[0];
  assign write_odd        = write_enable & write_addr[0];
  assign bank_enable_even = read_valid | write_even;
  assign bank_enable_odd  = read_valid | write_odd;
  assign bank_row         = write_enable ? write_addr[8:1] : read_row;

  vsp_sram_256x64 u_bank_even (
    .clk    (clk),
    .enable (bank_enable_even),
    .write  (write_even),
    .addr   (bank_row),
    .wdata  (write_data),
    .rdata  (rdata_even)
  );

  vsp_sram_256x64 u_bank_odd (
    .clk    (clk),
    .enable (bank_enable_odd),
    .write  (write_odd),
    .addr   (bank_row),
    .wdata  (write_data),
    .rdata  (rdata_odd)
  );

  // ---------------------------------------------------------------------------
  // Bank pin check
  // ---------------------------------------------------------------------------
  // Armed at the first edge, whatever the registers start with
  logic check_armed = 1'b0;

  always_ff @(posedge clk) begin
    check_armed <= 1'b1;
  end

  // The macros sample their row up to 0.85 ns after the edge but their
  // enables only 0.37 ns after it, so a pin that changes between edges can
  // write another row.
  always @(bank_enable_even, bank_enable_odd, write_even, write_odd, bank_row) begin
    assert (!check_armed | (clk & !$sampled(clk)))
      else $error("instruction bank pins changed between clk edges");
  end

  // ---------------------------------------------------------------------------
  // Capture at the macro pins
  // ---------------------------------------------------------------------------
  logic       capture_valid;
  logic       capture_tile;
  logic [2:0] capture_epoch;
  logic       capture_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= read_valid & !write_enable;
    end
  end

  always_ff @(posedge clk) begin
    capture_tile  <= read_tile;
    capture_epoch <= read_epoch;
  end

  vsp_clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (capture_valid),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    fetch_data <= {rdata_odd, rdata_even};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_valid <= 2'b00;
    end else begin
      fetch_valid[0] <= capture_valid & !capture_tile;
      fetch_valid[1] <= capture_valid & capture_tile;
    end
  end

  always_ff @(posedge clk) begin
    fetch_repoch <= capture_epoch;
  end

endmodule
