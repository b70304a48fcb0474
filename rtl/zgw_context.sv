// ============================================================================
// zgw_context.sv
// Per-slot context read-modify-write with forwarding
// ============================================================================

module zgw_context
  import zgw_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   clk_en,
  output logic                   busy,

  input  logic                   init_active,
  input  logic [9:0]             init_addr,

  // switch-core segment ends
  input  logic                   sw_end_valid,
  input  logic [SLOT_BITS-1:0]   sw_end_slot,
  input  logic                   sw_end_first,
  input  logic                   sw_end_complete,
  input  logic                   sw_end_last,
  input  logic [PDU_BITS-1:0]    sw_end_pdu,
  input  logic [7:0]             sw_end_counter,
  input  logic [31:0]            sw_end_crc,
  input  logic [8:0]             sw_end_offset,
  input  logic [8:0]             sw_end_length,

  // CAN-FD segment ends
  input  logic                   can_end_valid,
  input  logic [SLOT_BITS-1:0]   can_end_slot,
  input  logic                   can_end_first,
  input  logic                   can_end_complete,
  input  logic                   can_end_last,
  input  logic [PDU_BITS-1:0]    can_end_pdu,
  input  logic [7:0]             can_end_counter,
  input  logic [31:0]            can_end_crc,
  input  logic [8:0]             can_end_offset,
  input  logic [8:0]             can_end_length,
  output logic [2:0]             can_queue_count,

  // term engine
  input  logic                   term_clk_en,
  output logic                   term_in_valid,
  output logic [31:0]            term_in_crc,
  output logic [7:0]             term_in_end,
  input  logic                   term_out_valid,
  input  logic [31:0]            term_out,

  // u_ctx_crc
  output logic                   ctx_crc_rd_en,
  output logic [7:0]             ctx_crc_rd_addr,
  input  logic [31:0]            ctx_crc_rd_raw,
  output logic                   ctx_crc_wr_en,
  output logic [7:0]             ctx_crc_wr_addr,
  output logic [31:0]            ctx_crc_wr_data,

  // u_ctx_state
  output logic                   ctx_state_rd_en,
  output logic [7:0]             ctx_state_rd_addr,
  input  logic [31:0]            ctx_state_rd_raw,
  output logic                   ctx_state_wr_en,
  output logic [7:0]             ctx_state_wr_addr,
  output logic [31:0]            ctx_state_wr_data,

  // finished sums
  output logic                   done_valid,
  output logic [31:0]            done_sum,
  output logic [LENGTH_BITS-1:0] done_length,
  output logic [SLOT_BITS-1:0]   done_slot,
  output logic [PDU_BITS-1:0]    done_pdu,
  output logic [7:0]             done_counter,
  output logic                   done_stream,

  // slots referred to by a segment end still in the loop, and dropped slots
  output logic [SLOTS-1:0]       end_slots,
  input  logic [SLOTS-1:0]       dropped_slots
);

  // ---------------------------------------------------------------- segment end record
  typedef struct packed {
    logic [SLOT_BITS-1:0] slot;
    logic                 first;
    logic                 complete;
    logic                 last;
    logic [PDU_BITS-1:0]  pdu;
    logic [7:0]           counter;
    logic                 stream;
    logic [31:0]          crc;
    logic [8:0]           offset;
    logic [8:0]           length;
  } end_record_t;

  // the record without its CRC, carried through the loop
  typedef struct packed {
    logic [SLOT_BITS-1:0] slot;
    logic                 first;
    logic                 complete;
    logic                 last;
    logic [PDU_BITS-1:0]  pdu;
    logic [7:0]           counter;
    logic                 stream;
    logic [8:0]           offset;
    logic [8:0]           length;
  } loop_tag_t;

  // state word: {segments[6:0], length_known, length[8:0], bytes[8:0]}
  typedef struct packed {
    logic [5:0] unused;
    logic [6:0] segments;
    logic       length_known;
    logic [8:0] length;
    logic [8:0] bytes;
  } state_t;

  localparam int QUEUE_DEPTH = 4;

  end_record_t sw_record;
  end_record_t can_record;

  assign sw_record  = '{sw_end_slot, sw_end_first, sw_end_complete, sw_end_last, sw_end_pdu,
                        sw_end_counter, 1'b0, sw_end_crc, sw_end_offset, sw_end_length};
  assign can_record = '{can_end_slot, can_end_first, can_end_complete, can_end_last, can_end_pdu,
                        can_end_counter, 1'b1, can_end_crc, can_end_offset, can_end_length};

  // ---------------------------------------------------------------- switch-core end register
  logic        sw_held;
  end_record_t sw_entry;

  // ---------------------------------------------------------------- CAN-FD end queue
  // The slot is held apart from the rest of each entry, so the reference
  // vector below reads it without the whole record.
  localparam int BODY_BITS = $bits(end_record_t) - SLOT_BITS;

  logic [SLOT_BITS-1:0]     queue_slot [QUEUE_DEPTH];
  logic [BODY_BITS-1:0]     queue_body [QUEUE_DEPTH];
  logic [1:0]               queue_head;
  logic [1:0]               queue_tail;
  logic [2:0]               queue_count;

  // ---------------------------------------------------------------- issue
  // A segment end is issued only when both regions clock at the next edge,
  // so the read, the term engine and the loop stages stay in step.
  logic        issue_ready;
  logic        issue;
  logic        issue_sw;
  logic        issue_can;
  end_record_t issue_entry;
  loop_tag_t   issue_tag;

  assign issue_ready = clk_en && term_clk_en && !init_active;
  assign issue_sw    = sw_held && issue_ready;
  assign issue_can   = !sw_held && (queue_count != 3'd0) && issue_ready;
  assign issue       = issue_sw || issue_can;
  assign issue_entry = sw_held ? sw_entry : end_record_t'({queue_slot[queue_head], queue_body[queue_head]});
  assign issue_tag   = '{issue_entry.slot, issue_entry.first, issue_entry.complete, issue_entry.last,
                         issue_entry.pdu, issue_entry.counter, issue_entry.stream, issue_entry.offset,
                         issue_entry.length};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sw_held <= 1'b0;
    end else begin
      sw_held <= sw_end_valid || (sw_held && !issue_sw);
    end
  end

  always_ff @(posedge clk) begin
    if (sw_end_valid) begin
      sw_entry <= sw_record;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_head  <= '0;
      queue_tail  <= '0;
      queue_count <= '0;
    end else begin
      if (can_end_valid) begin
        queue_tail <= queue_tail + 2'd1;
      end
      if (issue_can) begin
        queue_head <= queue_head + 2'd1;
      end
      queue_count <= queue_count + {2'b0, can_end_valid} - {2'b0, issue_can};
    end
  end

  always_ff @(posedge clk) begin
    if (can_end_valid) begin
      {queue_slot[queue_tail], queue_body[queue_tail]} <= can_record;
    end
  end

  assign can_queue_count = queue_count;

  assign term_in_valid = issue;
  assign term_in_crc   = issue_entry.crc;
  assign term_in_end   = issue_entry.offset[7:0];

  assign ctx_crc_rd_en     = issue;
  assign ctx_crc_rd_addr   = {3'b000, issue_entry.slot};
  assign ctx_state_rd_en   = issue;
  assign ctx_state_rd_addr = {3'b000, issue_entry.slot};

  // ---------------------------------------------------------------- loop stages
  // read:  issue, SRAM samples the address at the next edge
  // data:  raw read data after the falling edge
  // hold:  waiting for the term
  // merge: term ready, new sum written back at the next edge
  // last:  the write-back register, forwarded to the three stages behind it
  logic        data_valid;
  loop_tag_t   data_entry;
  logic        data_forward;
  logic        hold_valid;
  loop_tag_t   hold_entry;
  logic        hold_forward;
  logic [31:0] hold_crc;
  state_t      hold_state;
  logic        merge_valid;
  loop_tag_t   merge_entry;
  logic        merge_match;
  logic        merge_forward;
  logic [31:0] merge_crc;
  state_t      merge_state;
  logic        last_valid;
  logic [31:0] last_crc;
  state_t      last_state;

  // Each forward select is compared one cycle ahead of its use and held in a
  // flop, so the falling-edge read data passes through one mux only.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_valid  <= 1'b0;
      hold_valid  <= 1'b0;
      merge_valid <= 1'b0;
      last_valid  <= 1'b0;
    end else begin
      data_valid  <= issue;
      hold_valid  <= data_valid;
      merge_valid <= hold_valid;
      last_valid  <= merge_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      data_entry   <= issue_tag;
      data_forward <= merge_valid && (merge_entry.slot == issue_tag.slot) && !issue_tag.first;
    end

    if (data_valid) begin
      hold_entry   <= data_entry;
      hold_forward <= merge_valid && (merge_entry.slot == data_entry.slot) && !data_entry.first;
    end

    if (hold_valid) begin
      merge_entry <= hold_entry;
      merge_match <= merge_valid && (merge_entry.slot == hold_entry.slot);
    end
  end

  // raw data, forwarded write-back, or zero for the first end of a slot
  logic [31:0] data_crc;
  state_t      data_state;

  always_comb begin
    if (data_forward) begin
      data_crc   = last_crc;
      data_state = last_state;
    end else if (data_entry.first) begin
      data_crc   = '0;
      data_state = '0;
    end else begin
      data_crc   = ctx_crc_rd_raw;
      data_state = state_t'(ctx_state_rd_raw);
    end
  end

  always_ff @(posedge clk) begin
    if (data_valid) begin
      hold_crc   <= data_crc;
      hold_state <= data_state;
    end

    if (hold_valid) begin
      merge_crc   <= hold_forward ? last_crc : hold_crc;
      merge_state <= hold_forward ? last_state : hold_state;
    end
  end

  // ---------------------------------------------------------------- merge
  logic [31:0] base_crc;
  state_t      base_state;
  logic [31:0] new_crc;
  state_t      new_state;

  assign merge_forward = merge_match && !merge_entry.first;
  assign base_crc      = merge_forward ? last_crc : merge_crc;
  assign base_state    = merge_forward ? last_state : merge_state;
  assign new_crc       = base_crc ^ term_out;

  always_comb begin
    new_state          = base_state;
    new_state.unused   = '0;
    new_state.bytes    = base_state.bytes + merge_entry.length;
    new_state.segments = base_state.segments + 7'd1;
    if (merge_entry.last) begin
      new_state.length_known = 1'b1;
      new_state.length       = merge_entry.offset;
    end
  end

  always_ff @(posedge clk) begin
    if (merge_valid) begin
      last_crc   <= new_crc;
      last_state <= new_state;
    end
  end

  // ---------------------------------------------------------------- write-back and initialisation
  logic init_write;

  assign init_write = init_active && (init_addr[9:8] == 2'b00);

  assign ctx_crc_wr_en     = merge_valid || init_write;
  assign ctx_crc_wr_addr   = init_active ? init_addr[7:0] : {3'b000, merge_entry.slot};
  assign ctx_crc_wr_data   = init_active ? 32'h0 : new_crc;
  assign ctx_state_wr_en   = merge_valid || init_write;
  assign ctx_state_wr_addr = init_active ? init_addr[7:0] : {3'b000, merge_entry.slot};
  assign ctx_state_wr_data = init_active ? 32'h0 : new_state;

  // ---------------------------------------------------------------- completion
  // A completion is cancelled when its last word turned out to overlap.
  assign done_valid   = merge_valid && merge_entry.complete && !dropped_slots[merge_entry.slot];
  assign done_sum     = new_crc;
  assign done_length  = new_state.length;
  assign done_slot    = merge_entry.slot;
  assign done_pdu     = merge_entry.pdu;
  assign done_counter = merge_entry.counter;
  assign done_stream  = merge_entry.stream;

  // ---------------------------------------------------------------- references
  always_comb begin
    end_slots = '0;
    if (sw_held) begin
      end_slots[sw_entry.slot] = 1'b1;
    end
    for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
      if (3'(entry) < queue_count) begin
        end_slots[queue_slot[2'(queue_head + 2'(entry))]] = 1'b1;
      end
    end
    if (data_valid) begin
      end_slots[data_entry.slot] = 1'b1;
    end
    if (hold_valid) begin
      end_slots[hold_entry.slot] = 1'b1;
    end
    if (merge_valid) begin
      end_slots[merge_entry.slot] = 1'b1;
    end
  end

  assign busy = sw_end_valid | can_end_valid | sw_held | (queue_count != 3'd0)
              | data_valid | hold_valid | merge_valid | last_valid | init_active;

  // ---------------------------------------------------------------- checks
  always @(posedge clk) begin
    term_in_step    : assert (!rst_n || !merge_valid || term_out_valid);
    sw_end_not_lost : assert (!rst_n || !(sw_end_valid && sw_held && !issue_sw));
    queue_not_full  : assert (!rst_n || !(can_end_valid && (queue_count == 3'(QUEUE_DEPTH)) && !issue_can));
  end

endmodule
