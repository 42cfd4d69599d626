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

  // Live acks on the first and second line of a group
  input  logic [GROUPS-1:0]                 head_acked,
  input  logic [GROUPS-1:0]                 succ_acked,

  // Successor lookup after a retire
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
  logic [GROUPS-1:0][SLOT_BITS-1:0]   tail;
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
  logic [GROUPS-1:0][SLOT_BITS-1:0]   succ_slot;
  logic [GROUPS-1:0]                  succ_known;
  link_t [GROUPS-1:0]                 third;
  logic [GROUPS-1:0]                  third_known;
  logic [GROUPS-1:0]                  refill_request;

  // ============================================================================
  // Successor lookup
  // ============================================================================

  // After a retire the group's new second line is read in rce_slot_state,
  // its flags and its link side by side. The result is registered here and
  // handed to its group one cycle later, the line as the second slot and its
  // link as the third. refill_group_q marks the group whose lookup runs this
  // cycle, arrive_q the group whose result sits in the refill registers.
  logic [GROUPS-1:0]    refill_group_q;
  logic [GROUPS-1:0]    arrive_q;
  link_t                refill_q;
  logic [SLOT_BITS-1:0] refill_line_q;
  slot_flags_t          refill_flags_q;
  link_t                refill_after_q;

  assign refill_slot = refill_q.slot;

  // A head still in the lookup is the lookup's slot next cycle
  logic refill_held;

  assign refill_held = held_next == refill_q.slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      refill_group_q <= '0;
      arrive_q       <= '0;
    end else begin
      refill_group_q <= refill_request;
      arrive_q       <= refill_group_q;
    end
  end

  always_ff @(posedge clk) begin
    refill_line_q  <= refill_q.slot;
    refill_flags_q <= '{written: refill_written,
                        acked:   refill_acked,
                        unsent:  refill_q.unsent,
                        last:    refill_q.last};
    refill_after_q <= refill_link;
  end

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
      link_tail     |= tail[g] & {SLOT_BITS{lookup_hot[g]}};
    end
  end

  // The next sequence number is the oldest plus the lines held, added by the
  // intake a cycle after the stamp, so it needs no register of its own
  assign lookup_unsent = !lookup_enable || lookup_failed;

  // A tail is linked only while its group holds lines, because the tail of an
  // empty group may already belong to another group
  assign link_write = stamp_valid && lookup_count != '0;

  // ============================================================================
  // Retire fields of the granted group
  // ============================================================================

  logic  retire_third_known;
  link_t retire_third;

  always_comb begin
    retire_slot        = '0;
    retire_last        = 1'b0;
    retire_status      = '0;
    retire_seq         = '0;
    retire_length      = '0;
    retire_third_known = 1'b0;
    retire_third       = '0;
    for (int g = 0; g < GROUPS; g++) begin
      retire_slot        |= head_slot[g] & {SLOT_BITS{retire_hot[g]}};
      retire_last        |= head_last[g] & retire_hot[g];
      retire_status      |= head_status[g] & {2{retire_hot[g]}};
      retire_seq         |= oldest_seq[g] & {SEQ_BITS{retire_hot[g]}};
      retire_length      |= length[g] & {LENGTH_BITS{retire_hot[g]}};
      retire_third_known |= third_known[g] & retire_hot[g];
      retire_third       |= third[g] & {$bits(link_t){retire_hot[g]}};
    end
  end

  // The third line becomes the second and is read next cycle. A third line
  // that is still in this cycle's lookup is chained straight from its link.
  always_ff @(posedge clk) begin
    if (retire_third_known) begin
      refill_q <= retire_third;
    end else begin
      refill_q <= refill_link;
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
    logic        succ_arriving;
    logic        fail_here;
    logic        settings_here;
    logic        clear_here;
    logic        clear_done;
    logic        empty;
    logic        one;
    logic        two;
    logic        three;
    logic [1:0]  head_error;
    slot_flags_t head_flags;
    slot_flags_t succ_flags;
    slot_flags_t head_now;
    slot_flags_t succ_now;
    slot_flags_t new_flags;
    link_t       new_link;
    slot_flags_t next_flags;
    logic        next_failed;
    logic        next_ready;
    logic        next_held;

    // Registers of this group
    logic [SLOT_BITS-1:0]   tail_q;
    logic [SEQ_BITS-1:0]    oldest_seq_q;
    logic [LENGTH_BITS-1:0] length_q;
    logic [1:0]             write_error_q;
    logic                   enable_q;
    logic [LIMIT_BITS-1:0]  limit_m1_q;
    logic [COUNT_BITS-1:0]  count_q;
    logic [SLOT_BITS-1:0]   head_q;
    logic                   head_wait_q;
    logic [SLOT_BITS-1:0]   succ_q;
    logic                   succ_valid_q;
    slot_flags_t            head_flags_q;
    slot_flags_t            succ_flags_q;
    link_t                  third_q;
    logic                   third_valid_q;
    logic                   ready_q;
    logic                   held_q;
    logic                   failed_q;
    logic                   clear_pending_q;
    logic                   room_q;

    assign tail[g]          = tail_q;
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

    assign empty = count_q == COUNT_BITS'(0);
    assign one   = count_q == COUNT_BITS'(1);
    assign two   = count_q == COUNT_BITS'(2);
    assign three = count_q == COUNT_BITS'(3);

    // Head and successor as seen this cycle. A registered lookup result goes
    // to the head while the head waits for it, otherwise to the successor.
    assign succ_arriving = arrive_q[g] && !head_wait_q;
    assign succ_known[g] = succ_valid_q || succ_arriving;
    assign head_slot[g]  = head_wait_q ? refill_line_q : head_q;
    assign head_flags    = head_wait_q ? refill_flags_q : head_flags_q;
    assign succ_slot[g]  = succ_valid_q ? succ_q : refill_line_q;
    assign succ_flags    = succ_valid_q ? succ_flags_q : refill_flags_q;

    // The third line arrives with the second as the link of the lookup
    assign third_known[g] = third_valid_q || succ_arriving;
    assign third[g]       = third_valid_q ? third_q : refill_after_q;

    assign written_here = written_valid && written_group == GROUP_BITS'(g);
    assign written_head = written_here && written_slot == head_slot[g];
    assign written_succ = written_here && written_slot == succ_slot[g] && succ_known[g];

    // Flags with this cycle's updates folded in
    always_comb begin
      head_now         = head_flags;
      head_now.written = head_flags.written || written_head;
      head_now.acked   = head_flags.acked || head_acked[g];
      succ_now         = succ_flags;
      succ_now.written = succ_flags.written || written_succ;
      succ_now.acked   = succ_flags.acked || succ_acked[g];
      new_flags        = '{written: 1'b0, acked: 1'b0, unsent: stamp_unsent, last: stamp_last};
      new_link         = '{slot: stamp_slot, last: stamp_last, unsent: stamp_unsent};
    end

    // Refill request for the line behind the new head
    assign refill_request[g] = retire_here && !empty && !one && !two;

    // Eligibility needs the table write and no hold by the retransmit engine.
    // Both parts are prepared a cycle ahead from the values that the head
    // registers take, so the round robin starts from flops.
    assign retire_eligible[g] = ready_q && !held_q;

    always_comb begin
      if (!retire_here) begin
        next_flags = head_now;
      end else if (succ_known[g]) begin
        next_flags = succ_now;
      end else begin
        next_flags = '{written: refill_written, acked: refill_acked, unsent: refill_q.unsent, last: refill_q.last};
      end
    end

    // A head taken from a stamp is not written yet
    assign next_failed = fail_here || (failed_q && !clear_done);
    assign next_ready  = (retire_here ? !one : !empty)
                      && next_flags.written
                      && (next_flags.acked || next_flags.unsent || next_failed);

    always_comb begin
      if (!retire_here) begin
        next_held = held_next == head_slot[g];
      end else if (succ_known[g]) begin
        next_held = held_next == succ_slot[g];
      end else begin
        next_held = refill_held;
      end
    end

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
      tail_q <= stamp_slot;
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
    // Count, head and successor
    // ==========================================================================

    logic chain_enable;
    logic chain_gated_clk;

    // A ready head opens the gate in place of the grant, as on the retire side
    assign chain_enable = rst
                       || stamp_here
                       || ready_q
                       || arrive_q[g]
                       || written_head
                       || written_succ
                       || head_acked[g]
                       || succ_acked[g]
                       || fail_here
                       || clear_here
                       || clear_done;

    rce_clock_gate u_chain_gate (
      .clk         (clk),
      .enable      (chain_enable),
      .test_enable (scan_en),
      .gated_clk   (chain_gated_clk)
    );

    // Head, successor and third line need no reset, because they are read
    // only while the count and valid bits say they hold lines. A retire whose
    // successor is still in the lookup loads a stale head and sets
    // head_wait_q instead. A retire makes the third line the successor, whose
    // flags the next lookup reads. The stamp slot is loaded wherever a stamp
    // would land, with or without a stamp, since the count and valid bits
    // then ignore it. That keeps the late stamp decision off these registers.
    always_ff @(posedge chain_gated_clk) begin
      if (retire_here) begin
        if (one) begin
          head_q       <= stamp_slot;
          head_flags_q <= new_flags;
        end else begin
          head_q       <= succ_slot[g];
          head_flags_q <= succ_now;
        end
        if (two) begin
          succ_q       <= stamp_slot;
          succ_flags_q <= new_flags;
        end
        if (three) begin
          third_q <= new_link;
        end
      end else begin
        if (empty) begin
          head_q       <= stamp_slot;
          head_flags_q <= new_flags;
        end else begin
          head_q       <= head_slot[g];
          head_flags_q <= head_now;
        end
        if (one) begin
          succ_q       <= stamp_slot;
          succ_flags_q <= new_flags;
        end else begin
          succ_q       <= succ_slot[g];
          succ_flags_q <= succ_now;
        end
        if (two) begin
          third_q <= new_link;
        end else begin
          third_q <= third[g];
        end
      end
    end

    always_ff @(posedge chain_gated_clk) begin
      if (rst) begin
        count_q         <= '0;
        head_wait_q     <= 1'b0;
        succ_valid_q    <= 1'b0;
        third_valid_q   <= 1'b0;
        ready_q         <= 1'b0;
        failed_q        <= 1'b0;
        clear_pending_q <= 1'b0;
      end else begin
        count_q <= count_q + COUNT_BITS'(stamp_here) - COUNT_BITS'(retire_here);
        ready_q <= next_ready;

        // The head waits when it retires onto a successor that is still in
        // the lookup
        head_wait_q <= retire_here && !one && !succ_known[g];

        // A successor is held while the group keeps two lines or more, except
        // while the refill lookup for it is under way
        if (stamp_here && ((one && !retire_here) || (two && retire_here))) begin
          succ_valid_q <= 1'b1;
        end else if (retire_here) begin
          succ_valid_q <= 1'b0;
        end else if (succ_arriving) begin
          succ_valid_q <= 1'b1;
        end

        // A third line is held from its stamp or from the lookup of the line
        // in front of it. The lookup result counts only while the group holds
        // three lines, and a third line stamped after that lookup is taken
        // from the stamp.
        if (retire_here) begin
          third_valid_q <= stamp_here && three;
        end else if (stamp_here && two) begin
          third_valid_q <= 1'b1;
        end else if (succ_arriving && !empty && !one && !two) begin
          third_valid_q <= 1'b1;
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

endmodule
