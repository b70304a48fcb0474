// ============================================================================
// zgw_term.sv
// Segment CRC times x^(-8e) modulo P
// ============================================================================

module zgw_term (
  input  logic        clk,
  input  logic        rst_n,
  output logic        busy,

  input  logic        in_valid,
  input  logic [31:0] in_crc,
  input  logic [7:0]  in_end,
  output logic        out_valid,
  output logic [31:0] out_term
);

  localparam logic [31:0] POLY_REFLECTED = 32'hEDB8_8320;

  // x^(-8e) for e = 1 to 256, indexed by e mod 256
  function automatic logic [8191:0] inverse_table();
    logic [8191:0] table_value;
    logic [31:0]        value;
    value = 32'h8000_0000;
    for (int e = 1; e <= 256; e++) begin
      for (int step = 0; step < 8; step++) begin
        if (value[31]) begin
          value = {value[30:0] ^ POLY_REFLECTED[30:0], 1'b1};
        end else begin
          value = {value[30:0], 1'b0};
        end
      end
      table_value[(e%256)*32 +: 32] = value;
    end
    return table_value;
  endfunction

  localparam logic [8191:0] INVERSE = inverse_table();

  // ---------------------------------------------------------------- stage 1: constant
  logic        stage1_valid;
  logic [31:0] stage1_crc;
  logic [31:0] stage1_factor;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      stage1_crc    <= in_crc;
      stage1_factor <= INVERSE[{in_end, 5'b00000} +: 32];
    end
  end

  // ---------------------------------------------------------------- stage 2: product
  logic        stage2_valid;
  logic [62:0] stage2_product;
  logic [62:0] product;

  zgw_gf_product u_product (
    .a       (stage1_crc),
    .b       (stage1_factor),
    .product (product)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (stage1_valid) begin
      stage2_product <= product;
    end
  end

  // ---------------------------------------------------------------- stage 3: reduction
  logic [31:0] remainder;

  zgw_gf_reduce u_reduce (
    .product   (stage2_product),
    .remainder (remainder)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= stage2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (stage2_valid) begin
      out_term <= remainder;
    end
  end

  assign busy = in_valid | stage1_valid | stage2_valid | out_valid;

endmodule
