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
  logic [1:0]                    found;
  logic [1:0][ROW_BITS-1:0]      first_row;
  logic [1:0]                    fill;
  logic [1:0]                    use_bank;
  logic                          prefer;
  logic                          bank;

  // Bank choice
  assign bank      = (ready_count[prefer] != '0) ? prefer : !prefer;
  assign available = ready_count[0] != '0 || ready_count[1] != '0;
  assign slot      = {ready_row[bank][0], bank};

  // The lowest free row is found through a prefix OR of the map. Its
  // one-hot form clears the row on a fill, and an OR encode of it gives the
  // row number, which is shallower than a search tree of multiplexers.
  logic [1:0][ROWS-1:0] below;
  logic [1:0][ROWS-1:0] lowest;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      below[b] = free_map[b] << 1;
      for (int span = 1; span < ROWS; span *= 2) begin
        below[b] |= below[b] << span;
      end
      lowest[b]    = free_map[b] & ~below[b];
      found[b]     = free_map[b] != '0;
      first_row[b] = '0;
      for (int r = 0; r < ROWS; r++) begin
        first_row[b] |= ROW_BITS'(r) & {ROW_BITS{lowest[b][r]}};
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      fill[b]     = ready_count[b] != 2'd2 && found[b];
      use_bank[b] = take && bank == 1'(b);
    end
  end

  // The take settles late, so the ready rows and counts are formed for both
  // of its outcomes from flops, and the take picks one. A use shifts the
  // second ready row forward, and a fill writes the first empty row.
  logic [1:0][1:0][ROW_BITS-1:0] rows_kept;
  logic [1:0][1:0][ROW_BITS-1:0] rows_used;
  logic [1:0][1:0]               count_kept;
  logic [1:0][1:0]               count_used;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      rows_kept[b][0] = (fill[b] && ready_count[b] == 2'd0) ? first_row[b] : ready_row[b][0];
      rows_kept[b][1] = (fill[b] && ready_count[b] == 2'd1) ? first_row[b] : ready_row[b][1];
      rows_used[b][0] = (fill[b] && ready_count[b] == 2'd1) ? first_row[b] : ready_row[b][1];
      rows_used[b][1] = ready_row[b][1];
      count_kept[b]   = ready_count[b] + 2'(fill[b]);
      count_used[b]   = ready_count[b] + 2'(fill[b]) - 2'd1;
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
        ready_count[b] <= use_bank[b] ? count_used[b] : count_kept[b];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      ready_row[b] <= use_bank[b] ? rows_used[b] : rows_kept[b];
    end
  end

endmodule
