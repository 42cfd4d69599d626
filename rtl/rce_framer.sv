// ==============================================================================
// rce_framer.sv : one link's line framer
// ==============================================================================

module rce_framer
  import rce_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,

  // Line from the dispatcher
  input  logic                 load,
  input  frame_t               frame,
  output logic                 took,

  // Link
  output logic                 lnk_valid,
  input  logic                 lnk_ready,
  output logic [BEAT_BITS-1:0] lnk_data,
  output logic                 lnk_sop,
  output logic                 lnk_eop,
  output logic [SLOT_BITS-1:0] lnk_tag,
  output logic [5:0]           lnk_grp,
  output logic [SEQ_BITS-1:0]  lnk_seq,
  output logic [CRC_BITS-1:0]  lnk_crc,
  output logic                 lnk_retry
);

  // ============================================================================
  // Control
  // ============================================================================

  logic       sending;
  logic [1:0] beat;
  logic       waiting;
  logic       transfer;
  logic       finish;
  logic       start;
  logic       park;
  frame_t     waiting_frame;
  frame_t     next_frame;

  assign transfer   = sending && lnk_ready;
  assign finish     = transfer && beat == 2'd3;
  assign start      = (!sending || finish) && (waiting || load);
  assign park       = load && !(start && !waiting);
  assign next_frame = waiting ? waiting_frame : frame;
  assign took       = start;

  // The beat count stays on the last beat while idle
  always_ff @(posedge clk) begin
    if (rst) begin
      sending <= 1'b0;
      beat    <= '0;
      waiting <= 1'b0;
    end else begin
      if (start) begin
        sending <= 1'b1;
        beat    <= '0;
      end else if (finish) begin
        sending <= 1'b0;
      end else if (transfer) begin
        beat <= beat + 1'b1;
      end
      waiting <= (waiting && !start) || park;
    end
  end

  // ============================================================================
  // Waiting line
  // ============================================================================

  logic waiting_gated_clk;

  rce_clock_gate u_waiting_gate (
    .clk         (clk),
    .enable      (park),
    .test_enable (scan_en),
    .gated_clk   (waiting_gated_clk)
  );

  always_ff @(posedge waiting_gated_clk) begin
    waiting_frame <= frame;
  end

  // ============================================================================
  // Sending line
  // ============================================================================

  // The beat on the link has its own register, loaded with beat 0 at the
  // start and with the next beat on every transfer, so lnk_data comes
  // straight from flops. Only that register and the sideband are visible
  // after a reset, so the later beats go without one.
  logic [LINE_BITS-1:BEAT_BITS] line;
  logic [BEAT_BITS-1:0]         beat_data;
  logic [BEAT_BITS-1:0]         next_beat;
  logic                         retry;
  logic                         sending_gated_clk;
  logic                         beat_gated_clk;

  rce_clock_gate u_sending_gate (
    .clk         (clk),
    .enable      (rst || start),
    .test_enable (scan_en),
    .gated_clk   (sending_gated_clk)
  );

  always_ff @(posedge sending_gated_clk) begin
    line <= next_frame.data[LINE_BITS-1:BEAT_BITS];
    if (rst) begin
      lnk_tag <= '0;
      lnk_grp <= '0;
      lnk_seq <= '0;
      lnk_crc <= '0;
      retry   <= 1'b0;
    end else begin
      lnk_tag <= next_frame.tag;
      lnk_grp <= next_frame.group;
      lnk_seq <= next_frame.seq;
      lnk_crc <= next_frame.crc;
      retry   <= next_frame.retry;
    end
  end

  // Beat after the current one. The last beat reloads itself, so the data
  // holds while idle.
  always_comb begin
    case (beat)
      2'd0:    next_beat = line[2*BEAT_BITS-1:BEAT_BITS];
      2'd1:    next_beat = line[3*BEAT_BITS-1:2*BEAT_BITS];
      default: next_beat = line[4*BEAT_BITS-1:3*BEAT_BITS];
    endcase
  end

  rce_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (rst || start || transfer),
    .test_enable (scan_en),
    .gated_clk   (beat_gated_clk)
  );

  // The gate opens on a start or a transfer. Which of the two loads is
  // known from flops and the line waiting or offered, so lnk_ready reaches
  // only the gate.
  logic first_beat;

  assign first_beat = !sending || (beat == 2'd3 && (waiting || load));

  always_ff @(posedge beat_gated_clk) begin
    if (rst) begin
      beat_data <= '0;
    end else if (first_beat) begin
      beat_data <= next_frame.data[BEAT_BITS-1:0];
    end else begin
      beat_data <= next_beat;
    end
  end

  assign lnk_valid = sending;
  assign lnk_data  = beat_data;
  assign lnk_sop   = sending && beat == 2'd0;
  assign lnk_eop   = sending && beat == 2'd3;
  assign lnk_retry = sending && retry;

endmodule
