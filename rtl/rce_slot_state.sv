// ==============================================================================
// rce_slot_state.sv : per-slot chain pointers and line flags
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
  input  logic                            written_valid,
  input  logic [SLOT_BITS-1:0]            written_slot,
  input  logic [SLOTS/16-1:0]             written_upper,
  input  logic [SLOTS/16-1:0]             unsent_upper,
  input  logic [15:0]                     written_lower,

  // Live acks
  input  logic [SLOTS-1:0]                ack_set,
  input  logic [LINKS-1:0]                ack_live,
  input  logic [LINKS-1:0][SLOT_BITS-1:0] ack_slot,

  // Slot freed after its retire
  input  logic                            free_valid,
  input  logic [SLOT_BITS-1:0]            free_slot,

  // Successor lookup
  input  logic [SLOT_BITS-1:0]            refill_slot,
  output logic                            refill_written,
  output logic                            refill_acked,
  output logic [SLOT_BITS+1:0]            refill_link,

  // Slots written and not acked
  output logic [SLOTS-1:0]                open_map
);

  // ============================================================================
  // Stamp register
  // ============================================================================

  // The stamp decision settles late, so the link write and the acked clear
  // are applied one cycle after the stamp. A lookup reads a slot's flags, or
  // the link that points to it, two cycles after its stamp at the earliest,
  // so neither needs a bypass.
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
  // Chain links
  // ============================================================================

  // Each slot keeps the slot behind it with that line's last and unsent bits.
  // Links need no reset: one is read only after its successor has been
  // stamped.
  link_t [SLOTS-1:0] next;

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot

    logic  link_here;
    logic  gated_clk;
    link_t next_q;

    assign link_here = link_write_q && link_tail_q == SLOT_BITS'(s);

    rce_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (link_here),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      next_q <= link_q;
    end

    assign next[s] = next_q;

  end

  // ============================================================================
  // Successor lookup
  // ============================================================================

  // The slot read here is already known to its group, so its own flags and
  // its link are read side by side from one decode and no select waits on
  // another. The table write and live acks of this cycle are folded into the
  // flags. The link read is a one-hot AND-OR select, which maps to about half
  // the cells of a binary multiplexer tree.
  link_t            lookup;
  logic [SLOTS-1:0] lookup_hot;
  logic             lookup_written;
  logic             lookup_acked;
  logic             lookup_ack_live;

  always_comb begin
    lookup         = '0;
    lookup_written = 1'b0;
    lookup_acked   = 1'b0;
    for (int s = 0; s < SLOTS; s++) begin
      lookup_hot[s]   = refill_slot == SLOT_BITS'(s);
      lookup         |= next[s] & {$bits(link_t){lookup_hot[s]}};
      lookup_written |= written[s] & lookup_hot[s];
      lookup_acked   |= acked[s] & lookup_hot[s];
    end
  end

  always_comb begin
    lookup_ack_live = 1'b0;
    for (int i = 0; i < LINKS; i++) begin
      if (ack_live[i] && ack_slot[i] == refill_slot) begin
        lookup_ack_live = 1'b1;
      end
    end
  end

  assign refill_written = lookup_written || (written_valid && written_slot == refill_slot);
  assign refill_acked   = lookup_acked || lookup_ack_live;
  assign refill_link    = lookup;

endmodule
