// ============================================================================
// zgw_reset_sync.sv
// Reset synchroniser with scan bypass
// ============================================================================

module zgw_reset_sync (
  input  logic clk,
  input  logic rst_n_pin,
  input  logic test_mode,
  output logic rst_n
);

  logic released;

  // ---------------------------------------------------------------- release
  zgw_sync2 #(
    .RESET_VALUE (1'b0)
  ) u_sync (
    .clk   (clk),
    .rst_n (rst_n_pin),
    .d     (1'b1),
    .q     (released)
  );

  // ---------------------------------------------------------------- scan bypass
  // The pin drives the domain directly in scan modes, so a value shifted
  // through the synchroniser flops never resets the domain.
  assign rst_n = test_mode ? rst_n_pin : released;

endmodule
