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

  // ============================================================================
  // Window and slot checks
  // ============================================================================

  // The checks are registered and the update follows a cycle later. The
  // update stage corrects for the retire and the acks of the cycle between.
  logic [LINKS-1:0]                 duplicate;
  logic [LINKS-1:0]                 in_window;
  logic [LINKS-1:0]                 candidate;
  logic [LINKS-1:0][SEQ_BITS-1:0]   offset;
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
        oldest[i] |= group_oldest[g] & {SEQ_BITS{group[i] == GROUP_BITS'(g)}};
        count[i]  |= group_count[g] & {COUNT_BITS{group[i] == GROUP_BITS'(g)}};
      end
    end
  end

  always_comb begin
    for (int i = 0; i < LINKS; i++) begin

      // Group bits above the configured count never match a live group
      offset[i]    = seq_q[i] - oldest[i];
      in_window[i] = offset[i] < SEQ_BITS'(count[i]) && 32'(grp_q[i]) < GROUPS;

      // The lowest channel speaks for a repeated group and sequence number
      duplicate[i] = 1'b0;
      for (int j = 0; j < i; j++) begin
        if (valid_q[j] && grp_q[j] == grp_q[i] && seq_q[j] == seq_q[i]) begin
          duplicate[i] = 1'b1;
        end
      end

      candidate[i] = valid_q[i] && !duplicate[i] && in_window[i] && open_map[tag_q[i]];
    end
  end

  // Check results. The position is the line's place in its group, with 3
  // standing for any place after the second.
  logic [LINKS-1:0]                 candidate_q;
  logic [LINKS-1:0]                 check_nak_q;
  logic [LINKS-1:0][SLOT_BITS-1:0]  check_tag_q;
  logic [LINKS-1:0][GROUP_BITS-1:0] check_group_q;
  logic [LINKS-1:0][1:0]            position_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      candidate_q <= '0;
    end else begin
      candidate_q <= candidate;
    end
  end

  always_ff @(posedge clk) begin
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
  logic                            retired_valid_q;
  logic [GROUP_BITS-1:0]           retired_group_q;
  logic [LINKS-1:0]                acked_valid_q;
  logic [LINKS-1:0][SLOT_BITS-1:0] acked_slot_q;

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
    acked_slot_q    <= check_tag_q;
  end

  // A line that retired in the check cycle is gone and every later line of
  // its group moves up one place
  logic [LINKS-1:0]      live;
  logic [LINKS-1:0]      acked_since;
  logic [LINKS-1:0]      moved;
  logic [LINKS-1:0][1:0] position;

  always_comb begin
    for (int i = 0; i < LINKS; i++) begin
      acked_since[i] = 1'b0;
      for (int j = 0; j < LINKS; j++) begin
        if (acked_valid_q[j] && acked_slot_q[j] == check_tag_q[i]) begin
          acked_since[i] = 1'b1;
        end
      end
      moved[i]    = retired_valid_q && retired_group_q == check_group_q[i];
      position[i] = (moved[i] && position_q[i] != 2'd3) ? position_q[i] - 1'b1 : position_q[i];
      live[i]     = candidate_q[i] && !acked_since[i] && !(moved[i] && position_q[i] == 2'd0);
    end
  end

  assign ack_live = live & ~check_nak_q;
  assign ack_slot = check_tag_q;

  always_comb begin
    ack_set    = '0;
    nak_set    = '0;
    head_acked = '0;
    succ_acked = '0;
    for (int i = 0; i < LINKS; i++) begin
      if (live[i] && !check_nak_q[i]) begin
        ack_set[check_tag_q[i]] = 1'b1;
        if (position[i] == 2'd0) begin
          head_acked[check_group_q[i]] = 1'b1;
        end
        if (position[i] == 2'd1) begin
          succ_acked[check_group_q[i]] = 1'b1;
        end
      end
      if (live[i] && check_nak_q[i]) begin
        nak_set[check_tag_q[i]] = 1'b1;
      end
    end
  end

endmodule
