// ============================================================================
// zgw_gf_reduce.sv
// Reduction of a carry-less product modulo the CRC-32 polynomial
// ============================================================================

module zgw_gf_reduce (
  input  logic [62:0] product,
  output logic [31:0] remainder
);

  localparam logic [31:0] POLY_REFLECTED = 32'hEDB8_8320;

  // x^(62-k) mod P for the low product bits, reflected
  function automatic logic [31:0] power_of_x(input int exponent);
    logic [31:0] value;
    value = 32'h0000_0001;
    for (int step = 31; step < exponent; step++) begin
      value = (value >> 1) ^ (value[0] ? POLY_REFLECTED : 32'h0);
    end
    return value;
  endfunction

  function automatic logic [30:0] fold_mask(input logic [4:0] bit_index);
    logic [30:0] mask;
    logic [31:0] power;
    for (int k = 0; k < 31; k++) begin
      power   = power_of_x(62 - k);
      mask[k] = power[bit_index];
    end
    return mask;
  endfunction

  // Product bits 62..31 hold x^0..x^31 in place, the rest fold back
  for (genvar j = 0; j < 32; j++) begin : g_bit
    localparam logic [30:0] MASK = fold_mask(5'(j));

    assign remainder[j] = product[j+31] ^ (^(product[30:0] & MASK));
  end

endmodule
