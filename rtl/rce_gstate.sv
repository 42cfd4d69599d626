// ==============================================================================
// rce_gstate.sv : group-state file in flops
// ==============================================================================

module rce_gstate
  import rce_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst,
  input  logic                              scan_en,

  // Stamp lookup for the line in the stamp stage
  input  logic [GROUPS-1:0]                 lookup_select,
  output logic                              lookup_room,
  output logic                              lookup_unsent,
  output logic [SEQ_BITS-1:0]               lookup_oldest,
  output logic [COUNT_BITS-1:0]             lookup_count,

  // Stamp
  input  logic                              stamp_valid,
  input  logic [GROUP_BITS-1:0]             stamp_group,
  input  logic [SLOT_BITS-1:0]              stamp_slot,
  input  logic                              stamp_last,
  input  logic                              stamp_unsent,
  output logic                              link_write,
  output logic [SLOT_BITS-1:0]              link_tail,

  // Table write of a stamped line
  input  logic                              written_valid,
  input  logic [GROUP_BITS-1:0]             written_group,
  input  logic [SLOT_BITS-1:0]              written_slot,

  // Live acks on the first three lines of a group
  input  logic [GROUPS-1:0]                 head_acked,
  input  logic [GROUPS-1:0]                 succ_acked,
  input  logic [GROUPS-1:0]                 third_acked,

  // Successor lookup after a retire, answered two cycles later
  output logic                              refill_issue,
  output logic [SLOT_BITS-1:0]              refill_slot,
  input  logic                              refill_written,
  input  logic                              refill_acked,
  input  logic [SLOT_BITS+1:0]              refill_link,

  // Slot that the retransmit engine holds next cycle
  input  logic                              held_next_valid,
  input  logic [SLOT_BITS-1:0]              held_next,

  // Retirement
  output logic [GROUPS-1:0]                 retire_eligible,
  input  logic                              retire_room,
  output logic [SLOT_BITS-1:0]              retire_slot,
  output logic                              retire_last,
  output logic [1:0]                        retire_status,
  output logic [SEQ_BITS-1:0]               retire_seq,
  output logic [LENGTH_BITS-1:0]            retire_length,

  // Failure, settings and clear
  input  logic                              fail_valid,
  input  logic [GROUP_BITS-1:0]             fail_group,
  input  logic                              settings_write,
  input  logic [GROUP_BITS-1:0]             settings_group,
  input  logic [LIMIT_BITS:0]               settings_word,
  input  logic                              clear_valid,
  input  logic [GROUP_BITS-1:0]             clear_group,
  input  logic                              disable_all,

  // Windows for the ack checks
  output logic [GROUPS-1:0][SEQ_BITS-1:0]   group_oldest,
  output logic [GROUPS-1:0][COUNT_BITS-1:0] group_count,

  // Status
  output logic [COUNT_BITS-1:0]             lines_held,
  input  logic [GROUP_BITS-1:0]             gstat_group,
  output logic [31:0]                       gstat_data
);

  // ============================================================================
  // Per-group registers
  // ============================================================================

  // Chain entry, a slot with the last and unsent bits of its line
  typedef struct packed {
    logic [SLOT_BITS-1:0] slot;
    logic                 last;
    logic                 unsent;
  } link_t;

  logic [GROUPS-1:0][SEQ_BITS-1:0]    oldest_seq;
  logic [GROUPS-1:0][COUNT_BITS-1:0]  count;
  logic [GROUPS-1:0][SLOT_BITS-1:0]   tail_prev;
  logic [GROUPS-1:0]                  enable;
  logic [GROUPS-1:0]                  failed;
  logic [GROUPS-1:0]                  room;
  logic [GROUPS-1:0]                  clear_pending;
  logic [GROUPS-1:0][LENGTH_BITS-1:0] length;
  logic [GROUPS-1:0][1:0]             write_error;

  // Retire view of each group
  logic [GROUPS-1:0][SLOT_BITS-1:0]   head_slot;
  logic [GROUPS-1:0]                  head_last;
  logic [GROUPS-1:0][1:0]             head_status;
  logic [GROUPS-1:0][SLOT_BITS-1:0]   fourth_slot;
  logic [GROUPS-1:0]                  fourth_wait;
  logic [GROUPS-1:0]                  refill_request;

  // ============================================================================
  // Group selects
  // ============================================================================

  // The group fields are read through one-hot AND-OR selects, which map to
  // fewer and shallower cells than binary multiplexer trees
  logic [GROUPS-1:0] lookup_hot;
  logic [GROUPS-1:0] gstat_hot;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      lookup_hot[g] = lookup_select[g];
      gstat_hot[g]  = gstat_group == GROUP_BITS'(g);
    end
  end

  // ============================================================================
  // Retire grant
  // ============================================================================

  // This copy of the rce_retire round robin gives the group slices a one-hot
  // grant without the encode and decode of retire_group. Both copies see the
  // same eligible map and update on the same retire, so they stay equal. The
  // completion queue's room comes from a register in rce_retire, so the
  // slices need not wait for its retire_valid.
  logic [GROUPS-1:0] above_last;
  logic [GROUPS-1:0] eligible_above;
  logic [GROUPS-1:0] retire_hot;
  logic              retire_any;

  assign eligible_above = retire_eligible & above_last;
  assign retire_hot     = (eligible_above != '0) ? eligible_above & ~lower_any(eligible_above)
                                                 : retire_eligible & ~lower_any(retire_eligible);
  assign retire_any     = retire_room && retire_eligible != '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      above_last <= '1;
    end else if (retire_any) begin
      above_last <= lower_any(retire_hot);
    end
  end

  // ============================================================================
  // Successor lookup
  // ============================================================================

  // A retire issues the lookup of the group's fourth line, which becomes its
  // third. rce_slot_state registers the slot, picks the line's flags and skip
  // link inside its cluster in the next cycle and across the clusters in the
  // cycle after, when the answer reaches the group. A fourth slot that is
  // itself still in a lookup is taken from this cycle's answer.
  link_t                answer_link;
  logic [SLOT_BITS-1:0] issue_held;
  logic                 issue_answered;

  assign answer_link = refill_link;

  always_comb begin
    issue_held     = '0;
    issue_answered = 1'b0;
    for (int g = 0; g < GROUPS; g++) begin
      issue_held     |= fourth_slot[g] & {SLOT_BITS{retire_hot[g]}};
      issue_answered |= fourth_wait[g] & retire_hot[g];
    end
  end

  assign refill_issue = refill_request != '0;
  assign refill_slot  = issue_answered ? answer_link.slot : issue_held;

  // ============================================================================
  // Stamp lookup
  // ============================================================================

  logic lookup_enable;
  logic lookup_failed;

  always_comb begin
    lookup_count  = '0;
    lookup_oldest = '0;
    lookup_room   = 1'b0;
    lookup_enable = 1'b0;
    lookup_failed = 1'b0;
    link_tail     = '0;
    for (int g = 0; g < GROUPS; g++) begin
      lookup_count  |= count[g] & {COUNT_BITS{lookup_hot[g]}};
      lookup_oldest |= oldest_seq[g] & {SEQ_BITS{lookup_hot[g]}};
      lookup_room   |= room[g] & lookup_hot[g];
      lookup_enable |= enable[g] & lookup_hot[g];
      lookup_failed |= failed[g] & lookup_hot[g];
      link_tail     |= tail_prev[g] & {SLOT_BITS{lookup_hot[g]}};
    end
  end

  // The next sequence number is the oldest plus the lines held, added by the
  // intake a cycle after the stamp, so it needs no register of its own
  assign lookup_unsent = !lookup_enable || lookup_failed;

  // The new line is linked from the line two places ahead of it, which the
  // group holds only from two lines on. A line that left the group may
  // already belong to another group.
  assign link_write = stamp_valid && lookup_count > COUNT_BITS'(1);

  // ============================================================================
  // Retire fields of the granted group
  // ============================================================================

  always_comb begin
    retire_slot   = '0;
    retire_last   = 1'b0;
    retire_status = '0;
    retire_seq    = '0;
    retire_length = '0;
    for (int g = 0; g < GROUPS; g++) begin
      retire_slot   |= head_slot[g] & {SLOT_BITS{retire_hot[g]}};
      retire_last   |= head_last[g] & retire_hot[g];
      retire_status |= head_status[g] & {2{retire_hot[g]}};
      retire_seq    |= oldest_seq[g] & {SEQ_BITS{retire_hot[g]}};
      retire_length |= length[g] & {LENGTH_BITS{retire_hot[g]}};
    end
  end

  // ============================================================================
  // Group slices
  // ============================================================================

  for (genvar g = 0; g < GROUPS; g++) begin : g_group

    logic        stamp_here;
    logic        retire_here;
    logic        written_here;
    logic        written_head;
    logic        written_succ;
    logic        written_third;
    logic        answer_succ;
    logic        answer_third;
    logic        answer_fourth;
    logic        answer_fifth;
    logic        fail_here;
    logic        settings_here;
    logic        clear_here;
    logic        clear_done;
    logic        empty;
    logic        one;
    logic        two;
    logic        three;
    logic        four;
    logic        has_second;
    logic        has_third;
    logic        has_fourth;
    logic        has_sixth;
    logic [1:0]  head_error;
    slot_flags_t head_flags;
    slot_flags_t succ_flags;
    slot_flags_t third_flags;
    slot_flags_t head_now;
    slot_flags_t succ_now;
    slot_flags_t third_now;
    slot_flags_t new_flags;
    link_t       new_link;
    link_t       fourth;
    link_t       fifth;
    slot_flags_t next_flags;
    logic        next_failed;
    logic        next_ready;
    logic        next_held;

    // Registers of this group
    logic [SLOT_BITS-1:0]   tail_q;
    logic [SLOT_BITS-1:0]   tail_prev_q;
    logic [SEQ_BITS-1:0]    oldest_seq_q;
    logic [LENGTH_BITS-1:0] length_q;
    logic [1:0]             write_error_q;
    logic                   enable_q;
    logic [LIMIT_BITS-1:0]  limit_m1_q;
    logic [COUNT_BITS-1:0]  count_q;
    logic [SLOT_BITS-1:0]   head_q;
    logic [SLOT_BITS-1:0]   succ_q;
    logic [SLOT_BITS-1:0]   third_q;
    slot_flags_t            head_flags_q;
    slot_flags_t            succ_flags_q;
    slot_flags_t            third_flags_q;
    logic                   succ_wait_q;
    logic                   third_wait_q;
    link_t                  fourth_q;
    link_t                  fifth_q;
    logic                   fourth_wait_q;
    logic                   fifth_wait_q;
    logic                   issued_q;
    logic                   issued_deep_q;
    logic                   arrive_q;
    logic                   arrive_deep_q;
    logic                   ready_q;
    logic                   held_q;
    logic                   failed_q;
    logic                   clear_pending_q;
    logic                   room_q;

    assign tail_prev[g]     = tail_prev_q;
    assign oldest_seq[g]    = oldest_seq_q;
    assign length[g]        = length_q;
    assign write_error[g]   = write_error_q;
    assign enable[g]        = enable_q;
    assign count[g]         = count_q;
    assign failed[g]        = failed_q;
    assign room[g]          = room_q;
    assign clear_pending[g] = clear_pending_q;

    // Events of this cycle
    assign stamp_here    = stamp_valid && stamp_group == GROUP_BITS'(g);
    assign retire_here   = retire_room && retire_hot[g];
    assign fail_here     = fail_valid && fail_group == GROUP_BITS'(g);
    assign settings_here = settings_write && settings_group == GROUP_BITS'(g);
    assign clear_here    = clear_valid && clear_group == GROUP_BITS'(g);
    assign clear_done    = clear_pending_q && empty;

    assign empty      = count_q == COUNT_BITS'(0);
    assign one        = count_q == COUNT_BITS'(1);
    assign two        = count_q == COUNT_BITS'(2);
    assign three      = count_q == COUNT_BITS'(3);
    assign four       = count_q == COUNT_BITS'(4);
    assign has_second = count_q > COUNT_BITS'(1);
    assign has_third  = count_q > COUNT_BITS'(2);
    assign has_fourth = count_q > COUNT_BITS'(3);
    assign has_sixth  = count_q > COUNT_BITS'(5);

    // ==========================================================================
    // Lookup answers
    // ==========================================================================

    // A retire from four lines or more looks up the fourth, which becomes the
    // third. Its skip link, the sixth line, counts only when the group held
    // six lines at the issue, because a shorter group takes that line from
    // the stamp.
    assign refill_request[g] = retire_here && has_fourth;

    always_ff @(posedge clk) begin
      if (rst) begin
        issued_q <= 1'b0;
        arrive_q <= 1'b0;
      end else begin
        issued_q <= refill_request[g];
        arrive_q <= issued_q;
      end
    end

    always_ff @(posedge clk) begin
      issued_deep_q <= has_sixth;
      arrive_deep_q <= issued_deep_q;
    end

    // Answers come back in issue order. The flags go to the first of the
    // second and third lines that waits for them, and the link to the first
    // of the fourth and fifth. A second line that waits is always answered
    // in this cycle, and a third or fourth line in this cycle or the next.
    assign answer_succ   = arrive_q && succ_wait_q;
    assign answer_third  = arrive_q && !succ_wait_q;
    assign answer_fourth = arrive_q && arrive_deep_q && fourth_wait_q;
    assign answer_fifth  = arrive_q && arrive_deep_q && !fourth_wait_q;

    // The answer carries the flags as they stood at the start of the pick
    // cycle. A waiting line collects the table write and acks of the pick
    // cycle in its own flag bits, as the third line, and the answer is ORed
    // in.
    always_comb begin
      succ_flags          = succ_flags_q;
      succ_flags.written  = succ_flags_q.written || (answer_succ && refill_written);
      succ_flags.acked    = succ_flags_q.acked || (answer_succ && refill_acked);
      third_flags         = third_flags_q;
      third_flags.written = third_flags_q.written || (answer_third && refill_written);
      third_flags.acked   = third_flags_q.acked || (answer_third && refill_acked);
    end

    assign head_flags     = head_flags_q;
    assign head_slot[g]   = head_q;
    assign fourth         = fourth_wait_q ? answer_link : fourth_q;
    assign fifth          = fifth_wait_q ? answer_link : fifth_q;
    assign fourth_slot[g] = fourth_q.slot;
    assign fourth_wait[g] = fourth_wait_q;

    // ==========================================================================
    // Flags of the first three lines
    // ==========================================================================

    assign written_here  = written_valid && written_group == GROUP_BITS'(g);
    assign written_head  = written_here && written_slot == head_q;
    assign written_succ  = written_here && written_slot == succ_q && has_second;
    assign written_third = written_here && written_slot == third_q && has_third;

    // Flags with this cycle's updates folded in
    always_comb begin
      head_now          = head_flags;
      head_now.written  = head_flags.written || written_head;
      head_now.acked    = head_flags.acked || head_acked[g];
      succ_now          = succ_flags;
      succ_now.written  = succ_flags.written || written_succ;
      succ_now.acked    = succ_flags.acked || succ_acked[g];
      third_now         = third_flags;
      third_now.written = third_flags.written || written_third;
      third_now.acked   = third_flags.acked || third_acked[g];
      new_flags         = '{written: 1'b0, acked: 1'b0, unsent: stamp_unsent, last: stamp_last};
      new_link          = '{slot: stamp_slot, last: stamp_last, unsent: stamp_unsent};
    end

    // Eligibility needs the table write and no hold by the retransmit engine.
    // Both parts are prepared a cycle ahead from the values that the head
    // registers take, so the round robin starts from flops.
    assign retire_eligible[g] = ready_q && !held_q;

    assign next_flags = retire_here ? succ_now : head_now;

    // A head taken from a stamp is not written yet
    assign next_failed = fail_here || (failed_q && !clear_done);
    assign next_ready  = (retire_here ? !one : !empty)
                      && next_flags.written
                      && (next_flags.acked || next_flags.unsent || next_failed);

    assign next_held = held_next == (retire_here ? succ_q : head_q);

    always_ff @(posedge clk) begin
      held_q <= held_next_valid && next_held;
    end

    // Status of the head line if it retires now
    assign head_error[0]  = failed_q && !head_flags.unsent && !head_flags.acked;
    assign head_error[1]  = head_flags.unsent;
    assign head_status[g] = write_error_q | head_error;
    assign head_last[g]   = head_flags.last;

    // ==========================================================================
    // Stamp side
    // ==========================================================================

    logic stamp_gated_clk;

    rce_clock_gate u_stamp_gate (
      .clk         (clk),
      .enable      (stamp_here),
      .test_enable (scan_en),
      .gated_clk   (stamp_gated_clk)
    );

    always_ff @(posedge stamp_gated_clk) begin
      tail_q      <= stamp_slot;
      tail_prev_q <= tail_q;
    end

    // ==========================================================================
    // Retire side
    // ==========================================================================

    // Each group steps its own sequence, length and error bits, so only the
    // one-hot grant has to reach the slices in the retire cycle. The gate
    // opens for a ready head rather than for the grant, which keeps the late
    // grant off the gate enable.
    logic retire_gated_clk;

    rce_clock_gate u_retire_gate (
      .clk         (clk),
      .enable      (rst || ready_q),
      .test_enable (scan_en),
      .gated_clk   (retire_gated_clk)
    );

    always_ff @(posedge retire_gated_clk) begin
      if (rst) begin
        oldest_seq_q  <= '0;
        length_q      <= '0;
        write_error_q <= '0;
      end else if (retire_here) begin
        oldest_seq_q  <= oldest_seq_q + 1'b1;
        length_q      <= head_last[g] ? '0 : length_q + 1'b1;
        write_error_q <= head_last[g] ? '0 : head_status[g];
      end
    end

    // ==========================================================================
    // Settings mirror
    // ==========================================================================

    logic limit_gated_clk;

    rce_clock_gate u_limit_gate (
      .clk         (clk),
      .enable      (rst || settings_here),
      .test_enable (scan_en),
      .gated_clk   (limit_gated_clk)
    );

    always_ff @(posedge limit_gated_clk) begin
      limit_m1_q <= rst ? '0 : settings_word[LIMIT_BITS:1];
    end

    always_ff @(posedge clk) begin
      if (rst || disable_all) begin
        enable_q <= 1'b0;
      end else if (settings_here) begin
        enable_q <= settings_word[0];
      end
    end

    // ==========================================================================
    // Room below the limit
    // ==========================================================================

    // Room is registered, so the stamp decision selects one bit. The count
    // moves by at most one a cycle, so the three compares for the next
    // count are made ahead from flops and the late stamp and retire pick
    // one. A settings write clears room for a cycle, and the next cycle
    // compares against the new limit.
    logic [COUNT_BITS:0] headroom;
    logic                room_stay;
    logic                room_up;
    logic                room_down;

    assign headroom  = {2'b00, limit_m1_q} - {1'b0, count_q};
    assign room_stay = !headroom[COUNT_BITS];
    assign room_up   = !headroom[COUNT_BITS] && headroom != '0;
    assign room_down = !headroom[COUNT_BITS] || headroom == '1;

    always_ff @(posedge clk) begin
      if (rst) begin
        room_q <= 1'b1;
      end else if (settings_here) begin
        room_q <= 1'b0;
      end else begin
        case ({stamp_here, retire_here})
          2'b10:   room_q <= room_up;
          2'b01:   room_q <= room_down;
          default: room_q <= room_stay;
        endcase
      end
    end

    // ==========================================================================
    // Count and the first five lines
    // ==========================================================================

    logic chain_enable;
    logic chain_gated_clk;

    // A ready head opens the gate in place of the grant, as on the retire side
    assign chain_enable = rst
                       || stamp_here
                       || ready_q
                       || arrive_q
                       || written_head
                       || written_succ
                       || written_third
                       || head_acked[g]
                       || succ_acked[g]
                       || third_acked[g]
                       || fail_here
                       || clear_here
                       || clear_done;

    rce_clock_gate u_chain_gate (
      .clk         (clk),
      .enable      (chain_enable),
      .test_enable (scan_en),
      .gated_clk   (chain_gated_clk)
    );

    // The line registers need no reset, because they are read only while the
    // count says they hold lines and no wait bit is set. A stamp lands in the
    // first five places, counted after this cycle's retire, and a later line
    // comes from the skip links. The stamp slot is loaded wherever a stamp
    // would land, with or without a stamp, since the count then ignores it.
    // That keeps the late stamp decision off these registers.
    always_ff @(posedge chain_gated_clk) begin
      if (retire_here) begin
        if (one) begin
          head_q       <= stamp_slot;
          head_flags_q <= new_flags;
        end else begin
          head_q       <= succ_q;
          head_flags_q <= succ_now;
        end
        if (two) begin
          succ_q       <= stamp_slot;
          succ_flags_q <= new_flags;
        end else begin
          succ_q       <= third_q;
          succ_flags_q <= third_now;
        end
        if (three) begin
          third_q       <= stamp_slot;
          third_flags_q <= new_flags;
        end else begin
          third_q       <= fourth.slot;
          third_flags_q <= '{written: 1'b0, acked: 1'b0, unsent: fourth.unsent, last: fourth.last};
        end
        if (four) begin
          fourth_q <= new_link;
        end else begin
          fourth_q <= fifth;
        end
        fifth_q <= new_link;
      end else begin
        if (empty) begin
          head_q       <= stamp_slot;
          head_flags_q <= new_flags;
        end else begin
          head_flags_q <= head_now;
        end
        if (one) begin
          succ_q       <= stamp_slot;
          succ_flags_q <= new_flags;
        end else begin
          succ_flags_q <= succ_now;
        end
        if (two) begin
          third_q       <= stamp_slot;
          third_flags_q <= new_flags;
        end else begin
          third_flags_q <= third_now;
        end
        if (three) begin
          fourth_q <= new_link;
        end else begin
          fourth_q <= fourth;
        end
        if (four) begin
          fifth_q <= new_link;
        end else begin
          fifth_q <= fifth;
        end
      end
    end

    always_ff @(posedge chain_gated_clk) begin
      if (rst) begin
        count_q         <= '0;
        succ_wait_q     <= 1'b0;
        third_wait_q    <= 1'b0;
        fourth_wait_q   <= 1'b0;
        fifth_wait_q    <= 1'b0;
        ready_q         <= 1'b0;
        failed_q        <= 1'b0;
        clear_pending_q <= 1'b0;
      end else begin
        count_q <= count_q + COUNT_BITS'(stamp_here) - COUNT_BITS'(retire_here);
        ready_q <= next_ready;

        // A retire moves every line up one place. The new third line waits
        // for the flags of the lookup issued now, and the new fifth for its
        // skip link when that counts.
        if (retire_here) begin
          succ_wait_q   <= third_wait_q && !answer_third;
          third_wait_q  <= has_fourth;
          fourth_wait_q <= fifth_wait_q && !answer_fifth;
          fifth_wait_q  <= has_sixth;
        end else begin
          succ_wait_q   <= succ_wait_q && !answer_succ;
          third_wait_q  <= third_wait_q && !answer_third;
          fourth_wait_q <= fourth_wait_q && !answer_fourth;
          fifth_wait_q  <= fifth_wait_q && !answer_fifth;
        end

        // Failure and clear
        if (fail_here) begin
          failed_q <= 1'b1;
        end else if (clear_done) begin
          failed_q <= 1'b0;
        end
        if (clear_here) begin
          clear_pending_q <= 1'b1;
        end else if (clear_done) begin
          clear_pending_q <= 1'b0;
        end
      end
    end

    assign group_oldest[g] = oldest_seq_q;
    assign group_count[g]  = count_q;

  end

  // ============================================================================
  // Lines held and GSTAT
  // ============================================================================

  logic [COUNT_BITS-1:0] lines_held_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      lines_held_q <= '0;
    end else begin
      lines_held_q <= lines_held_q + COUNT_BITS'(stamp_valid) - COUNT_BITS'(retire_any);
    end
  end

  assign lines_held = lines_held_q;

  logic [SEQ_BITS-1:0]   gstat_oldest;
  logic [COUNT_BITS-1:0] gstat_count;
  logic [1:0]            gstat_error;
  logic                  gstat_clear;
  logic                  gstat_enable;
  logic                  gstat_failed;

  always_comb begin
    gstat_oldest = '0;
    gstat_count  = '0;
    gstat_error  = '0;
    gstat_clear  = 1'b0;
    gstat_enable = 1'b0;
    gstat_failed = 1'b0;
    for (int g = 0; g < GROUPS; g++) begin
      gstat_oldest |= oldest_seq[g] & {SEQ_BITS{gstat_hot[g]}};
      gstat_count  |= count[g] & {COUNT_BITS{gstat_hot[g]}};
      gstat_error  |= write_error[g] & {2{gstat_hot[g]}};
      gstat_clear  |= clear_pending[g] & gstat_hot[g];
      gstat_enable |= enable[g] & gstat_hot[g];
      gstat_failed |= failed[g] & gstat_hot[g];
    end
  end

  assign gstat_data = {1'b0,
                       gstat_error,
                       gstat_clear,
                       gstat_enable,
                       gstat_failed,
                       gstat_count,
                       gstat_oldest + SEQ_BITS'(gstat_count)};

  // ============================================================================
  // Assertions
  // ============================================================================

  // These stay below the last synthesized line. The netlist keeps source line
  // numbers in its attributes, so a line added above would change it.
`ifndef SYNTHESIS
  for (genvar g = 0; g < GROUPS; g++) begin : g_check

    // A fourth line waits only in the cycle that answers its lookup
    fourth_answered : assert property (@(posedge clk) disable iff (rst)
      g_group[g].fourth_wait_q |-> g_group[g].arrive_q && g_group[g].arrive_deep_q);

  end
`endif

endmodule
