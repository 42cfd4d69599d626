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

  // Slot flags and the held slot
  input  logic [SLOTS-1:0]            open_map,
  input  logic                        held_valid,
  input  logic [SLOT_BITS-1:0]        held_slot,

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

  logic                  reading;
  logic [SLOT_BITS-1:0]  slot;
  logic                  candidate;
  logic [EPOCH_BITS-1:0] stamp_epoch;
  logic [EPOCH_BITS-1:0] age;

  assign candidate = open_map[slot] && !(held_valid && held_slot == slot);

  always_ff @(posedge clk) begin
    if (rst) begin
      reading <= 1'b0;
      slot    <= '0;
    end else if (reading) begin
      reading <= 1'b0;
      slot    <= slot + 1'b1;
    end else if (!candidate) begin
      slot <= slot + 1'b1;
    end else if (bank_grant) begin
      reading <= 1'b1;
    end
  end

  assign bank_request = !reading && candidate;
  assign bank_slot    = slot;

  // A read of a slot that the retransmit engine took meanwhile is dropped,
  // and so is one of a slot acked or freed since
  assign stamp_epoch = table_rdata[slot[0]][EPOCH_BITS-1:0];
  assign age         = epoch - stamp_epoch;

  assign timeout_valid = reading && candidate && age > EPOCH_BITS'(timeout_epochs);
  assign timeout_slot  = slot;

endmodule
