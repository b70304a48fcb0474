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

  // buffer write decision, registered three cycles after the word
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
  typedef struct packed {
    logic [6:0] received;
    logic [6:0] top;
    logic [6:0] need;
    logic [7:0] counter;
    logic       known;
    logic       last_seen;
    logic       has_end;
  } fields_t;

  logic [SLOTS-1:0]           slot_busy;
  logic [SLOTS-1:0]           mapped;
  logic [SLOTS-1:0]           dropped;
  logic [SLOTS-1:0]           completed;
  logic [SLOTS-1:0]           owner_stream;
  logic [7:0]      owner_pdu [SLOTS];
  logic [63:0]     word_map [SLOTS];
  fields_t         fields [SLOTS];
  logic [16:0]     age_stamp [SLOTS];

  // ---------------------------------------------------------------- lookup stage inputs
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

  // ---------------------------------------------------------------- pre-read stage registers
  logic [STREAMS-1:0]                p_valid;
  logic [STREAMS-1:0]                p_abort;
  logic [STREAMS-1:0]                p_sop;
  logic [STREAMS-1:0]                p_eop;
  logic [STREAMS-1:0]                p_last;
  logic [PDU_BITS-1:0]  p_pdu [STREAMS];
  logic [6:0]           p_index [STREAMS];
  logic [1:0]           p_bytes [STREAMS];
  logic [STREAMS-1:0]                p_misaligned;
  logic [7:0]           p_byte0 [STREAMS];
  logic [STREAMS-1:0]                p_hit;
  logic [SLOT_BITS-1:0] p_hit_slot [STREAMS];
  logic [STREAMS-1:0]                p_fresh_own;
  logic [STREAMS-1:0]                p_fresh_other;
  logic [STREAMS-1:0]                p_prior_own;
  logic [STREAMS-1:0]                p_prior_other;
  logic                              p_twin;

  // ---------------------------------------------------------------- decision stage registers
  logic [STREAMS-1:0]                c_valid;
  logic [STREAMS-1:0]                c_abort;
  logic [STREAMS-1:0]                c_sop;
  logic [STREAMS-1:0]                c_eop;
  logic [STREAMS-1:0]                c_last;
  logic [PDU_BITS-1:0]  c_pdu [STREAMS];
  logic [6:0]           c_index [STREAMS];
  logic [1:0]           c_bytes [STREAMS];
  logic [STREAMS-1:0]                c_misaligned;
  logic [7:0]           c_byte0 [STREAMS];
  logic [STREAMS-1:0]                c_hit;
  logic [SLOT_BITS-1:0] c_slot [STREAMS];
  logic [STREAMS-1:0]                c_fresh_own;
  logic [STREAMS-1:0]                c_fresh_other;
  logic                              c_twin;
  fields_t              c_fields [STREAMS];
  logic [STREAMS-1:0]                c_owner_stream;
  logic [SLOTS-1:0]     c_column [STREAMS];
  logic [SLOTS-1:0]     c_slot_hit [STREAMS];
  logic [STREAMS-1:0]                c_mapped;

  // ---------------------------------------------------------------- stream state
  logic [1:0]           mode [STREAMS];
  logic [SLOT_BITS-1:0] cur_slot [STREAMS];
  logic [STREAMS-1:0]                seg_hold;
  logic [STREAMS-1:0]                seg_last;
  logic [PDU_BITS-1:0]  seg_pdu [STREAMS];
  logic [STREAMS-1:0]                alloc_done;
  logic [SLOT_BITS-1:0] alloc_slot [STREAMS];
  logic [SLOTS-1:0]     alloc_hit [STREAMS];
  logic [STREAMS-1:0]                error_pending;

  // ---------------------------------------------------------------- owner lookup at _sop
  // The lookup is two cycles ahead of the decision, so it misses the
  // allocations made by the two words ahead of it on either stream. Those
  // are matched by PDU ID here and resolved in the pre-read stage (prior)
  // and in the decision stage (fresh).
  logic [SLOTS-1:0]     match [STREAMS];
  logic [STREAMS-1:0]                hit;
  logic [SLOT_BITS-1:0] hit_slot [STREAMS];
  logic [STREAMS-1:0]                fresh_own;
  logic [STREAMS-1:0]                fresh_other;
  logic [STREAMS-1:0]                prior_own;
  logic [STREAMS-1:0]                prior_other;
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

      fresh_own[p]   = p_valid[p] && p_sop[p] && (p_pdu[p] == a_pdu[p]);
      fresh_other[p] = p_valid[1-p] && p_sop[1-p] && (p_pdu[1-p] == a_pdu[p]);
      prior_own[p]   = c_valid[p] && c_sop[p] && (c_pdu[p] == a_pdu[p]);
      prior_other[p] = c_valid[1-p] && c_sop[1-p] && (c_pdu[1-p] == a_pdu[p]);
    end
    twin = a_valid[0] && a_sop[0] && (a_pdu[0] == a_pdu[1]);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p_valid <= '0;
      p_abort <= '0;
    end else begin
      p_valid <= a_valid;
      p_abort <= a_abort;
    end
  end

  always_ff @(posedge clk) begin
    p_sop         <= a_sop;
    p_eop         <= a_eop;
    p_last        <= a_last;
    p_misaligned  <= a_misaligned;
    p_hit         <= hit;
    p_fresh_own   <= fresh_own;
    p_fresh_other <= fresh_other;
    p_prior_own   <= prior_own;
    p_prior_other <= prior_other;
    p_twin        <= twin;
    for (int p = 0; p < STREAMS; p++) begin
      p_pdu[p]      <= a_pdu[p];
      p_index[p]    <= a_index[p];
      p_bytes[p]    <= a_bytes[p];
      p_byte0[p]    <= a_byte0[p];
      p_hit_slot[p] <= hit_slot[p];
    end
  end

  // ---------------------------------------------------------------- free pool
  logic                 release_fire;
  logic [SLOTS-1:0]     release_hit;
  logic [SLOTS-1:0]     free_pool;
  logic [SLOTS-1:0]     free_below;
  logic [SLOTS-1:0]     free_above;
  logic [SLOTS-1:0]     lowest_free;
  logic [SLOTS-1:0]     highest_free;
  logic                 pool_any;
  logic                 pool_single;
  logic [SLOT_BITS-1:0] lowest_slot;
  logic [SLOT_BITS-1:0] highest_slot;

  assign release_ready = clk_en;
  assign release_fire  = release_valid && release_ready;

  assign release_hit = release_fire ? (SLOTS'(1) << release_slot) : '0;

  // sw_in_ takes the lowest free slot and CAN-FD the highest, so two
  // allocations in one cycle never meet unless a single slot is free. A
  // slot released in this cycle is taken only when no other is free, which
  // keeps the release handshake out of the priority encoders.
  assign free_pool = ~slot_busy;

  always_comb begin
    free_below = free_pool << 1;
    free_above = free_pool >> 1;
    for (int step = 1; step < SLOTS; step = step * 2) begin
      free_below = free_below | (free_below << step);
      free_above = free_above | (free_above >> step);
    end
    lowest_free  = free_pool & ~free_below;
    highest_free = free_pool & ~free_above;
    pool_any     = |free_pool;
    pool_single  = |(lowest_free & highest_free);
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

  // ---------------------------------------------------------------- write records
  // Fields and word map are written one cycle after the decision, from a
  // record per stream, so the decision logic does not fan out to 2,048
  // load enables. The record holds the slot's whole field word after the
  // word and keeps it until the stream's next record, so it is also the
  // field word of the stream's open segment.
  logic [STREAMS-1:0]                record_valid;
  logic [SLOT_BITS-1:0] record_slot [STREAMS];
  logic [STREAMS-1:0]                record_clear;
  logic [STREAMS-1:0]                record_accept;
  logic [5:0]           record_index [STREAMS];
  fields_t              record_fields [STREAMS];
  logic [SLOTS-1:0]     record_hit [STREAMS];
  logic [63:0]          record_word [STREAMS];

  always_comb begin
    for (int p = 0; p < STREAMS; p++) begin
      record_hit[p] = '0;
      record_hit[p][record_slot[p]] = record_valid[p];
      record_word[p] = '0;
      record_word[p][record_index[p]] = record_accept[p];
    end
  end

  // ---------------------------------------------------------------- pre-read
  // Each stream reads the field word, owner stream and mapped flag of its
  // candidate owner, and the word-map bit of its index in every slot. The record
  // written at the end of this cycle is forwarded. The decision stage
  // forwards the next one.
  logic [SLOT_BITS-1:0] cand_slot [STREAMS];
  logic [STREAMS-1:0]                cand_hit;
  logic [SLOTS-1:0][33:0]            slot_entries;
  logic [33:0]          cand_entry [STREAMS];
  fields_t              cand_fields [STREAMS];
  logic [SLOTS-1:0]     column [STREAMS];
  logic [SLOTS-1:0]     column_next [STREAMS];
  logic [63:0][SLOTS-1:0]            map_columns;

  always_comb begin
    for (int p = 0; p < STREAMS; p++) begin
      if (p_prior_own[p] && alloc_done[p]) begin
        cand_hit[p]  = 1'b1;
        cand_slot[p] = alloc_slot[p];
      end else if (p_prior_other[p] && alloc_done[1-p]) begin
        cand_hit[p]  = 1'b1;
        cand_slot[p] = alloc_slot[1-p];
      end else begin
        cand_hit[p]  = p_hit[p];
        cand_slot[p] = p_hit_slot[p];
      end
    end
  end

  for (genvar s = 0; s < SLOTS; s++) begin : g_entries
    assign slot_entries[s] = {mapped[s], owner_stream[s], fields[s]};
    for (genvar w = 0; w < 64; w++) begin : g_column
      assign map_columns[w][s] = word_map[s][w];
    end
  end

  for (genvar p = 0; p < STREAMS; p++) begin : g_pre_read
    zgw_select #(
      .WIDTH       (34),
      .SELECT_BITS (SLOT_BITS)
    ) u_fields (
      .values (slot_entries),
      .select (cand_slot[p]),
      .value  (cand_entry[p])
    );

    zgw_select #(
      .WIDTH       (SLOTS),
      .SELECT_BITS (6)
    ) u_column (
      .values (map_columns),
      .select (p_index[p][5:0]),
      .value  (column[p])
    );
  end

  always_comb begin
    for (int p = 0; p < STREAMS; p++) begin
      cand_fields[p] = cand_entry[p][31:0];
      for (int q = 0; q < STREAMS; q++) begin
        if (record_valid[q] && (record_slot[q] == cand_slot[p])) begin
          cand_fields[p] = record_fields[q];
        end
      end

      // the same write as the table's, for this column only
      for (int s = 0; s < SLOTS; s++) begin
        column_next[p][s] = column[p][s];
        if ((record_hit[0][s] && (record_clear[0] || record_word[0][p_index[p][5:0]]))
            || (record_hit[1][s] && (record_clear[1] || record_word[1][p_index[p][5:0]]))) begin
          column_next[p][s] = (record_hit[0][s] && record_word[0][p_index[p][5:0]])
                           || (record_hit[1][s] && record_word[1][p_index[p][5:0]]);
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c_valid <= '0;
      c_abort <= '0;
    end else begin
      c_valid <= p_valid;
      c_abort <= p_abort;
    end
  end

  always_ff @(posedge clk) begin
    c_sop         <= p_sop;
    c_eop         <= p_eop;
    c_last        <= p_last;
    c_misaligned  <= p_misaligned;
    c_hit         <= cand_hit;
    c_fresh_own   <= p_fresh_own;
    c_fresh_other <= p_fresh_other;
    c_twin        <= p_twin;
    for (int p = 0; p < STREAMS; p++) begin
      c_pdu[p]          <= p_pdu[p];
      c_index[p]        <= p_index[p];
      c_bytes[p]        <= p_bytes[p];
      c_byte0[p]        <= p_byte0[p];
      c_slot[p]         <= cand_slot[p];
      c_fields[p]       <= cand_fields[p];
      c_owner_stream[p] <= cand_entry[p][32];
      c_mapped[p]       <= cand_entry[p][33];
      c_column[p]       <= column_next[p];
      c_slot_hit[p]     <= SLOTS'(1) << cand_slot[p];
    end
  end

  // ---------------------------------------------------------------- ageing
  // Each slot keeps the tick count of its allocation. One slot a cycle is
  // compared with the age limit, so a whole scan takes 32 of the 256 cycles
  // between ticks and no slot needs its own counter.
  logic [7:0]           age_prescale;
  logic [16:0]          age_ticks;
  logic [SLOT_BITS-1:0] scan_slot;
  logic [SLOT_BITS-1:0] stamp_slot;
  logic [16:0]          stamp;
  logic                 stamp_mapped;
  logic [SLOT_BITS-1:0] aged_slot;
  logic [16:0]          scan_age;
  logic                 aged_mapped;
  logic                 pick_valid;
  logic [SLOT_BITS-1:0] pick_slot;
  logic                 pick_busy;
  logic                 age_apply;
  logic [SLOTS-1:0]     age_drop;

  // The picked slot is dropped only in a cycle where no word refers to it,
  // so a completion or error in that cycle is never overridden.
  always_comb begin
    pick_busy = 1'b0;
    for (int p = 0; p < STREAMS; p++) begin
      if ((c_valid[p] || c_abort[p]) && (cur_slot[p] == pick_slot) && (mode[p] != MODE_IDLE)) begin
        pick_busy = 1'b1;
      end
      if (c_valid[p] && c_sop[p]
          && ((c_slot[p] == pick_slot) || (alloc_slot[0] == pick_slot)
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
  logic [SLOTS-1:0]     overlap_hit [STREAMS];
  logic [STREAMS-1:0]                overlap;
  logic [1:0]           mode_effective [STREAMS];

  always_comb begin
    for (int p = 0; p < STREAMS; p++) begin
      overlap[p]        = check_valid[p] && check_map[p];
      mode_effective[p] = (overlap[p] && !check_eop[p]) ? MODE_DISCARD : mode[p];
    end
  end

  // ---------------------------------------------------------------- unmaps in flight
  // The mapped flag of the candidate is read a cycle early, so an unmap by
  // the decision in that cycle is found by comparing the candidate with
  // every slot that the decision can unmap, and recording from which of
  // them the unmap came. A slot allocated in that cycle is mapped unless the
  // same word dropped or completed it.
  logic [STREAMS-1:0]                near_lookup [STREAMS];
  logic [STREAMS-1:0]                near_alloc [STREAMS];
  logic [STREAMS-1:0]                near_cur [STREAMS];
  logic [STREAMS-1:0]                near_overlap [STREAMS];
  logic [STREAMS-1:0]                near_age;
  logic [STREAMS-1:0]                c_near_lookup [STREAMS];
  logic [STREAMS-1:0]                c_near_alloc [STREAMS];
  logic [STREAMS-1:0]                c_near_cur [STREAMS];
  logic [STREAMS-1:0]                c_near_overlap [STREAMS];
  logic [STREAMS-1:0]                c_near_age;
  logic [STREAMS-1:0]                last_lookup;
  logic [STREAMS-1:0]                last_own;
  logic [STREAMS-1:0]                last_other;
  logic [STREAMS-1:0]                last_cur;
  logic [STREAMS-1:0]                last_overlap;
  logic                              last_age;
  logic [STREAMS-1:0]                alloc_live;
  logic [STREAMS-1:0]                gone;

  always_comb begin
    for (int p = 0; p < STREAMS; p++) begin
      for (int q = 0; q < STREAMS; q++) begin
        near_lookup[p][q]  = (cand_slot[p] == c_slot[q]);
        near_alloc[p][q]   = (cand_slot[p] == alloc_slot[q]);
        near_cur[p][q]     = (cand_slot[p] == cur_slot[q]);
        near_overlap[p][q] = (cand_slot[p] == overlap_slot[q]);
      end
      near_age[p] = (cand_slot[p] == pick_slot);
    end
  end

  always_ff @(posedge clk) begin
    c_near_age <= near_age;
    for (int p = 0; p < STREAMS; p++) begin
      c_near_lookup[p]  <= near_lookup[p];
      c_near_alloc[p]   <= near_alloc[p];
      c_near_cur[p]     <= near_cur[p];
      c_near_overlap[p] <= near_overlap[p];
    end
  end

  always_comb begin
    for (int p = 0; p < STREAMS; p++) begin
      gone[p] = last_age && c_near_age[p];
      for (int q = 0; q < STREAMS; q++) begin
        gone[p] = gone[p]
               || (last_lookup[q] && c_near_lookup[p][q])
               || (last_own[q] && c_near_alloc[p][q])
               || (last_other[q] && c_near_alloc[p][1-q])
               || (last_cur[q] && c_near_cur[p][q])
               || (last_overlap[q] && c_near_overlap[p][q]);
      end
    end
  end

  // ---------------------------------------------------------------- owner of a _sop, resolved
  logic [STREAMS-1:0]                cand_lookup;
  logic [STREAMS-1:0]                cand_own;
  logic [STREAMS-1:0]                cand_other;
  logic [STREAMS-1:0]                exists;
  logic [SLOT_BITS-1:0] exist_slot [STREAMS];
  logic [SLOTS-1:0]     exist_hit [STREAMS];
  logic [STREAMS-1:0]                exist_stream;
  logic [SLOT_BITS-1:0] read_slot [STREAMS];

  always_comb begin
    for (int p = 0; p < STREAMS; p++) begin
      cand_lookup[p]  = c_hit[p] && c_mapped[p] && !gone[p]
                     && !((mode_effective[p] == MODE_OPEN) && (c_slot[p] == cur_slot[p]))
                     && !(overlap[0] && (c_slot[p] == overlap_slot[0]))
                     && !(overlap[1] && (c_slot[p] == overlap_slot[1]));
      cand_own[p]     = c_fresh_own[p] && alloc_live[p]
                     && !((mode_effective[p] == MODE_OPEN) && (alloc_slot[p] == cur_slot[p]))
                     && !(overlap[p] && (alloc_slot[p] == overlap_slot[p]));
      cand_other[p]   = c_fresh_other[p] && alloc_live[1-p];
      exists[p]       = cand_lookup[p] || cand_own[p] || cand_other[p];
      exist_slot[p]   = c_slot[p];
      exist_hit[p]    = c_slot_hit[p];
      exist_stream[p] = c_owner_stream[p];
      if (cand_own[p]) begin
        exist_slot[p]   = alloc_slot[p];
        exist_hit[p]    = alloc_hit[p];
        exist_stream[p] = 1'(p);
      end else if (cand_other[p]) begin
        exist_slot[p]   = alloc_slot[1-p];
        exist_hit[p]    = alloc_hit[1-p];
        exist_stream[p] = 1'(1-p);
      end
      // From registers only: a fresh allocation by the previous word is the
      // only possible owner when that word allocated, otherwise the
      // candidate of the pre-read.
      if (!c_sop[p]) begin
        read_slot[p] = cur_slot[p];
      end else if (c_fresh_own[p] && alloc_done[p]) begin
        read_slot[p] = alloc_slot[p];
      end else begin
        read_slot[p] = c_slot[p];
      end
    end
  end

  // ---------------------------------------------------------------- field word and map bit
  // A word inside a segment takes the field word from its stream's record.
  // A _sop takes the record when it is for the same slot, else the
  // pre-read word.
  fields_t              read_fields [STREAMS];
  logic [STREAMS-1:0]                map_read;
  logic [SLOTS-1:0]                  column_word;
  fields_t                           read_word;
  logic [STREAMS-1:0]                record_match;
  logic [STREAMS-1:0]                record_wipe;
  logic [STREAMS-1:0]                map_forward;
  logic [6:0]           read_received [STREAMS];
  logic [6:0]           read_top [STREAMS];
  logic [6:0]           read_need [STREAMS];
  logic [7:0]           read_counter [STREAMS];
  logic [STREAMS-1:0]                read_known;
  logic [STREAMS-1:0]                read_last_seen;
  logic [STREAMS-1:0]                read_has_end;

  always_comb begin
    for (int p = 0; p < STREAMS; p++) begin
      if (!c_sop[p]) begin
        read_word = record_fields[p];
      end else if ((c_fresh_own[p] && alloc_done[p])
                   || (record_valid[p] && (record_slot[p] == c_slot[p]))) begin
        read_word = record_fields[p];
      end else begin
        read_word = c_fields[p];
      end

      read_fields[p]    = read_word;
      read_received[p]  = read_word.received;
      read_top[p]       = read_word.top;
      read_need[p]      = read_word.need;
      read_counter[p]   = read_word.counter;
      read_known[p]     = read_word.known;
      read_last_seen[p] = read_word.last_seen;
      read_has_end[p]   = read_word.has_end;

      column_word     = c_column[p];
      map_read[p]     = column_word[read_slot[p]];
      record_match[p] = record_valid[p] && (record_slot[p] == read_slot[p]);
      record_wipe[p]  = record_match[p] && record_clear[p];
      map_forward[p]  = (map_read[p] && !record_wipe[p])
                     || (record_match[p] && record_accept[p] && (record_index[p] == c_index[p][5:0]));
    end
  end

  // ---------------------------------------------------------------- decisions
  // Every outcome is a flat function of registered flags, the owner
  // decision and the checks above. The order of the _sop checks is rule D1.
  logic [1:0]           mode_next [STREAMS];
  logic [SLOT_BITS-1:0] cur_slot_next [STREAMS];
  logic [STREAMS-1:0]                seg_hold_next;
  logic [STREAMS-1:0]                seg_last_next;
  logic [PDU_BITS-1:0]  seg_pdu_next [STREAMS];
  logic [1:0]           errors [STREAMS];
  logic [STREAMS-1:0]                no_slot;
  logic [STREAMS-1:0]                alloc;
  logic [SLOT_BITS-1:0] alloc_pick [STREAMS];
  logic [STREAMS-1:0]                pick_ok;
  logic [SLOTS-1:0]     pick_hit [STREAMS];
  logic                              can_high;
  logic [SLOTS-1:0]     release_one;
  logic [SLOTS-1:0]     cur_hit [STREAMS];
  logic [SLOTS-1:0]     word_hit [STREAMS];
  logic [STREAMS-1:0]                word_exist;
  logic [STREAMS-1:0]                go_last;
  logic [8:0]           go_end_offset [STREAMS];
  logic [STREAMS-1:0]                bad_word_new;
  logic [STREAMS-1:0]                bad_word_old;
  logic [STREAMS-1:0]                bad_end_new;
  logic [STREAMS-1:0]                bad_end_old;
  logic [STREAMS-1:0]                complete_last_new;
  logic [STREAMS-1:0]                complete_last_old;
  logic [STREAMS-1:0]                complete_more_old;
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

  logic [STREAMS-1:0]                sop_word;
  logic [STREAMS-1:0]                mid_word;
  logic [STREAMS-1:0]                open_now;
  logic [STREAMS-1:0]                other_stream;
  logic [STREAMS-1:0]                sop_misaligned;
  logic [STREAMS-1:0]                sop_new;
  logic [STREAMS-1:0]                sop_last_drop;
  logic [STREAMS-1:0]                go_old;
  logic [STREAMS-1:0]                go_bad;
  logic [STREAMS-1:0]                end_bad;
  logic [STREAMS-1:0]                end_check;
  logic [STREAMS-1:0]                other_error;
  logic [STREAMS-1:0]                age_word;
  logic [STREAMS-1:0]                age_cur;

  // Checks of a word against a new and against an existing slot are made
  // side by side from registers, and the owner decision only selects one.
  always_comb begin
    release_one = SLOTS'(1) << release_slot;
    for (int p = 0; p < STREAMS; p++) begin
      cur_hit[p]       = SLOTS'(1) << cur_slot[p];
      go_last[p]       = c_sop[p] ? c_last[p] : seg_last[p];
      go_end_offset[p] = {c_index[p][5:0], 2'b00} + ((c_bytes[p] == 2'd0) ? 9'd4 : {7'd0, c_bytes[p]});

      bad_word_new[p]      = c_index[p][6] || (c_eop[p] && (c_bytes[p] != 2'd0) && !go_last[p]);
      bad_word_old[p]      = bad_word_new[p] || (read_known[p] && (c_index[p] >= read_need[p]));
      bad_end_new[p]       = go_end_offset[p] < 9'd8;
      bad_end_old[p]       = bad_end_new[p] || (read_top[p] > (c_index[p] + 7'd1));
      complete_last_new[p] = (c_index[p] == 7'd0);
      complete_last_old[p] = (read_received[p] == c_index[p]);
      complete_more_old[p] = read_known[p] && ((read_received[p] + 7'd1) == read_need[p]);
    end
  end

  // sw_in_ takes the lowest free slot, can_in_ the highest unless sw_in_
  // takes the only one, and a released slot only when no other is free.
  always_comb begin
    for (int p = 0; p < STREAMS; p++) begin
      sop_word[p] = c_valid[p] && c_sop[p] && !c_abort[p];
      mid_word[p] = c_valid[p] && !c_sop[p] && !c_abort[p];
      open_now[p] = (mode_effective[p] == MODE_OPEN);

      other_stream[p]   = sop_word[p] && ((exists[p] && (exist_stream[p] != 1'(p)))
                                          || ((p == 1) && c_twin && !exists[p]));
      sop_misaligned[p] = sop_word[p] && !other_stream[p] && c_misaligned[p];
      sop_new[p]        = sop_word[p] && !other_stream[p] && !c_misaligned[p] && !exists[p];
      sop_last_drop[p]  = sop_word[p] && !other_stream[p] && !c_misaligned[p] && exists[p]
                       && c_last[p] && read_last_seen[p];
      go_old[p]         = (sop_word[p] && !other_stream[p] && !c_misaligned[p] && exists[p]
                           && !(c_last[p] && read_last_seen[p]))
                       || (mid_word[p] && open_now[p]);
      word_exist[p]     = sop_word[p] && !other_stream[p] && (exists[p] || c_misaligned[p]);
    end

    pick_ok[0] = pool_any || release_fire;
    alloc[0]   = sop_new[0] && pick_ok[0];
    can_high   = pool_any && !(alloc[0] && pool_single);
    pick_ok[1] = can_high || (release_fire && !(alloc[0] && !pool_any));
    alloc[1]   = sop_new[1] && pick_ok[1];

    alloc_pick[0] = pool_any ? lowest_slot : release_slot;
    pick_hit[0]   = pool_any ? lowest_free : release_one;
    alloc_pick[1] = can_high ? highest_slot : release_slot;
    pick_hit[1]   = can_high ? highest_free : release_one;
  end

  always_comb begin
    for (int p = 0; p < STREAMS; p++) begin
      no_slot[p]   = sop_new[p] && !pick_ok[p];
      word_new[p]  = alloc[p];
      word_go[p]   = alloc[p] || go_old[p];
      open_drop[p] = (c_abort[p] || sop_word[p]) && open_now[p];
      word_last[p] = go_last[p];
      start_last[p] = sop_word[p] && word_go[p] && c_last[p];

      go_bad[p]    = (alloc[p] && bad_word_new[p]) || (go_old[p] && bad_word_old[p]);
      accept[p]    = (alloc[p] && !bad_word_new[p]) || (go_old[p] && !bad_word_old[p]);
      end_valid[p] = accept[p] && c_eop[p];
      end_check[p] = alloc[p] ? bad_end_new[p] : bad_end_old[p];
      end_bad[p]   = end_valid[p] && go_last[p] && end_check[p];
      set_length[p] = end_valid[p] && go_last[p] && !end_check[p];
      if (go_last[p]) begin
        end_complete[p] = end_valid[p] && !end_check[p]
                       && (alloc[p] ? complete_last_new[p] : complete_last_old[p]);
      end else begin
        end_complete[p] = end_valid[p] && !alloc[p] && complete_more_old[p];
      end

      word_drop[p] = (sop_misaligned[p] && exists[p]) || sop_last_drop[p] || go_bad[p] || end_bad[p];

      if (alloc[p]) begin
        word_slot[p] = alloc_pick[p];
        word_hit[p]  = pick_hit[p];
      end else if (word_exist[p]) begin
        word_slot[p] = exist_slot[p];
        word_hit[p]  = exist_hit[p];
      end else begin
        word_slot[p] = cur_slot[p];
        word_hit[p]  = cur_hit[p];
      end

      // stream state
      other_error[p] = other_stream[p] || sop_misaligned[p] || sop_last_drop[p] || go_bad[p] || end_bad[p]
                    || (mid_word[p] && (mode_effective[p] == MODE_IDLE));
      errors[p]      = {1'b0, overlap[p]} + {1'b0, open_drop[p]} + {1'b0, other_error[p]};

      seg_last_next[p] = (sop_word[p] && word_go[p]) ? c_last[p] : seg_last[p];
      seg_pdu_next[p]  = (sop_word[p] && word_go[p]) ? c_pdu[p] : seg_pdu[p];
      cur_slot_next[p] = (word_go[p] || word_exist[p]) ? word_slot[p] : cur_slot[p];

      if (c_abort[p]) begin
        seg_hold_next[p] = 1'b0;
      end else if (sop_word[p]) begin
        seg_hold_next[p] = ((sop_misaligned[p] && exists[p]) || sop_last_drop[p] || word_go[p]) && !c_eop[p];
      end else if (mid_word[p] && open_now[p]) begin
        seg_hold_next[p] = !c_eop[p];
      end else if (mid_word[p] && (mode_effective[p] == MODE_DISCARD) && c_eop[p]) begin
        seg_hold_next[p] = 1'b0;
      end else begin
        seg_hold_next[p] = seg_hold[p];
      end

      // an aged slot leaves its open segment discarding
      age_word[p] = age_apply && (word_slot[p] == pick_slot);
      age_cur[p]  = age_apply && (cur_slot[p] == pick_slot);
      if (c_abort[p]) begin
        mode_next[p] = MODE_DISCARD;
      end else if (sop_word[p] || (mid_word[p] && open_now[p])) begin
        if (accept[p] && !c_eop[p]) begin
          mode_next[p] = age_word[p] ? MODE_DISCARD : MODE_OPEN;
        end else begin
          mode_next[p] = c_eop[p] ? MODE_IDLE : MODE_DISCARD;
        end
      end else if (mid_word[p] && (mode_effective[p] == MODE_DISCARD) && c_eop[p]) begin
        mode_next[p] = MODE_IDLE;
      end else if (open_now[p] && age_cur[p]) begin
        mode_next[p] = MODE_DISCARD;
      end else begin
        mode_next[p] = mode_effective[p];
      end
    end
  end

  // ---------------------------------------------------------------- output registers toward ingress and context
  assign dropped_slots = dropped;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sw_write      <= 1'b0;
      can_write     <= 1'b0;
      sw_end_valid  <= 1'b0;
      can_end_valid <= 1'b0;
    end else begin
      sw_write      <= accept[0];
      can_write     <= accept[1];
      sw_end_valid  <= end_valid[0];
      can_end_valid <= end_valid[1];
    end
  end

  always_ff @(posedge clk) begin
    sw_slot          <= word_slot[0];
    can_slot         <= word_slot[1];
    sw_end_slot      <= word_slot[0];
    sw_end_first     <= word_new[0] || !read_has_end[0];
    sw_end_complete  <= end_complete[0];
    sw_end_last      <= word_last[0];
    sw_end_pdu       <= seg_pdu_next[0];
    sw_end_counter   <= (c_index[0] == 7'd0) ? c_byte0[0] : read_counter[0];
    can_end_slot     <= word_slot[1];
    can_end_first    <= word_new[1] || !read_has_end[1];
    can_end_complete <= end_complete[1];
    can_end_last     <= word_last[1];
    can_end_pdu      <= seg_pdu_next[1];
    can_end_counter  <= (c_index[1] == 7'd0) ? c_byte0[1] : read_counter[1];
  end

  // ---------------------------------------------------------------- stream state update
  logic [STREAMS-1:0] unmap_word;

  always_comb begin
    for (int p = 0; p < STREAMS; p++) begin
      unmap_word[p] = (word_drop[p] || end_complete[p]) && !word_new[p];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_lookup  <= '0;
      last_own     <= '0;
      last_other   <= '0;
      last_cur     <= '0;
      last_overlap <= '0;
      last_age     <= 1'b0;
      alloc_live   <= '0;
    end else begin
      last_lookup  <= unmap_word & word_exist & ~cand_own & ~cand_other;
      last_own     <= unmap_word & word_exist & cand_own;
      last_other   <= unmap_word & word_exist & ~cand_own & cand_other;
      last_cur     <= (unmap_word & ~word_exist) | open_drop;
      last_overlap <= overlap;
      last_age     <= age_apply;
      alloc_live   <= alloc & ~word_drop & ~end_complete;
    end
  end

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
        alloc_hit[p]  <= pick_hit[p];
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
    check_eop <= c_eop;
    for (int p = 0; p < STREAMS; p++) begin
      overlap_slot[p] <= word_slot[p];
      overlap_hit[p]  <= word_hit[p];
    end
  end

  // ---------------------------------------------------------------- slot update
  logic [SLOTS-1:0] held;
  logic [SLOTS-1:0] free_drop;
  logic [SLOTS-1:0] free_now;
  logic [SLOTS-1:0] drop_now;
  logic [SLOTS-1:0] complete_now;
  logic [SLOTS-1:0] alloc_now;
  logic [SLOTS-1:0] out_slots;

  // A write or segment end in the output registers still refers to its
  // slot, which the ingress and context do not show until the next edge.
  always_comb begin
    out_slots = '0;
    if (sw_write) begin
      out_slots[sw_slot] = 1'b1;
    end
    if (can_write) begin
      out_slots[can_slot] = 1'b1;
    end
  end

  // Each word's slot is one of three one-hot candidates, so every flag is
  // gated onto its candidate and no decoded slot number is needed.
  always_comb begin
    held         = '0;
    drop_now     = age_drop;
    complete_now = '0;
    alloc_now    = '0;
    for (int p = 0; p < STREAMS; p++) begin
      if (seg_hold[p]) begin
        held = held | cur_hit[p];
      end
      drop_now = drop_now
               | ({SLOTS{word_drop[p] && word_new[p]}} & pick_hit[p])
               | ({SLOTS{word_drop[p] && word_exist[p] && !word_new[p]}} & exist_hit[p] & mapped)
               | ({SLOTS{(word_drop[p] && !word_exist[p] && !word_new[p]) || open_drop[p]}} & cur_hit[p] & mapped)
               | ({SLOTS{overlap[p]}} & overlap_hit[p] & (mapped | completed));
      complete_now = complete_now
                   | ({SLOTS{end_complete[p] && word_new[p]}} & pick_hit[p])
                   | ({SLOTS{end_complete[p] && word_exist[p] && !word_new[p]}} & exist_hit[p])
                   | ({SLOTS{end_complete[p] && !word_exist[p] && !word_new[p]}} & cur_hit[p]);
      alloc_now = alloc_now | ({SLOTS{alloc[p]}} & pick_hit[p]);
    end
    free_drop = dropped & ~held & ~out_slots & ~end_slots & ~sw_write_slots & ~can_write_slots;
    free_now  = release_hit | free_drop;
  end

  // An allocation wins over a free of the same slot, and a drop over a
  // completion.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_busy <= '0;
      mapped    <= '0;
      dropped   <= '0;
      completed <= '0;
    end else begin
      slot_busy <= alloc_now | (slot_busy & ~free_now);
      mapped    <= (mapped | alloc_now) & ~(drop_now | complete_now);
      dropped   <= (alloc_now & drop_now) | (~alloc_now & (drop_now | (dropped & ~free_now)));
      completed <= ~alloc_now & ~drop_now & (complete_now | (completed & ~free_now));
    end
  end

  // ---------------------------------------------------------------- records and table write
  // An allocation starts the record from an empty field word and clears
  // the word map in the same write.
  fields_t fields_next [STREAMS];
  fields_t next_word;

  always_comb begin
    for (int p = 0; p < STREAMS; p++) begin
      next_word = word_new[p] ? '0 : read_fields[p];
      if (accept[p]) begin
        next_word.received = (word_new[p] ? 7'd0 : read_received[p]) + 7'd1;
        next_word.top      = (!word_new[p] && (read_top[p] > c_index[p])) ? read_top[p] : c_index[p] + 7'd1;
        if (c_index[p][5:0] == 6'd0) begin
          next_word.counter = c_byte0[p];
        end
      end
      if (start_last[p]) begin
        next_word.last_seen = 1'b1;
      end
      if (set_length[p]) begin
        next_word.known = 1'b1;
        next_word.need  = {1'b0, c_index[p][5:0]} + 7'd1;
      end
      if (end_valid[p]) begin
        next_word.has_end = 1'b1;
      end
      fields_next[p] = next_word;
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
    for (int p = 0; p < STREAMS; p++) begin
      if (alloc[p] || accept[p] || start_last[p] || set_length[p] || end_valid[p]) begin
        record_clear[p]  <= alloc[p];
        record_accept[p] <= accept[p];
        record_slot[p]   <= word_slot[p];
        record_index[p]  <= c_index[p][5:0];
        record_fields[p] <= fields_next[p];
      end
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
          fields[s] <= record_fields[p];
        end
      end

      for (int p = 0; p < STREAMS; p++) begin
        if (alloc[p] && pick_hit[p][s]) begin
          owner_pdu[s]    <= c_pdu[p];
          owner_stream[s] <= 1'(p);
          age_stamp[s]    <= age_ticks;
        end
      end
    end
  end

  // ---------------------------------------------------------------- age scan
  // The stamp is read, subtracted and compared in three cycles. A slot
  // mapped at the read and at the compare holds the same PDU, because an
  // unmap, a free and an allocation take one edge each.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      age_prescale <= '0;
      age_ticks    <= '0;
      scan_slot    <= '0;
      stamp_mapped <= 1'b0;
      aged_mapped  <= 1'b0;
      pick_valid   <= 1'b0;
      pick_slot    <= '0;
    end else begin
      age_prescale <= age_prescale + 8'd1;
      if (age_prescale == 8'hFF) begin
        age_ticks <= age_ticks + 17'd1;
      end
      scan_slot    <= scan_slot + SLOT_BITS'(1);
      stamp_mapped <= mapped[scan_slot];
      aged_mapped  <= stamp_mapped && mapped[stamp_slot];
      pick_valid   <= aged_mapped && mapped[aged_slot] && !age_drop[aged_slot] && (age_limit != 16'd0)
                   && (scan_age > {1'b0, age_limit});
      pick_slot    <= aged_slot;
    end
  end

  always_ff @(posedge clk) begin
    stamp_slot <= scan_slot;
    stamp      <= age_stamp[scan_slot];
    aged_slot  <= stamp_slot;
    scan_age   <= age_ticks - stamp;
  end

  // ---------------------------------------------------------------- status and statistics
  // Free and completed slots are counted in groups of eight, one cycle
  // ahead of the sum.
  logic [3:0][3:0] free_part;
  logic [3:0][3:0] completed_part;
  logic [3:0][3:0] free_part_next;
  logic [3:0][3:0] completed_part_next;
  logic [5:0] free_count;
  logic [5:0] completed_count;
  logic       counts_moving;

  always_comb begin
    free_count      = '0;
    completed_count = '0;
    for (int g = 0; g < 4; g++) begin
      free_part_next[g]      = '0;
      completed_part_next[g] = '0;
      for (int s = 8 * g; s < 8 * g + 8; s++) begin
        free_part_next[g]      = free_part_next[g] + {3'd0, !slot_busy[s]};
        completed_part_next[g] = completed_part_next[g] + {3'd0, completed[s]};
      end
      free_count      = free_count + {2'd0, free_part[g]};
      completed_count = completed_count + {2'd0, completed_part[g]};
    end
  end

  // The region keeps its clock until STATUS and the hold show the flags.
  assign counts_moving = (free_part != free_part_next) || (completed_part != completed_part_next)
                      || (free_slots != free_count)
                      || (front_hold != (completed_count >= 6'(HOLD_COMPLETED)));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int g = 0; g < 4; g++) begin
        free_part[g]      <= 4'd8;
        completed_part[g] <= '0;
      end
    end else begin
      free_part      <= free_part_next;
      completed_part <= completed_part_next;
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

  assign busy = (|a_valid) | (|a_abort) | (|p_valid) | (|p_abort) | (|c_valid) | (|c_abort)
              | sw_write | can_write | (|check_valid) | (|error_pending)
              | (stat_seg_errors != 2'd0) | (stat_no_slot != 2'd0) | stat_aged
              | pick_valid | (|dropped) | release_valid | counts_moving
              | ((|mapped) && (age_limit != 16'd0));

  // ---------------------------------------------------------------- checks
  always @(posedge clk) begin
    for (int p = 0; p < STREAMS; p++) begin
      if (c_valid[p] && c_sop[p] && c_hit[p]) begin
        assert ((c_mapped[p] && !gone[p]) == |(mapped & c_slot_hit[p]))
          else $error("zgw_slot_table: early mapped flag of stream %0d disagrees with the table", p);
      end
      if (alloc_done[p]) begin
        assert (alloc_live[p] == |(mapped & alloc_hit[p]))
          else $error("zgw_slot_table: allocation of stream %0d not live as recorded", p);
      end
    end
  end

endmodule
