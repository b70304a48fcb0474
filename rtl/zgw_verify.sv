// ============================================================================
// zgw_verify.sv
// Route and counter check, slot results, bus queues
// ============================================================================

module zgw_verify (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clk_en,
  output logic        busy,
  input  logic        init_active,

  // completion engine
  input  logic        early_valid,
  input  logic [7:0]  early_pdu,
  input  logic        desc_valid,
  input  logic [31:0] desc_data,

  // descriptor ring
  output logic        desc_bypass,
  input  logic        ring_valid,
  output logic        ring_ready,
  input  logic [31:0] ring_data,
  input  logic        ring_idle,

  // u_route_table port 1, whose spare bits have no effect
  output logic        route_rd_en,
  output logic [7:0]  route_rd_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] route_rd_data,
  /* verilator lint_on UNUSEDSIGNAL */

  // counter port
  input  logic        ctr_hold,
  output logic        ctr_vfy_rd,
  output logic [7:0]  ctr_vfy_rd_pdu,
  input  logic [7:0]  ctr_vfy_rdata,
  output logic        ctr_vfy_wr,
  output logic [7:0]  ctr_vfy_wr_pdu,
  output logic [7:0]  ctr_vfy_wr_data,

  // register file
  input  logic [5:0]  bus_limit_bb,
  input  logic [5:0]  bus_limit_loc,
  input  logic [5:0]  bus_limit_can,

  // egress units (0 backbone, 1 local, 2 CAN-FD)
  output logic [2:0]  q_valid,
  input  logic [2:0]  q_ready,
  output logic [14:0] q_slot,
  output logic [23:0] q_pdu,
  output logic [26:0] q_length,
  output logic [5:0]  q_profile,
  output logic [2:0]  q_empty,
  input  logic [2:0]  done_valid,
  output logic [2:0]  done_ready,
  input  logic [14:0] done_slot,
  output logic        egress_wake,

  // slot table
  output logic        release_valid,
  input  logic        release_ready,
  output logic [4:0]  release_slot,

  // statistics
  output logic        stat_crc_error,
  output logic        stat_no_route,
  output logic        stat_ctr_error,
  output logic [2:0]  stat_limit_drop
);

  import zgw_pkg::*;

  logic        started;

  // ---------------------------------------------------------------- lookup issue
  // A descriptor is looked up either from its early pulse, when nothing
  // waits in the ring, or from the ring. An early pulse that is not taken
  // (counter port held) sends its descriptor through the ring, and any
  // pulse in the two cycles after it must follow the same way to keep
  // completion order.
  logic        launch;
  logic        consume;
  logic [1:0]  missed;
  logic        lookup;
  logic [7:0]  lookup_pdu;

  assign launch     = early_valid && ring_idle && (missed == 2'b00) && !ctr_hold && started && clk_en && !init_active;
  assign ring_ready = !ctr_hold && started && clk_en && !init_active;
  assign consume    = ring_valid && ring_ready;
  assign lookup     = launch || consume;
  assign lookup_pdu = launch ? early_pdu : ring_data[DESC_PDU_LSB +: 8];

  assign route_rd_en    = lookup;
  assign route_rd_addr  = lookup_pdu;
  assign ctr_vfy_rd     = lookup;
  assign ctr_vfy_rd_pdu = lookup_pdu;

  logic        stage_1_valid;
  logic        stage_1_bypass;
  logic [7:0]  stage_1_pdu;
  logic [31:0] stage_1_desc;
  logic        stage_2_valid;
  logic        stage_2_bypass;
  logic [7:0]  stage_2_pdu;
  logic [31:0] stage_2_desc;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started        <= 1'b0;
      missed         <= 2'b00;
      stage_1_valid  <= 1'b0;
      stage_1_bypass <= 1'b0;
      stage_1_pdu    <= '0;
      stage_1_desc   <= '0;
      stage_2_valid  <= 1'b0;
      stage_2_bypass <= 1'b0;
      stage_2_pdu    <= '0;
      stage_2_desc   <= '0;
    end else begin
      started        <= 1'b1;
      missed         <= {missed[0], early_valid && !launch};
      stage_1_valid  <= lookup;
      stage_1_bypass <= launch;
      stage_1_pdu    <= lookup_pdu;
      stage_1_desc   <= ring_data;
      stage_2_valid  <= stage_1_valid;
      stage_2_bypass <= stage_1_bypass;
      stage_2_pdu    <= stage_1_pdu;
      stage_2_desc   <= stage_1_desc;
    end
  end

  assign desc_bypass = stage_2_valid && stage_2_bypass;

  // ---------------------------------------------------------------- decision
  logic [31:0] desc;
  logic [7:0]  received;
  logic [7:0]  stored;
  logic [7:0]  window;
  logic [2:0]  route_mask;
  logic [7:0]  distance;
  logic        crc_fail;
  logic        route_fail;
  logic        counter_fail;
  logic        pass;
  logic [4:0]  decided_slot;
  logic [2:0]  want;
  logic [2:0]  at_limit;
  logic [2:0]  push;
  logic        forward_hit;
  logic [7:0]  forward_value;

  assign desc         = stage_2_bypass ? desc_data : stage_2_desc;
  assign received     = desc[DESC_COUNTER_LSB +: 8];
  assign decided_slot = desc[DESC_SLOT_LSB +: 5];
  assign window       = route_rd_data[23:16];
  assign route_mask   = route_rd_data[2:0];

  // The previous descriptor's write-back reaches the counter port one
  // cycle too late for this read, so its value is taken from here.
  assign stored = forward_hit ? forward_value : ctr_vfy_rdata;

  assign distance     = (received >= stored) ? (received - stored) : (received + ~stored);
  assign crc_fail     = !desc[DESC_CRC_OK];
  assign route_fail   = !route_rd_data[31] || (route_mask == 3'b000);
  assign counter_fail = (received == COUNTER_UNSEEN)
                     || !((stored == COUNTER_UNSEEN) || (window == 8'd0) || ((distance != 8'd0) && (distance <= window)));
  assign pass         = !crc_fail && !route_fail && !counter_fail;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      forward_hit   <= 1'b0;
      forward_value <= '0;
    end else begin
      forward_hit   <= stage_2_valid && pass && stage_1_valid && (stage_1_pdu == stage_2_pdu);
      forward_value <= received;
    end
  end

  // ---------------------------------------------------------------- bus limits
  logic [5:0]  bus_count [3];
  logic [5:0]  bus_limit [3];
  logic [2:0]  done_take;

  assign bus_limit[0] = (bus_limit_bb  > 6'd32) ? 6'd32 : bus_limit_bb;
  assign bus_limit[1] = (bus_limit_loc > 6'd32) ? 6'd32 : bus_limit_loc;
  assign bus_limit[2] = (bus_limit_can > 6'd32) ? 6'd32 : bus_limit_can;

  assign done_ready = {3{started && clk_en}};
  assign done_take  = done_valid & done_ready;

  // A push is counted one cycle late to keep the adder off the decision
  // path, and the limit compare allows for the push not yet counted.
  logic [2:0]  push_counted;

  for (genvar b = 0; b < 3; b++) begin : g_limit
    assign want[b]     = stage_2_valid && pass && route_mask[b];
    assign at_limit[b] = push_counted[b] ? ((bus_count[b] + 6'd1) >= bus_limit[b]) : (bus_count[b] >= bus_limit[b]);
    assign push[b]     = want[b] && !at_limit[b];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        bus_count[b]    <= '0;
        push_counted[b] <= 1'b0;
      end else begin
        push_counted[b] <= push[b];
        if (push_counted[b] && !done_take[b]) begin
          bus_count[b] <= bus_count[b] + 1'b1;
        end else if (done_take[b] && !push_counted[b]) begin
          bus_count[b] <= bus_count[b] - 1'b1;
        end
      end
    end
  end

  // ---------------------------------------------------------------- write-back and statistics
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctr_vfy_wr      <= 1'b0;
      ctr_vfy_wr_pdu  <= '0;
      ctr_vfy_wr_data <= '0;
      stat_crc_error  <= 1'b0;
      stat_no_route   <= 1'b0;
      stat_ctr_error  <= 1'b0;
      stat_limit_drop <= 3'b000;
    end else begin
      ctr_vfy_wr      <= stage_2_valid && pass;
      ctr_vfy_wr_pdu  <= stage_2_pdu;
      ctr_vfy_wr_data <= received;
      stat_crc_error  <= stage_2_valid && crc_fail;
      stat_no_route   <= stage_2_valid && !crc_fail && route_fail;
      stat_ctr_error  <= stage_2_valid && !crc_fail && !route_fail && counter_fail;
      stat_limit_drop <= want & at_limit;
    end
  end

  // ---------------------------------------------------------------- slot results
  logic [7:0]  slot_pdu     [32];
  logic [8:0]  slot_length  [32];
  logic [5:0]  slot_profile [32];
  logic [2:0]  slot_pending [32];
  logic [31:0] release_set;
  logic        decided;
  logic        dropped;

  assign decided = stage_2_valid && (push != 3'b000);
  assign dropped = stage_2_valid && (push == 3'b000);

  // The slot table is written one cycle after the decision, to keep its
  // write enables off the decision path. A slot is read back no earlier
  // than two cycles after its push.
  logic        record_valid;
  logic        record_dropped;
  logic [4:0]  record_slot;
  logic [7:0]  record_pdu;
  logic [8:0]  record_length;
  logic [5:0]  record_profile;
  logic [2:0]  record_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_valid   <= 1'b0;
      record_dropped <= 1'b0;
      record_slot    <= '0;
      record_pdu     <= '0;
      record_length  <= '0;
      record_profile <= '0;
      record_pending <= '0;
    end else begin
      record_valid   <= decided;
      record_dropped <= dropped;
      record_slot    <= decided_slot;
      record_pdu     <= stage_2_pdu;
      record_length  <= desc[DESC_LENGTH_LSB +: 9];
      record_profile <= route_rd_data[9:4];
      record_pending <= push;
    end
  end

  always_ff @(posedge clk) begin
    if (record_valid) begin
      slot_pdu[record_slot]     <= record_pdu;
      slot_length[record_slot]  <= record_length;
      slot_profile[record_slot] <= record_profile;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 32; i++) begin
        slot_pending[i] <= 3'b000;
      end
    end else begin
      for (int i = 0; i < 32; i++) begin
        if (record_valid && (record_slot == 5'(i))) begin
          slot_pending[i] <= record_pending;
        end else begin
          for (int b = 0; b < 3; b++) begin
            if (done_take[b] && (done_slot[5*b +: 5] == 5'(i))) begin
              slot_pending[i][b] <= 1'b0;
            end
          end
        end
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      logic [2:0] cleared;
      for (int b = 0; b < 3; b++) begin
        cleared[b] = done_take[b] && (done_slot[5*b +: 5] == 5'(i));
      end
      release_set[i] = ((slot_pending[i] != 3'b000) && ((slot_pending[i] & ~cleared) == 3'b000))
                    || (record_dropped && (record_slot == 5'(i)));
    end
  end

  // ---------------------------------------------------------------- slot release
  // Slots to free are kept as a bit map, so any number can be freed in one
  // cycle. The next slot to offer is encoded from the map less the slot
  // taken now, and new bits are offered from the following cycle.
  logic [31:0] release_bits;
  logic [31:0] release_rest;
  logic        release_take;
  logic        rest_any;
  logic [4:0]  rest_first;

  assign release_take = release_valid && release_ready;

  always_comb begin
    release_rest = release_bits;
    if (release_take) begin
      release_rest[release_slot] = 1'b0;
    end
    rest_any   = (release_rest != 32'd0);
    rest_first = 5'd0;
    for (int i = 31; i >= 0; i--) begin
      if (release_rest[i]) begin
        rest_first = 5'(i);
      end
    end
  end

  logic release_offer;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_bits  <= 32'd0;
      release_offer <= 1'b0;
      release_slot  <= 5'd0;
    end else begin
      release_bits  <= release_rest | release_set;
      release_offer <= rest_any;
      release_slot  <= rest_first;
    end
  end

  assign release_valid = release_offer && clk_en;

  // ---------------------------------------------------------------- bus queues
  // Each bus keeps slot numbers in a 32-entry queue. The head register also
  // holds the slot's results: a push into an empty queue loads it from the
  // decision, a queued slot reaches it through a refill register that reads
  // them from the slot table. A push into the queue memory is written one
  // cycle late through store_slot to keep the pointers off the decision path.
  logic        head_valid   [3];
  logic [4:0]  head_slot    [3];
  logic [7:0]  head_pdu     [3];
  logic [8:0]  head_length  [3];
  logic [1:0]  head_profile [3];
  logic        refill_valid [3];
  logic [4:0]  refill_slot  [3];
  logic [4:0]  queue_slot   [3][32];
  logic [4:0]  queue_wr     [3];
  logic [4:0]  queue_rd     [3];
  logic [5:0]  queue_count  [3];
  logic        store_valid  [3];
  logic [4:0]  store_slot   [3];

  for (genvar b = 0; b < 3; b++) begin : g_queue
    logic pop;
    logic head_free;
    logic push_head;
    logic push_store;
    logic refill_move;
    logic refill_load;

    assign pop         = q_valid[b] && q_ready[b];
    assign head_free   = !head_valid[b] || pop;
    assign refill_move = refill_valid[b] && head_free;
    assign push_head   = push[b] && head_free && !refill_valid[b] && !store_valid[b] && (queue_count[b] == 6'd0);
    assign push_store  = push[b] && !push_head;
    assign refill_load = (queue_count[b] != 6'd0) && (!refill_valid[b] || refill_move);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        head_valid[b]   <= 1'b0;
        head_slot[b]    <= '0;
        head_pdu[b]     <= '0;
        head_length[b]  <= '0;
        head_profile[b] <= '0;
        refill_valid[b] <= 1'b0;
        refill_slot[b]  <= '0;
        queue_wr[b]     <= '0;
        queue_rd[b]     <= '0;
        queue_count[b]  <= '0;
        store_valid[b]  <= 1'b0;
        store_slot[b]   <= '0;
      end else begin
        store_valid[b] <= push_store;
        store_slot[b]  <= decided_slot;

        if (push_head) begin
          head_valid[b]   <= 1'b1;
          head_slot[b]    <= decided_slot;
          head_pdu[b]     <= stage_2_pdu;
          head_length[b]  <= desc[DESC_LENGTH_LSB +: 9];
          head_profile[b] <= route_rd_data[4 + 2*b +: 2];
        end else if (refill_move) begin
          head_valid[b]   <= 1'b1;
          head_slot[b]    <= refill_slot[b];
          head_pdu[b]     <= slot_pdu[refill_slot[b]];
          head_length[b]  <= slot_length[refill_slot[b]];
          head_profile[b] <= slot_profile[refill_slot[b]][2*b +: 2];
        end else if (pop) begin
          head_valid[b]   <= 1'b0;
        end

        if (refill_load) begin
          refill_valid[b] <= 1'b1;
          refill_slot[b]  <= queue_slot[b][queue_rd[b]];
          queue_rd[b]     <= queue_rd[b] + 1'b1;
        end else if (refill_move) begin
          refill_valid[b] <= 1'b0;
        end

        if (store_valid[b]) begin
          queue_wr[b] <= queue_wr[b] + 1'b1;
        end
        if (store_valid[b] && !refill_load) begin
          queue_count[b] <= queue_count[b] + 1'b1;
        end else if (refill_load && !store_valid[b]) begin
          queue_count[b] <= queue_count[b] - 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (store_valid[b]) begin
        queue_slot[b][queue_wr[b]] <= store_slot[b];
      end
    end

    assign q_valid[b]           = head_valid[b] && clk_en;
    assign q_slot[5*b +: 5]     = head_slot[b];
    assign q_pdu[8*b +: 8]      = head_pdu[b];
    assign q_length[9*b +: 9]   = head_length[b];
    assign q_profile[2*b +: 2]  = head_profile[b];
    assign q_empty[b]           = !head_valid[b] && !refill_valid[b] && !store_valid[b] && (queue_count[b] == 6'd0);
  end

  // ---------------------------------------------------------------- activity
  logic queues_busy;

  assign queues_busy = (q_empty != 3'b111);
  assign egress_wake = stage_1_valid || stage_2_valid;
  assign busy        = early_valid || (missed != 2'b00) || ring_valid || stage_1_valid || stage_2_valid
                    || queues_busy || release_offer || (release_bits != 32'd0) || (done_valid != 3'b000)
                    || ctr_vfy_wr || record_dropped;

  // ---------------------------------------------------------------- checks
  // A drop record frees its slot in the next cycle, which the region's
  // clock must still run for (specification 2.2).
  always @(posedge clk) begin
    if (record_dropped) begin
      assert (busy)
        else $error("zgw_verify: drop record while the unit reads idle");
    end
    if (started) begin
      assert (!(desc_bypass && !(desc_valid && (desc_data[DESC_PDU_LSB +: 8] == stage_2_pdu))))
        else $error("zgw_verify: early pulse without its descriptor two cycles later");
    end
  end

endmodule
