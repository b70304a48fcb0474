// ============================================================================
// zgw_fifo.sv
// Synchronous egress FIFO in flops
// ============================================================================

module zgw_fifo #(
  parameter int WIDTH = zgw_pkg::OUT_WORD_BITS,
  parameter int DEPTH = 16
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clk_en,
  output logic             busy,

  input  logic             wr_valid,
  output logic             wr_ready,
  input  logic [WIDTH-1:0] wr_data,

  output logic             rd_valid,
  input  logic             rd_ready,
  output logic [WIDTH-1:0] rd_data
);

  localparam int ADDR_BITS = (DEPTH <= 8) ? 3 : (DEPTH <= 16) ? 4 : 5;

  logic [WIDTH-1:0]     storage [DEPTH];
  logic [ADDR_BITS-1:0] wr_ptr;
  logic [ADDR_BITS-1:0] rd_ptr;
  logic [ADDR_BITS:0]   count;
  logic                 push;
  logic                 pop;

  // ---------------------------------------------------------------- handshakes
  // The read side faces the always-on port register, so a word is offered
  // only while this region is clocked and can see the pop.
  assign wr_ready = (count != DEPTH[ADDR_BITS:0]);
  assign rd_valid = (count != '0) && clk_en;
  assign rd_data  = storage[rd_ptr];
  assign push     = wr_valid && wr_ready;
  assign pop      = rd_valid && rd_ready;
  assign busy     = (count != '0) || wr_valid;

  // ---------------------------------------------------------------- pointers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_ptr <= '0;
      rd_ptr <= '0;
      count  <= '0;
    end else begin
      if (push) begin
        wr_ptr <= wr_ptr + 1'b1;
      end
      if (pop) begin
        rd_ptr <= rd_ptr + 1'b1;
      end
      if (push && !pop) begin
        count <= count + 1'b1;
      end else if (pop && !push) begin
        count <= count - 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------- storage
  always_ff @(posedge clk) begin
    if (push) begin
      storage[wr_ptr] <= wr_data;
    end
  end

endmodule
