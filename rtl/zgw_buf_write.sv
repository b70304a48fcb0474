// ============================================================================
// zgw_buf_write.sv
// Buffer bank write port sharing between the two streams
// ============================================================================

module zgw_buf_write (
  // switch-core writes, never held
  input  logic            sw_wr_valid,
  input  logic [1:0]      sw_wr_bank,
  input  logic [8:0]      sw_wr_addr,
  input  logic [31:0]     sw_wr_data,

  // CAN-FD writes, held a cycle on a bank conflict
  input  logic            can_wr_valid,
  output logic            can_wr_ready,
  input  logic [1:0]      can_wr_bank,
  input  logic [8:0]      can_wr_addr,
  input  logic [31:0]     can_wr_data,

  // port 0 of u_buf_bank0..3
  output logic [3:0]      buf_wr_en,
  output logic [3:0][8:0] buf_wr_addr,
  output logic [3:0][31:0] buf_wr_wdata
);

  logic can_grant;

  assign can_grant    = can_wr_valid && !(sw_wr_valid && (sw_wr_bank == can_wr_bank));
  assign can_wr_ready = !(sw_wr_valid && (sw_wr_bank == can_wr_bank));

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      if (sw_wr_valid && (sw_wr_bank == 2'(bank))) begin
        buf_wr_en[bank]    = 1'b1;
        buf_wr_addr[bank]  = sw_wr_addr;
        buf_wr_wdata[bank] = sw_wr_data;
      end else begin
        buf_wr_en[bank]    = can_grant && (can_wr_bank == 2'(bank));
        buf_wr_addr[bank]  = can_wr_addr;
        buf_wr_wdata[bank] = can_wr_data;
      end
    end
  end

endmodule
