// ==============================================================================
// rce_slot_state.sv : per-slot chain links and line flags
// ==============================================================================

module rce_slot_state
  import rce_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst,
  input  logic                            scan_en,

  // Stamp and chain link
  input  logic                            stamp_valid,
  input  logic [SLOT_BITS-1:0]            stamp_slot,
  input  logic                            stamp_last,
  input  logic                            stamp_unsent,
  input  logic                            link_write,
  input  logic [SLOT_BITS-1:0]            link_tail,

  // Table write
  input  logic [SLOTS/16-1:0]             written_upper,
  input  logic [SLOTS/16-1:0]             unsent_upper,
  input  logic [15:0]                     written_lower,

  // Live acks
  input  logic [SLOTS-1:0]                ack_set,

  // Slot freed after its retire
  input  logic                            free_valid,
  input  logic [SLOT_BITS-1:0]            free_slot,

  // Successor lookup, answered two cycles after its issue
  input  logic                            refill_issue,
  input  logic [SLOT_BITS-1:0]            refill_slot,
  output logic                            refill_written,
  output logic                            refill_acked,
  output logic [SLOT_BITS+1:0]            refill_link,

  // Slots written and not acked
  output logic [SLOTS-1:0]                open_map
);

  localparam int CLUSTER_SLOTS = 16;
  localparam int CLUSTERS      = SLOTS / CLUSTER_SLOTS;
  localparam int INDEX_BITS    = $clog2(CLUSTER_SLOTS);
  localparam int CLUSTER_BITS  = SLOT_BITS - INDEX_BITS;

  // ============================================================================
  // Stamp register
  // ============================================================================

  // The stamp decision settles late, so the link write and the acked clear
  // are applied one cycle after the stamp
  typedef struct packed {
    logic [SLOT_BITS-1:0] slot;
    logic                 last;
    logic                 unsent;
  } link_t;

  logic                 stamp_valid_q;
  logic [SLOT_BITS-1:0] stamp_slot_q;
  logic                 link_write_q;
  logic [SLOT_BITS-1:0] link_tail_q;
  link_t                link_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      stamp_valid_q <= 1'b0;
      link_write_q  <= 1'b0;
    end else begin
      stamp_valid_q <= stamp_valid;
      link_write_q  <= link_write;
    end
  end

  always_ff @(posedge clk) begin
    stamp_slot_q <= stamp_slot;
    link_tail_q  <= link_tail;
    link_q       <= '{slot: stamp_slot, last: stamp_last, unsent: stamp_unsent};
  end

  // ============================================================================
  // Flags
  // ============================================================================

  // An unsent line is marked acked when its table entry is written, which
  // hides it from acks, the scanner and the retransmit engine. Acked has no
  // reset: it is cleared when the slot is stamped again, and the written bit
  // masks it while the slot is free.
  logic [SLOTS-1:0] written;
  logic [SLOTS-1:0] acked;
  logic [SLOTS-1:0] stamp_hit;
  logic [SLOTS-1:0] written_hit;
  logic [SLOTS-1:0] unsent_hit;
  logic [SLOTS-1:0] free_hit;

  // The table write comes decoded in two parts from the intake
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      stamp_hit[s]   = stamp_valid_q && stamp_slot_q == SLOT_BITS'(s);
      written_hit[s] = written_upper[s / 16] && written_lower[s % 16];
      unsent_hit[s]  = unsent_upper[s / 16] && written_lower[s % 16];
      free_hit[s]    = free_valid && free_slot == SLOT_BITS'(s);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      written <= '0;
    end else begin
      written <= (written | written_hit) & ~free_hit;
    end
  end

  always_ff @(posedge clk) begin
    acked <= (acked & ~stamp_hit) | ack_set | unsent_hit;
  end

  assign open_map = written & ~acked;

  // ============================================================================
  // Lookup issue
  // ============================================================================

  // The issued slot is registered here, ahead of its fan-out to clusters
  // spread over the whole slot region, so the retire grant and that fan-out
  // never share a cycle
  logic                 issue_q;
  logic [SLOT_BITS-1:0] issue_slot_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_q <= 1'b0;
    end else begin
      issue_q <= refill_issue;
    end
  end

  always_ff @(posedge clk) begin
    issue_slot_q <= refill_slot;
  end

  // ============================================================================
  // Skip links and cluster pick, by cluster of 16 slots
  // ============================================================================

  // Each slot keeps the slot two places behind it in its group's chain, with
  // that line's last and unsent bits. Links need no reset: one is read only
  // after its target has been stamped.
  //
  // A cluster picks the looked-up slot's link and flags and registers them
  // beside its own links, so every link register feeds only its cluster. The
  // flags are picked from their registers, and the group applies the table
  // write and acks of the pick cycle itself.
  typedef struct packed {
    link_t skip;
    logic  written;
    logic  acked;
  } lookup_t;

  logic [CLUSTER_SLOTS-1:0] index_hot;
  lookup_t [CLUSTERS-1:0]   cluster_q;

  always_comb begin
    for (int i = 0; i < CLUSTER_SLOTS; i++) begin
      index_hot[i] = issue_slot_q[INDEX_BITS-1:0] == INDEX_BITS'(i);
    end
  end

  for (genvar c = 0; c < CLUSTERS; c++) begin : g_cluster

    link_t [CLUSTER_SLOTS-1:0] skip;
    lookup_t                   pick;
    lookup_t                   pick_q;
    logic                      pick_gated_clk;

    for (genvar i = 0; i < CLUSTER_SLOTS; i++) begin : g_slot

      logic  link_here;
      logic  gated_clk;
      link_t skip_q;

      assign link_here = link_write_q && link_tail_q == SLOT_BITS'(c * CLUSTER_SLOTS + i);

      rce_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (link_here),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        skip_q <= link_q;
      end

      assign skip[i] = skip_q;

    end

    always_comb begin
      pick = '0;
      for (int i = 0; i < CLUSTER_SLOTS; i++) begin
        pick |= {skip[i], written[c * CLUSTER_SLOTS + i], acked[c * CLUSTER_SLOTS + i]}
              & {$bits(lookup_t){index_hot[i]}};
      end
    end

    rce_clock_gate u_pick_gate (
      .clk         (clk),
      .enable      (issue_q),
      .test_enable (scan_en),
      .gated_clk   (pick_gated_clk)
    );

    always_ff @(posedge pick_gated_clk) begin
      pick_q <= pick;
    end

    assign cluster_q[c] = pick_q;

  end

  // ============================================================================
  // Answer across clusters
  // ============================================================================

  // A link is written at the latest in the cycle after the stamp of the line
  // that it points to. The group uses the link only if that line was stamped
  // before the issue, so the link is in its register by the pick and needs no
  // bypass.
  logic [CLUSTER_BITS-1:0] cluster_select_q;

  always_ff @(posedge clk) begin
    cluster_select_q <= issue_slot_q[SLOT_BITS-1:INDEX_BITS];
  end

  lookup_t lookup;

  always_comb begin
    lookup = '0;
    for (int c = 0; c < CLUSTERS; c++) begin
      lookup |= cluster_q[c] & {$bits(lookup_t){cluster_select_q == CLUSTER_BITS'(c)}};
    end
  end

  assign refill_written = lookup.written;
  assign refill_acked   = lookup.acked;
  assign refill_link    = lookup.skip;

endmodule
