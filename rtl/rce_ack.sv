// ==============================================================================
// rce_ack.sv : four ack and nak channels with window checks
// ==============================================================================

module rce_ack
  import rce_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst,
  input  logic                              drain_active,

  // Channels from the transport
  input  logic [LINKS-1:0]                  ack_valid,
  input  logic [LINKS-1:0]                  ack_nak,
  input  logic [LINKS*SLOT_BITS-1:0]        ack_tag,
  input  logic [LINKS*6-1:0]                ack_grp,
  input  logic [LINKS*SEQ_BITS-1:0]         ack_seq,

  // Group windows and slot flags
  input  logic [GROUPS-1:0][SEQ_BITS-1:0]   group_oldest,
  input  logic [GROUPS-1:0][COUNT_BITS-1:0] group_count,
  input  logic [SLOTS-1:0]                  open_map,

  // Retire of this cycle
  input  logic                              retire_valid,
  input  logic [GROUP_BITS-1:0]             retire_group,

  // Updates
  output logic [SLOTS-1:0]                  ack_set,
  output logic [SLOTS-1:0]                  nak_set,
  output logic [GROUPS-1:0]                 head_acked,
  output logic [GROUPS-1:0]                 succ_acked,

  // Live acks per channel, for bypasses
  output logic [LINKS-1:0]                  ack_live,
  output logic [LINKS-1:0][SLOT_BITS-1:0]   ack_slot
);

  // ============================================================================
  // Input registers
  // ============================================================================

  // Acks are dropped while the core drains after a reset
  logic [LINKS-1:0]                valid_q;
  logic [LINKS-1:0]                nak_q;
  logic [LINKS-1:0][SLOT_BITS-1:0] tag_q;
  logic [LINKS-1:0][5:0]           grp_q;
  logic [LINKS-1:0][GROUPS-1:0]    grp_hot_q;
  logic [LINKS-1:0][SEQ_BITS-1:0]  seq_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= '0;
    end else begin
      valid_q <= ack_valid & {LINKS{!drain_active}};
    end
  end

  always_ff @(posedge clk) begin
    nak_q <= ack_nak;
    tag_q <= ack_tag;
    grp_q <= ack_grp;
    seq_q <= ack_seq;
  end

  // Group decoded at the port, so the window select starts from flops
  always_ff @(posedge clk) begin
    for (int i = 0; i < LINKS; i++) begin
      grp_hot_q[i] <= GROUPS'(1) << ack_grp[i*6 +: 6];
    end
  end

  // ============================================================================
  // Window and slot checks
  // ============================================================================

  // The checks are registered and the update follows a cycle later. The
  // update stage corrects for the retire and the acks of the cycle between.
  logic [LINKS-1:0]                 duplicate;
  logic [LINKS-1:0]                 in_window;
  logic [LINKS-1:0]                 candidate;
  logic [LINKS-1:0][SEQ_BITS-1:0]   offset;
  logic [LINKS-1:0]                 wrapped;
  logic [LINKS-1:0][SEQ_BITS+1:0]   excess;
  logic [LINKS-1:0][GROUP_BITS-1:0] group;
  logic [LINKS-1:0][SEQ_BITS-1:0]   oldest;
  logic [LINKS-1:0][COUNT_BITS-1:0] count;

  // Window edges are read through one-hot AND-OR selects, about half the
  // cells of a binary multiplexer tree
  always_comb begin
    for (int i = 0; i < LINKS; i++) begin
      group[i]  = grp_q[i][GROUP_BITS-1:0];
      oldest[i] = '0;
      count[i]  = '0;
      for (int g = 0; g < GROUPS; g++) begin
        oldest[i] |= group_oldest[g] & {SEQ_BITS{grp_hot_q[i][g]}};
        count[i]  |= group_count[g] & {COUNT_BITS{grp_hot_q[i][g]}};
      end
    end
  end

  always_comb begin
    for (int i = 0; i < LINKS; i++) begin

      // Group bits above the configured count never match a live group.
      // The window test is offset < count with the offset taken modulo
      // 2^16. It is formed from one three-operand sum and a parallel
      // compare, so no carry chain follows another: seq - oldest - count
      // is negative when seq >= oldest, and below -2^16 when seq wraps.
      offset[i]    = seq_q[i] - oldest[i];
      wrapped[i]   = seq_q[i] < oldest[i];
      excess[i]    = {2'b00, seq_q[i]} - {2'b00, oldest[i]} - (SEQ_BITS + 2)'(count[i]);
      in_window[i] = (wrapped[i] ? excess[i][SEQ_BITS+1:SEQ_BITS] == 2'b10 : excess[i][SEQ_BITS+1])
                  && 32'(grp_q[i]) < GROUPS;

      // The lowest channel speaks for a repeated group and sequence number
      duplicate[i] = 1'b0;
      for (int j = 0; j < i; j++) begin
        if (valid_q[j] && grp_q[j] == grp_q[i] && seq_q[j] == seq_q[i]) begin
          duplicate[i] = 1'b1;
        end
      end

      candidate[i] = valid_q[i] && !duplicate[i] && in_window[i];
    end
  end

  // Check results. The position is the line's place in its group, with 3
  // standing for any place after the second.
  logic [LINKS-1:0]                 candidate_q;
  logic [LINKS-1:0][7:0]            open_word_q;
  logic [LINKS-1:0][LINKS-1:0]      since_match_q;
  logic [LINKS-1:0]                 check_nak_q;
  logic [LINKS-1:0][SLOT_BITS-1:0]  check_tag_q;
  logic [LINKS-1:0][GROUP_BITS-1:0] check_group_q;
  logic [LINKS-1:0][1:0]            position_q;

  // Open bits are read in two steps to keep the 512-way select off one
  // cycle: a word of eight here and the bit in the update stage
  logic [LINKS-1:0][7:0]   open_word;
  logic [SLOTS/8-1:0][7:0] open_words;

  assign open_words = open_map;

  always_comb begin
    for (int i = 0; i < LINKS; i++) begin
      open_word[i] = open_words[tag_q[i][SLOT_BITS-1:3]];
    end
  end

  // Acks of the check cycle against the tags in check, compared here so the
  // update stage only masks the matches with the live bits
  logic [LINKS-1:0][LINKS-1:0] since_match;

  always_comb begin
    for (int i = 0; i < LINKS; i++) begin
      for (int j = 0; j < LINKS; j++) begin
        since_match[i][j] = tag_q[i] == check_tag_q[j];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      candidate_q <= '0;
    end else begin
      candidate_q <= candidate;
    end
  end

  always_ff @(posedge clk) begin
    open_word_q   <= open_word;
    since_match_q <= since_match;
    check_nak_q   <= nak_q;
    check_tag_q   <= tag_q;
    check_group_q <= group;
    for (int i = 0; i < LINKS; i++) begin
      position_q[i] <= (offset[i] < SEQ_BITS'(3)) ? offset[i][1:0] : 2'd3;
    end
  end

  // ============================================================================
  // Updates
  // ============================================================================

  // Retire and acks of the check cycle
  logic                  retired_valid_q;
  logic [GROUP_BITS-1:0] retired_group_q;
  logic [LINKS-1:0]      acked_valid_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      retired_valid_q <= 1'b0;
      acked_valid_q   <= '0;
    end else begin
      retired_valid_q <= retire_valid;
      acked_valid_q   <= ack_live;
    end
  end

  always_ff @(posedge clk) begin
    retired_group_q <= retire_group;
  end

  // A line that retired in the check cycle is gone and every later line of
  // its group moves up one place
  logic [LINKS-1:0]      live;
  logic [LINKS-1:0]      open;
  logic [LINKS-1:0]      acked_since;
  logic [LINKS-1:0]      moved;
  logic [LINKS-1:0][1:0] position;

  always_comb begin
    for (int i = 0; i < LINKS; i++) begin
      open[i]        = open_word_q[i][check_tag_q[i][2:0]];
      acked_since[i] = |(since_match_q[i] & acked_valid_q);
      moved[i]       = retired_valid_q && retired_group_q == check_group_q[i];
      position[i]    = (moved[i] && position_q[i] != 2'd3) ? position_q[i] - 1'b1 : position_q[i];
      live[i]        = candidate_q[i] && open[i] && !acked_since[i] && !(moved[i] && position_q[i] == 2'd0);
    end
  end

  assign ack_live = live & ~check_nak_q;
  assign ack_slot = check_tag_q;

  // Slot maps from a two-part decode of the tag flops, so a late bit gates
  // only the 32 upper lines of each channel rather than all 512 slots. The
  // ack map leaves out the repeat and retire corrections, which settle last.
  // A repeat marks a slot that the previous cycle already marked, and the
  // slot of a line retired in the check cycle is freed in this cycle, which
  // clears its written and pending bits, so neither changes any state.
  logic [LINKS-1:0]               mark;
  logic [LINKS-1:0][SLOTS/16-1:0] ack_upper;
  logic [LINKS-1:0][SLOTS/16-1:0] nak_upper;
  logic [LINKS-1:0][15:0]         tag_lower;

  assign mark = candidate_q & open & ~check_nak_q;

  always_comb begin
    for (int i = 0; i < LINKS; i++) begin
      tag_lower[i] = 16'(1) << check_tag_q[i][3:0];
      for (int u = 0; u < SLOTS / 16; u++) begin
        ack_upper[i][u] = mark[i] && check_tag_q[i][SLOT_BITS-1:4] == 5'(u);
        nak_upper[i][u] = live[i] && check_nak_q[i] && check_tag_q[i][SLOT_BITS-1:4] == 5'(u);
      end
    end
  end

  always_comb begin
    ack_set = '0;
    nak_set = '0;
    for (int s = 0; s < SLOTS; s++) begin
      for (int i = 0; i < LINKS; i++) begin
        ack_set[s] |= ack_upper[i][s / 16] && tag_lower[i][s % 16];
        nak_set[s] |= nak_upper[i][s / 16] && tag_lower[i][s % 16];
      end
    end
  end

  always_comb begin
    head_acked = '0;
    succ_acked = '0;
    for (int i = 0; i < LINKS; i++) begin
      if (live[i] && !check_nak_q[i]) begin
        if (position[i] == 2'd0) begin
          head_acked[check_group_q[i]] = 1'b1;
        end
        if (position[i] == 2'd1) begin
          succ_acked[check_group_q[i]] = 1'b1;
        end
      end
    end
  end

endmodule
