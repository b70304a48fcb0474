// ============================================================================
// zgw_sram_32x256.sv
// Wrapper of the 1 KB 32x256 SRAM macro
// ============================================================================

module zgw_sram_32x256 #(
  // 1: a port-0 write and a port-1 read of the same word at one edge give
  // port 1 the word written, since the macro's port-1 data is then
  // undefined. Port 0 then writes whole words only.
  parameter bit FORWARD_WRITE = 1'b0
) (
  // port 0, read and write
  input  logic        clk0,
  input  logic        en0,
  input  logic        we0,
  input  logic [7:0]  addr0,
  input  logic [31:0] wdata0,
  input  logic [3:0]  wmask0,
  output logic [31:0] rdata0_raw,
  output logic [31:0] rdata0,

  // port 1, read only
  input  logic        clk1,
  input  logic        en1,
  input  logic [7:0]  addr1,
  output logic [31:0] rdata1_raw,
  output logic [31:0] rdata1
);

  logic read0;
  logic read1;

  // ---------------------------------------------------------------- macro
  sky130_sram_1kbyte_1rw1r_32x256_8 u_sram (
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

  logic        forward1;
  logic [31:0] forward1_data;

  always_ff @(posedge clk1) begin
    read1 <= en1;
    if (read1) begin
      rdata1 <= forward1 ? forward1_data : rdata1_raw;
    end
  end

  // ---------------------------------------------------------------- write forwarding
  // Port 0's write and port 1's address are taken at every port-1 edge, and
  // compared in the cycle after it, beside the macro's read, so that the
  // forward adds nothing to the paths into the macro.
  if (FORWARD_WRITE) begin : g_forward
    logic        write_q;
    logic [7:0]  write_addr_q;
    logic [7:0]  read_addr_q;
    logic [31:0] write_data_q;

    always_ff @(posedge clk1) begin
      write_q      <= en0 && we0;
      write_addr_q <= addr0;
      read_addr_q  <= addr1;
      write_data_q <= wdata0;
    end

    assign forward1      = write_q && (write_addr_q == read_addr_q);
    assign forward1_data = write_data_q;

    always @(posedge clk0) begin
      assert (!(en0 && we0 && (wmask0 != 4'hF)))
        else $error("zgw_sram_32x256: partial write on a port that forwards whole words");
    end
  end else begin : g_no_forward
    assign forward1      = 1'b0;
    assign forward1_data = '0;
  end

endmodule
