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
  output logic [SEQ_BITS-1:0]               lookup_seq,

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
  input  logic [SLOT_BITS-1:0]              refill_next,
  input  slot_flags_t                       refill_flags,

  // Slot held by the retransmit engine
  input  logic                              held_valid,
  input  logic [SLOT_BITS-1:0]              held_slot,

  // Retirement
  output logic [GROUPS-1:0]                 retire_eligible,
  input  logic                              retire_valid,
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

  logic [GROUPS-1:0][SEQ_BITS-1:0]    oldest_seq;
  logic [GROUPS-1:0][COUNT_BITS-1:0]  count;
  logic [GROUPS-1:0][SLOT_BITS-1:0]   tail;
  logic [GROUPS-1:0]                  enable;
  logic [GROUPS-1:0][LIMIT_BITS-1:0]  limit_m1;
  logic [GROUPS-1:0]                  failed;
  logic [GROUPS-1:0]                  clear_pending;
  logic [GROUPS-1:0][LENGTH_BITS-1:0] length;
  logic [GROUPS-1:0][1:0]             write_error;

  // Retire view of each group
  logic [GROUPS-1:0][SLOT_BITS-1:0]   head_slot;
  logic [GROUPS-1:0]                  head_last;
  logic [GROUPS-1:0][1:0]             head_status;
  logic [GROUPS-1:0][SLOT_BITS-1:0]   succ_slot;
  logic [GROUPS-1:0]                  succ_known;
  logic [GROUPS-1:0]                  refill_request;

  // ============================================================================
  // Successor lookup
  // ============================================================================

  // The link read in rce_slot_state takes most of a cycle, so its result is
  // registered here and handed to its group one cycle later. refill_group_q
  // marks the group whose lookup runs this cycle, arrive_q the group whose
  // result sits in refill_line_q and refill_flags_q.
  logic [GROUPS-1:0]    refill_group_q;
  logic [GROUPS-1:0]    arrive_q;
  logic [SLOT_BITS-1:0] refill_slot_q;
  logic [SLOT_BITS-1:0] refill_line_q;
  slot_flags_t          refill_flags_q;

  assign refill_slot = refill_slot_q;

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
    refill_line_q  <= refill_next;
    refill_flags_q <= refill_flags;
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
  // same eligible map and update on the same retire, so they stay equal.
  logic [GROUPS-1:0] above_last;
  logic [GROUPS-1:0] eligible_above;
  logic [GROUPS-1:0] retire_hot;

  assign eligible_above = retire_eligible & above_last;
  assign retire_hot     = (eligible_above != '0) ? eligible_above & ~lower_any(eligible_above)
                                                 : retire_eligible & ~lower_any(retire_eligible);

  always_ff @(posedge clk) begin
    if (rst) begin
      above_last <= '1;
    end else if (retire_valid) begin
      above_last <= lower_any(retire_hot);
    end
  end

  // ============================================================================
  // Stamp lookup
  // ============================================================================

  logic [COUNT_BITS-1:0] lookup_count;
  logic [LIMIT_BITS-1:0] lookup_limit_m1;
  logic [SEQ_BITS-1:0]   lookup_oldest;
  logic                  lookup_enable;
  logic                  lookup_failed;

  always_comb begin
    lookup_count    = '0;
    lookup_limit_m1 = '0;
    lookup_oldest   = '0;
    lookup_enable   = 1'b0;
    lookup_failed   = 1'b0;
    link_tail       = '0;
    for (int g = 0; g < GROUPS; g++) begin
      lookup_count    |= count[g] & {COUNT_BITS{lookup_hot[g]}};
      lookup_limit_m1 |= limit_m1[g] & {LIMIT_BITS{lookup_hot[g]}};
      lookup_oldest   |= oldest_seq[g] & {SEQ_BITS{lookup_hot[g]}};
      lookup_enable   |= enable[g] & lookup_hot[g];
      lookup_failed   |= failed[g] & lookup_hot[g];
      link_tail       |= tail[g] & {SLOT_BITS{lookup_hot[g]}};
    end
  end

  // The next sequence number is the oldest plus the lines held, so it needs
  // no register of its own
  assign lookup_room   = lookup_count <= COUNT_BITS'(lookup_limit_m1);
  assign lookup_unsent = !lookup_enable || lookup_failed;
  assign lookup_seq    = lookup_oldest + SEQ_BITS'(lookup_count);

  // A tail is linked only while its group holds lines, because the tail of an
  // empty group may already belong to another group
  assign link_write = stamp_valid && lookup_count != '0;

  // ============================================================================
  // Retire fields of the granted group
  // ============================================================================

  logic                 retire_succ_known;
  logic [SLOT_BITS-1:0] retire_succ;

  always_comb begin
    retire_slot       = '0;
    retire_last       = 1'b0;
    retire_status     = '0;
    retire_seq        = '0;
    retire_length     = '0;
    retire_succ_known = 1'b0;
    retire_succ       = '0;
    for (int g = 0; g < GROUPS; g++) begin
      retire_slot       |= head_slot[g] & {SLOT_BITS{retire_hot[g]}};
      retire_last       |= head_last[g] & retire_hot[g];
      retire_status     |= head_status[g] & {2{retire_hot[g]}};
      retire_seq        |= oldest_seq[g] & {SEQ_BITS{retire_hot[g]}};
      retire_length     |= length[g] & {LENGTH_BITS{retire_hot[g]}};
      retire_succ_known |= succ_known[g] & retire_hot[g];
      retire_succ       |= succ_slot[g] & {SLOT_BITS{retire_hot[g]}};
    end
  end

  // The new head's successor is read next cycle. A new head that is still in
  // this cycle's lookup is chained straight from the lookup result.
  always_ff @(posedge clk) begin
    refill_slot_q <= retire_succ_known ? retire_succ : refill_next;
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
    logic [1:0]  head_error;
    slot_flags_t head_flags;
    slot_flags_t succ_flags;
    slot_flags_t head_now;
    slot_flags_t succ_now;
    slot_flags_t new_flags;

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
    logic                   failed_q;
    logic                   clear_pending_q;

    assign tail[g]          = tail_q;
    assign oldest_seq[g]    = oldest_seq_q;
    assign length[g]        = length_q;
    assign write_error[g]   = write_error_q;
    assign enable[g]        = enable_q;
    assign limit_m1[g]      = limit_m1_q;
    assign count[g]         = count_q;
    assign failed[g]        = failed_q;
    assign clear_pending[g] = clear_pending_q;

    // Events of this cycle
    assign stamp_here    = stamp_valid && stamp_group == GROUP_BITS'(g);
    assign retire_here   = retire_valid && retire_hot[g];
    assign fail_here     = fail_valid && fail_group == GROUP_BITS'(g);
    assign settings_here = settings_write && settings_group == GROUP_BITS'(g);
    assign clear_here    = clear_valid && clear_group == GROUP_BITS'(g);
    assign clear_done    = clear_pending_q && empty;

    assign empty = count_q == COUNT_BITS'(0);
    assign one   = count_q == COUNT_BITS'(1);
    assign two   = count_q == COUNT_BITS'(2);

    // Head and successor as seen this cycle. A registered lookup result goes
    // to the head while the head waits for it, otherwise to the successor.
    assign succ_arriving = arrive_q[g] && !head_wait_q;
    assign succ_known[g] = succ_valid_q || succ_arriving;
    assign head_slot[g]  = head_wait_q ? refill_line_q : head_q;
    assign head_flags    = head_wait_q ? refill_flags_q : head_flags_q;
    assign succ_slot[g]  = succ_valid_q ? succ_q : refill_line_q;
    assign succ_flags    = succ_valid_q ? succ_flags_q : refill_flags_q;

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
    end

    // Refill request for the line behind the new head
    assign refill_request[g] = retire_here && !empty && !one && !two;

    // Eligibility needs the table write and no hold by the retransmit engine
    assign retire_eligible[g] = !empty
                             && head_flags.written
                             && (head_flags.acked || head_flags.unsent || failed_q)
                             && !(held_valid && held_slot == head_slot[g]);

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
    // one-hot grant has to reach the slices in the retire cycle
    logic retire_gated_clk;

    rce_clock_gate u_retire_gate (
      .clk         (clk),
      .enable      (rst || retire_here),
      .test_enable (scan_en),
      .gated_clk   (retire_gated_clk)
    );

    always_ff @(posedge retire_gated_clk) begin
      if (rst) begin
        oldest_seq_q  <= '0;
        length_q      <= '0;
        write_error_q <= '0;
      end else begin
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
    // Count, head and successor
    // ==========================================================================

    logic chain_enable;
    logic chain_gated_clk;

    assign chain_enable = rst
                       || stamp_here
                       || retire_here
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

    // Head and successor need no reset, because they are read only while the
    // count and valid bits say they hold lines. A retire whose successor is
    // still in the lookup loads a stale head and sets head_wait_q instead.
    always_ff @(posedge chain_gated_clk) begin
      case ({stamp_here, retire_here})
        2'b10: begin
          if (empty) begin
            head_q       <= stamp_slot;
            head_flags_q <= new_flags;
          end else if (one) begin
            head_q       <= head_slot[g];
            head_flags_q <= head_now;
            succ_q       <= stamp_slot;
            succ_flags_q <= new_flags;
          end else begin
            head_q       <= head_slot[g];
            head_flags_q <= head_now;
            succ_q       <= succ_slot[g];
            succ_flags_q <= succ_now;
          end
        end
        2'b01: begin
          head_q       <= succ_slot[g];
          head_flags_q <= succ_now;
        end
        2'b11: begin
          if (one) begin
            head_q       <= stamp_slot;
            head_flags_q <= new_flags;
          end else if (two) begin
            head_q       <= succ_slot[g];
            head_flags_q <= succ_now;
            succ_q       <= stamp_slot;
            succ_flags_q <= new_flags;
          end else begin
            head_q       <= succ_slot[g];
            head_flags_q <= succ_now;
          end
        end
        default: begin
          head_q       <= head_slot[g];
          head_flags_q <= head_now;
          succ_q       <= succ_slot[g];
          succ_flags_q <= succ_now;
        end
      endcase
    end

    always_ff @(posedge chain_gated_clk) begin
      if (rst) begin
        count_q         <= '0;
        head_wait_q     <= 1'b0;
        succ_valid_q    <= 1'b0;
        failed_q        <= 1'b0;
        clear_pending_q <= 1'b0;
      end else begin
        count_q <= count_q + COUNT_BITS'(stamp_here) - COUNT_BITS'(retire_here);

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
      lines_held_q <= lines_held_q + COUNT_BITS'(stamp_valid) - COUNT_BITS'(retire_valid);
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
