// ============================================================================
// zgw_ahb.sv
// AHB-Lite slave and request toggle to the core
// ============================================================================

module zgw_ahb (
  input  logic        hclk,
  input  logic        hresetn,

  // AHB-Lite
  input  logic        hsel,
  input  logic [15:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic        hready,
  input  logic [31:0] hwdata,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,

  // core domain
  input  logic        core_rst_n,
  output logic        req_toggle,
  output logic        req_tag,
  output logic        req_write,
  output logic [15:2] req_addr,
  output logic [31:0] req_wdata,
  input  logic        resp_toggle,
  input  logic [31:0] resp_rdata,
  input  logic        resp_error
);

  // ISSUE loads the request fields and SEND moves the toggle. Neither code
  // is left with its bits partly cleared by hresetn as the other one, so an
  // assertion at an edge never moves the toggle with half-loaded fields.
  typedef enum logic [2:0] {
    IDLE        = 3'b000,
    ISSUE       = 3'b001,
    WAIT        = 3'b010,
    ERROR_FIRST = 3'b011,
    ERROR_LAST  = 3'b100,
    SEND        = 3'b110
  } state_t;

  localparam int         HISTORY_BITS = 6;
  localparam logic [1:0] NONSEQ       = 2'b10;
  localparam logic [1:0] SEQ          = 2'b11;

  (* fsm_encoding = "none" *)
  state_t                  state;
  logic                    address_phase;
  logic                    bad_transfer;
  logic                    capture_write;
  logic [15:2]             capture_addr;
  logic                    core_running;
  logic                    resp_seen;
  logic                    pending;
  logic [HISTORY_BITS-1:0] core_reset_history;
  logic                    core_reset_settled;
  logic                    reset_seen;
  logic                    in_reset;
  logic                    field_load;
  logic                    toggle_move;

  // ---------------------------------------------------------------- core domain status
  // Neither synchroniser is reset by hresetn. Both must keep tracking the core
  // while the AHB side is in reset, because the request toggle outlives an
  // AHB reset and its comparison with the response must stay true.
  zgw_sync2 #(
    .RESET_VALUE (1'b0)
  ) u_core_running (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (core_rst_n),
    .q     (core_running)
  );

  zgw_sync2 #(
    .RESET_VALUE (1'b0)
  ) u_resp_toggle (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (resp_toggle),
    .q     (resp_seen)
  );

  assign pending = (resp_seen != req_toggle);

  // ---------------------------------------------------------------- toggle start-up
  // The toggle has no reset, so a request already passed survives an AHB
  // reset alone and is never repeated. It gets a defined value only in an
  // AHB reset during which the core has been seen in reset for six hclk
  // cycles, which at the specified clock periods is long enough for the core
  // to have taken any earlier toggle as seen. The core ignores the change,
  // because req_tag keeps its value.
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      reset_seen <= 1'b1;
    end else begin
      reset_seen <= 1'b0;
    end
  end

  always_ff @(posedge hclk) begin
    in_reset           <= reset_seen;
    core_reset_history <= {core_reset_history[HISTORY_BITS-2:0], !core_running};
  end

  assign core_reset_settled = &core_reset_history;

  assign field_load  = !in_reset && (state == ISSUE) && core_running && !pending;
  assign toggle_move = !in_reset && (state == SEND) && core_running;

  always_ff @(posedge hclk) begin
    if (in_reset) begin
      if (core_reset_settled) begin
        req_toggle <= 1'b0;
      end
    end else if (toggle_move) begin
      req_toggle <= !req_toggle;
    end
  end

  // ---------------------------------------------------------------- request fields
  // Loaded one edge ahead of the toggle and held until the next request,
  // across both resets. hwdata stays valid because hreadyout is 0.
  always_ff @(posedge hclk) begin
    if (field_load) begin
      req_tag   <= !req_toggle;
      req_write <= capture_write;
      req_addr  <= capture_addr;
      req_wdata <= hwdata;
    end
  end

  // ---------------------------------------------------------------- address phase
  assign address_phase = hsel && hready && ((htrans == NONSEQ) || (htrans == SEQ)) && hreadyout;
  assign bad_transfer  = (hsize != 3'd2) || (haddr[1:0] != 2'b00);

  always_ff @(posedge hclk) begin
    if (address_phase) begin
      capture_write <= hwrite;
      capture_addr  <= haddr[15:2];
    end
  end

  // ---------------------------------------------------------------- transfer control
  // Reset straight from the hresetn pin, which AHB releases synchronously
  // to hclk with every master driving IDLE in its first cycle, so every flop
  // here sees D equal to Q at the release. A synchroniser would leave the
  // slave in reset for two more cycles and drop a transfer started at once.
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      state     <= IDLE;
      hreadyout <= 1'b1;
      hresp     <= 1'b0;
      hrdata    <= '0;
    end else begin
      case (state)
        ISSUE: begin
          if (!core_running) begin
            state <= ERROR_FIRST;
            hresp <= 1'b1;
          end else if (!pending && !in_reset) begin
            state <= SEND;
          end
        end

        SEND: begin
          if (!core_running) begin
            state <= ERROR_FIRST;
            hresp <= 1'b1;
          end else begin
            state <= WAIT;
          end
        end

        WAIT: begin
          if (!pending) begin
            if (!capture_write) begin
              hrdata <= resp_rdata;
            end
            if (resp_error) begin
              state <= ERROR_FIRST;
              hresp <= 1'b1;
            end else begin
              state     <= IDLE;
              hreadyout <= 1'b1;
            end
          end
        end

        ERROR_FIRST: begin
          state     <= ERROR_LAST;
          hreadyout <= 1'b1;
        end

        default: begin
          if (address_phase && bad_transfer) begin
            state     <= ERROR_FIRST;
            hreadyout <= 1'b0;
            hresp     <= 1'b1;
          end else if (address_phase) begin
            state     <= ISSUE;
            hreadyout <= 1'b0;
            hresp     <= 1'b0;
          end else begin
            state     <= IDLE;
            hresp     <= 1'b0;
          end
        end
      endcase
    end
  end

  // ---------------------------------------------------------------- checks
  always @(posedge hclk) begin
    assert (!(field_load && toggle_move))
      else $error("zgw_ahb: request toggle moved at an edge that loads the request fields");
  end

endmodule
