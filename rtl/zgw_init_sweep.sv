// ============================================================================
// zgw_init_sweep.sv
// Memory initialisation sweep after core reset
// ============================================================================

module zgw_init_sweep (
  input  logic       clk,
  input  logic       rst_n,
  output logic       init_active,
  output logic [9:0] init_addr,
  output logic       init_done
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_active <= 1'b1;
      init_addr   <= '0;
    end else if (init_active) begin
      init_addr <= init_addr + 1'b1;
      if (init_addr == 10'd1023) begin
        init_active <= 1'b0;
      end
    end
  end

  assign init_done = !init_active;

endmodule
