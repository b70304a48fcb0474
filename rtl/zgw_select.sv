// ============================================================================
// zgw_select.sv
// Balanced multiplexer tree over a packed table
// ============================================================================

module zgw_select #(
  parameter int WIDTH       = 1,
  parameter int SELECT_BITS = 5
) (
  input  logic [(1<<SELECT_BITS)-1:0][WIDTH-1:0] values,
  input  logic [SELECT_BITS-1:0]                 select,
  output logic [WIDTH-1:0]                       value
);

  // Written as a tree of 2:1 muxes, one level per select bit, because a
  // variable part-select of a wide vector synthesises to a shifter.
  logic [(1<<SELECT_BITS)-1:0][WIDTH-1:0] level;

  always_comb begin
    level = values;
    for (int k = 0; k < SELECT_BITS; k++) begin
      for (int i = 0; i < ((1 << SELECT_BITS) >> (k + 1)); i++) begin
        level[i] = select[k] ? level[2*i+1] : level[2*i];
      end
    end
    value = level[0];
  end

endmodule
