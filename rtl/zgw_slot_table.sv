// ============================================================================
// zgw_slot_table.sv
// Slot owner table, word maps, free pool and ageing
// ============================================================================

module zgw_slot_table
  import zgw_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   clk_en,
  output logic                   busy,

  // switch-core words, ingress first stage
  input  logic                   sw_word_valid,
  input  logic                   sw_word_sop,
  input  logic                   sw_word_eop,
  input  logic                   sw_word_last,
  input  logic [PDU_BITS-1:0]    sw_word_pdu,
  input  logic [6:0]             sw_word_index,
  input  logic [1:0]             sw_word_bytes,
  input  logic                   sw_word_misaligned,
  input  logic [7:0]             sw_word_byte0,

  // CAN-FD words, ingress first stage
  input  logic                   can_word_valid,
  input  logic                   can_word_abort,
  input  logic                   can_word_sop,
  input  logic                   can_word_eop,
  input  logic                   can_word_last,
  input  logic [PDU_BITS-1:0]    can_word_pdu,
  input  logic [6:0]             can_word_index,
  input  logic [1:0]             can_word_bytes,
  input  logic                   can_word_misaligned,
  input  logic [7:0]             can_word_byte0,

  // buffer write decision, one cycle after the word
  output logic                   sw_write,
  output logic [SLOT_BITS-1:0]   sw_slot,
  output logic                   can_write,
  output logic [SLOT_BITS-1:0]   can_slot,

  // segment ends toward the context loop
  output logic                   sw_end_valid,
  output logic [SLOT_BITS-1:0]   sw_end_slot,
  output logic                   sw_end_first,
  output logic                   sw_end_complete,
  output logic                   sw_end_last,
  output logic [PDU_BITS-1:0]    sw_end_pdu,
  output logic [7:0]             sw_end_counter,
  output logic                   can_end_valid,
  output logic [SLOT_BITS-1:0]   can_end_slot,
  output logic                   can_end_first,
  output logic                   can_end_complete,
  output logic                   can_end_last,
  output logic [PDU_BITS-1:0]    can_end_pdu,
  output logic [7:0]             can_end_counter,

  // slots still referred to downstream
  input  logic [SLOTS-1:0]       end_slots,
  output logic [SLOTS-1:0]       dropped_slots,
  input  logic [SLOTS-1:0]       sw_write_slots,
  input  logic [SLOTS-1:0]       can_write_slots,

  // slot release from verify
  input  logic                   release_valid,
  output logic                   release_ready,
  input  logic [SLOT_BITS-1:0]   release_slot,

  // registers and statistics
  input  logic [15:0]            age_limit,
  output logic [5:0]             free_slots,
  output logic                   front_hold,
  output logic [1:0]             stat_seg_errors,
  output logic [1:0]             stat_no_slot,
  output logic                   stat_aged
);

  localparam int STREAMS = 2;

  // Completed PDUs waiting for egress that hold the streams back, so short
  // PDUs are paced by ready instead of running out of slots.
  localparam int HOLD_COMPLETED = 24;

  localparam logic [1:0] MODE_IDLE    = 2'd0;
  localparam logic [1:0] MODE_OPEN    = 2'd1;
  localparam logic [1:0] MODE_DISCARD = 2'd2;

  // ---------------------------------------------------------------- per-slot state
  logic [SLOTS-1:0]           slot_busy;
  logic [SLOTS-1:0]           mapped;
  logic [SLOTS-1:0]           dropped;
  logic [SLOTS-1:0]           completed;
  logic [SLOTS-1:0]           owner_stream;
  logic [7:0]      owner_pdu [SLOTS];
  logic [63:0]     word_map [SLOTS];
  logic [6:0]      received [SLOTS];
  logic [6:0]      top [SLOTS];
  logic [6:0]      need [SLOTS];
  logic [SLOTS-1:0]           length_known;
  logic [SLOTS-1:0]           last_seen;
  logic [SLOTS-1:0]           has_end;
  logic [7:0]      counter [SLOTS];
  logic [16:0]     age_stamp [SLOTS];

  // ---------------------------------------------------------------- first stage inputs
  logic [STREAMS-1:0]                a_valid;
  logic [STREAMS-1:0]                a_abort;
  logic [STREAMS-1:0]                a_sop;
  logic [STREAMS-1:0]                a_eop;
  logic [STREAMS-1:0]                a_last;
  logic [PDU_BITS-1:0]  a_pdu [STREAMS];
  logic [6:0]           a_index [STREAMS];
  logic [1:0]           a_bytes [STREAMS];
  logic [STREAMS-1:0]                a_misaligned;
  logic [7:0]           a_byte0 [STREAMS];

  assign a_valid      = {can_word_valid, sw_word_valid};
  assign a_abort      = {can_word_abort, 1'b0};
  assign a_sop        = {can_word_sop, sw_word_sop};
  assign a_eop        = {can_word_eop, sw_word_eop};
  assign a_last       = {can_word_last, sw_word_last};
  assign a_pdu[0]     = sw_word_pdu;
  assign a_pdu[1]     = can_word_pdu;
  assign a_index[0]   = sw_word_index;
  assign a_index[1]   = can_word_index;
  assign a_bytes[0]   = sw_word_bytes;
  assign a_bytes[1]   = can_word_bytes;
  assign a_misaligned = {can_word_misaligned, sw_word_misaligned};
  assign a_byte0[0]   = sw_word_byte0;
  assign a_byte0[1]   = can_word_byte0;

  // ---------------------------------------------------------------- second stage registers
  logic [STREAMS-1:0]                b_valid;
  logic [STREAMS-1:0]                b_abort;
  logic [STREAMS-1:0]                b_sop;
  logic [STREAMS-1:0]                b_eop;
  logic [STREAMS-1:0]                b_last;
  logic [PDU_BITS-1:0]  b_pdu [STREAMS];
  logic [6:0]           b_index [STREAMS];
  logic [1:0]           b_bytes [STREAMS];
  logic [STREAMS-1:0]                b_misaligned;
  logic [7:0]           b_byte0 [STREAMS];
  logic [STREAMS-1:0]                b_hit;
  logic [SLOT_BITS-1:0] b_hit_slot [STREAMS];
  logic [STREAMS-1:0]                b_fresh_own;
  logic [STREAMS-1:0]                b_fresh_other;
  logic                              b_twin;

  // ---------------------------------------------------------------- stream state
  logic [1:0]           mode [STREAMS];
  logic [SLOT_BITS-1:0] cur_slot [STREAMS];
  logic [STREAMS-1:0]                seg_hold;
  logic [STREAMS-1:0]                seg_last;
  logic [PDU_BITS-1:0]  seg_pdu [STREAMS];
  logic [STREAMS-1:0]                alloc_done;
  logic [SLOT_BITS-1:0] alloc_slot [STREAMS];
  logic [STREAMS-1:0]                error_pending;

  // ---------------------------------------------------------------- owner lookup at _sop
  logic [SLOTS-1:0]     match [STREAMS];
  logic [STREAMS-1:0]                hit;
  logic [SLOT_BITS-1:0] hit_slot [STREAMS];
  logic [STREAMS-1:0]                fresh_own;
  logic [STREAMS-1:0]                fresh_other;
  logic                              twin;

  always_comb begin
    for (int p = 0; p < STREAMS; p++) begin
      hit[p]      = 1'b0;
      hit_slot[p] = '0;
      for (int s = 0; s < SLOTS; s++) begin
        match[p][s] = mapped[s] && (owner_pdu[s] == a_pdu[p]);
        if (match[p][s]) begin
          hit_slot[p] = hit_slot[p] | SLOT_BITS'(s);
        end
      end
      hit[p] = |match[p];

      // An allocation made at the coming edge is not in the table yet.
      fresh_own[p]   = b_valid[p] && b_sop[p] && (b_pdu[p] == a_pdu[p]);
      fresh_other[p] = b_valid[1-p] && b_sop[1-p] && (b_pdu[1-p] == a_pdu[p]);
    end
    twin = a_valid[0] && a_sop[0] && (a_pdu[0] == a_pdu[1]);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_valid <= '0;
      b_abort <= '0;
    end else begin
      b_valid <= a_valid;
      b_abort <= a_abort;
    end
  end

  always_ff @(posedge clk) begin
    b_sop         <= a_sop;
    b_eop         <= a_eop;
    b_last        <= a_last;
    b_misaligned  <= a_misaligned;
    b_hit         <= hit;
    b_fresh_own   <= fresh_own;
    b_fresh_other <= fresh_other;
    b_twin        <= twin;
    for (int p = 0; p < STREAMS; p++) begin
      b_pdu[p]      <= a_pdu[p];
      b_index[p]    <= a_index[p];
      b_bytes[p]    <= a_bytes[p];
      b_byte0[p]    <= a_byte0[p];
      b_hit_slot[p] <= hit_slot[p];
    end
  end

  // ---------------------------------------------------------------- free pool
  logic                 release_fire;
  logic [SLOTS-1:0]     release_hit;
  logic [SLOTS-1:0]     free_pool;
  logic [SLOTS-1:0]     lowest_free;
  logic [SLOTS-1:0]     highest_free;
  logic [SLOT_BITS-1:0] lowest_slot;
  logic [SLOT_BITS-1:0] highest_slot;

  assign release_ready = clk_en;
  assign release_fire  = release_valid && release_ready;

  always_comb begin
    release_hit = '0;
    if (release_fire) begin
      release_hit[release_slot] = 1'b1;
    end
  end

  // A slot released in this cycle can be taken in the same cycle.
  assign free_pool = ~slot_busy | release_hit;

  // sw_in_ takes the lowest free slot and CAN-FD the highest, so two
  // allocations in one cycle never meet unless a single slot is free.
  always_comb begin
    lowest_free  = free_pool & (~free_pool + 32'd1);
    highest_free = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (free_pool[s] && ((free_pool >> s) == 32'd1)) begin
        highest_free[s] = 1'b1;
      end
    end
    lowest_slot  = '0;
    highest_slot = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (lowest_free[s]) begin
        lowest_slot = lowest_slot | SLOT_BITS'(s);
      end
      if (highest_free[s]) begin
        highest_slot = highest_slot | SLOT_BITS'(s);
      end
    end
  end

  // ---------------------------------------------------------------- ageing
  // Each slot keeps the tick count of its allocation. One slot a cycle is
  // compared with the age limit, so a whole scan takes 32 of the 256 cycles
  // between ticks and no slot needs its own counter.
  logic [7:0]           age_prescale;
  logic [16:0]          age_ticks;
  logic [SLOT_BITS-1:0] scan_slot;
  logic [16:0]          scan_age;
  logic                 pick_valid;
  logic [SLOT_BITS-1:0] pick_slot;
  logic                 pick_busy;
  logic                 age_apply;
  logic [SLOTS-1:0]     age_drop;

  assign scan_age = age_ticks - age_stamp[scan_slot];

  // The picked slot is dropped only in a cycle where no word refers to it,
  // so a completion or error in that cycle is never overridden.
  always_comb begin
    pick_busy = 1'b0;
    for (int p = 0; p < STREAMS; p++) begin
      if ((b_valid[p] || b_abort[p]) && (cur_slot[p] == pick_slot) && (mode[p] != MODE_IDLE)) begin
        pick_busy = 1'b1;
      end
      if (b_valid[p] && b_sop[p]
          && ((b_hit_slot[p] == pick_slot) || (alloc_slot[0] == pick_slot)
              || (alloc_slot[1] == pick_slot))) begin
        pick_busy = 1'b1;
      end
    end
    age_apply = pick_valid && mapped[pick_slot] && !pick_busy;
    age_drop  = '0;
    if (age_apply) begin
      age_drop[pick_slot] = 1'b1;
    end
  end

  // ---------------------------------------------------------------- late overlap check
  // The word map bit of each accepted word is registered and checked one
  // cycle later, which keeps the 2,048-input read out of the decision path.
  // An overlap then drops the PDU (a completion in the same word becomes a
  // drop) and the rest of the segment is discarded.
  logic [STREAMS-1:0]                check_valid;
  logic [STREAMS-1:0]                check_map;
  logic [STREAMS-1:0]                check_eop;
  logic [SLOT_BITS-1:0] overlap_slot [STREAMS];
  logic [STREAMS-1:0]                overlap;
  logic [1:0]           mode_effective [STREAMS];

  always_comb begin
    for (int p = 0; p < STREAMS; p++) begin
      overlap[p]        = check_valid[p] && check_map[p];
      mode_effective[p] = (overlap[p] && !check_eop[p]) ? MODE_DISCARD : mode[p];
    end
  end

  // ---------------------------------------------------------------- owner of a _sop, resolved
  logic [STREAMS-1:0]                cand_lookup;
  logic [STREAMS-1:0]                cand_own;
  logic [STREAMS-1:0]                cand_other;
  logic [STREAMS-1:0]                exists;
  logic [SLOT_BITS-1:0] exist_slot [STREAMS];
  logic [STREAMS-1:0]                exist_stream;
  logic [SLOT_BITS-1:0] read_slot [STREAMS];

  always_comb begin
    for (int p = 0; p < STREAMS; p++) begin
      cand_lookup[p]  = b_hit[p] && mapped[b_hit_slot[p]]
                     && !((mode_effective[p] == MODE_OPEN) && (b_hit_slot[p] == cur_slot[p]))
                     && !(overlap[0] && (b_hit_slot[p] == overlap_slot[0]))
                     && !(overlap[1] && (b_hit_slot[p] == overlap_slot[1]));
      cand_own[p]     = b_fresh_own[p] && alloc_done[p] && mapped[alloc_slot[p]]
                     && !((mode_effective[p] == MODE_OPEN) && (alloc_slot[p] == cur_slot[p]))
                     && !(overlap[p] && (alloc_slot[p] == overlap_slot[p]));
      cand_other[p]   = b_fresh_other[p] && alloc_done[1-p] && mapped[alloc_slot[1-p]];
      exists[p]       = cand_lookup[p] || cand_own[p] || cand_other[p];
      exist_slot[p]   = b_hit_slot[p];
      exist_stream[p] = owner_stream[b_hit_slot[p]];
      if (cand_own[p]) begin
        exist_slot[p]   = alloc_slot[p];
        exist_stream[p] = 1'(p);
      end else if (cand_other[p]) begin
        exist_slot[p]   = alloc_slot[1-p];
        exist_stream[p] = 1'(1-p);
      end
      // From registers only: a fresh allocation by the previous word is the
      // only possible owner when that word allocated, otherwise the lookup.
      if (!b_sop[p]) begin
        read_slot[p] = cur_slot[p];
      end else if (b_fresh_own[p] && alloc_done[p]) begin
        read_slot[p] = alloc_slot[p];
      end else begin
        read_slot[p] = b_hit_slot[p];
      end
    end
  end

  // ---------------------------------------------------------------- per-slot writes, one cycle late
  logic [STREAMS-1:0]                record_valid;
  logic [SLOT_BITS-1:0] record_slot [STREAMS];
  logic [STREAMS-1:0]                record_clear;
  logic [STREAMS-1:0]                record_accept;
  logic [5:0]           record_index [STREAMS];
  logic [7:0]           record_byte0 [STREAMS];
  logic [6:0]           record_received [STREAMS];
  logic [6:0]           record_top [STREAMS];
  logic [STREAMS-1:0]                record_last;
  logic [STREAMS-1:0]                record_length;
  logic [STREAMS-1:0]                record_end;

  // ---------------------------------------------------------------- per-slot reads
  // One table read for each stream, at the slot of its open segment or of
  // the owner found for its _sop. A newly allocated slot reads as empty.
  logic [SLOTS-1:0][31:0]            slot_fields;
  logic [31:0]          read_fields [STREAMS];
  logic [STREAMS-1:0]                map_read;
  logic [6:0]           read_received [STREAMS];
  logic [6:0]           read_top [STREAMS];
  logic [6:0]           read_need [STREAMS];
  logic [7:0]           read_counter [STREAMS];
  logic [STREAMS-1:0]                read_known;
  logic [STREAMS-1:0]                read_last_seen;
  logic [STREAMS-1:0]                read_has_end;
  logic [6:0]           table_received [STREAMS];
  logic [6:0]           table_top [STREAMS];
  logic [6:0]           table_need [STREAMS];
  logic [7:0]           table_counter [STREAMS];
  logic [STREAMS-1:0]                table_known;
  logic [STREAMS-1:0]                table_last_seen;
  logic [STREAMS-1:0]                table_has_end;
  logic [STREAMS-1:0]                record_match;
  logic [STREAMS-1:0]                record_wipe;
  logic [STREAMS-1:0]                map_forward;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_fields[s] = {received[s], top[s], need[s], counter[s], length_known[s], last_seen[s], has_end[s]};
    end
  end

  logic [SLOTS*64-1:0] map_table;

  for (genvar s = 0; s < SLOTS; s++) begin : g_map_table
    assign map_table[s*64 +: 64] = word_map[s];
  end

  for (genvar p = 0; p < STREAMS; p++) begin : g_read
    zgw_select #(
      .WIDTH       (1),
      .SELECT_BITS (SLOT_BITS + 6)
    ) u_map (
      .values (map_table),
      .select ({read_slot[p], b_index[p][5:0]}),
      .value  (map_read[p])
    );

    zgw_select #(
      .WIDTH       (32),
      .SELECT_BITS (SLOT_BITS)
    ) u_fields (
      .values (slot_fields),
      .select (read_slot[p]),
      .value  (read_fields[p])
    );

    assign {table_received[p], table_top[p], table_need[p], table_counter[p],
            table_known[p], table_last_seen[p], table_has_end[p]} = read_fields[p];
  end

  // the stream's own write record, not yet in the table
  always_comb begin
    for (int p = 0; p < STREAMS; p++) begin
      record_match[p]   = record_valid[p] && (record_slot[p] == read_slot[p]);
      record_wipe[p]    = record_match[p] && record_clear[p];
      map_forward[p]    = (map_read[p] && !record_wipe[p])
                       || (record_match[p] && record_accept[p] && (record_index[p] == b_index[p][5:0]));
      read_received[p]  = (record_match[p] && record_accept[p]) ? record_received[p]
                        : (record_wipe[p] ? 7'd0 : table_received[p]);
      read_top[p]       = (record_match[p] && record_accept[p]) ? record_top[p]
                        : (record_wipe[p] ? 7'd0 : table_top[p]);
      read_need[p]      = (record_match[p] && record_length[p]) ? {1'b0, record_index[p]} + 7'd1 : table_need[p];
      read_counter[p]   = (record_match[p] && record_accept[p] && (record_index[p] == 6'd0)) ? record_byte0[p]
                        : table_counter[p];
      read_known[p]     = (record_match[p] && record_length[p]) || (!record_wipe[p] && table_known[p]);
      read_last_seen[p] = (record_match[p] && record_last[p]) || (!record_wipe[p] && table_last_seen[p]);
      read_has_end[p]   = (record_match[p] && record_end[p]) || (!record_wipe[p] && table_has_end[p]);
    end
  end

  // ---------------------------------------------------------------- second stage decisions
  logic [1:0]           mode_next [STREAMS];
  logic [SLOT_BITS-1:0] cur_slot_next [STREAMS];
  logic [STREAMS-1:0]                seg_hold_next;
  logic [STREAMS-1:0]                seg_last_next;
  logic [PDU_BITS-1:0]  seg_pdu_next [STREAMS];
  logic [1:0]           errors [STREAMS];
  logic [STREAMS-1:0]                no_slot;
  logic [STREAMS-1:0]                alloc;
  logic [SLOT_BITS-1:0] alloc_pick [STREAMS];
  logic [STREAMS-1:0]                open_drop;
  logic [STREAMS-1:0]                word_drop;
  logic [STREAMS-1:0]                word_go;
  logic [STREAMS-1:0]                word_new;
  logic [SLOT_BITS-1:0] word_slot [STREAMS];
  logic [STREAMS-1:0]                word_last;
  logic [STREAMS-1:0]                start_last;
  logic [STREAMS-1:0]                accept;
  logic [STREAMS-1:0]                end_valid;
  logic [STREAMS-1:0]                end_complete;
  logic [STREAMS-1:0]                set_length;

  logic                              other_stream;
  logic [6:0]                        words_before;
  logic [6:0]                        slot_top;
  logic                              slot_known;
  logic [8:0]                        end_offset;
  logic                              bad_word;
  logic                              bad_end;

  always_comb begin
    for (int p = 0; p < STREAMS; p++) begin
      mode_next[p]     = mode_effective[p];
      cur_slot_next[p] = cur_slot[p];
      seg_hold_next[p] = seg_hold[p];
      seg_last_next[p] = seg_last[p];
      seg_pdu_next[p]  = seg_pdu[p];
      errors[p]        = {1'b0, overlap[p]};
      no_slot[p]       = 1'b0;
      alloc[p]         = 1'b0;
      alloc_pick[p]    = (p == 0) ? lowest_slot : highest_slot;
      open_drop[p]     = 1'b0;
      word_drop[p]     = 1'b0;
      word_go[p]       = 1'b0;
      word_new[p]      = 1'b0;
      word_slot[p]     = cur_slot[p];
      word_last[p]     = seg_last[p];
      start_last[p]    = 1'b0;
      accept[p]        = 1'b0;
      end_valid[p]     = 1'b0;
      end_complete[p]  = 1'b0;
      set_length[p]    = 1'b0;

      other_stream = 1'b0;
      words_before = '0;
      slot_top     = '0;
      slot_known   = 1'b0;
      end_offset   = '0;
      bad_word     = 1'b0;
      bad_end      = 1'b0;

      // CAN-FD reset: end the open segment as an error, discard to _sop
      if (b_abort[p]) begin
        if (mode_effective[p] == MODE_OPEN) begin
          errors[p]    = errors[p] + 2'd1;
          open_drop[p] = mapped[cur_slot[p]];
        end
        mode_next[p]     = MODE_DISCARD;
        seg_hold_next[p] = 1'b0;
      end else if (b_valid[p] && b_sop[p]) begin
        if (mode_effective[p] == MODE_OPEN) begin
          errors[p]    = errors[p] + 2'd1;
          open_drop[p] = mapped[cur_slot[p]];
        end
        seg_hold_next[p] = 1'b0;

        other_stream = (exists[p] && (exist_stream[p] != 1'(p))) || ((p == 1) && b_twin && !exists[p]);

        if (other_stream) begin
          errors[p]    = errors[p] + 2'd1;
          mode_next[p] = b_eop[p] ? MODE_IDLE : MODE_DISCARD;
        end else if (b_misaligned[p]) begin
          errors[p]        = errors[p] + 2'd1;
          word_drop[p]     = exists[p];
          word_slot[p]     = exist_slot[p];
          seg_hold_next[p] = exists[p] && !b_eop[p];
          cur_slot_next[p] = exist_slot[p];
          mode_next[p]     = b_eop[p] ? MODE_IDLE : MODE_DISCARD;
        end else if (!exists[p]) begin
          if ((p == 0) ? |free_pool : (|free_pool && !(alloc[0] && (lowest_slot == highest_slot)))) begin
            alloc[p]     = 1'b1;
            word_new[p]  = 1'b1;
            word_slot[p] = alloc_pick[p];
            word_go[p]   = 1'b1;
          end else begin
            no_slot[p]   = 1'b1;
            mode_next[p] = b_eop[p] ? MODE_IDLE : MODE_DISCARD;
          end
        end else if (b_last[p] && read_last_seen[p]) begin
          errors[p]        = errors[p] + 2'd1;
          word_drop[p]     = 1'b1;
          word_slot[p]     = exist_slot[p];
          seg_hold_next[p] = !b_eop[p];
          cur_slot_next[p] = exist_slot[p];
          mode_next[p]     = b_eop[p] ? MODE_IDLE : MODE_DISCARD;
        end else begin
          word_slot[p] = exist_slot[p];
          word_go[p]   = 1'b1;
        end

        if (word_go[p]) begin
          start_last[p]    = b_last[p];
          word_last[p]     = b_last[p];
          seg_last_next[p] = b_last[p];
          seg_pdu_next[p]  = b_pdu[p];
        end
      end else if (b_valid[p]) begin
        case (mode_effective[p])
          MODE_OPEN: begin
            word_go[p] = 1'b1;
          end
          MODE_DISCARD: begin
            if (b_eop[p]) begin
              mode_next[p]     = MODE_IDLE;
              seg_hold_next[p] = 1'b0;
            end
          end
          default: begin
            errors[p] = errors[p] + 2'd1;
          end
        endcase
      end

      // ------------------------------------------------------------ word checks
      if (word_go[p]) begin
        words_before = word_new[p] ? 7'd0 : read_received[p];
        slot_top     = word_new[p] ? 7'd0 : read_top[p];
        slot_known   = !word_new[p] && read_known[p];
        end_offset   = {b_index[p][5:0], 2'b00} + ((b_bytes[p] == 2'd0) ? 9'd4 : {7'd0, b_bytes[p]});

        bad_word = b_index[p][6]
                || (slot_known && (b_index[p] >= read_need[p]))
                || (b_eop[p] && (b_bytes[p] != 2'd0) && !word_last[p]);

        cur_slot_next[p] = word_slot[p];
        seg_hold_next[p] = !b_eop[p];

        if (bad_word) begin
          errors[p]    = errors[p] + 2'd1;
          word_drop[p] = 1'b1;
          mode_next[p] = b_eop[p] ? MODE_IDLE : MODE_DISCARD;
        end else begin
          accept[p] = 1'b1;
          if (b_eop[p]) begin
            mode_next[p] = MODE_IDLE;
            end_valid[p] = 1'b1;
            if (word_last[p]) begin
              bad_end = (end_offset < 9'd8) || (slot_top > (b_index[p] + 7'd1));
              if (bad_end) begin
                errors[p]    = errors[p] + 2'd1;
                word_drop[p] = 1'b1;
              end else begin
                set_length[p]   = 1'b1;
                end_complete[p] = (words_before == b_index[p]);
              end
            end else begin
              end_complete[p] = slot_known && ((words_before + 7'd1) == read_need[p]);
            end
          end else begin
            mode_next[p] = MODE_OPEN;
          end
        end
      end

      // an aged slot leaves its open segment discarding
      if (age_apply && (mode_next[p] == MODE_OPEN) && (cur_slot_next[p] == pick_slot)) begin
        mode_next[p] = MODE_DISCARD;
      end
    end
  end

  // ---------------------------------------------------------------- outputs toward ingress and context
  assign dropped_slots = dropped;

  assign sw_write  = accept[0];
  assign sw_slot   = word_slot[0];
  assign can_write = accept[1];
  assign can_slot  = word_slot[1];

  assign sw_end_valid     = end_valid[0];
  assign sw_end_slot      = word_slot[0];
  assign sw_end_first     = word_new[0] || !read_has_end[0];
  assign sw_end_complete  = end_complete[0];
  assign sw_end_last      = word_last[0];
  assign sw_end_pdu       = seg_pdu_next[0];
  assign sw_end_counter   = (b_index[0] == 7'd0) ? b_byte0[0] : read_counter[0];
  assign can_end_valid    = end_valid[1];
  assign can_end_slot     = word_slot[1];
  assign can_end_first    = word_new[1] || !read_has_end[1];
  assign can_end_complete = end_complete[1];
  assign can_end_last     = word_last[1];
  assign can_end_pdu      = seg_pdu_next[1];
  assign can_end_counter  = (b_index[1] == 7'd0) ? b_byte0[1] : read_counter[1];

  // ---------------------------------------------------------------- stream state update
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seg_hold      <= '0;
      alloc_done    <= '0;
      error_pending <= '0;
      for (int p = 0; p < STREAMS; p++) begin
        mode[p] <= MODE_IDLE;
      end
    end else begin
      seg_hold      <= seg_hold_next;
      alloc_done    <= alloc;
      for (int p = 0; p < STREAMS; p++) begin
        mode[p]          <= mode_next[p];
        error_pending[p] <= (errors[p] != 2'd0) && ((errors[p] + {1'b0, error_pending[p]}) > 2'd1);
      end
    end
  end

  always_ff @(posedge clk) begin
    seg_last <= seg_last_next;
    for (int p = 0; p < STREAMS; p++) begin
      cur_slot[p] <= cur_slot_next[p];
      seg_pdu[p]  <= seg_pdu_next[p];
      if (alloc[p]) begin
        alloc_slot[p] <= alloc_pick[p];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_valid <= '0;
    end else begin
      for (int p = 0; p < STREAMS; p++) begin
        check_valid[p] <= accept[p] && !word_new[p] && !word_drop[p];
      end
    end
  end

  always_ff @(posedge clk) begin
    check_map <= map_forward;
    check_eop <= b_eop;
    for (int p = 0; p < STREAMS; p++) begin
      overlap_slot[p] <= word_slot[p];
    end
  end

  // ---------------------------------------------------------------- slot update
  logic [SLOTS-1:0] held;
  logic [SLOTS-1:0] free_drop;
  logic [SLOTS-1:0] free_now;
  logic [SLOTS-1:0] drop_now;
  logic [SLOTS-1:0] complete_now;

  always_comb begin
    held         = '0;
    drop_now     = age_drop;
    complete_now = '0;
    for (int p = 0; p < STREAMS; p++) begin
      if (seg_hold[p]) begin
        held[cur_slot[p]] = 1'b1;
      end
      if (open_drop[p]) begin
        drop_now[cur_slot[p]] = 1'b1;
      end
      if (word_drop[p] && (mapped[word_slot[p]] || word_new[p])) begin
        drop_now[word_slot[p]] = 1'b1;
      end
      if (end_complete[p]) begin
        complete_now[word_slot[p]] = 1'b1;
      end
      if (overlap[p] && (mapped[overlap_slot[p]] || completed[overlap_slot[p]])) begin
        drop_now[overlap_slot[p]] = 1'b1;
      end
    end
    free_drop = dropped & ~held & ~end_slots & ~sw_write_slots & ~can_write_slots;
    free_now  = release_hit | free_drop;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_busy <= '0;
      mapped    <= '0;
      dropped   <= '0;
      completed <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (free_now[s]) begin
          slot_busy[s] <= 1'b0;
          dropped[s]   <= 1'b0;
          completed[s] <= 1'b0;
        end
        if (drop_now[s]) begin
          mapped[s]    <= 1'b0;
          dropped[s]   <= 1'b1;
          completed[s] <= 1'b0;
        end else if (complete_now[s]) begin
          mapped[s]    <= 1'b0;
          completed[s] <= 1'b1;
        end
        for (int p = 0; p < STREAMS; p++) begin
          if (alloc[p] && (alloc_pick[p] == SLOT_BITS'(s))) begin
            slot_busy[s] <= 1'b1;
            mapped[s]    <= !(drop_now[s] || complete_now[s]);
            dropped[s]   <= drop_now[s];
            completed[s] <= 1'b0;
          end
        end
      end
    end
  end

  // Word map, counts and flags are written one cycle after the decision,
  // from a record per stream, so the decision logic does not fan out to
  // 2,048 load enables. The next word of the stream reads through the
  // record. An allocation clears the slot in the same write.
  logic [6:0]           received_next [STREAMS];
  logic [6:0]           top_next [STREAMS];

  always_comb begin
    for (int p = 0; p < STREAMS; p++) begin
      received_next[p] = (word_new[p] ? 7'd0 : read_received[p]) + 7'd1;
      top_next[p]      = (!word_new[p] && (read_top[p] > b_index[p])) ? read_top[p] : b_index[p] + 7'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_valid <= '0;
    end else begin
      for (int p = 0; p < STREAMS; p++) begin
        record_valid[p] <= alloc[p] || accept[p] || start_last[p] || set_length[p] || end_valid[p];
      end
    end
  end

  always_ff @(posedge clk) begin
    record_clear  <= alloc;
    record_accept <= accept;
    record_last   <= start_last;
    record_length <= set_length;
    record_end    <= end_valid;
    for (int p = 0; p < STREAMS; p++) begin
      record_slot[p]     <= word_slot[p];
      record_index[p]    <= b_index[p][5:0];
      record_byte0[p]    <= b_byte0[p];
      record_received[p] <= received_next[p];
      record_top[p]      <= top_next[p];
    end
  end

  logic [SLOTS-1:0] record_hit [STREAMS];
  logic [63:0]      record_word [STREAMS];

  always_comb begin
    for (int p = 0; p < STREAMS; p++) begin
      record_hit[p] = '0;
      record_hit[p][record_slot[p]] = record_valid[p];
      record_word[p] = '0;
      record_word[p][record_index[p]] = record_accept[p];
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      for (int w = 0; w < 64; w++) begin
        if ((record_hit[0][s] && (record_clear[0] || record_word[0][w]))
            || (record_hit[1][s] && (record_clear[1] || record_word[1][w]))) begin
          word_map[s][w] <= (record_hit[0][s] && record_word[0][w]) || (record_hit[1][s] && record_word[1][w]);
        end
      end

      for (int p = 0; p < STREAMS; p++) begin
        if (record_hit[p][s]) begin
          if (record_clear[p]) begin
            received[s]     <= '0;
            top[s]          <= '0;
            length_known[s] <= 1'b0;
            last_seen[s]    <= 1'b0;
            has_end[s]      <= 1'b0;
          end
          if (record_accept[p]) begin
            received[s] <= record_received[p];
            top[s]      <= record_top[p];
            if (record_index[p] == 6'd0) begin
              counter[s] <= record_byte0[p];
            end
          end
          if (record_last[p]) begin
            last_seen[s] <= 1'b1;
          end
          if (record_length[p]) begin
            length_known[s] <= 1'b1;
            need[s]         <= {1'b0, record_index[p]} + 7'd1;
          end
          if (record_end[p]) begin
            has_end[s] <= 1'b1;
          end
        end
      end

      for (int p = 0; p < STREAMS; p++) begin
        if (alloc[p] && (alloc_pick[p] == SLOT_BITS'(s))) begin
          owner_pdu[s]    <= b_pdu[p];
          owner_stream[s] <= 1'(p);
          age_stamp[s]    <= age_ticks;
        end
      end
    end
  end

  // ---------------------------------------------------------------- age scan
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      age_prescale <= '0;
      age_ticks    <= '0;
      scan_slot    <= '0;
      pick_valid   <= 1'b0;
      pick_slot    <= '0;
    end else begin
      age_prescale <= age_prescale + 8'd1;
      if (age_prescale == 8'hFF) begin
        age_ticks <= age_ticks + 17'd1;
      end
      scan_slot  <= scan_slot + SLOT_BITS'(1);
      pick_valid <= mapped[scan_slot] && !age_drop[scan_slot] && (age_limit != 16'd0)
                 && (scan_age > {1'b0, age_limit});
      pick_slot  <= scan_slot;
    end
  end

  // ---------------------------------------------------------------- status and statistics
  logic [5:0] free_count;
  logic [5:0] completed_count;

  always_comb begin
    free_count      = '0;
    completed_count = '0;
    for (int s = 0; s < SLOTS; s++) begin
      free_count      = free_count + {5'd0, !slot_busy[s]};
      completed_count = completed_count + {5'd0, completed[s]};
    end
  end

  logic [STREAMS-1:0] error_emit;

  always_comb begin
    for (int p = 0; p < STREAMS; p++) begin
      error_emit[p] = (errors[p] != 2'd0) || error_pending[p];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_slots      <= 6'd32;
      front_hold      <= 1'b0;
      stat_seg_errors <= '0;
      stat_no_slot    <= '0;
      stat_aged       <= 1'b0;
    end else begin
      free_slots      <= free_count;
      front_hold      <= (completed_count >= 6'(HOLD_COMPLETED));
      stat_seg_errors <= {1'b0, error_emit[0]} + {1'b0, error_emit[1]};
      stat_no_slot    <= {1'b0, no_slot[0]} + {1'b0, no_slot[1]};
      stat_aged       <= age_apply;
    end
  end

  assign busy = (|a_valid) | (|a_abort) | (|b_valid) | (|b_abort) | (|check_valid) | (|error_pending)
              | (stat_seg_errors != 2'd0) | (stat_no_slot != 2'd0) | stat_aged
              | pick_valid | (|dropped) | release_valid
              | ((|mapped) && (age_limit != 16'd0));

endmodule
