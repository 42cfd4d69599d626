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
  input  logic                            written_unsent,

  // Live acks
  input  logic [SLOTS-1:0]                ack_set,
  input  logic [LINKS-1:0]                ack_live,
  input  logic [LINKS-1:0][SLOT_BITS-1:0] ack_slot,

  // Slot freed after its retire
  input  logic                            free_valid,
  input  logic [SLOT_BITS-1:0]            free_slot,

  // Successor lookup
  input  logic [SLOT_BITS-1:0]            refill_slot,
  output logic [SLOT_BITS-1:0]            refill_next,
  output slot_flags_t                     refill_flags,

  // Slots written and not acked
  output logic [SLOTS-1:0]                open_map
);

  // ============================================================================
  // Stamp register
  // ============================================================================

  // The stamp decision settles late, so the link write and the acked clear
  // are applied one cycle after the stamp. The first read of a link comes two
  // cycles after its successor's stamp, and the written bit stays clear until
  // the table write, so neither needs a bypass.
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
  logic [SLOTS-1:0] free_hit;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      stamp_hit[s]   = stamp_valid_q && stamp_slot_q == SLOT_BITS'(s);
      written_hit[s] = written_valid && written_slot == SLOT_BITS'(s);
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
    acked <= (acked & ~stamp_hit) | ack_set | (written_hit & {SLOTS{written_unsent}});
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

  // The table write and acks of this cycle are folded into the flags. Acks
  // are compared per channel, because the ack map settles late in the cycle.
  // The link read is a one-hot AND-OR select, which maps to about half the
  // cells of a binary multiplexer tree.
  link_t            lookup;
  logic [SLOTS-1:0] lookup_hot;
  logic             lookup_acked;

  always_comb begin
    lookup = '0;
    for (int s = 0; s < SLOTS; s++) begin
      lookup_hot[s] = refill_slot == SLOT_BITS'(s);
      lookup       |= next[s] & {$bits(link_t){lookup_hot[s]}};
    end
  end

  always_comb begin
    lookup_acked = 1'b0;
    for (int i = 0; i < LINKS; i++) begin
      if (ack_live[i] && ack_slot[i] == lookup.slot) begin
        lookup_acked = 1'b1;
      end
    end
  end

  always_comb begin
    refill_next          = lookup.slot;
    refill_flags.written = written[lookup.slot] || (written_valid && written_slot == lookup.slot);
    refill_flags.acked   = acked[lookup.slot] || lookup_acked;
    refill_flags.unsent  = lookup.unsent;
    refill_flags.last    = lookup.last;
  end

endmodule
