// ==============================================================================
// rce_slot_alloc.sv : journal slot allocator with alternating banks
// ==============================================================================

module rce_slot_alloc
  import rce_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,

  // Allocation at the stamp
  input  logic                 take,
  output logic                 available,
  output logic [SLOT_BITS-1:0] slot,

  // Free at retirement
  input  logic                 free_valid,
  input  logic [SLOT_BITS-1:0] free_slot
);

  localparam int ROWS = SLOTS / 2;

  // ============================================================================
  // Ready rows per bank
  // ============================================================================

  // Each bank keeps up to two rows taken from its map ahead of use, so the
  // stamp never waits on a search and one bank can serve every cycle when the
  // other is full
  logic [1:0][ROWS-1:0]          free_map;
  logic [1:0][1:0][ROW_BITS-1:0] ready_row;
  logic [1:0][1:0]               ready_count;
  logic [1:0][SLOT_BITS:0]       search;
  logic [1:0]                    fill;
  logic [1:0]                    use_bank;
  logic                          prefer;
  logic                          bank;

  // Bank choice
  assign bank      = (ready_count[prefer] != '0) ? prefer : !prefer;
  assign available = ready_count[0] != '0 || ready_count[1] != '0;
  assign slot      = {ready_row[bank][0], bank};

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      search[b]   = first_set(SLOTS'(free_map[b]));
      fill[b]     = ready_count[b] != 2'd2 && search[b][SLOT_BITS];
      use_bank[b] = take && bank == 1'(b);
    end
  end

  // The row taken by a fill is cleared through a prefix OR of the map,
  // which is shallower than decoding the index from the search tree
  logic [1:0][ROWS-1:0] below;
  logic [1:0][ROWS-1:0] lowest;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      below[b] = free_map[b] << 1;
      for (int span = 1; span < ROWS; span *= 2) begin
        below[b] |= below[b] << span;
      end
      lowest[b] = free_map[b] & ~below[b];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      free_map    <= '1;
      ready_count <= '0;
      prefer      <= 1'b0;
    end else begin
      if (take) begin
        prefer <= !bank;
      end
      for (int b = 0; b < 2; b++) begin
        for (int r = 0; r < ROWS; r++) begin
          if (fill[b] && lowest[b][r]) begin
            free_map[b][r] <= 1'b0;
          end else if (free_valid && free_slot == {ROW_BITS'(r), 1'(b)}) begin
            free_map[b][r] <= 1'b1;
          end
        end
        ready_count[b] <= ready_count[b] + 2'(fill[b]) - 2'(use_bank[b]);
      end
    end
  end

  // A use shifts the second ready row forward
  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (use_bank[b]) begin
        ready_row[b][0] <= ready_row[b][1];
      end
      if (fill[b]) begin
        ready_row[b][ready_count[b] - 2'(use_bank[b])] <= search[b][ROW_BITS-1:0];
      end
    end
  end

endmodule
