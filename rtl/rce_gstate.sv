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
  input  logic [GROUP_BITS-1:0]             lookup_group,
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
  input  logic [GROUP_BITS-1:0]             retire_group,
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
  // ============================================================================
  // Per-group registers
  // ============================================================================

  logic [GROUPS-1:0][SEQ_BITS-1:0]    oldest_seq;
  logic [GROUPS-1:0][COUNT_BITS-1:0]  count;
  logic [GROUPS-1:0][SLOT_BITS-1:0]   head;
  logic [GROUPS-1:0][SLOT_BITS-1:0]   tail;
  slot_flags_t [GROUPS-1:0]           head_flags;
  logic [GROUPS-1:0]                  enable;
  logic [GROUPS-1:0][LIMIT_BITS-1:0]  limit_m1;
  logic [GROUPS-1:0]                  failed;
  logic [GROUPS-1:0]                  clear_pending;
  logic [GROUPS-1:0][LENGTH_BITS-1:0] length;
  logic [GROUPS-1:0][1:0]             write_error;

  // Refill requests and held successors
  logic [GROUPS-1:0]                refill_request;
  logic [GROUPS-1:0][SLOT_BITS-1:0] succ;
  logic [GROUPS-1:0]                succ_valid;

  // Shared refill request, one retire a cycle
  logic [GROUPS-1:0]    refill_group_q;
  logic [SLOT_BITS-1:0] refill_slot_q;

  assign refill_slot = refill_slot_q;

  // ============================================================================
  // Group selects
  // ============================================================================

  // The group fields are read through one-hot AND-OR selects, which map to
  // fewer and shallower cells than binary multiplexer trees
  logic [GROUPS-1:0] lookup_hot;
  logic [GROUPS-1:0] retire_hot;
  logic [GROUPS-1:0] gstat_hot;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      lookup_hot[g] = lookup_group == GROUP_BITS'(g);
      retire_hot[g] = retire_group == GROUP_BITS'(g);
      gstat_hot[g]  = gstat_group == GROUP_BITS'(g);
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

  slot_flags_t            retire_flags;
  logic                   retire_failed;
  logic [1:0]             retire_written_error;
  logic                   retire_succ_valid;
  logic [SLOT_BITS-1:0]   retire_succ;
  logic [1:0]             retire_error;
  logic [SEQ_BITS-1:0]    retire_next_seq;
  logic [LENGTH_BITS-1:0] retire_next_length;
  logic [1:0]             retire_next_error;

  always_comb begin
    retire_slot          = '0;
    retire_flags         = '0;
    retire_seq           = '0;
    retire_length        = '0;
    retire_failed        = 1'b0;
    retire_written_error = '0;
    retire_succ_valid    = 1'b0;
    retire_succ          = '0;
    for (int g = 0; g < GROUPS; g++) begin
      retire_slot          |= head[g] & {SLOT_BITS{retire_hot[g]}};
      retire_flags         |= head_flags[g] & {4{retire_hot[g]}};
      retire_seq           |= oldest_seq[g] & {SEQ_BITS{retire_hot[g]}};
      retire_length        |= length[g] & {LENGTH_BITS{retire_hot[g]}};
      retire_failed        |= failed[g] & retire_hot[g];
      retire_written_error |= write_error[g] & {2{retire_hot[g]}};
      retire_succ_valid    |= succ_valid[g] & retire_hot[g];
      retire_succ          |= succ[g] & {SLOT_BITS{retire_hot[g]}};
    end
  end

  assign retire_last     = retire_flags.last;
  assign retire_error[0] = retire_failed && !retire_flags.unsent && !retire_flags.acked;
  assign retire_error[1] = retire_flags.unsent;
  assign retire_status   = retire_written_error | retire_error;

  // Retire-side state of the group after this line
  assign retire_next_seq    = retire_seq + 1'b1;
  assign retire_next_length = retire_last ? '0 : retire_length + 1'b1;
  assign retire_next_error  = retire_last ? '0 : retire_status;

  // ============================================================================
  // Group slices
  // ============================================================================

  for (genvar g = 0; g < GROUPS; g++) begin : g_group

    logic                 stamp_here;
    logic                 retire_here;
    logic                 refill_here;
    logic                 written_head;
    logic                 written_succ;
    logic                 fail_here;
    logic                 settings_here;
    logic                 clear_here;
    logic                 clear_done;
    logic                 empty;
    logic                 one;
    logic                 two;
    slot_flags_t          head_now;
    slot_flags_t          succ_now;
    slot_flags_t          new_flags;
    slot_flags_t          next_flags;
    logic [SLOT_BITS-1:0] next_slot;

    // Registers of this group
    logic [SLOT_BITS-1:0]   tail_q;
    logic [SEQ_BITS-1:0]    oldest_seq_q;
    logic [LENGTH_BITS-1:0] length_q;
    logic [1:0]             write_error_q;
    logic                   enable_q;
    logic [LIMIT_BITS-1:0]  limit_m1_q;
    logic [COUNT_BITS-1:0]  count_q;
    logic [SLOT_BITS-1:0]   head_q;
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
    assign head[g]          = head_q;
    assign head_flags[g]    = head_flags_q;
    assign failed[g]        = failed_q;
    assign succ[g]          = succ_q;
    assign succ_valid[g]    = succ_valid_q;
    assign clear_pending[g] = clear_pending_q;

    // Events of this cycle
    assign stamp_here    = stamp_valid && stamp_group == GROUP_BITS'(g);
    assign retire_here   = retire_valid && retire_hot[g];
    assign refill_here   = refill_group_q[g];
    assign written_head  = written_valid && written_group == GROUP_BITS'(g) && written_slot == head_q;
    assign written_succ  = written_valid && written_group == GROUP_BITS'(g) && written_slot == succ_q && succ_valid_q;
    assign fail_here     = fail_valid && fail_group == GROUP_BITS'(g);
    assign settings_here = settings_write && settings_group == GROUP_BITS'(g);
    assign clear_here    = clear_valid && clear_group == GROUP_BITS'(g);
    assign clear_done    = clear_pending_q && empty;

    assign empty = count_q == COUNT_BITS'(0);
    assign one   = count_q == COUNT_BITS'(1);
    assign two   = count_q == COUNT_BITS'(2);

    // Flags with this cycle's updates folded in
    always_comb begin
      head_now         = head_flags_q;
      head_now.written = head_flags_q.written || written_head;
      head_now.acked   = head_flags_q.acked || head_acked[g];
      succ_now         = succ_flags_q;
      succ_now.written = succ_flags_q.written || written_succ;
      succ_now.acked   = succ_flags_q.acked || succ_acked[g];
      new_flags        = '{written: 1'b0, acked: 1'b0, unsent: stamp_unsent, last: stamp_last};
    end

    // The second line is either held here or arriving from the refill lookup
    assign next_slot  = succ_valid_q ? succ_q : refill_next;
    assign next_flags = succ_valid_q ? succ_now : refill_flags;

    // Refill request for the line behind the new head
    assign refill_request[g] = retire_here && !empty && !one && !two;

    // Eligibility needs the table write and no hold by the retransmit engine
    assign retire_eligible[g] = !empty
                             && head_flags_q.written
                             && (head_flags_q.acked || head_flags_q.unsent || failed_q)
                             && !(held_valid && held_slot == head_q);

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

    logic retire_gated_clk;

    rce_clock_gate u_retire_gate (
      .clk         (clk),
      .enable      (rst || retire_here),
      .test_enable (scan_en),
      .gated_clk   (retire_gated_clk)
    );

    always_ff @(posedge retire_gated_clk) begin
      oldest_seq_q  <= rst ? '0 : retire_next_seq;
      length_q      <= rst ? '0 : retire_next_length;
      write_error_q <= rst ? '0 : retire_next_error;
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
                       || refill_here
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
    // count says they hold lines
    always_ff @(posedge chain_gated_clk) begin
      case ({stamp_here, retire_here})
        2'b10: begin
          if (empty) begin
            head_q       <= stamp_slot;
            head_flags_q <= new_flags;
          end else if (one) begin
            head_flags_q <= head_now;
            succ_q       <= stamp_slot;
            succ_flags_q <= new_flags;
          end else begin
            head_flags_q <= head_now;
            if (refill_here) begin
              succ_q       <= refill_next;
              succ_flags_q <= refill_flags;
            end else begin
              succ_flags_q <= succ_now;
            end
          end
        end
        2'b01: begin
          head_q       <= next_slot;
          head_flags_q <= next_flags;
        end
        2'b11: begin
          if (one) begin
            head_q       <= stamp_slot;
            head_flags_q <= new_flags;
          end else if (two) begin
            head_q       <= next_slot;
            head_flags_q <= next_flags;
            succ_q       <= stamp_slot;
            succ_flags_q <= new_flags;
          end else begin
            head_q       <= next_slot;
            head_flags_q <= next_flags;
          end
        end
        default: begin
          head_flags_q <= head_now;
          if (refill_here) begin
            succ_q       <= refill_next;
            succ_flags_q <= refill_flags;
          end else begin
            succ_flags_q <= succ_now;
          end
        end
      endcase
    end

    always_ff @(posedge chain_gated_clk) begin
      if (rst) begin
        count_q         <= '0;
        succ_valid_q    <= 1'b0;
        failed_q        <= 1'b0;
        clear_pending_q <= 1'b0;
      end else begin
        count_q <= count_q + COUNT_BITS'(stamp_here) - COUNT_BITS'(retire_here);

        // A successor is held while the group keeps two lines or more, except
        // in the cycle after a retire, when the refill lookup brings it
        if (stamp_here && ((one && !retire_here) || (two && retire_here))) begin
          succ_valid_q <= 1'b1;
        end else if (retire_here) begin
          succ_valid_q <= 1'b0;
        end else if (refill_here) begin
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
  // Shared refill request
  // ============================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      refill_group_q <= '0;
    end else begin
      refill_group_q <= refill_request;
    end
  end

  always_ff @(posedge clk) begin
    refill_slot_q <= retire_succ_valid ? retire_succ : refill_next;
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
