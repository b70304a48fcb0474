// ============================================================================
// zgw_regfile.sv
// Core side of the AHB bridge, registers and statistics
// ============================================================================

module zgw_regfile (
  input  logic        clk,
  input  logic        clk_on,
  input  logic        rst_n,
  input  logic        clk_en,
  output logic        busy,

  // bridge from zgw_ahb
  input  logic        req_toggle,
  input  logic        req_tag,
  input  logic        req_write,
  input  logic [15:2] req_addr,
  input  logic [31:0] req_wdata,
  output logic        resp_toggle,
  output logic [31:0] resp_rdata,
  output logic        resp_error,

  // initialisation sweep
  input  logic        init_active,
  input  logic [9:0]  init_addr,
  input  logic        init_done,

  // control and status
  input  logic [5:0]  free_slots,
  output logic [15:0] age_limit,
  output logic [5:0]  bus_limit_bb,
  output logic [5:0]  bus_limit_loc,
  output logic [5:0]  bus_limit_can,
  output logic [15:0] egress_timeout,

  // statistics events
  input  logic        stat_sw_pdu,
  input  logic        stat_can_pdu,
  input  logic [1:0]  stat_seg_errors,
  input  logic [1:0]  stat_no_slot,
  input  logic        stat_aged,
  input  logic        stat_crc_error,
  input  logic        stat_no_route,
  input  logic        stat_ctr_error,
  input  logic [2:0]  stat_sent,
  input  logic [2:0]  stat_limit_drop,
  input  logic [2:0]  stat_timeout_drop,

  // u_route_table port 0
  output logic        route_en,
  output logic        route_we,
  output logic [7:0]  route_addr,
  output logic [31:0] route_wdata,
  input  logic [31:0] route_rdata,

  // zgw_counter_port
  output logic        ctr_ahb_req,
  output logic        ctr_ahb_write,
  output logic [9:0]  ctr_ahb_addr,
  output logic [7:0]  ctr_ahb_wdata,
  input  logic        ctr_ahb_done,
  input  logic [7:0]  ctr_ahb_rdata
);

  localparam logic [31:0] BLOCK_ID             = 32'h5A47_5701;
  localparam logic [15:0] AGE_LIMIT_RESET      = 16'h0040;
  localparam logic [5:0]  BUS_LIMIT_BB_RESET   = 6'd32;
  localparam logic [5:0]  BUS_LIMIT_LOC_RESET  = 6'd32;
  localparam logic [5:0]  BUS_LIMIT_CAN_RESET  = 6'd16;
  localparam logic [15:0] EGRESS_TIMEOUT_RESET = 16'h0400;
  localparam int          STATISTICS           = 17;

  typedef enum logic [2:0] {
    IDLE,
    ROUTE_ACCESS,
    ROUTE_WAIT,
    ROUTE_TAKE,
    COUNTER_WAIT,
    RESPOND
  } state_t;

  state_t      state;
  logic        reset_seen;
  logic        in_reset;
  logic        request_sync;
  logic        request_sync_q;
  logic        request_new;
  logic        request_valid;
  logic        ctr_request;

  logic        space_control;
  logic        space_statistics;
  logic        space_route;
  logic        space_counter;
  logic        space_register;
  logic        register_write;
  logic [4:0]  statistic_index;
  logic [31:0] control_rdata;
  logic [31:0] register_rdata;

  logic [15:0] statistics [STATISTICS];
  logic [1:0]  events [STATISTICS];
  logic [1:0]  events_q [STATISTICS];
  logic        events_pending;

  // ---------------------------------------------------------------- request synchroniser
  // On the always-on branch, so a request wakes the host region. It is not
  // reset by rst_n, so the core side sees the live toggle through its reset
  // and takes it as seen when the reset ends.
  zgw_sync2 #(
    .RESET_VALUE (1'b0)
  ) u_request_sync (
    .clk   (clk_on),
    .rst_n (1'b1),
    .d     (req_toggle),
    .q     (request_sync)
  );

  // The bridge state below is reset synchronously from a registered copy
  // of the reset, so that resp_toggle and the response never change in the
  // instant of an asynchronous reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end else begin
      reset_seen <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    in_reset       <= reset_seen;
    request_sync_q <= request_sync;
  end

  assign request_new   = (request_sync != resp_toggle);
  assign request_valid = request_new && (req_tag == request_sync);

  // ---------------------------------------------------------------- address decode
  assign space_control    = (req_addr[15:6] == '0);
  assign space_statistics = (req_addr[15:8] == '0) && ((req_addr[7:6] == 2'b01) || (req_addr[7:2] == 6'b100000));
  assign space_route      = (req_addr[15:10] == 6'b000001);
  assign space_counter    = (req_addr[15:12] == 4'b0001);
  assign space_register   = space_control || space_statistics;
  assign statistic_index  = {req_addr[7], req_addr[5:2]};

  // ---------------------------------------------------------------- register read
  always_comb begin
    case (req_addr[5:2])
      4'd0:    control_rdata = BLOCK_ID;
      4'd1:    control_rdata = {18'd0, free_slots, 7'd0, init_done};
      4'd2:    control_rdata = {16'd0, age_limit};
      4'd3:    control_rdata = {10'd0, bus_limit_can, 2'd0, bus_limit_loc, 2'd0, bus_limit_bb};
      4'd4:    control_rdata = {16'd0, egress_timeout};
      default: control_rdata = '0;
    endcase
  end

  assign register_rdata = space_control ? control_rdata : {16'd0, statistics[statistic_index]};

  // ---------------------------------------------------------------- bridge
  // In reset, a request that arrives is answered with ERROR, the response
  // one cycle ahead of resp_toggle. A toggle whose req_tag disagrees comes
  // from the toggle start-up in zgw_ahb and is taken as seen without a
  // response.
  always_ff @(posedge clk) begin
    if (in_reset) begin
      state       <= IDLE;
      ctr_request <= 1'b0;
      if (request_new) begin
        resp_error <= 1'b1;
        resp_rdata <= '0;
      end
      resp_toggle <= request_sync_q;
    end else begin
      case (state)
        IDLE: begin
          if (request_new && !request_valid) begin
            resp_toggle <= request_sync;
          end else if (request_valid && space_register) begin
            resp_error <= 1'b0;
            resp_rdata <= req_write ? '0 : register_rdata;
            state      <= RESPOND;
          end else if (request_valid && space_route && !init_active) begin
            state <= ROUTE_ACCESS;
          end else if (request_valid && space_counter && !init_active) begin
            ctr_request <= 1'b1;
            state       <= COUNTER_WAIT;
          end else if (request_valid && !space_route && !space_counter) begin
            resp_error <= 1'b1;
            resp_rdata <= '0;
            state      <= RESPOND;
          end
        end

        ROUTE_ACCESS: begin
          state <= ROUTE_WAIT;
        end

        ROUTE_WAIT: begin
          state <= ROUTE_TAKE;
        end

        ROUTE_TAKE: begin
          resp_error <= 1'b0;
          resp_rdata <= req_write ? '0 : route_rdata;
          state      <= RESPOND;
        end

        COUNTER_WAIT: begin
          if (ctr_ahb_done) begin
            ctr_request <= 1'b0;
            resp_error  <= 1'b0;
            resp_rdata  <= req_write ? '0 : {24'd0, ctr_ahb_rdata};
            state       <= RESPOND;
          end
        end

        default: begin
          resp_toggle <= request_sync;
          state       <= IDLE;
        end
      endcase
    end
  end

  // ---------------------------------------------------------------- table ports
  // The sweep owns port 0 of u_route_table while init_active is 1, and the
  // bridge starts no table access until it falls. A write that meets
  // verify's port-1 read of the same entry at one edge is forwarded to
  // verify by u_route_table (FORWARD_WRITE).
  assign route_en    = init_active ? (init_addr[9:8] == 2'b00) : (state == ROUTE_ACCESS);
  assign route_we    = init_active || req_write;
  assign route_addr  = init_active ? init_addr[7:0] : req_addr[9:2];
  assign route_wdata = init_active ? '0 : req_wdata;

  assign ctr_ahb_req   = ctr_request && clk_en;
  assign ctr_ahb_write = req_write;
  assign ctr_ahb_addr  = req_addr[11:2];
  assign ctr_ahb_wdata = req_wdata[7:0];

  // ---------------------------------------------------------------- control registers
  assign register_write = !in_reset && (state == IDLE) && request_valid && space_control && req_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      age_limit      <= AGE_LIMIT_RESET;
      bus_limit_bb   <= BUS_LIMIT_BB_RESET;
      bus_limit_loc  <= BUS_LIMIT_LOC_RESET;
      bus_limit_can  <= BUS_LIMIT_CAN_RESET;
      egress_timeout <= EGRESS_TIMEOUT_RESET;
    end else if (register_write) begin
      case (req_addr[5:2])
        4'd2: begin
          age_limit <= req_wdata[15:0];
        end
        4'd3: begin
          bus_limit_bb  <= req_wdata[5:0];
          bus_limit_loc <= req_wdata[13:8];
          bus_limit_can <= req_wdata[21:16];
        end
        4'd4: begin
          egress_timeout <= req_wdata[15:0];
        end
        default: begin
        end
      endcase
    end
  end

  // ---------------------------------------------------------------- statistics
  // Events are registered once before the counters, because they come from
  // the far side of the block. The host clocks for at least the two cycles
  // this takes, because its enable follows every other region's enable.
  assign events[0]  = {1'b0, stat_sw_pdu};
  assign events[1]  = {1'b0, stat_can_pdu};
  assign events[2]  = {1'b0, stat_crc_error};
  assign events[3]  = {1'b0, stat_no_route};
  assign events[4]  = {1'b0, stat_ctr_error};
  assign events[5]  = stat_seg_errors;
  assign events[6]  = stat_no_slot;
  assign events[7]  = {1'b0, stat_aged};
  assign events[8]  = {1'b0, stat_sent[0]};
  assign events[9]  = {1'b0, stat_sent[1]};
  assign events[10] = {1'b0, stat_sent[2]};
  assign events[11] = {1'b0, stat_limit_drop[0]};
  assign events[12] = {1'b0, stat_limit_drop[1]};
  assign events[13] = {1'b0, stat_limit_drop[2]};
  assign events[14] = {1'b0, stat_timeout_drop[0]};
  assign events[15] = {1'b0, stat_timeout_drop[1]};
  assign events[16] = {1'b0, stat_timeout_drop[2]};

  for (genvar index = 0; index < STATISTICS; index++) begin : g_statistic
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        events_q[index]   <= '0;
        statistics[index] <= '0;
      end else begin
        events_q[index]   <= events[index];
        statistics[index] <= statistics[index] + {14'd0, events_q[index]};
      end
    end
  end

  always_comb begin
    events_pending = 1'b0;
    for (int index = 0; index < STATISTICS; index++) begin
      events_pending = events_pending || (events_q[index] != 2'd0);
    end
  end

  // ---------------------------------------------------------------- busy
  assign busy = request_new || (state != IDLE) || ctr_request || events_pending;

endmodule
