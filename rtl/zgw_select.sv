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

  localparam int ENTRIES = 1 << SELECT_BITS;

  // Written as a tree of 2:1 muxes in heap order, the root at node 0 and
  // entry j at node ENTRIES-1+j, because a variable part-select of a wide
  // vector synthesises to a shifter.
  logic [WIDTH-1:0] node [2*ENTRIES-1];

  for (genvar j = 0; j < ENTRIES; j++) begin : g_leaf
    assign node[ENTRIES-1+j] = values[j];
  end

  for (genvar i = 0; i < ENTRIES - 1; i++) begin : g_node
    localparam int DEPTH = $clog2(i + 2) - 1;

    assign node[i] = select[SELECT_BITS-1-DEPTH] ? node[2*i+2] : node[2*i+1];
  end

  assign value = node[0];

endmodule
