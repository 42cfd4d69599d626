// ==============================================================================
// rce_pkg.sv : engine sizes, field widths and record types
// ==============================================================================

package rce_pkg;

  // ============================================================================
  // Sizes
  // ============================================================================

  parameter int GROUPS        = 32;
  parameter int GROUP_BITS    = $clog2(GROUPS);
  parameter int SLOTS         = 512;
  parameter int SLOT_BITS     = 9;
  parameter int ROW_BITS      = 8;
  parameter int LINKS         = 4;
  parameter int LINK_BITS     = 2;

  // ============================================================================
  // Field widths
  // ============================================================================

  parameter int LINE_BITS     = 256;
  parameter int BEAT_BITS     = 64;
  parameter int SEQ_BITS      = 16;
  parameter int COUNT_BITS    = 10;
  parameter int LIMIT_BITS    = 9;
  parameter int RETRY_BITS    = 3;
  parameter int EPOCH_BITS    = 7;
  parameter int LENGTH_BITS   = 8;
  parameter int CRC_BITS      = 32;
  parameter int SETTINGS_BITS = 28;
  parameter int ENTRY_BITS    = 34;

  // ============================================================================
  // Records
  // ============================================================================

  // Table entry, msb first as stored in the 256x34 macros
  typedef struct packed {
    logic [5:0]            group;
    logic [SEQ_BITS-1:0]   seq;
    logic [LINK_BITS-1:0]  link;
    logic [RETRY_BITS-1:0] retry;
    logic [EPOCH_BITS-1:0] epoch;
  } entry_t;

  // One line as handed to a framer
  typedef struct packed {
    logic [LINE_BITS-1:0] data;
    logic [SLOT_BITS-1:0] tag;
    logic [5:0]           group;
    logic [SEQ_BITS-1:0]  seq;
    logic [CRC_BITS-1:0]  crc;
    logic                 retry;
  } frame_t;

  // Flags of one slot
  typedef struct packed {
    logic written;
    logic acked;
    logic unsent;
    logic last;
  } slot_flags_t;

  // ============================================================================
  // Find first set
  // ============================================================================

  // Lowest set bit of up to 512 bits as {found, index}, built as a balanced
  // tree so that the depth grows with the log of the width
  function automatic logic [SLOT_BITS:0] first_set(input logic [SLOTS-1:0] bits);
    logic [SLOTS-1:0]                found;
    logic [SLOTS-1:0][SLOT_BITS-1:0] index;
    found = bits;
    index = '0;
    for (int level = 1; level <= SLOT_BITS; level++) begin
      for (int k = 0; k < (SLOTS >> level); k++) begin
        if (found[2*k]) begin
          index[k] = index[2*k];
        end else begin
          index[k] = index[2*k+1] | SLOT_BITS'(1 << (level - 1));
        end
        found[k] = found[2*k] | found[2*k+1];
      end
    end
    return {found[0], index[0]};
  endfunction

  // ============================================================================
  // Round-robin helper
  // ============================================================================

  // Bit g is set when any bit below g is set, built as a log-depth prefix OR
  function automatic logic [GROUPS-1:0] lower_any(input logic [GROUPS-1:0] bits);
    logic [GROUPS-1:0] below;
    below = bits << 1;
    for (int step = 1; step < GROUPS; step *= 2) begin
      below |= below << step;
    end
    return below;
  endfunction

endpackage
