// ============================================================================
// zgw_complete.sv
// Whole-PDU CRC check and descriptor output
// ============================================================================

module zgw_complete
  import zgw_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  output logic                   busy,

  // finished sums from the context loop
  input  logic                   in_valid,
  input  logic [31:0]            in_sum,
  input  logic [LENGTH_BITS-1:0] in_length,
  input  logic [SLOT_BITS-1:0]   in_slot,
  input  logic [PDU_BITS-1:0]    in_pdu,
  input  logic [7:0]             in_counter,
  input  logic                   in_stream,

  // descriptor
  output logic                   desc_valid,
  input  logic                   desc_ready,
  output logic [31:0]            desc_data,
  output logic                   early_valid,
  output logic [PDU_BITS-1:0]    early_pdu,

  // statistics
  output logic                   stat_sw_pdu,
  output logic                   stat_can_pdu
);

  localparam logic [31:0] POLY_REFLECTED = 32'hEDB8_8320;

  // x^(8N) for N = 1 to 256, indexed by N mod 256
  function automatic logic [8191:0] shift_table();
    logic [8191:0] table_value;
    logic [31:0]        value;
    value = 32'h8000_0000;
    for (int n = 1; n <= 256; n++) begin
      for (int step = 0; step < 8; step++) begin
        value = (value >> 1) ^ (value[0] ? POLY_REFLECTED : 32'h0);
      end
      table_value[(n%256)*32 +: 32] = value;
    end
    return table_value;
  endfunction

  localparam logic [8191:0] SHIFT = shift_table();

  // ---------------------------------------------------------------- stage 1: init and constant
  logic                   stage1_valid;
  logic [31:0]            stage1_sum;
  logic [31:0]            stage1_factor;
  logic [LENGTH_BITS-1:0] stage1_length;
  logic [SLOT_BITS-1:0]   stage1_slot;
  logic [PDU_BITS-1:0]    stage1_pdu;
  logic [7:0]             stage1_counter;
  logic                   stage1_stream;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      stage1_sum     <= in_sum ^ CRC32_INIT;
      stage1_factor  <= SHIFT[{in_length[7:0], 5'b00000} +: 32];
      stage1_length  <= in_length;
      stage1_slot    <= in_slot;
      stage1_pdu     <= in_pdu;
      stage1_counter <= in_counter;
      stage1_stream  <= in_stream;
    end
  end

  // The route and counter reads of verify start from this pulse, two cycles
  // ahead of the descriptor.
  assign early_valid = stage1_valid;
  assign early_pdu   = stage1_pdu;

  // ---------------------------------------------------------------- stage 2: product
  logic                   stage2_valid;
  logic [62:0]            stage2_product;
  logic [LENGTH_BITS-1:0] stage2_length;
  logic [SLOT_BITS-1:0]   stage2_slot;
  logic [PDU_BITS-1:0]    stage2_pdu;
  logic [7:0]             stage2_counter;
  logic                   stage2_stream;
  logic [62:0]            product;

  zgw_gf_product u_product (
    .a       (stage1_sum),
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
      stage2_length  <= stage1_length;
      stage2_slot    <= stage1_slot;
      stage2_pdu     <= stage1_pdu;
      stage2_counter <= stage1_counter;
      stage2_stream  <= stage1_stream;
    end
  end

  // ---------------------------------------------------------------- stage 3: residue compare
  logic [31:0] remainder;
  logic [31:0] result;

  zgw_gf_reduce u_reduce (
    .product   (stage2_product),
    .remainder (remainder)
  );

  assign result = {stage2_stream, remainder == CRC32_RESIDUE, stage2_counter,
                   stage2_length, stage2_pdu, stage2_slot};

  // ---------------------------------------------------------------- descriptor register and spare
  // The spare entry covers a cycle of desc_ready low. The ring has more
  // entries than there are slots, so a second held cycle is not expected.
  logic        spare_valid;
  logic [31:0] spare_data;
  logic        output_free;

  assign output_free = !desc_valid || desc_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      desc_valid  <= 1'b0;
      spare_valid <= 1'b0;
    end else if (output_free) begin
      desc_valid  <= spare_valid || stage2_valid;
      spare_valid <= spare_valid && stage2_valid;
    end else if (stage2_valid) begin
      spare_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (output_free) begin
      if (spare_valid) begin
        desc_data <= spare_data;
      end else if (stage2_valid) begin
        desc_data <= result;
      end
    end

    if (stage2_valid && (spare_valid || !output_free)) begin
      spare_data <= result;
    end
  end

  // ---------------------------------------------------------------- statistics
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stat_sw_pdu  <= 1'b0;
      stat_can_pdu <= 1'b0;
    end else begin
      stat_sw_pdu  <= stage2_valid && !stage2_stream;
      stat_can_pdu <= stage2_valid && stage2_stream;
    end
  end

  assign busy = in_valid | stage1_valid | stage2_valid | desc_valid | spare_valid
              | stat_sw_pdu | stat_can_pdu;

  // ---------------------------------------------------------------- checks
  always @(posedge clk) begin
    descriptor_not_lost : assert (!rst_n || !(stage2_valid && spare_valid && !output_free));
  end

endmodule
