// ==============================================================================
// rce_dispatch.sv : link choice and framer feed
// ==============================================================================

module rce_dispatch
  import rce_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,

  // Link choice for the line in the stamp stage
  input  logic                 link_request,
  input  logic [LINKS-1:0]     link_mask,
  output logic                 link_ok,
  output logic [LINK_BITS-1:0] link_choice,
  input  logic                 stamp_valid,
  input  logic                 stamp_unsent,
  input  logic [LINK_BITS-1:0] stamp_link,

  // Retransmission
  input  logic                 retx_request,
  input  logic [LINK_BITS-1:0] retx_link,
  output logic                 retx_grant,
  input  frame_t               retx_frame,

  // Lines leaving the intake
  input  logic                 s3_send,
  input  logic [LINK_BITS-1:0] s3_link,
  input  frame_t               s3_frame,

  // Framers
  output logic [LINKS-1:0]     framer_load,
  output frame_t               framer_frame,
  input  logic [LINKS-1:0]     framer_took
);

  // ============================================================================
  // Link occupancy
  // ============================================================================

  // A link is busy from its choice until its framer moves the line into the
  // sending register. One line per link in flight fits the framer's single
  // waiting buffer, and with four links it still carries a line every cycle.
  logic [LINKS-1:0]     busy;
  logic [LINKS-1:0]     retx_hold;
  logic [LINKS-1:0]     candidates;
  logic [LINKS-1:0]     rotated;
  logic [LINK_BITS-1:0] rotation;
  logic [LINK_BITS-1:0] offset;
  logic [LINKS-1:0]     claim;

  // A waiting retransmission keeps new lines off its link
  assign retx_hold  = retx_request ? (LINKS'(1) << retx_link) : '0;
  assign retx_grant = retx_request && !busy[retx_link];
  assign candidates = link_mask & ~busy & ~retx_hold;
  assign link_ok    = link_request && candidates != '0;

  // Round robin from the link after the last one chosen
  always_comb begin
    rotated = (candidates >> rotation) | (candidates << (LINKS - 32'(rotation)));
    offset  = '0;
    for (int i = LINKS - 1; i >= 0; i--) begin
      if (rotated[i]) begin
        offset = LINK_BITS'(i);
      end
    end
    link_choice = rotation + offset;
  end

  always_comb begin
    claim = '0;
    if (stamp_valid && !stamp_unsent) begin
      claim[stamp_link] = 1'b1;
    end
    if (retx_grant) begin
      claim[retx_link] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      busy     <= '0;
      rotation <= '0;
    end else begin
      busy <= (busy | claim) & ~framer_took;
      if (stamp_valid && !stamp_unsent) begin
        rotation <= stamp_link + 1'b1;
      end
    end
  end

  // ============================================================================
  // Framer feed
  // ============================================================================

  // A granted retransmission stalls the stamp stage, so the intake slot two
  // cycles later is empty and carries the retransmitted line instead
  logic [1:0]           retx_slot_valid;
  logic [LINK_BITS-1:0] retx_slot_link [2];

  always_ff @(posedge clk) begin
    if (rst) begin
      retx_slot_valid <= '0;
    end else begin
      retx_slot_valid <= {retx_slot_valid[0], retx_grant};
    end
  end

  always_ff @(posedge clk) begin
    retx_slot_link[0] <= retx_link;
    retx_slot_link[1] <= retx_slot_link[0];
  end

  always_comb begin
    framer_load = '0;
    if (s3_send) begin
      framer_load[s3_link] = 1'b1;
      framer_frame         = s3_frame;
    end else begin
      framer_load[retx_slot_link[1]] = retx_slot_valid[1];
      framer_frame                   = retx_frame;
    end
  end

endmodule
