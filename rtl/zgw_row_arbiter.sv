// ============================================================================
// zgw_row_arbiter.sv
// Row turns on the buffer bank read port
// ============================================================================

module zgw_row_arbiter (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         clk_en,
  output logic         busy,

  // egress units: 0 backbone, 1 local, 2 CAN-FD
  input  logic [2:0]   row_req,
  input  logic [26:0]  row_addr,
  output logic [2:0]   row_gnt,
  output logic [127:0] row_data,

  // port 1 of u_buf_bank0..3
  output logic         buf_rd_en,
  output logic [8:0]   buf_rd_addr,
  input  logic [31:0]  buf_rd_data0,
  input  logic [31:0]  buf_rd_data1,
  input  logic [31:0]  buf_rd_data2,
  input  logic [31:0]  buf_rd_data3
);

  logic [2:0] requests;
  logic [1:0] last;
  logic [2:0] first;
  logic [2:0] second;
  logic [2:0] third;

  // ---------------------------------------------------------------- round robin
  assign requests = row_req & {3{clk_en}};

  always_comb begin
    case (last)
      2'd0:    begin first = 3'b010; second = 3'b100; third = 3'b001; end
      2'd1:    begin first = 3'b100; second = 3'b001; third = 3'b010; end
      default: begin first = 3'b001; second = 3'b010; third = 3'b100; end
    endcase
  end

  always_comb begin
    if ((requests & first) != 3'b000) begin
      row_gnt = first;
    end else if ((requests & second) != 3'b000) begin
      row_gnt = second;
    end else if ((requests & third) != 3'b000) begin
      row_gnt = third;
    end else begin
      row_gnt = 3'b000;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last <= 2'd2;
    end else if (row_gnt[0]) begin
      last <= 2'd0;
    end else if (row_gnt[1]) begin
      last <= 2'd1;
    end else if (row_gnt[2]) begin
      last <= 2'd2;
    end
  end

  // ---------------------------------------------------------------- bank port
  // Rows are {slot, row}, the same address on all four banks, so a row of
  // four words is word[1:0] = bank.
  assign buf_rd_en = (row_gnt != 3'b000);

  always_comb begin
    if (row_gnt[1]) begin
      buf_rd_addr = row_addr[17:9];
    end else if (row_gnt[2]) begin
      buf_rd_addr = row_addr[26:18];
    end else begin
      buf_rd_addr = row_addr[8:0];
    end
  end

  assign row_data = {buf_rd_data3, buf_rd_data2, buf_rd_data1, buf_rd_data0};
  assign busy     = (row_req != 3'b000);

endmodule
