// ==============================================================================
// rce_retx.sv : pending map and retransmit engine
// ==============================================================================

module rce_retx
  import rce_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst,
  input  logic                             scan_en,
  input  logic [RETRY_BITS-1:0]            retry_limit,
  input  logic [EPOCH_BITS-1:0]            epoch,

  // Pending map updates
  input  logic [SLOTS-1:0]                 nak_set,
  input  logic [SLOTS-1:0]                 ack_set,
  input  logic                             timeout_valid,
  input  logic [SLOT_BITS-1:0]             timeout_slot,
  input  logic                             free_valid,
  input  logic [SLOT_BITS-1:0]             free_slot,
  input  logic [SLOTS-1:0]                 open_map,

  // Slot held, and the hold of the next cycle
  output logic                             held_valid,
  output logic [SLOT_BITS-1:0]             held_slot,
  output logic                             held_next_valid,
  output logic [SLOT_BITS-1:0]             held_next,

  // Bank access
  output logic                             bank_request,
  output logic                             bank_write,
  output logic [SLOT_BITS-1:0]             bank_slot,
  output entry_t                           bank_entry,
  input  logic                             bank_grant,
  input  logic [1:0][LINE_BITS-1:0]        journal_rdata,
  input  logic [1:0][ENTRY_BITS-1:0]       table_rdata,

  // Failure
  output logic                             fail_valid,
  output logic [5:0]                       fail_group,

  // Framer slot
  output logic                             send_request,
  output logic [LINK_BITS-1:0]             send_link,
  input  logic                             send_grant,
  output frame_t                           send_frame
);

  typedef enum logic [2:0] {
    IDLE,
    READ,
    DATA,
    CHECK,
    CRC,
    SEND,
    WRITE
  } state_t;

  state_t state;

  // ============================================================================
  // Pending map
  // ============================================================================

  logic [SLOTS-1:0]     pending;
  logic [SLOTS-1:0]     timeout_hit;
  logic [SLOTS-1:0]     free_hit;
  logic [SLOTS-1:0]     take_hit;
  logic [SLOT_BITS:0]   first_pending;
  logic                 look_valid;
  logic [SLOT_BITS-1:0] look_slot;
  logic                 take;

  // The lowest pending slot is registered while the engine is idle and taken
  // from that register, so the 512-way search never feeds the pending map in
  // the same cycle. A candidate whose bit an ack or a free cleared meanwhile
  // is let go by the open check below.
  assign first_pending = first_set(pending);

  always_ff @(posedge clk) begin
    if (rst) begin
      look_valid <= 1'b0;
    end else if (take) begin
      look_valid <= 1'b0;
    end else if (state == IDLE) begin
      look_valid <= first_pending[SLOT_BITS];
    end
  end

  // No reset, so that synthesis keeps this copy apart from held_slot and the
  // open-map select does not load the held_slot outputs
  always_ff @(posedge clk) begin
    if (state == IDLE && !take) begin
      look_slot <= first_pending[SLOT_BITS-1:0];
    end
  end

  assign take = state == IDLE && look_valid;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      timeout_hit[s] = timeout_valid && timeout_slot == SLOT_BITS'(s);
      free_hit[s]    = free_valid && free_slot == SLOT_BITS'(s);
      take_hit[s]    = take && look_slot == SLOT_BITS'(s);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= '0;
    end else begin
      pending <= (pending | nak_set | timeout_hit) & ~(ack_set | free_hit | take_hit);
    end
  end

  // ============================================================================
  // Engine
  // ============================================================================

  entry_t               entry_q;
  logic [LINE_BITS-1:0] line_q;
  logic                 line_gated_clk;
  logic [7:0]           open_word_q;
  logic                 look_freed_q;
  logic                 held_open;
  logic                 held_freed;
  logic                 held_ends;
  logic                 abandon;
  logic                 at_limit;
  logic [CRC_BITS-1:0]  crc;

  // A slot freed or acked since it was taken is let go. Its open bit is
  // registered from the take onwards, which keeps the 512-way select off the
  // bank request. The select is split at the register into a word of eight
  // and a bit, so that neither half takes a whole cycle. A slot retired in
  // the cycle of the take is freed in the first READ cycle and only leaves
  // the open map after it, so the free is also compared directly.
  logic [SLOTS/8-1:0][7:0] open_words;

  assign open_words = open_map;

  always_ff @(posedge clk) begin
    open_word_q  <= open_words[look_slot[SLOT_BITS-1:3]];
    look_freed_q <= free_valid && free_slot == look_slot;
  end

  assign held_open  = open_word_q[held_slot[2:0]] && !look_freed_q;
  assign held_freed = free_valid && free_slot == held_slot;
  assign abandon    = !held_open || held_freed;
  assign at_limit   = entry_q.retry >= retry_limit;

  // The hold is also handed out a cycle ahead, so that the groups can
  // register their eligibility
  assign held_ends       = (state == READ && abandon)
                        || (state == CHECK && at_limit)
                        || (state == WRITE && bank_grant);
  assign held_next_valid = !rst && (take || (held_valid && !held_ends));
  assign held_next       = take ? look_slot : held_slot;

  always_ff @(posedge clk) begin
    held_valid <= held_next_valid;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state     <= IDLE;
      held_slot <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (take) begin
            state     <= READ;
            held_slot <= look_slot;
          end
        end
        READ: begin
          if (abandon) begin
            state <= IDLE;
          end else if (bank_grant) begin
            state <= DATA;
          end
        end
        DATA: begin
          state <= CHECK;
        end
        CHECK: begin
          if (at_limit) begin
            state <= IDLE;
          end else begin
            state <= CRC;
          end
        end
        CRC: begin
          state <= SEND;
        end
        SEND: begin
          if (send_grant) begin
            state <= WRITE;
          end
        end
        WRITE: begin
          if (bank_grant) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Entry and line of the held slot
  always_ff @(posedge clk) begin
    if (state == DATA) begin
      entry_q <= table_rdata[held_slot[0]];
    end
  end

  rce_clock_gate u_line_gate (
    .clk         (clk),
    .enable      (state == DATA),
    .test_enable (scan_en),
    .gated_clk   (line_gated_clk)
  );

  always_ff @(posedge line_gated_clk) begin
    line_q <= journal_rdata[held_slot[0]];
  end

  // CRC of the line again, two stages
  rce_crc32c u_crc (
    .clk    (clk),
    .enable ((state == CHECK && !at_limit) || state == CRC),
    .data   (line_q),
    .crc    (crc)
  );

  // ============================================================================
  // Outputs
  // ============================================================================

  assign fail_valid = state == CHECK && at_limit;
  assign fail_group = entry_q.group;

  assign bank_request = (state == READ && !abandon) || state == WRITE;
  assign bank_write   = state == WRITE;
  assign bank_slot    = held_slot;

  always_comb begin
    bank_entry       = entry_q;
    bank_entry.retry = entry_q.retry + 1'b1;
    bank_entry.epoch = epoch;
  end

  // The frame stays valid until two cycles after the grant, when the
  // dispatcher loads it in place of an intake line
  assign send_request = state == SEND;
  assign send_link    = entry_q.link;

  always_comb begin
    send_frame.data  = line_q;
    send_frame.tag   = held_slot;
    send_frame.group = entry_q.group;
    send_frame.seq   = entry_q.seq;
    send_frame.crc   = crc;
    send_frame.retry = 1'b1;
  end

endmodule
