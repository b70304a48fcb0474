// ============================================================================
// sky130_fd_sc_hd__sdlclkp.v
// Zero-delay models of the scan clock gate cells
// ============================================================================

// The enable latch is open while CLK is low and closed from the rising
// edge on, so GCLK rises in the same time step as CLK and every flop behind
// the gate samples the values from before that edge.

module sky130_fd_sc_hd__sdlclkp_1 (GCLK, GATE, CLK, SCE);
  output GCLK;
  input  GATE;
  input  CLK;
  input  SCE;

  reg enable;

  always @(CLK or GATE or SCE)
    if (!CLK)
      enable = GATE | SCE;

  assign GCLK = CLK & enable;
endmodule

module sky130_fd_sc_hd__sdlclkp_2 (GCLK, GATE, CLK, SCE);
  output GCLK;
  input  GATE;
  input  CLK;
  input  SCE;

  reg enable;

  always @(CLK or GATE or SCE)
    if (!CLK)
      enable = GATE | SCE;

  assign GCLK = CLK & enable;
endmodule

module sky130_fd_sc_hd__sdlclkp_4 (GCLK, GATE, CLK, SCE);
  output GCLK;
  input  GATE;
  input  CLK;
  input  SCE;

  reg enable;

  always @(CLK or GATE or SCE)
    if (!CLK)
      enable = GATE | SCE;

  assign GCLK = CLK & enable;
endmodule
