// ============================================================================
// sukhona_zgw_tb.sv
// Self-checking top-level testbench of sukhona_zgw
// ============================================================================

`timescale 1ns / 1ps

module sukhona_zgw_tb;

  import zgw_tb_pkg::*;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic        core_clk   = 1'b0;
  logic        core_rst_n = 1'b1;
  logic        can_clk    = 1'b0;
  logic        can_rst_n  = 1'b1;
  logic        hclk       = 1'b0;
  logic        hresetn    = 1'b1;
  logic        test_mode  = 1'b0;
  logic        scan_en    = 1'b0;
  logic [9:0]  scan_in    = '0;
  logic [9:0]  scan_out;

  logic        sw_in_valid  = 1'b0;
  logic        sw_in_ready;
  logic [31:0] sw_in_data   = '0;
  logic        sw_in_sop    = 1'b0;
  logic        sw_in_eop    = 1'b0;
  logic [1:0]  sw_in_bytes  = '0;
  logic [7:0]  sw_in_pdu    = '0;
  logic [7:0]  sw_in_offset = '0;
  logic        sw_in_last   = 1'b0;

  logic        can_in_valid  = 1'b0;
  logic        can_in_ready;
  logic [31:0] can_in_data   = '0;
  logic        can_in_sop    = 1'b0;
  logic        can_in_eop    = 1'b0;
  logic [1:0]  can_in_bytes  = '0;
  logic [7:0]  can_in_pdu    = '0;
  logic [7:0]  can_in_offset = '0;
  logic        can_in_last   = 1'b0;

  logic        eth_bb_valid;
  logic        eth_bb_ready = 1'b1;
  logic [31:0] eth_bb_data;
  logic        eth_bb_sop;
  logic        eth_bb_eop;
  logic [1:0]  eth_bb_bytes;
  logic [7:0]  eth_bb_pdu;

  logic        eth_loc_valid;
  logic        eth_loc_ready = 1'b1;
  logic [31:0] eth_loc_data;
  logic        eth_loc_sop;
  logic        eth_loc_eop;
  logic [1:0]  eth_loc_bytes;
  logic [7:0]  eth_loc_pdu;

  logic        can_out_valid;
  logic        can_out_ready = 1'b1;
  logic [31:0] can_out_data;
  logic        can_out_sop;
  logic        can_out_eop;
  logic [1:0]  can_out_bytes;
  logic [7:0]  can_out_pdu;

  logic        hsel   = 1'b0;
  logic [15:0] haddr  = '0;
  logic [1:0]  htrans = '0;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize  = 3'd2;
  logic        hready;
  logic [31:0] hwdata = '0;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;

  // Single slave on the bus, so the bus ready is the slave's own.
  assign hready = hreadyout;

  sukhona_zgw dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .can_clk       (can_clk),
    .can_rst_n     (can_rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .sw_in_valid   (sw_in_valid),
    .sw_in_ready   (sw_in_ready),
    .sw_in_data    (sw_in_data),
    .sw_in_sop     (sw_in_sop),
    .sw_in_eop     (sw_in_eop),
    .sw_in_bytes   (sw_in_bytes),
    .sw_in_pdu     (sw_in_pdu),
    .sw_in_offset  (sw_in_offset),
    .sw_in_last    (sw_in_last),
    .can_in_valid  (can_in_valid),
    .can_in_ready  (can_in_ready),
    .can_in_data   (can_in_data),
    .can_in_sop    (can_in_sop),
    .can_in_eop    (can_in_eop),
    .can_in_bytes  (can_in_bytes),
    .can_in_pdu    (can_in_pdu),
    .can_in_offset (can_in_offset),
    .can_in_last   (can_in_last),
    .eth_bb_valid  (eth_bb_valid),
    .eth_bb_ready  (eth_bb_ready),
    .eth_bb_data   (eth_bb_data),
    .eth_bb_sop    (eth_bb_sop),
    .eth_bb_eop    (eth_bb_eop),
    .eth_bb_bytes  (eth_bb_bytes),
    .eth_bb_pdu    (eth_bb_pdu),
    .eth_loc_valid (eth_loc_valid),
    .eth_loc_ready (eth_loc_ready),
    .eth_loc_data  (eth_loc_data),
    .eth_loc_sop   (eth_loc_sop),
    .eth_loc_eop   (eth_loc_eop),
    .eth_loc_bytes (eth_loc_bytes),
    .eth_loc_pdu   (eth_loc_pdu),
    .can_out_valid (can_out_valid),
    .can_out_ready (can_out_ready),
    .can_out_data  (can_out_data),
    .can_out_sop   (can_out_sop),
    .can_out_eop   (can_out_eop),
    .can_out_bytes (can_out_bytes),
    .can_out_pdu   (can_out_pdu),
    .hsel          (hsel),
    .haddr         (haddr),
    .htrans        (htrans),
    .hwrite        (hwrite),
    .hsize         (hsize),
    .hready        (hready),
    .hwdata        (hwdata),
    .hrdata        (hrdata),
    .hreadyout     (hreadyout),
    .hresp         (hresp)
  );

  // ==========================================================================
  // Clocks and cycle counts
  // ==========================================================================

  localparam real CAN_PERIOD  = 25.0;
  localparam real HCLK_PERIOD = 20.0;

  real core_period = 12.8;

  // The phases keep every edge of one clock at least 10 ps from the edges
  // of the others, so the bench never samples two domains in one time step.
  initial begin
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 12.8;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #3.71;
    forever #(CAN_PERIOD / 2.0) can_clk = ~can_clk;
  end

  initial begin
    #7.33;
    forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
  end

  longint  core_cycle     = 0;
  longint  can_cycle      = 0;
  longint  hclk_cycle     = 0;
  realtime core_edge_time = 0.0;

  always @(posedge core_clk) begin
    core_cycle++;
    core_edge_time = $realtime;
  end

  always @(posedge can_clk)
    can_cycle++;

  always @(posedge hclk)
    hclk_cycle++;

  // Index of the first core_clk edge at or after the can_clk edge that has
  // just passed. Called at the falling can_clk edge, half a period later.
  function automatic longint core_edge_after_can_edge();
    realtime can_edge;
    can_edge = $realtime - CAN_PERIOD / 2.0;
    return (core_edge_time >= can_edge) ? core_cycle : core_cycle + 1;
  endfunction

  // ==========================================================================
  // Error reporting
  // ==========================================================================

  int    error_count = 0;
  string test_name   = "workload";

  // Stops at 25 errors. Processes that share the last time step stay quiet,
  // so that BENCH FAIL is the last line.
  function automatic void fail(string message);
    if (error_count >= 25)
      return;
    error_count++;
    $display("ERROR %t [%s]: %s", $realtime, test_name, message);
    if (error_count == 25) begin
      $display("BENCH FAIL: %0d errors", error_count);
      $finish;
    end
  endfunction

  // ==========================================================================
  // Reference model state
  // ==========================================================================

  bit [31:0]   route_model[256];
  bit [31:0]   route_previous[256];
  bit          route_changing[256];
  bit [7:0]    counter_model[4][256];
  bit [7:0]    planned_counter[256];
  int          stat_model[STAT_COUNT];
  bit          stat_exact[STAT_COUNT];
  int          stat_read[STAT_COUNT];

  // Counter writes by AHB that may meet an egress update of the same entry
  bit          counter_write_open[4][256];
  bit [7:0]    counter_write_value[4][256];
  longint      counter_write_deadline[4][256];

  entry_queue  expect_q[8];
  route_choice choices[$];
  int          pdu_serial = 0;

  bit          optional_bus[4] = '{1'b0, 1'b0, 1'b0, 1'b0};
  bit          record_latency = 1'b0;
  int          latency_worst[2] = '{-1000, -1000};
  int          latency_count[2] = '{0, 0};
  int          delivered[4][2];
  int          routed_count[4];
  int          limit_model[4] = '{-1, -1, -1, -1};
  cycle_queue  done_cycles[2];

  function automatic int queue_index(int bus, int stream);
    return 2 * bus + stream;
  endfunction

  function automatic void reset_model();
    foreach (route_model[id]) begin
      route_model[id]    = '0;
      route_previous[id] = '0;
      route_changing[id] = 1'b0;
      planned_counter[id] = 8'd255;
      for (int bus = 0; bus < 4; bus++) begin
        counter_model[bus][id]      = 8'd255;
        counter_write_open[bus][id] = 1'b0;
      end
    end
    foreach (stat_model[i]) begin
      stat_model[i] = 0;
      stat_exact[i] = 1'b1;
    end
    foreach (expect_q[i])
      expect_q[i] = new();
    choices.delete();
  endfunction

  function automatic int bus_profile(bit [31:0] route, int bus);
    case (bus)
      BUS_BB:  return int'(route[5:4]);
      BUS_LOC: return int'(route[7:6]);
      default: return int'(route[9:8]);
    endcase
  endfunction

  function automatic void add_expectation(pdu_record pdu, int bus, int profile, bit optional,
                                          route_choice choice);
    expect_entry entry;
    entry_queue  queue;
    int          held;
    routed_count[bus]++;
    // Slots held by a bus are modelled only where no PDU can leave it
    if (limit_model[bus] >= 0) begin
      held = expect_q[queue_index(bus, STREAM_SW)].items.size()
           + expect_q[queue_index(bus, STREAM_CAN)].items.size();
      if (held >= limit_model[bus]) begin
        stat_model[ST_BB_LIMIT_DROPS + bus - 1]++;
        return;
      end
    end
    if ($test$plusargs("trace"))
      $display("trace: expect PDU %0d serial %0d on %s", pdu.id, pdu.serial, bus_name(bus));
    entry               = new();
    entry.pdu           = pdu;
    entry.bus           = bus;
    entry.profile       = profile;
    entry.optional      = optional || optional_bus[bus];
    entry.choice        = choice;
    entry.decided_cycle = core_cycle;
    queue = expect_q[queue_index(bus, pdu.stream)];
    queue.items.push_back(entry);
  endfunction

  // Verify decision of a complete PDU, in the completion order of its stream
  function automatic void complete_pdu(pdu_record pdu, longint done_cycle);
    bit [31:0]   route;
    bit [7:0]    received;
    bit [7:0]    stored;
    route_choice choice;
    bit [2:0]    union_mask;
    cycle_queue  done;

    pdu.done_cycle = done_cycle;
    if ($test$plusargs("trace"))
      $display("trace: stream %0d PDU %0d serial %0d complete, %0d bytes", pdu.stream, pdu.id,
               pdu.serial, pdu.length());
    done = done_cycles[pdu.stream];
    done.items.push_back(done_cycle);
    stat_model[pdu.stream == STREAM_SW ? ST_SW_PDUS : ST_CAN_PDUS]++;

    if (!pdu_crc_good(pdu.data)) begin
      stat_model[ST_CRC_ERRORS]++;
      return;
    end

    route = route_model[pdu.id];
    if (!route[31] || route[2:0] == 3'b000) begin
      stat_model[ST_NO_ROUTE]++;
      return;
    end

    received = pdu.data[0];
    stored   = counter_model[BUS_RX][pdu.id];
    if (!counter_accepted(stored, received, int'(route[23:16]))) begin
      stat_model[ST_CTR_ERRORS]++;
      return;
    end
    counter_model[BUS_RX][pdu.id] = received;

    // Old or new route while an AHB write meets the lookup
    if (route_changing[pdu.id]) begin
      choice          = new();
      choice.old_mask = route_previous[pdu.id][2:0];
      choice.new_mask = route[2:0];
      choice.pdu      = pdu;
      choices.push_back(choice);
      union_mask = choice.old_mask | choice.new_mask;
      for (int bus = BUS_BB; bus <= BUS_CAN; bus++)
        if (union_mask[bus-1])
          add_expectation(pdu, bus, bus_profile(route, bus), 1'b1, choice);
      return;
    end

    for (int bus = BUS_BB; bus <= BUS_CAN; bus++)
      if (route[bus-1])
        add_expectation(pdu, bus, bus_profile(route, bus), 1'b0, null);
  endfunction

  // ==========================================================================
  // Ingress drivers
  // ==========================================================================

  word_queue  in_queue[2];
  stream_word in_current[2];
  bit         in_driving[2]      = '{1'b0, 1'b0};
  bit         in_ready_seen[2]   = '{1'b0, 1'b0};
  longint     in_words_taken[2]  = '{0, 0};
  longint     in_stall_cycles[2] = '{0, 0};
  bit         stall_watch[2]     = '{1'b0, 1'b0};
  longint     in_last_cycle      = 0;

  function automatic string stream_name(int stream);
    return (stream == STREAM_SW) ? "sw_in_" : "can_in_";
  endfunction

  function automatic void set_stream_pins(int stream, bit valid, stream_word word);
    bit [31:0] data;
    bit        sop;
    bit        eop;
    bit [1:0]  bytes;
    bit [7:0]  pdu;
    bit [7:0]  offset;
    bit        last;

    // Fields that the port must ignore carry noise
    data   = $urandom;
    sop    = 1'($urandom);
    eop    = 1'($urandom);
    bytes  = 2'($urandom);
    pdu    = 8'($urandom);
    offset = 8'($urandom);
    last   = 1'($urandom);
    if (valid) begin
      data = word.data;
      sop  = word.sop;
      eop  = word.eop;
      if (word.eop)
        bytes = word.bytes;
      if (word.sop) begin
        pdu    = word.pdu;
        offset = word.offset;
        last   = word.last;
      end
    end

    if (stream == STREAM_SW) begin
      sw_in_valid  = valid;
      sw_in_data   = data;
      sw_in_sop    = sop;
      sw_in_eop    = eop;
      sw_in_bytes  = bytes;
      sw_in_pdu    = pdu;
      sw_in_offset = offset;
      sw_in_last   = last;
    end else begin
      can_in_valid  = valid;
      can_in_data   = data;
      can_in_sop    = sop;
      can_in_eop    = eop;
      can_in_bytes  = bytes;
      can_in_pdu    = pdu;
      can_in_offset = offset;
      can_in_last   = last;
    end
  endfunction

  function automatic void word_taken(int stream, stream_word word);
    longint done_cycle;
    word.taken_time = $realtime;
    in_words_taken[stream]++;
    in_last_cycle = core_cycle;
    if (word.done_pdu != null) begin
      done_cycle = (stream == STREAM_SW) ? core_cycle : core_edge_after_can_edge();
      complete_pdu(word.done_pdu, done_cycle);
    end
  endfunction

  // Runs at the falling edge. A word driven here is taken at the next rising
  // edge when ready, which only changes at rising edges, is 1 now.
  function automatic void drive_stream(int stream, bit ready_now);
    word_queue queue;
    if (in_driving[stream] && in_ready_seen[stream]) begin
      word_taken(stream, in_current[stream]);
      in_driving[stream] = 1'b0;
    end

    queue = in_queue[stream];
    if (!in_driving[stream] && queue.items.size() > 0) begin
      if (queue.items[0].gap > 0) begin
        queue.items[0].gap--;
      end else begin
        in_current[stream] = queue.items.pop_front();
        in_driving[stream] = 1'b1;
      end
    end

    set_stream_pins(stream, in_driving[stream], in_current[stream]);
    if (in_driving[stream] && !ready_now && stall_watch[stream]) begin
      in_stall_cycles[stream]++;
      if (in_stall_cycles[stream] <= 3)
        $display("note: %s_ready 0 with a word offered at %t", (stream == STREAM_SW) ? "sw_in" : "can_in",
                 $realtime);
    end
    in_ready_seen[stream] = ready_now;
  endfunction

  always @(negedge core_clk)
    drive_stream(STREAM_SW, sw_in_ready);

  always @(negedge can_clk)
    drive_stream(STREAM_CAN, can_in_ready);

  function automatic void flush_stream(int stream);
    in_queue[stream] = new();
    in_driving[stream] = 1'b0;
    in_ready_seen[stream] = 1'b0;
    set_stream_pins(stream, 1'b0, null);
  endfunction

  function automatic bit stream_idle(int stream);
    return !in_driving[stream] && in_queue[stream].items.size() == 0;
  endfunction

  // ==========================================================================
  // Egress monitors
  // ==========================================================================

  class bus_monitor;
    bit        enabled;
    bit        prev_valid;
    bit        prev_taken;
    bit [43:0] prev_word;
    longint    appear_cycle;
    bit        frame_open;
    bit [7:0]  frame_id;
    bit [7:0]  frame_bytes[$];
    longint    frame_start;
    longint    words_taken;
    longint    frames;
    longint    idle_cycles;
    int        ready_mode;
    int        ready_percent;
    int        low_burst;
    int        hold_cycles;
    int        window_idle;
    int        window_starved;
  endclass

  bit rate_window = 1'b0;

  // A PDU whose last word entered 22 or more cycles ago should be leaving
  function automatic bit work_waiting(int bus, longint cycle);
    entry_queue queue;
    for (int stream = 0; stream < 2; stream++) begin
      queue = expect_q[queue_index(bus, stream)];
      if (queue.items.size() > 0 && queue.items[0].pdu.done_cycle + 22 <= cycle)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW    = 2;

  bus_monitor monitor[4];

  initial begin
    for (int bus = 0; bus < 4; bus++) begin
      monitor[bus] = new();
      monitor[bus].ready_percent = 100;
    end
  end

  function automatic string bus_name(int bus);
    case (bus)
      BUS_BB:  return "eth_bb";
      BUS_LOC: return "eth_loc";
      BUS_CAN: return "can_out";
      default: return "rx";
    endcase
  endfunction

  // A one-shot hold takes ready low for some cycles from the first word
  // that appears after it is armed, whatever the mode.
  function automatic bit choose_ready(bus_monitor state, bit valid);
    if (state.hold_cycles > 0 && valid) begin
      state.low_burst   = state.hold_cycles;
      state.hold_cycles = 0;
    end
    if (state.low_burst > 0) begin
      state.low_burst--;
      return 1'b0;
    end
    case (state.ready_mode)
      READY_LOW: return 1'b0;
      READY_RANDOM: begin
        if ($urandom_range(99) < 3) begin
          state.low_burst = $urandom_range(40, 1);
          return 1'b0;
        end
        return $urandom_range(99) < state.ready_percent;
      end
      default: return 1'b1;
    endcase
  endfunction

  function automatic void discard_frame(int bus);
    bus_monitor state;
    state            = monitor[bus];
    state.frame_open = 1'b0;
    state.frame_bytes.delete();
    state.prev_valid = 1'b0;
    state.prev_taken = 1'b0;
  endfunction

  // Counter that an egress unit sends next for this entry, with the value
  // that an AHB write still in flight would give instead.
  function automatic void settle_counter_write(int bus, int id);
    if (counter_write_open[bus][id] && core_cycle > counter_write_deadline[bus][id]) begin
      counter_model[bus][id]      = counter_write_value[bus][id];
      counter_write_open[bus][id] = 1'b0;
    end
  endfunction

  function automatic bit payload_matches(const ref bit [7:0] frame[$], pdu_record pdu);
    if (frame.size() != pdu.data.size())
      return 1'b0;
    for (int i = 1; i < frame.size() - 4; i++)
      if (frame[i] != pdu.data[i])
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic void check_frame_image(int bus, expect_entry entry, bit [7:0] frame[$]);
    bit [7:0] image[$];
    bit [7:0] counter;
    bit [7:0] alternative;
    int       id;

    id = entry.pdu.id;
    settle_counter_write(bus, id);
    counter = next_counter(counter_model[bus][id]);
    if (counter_write_open[bus][id]) begin
      alternative = next_counter(counter_write_value[bus][id]);
      if (frame[0] == alternative && frame[0] != counter) begin
        counter = alternative;
        counter_write_open[bus][id] = 1'b0;
      end
    end
    counter_model[bus][id] = counter;

    egress_image(image, entry.pdu.data, counter, entry.profile);
    if (frame[0] != image[0])
      fail($sformatf("%s PDU %0d (serial %0d): counter %0d, expected %0d", bus_name(bus), id,
                     entry.pdu.serial, frame[0], image[0]));
    for (int i = frame.size() - 4; i < frame.size(); i++)
      if (frame[i] != image[i]) begin
        fail($sformatf("%s PDU %0d (serial %0d, %0d bytes, profile %0d): trailer byte %0d is %02x, expected %02x",
                       bus_name(bus), id, entry.pdu.serial, frame.size(), entry.profile,
                       i, frame[i], image[i]));
        break;
      end
  endfunction

  // Names the first wrong byte against the nearest expected PDU of that ID
  function automatic void report_nearest(int bus, bit [7:0] id, bit [7:0] frame[$]);
    pdu_record  pdu;
    entry_queue queue;
    for (int stream = 0; stream < 2; stream++) begin
      queue = expect_q[queue_index(bus, stream)];
      foreach (queue.items[i]) begin
        pdu = queue.items[i].pdu;
        if (pdu.id != id)
          continue;
        if (pdu.length() != frame.size()) begin
          $display("  expected PDU %0d serial %0d has %0d bytes", id, pdu.serial, pdu.length());
          return;
        end
        for (int b = 1; b < frame.size() - 4; b++)
          if (frame[b] != pdu.data[b]) begin
            $display("  PDU %0d serial %0d: byte %0d is %02x, expected %02x", id, pdu.serial, b,
                     frame[b], pdu.data[b]);
            return;
          end
      end
    end
  endfunction

  function automatic void match_frame(int bus, bit [7:0] id, bit [7:0] frame[$],
                                      longint start_cycle);
    int          found_stream;
    int          found_index;
    expect_entry entry;
    int          latency;
    string       heads;
    entry_queue  queue;

    found_stream = -1;
    found_index  = -1;
    for (int stream = 0; stream < 2 && found_stream < 0; stream++) begin
      queue = expect_q[queue_index(bus, stream)];
      foreach (queue.items[i]) begin
        if (queue.items[i].pdu.id == id && payload_matches(frame, queue.items[i].pdu)) begin
          found_stream = stream;
          found_index  = i;
          break;
        end
        if (!queue.items[i].optional)
          break;
      end
    end

    if (found_stream < 0) begin
      heads = "";
      for (int stream = 0; stream < 2; stream++) begin
        queue = expect_q[queue_index(bus, stream)];
        if (queue.items.size() > 0)
          heads = {heads, $sformatf(" stream %0d head: PDU %0d serial %0d %0d bytes;", stream,
                                    queue.items[0].pdu.id, queue.items[0].pdu.serial,
                                    queue.items[0].pdu.length())};
      end
      fail($sformatf("%s sent PDU %0d (%0d bytes) that is not expected next:%s", bus_name(bus), id,
                     frame.size(), heads));
      report_nearest(bus, id, frame);
      return;
    end

    queue = expect_q[queue_index(bus, found_stream)];
    for (int i = 0; i < found_index; i++)
      void'(queue.items.pop_front());
    entry = queue.items.pop_front();

    if ($test$plusargs("trace"))
      $display("trace: %s sent PDU %0d serial %0d", bus_name(bus), id, entry.pdu.serial);
    check_frame_image(bus, entry, frame);
    entry.pdu.first_word_cycle[bus] = start_cycle;
    delivered[bus][found_stream]++;
    stat_model[ST_BB_SENT + bus - 1]++;

    if (entry.choice != null) begin
      entry.choice.delivered[bus-1] = 1'b1;
    end

    if (record_latency && bus != BUS_CAN) begin
      latency = int'(start_cycle - entry.pdu.done_cycle) - 6;
      $display("latency: stream %0d PDU %0d %0d bytes, port %0d cycles, decision %0d cycles",
               found_stream, id, frame.size(), latency + 6, latency);
      latency_count[found_stream]++;
      if (latency > latency_worst[found_stream])
        latency_worst[found_stream] = latency;
    end
  endfunction

  function automatic void take_word(int bus, bit [43:0] word);
    bus_monitor state;
    bit [31:0]  data;
    bit         sop;
    bit         eop;
    bit [1:0]   bytes;
    bit [7:0]   pdu;
    int         length;

    state = monitor[bus];
    data  = word[31:0];
    sop   = word[32];
    eop   = word[33];
    bytes = word[35:34];
    pdu   = word[43:36];
    state.words_taken++;

    if (sop) begin
      if (state.frame_open)
        fail($sformatf("%s: _sop inside the frame of PDU %0d", bus_name(bus), state.frame_id));
      state.frame_open  = 1'b1;
      state.frame_id    = pdu;
      state.frame_start = state.appear_cycle;
      state.frame_bytes.delete();
    end else if (!state.frame_open) begin
      fail($sformatf("%s: word without _sop (PDU %0d)", bus_name(bus), pdu));
      return;
    end

    if (pdu != state.frame_id)
      fail($sformatf("%s: _pdu %0d inside the frame of PDU %0d", bus_name(bus), pdu, state.frame_id));
    for (int i = 0; i < 4; i++)
      state.frame_bytes.push_back(data[8*i +: 8]);

    if (!eop && state.frame_bytes.size() >= 256) begin
      fail($sformatf("%s: frame of PDU %0d longer than 256 bytes", bus_name(bus), state.frame_id));
      state.frame_open = 1'b0;
      return;
    end

    if (eop) begin
      length = state.frame_bytes.size() - 4 + ((bytes == 2'd0) ? 4 : int'(bytes));
      while (state.frame_bytes.size() > length)
        void'(state.frame_bytes.pop_back());
      state.frame_open = 1'b0;
      state.frames++;
      if (length < 8)
        fail($sformatf("%s: PDU %0d of %0d bytes", bus_name(bus), state.frame_id, length));
      else
        match_frame(bus, state.frame_id, state.frame_bytes, state.frame_start);
    end
  endfunction

  function automatic void monitor_bus(int bus, bit valid, bit [43:0] word, longint cycle);
    bus_monitor state;
    bit         ready;

    state = monitor[bus];
    ready = choose_ready(state, valid && state.enabled);
    case (bus)
      BUS_BB:  eth_bb_ready  = ready;
      BUS_LOC: eth_loc_ready = ready;
      default: can_out_ready = ready;
    endcase

    if (!state.enabled) begin
      state.prev_valid = 1'b0;
      state.prev_taken = 1'b0;
      return;
    end

    if (state.prev_valid && !state.prev_taken) begin
      if (!valid)
        fail($sformatf("%s: _valid fell before the word was taken", bus_name(bus)));
      else if (word != state.prev_word)
        fail($sformatf("%s: word changed before it was taken (%011x to %011x)", bus_name(bus),
                       state.prev_word, word));
    end

    if (valid && (!state.prev_valid || state.prev_taken))
      state.appear_cycle = cycle;
    if (valid && ready)
      take_word(bus, word);
    state.idle_cycles = valid ? 0 : state.idle_cycles + 1;
    if (rate_window && !valid) begin
      state.window_idle++;
      if (work_waiting(bus, cycle))
        state.window_starved++;
    end

    state.prev_valid = valid;
    state.prev_taken = valid && ready;
    state.prev_word  = word;
  endfunction

  always @(negedge core_clk) begin
    monitor_bus(BUS_BB, eth_bb_valid,
                {eth_bb_pdu, eth_bb_bytes, eth_bb_eop, eth_bb_sop, eth_bb_data}, core_cycle);
    monitor_bus(BUS_LOC, eth_loc_valid,
                {eth_loc_pdu, eth_loc_bytes, eth_loc_eop, eth_loc_sop, eth_loc_data}, core_cycle);
  end

  always @(negedge can_clk)
    monitor_bus(BUS_CAN, can_out_valid,
                {can_out_pdu, can_out_bytes, can_out_eop, can_out_sop, can_out_data}, can_cycle);

  // ==========================================================================
  // Quiet ports during resets
  // ==========================================================================

  bit core_quiet = 1'b0;
  bit can_quiet  = 1'b0;

  always @(negedge core_clk) begin
    if (core_quiet) begin
      if (sw_in_ready)
        fail("sw_in_ready is 1 during the core reset or initialisation");
      if (eth_bb_valid)
        fail("eth_bb_valid is 1 during the core reset or initialisation");
      if (eth_loc_valid)
        fail("eth_loc_valid is 1 during the core reset or initialisation");
    end
  end

  // The sweep ends where sw_in_ready rises, which the CAN-FD side may see
  // before the bench clears core_quiet.
  always @(negedge can_clk) begin
    if (core_quiet && !sw_in_ready) begin
      if (can_in_ready)
        fail("can_in_ready is 1 during the core reset or initialisation");
      if (can_out_valid)
        fail("can_out_valid is 1 during the core reset or initialisation");
    end
    if (can_quiet) begin
      if (can_in_ready)
        fail("can_in_ready is 1 during the CAN-FD reset");
      if (can_out_valid)
        fail("can_out_valid is 1 during the CAN-FD reset");
    end
  end

  // ==========================================================================
  // AHB-Lite master
  // ==========================================================================

  localparam int AHB_OKAY    = 0;
  localparam int AHB_ERROR   = 1;
  localparam int AHB_ABORTED = 2;

  // Every transfer crosses into core_clk and back, so one that the slave
  // completes with OKAY has at least this many wait states.
  localparam int AHB_MIN_WAITS = 6;

  bit ahb_busy = 1'b0;
  int ahb_last_cycles;
  int ahb_okay_count         = 0;
  int ahb_fewest_waits       = 1 << 30;
  int ahb_fewest_error_waits = 1 << 30;

  function automatic void check_ahb_waits(bit [15:0] address, int waits);
    ahb_okay_count++;
    if (waits < ahb_fewest_waits)
      ahb_fewest_waits = waits;
    if (waits < AHB_MIN_WAITS)
      fail($sformatf("AHB %04x: OKAY after %0d wait states, expected at least %0d", address, waits,
                     AHB_MIN_WAITS));
  endfunction

  function automatic void ahb_idle_pins();
    hsel   = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hsize  = 3'd2;
    haddr  = 16'($urandom);
  endfunction

  class ahb_request;
    bit        write;
    bit [15:0] address;
    bit [31:0] wdata;
    bit [2:0]  size;
    bit        start_now;
    bit [31:0] rdata;
    int        response;
    bit        done;
  endclass

  ahb_request ahb_queue[$];
  event       ahb_kick;
  event       ahb_finished;

  // One transfer from the address phase to its response. The falling edge
  // that sees hreadyout at 1 precedes the rising edge that ends the phase.
  task automatic ahb_execute(ahb_request request);
    int  waits;
    bit  error_first;

    while (ahb_busy)
      @(negedge hclk);
    ahb_busy = 1'b1;
    if (!request.start_now)
      @(negedge hclk);

    request.rdata    = '0;
    request.response = AHB_ABORTED;
    hsel   = 1'b1;
    haddr  = request.address;
    htrans = 2'b10;
    hwrite = request.write;
    hsize  = request.size;

    waits = 0;
    while (hreadyout !== 1'b1 && hresetn) begin
      @(negedge hclk);
      if (++waits > 4000) begin
        fail($sformatf("AHB address phase to %04x not accepted", request.address));
        break;
      end
    end

    if (hresetn && waits <= 4000) begin
      @(negedge hclk);
      ahb_idle_pins();
      hwdata      = request.write ? request.wdata : 32'($urandom);
      waits       = 0;
      error_first = 1'b0;
      forever begin
        if (!hresetn)
          break;
        if (hreadyout) begin
          if (hresp && !error_first)
            fail($sformatf("AHB %04x: ERROR response without its first cycle", request.address));
          if (!hresp && error_first)
            fail($sformatf("AHB %04x: ERROR response ended as OKAY", request.address));
          request.rdata    = hrdata;
          request.response = hresp ? AHB_ERROR : AHB_OKAY;
          if (!hresp)
            check_ahb_waits(request.address, waits);
          else if (waits < ahb_fewest_error_waits)
            ahb_fewest_error_waits = waits;
          break;
        end
        if (error_first)
          fail($sformatf("AHB %04x: ERROR response longer than two cycles", request.address));
        error_first = hresp;
        @(negedge hclk);
        if (++waits > 4000) begin
          fail($sformatf("AHB %04x: no response", request.address));
          break;
        end
      end
    end

    ahb_last_cycles = waits + 1;
    if (!hresetn)
      ahb_idle_pins();
    ahb_busy = 1'b0;
  endtask

  // Every transfer runs in this one process, which keeps the bench small
  // because the simulator copies a task into each place that calls it.
  initial begin
    ahb_request request;
    forever begin
      while (ahb_queue.size() == 0)
        @(ahb_kick);
      request = ahb_queue.pop_front();
      ahb_execute(request);
      request.done = 1'b1;
      -> ahb_finished;
    end
  end

  task automatic ahb_transfer(input bit write, input bit [15:0] address, input bit [31:0] wdata,
                              input bit [2:0] size, output bit [31:0] rdata, output int response,
                              input bit start_now = 1'b0);
    ahb_request request;
    request           = new();
    request.write     = write;
    request.address   = address;
    request.wdata     = wdata;
    request.size      = size;
    request.start_now = start_now;
    ahb_queue.push_back(request);
    -> ahb_kick;
    while (!request.done)
      @(ahb_finished);
    rdata    = request.rdata;
    response = request.response;
  endtask

  task automatic ahb_read(input bit [15:0] address, output bit [31:0] data);
    int response;
    ahb_transfer(1'b0, address, '0, 3'd2, data, response);
    if (response != AHB_OKAY)
      fail($sformatf("AHB read of %04x: response %0d", address, response));
  endtask

  task automatic ahb_write(input bit [15:0] address, input bit [31:0] data);
    bit [31:0] unused;
    int        response;
    ahb_transfer(1'b1, address, data, 3'd2, unused, response);
    if (response != AHB_OKAY)
      fail($sformatf("AHB write of %04x: response %0d", address, response));
  endtask

  task automatic ahb_expect(input bit [15:0] address, input bit [31:0] expected,
                            input bit [31:0] mask = 32'hFFFF_FFFF, input string what = "");
    bit [31:0] data;
    ahb_read(address, data);
    if ((data & mask) != (expected & mask))
      fail($sformatf("AHB %04x %s: read %08x, expected %08x (mask %08x)", address, what, data,
                     expected, mask));
  endtask

  task automatic ahb_expect_error(input bit write, input bit [15:0] address,
                                  input bit [2:0] size = 3'd2);
    bit [31:0] data;
    int        response;
    ahb_transfer(write, address, 32'hDEAD_BEEF, size, data, response);
    if (response != AHB_ERROR)
      fail($sformatf("AHB %s of %04x size %0d: response %0d, expected ERROR",
                     write ? "write" : "read", address, size, response));
  endtask

  // Back-to-back transfers, each address phase in the data phase of the one before
  task automatic ahb_pipeline(input bit write[$], input bit [15:0] address[$],
                              input bit [31:0] wdata[$], output bit [31:0] rdata[$],
                              output int response[$]);
    int count;
    int waits;
    count = address.size();
    rdata.delete();
    response.delete();
    while (ahb_busy)
      @(negedge hclk);
    ahb_busy = 1'b1;
    @(negedge hclk);
    for (int i = 0; i <= count; i++) begin
      if (i < count) begin
        hsel   = 1'b1;
        haddr  = address[i];
        htrans = (i == 0) ? 2'b10 : 2'b11;
        hwrite = write[i];
        hsize  = 3'd2;
      end else begin
        ahb_idle_pins();
      end
      if (i > 0)
        hwdata = write[i-1] ? wdata[i-1] : 32'($urandom);
      waits = 0;
      while (hreadyout !== 1'b1) begin
        @(negedge hclk);
        if (++waits > 4000) begin
          fail("AHB pipelined transfer: no response");
          break;
        end
      end
      if (i > 0) begin
        rdata.push_back(hrdata);
        response.push_back(hresp ? AHB_ERROR : AHB_OKAY);
        if (!hresp)
          check_ahb_waits(address[i-1], waits);
      end
      @(negedge hclk);
    end
    ahb_busy = 1'b0;
  endtask

  // ==========================================================================
  // Register and table helpers
  // ==========================================================================

  task automatic write_route(int id, bit [31:0] entry);
    ahb_write(route_address(id), entry);
    route_model[id] = entry;
  endtask

  task automatic write_counter(int id, int bus, bit [7:0] value);
    ahb_write(counter_address(id, bus), {24'h0, value});
    counter_model[bus][id] = value;
    if (bus == BUS_RX)
      planned_counter[id] = value;
  endtask

  task automatic read_statistics();
    bit [31:0] data;
    for (int i = 0; i < STAT_COUNT; i++) begin
      ahb_read(REG_STATS + 16'(4 * i), data);
      stat_read[i] = int'(data[15:0]);
    end
  endtask

  task automatic check_statistics(string when);
    read_statistics();
    for (int i = 0; i < STAT_COUNT; i++)
      if (stat_exact[i] && stat_read[i] != (stat_model[i] & 16'hFFFF))
        fail($sformatf("%s: %s is %0d, expected %0d", when, stat_name(i), stat_read[i],
                       stat_model[i] & 16'hFFFF));
  endtask

  // Dropped PDUs may return their slots some time after the buses fall
  // idle, so STATUS is read until it shows 32 free slots, for at most
  // 2,000 cycles, far less than any age limit in use.
  task automatic check_idle_status(string when);
    bit [31:0] data;
    longint    start;
    start = core_cycle;
    forever begin
      ahb_read(REG_STATUS, data);
      if (data[0] && data[13:8] == 6'd32)
        break;
      if (core_cycle - start > 2000) begin
        fail($sformatf("%s: STATUS is %08x after 2,000 idle cycles, expected done and 32 free slots",
                       when, data));
        break;
      end
    end
    if (core_cycle - start > 100)
      $display("note: %s: 32 free slots %0d cycles after the drain", when, core_cycle - start);
  endtask

  task automatic check_counters(bit [7:0] ids[$]);
    foreach (ids[i])
      for (int bus = 0; bus < 4; bus++) begin
        settle_counter_write(bus, ids[i]);
        if (!counter_write_open[bus][ids[i]])
          ahb_expect(counter_address(ids[i], bus), {24'h0, counter_model[bus][ids[i]]}, 32'h0000_00FF,
                     $sformatf("counter of PDU %0d bus %0d", ids[i], bus));
      end
  endtask

  // ==========================================================================
  // Traffic generation
  // ==========================================================================


  bit            traffic_stop[2]   = '{1'b0, 1'b0};
  bit            traffic_finish[2] = '{1'b0, 1'b0};
  config_queue   traffic_queue[2];
  event          traffic_kick;
  event          traffic_finished;

  function automatic pdu_record new_pdu(int stream, bit [7:0] id, int length, bit [7:0] counter);
    pdu_record pdu;
    pdu = new(pdu_serial++, stream, id);
    build_pdu(pdu.data, length, counter);
    return pdu;
  endfunction

  // Counter byte that the receive rule accepts after the last one planned
  function automatic bit [7:0] choose_counter(bit [7:0] id);
    int window;
    bit [7:0] value;
    window = int'(route_model[id][23:16]);
    if (planned_counter[id] == 8'd255 || window == 0)
      value = 8'($urandom_range(254));
    else
      value = counter_ahead(planned_counter[id], $urandom_range((window < 3) ? window : 3, 1));
    planned_counter[id] = value;
    return value;
  endfunction

  // Queues the words of one segment (offset and length in bytes)
  function automatic void push_segment(int stream, pdu_record pdu, int offset, int length,
                                       bit last, int gap, bit completes, int max_words = 64,
                                       int word_gap = 0);
    stream_word word;
    word_queue  queue;
    int         words;
    int         index;
    words = (length + 3) / 4;
    for (int w = 0; w < words && w < max_words; w++) begin
      word = new();
      for (int b = 0; b < 4; b++) begin
        index = offset + 4 * w + b;
        word.data[8*b +: 8] = (index < pdu.data.size()) ? pdu.data[index] : 8'($urandom);
      end
      word.sop    = (w == 0);
      word.eop    = (w == words - 1);
      word.bytes  = 2'(length % 4);
      word.pdu    = pdu.id;
      word.offset = 8'(offset);
      word.last   = last;
      word.gap    = (w == 0) ? gap : word_gap;
      if (completes && w == words - 1)
        word.done_pdu = pdu;
      queue = in_queue[stream];
      queue.items.push_back(word);
    end
  endfunction

  function automatic void shuffle_ints(ref int values[$]);
    int j;
    int swap;
    for (int i = values.size() - 1; i > 0; i--) begin
      j = $urandom_range(i);
      swap      = values[i];
      values[i] = values[j];
      values[j] = swap;
    end
  endfunction

  // Splits a PDU into segments on word boundaries, in a random order
  function automatic void plan_segments(int length, int max_segments, ref int offsets[$],
                                        ref int lengths[$]);
    int words;
    int count;
    int cuts[$];
    int bounds[$];
    int order[$];
    words = (length + 3) / 4;
    count = $urandom_range((max_segments < words) ? max_segments : words, 1);
    for (int i = 1; i < words; i++)
      cuts.push_back(i);
    shuffle_ints(cuts);
    bounds.push_back(0);
    for (int i = 0; i < count - 1; i++)
      bounds.push_back(4 * cuts[i]);
    bounds.sort();
    bounds.push_back(length);
    for (int i = 0; i < count; i++)
      order.push_back(i);
    shuffle_ints(order);
    offsets.delete();
    lengths.delete();
    foreach (order[i]) begin
      offsets.push_back(bounds[order[i]]);
      lengths.push_back(bounds[order[i] + 1] - bounds[order[i]]);
    end
  endfunction

  class open_pdu;
    pdu_record pdu;
    int        offsets[$];
    int        lengths[$];
  endclass

  task automatic wait_stream_cycle(int stream);
    if (stream == STREAM_SW)
      @(negedge core_clk);
    else
      @(negedge can_clk);
  endtask

  task automatic run_traffic(traffic_config config_);
    open_pdu  active[$];
    open_pdu  item;
    int       made;
    int       pick;
    int       length;
    int       id_index;
    bit [7:0] id;
    int       gap;
    int       stream;

    stream   = config_.stream;
    made     = 0;
    id_index = 0;
    while (((made < config_.count && !traffic_finish[stream]) || active.size() > 0)
           && !traffic_stop[stream]) begin
      while (active.size() < config_.interleave && made < config_.count && !traffic_finish[stream]) begin
        if (config_.unique_ids) begin
          if (config_.ids.size() == 0) begin
            fail("traffic: PDU IDs used up");
            return;
          end
          id = config_.ids.pop_front();
        end else begin
          id = config_.ids[id_index];
          id_index = (id_index + 1) % config_.ids.size();
        end
        if (made < config_.first_lengths.size())
          length = config_.first_lengths[made];
        else
          length = $urandom_range(config_.max_length, config_.min_length);
        item     = new();
        item.pdu = new_pdu(stream, id, length, choose_counter(id));
        plan_segments(length, config_.max_segments, item.offsets, item.lengths);
        active.push_back(item);
        made++;
      end

      while (in_queue[stream].items.size() >= config_.fill_limit && !traffic_stop[stream])
        wait_stream_cycle(stream);
      if (traffic_stop[stream])
        break;

      pick = $urandom_range(active.size() - 1);
      item = active[pick];
      gap  = ($urandom_range(99) < config_.gap_percent) ? $urandom_range(config_.gap_max, 1) : 0;
      push_segment(stream, item.pdu, item.offsets[0], item.lengths[0],
                   item.offsets[0] + item.lengths[0] == item.pdu.length(), gap,
                   item.offsets.size() == 1);
      void'(item.offsets.pop_front());
      void'(item.lengths.pop_front());
      if (item.offsets.size() == 0) begin
        active.delete(pick);
      end
    end
  endtask

  task automatic traffic_server(int stream);
    traffic_config config_;
    config_queue   queue;
    wait (initialised);
    queue = traffic_queue[stream];
    forever begin
      while (queue.items.size() == 0)
        @(traffic_kick);
      config_ = queue.items.pop_front();
      run_traffic(config_);
      config_.done = 1'b1;
      -> traffic_finished;
    end
  endtask

  initial begin
    for (int stream = 0; stream < 2; stream++)
      fork
        automatic int server_stream = stream;
        traffic_server(server_stream);
      join_none
  end

  task automatic start_traffic(traffic_config config_);
    config_queue queue;
    config_.done = 1'b0;
    queue = traffic_queue[config_.stream];
    queue.items.push_back(config_);
    -> traffic_kick;
  endtask

  task automatic wait_traffic(traffic_config config_);
    while (!config_.done)
      @(traffic_finished);
  endtask

  // Sends one PDU alone, segments back to back, and returns its record
  task automatic send_pdu(int stream, bit [7:0] id, int length, int max_segments,
                          output pdu_record pdu, input int segment_gap = 0);
    int offsets[$];
    int lengths[$];
    pdu = new_pdu(stream, id, length, choose_counter(id));
    plan_segments(length, max_segments, offsets, lengths);
    foreach (offsets[i])
      push_segment(stream, pdu, offsets[i], lengths[i], offsets[i] + lengths[i] == length,
                   (i == 0) ? 0 : segment_gap, i == offsets.size() - 1);
  endtask

  task automatic wait_streams_idle();
    while (!stream_idle(STREAM_SW) || !stream_idle(STREAM_CAN))
      @(negedge core_clk);
  endtask

  function automatic int mandatory_pending();
    int         count;
    entry_queue queue;
    count = 0;
    foreach (expect_q[q]) begin
      queue = expect_q[q];
      foreach (queue.items[i])
        if (!queue.items[i].optional)
          count++;
    end
    return count;
  endfunction

  // Waits for the inputs to drain and the egress buses to stay idle, then
  // takes whatever optional expectations are left as dropped.
  string drain_when;
  int    drain_limit;
  bit    drain_busy = 1'b0;
  event  drain_kick;
  event  drain_finished;

  task automatic wait_drained(string when, int limit = 20000);
    drain_when  = when;
    drain_limit = limit;
    drain_busy  = 1'b1;
    -> drain_kick;
    while (drain_busy)
      @(drain_finished);
  endtask

  initial begin
    forever begin
      while (!drain_busy)
        @(drain_kick);
      drain_execute(drain_when, drain_limit);
      drain_busy = 1'b0;
      -> drain_finished;
    end
  end

  task automatic drain_execute(string when, int limit);
    longint     start;
    bit         quiet;
    entry_queue queue;
    start = core_cycle;
    forever begin
      @(negedge core_clk);
      quiet = stream_idle(STREAM_SW) && stream_idle(STREAM_CAN) && mandatory_pending() == 0
              && core_cycle - in_last_cycle >= 48;
      for (int bus = BUS_BB; bus <= BUS_CAN; bus++)
        quiet &= !monitor[bus].frame_open && monitor[bus].idle_cycles >= 48;
      if (quiet)
        break;
      if (core_cycle - start > limit) begin
        fail($sformatf("%s: traffic did not drain in %0d cycles, %0d PDUs still expected",
                       when, limit, mandatory_pending()));
        foreach (expect_q[q]) begin
          queue = expect_q[q];
          foreach (queue.items[i])
            if (!queue.items[i].optional && i < 4)
              $display("  missing on %s: PDU %0d serial %0d, %0d bytes, decided at cycle %0d",
                       bus_name(queue.items[i].bus), queue.items[i].pdu.id,
                       queue.items[i].pdu.serial, queue.items[i].pdu.length(),
                       queue.items[i].decided_cycle);
        end
        break;
      end
    end
    foreach (expect_q[q])
      expect_q[q] = new();
    foreach (choices[i])
      if (choices[i].delivered != choices[i].old_mask && choices[i].delivered != choices[i].new_mask)
        fail($sformatf("%s: PDU %0d serial %0d went to buses %03b, neither route %03b nor %03b",
                       when, choices[i].pdu.id, choices[i].pdu.serial, choices[i].delivered,
                       choices[i].old_mask, choices[i].new_mask));
    choices.delete();
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  // Waits for the initialisation sweep by polling STATUS[0]. Transfers in
  // the first cycles after the release may still see the core in reset.
  task automatic wait_initialised(realtime release_time);
    bit [31:0] data;
    int        response;
    int        polls;
    int        served;
    polls  = 0;
    served = 0;
    forever begin
      ahb_transfer(1'b0, REG_STATUS, '0, 3'd2, data, response);
      if (response == AHB_ERROR && $realtime - release_time > 16 * HCLK_PERIOD)
        fail("STATUS read answered ERROR after the core reset ended");
      if (response == AHB_OKAY && data[0])
        break;
      if (response == AHB_OKAY)
        served++;
      if (++polls > 400) begin
        fail("STATUS[0] never set after the core reset");
        break;
      end
    end
    if (served == 0)
      fail("no STATUS read was served during the initialisation sweep");
  endtask

  // Ready must stay 0 for the sweep and rise right after it
  task automatic watch_ready_rise();
    longint release_cycle;
    longint cycles;
    release_cycle = core_cycle;
    while (!sw_in_ready && core_cycle - release_cycle < 1300)
      @(negedge core_clk);
    cycles = core_cycle - release_cycle;
    core_quiet = 1'b0;
    if (!sw_in_ready)
      fail("sw_in_ready still 0 1300 cycles after the core reset");
    else if (cycles < 1024 || cycles > 1040)
      fail($sformatf("sw_in_ready rose %0d cycles after the core reset ended, expected the 1,024-cycle sweep and at most 16 more",
                     cycles));
  endtask

  task automatic power_on_reset();
    realtime release_time;
    #1.0;
    core_rst_n = 1'b0;
    can_rst_n  = 1'b0;
    hresetn    = 1'b0;
    core_quiet = 1'b1;
    can_quiet  = 1'b1;
    for (int bus = BUS_BB; bus <= BUS_CAN; bus++)
      monitor[bus].enabled = 1'b1;
    #241.3;
    hresetn = 1'b1;
    #17.9;
    can_rst_n = 1'b1;
    can_quiet = 1'b0;
    #23.1;
    core_rst_n = 1'b1;
    release_time = $realtime;
    reset_model();
    fork
      watch_ready_rise();
      wait_initialised(release_time);
    join
  endtask

  // ==========================================================================
  // Test: sustained workload
  // ==========================================================================

  // Sets every ID of a list to the same route
  task automatic route_ids(bit [7:0] ids[$], bit [31:0] entry);
    foreach (ids[i])
      write_route(ids[i], entry);
  endtask

  function automatic void id_range(ref bit [7:0] ids[$], input int first, input int count);
    ids.delete();
    for (int i = first; i < first + count; i++)
      ids.push_back(8'(i));
  endfunction

  // Words per cycle on sw_in_, eth_bb_ and eth_loc_ over a window that
  // opens now, printed as figures with the name part given. Each must be
  // one word per cycle.
  task automatic measure_rates(string infix, string what, int cycles);
    longint start_cycle;
    longint start_words[3];
    real    rates[3];
    string  names[3] = '{"sw_in", "eth_bb", "eth_loc"};

    start_cycle    = core_cycle;
    start_words[0] = in_words_taken[STREAM_SW];
    start_words[1] = monitor[BUS_BB].words_taken;
    start_words[2] = monitor[BUS_LOC].words_taken;
    for (int bus = BUS_BB; bus <= BUS_LOC; bus++) begin
      monitor[bus].window_idle    = 0;
      monitor[bus].window_starved = 0;
    end
    rate_window = 1'b1;
    repeat (cycles) @(negedge core_clk);
    rate_window = 1'b0;

    for (int bus = BUS_BB; bus <= BUS_LOC; bus++)
      $display("note: %s idle in %0d cycles of the window, %0d of them with a PDU complete for 22 cycles",
               bus_name(bus), monitor[bus].window_idle, monitor[bus].window_starved);
    rates[0] = real'(in_words_taken[STREAM_SW] - start_words[0]) / real'(core_cycle - start_cycle);
    rates[1] = real'(monitor[BUS_BB].words_taken - start_words[1]) / real'(core_cycle - start_cycle);
    rates[2] = real'(monitor[BUS_LOC].words_taken - start_words[2]) / real'(core_cycle - start_cycle);
    foreach (rates[i])
      $display("FIGURE %s%s_words_per_cycle %0.4f", names[i], infix, rates[i]);
    foreach (rates[i])
      if (rates[i] < 1.0)
        fail($sformatf("%s carried %0.4f words per cycle with %s, expected 1.0", names[i], rates[i],
                       what));
  endtask

  task automatic test_workload();
    traffic_config config_;
    longint        idle_words;
    realtime       full_start;
    realtime       full_end;
    realtime       idle_start;
    bit [7:0]      ids[$];

    id_range(ids, 0, 48);
    route_ids(ids, route_entry(MASK_BB | MASK_LOC, 0, 0, 0, 4));

    // PDUs follow one another, each in shuffled segments, so a PDU completes
    // as its own last word enters. The first is the longest and the rest are
    // at most 240 bytes, so an egress that starts each PDU within the port
    // latency never waits for the next one.
    config_               = new();
    config_.stream        = STREAM_SW;
    config_.count         = 1000;
    config_.min_length    = 16;
    config_.max_length    = 240;
    config_.max_segments  = 4;
    config_.ids           = ids;
    config_.first_lengths = '{256};
    stall_watch[STREAM_SW] = 1'b1;
    start_traffic(config_);

    // Steady window of 4,096 cycles that starts 600 cycles after the first
    // word and ends while the input still runs
    while (in_words_taken[STREAM_SW] == 0)
      @(negedge core_clk);
    repeat (600) @(negedge core_clk);
    full_start = $realtime;
    measure_rates("", "the workload", 4096);
    full_end   = $realtime;
    $display("FIGURE full_start_ns %0.1f", full_start);
    $display("FIGURE full_end_ns %0.1f", full_end);

    // Open PDUs are completed, so that none holds a slot afterwards
    repeat (800) @(negedge core_clk);
    traffic_finish[STREAM_SW] = 1'b1;
    wait_traffic(config_);
    wait_streams_idle();
    stall_watch[STREAM_SW] = 1'b0;
    if (in_stall_cycles[STREAM_SW] != 0)
      fail($sformatf("sw_in_ready was 0 in %0d cycles of the full-rate workload",
                     in_stall_cycles[STREAM_SW]));
    wait_drained("workload");

    // Idle window with no port or bus activity
    idle_start     = $realtime;
    idle_words     = monitor[BUS_BB].words_taken + monitor[BUS_LOC].words_taken;
    repeat (2500) @(negedge core_clk);
    $display("FIGURE idle_start_ns %0.1f", idle_start);
    $display("FIGURE idle_end_ns %0.1f", $realtime);
    if (monitor[BUS_BB].words_taken + monitor[BUS_LOC].words_taken != idle_words)
      fail("egress words in the idle window");

    check_statistics("workload");
    check_idle_status("workload");
    check_counters({8'd0, 8'd17, 8'd47});
  endtask

  // ==========================================================================
  // Test: uncontended latency and isolated PDUs
  // ==========================================================================

  // Decision edge of an isolated sw_in_ PDU (specification 3.4), and the
  // exact decision-to-port time of an idle Ethernet bus (manual 4.1)
  localparam int SW_DECISION_EDGE   = 13;
  localparam int DECISION_TO_EGRESS = 6;
  localparam int DECISION_LIMIT     = 16;

  // First word of an isolated PDU on each idle Ethernet bus of its route.
  // A sw_in_ PDU must appear exactly at its decision edge plus 6. The
  // decision of a can_in_ PDU is not seen at a port, so its first word
  // must lie in the window that the limit leaves, and where it goes to both
  // buses, both see it on one edge.
  function automatic void check_first_word(pdu_record pdu, bit [2:0] mask);
    longint port;
    for (int bus = BUS_BB; bus <= BUS_LOC; bus++) begin
      if (!mask[bus-1])
        continue;
      if (pdu.first_word_cycle[bus] < 0) begin
        fail($sformatf("%s: isolated PDU %0d serial %0d never started", bus_name(bus), pdu.id,
                       pdu.serial));
        continue;
      end
      port = pdu.first_word_cycle[bus] - pdu.done_cycle;
      if (pdu.stream == STREAM_SW && port != SW_DECISION_EDGE + DECISION_TO_EGRESS)
        fail($sformatf("%s: sw_in_ PDU %0d serial %0d started %0d cycles after its last word, expected exactly %0d (decision at edge %0d, then %0d cycles)",
                       bus_name(bus), pdu.id, pdu.serial, port, SW_DECISION_EDGE + DECISION_TO_EGRESS,
                       SW_DECISION_EDGE, DECISION_TO_EGRESS));
      if (pdu.stream == STREAM_CAN && (port < SW_DECISION_EDGE + DECISION_TO_EGRESS
                                       || port > DECISION_LIMIT + DECISION_TO_EGRESS))
        fail($sformatf("%s: can_in_ PDU %0d serial %0d started %0d cycles after its last word, expected %0d to %0d",
                       bus_name(bus), pdu.id, pdu.serial, port, SW_DECISION_EDGE + DECISION_TO_EGRESS,
                       DECISION_LIMIT + DECISION_TO_EGRESS));
    end
    if (mask[1:0] == 2'b11 && pdu.first_word_cycle[BUS_BB] >= 0 && pdu.first_word_cycle[BUS_LOC] >= 0
        && pdu.first_word_cycle[BUS_BB] != pdu.first_word_cycle[BUS_LOC])
      fail($sformatf("PDU %0d serial %0d to both idle Ethernet buses started at cycle %0d on eth_bb and %0d on eth_loc, expected one edge, %0d cycles after its decision",
                     pdu.id, pdu.serial, pdu.first_word_cycle[BUS_BB], pdu.first_word_cycle[BUS_LOC],
                     DECISION_TO_EGRESS));
  endfunction

  // Isolated PDUs, each alone on the block, with idle gaps far longer than
  // a region takes to stop. Some have an idle gap between their segments
  // as well. The first 48 go to eth_bb only, the last 16 to both Ethernet
  // buses.
  task automatic test_latency();
    bit [7:0]  sw_ids[$];
    bit [7:0]  can_ids[$];
    pdu_record pdu;
    int        lengths[8] = '{8, 16, 36, 64, 100, 128, 200, 256};
    int        stream;
    int        length;
    int        worst;
    bit [2:0]  mask;

    id_range(sw_ids, 0, 32);
    id_range(can_ids, 100, 32);
    foreach (sw_ids[i]) begin
      mask = (i < 24) ? MASK_BB : (MASK_BB | MASK_LOC);
      write_route(sw_ids[i], route_entry(mask, i % 4, (i + 2) % 4, 0, 4));
    end
    foreach (can_ids[i]) begin
      mask = (i < 24) ? MASK_BB : (MASK_BB | MASK_LOC);
      write_route(can_ids[i], route_entry(mask, (i + 1) % 4, (i + 3) % 4, 0, 4));
    end

    record_latency = 1'b1;
    for (int i = 0; i < 64; i++) begin
      stream = i % 2;
      length = (i < 16) ? lengths[(i / 2 + 3 * stream) % 8] : $urandom_range(256, 8);
      repeat (220) @(negedge core_clk);
      send_pdu(stream, (stream == STREAM_SW) ? sw_ids[i/2] : can_ids[i/2], length, 3, pdu,
               (i % 3 == 2) ? 60 : 0);
      wait_drained("isolated PDUs", 4000);
      check_first_word(pdu, route_model[pdu.id][2:0]);
      if (i % 8 == 7)
        check_idle_status($sformatf("after %0d isolated PDUs", i + 1));
    end
    record_latency = 1'b0;

    worst = (latency_worst[0] > latency_worst[1]) ? latency_worst[0] : latency_worst[1];
    $display("FIGURE verify_latency_cycles %0d", worst);
    $display("FIGURE verify_latency_sw_cycles %0d", latency_worst[0]);
    $display("FIGURE verify_latency_can_cycles %0d", latency_worst[1]);
    if (latency_count[0] != 40 || latency_count[1] != 40)
      fail($sformatf("latency measured on %0d and %0d frames, expected 40 of each", latency_count[0],
                     latency_count[1]));
    if (worst > DECISION_LIMIT)
      fail($sformatf("verify decision %0d cycles after the last word, limit %0d", worst, DECISION_LIMIT));

    check_statistics("isolated PDUs");
    check_idle_status("isolated PDUs");
    check_counters({8'd0, 8'd23, 8'd31, 8'd100, 8'd123, 8'd131});
  endtask

  // ==========================================================================
  // Tests: resets in mid-traffic
  // ==========================================================================

  function automatic traffic_config moderate_traffic(int stream, int count, bit [7:0] ids[$],
                                                     bit unique_ids);
    traffic_config config_;
    config_            = new();
    config_.stream     = stream;
    config_.count      = count;
    config_.ids        = ids;
    config_.unique_ids = unique_ids;
    config_.gap_percent = 100;
    if (stream == STREAM_SW) begin
      config_.min_length   = 16;
      config_.max_length   = 128;
      config_.max_segments = 3;
      config_.interleave   = 2;
      config_.gap_max      = 10;
    end else begin
      config_.min_length   = 16;
      config_.max_length   = 160;
      config_.max_segments = 1;
      config_.gap_max      = 6;
    end
    return config_;
  endfunction

  task automatic test_reset_core();
    bit [7:0]      ids[$];
    pdu_record     first_pdu[2];
    bit [31:0]     route_five;
    realtime       release_time;
    longint        assert_cycle;
    longint        first_sw_words;
    longint        first_can_words;

    route_five = route_entry(MASK_BB | MASK_LOC, 0, 1, 0, 4);
    id_range(ids, 0, 32);
    route_ids(ids, route_five);
    id_range(ids, 128, 32);
    route_ids(ids, route_entry(MASK_LOC | MASK_CAN, 0, 2, 3, 4));
    ahb_write(REG_AGE_LIMIT, 32'h0000_0033);
    ahb_write(REG_BUS_LIMIT, 32'h0008_1818);
    ahb_write(REG_EGRESS_TIMEOUT, 32'h0000_0123);

    id_range(ids, 0, 32);
    start_traffic(moderate_traffic(STREAM_SW, 400, ids, 1'b0));
    id_range(ids, 128, 32);
    start_traffic(moderate_traffic(STREAM_CAN, 200, ids, 1'b0));
    repeat ($urandom_range(900, 600)) @(negedge core_clk);

    // A table read in flight when the reset arrives must still end
    fork
      begin
        bit [31:0] data;
        int        response;
        ahb_transfer(1'b0, route_address(5), '0, 3'd2, data, response);
        if (response == AHB_OKAY && data != route_five)
          fail($sformatf("route read across the core reset returned %08x", data));
      end
    join_none
    repeat (2) @(negedge hclk);
    #($urandom_range(900, 100) / 100.0);

    core_rst_n   = 1'b0;
    $display("note: core_rst_n asserted at %t", $realtime);
    core_quiet   = 1'b1;
    assert_cycle = core_cycle;
    traffic_stop = '{1'b1, 1'b1};
    flush_stream(STREAM_SW);
    flush_stream(STREAM_CAN);
    for (int bus = BUS_BB; bus <= BUS_CAN; bus++)
      discard_frame(bus);
    reset_model();

    // Every transfer while the core is in reset gets ERROR and has no effect
    while (ahb_busy)
      @(negedge hclk);
    repeat (6) @(negedge hclk);
    ahb_expect_error(1'b0, REG_STATUS);
    ahb_expect_error(1'b1, REG_AGE_LIMIT);
    ahb_expect_error(1'b0, route_address(5));
    while (core_cycle - assert_cycle < 60)
      @(negedge core_clk);

    // Words offered from inside the reset are taken in the first cycle after the sweep
    traffic_stop = '{1'b0, 1'b0};
    send_pdu(STREAM_SW, 8'd3, 16, 1, first_pdu[STREAM_SW]);
    send_pdu(STREAM_CAN, 8'd130, 16, 1, first_pdu[STREAM_CAN]);
    first_can_words = in_words_taken[STREAM_CAN];
    #($urandom_range(900, 100) / 100.0);
    core_rst_n   = 1'b1;
    $display("note: core_rst_n released at %t", $realtime);
    release_time = $realtime;

    fork
      watch_ready_rise();
      wait_initialised(release_time);
      begin
        repeat (40) @(negedge hclk);
        ahb_expect(route_address(5), 32'h0, 32'hFFFF_FFFF, "route read during the sweep");
      end
      begin
        while (!sw_in_ready)
          @(negedge core_clk);
        first_sw_words = in_words_taken[STREAM_SW];
        if (!in_driving[STREAM_SW])
          fail("no sw_in_ word offered when the sweep ended");
        repeat (2) @(negedge core_clk);
        if (in_words_taken[STREAM_SW] == first_sw_words)
          fail("first sw_in_ word after the sweep was not taken");
        repeat (40) @(negedge can_clk);
        if (in_words_taken[STREAM_CAN] == first_can_words)
          fail("first can_in_ word after the sweep not taken within 40 can_clk cycles");
      end
    join

    ahb_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "after core reset");
    ahb_expect(REG_AGE_LIMIT, AGE_LIMIT_RESET, 32'h0000_FFFF, "after core reset");
    ahb_expect(REG_BUS_LIMIT, BUS_LIMIT_RESET, 32'h003F_3F3F, "after core reset");
    ahb_expect(REG_EGRESS_TIMEOUT, EGRESS_TIMEOUT_RESET, 32'h0000_FFFF, "after core reset");
    wait_drained("first PDUs after core reset");
    check_statistics("after core reset");
    ahb_expect(counter_address(3, BUS_RX), 32'hFF, 32'hFF, "receive counter after core reset");
    ahb_expect(counter_address(20, BUS_LOC), 32'hFF, 32'hFF, "local counter after core reset");
    ahb_expect(route_address(128), 32'h0, 32'hFFFF_FFFF, "route after core reset");

    // Traffic again on the fresh tables
    id_range(ids, 0, 32);
    route_ids(ids, route_five);
    id_range(ids, 128, 32);
    route_ids(ids, route_entry(MASK_LOC | MASK_CAN, 0, 2, 3, 4));
    id_range(ids, 0, 32);
    start_traffic(moderate_traffic(STREAM_SW, 40, ids, 1'b0));
    id_range(ids, 128, 32);
    start_traffic(moderate_traffic(STREAM_CAN, 20, ids, 1'b0));
    repeat (100) @(negedge core_clk);
    wait_drained("core reset");
    check_statistics("core reset");
    check_idle_status("core reset");
    check_counters({8'd0, 8'd3, 8'd31, 8'd128, 8'd159});

    // The CAN-FD release handshake lasts about 200 ns
    for (int step = 0; step < 8; step++)
      overlap_resets(31.3 * step);
  endtask

  // A core reset that starts while both CAN-FD FIFOs are still in the
  // handshake that follows a CAN-FD reset. A PDU held on eth_bb keeps the
  // egress region clocked, so that the core side takes part in that
  // handshake.
  task automatic overlap_resets(realtime offset);
    pdu_record pdu;
    realtime   release_time;

    write_route(4, route_entry(MASK_BB, 0, 0, 0, 4));
    monitor[BUS_BB].ready_mode = READY_LOW;
    send_pdu(STREAM_SW, 8'd4, 64, 1, pdu);
    while (!eth_bb_valid)
      @(negedge core_clk);
    @(negedge can_clk);
    #1.7;
    can_rst_n = 1'b0;
    can_quiet = 1'b1;
    repeat (5) @(negedge can_clk);
    can_rst_n = 1'b1;
    can_quiet = 1'b0;
    #(offset);
    core_rst_n = 1'b0;
    core_quiet = 1'b1;
    $display("note: core_rst_n asserted %0.1f ns after the can_rst_n release, at %t", offset, $realtime);
    reset_model();
    discard_frame(BUS_BB);
    monitor[BUS_BB].ready_mode = READY_ALWAYS;
    repeat (40) @(negedge core_clk);
    #3.3;
    core_rst_n   = 1'b1;
    release_time = $realtime;
    fork
      watch_ready_rise();
      wait_initialised(release_time);
    join

    write_route(3, route_entry(MASK_CAN, 0, 0, 1, 4));
    write_route(130, route_entry(MASK_LOC | MASK_CAN, 0, 2, 2, 4));
    send_pdu(STREAM_CAN, 8'd130, 24, 1, pdu);
    send_pdu(STREAM_SW, 8'd3, 32, 2, pdu);
    wait_drained($sformatf("core reset %0.1f ns after a CAN-FD reset", offset));
    check_statistics($sformatf("core reset %0.1f ns after a CAN-FD reset", offset));
  endtask

  // Sequence of switch-core IDs: every fourth from a CAN-FD routed pool
  // whose IDs are used once, the rest cycling through 0..31.
  function automatic void mixed_sw_ids(ref bit [7:0] ids[$], input int count);
    int can_id;
    ids.delete();
    can_id = 32;
    for (int i = 0; i < count; i++)
      if (i % 4 == 3 && can_id < 96)
        ids.push_back(8'(can_id++));
      else
        ids.push_back(8'(i % 32));
  endfunction

  task automatic route_mixed();
    bit [7:0] ids[$];
    id_range(ids, 0, 32);
    route_ids(ids, route_entry(MASK_BB | MASK_LOC, 0, 1, 0, 4));
    id_range(ids, 32, 64);
    route_ids(ids, route_entry(MASK_BB | MASK_CAN, 3, 0, 2, 4));
    id_range(ids, 128, 128);
    route_ids(ids, route_entry(MASK_LOC, 0, 3, 0, 4));
  endtask

  task automatic test_reset_can();
    bit [7:0]      sw_ids[$];
    bit [7:0]      can_ids[$];
    traffic_config can_config;
    pdu_record     first_pdu;
    longint        assert_cycle;
    longint        words_before;
    entry_queue    queue;
    bit [7:0]      first_id;

    route_mixed();
    mixed_sw_ids(sw_ids, 240);
    id_range(can_ids, 128, 128);
    stall_watch[STREAM_SW] = 1'b1;
    start_traffic(moderate_traffic(STREAM_SW, 240, sw_ids, 1'b1));
    can_config = moderate_traffic(STREAM_CAN, 120, can_ids, 1'b1);
    start_traffic(can_config);
    repeat ($urandom_range(900, 700)) @(negedge core_clk);
    #($urandom_range(900, 100) / 100.0);

    // PDUs that may still be in a crossing FIFO become optional
    can_rst_n    = 1'b0;
    $display("note: can_rst_n asserted at %t", $realtime);
    can_quiet    = 1'b1;
    assert_cycle = core_cycle;
    traffic_stop[STREAM_CAN] = 1'b1;
    flush_stream(STREAM_CAN);
    discard_frame(BUS_CAN);
    optional_bus[BUS_CAN] = 1'b1;
    for (int stream = 0; stream < 2; stream++) begin
      queue = expect_q[queue_index(BUS_CAN, stream)];
      foreach (queue.items[i])
        queue.items[i].optional = 1'b1;
    end
    for (int bus = BUS_BB; bus <= BUS_LOC; bus++) begin
      queue = expect_q[queue_index(bus, STREAM_CAN)];
      foreach (queue.items[i])
        if (queue.items[i].pdu.done_cycle >= assert_cycle - 40)
          queue.items[i].optional = 1'b1;
    end
    stat_exact[ST_SEG_ERRORS]        = 1'b0;
    stat_exact[ST_CAN_PDUS]          = 1'b0;
    stat_exact[ST_CAN_SENT]          = 1'b0;
    stat_exact[ST_CAN_TIMEOUT_DROPS] = 1'b0;

    // Release with a word already offered for the first cycle after it
    repeat (5) @(negedge can_clk);
    traffic_stop[STREAM_CAN] = 1'b0;
    first_id = can_config.ids.pop_front();
    send_pdu(STREAM_CAN, first_id, 32, 1, first_pdu);
    words_before = in_words_taken[STREAM_CAN];
    @(negedge can_clk);
    can_rst_n = 1'b1;
    $display("note: can_rst_n released at %t", $realtime);
    can_quiet = 1'b0;
    can_config.count = 60;
    start_traffic(can_config);
    fork
      begin
        repeat (40) @(negedge can_clk);
        if (in_words_taken[STREAM_CAN] == words_before)
          fail("can_in_ word offered at the end of the CAN-FD reset not taken in 40 cycles");
      end
      begin
        // Release synchroniser and FIFO handshake (interface manual 6.2)
        for (int edge_count = 1; edge_count <= 8; edge_count++) begin
          @(posedge can_clk);
          #1.0;
          if (can_in_ready === 1'b1)
            fail($sformatf("can_in_ready is 1 after rising can_clk edge %0d of the CAN-FD reset release, expected 0 through the 8th",
                           edge_count));
        end
      end
      begin
        repeat (60) @(negedge core_clk);
        optional_bus[BUS_CAN] = 1'b0;
      end
    join

    repeat (1500) @(negedge core_clk);
    wait_drained("CAN-FD reset");
    stall_watch[STREAM_SW] = 1'b0;
    if (in_stall_cycles[STREAM_SW] != 0)
      fail($sformatf("sw_in_ready was 0 in %0d cycles around the CAN-FD reset",
                     in_stall_cycles[STREAM_SW]));

    check_statistics("CAN-FD reset");
    if (stat_read[ST_SEG_ERRORS] > 1)
      fail($sformatf("SEG_ERRORS is %0d after one CAN-FD reset, expected 0 or 1",
                     stat_read[ST_SEG_ERRORS]));
    if (stat_read[ST_CAN_PDUS] != delivered[BUS_LOC][STREAM_CAN])
      fail($sformatf("CAN_PDUS is %0d, but %0d CAN-FD PDUs left on eth_loc", stat_read[ST_CAN_PDUS],
                     delivered[BUS_LOC][STREAM_CAN]));
    if (stat_read[ST_CAN_SENT] < delivered[BUS_CAN][STREAM_SW])
      fail($sformatf("CAN_SENT is %0d, but %0d PDUs left on can_out", stat_read[ST_CAN_SENT],
                     delivered[BUS_CAN][STREAM_SW]));
    if (stat_read[ST_CAN_TIMEOUT_DROPS] > 1)
      fail($sformatf("CAN_TIMEOUT_DROPS is %0d after one CAN-FD reset, expected 0 or 1",
                     stat_read[ST_CAN_TIMEOUT_DROPS]));
    if (stat_read[ST_CAN_SENT] + stat_read[ST_CAN_TIMEOUT_DROPS] != routed_count[BUS_CAN])
      fail($sformatf("CAN_SENT %0d + CAN_TIMEOUT_DROPS %0d differ from the %0d PDUs routed to CAN-FD",
                     stat_read[ST_CAN_SENT], stat_read[ST_CAN_TIMEOUT_DROPS], routed_count[BUS_CAN]));
    check_idle_status("CAN-FD reset");
    check_counters({8'd0, 8'd7, 8'd31});

    // Counts from here on are exact again
    foreach (stat_exact[i])
      if (!stat_exact[i]) begin
        stat_model[i] = stat_read[i];
        stat_exact[i] = 1'b1;
      end
    can_reset_idle();

    // Long resets with sw_in_ at full rate, then resets in mid core cycle
    id_range(sw_ids, 0, 64);
    route_ids(sw_ids, route_entry(MASK_BB | MASK_CAN, 0, 0, 2, 0));
    can_reset_held(32, 8, 20000);
    can_reset_held(20, 8, 4000);
    can_reset_held(32, 0, 4000);
    can_reset_held(20, 0, 4000);
    can_reset_held(32, 32'h400, 4000);
    can_reset_held(20, 32'h400, 4000);
    can_reset_mid_cycle();
    ahb_write(REG_BUS_LIMIT, BUS_LIMIT_RESET);
    ahb_write(REG_EGRESS_TIMEOUT, EGRESS_TIMEOUT_RESET);
    check_statistics("CAN-FD resets");
    check_idle_status("CAN-FD resets");
  endtask

  // A CAN-FD reset with the block idle. No PDU is being sent, so none may
  // be dropped, and PDUs that arrive long after the reset all leave on
  // can_out_.
  task automatic can_reset_idle();
    bit [7:0]  ids[$];
    pdu_record pdu;
    int        drops_before;

    id_range(ids, 8, 4);
    route_ids(ids, route_entry(MASK_CAN, 0, 0, 1, 4));
    wait_drained("before the idle CAN-FD reset");
    drops_before = stat_model[ST_CAN_TIMEOUT_DROPS];
    @(negedge can_clk);
    #2.9;
    can_rst_n = 1'b0;
    can_quiet = 1'b1;
    $display("note: can_rst_n asserted on an idle block at %t", $realtime);
    repeat (5) @(negedge can_clk);
    can_rst_n = 1'b1;
    can_quiet = 1'b0;
    repeat (300) @(negedge core_clk);
    foreach (ids[i]) begin
      send_pdu(STREAM_SW, ids[i], $urandom_range(64, 16), 2, pdu);
      settle(100);
    end
    wait_drained("PDUs after an idle CAN-FD reset");
    read_statistics();
    if (stat_read[ST_CAN_TIMEOUT_DROPS] != drops_before)
      fail($sformatf("CAN_TIMEOUT_DROPS rose by %0d for PDUs sent 300 cycles after a CAN-FD reset on an idle block, where no PDU was being sent",
                     stat_read[ST_CAN_TIMEOUT_DROPS] - drops_before));
    check_statistics("PDUs after an idle CAN-FD reset");
    check_counters(ids);
  endtask

  // CAN-FD statistics while can_out_ may drop PDUs, read against the PDUs
  // routed to CAN-FD and those seen on can_out_ since the last call
  int can_routed_mark;
  int can_delivered_mark;
  int can_stat_mark[3];

  task automatic mark_can_statistics();
    read_statistics();
    can_routed_mark    = routed_count[BUS_CAN];
    can_delivered_mark = delivered[BUS_CAN][STREAM_SW];
    can_stat_mark      = '{stat_read[ST_CAN_SENT], stat_read[ST_CAN_LIMIT_DROPS],
                           stat_read[ST_CAN_TIMEOUT_DROPS]};
    stat_exact[ST_CAN_SENT]          = 1'b0;
    stat_exact[ST_CAN_LIMIT_DROPS]   = 1'b0;
    stat_exact[ST_CAN_TIMEOUT_DROPS] = 1'b0;
  endtask

  // Every PDU routed to CAN-FD is counted once, as sent or as dropped. A
  // PDU is counted as sent when its last word enters the egress FIFO, and
  // the words in the FIFO are lost at a CAN-FD reset, so up to lost_allowed
  // PDUs counted as sent may not leave on can_out_. Returns the number
  // dropped.
  task automatic check_can_accounts(string when, int lost_allowed, output int dropped);
    int routed;
    int left;
    int sent;
    int limit_drops;
    int timeout_drops;

    read_statistics();
    routed        = routed_count[BUS_CAN] - can_routed_mark;
    left          = delivered[BUS_CAN][STREAM_SW] - can_delivered_mark;
    sent          = 16'(stat_read[ST_CAN_SENT] - can_stat_mark[0]);
    limit_drops   = 16'(stat_read[ST_CAN_LIMIT_DROPS] - can_stat_mark[1]);
    timeout_drops = 16'(stat_read[ST_CAN_TIMEOUT_DROPS] - can_stat_mark[2]);
    dropped       = limit_drops + timeout_drops;
    if (sent < left || sent > left + lost_allowed)
      fail($sformatf("%s: CAN_SENT rose by %0d and %0d PDUs left on can_out, expected %0d to %0d more counted than left",
                     when, sent, left, 0, lost_allowed));
    if (sent + dropped != routed)
      fail($sformatf("%s: of %0d PDUs routed to CAN-FD, %0d left on can_out, CAN_SENT rose by %0d, and CAN_LIMIT_DROPS %0d + CAN_TIMEOUT_DROPS %0d count %0d, expected %0d",
                     when, routed, left, sent, limit_drops, timeout_drops, dropped, routed - sent));
    stat_model[ST_CAN_SENT]          = stat_read[ST_CAN_SENT];
    stat_model[ST_CAN_LIMIT_DROPS]   = stat_read[ST_CAN_LIMIT_DROPS];
    stat_model[ST_CAN_TIMEOUT_DROPS] = stat_read[ST_CAN_TIMEOUT_DROPS];
    stat_exact[ST_CAN_SENT]          = 1'b1;
    stat_exact[ST_CAN_LIMIT_DROPS]   = 1'b1;
    stat_exact[ST_CAN_TIMEOUT_DROPS] = 1'b1;
  endtask

  task automatic assert_can_reset();
    entry_queue queue;
    can_rst_n = 1'b0;
    can_quiet = 1'b1;
    discard_frame(BUS_CAN);
    optional_bus[BUS_CAN] = 1'b1;
    for (int stream = 0; stream < 2; stream++) begin
      queue = expect_q[queue_index(BUS_CAN, stream)];
      foreach (queue.items[i])
        queue.items[i].optional = 1'b1;
    end
  endtask

  // PDUs kept for CAN-FD may leave only after the release handshake, so
  // no drain may start before then.
  task automatic release_can_reset();
    @(negedge can_clk);
    can_rst_n = 1'b1;
    can_quiet = 1'b0;
    repeat (200) @(negedge core_clk);
  endtask

  // A CAN-FD reset held for many cycles while sw_in_ offers 16-byte PDUs
  // at one word per cycle, each routed to eth_bb and can_out_. From a short
  // start-up on, sw_in_ and eth_bb must carry one word in every cycle of
  // the reset, and the PDUs for CAN-FD that cannot leave are dropped and
  // counted.
  localparam int HELD_STARTUP = 100;
  localparam int HELD_TAIL    = 100;

  task automatic can_reset_held(int can_limit, int timeout, int held_cycles);
    bit [7:0]      ids[$];
    traffic_config config_;
    longint        assert_cycle;
    longint        window_cycles;
    longint        sw_words;
    longint        bb_words;
    longint        stalls;
    real           sw_rate;
    real           bb_rate;
    int            dropped;
    string         when;

    when = $sformatf("CAN-FD reset held %0d cycles, CAN-FD limit %0d, EGRESS_TIMEOUT %0d",
                     held_cycles, can_limit, timeout);
    ahb_write(REG_BUS_LIMIT, {10'h0, 6'(can_limit), 2'b00, 6'd32, 2'b00, 6'd32});
    ahb_write(REG_EGRESS_TIMEOUT, 32'(timeout));
    wait_drained($sformatf("before %s", when));
    mark_can_statistics();

    @(negedge can_clk);
    #4.3;
    assert_can_reset();
    assert_cycle = core_cycle;
    $display("note: %s: can_rst_n asserted at %t", when, $realtime);

    // More PDUs than the reset can take, ended by traffic_finish
    id_range(ids, 0, 64);
    config_              = new();
    config_.stream       = STREAM_SW;
    config_.count        = held_cycles;
    config_.min_length   = 16;
    config_.max_length   = 16;
    config_.max_segments = 1;
    config_.ids          = ids;
    start_traffic(config_);

    // Words per cycle from the end of the start-up to shortly before the release
    while (core_cycle < assert_cycle + HELD_STARTUP)
      @(negedge core_clk);
    window_cycles = core_cycle;
    sw_words      = in_words_taken[STREAM_SW];
    bb_words      = monitor[BUS_BB].words_taken;
    stalls        = in_stall_cycles[STREAM_SW];
    stall_watch[STREAM_SW] = 1'b1;
    while (core_cycle < assert_cycle + held_cycles - HELD_TAIL)
      @(negedge core_clk);
    stall_watch[STREAM_SW] = 1'b0;
    window_cycles = core_cycle - window_cycles;
    sw_words      = in_words_taken[STREAM_SW] - sw_words;
    bb_words      = monitor[BUS_BB].words_taken - bb_words;
    stalls        = in_stall_cycles[STREAM_SW] - stalls;
    traffic_finish[STREAM_SW] = 1'b1;

    while (core_cycle < assert_cycle + held_cycles)
      @(negedge core_clk);
    release_can_reset();
    $display("note: %s: can_rst_n released at %t", when, $realtime);
    wait_traffic(config_);
    traffic_finish[STREAM_SW] = 1'b0;
    wait_drained(when);
    optional_bus[BUS_CAN] = 1'b0;

    sw_rate = real'(sw_words) / real'(window_cycles);
    bb_rate = real'(bb_words) / real'(window_cycles);
    $display("note: %s: sw_in_ %0.4f and eth_bb %0.4f words per cycle over %0d cycles, sw_in_ready 0 in %0d",
             when, sw_rate, bb_rate, window_cycles, stalls);
    if (sw_rate < 1.0)
      fail($sformatf("%s: sw_in_ carried %0.4f words per cycle from cycle %0d to %0d of the reset (sw_in_ready 0 in %0d cycles), expected 1.0",
                     when, sw_rate, HELD_STARTUP, held_cycles - HELD_TAIL, stalls));
    if (bb_rate < 1.0)
      fail($sformatf("%s: eth_bb carried %0.4f words per cycle from cycle %0d to %0d of the reset, expected 1.0",
                     when, bb_rate, HELD_STARTUP, held_cycles - HELD_TAIL));

    check_can_accounts(when, 0, dropped);
    $display("note: %s: %0d PDUs dropped for CAN-FD", when, dropped);
    check_statistics(when);
    check_idle_status(when);
  endtask

  // CAN-FD resets with can_out_ready low, swept cycle by cycle from the
  // decision of a 32-byte CAN-FD PDU, as long as the egress FIFO, through
  // the writes of its words to the FIFO full with a word of the 16-byte PDU
  // behind it waiting. In each cycle the reset falls once in the first half
  // of the core_clk cycle and once in the second. Every slot must come back
  // after each reset, so that a leak would add up over the trials.
  localparam int MID_CYCLE_FIRST = 18;
  localparam int MID_CYCLE_LAST  = 29;

  task automatic can_reset_mid_cycle();
    bit [7:0]  ids[$];
    pdu_record pdu;
    pdu_record behind;
    real       first_half[3]  = '{0.3, 2.9, 6.1};
    real       second_half[3] = '{6.7, 9.4, 12.5};
    real       offset;
    int        delay;
    int        trials;
    int        dropped;
    int        total_dropped;
    string     when;

    id_range(ids, 200, 8);
    route_ids(ids, route_entry(MASK_CAN, 0, 0, 1, 0));
    ahb_write(REG_BUS_LIMIT, BUS_LIMIT_RESET);
    ahb_write(REG_EGRESS_TIMEOUT, EGRESS_TIMEOUT_RESET);
    wait_drained("before the CAN-FD resets in mid core cycle");
    trials        = 2 * (MID_CYCLE_LAST - MID_CYCLE_FIRST + 1);
    total_dropped = 0;
    for (int trial = 0; trial < trials; trial++) begin
      delay  = MID_CYCLE_FIRST + trial / 2;
      offset = (trial % 2 == 0) ? first_half[(trial / 2) % 3] : second_half[(trial / 2) % 3];
      when   = $sformatf("CAN-FD reset %0.1f ns after the core_clk edge %0d cycles after the last word of a 32-byte PDU",
                         offset, delay);
      mark_can_statistics();
      monitor[BUS_CAN].ready_mode = READY_LOW;
      send_pdu(STREAM_SW, ids[trial % 8], 32, 1, pdu);
      send_pdu(STREAM_SW, ids[(trial + 1) % 8], 16, 1, behind);
      while (pdu.done_cycle < 0)
        @(negedge core_clk);

      while (core_cycle < pdu.done_cycle + delay - 1)
        @(negedge core_clk);
      @(posedge core_clk);
      #(offset);
      assert_can_reset();
      repeat (6) @(negedge can_clk);
      release_can_reset();
      monitor[BUS_CAN].ready_mode = READY_ALWAYS;

      wait_drained(when, 4000);
      optional_bus[BUS_CAN] = 1'b0;
      // Only the 32-byte PDU fits the FIFO whole, so at most it is lost as sent
      check_can_accounts(when, 1, dropped);
      total_dropped += dropped;
      check_idle_status(when);
    end
    $display("note: %0d CAN-FD resets in mid core cycle, %0d PDUs dropped", trials, total_dropped);
    check_statistics("CAN-FD resets in mid core cycle");
  endtask

  // hresetn falls at a swept point of the data phase of a single write to a
  // routing entry, with the slave otherwise idle and the core running. The
  // transfer before it goes to another entry, so that a request torn
  // between the two would show. The entry must then hold its old or its new
  // value, no other register or entry may change, and the first read after
  // the release, in its first cycle, and a later write and read must work.
  localparam bit [7:0] TORN_ID    = 8'd77;
  localparam bit [7:0] TORN_OTHER = 8'd178;

  task automatic ahb_reset_in_data_phase(int cycle, realtime offset, int trial);
    bit [31:0] old_entry;
    bit [31:0] new_entry;
    bit [31:0] other_entry;
    bit [31:0] data;
    int        response;
    string     when;

    when        = $sformatf("hresetn %0.1f ns into data phase cycle %0d of a route write", offset,
                            cycle);
    old_entry   = 32'h3C5A_0F96 + 32'h0101_0101 * trial;
    new_entry   = ~old_entry;
    other_entry = 32'hA5C3_5A3C ^ (32'h0001_0001 << (trial % 16));
    write_route(TORN_ID, old_entry);
    write_route(TORN_OTHER, other_entry);

    // Address phase, then the reset at the offset from the edge that
    // starts data phase cycle 1
    while (ahb_busy)
      @(negedge hclk);
    ahb_busy = 1'b1;
    @(negedge hclk);
    hsel   = 1'b1;
    haddr  = route_address(TORN_ID);
    htrans = 2'b10;
    hwrite = 1'b1;
    hsize  = 3'd2;
    while (hreadyout !== 1'b1)
      @(negedge hclk);
    @(posedge hclk);
    fork
      begin
        @(negedge hclk);
        ahb_idle_pins();
        hwdata = new_entry;
      end
      begin
        repeat (cycle - 1) @(posedge hclk);
        #(offset);
        if (hreadyout === 1'b1)
          fail($sformatf("%s: the write ended before the reset", when));
        hresetn = 1'b0;
      end
    join
    repeat (3) @(negedge hclk);
    ahb_idle_pins();
    hresetn  = 1'b1;
    ahb_busy = 1'b0;

    ahb_transfer(1'b0, route_address(TORN_ID), '0, 3'd2, data, response, 1'b1);
    if (response != AHB_OKAY)
      fail($sformatf("%s: first read after the release answered %0d", when, response));
    else if (data != old_entry && data != new_entry)
      fail($sformatf("%s: route %0d reads %08x, expected %08x or %08x", when, TORN_ID, data,
                     old_entry, new_entry));
    else
      $display("note: %s: route %0d holds the %s value", when, TORN_ID,
               (data == new_entry) ? "new" : "old");
    ahb_expect(route_address(TORN_OTHER), other_entry, 32'hFFFF_FFFF, when);
    ahb_expect(REG_AGE_LIMIT, AGE_LIMIT_RESET, 32'h0000_FFFF, when);
    ahb_expect(REG_BUS_LIMIT, BUS_LIMIT_RESET, 32'h003F_3F3F, when);
    ahb_expect(REG_EGRESS_TIMEOUT, EGRESS_TIMEOUT_RESET, 32'h0000_FFFF, when);
    write_route(TORN_ID, old_entry ^ 32'h00FF_FF00);
    ahb_expect(route_address(TORN_ID), old_entry ^ 32'h00FF_FF00, 32'hFFFF_FFFF, when);
  endtask

  task automatic test_reset_ahb();
    bit [7:0]      sw_ids[$];
    bit [7:0]      can_ids[$];
    bit [31:0]     data;
    bit [31:0]     old_entry;
    bit [31:0]     new_entry;
    bit [31:0]     other_entry;
    int            response;
    real           offsets[6] = '{0.2, 5.1, 10.3, 15.6, 19.6, 19.9};
    traffic_config sw_config;

    route_mixed();
    old_entry   = route_entry(MASK_BB, 1, 0, 0, 7) | 32'h0000_0C00;
    new_entry   = route_entry(MASK_LOC, 0, 2, 0, 9) | 32'h0000_3000;
    other_entry = 32'h1234_5678;
    write_route(100, old_entry);
    write_route(101, other_entry);

    mixed_sw_ids(sw_ids, 200);
    id_range(can_ids, 128, 128);
    stall_watch[STREAM_SW] = 1'b1;
    start_traffic(moderate_traffic(STREAM_SW, 200, sw_ids, 1'b1));
    start_traffic(moderate_traffic(STREAM_CAN, 90, can_ids, 1'b1));
    repeat ($urandom_range(700, 500)) @(negedge core_clk);

    // AHB reset while a write is in its data phase
    fork
      ahb_transfer(1'b1, route_address(100), new_entry, 3'd2, data, response);
    join_none
    repeat (3) @(negedge hclk);
    #($urandom_range(900, 100) / 100.0);
    hresetn = 1'b0;
    $display("note: hresetn asserted at %t", $realtime);
    repeat (5) @(negedge hclk);
    while (ahb_busy)
      @(negedge hclk);

    // First transfer in the first cycle after the release
    hresetn = 1'b1;
    $display("note: hresetn released at %t", $realtime);
    ahb_transfer(1'b0, route_address(101), '0, 3'd2, data, response, 1'b1);
    if (response != AHB_OKAY || data != other_entry)
      fail($sformatf("first AHB read after hresetn: response %0d data %08x, expected OKAY %08x",
                     response, data, other_entry));
    ahb_read(route_address(100), data);
    if (data != old_entry && data != new_entry)
      fail($sformatf("route written across the AHB reset reads %08x, expected %08x or %08x", data,
                     old_entry, new_entry));
    route_model[100] = data;
    ahb_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "after AHB reset");
    write_route(102, 32'h8765_4321);
    ahb_expect(route_address(102), 32'h8765_4321, 32'hFFFF_FFFF, "after AHB reset");
    ahb_expect(REG_AGE_LIMIT, AGE_LIMIT_RESET, 32'h0000_FFFF, "after AHB reset");

    repeat (1000) @(negedge core_clk);
    wait_drained("AHB reset");
    stall_watch[STREAM_SW] = 1'b0;
    if (in_stall_cycles[STREAM_SW] != 0)
      fail($sformatf("sw_in_ready was 0 in %0d cycles around the AHB reset",
                     in_stall_cycles[STREAM_SW]));
    check_statistics("AHB reset");
    check_idle_status("AHB reset");
    check_counters({8'd0, 8'd13, 8'd35, 8'd130});

    // hresetn in the data phase of a route write, with PDUs in flight
    id_range(sw_ids, 0, 32);
    sw_config = moderate_traffic(STREAM_SW, 2000, sw_ids, 1'b0);
    start_traffic(sw_config);
    for (int cycle = 1; cycle <= 4; cycle++)
      foreach (offsets[i])
        ahb_reset_in_data_phase(cycle, offsets[i], 6 * (cycle - 1) + i);
    traffic_finish[STREAM_SW] = 1'b1;
    wait_traffic(sw_config);
    traffic_finish[STREAM_SW] = 1'b0;
    wait_drained("hresetn in the data phase of a route write");
    check_statistics("hresetn in the data phase of a route write");
    check_idle_status("hresetn in the data phase of a route write");
  endtask

  // ==========================================================================
  // Test: CAN-FD egress blocked
  // ==========================================================================

  function automatic void blocked_ids(ref bit [7:0] ids[$], input int count);
    ids.delete();
    for (int i = 0; i < count; i++)
      ids.push_back((i % 3 == 0) ? 8'(32 + (i / 3) % 32) : 8'(i % 32));
  endfunction

  task automatic test_can_block();
    bit [7:0]      ids[$];
    traffic_config config_;
    entry_queue    queue;
    pdu_record     pdu;

    id_range(ids, 0, 32);
    route_ids(ids, route_entry(MASK_BB | MASK_LOC, 0, 0, 0, 4));
    id_range(ids, 32, 32);
    route_ids(ids, route_entry(MASK_BB | MASK_LOC | MASK_CAN, 0, 0, 1, 4));

    // Normal CAN-FD egress first
    config_ = new();
    config_.stream       = STREAM_SW;
    config_.count        = 24;
    config_.min_length   = 16;
    config_.max_length   = 96;
    config_.max_segments = 2;
    config_.unique_ids   = 1'b1;
    blocked_ids(config_.ids, 24);
    start_traffic(config_);
    wait_traffic(config_);
    wait_drained("CAN-FD before the block");

    // can_out_ready held low. The first CAN-FD PDU is longer than any egress
    // FIFO, so it holds its slot and the bus holds BUS_LIMIT slots in all.
    monitor[BUS_CAN].ready_mode = READY_LOW;
    $display("note: can_out_ready held low from %t", $realtime);
    limit_model[BUS_CAN] = 16;
    stall_watch[STREAM_SW] = 1'b1;
    config_ = new();
    config_.stream        = STREAM_SW;
    config_.count         = 90;
    config_.min_length    = 16;
    config_.max_length    = 256;
    config_.max_segments  = 3;
    config_.unique_ids    = 1'b1;
    config_.first_lengths = '{256};
    blocked_ids(config_.ids, 90);
    start_traffic(config_);
    wait_traffic(config_);
    wait_streams_idle();
    while (expect_q[queue_index(BUS_BB, STREAM_SW)].items.size() > 0
           || expect_q[queue_index(BUS_LOC, STREAM_SW)].items.size() > 0)
      @(negedge core_clk);
    repeat (64) @(negedge core_clk);
    if (stat_model[ST_CAN_LIMIT_DROPS] == 0)
      fail("blocked CAN-FD bus reached no limit");
    check_statistics("CAN-FD bus at its limit");

    // Time-out on: the queue is flushed, the PDU being sent stays
    limit_model[BUS_CAN] = -1;
    queue = expect_q[queue_index(BUS_CAN, STREAM_SW)];
    foreach (queue.items[i])
      if (i > 0)
        queue.items[i].optional = 1'b1;
    optional_bus[BUS_CAN] = 1'b1;
    stat_exact[ST_CAN_SENT]          = 1'b0;
    stat_exact[ST_CAN_LIMIT_DROPS]   = 1'b0;
    stat_exact[ST_CAN_TIMEOUT_DROPS] = 1'b0;
    ahb_write(REG_EGRESS_TIMEOUT, 32'h0000_0004);
    $display("note: EGRESS_TIMEOUT 4 from %t", $realtime);
    config_.count = 40;
    config_.first_lengths.delete();
    blocked_ids(config_.ids, 40);
    start_traffic(config_);
    wait_traffic(config_);
    wait_streams_idle();
    repeat (400) @(negedge core_clk);
    read_statistics();
    if (stat_read[ST_CAN_TIMEOUT_DROPS] < 15)
      fail($sformatf("CAN_TIMEOUT_DROPS is %0d after the time-out, expected at least the 15 queued PDUs",
                     stat_read[ST_CAN_TIMEOUT_DROPS]));

    // Release the bus
    ahb_write(REG_EGRESS_TIMEOUT, EGRESS_TIMEOUT_RESET);
    monitor[BUS_CAN].ready_mode = READY_ALWAYS;
    $display("note: can_out_ready 1 from %t", $realtime);
    optional_bus[BUS_CAN] = 1'b0;
    wait_drained("CAN-FD block");
    stall_watch[STREAM_SW] = 1'b0;
    if (in_stall_cycles[STREAM_SW] != 0)
      fail($sformatf("sw_in_ready was 0 in %0d cycles with CAN-FD blocked", in_stall_cycles[STREAM_SW]));

    check_statistics("CAN-FD block");
    if (stat_read[ST_CAN_SENT] != delivered[BUS_CAN][STREAM_SW])
      fail($sformatf("CAN_SENT is %0d, but %0d PDUs left on can_out", stat_read[ST_CAN_SENT],
                     delivered[BUS_CAN][STREAM_SW]));
    if (stat_read[ST_CAN_SENT] + stat_read[ST_CAN_LIMIT_DROPS] + stat_read[ST_CAN_TIMEOUT_DROPS]
        != routed_count[BUS_CAN])
      fail($sformatf("CAN_SENT %0d + CAN_LIMIT_DROPS %0d + CAN_TIMEOUT_DROPS %0d differ from the %0d PDUs routed to CAN-FD",
                     stat_read[ST_CAN_SENT], stat_read[ST_CAN_LIMIT_DROPS],
                     stat_read[ST_CAN_TIMEOUT_DROPS], routed_count[BUS_CAN]));
    if (stat_read[ST_CAN_TIMEOUT_DROPS] < 15)
      fail($sformatf("CAN_TIMEOUT_DROPS is %0d, expected at least 15", stat_read[ST_CAN_TIMEOUT_DROPS]));
    check_idle_status("CAN-FD block");
    check_counters({8'd0, 8'd9, 8'd32, 8'd40});

    // Counts from here on are exact again
    foreach (stat_exact[i])
      if (!stat_exact[i]) begin
        stat_model[i] = stat_read[i];
        stat_exact[i] = 1'b1;
      end

    // Stalls shorter than the time-out flush nothing. Each stall begins with
    // a burst of short PDUs, so that PDUs wait in every bus queue behind
    // the one that fills the egress FIFO.
    ahb_write(REG_EGRESS_TIMEOUT, 32'h0000_0010);
    for (int round = 0; round < 6; round++) begin
      for (int bus = BUS_BB; bus <= BUS_CAN; bus++)
        monitor[bus].ready_mode = READY_LOW;
      for (int i = 0; i < 8; i++)
        send_pdu(STREAM_SW, 8'(32 + 8 * (round % 4) + i), $urandom_range(40, 16), 2, pdu);
      repeat (200) @(negedge core_clk);
      for (int bus = BUS_BB; bus <= BUS_CAN; bus++)
        monitor[bus].ready_mode = READY_ALWAYS;
      repeat (250) @(negedge core_clk);
    end
    wait_drained("stalls shorter than the time-out");
    check_statistics("stalls shorter than the time-out");

    // A bus held low past a short time-out flushes its queue, the other goes on
    ahb_write(REG_EGRESS_TIMEOUT, 32'h0000_0002);
    for (int bus = BUS_BB; bus <= BUS_LOC; bus++) begin
      stat_exact[ST_BB_SENT + bus - 1]          = 1'b0;
      stat_exact[ST_BB_TIMEOUT_DROPS + bus - 1] = 1'b0;
      optional_bus[bus]                         = 1'b1;
      monitor[bus].ready_mode                   = READY_LOW;
      id_range(ids, 0, 32);
      config_ = moderate_traffic(STREAM_SW, 30, ids, 1'b0);
      start_traffic(config_);
      wait_traffic(config_);
      wait_streams_idle();
      repeat (300) @(negedge core_clk);
      monitor[bus].ready_mode = READY_ALWAYS;
      optional_bus[bus]       = 1'b0;
      wait_drained($sformatf("%s time-out", bus_name(bus)));

      check_statistics($sformatf("%s time-out", bus_name(bus)));
      if (stat_read[ST_BB_SENT + bus - 1] != delivered[bus][STREAM_SW])
        fail($sformatf("%s sent count is %0d, but %0d PDUs left on it", bus_name(bus),
                       stat_read[ST_BB_SENT + bus - 1], delivered[bus][STREAM_SW]));
      if (stat_read[ST_BB_SENT + bus - 1] + stat_read[ST_BB_TIMEOUT_DROPS + bus - 1]
          != routed_count[bus])
        fail($sformatf("%s sent %0d plus time-out drops %0d differ from the %0d PDUs routed to it",
                       bus_name(bus), stat_read[ST_BB_SENT + bus - 1],
                       stat_read[ST_BB_TIMEOUT_DROPS + bus - 1], routed_count[bus]));
      if (stat_read[ST_BB_TIMEOUT_DROPS + bus - 1] == 0)
        fail($sformatf("no time-out drop on %s after it was held low past its time-out",
                       bus_name(bus)));
      stat_model[ST_BB_SENT + bus - 1]          = stat_read[ST_BB_SENT + bus - 1];
      stat_model[ST_BB_TIMEOUT_DROPS + bus - 1] = stat_read[ST_BB_TIMEOUT_DROPS + bus - 1];
      stat_exact[ST_BB_SENT + bus - 1]          = 1'b1;
      stat_exact[ST_BB_TIMEOUT_DROPS + bus - 1] = 1'b1;
    end
    check_timeout_edge(BUS_BB, 8'd100, 4);
    check_timeout_edge(BUS_LOC, 8'd108, 3);
    ahb_write(REG_EGRESS_TIMEOUT, EGRESS_TIMEOUT_RESET);
    check_idle_status("Ethernet time-out");
  endtask

  // The bus is stopped from its first valid word for one cycle less than
  // EGRESS_TIMEOUT x 16, then for exactly that many cycles. Only the second
  // may flush. The first PDU is longer than the egress FIFO, and seven
  // short ones queue behind it, more than the egress unit may have taken.
  task automatic check_timeout_edge(int bus, bit [7:0] first_id, int units);
    bit [7:0]  ids[$];
    pdu_record first;
    pdu_record pdu;
    int        sent_before;
    int        drops_before;
    int        sent;
    int        flushed;
    int        limit;

    limit = 16 * units;
    id_range(ids, first_id, 8);
    route_ids(ids, route_entry((bus == BUS_BB) ? MASK_BB : MASK_LOC, 0, 0, 0, 4));
    ahb_write(REG_EGRESS_TIMEOUT, 32'(units));
    read_statistics();
    for (int held = limit - 1; held <= limit; held++) begin
      sent_before  = stat_read[ST_BB_SENT + bus - 1];
      drops_before = stat_read[ST_BB_TIMEOUT_DROPS + bus - 1];
      if (held == limit) begin
        stat_exact[ST_BB_SENT + bus - 1]          = 1'b0;
        stat_exact[ST_BB_TIMEOUT_DROPS + bus - 1] = 1'b0;
        optional_bus[bus]                         = 1'b1;
      end
      monitor[bus].hold_cycles = held;
      send_pdu(STREAM_SW, ids[0], 256, 1, first);
      for (int i = 1; i < 8; i++)
        send_pdu(STREAM_SW, ids[i], $urandom_range(32, 16), 2, pdu);
      wait_drained($sformatf("%s stopped for %0d cycles", bus_name(bus), held));
      optional_bus[bus] = 1'b0;

      read_statistics();
      sent    = stat_read[ST_BB_SENT + bus - 1] - sent_before;
      flushed = stat_read[ST_BB_TIMEOUT_DROPS + bus - 1] - drops_before;
      $display("note: %s stopped %0d cycles with EGRESS_TIMEOUT %0d: %0d PDUs sent, %0d flushed",
               bus_name(bus), held, units, sent, flushed);
      if (held < limit && flushed != 0)
        fail($sformatf("%s flushed %0d PDUs after %0d cycles of valid without a transfer, time-out %0d cycles",
                       bus_name(bus), flushed, held, limit));
      if (held == limit && flushed == 0)
        fail($sformatf("%s flushed nothing after %0d cycles of valid without a transfer, time-out %0d cycles",
                       bus_name(bus), held, limit));
      if (sent + flushed != 8)
        fail($sformatf("%s sent %0d and flushed %0d of 8 PDUs", bus_name(bus), sent, flushed));
      if (first.first_word_cycle[bus] < 0)
        fail($sformatf("%s: the PDU being sent at the time-out was not sent", bus_name(bus)));
      stat_model[ST_BB_SENT + bus - 1]          = stat_read[ST_BB_SENT + bus - 1];
      stat_model[ST_BB_TIMEOUT_DROPS + bus - 1] = stat_read[ST_BB_TIMEOUT_DROPS + bus - 1];
      stat_exact[ST_BB_SENT + bus - 1]          = 1'b1;
      stat_exact[ST_BB_TIMEOUT_DROPS + bus - 1] = 1'b1;
      check_statistics($sformatf("%s stopped for %0d cycles", bus_name(bus), held));
    end
  endtask

  // ==========================================================================
  // Test: back-to-back 8-byte PDUs
  // ==========================================================================

  task automatic test_short();
    bit [7:0]      ids[$];
    traffic_config sw_config;
    traffic_config can_config;
    longint        first_cycle;
    longint        words_before;

    id_range(ids, 0, 32);
    route_ids(ids, route_entry(MASK_BB | MASK_LOC, 0, 2, 0, 4));
    id_range(ids, 64, 32);
    route_ids(ids, route_entry(MASK_BB | MASK_LOC, 1, 3, 0, 4));

    sw_config = new();
    sw_config.stream       = STREAM_SW;
    sw_config.count        = 240;
    sw_config.min_length   = 8;
    sw_config.max_length   = 8;
    sw_config.max_segments = 2;
    sw_config.interleave   = 2;
    id_range(sw_config.ids, 0, 32);
    can_config = new();
    can_config.stream       = STREAM_CAN;
    can_config.count        = 100;
    can_config.min_length   = 8;
    can_config.max_length   = 8;
    can_config.max_segments = 2;
    id_range(can_config.ids, 64, 32);

    first_cycle  = core_cycle;
    words_before = in_words_taken[STREAM_SW];
    start_traffic(sw_config);
    start_traffic(can_config);
    wait_traffic(sw_config);
    wait_traffic(can_config);
    wait_streams_idle();
    $display("FIGURE short_sw_in_words_per_cycle %0.4f",
             real'(in_words_taken[STREAM_SW] - words_before) / real'(core_cycle - first_cycle));
    wait_drained("short PDUs");
    check_statistics("short PDUs");
    check_idle_status("short PDUs");
    check_counters({8'd0, 8'd5, 8'd31, 8'd64, 8'd95});

    // 16-byte PDUs at one word per cycle to both Ethernet buses. The
    // 8,000 words take about 8,000 cycles, and the window closes some
    // 1,300 cycles before the last of them.
    id_range(ids, 96, 32);
    route_ids(ids, route_entry(MASK_BB | MASK_LOC, 2, 1, 0, 4));
    sw_config = new();
    sw_config.stream       = STREAM_SW;
    sw_config.count        = 2000;
    sw_config.min_length   = 16;
    sw_config.max_length   = 16;
    sw_config.max_segments = 4;
    sw_config.ids          = ids;
    words_before = in_words_taken[STREAM_SW];
    start_traffic(sw_config);
    while (in_words_taken[STREAM_SW] == words_before)
      @(negedge core_clk);
    repeat (512) @(negedge core_clk);
    measure_rates("_16b", "16-byte PDUs", 6144);
    wait_traffic(sw_config);
    wait_drained("16-byte PDUs");
    check_statistics("16-byte PDUs");
    check_idle_status("16-byte PDUs");
    check_counters({8'd96, 8'd127});
  endtask

  // ==========================================================================
  // Test: random egress readies
  // ==========================================================================

  task automatic test_random_ready();
    traffic_config sw_config;
    traffic_config can_config;
    bit [2:0]      mask;
    int            id;

    for (int i = 0; i < 64; i++) begin
      id   = (i < 32) ? i : 32 + i;
      mask = 3'($urandom_range(3, 1));
      if ($urandom_range(3) == 0)
        mask[2] = 1'b1;
      write_route(id, route_entry(mask, $urandom_range(3), $urandom_range(3), $urandom_range(3),
                                  $urandom_range(8, 1)));
    end
    for (int bus = BUS_BB; bus <= BUS_CAN; bus++) begin
      monitor[bus].ready_mode    = READY_RANDOM;
      monitor[bus].ready_percent = 60;
    end

    sw_config = new();
    sw_config.stream       = STREAM_SW;
    sw_config.count        = 120;
    sw_config.min_length   = 8;
    sw_config.max_length   = 160;
    sw_config.max_segments = 3;
    sw_config.interleave   = 2;
    sw_config.gap_percent  = 100;
    sw_config.gap_max      = 40;
    id_range(sw_config.ids, 0, 32);
    can_config = new();
    can_config.stream       = STREAM_CAN;
    can_config.count        = 60;
    can_config.min_length   = 8;
    can_config.max_length   = 200;
    can_config.max_segments = 2;
    can_config.gap_percent  = 100;
    can_config.gap_max      = 16;
    id_range(can_config.ids, 64, 32);
    start_traffic(sw_config);
    start_traffic(can_config);
    wait_traffic(sw_config);
    wait_traffic(can_config);
    wait_drained("random readies", 40000);
    for (int bus = BUS_BB; bus <= BUS_CAN; bus++)
      monitor[bus].ready_mode = READY_ALWAYS;

    check_statistics("random readies");
    check_idle_status("random readies");
    check_counters({8'd0, 8'd11, 8'd31, 8'd64, 8'd80});
  endtask

  // ==========================================================================
  // Test: errors
  // ==========================================================================

  task automatic settle(int cycles = 40);
    wait_streams_idle();
    repeat (cycles) @(negedge core_clk);
  endtask

  task automatic send_counter(int stream, bit [7:0] id, int length, bit [7:0] counter);
    pdu_record pdu;
    int        offsets[$];
    int        lengths[$];
    pdu = new_pdu(stream, id, length, counter);
    plan_segments(length, 2, offsets, lengths);
    foreach (offsets[i])
      push_segment(stream, pdu, offsets[i], lengths[i], offsets[i] + lengths[i] == length, 0,
                   i == offsets.size() - 1);
  endtask

  task automatic send_corrupt(int stream, bit [7:0] id, int length, int flip_byte);
    pdu_record pdu;
    pdu = new_pdu(stream, id, length, choose_counter(id));
    pdu.data[flip_byte] ^= 8'h10;
    push_segment(stream, pdu, 0, length, 1'b1, 0, 1'b1);
  endtask

  // Opens 32 PDUs of 256 bytes one after another, so that PDU i takes slot
  // i, each with every word but the last
  task automatic open_slots(bit [7:0] first_id, int even_stream, int odd_stream,
                            ref pdu_record pdus[$]);
    pdus.delete();
    for (int i = 0; i < 32; i++) begin
      pdus.push_back(new_pdu((i % 2 == 0) ? even_stream : odd_stream, 8'(first_id + i), 256,
                             choose_counter(8'(first_id + i))));
      push_segment(pdus[i].stream, pdus[i], 0, 252, 1'b0, 0, 1'b0);
      settle((pdus[i].stream == STREAM_CAN) ? 40 : 8);
    end
  endtask

  // Every word of every slot from one stream: each round opens 32 PDUs
  // on one word, which fills every slot, then sends that word again to
  // each. The repeat comes 32 segments later, so the overlap is found in
  // the word map and not in the write record still in flight.
  task automatic sweep_overlaps(int stream, bit [7:0] first_id);
    pdu_record pdus[$];
    for (int word = 0; word < 64; word++) begin
      pdus.delete();
      for (int i = 0; i < 32; i++) begin
        pdus.push_back(new_pdu(stream, 8'(first_id + i), 8, 8'd0));
        push_segment(stream, pdus[i], 4 * word, 4, 1'b0, 0, 1'b0);
      end
      foreach (pdus[i]) begin
        push_segment(stream, pdus[i], 4 * word, 4, 1'b0, 0, 1'b0);
        stat_model[ST_SEG_ERRORS]++;
      end
      settle(16);
    end
  endtask

  // Thirty-two PDUs from one stream fill every slot, alternately 256 bytes
  // with every word but the last and 16 bytes with their first two words.
  // The last segments then come in opening order, so every short PDU ends
  // just after a segment of its own stream that reached word 63. None of
  // its own words lies at or beyond its end, so each must be forwarded.
  task automatic ends_after_long_segments(int stream, int short_parity, bit [7:0] first_id);
    pdu_record pdus[$];
    string     when;
    bit        short_pdu;
    when = $sformatf("short PDUs after long segments on %s, short ones %s", stream_name(stream),
                     (short_parity == 0) ? "even" : "odd");

    for (int i = 0; i < 32; i++) begin
      short_pdu = (i % 2 == short_parity);
      pdus.push_back(new_pdu(stream, 8'(first_id + i), short_pdu ? 16 : 256,
                             choose_counter(8'(first_id + i))));
      push_segment(stream, pdus[i], 0, short_pdu ? 8 : 252, 1'b0, 0, 1'b0);
      settle((stream == STREAM_CAN) ? 40 : 8);
    end

    foreach (pdus[i])
      if (pdus[i].length() == 16)
        push_segment(stream, pdus[i], 8, 8, 1'b1, 0, 1'b1);
      else
        push_segment(stream, pdus[i], 252, 4, 1'b1, 0, 1'b1);

    wait_drained(when);
    check_statistics(when);
    check_idle_status(when);
  endtask

  function automatic void push_stray_word(int stream);
    stream_word word;
    word_queue  queue;
    word       = new();
    word.data  = $urandom;
    word.sop   = 1'b0;
    word.eop   = 1'b1;
    word.bytes = 2'($urandom);
    word.pdu   = 8'($urandom);
    queue      = in_queue[stream];
    queue.items.push_back(word);
  endfunction

  task automatic test_errors();
    bit [7:0]  ids[$];
    pdu_record open_pdus[$];
    pdu_record pdu;
    pdu_record other;
    pdu_record filler;
    longint    aged_start;
    bit [7:0]  counters_20[7] = '{102, 102, 106, 105, 105, 255, 107};
    bit [7:0]  counters_21[3] = '{1, 2, 6};
    bit [7:0]  counters_22[4] = '{50, 50, 255, 7};
    bit [7:0]  counters_23[6] = '{255, 254, 0, 0, 2, 5};
    int        overlap_words[8] = '{0, 17, 30, 46, 62, 5, 30, 61};
    int        age_delays[2] = '{6, 14};
    int        can_age_delays[3] = '{10, 50, 90};

    write_route(10, route_entry(MASK_BB, 0, 0, 0, 4));
    write_route(11, route_entry(MASK_BB, 1, 0, 0, 4));
    write_route(14, route_entry(3'b000, 0, 0, 0, 4));
    write_route(15, route_entry(MASK_BB, 0, 0, 0, 4) & 32'h7FFF_FFFF);
    write_route(20, route_entry(MASK_BB | MASK_LOC, 1, 2, 0, 3));
    write_route(21, route_entry(MASK_BB, 0, 0, 0, 3));
    write_route(22, route_entry(MASK_BB, 3, 0, 0, 0));
    write_route(23, route_entry(MASK_LOC, 0, 1, 0, 2));
    id_range(ids, 30, 39);
    route_ids(ids, route_entry(MASK_BB, 0, 0, 0, 4));
    id_range(ids, 128, 105);
    route_ids(ids, route_entry(MASK_BB | MASK_LOC, 0, 0, 0, 4));
    ahb_write(REG_AGE_LIMIT, 32'h0000_0040);

    // No free slot: 32 PDUs open, then a new one
    open_slots(8'd200, STREAM_SW, STREAM_SW, open_pdus);
    ahb_expect(REG_STATUS, 32'h0000_0001, 32'h0000_3F01, "STATUS with 32 PDUs open");
    pdu = new_pdu(STREAM_SW, 8'd232, 16, 8'd0);
    push_segment(STREAM_SW, pdu, 0, 8, 1'b0, 0, 1'b0);
    stat_model[ST_NO_SLOT]++;
    settle();
    foreach (open_pdus[i])
      push_segment(STREAM_SW, open_pdus[i], 252, 4, 1'b1, 0, 1'b1);
    wait_drained("no free slot");
    check_idle_status("after the no-slot case");

    // Every slot and word again, odd slots from CAN-FD, each with an
    // overlap. A word map bit left over from one stream shows as a false
    // overlap when the other stream fills the slot next.
    open_slots(8'd160, STREAM_SW, STREAM_CAN, open_pdus);
    foreach (open_pdus[i]) begin
      push_segment(open_pdus[i].stream, open_pdus[i], 4 * ((7 * i + 3) % 63), 4, 1'b0, 0, 1'b0);
      stat_model[ST_SEG_ERRORS]++;
    end
    wait_drained("an overlap in every slot");
    check_idle_status("after an overlap in every slot");

    // Every slot once more, even ones from CAN-FD, completed
    open_slots(8'd128, STREAM_CAN, STREAM_SW, open_pdus);
    foreach (open_pdus[i])
      push_segment(open_pdus[i].stream, open_pdus[i], 252, 4, 1'b1, 0, 1'b1);
    wait_drained("every slot from both streams");
    check_idle_status("after every slot from both streams");

    // Short PDUs ending after long segments, every slot from each stream
    for (int stream = 0; stream < 2; stream++)
      for (int parity = 0; parity < 2; parity++)
        ends_after_long_segments(stream, parity, 8'd128);

    // Overlap on every word of every slot, from each stream
    for (int stream = 0; stream < 2; stream++) begin
      sweep_overlaps(stream, 8'd70);
      wait_drained("overlap sweep");
      check_statistics({"overlap sweep of ", stream_name(stream)});
      check_idle_status({"after the overlap sweep of ", stream_name(stream)});
    end

    // A PDU that never completes ages out
    ahb_write(REG_AGE_LIMIT, 32'h0000_0004);
    pdu = new_pdu(STREAM_SW, 8'd41, 16, 8'd0);
    push_segment(STREAM_SW, pdu, 0, 8, 1'b0, 0, 1'b0);
    stat_model[ST_AGED]++;
    aged_start = core_cycle;

    // CRC first, then route
    send_corrupt(STREAM_SW, 8'd10, 40, 5);
    send_corrupt(STREAM_SW, 8'd11, 24, 22);
    send_corrupt(STREAM_CAN, 8'd12, 16, 9);
    send_counter(STREAM_SW, 8'd13, 16, 8'd255);
    send_counter(STREAM_CAN, 8'd14, 20, 8'd3);
    send_counter(STREAM_SW, 8'd15, 32, 8'd4);
    settle();

    // Receive-counter window, replay and wrap, egress counter wrap
    write_counter(20, BUS_RX, 8'd100);
    ahb_expect(counter_address(20, BUS_RX), 32'd100, 32'hFF, "receive counter write");
    write_counter(20, BUS_BB, 8'd253);
    write_counter(21, BUS_RX, 8'd253);
    foreach (counters_20[i])
      send_counter(STREAM_SW, 8'd20, 12 + 8 * i, counters_20[i]);
    foreach (counters_21[i])
      send_counter(STREAM_SW, 8'd21, 16, counters_21[i]);
    foreach (counters_22[i])
      send_counter(STREAM_CAN, 8'd22, 24, counters_22[i]);
    foreach (counters_23[i])
      send_counter(STREAM_SW, 8'd23, 16, counters_23[i]);
    settle(100);

    // Segment errors, one count each
    pdu = new_pdu(STREAM_SW, 8'd30, 16, 8'd0);
    push_segment(STREAM_SW, pdu, 2, 8, 1'b1, 0, 1'b0);
    stat_model[ST_SEG_ERRORS]++;
    settle();

    pdu = new_pdu(STREAM_SW, 8'd31, 24, 8'd0);
    push_segment(STREAM_SW, pdu, 0, 8, 1'b0, 0, 1'b0);
    push_segment(STREAM_SW, pdu, 10, 8, 1'b1, 0, 1'b0);
    stat_model[ST_SEG_ERRORS]++;
    settle();

    pdu = new_pdu(STREAM_SW, 8'd32, 16, 8'd0);
    push_segment(STREAM_SW, pdu, 0, 8, 1'b0, 0, 1'b0);
    push_segment(STREAM_SW, pdu, 248, 12, 1'b0, 0, 1'b0);
    stat_model[ST_SEG_ERRORS]++;
    settle();

    pdu = new_pdu(STREAM_SW, 8'd33, 24, 8'd0);
    push_segment(STREAM_SW, pdu, 0, 16, 1'b0, 0, 1'b0);
    push_segment(STREAM_SW, pdu, 8, 8, 1'b0, 0, 1'b0);
    stat_model[ST_SEG_ERRORS]++;
    settle();

    pdu = new_pdu(STREAM_SW, 8'd34, 16, 8'd0);
    push_segment(STREAM_SW, pdu, 0, 10, 1'b0, 0, 1'b0);
    stat_model[ST_SEG_ERRORS]++;
    settle();

    pdu = new_pdu(STREAM_SW, 8'd35, 16, 8'd0);
    push_segment(STREAM_SW, pdu, 8, 8, 1'b1, 0, 1'b0);
    push_segment(STREAM_SW, pdu, 4, 4, 1'b1, 0, 1'b0);
    stat_model[ST_SEG_ERRORS]++;
    settle();

    pdu = new_pdu(STREAM_CAN, 8'd36, 8, 8'd0);
    push_segment(STREAM_CAN, pdu, 0, 4, 1'b1, 0, 1'b0);
    stat_model[ST_SEG_ERRORS]++;
    settle(60);

    pdu = new_pdu(STREAM_SW, 8'd37, 24, 8'd0);
    push_segment(STREAM_SW, pdu, 16, 8, 1'b0, 0, 1'b0);
    push_segment(STREAM_SW, pdu, 0, 8, 1'b1, 0, 1'b0);
    stat_model[ST_SEG_ERRORS]++;
    settle();

    // A segment of an ID open on the other stream leaves that PDU intact
    pdu = new_pdu(STREAM_SW, 8'd38, 16, choose_counter(8'd38));
    push_segment(STREAM_SW, pdu, 0, 8, 1'b0, 0, 1'b0);
    settle();
    other = new_pdu(STREAM_CAN, 8'd38, 16, 8'd0);
    push_segment(STREAM_CAN, other, 8, 8, 1'b1, 0, 1'b0);
    stat_model[ST_SEG_ERRORS]++;
    settle(80);
    push_segment(STREAM_SW, pdu, 8, 8, 1'b1, 0, 1'b1);
    settle();

    // The same with the ID open on can_in_ and the segment on sw_in_
    write_route(26, route_entry(MASK_BB, 0, 0, 0, 4));
    pdu = new_pdu(STREAM_CAN, 8'd26, 16, choose_counter(8'd26));
    push_segment(STREAM_CAN, pdu, 0, 8, 1'b0, 0, 1'b0);
    settle(80);
    other = new_pdu(STREAM_SW, 8'd26, 16, 8'd0);
    push_segment(STREAM_SW, other, 8, 8, 1'b1, 0, 1'b0);
    stat_model[ST_SEG_ERRORS]++;
    settle();
    push_segment(STREAM_CAN, pdu, 8, 8, 1'b1, 0, 1'b1);
    wait_drained("a sw_in_ segment of an ID open on can_in_");

    // Words with no open segment, one on each stream
    push_stray_word(STREAM_SW);
    stat_model[ST_SEG_ERRORS]++;
    settle();
    push_stray_word(STREAM_CAN);
    stat_model[ST_SEG_ERRORS]++;
    settle(60);

    // A new _sop while a segment is open drops the open PDU, whose slot may
    // be taken at once. The second time a PDU held open moves it up a slot.
    pdu = new_pdu(STREAM_SW, 8'd39, 16, 8'd0);
    push_segment(STREAM_SW, pdu, 0, 12, 1'b0, 0, 1'b0, 1);
    other = new_pdu(STREAM_SW, 8'd40, 16, choose_counter(8'd40));
    push_segment(STREAM_SW, other, 0, 16, 1'b1, 0, 1'b1);
    stat_model[ST_SEG_ERRORS]++;
    settle();
    wait_drained("a new _sop in an open segment");
    filler = new_pdu(STREAM_SW, 8'd56, 16, choose_counter(8'd56));
    push_segment(STREAM_SW, filler, 0, 8, 1'b0, 0, 1'b0);
    settle();
    pdu = new_pdu(STREAM_SW, 8'd57, 16, 8'd0);
    push_segment(STREAM_SW, pdu, 0, 12, 1'b0, 0, 1'b0, 2);
    other = new_pdu(STREAM_SW, 8'd58, 32, choose_counter(8'd58));
    push_segment(STREAM_SW, other, 0, 32, 1'b1, 0, 1'b1);
    stat_model[ST_SEG_ERRORS]++;
    settle();
    push_segment(STREAM_SW, filler, 8, 8, 1'b1, 0, 1'b1);
    settle();

    // The same again with the new segment of the open PDU's own ID, which
    // then starts a new PDU, once in slot 0 and once in slot 1
    for (int variant = 0; variant < 2; variant++) begin
      wait_drained("a new _sop of the same ID");
      if (variant == 1) begin
        filler = new_pdu(STREAM_SW, 8'd59, 16, choose_counter(8'd59));
        push_segment(STREAM_SW, filler, 0, 8, 1'b0, 0, 1'b0);
        settle();
      end
      pdu = new_pdu(STREAM_SW, 8'd60, 16, 8'd0);
      push_segment(STREAM_SW, pdu, 0, 12, 1'b0, 0, 1'b0, 1);
      other = new_pdu(STREAM_SW, 8'd60, 24, choose_counter(8'd60));
      push_segment(STREAM_SW, other, 0, 24, 1'b1, 0, 1'b1);
      stat_model[ST_SEG_ERRORS]++;
      settle();
      if (variant == 1) begin
        push_segment(STREAM_SW, filler, 8, 8, 1'b1, 0, 1'b1);
        settle();
      end
    end

    // Overlaps on words across the whole word map of each stream
    foreach (overlap_words[i]) begin
      pdu = new_pdu((i < 5) ? STREAM_SW : STREAM_CAN, 8'(61 + i), 256, 8'd0);
      push_segment(pdu.stream, pdu, 0, 252, 1'b0, 0, 1'b0);
      push_segment(pdu.stream, pdu, 4 * overlap_words[i], 4, 1'b0, 0, 1'b0);
      stat_model[ST_SEG_ERRORS]++;
      settle(60);
    end

    // Wait for the open PDU to age out
    while (core_cycle - aged_start < 2400)
      @(negedge core_clk);
    wait_drained("ageing");
    check_idle_status("after ageing");

    // A PDU that ages out while a slow CAN-FD segment of it is still open
    // keeps its slot until that segment ends, so new PDUs never share it.
    pdu = new_pdu(STREAM_CAN, 8'd42, 200, 8'd0);
    push_segment(STREAM_CAN, pdu, 0, 8, 1'b0, 0, 1'b0);
    stat_model[ST_AGED]++;
    aged_start = core_cycle;
    settle(300);
    push_segment(STREAM_CAN, pdu, 8, 96, 1'b0, 0, 1'b0, 64, 30);
    for (int id = 43; id < 55; id++) begin
      repeat (150) @(negedge core_clk);
      send_pdu(STREAM_SW, 8'(id), $urandom_range(128, 16), 2, other);
    end
    while (!stream_idle(STREAM_CAN) || core_cycle - aged_start < 2400)
      @(negedge core_clk);
    wait_drained("ageing under an open segment");

    foreach (age_delays[i])
      age_meets_completion(STREAM_SW, 8'd102, age_delays[i]);
    foreach (can_age_delays[i])
      age_meets_completion(STREAM_CAN, 8'd102, can_age_delays[i]);

    // Verify drops decided after the front end has stopped
    drops_before_idle();

    // AGE_LIMIT 0 turns ageing off
    ahb_write(REG_AGE_LIMIT, 32'h0000_0000);
    pdu = new_pdu(STREAM_SW, 8'd55, 24, choose_counter(8'd55));
    push_segment(STREAM_SW, pdu, 0, 8, 1'b0, 0, 1'b0);
    settle(1500);
    ahb_expect(REG_STATUS, 32'h0000_1F01, 32'h0000_3F01, "STATUS with one PDU open and ageing off");
    push_segment(STREAM_SW, pdu, 8, 16, 1'b1, 0, 1'b1);
    wait_drained("errors");
    check_statistics("errors");
    check_idle_status("errors");
    check_counters({8'd20, 8'd21, 8'd22, 8'd23, 8'd38, 8'd40, 8'd13});
  endtask

  // Eight 8-byte PDUs back to back on sw_in_, all dropped by verify for
  // one reason, and an AHB counter read that reaches the counter memory
  // while their decisions are due. The read holds the verify lookups until
  // the pipeline drains (rule D12), so the last drops are decided from the
  // descriptor ring after the front end has gone idle. A valid PDU follows
  // at a gap swept cycle by cycle, then the block idles. Every drop must be
  // counted, every slot must come back and the valid PDU must be sent.
  localparam int DROP_CRC     = 0;
  localparam int DROP_ROUTE   = 1;
  localparam int DROP_COUNTER = 2;
  localparam int DROP_LIMIT   = 3;

  function automatic string drop_name(int kind);
    case (kind)
      DROP_CRC:     return "CRC";
      DROP_ROUTE:   return "route";
      DROP_COUNTER: return "counter";
      default:      return "bus limit";
    endcase
  endfunction

  task automatic drop_burst(int kind, int gap, int read_delay);
    pdu_record pdu;
    pdu_record next;
    bit [7:0]  id;
    string     when;

    when = $sformatf("%s drops, AHB read after %0d cycles, next PDU after %0d", drop_name(kind),
                     read_delay, gap);
    // Fixed phase of hclk against core_clk (25 core cycles are 16 of hclk)
    while (core_cycle % 25 != 0)
      @(negedge core_clk);
    if ($test$plusargs("trace"))
      $display("trace: %s from %t", when, $realtime);

    fork
      begin
        for (int i = 0; i < 8; i++) begin
          case (kind)
            DROP_CRC: begin
              id  = 8'(233 + i % 4);
              pdu = new_pdu(STREAM_SW, id, 8, choose_counter(id));
              pdu.data[2] ^= 8'h01;
            end
            DROP_ROUTE: begin
              id  = 8'(237 + i % 4);
              pdu = new_pdu(STREAM_SW, id, 8, 8'($urandom_range(254)));
            end
            DROP_COUNTER: begin
              id  = 8'(233 + i % 4);
              pdu = new_pdu(STREAM_SW, id, 8, 8'd255);
            end
            default: begin
              id  = 8'(241 + i % 4);
              pdu = new_pdu(STREAM_SW, id, 8, choose_counter(id));
            end
          endcase
          push_segment(STREAM_SW, pdu, 0, 8, 1'b1, 0, 1'b1);
        end
        id   = 8'(245 + kind);
        next = new_pdu(STREAM_SW, id, 16, choose_counter(id));
        push_segment(STREAM_SW, next, 0, 16, 1'b1, gap, 1'b1);
      end
      begin
        repeat (read_delay) @(negedge core_clk);
        ahb_expect(counter_address(249, BUS_BB), 32'h0000_00FF, 32'h0000_00FF,
                   "backbone counter read during a burst of drops");
      end
    join

    wait_drained(when, 2000);
    check_idle_status(when);
  endtask

  task automatic drops_before_idle();
    bit [7:0] ids[$];

    id_range(ids, 233, 4);
    route_ids(ids, route_entry(MASK_BB, 0, 0, 0, 0));
    id_range(ids, 237, 4);
    route_ids(ids, route_entry(MASK_BB, 0, 0, 0, 0) & 32'h7FFF_FFFF);
    id_range(ids, 241, 4);
    route_ids(ids, route_entry(MASK_CAN, 0, 0, 2, 0));
    id_range(ids, 245, 5);
    route_ids(ids, route_entry(MASK_BB, 1, 0, 0, 0));
    ahb_write(REG_AGE_LIMIT, AGE_LIMIT_RESET);

    // CAN-FD limit 0 drops every PDU routed to can_out_ only
    ahb_write(REG_BUS_LIMIT, BUS_LIMIT_RESET & 32'hFFC0_FFFF);
    limit_model[BUS_CAN] = 0;

    // A read issued 7 to 11 cycles into the burst holds the last lookup
    // alone, the earlier delays with a decision at edge 11 and the later
    // ones with a decision at edge 13. The next PDU then arrives before, in
    // or after the cycles where verify has decided the last drop and the
    // other regions have stopped. The idle trials sweep the read further.
    for (int kind = DROP_CRC; kind <= DROP_LIMIT; kind++) begin
      if (kind == DROP_CRC) begin
        for (int gap = 0; gap < 12; gap++)
          drop_burst(kind, gap, 8);
        for (int gap = 12; gap <= 28; gap++)
          for (int read_delay = 7; read_delay <= 11; read_delay++)
            drop_burst(kind, gap, read_delay);
      end else begin
        for (int gap = 12; gap <= 28; gap++)
          drop_burst(kind, gap, 7 + gap % 5);
      end
      for (int read_delay = 5; read_delay <= 14; read_delay++)
        drop_burst(kind, 200, read_delay);
      check_statistics({drop_name(kind), " drops before idle"});
    end

    ahb_write(REG_BUS_LIMIT, BUS_LIMIT_RESET);
    limit_model[BUS_CAN] = -1;
  endtask

  // Thirty-two 12-byte PDUs from one stream fill every slot, each opened
  // with word 0 alone, and age under a long limit. Their last segments
  // (words 1 and 2) then arrive in slot order, one every two cycles of
  // the stream's clock, and AGE_LIMIT drops to 1 some cycles after the
  // first. The age drops pass the slots in slot order too, one a cycle,
  // so drops and segment ends meet. Each PDU must be either forwarded or
  // dropped once. The last segment of a dropped PDU is discarded if it
  // was open at the drop (rule D2), and otherwise starts a new PDU, which
  // ages out in turn or is discarded for want of a slot, so AGED and
  // NO_SLOT together rise by one to two counts for each dropped PDU.
  // sw_in_ takes the lowest free slot and can_in_ the highest (rule D16),
  // so can_in_ sends its last segments in the reverse of the opening order.
  task automatic age_meets_completion(int stream, bit [7:0] first_id, int write_delay);
    bit [7:0]  ids[$];
    pdu_record pdus[$];
    int        start_stats[STAT_COUNT];
    int        forwarded;
    int        completed;
    int        sent;
    int        aged;
    int        no_slot;

    id_range(ids, first_id, 32);
    route_ids(ids, route_entry(MASK_BB, 0, 0, 0, 0));
    ahb_write(REG_AGE_LIMIT, 32'h0000_0040);
    check_statistics($sformatf("before age drops against %s segment ends", stream_name(stream)));
    start_stats = stat_read;
    stat_exact[ST_SW_PDUS]  = 1'b0;
    stat_exact[ST_CAN_PDUS] = 1'b0;
    stat_exact[ST_AGED]     = 1'b0;
    stat_exact[ST_NO_SLOT]  = 1'b0;
    stat_exact[ST_BB_SENT]  = 1'b0;
    optional_bus[BUS_BB]    = 1'b1;

    foreach (ids[i]) begin
      pdus.push_back(new_pdu(stream, ids[i], 12, 8'($urandom_range(254))));
      push_segment(stream, pdus[i], 0, 4, 1'b0, 0, 1'b0);
    end
    settle(600);
    fork
      begin
        repeat (write_delay) @(negedge core_clk);
        ahb_write(REG_AGE_LIMIT, 32'h0000_0001);
      end
      foreach (pdus[i])
        push_segment(stream, pdus[(stream == STREAM_SW) ? i : 31 - i], 4, 8, 1'b1, 0, 1'b1);
    join
    settle(700);
    wait_drained("age drops against segment ends");
    optional_bus[BUS_BB] = 1'b0;

    forwarded = 0;
    foreach (pdus[i])
      if (pdus[i].first_word_cycle[BUS_BB] >= 0)
        forwarded++;
    read_statistics();
    completed = stat_read[ST_SW_PDUS + stream] - start_stats[ST_SW_PDUS + stream];
    sent      = stat_read[ST_BB_SENT] - start_stats[ST_BB_SENT];
    aged      = stat_read[ST_AGED] - start_stats[ST_AGED];
    no_slot   = stat_read[ST_NO_SLOT] - start_stats[ST_NO_SLOT];
    $display("note: age drops against %s segment ends, AGE_LIMIT written %0d cycles after the first: %0d of 32 PDUs forwarded, AGED %0d, NO_SLOT %0d",
             stream_name(stream), write_delay, forwarded, aged, no_slot);
    if (completed != forwarded || sent != forwarded)
      fail($sformatf("age drops against %s segment ends: %0d PDUs forwarded, but %s rose by %0d and BB_SENT by %0d",
                     stream_name(stream), forwarded, stat_name(ST_SW_PDUS + stream), completed, sent));
    if (aged + no_slot < 32 - forwarded || aged + no_slot > 2 * (32 - forwarded))
      fail($sformatf("age drops against %s segment ends: %0d of 32 PDUs forwarded, so AGED and NO_SLOT should rise by %0d to %0d together, but rose by %0d and %0d",
                     stream_name(stream), forwarded, 32 - forwarded, 2 * (32 - forwarded), aged, no_slot));
    foreach (stat_exact[i])
      if (!stat_exact[i]) begin
        stat_model[i] = stat_read[i];
        stat_exact[i] = 1'b1;
      end
    check_idle_status("age drops against segment ends");
  endtask

  // ==========================================================================
  // Test: PDUs with one ID back to back, replays
  // ==========================================================================

  // A PDU that the block may take or discard. Its frame is matched if it
  // comes, and its completion is counted afterwards from the bus.
  function automatic void expect_if_taken(pdu_record pdu, int bus);
    pdu.done_cycle = core_cycle;
    add_expectation(pdu, bus, bus_profile(route_model[pdu.id], bus), 1'b1, null);
  endfunction

  function automatic int count_if_taken(pdu_record pdu, int bus);
    if (pdu.first_word_cycle[bus] < 0)
      return 0;
    stat_model[pdu.stream == STREAM_SW ? ST_SW_PDUS : ST_CAN_PDUS]++;
    counter_model[BUS_RX][pdu.id] = pdu.data[0];
    return 1;
  endfunction

  // One new ID on both streams, a 128-byte PDU on sw_in_ and a 64-byte PDU
  // on can_in_, one segment each. The sw_in_ _sop is moved cycle by cycle
  // against the can_in_ one, at three phases of can_clk. The first _sop
  // that the block takes opens the ID for the whole of its segment, which
  // outlasts the sweep, so the other segment is discarded with one segment
  // error and exactly one of the two PDUs is forwarded.
  localparam int BOTH_FIRST_DELAY = -6;
  localparam int BOTH_LAST_DELAY  = 13;

  task automatic one_id_both_streams();
    pdu_record sw_pdu;
    pdu_record can_pdu;
    int        phases[3] = '{0, 42, 84};
    int        first_can;
    int        last_sw;
    int        taken;
    string     owners;
    string     when;

    write_route(8'd90, route_entry(MASK_BB, 0, 0, 0, 0));
    foreach (phases[i]) begin
      first_can = BOTH_LAST_DELAY + 1;
      last_sw   = BOTH_FIRST_DELAY - 1;
      owners    = "";
      for (int delay = BOTH_FIRST_DELAY; delay <= BOTH_LAST_DELAY; delay++) begin
        when    = $sformatf("one ID on both streams, phase %0d, sw_in_ %0d cycles after can_in_",
                            phases[i], delay);
        sw_pdu  = new_pdu(STREAM_SW, 8'd90, 128, 8'($urandom_range(254)));
        can_pdu = new_pdu(STREAM_CAN, 8'd90, 64, 8'($urandom_range(254)));
        while (core_cycle % 125 != phases[i])
          @(negedge core_clk);
        expect_if_taken(sw_pdu, BUS_BB);
        expect_if_taken(can_pdu, BUS_BB);
        fork
          begin
            repeat ((delay > 0) ? delay : 0) @(negedge core_clk);
            push_segment(STREAM_SW, sw_pdu, 0, 128, 1'b1, 0, 1'b0);
          end
          begin
            repeat ((delay < 0) ? -delay : 0) @(negedge core_clk);
            push_segment(STREAM_CAN, can_pdu, 0, 64, 1'b1, 0, 1'b0);
          end
        join
        stat_model[ST_SEG_ERRORS]++;
        wait_drained(when, 2000);

        taken = count_if_taken(sw_pdu, BUS_BB) + count_if_taken(can_pdu, BUS_BB);
        if (taken != 1)
          fail($sformatf("%s: %0d of the two PDUs forwarded, expected exactly one", when, taken));
        if (sw_pdu.first_word_cycle[BUS_BB] >= 0) begin
          last_sw = delay;
          owners  = {owners, "s"};
        end else if (can_pdu.first_word_cycle[BUS_BB] >= 0) begin
          if (delay < first_can)
            first_can = delay;
          owners = {owners, "c"};
        end else begin
          owners = {owners, "-"};
        end
      end

      $display("note: one ID on both streams, phase %0d: owner for sw_in_ delays %0d to %0d is %s (s sw_in_, c can_in_)",
               phases[i], BOTH_FIRST_DELAY, BOTH_LAST_DELAY, owners);
      // The owner must change once, with six delays before the change and
      // five from it, so that both orders up to 5 cycles apart are covered
      if (first_can < BOTH_FIRST_DELAY + 6 || first_can > BOTH_LAST_DELAY - 4 || last_sw > first_can)
        fail($sformatf("one ID on both streams, phase %0d: owners %s, expected one change from sw_in_ to can_in_ with 6 delays before it and 5 from it",
                       phases[i], owners));
    end
    check_statistics("one ID on both streams");
  endtask

  // Reuse of a slot just freed. Thirty-one PDUs are held open, so that a
  // 256-byte PDU fills the one free slot and sets every bit of its word
  // map. A 16-byte PDU follows its last word after a delay that is swept
  // one cycle at a time, from starts that find the slot still taken
  // (NO_SLOT) to four cycles past the first start that gets it. The second
  // to fourth words of its segment must not be found as overlaps.
  localparam int REUSE_HOLDERS = 31;

  function automatic void open_holders(int stream, ref pdu_record holders[$]);
    holders.delete();
    for (int i = 0; i < REUSE_HOLDERS; i++) begin
      holders.push_back(new_pdu(stream, 8'(140 + i), 16, choose_counter(8'(140 + i))));
      push_segment(stream, holders[i], 0, 4, 1'b0, 0, 1'b0);
    end
  endfunction

  // A phase of 0 or more starts each trial at that cycle of the 125 that
  // core_clk and can_clk take to come back into step. Phases one core cycle
  // apart put the can_clk edges about half a period apart, because a
  // can_in_ _sop moves in steps of one can_clk period.
  task automatic reuse_trials(int next_stream, bit send_first, int first_delay, int phase,
                              string what);
    pdu_record previous;
    pdu_record next;
    bit [31:0] data;
    bit [7:0]  previous_id;
    int        taken;
    int        delay;
    int        first_taken;
    string     when;

    previous_id = send_first ? 8'd181 : 8'd180;
    taken       = 0;
    first_taken = -1;
    delay       = first_delay;
    while (taken < 5) begin
      when = $sformatf("slot reuse, %s, next PDU on %s %0d cycles after the last word", what,
                       stream_name(next_stream), delay);
      previous = new_pdu(STREAM_SW, previous_id, 256, choose_counter(previous_id));
      next     = new_pdu(next_stream, 8'd182, 16, choose_counter(8'd182));
      if (phase >= 0)
        while (core_cycle % 125 != phase)
          @(negedge core_clk);
      push_segment(STREAM_SW, previous, 0, 256, 1'b1, 0, 1'b1);
      while (!stream_idle(STREAM_SW))
        @(negedge core_clk);
      repeat (delay) @(negedge core_clk);
      expect_if_taken(next, BUS_LOC);
      push_segment(next_stream, next, 0, 16, 1'b1, 0, 1'b0);
      wait_drained(when, 2000);

      if (count_if_taken(next, BUS_LOC) == 1) begin
        if (taken == 0)
          first_taken = delay;
        taken++;
      end else begin
        if (delay == first_delay + 60) begin
          fail($sformatf("%s: the freed slot was still not taken", when));
          break;
        end
        stat_model[ST_NO_SLOT]++;
      end
      if (delay == first_delay && taken > 0)
        fail($sformatf("%s: the first start of the sweep already found the slot free", when));

      ahb_read(REG_STATS + 16'(4 * ST_SEG_ERRORS), data);
      if (data[15:0] != 16'(stat_model[ST_SEG_ERRORS])) begin
        fail($sformatf("%s: SEG_ERRORS is %0d, expected %0d", when, data[15:0],
                       stat_model[ST_SEG_ERRORS] & 16'hFFFF));
        stat_model[ST_SEG_ERRORS] = int'(data[15:0]);
      end
      ahb_read(REG_STATS + 16'(4 * ST_NO_SLOT), data);
      if (data[15:0] != 16'(stat_model[ST_NO_SLOT])) begin
        fail($sformatf("%s: NO_SLOT is %0d, expected %0d", when, data[15:0],
                       stat_model[ST_NO_SLOT] & 16'hFFFF));
        stat_model[ST_NO_SLOT] = int'(data[15:0]);
      end
      delay++;
    end
    $display("note: slot reuse, %s: next PDU on %s discarded for want of a slot up to %0d cycles after the last word, taken from %0d",
             what, stream_name(next_stream), first_taken - 1, first_taken);
  endtask

  task automatic reuse_freed_slot();
    pdu_record holders[$];
    bit [7:0]  ids[$];

    id_range(ids, 140, REUSE_HOLDERS);
    route_ids(ids, route_entry(MASK_BB, 0, 0, 0, 0));
    write_route(8'd180, route_entry(MASK_BB, 0, 0, 0, 0) & 32'h7FFF_FFFF);
    write_route(8'd181, route_entry(MASK_BB, 0, 0, 0, 0));
    write_route(8'd182, route_entry(MASK_LOC, 0, 0, 0, 0));
    ahb_write(REG_AGE_LIMIT, 32'h0000_0000);

    // Slot 31 free, freed by a verify drop or by the send
    open_holders(STREAM_SW, holders);
    settle();
    ahb_expect(REG_STATUS, 32'h0000_0101, 32'h0000_3F01, "STATUS with 31 PDUs open");
    reuse_trials(STREAM_SW, 1'b0, 0, -1, "slot 31 after a route drop");
    reuse_trials(STREAM_CAN, 1'b0, 0, 0, "slot 31 after a route drop, phase 0");
    reuse_trials(STREAM_CAN, 1'b0, 0, 1, "slot 31 after a route drop, phase 1");
    reuse_trials(STREAM_SW, 1'b1, 72, -1, "slot 31 after the send");
    foreach (holders[i])
      push_segment(STREAM_SW, holders[i], 4, 12, 1'b1, 0, 1'b1);
    wait_drained("slot reuse with sw_in_ holders");

    // Slot 0 free, since can_in_ takes the highest free slots
    open_holders(STREAM_CAN, holders);
    settle(80);
    ahb_expect(REG_STATUS, 32'h0000_0101, 32'h0000_3F01, "STATUS with 31 PDUs open");
    reuse_trials(STREAM_SW, 1'b0, 0, -1, "slot 0 after a route drop");
    foreach (holders[i])
      push_segment(STREAM_CAN, holders[i], 4, 12, 1'b1, 0, 1'b1);
    wait_drained("slot reuse with can_in_ holders");

    ahb_write(REG_AGE_LIMIT, AGE_LIMIT_RESET);
    check_statistics("slot reuse");
    check_idle_status("slot reuse");
  endtask

  // A _sop of a new PDU whose segment never ends, then a _sop of the same
  // ID right after its last word or after 1 or 2 idle cycles. The open PDU
  // is dropped with one segment error, and the new segment starts a PDU
  // in a slot of its own, which must be forwarded, whether its first
  // segment covers the dropped words or not.
  task automatic sop_over_open_sop();
    pdu_record dropped_pdu;
    pdu_record next;
    string     when;

    write_route(8'd92, route_entry(MASK_BB, 0, 0, 0, 0));
    for (int stream = 0; stream < 2; stream++)
      for (int gap = 0; gap < 3; gap++)
        for (int opened = 1; opened <= 2; opened++)
          for (int covering = 0; covering < 2; covering++) begin
            when = $sformatf("a _sop of the same ID on %s %0d cycles after %0d open words, new segment %s them",
                             stream_name(stream), gap, opened, (covering == 1) ? "over" : "beside");
            dropped_pdu = new_pdu(stream, 8'd92, 16, 8'd0);
            push_segment(stream, dropped_pdu, 0, 16, 1'b0, 0, 1'b0, opened);
            next = new_pdu(stream, 8'd92, 24, choose_counter(8'd92));
            if (covering == 1) begin
              push_segment(stream, next, 0, 24, 1'b1, gap, 1'b1);
            end else begin
              push_segment(stream, next, 8, 16, 1'b1, gap, 1'b0);
              push_segment(stream, next, 0, 8, 1'b0, 0, 1'b1);
            end
            stat_model[ST_SEG_ERRORS]++;
            wait_drained(when, 600);
          end
    check_statistics("a _sop of the same ID over an open segment");
  endtask

  task automatic test_same_id();
    bit [7:0]      ids[$];
    traffic_config can_config;
    traffic_config sw_config;
    pdu_record     first;
    pdu_record     second;
    pdu_record     replay;

    id_range(ids, 0, 8);
    route_ids(ids, route_entry(MASK_BB | MASK_LOC, 0, 1, 0, 4));
    id_range(ids, 8, 4);
    route_ids(ids, route_entry(MASK_BB, 2, 0, 0, 4));
    id_range(ids, 64, 8);
    route_ids(ids, route_entry(MASK_BB | MASK_LOC, 2, 3, 0, 4));

    // Cases of the review of the pipelined slot table
    reuse_freed_slot();
    one_id_both_streams();
    sop_over_open_sop();

    // Second PDU of an ID starts in the cycle after the last word of the first
    can_config = new();
    can_config.stream       = STREAM_CAN;
    can_config.count        = 40;
    can_config.min_length   = 8;
    can_config.max_length   = 32;
    can_config.max_segments = 2;
    id_range(can_config.ids, 64, 8);
    start_traffic(can_config);
    for (int pair = 0; pair < 32; pair++) begin
      while (in_queue[STREAM_SW].items.size() > 8)
        @(negedge core_clk);
      send_pdu(STREAM_SW, 8'(pair % 8), $urandom_range(64, 8), 2, first);
      send_pdu(STREAM_SW, 8'(pair % 8), $urandom_range(64, 8), 2, second);
      if (pair % 4 == 3)
        repeat ($urandom_range(30)) @(negedge core_clk);
    end
    wait_traffic(can_config);
    wait_drained("same ID back to back");

    // One-word segments on both streams, so that segment ends meet and
    // CAN-FD words queue up behind the switch-core ends
    sw_config = new();
    sw_config.stream       = STREAM_SW;
    sw_config.count        = 80;
    sw_config.min_length   = 8;
    sw_config.max_length   = 8;
    sw_config.max_segments = 2;
    id_range(sw_config.ids, 0, 8);
    can_config.count = 60;
    can_config.max_length = 8;
    start_traffic(sw_config);
    start_traffic(can_config);
    wait_traffic(sw_config);
    wait_traffic(can_config);
    wait_drained("segment ends on both streams");

    // Replays 0 to 3 cycles behind their originals
    for (int gap = 0; gap < 4; gap++) begin
      for (int repeat_count = 0; repeat_count < 2; repeat_count++) begin
        send_pdu(STREAM_SW, 8'(8 + gap), 8 + 8 * repeat_count, 1, first);
        replay      = new(pdu_serial++, STREAM_SW, first.id);
        replay.data = first.data;
        push_segment(STREAM_SW, replay, 0, replay.length(), 1'b1, gap, 1'b1);
        settle(30);
      end
    end
    wait_drained("replays");

    check_statistics("same ID");
    check_idle_status("same ID");
    check_counters({8'd0, 8'd7, 8'd8, 8'd11, 8'd64});
  endtask

  // ==========================================================================
  // Test: AHB-Lite slave
  // ==========================================================================

  task automatic change_route(int id, bit [31:0] entry);
    route_previous[id] = route_model[id];
    route_model[id]    = entry;
    route_changing[id] = 1'b1;
    repeat (24) @(negedge core_clk);
    ahb_write(route_address(id), entry);
    repeat (24) @(negedge core_clk);
    route_changing[id] = 1'b0;
  endtask

  task automatic race_counter_write(int id, int bus, bit [7:0] value);
    counter_write_value[bus][id]    = value;
    counter_write_deadline[bus][id] = 64'h7FFF_FFFF_FFFF_FFFF;
    counter_write_open[bus][id]     = 1'b1;
    ahb_write(counter_address(id, bus), {24'h0, value});
    counter_write_deadline[bus][id] = core_cycle + 160;
  endtask

  function automatic int count_done(int stream, longint cycle);
    int         count;
    cycle_queue done;
    count = 0;
    done  = done_cycles[stream];
    foreach (done.items[i])
      if (done.items[i] <= cycle)
        count++;
    return count;
  endfunction

  // One routing entry is rewritten again and again, each write started in
  // the cycle that ends the one before, while 8-byte PDUs of its ID complete
  // back to back. Every value written sends the PDU to eth_bb alone with a
  // CRC-32 trailer (profile 3 is CRC-32 as well), so each PDU must leave
  // there whichever value verify reads, and NO_ROUTE must stay 0. The
  // expectations are optional so that a lost PDU is reported by the count
  // at the end, not by every frame after it.
  localparam bit [7:0] RACE_ID   = 8'd77;
  localparam int       RACE_PDUS = 100;

  task automatic route_rewrite_race(int stream, bit [31:0] first_entry, bit [31:0] second_entry);
    pdu_record pdu;
    bit [31:0] unused;
    bit [31:0] entry;
    int        response;
    int        writes;
    int        sent_before;
    int        sent;
    bit        stop;
    string     when;

    when = $sformatf("routing entry %0d rewritten during lookups, %0d PDUs on %s, entries %08x and %08x",
                     RACE_ID, RACE_PDUS, stream_name(stream), first_entry, second_entry);
    write_route(RACE_ID, first_entry);
    wait_drained($sformatf("before %s", when));
    sent_before = delivered[BUS_BB][stream];
    optional_bus[BUS_BB] = 1'b1;
    for (int i = 0; i < RACE_PDUS; i++) begin
      pdu = new_pdu(stream, RACE_ID, 8, choose_counter(RACE_ID));
      push_segment(stream, pdu, 0, 8, 1'b1, 0, 1'b1);
    end

    // Writes until every decision is made, 16 cycles after the last word.
    // Each write after the first has its address phase in the last cycle
    // of the one before.
    writes = 0;
    stop   = 1'b0;
    fork
      while (!stop) begin
        entry = (writes % 2 == 0) ? first_entry : second_entry;
        ahb_transfer(1'b1, route_address(RACE_ID), entry, 3'd2, unused, response, writes > 0);
        if (response != AHB_OKAY)
          fail($sformatf("%s: write %0d answered %0d", when, writes, response));
        writes++;
      end
      begin
        while (!stream_idle(stream))
          @(negedge core_clk);
        repeat (32) @(negedge core_clk);
        stop = 1'b1;
      end
    join
    route_model[RACE_ID] = entry;
    $display("note: %s: %0d writes", when, writes);

    wait_drained(when, 4000);
    optional_bus[BUS_BB] = 1'b0;
    sent = delivered[BUS_BB][stream] - sent_before;
    if (sent != RACE_PDUS)
      fail($sformatf("%s: %0d PDUs left on eth_bb, expected %0d", when, sent, RACE_PDUS));
    check_statistics(when);
  endtask

  task automatic test_ahb();
    bit [7:0]      ids[$];
    bit [31:0]     data;
    bit            writes[$];
    bit [15:0]     addresses[$];
    bit [31:0]     values[$];
    bit [31:0]     read_values[$];
    int            responses[$];
    int            idle_cycles;
    int            worst_cycles;
    int            allowed;
    int            previous;
    longint        start_cycle;
    traffic_config sw_config;
    traffic_config can_config;
    pdu_record     first_pdu;
    int            sample_ids[5] = '{0, 1, 77, 128, 255};
    bit [15:0]     unmapped[8] = '{16'h0084, 16'h0100, 16'h03FC, 16'h0800, 16'h0FFC, 16'h2000,
                                   16'h8000, 16'hFFFC};

    // Reset values
    ahb_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
    check_idle_status("reset");
    ahb_expect(REG_AGE_LIMIT, AGE_LIMIT_RESET, 32'h0000_FFFF, "AGE_LIMIT reset");
    ahb_expect(REG_BUS_LIMIT, BUS_LIMIT_RESET, 32'h003F_3F3F, "BUS_LIMIT reset");
    ahb_expect(REG_EGRESS_TIMEOUT, EGRESS_TIMEOUT_RESET, 32'h0000_FFFF, "EGRESS_TIMEOUT reset");
    check_statistics("reset");
    foreach (sample_ids[i])
      ahb_expect(route_address(sample_ids[i]), 32'h0, 32'hFFFF_FFFF, "route after sweep");
    foreach (sample_ids[i])
      for (int bus = 0; bus < 4; bus++)
        ahb_expect(counter_address(sample_ids[i], bus), 32'hFF, 32'hFF, "counter after sweep");

    // Read-write registers
    ahb_write(REG_AGE_LIMIT, 32'h0000_A5C3);
    ahb_expect(REG_AGE_LIMIT, 32'h0000_A5C3, 32'h0000_FFFF, "AGE_LIMIT");
    ahb_write(REG_BUS_LIMIT, 32'h0015_2A07);
    ahb_expect(REG_BUS_LIMIT, 32'h0015_2A07, 32'h003F_3F3F, "BUS_LIMIT");
    ahb_write(REG_EGRESS_TIMEOUT, 32'h0000_5A3C);
    ahb_expect(REG_EGRESS_TIMEOUT, 32'h0000_5A3C, 32'h0000_FFFF, "EGRESS_TIMEOUT");
    ahb_write(REG_AGE_LIMIT, AGE_LIMIT_RESET);
    ahb_write(REG_BUS_LIMIT, BUS_LIMIT_RESET);
    ahb_write(REG_EGRESS_TIMEOUT, EGRESS_TIMEOUT_RESET);
    ahb_expect(REG_BUS_LIMIT, BUS_LIMIT_RESET, 32'h003F_3F3F, "BUS_LIMIT restored");

    // Writes to read-only registers are ignored
    ahb_write(REG_ID, 32'h0);
    ahb_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after a write");
    ahb_write(REG_STATUS, 32'h0);
    check_idle_status("STATUS after a write");
    ahb_write(REG_STATS, 32'h0000_1234);
    ahb_write(REG_STATS + 16'h40, 32'h0000_FFFF);
    check_statistics("statistics after writes");

    // Routing entries keep every bit, counters their low byte
    write_route(250, 32'hFFFF_FFFF);
    write_route(251, 32'h5A5A_5A5A);
    write_route(252, 32'h7FFF_FFF8);
    write_route(253, 32'h80FF_03F7);
    for (int id = 250; id < 254; id++)
      ahb_expect(route_address(id), route_model[id], 32'hFFFF_FFFF, "route read-back");
    for (int id = 240; id < 244; id++)
      for (int bus = 0; bus < 4; bus++)
        write_counter(id, bus, 8'(17 * id + 31 * bus));
    ids = '{8'd240, 8'd241, 8'd242, 8'd243};
    check_counters(ids);

    // ERROR responses, with no effect
    ahb_expect_error(1'b0, REG_ID, 3'd0);
    ahb_expect_error(1'b0, REG_ID, 3'd1);
    ahb_expect_error(1'b0, REG_ID, 3'd3);
    ahb_expect_error(1'b1, route_address(250), 3'd0);
    ahb_expect_error(1'b1, route_address(250), 3'd1);
    ahb_expect_error(1'b1, 16'h0402);
    ahb_expect_error(1'b0, 16'h0009);
    ahb_expect_error(1'b1, 16'h1001);
    foreach (unmapped[i]) begin
      ahb_expect_error(1'b0, unmapped[i]);
      ahb_expect_error(1'b1, unmapped[i]);
    end
    ahb_expect(route_address(250), 32'hFFFF_FFFF, 32'hFFFF_FFFF, "route after ERROR writes");
    ahb_expect(route_address(0), 32'h0, 32'hFFFF_FFFF, "route after an unaligned write");
    ahb_expect(counter_address(0, BUS_RX), 32'hFF, 32'hFF, "counter after an unaligned write");

    // Pipelined transfers
    for (int i = 0; i < 4; i++) begin
      writes.push_back(1'b1);
      addresses.push_back(route_address(244 + i));
      values.push_back(32'h0101_0101 * (i + 3));
    end
    writes.push_back(1'b1);
    addresses.push_back(route_address(248));
    values.push_back(32'hC3C3_3C3C);
    for (int i = 0; i < 5; i++) begin
      writes.push_back(1'b0);
      addresses.push_back(route_address(244 + i));
      values.push_back('0);
    end
    ahb_pipeline(writes, addresses, values, read_values, responses);
    foreach (responses[i])
      if (responses[i] != AHB_OKAY)
        fail($sformatf("pipelined transfer %0d: ERROR", i));
    for (int i = 0; i < 5; i++) begin
      route_model[244 + i] = values[i];
      if (read_values[5 + i] != values[i])
        fail($sformatf("pipelined read of route %0d: %08x, expected %08x", 244 + i,
                       read_values[5 + i], values[i]));
    end

    // Counter access time with the core idle
    idle_cycles = 0;
    for (int i = 0; i < 4; i++) begin
      ahb_read(counter_address(241, i), data);
      if (ahb_last_cycles > idle_cycles)
        idle_cycles = ahb_last_cycles;
    end

    // Route and counter writes during traffic
    id_range(ids, 0, 16);
    route_ids(ids, route_entry(MASK_BB, 0, 1, 2, 4));
    sw_config = moderate_traffic(STREAM_SW, 150, ids, 1'b0);
    sw_config.max_length = 96;
    start_traffic(sw_config);
    fork
      begin
        for (int i = 0; i < 4; i++) begin
          repeat (300) @(negedge core_clk);
          change_route(5, route_entry((i % 2 == 0) ? MASK_LOC : MASK_BB, 0, 1, 2, 4));
        end
      end
      begin
        repeat (450) @(negedge core_clk);
        race_counter_write(6, BUS_BB, counter_ahead(counter_model[BUS_BB][6], 100));
        write_counter(9, BUS_RX, 8'd77);
        ahb_expect(counter_address(9, BUS_RX), 32'd77, 32'hFF, "counter written during traffic");
        race_counter_write(7, BUS_BB, counter_ahead(counter_model[BUS_BB][7], 120));
      end
    join
    wait_traffic(sw_config);
    wait_drained("routes changed during traffic");
    check_counters({8'd5, 8'd6, 8'd7, 8'd9});

    // Route writes meeting the lookups of the same entry
    ahb_write(REG_BUS_LIMIT, 32'h0020_2020);
    route_rewrite_race(STREAM_SW, 32'h8000_0001, 32'h8000_0001);
    route_rewrite_race(STREAM_CAN, 32'h8000_0001, 32'h8000_0001);
    route_rewrite_race(STREAM_SW, 32'h8000_0001, 32'hFF00_FFF1);
    ahb_write(REG_BUS_LIMIT, BUS_LIMIT_RESET);

    // Counter accesses and statistics reads during back-to-back 8-byte PDUs
    id_range(ids, 16, 16);
    route_ids(ids, route_entry(MASK_BB | MASK_LOC, 0, 0, 0, 4));
    id_range(ids, 64, 16);
    route_ids(ids, route_entry(MASK_BB | MASK_LOC, 1, 2, 0, 4));
    sw_config = new();
    sw_config.stream       = STREAM_SW;
    sw_config.count        = 600;
    sw_config.min_length   = 8;
    sw_config.max_length   = 8;
    sw_config.max_segments = 2;
    id_range(sw_config.ids, 16, 16);
    can_config = new();
    can_config.stream     = STREAM_CAN;
    can_config.count      = 240;
    can_config.min_length = 8;
    can_config.max_length = 8;
    id_range(can_config.ids, 64, 16);
    worst_cycles = 0;
    previous     = 0;
    start_traffic(sw_config);
    start_traffic(can_config);
    fork
      begin
        repeat (60) @(negedge core_clk);
        for (int i = 0; i < 48; i++) begin
          if (i % 2 == 0)
            ahb_read(counter_address(242, i % 4), data);
          else
            write_counter(243, i % 4, 8'(i * 19));
          if (ahb_last_cycles > worst_cycles)
            worst_cycles = ahb_last_cycles;
          if (i % 4 != 3)
            continue;

          start_cycle = core_cycle;
          ahb_read(REG_STATS + 16'(4 * ST_SW_PDUS), data);
          if (int'(data[15:0]) < previous
              || int'(data[15:0]) < count_done(STREAM_SW, start_cycle - 40)
              || int'(data[15:0]) > count_done(STREAM_SW, core_cycle))
            fail($sformatf("SW_PDUS read %0d while counting, expected %0d to %0d", data[15:0],
                           count_done(STREAM_SW, start_cycle - 40), count_done(STREAM_SW, core_cycle)));
          previous = int'(data[15:0]);
        end
      end
    join
    wait_traffic(sw_config);
    wait_traffic(can_config);
    wait_drained("AHB under traffic");

    // Counter accesses against 16-byte PDUs at one word per cycle. A PDU
    // completes every 4 cycles, so once a held access has sent one
    // descriptor through the ring, the ones after it follow through the
    // ring too, and the next held access stops verify with ring reads in
    // flight.
    id_range(ids, 32, 16);
    route_ids(ids, route_entry(MASK_BB | MASK_LOC, 0, 1, 0, 4));
    sw_config = new();
    sw_config.stream       = STREAM_SW;
    sw_config.count        = 500;
    sw_config.min_length   = 16;
    sw_config.max_length   = 16;
    sw_config.max_segments = 4;
    sw_config.ids          = ids;
    start_traffic(sw_config);
    repeat (100) @(negedge core_clk);
    for (int i = 0; i < 32; i++) begin
      if (i % 2 == 0)
        ahb_read(counter_address(244, i % 4), data);
      else
        write_counter(244, i % 4, 8'(i * 23));
      if (ahb_last_cycles > worst_cycles)
        worst_cycles = ahb_last_cycles;
    end
    wait_traffic(sw_config);
    wait_drained("AHB under 16-byte PDUs");

    allowed = idle_cycles + int'($ceil(32.0 * core_period / HCLK_PERIOD)) + 2;
    $display("FIGURE ahb_counter_idle_hclk %0d", idle_cycles);
    $display("FIGURE ahb_counter_access_hclk %0d", worst_cycles);
    if (worst_cycles > allowed)
      fail($sformatf("AHB counter access took %0d hclk cycles under traffic, bound %0d (idle %0d plus 32 core cycles)",
                     worst_cycles, allowed, idle_cycles));

    // A BUS_LIMIT field of 0 drops every PDU for its bus, one above 32 acts as 32
    ahb_write(REG_BUS_LIMIT, 32'h0010_3F00);
    limit_model[BUS_BB] = 0;
    for (int id = 16; id < 22; id++) begin
      send_pdu(STREAM_SW, 8'(id), $urandom_range(96, 16), 2, first_pdu);
      settle(60);
    end
    wait_drained("backbone limit 0");
    limit_model[BUS_BB] = -1;
    ahb_write(REG_BUS_LIMIT, BUS_LIMIT_RESET);
    check_bus_limit_cap();
    check_statistic_wrap();

    $display("FIGURE ahb_fewest_wait_states %0d", ahb_fewest_waits);
    $display("FIGURE ahb_error_fewest_wait_states %0d", ahb_fewest_error_waits);
    if (ahb_okay_count == 0)
      fail("no AHB transfer answered OKAY, so no wait states were measured");
    check_statistics("AHB");
    check_idle_status("AHB");
    ids = '{8'd5, 8'd6, 8'd16, 8'd32, 8'd47, 8'd64, 8'd180, 8'd201, 8'd241, 8'd242, 8'd243, 8'd244};
    check_counters(ids);
  endtask

  // Each Ethernet bus is stopped with 22 PDUs routed to it. A field of 32
  // or more must hold all 22, where one read modulo 32 or 64 holds fewer.
  // The streams are never held (22 is below the 24 of rule D17), and the
  // first PDU is longer than the egress FIFO, so no PDU counts as sent
  // while the bus is stopped. The field of 20 shows that drops are seen.
  task automatic check_bus_limit_cap();
    bit [7:0]  ids[$];
    pdu_record pdu;
    int        fields[5] = '{32, 33, 40, 63, 20};
    int        backbone_field;
    int        local_field;

    id_range(ids, 180, 22);
    route_ids(ids, route_entry(MASK_BB | MASK_LOC, 0, 1, 0, 0));
    foreach (fields[round]) begin
      backbone_field = fields[round];
      local_field    = fields[(round + 2) % 5];
      ahb_write(REG_BUS_LIMIT, {10'h0, 6'd16, 2'b00, 6'(local_field), 2'b00, 6'(backbone_field)});
      limit_model[BUS_BB]  = (backbone_field > 32) ? 32 : backbone_field;
      limit_model[BUS_LOC] = (local_field > 32) ? 32 : local_field;
      monitor[BUS_BB].ready_mode  = READY_LOW;
      monitor[BUS_LOC].ready_mode = READY_LOW;
      foreach (ids[i])
        send_pdu(STREAM_SW, ids[i], (i == 0) ? 256 : $urandom_range(32, 16), 2, pdu);
      settle(60);
      check_statistics($sformatf("BUS_LIMIT fields %0d and %0d with both buses stopped",
                                 backbone_field, local_field));
      monitor[BUS_BB].ready_mode  = READY_ALWAYS;
      monitor[BUS_LOC].ready_mode = READY_ALWAYS;
      wait_drained($sformatf("BUS_LIMIT fields %0d and %0d", backbone_field, local_field));
      limit_model[BUS_BB]  = -1;
      limit_model[BUS_LOC] = -1;
    end
    ahb_write(REG_BUS_LIMIT, BUS_LIMIT_RESET);
    check_statistics("BUS_LIMIT above 32");
  endtask

  // Statistics are 16 bits wide and wrap. Words with no open segment, on
  // both streams at once, each count one SEG_ERRORS.
  task automatic flood_stray_words(int count);
    int sent;
    sent = 0;
    while (sent < count) begin
      if (in_queue[STREAM_SW].items.size() < 4) begin
        push_stray_word(STREAM_SW);
        sent++;
      end
      if (sent < count && in_queue[STREAM_CAN].items.size() < 4) begin
        push_stray_word(STREAM_CAN);
        sent++;
      end
      @(negedge core_clk);
    end
    stat_model[ST_SEG_ERRORS] += count;
    settle(60);
  endtask

  task automatic check_statistic_wrap();
    bit [31:0] data;
    flood_stray_words(65536 - 3 - stat_model[ST_SEG_ERRORS]);
    ahb_read(REG_STATS + 16'(4 * ST_SEG_ERRORS), data);
    if (data[15:0] != 16'hFFFD)
      fail($sformatf("SEG_ERRORS reads %04x after 65,533 counts, expected fffd", data[15:0]));
    flood_stray_words(8);
    ahb_read(REG_STATS + 16'(4 * ST_SEG_ERRORS), data);
    if (data[15:0] != 16'h0005)
      fail($sformatf("SEG_ERRORS reads %04x after 65,541 counts, expected 0005 (16-bit wrap)",
                     data[15:0]));
    check_statistics("statistics wrap");
  endtask

  // ==========================================================================
  // Test: cases from the model-checking counterexamples
  // ==========================================================================

  // A 12-byte PDU as three one-word segments at offsets 0, 4 and 8, the
  // second after a gap
  function automatic pdu_record push_three_words(int stream, bit [7:0] id, bit [7:0] counter,
                                                 int gap, bit [7:0] copy[$]);
    pdu_record pdu;
    pdu = new_pdu(stream, id, 12, counter);
    if (copy.size() == 12)
      pdu.data = copy;
    push_segment(stream, pdu, 0, 4, 1'b0, 0, 1'b0);
    push_segment(stream, pdu, 4, 4, 1'b0, gap, 1'b0);
    push_segment(stream, pdu, 8, 4, 1'b1, 0, 1'b1);
    return pdu;
  endfunction

  task automatic test_murphi_cases();
    bit [7:0]  none[$];
    bit [7:0]  ids[$];
    pdu_record first;
    pdu_record second;
    int        gaps[4] = '{0, 1, 3, 4};

    ids = {8'h10, 8'h11, 8'h12, 8'h13, 8'h14, 8'h15, 8'h16, 8'h21, 8'h30, 8'h40};
    route_ids(ids, route_entry(MASK_BB, 0, 0, 0, 1));

    // Context back to back: one PDU on each stream in the same cycles
    write_counter(8'h10, BUS_RX, 8'd19);
    write_counter(8'h11, BUS_RX, 8'd19);
    first  = push_three_words(STREAM_SW, 8'h10, 8'd20, 0, none);
    second = push_three_words(STREAM_CAN, 8'h11, 8'd20, 0, none);
    settle(80);

    // Context read edge: an idle gap after the first segment
    write_counter(8'h12, BUS_RX, 8'd29);
    first = push_three_words(STREAM_SW, 8'h12, 8'd30, 2, none);
    settle();
    foreach (gaps[i]) begin
      write_counter(8'h13 + i, BUS_RX, 8'd29);
      first = push_three_words(STREAM_SW, 8'(8'h13 + i), 8'd30, gaps[i], none);
      settle();
    end

    // Same ID back to back on each stream
    write_counter(8'h21, BUS_RX, 8'd9);
    first  = push_three_words(STREAM_SW, 8'h21, 8'd10, 0, none);
    second = push_three_words(STREAM_SW, 8'h21, 8'd11, 0, none);
    settle(60);
    first  = push_three_words(STREAM_CAN, 8'h21, 8'd12, 0, none);
    second = push_three_words(STREAM_CAN, 8'h21, 8'd13, 0, none);
    settle(80);

    // Replay and counter back to back on each stream
    for (int stream = 0; stream < 2; stream++) begin
      write_counter(8'h30, BUS_RX, 8'd4);
      first  = push_three_words(stream, 8'h30, 8'd5, 0, none);
      second = push_three_words(stream, 8'h30, 8'd5, 0, first.data);
      settle(80);
      ahb_expect(counter_address(8'h30, BUS_RX), 32'd5, 32'hFF, "receive counter after a replay");
      write_counter(8'h30, BUS_RX, 8'd4);
      first  = push_three_words(stream, 8'h30, 8'd5, 0, none);
      second = push_three_words(stream, 8'h30, 8'd6, 0, none);
      settle(80);
      ahb_expect(counter_address(8'h30, BUS_RX), 32'd6, 32'hFF, "receive counter after two PDUs");
    end

    // Bus counter back to back with eth_bb_ready low for 4 cycles
    write_counter(8'h40, BUS_BB, 8'd7);
    write_counter(8'h40, BUS_RX, 8'd0);
    monitor[BUS_BB].hold_cycles = 4;
    first  = new_pdu(STREAM_SW, 8'h40, 8, 8'd1);
    second = new_pdu(STREAM_SW, 8'h40, 8, 8'd2);
    push_segment(STREAM_SW, first, 0, 8, 1'b1, 0, 1'b1);
    push_segment(STREAM_SW, second, 0, 8, 1'b1, 0, 1'b1);
    wait_drained("model-checking cases");

    check_statistics("model-checking cases");
    check_idle_status("model-checking cases");
    check_counters(ids);
  endtask

  // ==========================================================================
  // Main sequence
  // ==========================================================================

  bit initialised = 1'b0;
  bit test_done   = 1'b0;

  initial begin
    $timeformat(-9, 1, " ns", 12);
    void'($value$plusargs("test=%s", test_name));
    if (checksum_self_test() != 0)
      fail("CRC-32, CRC-16 or CRC-8 check value wrong");
    foreach (delivered[bus])
      delivered[bus] = '{0, 0};
    for (int stream = 0; stream < 2; stream++) begin
      in_queue[stream]      = new();
      done_cycles[stream]   = new();
      traffic_queue[stream] = new();
    end
    reset_model();

    power_on_reset();
    $display("initialised at %0t, core cycle %0d", $realtime, core_cycle);
    initialised = 1'b1;
    case (test_name)
      "workload", "latency", "reset_core", "reset_can", "reset_ahb", "isolated", "can_block",
      "short", "random_ready", "errors", "same_id", "ahb", "murphi_cases": wait (test_done);
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    $display("%s done at %0t, core cycle %0d, %0d errors", test_name, $realtime, core_cycle,
             error_count);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", error_count);
    $finish;
  end

  // One process for each test keeps each compiled function small
  initial begin
    wait (initialised);
    if (test_name == "workload") begin
      test_workload();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (initialised);
    if (test_name == "latency" || test_name == "isolated") begin
      test_latency();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (initialised);
    if (test_name == "reset_core") begin
      test_reset_core();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (initialised);
    if (test_name == "reset_can") begin
      test_reset_can();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (initialised);
    if (test_name == "reset_ahb") begin
      test_reset_ahb();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (initialised);
    if (test_name == "can_block") begin
      test_can_block();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (initialised);
    if (test_name == "short") begin
      test_short();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (initialised);
    if (test_name == "random_ready") begin
      test_random_ready();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (initialised);
    if (test_name == "errors") begin
      test_errors();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (initialised);
    if (test_name == "same_id") begin
      test_same_id();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (initialised);
    if (test_name == "ahb") begin
      test_ahb();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (initialised);
    if (test_name == "murphi_cases") begin
      test_murphi_cases();
      test_done = 1'b1;
    end
  end

  // Watchdog
  initial begin
    #2_000_000;
    $display("ERROR: watchdog at %0t", $realtime);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
