// ==============================================================================
// figbird_rce.sv : replication copy engine top level
// ==============================================================================

module figbird_rce
  import rce_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         fab_clk,
  input  logic         fab_rst_n,
  input  logic         apb_clk,
  input  logic         apb_rst_n,

  // Write intake
  input  logic         wr_tvalid,
  output logic         wr_tready,
  input  logic [255:0] wr_tdata,
  input  logic [5:0]   wr_tuser,
  input  logic         wr_tlast,

  // Completions
  output logic         cpl_valid,
  input  logic         cpl_ready,
  output logic [31:0]  cpl_data,

  // APB
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // Links
  output logic [3:0]   lnk_valid,
  input  logic [3:0]   lnk_ready,
  output logic [255:0] lnk_data,
  output logic [3:0]   lnk_sop,
  output logic [3:0]   lnk_eop,
  output logic [35:0]  lnk_tag,
  output logic [23:0]  lnk_grp,
  output logic [63:0]  lnk_seq,
  output logic [127:0] lnk_crc,
  output logic [3:0]   lnk_retry,

  // Acks and naks
  input  logic [3:0]   ack_valid,
  input  logic [3:0]   ack_nak,
  input  logic [35:0]  ack_tag,
  input  logic [23:0]  ack_grp,
  input  logic [63:0]  ack_seq,

  // Pass-through bus
  input  logic [287:0] pt_in,
  output logic [287:0] pt_out,

  // Scan
  input  logic         scan_en,
  // Scan chains are stitched after placement
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [15:0]  scan_out
);

  // ============================================================================
  // Resets
  // ============================================================================

  logic core_rst;
  logic apb_rst;
  logic fab_rst;
  logic core_rst_apb;

  rce_reset_sync u_core_reset_sync (
    .clk      (clk),
    .rst_n_in (rst_n),
    .rst      (core_rst)
  );

  rce_reset_sync u_apb_reset_sync (
    .clk      (apb_clk),
    .rst_n_in (apb_rst_n),
    .rst      (apb_rst)
  );

  rce_reset_sync u_fab_reset_sync (
    .clk      (fab_clk),
    .rst_n_in (fab_rst_n),
    .rst      (fab_rst)
  );

  rce_reset_sync u_core_reset_apb_sync (
    .clk      (apb_clk),
    .rst_n_in (rst_n),
    .rst      (core_rst_apb)
  );

  // Scan outputs
  assign scan_out = '0;

  // ============================================================================
  // Core reset tree
  // ============================================================================

  // Every unit behind the pins takes its own registered copy of the core
  // reset, placed among its flops, and enters and leaves reset one cycle after
  // the synchronizer. The registers that drive wr_tready, the completion port
  // and the links stay on the synchronizer output, so the pins keep their
  // reset timing. The keep attribute stops synthesis merging the copies.
  logic intake_rst;
  logic alloc_rst;
  logic gstate_rst;
  logic slot_rst;
  logic ack_rst;
  logic engine_rst;
  logic dispatch_rst;
  logic bist_rst;
  logic local_rst;

  (* keep *)
  always_ff @(posedge clk) begin
    intake_rst <= core_rst;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    alloc_rst <= core_rst;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    gstate_rst <= core_rst;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    slot_rst <= core_rst;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    ack_rst <= core_rst;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    engine_rst <= core_rst;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    dispatch_rst <= core_rst;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    bist_rst <= core_rst;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    local_rst <= core_rst;
  end

  // ============================================================================
  // Pass-through bus
  // ============================================================================

  rce_passthru u_passthru (
    .fab_clk (fab_clk),
    .fab_rst (fab_rst),
    .pt_in   (pt_in),
    .pt_out  (pt_out)
  );

  // ============================================================================
  // Signals between units
  // ============================================================================

  // Settings from APB
  logic [15:0]           drain_time;
  logic                  drain_written;
  logic [RETRY_BITS-1:0] retry_limit;
  logic [3:0]            epoch_shift;
  logic [5:0]            timeout_epochs;
  logic                  drain_active;

  // GCFG, GSTAT, GCLEAR and BIST requests
  logic                     gcfg_wr_req;
  logic                     gcfg_rd_req;
  logic [5:0]               gcfg_group;
  logic [SETTINGS_BITS-1:0] gcfg_wr_data;
  logic                     gcfg_done;
  logic                     gcfg_error;
  logic [SETTINGS_BITS-1:0] gcfg_rd_data;
  logic [5:0]               gstat_group;
  logic [31:0]              gstat_data;
  logic                     gclear_valid;
  logic [5:0]               gclear_group;
  logic                     bist_start;
  logic                     bist_running;
  logic                     bist_done;
  logic                     bist_refused;
  logic [10:0]              bist_fail;
  logic [31:0]              engine_status;

  // BIST side of the wrappers
  logic       bist_ce;
  logic       bist_we;
  logic       bist_data;
  logic       bist_check;
  logic       bist_expect;
  logic [7:0] bist_addr;
  logic [7:0] journal_mismatch;
  logic [1:0] table_mismatch;
  logic       settings_mismatch;

  // Macro ports
  logic [1:0]                 journal_ce;
  logic [1:0]                 journal_we;
  logic [1:0][ROW_BITS-1:0]   journal_addr;
  logic [1:0][LINE_BITS-1:0]  journal_wdata;
  logic [1:0][LINE_BITS-1:0]  journal_rdata;
  logic [1:0]                 table_ce;
  logic [1:0]                 table_we;
  logic [1:0][ROW_BITS-1:0]   table_addr;
  logic [1:0][ENTRY_BITS-1:0] table_wdata;
  logic [1:0][ENTRY_BITS-1:0] table_rdata;
  logic                       settings_ce;
  logic                       settings_we;
  logic [5:0]                 settings_addr;
  logic [SETTINGS_BITS-1:0]   settings_wdata;
  logic [SETTINGS_BITS-1:0]   settings_rdata;

  // Intake
  logic                  intake_settings_read;
  logic [GROUP_BITS-1:0] intake_settings_group;
  logic                  intake_empty;
  logic [GROUPS-1:0]     lookup_hot;
  logic                  lookup_room;
  logic                  lookup_unsent;
  logic [SEQ_BITS-1:0]   lookup_oldest;
  logic [COUNT_BITS-1:0] lookup_count;
  logic                  stamp_valid;
  logic [GROUP_BITS-1:0] stamp_group;
  logic [SLOT_BITS-1:0]  stamp_slot;
  logic                  stamp_last;
  logic                  stamp_unsent;
  logic [LINK_BITS-1:0]  stamp_link;
  logic [LINKS-1:0]      link_mask;
  logic                  link_request;
  logic                  link_ok;
  logic [LINK_BITS-1:0]  link_choice;
  logic                  s3_valid;
  logic                  s3_send;
  logic [1:0]            s3_bank;
  logic [SLOT_BITS-1:0]  s3_slot;
  entry_t                s3_entry;
  frame_t                s3_frame;
  logic [SLOTS/16-1:0]   s3_upper_hot;
  logic [SLOTS/16-1:0]   s3_unsent_hot;
  logic [15:0]           s3_lower_hot;

  // Allocator
  logic                 slot_available;
  logic [SLOT_BITS-1:0] slot_free;

  // Group and slot state
  logic [GROUPS-1:0][SEQ_BITS-1:0]   group_oldest;
  logic [GROUPS-1:0][COUNT_BITS-1:0] group_count;
  logic [GROUPS-1:0]                 retire_eligible;
  logic                              link_write;
  logic [SLOT_BITS-1:0]              link_tail;
  logic                              refill_issue;
  logic [SLOT_BITS-1:0]              refill_slot;
  logic                              refill_written;
  logic                              refill_acked;
  logic [SLOT_BITS+1:0]              refill_link;
  logic [SLOTS-1:0]                  open_map;
  logic [COUNT_BITS-1:0]             lines_held;

  // Acks
  logic [SLOTS-1:0]                ack_set;
  logic [SLOTS-1:0]                nak_set;
  logic [GROUPS-1:0]               head_acked;
  logic [GROUPS-1:0]               succ_acked;
  logic [GROUPS-1:0]               third_acked;

  // Retirement
  logic                   retire_room;
  logic                   retire_valid;
  logic [GROUP_BITS-1:0]  retire_group;
  logic [SLOT_BITS-1:0]   retire_slot;
  logic                   retire_last;
  logic [1:0]             retire_status;
  logic [SEQ_BITS-1:0]    retire_seq;
  logic [LENGTH_BITS-1:0] retire_length;
  logic                   free_valid;
  logic [SLOT_BITS-1:0]   free_slot;

  // Retransmission and timeouts
  logic                  held_valid;
  logic [SLOT_BITS-1:0]  held_slot;
  logic                  held_next_valid;
  logic [SLOT_BITS-1:0]  held_next;
  logic                  fail_valid;
  logic [5:0]            fail_group;
  logic                  retx_request;
  logic                  retx_write;
  logic [SLOT_BITS-1:0]  retx_slot;
  entry_t                retx_entry;
  logic                  retx_grant;
  logic                  retx_send_request;
  logic [LINK_BITS-1:0]  retx_send_link;
  logic                  retx_send_grant;
  frame_t                retx_frame;
  logic [EPOCH_BITS-1:0] epoch;
  logic                  scan_request;
  logic [SLOT_BITS-1:0]  scan_slot;
  logic                  scan_grant;
  logic                  timeout_valid;
  logic [SLOT_BITS-1:0]  timeout_slot;
  logic                  reader_stall;

  // Framers
  logic [LINKS-1:0] framer_load;
  frame_t           framer_frame;
  logic [LINKS-1:0] framer_took;

  // ============================================================================
  // APB registers
  // ============================================================================

  rce_apb_regs #(
    .GROUPS (GROUPS)
  ) u_apb_regs (
    .apb_clk        (apb_clk),
    .apb_rst        (apb_rst),
    .core_rst_apb   (core_rst_apb),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .clk            (clk),
    .core_rst       (core_rst),
    .drain_time     (drain_time),
    .drain_written  (drain_written),
    .retry_limit    (retry_limit),
    .epoch_shift    (epoch_shift),
    .timeout_epochs (timeout_epochs),
    .gcfg_wr_req    (gcfg_wr_req),
    .gcfg_rd_req    (gcfg_rd_req),
    .gcfg_group     (gcfg_group),
    .gcfg_wr_data   (gcfg_wr_data),
    .gcfg_done      (gcfg_done),
    .gcfg_error     (gcfg_error),
    .gcfg_rd_data   (gcfg_rd_data),
    .gstat_group    (gstat_group),
    .gstat_data     (gstat_data),
    .gclear_valid   (gclear_valid),
    .gclear_group   (gclear_group),
    .bist_start     (bist_start),
    .bist_running   (bist_running),
    .bist_done      (bist_done),
    .bist_refused   (bist_refused),
    .bist_fail      (bist_fail),
    .engine_status  (engine_status)
  );

  // ============================================================================
  // Memory BIST
  // ============================================================================

  rce_mbist u_mbist (
    .clk           (clk),
    .rst           (bist_rst),
    .start         (bist_start),
    .idle          (lines_held == '0 && intake_empty),
    .bist_mismatch ({settings_mismatch, table_mismatch, journal_mismatch}),
    .running       (bist_running),
    .done          (bist_done),
    .refused       (bist_refused),
    .fail          (bist_fail),
    .bist_ce       (bist_ce),
    .bist_we       (bist_we),
    .bist_data     (bist_data),
    .bist_check    (bist_check),
    .bist_expect   (bist_expect),
    .bist_addr     (bist_addr)
  );

  // Groups are disabled again when a run ends
  logic bist_running_q;
  logic bist_finished;

  always_ff @(posedge clk) begin
    if (local_rst) begin
      bist_running_q <= 1'b0;
    end else begin
      bist_running_q <= bist_running;
    end
  end

  assign bist_finished = bist_running_q && !bist_running;

  // ============================================================================
  // Engine status
  // ============================================================================

  assign engine_status = {19'd0, bist_running, intake_empty, drain_active, lines_held};

  // ============================================================================
  // Settings macro port
  // ============================================================================

  // An APB access takes the macro for one cycle ahead of the intake's read.
  // The served flag keeps a request that is still high after its done pulse
  // from being taken twice.
  logic gcfg_served;
  logic gcfg_access;
  logic gcfg_read_q;
  logic gcfg_refuse;
  logic gcfg_write;

  assign gcfg_refuse = (gcfg_wr_req || gcfg_rd_req) && !gcfg_served && !gcfg_read_q && bist_running;
  assign gcfg_access = (gcfg_wr_req || gcfg_rd_req) && !gcfg_served && !gcfg_read_q && !bist_running;
  assign gcfg_write  = gcfg_access && gcfg_wr_req;

  always_ff @(posedge clk) begin
    if (local_rst) begin
      gcfg_served <= 1'b0;
      gcfg_read_q <= 1'b0;
    end else begin
      gcfg_served <= (gcfg_served || gcfg_done) && (gcfg_wr_req || gcfg_rd_req);
      gcfg_read_q <= gcfg_access && !gcfg_wr_req;
    end
  end

  // Write done in its own cycle, read done with the data a cycle later
  assign gcfg_done    = gcfg_refuse || gcfg_write || gcfg_read_q;
  assign gcfg_error   = gcfg_refuse;
  assign gcfg_rd_data = settings_rdata;

  assign settings_ce    = gcfg_access || intake_settings_read;
  assign settings_we    = gcfg_write;
  assign settings_addr  = gcfg_access ? gcfg_group : 6'(intake_settings_group);
  assign settings_wdata = gcfg_wr_data;

  rce_gcfg u_gcfg (
    .clk           (clk),
    .ce            (settings_ce),
    .we            (settings_we),
    .addr          (settings_addr),
    .wdata         (settings_wdata),
    .rdata         (settings_rdata),
    .bist_active   (bist_running),
    .bist_ce       (bist_ce),
    .bist_we       (bist_we),
    .bist_data     (bist_data),
    .bist_check    (bist_check),
    .bist_expect   (bist_expect),
    .bist_addr     (bist_addr),
    .bist_mismatch (settings_mismatch)
  );

  // ============================================================================
  // Journal and table bank ports
  // ============================================================================

  // The intake write owns a bank in its cycle. The retransmit engine and the
  // scanner share the remaining cycles round robin. A reader that has waited
  // 16 cycles stalls the intake every fourth cycle until it is served, since
  // a second reader of the same bank can take the first bubble.
  //
  // The grants settle late at the east edge, so a missed request is
  // registered first and the wait counters run a cycle behind it. The stall
  // is formed from the counter and the registered miss together, which gives
  // exactly the stall of a counter that is up to date.
  logic [1:0] bank_write;
  logic [1:0] retx_wants;
  logic [1:0] scan_wants;
  logic [1:0] retx_wins;
  logic [1:0] scan_wins;
  logic [1:0] scan_first;
  logic [4:0] retx_wait;
  logic [4:0] scan_wait;
  logic       retx_missed;
  logic       scan_missed;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bank_write[b] = s3_bank[b];
      retx_wants[b] = retx_request && (retx_slot[0] == 1'(b));
      scan_wants[b] = scan_request && (scan_slot[0] == 1'(b));
      retx_wins[b]  = !bank_write[b] && !bist_running && retx_wants[b] && !(scan_wants[b] && scan_first[b]);
      scan_wins[b]  = !bank_write[b] && !bist_running && scan_wants[b] && !(retx_wants[b] && !scan_first[b]);
    end
  end

  assign retx_grant = |retx_wins;
  assign scan_grant = |scan_wins;

  always_ff @(posedge clk) begin
    if (local_rst) begin
      scan_first  <= '0;
      retx_wait   <= '0;
      scan_wait   <= '0;
      retx_missed <= 1'b0;
      scan_missed <= 1'b0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (retx_wins[b]) begin
          scan_first[b] <= 1'b1;
        end else if (scan_wins[b]) begin
          scan_first[b] <= 1'b0;
        end
      end
      retx_missed <= retx_request && !retx_grant;
      scan_missed <= scan_request && !scan_grant;
      retx_wait   <= retx_missed ? retx_wait + 5'(retx_wait != 5'd31) : '0;
      scan_wait   <= scan_missed ? scan_wait + 5'(scan_wait != 5'd31) : '0;
    end
  end

  // The up-to-date count is one above the counter after a miss, and its
  // stall values 16, 20, 24 and 28 are the counter values 15, 19, 23 and 27
  logic retx_due;
  logic scan_due;

  assign retx_due     = retx_wait == 5'd15 || (retx_wait[4] && retx_wait[1:0] == 2'd3 && retx_wait != 5'd31);
  assign scan_due     = scan_wait == 5'd15 || (scan_wait[4] && scan_wait[1:0] == 2'd3 && scan_wait != 5'd31);
  assign reader_stall = (retx_missed && retx_due) || (scan_missed && scan_due);

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      journal_ce[b]    = bank_write[b] || (retx_wins[b] && !retx_write);
      journal_we[b]    = bank_write[b];
      journal_addr[b]  = bank_write[b] ? s3_slot[SLOT_BITS-1:1] : retx_slot[SLOT_BITS-1:1];
      journal_wdata[b] = s3_frame.data;
      table_ce[b]      = bank_write[b] || retx_wins[b] || scan_wins[b];
      table_we[b]      = bank_write[b] || (retx_wins[b] && retx_write);
      table_wdata[b]   = bank_write[b] ? s3_entry : retx_entry;
      if (bank_write[b]) begin
        table_addr[b] = s3_slot[SLOT_BITS-1:1];
      end else if (retx_wins[b]) begin
        table_addr[b] = retx_slot[SLOT_BITS-1:1];
      end else begin
        table_addr[b] = scan_slot[SLOT_BITS-1:1];
      end
    end
  end

  rce_journal u_journal (
    .clk           (clk),
    .ce            (journal_ce),
    .we            (journal_we),
    .addr          (journal_addr),
    .wdata         (journal_wdata),
    .rdata         (journal_rdata),
    .bist_active   (bist_running),
    .bist_ce       (bist_ce),
    .bist_we       (bist_we),
    .bist_data     (bist_data),
    .bist_check    (bist_check),
    .bist_expect   (bist_expect),
    .bist_addr     (bist_addr),
    .bist_mismatch (journal_mismatch)
  );

  rce_deptab u_deptab (
    .clk           (clk),
    .ce            (table_ce),
    .we            (table_we),
    .addr          (table_addr),
    .wdata         (table_wdata),
    .rdata         (table_rdata),
    .bist_active   (bist_running),
    .bist_ce       (bist_ce),
    .bist_we       (bist_we),
    .bist_data     (bist_data),
    .bist_check    (bist_check),
    .bist_expect   (bist_expect),
    .bist_addr     (bist_addr),
    .bist_mismatch (table_mismatch)
  );

  // ============================================================================
  // Intake
  // ============================================================================

  rce_intake u_intake (
    .clk            (clk),
    .rst            (intake_rst),
    .ready_rst      (core_rst),
    .scan_en        (scan_en),
    .wr_tvalid      (wr_tvalid),
    .wr_tready      (wr_tready),
    .wr_tdata       (wr_tdata),
    .wr_tuser       (wr_tuser),
    .wr_tlast       (wr_tlast),
    .drain_time     (drain_time),
    .drain_written  (drain_written),
    .drain_active   (drain_active),
    .bist_running   (bist_running),
    .settings_busy  (gcfg_access),
    .settings_read  (intake_settings_read),
    .settings_group (intake_settings_group),
    .settings_mask  (settings_rdata[13:10]),
    .lookup_hot     (lookup_hot),
    .lookup_room    (lookup_room),
    .lookup_unsent  (lookup_unsent),
    .lookup_oldest  (lookup_oldest),
    .lookup_count   (lookup_count),
    .slot_available (slot_available),
    .slot_free      (slot_free),
    .link_mask      (link_mask),
    .link_request   (link_request),
    .link_ok        (link_ok),
    .link_choice    (link_choice),
    .retx_claim     (retx_send_grant),
    .reader_stall   (reader_stall),
    .epoch          (epoch),
    .stamp_valid    (stamp_valid),
    .stamp_group    (stamp_group),
    .stamp_slot     (stamp_slot),
    .stamp_last     (stamp_last),
    .stamp_unsent   (stamp_unsent),
    .stamp_link     (stamp_link),
    .s3_valid       (s3_valid),
    .s3_send        (s3_send),
    .s3_bank        (s3_bank),
    .s3_slot        (s3_slot),
    .s3_entry       (s3_entry),
    .s3_frame       (s3_frame),
    .s3_upper_hot   (s3_upper_hot),
    .s3_unsent_hot  (s3_unsent_hot),
    .s3_lower_hot   (s3_lower_hot),
    .intake_empty   (intake_empty)
  );

  rce_slot_alloc u_slot_alloc (
    .clk        (clk),
    .rst        (alloc_rst),
    .take       (stamp_valid),
    .available  (slot_available),
    .slot       (slot_free),
    .free_valid (free_valid),
    .free_slot  (free_slot)
  );

  // ============================================================================
  // Group and slot state
  // ============================================================================

  rce_gstate u_gstate (
    .clk             (clk),
    .rst             (gstate_rst),
    .scan_en         (scan_en),
    .lookup_select   (lookup_hot),
    .lookup_room     (lookup_room),
    .lookup_unsent   (lookup_unsent),
    .lookup_oldest   (lookup_oldest),
    .lookup_count    (lookup_count),
    .stamp_valid     (stamp_valid),
    .stamp_group     (stamp_group),
    .stamp_slot      (stamp_slot),
    .stamp_last      (stamp_last),
    .stamp_unsent    (stamp_unsent),
    .link_write      (link_write),
    .link_tail       (link_tail),
    .written_valid   (s3_valid),
    .written_group   (s3_entry.group[GROUP_BITS-1:0]),
    .written_slot    (s3_slot),
    .head_acked      (head_acked),
    .succ_acked      (succ_acked),
    .third_acked     (third_acked),
    .refill_issue    (refill_issue),
    .refill_slot     (refill_slot),
    .refill_written  (refill_written),
    .refill_acked    (refill_acked),
    .refill_link     (refill_link),
    .held_next_valid (held_next_valid),
    .held_next       (held_next),
    .retire_eligible (retire_eligible),
    .retire_room     (retire_room),
    .retire_slot     (retire_slot),
    .retire_last     (retire_last),
    .retire_status   (retire_status),
    .retire_seq      (retire_seq),
    .retire_length   (retire_length),
    .fail_valid      (fail_valid),
    .fail_group      (fail_group[GROUP_BITS-1:0]),
    .settings_write  (gcfg_write),
    .settings_group  (gcfg_group[GROUP_BITS-1:0]),
    .settings_word   (gcfg_wr_data[LIMIT_BITS:0]),
    .clear_valid     (gclear_valid),
    .clear_group     (gclear_group[GROUP_BITS-1:0]),
    .disable_all     (bist_finished),
    .group_oldest    (group_oldest),
    .group_count     (group_count),
    .lines_held      (lines_held),
    .gstat_group     (gstat_group[GROUP_BITS-1:0]),
    .gstat_data      (gstat_data)
  );

  rce_slot_state u_slot_state (
    .clk            (clk),
    .rst            (slot_rst),
    .scan_en        (scan_en),
    .stamp_valid    (stamp_valid),
    .stamp_slot     (stamp_slot),
    .stamp_last     (stamp_last),
    .stamp_unsent   (stamp_unsent),
    .link_write     (link_write),
    .link_tail      (link_tail),
    .written_upper  (s3_upper_hot),
    .unsent_upper   (s3_unsent_hot),
    .written_lower  (s3_lower_hot),
    .ack_set        (ack_set),
    .free_valid     (free_valid),
    .free_slot      (free_slot),
    .refill_issue   (refill_issue),
    .refill_slot    (refill_slot),
    .refill_written (refill_written),
    .refill_acked   (refill_acked),
    .refill_link    (refill_link),
    .open_map       (open_map)
  );

  // ============================================================================
  // Acks, retransmission and timeouts
  // ============================================================================

  rce_ack u_ack (
    .clk          (clk),
    .rst          (ack_rst),
    .drain_active (drain_active),
    .ack_valid    (ack_valid),
    .ack_nak      (ack_nak),
    .ack_tag      (ack_tag),
    .ack_grp      (ack_grp),
    .ack_seq      (ack_seq),
    .group_oldest (group_oldest),
    .group_count  (group_count),
    .open_map     (open_map),
    .retire_valid (retire_valid),
    .retire_group (retire_group),
    .ack_set      (ack_set),
    .nak_set      (nak_set),
    .head_acked   (head_acked),
    .succ_acked   (succ_acked),
    .third_acked  (third_acked),
    .ack_live     (),
    .ack_slot     ()
  );

  rce_retx u_retx (
    .clk             (clk),
    .rst             (engine_rst),
    .scan_en         (scan_en),
    .retry_limit     (retry_limit),
    .epoch           (epoch),
    .nak_set         (nak_set),
    .ack_set         (ack_set),
    .timeout_valid   (timeout_valid),
    .timeout_slot    (timeout_slot),
    .free_valid      (free_valid),
    .free_slot       (free_slot),
    .open_map        (open_map),
    .held_valid      (held_valid),
    .held_slot       (held_slot),
    .held_next_valid (held_next_valid),
    .held_next       (held_next),
    .bank_request    (retx_request),
    .bank_write      (retx_write),
    .bank_slot       (retx_slot),
    .bank_entry      (retx_entry),
    .bank_grant      (retx_grant),
    .journal_rdata   (journal_rdata),
    .table_rdata     (table_rdata),
    .fail_valid      (fail_valid),
    .fail_group      (fail_group),
    .send_request    (retx_send_request),
    .send_link       (retx_send_link),
    .send_grant      (retx_send_grant),
    .send_frame      (retx_frame)
  );

  rce_tscan u_tscan (
    .clk            (clk),
    .rst            (engine_rst),
    .epoch_shift    (epoch_shift),
    .timeout_epochs (timeout_epochs),
    .epoch          (epoch),
    .open_map       (open_map),
    .held_valid     (held_valid),
    .held_slot      (held_slot),
    .free_valid     (free_valid),
    .free_slot      (free_slot),
    .bank_request   (scan_request),
    .bank_slot      (scan_slot),
    .bank_grant     (scan_grant),
    .table_rdata    (table_rdata),
    .timeout_valid  (timeout_valid),
    .timeout_slot   (timeout_slot)
  );

  // ============================================================================
  // Retirement and completions
  // ============================================================================

  rce_retire u_retire (
    .clk             (clk),
    .rst             (core_rst),
    .retire_eligible (retire_eligible),
    .retire_room     (retire_room),
    .retire_valid    (retire_valid),
    .retire_group    (retire_group),
    .retire_last     (retire_last),
    .retire_status   (retire_status),
    .retire_seq      (retire_seq),
    .retire_length   (retire_length),
    .cpl_valid       (cpl_valid),
    .cpl_ready       (cpl_ready),
    .cpl_data        (cpl_data)
  );

  // A retired slot is freed one cycle later to keep the arbiter and head
  // lookup off the 512-way decodes. The ack window and the written bit checks
  // already ignore the slot in that cycle, and it cannot be allocated again
  // before it is back in the free map.
  always_ff @(posedge clk) begin
    if (local_rst) begin
      free_valid <= 1'b0;
    end else begin
      free_valid <= retire_valid;
    end
  end

  always_ff @(posedge clk) begin
    free_slot <= retire_slot;
  end

  // ============================================================================
  // Dispatch and framers
  // ============================================================================

  rce_dispatch u_dispatch (
    .clk          (clk),
    .rst          (dispatch_rst),
    .link_request (link_request),
    .link_mask    (link_mask),
    .link_ok      (link_ok),
    .link_choice  (link_choice),
    .stamp_valid  (stamp_valid),
    .stamp_unsent (stamp_unsent),
    .stamp_link   (stamp_link),
    .retx_request (retx_send_request),
    .retx_link    (retx_send_link),
    .retx_grant   (retx_send_grant),
    .retx_frame   (retx_frame),
    .s3_send      (s3_send),
    .s3_link      (s3_entry.link),
    .s3_frame     (s3_frame),
    .framer_load  (framer_load),
    .framer_frame (framer_frame),
    .framer_took  (framer_took)
  );

  rce_framer u_framer0 (
    .clk       (clk),
    .rst       (core_rst),
    .scan_en   (scan_en),
    .load      (framer_load[0]),
    .frame     (framer_frame),
    .took      (framer_took[0]),
    .lnk_valid (lnk_valid[0]),
    .lnk_ready (lnk_ready[0]),
    .lnk_data  (lnk_data[63:0]),
    .lnk_sop   (lnk_sop[0]),
    .lnk_eop   (lnk_eop[0]),
    .lnk_tag   (lnk_tag[8:0]),
    .lnk_grp   (lnk_grp[5:0]),
    .lnk_seq   (lnk_seq[15:0]),
    .lnk_crc   (lnk_crc[31:0]),
    .lnk_retry (lnk_retry[0])
  );

  rce_framer u_framer1 (
    .clk       (clk),
    .rst       (core_rst),
    .scan_en   (scan_en),
    .load      (framer_load[1]),
    .frame     (framer_frame),
    .took      (framer_took[1]),
    .lnk_valid (lnk_valid[1]),
    .lnk_ready (lnk_ready[1]),
    .lnk_data  (lnk_data[127:64]),
    .lnk_sop   (lnk_sop[1]),
    .lnk_eop   (lnk_eop[1]),
    .lnk_tag   (lnk_tag[17:9]),
    .lnk_grp   (lnk_grp[11:6]),
    .lnk_seq   (lnk_seq[31:16]),
    .lnk_crc   (lnk_crc[63:32]),
    .lnk_retry (lnk_retry[1])
  );

  rce_framer u_framer2 (
    .clk       (clk),
    .rst       (core_rst),
    .scan_en   (scan_en),
    .load      (framer_load[2]),
    .frame     (framer_frame),
    .took      (framer_took[2]),
    .lnk_valid (lnk_valid[2]),
    .lnk_ready (lnk_ready[2]),
    .lnk_data  (lnk_data[191:128]),
    .lnk_sop   (lnk_sop[2]),
    .lnk_eop   (lnk_eop[2]),
    .lnk_tag   (lnk_tag[26:18]),
    .lnk_grp   (lnk_grp[17:12]),
    .lnk_seq   (lnk_seq[47:32]),
    .lnk_crc   (lnk_crc[95:64]),
    .lnk_retry (lnk_retry[2])
  );

  rce_framer u_framer3 (
    .clk       (clk),
    .rst       (core_rst),
    .scan_en   (scan_en),
    .load      (framer_load[3]),
    .frame     (framer_frame),
    .took      (framer_took[3]),
    .lnk_valid (lnk_valid[3]),
    .lnk_ready (lnk_ready[3]),
    .lnk_data  (lnk_data[255:192]),
    .lnk_sop   (lnk_sop[3]),
    .lnk_eop   (lnk_eop[3]),
    .lnk_tag   (lnk_tag[35:27]),
    .lnk_grp   (lnk_grp[23:18]),
    .lnk_seq   (lnk_seq[63:48]),
    .lnk_crc   (lnk_crc[127:96]),
    .lnk_retry (lnk_retry[3])
  );

endmodule
