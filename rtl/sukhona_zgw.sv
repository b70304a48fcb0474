// ============================================================================
// sukhona_zgw.sv
// Routing-and-protection slice of the zonal gateway
// ============================================================================

module sukhona_zgw
  import zgw_pkg::*;
#(
  parameter int FIFO_DEPTH = 8
) (
  // ---------------------------------------------------------------- clocks, resets, test
  input  logic                   core_clk,
  input  logic                   core_rst_n,
  input  logic                   can_clk,
  input  logic                   can_rst_n,
  input  logic                   hclk,
  input  logic                   hresetn,
  input  logic                   test_mode,
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out,

  // ---------------------------------------------------------------- switch-core segments
  input  logic                   sw_in_valid,
  output logic                   sw_in_ready,
  input  logic [31:0]            sw_in_data,
  input  logic                   sw_in_sop,
  input  logic                   sw_in_eop,
  input  logic [1:0]             sw_in_bytes,
  input  logic [7:0]             sw_in_pdu,
  input  logic [7:0]             sw_in_offset,
  input  logic                   sw_in_last,

  // ---------------------------------------------------------------- CAN-FD segments
  input  logic                   can_in_valid,
  output logic                   can_in_ready,
  input  logic [31:0]            can_in_data,
  input  logic                   can_in_sop,
  input  logic                   can_in_eop,
  input  logic [1:0]             can_in_bytes,
  input  logic [7:0]             can_in_pdu,
  input  logic [7:0]             can_in_offset,
  input  logic                   can_in_last,

  // ---------------------------------------------------------------- backbone Ethernet egress
  output logic                   eth_bb_valid,
  input  logic                   eth_bb_ready,
  output logic [31:0]            eth_bb_data,
  output logic                   eth_bb_sop,
  output logic                   eth_bb_eop,
  output logic [1:0]             eth_bb_bytes,
  output logic [7:0]             eth_bb_pdu,

  // ---------------------------------------------------------------- local Ethernet egress
  output logic                   eth_loc_valid,
  input  logic                   eth_loc_ready,
  output logic [31:0]            eth_loc_data,
  output logic                   eth_loc_sop,
  output logic                   eth_loc_eop,
  output logic [1:0]             eth_loc_bytes,
  output logic [7:0]             eth_loc_pdu,

  // ---------------------------------------------------------------- CAN-FD egress
  output logic                   can_out_valid,
  input  logic                   can_out_ready,
  output logic [31:0]            can_out_data,
  output logic                   can_out_sop,
  output logic                   can_out_eop,
  output logic [1:0]             can_out_bytes,
  output logic [7:0]             can_out_pdu,

  // ---------------------------------------------------------------- AHB-Lite slave
  input  logic                   hsel,
  input  logic [15:0]            haddr,
  input  logic [1:0]             htrans,
  input  logic                   hwrite,
  input  logic [2:0]             hsize,
  input  logic                   hready,
  input  logic [31:0]            hwdata,
  output logic [31:0]            hrdata,
  output logic                   hreadyout,
  output logic                   hresp
);

  // ==========================================================================
  // Resets and clock regions
  // ==========================================================================

  logic core_reset_n;
  logic can_reset_n;

  zgw_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_pin (core_rst_n),
    .test_mode (test_mode),
    .rst_n     (core_reset_n)
  );

  zgw_reset_sync u_can_reset (
    .clk       (can_clk),
    .rst_n_pin (can_rst_n),
    .test_mode (test_mode),
    .rst_n     (can_reset_n)
  );

  // Scan chains are stitched in the layout; the RTL keeps the ports only.
  assign scan_out = '0;

  logic scan_unused;
  assign scan_unused = ^{scan_en, scan_in};

  logic gclk_ingress;
  logic gclk_context;
  logic gclk_verify;
  logic gclk_egress;
  logic gclk_host;
  logic en_ingress;
  logic en_context;
  logic en_verify;
  logic en_egress;
  logic en_host;
  logic busy_ingress;
  logic busy_context;
  logic busy_verify;
  logic busy_egress;
  logic busy_host;
  logic front_wake;
  logic init_active;
  logic [9:0] init_addr;
  logic init_done;

  zgw_clock_control u_clock_control (
    .core_clk     (core_clk),
    .rst_n        (core_reset_n),
    .test_mode    (test_mode),
    .init_active  (init_active),
    .front_wake   (front_wake),
    .busy_ingress (busy_ingress),
    .busy_context (busy_context),
    .busy_verify  (busy_verify),
    .busy_egress  (busy_egress),
    .busy_host    (busy_host),
    .en_ingress   (en_ingress),
    .en_context   (en_context),
    .en_verify    (en_verify),
    .en_egress    (en_egress),
    .en_host      (en_host),
    .gclk_ingress (gclk_ingress),
    .gclk_context (gclk_context),
    .gclk_verify  (gclk_verify),
    .gclk_egress  (gclk_egress),
    .gclk_host    (gclk_host)
  );

  zgw_init_sweep u_init_sweep (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .init_active (init_active),
    .init_addr   (init_addr),
    .init_done   (init_done)
  );

  // ==========================================================================
  // Memories
  // ==========================================================================

  // ---------------------------------------------------------------- payload banks
  logic [3:0]       buf_wr_en;
  logic [3:0][8:0]  buf_wr_addr;
  logic [3:0][31:0] buf_wr_wdata;
  logic             buf_rd_en;
  logic [8:0]       buf_rd_addr;
  logic [3:0][31:0] buf_rd_data;

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank

    zgw_sram_32x512 u_buf_bank (
      .clk0       (gclk_ingress),
      .en0        (buf_wr_en[bank]),
      .we0        (1'b1),
      .addr0      (buf_wr_addr[bank]),
      .wdata0     (buf_wr_wdata[bank]),
      .wmask0     (4'hF),
      .rdata0_raw (),
      .rdata0     (),
      .clk1       (gclk_egress),
      .en1        (buf_rd_en),
      .addr1      (buf_rd_addr),
      .rdata1_raw (),
      .rdata1     (buf_rd_data[bank])
    );
  end

  // ---------------------------------------------------------------- contexts
  logic        ctx_crc_rd_en;
  logic [7:0]  ctx_crc_rd_addr;
  logic [31:0] ctx_crc_rd_raw;
  logic        ctx_crc_wr_en;
  logic [7:0]  ctx_crc_wr_addr;
  logic [31:0] ctx_crc_wr_data;
  logic        ctx_state_rd_en;
  logic [7:0]  ctx_state_rd_addr;
  logic [31:0] ctx_state_rd_raw;
  logic        ctx_state_wr_en;
  logic [7:0]  ctx_state_wr_addr;
  logic [31:0] ctx_state_wr_data;

  zgw_sram_32x256 u_ctx_crc (
    .clk0       (gclk_context),
    .en0        (ctx_crc_wr_en),
    .we0        (1'b1),
    .addr0      (ctx_crc_wr_addr),
    .wdata0     (ctx_crc_wr_data),
    .wmask0     (4'hF),
    .rdata0_raw (),
    .rdata0     (),
    .clk1       (gclk_context),
    .en1        (ctx_crc_rd_en),
    .addr1      (ctx_crc_rd_addr),
    .rdata1_raw (ctx_crc_rd_raw),
    .rdata1     ()
  );

  zgw_sram_32x256 u_ctx_state (
    .clk0       (gclk_context),
    .en0        (ctx_state_wr_en),
    .we0        (1'b1),
    .addr0      (ctx_state_wr_addr),
    .wdata0     (ctx_state_wr_data),
    .wmask0     (4'hF),
    .rdata0_raw (),
    .rdata0     (),
    .clk1       (gclk_context),
    .en1        (ctx_state_rd_en),
    .addr1      (ctx_state_rd_addr),
    .rdata1_raw (ctx_state_rd_raw),
    .rdata1     ()
  );

  // ---------------------------------------------------------------- descriptor ring
  logic        ring_wr_en;
  logic [7:0]  ring_wr_addr;
  logic [31:0] ring_wr_data;
  logic        ring_rd_en;
  logic [7:0]  ring_rd_addr;
  logic [31:0] ring_rd_data;

  zgw_sram_32x256 u_desc_ring (
    .clk0       (gclk_verify),
    .en0        (ring_wr_en),
    .we0        (1'b1),
    .addr0      (ring_wr_addr),
    .wdata0     (ring_wr_data),
    .wmask0     (4'hF),
    .rdata0_raw (),
    .rdata0     (),
    .clk1       (gclk_verify),
    .en1        (ring_rd_en),
    .addr1      (ring_rd_addr),
    .rdata1_raw (),
    .rdata1     (ring_rd_data)
  );

  // ---------------------------------------------------------------- routing table
  logic        route_en;
  logic        route_we;
  logic [7:0]  route_addr;
  logic [31:0] route_wdata;
  logic [31:0] route_rdata;
  logic        route_rd_en;
  logic [7:0]  route_rd_addr;
  logic [31:0] route_rd_data;

  zgw_sram_32x256 #(
    .FORWARD_WRITE (1'b1)
  ) u_route_table (
    .clk0       (gclk_host),
    .en0        (route_en),
    .we0        (route_we),
    .addr0      (route_addr),
    .wdata0     (route_wdata),
    .wmask0     (4'hF),
    .rdata0_raw (),
    .rdata0     (route_rdata),
    .clk1       (gclk_verify),
    .en1        (route_rd_en),
    .addr1      (route_rd_addr),
    .rdata1_raw (),
    .rdata1     (route_rd_data)
  );

  // ---------------------------------------------------------------- counters
  logic       ctr_p0_en;
  logic       ctr_p0_we;
  logic [9:0] ctr_p0_addr;
  logic [7:0] ctr_p0_wdata;
  logic       ctr_p1_en;
  logic [9:0] ctr_p1_addr;
  logic [7:0] ctr_p1_rdata;

  zgw_sram_8x1024 u_counter (
    .clk0       (core_clk),
    .en0        (ctr_p0_en),
    .we0        (ctr_p0_we),
    .addr0      (ctr_p0_addr),
    .wdata0     (ctr_p0_wdata),
    .wmask0     (1'b1),
    .rdata0_raw (),
    .rdata0     (),
    .clk1       (core_clk),
    .en1        (ctr_p1_en),
    .addr1      (ctr_p1_addr),
    .rdata1_raw (),
    .rdata1     (ctr_p1_rdata)
  );

  // ==========================================================================
  // Front end: ingress, slots, contexts, completion
  // ==========================================================================

  // ---------------------------------------------------------------- CAN-FD ingress crossing
  logic                     can_fifo_valid;
  logic                     can_fifo_ready;
  logic [SEG_WORD_BITS-1:0] can_fifo_word;
  logic                     can_fifo_peer_reset;
  logic                     can_in_fifo_rd_busy;

  zgw_cdc_fifo #(
    .WIDTH         (SEG_WORD_BITS),
    .DEPTH         (FIFO_DEPTH),
    .WR_PEER_CLEAR (1'b1),
    .RD_PEER_CLEAR (1'b0)
  ) u_can_in_fifo (
    .wr_clk        (can_clk),
    .wr_rst_n      (can_reset_n),
    .wr_valid      (can_in_valid),
    .wr_ready      (can_in_ready),
    .wr_data       ({can_in_last, can_in_offset, can_in_pdu, can_in_bytes, can_in_eop, can_in_sop,
                     can_in_data}),
    .wr_peer_reset (),
    .wr_busy       (),
    .rd_clk        (core_clk),
    .rd_rst_n      (core_reset_n),
    .rd_valid      (can_fifo_valid),
    .rd_ready      (can_fifo_ready),
    .rd_data       (can_fifo_word),
    .rd_peer_reset (can_fifo_peer_reset),
    .rd_hold       (init_active),
    .rd_busy       (can_in_fifo_rd_busy),
    .rd_resetting  ()
  );

  // ---------------------------------------------------------------- ingress word buses
  logic                 sw_front_wake;
  logic                 can_front_wake;
  logic                 ingress_sw_busy;
  logic                 ingress_can_busy;
  logic                 front_hold;

  logic                 sw_word_valid;
  logic                 sw_word_abort;
  logic                 sw_word_sop;
  logic                 sw_word_eop;
  logic                 sw_word_last;
  logic [PDU_BITS-1:0]  sw_word_pdu;
  logic [6:0]           sw_word_index;
  logic [1:0]           sw_word_bytes;
  logic                 sw_word_misaligned;
  logic [7:0]           sw_word_byte0;
  logic                 can_word_valid;
  logic                 can_word_abort;
  logic                 can_word_sop;
  logic                 can_word_eop;
  logic                 can_word_last;
  logic [PDU_BITS-1:0]  can_word_pdu;
  logic [6:0]           can_word_index;
  logic [1:0]           can_word_bytes;
  logic                 can_word_misaligned;
  logic [7:0]           can_word_byte0;

  logic                 sw_write;
  logic [SLOT_BITS-1:0] sw_slot;
  logic                 can_write;
  logic [SLOT_BITS-1:0] can_slot;

  logic [31:0]          sw_end_crc;
  logic [8:0]           sw_end_offset;
  logic [8:0]           sw_end_length;
  logic [31:0]          can_end_crc;
  logic [8:0]           can_end_offset;
  logic [8:0]           can_end_length;
  logic [2:0]           can_queue_count;
  logic [2:0]           sw_queue_count_unused;

  logic                 sw_wr_valid;
  logic                 sw_wr_ready;
  logic [1:0]           sw_wr_bank;
  logic [8:0]           sw_wr_addr;
  logic [31:0]          sw_wr_data;
  logic                 can_wr_valid;
  logic                 can_wr_ready;
  logic [1:0]           can_wr_bank;
  logic [8:0]           can_wr_addr;
  logic [31:0]          can_wr_data;
  logic [SLOTS-1:0]     sw_write_slots;
  logic [SLOTS-1:0]     can_write_slots;

  assign sw_queue_count_unused = 3'd0;

  zgw_ingress #(
    .STREAM (0)
  ) u_ingress_sw (
    .clk             (gclk_ingress),
    .clk_on          (core_clk),
    .rst_n           (core_reset_n),
    .clk_en          (en_ingress),
    .busy            (ingress_sw_busy),
    .front_wake      (sw_front_wake),
    .init_active     (init_active),
    .front_hold      (front_hold),
    .stream_valid    (sw_in_valid),
    .stream_ready    (sw_in_ready),
    .stream_word     ({sw_in_last, sw_in_offset, sw_in_pdu, sw_in_bytes, sw_in_eop, sw_in_sop, sw_in_data}),
    .peer_reset      (1'b0),
    .word_valid      (sw_word_valid),
    .word_abort      (sw_word_abort),
    .word_sop        (sw_word_sop),
    .word_eop        (sw_word_eop),
    .word_last       (sw_word_last),
    .word_pdu        (sw_word_pdu),
    .word_index      (sw_word_index),
    .word_bytes      (sw_word_bytes),
    .word_misaligned (sw_word_misaligned),
    .word_byte0      (sw_word_byte0),
    .slot_write      (sw_write),
    .slot            (sw_slot),
    .end_crc         (sw_end_crc),
    .end_offset      (sw_end_offset),
    .end_length      (sw_end_length),
    .end_queue_count (sw_queue_count_unused),
    .wr_valid        (sw_wr_valid),
    .wr_ready        (sw_wr_ready),
    .wr_bank         (sw_wr_bank),
    .wr_addr         (sw_wr_addr),
    .wr_data         (sw_wr_data),
    .write_slots     (sw_write_slots)
  );

  zgw_ingress #(
    .STREAM (1)
  ) u_ingress_can (
    .clk             (gclk_ingress),
    .clk_on          (core_clk),
    .rst_n           (core_reset_n),
    .clk_en          (en_ingress),
    .busy            (ingress_can_busy),
    .front_wake      (can_front_wake),
    .init_active     (init_active),
    .front_hold      (front_hold),
    .stream_valid    (can_fifo_valid),
    .stream_ready    (can_fifo_ready),
    .stream_word     (can_fifo_word),
    .peer_reset      (can_fifo_peer_reset),
    .word_valid      (can_word_valid),
    .word_abort      (can_word_abort),
    .word_sop        (can_word_sop),
    .word_eop        (can_word_eop),
    .word_last       (can_word_last),
    .word_pdu        (can_word_pdu),
    .word_index      (can_word_index),
    .word_bytes      (can_word_bytes),
    .word_misaligned (can_word_misaligned),
    .word_byte0      (can_word_byte0),
    .slot_write      (can_write),
    .slot            (can_slot),
    .end_crc         (can_end_crc),
    .end_offset      (can_end_offset),
    .end_length      (can_end_length),
    .end_queue_count (can_queue_count),
    .wr_valid        (can_wr_valid),
    .wr_ready        (can_wr_ready),
    .wr_bank         (can_wr_bank),
    .wr_addr         (can_wr_addr),
    .wr_data         (can_wr_data),
    .write_slots     (can_write_slots)
  );

  assign sw_wr_ready = 1'b1;

  zgw_buf_write u_buf_write (
    .sw_wr_valid  (sw_wr_valid),
    .sw_wr_bank   (sw_wr_bank),
    .sw_wr_addr   (sw_wr_addr),
    .sw_wr_data   (sw_wr_data),
    .can_wr_valid (can_wr_valid),
    .can_wr_ready (can_wr_ready),
    .can_wr_bank  (can_wr_bank),
    .can_wr_addr  (can_wr_addr),
    .can_wr_data  (can_wr_data),
    .buf_wr_en    (buf_wr_en),
    .buf_wr_addr  (buf_wr_addr),
    .buf_wr_wdata (buf_wr_wdata)
  );

  // ---------------------------------------------------------------- slot table
  logic                 slot_busy;
  logic                 sw_end_valid;
  logic [SLOT_BITS-1:0] sw_end_slot;
  logic                 sw_end_first;
  logic                 sw_end_complete;
  logic                 sw_end_last;
  logic [PDU_BITS-1:0]  sw_end_pdu;
  logic [7:0]           sw_end_counter;
  logic                 can_end_valid;
  logic [SLOT_BITS-1:0] can_end_slot;
  logic                 can_end_first;
  logic                 can_end_complete;
  logic                 can_end_last;
  logic [PDU_BITS-1:0]  can_end_pdu;
  logic [7:0]           can_end_counter;
  logic [SLOTS-1:0]     end_slots;
  logic [SLOTS-1:0]     dropped_slots;
  logic                 release_valid;
  logic                 release_ready;
  logic [SLOT_BITS-1:0] release_slot;
  logic [15:0]          age_limit;
  logic [5:0]           free_slots;
  logic [1:0]           stat_seg_errors;
  logic [1:0]           stat_no_slot;
  logic                 stat_aged;

  zgw_slot_table u_slot_table (
    .clk                 (gclk_context),
    .rst_n               (core_reset_n),
    .clk_en              (en_context),
    .busy                (slot_busy),
    .sw_word_valid       (sw_word_valid),
    .sw_word_sop         (sw_word_sop),
    .sw_word_eop         (sw_word_eop),
    .sw_word_last        (sw_word_last),
    .sw_word_pdu         (sw_word_pdu),
    .sw_word_index       (sw_word_index),
    .sw_word_bytes       (sw_word_bytes),
    .sw_word_misaligned  (sw_word_misaligned),
    .sw_word_byte0       (sw_word_byte0),
    .can_word_valid      (can_word_valid),
    .can_word_abort      (can_word_abort),
    .can_word_sop        (can_word_sop),
    .can_word_eop        (can_word_eop),
    .can_word_last       (can_word_last),
    .can_word_pdu        (can_word_pdu),
    .can_word_index      (can_word_index),
    .can_word_bytes      (can_word_bytes),
    .can_word_misaligned (can_word_misaligned),
    .can_word_byte0      (can_word_byte0),
    .sw_write            (sw_write),
    .sw_slot             (sw_slot),
    .can_write           (can_write),
    .can_slot            (can_slot),
    .sw_end_valid        (sw_end_valid),
    .sw_end_slot         (sw_end_slot),
    .sw_end_first        (sw_end_first),
    .sw_end_complete     (sw_end_complete),
    .sw_end_last         (sw_end_last),
    .sw_end_pdu          (sw_end_pdu),
    .sw_end_counter      (sw_end_counter),
    .can_end_valid       (can_end_valid),
    .can_end_slot        (can_end_slot),
    .can_end_first       (can_end_first),
    .can_end_complete    (can_end_complete),
    .can_end_last        (can_end_last),
    .can_end_pdu         (can_end_pdu),
    .can_end_counter     (can_end_counter),
    .end_slots           (end_slots),
    .dropped_slots       (dropped_slots),
    .sw_write_slots      (sw_write_slots),
    .can_write_slots     (can_write_slots),
    .release_valid       (release_valid),
    .release_ready       (release_ready),
    .release_slot        (release_slot),
    .age_limit           (age_limit),
    .free_slots          (free_slots),
    .front_hold          (front_hold),
    .stat_seg_errors     (stat_seg_errors),
    .stat_no_slot        (stat_no_slot),
    .stat_aged           (stat_aged)
  );

  // ---------------------------------------------------------------- term engine and context loop
  logic                   term_busy;
  logic                   term_in_valid;
  logic [31:0]            term_in_crc;
  logic [7:0]             term_in_end;
  logic                   term_out_valid;
  logic [31:0]            term_out;
  logic                   context_busy;
  logic                   done_valid;
  logic [31:0]            done_sum;
  logic [LENGTH_BITS-1:0] done_length;
  logic [SLOT_BITS-1:0]   done_slot;
  logic [PDU_BITS-1:0]    done_pdu;
  logic [7:0]             done_counter;
  logic                   done_stream;

  zgw_term u_term (
    .clk       (gclk_ingress),
    .rst_n     (core_reset_n),
    .busy      (term_busy),
    .in_valid  (term_in_valid),
    .in_crc    (term_in_crc),
    .in_end    (term_in_end),
    .out_valid (term_out_valid),
    .out_term  (term_out)
  );

  zgw_context u_context (
    .clk               (gclk_context),
    .rst_n             (core_reset_n),
    .clk_en            (en_context),
    .busy              (context_busy),
    .init_active       (init_active),
    .init_addr         (init_addr),
    .sw_end_valid      (sw_end_valid),
    .sw_end_slot       (sw_end_slot),
    .sw_end_first      (sw_end_first),
    .sw_end_complete   (sw_end_complete),
    .sw_end_last       (sw_end_last),
    .sw_end_pdu        (sw_end_pdu),
    .sw_end_counter    (sw_end_counter),
    .sw_end_crc        (sw_end_crc),
    .sw_end_offset     (sw_end_offset),
    .sw_end_length     (sw_end_length),
    .can_end_valid     (can_end_valid),
    .can_end_slot      (can_end_slot),
    .can_end_first     (can_end_first),
    .can_end_complete  (can_end_complete),
    .can_end_last      (can_end_last),
    .can_end_pdu       (can_end_pdu),
    .can_end_counter   (can_end_counter),
    .can_end_crc       (can_end_crc),
    .can_end_offset    (can_end_offset),
    .can_end_length    (can_end_length),
    .can_queue_count   (can_queue_count),
    .term_clk_en       (en_ingress),
    .term_in_valid     (term_in_valid),
    .term_in_crc       (term_in_crc),
    .term_in_end       (term_in_end),
    .term_out_valid    (term_out_valid),
    .term_out          (term_out),
    .ctx_crc_rd_en     (ctx_crc_rd_en),
    .ctx_crc_rd_addr   (ctx_crc_rd_addr),
    .ctx_crc_rd_raw    (ctx_crc_rd_raw),
    .ctx_crc_wr_en     (ctx_crc_wr_en),
    .ctx_crc_wr_addr   (ctx_crc_wr_addr),
    .ctx_crc_wr_data   (ctx_crc_wr_data),
    .ctx_state_rd_en   (ctx_state_rd_en),
    .ctx_state_rd_addr (ctx_state_rd_addr),
    .ctx_state_rd_raw  (ctx_state_rd_raw),
    .ctx_state_wr_en   (ctx_state_wr_en),
    .ctx_state_wr_addr (ctx_state_wr_addr),
    .ctx_state_wr_data (ctx_state_wr_data),
    .done_valid        (done_valid),
    .done_sum          (done_sum),
    .done_length       (done_length),
    .done_slot         (done_slot),
    .done_pdu          (done_pdu),
    .done_counter      (done_counter),
    .done_stream       (done_stream),
    .end_slots         (end_slots),
    .dropped_slots     (dropped_slots)
  );

  // ---------------------------------------------------------------- completion engine
  logic                complete_busy;
  logic                desc_valid;
  logic                desc_ready;
  logic [31:0]         desc_data;
  logic                early_valid;
  logic [PDU_BITS-1:0] early_pdu;
  logic                stat_sw_pdu;
  logic                stat_can_pdu;

  zgw_complete u_complete (
    .clk          (gclk_context),
    .rst_n        (core_reset_n),
    .busy         (complete_busy),
    .in_valid     (done_valid),
    .in_sum       (done_sum),
    .in_length    (done_length),
    .in_slot      (done_slot),
    .in_pdu       (done_pdu),
    .in_counter   (done_counter),
    .in_stream    (done_stream),
    .desc_valid   (desc_valid),
    .desc_ready   (desc_ready),
    .desc_data    (desc_data),
    .early_valid  (early_valid),
    .early_pdu    (early_pdu),
    .stat_sw_pdu  (stat_sw_pdu),
    .stat_can_pdu (stat_can_pdu)
  );

  // ==========================================================================
  // Back end: ring, verify, counters, egress
  // ==========================================================================

  // ---------------------------------------------------------------- descriptor ring
  logic        ring_busy;
  logic        desc_bypass;
  logic        ring_valid;
  logic        ring_ready;
  logic [31:0] ring_data;
  logic        ring_idle;

  zgw_desc_ring u_ring (
    .clk          (gclk_verify),
    .rst_n        (core_reset_n),
    .clk_en       (en_verify),
    .busy         (ring_busy),
    .init_active  (init_active),
    .desc_valid   (desc_valid),
    .desc_ready   (desc_ready),
    .desc_data    (desc_data),
    .desc_bypass  (desc_bypass),
    .ring_valid   (ring_valid),
    .ring_ready   (ring_ready),
    .ring_data    (ring_data),
    .ring_idle    (ring_idle),
    .ring_wr_en   (ring_wr_en),
    .ring_wr_addr (ring_wr_addr),
    .ring_wr_data (ring_wr_data),
    .ring_rd_en   (ring_rd_en),
    .ring_rd_addr (ring_rd_addr),
    .ring_rd_data (ring_rd_data)
  );

  // ---------------------------------------------------------------- verify
  logic        verify_busy;
  logic        ctr_hold;
  logic        ctr_vfy_rd;
  logic [7:0]  ctr_vfy_rd_pdu;
  logic [7:0]  ctr_vfy_rdata;
  logic        ctr_vfy_wr;
  logic [7:0]  ctr_vfy_wr_pdu;
  logic [7:0]  ctr_vfy_wr_data;
  logic [5:0]  bus_limit_bb;
  logic [5:0]  bus_limit_loc;
  logic [5:0]  bus_limit_can;
  logic [2:0]  q_valid;
  logic [2:0]  q_ready;
  logic [14:0] q_slot;
  logic [23:0] q_pdu;
  logic [26:0] q_length;
  logic [5:0]  q_profile;
  logic [2:0]  q_empty;
  logic [2:0]  bus_done_valid;
  logic [2:0]  bus_done_ready;
  logic [14:0] bus_done_slot;
  logic        egress_wake;
  logic        stat_crc_error;
  logic        stat_no_route;
  logic        stat_ctr_error;
  logic [2:0]  stat_limit_drop;

  zgw_verify u_verify (
    .clk             (gclk_verify),
    .rst_n           (core_reset_n),
    .clk_en          (en_verify),
    .busy            (verify_busy),
    .init_active     (init_active),
    .early_valid     (early_valid),
    .early_pdu       (early_pdu),
    .desc_valid      (desc_valid),
    .desc_data       (desc_data),
    .desc_bypass     (desc_bypass),
    .ring_valid      (ring_valid),
    .ring_ready      (ring_ready),
    .ring_data       (ring_data),
    .ring_idle       (ring_idle),
    .route_rd_en     (route_rd_en),
    .route_rd_addr   (route_rd_addr),
    .route_rd_data   (route_rd_data),
    .ctr_hold        (ctr_hold),
    .ctr_vfy_rd      (ctr_vfy_rd),
    .ctr_vfy_rd_pdu  (ctr_vfy_rd_pdu),
    .ctr_vfy_rdata   (ctr_vfy_rdata),
    .ctr_vfy_wr      (ctr_vfy_wr),
    .ctr_vfy_wr_pdu  (ctr_vfy_wr_pdu),
    .ctr_vfy_wr_data (ctr_vfy_wr_data),
    .bus_limit_bb    (bus_limit_bb),
    .bus_limit_loc   (bus_limit_loc),
    .bus_limit_can   (bus_limit_can),
    .q_valid         (q_valid),
    .q_ready         (q_ready),
    .q_slot          (q_slot),
    .q_pdu           (q_pdu),
    .q_length        (q_length),
    .q_profile       (q_profile),
    .q_empty         (q_empty),
    .done_valid      (bus_done_valid),
    .done_ready      (bus_done_ready),
    .done_slot       (bus_done_slot),
    .egress_wake     (egress_wake),
    .release_valid   (release_valid),
    .release_ready   (release_ready),
    .release_slot    (release_slot),
    .stat_crc_error  (stat_crc_error),
    .stat_no_route   (stat_no_route),
    .stat_ctr_error  (stat_ctr_error),
    .stat_limit_drop (stat_limit_drop)
  );

  // ---------------------------------------------------------------- counter ports
  logic [2:0]  ctr_eg_req;
  logic [23:0] ctr_eg_pdu;
  logic [2:0]  ctr_eg_gnt;
  logic [7:0]  ctr_eg_next;
  logic        ctr_ahb_req;
  logic        ctr_ahb_write;
  logic [9:0]  ctr_ahb_addr;
  logic [7:0]  ctr_ahb_wdata;
  logic        ctr_ahb_done;
  logic [7:0]  ctr_ahb_rdata;

  zgw_counter_port u_counter_port (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .init_active     (init_active),
    .init_addr       (init_addr),
    .ctr_hold        (ctr_hold),
    .ctr_vfy_rd      (ctr_vfy_rd),
    .ctr_vfy_rd_pdu  (ctr_vfy_rd_pdu),
    .ctr_vfy_rdata   (ctr_vfy_rdata),
    .ctr_vfy_wr      (ctr_vfy_wr),
    .ctr_vfy_wr_pdu  (ctr_vfy_wr_pdu),
    .ctr_vfy_wr_data (ctr_vfy_wr_data),
    .ctr_eg_req      (ctr_eg_req),
    .ctr_eg_pdu      (ctr_eg_pdu),
    .ctr_eg_gnt      (ctr_eg_gnt),
    .ctr_eg_next     (ctr_eg_next),
    .ctr_ahb_req     (ctr_ahb_req),
    .ctr_ahb_write   (ctr_ahb_write),
    .ctr_ahb_addr    (ctr_ahb_addr),
    .ctr_ahb_wdata   (ctr_ahb_wdata),
    .ctr_ahb_done    (ctr_ahb_done),
    .ctr_ahb_rdata   (ctr_ahb_rdata),
    .ctr_p0_en       (ctr_p0_en),
    .ctr_p0_we       (ctr_p0_we),
    .ctr_p0_addr     (ctr_p0_addr),
    .ctr_p0_wdata    (ctr_p0_wdata),
    .ctr_p1_en       (ctr_p1_en),
    .ctr_p1_addr     (ctr_p1_addr),
    .ctr_p1_rdata    (ctr_p1_rdata)
  );

  // ---------------------------------------------------------------- row turns
  logic         row_busy;
  logic [2:0]   row_req;
  logic [26:0]  row_addr;
  logic [2:0]   row_gnt;
  logic [127:0] row_data;

  zgw_row_arbiter u_row_arbiter (
    .clk          (gclk_egress),
    .rst_n        (core_reset_n),
    .clk_en       (en_egress),
    .busy         (row_busy),
    .row_req      (row_req),
    .row_addr     (row_addr),
    .row_gnt      (row_gnt),
    .row_data     (row_data),
    .buf_rd_en    (buf_rd_en),
    .buf_rd_addr  (buf_rd_addr),
    .buf_rd_data0 (buf_rd_data[0]),
    .buf_rd_data1 (buf_rd_data[1]),
    .buf_rd_data2 (buf_rd_data[2]),
    .buf_rd_data3 (buf_rd_data[3])
  );

  // ---------------------------------------------------------------- egress units
  logic [2:0]                 egress_busy;
  logic [2:0]                 fifo_wr_valid;
  logic [2:0]                 fifo_wr_ready;
  logic [2:0][OUT_WORD_BITS-1:0] fifo_wr_data;
  logic [2:0]                 fifo_peer_reset;
  logic [2:0]                 bus_stall;
  logic [15:0]                egress_timeout;
  logic [2:0]                 stat_sent;
  logic [2:0]                 stat_timeout_drop;

  for (genvar bus = 0; bus < 3; bus++) begin : g_egress
    zgw_egress #(
      .BUS (bus + 1)
    ) u_egress (
      .clk               (gclk_egress),
      .rst_n             (core_reset_n),
      .clk_en            (en_egress),
      .busy              (egress_busy[bus]),
      .init_active       (init_active),
      .q_valid           (q_valid[bus]),
      .q_ready           (q_ready[bus]),
      .q_slot            (q_slot[5*bus +: 5]),
      .q_pdu             (q_pdu[8*bus +: 8]),
      .q_length          (q_length[9*bus +: 9]),
      .q_profile         (q_profile[2*bus +: 2]),
      .q_empty           (q_empty[bus]),
      .done_valid        (bus_done_valid[bus]),
      .done_ready        (bus_done_ready[bus]),
      .done_slot         (bus_done_slot[5*bus +: 5]),
      .wake              (egress_wake),
      .ctr_req           (ctr_eg_req[bus]),
      .ctr_pdu           (ctr_eg_pdu[8*bus +: 8]),
      .ctr_gnt           (ctr_eg_gnt[bus]),
      .ctr_next          (ctr_eg_next),
      .row_req           (row_req[bus]),
      .row_addr          (row_addr[9*bus +: 9]),
      .row_gnt           (row_gnt[bus]),
      .row_data          (row_data),
      .fifo_wr_valid     (fifo_wr_valid[bus]),
      .fifo_wr_ready     (fifo_wr_ready[bus]),
      .fifo_wr_data      (fifo_wr_data[bus]),
      .fifo_peer_reset   (fifo_peer_reset[bus]),
      .bus_stall         (bus_stall[bus]),
      .egress_timeout    (egress_timeout),
      .stat_sent         (stat_sent[bus]),
      .stat_timeout_drop (stat_timeout_drop[bus])
    );
  end

  // ---------------------------------------------------------------- Ethernet egress FIFOs and ports
  logic [1:0]                    eth_fifo_busy;
  logic [1:0]                    eth_rd_valid;
  logic [1:0]                    eth_rd_ready;
  logic [1:0][OUT_WORD_BITS-1:0] eth_rd_data;
  logic [1:0]                    eth_out_valid;
  logic [1:0]                    eth_out_ready;
  logic [1:0][OUT_WORD_BITS-1:0] eth_out_data;

  for (genvar bus = 0; bus < 2; bus++) begin : g_eth
    zgw_fifo #(
      .WIDTH (OUT_WORD_BITS),
      .DEPTH (FIFO_DEPTH)
    ) u_fifo (
      .clk      (gclk_egress),
      .rst_n    (core_reset_n),
      .clk_en   (en_egress),
      .busy     (eth_fifo_busy[bus]),
      .wr_valid (fifo_wr_valid[bus]),
      .wr_ready (fifo_wr_ready[bus]),
      .wr_data  (fifo_wr_data[bus]),
      .rd_valid (eth_rd_valid[bus]),
      .rd_ready (eth_rd_ready[bus]),
      .rd_data  (eth_rd_data[bus])
    );

    zgw_egress_port #(
      .WIDTH (OUT_WORD_BITS)
    ) u_port (
      .clk       (core_clk),
      .rst_n     (core_reset_n),
      .in_valid  (eth_rd_valid[bus]),
      .in_ready  (eth_rd_ready[bus]),
      .in_data   (eth_rd_data[bus]),
      .out_valid (eth_out_valid[bus]),
      .out_ready (eth_out_ready[bus]),
      .out_data  (eth_out_data[bus])
    );

    assign fifo_peer_reset[bus] = 1'b0;
    assign bus_stall[bus]       = eth_out_valid[bus] && !eth_out_ready[bus];
  end

  assign eth_out_ready[0] = eth_bb_ready;
  assign eth_out_ready[1] = eth_loc_ready;
  assign eth_bb_valid     = eth_out_valid[0];
  assign eth_loc_valid    = eth_out_valid[1];
  assign {eth_bb_pdu, eth_bb_bytes, eth_bb_eop, eth_bb_sop, eth_bb_data}      = eth_out_data[0];
  assign {eth_loc_pdu, eth_loc_bytes, eth_loc_eop, eth_loc_sop, eth_loc_data} = eth_out_data[1];

  // ---------------------------------------------------------------- CAN-FD egress crossing and port
  logic                     can_out_fifo_rd_valid;
  logic                     can_out_fifo_rd_ready;
  logic [OUT_WORD_BITS-1:0] can_out_fifo_rd_data;
  logic                     can_out_fifo_wr_busy;
  logic                     can_out_fifo_rd_resetting;
  logic                     can_out_reset_wake;
  logic [OUT_WORD_BITS-1:0] can_out_word;

  zgw_cdc_fifo #(
    .WIDTH         (OUT_WORD_BITS),
    .DEPTH         (FIFO_DEPTH),
    .WR_PEER_CLEAR (1'b0),
    .RD_PEER_CLEAR (1'b1)
  ) u_can_out_fifo (
    .wr_clk        (gclk_egress),
    .wr_rst_n      (core_reset_n),
    .wr_valid      (fifo_wr_valid[2]),
    .wr_ready      (fifo_wr_ready[2]),
    .wr_data       (fifo_wr_data[2]),
    .wr_peer_reset (fifo_peer_reset[2]),
    .wr_busy       (can_out_fifo_wr_busy),
    .rd_clk        (can_clk),
    .rd_rst_n      (can_reset_n),
    .rd_valid      (can_out_fifo_rd_valid),
    .rd_ready      (can_out_fifo_rd_ready),
    .rd_data       (can_out_fifo_rd_data),
    .rd_peer_reset (),
    .rd_hold       (1'b0),
    .rd_busy       (),
    .rd_resetting  (can_out_fifo_rd_resetting)
  );

  // A CAN-FD reset must wake the egress region, whose gated clock runs the
  // write side of the FIFO's reset handshake. Without it an idle block saw
  // the reset only when the next PDU woke the region, and dropped that PDU.
  zgw_sync2 #(
    .RESET_VALUE (1'b0)
  ) u_can_out_reset_wake (
    .clk   (core_clk),
    .rst_n (core_reset_n),
    .d     (can_out_fifo_rd_resetting),
    .q     (can_out_reset_wake)
  );

  // The port register clears at once on a core reset too, so can_out_valid
  // is 0 throughout it. Its input, the FIFO's read valid, is 0 whenever
  // either reset releases, so the asynchronous release is safe.
  logic can_out_reset_n;

  assign can_out_reset_n = can_reset_n && core_reset_n;

  zgw_egress_port #(
    .WIDTH (OUT_WORD_BITS)
  ) u_can_out_port (
    .clk       (can_clk),
    .rst_n     (can_out_reset_n),
    .in_valid  (can_out_fifo_rd_valid),
    .in_ready  (can_out_fifo_rd_ready),
    .in_data   (can_out_fifo_rd_data),
    .out_valid (can_out_valid),
    .out_ready (can_out_ready),
    .out_data  (can_out_word)
  );

  assign bus_stall[2] = 1'b0;
  assign {can_out_pdu, can_out_bytes, can_out_eop, can_out_sop, can_out_data} = can_out_word;

  // ==========================================================================
  // Host: AHB bridge and register file
  // ==========================================================================

  logic        req_toggle;
  logic        req_tag;
  logic        req_write;
  logic [15:2] req_addr;
  logic [31:0] req_wdata;
  logic        resp_toggle;
  logic [31:0] resp_rdata;
  logic        resp_error;
  logic        regfile_busy;

  // hresetn is released synchronously to hclk by the fabric, as AHB-Lite
  // requires, so the slave takes it straight from the pin.
  zgw_ahb u_ahb (
    .hclk        (hclk),
    .hresetn     (hresetn),
    .hsel        (hsel),
    .haddr       (haddr),
    .htrans      (htrans),
    .hwrite      (hwrite),
    .hsize       (hsize),
    .hready      (hready),
    .hwdata      (hwdata),
    .hrdata      (hrdata),
    .hreadyout   (hreadyout),
    .hresp       (hresp),
    .core_rst_n  (core_reset_n),
    .req_toggle  (req_toggle),
    .req_tag     (req_tag),
    .req_write   (req_write),
    .req_addr    (req_addr),
    .req_wdata   (req_wdata),
    .resp_toggle (resp_toggle),
    .resp_rdata  (resp_rdata),
    .resp_error  (resp_error)
  );

  zgw_regfile u_regfile (
    .clk               (gclk_host),
    .clk_on            (core_clk),
    .rst_n             (core_reset_n),
    .clk_en            (en_host),
    .busy              (regfile_busy),
    .req_toggle        (req_toggle),
    .req_tag           (req_tag),
    .req_write         (req_write),
    .req_addr          (req_addr),
    .req_wdata         (req_wdata),
    .resp_toggle       (resp_toggle),
    .resp_rdata        (resp_rdata),
    .resp_error        (resp_error),
    .init_active       (init_active),
    .init_addr         (init_addr),
    .init_done         (init_done),
    .free_slots        (free_slots),
    .age_limit         (age_limit),
    .bus_limit_bb      (bus_limit_bb),
    .bus_limit_loc     (bus_limit_loc),
    .bus_limit_can     (bus_limit_can),
    .egress_timeout    (egress_timeout),
    .stat_sw_pdu       (stat_sw_pdu),
    .stat_can_pdu      (stat_can_pdu),
    .stat_seg_errors   (stat_seg_errors),
    .stat_no_slot      (stat_no_slot),
    .stat_aged         (stat_aged),
    .stat_crc_error    (stat_crc_error),
    .stat_no_route     (stat_no_route),
    .stat_ctr_error    (stat_ctr_error),
    .stat_sent         (stat_sent),
    .stat_limit_drop   (stat_limit_drop),
    .stat_timeout_drop (stat_timeout_drop),
    .route_en          (route_en),
    .route_we          (route_we),
    .route_addr        (route_addr),
    .route_wdata       (route_wdata),
    .route_rdata       (route_rdata),
    .ctr_ahb_req       (ctr_ahb_req),
    .ctr_ahb_write     (ctr_ahb_write),
    .ctr_ahb_addr      (ctr_ahb_addr),
    .ctr_ahb_wdata     (ctr_ahb_wdata),
    .ctr_ahb_done      (ctr_ahb_done),
    .ctr_ahb_rdata     (ctr_ahb_rdata)
  );

  // ==========================================================================
  // Region activity
  // ==========================================================================

  assign front_wake   = sw_front_wake || can_front_wake || can_fifo_peer_reset || can_in_fifo_rd_busy;
  assign busy_ingress = ingress_sw_busy || ingress_can_busy || term_busy;
  assign busy_context = slot_busy || context_busy || complete_busy;
  assign busy_verify  = ring_busy || verify_busy;
  assign busy_egress  = row_busy || (|egress_busy) || (|eth_fifo_busy) || can_out_fifo_wr_busy
                        || can_out_reset_wake;
  assign busy_host    = regfile_busy;

  logic unused;
  assign unused = sw_word_abort;

endmodule
