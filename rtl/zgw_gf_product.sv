// ============================================================================
// zgw_gf_product.sv
// Carry-less 32 by 32 product, reflected bit order
// ============================================================================

module zgw_gf_product (
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [62:0] product
);

  // Bit i of an operand is the coefficient of x^(31-i), so bit k of the
  // product is the coefficient of x^(62-k).
  for (genvar k = 0; k < 63; k++) begin : g_column
    localparam int LOW  = (k > 31) ? k - 31 : 0;
    localparam int HIGH = (k < 31) ? k : 31;

    logic [HIGH-LOW:0] terms;

    for (genvar i = LOW; i <= HIGH; i++) begin : g_term
      assign terms[i-LOW] = a[i] & b[k-i];
    end

    assign product[k] = ^terms;
  end

endmodule
