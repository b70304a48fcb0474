// ============================================================================
// zgw_egress.sv
// Egress rewrite unit: counter, rows, trailer CRC
// ============================================================================

module zgw_egress #(
  parameter int BUS = 1
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         clk_en,
  output logic         busy,
  input  logic         init_active,

  // bus queue in verify
  input  logic         q_valid,
  output logic         q_ready,
  input  logic [4:0]   q_slot,
  input  logic [7:0]   q_pdu,
  input  logic [8:0]   q_length,
  input  logic [1:0]   q_profile,
  input  logic         q_empty,
  output logic         done_valid,
  input  logic         done_ready,
  output logic [4:0]   done_slot,
  input  logic         wake,

  // counter port
  output logic         ctr_req,
  output logic [7:0]   ctr_pdu,
  input  logic         ctr_gnt,
  input  logic [7:0]   ctr_next,

  // row arbiter
  output logic         row_req,
  output logic [8:0]   row_addr,
  input  logic         row_gnt,
  input  logic [127:0] row_data,

  // egress FIFO write side
  output logic         fifo_wr_valid,
  input  logic         fifo_wr_ready,
  output logic [43:0]  fifo_wr_data,
  input  logic         fifo_peer_reset,

  // bus state and settings
  input  logic         bus_stall,
  input  logic [15:0]  egress_timeout,

  // statistics
  output logic         stat_sent,
  output logic         stat_timeout_drop
);

  localparam bit IS_CAN = (BUS == 3);

  // An Ethernet unit keeps three rows, so that the first row of the next
  // PDU is already on its way while a short last row goes out. The CAN-FD
  // unit drains at can_clk and needs two.
  localparam int ROWS = IS_CAN ? 2 : 3;

  // An Ethernet unit also takes a third PDU from its queue into a look-ahead
  // register while both entries are in use, so its counter is read a whole
  // PDU earlier. A 16-byte PDU lasts four cycles, which is less than a
  // counter read that waits for verify and the other Ethernet unit.
  localparam bit AHEAD = !IS_CAN;

  // ---------------------------------------------------------------- CRC steps
  function automatic logic [31:0] crc32_byte(input logic [31:0] state, input logic [7:0] data);
    logic [31:0] next;
    next = state;
    for (int i = 0; i < 8; i++) begin
      if (next[0] ^ data[i]) begin
        next = (next >> 1) ^ 32'hEDB8_8320;
      end else begin
        next = next >> 1;
      end
    end
    return next;
  endfunction

  function automatic logic [15:0] crc16_byte(input logic [15:0] state, input logic [7:0] data);
    logic [15:0] next;
    next = state ^ {data, 8'h00};
    for (int i = 0; i < 8; i++) begin
      if (next[15]) begin
        next = (next << 1) ^ 16'h1021;
      end else begin
        next = next << 1;
      end
    end
    return next;
  endfunction

  function automatic logic [7:0] crc8_byte(input logic [7:0] state, input logic [7:0] data);
    logic [7:0] next;
    next = state ^ data;
    for (int i = 0; i < 8; i++) begin
      if (next[7]) begin
        next = (next << 1) ^ 8'h1D;
      end else begin
        next = next << 1;
      end
    end
    return next;
  endfunction

  // Each CRC after k bytes is linear in the state and the data, so its
  // bits are built as parity trees over constant masks rather than as k
  // chained byte steps, which keeps the trailer path short.
  function automatic logic [4*32*64-1:0] crc32_masks();
    logic [4*32*64-1:0] masks;
    masks = '0;
    for (int p = 0; p < 64; p++) begin
      logic [31:0] state;
      logic [31:0] data;
      state = (p < 32) ? (32'd1 << p) : 32'd0;
      data  = (p < 32) ? 32'd0 : (32'd1 << (p - 32));
      for (int k = 0; k < 4; k++) begin
        state = crc32_byte(state, data[8*k +: 8]);
        for (int i = 0; i < 32; i++) begin
          masks[(k*32 + i)*64 + p] = state[i];
        end
      end
    end
    return masks;
  endfunction

  function automatic logic [4*16*48-1:0] crc16_masks();
    logic [4*16*48-1:0] masks;
    masks = '0;
    for (int p = 0; p < 48; p++) begin
      logic [15:0] state;
      logic [31:0] data;
      state = (p < 16) ? (16'd1 << p) : 16'd0;
      data  = (p < 16) ? 32'd0 : (32'd1 << (p - 16));
      for (int k = 0; k < 4; k++) begin
        state = crc16_byte(state, data[8*k +: 8]);
        for (int i = 0; i < 16; i++) begin
          masks[(k*16 + i)*48 + p] = state[i];
        end
      end
    end
    return masks;
  endfunction

  function automatic logic [4*8*40-1:0] crc8_masks();
    logic [4*8*40-1:0] masks;
    masks = '0;
    for (int p = 0; p < 40; p++) begin
      logic [7:0]  state;
      logic [31:0] data;
      state = (p < 8) ? (8'd1 << p) : 8'd0;
      data  = (p < 8) ? 32'd0 : (32'd1 << (p - 8));
      for (int k = 0; k < 4; k++) begin
        state = crc8_byte(state, data[8*k +: 8]);
        for (int i = 0; i < 8; i++) begin
          masks[(k*8 + i)*40 + p] = state[i];
        end
      end
    end
    return masks;
  endfunction

  localparam logic [4*32*64-1:0] CRC32_MASKS = crc32_masks();
  localparam logic [4*16*48-1:0] CRC16_MASKS = crc16_masks();
  localparam logic [4*8*40-1:0]  CRC8_MASKS  = crc8_masks();

  logic started;

  // ---------------------------------------------------------------- PDU entries
  // Two PDUs are held: the one being sent and the next, whose counter and
  // rows are fetched while the first is still going out.
  logic [4:0]  entry_slot    [2];
  logic [7:0]  entry_pdu     [2];
  logic [8:0]  entry_length  [2];
  logic [1:0]  entry_profile [2];
  logic [7:0]  entry_next    [2];
  logic [1:0]  entry_next_ok;
  logic [1:0]  entry_fetched;
  logic        head;
  logic [1:0]  count;
  logic        tail;

  assign tail = head ^ count[0];

  // ---------------------------------------------------------------- look-ahead entry
  logic        ahead_valid;
  logic [4:0]  ahead_slot;
  logic [7:0]  ahead_pdu;
  logic [8:0]  ahead_length;
  logic [1:0]  ahead_profile;
  logic [7:0]  ahead_next;
  logic        ahead_next_ok;
  logic        ahead_move;
  logic        ahead_free;

  // ---------------------------------------------------------------- control signals
  logic        ctr_wait;
  logic        ctr_1;
  logic        ctr_2;
  logic        row_1;
  logic        row_2;
  logic [3:0]  fetch_row;
  logic [ROWS-1:0] row_held;
  logic [ROWS-1:0] write_at;
  logic [ROWS-1:0] read_at;
  logic        read_held;
  logic [127:0] rb_data [ROWS];
  logic [1:0]  start_wait;
  logic [5:0]  word;
  logic [31:0] crc;
  logic [4:0]  done_store_slot [2];
  logic        done_head;
  logic [1:0]  done_count;
  logic        flushing;
  logic [3:0]  stall_prescale;
  logic [15:0] stall_units;

  logic        pop_ok;
  logic        pop;
  logic        flush_ok;
  logic        flush_pop;
  logic        drop_go;
  logic        emit_ok;
  logic        emit;
  logic        emit_last;
  logic        done_push;
  logic [4:0]  done_push_slot;
  logic        done_take;

  // ---------------------------------------------------------------- queue pop
  // A pop goes to the entries while one is free and nothing waits ahead,
  // else to the look-ahead register, which moves into the next free entry.
  // A new pop waits only until the previous counter read has been granted
  // and has left its first stage.
  logic        pop_entry;
  logic        pop_ahead;
  logic        load;

  assign ahead_move = AHEAD && ahead_valid && (count != 2'd2) && clk_en;
  assign ahead_free = AHEAD ? (!ahead_valid || ahead_move) : (count != 2'd2);

  assign pop_ok    = started && !init_active && clk_en && ahead_free
                  && !ctr_wait && !ctr_1 && !flushing && !fifo_peer_reset;
  assign pop       = q_valid && pop_ok;
  assign pop_entry = pop && !ahead_valid && (count != 2'd2);
  assign pop_ahead = pop && !pop_entry;
  assign load      = pop_entry || ahead_move;
  assign q_ready   = pop_ok || flush_ok;

  // ---------------------------------------------------------------- counter advance
  // The first read is issued in the pop cycle from the queue head, so an
  // idle unit has T' before its first word is due.
  assign ctr_req = (pop || ctr_wait) && clk_en;

  // Each read stage keeps where its result goes: the look-ahead register or
  // an entry. A target in the look-ahead follows it when it moves.
  logic        wait_ahead;
  logic        wait_entry;
  logic        one_ahead;
  logic        one_entry;
  logic        two_ahead;
  logic        two_entry;
  logic [7:0]  wait_pdu;
  logic        wait_ahead_now;
  logic        wait_entry_now;
  logic        one_ahead_now;
  logic        one_entry_now;

  assign wait_ahead_now = wait_ahead && !ahead_move;
  assign wait_entry_now = (wait_ahead && ahead_move) ? tail : wait_entry;
  assign one_ahead_now  = one_ahead && !ahead_move;
  assign one_entry_now  = (one_ahead && ahead_move) ? tail : one_entry;

  assign ctr_pdu = ctr_wait ? wait_pdu : q_pdu;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctr_wait   <= 1'b0;
      ctr_1      <= 1'b0;
      ctr_2      <= 1'b0;
      wait_ahead <= 1'b0;
      wait_entry <= 1'b0;
      wait_pdu   <= '0;
      one_ahead  <= 1'b0;
      one_entry  <= 1'b0;
      two_ahead  <= 1'b0;
      two_entry  <= 1'b0;
    end else begin
      ctr_wait <= ctr_req ? !ctr_gnt : ctr_wait;
      ctr_1    <= ctr_req && ctr_gnt;
      ctr_2    <= ctr_1;

      if (pop) begin
        wait_ahead <= pop_ahead;
        wait_entry <= tail;
        wait_pdu   <= q_pdu;
      end else begin
        wait_ahead <= wait_ahead_now;
        wait_entry <= wait_entry_now;
      end

      if (pop) begin
        one_ahead <= pop_ahead;
        one_entry <= tail;
      end else begin
        one_ahead <= wait_ahead_now;
        one_entry <= wait_entry_now;
      end
      two_ahead <= one_ahead_now;
      two_entry <= one_entry_now;
    end
  end

  // ---------------------------------------------------------------- row fetch
  logic        fetch_entry_valid;
  logic        fetch_entry;
  logic        fetch_on_load;
  logic        fetch_target;
  logic [3:0]  fetch_row_now;
  logic [3:0]  fetch_row_last;
  logic [4:0]  fetch_slot;
  logic [8:0]  fetch_length;
  logic [2:0]  rows_taken;
  logic        row_space;

  always_comb begin
    fetch_entry_valid = 1'b0;
    fetch_entry       = head;
    if ((count != 2'd0) && !entry_fetched[head]) begin
      fetch_entry_valid = 1'b1;
      fetch_entry       = head;
    end else if ((count == 2'd2) && !entry_fetched[!head]) begin
      fetch_entry_valid = 1'b1;
      fetch_entry       = !head;
    end
  end

  // A PDU that enters an entry with every held row fetched has its first
  // row requested in the same cycle, from the queue or the look-ahead.
  logic [4:0]  load_slot;
  logic [8:0]  load_length;

  assign load_slot   = ahead_valid ? ahead_slot : q_slot;
  assign load_length = ahead_valid ? ahead_length : q_length;

  assign fetch_on_load = load && !fetch_entry_valid;
  assign fetch_target     = fetch_entry_valid ? fetch_entry : tail;
  assign fetch_slot       = fetch_entry_valid ? entry_slot[fetch_entry] : load_slot;
  assign fetch_length     = fetch_entry_valid ? entry_length[fetch_entry] : load_length;
  assign fetch_row_now    = fetch_entry_valid ? fetch_row : 4'd0;
  assign fetch_row_last   = 4'((fetch_length - 9'd1) >> 4);
  always_comb begin
    rows_taken = {2'b00, row_1} + {2'b00, row_2};
    for (int r = 0; r < ROWS; r++) begin
      rows_taken = rows_taken + {2'b00, row_held[r]};
    end
  end

  assign row_space        = (rows_taken < 3'(ROWS));
  assign row_req          = (fetch_entry_valid || fetch_on_load) && row_space && !fifo_peer_reset && clk_en;
  assign row_addr         = {fetch_slot, fetch_row_now};

  // ---------------------------------------------------------------- word in hand
  logic [8:0]  head_length;
  logic [1:0]  head_profile;
  logic [5:0]  word_last;
  logic        arriving;
  logic        word_ok;
  logic [127:0] row_kept;
  logic [127:0] row_now;
  logic [31:0] word_in;
  logic        is_last;
  logic        row_end;

  always_comb begin
    row_kept = '0;
    for (int r = 0; r < ROWS; r++) begin
      row_kept = row_kept | (rb_data[r] & {128{read_at[r]}});
    end
  end

  assign head_length  = entry_length[head];
  assign head_profile = entry_profile[head];
  assign word_last    = 6'((head_length - 9'd1) >> 2);
  assign arriving     = row_2 && !read_held;
  assign word_ok      = read_held || row_2;
  assign row_now      = read_held ? row_kept : row_data;
  assign word_in      = row_now[32*word[1:0] +: 32];
  assign is_last      = (word == word_last);
  assign row_end      = (word[1:0] == 2'd3) || is_last;

  // ---------------------------------------------------------------- rewrite
  // Lane k holds byte 4*word + k. Bytes below N-4 are payload and enter the
  // CRC, bytes N-4 to N-1 take the trailer. The trailer may start inside a
  // word, so the CRC after this word's payload bytes is formed here and
  // its bytes are placed in the same cycle.
  logic [9:0]  base;
  logic [3:0]  payload;
  logic [3:0]  trailer;
  logic [1:0]  trailer_index [4];
  logic [7:0]  byte_in [4];
  logic [31:0] crc32_step [5];
  logic [15:0] crc16_step [5];
  logic [7:0]  crc8_step  [5];
  logic [31:0] crc_after;
  logic [7:0]  trailer_byte [4];
  logic [31:0] data_out;

  assign base = {2'b00, word, 2'b00};

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic [9:0] position;
      position         = base + 10'(k) + 10'd4;
      payload[k]       = (position < {1'b0, head_length});
      trailer[k]       = !payload[k] && ((base + 10'(k)) < {1'b0, head_length});
      trailer_index[k] = position[1:0] - head_length[1:0];
      byte_in[k]       = word_in[8*k +: 8];
    end
    if (word == 6'd0) begin
      byte_in[0] = entry_next[head];
    end
  end

  always_comb begin
    logic [31:0] data;
    data = {byte_in[3], byte_in[2], byte_in[1], byte_in[0]};
    crc32_step[0] = crc;
    crc16_step[0] = crc[15:0];
    crc8_step[0]  = crc[7:0];
    for (int k = 0; k < 4; k++) begin
      for (int i = 0; i < 32; i++) begin
        crc32_step[k+1][i] = ^({data, crc} & CRC32_MASKS[(k*32 + i)*64 +: 64]);
      end
      for (int i = 0; i < 16; i++) begin
        crc16_step[k+1][i] = ^({data, crc[15:0]} & CRC16_MASKS[(k*16 + i)*48 +: 48]);
      end
      for (int i = 0; i < 8; i++) begin
        crc8_step[k+1][i] = ^({data, crc[7:0]} & CRC8_MASKS[(k*8 + i)*40 +: 40]);
      end
    end
  end

  always_comb begin
    logic [2:0] n;
    n = 3'd0;
    for (int k = 0; k < 4; k++) begin
      if (payload[k]) begin
        n = 3'(k + 1);
      end
    end
    case (head_profile)
      2'd1:    crc_after = {16'h0000, crc16_step[n]};
      2'd2:    crc_after = {24'h00_0000, crc8_step[n]};
      default: crc_after = crc32_step[n];
    endcase
  end

  always_comb begin
    case (head_profile)
      2'd1: begin
        trailer_byte[0] = crc_after[15:8];
        trailer_byte[1] = crc_after[7:0];
        trailer_byte[2] = 8'h00;
        trailer_byte[3] = 8'h00;
      end
      2'd2: begin
        trailer_byte[0] = crc_after[7:0] ^ 8'hFF;
        trailer_byte[1] = 8'h00;
        trailer_byte[2] = 8'h00;
        trailer_byte[3] = 8'h00;
      end
      default: begin
        trailer_byte[0] = ~crc_after[7:0];
        trailer_byte[1] = ~crc_after[15:8];
        trailer_byte[2] = ~crc_after[23:16];
        trailer_byte[3] = ~crc_after[31:24];
      end
    endcase
    for (int k = 0; k < 4; k++) begin
      if (payload[k]) begin
        data_out[8*k +: 8] = byte_in[k];
      end else if (trailer[k]) begin
        data_out[8*k +: 8] = trailer_byte[trailer_index[k]];
      end else begin
        data_out[8*k +: 8] = 8'h00;
      end
    end
  end

  // ---------------------------------------------------------------- FIFO write
  assign emit_ok = started && (count != 2'd0) && entry_next_ok[head] && (start_wait == 2'd0)
                && word_ok && !fifo_peer_reset && (done_count != 2'd2);
  assign fifo_wr_valid = emit_ok && clk_en;
  assign emit          = fifo_wr_valid && fifo_wr_ready;
  assign emit_last     = emit && is_last;
  assign fifo_wr_data  = {entry_pdu[head], (is_last ? head_length[1:0] : 2'b00), is_last, (word == 6'd0), data_out};

  // ---------------------------------------------------------------- drops
  // A CAN-FD reset drops every PDU held here once no counter or row read
  // is still in flight for it.
  assign drop_go = fifo_peer_reset && (count != 2'd0) && !ctr_wait && !ctr_1 && !ctr_2
                && !row_1 && !row_2 && (done_count != 2'd2) && started && clk_en;

  // The queue is also flushed throughout a CAN-FD reset, so that PDUs for
  // this bus do not hold their slots until the reset ends.
  assign flush_ok  = (flushing || fifo_peer_reset) && started && clk_en && (done_count != 2'd2)
                  && !emit_last && !drop_go;
  assign flush_pop = q_valid && flush_ok;

  // ---------------------------------------------------------------- row buffers
  // Rows are written and read in turn through one-hot pointers. The read
  // pointer and read_held are registered for the next cycle, so the word
  // select sees flops and not the emit logic. A row that is used up in the
  // cycle it arrives is not kept.
  logic            row_done;
  logic [ROWS-1:0] held_next;
  logic [ROWS-1:0] write_next;
  logic [ROWS-1:0] read_next;

  assign row_done = emit && row_end;

  always_comb begin
    held_next = row_held;
    if (row_2 && !(arriving && row_done)) begin
      held_next = held_next | write_at;
    end
    if (row_done) begin
      held_next = held_next & ~read_at;
    end
  end

  assign write_next = row_2 ? {write_at[ROWS-2:0], write_at[ROWS-1]} : write_at;
  assign read_next  = row_done ? {read_at[ROWS-2:0], read_at[ROWS-1]} : read_at;

  // ---------------------------------------------------------------- entries and emission state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started       <= 1'b0;
      head          <= 1'b0;
      count         <= 2'd0;
      entry_next_ok <= 2'b00;
      entry_fetched <= 2'b00;
      fetch_row     <= 4'd0;
      row_1         <= 1'b0;
      row_2         <= 1'b0;
      row_held      <= '0;
      write_at      <= ROWS'(1);
      read_at       <= ROWS'(1);
      read_held     <= 1'b0;
      start_wait    <= 2'd0;
      word          <= 6'd0;
      crc           <= 32'hFFFF_FFFF;
      for (int e = 0; e < 2; e++) begin
        entry_slot[e]    <= '0;
        entry_pdu[e]     <= '0;
        entry_length[e]  <= '0;
        entry_profile[e] <= '0;
        entry_next[e]    <= '0;
      end
    end else begin
      started <= 1'b1;

      // entry bookkeeping
      if (pop_entry) begin
        entry_slot[tail]    <= q_slot;
        entry_pdu[tail]     <= q_pdu;
        entry_length[tail]  <= q_length;
        entry_profile[tail] <= q_profile;
        entry_next_ok[tail] <= 1'b0;
      end
      if (ahead_move) begin
        entry_slot[tail]    <= ahead_slot;
        entry_pdu[tail]     <= ahead_pdu;
        entry_length[tail]  <= ahead_length;
        entry_profile[tail] <= ahead_profile;
        entry_next[tail]    <= (ctr_2 && two_ahead) ? ctr_next : ahead_next;
        entry_next_ok[tail] <= ahead_next_ok || (ctr_2 && two_ahead);
      end
      if (ctr_2 && !two_ahead) begin
        entry_next[two_entry]    <= ctr_next;
        entry_next_ok[two_entry] <= 1'b1;
      end
      if (emit_last || drop_go) begin
        head <= !head;
      end
      if (load && !(emit_last || drop_go)) begin
        count <= count + 1'b1;
      end else if (!load && (emit_last || drop_go)) begin
        count <= count - 1'b1;
      end
      if (pop_entry && (count == 2'd0)) begin
        start_wait <= 2'd3;
      end else if (start_wait != 2'd0) begin
        start_wait <= start_wait - 1'b1;
      end

      // row requests
      row_1 <= row_req && row_gnt;
      row_2 <= row_1;
      if (load) begin
        entry_fetched[tail] <= fetch_on_load && row_gnt && (fetch_row_last == 4'd0);
      end
      if (row_req && row_gnt) begin
        if (fetch_row_now == fetch_row_last) begin
          fetch_row <= 4'd0;
          if (fetch_entry_valid) begin
            entry_fetched[fetch_target] <= 1'b1;
          end
        end else begin
          fetch_row <= fetch_row_now + 1'b1;
        end
      end

      // row buffers
      row_held  <= held_next;
      write_at  <= write_next;
      read_at   <= read_next;
      read_held <= ((held_next & read_next) != '0);

      // words and CRC
      if (emit) begin
        if (is_last) begin
          word <= 6'd0;
          crc  <= 32'hFFFF_FFFF;
        end else begin
          word <= word + 1'b1;
          crc  <= crc_after;
        end
      end

      // CAN-FD reset restarts the row pipeline from the next PDU held
      if (drop_go) begin
        word          <= 6'd0;
        crc           <= 32'hFFFF_FFFF;
        row_held      <= '0;
        write_at      <= ROWS'(1);
        read_at       <= ROWS'(1);
        read_held     <= 1'b0;
        fetch_row     <= 4'd0;
        entry_fetched <= 2'b00;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < ROWS; r++) begin
      if (row_2 && write_at[r]) begin
        rb_data[r] <= row_data;
      end
    end
  end

  // ---------------------------------------------------------------- look-ahead register
  if (AHEAD) begin : g_ahead
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        ahead_valid   <= 1'b0;
        ahead_slot    <= '0;
        ahead_pdu     <= '0;
        ahead_length  <= '0;
        ahead_profile <= '0;
        ahead_next    <= '0;
        ahead_next_ok <= 1'b0;
      end else begin
        if (ctr_2 && two_ahead) begin
          ahead_next    <= ctr_next;
          ahead_next_ok <= 1'b1;
        end
        if (pop_ahead) begin
          ahead_valid   <= 1'b1;
          ahead_slot    <= q_slot;
          ahead_pdu     <= q_pdu;
          ahead_length  <= q_length;
          ahead_profile <= q_profile;
          ahead_next_ok <= 1'b0;
        end else if (ahead_move) begin
          ahead_valid   <= 1'b0;
        end
      end
    end
  end else begin : g_no_ahead
    assign ahead_valid   = 1'b0;
    assign ahead_slot    = '0;
    assign ahead_pdu     = '0;
    assign ahead_length  = '0;
    assign ahead_profile = '0;
    assign ahead_next    = '0;
    assign ahead_next_ok = 1'b0;
  end

  // ---------------------------------------------------------------- slot returns
  assign done_push      = emit_last || drop_go || flush_pop;
  assign done_push_slot = flush_pop ? q_slot : entry_slot[head];
  assign done_valid     = (done_count != 2'd0) && clk_en;
  assign done_slot      = done_store_slot[done_head];
  assign done_take      = done_valid && done_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_head  <= 1'b0;
      done_count <= 2'd0;
      for (int e = 0; e < 2; e++) begin
        done_store_slot[e] <= '0;
      end
    end else begin
      if (done_push) begin
        done_store_slot[done_head ^ done_count[0]] <= done_push_slot;
      end
      if (done_take) begin
        done_head <= !done_head;
      end
      if (done_push && !done_take) begin
        done_count <= done_count + 1'b1;
      end else if (done_take && !done_push) begin
        done_count <= done_count - 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------- time-out
  // The stall is the port's valid without ready. The CAN-FD port is on
  // can_clk, so a full crossing FIFO stands for it there.
  logic stalled;

  assign stalled = bus_stall || (IS_CAN && emit_ok && !fifo_wr_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flushing       <= 1'b0;
      stall_prescale <= 4'd0;
      stall_units    <= 16'd0;
    end else begin
      if (flushing) begin
        if (q_empty && !q_valid) begin
          flushing <= 1'b0;
        end
      end else if (!stalled || (egress_timeout == 16'd0)) begin
        stall_prescale <= 4'd0;
        stall_units    <= 16'd0;
      end else begin
        stall_prescale <= stall_prescale + 1'b1;
        if (stall_prescale == 4'hF) begin
          if (stall_units >= (egress_timeout - 16'd1)) begin
            flushing       <= 1'b1;
            stall_units    <= 16'd0;
          end else begin
            stall_units <= stall_units + 1'b1;
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------- statistics
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stat_sent         <= 1'b0;
      stat_timeout_drop <= 1'b0;
    end else begin
      stat_sent         <= emit_last;
      stat_timeout_drop <= drop_go || flush_pop;
    end
  end

  assign busy = q_valid || (count != 2'd0) || ahead_valid || ctr_wait || ctr_1 || ctr_2 || row_1 || row_2
             || (row_held != '0) || (done_count != 2'd0) || flushing || wake
             || (bus_stall && (egress_timeout != 16'd0)) || stat_sent || stat_timeout_drop;

  // ---------------------------------------------------------------- checks
  // An idle unit writes the first word exactly four cycles after its pop,
  // provided its counter read is granted within one cycle and its first row
  // within two. With the queue push, FIFO and port register around it this
  // gives the six cycles from decision to egress valid.
  logic [2:0] watch_age;
  logic       watch_counter;
  logic       watch_row;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      watch_age     <= 3'd0;
      watch_counter <= 1'b0;
      watch_row     <= 1'b0;
    end else begin
      if (pop_entry && (count == 2'd0) && (done_count == 2'd0)) begin
        watch_age     <= 3'd1;
        watch_counter <= ctr_req && ctr_gnt;
        watch_row     <= row_req && row_gnt;
      end else if (watch_age != 3'd0) begin
        watch_age <= (watch_age == 3'd4) ? 3'd0 : watch_age + 1'b1;
        if (watch_age == 3'd1) begin
          watch_counter <= watch_counter || (ctr_req && ctr_gnt);
        end
        if (watch_age <= 3'd2) begin
          watch_row <= watch_row || (row_req && row_gnt);
        end
      end
    end
  end

  always @(posedge clk) begin
    if (started) begin
      assert (!((watch_age != 3'd0) && (watch_age < 3'd4) && emit))
        else $error("zgw_egress: first word before its fixed start");
      assert (!((watch_age == 3'd4) && watch_counter && watch_row && clk_en && fifo_wr_ready
                && !fifo_peer_reset && !(emit && (word == 6'd0))))
        else $error("zgw_egress: first word not written four cycles after the pop");
      assert (!(row_2 && ((row_held & write_at) != '0)))
        else $error("zgw_egress: row arrived with every row buffer full");
    end
  end

endmodule
