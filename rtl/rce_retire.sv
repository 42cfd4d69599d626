// ==============================================================================
// rce_retire.sv : round-robin retirement and completion queue
// ==============================================================================

module rce_retire
  import rce_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,

  // Group choice
  input  logic [GROUPS-1:0]      retire_eligible,
  output logic                   retire_room,
  output logic                   retire_valid,
  output logic [GROUP_BITS-1:0]  retire_group,

  // Fields of the retired line
  input  logic                   retire_last,
  input  logic [1:0]             retire_status,
  input  logic [SEQ_BITS-1:0]    retire_seq,
  input  logic [LENGTH_BITS-1:0] retire_length,

  // Completion port
  output logic                   cpl_valid,
  input  logic                   cpl_ready,
  output logic [31:0]            cpl_data
);

  localparam int DEPTH = 4;

  // ============================================================================
  // Round robin over groups
  // ============================================================================

  // Groups above the last grant come first. rce_gstate keeps an identical
  // copy of this arbiter for its one-hot grant, so the two must change together.
  logic [GROUPS-1:0] above_last;
  logic [GROUPS-1:0] eligible_above;
  logic [GROUPS-1:0] grant;
  logic              queue_room;

  assign eligible_above = retire_eligible & above_last;
  assign grant          = (eligible_above != '0) ? eligible_above & ~lower_any(eligible_above)
                                                 : retire_eligible & ~lower_any(retire_eligible);

  assign retire_room  = queue_room;
  assign retire_valid = queue_room && retire_eligible != '0;

  always_comb begin
    retire_group = '0;
    for (int g = 0; g < GROUPS; g++) begin
      retire_group |= GROUP_BITS'(g) & {GROUP_BITS{grant[g]}};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      above_last <= '1;
    end else if (retire_valid) begin
      above_last <= lower_any(grant);
    end
  end

  // ============================================================================
  // Completion queue
  // ============================================================================

  // The queue is checked for room before this cycle's pop, so a full queue
  // stops retirement for one cycle more than needed
  logic [DEPTH-1:0][31:0]   queue;
  logic [$clog2(DEPTH)-1:0] write_ptr;
  logic [$clog2(DEPTH)-1:0] read_ptr;
  logic [$clog2(DEPTH):0]   used;
  logic                     push;
  logic                     pop;

  assign queue_room = used != ($clog2(DEPTH)+1)'(DEPTH);
  assign push       = retire_valid && retire_last;
  assign pop        = used != '0 && (!cpl_valid || cpl_ready);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      used      <= '0;
    end else begin
      write_ptr <= write_ptr + $clog2(DEPTH)'(push);
      read_ptr  <= read_ptr + $clog2(DEPTH)'(pop);
      used      <= used + ($clog2(DEPTH)+1)'(push) - ($clog2(DEPTH)+1)'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      queue[write_ptr] <= {retire_status, 6'(retire_group), retire_seq, retire_length};
    end
  end

  // Output register holds its word while idle
  always_ff @(posedge clk) begin
    if (rst) begin
      cpl_valid <= 1'b0;
      cpl_data  <= '0;
    end else if (pop) begin
      cpl_valid <= 1'b1;
      cpl_data  <= queue[read_ptr];
    end else if (cpl_ready) begin
      cpl_valid <= 1'b0;
    end
  end

endmodule
