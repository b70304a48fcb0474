// ============================================================================
// zgw_cdc_fifo.sv
// Asynchronous FIFO with Gray pointers and reset handshake
// ============================================================================

module zgw_cdc_fifo #(
  parameter int WIDTH = zgw_pkg::SEG_WORD_BITS,
  parameter int DEPTH = 16,

  // A port-facing ready or valid flop is also cleared at once by the other
  // side's reset. A flop read by logic that keeps running is not, and sees
  // that reset only through the handshake synchronisers.
  parameter bit WR_PEER_CLEAR = 1'b1,
  parameter bit RD_PEER_CLEAR = 1'b1
) (
  // write side
  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             wr_valid,
  output logic             wr_ready,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_peer_reset,
  output logic             wr_busy,

  // read side
  input  logic             rd_clk,
  input  logic             rd_rst_n,
  output logic             rd_valid,
  input  logic             rd_ready,
  output logic [WIDTH-1:0] rd_data,
  output logic             rd_peer_reset,
  input  logic             rd_hold,
  output logic             rd_busy,
  output logic             rd_resetting
);

  localparam int ADDR_BITS    = (DEPTH <= 8) ? 3 : (DEPTH <= 16) ? 4 : 5;
  localparam int POINTER_BITS = ADDR_BITS + 1;

  typedef logic [POINTER_BITS-1:0] pointer_t;

  function automatic pointer_t to_gray(input pointer_t binary);
    return binary ^ (binary >> 1);
  endfunction

  logic [WIDTH-1:0] storage [DEPTH];

  // write side state
  logic     wr_request;
  logic     wr_acknowledge;
  logic     wr_cleared;
  logic     wr_clear;
  logic     wr_running;
  logic     wr_push;
  logic     wr_full_next;
  pointer_t wr_binary;
  pointer_t wr_binary_next;
  pointer_t wr_gray;
  pointer_t wr_gray_next;
  logic     wr_ready_rst_n;

  // read side state
  logic     rd_request;
  logic     rd_acknowledge;
  logic     rd_cleared;
  logic     rd_clear;
  logic     rd_running;
  logic     rd_pop;
  logic     rd_empty_next;
  pointer_t rd_binary;
  pointer_t rd_binary_next;
  pointer_t rd_gray;
  pointer_t rd_gray_next;
  logic     rd_valid_rst_n;

  // views of the other side
  logic     rd_request_at_wr;
  logic     rd_hold_at_wr;
  logic     rd_request_early_at_wr;
  logic     rd_acknowledge_at_wr;
  pointer_t rd_gray_at_wr;
  logic     wr_request_at_rd;
  logic     wr_request_early_at_rd;
  logic     wr_acknowledge_at_rd;
  pointer_t wr_gray_at_rd;

  // ---------------------------------------------------------------- size check
  if (DEPTH != 8 && DEPTH != 16 && DEPTH != 32) begin : g_depth_check
    $error("zgw_cdc_fifo: DEPTH must be 8, 16 or 32");
  end

  // ---------------------------------------------------------------- crossings into the write side
  // The early copy of the reader's request is set by the reader's reset
  // itself, so the write ready can be held low from the first moment of
  // that reset and is still low when the reset releases. It feeds only the
  // ready flop, which the same reset clears.
  if (WR_PEER_CLEAR) begin : g_wr_peer_clear
    zgw_sync2 #(
      .RESET_VALUE (1'b1)
    ) u_rd_request_early_at_wr (
      .clk   (wr_clk),
      .rst_n (rd_rst_n),
      .d     (rd_request),
      .q     (rd_request_early_at_wr)
    );
  end else begin : g_wr_own_clear
    assign rd_request_early_at_wr = 1'b0;
  end

  zgw_sync2 #(
    .RESET_VALUE (1'b0)
  ) u_rd_request_at_wr (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (rd_request),
    .q     (rd_request_at_wr)
  );

  zgw_sync2 #(
    .RESET_VALUE (1'b0)
  ) u_rd_acknowledge_at_wr (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (rd_acknowledge),
    .q     (rd_acknowledge_at_wr)
  );

  for (genvar bit_index = 0; bit_index < POINTER_BITS; bit_index++) begin : g_rd_gray_at_wr
    zgw_sync2 #(
      .RESET_VALUE (1'b0)
    ) u_sync (
      .clk   (wr_clk),
      .rst_n (wr_rst_n),
      .d     (rd_gray[bit_index]),
      .q     (rd_gray_at_wr[bit_index])
    );
  end

  // The reader's hold (the core's initialisation sweep) keeps the writer not
  // ready. It resets to 1 so the writer stays not ready until the first
  // synchronised value arrives.
  zgw_sync2 #(
    .RESET_VALUE (1'b1)
  ) u_rd_hold_at_wr (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (rd_hold),
    .q     (rd_hold_at_wr)
  );

  // ---------------------------------------------------------------- crossings into the read side
  if (RD_PEER_CLEAR) begin : g_rd_peer_clear
    zgw_sync2 #(
      .RESET_VALUE (1'b1)
    ) u_wr_request_early_at_rd (
      .clk   (rd_clk),
      .rst_n (wr_rst_n),
      .d     (wr_request),
      .q     (wr_request_early_at_rd)
    );
  end else begin : g_rd_own_clear
    assign wr_request_early_at_rd = 1'b0;
  end

  zgw_sync2 #(
    .RESET_VALUE (1'b0)
  ) u_wr_request_at_rd (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (wr_request),
    .q     (wr_request_at_rd)
  );

  zgw_sync2 #(
    .RESET_VALUE (1'b0)
  ) u_wr_acknowledge_at_rd (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (wr_acknowledge),
    .q     (wr_acknowledge_at_rd)
  );

  for (genvar bit_index = 0; bit_index < POINTER_BITS; bit_index++) begin : g_wr_gray_at_rd
    zgw_sync2 #(
      .RESET_VALUE (1'b0)
    ) u_sync (
      .clk   (rd_clk),
      .rst_n (rd_rst_n),
      .d     (wr_gray[bit_index]),
      .q     (wr_gray_at_rd[bit_index])
    );
  end

  // ---------------------------------------------------------------- write side handshake
  // A side's request is set by its own reset and held until the other side
  // has cleared its pointer and acknowledged. A side clears its own pointer
  // while the other side requests, or once its own request is acknowledged.
  // The other side ignores a pointer throughout, so the multi-bit jump to 0
  // is never sampled as a count.
  assign wr_clear   = rd_request_at_wr || (wr_request && rd_acknowledge_at_wr);
  assign wr_running = !wr_request && !wr_acknowledge && !rd_request_at_wr && !rd_acknowledge_at_wr;

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_request     <= 1'b1;
      wr_acknowledge <= 1'b0;
      wr_cleared     <= 1'b0;
    end else begin
      wr_cleared     <= wr_clear;
      wr_acknowledge <= rd_request_at_wr && wr_cleared;
      if (rd_acknowledge_at_wr && wr_cleared) begin
        wr_request <= 1'b0;
      end
    end
  end

  assign wr_peer_reset = rd_request_at_wr || wr_acknowledge;
  assign wr_busy       = !wr_running;

  // ---------------------------------------------------------------- write pointer and storage
  // The Gray pointer crosses, so it has no asynchronous reset and is cleared
  // only by the handshake, with wr_clk running.
  assign wr_push        = wr_valid && wr_ready;
  assign wr_binary_next = wr_binary + {{ADDR_BITS{1'b0}}, wr_push};
  assign wr_gray_next   = to_gray(wr_binary_next);
  assign wr_full_next   = (wr_gray_next == {~rd_gray_at_wr[POINTER_BITS-1:POINTER_BITS-2], rd_gray_at_wr[POINTER_BITS-3:0]});

  always_ff @(posedge wr_clk) begin
    if (wr_clear) begin
      wr_binary <= '0;
      wr_gray   <= '0;
    end else begin
      wr_binary <= wr_binary_next;
      wr_gray   <= wr_gray_next;
    end
  end

  always_ff @(posedge wr_clk) begin
    if (wr_push) begin
      storage[wr_binary[ADDR_BITS-1:0]] <= wr_data;
    end
  end

  // ---------------------------------------------------------------- write ready
  // With WR_PEER_CLEAR it is cleared at once by a reset of either side, and
  // its input is 0 whenever either reset releases, so the release cannot
  // upset it.
  assign wr_ready_rst_n = WR_PEER_CLEAR ? (wr_rst_n && rd_rst_n) : wr_rst_n;

  always_ff @(posedge wr_clk or negedge wr_ready_rst_n) begin
    if (!wr_ready_rst_n) begin
      wr_ready <= 1'b0;
    end else begin
      wr_ready <= wr_running && !rd_request_early_at_wr && !rd_hold_at_wr && !wr_full_next;
    end
  end

  // ---------------------------------------------------------------- read side handshake
  assign rd_clear   = wr_request_at_rd || (rd_request && wr_acknowledge_at_rd);
  assign rd_running = !rd_request && !rd_acknowledge && !wr_request_at_rd && !wr_acknowledge_at_rd;

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_request     <= 1'b1;
      rd_acknowledge <= 1'b0;
      rd_cleared     <= 1'b0;
    end else begin
      rd_cleared     <= rd_clear;
      rd_acknowledge <= wr_request_at_rd && rd_cleared;
      if (wr_acknowledge_at_rd && rd_cleared) begin
        rd_request <= 1'b0;
      end
    end
  end

  assign rd_peer_reset = wr_request_at_rd || rd_acknowledge;
  assign rd_busy       = !rd_running;
  assign rd_resetting  = rd_request;

  // ---------------------------------------------------------------- read pointer
  assign rd_pop         = rd_valid && rd_ready;
  assign rd_binary_next = rd_binary + {{ADDR_BITS{1'b0}}, rd_pop};
  assign rd_gray_next   = to_gray(rd_binary_next);
  assign rd_empty_next  = (rd_gray_next == wr_gray_at_rd);

  always_ff @(posedge rd_clk) begin
    if (rd_clear) begin
      rd_binary <= '0;
      rd_gray   <= '0;
    end else begin
      rd_binary <= rd_binary_next;
      rd_gray   <= rd_gray_next;
    end
  end

  // ---------------------------------------------------------------- read valid and data
  // A word is read only once the synchronised write pointer has passed it,
  // so the storage flops are stable whenever rd_data is used.
  assign rd_valid_rst_n = RD_PEER_CLEAR ? (rd_rst_n && wr_rst_n) : rd_rst_n;
  assign rd_data        = storage[rd_binary[ADDR_BITS-1:0]];

  always_ff @(posedge rd_clk or negedge rd_valid_rst_n) begin
    if (!rd_valid_rst_n) begin
      rd_valid <= 1'b0;
    end else begin
      rd_valid <= rd_running && !wr_request_early_at_rd && !rd_empty_next;
    end
  end

  // ---------------------------------------------------------------- checks
  always @(posedge wr_clk) begin
    assert (WR_PEER_CLEAR || wr_ready_rst_n || !wr_rst_n)
      else $error("zgw_cdc_fifo: write ready cleared by the read side's reset");
  end

  always @(posedge rd_clk) begin
    assert (RD_PEER_CLEAR || rd_valid_rst_n || !rd_rst_n)
      else $error("zgw_cdc_fifo: read valid cleared by the write side's reset");
  end

endmodule
