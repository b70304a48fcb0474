// ============================================================================
// zgw_counter_port.sv
// Both ports of u_counter with forwarding and AHB bound
// ============================================================================

module zgw_counter_port #(
  parameter int AHB_WAIT = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        init_active,
  input  logic [9:0]  init_addr,
  output logic        ctr_hold,

  // verify: receive counter read and write-back
  input  logic        ctr_vfy_rd,
  input  logic [7:0]  ctr_vfy_rd_pdu,
  output logic [7:0]  ctr_vfy_rdata,
  input  logic        ctr_vfy_wr,
  input  logic [7:0]  ctr_vfy_wr_pdu,
  input  logic [7:0]  ctr_vfy_wr_data,

  // egress units (0 backbone, 1 local, 2 CAN-FD): read and advance
  input  logic [2:0]  ctr_eg_req,
  input  logic [23:0] ctr_eg_pdu,
  output logic [2:0]  ctr_eg_gnt,
  output logic [7:0]  ctr_eg_next,

  // register file
  input  logic        ctr_ahb_req,
  input  logic        ctr_ahb_write,
  input  logic [9:0]  ctr_ahb_addr,
  input  logic [7:0]  ctr_ahb_wdata,
  output logic        ctr_ahb_done,
  output logic [7:0]  ctr_ahb_rdata,

  // u_counter
  output logic        ctr_p0_en,
  output logic        ctr_p0_we,
  output logic [9:0]  ctr_p0_addr,
  output logic [7:0]  ctr_p0_wdata,
  output logic        ctr_p1_en,
  output logic [9:0]  ctr_p1_addr,
  input  logic [7:0]  ctr_p1_rdata
);

  // ---------------------------------------------------------------- state
  logic        read_1_valid;
  logic [2:0]  read_1_egress;
  logic        read_1_ahb;
  logic [9:0]  read_1_addr;
  logic        read_1_hit;
  logic [7:0]  read_1_data;

  logic        read_2_valid;
  logic [2:0]  read_2_egress;
  logic        read_2_ahb;
  logic [9:0]  read_2_addr;
  logic        read_2_hit;
  logic [7:0]  read_2_data;

  logic [2:0]  wb_valid;
  logic [9:0]  wb_addr [3];
  logic [7:0]  wb_data [3];
  logic [1:0]  wb_last;

  logic        eth_last;
  logic [1:0]  can_wait;

  logic        started;
  logic        ahb_served;
  logic [4:0]  ahb_wait;

  // ---------------------------------------------------------------- combinational
  logic [9:0]  vfy_rd_addr;
  logic [9:0]  vfy_wr_addr;
  logic [9:0]  eg_addr [3];
  logic [2:0]  eg_busy;
  logic [2:0]  eg_eligible;
  logic        ahb_pending;
  logic        quiet;
  logic        ahb_go;
  logic        ahb_go_read;
  logic        ahb_go_write;
  logic [7:0]  read_value;
  logic        rmw_write;
  logic [2:0]  wb_pick;
  logic        p1_read;
  logic [9:0]  p1_addr;
  logic        hit_now;
  logic [7:0]  hit_now_data;
  logic        hit_late;
  logic [7:0]  hit_late_data;
  logic        direct_rmw;
  logic        wb_free;
  logic        p0_taken;

  assign vfy_rd_addr = {ctr_vfy_rd_pdu, 2'd0};
  assign vfy_wr_addr = {ctr_vfy_wr_pdu, 2'd0};

  // A unit may be granted again in the cycle its last advance is written,
  // directly or as the only buffered write. The buffer round robin is left
  // out to keep the grant short, and an AHB write is left out of p0_taken
  // because it holds every egress grant anyway.
  assign p0_taken = init_active || ctr_vfy_wr;

  for (genvar b = 0; b < 3; b++) begin : g_egress_addr
    logic others_buffered;

    assign others_buffered = ((wb_valid & ~(3'b001 << b)) != 3'b000);
    assign eg_addr[b] = {ctr_eg_pdu[8*b +: 8], 2'(b + 1)};
    assign eg_busy[b] = (read_1_valid && read_1_egress[b])
                     || (read_2_valid && read_2_egress[b] && (p0_taken || (wb_valid != 3'b000)))
                     || (wb_valid[b] && (p0_taken || others_buffered));
  end

  // ---------------------------------------------------------------- AHB access
  // An AHB access runs only when no read-modify-write is between its read
  // and its write, so it is ordered wholly before or after each update of
  // the same entry. After AHB_WAIT cycles without such a gap, ctr_hold stops
  // new verify and egress reads, and the pipeline drains in a few cycles.
  assign ahb_pending = ctr_ahb_req && !ahb_served && !init_active;
  assign quiet       = !read_1_valid && !read_2_valid && (wb_valid == 3'b000)
                    && !ctr_vfy_rd && !ctr_vfy_wr && !init_active;
  assign ahb_go       = ahb_pending && quiet;
  assign ahb_go_read  = ahb_go && !ctr_ahb_write;
  assign ahb_go_write = ahb_go && ctr_ahb_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started    <= 1'b0;
      ahb_served <= 1'b0;
      ahb_wait   <= '0;
      ctr_hold   <= 1'b0;
    end else begin
      started <= 1'b1;
      if (!ctr_ahb_req) begin
        ahb_served <= 1'b0;
      end else if (ahb_go) begin
        ahb_served <= 1'b1;
      end
      if (ahb_go || !ahb_pending) begin
        ahb_wait <= '0;
        ctr_hold <= 1'b0;
      end else begin
        if (ahb_wait != 5'd31) begin
          ahb_wait <= ahb_wait + 1'b1;
        end
        if (ahb_wait >= 5'(AHB_WAIT)) begin
          ctr_hold <= 1'b1;
        end
      end
    end
  end

  // ---------------------------------------------------------------- port 1 grant
  // Verify reads first and is never refused, because it issues none while
  // ctr_hold is set. Egress units then share the remaining cycles, the two
  // Ethernet units in turn ahead of CAN-FD unless CAN-FD has waited three
  // cycles.
  always_comb begin
    for (int b = 0; b < 3; b++) begin
      eg_eligible[b] = ctr_eg_req[b] && !eg_busy[b] && !ctr_hold && !ctr_vfy_rd && !ahb_go;
    end
    ctr_eg_gnt = 3'b000;
    if (eg_eligible[2] && (can_wait == 2'd3)) begin
      ctr_eg_gnt = 3'b100;
    end else if (eg_eligible[0] && (!eth_last || !eg_eligible[1])) begin
      ctr_eg_gnt = 3'b001;
    end else if (eg_eligible[1]) begin
      ctr_eg_gnt = 3'b010;
    end else if (eg_eligible[2]) begin
      ctr_eg_gnt = 3'b100;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eth_last <= 1'b1;
      can_wait <= 2'd0;
    end else begin
      if (ctr_eg_gnt[0]) begin
        eth_last <= 1'b0;
      end else if (ctr_eg_gnt[1]) begin
        eth_last <= 1'b1;
      end
      if (!ctr_eg_req[2] || ctr_eg_gnt[2]) begin
        can_wait <= 2'd0;
      end else if (can_wait != 2'd3) begin
        can_wait <= can_wait + 1'b1;
      end
    end
  end

  always_comb begin
    p1_read = 1'b1;
    p1_addr = vfy_rd_addr;
    if (ctr_vfy_rd) begin
      p1_addr = vfy_rd_addr;
    end else if (ahb_go_read) begin
      p1_addr = ctr_ahb_addr;
    end else if (ctr_eg_gnt[0]) begin
      p1_addr = eg_addr[0];
    end else if (ctr_eg_gnt[1]) begin
      p1_addr = eg_addr[1];
    end else if (ctr_eg_gnt[2]) begin
      p1_addr = eg_addr[2];
    end else begin
      p1_read = 1'b0;
    end
  end

  assign ctr_p1_en   = p1_read;
  assign ctr_p1_addr = p1_addr;

  // ---------------------------------------------------------------- read result
  // The macro returns what was written before the read cycle. Writes issued
  // in the read cycle or the next one, and write-backs still buffered, are
  // forwarded instead, so a read sees every update accepted before its data
  // is used.
  assign read_value  = read_2_hit ? read_2_data : ctr_p1_rdata;
  assign ctr_eg_next = (read_value >= 8'd254) ? 8'd0 : read_value + 8'd1;
  assign ctr_vfy_rdata = read_value;
  assign rmw_write   = read_2_valid && (read_2_egress != 3'b000);

  always_comb begin
    hit_now      = 1'b0;
    hit_now_data = '0;
    for (int b = 0; b < 3; b++) begin
      if (wb_valid[b] && (wb_addr[b] == p1_addr)) begin
        hit_now      = 1'b1;
        hit_now_data = wb_data[b];
      end
    end
    if (rmw_write && (read_2_addr == p1_addr)) begin
      hit_now      = 1'b1;
      hit_now_data = ctr_eg_next;
    end
    if (ctr_vfy_wr && (vfy_wr_addr == p1_addr)) begin
      hit_now      = 1'b1;
      hit_now_data = ctr_vfy_wr_data;
    end
  end

  always_comb begin
    hit_late      = read_1_hit;
    hit_late_data = read_1_data;
    if (rmw_write && (read_2_addr == read_1_addr)) begin
      hit_late      = 1'b1;
      hit_late_data = ctr_eg_next;
    end
    if (ctr_vfy_wr && (vfy_wr_addr == read_1_addr)) begin
      hit_late      = 1'b1;
      hit_late_data = ctr_vfy_wr_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_1_valid  <= 1'b0;
      read_1_egress <= 3'b000;
      read_1_ahb    <= 1'b0;
      read_1_addr   <= '0;
      read_1_hit    <= 1'b0;
      read_1_data   <= '0;
      read_2_valid  <= 1'b0;
      read_2_egress <= 3'b000;
      read_2_ahb    <= 1'b0;
      read_2_addr   <= '0;
      read_2_hit    <= 1'b0;
      read_2_data   <= '0;
    end else begin
      read_1_valid  <= p1_read;
      read_1_egress <= ctr_eg_gnt;
      read_1_ahb    <= ahb_go_read;
      read_1_addr   <= p1_addr;
      read_1_hit    <= hit_now;
      read_1_data   <= hit_now_data;
      read_2_valid  <= read_1_valid;
      read_2_egress <= read_1_egress;
      read_2_ahb    <= read_1_ahb;
      read_2_addr   <= read_1_addr;
      read_2_hit    <= hit_late;
      read_2_data   <= hit_late_data;
    end
  end

  // ---------------------------------------------------------------- port 0
  // Order: initialisation sweep, AHB write, receive write-back, buffered
  // egress advances in turn, then the advance completing this cycle.
  always_comb begin
    wb_pick = 3'b000;
    case (wb_last)
      2'd0:    wb_pick = wb_valid[1] ? 3'b010 : wb_valid[2] ? 3'b100 : wb_valid[0] ? 3'b001 : 3'b000;
      2'd1:    wb_pick = wb_valid[2] ? 3'b100 : wb_valid[0] ? 3'b001 : wb_valid[1] ? 3'b010 : 3'b000;
      default: wb_pick = wb_valid[0] ? 3'b001 : wb_valid[1] ? 3'b010 : wb_valid[2] ? 3'b100 : 3'b000;
    endcase
  end

  assign wb_free = !p0_taken && !ahb_go_write;

  always_comb begin
    ctr_p0_en    = 1'b1;
    ctr_p0_we    = 1'b1;
    ctr_p0_addr  = init_addr;
    ctr_p0_wdata = zgw_pkg::COUNTER_UNSEEN;
    direct_rmw   = 1'b0;
    if (init_active) begin
      ctr_p0_addr  = init_addr;
      ctr_p0_wdata = zgw_pkg::COUNTER_UNSEEN;
    end else if (ahb_go_write) begin
      ctr_p0_addr  = ctr_ahb_addr;
      ctr_p0_wdata = ctr_ahb_wdata;
    end else if (ctr_vfy_wr) begin
      ctr_p0_addr  = vfy_wr_addr;
      ctr_p0_wdata = ctr_vfy_wr_data;
    end else if (wb_pick[0]) begin
      ctr_p0_addr  = wb_addr[0];
      ctr_p0_wdata = wb_data[0];
    end else if (wb_pick[1]) begin
      ctr_p0_addr  = wb_addr[1];
      ctr_p0_wdata = wb_data[1];
    end else if (wb_pick[2]) begin
      ctr_p0_addr  = wb_addr[2];
      ctr_p0_wdata = wb_data[2];
    end else if (rmw_write) begin
      ctr_p0_addr  = read_2_addr;
      ctr_p0_wdata = ctr_eg_next;
      direct_rmw   = 1'b1;
    end else begin
      ctr_p0_en    = 1'b0;
      ctr_p0_we    = 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wb_valid <= 3'b000;
      wb_last  <= 2'd2;
      for (int b = 0; b < 3; b++) begin
        wb_addr[b] <= '0;
        wb_data[b] <= '0;
      end
    end else begin
      for (int b = 0; b < 3; b++) begin
        if (rmw_write && read_2_egress[b] && !direct_rmw) begin
          wb_valid[b] <= 1'b1;
          wb_addr[b]  <= read_2_addr;
          wb_data[b]  <= ctr_eg_next;
        end else if (wb_pick[b] && wb_free) begin
          wb_valid[b] <= 1'b0;
        end
      end
      if (wb_free) begin
        if (wb_pick[0]) begin
          wb_last <= 2'd0;
        end else if (wb_pick[1]) begin
          wb_last <= 2'd1;
        end else if (wb_pick[2]) begin
          wb_last <= 2'd2;
        end
      end
    end
  end

  // ---------------------------------------------------------------- AHB response
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctr_ahb_done  <= 1'b0;
      ctr_ahb_rdata <= '0;
    end else begin
      ctr_ahb_done <= ahb_go_write || (read_2_valid && read_2_ahb);
      if (read_2_valid && read_2_ahb) begin
        ctr_ahb_rdata <= read_value;
      end
    end
  end

  // ---------------------------------------------------------------- checks
  always @(posedge clk) begin
    if (started) begin
      assert (!(ctr_vfy_rd && ctr_hold))
        else $error("zgw_counter_port: verify read while held");
      assert (!(ctr_vfy_wr && init_active))
        else $error("zgw_counter_port: write-back during the initialisation sweep");
    end
  end

endmodule
