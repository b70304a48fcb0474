// ============================================================================
// zgw_pkg.sv
// Shared widths, field positions and constants
// ============================================================================

package zgw_pkg;

  // ---------------------------------------------------------------- sizes
  localparam int SLOTS         = 32;
  localparam int SLOT_BITS     = 5;
  localparam int PDU_BITS      = 8;
  localparam int LENGTH_BITS   = 9;
  localparam int SCAN_CHAINS   = 10;

  // ---------------------------------------------------------------- segment word
  // {last, offset[7:0], pdu[7:0], bytes[1:0], eop, sop, data[31:0]}
  localparam int SEG_WORD_BITS = 53;
  localparam int SEG_DATA_LSB  = 0;
  localparam int SEG_SOP       = 32;
  localparam int SEG_EOP       = 33;
  localparam int SEG_BYTES_LSB = 34;
  localparam int SEG_PDU_LSB   = 36;
  localparam int SEG_OFF_LSB   = 44;
  localparam int SEG_LAST      = 52;

  // ---------------------------------------------------------------- egress word
  // {pdu[7:0], bytes[1:0], eop, sop, data[31:0]}
  localparam int OUT_WORD_BITS = 44;

  // ---------------------------------------------------------------- descriptor
  // {stream, crc_ok, counter[7:0], length[8:0], pdu[7:0], slot[4:0]}
  localparam int DESC_SLOT_LSB    = 0;
  localparam int DESC_PDU_LSB     = 5;
  localparam int DESC_LENGTH_LSB  = 13;
  localparam int DESC_COUNTER_LSB = 22;
  localparam int DESC_CRC_OK      = 30;

  // ---------------------------------------------------------------- counters
  localparam logic [7:0] COUNTER_UNSEEN = 8'hFF;

  // ---------------------------------------------------------------- CRC-32
  localparam logic [31:0] CRC32_INIT    = 32'hFFFF_FFFF;
  localparam logic [31:0] CRC32_RESIDUE = 32'hDEBB_20E3;

endpackage
