// ==============================================================================
// rce_tscan.sv : epoch counter and timeout scanner
// ==============================================================================

module rce_tscan
  import rce_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  input  logic [3:0]                  epoch_shift,
  input  logic [5:0]                  timeout_epochs,
  output logic [EPOCH_BITS-1:0]       epoch,

  // Slot flags, the held slot and the slot being freed
  input  logic [SLOTS-1:0]            open_map,
  input  logic                        held_valid,
  input  logic [SLOT_BITS-1:0]        held_slot,
  input  logic                        free_valid,
  input  logic [SLOT_BITS-1:0]        free_slot,

  // Table reads
  output logic                        bank_request,
  output logic [SLOT_BITS-1:0]        bank_slot,
  input  logic                        bank_grant,
  input  logic [1:0][ENTRY_BITS-1:0]  table_rdata,

  // Timeout
  output logic                        timeout_valid,
  output logic [SLOT_BITS-1:0]        timeout_slot
);

  // ============================================================================
  // Epoch
  // ============================================================================

  localparam int TICK_BITS = 15 + EPOCH_BITS;

  logic [TICK_BITS-1:0] ticks;

  always_ff @(posedge clk) begin
    if (rst) begin
      ticks <= '0;
    end else begin
      ticks <= ticks + 1'b1;
    end
  end

  // Shift settings outside 9..15 are clamped on the APB side
  always_comb begin
    epoch = '0;
    for (int shift = 9; shift <= 15; shift++) begin
      if (epoch_shift == 4'(shift)) begin
        epoch = ticks[shift +: EPOCH_BITS];
      end
    end
  end

  // ============================================================================
  // Scanner
  // ============================================================================

  // The open and held bits of the slot under the scanner are registered one
  // cycle ahead, so neither the walk nor the bank request waits on a 512-way
  // select. A bit that changes meanwhile costs at most a skipped fresh slot
  // or a read that is discarded below.
  logic                  reading;
  logic [SLOT_BITS-1:0]  slot;
  logic [SLOT_BITS-1:0]  next_slot;
  logic                  slot_open;
  logic                  slot_held;
  logic                  candidate;
  logic                  advance;

  assign candidate = slot_open && !slot_held;
  assign advance   = reading || !candidate;

  always_ff @(posedge clk) begin
    if (rst) begin
      reading   <= 1'b0;
      slot      <= '0;
      next_slot <= SLOT_BITS'(1);
      slot_open <= 1'b0;
      slot_held <= 1'b0;
    end else begin
      if (advance) begin
        reading   <= 1'b0;
        slot      <= next_slot;
        next_slot <= next_slot + 1'b1;
        slot_open <= open_map[next_slot];
        slot_held <= held_valid && held_slot == next_slot;
      end else begin
        // The AND keeps synthesis from merging the two lookups into one
        // select behind a mux on the slot number
        reading   <= bank_grant;
        slot_open <= slot_open && open_map[slot];
        slot_held <= held_valid && held_slot == slot;
      end
    end
  end

  assign bank_request = !reading && candidate;
  assign bank_slot    = slot;

  // ============================================================================
  // Age check
  // ============================================================================

  // The age is compared as the entry leaves the table and the result is
  // registered with its slot. The read counts only if the slot is open, not
  // held and not being freed when the data returns, and still not held one
  // cycle later. An ack in the data cycle can leave a pending bit on an acked
  // slot, which the retransmit engine lets go without a send.
  logic                  check;
  logic [SLOT_BITS-1:0]  check_slot;
  logic [EPOCH_BITS-1:0] stamp_epoch;
  logic [EPOCH_BITS-1:0] age;
  logic                  overdue;
  logic                  valid_read;

  assign stamp_epoch = table_rdata[slot[0]][EPOCH_BITS-1:0];
  assign age         = epoch - stamp_epoch;
  assign overdue     = age > EPOCH_BITS'(timeout_epochs);

  assign valid_read = open_map[slot]
                   && !(held_valid && held_slot == slot)
                   && !(free_valid && free_slot == slot);

  always_ff @(posedge clk) begin
    if (rst) begin
      check <= 1'b0;
    end else begin
      check <= reading && valid_read && overdue;
    end
  end

  always_ff @(posedge clk) begin
    if (reading) begin
      check_slot <= slot;
    end
  end

  assign timeout_valid = check && !(held_valid && held_slot == check_slot);
  assign timeout_slot  = check_slot;

endmodule
