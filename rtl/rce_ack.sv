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
  output logic [GROUPS-1:0]                 third_acked,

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
  localparam int LOW_BITS  = COUNT_BITS;
  localparam int HIGH_BITS = SEQ_BITS - LOW_BITS;
  localparam int SUM_BITS  = LOW_BITS + 2;

  // Sum of two words with a log-depth carry. Synthesis maps a plain adder
  // here to a ripple chain, which is too slow behind the window select.
  function automatic logic [SUM_BITS-1:0] quick_sum(input logic [SUM_BITS-1:0] a, input logic [SUM_BITS-1:0] b);
    logic [SUM_BITS-1:0] generate_bits;
    logic [SUM_BITS-1:0] propagate_bits;
    logic [SUM_BITS-1:0] half_sum;
    half_sum       = a ^ b;
    generate_bits  = a & b;
    propagate_bits = half_sum;
    for (int span = 1; span < SUM_BITS; span *= 2) begin
      for (int i = SUM_BITS - 1; i >= span; i--) begin
        generate_bits[i]  = generate_bits[i] | (propagate_bits[i] & generate_bits[i-span]);
        propagate_bits[i] = propagate_bits[i] & propagate_bits[i-span];
      end
    end
    return half_sum ^ {generate_bits[SUM_BITS-2:0], 1'b0};
  endfunction

  logic [LINKS-1:0]                 duplicate;
  logic [LINKS-1:0]                 in_window;
  logic [LINKS-1:0]                 candidate;
  logic [LINKS-1:0][3:0]            place;
  logic [LINKS-1:0][SEQ_BITS-1:0]   seq_less_one;
  logic [LINKS-1:0][SEQ_BITS-1:0]   seq_less_two;
  logic [LINKS-1:0][SEQ_BITS-1:0]   seq_less_three;
  logic [LINKS-1:0]                 borrow;
  logic [LINKS-1:0]                 high_ok;
  logic [LINKS-1:0]                 low_ok;
  logic [LINKS-1:0][SUM_BITS-1:0]   excess;
  logic [LINKS-1:0][SUM_BITS-1:0]   seq_low_plus;
  logic [LINKS-1:0][SUM_BITS-1:0]   save_sum;
  logic [LINKS-1:0][SUM_BITS-1:0]   save_carry;
  logic [LINKS-1:0][HIGH_BITS-1:0]  seq_high_less;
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
      // 2^16. A count of at most 512 needs the offset below 1024, so the
      // test splits at bit 10 and no carry runs through the upper bits:
      // the upper bits of seq must equal those of oldest, plus one when the
      // lower bits borrow, and the lower difference minus the count must
      // be negative, or below -1024 when they borrow. The borrow, the upper
      // compares and the three-operand sum run side by side.
      seq_high_less[i] = seq_q[i][SEQ_BITS-1:LOW_BITS] - 1'b1;
      borrow[i]        = seq_q[i][LOW_BITS-1:0] < oldest[i][LOW_BITS-1:0];
      high_ok[i]       = borrow[i] ? seq_high_less[i] == oldest[i][SEQ_BITS-1:LOW_BITS]
                                   : seq_q[i][SEQ_BITS-1:LOW_BITS] == oldest[i][SEQ_BITS-1:LOW_BITS];
      // seq - oldest - count = (seq + 2) + ~oldest + ~count, summed as a
      // carry-save step and one fast sum
      seq_low_plus[i]  = SUM_BITS'(seq_q[i][LOW_BITS-1:0]) + SUM_BITS'(2);
      save_sum[i]      = seq_low_plus[i] ^ ~SUM_BITS'(oldest[i][LOW_BITS-1:0]) ^ ~SUM_BITS'(count[i]);
      save_carry[i]    = (seq_low_plus[i] & ~SUM_BITS'(oldest[i][LOW_BITS-1:0]))
                       | (seq_low_plus[i] & ~SUM_BITS'(count[i]))
                       | (~SUM_BITS'(oldest[i][LOW_BITS-1:0]) & ~SUM_BITS'(count[i]));
      excess[i]        = quick_sum(save_sum[i], {save_carry[i][SUM_BITS-2:0], 1'b0});
      low_ok[i]        = borrow[i] ? excess[i][LOW_BITS+1:LOW_BITS] == 2'b10 : excess[i][LOW_BITS+1];
      in_window[i]     = high_ok[i] && low_ok[i] && 32'(grp_q[i]) < GROUPS;

      // The first four places are equality tests against seq to seq - 3,
      // which are formed from flops while the window is selected
      seq_less_one[i]   = seq_q[i] - 1'b1;
      seq_less_two[i]   = seq_q[i] - SEQ_BITS'(2);
      seq_less_three[i] = seq_q[i] - SEQ_BITS'(3);
      place[i]          = {seq_less_three[i] == oldest[i],
                           seq_less_two[i] == oldest[i],
                           seq_less_one[i] == oldest[i],
                           seq_q[i] == oldest[i]};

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

  // Check results. The position is the line's place in its group, one-hot
  // for the first four places, with none set for any later place. The bit
  // of the open word and the group are also kept one-hot, so the update
  // stage picks and decodes with single gates.
  logic [LINKS-1:0]                 candidate_q;
  logic [LINKS-1:0][7:0]            open_word_q;
  logic [LINKS-1:0][7:0]            open_bit_q;
  logic [LINKS-1:0][LINKS-1:0]      since_match_q;
  logic [LINKS-1:0]                 check_nak_q;
  logic [LINKS-1:0][SLOT_BITS-1:0]  check_tag_q;
  logic [LINKS-1:0][GROUP_BITS-1:0] check_group_q;
  logic [LINKS-1:0][GROUPS-1:0]     check_hot_q;
  logic [LINKS-1:0][3:0]            position_q;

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
    check_hot_q   <= grp_hot_q;
    position_q    <= place;
    for (int i = 0; i < LINKS; i++) begin
      open_bit_q[i] <= 8'(1) << tag_q[i][2:0];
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
  logic [LINKS-1:0] live;
  logic [LINKS-1:0] open;
  logic [LINKS-1:0] acked_since;
  logic [LINKS-1:0] moved;
  logic [LINKS-1:0] at_head;
  logic [LINKS-1:0] at_second;
  logic [LINKS-1:0] at_third;

  always_comb begin
    for (int i = 0; i < LINKS; i++) begin
      open[i]        = |(open_word_q[i] & open_bit_q[i]);
      acked_since[i] = |(since_match_q[i] & acked_valid_q);
      moved[i]       = retired_valid_q && retired_group_q == check_group_q[i];
      at_head[i]     = moved[i] ? position_q[i][1] : position_q[i][0];
      at_second[i]   = moved[i] ? position_q[i][2] : position_q[i][1];
      at_third[i]    = moved[i] ? position_q[i][3] : position_q[i][2];
      live[i]        = candidate_q[i] && open[i] && !acked_since[i] && !(moved[i] && position_q[i][0]);
    end
  end

  assign ack_live = live & ~check_nak_q;
  assign ack_slot = check_tag_q;

  // Slot maps from a two-part decode of the tag flops, so a late bit gates
  // only the 32 upper lines of each channel rather than all 512 slots. The
  // ack map leaves out the repeat and retire corrections, which settle last.
  // A repeat marks a slot that the previous cycle already marked, and the
  // slot of a line retired in the check cycle is freed in this cycle, which
  // clears its written and pending bits, so neither changes any state. The
  // nak map leaves out the retire correction for the same reason.
  logic [LINKS-1:0]               mark;
  logic [LINKS-1:0]               nak_mark;
  logic [LINKS-1:0][SLOTS/16-1:0] ack_upper;
  logic [LINKS-1:0][SLOTS/16-1:0] nak_upper;
  logic [LINKS-1:0][15:0]         tag_lower;

  assign mark     = candidate_q & open & ~check_nak_q;
  assign nak_mark = candidate_q & open & ~acked_since & check_nak_q;

  always_comb begin
    for (int i = 0; i < LINKS; i++) begin
      tag_lower[i] = 16'(1) << check_tag_q[i][3:0];
      for (int u = 0; u < SLOTS / 16; u++) begin
        ack_upper[i][u] = mark[i] && check_tag_q[i][SLOT_BITS-1:4] == 5'(u);
        nak_upper[i][u] = nak_mark[i] && check_tag_q[i][SLOT_BITS-1:4] == 5'(u);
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
    head_acked  = '0;
    succ_acked  = '0;
    third_acked = '0;
    for (int i = 0; i < LINKS; i++) begin
      head_acked  |= check_hot_q[i] & {GROUPS{ack_live[i] && at_head[i]}};
      succ_acked  |= check_hot_q[i] & {GROUPS{ack_live[i] && at_second[i]}};
      third_acked |= check_hot_q[i] & {GROUPS{ack_live[i] && at_third[i]}};
    end
  end

endmodule
