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

  logic [GROUPS-1:0][SEQ_BITS-1:0]    next_seq;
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

  // Refill requests and new heads
  logic [GROUPS-1:0]                refill_request;
  logic [GROUPS-1:0][SLOT_BITS-1:0] refill_head;

  // Shared refill request, one retire a cycle
  logic [GROUPS-1:0]    refill_group_q;
  logic [SLOT_BITS-1:0] refill_slot_q;

  assign refill_slot = refill_slot_q;

  // ============================================================================
  // Stamp lookup
  // ============================================================================

  logic [SEQ_BITS-1:0]   stamp_next_seq;
  logic [COUNT_BITS-1:0] lookup_count;

  assign lookup_count   = count[lookup_group];
  assign lookup_room    = lookup_count <= COUNT_BITS'(limit_m1[lookup_group]);
  assign lookup_unsent  = !enable[lookup_group] || failed[lookup_group];
  assign lookup_seq     = next_seq[lookup_group];
  assign stamp_next_seq = lookup_seq + 1'b1;

  // A tail is linked only while its group holds lines, because the tail of an
  // empty group may already belong to another group
  assign link_tail  = tail[lookup_group];
  assign link_write = stamp_valid && lookup_count != '0;

  // ============================================================================
  // Retire fields of the granted group
  // ============================================================================

  logic [1:0]             retire_error;
  logic [LENGTH_BITS-1:0] retire_next_length;
  logic [1:0]             retire_next_error;

  assign retire_slot        = head[retire_group];
  assign retire_last        = head_flags[retire_group].last;
  assign retire_seq         = oldest_seq[retire_group];
  assign retire_length      = length[retire_group];
  assign retire_error[0]    = failed[retire_group] && !head_flags[retire_group].unsent && !head_flags[retire_group].acked;
  assign retire_error[1]    = head_flags[retire_group].unsent;
  assign retire_status      = write_error[retire_group] | retire_error;

  // Retire-side state of the group after this line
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
    logic [SEQ_BITS-1:0]    next_seq_q;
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

    assign next_seq[g]      = next_seq_q;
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
    assign clear_pending[g] = clear_pending_q;

    // Events of this cycle
    assign stamp_here    = stamp_valid && stamp_group == GROUP_BITS'(g);
    assign retire_here   = retire_valid && retire_group == GROUP_BITS'(g);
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
    assign refill_head[g]    = next_slot;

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
      .enable      (rst || stamp_here),
      .test_enable (scan_en),
      .gated_clk   (stamp_gated_clk)
    );

    always_ff @(posedge stamp_gated_clk) begin
      next_seq_q <= rst ? '0 : stamp_next_seq;
      tail_q     <= stamp_slot;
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

    // The oldest sequence number counts up in each group, which keeps the
    // incrementer off the path from the retire arbiter
    always_ff @(posedge retire_gated_clk) begin
      oldest_seq_q  <= rst ? '0 : oldest_seq_q + 1'b1;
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
    refill_slot_q <= refill_head[retire_group];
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

  assign gstat_data = {1'b0,
                       write_error[gstat_group],
                       clear_pending[gstat_group],
                       enable[gstat_group],
                       failed[gstat_group],
                       count[gstat_group],
                       next_seq[gstat_group]};

endmodule
