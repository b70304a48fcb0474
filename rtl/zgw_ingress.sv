// ============================================================================
// zgw_ingress.sv
// Segment stream intake, segment CRC-32 and buffer write
// ============================================================================

module zgw_ingress
  import zgw_pkg::*;
#(
  parameter int STREAM = 0
) (
  input  logic                     clk,
  input  logic                     clk_on,
  input  logic                     rst_n,
  input  logic                     clk_en,
  output logic                     busy,
  output logic                     front_wake,

  input  logic                     init_active,
  input  logic                     front_hold,

  // segment stream: sw_in_ port pins, or the CAN-FD ingress FIFO read side
  input  logic                     stream_valid,
  output logic                     stream_ready,
  input  logic [SEG_WORD_BITS-1:0] stream_word,
  input  logic                     peer_reset,

  // words toward the slot table
  output logic                     word_valid,
  output logic                     word_abort,
  output logic                     word_sop,
  output logic                     word_eop,
  output logic                     word_last,
  output logic [PDU_BITS-1:0]      word_pdu,
  output logic [6:0]               word_index,
  output logic [1:0]               word_bytes,
  output logic                     word_misaligned,
  output logic [7:0]               word_byte0,

  // slot table decision for the word three cycles later
  input  logic                     slot_write,
  input  logic [SLOT_BITS-1:0]     slot,

  // segment end toward the context loop
  output logic [31:0]              end_crc,
  output logic [8:0]               end_offset,
  output logic [8:0]               end_length,
  input  logic [2:0]               end_queue_count,

  // buffer write request
  output logic                     wr_valid,
  input  logic                     wr_ready,
  output logic [1:0]               wr_bank,
  output logic [8:0]               wr_addr,
  output logic [31:0]              wr_data,
  output logic [SLOTS-1:0]         write_slots
);

  localparam logic [31:0] POLY_REFLECTED = 32'hEDB8_8320;
  localparam int          QUEUE_DEPTH    = 4;

  function automatic logic [31:0] crc_bytes(input logic [31:0] crc, input logic [31:0] data,
                                            input int count);
    logic [31:0] value;
    value = crc;
    for (int position = 0; position < 8 * count; position++) begin
      value = (value >> 1) ^ ((value[0] ^ data[position]) ? POLY_REFLECTED : 32'h0);
    end
    return value;
  endfunction

  // ---------------------------------------------------------------- intake
  logic                     head_valid;
  logic [SEG_WORD_BITS-1:0] head_word;
  logic                     take;
  logic                     abort_pending;
  logic                     a_valid;
  logic                     a_eop;
  logic                     b_valid;
  logic                     b_eop;
  logic                     c_valid;
  logic                     c_eop;
  logic                     d_valid;
  logic                     d_eop;
  logic [2:0]               write_count;

  if (STREAM == 0) begin : g_port
    // Port register and three-entry skid on the always-on clock. The skid holds
    // the words that arrive while the ingress region wakes.
    logic                     port_valid;
    logic [SEG_WORD_BITS-1:0] port_word;
    logic [SEG_WORD_BITS-1:0] skid_word [3];
    logic [1:0]               skid_count;
    logic [1:0]               skid_head;
    logic [1:0]               skid_tail;
    logic                     skid_push;
    logic                     skid_pop;
    logic [1:0]               skid_next;

    assign head_valid = port_valid || (skid_count != 2'd0);
    assign head_word  = (skid_count != 2'd0) ? skid_word[skid_head] : port_word;
    assign take       = clk_en && head_valid;
    assign skid_pop   = take && (skid_count != 2'd0);
    assign skid_push  = port_valid && !(take && (skid_count == 2'd0));
    assign skid_next  = skid_count + {1'b0, skid_push} - {1'b0, skid_pop};

    // Ready stays 1 with one word held, because the region then clocks in
    // every cycle and takes a word each time. The third entry covers the
    // two words still arriving behind the ready.
    always_ff @(posedge clk_on or negedge rst_n) begin
      if (!rst_n) begin
        port_valid   <= 1'b0;
        stream_ready <= 1'b0;
        skid_count   <= '0;
        skid_head    <= '0;
        skid_tail    <= '0;
      end else begin
        port_valid   <= stream_valid && stream_ready;
        stream_ready <= !init_active && !front_hold && (skid_next <= 2'd1);
        skid_count   <= skid_next;
        if (skid_pop) begin
          skid_head <= (skid_head == 2'd2) ? 2'd0 : skid_head + 2'd1;
        end
        if (skid_push) begin
          skid_tail <= (skid_tail == 2'd2) ? 2'd0 : skid_tail + 2'd1;
        end
      end
    end

    always_ff @(posedge clk_on) begin
      if (stream_ready) begin
        port_word <= stream_word;
      end
      if (skid_push) begin
        skid_word[skid_tail] <= port_word;
      end
    end

    assign abort_pending = 1'b0;
    assign front_wake    = head_valid;

    // The switch core has no peer reset and its segment ends never queue.
    logic unused_inputs;
    assign unused_inputs = ^{peer_reset, b_eop, c_eop, d_eop};
  end else begin : g_fifo
    // The FIFO read side is the intake register. A word is taken only while
    // both write and segment-end queues have room for everything in flight.
    logic       abort_done;
    logic       room;
    logic [3:0] words_ahead;
    logic [3:0] ends_ahead;

    assign head_valid  = stream_valid;
    assign head_word   = stream_word;
    assign words_ahead = {1'b0, write_count} + {3'b0, a_valid} + {3'b0, b_valid} + {3'b0, c_valid}
                       + {3'b0, d_valid};
    assign ends_ahead  = {1'b0, end_queue_count} + {3'b0, a_valid && a_eop} + {3'b0, b_valid && b_eop}
                       + {3'b0, c_valid && c_eop} + {3'b0, d_valid && d_eop};
    assign room        = (words_ahead <= 4'd3) && (ends_ahead <= 4'd3);
    assign stream_ready  = clk_en && !init_active && !front_hold && !abort_pending && room;
    assign take          = stream_valid && stream_ready;
    assign abort_pending = peer_reset && !abort_done;
    assign front_wake    = stream_valid || abort_pending;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        abort_done <= 1'b0;
      end else begin
        abort_done <= peer_reset;
      end
    end

    // The CAN-FD intake has no port register of its own.
    logic unused_clock;
    assign unused_clock = clk_on;
  end

  // ---------------------------------------------------------------- first stage
  logic        a_abort;
  logic        a_sop;
  logic        a_last;
  logic [7:0]  a_pdu;
  logic        a_misaligned;
  logic [1:0]  a_bytes;
  logic [31:0] a_data;
  logic [6:0]  a_index;
  logic [6:0]  next_index;
  logic [6:0]  head_index;

  assign head_index = head_word[SEG_SOP] ? {1'b0, head_word[SEG_OFF_LSB+2 +: 6]} : next_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
      a_abort <= 1'b0;
    end else begin
      a_valid <= take;
      a_abort <= abort_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      a_data       <= head_word[SEG_DATA_LSB +: 32];
      a_sop        <= head_word[SEG_SOP];
      a_eop        <= head_word[SEG_EOP];
      a_bytes      <= head_word[SEG_BYTES_LSB +: 2];
      a_pdu        <= head_word[SEG_PDU_LSB +: 8];
      a_misaligned <= head_word[SEG_SOP] && (head_word[SEG_OFF_LSB +: 2] != 2'b00);
      a_last       <= head_word[SEG_LAST];
      a_index      <= head_index;
      next_index   <= head_index[6] ? head_index : head_index + 7'd1;
    end
  end

  assign word_valid      = a_valid;
  assign word_abort      = a_abort;
  assign word_sop        = a_sop;
  assign word_eop        = a_eop;
  assign word_last       = a_last;
  assign word_pdu        = a_pdu;
  assign word_index      = a_index;
  assign word_bytes      = a_bytes;
  assign word_misaligned = a_misaligned;
  assign word_byte0      = a_data[7:0];

  // ---------------------------------------------------------------- segment CRC
  logic [3:0]  a_count;
  logic [31:0] crc_in;
  logic [31:0] crc_out;
  logic [31:0] b_crc;
  logic [8:0]  b_offset;
  logic [8:0]  b_length;
  logic [5:0]  b_index;
  logic [31:0] b_data;

  assign a_count = (a_eop && (a_bytes != 2'd0)) ? {2'b00, a_bytes} : 4'd4;
  assign crc_in  = a_sop ? 32'h0 : b_crc;

  always_comb begin
    case (a_count)
      4'd1:    crc_out = crc_bytes(crc_in, a_data, 1);
      4'd2:    crc_out = crc_bytes(crc_in, a_data, 2);
      4'd3:    crc_out = crc_bytes(crc_in, a_data, 3);
      default: crc_out = crc_bytes(crc_in, a_data, 4);
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
    end else begin
      b_valid <= a_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (a_valid) begin
      b_crc    <= crc_out;
      b_eop    <= a_eop;
      b_index  <= a_index[5:0];
      b_data   <= a_data;
      b_offset <= {a_index[5:0], 2'b00} + {5'd0, a_count};
      b_length <= (a_sop ? 9'd0 : b_length) + {5'd0, a_count};
    end
  end

  // ---------------------------------------------------------------- wait for the slot decision
  // The slot table decides two cycles after this stage and registers its
  // decision, so the word and its segment end are carried alongside.
  logic [31:0] c_crc;
  logic [8:0]  c_offset;
  logic [8:0]  c_length;
  logic [5:0]  c_index;
  logic [31:0] c_data;
  logic [31:0] d_crc;
  logic [8:0]  d_offset;
  logic [8:0]  d_length;
  logic [5:0]  d_index;
  logic [31:0] d_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c_valid <= 1'b0;
      d_valid <= 1'b0;
    end else begin
      c_valid <= b_valid;
      d_valid <= c_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (b_valid) begin
      c_crc    <= b_crc;
      c_eop    <= b_eop;
      c_index  <= b_index;
      c_data   <= b_data;
      c_offset <= b_offset;
      c_length <= b_length;
    end
    if (c_valid) begin
      d_crc    <= c_crc;
      d_eop    <= c_eop;
      d_index  <= c_index;
      d_data   <= c_data;
      d_offset <= c_offset;
      d_length <= c_length;
    end
  end

  assign end_crc    = d_crc;
  assign end_offset = d_offset;
  assign end_length = d_length;

  // ---------------------------------------------------------------- buffer write
  logic        write_push;
  logic [42:0] write_entry;

  assign write_push  = d_valid && slot_write;
  assign write_entry = {d_index[1:0], slot, d_index[5:2], d_data};

  if (STREAM == 0) begin : g_write_register
    logic [42:0] entry;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        wr_valid <= 1'b0;
      end else begin
        wr_valid <= write_push;
      end
    end

    always_ff @(posedge clk) begin
      if (write_push) begin
        entry <= write_entry;
      end
    end

    assign {wr_bank, wr_addr, wr_data} = entry;
    assign write_count = {2'b00, wr_valid};

    always_comb begin
      write_slots = '0;
      if (wr_valid) begin
        write_slots[entry[38:34]] = 1'b1;
      end
    end

    // switch-core writes go first and are never held
    logic unused_ready;
    assign unused_ready = wr_ready;
  end else begin : g_write_queue
    logic [42:0] queue [QUEUE_DEPTH];
    logic [1:0]  head;
    logic [1:0]  tail;
    logic [2:0]  count;
    logic        pop;

    assign pop = wr_valid && wr_ready;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        head  <= '0;
        tail  <= '0;
        count <= '0;
      end else begin
        if (write_push) begin
          tail <= tail + 2'd1;
        end
        if (pop) begin
          head <= head + 2'd1;
        end
        count <= count + {2'b00, write_push} - {2'b00, pop};
      end
    end

    always_ff @(posedge clk) begin
      if (write_push) begin
        queue[tail] <= write_entry;
      end
    end

    assign wr_valid                    = (count != 3'd0);
    assign {wr_bank, wr_addr, wr_data} = queue[head];
    assign write_count                 = count;

    always_comb begin
      write_slots = '0;
      for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
        if (3'(entry) < count) begin
          write_slots[queue[2'(head + 2'(entry))][38:34]] = 1'b1;
        end
      end
    end
  end

  // Queued CAN-FD segment ends wait for the term engine in this region, so
  // they keep it clocked.
  assign busy = head_valid | abort_pending | a_valid | a_abort | b_valid | c_valid | d_valid | (write_count != 3'd0)
              | (end_queue_count != 3'd0);

endmodule
