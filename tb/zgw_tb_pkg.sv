// ============================================================================
// zgw_tb_pkg.sv
// Testbench checksums, PDU records and register map
// ============================================================================

package zgw_tb_pkg;

  // ---------------------------------------------------------------- streams and buses
  localparam int STREAM_SW  = 0;
  localparam int STREAM_CAN = 1;

  localparam int BUS_RX  = 0;
  localparam int BUS_BB  = 1;
  localparam int BUS_LOC = 2;
  localparam int BUS_CAN = 3;

  localparam bit [2:0] MASK_BB  = 3'b001;
  localparam bit [2:0] MASK_LOC = 3'b010;
  localparam bit [2:0] MASK_CAN = 3'b100;

  // ---------------------------------------------------------------- register map
  localparam bit [15:0] REG_ID             = 16'h0000;
  localparam bit [15:0] REG_STATUS         = 16'h0004;
  localparam bit [15:0] REG_AGE_LIMIT      = 16'h0008;
  localparam bit [15:0] REG_BUS_LIMIT      = 16'h000C;
  localparam bit [15:0] REG_EGRESS_TIMEOUT = 16'h0010;
  localparam bit [15:0] REG_STATS          = 16'h0040;
  localparam bit [15:0] REG_ROUTE          = 16'h0400;
  localparam bit [15:0] REG_COUNTER        = 16'h1000;

  localparam bit [31:0] ID_VALUE             = 32'h5A47_5701;
  localparam bit [31:0] AGE_LIMIT_RESET      = 32'h0000_0040;
  localparam bit [31:0] BUS_LIMIT_RESET      = 32'h0010_2020;
  localparam bit [31:0] EGRESS_TIMEOUT_RESET = 32'h0000_0400;

  // ---------------------------------------------------------------- statistics
  localparam int ST_SW_PDUS           = 0;
  localparam int ST_CAN_PDUS          = 1;
  localparam int ST_CRC_ERRORS        = 2;
  localparam int ST_NO_ROUTE          = 3;
  localparam int ST_CTR_ERRORS        = 4;
  localparam int ST_SEG_ERRORS        = 5;
  localparam int ST_NO_SLOT           = 6;
  localparam int ST_AGED              = 7;
  localparam int ST_BB_SENT           = 8;
  localparam int ST_LOC_SENT          = 9;
  localparam int ST_CAN_SENT          = 10;
  localparam int ST_BB_LIMIT_DROPS    = 11;
  localparam int ST_LOC_LIMIT_DROPS   = 12;
  localparam int ST_CAN_LIMIT_DROPS   = 13;
  localparam int ST_BB_TIMEOUT_DROPS  = 14;
  localparam int ST_LOC_TIMEOUT_DROPS = 15;
  localparam int ST_CAN_TIMEOUT_DROPS = 16;
  localparam int STAT_COUNT           = 17;

  function automatic string stat_name(int index);
    case (index)
      ST_SW_PDUS:           return "SW_PDUS";
      ST_CAN_PDUS:          return "CAN_PDUS";
      ST_CRC_ERRORS:        return "CRC_ERRORS";
      ST_NO_ROUTE:          return "NO_ROUTE";
      ST_CTR_ERRORS:        return "CTR_ERRORS";
      ST_SEG_ERRORS:        return "SEG_ERRORS";
      ST_NO_SLOT:           return "NO_SLOT";
      ST_AGED:              return "AGED";
      ST_BB_SENT:           return "BB_SENT";
      ST_LOC_SENT:          return "LOC_SENT";
      ST_CAN_SENT:          return "CAN_SENT";
      ST_BB_LIMIT_DROPS:    return "BB_LIMIT_DROPS";
      ST_LOC_LIMIT_DROPS:   return "LOC_LIMIT_DROPS";
      ST_CAN_LIMIT_DROPS:   return "CAN_LIMIT_DROPS";
      ST_BB_TIMEOUT_DROPS:  return "BB_TIMEOUT_DROPS";
      ST_LOC_TIMEOUT_DROPS: return "LOC_TIMEOUT_DROPS";
      default:              return "CAN_TIMEOUT_DROPS";
    endcase
  endfunction

  function automatic bit [15:0] route_address(int id);
    return REG_ROUTE + 16'(4 * id);
  endfunction

  function automatic bit [15:0] counter_address(int id, int bus);
    return REG_COUNTER + 16'(4 * (4 * id + bus));
  endfunction

  function automatic bit [31:0] route_entry(bit [2:0] mask, int bb_profile, int loc_profile,
                                            int can_profile, int window);
    bit [31:0] entry;
    entry        = '0;
    entry[31]    = 1'b1;
    entry[2:0]   = mask;
    entry[5:4]   = 2'(bb_profile);
    entry[7:6]   = 2'(loc_profile);
    entry[9:8]   = 2'(can_profile);
    entry[23:16] = 8'(window);
    return entry;
  endfunction

  // ---------------------------------------------------------------- checksums
  function automatic bit [31:0] crc32_ieee(const ref bit [7:0] data[$], input int first,
                                           input int count);
    bit [31:0] crc;
    crc = 32'hFFFF_FFFF;
    for (int i = first; i < first + count; i++) begin
      crc ^= {24'h0, data[i]};
      for (int b = 0; b < 8; b++)
        crc = crc[0] ? ((crc >> 1) ^ 32'hEDB8_8320) : (crc >> 1);
    end
    return ~crc;
  endfunction

  function automatic bit [15:0] crc16_ccitt_false(const ref bit [7:0] data[$], input int first,
                                                  input int count);
    bit [15:0] crc;
    crc = 16'hFFFF;
    for (int i = first; i < first + count; i++) begin
      crc ^= {data[i], 8'h00};
      for (int b = 0; b < 8; b++)
        crc = crc[15] ? ((crc << 1) ^ 16'h1021) : (crc << 1);
    end
    return crc;
  endfunction

  function automatic bit [7:0] crc8_sae_j1850(const ref bit [7:0] data[$], input int first,
                                              input int count);
    bit [7:0] crc;
    crc = 8'hFF;
    for (int i = first; i < first + count; i++) begin
      crc ^= data[i];
      for (int b = 0; b < 8; b++)
        crc = crc[7] ? ((crc << 1) ^ 8'h1D) : (crc << 1);
    end
    return ~crc;
  endfunction

  // Returns the number of failed check values.
  function automatic int checksum_self_test();
    bit [7:0] text[$];
    int failures;
    string check = "123456789";
    failures = 0;
    for (int i = 0; i < check.len(); i++)
      text.push_back(check[i]);
    if (crc32_ieee(text, 0, 9) != 32'hCBF4_3926) failures++;
    if (crc16_ccitt_false(text, 0, 9) != 16'h29B1) failures++;
    if (crc8_sae_j1850(text, 0, 9) != 8'h4B) failures++;
    return failures;
  endfunction

  // ---------------------------------------------------------------- counter rules
  function automatic bit [7:0] next_counter(bit [7:0] value);
    return (value >= 8'd254) ? 8'd0 : value + 8'd1;
  endfunction

  function automatic bit counter_accepted(bit [7:0] stored, bit [7:0] received, int window);
    int distance;
    if (received == 8'd255) return 1'b0;
    if (stored == 8'd255) return 1'b1;
    if (window == 0) return 1'b1;
    distance = (int'(received) - int'(stored) + 255) % 255;
    return (distance >= 1) && (distance <= window);
  endfunction

  // Counter byte at distance steps after the stored value, on the 0..254 circle.
  function automatic bit [7:0] counter_ahead(bit [7:0] stored, int steps);
    if (stored == 8'd255) return 8'((steps - 1 + 255) % 255);
    return 8'((int'(stored) + steps) % 255);
  endfunction

  // ---------------------------------------------------------------- PDU contents
  // Fills data with N bytes: counter, header, payload and a CRC-32 trailer.
  function automatic void build_pdu(ref bit [7:0] data[$], input int length,
                                    input bit [7:0] counter);
    bit [31:0] crc;
    data.delete();
    data.push_back(counter);
    for (int i = 1; i < length - 4; i++)
      data.push_back(8'($urandom));
    crc = crc32_ieee(data, 0, length - 4);
    for (int i = 0; i < 4; i++)
      data.push_back(crc[8*i +: 8]);
  endfunction

  function automatic bit pdu_crc_good(const ref bit [7:0] data[$]);
    bit [31:0] crc;
    int length;
    length = data.size();
    crc = crc32_ieee(data, 0, length - 4);
    return {data[length-1], data[length-2], data[length-3], data[length-4]} == crc;
  endfunction

  // Egress image of a PDU: new counter in byte 0 and the profile's trailer.
  function automatic void egress_image(ref bit [7:0] image[$], const ref bit [7:0] data[$],
                                       input bit [7:0] counter, input int profile);
    int length;
    bit [31:0] crc32;
    bit [15:0] crc16;
    bit [7:0] crc8;
    length = data.size();
    image.delete();
    image.push_back(counter);
    for (int i = 1; i < length - 4; i++)
      image.push_back(data[i]);
    case (profile)
      1: begin
        crc16 = crc16_ccitt_false(image, 0, length - 4);
        image.push_back(crc16[15:8]);
        image.push_back(crc16[7:0]);
        image.push_back(8'h00);
        image.push_back(8'h00);
      end
      2: begin
        crc8 = crc8_sae_j1850(image, 0, length - 4);
        image.push_back(crc8);
        image.push_back(8'h00);
        image.push_back(8'h00);
        image.push_back(8'h00);
      end
      default: begin
        crc32 = crc32_ieee(image, 0, length - 4);
        for (int i = 0; i < 4; i++)
          image.push_back(crc32[8*i +: 8]);
      end
    endcase
  endfunction

  // ---------------------------------------------------------------- records
  class pdu_record;
    int        serial;
    int        stream;
    bit [7:0]  id;
    bit [7:0]  data[$];
    longint    done_cycle = -1;
    longint    first_word_cycle[4];

    function new(int serial, int stream, bit [7:0] id);
      this.serial = serial;
      this.stream = stream;
      this.id     = id;
      foreach (first_word_cycle[bus])
        first_word_cycle[bus] = -1;
    endfunction

    function int length();
      return data.size();
    endfunction
  endclass

  // A PDU whose route changed while it was verified goes to the buses of
  // exactly one of the two masks.
  class route_choice;
    bit [2:0] old_mask;
    bit [2:0] new_mask;
    bit [2:0] delivered;
    pdu_record pdu;
  endclass

  class expect_entry;
    pdu_record   pdu;
    int          bus;
    int          profile;
    bit          optional;
    route_choice choice;
    longint      decided_cycle;
  endclass

  // ---------------------------------------------------------------- stream words
  class stream_word;
    bit [31:0] data;
    bit        sop;
    bit        eop;
    bit [1:0]  bytes;
    bit [7:0]  pdu;
    bit [7:0]  offset;
    bit        last;
    int        gap;
    pdu_record done_pdu;
    realtime   taken_time = -1.0;
  endclass

  // Queues sit inside objects and are changed only through a local handle,
  // because this Verilator loses pushes to a queue selected by a variable
  // index from an array.
  class word_queue;
    stream_word items[$];
  endclass

  class entry_queue;
    expect_entry items[$];
  endclass

  class cycle_queue;
    longint items[$];
  endclass

  // ---------------------------------------------------------------- traffic
  class traffic_config;
    int       stream;
    int       count;
    int       min_length    = 16;
    int       max_length    = 256;
    int       max_segments  = 1;
    int       interleave    = 1;
    int       gap_percent   = 0;
    int       gap_max       = 0;
    int       fill_limit    = 12;
    bit [7:0] ids[$];
    bit       unique_ids    = 1'b0;
    int       first_lengths[$];
    bit       done;
  endclass

  class config_queue;
    traffic_config items[$];
  endclass

endpackage
