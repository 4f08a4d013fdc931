// =============================================================================
// vsp_reset_sync.sv : reset synchronizer with test bypass
// =============================================================================

module vsp_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic released;

  // Assert asynchronously, release after two edges
  vsp_sync #(
    .RESET_VALUE (1'b0)
  ) u_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (1'b1),
    .sync_out (released)
  );

  // Scan drives the reset straight from the pin
  assign rst_sync_n = test_mode ? rst_n : released;

endmodule
