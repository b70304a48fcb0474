// ============================================================================
// zgw_clock_gate.sv
// Integrated clock gate with scan enable
// ============================================================================

module zgw_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_mode,
  output logic gclk
);

  sky130_fd_sc_hd__sdlclkp_4 u_cell (
    .CLK  (clk),
    .GATE (enable),
    .SCE  (test_mode),
    .GCLK (gclk)
  );

endmodule
