// ==============================================================================
// rce_intake.sv : write intake and stamp pipeline
// ==============================================================================

module rce_intake
  import rce_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     ready_rst,
  input  logic                     scan_en,

  // AXI4-Stream intake
  input  logic                     wr_tvalid,
  output logic                     wr_tready,
  input  logic [LINE_BITS-1:0]     wr_tdata,
  input  logic [5:0]               wr_tuser,
  input  logic                     wr_tlast,

  // Drain after core reset
  input  logic [15:0]              drain_time,
  input  logic                     drain_written,
  output logic                     drain_active,

  input  logic                     bist_running,

  // Settings macro read
  input  logic                     settings_busy,
  output logic                     settings_read,
  output logic [GROUP_BITS-1:0]    settings_group,
  input  logic [LINKS-1:0]         settings_mask,

  // Group-state lookup
  output logic [GROUPS-1:0]        lookup_hot,
  input  logic                     lookup_room,
  input  logic                     lookup_unsent,
  input  logic [SEQ_BITS-1:0]      lookup_oldest,
  input  logic [COUNT_BITS-1:0]    lookup_count,

  // Slot
  input  logic                     slot_available,
  input  logic [SLOT_BITS-1:0]     slot_free,

  // Link
  output logic [LINKS-1:0]         link_mask,
  output logic                     link_request,
  input  logic                     link_ok,
  input  logic [LINK_BITS-1:0]     link_choice,

  // Stalls
  input  logic                     retx_claim,
  input  logic                     reader_stall,

  input  logic [EPOCH_BITS-1:0]    epoch,

  // Stamp
  output logic                     stamp_valid,
  output logic [GROUP_BITS-1:0]    stamp_group,
  output logic [SLOT_BITS-1:0]     stamp_slot,
  output logic                     stamp_last,
  output logic                     stamp_unsent,
  output logic [LINK_BITS-1:0]     stamp_link,

  // Journal and table write, first send
  output logic                     s3_valid,
  output logic                     s3_send,
  output logic [1:0]               s3_bank,
  output logic [SLOT_BITS-1:0]     s3_slot,
  output entry_t                   s3_entry,
  output frame_t                   s3_frame,
  output logic [SLOTS/16-1:0]      s3_upper_hot,
  output logic [SLOTS/16-1:0]      s3_unsent_hot,
  output logic [15:0]              s3_lower_hot,

  output logic                     intake_empty
);

  localparam int DEPTH = 3;

  // ============================================================================
  // Drain after core reset
  // ============================================================================

  // DRAIN can be written while the drain is counted, and a write made during
  // the core reset reaches the core after the drain has started. The drain
  // therefore ends once the count is not below the current target, so a
  // value lowered behind the count ends it at once instead of after a wrap
  // of the counter. For a value that does not change the drain still lasts
  // DRAIN x 16 + 1 cycles.
  logic [19:0] drain_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      drain_active <= 1'b1;
      drain_count  <= '0;
    end else if (drain_active && drain_written) begin
      drain_active <= drain_count < {drain_time, 4'd0};
      drain_count  <= drain_count + 1'b1;
    end
  end

  // ============================================================================
  // Input queue
  // ============================================================================

  // Ready is computed as if nothing leaves this cycle, so no stall reaches
  // the wr_tready flop. Three entries keep full rate under that rule.
  logic [DEPTH-1:0][LINE_BITS-1:0]  queue_data;
  logic [DEPTH-1:0][GROUP_BITS-1:0] queue_group;
  logic [DEPTH-1:0]                 queue_last;
  logic [1:0]                       write_ptr;
  logic [1:0]                       read_ptr;
  logic [1:0]                       used;
  logic [1:0]                       read_next;
  logic                             push;
  logic                             pop;

  assign push      = wr_tvalid && wr_tready;
  assign read_next = (read_ptr == 2'(DEPTH - 1)) ? '0 : read_ptr + 1'b1;

  // wr_tready takes the reset straight from the synchronizer, a cycle ahead
  // of the rest of the intake, so the pin drops on the same edge as the
  // other core outputs. The drain flag is set under reset and keeps it low
  // until the intake runs.
  always_ff @(posedge clk) begin
    if (ready_rst) begin
      wr_tready <= 1'b0;
    end else begin
      wr_tready <= !drain_active && !bist_running && (used + 2'(push) <= 2'(DEPTH - 1));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      used      <= '0;
    end else begin
      write_ptr <= push ? ((write_ptr == 2'(DEPTH - 1)) ? '0 : write_ptr + 1'b1) : write_ptr;
      read_ptr  <= pop ? read_next : read_ptr;
      used      <= pop ? used + 2'(push) - 1'b1 : used + 2'(push);
    end
  end

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry

    logic gated_clk;

    rce_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (push && write_ptr == 2'(e)),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    logic [LINE_BITS-1:0]  data_q;
    logic [GROUP_BITS-1:0] group_q;
    logic                  last_q;

    always_ff @(posedge gated_clk) begin
      data_q  <= wr_tdata;
      group_q <= wr_tuser[GROUP_BITS-1:0];
      last_q  <= wr_tlast;
    end

    assign queue_data[e]  = data_q;
    assign queue_group[e] = group_q;
    assign queue_last[e]  = last_q;

  end

  // ============================================================================
  // Settings read stage
  // ============================================================================

  // The settings macro is read as a line leaves the queue, so the link mask
  // sits in a flop by the time the line is stamped
  logic                  a_valid;
  logic                  a_fresh;
  logic [LINE_BITS-1:0]  a_data;
  logic [GROUP_BITS-1:0] a_group;
  logic                  a_last;
  logic [LINKS-1:0]      a_mask_q;
  logic [LINKS-1:0]      a_mask;
  logic                  a_gated_clk;
  logic                  s1_load;

  logic                  s1_valid;
  logic [LINE_BITS-1:0]  s1_data;
  logic [GROUP_BITS-1:0] s1_group;
  logic                  s1_last;
  logic [LINKS-1:0]      s1_mask;
  logic [GROUPS-1:0]     s1_hot;
  logic                  s1_gated_clk;
  logic                  go;

  // A line leaves the queue when the settings stage is empty or moves on.
  // The stamp settles late, so the pop is formed for both outcomes of it and
  // the stamp picks one at the end.
  logic queue_ready;
  logic pop_held;

  assign queue_ready    = used != '0 && !settings_busy && !bist_running;
  assign pop_held       = queue_ready && (!a_valid || !s1_valid);
  assign pop            = go ? queue_ready : pop_held;
  assign settings_read  = pop;
  assign settings_group = queue_group[read_ptr];

  rce_clock_gate u_a_gate (
    .clk         (clk),
    .enable      (pop),
    .test_enable (scan_en),
    .gated_clk   (a_gated_clk)
  );

  always_ff @(posedge a_gated_clk) begin
    a_data  <= queue_data[read_ptr];
    a_group <= queue_group[read_ptr];
    a_last  <= queue_last[read_ptr];
  end

  // Link mask 0 allows every link
  assign a_mask = a_fresh ? settings_mask : a_mask_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      a_valid <= 1'b0;
      a_fresh <= 1'b0;
    end else begin
      a_valid <= pop || (a_valid && !s1_load);
      a_fresh <= pop;
    end
  end

  always_ff @(posedge clk) begin
    if (a_fresh) begin
      a_mask_q <= a_mask;
    end
  end

  // ============================================================================
  // Stamp stage
  // ============================================================================

  assign s1_load = a_valid && (!s1_valid || go);

  rce_clock_gate u_s1_gate (
    .clk         (clk),
    .enable      (s1_load),
    .test_enable (scan_en),
    .gated_clk   (s1_gated_clk)
  );

  always_ff @(posedge s1_gated_clk) begin
    s1_data  <= a_data;
    s1_group <= a_group;
    s1_last  <= a_last;
    s1_mask  <= (a_mask == '0) ? '1 : a_mask;
    s1_hot   <= GROUPS'(1) << a_group;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= s1_load || (s1_valid && !go);
    end
  end

  // The group is also given one-hot, so the group-state lookup needs no
  // decode on the stamp path
  assign lookup_hot   = s1_hot;
  assign link_mask    = s1_mask;
  assign link_request = s1_valid && !lookup_unsent;

  // Every stall cause is a flop or one lookup away from one
  assign go = s1_valid
           && lookup_room
           && slot_available
           && (lookup_unsent || link_ok)
           && !retx_claim
           && !reader_stall
           && !bist_running;

  assign stamp_valid  = go;
  assign stamp_group  = s1_group;
  assign stamp_slot   = slot_free;
  assign stamp_last   = s1_last;
  assign stamp_unsent = lookup_unsent;
  assign stamp_link   = link_choice;

  // CRC first half here, second half in the next stage
  logic [CRC_BITS-1:0] crc;
  logic                s2_valid;

  rce_crc32c u_crc (
    .clk    (clk),
    .enable (s1_valid || s2_valid),
    .data   (s1_data),
    .crc    (crc)
  );

  // ============================================================================
  // CRC stage
  // ============================================================================

  logic [LINE_BITS-1:0]  s2_data;
  logic [GROUP_BITS-1:0] s2_group;
  logic [SLOT_BITS-1:0]  s2_slot;
  logic [SEQ_BITS-1:0]   s2_oldest;
  logic [COUNT_BITS-1:0] s2_count;
  logic                  s2_unsent;
  logic [LINK_BITS-1:0]  s2_link;
  logic                  s2_gated_clk;

  rce_clock_gate u_s2_gate (
    .clk         (clk),
    .enable      (go),
    .test_enable (scan_en),
    .gated_clk   (s2_gated_clk)
  );

  always_ff @(posedge s2_gated_clk) begin
    s2_data   <= s1_data;
    s2_group  <= s1_group;
    s2_slot   <= slot_free;
    s2_oldest <= lookup_oldest;
    s2_count  <= lookup_count;
    s2_unsent <= lookup_unsent;
    s2_link   <= link_choice;
  end

  // ============================================================================
  // Write stage
  // ============================================================================

  logic [LINE_BITS-1:0]  s3_data;
  logic [GROUP_BITS-1:0] s3_group;
  logic [SEQ_BITS-1:0]   s3_seq;
  logic [LINK_BITS-1:0]  s3_link;
  logic                  s3_gated_clk;

  // The first send and the bank of the write are registered as flags, so
  // the framer feed and the macro selects start from flops
  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      s3_send  <= 1'b0;
      s3_bank  <= '0;
    end else begin
      s2_valid <= go;
      s3_valid <= s2_valid;
      s3_send  <= s2_valid && !s2_unsent;
      s3_bank  <= {s2_valid && s2_slot[0], s2_valid && !s2_slot[0]};
    end
  end

  rce_clock_gate u_s3_gate (
    .clk         (clk),
    .enable      (s2_valid),
    .test_enable (scan_en),
    .gated_clk   (s3_gated_clk)
  );

  always_ff @(posedge s3_gated_clk) begin
    s3_data   <= s2_data;
    s3_group  <= s2_group;
    s3_slot   <= s2_slot;
    s3_seq    <= s2_oldest + SEQ_BITS'(s2_count);
    s3_link   <= s2_link;
  end

  // The slot of the write stage is also kept decoded in two parts, with the
  // valid and unsent bits folded into the upper part, so the 512 written and
  // acked flags each take a two-input AND instead of a decode of s3_slot
  logic [SLOTS/16-1:0] upper_hot;

  assign upper_hot = (SLOTS/16)'(1) << s2_slot[SLOT_BITS-1:4];

  always_ff @(posedge clk) begin
    if (rst) begin
      s3_upper_hot  <= '0;
      s3_unsent_hot <= '0;
    end else begin
      s3_upper_hot  <= upper_hot & {(SLOTS/16){s2_valid}};
      s3_unsent_hot <= upper_hot & {(SLOTS/16){s2_valid && s2_unsent}};
    end
  end

  always_ff @(posedge s3_gated_clk) begin
    s3_lower_hot <= 16'(1) << s2_slot[3:0];
  end

  always_comb begin
    s3_entry.group = 6'(s3_group);
    s3_entry.seq   = s3_seq;
    s3_entry.link  = s3_link;
    s3_entry.retry = '0;
    s3_entry.epoch = epoch;
  end

  always_comb begin
    s3_frame.data  = s3_data;
    s3_frame.tag   = s3_slot;
    s3_frame.group = 6'(s3_group);
    s3_frame.seq   = s3_seq;
    s3_frame.crc   = crc;
    s3_frame.retry = 1'b0;
  end

  assign intake_empty = used == '0 && !a_valid && !s1_valid && !s2_valid && !s3_valid;

endmodule
