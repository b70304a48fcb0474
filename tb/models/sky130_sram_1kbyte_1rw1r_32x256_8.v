// ============================================================================
// sky130_sram_1kbyte_1rw1r_32x256_8.v
// Behavioural model of the 1 KB 32x256 SRAM macro
// ============================================================================

`timescale 1ns / 1ps

module sky130_sram_1kbyte_1rw1r_32x256_8 (
  input              clk0,
  input              csb0,
  input              web0,
  input  [3:0]       wmask0,
  input  [7:0]       addr0,
  input  [31:0]      din0,
  output reg [31:0]  dout0,
  input              clk1,
  input              csb1,
  input  [7:0]       addr1,
  output reg [31:0]  dout1
);

  localparam real READ_DELAY = 3.0;
  localparam real HOLD_DELAY = 1.0;

  reg [31:0] memory [0:255];

  reg              select0_q;
  reg              write0_q;
  reg [3:0]        mask0_q;
  reg [7:0]        addr0_q;
  reg [31:0]       data0_q;
  reg              select1_q;
  reg [7:0]        addr1_q;

  // ---------------------------------------------------------------- input registers
  // The output goes unknown shortly after every rising edge, as on the
  // macro, so logic that samples it outside the read window sees X.
  always @(posedge clk0) begin
    select0_q <= !csb0;
    write0_q  <= !web0;
    mask0_q   <= wmask0;
    addr0_q   <= addr0;
    data0_q   <= din0;
    dout0     <= #(HOLD_DELAY) {32{1'bx}};
  end

  always @(posedge clk1) begin
    select1_q <= !csb1;
    addr1_q   <= addr1;
    dout1     <= #(HOLD_DELAY) {32{1'bx}};
  end

  // ---------------------------------------------------------------- port 0
  always @(negedge clk0) begin
    if (select0_q && write0_q) begin
      if (mask0_q[0]) begin
        memory[addr0_q][7:0] <= data0_q[7:0];
      end
      if (mask0_q[1]) begin
        memory[addr0_q][15:8] <= data0_q[15:8];
      end
      if (mask0_q[2]) begin
        memory[addr0_q][23:16] <= data0_q[23:16];
      end
      if (mask0_q[3]) begin
        memory[addr0_q][31:24] <= data0_q[31:24];
      end
    end
    if (select0_q && !write0_q) begin
      dout0 <= #(READ_DELAY) memory[addr0_q];
    end
  end

  // ---------------------------------------------------------------- port 1
  // A read of the word that port 0 writes in the same cycle returns X.
  always @(negedge clk1) begin
    if (select1_q) begin
      if (select0_q && write0_q && (addr0_q == addr1_q)) begin
        dout1 <= #(READ_DELAY) {32{1'bx}};
      end else begin
        dout1 <= #(READ_DELAY) memory[addr1_q];
      end
    end
  end

endmodule
