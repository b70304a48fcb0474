// ============================================================================
// zgw_egress_port.sv
// Egress output port register
// ============================================================================

module zgw_egress_port #(
  parameter int WIDTH = zgw_pkg::OUT_WORD_BITS
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic load;

  // The pin ready reaches the load enable through this one gate, so the
  // register knows at the same edge whether its word was taken.
  assign load     = out_ready || !out_valid;
  assign in_ready = load;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_data  <= '0;
    end else if (load) begin
      out_valid <= in_valid;
      if (in_valid) begin
        out_data <= in_data;
      end
    end
  end

endmodule
