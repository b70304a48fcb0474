// ============================================================================
// zgw_sram_8x1024.sv
// Wrapper of the 1 KB 8x1024 SRAM macro
// ============================================================================

module zgw_sram_8x1024 (
  // port 0, read and write
  input  logic        clk0,
  input  logic        en0,
  input  logic        we0,
  input  logic [9:0]  addr0,
  input  logic [7:0]  wdata0,
  input  logic        wmask0,
  output logic [7:0]  rdata0_raw,
  output logic [7:0]  rdata0,

  // port 1, read only
  input  logic        clk1,
  input  logic        en1,
  input  logic [9:0]  addr1,
  output logic [7:0]  rdata1_raw,
  output logic [7:0]  rdata1
);

  logic read0;
  logic read1;

  // ---------------------------------------------------------------- macro
  sky130_sram_1kbyte_1rw1r_8x1024_8 u_sram (
    .clk0   (clk0),
    .csb0   (!en0),
    .web0   (!we0),
    .wmask0 (wmask0),
    .addr0  (addr0),
    .din0   (wdata0),
    .dout0  (rdata0_raw),
    .clk1   (clk1),
    .csb1   (!en1),
    .addr1  (addr1),
    .dout1  (rdata1_raw)
  );

  // ---------------------------------------------------------------- read registers
  // Each register loads only at the edge after a read, so it keeps the last
  // word read and does not toggle on writes or idle cycles.
  always_ff @(posedge clk0) begin
    read0 <= en0 && !we0;
    if (read0) begin
      rdata0 <= rdata0_raw;
    end
  end

  always_ff @(posedge clk1) begin
    read1 <= en1;
    if (read1) begin
      rdata1 <= rdata1_raw;
    end
  end

endmodule
