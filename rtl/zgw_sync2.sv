// ============================================================================
// zgw_sync2.sv
// Two-flop synchroniser for one bit
// ============================================================================

module zgw_sync2 #(
  parameter bit RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_stage  <= RESET_VALUE;
      second_stage <= RESET_VALUE;
    end else begin
      first_stage  <= d;
      second_stage <= first_stage;
    end
  end

  assign q = second_stage;

endmodule
