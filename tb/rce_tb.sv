// ==============================================================================
// rce_tb.sv : self-checking top-level testbench of figbird_rce
// ==============================================================================

module rce_tb;
  import rce_ref_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // ============================================================================
  // Clocks
  // ============================================================================

  real  period_ns;
  logic clk     = 1'b0;
  logic fab_clk = 1'b0;
  logic apb_clk = 1'b0;

  initial begin
    longint period_ps;
    real    high_ns;
    real    low_ns;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.943;
    period_ps = longint'(period_ns * 1000.0 + 0.5);
    high_ns   = real'(period_ps / 2) / 1000.0;
    low_ns    = real'(period_ps - period_ps / 2) / 1000.0;
    #0.2;
    forever begin
      clk = 1'b1;
      #(high_ns);
      clk = 1'b0;
      #(low_ns);
    end
  end

  initial begin
    #0.45;
    forever begin
      fab_clk = 1'b1;
      #0.5;
      fab_clk = 1'b0;
      #0.5;
    end
  end

  initial begin
    #1.3;
    forever begin
      apb_clk = 1'b1;
      #5.0;
      apb_clk = 1'b0;
      #5.0;
    end
  end

  // ============================================================================
  // Design under test
  // ============================================================================

  logic         rst_n;
  logic         fab_rst_n;
  logic         apb_rst_n;

  logic         wr_tvalid;
  logic         wr_tready;
  logic [255:0] wr_tdata;
  logic [5:0]   wr_tuser;
  logic         wr_tlast;

  logic         cpl_valid;
  logic         cpl_ready;
  logic [31:0]  cpl_data;

  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;

  logic [3:0]   lnk_valid;
  logic [3:0]   lnk_ready;
  logic [255:0] lnk_data;
  logic [3:0]   lnk_sop;
  logic [3:0]   lnk_eop;
  logic [35:0]  lnk_tag;
  logic [23:0]  lnk_grp;
  logic [63:0]  lnk_seq;
  logic [127:0] lnk_crc;
  logic [3:0]   lnk_retry;

  logic [3:0]   ack_valid;
  logic [3:0]   ack_nak;
  logic [35:0]  ack_tag;
  logic [23:0]  ack_grp;
  logic [63:0]  ack_seq;

  logic [287:0] pt_in;
  logic [287:0] pt_out;

  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  figbird_rce dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .fab_clk     (fab_clk),
    .fab_rst_n   (fab_rst_n),
    .apb_clk     (apb_clk),
    .apb_rst_n   (apb_rst_n),
    .wr_tvalid   (wr_tvalid),
    .wr_tready   (wr_tready),
    .wr_tdata    (wr_tdata),
    .wr_tuser    (wr_tuser),
    .wr_tlast    (wr_tlast),
    .cpl_valid   (cpl_valid),
    .cpl_ready   (cpl_ready),
    .cpl_data    (cpl_data),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .lnk_valid   (lnk_valid),
    .lnk_ready   (lnk_ready),
    .lnk_data    (lnk_data),
    .lnk_sop     (lnk_sop),
    .lnk_eop     (lnk_eop),
    .lnk_tag     (lnk_tag),
    .lnk_grp     (lnk_grp),
    .lnk_seq     (lnk_seq),
    .lnk_crc     (lnk_crc),
    .lnk_retry   (lnk_retry),
    .ack_valid   (ack_valid),
    .ack_nak     (ack_nak),
    .ack_tag     (ack_tag),
    .ack_grp     (ack_grp),
    .ack_seq     (ack_seq),
    .pt_in       (pt_in),
    .pt_out      (pt_out),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ============================================================================
  // Register map
  // ============================================================================

  localparam logic [11:0] REG_ID          = 12'h000;
  localparam logic [11:0] REG_CONFIG      = 12'h004;
  localparam logic [11:0] REG_DRAIN       = 12'h008;
  localparam logic [11:0] REG_RETRY       = 12'h00C;
  localparam logic [11:0] REG_TIMEOUT     = 12'h010;
  localparam logic [11:0] REG_STATUS      = 12'h014;
  localparam logic [11:0] REG_ENGINE      = 12'h040;
  localparam logic [11:0] REG_GCLEAR      = 12'h044;
  localparam logic [11:0] REG_BIST_CTRL   = 12'h048;
  localparam logic [11:0] REG_BIST_STATUS = 12'h04C;
  localparam logic [11:0] REG_GCFG        = 12'h400;
  localparam logic [11:0] REG_GSTAT       = 12'h800;

  localparam logic [31:0] ID_VALUE = 32'h5243_4501;

  // ============================================================================
  // Transport policies
  // ============================================================================

  localparam int POLICY_RANDOM      = 0;
  localparam int POLICY_NAK_ALWAYS  = 1;
  localparam int POLICY_DROP_ALWAYS = 2;
  localparam int POLICY_DROP_FIRST  = 3;
  localparam int POLICY_NAK_FIRST   = 4;
  localparam int POLICY_NAK_ON_RETX = 5;
  localparam int POLICY_SCRIPT      = 6;

  localparam int ANSWER_ACK  = 0;
  localparam int ANSWER_NAK  = 1;
  localparam int ANSWER_NONE = 2;

  localparam int CROSS_SAME    = 0;
  localparam int CROSS_NAK_LOW = 1;
  localparam int CROSS_ACK_LOW = 2;
  localparam int CROSS_ALL     = 3;

  // ============================================================================
  // Run control
  // ============================================================================

  string        test_name;
  int           seed            = 0;
  int           errors          = 0;
  longint       cycle           = 0;
  longint       watchdog_cycles = 0;
  rce_ref_model model;
  int           groups = 0;

  function automatic void fail(string text);
    errors++;
    $display("BENCH FAIL %s cycle %0d time %0.3f ns: %s", test_name, cycle, $realtime, text);
    if (errors >= 8) begin
      $display("BENCH FAIL %s stopped after %0d errors", test_name, errors);
      $finish;
    end
  endfunction

  function automatic logic [255:0] random_line();
    logic [255:0] line;
    for (int k = 0; k < 8; k++) line[32*k +: 32] = $urandom;
    return line;
  endfunction

  // ============================================================================
  // Bench state shared by drivers, monitors and tests
  // ============================================================================

  typedef struct {
    int           group;
    logic [255:0] data;
    bit           last;
  } intake_line_t;

  // Answers to the first three sends of one line, each with its delay, an
  // optional copy on the next channel that many cycles later, and an optional
  // ack of the same send on the same channel that many cycles later
  typedef struct {
    int kind[3];
    int delay[3];
    int copy[3];
    int ack_after[3];
  } script_t;

  typedef struct {
    longint due;
    bit     nak;
    int     tag;
    int     group;
    int     seq;
    int     era;
    int     line_id;
  } response_t;

  // intake
  intake_line_t intake_queue[$];
  intake_line_t intake_head;
  bit           intake_presenting = 0;
  int           intake_gap_pct    = 0;

  // traffic generator
  bit           traffic_on = 0;
  int           traffic_groups[$];
  int           traffic_min_length = 0;
  int           traffic_max_length = 0;
  int           traffic_long_pct   = 0;
  bit           traffic_interleave = 0;

  // link readiness and completion sink
  int           link_ready_pct[4];
  bit           link_hold[4];
  int           cpl_ready_pct = 0;
  bit           cpl_hold      = 0;

  // transport
  response_t    response_queue[4][$];
  response_t    injections[4][$];
  response_t    held[$];
  response_t    stale_pool[$];
  int           ack_delay_min     = 0;
  int           ack_delay_max     = 0;
  int           default_policy    = 0;
  int           nak_pct           = 0;
  int           drop_pct          = 0;
  int           bad_budget        = 0;
  int           dup_pct           = 0;
  int           stale_pct         = 0;
  int           forge_pct         = 0;
  int           cross_pct         = 0;
  int           cross_mode        = 0;
  int           ack_after_nak_pct = 0;
  int           nak_after_ack_pct = 0;
  bit [63:0]    hold_groups       = '0;
  int           hold_below_id     = 0;
  int           line_policy[int];
  int           nak_offset[int];
  int           line_delay[int];
  int           bad_count[int];
  int           sends_seen[int];
  script_t      line_script[int];
  int           write_status[int];
  longint       replay_until = 0;

  // pass-through stimulus (0 random, 1 toggle, 2 hold)
  int           pt_mode = 0;

  // measurements
  int           lines_in         = 0;
  int           lines_out        = 0;
  bit           latency_sampling = 0;
  longint       latency_max      = 0;
  int           latency_samples  = 0;
  int           cpl_status_count[64][4];
  int           link_use[64][4];
  int           known_answers_seen = 0;

  // known answers of CRC-32C over 32 bytes (iSCSI, RFC 3720 B.4)
  logic [255:0] known_data[4];
  logic [31:0]  known_crc[4];

  // ============================================================================
  // Core reset bookkeeping
  // ============================================================================

  int     core_low_edges     = 0;
  int     core_high_edges    = 0;
  bit     core_judged        = 0;
  bit     core_pulse_acted   = 0;
  bit     core_window        = 0;
  bit     core_window_prev   = 0;
  longint core_release_cycle = 0;
  longint block_until        = 0;
  bit     block_open         = 0;
  longint ack_drop_until     = 0;
  longint first_ready_cycle  = 0;
  longint last_ready_cycle   = 0;
  int     drain_units        = 0;
  int     drain_units_max    = 0;
  bit     drain_written      = 0;
  int     apb_retry          = 3;
  int     apb_shift          = 12;
  int     apb_epochs         = 16;
  real    core_fall_times[$];
  real    core_rise_times[$];

  // ============================================================================
  // Core-domain monitor and drivers
  // ============================================================================

  // values applied at the next falling edge
  logic         next_wr_tvalid;
  logic [255:0] next_wr_tdata;
  logic [5:0]   next_wr_tuser;
  logic         next_wr_tlast;
  logic         next_cpl_ready;
  logic [3:0]   next_lnk_ready;
  logic [3:0]   next_ack_valid;
  logic [3:0]   next_ack_nak;
  logic [35:0]  next_ack_tag;
  logic [23:0]  next_ack_grp;
  logic [63:0]  next_ack_seq;

  // link monitor state
  int           beat_index[4];
  logic [255:0] beat_data[4];
  int           line_tag[4];
  int           line_grp[4];
  int           line_seq[4];
  logic [31:0]  line_crc[4];
  bit           line_retry[4];
  longint       line_present[4];
  bit           prev_valid[4];
  bit           prev_transfer[4];
  logic [126:0] prev_payload[4];
  logic [2:0]   prev_flags[4];
  longint       stall_total[4];
  longint       stall_history[4][1024];

  // completion monitor state
  bit           prev_cpl_valid     = 0;
  bit           prev_cpl_handshake = 0;
  logic [31:0]  prev_cpl_data;
  bit           prev_judged = 0;

  function automatic longint link_slack(int link);
    return 24 + stall_total[link] - stall_history[link][(cycle + 1) % 1024];
  endfunction

  function automatic int response_delay();
    return $urandom_range(ack_delay_min, ack_delay_max);
  endfunction

  function automatic void schedule(int channel, response_t item, bit exact);
    int position;
    if (exact) begin
      position = 0;
      while (position < injections[channel].size() && injections[channel][position].due <= item.due) position++;
      injections[channel].insert(position, item);
    end else begin
      position = response_queue[channel].size();
      while (position > 0 && response_queue[channel][position - 1].due > item.due) position--;
      response_queue[channel].insert(position, item);
    end
  endfunction

  // First cycle from due on with no injection on any of the given channels
  function automatic longint free_due(logic [3:0] channels, longint due);
    bit busy;
    do begin
      busy = 0;
      for (int channel = 0; channel < 4; channel++) begin
        if (!channels[channel]) continue;
        foreach (injections[channel][k]) if (injections[channel][k].due == due) busy = 1;
      end
      if (busy) due++;
    end while (busy);
    return due;
  endfunction

  function automatic void release_held(int spread);
    foreach (held[k]) begin
      response_t item = held[k];
      item.due = cycle + 2 + (k * spread) / 8;
      schedule(item.line_id, item, 0);
    end
    held.delete();
  endfunction

  // Held responses keep their link number in line_id until released.
  function automatic void hold_or_schedule(int channel, response_t item);
    if (hold_groups[item.group] || item.line_id < hold_below_id) begin
      response_t parked = item;
      parked.line_id = channel;
      held.push_back(parked);
    end else begin
      schedule(channel, item, 0);
    end
  endfunction

  // ----------------------------------------------------------------------------
  // Peer side of a received line
  // ----------------------------------------------------------------------------

  function automatic void transport_respond(int link, int tag, int group, int seq, bit retry);
    rce_line   line;
    response_t item;
    int        key;
    int        policy;
    int        sends;
    int        kind;
    int        other;

    line = model.lookup(group, seq);
    if (line == null) return;
    key = model.key(group, seq);
    policy = line_policy.exists(key) ? line_policy[key] : default_policy;
    sends = sends_seen.exists(key) ? sends_seen[key] + 1 : 1;
    sends_seen[key] = sends;
    if (!bad_count.exists(key)) bad_count[key] = 0;

    // 0 ack, 1 nak, 2 no answer
    kind = 0;
    case (policy)
      POLICY_NAK_ALWAYS:  kind = 1;
      POLICY_DROP_ALWAYS: kind = 2;
      POLICY_DROP_FIRST:  kind = (sends == 1) ? 2 : 0;
      POLICY_NAK_FIRST:   kind = (sends == 1) ? 1 : 0;
      POLICY_NAK_ON_RETX: kind = (sends == 1) ? 1 : 0;
      POLICY_SCRIPT:      kind = line_script[key].kind[(sends < 3) ? sends - 1 : 2];
      default: begin
        if (bad_count[key] < bad_budget && $urandom_range(0, 99) < nak_pct) kind = 1;
        else if (bad_count[key] < bad_budget && $urandom_range(0, 99) < drop_pct) kind = 2;
      end
    endcase
    if (kind != 0) bad_count[key]++;
    if (kind == 2) return;

    item.due     = cycle + (line_delay.exists(key) ? line_delay[key] : response_delay());
    if (policy == POLICY_NAK_ON_RETX && sends == 2) item.due += 200;
    item.nak     = (kind == 1);
    item.tag     = tag;
    item.group   = group;
    item.seq     = seq;
    item.era     = model.era;
    item.line_id = line.id;

    if (policy == POLICY_SCRIPT) begin
      int step = (sends < 3) ? sends - 1 : 2;
      item.due = cycle + line_script[key].delay[step];
      schedule(link, item, 1);
      if (line_script[key].copy[step] != 0) begin
        response_t copy = item;
        copy.due = item.due + line_script[key].copy[step];
        schedule((link + 1) % 4, copy, 1);
      end
      if (line_script[key].ack_after[step] != 0) begin
        response_t late = item;
        late.nak = 0;
        late.due = item.due + line_script[key].ack_after[step];
        schedule(link, late, 1);
      end
      return;
    end

    // two or more channels with one line in one cycle
    if (policy == POLICY_RANDOM && $urandom_range(0, 99) < cross_pct && !hold_groups[group] &&
        line.id >= hold_below_id) begin
      response_t low;
      response_t high;
      int        first;
      int        second;
      other  = (link + $urandom_range(1, 3)) % 4;
      first  = (link < other) ? link : other;
      second = (link < other) ? other : link;
      low    = item;
      high   = item;
      case (cross_mode)
        CROSS_NAK_LOW: begin
          if (!item.nak && bad_count[key] < bad_budget) begin
            low.nak = 1;
            bad_count[key]++;
          end
          high.nak = 0;
        end
        CROSS_ACK_LOW: begin
          low.nak  = 0;
          high.nak = 1;
        end
        default: ;
      endcase
      if (cross_mode == CROSS_ALL) begin
        low.due = free_due(4'b1111, item.due);
        for (int channel = 0; channel < 4; channel++) schedule(channel, low, 1);
      end else begin
        low.due  = free_due((4'b1 << first) | (4'b1 << second), item.due);
        high.due = low.due;
        schedule(first, low, 1);
        schedule(second, high, 1);
      end
      return;
    end

    hold_or_schedule(link, item);

    // an ack close behind a nak of the same send
    if (item.nak && $urandom_range(0, 99) < ack_after_nak_pct) begin
      response_t late = item;
      late.nak = 0;
      late.due = item.due + $urandom_range(1, 16);
      hold_or_schedule(link, late);
    end

    // duplicate
    if (!item.nak && $urandom_range(0, 99) < dup_pct) begin
      response_t copy = item;
      copy.due = item.due + $urandom_range(1, 8);
      hold_or_schedule($urandom_range(0, 3), copy);
    end

    // nak for a line already acknowledged
    if (!item.nak && $urandom_range(0, 99) < nak_after_ack_pct) begin
      response_t late = item;
      late.nak = 1;
      late.due = item.due + $urandom_range(1, 20);
      hold_or_schedule(link, late);
    end
  endfunction

  // A forged ack aims at a live slot with a sequence number outside the window.
  function automatic void forge_ack(int channel);
    response_t item;
    rce_line   line;
    int        group;
    if (traffic_groups.size() == 0) return;
    group = traffic_groups[$urandom_range(0, traffic_groups.size() - 1)];
    if (model.group_state[group].live.size() == 0) return;
    line = model.group_state[group].live[$urandom_range(0, model.group_state[group].live.size() - 1)];
    if (!line.sent) return;
    item.due     = cycle + 1;
    item.nak     = $urandom_range(0, 1);
    item.tag     = line.tag;
    item.group   = group;
    item.seq     = $urandom_range(0, 1) ? ((line.seq + 1000) & 16'hFFFF) : ((line.seq - 600) & 16'hFFFF);
    item.era     = model.era;
    item.line_id = -1;
    schedule(channel, item, 1);
  endfunction

  // ----------------------------------------------------------------------------
  // One line completed on a link
  // ----------------------------------------------------------------------------

  function automatic void link_line_done(int link);
    string   text;
    rce_line line;
    text = model.link_line(link, line_tag[link], line_grp[link], line_seq[link], line_crc[link], line_retry[link],
                           beat_data[link], line_present[link], link_slack(link), cycle);
    if (text != "") fail(text);
    lines_out++;
    for (int k = 0; k < 4; k++) begin
      if (beat_data[link] == known_data[k]) begin
        known_answers_seen++;
        if (line_crc[link] != known_crc[k]) begin
          fail($sformatf("link %0d crc 0x%08h for known-answer line %0d, expected 0x%08h", link, line_crc[link], k,
                         known_crc[k]));
        end
      end
    end
    line = model.lookup(line_grp[link], line_seq[link]);
    if (line == null) line = null;
    else if (!line_retry[link]) begin
      if (line_grp[link] < 64) link_use[line_grp[link]][link]++;
      if (latency_sampling) begin
        longint latency = line_present[link] - line.accept_cycle;
        latency_samples++;
        if (latency > latency_max) latency_max = latency;
      end
    end
    transport_respond(link, line_tag[link], line_grp[link], line_seq[link], line_retry[link]);
  endfunction

  // ----------------------------------------------------------------------------
  // Core reset reaches the logic
  // ----------------------------------------------------------------------------

  function automatic void core_flush();
    model.flush(model.era + 1);
    intake_presenting = 0;
    intake_queue.delete();
    for (int i = 0; i < 4; i++) beat_index[i] = 0;
    line_policy.delete();
    nak_offset.delete();
    line_delay.delete();
    bad_count.delete();
    sends_seen.delete();
    line_script.delete();
    write_status.delete();
    stale_pool.delete();
    hold_below_id = 0;
    replay_until = 64'h7FFF_FFFF_FFFF_FFFF;
    block_until = 64'h7FFF_FFFF_FFFF_FFFF;
  endfunction

  // ----------------------------------------------------------------------------
  // Sampling edge
  // ----------------------------------------------------------------------------

  always @(posedge clk) core_tick();

  task automatic core_tick();
    bit           accepted;
    bit           new_cpl;
    bit [3:0]     sampled_valid;
    bit [3:0]     sampled_nak;
    int           sampled_tag[4];
    int           sampled_grp[4];
    int           sampled_seq[4];
    string        text;

    // reset tracking
    if (!rst_n) begin
      core_low_edges++;
      core_high_edges = 0;
    end else begin
      core_high_edges++;
      core_low_edges = 0;
    end
    if (core_low_edges == 3) core_pulse_acted = 1;
    core_window = (core_low_edges >= 4) || (core_pulse_acted && core_high_edges >= 1 && core_high_edges <= 2);

    if (core_judged && core_window) begin
      if (wr_tready) fail("wr_tready high during core reset");
      if (cpl_valid) fail("cpl_valid high during core reset");
      if (cpl_data != '0) fail("cpl_data not zero during core reset");
      if (lnk_valid != '0 || lnk_sop != '0 || lnk_eop != '0 || lnk_retry != '0) fail("link valid or flags high during core reset");
      if (lnk_data != '0 || lnk_tag != '0 || lnk_grp != '0 || lnk_seq != '0 || lnk_crc != '0) begin
        fail("link data or sideband not zero during core reset");
      end
    end

    if (core_judged && !core_window) begin

      // intake blocked during drain and BIST
      if (wr_tready && (block_open || cycle < block_until)) begin
        fail($sformatf("wr_tready high during drain or BIST (blocked until cycle %0d%s)", block_until,
                       block_open ? ", DRAIN not yet written" : ""));
      end
      if (wr_tready && first_ready_cycle == 0 && cycle > core_release_cycle) begin
        first_ready_cycle = cycle;

        // A DRAIN write during the drain or the core reset leaves the end of
        // the drain free, so acks count once the intake is seen open. The
        // drain flag fell two edges before that, and the ack stage keeps what
        // it samples from the next edge on.
        if (ack_drop_until > cycle - 2) ack_drop_until = cycle - 2;
      end
      if (wr_tready) last_ready_cycle = cycle;

      // completions
      if (prev_judged && !core_window_prev && prev_cpl_valid && !prev_cpl_handshake && !cpl_valid) begin
        fail("cpl_valid dropped before the completion was taken");
      end
      new_cpl = cpl_valid && (!prev_cpl_valid || prev_cpl_handshake);
      if (prev_judged && !new_cpl && cpl_data != prev_cpl_data) begin
        fail($sformatf("cpl_data changed from 0x%08h to 0x%08h without a new completion", prev_cpl_data, cpl_data));
      end
      if (new_cpl) begin
        rce_group state;
        int       group;
        group = cpl_data[29:24];
        if (group < model.groups) begin
          state = model.group_state[group];
          if (state.waiting.size() != 0) begin
            foreach (state.waiting[0].lines[k]) begin
              rce_line line = state.waiting[0].lines[k];
              write_status[model.key(group, line.seq)] = cpl_data[31:30];
              if (line.sent) begin
                response_t item;
                item.tag = line.tag;
                item.group = line.group;
                item.seq = line.seq;
                item.era = model.era;
                item.line_id = -1;
                stale_pool.push_back(item);
                if (stale_pool.size() > 64) void'(stale_pool.pop_front());
              end
            end
          end
          cpl_status_count[group][cpl_data[31:30]]++;
        end
        text = model.complete(cpl_data, cycle);
        if (text != "") fail(text);
      end
      model.note_cpl(cycle, cpl_valid, cpl_ready);
      text = model.late_due(cycle);
      if (text != "") fail(text);

      // links
      for (int i = 0; i < 4; i++) begin
        logic [126:0] payload;
        logic [2:0]   flags;
        bit           new_beat;
        payload  = {lnk_data[64*i +: 64], lnk_tag[9*i +: 9], lnk_grp[6*i +: 6], lnk_seq[16*i +: 16], lnk_crc[32*i +: 32]};
        flags    = {lnk_sop[i], lnk_eop[i], lnk_retry[i]};
        new_beat = lnk_valid[i] && (!prev_valid[i] || prev_transfer[i]);
        if (!lnk_valid[i] && flags != '0) fail($sformatf("link %0d sop, eop or retry high while valid is low", i));
        if (prev_judged && !new_beat && payload != prev_payload[i]) begin
          fail($sformatf("link %0d data or sideband changed without a new beat", i));
        end
        if (prev_judged && lnk_valid[i] && !new_beat && flags != prev_flags[i]) begin
          fail($sformatf("link %0d flags changed while a beat waited", i));
        end
        if (prev_judged && !core_window_prev && prev_valid[i] && !prev_transfer[i] && !lnk_valid[i]) begin
          fail($sformatf("link %0d valid dropped before the beat transferred", i));
        end
        if (new_beat && beat_index[i] == 0) line_present[i] = cycle;
        if (lnk_valid[i] && lnk_ready[i]) begin
          if (lnk_sop[i] != (beat_index[i] == 0) || lnk_eop[i] != (beat_index[i] == 3)) begin
            fail($sformatf("link %0d beat %0d has sop %0b eop %0b", i, beat_index[i], lnk_sop[i], lnk_eop[i]));
          end
          if (beat_index[i] == 0) begin
            line_tag[i]   = lnk_tag[9*i +: 9];
            line_grp[i]   = lnk_grp[6*i +: 6];
            line_seq[i]   = lnk_seq[16*i +: 16];
            line_crc[i]   = lnk_crc[32*i +: 32];
            line_retry[i] = lnk_retry[i];
            if (lnk_retry[i]) begin
              int key = model.key(line_grp[i], line_seq[i]);
              if (line_policy.exists(key) && line_policy[key] == POLICY_NAK_ON_RETX && nak_offset.exists(key)) begin
                response_t item;
                item.due     = line_present[i] + nak_offset[key];
                if (item.due <= cycle) item.due = cycle + 1;
                item.nak     = 1;
                item.tag     = line_tag[i];
                item.group   = line_grp[i];
                item.seq     = line_seq[i];
                item.era     = model.era;
                item.line_id = -1;
                schedule(i, item, 1);
                nak_offset.delete(key);
              end
            end
          end else if (line_tag[i] != lnk_tag[9*i +: 9] || line_grp[i] != lnk_grp[6*i +: 6] ||
                       line_seq[i] != lnk_seq[16*i +: 16] || line_crc[i] != lnk_crc[32*i +: 32] ||
                       line_retry[i] != lnk_retry[i]) begin
            fail($sformatf("link %0d sideband changed within a line at beat %0d", i, beat_index[i]));
          end
          beat_data[i][64*beat_index[i] +: 64] = lnk_data[64*i +: 64];
          if (beat_index[i] == 3) begin
            beat_index[i] = 0;
            link_line_done(i);
          end else begin
            beat_index[i]++;
          end
        end
      end

      // intake
      accepted = wr_tvalid && wr_tready;
      if (accepted) begin
        rce_line line;
        line = model.accept(wr_tuser, wr_tdata, wr_tlast, cycle);
        lines_in++;
        intake_presenting = 0;
      end

      // acks as the engine samples them
      for (int i = 0; i < 4; i++) begin
        sampled_valid[i] = ack_valid[i];
        sampled_nak[i]   = ack_nak[i];
        sampled_tag[i]   = ack_tag[9*i +: 9];
        sampled_grp[i]   = ack_grp[6*i +: 6];
        sampled_seq[i]   = ack_seq[16*i +: 16];
      end
      if (cycle > ack_drop_until) model.ack_cycle(sampled_valid, sampled_nak, sampled_tag, sampled_grp, sampled_seq, cycle);

      // liveness of retransmission
      if (cycle % 16 == 0) begin
        text = model.sweep(cycle);
        if (text != "") fail(text);
      end
    end

    // core reset reaches the logic after two synchronizer edges
    if (core_low_edges == 3) begin
      core_judged = 1;
      core_flush();
      ack_drop_until = 64'h7FFF_FFFF_FFFF_FFFF;
      drain_units_max = drain_units;
    end
    if (core_pulse_acted && core_high_edges == 3) begin
      core_pulse_acted   = 0;
      core_release_cycle = cycle;
      first_ready_cycle  = 0;
      model.set_timing(apb_retry, apb_shift, apb_epochs);
      if (drain_written) begin
        block_until    = cycle + 16 * drain_units - 2;
        ack_drop_until = cycle + 16 * drain_units_max + 2;
        replay_until   = cycle + 16 * drain_units - 8;
        block_open     = 0;
      end else begin
        block_open     = 1;
        replay_until   = cycle + 200;
      end
    end

    // previous-edge state
    for (int i = 0; i < 4; i++) begin
      prev_valid[i]    = lnk_valid[i];
      prev_transfer[i] = lnk_valid[i] && lnk_ready[i];
      prev_payload[i]  = {lnk_data[64*i +: 64], lnk_tag[9*i +: 9], lnk_grp[6*i +: 6], lnk_seq[16*i +: 16], lnk_crc[32*i +: 32]};
      prev_flags[i]    = {lnk_sop[i], lnk_eop[i], lnk_retry[i]};
      if (!lnk_ready[i]) stall_total[i]++;
      stall_history[i][cycle % 1024] = stall_total[i];
    end
    prev_cpl_valid     = cpl_valid;
    prev_cpl_handshake = cpl_valid && cpl_ready;
    prev_cpl_data      = cpl_data;
    prev_judged        = core_judged;
    core_window_prev   = core_window;

    // ==========================================================================
    // Drives for the next edge
    // ==========================================================================

    // intake
    if (!intake_presenting && intake_queue.size() != 0 && $urandom_range(0, 99) >= intake_gap_pct) begin
      intake_head       = intake_queue.pop_front();
      intake_presenting = 1;
    end
    next_wr_tvalid = intake_presenting;
    next_wr_tdata  = intake_presenting ? intake_head.data : random_line();
    next_wr_tuser  = intake_presenting ? 6'(intake_head.group) : 6'($urandom);
    next_wr_tlast  = intake_presenting ? intake_head.last : 1'($urandom);

    // readiness
    for (int i = 0; i < 4; i++) next_lnk_ready[i] = !link_hold[i] && ($urandom_range(0, 99) < link_ready_pct[i]);
    next_cpl_ready = !cpl_hold && ($urandom_range(0, 99) < cpl_ready_pct);

    // acks
    next_ack_valid = '0;
    next_ack_nak   = 4'($urandom);
    next_ack_tag   = {$urandom, $urandom};
    next_ack_grp   = 24'($urandom);
    next_ack_seq   = {$urandom, $urandom};
    for (int channel = 0; channel < 4; channel++) begin
      response_t item;
      bit        found;
      found = 0;
      if (injections[channel].size() != 0 && injections[channel][0].due <= cycle + 1) begin
        item  = injections[channel].pop_front();
        found = 1;
      end else begin
        while (response_queue[channel].size() != 0 && response_queue[channel][0].due <= cycle + 1) begin
          item = response_queue[channel].pop_front();
          if (item.era == model.era || cycle + 1 < replay_until) begin
            found = 1;
            break;
          end
        end
      end
      if (found && item.era != model.era && cycle + 1 >= replay_until) found = 0;
      if (!found && stale_pct != 0 && stale_pool.size() != 0 && $urandom_range(0, 99) < stale_pct) begin
        item  = stale_pool[$urandom_range(0, stale_pool.size() - 1)];
        item.nak = $urandom_range(0, 3) == 0;
        found = 1;
      end
      if (found) begin
        next_ack_valid[channel]         = 1'b1;
        next_ack_nak[channel]           = item.nak;
        next_ack_tag[9*channel +: 9]    = 9'(item.tag);
        next_ack_grp[6*channel +: 6]    = 6'(item.group);
        next_ack_seq[16*channel +: 16]  = 16'(item.seq);
      end else if (forge_pct != 0 && $urandom_range(0, 99) < forge_pct) begin
        forge_ack(channel);
      end
    end

    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: run longer than %0d core cycles", watchdog_cycles));
      $finish;
    end
    cycle++;
  endtask

  // Apply drives away from the sampling edge
  always @(negedge clk) begin
    wr_tvalid <= next_wr_tvalid;
    wr_tdata  <= next_wr_tdata;
    wr_tuser  <= next_wr_tuser;
    wr_tlast  <= next_wr_tlast;
    cpl_ready <= next_cpl_ready;
    lnk_ready <= next_lnk_ready;
    ack_valid <= next_ack_valid;
    ack_nak   <= next_ack_nak;
    ack_tag   <= next_ack_tag;
    ack_grp   <= next_ack_grp;
    ack_seq   <= next_ack_seq;
  end

  // Traffic generator
  always @(posedge clk) begin : traffic
    if (traffic_on && traffic_groups.size() != 0) begin
      while (intake_queue.size() < 48) begin
        if (traffic_interleave) queue_interleaved();
        else queue_write(traffic_groups[$urandom_range(0, traffic_groups.size() - 1)], traffic_length());
      end
    end
  end

  function automatic int traffic_length();
    if (traffic_long_pct != 0 && $urandom_range(0, 99) < traffic_long_pct) return $urandom_range(32, 64);
    return $urandom_range(traffic_min_length, traffic_max_length);
  endfunction

  function automatic void queue_write(int group, int length);
    for (int k = 0; k < length; k++) begin
      intake_line_t item;
      item.group = group;
      item.data  = random_line();
      item.last  = (k == length - 1);
      intake_queue.push_back(item);
    end
  endfunction

  // Up to four writes to distinct groups, their lines mixed in random order
  function automatic void queue_interleaved();
    int           chosen[$];
    int           remaining[$];
    int           count;
    count = $urandom_range(2, 4);
    for (int k = 0; k < count * 4 && chosen.size() < count; k++) begin
      int group = traffic_groups[$urandom_range(0, traffic_groups.size() - 1)];
      bit taken = 0;
      foreach (chosen[c]) if (chosen[c] == group) taken = 1;
      if (!taken) begin
        chosen.push_back(group);
        remaining.push_back(traffic_length());
      end
    end
    while (chosen.size() != 0) begin
      int pick = $urandom_range(0, chosen.size() - 1);
      intake_line_t item;
      item.group = chosen[pick];
      item.data  = random_line();
      item.last  = (remaining[pick] == 1);
      intake_queue.push_back(item);
      remaining[pick]--;
      if (remaining[pick] == 0) begin
        chosen.delete(pick);
        remaining.delete(pick);
      end
    end
  endfunction

  // ============================================================================
  // Pass-through
  // ============================================================================

  bit           fab_sync1       = 0;
  bit           fab_sync2       = 0;
  bit           fab_sync1_known = 0;
  bit           fab_sync2_known = 0;
  logic [287:0] fab_north;
  logic [287:0] fab_south;
  bit           fab_north_known = 0;
  bit           fab_south_known = 0;
  bit           fab_judged      = 0;
  int           fab_compares    = 0;

  always @(posedge fab_clk) fab_tick();

  task automatic fab_tick();
    logic [287:0] north_next;
    logic [287:0] south_next;
    bit           north_known_next;
    bit           south_known_next;

    if (fab_judged && fab_south_known) begin
      fab_compares++;
      if (pt_out !== fab_south) begin
        fail($sformatf("pt_out differs from pt_in two fabric edges earlier (bits 31:0 0x%08h, expected 0x%08h)",
                       pt_out[31:0], fab_south[31:0]));
      end
    end

    if (fab_sync2_known && fab_sync2) begin
      north_next       = '0;
      south_next       = '0;
      north_known_next = 1;
      south_known_next = 1;
      fab_judged       = 1;
    end else begin
      north_next       = pt_in;
      south_next       = fab_north;
      north_known_next = fab_sync2_known;
      south_known_next = fab_sync2_known && fab_north_known;
    end
    fab_north       = north_next;
    fab_south       = south_next;
    fab_north_known = north_known_next;
    fab_south_known = south_known_next;
    fab_sync2       = fab_sync1;
    fab_sync2_known = fab_sync1_known;
    fab_sync1       = !fab_rst_n;
    fab_sync1_known = 1;
  endtask

  always @(negedge fab_clk) begin
    case (pt_mode)
      1:       pt_in <= ~pt_in;
      2:       pt_in <= pt_in;
      default: pt_in <= {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    endcase
  end

  // ============================================================================
  // APB monitor
  // ============================================================================

  int  apb_low_edges   = 0;
  int  apb_high_edges  = 0;
  bit  apb_judged      = 0;
  bit  apb_pulse_acted = 0;
  bit  apb_window      = 0;

  always @(posedge apb_clk) apb_tick();

  task automatic apb_tick();
    bit access;
    if (!apb_rst_n) begin
      apb_low_edges++;
      apb_high_edges = 0;
    end else begin
      apb_high_edges++;
      apb_low_edges = 0;
    end
    if (apb_low_edges == 3) begin
      apb_pulse_acted = 1;
      apb_judged      = 1;
    end
    apb_window = (apb_low_edges >= 4) || (apb_pulse_acted && apb_high_edges >= 1 && apb_high_edges <= 2);
    if (apb_pulse_acted && apb_high_edges > 3) apb_pulse_acted = 0;

    // An access that an APB reset meets is abandoned by the master at once,
    // while the registered response can still show for the edges that the
    // reset takes to act.
    if (apb_judged) begin
      access = apb_psel && apb_penable;
      if (apb_window && apb_pready) fail("apb_pready high during APB reset");
    end
    if (apb_judged && !(apb_low_edges >= 1 && apb_low_edges <= 3)) begin
      if (!access && apb_pready) fail("apb_pready high outside an access phase");
      if (apb_pslverr && !(access && apb_pready)) fail("apb_pslverr high outside the end of an access");
      if (apb_prdata != '0 && !(access && apb_pready && !apb_pwrite)) begin
        fail($sformatf("apb_prdata 0x%08h outside the end of a read", apb_prdata));
      end
    end
  endtask

  // ============================================================================
  // APB master
  // ============================================================================

  bit     apb_busy               = 0;
  bit     apb_keep_through_reset = 0;
  real    apb_release_time       = 0.0;
  real    apb_setup_time         = 0.0;
  real    apb_end_time           = 0.0;
  longint apb_end_cycle          = 0;

  function automatic bit core_domain(logic [11:0] address);
    return address[11:10] != 2'b00 || (address >= REG_ENGINE && address <= REG_BIST_STATUS);
  endfunction

  // Longest stretch of core reset inside the given interval
  function automatic real core_reset_overlap(real from, real to);
    real best;
    best = 0.0;
    foreach (core_fall_times[k]) begin
      real fall = core_fall_times[k];
      real rise = (k < core_rise_times.size()) ? core_rise_times[k] : 1.0e18;
      real start = (fall > from) ? fall : from;
      real stop = (rise < to) ? rise : to;
      if (stop - start > best) best = stop - start;
    end
    return best;
  endfunction

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit slverr, output bit aborted);
    int waited;
    while (apb_busy) @(posedge apb_clk);
    apb_busy = 1;
    rdata    = '0;
    slverr   = 0;
    aborted  = 0;
    @(negedge apb_clk);
    apb_psel       = 1'b1;
    apb_penable    = 1'b0;
    apb_pwrite     = write;
    apb_paddr      = address;
    apb_pwdata     = write ? wdata : $urandom;
    apb_setup_time = $realtime;
    @(negedge apb_clk);
    apb_penable = 1'b1;
    waited      = 0;
    forever begin
      @(posedge apb_clk);
      if (apb_pready) begin
        rdata  = apb_prdata;
        slverr = apb_pslverr;
        break;
      end
      if (!apb_rst_n && !apb_keep_through_reset) begin
        aborted = 1;
        break;
      end
      waited++;
      if (waited > 400) begin
        fail($sformatf("APB %s of 0x%03h got no pready in 400 cycles", write ? "write" : "read", address));
        aborted = 1;
        break;
      end
    end
    apb_end_time  = $realtime;
    apb_end_cycle = cycle;
    @(negedge apb_clk);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'($urandom);
    apb_paddr   = 12'($urandom);
    apb_pwdata  = $urandom;
    apb_busy    = 0;

    if (!aborted && !apb_keep_through_reset && address <= REG_STATUS && waited != 1 &&
        apb_setup_time > apb_release_time + 30.0) begin
      fail($sformatf("APB register 0x%03h answered after %0d wait states, expected one", address, waited));
    end
    if (!aborted && core_domain(address) && core_reset_overlap(apb_setup_time - 5.0, apb_end_time) >= 30.0 && !slverr) begin
      fail($sformatf("APB access to core register 0x%03h during core reset ended without pslverr", address));
    end
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    bit slverr;
    bit aborted;
    apb_access(0, address, '0, data, slverr, aborted);
    if (slverr || aborted) fail($sformatf("read of 0x%03h ended with pslverr", address));
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    bit          slverr;
    bit          aborted;
    apb_access(1, address, data, rdata, slverr, aborted);
    if (slverr || aborted) fail($sformatf("write of 0x%03h ended with pslverr", address));
    if (address == REG_DRAIN && !slverr && !aborted) note_drain_write(data[15:0]);
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) != (expected & mask)) begin
      fail($sformatf("register 0x%03h reads 0x%08h, expected 0x%08h under mask 0x%08h", address, data, expected, mask));
    end
  endtask

  task automatic reg_expect_error(input bit write, input logic [11:0] address, input logic [31:0] wdata);
    logic [31:0] rdata;
    bit          slverr;
    bit          aborted;
    apb_access(write, address, wdata, rdata, slverr, aborted);
    if (!slverr) fail($sformatf("%s of 0x%03h ended without pslverr", write ? "write" : "read", address));
  endtask

  // A write during the core reset reaches the core after the drain has
  // started, and one during the drain lands while it is counted. Either value
  // may then end the drain, and a value already passed by the count ends it
  // as soon as the write reaches the core.
  function automatic void note_drain_write(int units);
    longint new_end;
    drain_units   = units;
    drain_written = 1;
    if (units > drain_units_max) drain_units_max = units;
    if (block_open) begin
      block_open     = 0;
      block_until    = cycle + 16 * units - 2;
      ack_drop_until = cycle + 16 * units + 2;
    end else if (rst_n && !core_pulse_acted && cycle <= ack_drop_until) begin
      new_end = core_release_cycle + 16 * units;
      if (new_end - 2 < block_until) block_until = (new_end - 2 > apb_end_cycle) ? new_end - 2 : apb_end_cycle;
      if (new_end - 8 < replay_until) replay_until = (new_end - 8 > apb_end_cycle) ? new_end - 8 : apb_end_cycle;
      if (new_end + 2 > ack_drop_until) ack_drop_until = new_end + 2;
    end
  endfunction

  // ============================================================================
  // Settings and status helpers
  // ============================================================================

  function automatic logic [27:0] settings_word(bit enable, int limit, logic [3:0] mask, logic [13:0] spare);
    return {spare, mask, 9'(limit - 1), enable};
  endfunction

  task automatic gcfg_write(input int group, input logic [27:0] word, output bit slverr);
    logic [31:0] wdata;
    logic [31:0] rdata;
    bit          aborted;
    wdata = {4'($urandom), word};

    // Two tasks can write one group's word. The model holds a single write in
    // flight, so the write is opened only once this access owns the bus.
    while (apb_busy) @(posedge apb_clk);
    model.settings_write_begin(group, word);
    apb_access(1, REG_GCFG + 12'(4 * group), wdata, rdata, slverr, aborted);
    if (slverr || aborted) model.settings_write_unknown(group);
    else model.settings_write_commit(group, word);
  endtask

  task automatic set_group(input int group, input bit enable, input int limit, input logic [3:0] mask);
    bit slverr;
    gcfg_write(group, settings_word(enable, limit, mask, 14'($urandom)), slverr);
    if (slverr) fail($sformatf("settings write of group %0d ended with pslverr", group));
  endtask

  task automatic set_groups(input int first, input int count, input int limit);
    for (int g = first; g < first + count && g < groups; g++) set_group(g, 1, limit, 4'd0);
  endtask

  task automatic set_timing(input int retry, input int shift, input int epochs);
    reg_write(REG_RETRY, retry);
    reg_write(REG_TIMEOUT, (epochs << 8) | shift);
    apb_retry  = retry;
    apb_shift  = shift;
    apb_epochs = epochs;
    model.set_timing(retry, shift, epochs);
  endtask

  typedef struct {
    int next_seq;
    int outstanding;
    bit failed;
    bit enabled;
    bit clear_pending;
    int write_errors;
  } gstat_t;

  task automatic read_gstat(input int group, output gstat_t status);
    logic [31:0] data;
    string       text;
    reg_read(REG_GSTAT + 12'(4 * group), data);
    status.next_seq      = data[15:0];
    status.outstanding   = data[25:16];
    status.failed        = data[26];
    status.enabled       = data[27];
    status.clear_pending = data[28];
    status.write_errors  = data[30:29];
    text = model.observe_failed(group, status.failed, status.outstanding, cycle);
    if (text != "") fail(text);
  endtask

  task automatic expect_outstanding(input int group, input int count);
    gstat_t status;
    read_gstat(group, status);
    if (status.outstanding != count) fail($sformatf("GSTAT[%0d] shows %0d lines outstanding, expected %0d", group, status.outstanding, count));
  endtask

  task automatic poll_failed(input int group, input bit failed, input int max_cycles);
    gstat_t status;
    longint start;
    start = cycle;
    forever begin
      read_gstat(group, status);
      if (status.failed == failed) break;
      if (cycle - start > max_cycles) begin
        fail($sformatf("group %0d failed flag still %0b after %0d cycles", group, !failed, max_cycles));
        break;
      end
    end
  endtask

  task automatic group_clear(input int group);
    model.clear_requested(group);
    reg_write(REG_GCLEAR, group);
  endtask

  // The APB side sees the end of a core reset through its own synchronizer.
  task automatic wait_core_visible();
    logic [31:0] data;
    while (core_high_edges < 3) @(posedge clk);
    repeat (4) @(posedge apb_clk);
    reg_read(REG_STATUS, data);
    if (data[0]) fail("STATUS still shows the core in reset four APB cycles after it ended");
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // Wait until every queued write has completed
  task automatic wait_quiet(input int max_cycles);
    longint start;
    start = cycle;
    traffic_on = 0;
    while (intake_queue.size() != 0 || intake_presenting || model.pending_writes() != 0) begin
      @(posedge clk);
      if (cycle - start > max_cycles) begin
        fail($sformatf("not quiet after %0d cycles: %0d lines queued, %0d writes and %0d lines held", max_cycles,
                       intake_queue.size(), model.pending_writes(), model.held_total()));
        report_held();
        break;
      end
    end
    wait_cycles(8);
  endtask

  // Wait until every write except those of one group has completed
  task automatic wait_quiet_except(input int group, input int max_cycles);
    longint start;
    int     others;
    start = cycle;
    forever begin
      others = 0;
      for (int g = 0; g < model.groups; g++) begin
        if (g == group) continue;
        others += model.group_state[g].waiting.size();
        if (model.group_state[g].open != null) others++;
      end
      if (others == 0 && intake_queue.size() == 0 && !intake_presenting) break;
      if (cycle - start > max_cycles) begin
        fail($sformatf("not quiet after %0d cycles: %0d writes of other groups held", max_cycles, others));
        break;
      end
      @(posedge clk);
    end
  endtask

  function automatic void report_held();
    int shown;
    shown = 0;
    for (int g = 0; g < model.groups && shown < 6; g++) begin
      foreach (model.group_state[g].live[k]) begin
        rce_line line = model.group_state[g].live[k];
        if (shown >= 6) break;
        $display("  held: group %0d seq %0d sent %0b tag %0d link %0d retx %0d naks %0d acked %0b expect %0d", g,
                 line.seq, line.sent, line.tag, line.link, line.retx_count, line.nak_cycles.size(), line.acked,
                 line.send_expect);
        shown++;
      end
    end
  endfunction

  // Engine idle and each listed group empty
  task automatic check_idle(input int first, input int count);
    logic [31:0] data;
    gstat_t      status;
    reg_read(REG_ENGINE, data);
    if (data[9:0] != 0 || data[10] || !data[11] || data[12]) begin
      fail($sformatf("ENGINE reads 0x%08h when idle (expected 0 lines, no drain, pipeline empty, no BIST)", data));
    end
    for (int g = first; g < first + count && g < groups; g++) begin
      read_gstat(g, status);
      if (status.next_seq != model.group_state[g].next_seq || status.outstanding != 0 || status.failed ||
          status.clear_pending || status.write_errors != 0) begin
        fail($sformatf("GSTAT[%0d] next seq %0d outstanding %0d failed %0b clear %0b errors %0d, expected next seq %0d and idle",
                       g, status.next_seq, status.outstanding, status.failed, status.clear_pending,
                       status.write_errors, model.group_state[g].next_seq));
      end
      if (model.group_state[g].mirror_known && status.enabled != model.group_state[g].enabled) begin
        fail($sformatf("GSTAT[%0d] enabled %0b, expected %0b", g, status.enabled, model.group_state[g].enabled));
      end
    end
  endtask

  // ============================================================================
  // Reset drivers
  // ============================================================================

  task automatic core_reset_assert();
    rst_n = 1'b0;
    core_fall_times.push_back($realtime);
  endtask

  task automatic core_reset_release();
    rst_n = 1'b1;
    core_rise_times.push_back($realtime);
  endtask

  task automatic core_reset_pulse(input real length_ns);
    core_reset_assert();
    #(length_ns);
    core_reset_release();
  endtask

  // The APB registers return to their reset values, while the core keeps the
  // settings in force until its own next reset.
  function automatic void apb_registers_reset();
    drain_units   = 0;
    drain_written = 0;
    apb_retry     = 3;
    apb_shift     = 12;
    apb_epochs    = 16;
  endfunction

  task automatic apb_reset_assert();
    apb_rst_n = 1'b0;
    apb_registers_reset();
  endtask

  task automatic apb_reset_release();
    apb_rst_n        = 1'b1;
    apb_release_time = $realtime;
    apb_registers_reset();
  endtask

  // ============================================================================
  // Start-up
  // ============================================================================

  task automatic drive_idle();
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_paddr   = '0;
    apb_pwdata  = '0;
    scan_en     = 1'b0;
    scan_in     = '0;
    pt_in       = '0;
    for (int i = 0; i < 4; i++) begin
      link_ready_pct[i] = 100;
      link_hold[i]      = 0;
    end
    cpl_ready_pct     = 100;
    ack_delay_min     = 16;
    ack_delay_max     = 16;
    traffic_min_length = 1;
    traffic_max_length = 8;
  endtask

  task automatic start_up(input bit random_start);
    logic [31:0] data;
    drive_idle();
    if (random_start) begin
      // inputs toggle at random before any reset has acted
      rst_n     = 1'b1;
      apb_rst_n = 1'b1;
      fab_rst_n = 1'b1;
      pt_mode   = 0;
      for (int k = 0; k < 40; k++) begin
        #($urandom_range(500, 1500) / 1000.0);
        apb_psel    = 1'($urandom);
        apb_penable = 1'($urandom);
        apb_paddr   = 12'($urandom);
        apb_pwrite  = 1'($urandom);
        scan_in     = 16'($urandom);
      end
      apb_psel    = 1'b0;
      apb_penable = 1'b0;
      fork
        begin
          #($urandom_range(0, 20000) / 1000.0);
          core_reset_assert();
        end
        begin
          #($urandom_range(0, 20000) / 1000.0);
          apb_rst_n = 1'b0;
        end
        begin
          #($urandom_range(0, 20000) / 1000.0);
          fab_rst_n = 1'b0;
        end
      join
      #60.0;
      fork
        begin
          #($urandom_range(0, 15000) / 1000.0);
          core_reset_release();
        end
        begin
          #($urandom_range(0, 15000) / 1000.0);
          apb_reset_release();
        end
        begin
          #($urandom_range(0, 15000) / 1000.0);
          fab_rst_n = 1'b1;
        end
      join
    end else begin
      core_reset_assert();
      apb_rst_n = 1'b0;
      fab_rst_n = 1'b0;
      #60.0;
      fab_rst_n = 1'b1;
      apb_reset_release();
      core_reset_release();
    end
    repeat (4) @(posedge apb_clk);

    reg_expect(REG_ID, ID_VALUE, '1);
    reg_read(REG_CONFIG, data);
    groups = data[7:0];
    if ((groups != 32 && groups != 64) || data[19:8] != 512) begin
      fail($sformatf("CONFIG reads 0x%08h: expected 32 or 64 groups and 512 slots", data));
      if (groups > 64 || groups == 0) groups = 32;
    end
    model.groups = groups;
    reg_write(REG_DRAIN, 4);
    wait_cycles(80);
  endtask

  task automatic finish_run();
    string text;
    text = model.late_due(cycle + LATE_DEFER);
    if (text != "") fail(text);
    $display("INFO %s: %0d lines in, %0d lines out, %0d completions, %0d first sends, %0d retransmissions, %0d live acks, %0d live naks, %0d acks ignored, %0d pass-through compares",
             test_name, lines_in, lines_out, model.completions, model.first_sends, model.retransmissions,
             model.live_acks, model.live_naks, model.ignored_acks, fab_compares);
    $display("INFO %s: completions at least %0d cycles after their earliest cycle, %0d of them in it", test_name,
             model.cpl_margin, model.cpl_tight);
    $display("INFO %s: %0d completions bounded by their latest cycle (%0d with unsent lines, %0d in failed groups), at least %0d cycles before it, %0d of them in it",
             test_name, model.late_checked, model.late_unsent, model.late_failed, model.late_margin, model.late_tight);
    if (model.completions == 0) fail("no completion seen");
    if (fab_compares == 0) fail("pass-through never checked");
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %s with %0d errors", test_name, errors);
    $finish;
  endtask

  // Every piece of bench state starts from a known value, whatever the simulator fills in.
  function automatic void clear_bench_state();
    known_data[0] = '0;
    known_data[1] = '1;
    for (int k = 0; k < 32; k++) known_data[2][8*k +: 8] = 8'(k);
    for (int k = 0; k < 32; k++) known_data[3][8*k +: 8] = 8'(31 - k);
    known_crc[0] = 32'h8A91_36AA;
    known_crc[1] = 32'h62A8_AB43;
    known_crc[2] = 32'h46DD_794E;
    known_crc[3] = 32'h113F_DB5C;
    for (int i = 0; i < 4; i++) begin
      beat_index[i]    = 0;
      beat_data[i]     = '0;
      line_tag[i]      = 0;
      line_grp[i]      = 0;
      line_seq[i]      = 0;
      line_crc[i]      = '0;
      line_retry[i]    = 0;
      line_present[i]  = 0;
      prev_valid[i]    = 0;
      prev_transfer[i] = 0;
      prev_payload[i]  = '0;
      prev_flags[i]    = '0;
      stall_total[i]   = 0;
      for (int k = 0; k < 1024; k++) stall_history[i][k] = 0;
    end
    for (int g = 0; g < 64; g++) begin
      for (int k = 0; k < 4; k++) begin
        cpl_status_count[g][k] = 0;
        link_use[g][k]         = 0;
      end
    end
    prev_cpl_valid     = 0;
    prev_cpl_handshake = 0;
    prev_cpl_data      = '0;
    prev_judged        = 0;
    next_wr_tvalid     = 1'b0;
    next_wr_tdata      = '0;
    next_wr_tuser      = '0;
    next_wr_tlast      = 1'b0;
    next_cpl_ready     = 1'b0;
    next_lnk_ready     = '0;
    next_ack_valid     = '0;
    next_ack_nak       = '0;
    next_ack_tag       = '0;
    next_ack_grp       = '0;
    next_ack_seq       = '0;
    fab_north          = '0;
    fab_south          = '0;
    intake_head.group  = 0;
    intake_head.data   = '0;
    intake_head.last   = 0;
  endfunction

  function automatic void reset_knobs();
    default_policy     = POLICY_RANDOM;
    nak_pct            = 0;
    drop_pct           = 0;
    bad_budget         = 0;
    dup_pct            = 0;
    stale_pct          = 0;
    forge_pct          = 0;
    cross_pct          = 0;
    cross_mode         = CROSS_SAME;
    nak_after_ack_pct  = 0;
    ack_after_nak_pct  = 0;
    intake_gap_pct     = 0;
    traffic_long_pct   = 0;
    traffic_interleave = 0;
    hold_groups        = '0;
    for (int i = 0; i < 4; i++) begin
      link_ready_pct[i] = 100;
      link_hold[i]      = 0;
    end
    cpl_ready_pct = 100;
    cpl_hold      = 0;
  endfunction

  function automatic void set_traffic_groups(int first, int count);
    traffic_groups.delete();
    for (int g = first; g < first + count && g < groups; g++) traffic_groups.push_back(g);
  endfunction

  // Line of a group that the next queued line will become
  function automatic int next_key(int group);
    int queued;
    queued = 0;
    foreach (intake_queue[k]) if (intake_queue[k].group == group) queued++;
    if (intake_presenting && intake_head.group == group) queued++;
    return model.key(group, model.group_state[group].next_seq + queued);
  endfunction

  // ============================================================================
  // Scripted lines
  // ============================================================================

  // Queues one line whose peer answers its first three sends as given
  function automatic int scripted_line(int group, bit last, int kind0, int delay0, int kind1, int delay1, int copy1,
                                       int kind2, int delay2);
    script_t      script;
    intake_line_t item;
    int           key;
    key          = next_key(group);
    script.kind      = '{kind0, kind1, kind2};
    script.delay     = '{delay0, delay1, delay2};
    script.copy      = '{0, copy1, 0};
    script.ack_after = '{0, 0, 0};
    line_script[key] = script;
    line_policy[key] = POLICY_SCRIPT;
    item.group = group;
    item.data  = random_line();
    item.last  = last;
    intake_queue.push_back(item);
    return key;
  endfunction

  // A retransmission count of -1 means that the line must never be sent.
  function automatic void expect_line(string name, int key, int retransmissions, int status);
    rce_line line;
    string   where;
    where = $sformatf("%s: group %0d seq %0d", name, key >> 16, key & 16'hFFFF);
    if (!model.by_key.exists(key)) begin
      fail($sformatf("%s was never taken", where));
      return;
    end
    line = model.by_key[key];
    if (retransmissions < 0 && line.sent) fail($sformatf("%s was sent on link %0d", where, line.link));
    if (retransmissions >= 0 && !line.sent) fail($sformatf("%s was never sent", where));
    if (retransmissions >= 0 && line.retx_count != retransmissions) begin
      fail($sformatf("%s was sent again %0d times, expected %0d", where, line.retx_count, retransmissions));
    end
    if (!write_status.exists(key)) fail($sformatf("%s has no completion", where));
    else if (write_status[key] != status) begin
      fail($sformatf("%s completed with status %02b, expected %02b", where, write_status[key], 2'(status)));
    end
  endfunction

  function automatic bit line_done(int key);
    return model.by_key.exists(key) && model.by_key[key].completed;
  endfunction

  task automatic expect_not_failed(string name, int first, int count);
    gstat_t status;
    for (int g = first; g < first + count; g++) begin
      read_gstat(g, status);
      if (status.failed) fail($sformatf("%s: group %0d failed", name, g));
    end
  endtask

  task automatic clear_groups(int first, int count);
    for (int g = first; g < first + count; g++) begin
      reg_write(REG_GCLEAR, g);
      model.clear_confirmed(g, cycle);
    end
  endtask

  // ============================================================================
  // Workload
  // ============================================================================

  task automatic test_workload();
    int  in_start;
    int  out_start;
    real rate;
    watchdog_cycles = 30000;
    start_up(0);
    set_timing(3, 12, 16);
    set_groups(0, 8, 512);

    // steady traffic while the remaining groups are configured
    ack_delay_min = 24;
    ack_delay_max = 24;
    set_traffic_groups(0, 8);
    traffic_on = 1;
    set_groups(8, groups - 8, 512);
    wait_cycles(200);

    in_start  = lines_in;
    out_start = lines_out;
    wait_cycles(2000);
    rate = 100.0 * ((lines_in - in_start < lines_out - out_start) ? lines_in - in_start : lines_out - out_start) / 2000.0;
    $display("FIGURE line_rate_pct %0.2f", rate);
    if (rate < 99.5) fail($sformatf("line rate %0.2f%% below 99.5%%", rate));

    // peak with every group, acks every cycle and naks forcing retransmission
    set_traffic_groups(0, groups);
    traffic_max_length = 16;
    ack_delay_min = 8;
    ack_delay_max = 40;
    nak_pct       = 6;
    bad_budget    = 1;
    pt_mode       = 1;
    wait_cycles(100);
    $display("FIGURE peak_start_ns %0.1f", $realtime);
    wait_cycles(2500);
    $display("FIGURE peak_end_ns %0.1f", $realtime);
    pt_mode = 0;
    wait_quiet(4000);
    if (model.retransmissions == 0) fail("peak workload forced no retransmission");
    check_idle(0, 4);
  endtask

  // ============================================================================
  // Latency
  // ============================================================================

  task automatic test_latency();
    watchdog_cycles = 8000;
    start_up(0);
    set_timing(3, 12, 16);
    set_group(0, 1, 8, 4'b0001);
    set_group(1, 1, 8, 4'b0010);
    set_group(2, 1, 8, 4'b0100);
    set_group(3, 1, 8, 4'b1000);
    set_group(4, 1, 8, 4'b0000);
    ack_delay_min = 6;
    ack_delay_max = 6;
    latency_sampling = 1;
    for (int k = 0; k < 24; k++) begin
      intake_line_t item;
      item.group = k % 5;
      item.data  = (k < 4) ? known_data[k] : random_line();
      item.last  = 1;
      intake_queue.push_back(item);
      wait_cycles(40);
    end
    wait_quiet(2000);
    latency_sampling = 0;
    $display("FIGURE first_beat_cycles %0d", latency_max);
    if (latency_samples != 24) fail($sformatf("%0d latency samples, expected 24", latency_samples));
    if (latency_max > 10) fail($sformatf("first beat %0d cycles after the intake handshake, limit 10", latency_max));
    if (known_answers_seen < 4) fail("known-answer lines not all seen on the links");
    check_idle(0, 5);
  endtask

  // ============================================================================
  // Resets
  // ============================================================================

  // Acks the peer would still send for lines from before a core reset
  response_t replay_list[$];

  task automatic resets_core_long();
    logic [31:0] data;
    logic [27:0] word1;
    bit          slverr;
    gstat_t      status;
    longint      release_edge;

    // in mid-traffic, with acks still on their way
    ack_delay_min = 60;
    ack_delay_max = 100;
    set_traffic_groups(0, 8);
    traffic_on = 1;
    wait_cycles(400);
    replay_list = stale_pool;
    word1 = model.group_state[1].word;
    @(negedge clk);
    core_reset_assert();
    traffic_on = 0;
    intake_queue.delete();
    #45.0;

    // APB side during the reset
    reg_expect(REG_ID, ID_VALUE, '1);
    reg_expect(REG_STATUS, 32'h1, 32'h1);
    reg_expect(REG_DRAIN, 32'h8000_0008, 32'h8000_FFFF);
    reg_expect_error(0, REG_ENGINE, '0);
    reg_expect_error(1, REG_GCFG + 4, 32'h0FFF_FFFF);
    reg_expect_error(0, REG_GSTAT, '0);
    core_reset_release();

    // old acks replayed inside the drain
    while (core_high_edges < 3) @(posedge clk);
    release_edge = cycle;
    foreach (replay_list[k]) begin
      response_t item = replay_list[k];
      item.due = cycle + 4 + k;
      item.era = model.era;
      if (item.due < cycle + 16 * drain_units - 12) schedule(k % 4, item, 1);
    end
    queue_write(0, 2);
    while (first_ready_cycle == 0 && cycle <= release_edge + 16 * drain_units + 200) @(posedge clk);
    if (first_ready_cycle == 0 || first_ready_cycle > release_edge + 16 * drain_units + 24) begin
      fail($sformatf("wr_tready not back %0d cycles after core reset (drain %0d cycles)", cycle - release_edge,
                     16 * drain_units));
    end
    wait_quiet(1000);
    reg_expect(REG_STATUS, 32'h0, 32'h1);
    read_gstat(0, status);
    if (status.enabled || status.next_seq != model.group_state[0].next_seq) begin
      fail($sformatf("GSTAT[0] after core reset: enabled %0b next seq %0d, expected disabled and %0d", status.enabled,
                     status.next_seq, model.group_state[0].next_seq));
    end
    reg_expect(REG_GCFG + 4, {4'd0, word1}, 32'hFFFF_FFFF);
    if (cpl_status_count[0][2] == 0) fail("lines to a group after core reset were not reported unsent");
    set_groups(0, 8, 512);
  endtask

  task automatic resets_core_minimum();
    logic [31:0] data;
    bit          slverr;
    bit          aborted;
    logic [27:0] word1;

    ack_delay_min = 20;
    ack_delay_max = 60;
    set_traffic_groups(0, 8);
    traffic_on = 1;
    wait_cycles(300);
    word1 = model.group_state[1].word;
    @(negedge clk);
    traffic_on = 0;
    core_reset_pulse(40.0);

    // access in the first APB cycle after the reset ends
    apb_access(0, REG_GCFG + 4, '0, data, slverr, aborted);
    if (!slverr && data != {4'd0, word1}) begin
      fail($sformatf("GCFG[1] read just after core reset returned 0x%08h, expected 0x%08h or pslverr", data, word1));
    end
    wait_quiet(2000);
    set_groups(0, 8, 512);
  endtask

  task automatic resets_apb_alone();
    logic [31:0] data;
    bit          slverr;
    bit          aborted;
    int          completions_before;

    ack_delay_min = 10;
    ack_delay_max = 40;
    set_traffic_groups(0, 8);
    traffic_on = 1;
    wait_cycles(200);
    completions_before = model.completions;
    @(negedge apb_clk);
    #2.0;
    apb_reset_assert();
    #40.0;
    apb_reset_release();

    // access held from the first cycle after the reset ends
    apb_access(0, REG_ID, '0, data, slverr, aborted);
    if (slverr || data != ID_VALUE) fail($sformatf("ID read right after APB reset returned 0x%08h", data));
    reg_expect(REG_GCFG + 8, {4'd0, model.group_state[2].word}, '1);
    reg_expect(REG_DRAIN, 32'h0, '1);
    reg_expect(REG_RETRY, 32'h3, '1);
    reg_expect(REG_TIMEOUT, 32'h0000_100C, '1);
    if (model.completions == completions_before) fail("no completion while the APB side was in reset");

    // access started while the APB side is held in reset
    fork
      begin
        @(negedge apb_clk);
        apb_reset_assert();
        #40.0;
        apb_reset_release();
      end
      begin
        @(posedge apb_clk);
        apb_keep_through_reset = 1;
        apb_access(0, REG_ID, '0, data, slverr, aborted);
        apb_keep_through_reset = 0;
        if (slverr || aborted || data != ID_VALUE) fail("ID read held through APB reset did not end correctly");
      end
    join
    reg_write(REG_DRAIN, 8);
    wait_quiet(2000);
  endtask

  task automatic resets_fabric_alone();
    set_traffic_groups(0, 4);
    traffic_on = 1;
    pt_mode = 0;
    wait_cycles(100);
    @(negedge fab_clk);
    #0.3;
    fab_rst_n = 1'b0;
    #4.0;
    fab_rst_n = 1'b1;
    wait_cycles(50);
    @(negedge fab_clk);
    fab_rst_n = 1'b0;
    #($urandom_range(4000, 9000) / 1000.0);
    fab_rst_n = 1'b1;
    wait_quiet(2000);
  endtask

  // A joint reset leaves DRAIN unwritten, so the intake stays off until it is written.
  task automatic resets_joint();
    logic [31:0] data;
    longint      write_cycle;

    set_traffic_groups(0, 8);
    traffic_on = 1;
    wait_cycles(200);
    @(negedge apb_clk);
    core_reset_assert();
    apb_reset_assert();
    fab_rst_n = 1'b0;
    traffic_on = 0;
    intake_queue.delete();
    #40.0;
    fab_rst_n = 1'b1;
    apb_reset_release();
    core_reset_release();
    queue_write(1, 1);
    wait_cycles(400);
    reg_expect(REG_DRAIN, 32'h0, '1);
    reg_expect(REG_ENGINE, 32'h400, 32'h400);
    if (first_ready_cycle != 0) fail("intake opened before DRAIN was written after a joint reset");
    reg_write(REG_DRAIN, 2);
    write_cycle = apb_end_cycle;
    while (first_ready_cycle == 0 && cycle <= write_cycle + 300) @(posedge clk);
    if (first_ready_cycle == 0 || first_ready_cycle > write_cycle + 32 + 30) begin
      fail($sformatf("wr_tready not back %0d cycles after DRAIN was written", cycle - write_cycle));
    end
    wait_quiet(1000);

    // APB reset, then core reset: the drain again waits for DRAIN
    @(negedge apb_clk);
    apb_reset_assert();
    #40.0;
    apb_reset_release();
    #35.0;
    core_reset_pulse(40.0);
    queue_write(2, 1);
    wait_cycles(300);
    if (first_ready_cycle != 0) fail("intake opened before DRAIN was written after an APB then core reset");
    reg_write(REG_DRAIN, 3);
    wait_quiet(1000);

    // core reset, then APB reset inside the core reset
    core_reset_assert();
    #20.0;
    apb_reset_assert();
    #40.0;
    core_reset_release();
    #10.0;
    apb_reset_release();
    queue_write(3, 1);
    wait_cycles(200);
    if (first_ready_cycle != 0) fail("intake opened before DRAIN was written after overlapping resets");
    reg_write(REG_DRAIN, 8);
    wait_quiet(1000);
  endtask

  // A core reset in each cycle of an APB-to-core transfer
  task automatic resets_transfer_sweep();
    logic [31:0] data;
    logic [27:0] old_word;
    logic [27:0] new_word;
    bit          slverr;
    bit          aborted;

    for (int offset = 0; offset < 48; offset += 2) begin
      bit write_access = (offset % 4) == 0;
      set_group(2, 1, 64, 4'd0);
      old_word = model.group_state[2].word;
      new_word = settings_word(1, 32, 4'b0101, 14'(offset));
      fork
        begin
          if (write_access) begin
            model.settings_write_begin(2, new_word);
            apb_access(1, REG_GCFG + 8, {4'd0, new_word}, data, slverr, aborted);
          end else begin
            apb_access(0, REG_GCFG + 8, '0, data, slverr, aborted);
            if (!slverr && !aborted && data != {4'd0, old_word}) begin
              fail($sformatf("GCFG[2] read cut by core reset returned 0x%08h, expected 0x%08h", data, old_word));
            end
          end
        end
        begin
          @(negedge apb_clk);
          repeat (offset) @(posedge clk);
          #0.1;
          core_reset_pulse(40.0);
        end
      join
      wait_core_visible();
      reg_read(REG_GCFG + 8, data);
      if (write_access) begin
        if (data[27:0] != old_word && data[27:0] != new_word) begin
          fail($sformatf("GCFG[2] holds 0x%07h after a write cut by core reset, expected 0x%07h or 0x%07h",
                         data[27:0], old_word, new_word));
        end
        if (!slverr && !aborted && data[27:0] != new_word) fail("a write that ended without pslverr did not land");
        model.settings_write_unknown(2);
      end
    end

    // APB reset in each cycle of a transfer: the next access gets its own answer
    set_group(3, 1, 100, 4'b0011);
    set_group(4, 1, 200, 4'b1100);
    for (int step = 0; step < 18; step++) begin
      fork
        begin
          if (step % 2 == 0) apb_access(0, REG_GCFG + 12, '0, data, slverr, aborted);
          else begin
            model.settings_write_begin(3, model.group_state[3].word);
            apb_access(1, REG_GCFG + 12, {4'd0, model.group_state[3].word}, data, slverr, aborted);
          end
        end
        begin
          @(negedge apb_clk);
          #(10.0 * (step / 3) + 3.3 * (step % 3));
          apb_reset_assert();
          #40.0;
          apb_reset_release();
        end
      join
      reg_expect(REG_GCFG + 16, {4'd0, model.group_state[4].word}, '1);
      reg_expect(REG_GCFG + 12, {4'd0, model.group_state[3].word}, '1);
      if (step % 2 == 1) model.settings_write_commit(3, model.group_state[3].word);
    end
    reg_write(REG_DRAIN, 8);
  endtask

  // Acks from before a joint reset, replayed while the intake waits for DRAIN
  // and through the drain. The journal starts empty both times, so the new
  // lines take the old lines' slots and sequence numbers again.
  task automatic resets_joint_replay();
    response_t old_acks[$];
    int        old_tags[int];
    int        keys[$];
    int        matched;
    longint    start;
    longint    drain_end;

    set_group(20, 1, 512, 4'd0);
    hold_groups[20] = 1;
    for (int k = 0; k < 20; k++) queue_write(20, 1);
    start = cycle;
    while (held.size() < 20 && cycle < start + 1000) @(posedge clk);
    if (held.size() != 20) fail($sformatf("%0d of 20 lines answered before the joint reset", held.size()));
    old_acks = held;
    held.delete();
    hold_groups = '0;
    foreach (old_acks[k]) old_tags[old_acks[k].seq] = old_acks[k].tag;

    @(negedge apb_clk);
    core_reset_assert();
    apb_reset_assert();
    #40.0;
    apb_reset_release();
    core_reset_release();
    wait_core_visible();
    set_group(20, 1, 512, 4'd0);
    for (int k = 0; k < 20; k++) begin
      keys.push_back(next_key(20));
      queue_write(20, 1);
    end

    // old acks while DRAIN is unwritten
    for (int round = 0; round < 3; round++) begin
      foreach (old_acks[k]) begin
        response_t item = old_acks[k];
        item.due = cycle + 2 + k;
        item.era = model.era;
        schedule(k % 4, item, 1);
      end
      wait_cycles(80);
    end
    if (first_ready_cycle != 0) fail("intake opened before DRAIN was written after a joint reset");

    // old acks through the drain, new acks well after it
    ack_delay_min = 60;
    ack_delay_max = 60;
    reg_write(REG_DRAIN, 6);
    drain_end = cycle + 96;
    for (int round = 0; round < 4; round++) begin
      foreach (old_acks[k]) begin
        response_t item = old_acks[k];
        item.due = cycle + 2 + k;
        item.era = model.era;
        if (item.due < drain_end - 12) schedule(k % 4, item, 1);
      end
      wait_cycles(20);
    end
    wait_quiet(2000);
    matched = 0;
    foreach (keys[k]) begin
      expect_line("acks replayed after a joint reset", keys[k], 0, 0);
      if (model.by_key.exists(keys[k]) && old_tags.exists(k) && model.by_key[keys[k]].tag == old_tags[k]) matched++;
    end
    $display("INFO resets: %0d of 20 new lines took the slot and sequence number of a replayed ack", matched);
    if (matched == 0) fail("no new line took the slot of a replayed ack after the joint reset");
    reg_write(REG_DRAIN, 8);
  endtask

  // ----------------------------------------------------------------------------
  // Resets at their minimum lengths
  // ----------------------------------------------------------------------------

  function automatic int error_completions(int first, int count);
    int total;
    total = 0;
    for (int g = first; g < first + count; g++) begin
      total += cpl_status_count[g][1] + cpl_status_count[g][2] + cpl_status_count[g][3];
    end
    return total;
  endfunction

  // Each reset held for exactly its minimum (Specification section 6.3), alone
  // or all three together, in mid-traffic or in the first cycle after its
  // domain's traffic ends: the intake's last handshake for the core, the end
  // of a core-register access for APB, and the last new pass-through word for
  // the fabric. A reset that leaves the core running must lose, repeat or fail
  // no line.
  task automatic resets_at_minimum(input bit core, input bit apb, input bit fabric, input bit after_traffic);
    string       name;
    logic [31:0] data;
    bit          slverr;
    bit          aborted;
    int          errors_before;
    int          retx_before;
    int          compares_before;
    int          lines_target;
    longint      ready_from;

    name = "";
    if (core) name = {name, "core "};
    if (apb) name = {name, "APB "};
    if (fabric) name = {name, "fabric "};
    if (after_traffic) name = {name, "reset after traffic"};
    else name = {name, "reset in mid-traffic"};
    ack_delay_min   = 20;
    ack_delay_max   = 60;
    retx_before     = model.retransmissions;
    errors_before   = error_completions(0, 8);
    compares_before = fab_compares;
    set_traffic_groups(0, 8);
    traffic_on = 1;
    wait_cycles(200);

    // the moment
    if (after_traffic && core) begin
      traffic_on   = 0;
      lines_target = lines_in + intake_queue.size() + intake_presenting;
      do begin
        @(posedge clk);
        #0.3;
      end while (lines_in < lines_target);
    end else if (after_traffic && apb) begin
      reg_read(REG_GSTAT + 8, data);
      #2.0;
    end else if (after_traffic) begin
      @(posedge fab_clk);
      pt_mode = 2;
      #0.3;
    end else begin
      @(posedge clk);
      #0.3;
    end

    // 40 ns for rst_n and apb_rst_n, four periods for fab_rst_n
    if (core) begin
      traffic_on = 0;
      core_reset_assert();
    end
    if (apb) apb_reset_assert();
    if (fabric) fab_rst_n = 1'b0;
    #4.0;
    if (fabric) fab_rst_n = 1'b1;
    if (core || apb) #36.0;
    if (apb) apb_reset_release();
    if (core) core_reset_release();

    // a line offered and an access started in the first cycle after the end
    queue_write(1, 2);
    apb_access(0, REG_GSTAT + 4, '0, data, slverr, aborted);
    if (!core && (slverr || aborted)) fail($sformatf("%s: GSTAT[1] read right after it ended with an error", name));
    if (core && (aborted || (!slverr && (data[15:0] != 0 || data[25:16] != 0 || data[27])))) begin
      fail($sformatf("%s: GSTAT[1] read right after it returned 0x%08h, expected pslverr or an empty disabled group",
                     name, data));
    end

    if (apb) begin
      reg_expect(REG_DRAIN, 32'h0, '1);
      reg_expect(REG_RETRY, 32'h3, '1);
      reg_expect(REG_TIMEOUT, 32'h0000_100C, '1);
    end
    if (core) wait_core_visible();
    if (apb) reg_write(REG_DRAIN, 8);

    // intake back one drain after the core reset, or after the DRAIN write
    if (core) begin
      ready_from = apb ? apb_end_cycle : core_release_cycle;
      while (first_ready_cycle == 0 && cycle <= ready_from + 16 * drain_units + 200) @(posedge clk);
      if (first_ready_cycle == 0 || first_ready_cycle > ready_from + 16 * drain_units + 30) begin
        fail($sformatf("%s: wr_tready not back %0d cycles after the drain could start (drain %0d cycles)", name,
                       cycle - ready_from, 16 * drain_units));
      end
      set_groups(0, 8, 512);
    end

    traffic_on = 1;
    wait_cycles(200);
    pt_mode = 0;
    wait_quiet(3000);
    if (!core && model.retransmissions != retx_before) begin
      fail($sformatf("%s: %0d lines sent again with the core running", name, model.retransmissions - retx_before));
    end
    if (!core && error_completions(0, 8) != errors_before) fail($sformatf("%s: completions with error status", name));
    if (fabric && fab_compares == compares_before) fail($sformatf("%s: pass-through not checked", name));
  endtask

  // ----------------------------------------------------------------------------
  // Settings across resets
  // ----------------------------------------------------------------------------

  // A line whose first send went unanswered is marked no earlier than
  // TIMEOUT x 2^EPOCH_SHIFT - 1 and no later than (TIMEOUT + 26) x
  // 2^EPOCH_SHIFT cycles after beat 0 (Interface section 6). The resend
  // follows once the engine has taken the line, read it after at most 22
  // cycles of waiting, recomputed its CRC and found its framer free, which is
  // about 40 cycles. The caller allows 64 for each pass of the engine.
  task automatic expect_timeout_resend(input string name, input int key, input int engine_cycles);
    rce_line line;
    longint  start;
    int      earliest;
    int      latest;
    int      gap;

    while (!(model.by_key.exists(key) && model.by_key[key].sent)) @(posedge clk);
    line     = model.by_key[key];
    start    = line.send_present[0];
    earliest = (model.timeout_epochs << model.epoch_shift) - 1;
    latest   = ((model.timeout_epochs + 26) << model.epoch_shift) + engine_cycles;
    while (line.send_present.size() < 2 && cycle <= start + latest + 8) @(posedge clk);
    if (line.send_present.size() < 2) begin
      fail($sformatf("%s: group %0d seq %0d not sent again within %0d cycles of beat 0 (TIMEOUT %0d, EPOCH_SHIFT %0d)",
                     name, line.group, line.seq, latest, model.timeout_epochs, model.epoch_shift));
      return;
    end
    gap = line.send_present[1] - start;
    $display("INFO %s: %s: group %0d seq %0d sent again %0d cycles after beat 0 (bounds %0d to %0d)", test_name,
             name, line.group, line.seq, gap, earliest, latest);
    if (gap < earliest || gap > latest) begin
      fail($sformatf("%s: group %0d seq %0d sent again %0d cycles after beat 0, outside %0d to %0d", name, line.group,
                     line.seq, gap, earliest, latest));
    end
  endtask

  // A line nakked on every send goes out twice at RETRY 1 and fails its group,
  // and a line whose first send is lost is sent again once.
  task automatic expect_kept_settings(input string name, input int nak_key, input int lost_key);
    longint start;
    start = cycle;
    expect_timeout_resend(name, lost_key, 64);
    while (!(line_done(nak_key) && line_done(lost_key)) && cycle < start + 20000) @(posedge clk);
    if (model.by_key.exists(nak_key) && model.by_key[nak_key].retx_count != 1) begin
      fail($sformatf("%s: nakked line sent again %0d times, expected once under RETRY 1", name,
                     model.by_key[nak_key].retx_count));
    end
    expect_line(name, nak_key, 1, 1);
    expect_line(name, lost_key, 1, 0);
  endtask

  // An APB reset alone returns DRAIN, RETRY and TIMEOUT to their reset values
  // as read, while the core keeps the values written before it until its own
  // next reset (Specification section 6.3). A core reset keeps them as well,
  // since the APB registers hold them through it.
  task automatic resets_kept_settings();
    int nak_key;
    int lost_key;

    set_timing(1, 9, 1);
    set_groups(0, 8, 512);
    ack_delay_min = 20;
    ack_delay_max = 60;
    set_traffic_groups(0, 4);
    traffic_on = 1;
    wait_cycles(100);

    // both lines sent before the APB reset, the naks answered after it
    nak_key  = scripted_line(5, 1, ANSWER_NAK, 300, ANSWER_NAK, 20, 0, ANSWER_NAK, 20);
    lost_key = scripted_line(6, 1, ANSWER_NONE, 0, ANSWER_ACK, 20, 0, ANSWER_ACK, 20);
    while (!(model.by_key.exists(nak_key) && model.by_key[nak_key].sent && model.by_key.exists(lost_key) &&
             model.by_key[lost_key].sent)) @(posedge clk);
    wait_cycles(50);
    @(negedge apb_clk);
    #2.0;
    apb_reset_assert();
    #40.0;
    apb_reset_release();
    reg_expect(REG_DRAIN, 32'h0, '1);
    reg_expect(REG_RETRY, 32'h3, '1);
    reg_expect(REG_TIMEOUT, 32'h0000_100C, '1);
    expect_kept_settings("lines in flight at an APB reset", nak_key, lost_key);

    // lines taken after the APB reset
    nak_key  = scripted_line(7, 1, ANSWER_NAK, 20, ANSWER_NAK, 20, 0, ANSWER_NAK, 20);
    lost_key = scripted_line(4, 1, ANSWER_NONE, 0, ANSWER_ACK, 20, 0, ANSWER_ACK, 20);
    expect_kept_settings("lines taken after an APB reset", nak_key, lost_key);
    wait_quiet(3000);
    clear_groups(5, 1);
    clear_groups(7, 1);
    reg_write(REG_DRAIN, 8);

    // a core reset alone
    set_timing(1, 9, 1);
    core_reset_pulse(40.0);
    wait_core_visible();
    while (first_ready_cycle == 0 && cycle <= core_release_cycle + 16 * drain_units + 200) @(posedge clk);
    set_groups(0, 8, 512);
    nak_key  = scripted_line(5, 1, ANSWER_NAK, 20, ANSWER_NAK, 20, 0, ANSWER_NAK, 20);
    lost_key = scripted_line(6, 1, ANSWER_NONE, 0, ANSWER_ACK, 20, 0, ANSWER_ACK, 20);
    expect_kept_settings("lines after a core reset", nak_key, lost_key);
    wait_quiet(3000);
    clear_groups(5, 1);
    set_timing(3, 12, 16);
  endtask

  // ----------------------------------------------------------------------------
  // DRAIN lowered below the drain count
  // ----------------------------------------------------------------------------

  // DRAIN is written with lines offered throughout, either some cycles into
  // the drain or that many cycles into a core reset, in which case the write
  // reaches the core after the reset's own copy. Either value may end the
  // drain, so the intake must be open by the end of the drain counted with the
  // old value. With DRAIN unchanged the open intake is seen 16 x DRAIN + 6
  // cycles after the release edge. Lost synchronizer samples can start the
  // drain up to ten cycles later, which the check allows.
  task automatic resets_drain_lowered(input int old_units, input int new_units, input bit in_reset,
                                      input real reset_ns, input int write_after);
    string  name;
    real    reset_start;
    longint latest;

    name = $sformatf("DRAIN %0d to %0d, written %0d cycles into the ", old_units, new_units, write_after);
    if (in_reset) name = {name, "core reset"};
    else name = {name, "drain"};
    ack_delay_min = 16;
    ack_delay_max = 40;
    reg_write(REG_DRAIN, old_units);

    // core reset, with the write inside it when asked
    @(negedge clk);
    reset_start = $realtime;
    core_reset_assert();
    if (in_reset) begin
      wait_cycles(write_after);
      reg_write(REG_DRAIN, new_units);
    end
    #(reset_ns - ($realtime - reset_start));
    core_reset_release();
    while (core_high_edges < 3) @(posedge clk);
    latest = core_release_cycle + 16 * old_units + 16;
    queue_write(0, 4);
    queue_write(0, 4);

    // write inside the drain, after group 0 and ENGINE when there is time
    if (!in_reset) begin
      if (write_after > 200) begin
        set_group(0, 1, 512, 4'd0);
        reg_expect(REG_ENGINE, 32'h400, 32'h400);
      end
      while (cycle < core_release_cycle + write_after) @(posedge clk);
      reg_write(REG_DRAIN, new_units);
    end

    while (first_ready_cycle == 0 && cycle <= latest) @(posedge clk);
    if (first_ready_cycle != 0 && first_ready_cycle <= latest) begin
      $display("INFO resets: %s: intake open %0d cycles after the release edge", name,
               first_ready_cycle - core_release_cycle);
      reg_expect(REG_ENGINE, 32'h0, 32'h400);
      wait_quiet(2000);
    end else begin
      fail($sformatf("%s: wr_tready still low %0d cycles after the release edge with lines offered (bound %0d)", name,
                     cycle - core_release_cycle, latest - core_release_cycle));

      // A drain left to wait for its counter to wrap is ended by another reset.
      reg_expect(REG_ENGINE, 32'h400, 32'h400);
      core_reset_pulse(40.0);
      wait_core_visible();
      while (first_ready_cycle == 0 && cycle <= core_release_cycle + 16 * drain_units + 200) @(posedge clk);
    end
    reg_write(REG_DRAIN, 8);
  endtask

  task automatic test_resets();
    watchdog_cycles = 60000;
    start_up(1);
    reg_write(REG_DRAIN, 8);
    resets_joint_replay();
    set_groups(0, 8, 512);

    resets_core_long();
    resets_core_minimum();
    resets_apb_alone();
    resets_fabric_alone();
    resets_joint();
    set_groups(0, 8, 512);
    resets_transfer_sweep();
    set_groups(0, 8, 512);
    for (int moment = 0; moment < 2; moment++) begin
      resets_at_minimum(1, 0, 0, moment);
      resets_at_minimum(0, 1, 0, moment);
      resets_at_minimum(0, 0, 1, moment);
      resets_at_minimum(1, 1, 1, moment);
    end
    resets_kept_settings();
    resets_drain_lowered(200, 4, 0, 50.0, 500);
    resets_drain_lowered(6, 0, 0, 50.0, 40);
    resets_drain_lowered(20, 1, 1, 2000.0, 300);

    // traffic again after everything
    set_groups(0, 8, 512);
    set_traffic_groups(0, 8);
    traffic_on = 1;
    wait_cycles(300);
    wait_quiet(2000);
    check_idle(0, 4);
  endtask

  // ============================================================================
  // Retransmission
  // ============================================================================

  // Every group is disabled after reset, so these lines retire unsent. A slot
  // marked written after it was freed would time out during the idle wait.
  task automatic retx_unsent_everywhere();
    for (int g = 0; g < groups; g++) queue_write(g, 1 + g % 3);
    wait_quiet(3000);
    for (int g = 0; g < groups; g++) begin
      if (cpl_status_count[g][2] != 1) fail($sformatf("group %0d: write after reset not reported unsent", g));
    end
    wait_cycles(1800);
  endtask

  // Each group fails once, takes a write while failed, and is cleared.
  task automatic retx_fail_everywhere();
    int unsent_before[64];
    int failed_before[64];
    set_timing(1, 9, 1);
    set_groups(0, groups, 512);
    for (int g = 0; g < groups; g++) begin
      failed_before[g] = cpl_status_count[g][1];
      line_policy[next_key(g)] = POLICY_NAK_ALWAYS;
      queue_write(g, 2);
    end
    wait_quiet(6000);
    for (int g = 0; g < groups; g++) begin
      if (cpl_status_count[g][1] != failed_before[g] + 1) fail($sformatf("group %0d did not fail its write", g));
      unsent_before[g] = cpl_status_count[g][2];
      queue_write(g, 1);
    end
    wait_quiet(3000);
    for (int g = 0; g < groups; g++) begin
      if (cpl_status_count[g][2] != unsent_before[g] + 1) fail($sformatf("failed group %0d sent a new line", g));
      reg_write(REG_GCLEAR, g);
      model.clear_confirmed(g, cycle);
      queue_write(g, 1);
    end
    wait_quiet(3000);
    set_timing(2, 9, 1);
  endtask

  // ----------------------------------------------------------------------------
  // Protocol-model cases
  // ----------------------------------------------------------------------------

  // A write whose first line retired unsent or failed reports it, even when
  // its last line was acknowledged.
  task automatic retx_case_write_errors();
    gstat_t status;
    int     first_key;
    int     last_key;

    set_timing(1, 9, 1);
    set_group(3, 0, 512, 4'd0);
    set_group(5, 1, 512, 4'd0);
    first_key = scripted_line(3, 0, ANSWER_ACK, 4, ANSWER_ACK, 4, 0, ANSWER_ACK, 4);
    while (!model.by_key.exists(first_key)) @(posedge clk);
    do read_gstat(3, status); while (status.outstanding != 0 && cycle < watchdog_cycles);
    set_group(3, 1, 512, 4'd0);
    last_key = scripted_line(3, 1, ANSWER_ACK, 4, ANSWER_ACK, 4, 0, ANSWER_ACK, 4);
    wait_quiet(1000);
    expect_line("unsent line in a write", first_key, -1, 2);
    expect_line("unsent line in a write", last_key, 0, 2);

    first_key = scripted_line(5, 0, ANSWER_NONE, 0, ANSWER_NAK, 8, 0, ANSWER_ACK, 4);
    poll_failed(5, 1, 4000);
    do read_gstat(5, status); while (status.outstanding != 0 && cycle < watchdog_cycles);
    group_clear(5);
    poll_failed(5, 0, 1000);
    last_key = scripted_line(5, 1, ANSWER_ACK, 4, ANSWER_ACK, 4, 0, ANSWER_ACK, 4);
    wait_quiet(1000);
    expect_line("failed line in a write", first_key, 1, 1);
    expect_line("failed line in a write", last_key, 0, 1);
  endtask

  // A disabled group's line held behind a line that keeps timing out, and a
  // failed group's lines held behind a full completion queue, never go out.
  task automatic retx_case_unsent_held();
    gstat_t status;
    int     held_key;
    int     unsent_key;
    int     keys[$];

    set_timing(7, 9, 1);
    set_group(4, 1, 512, 4'd0);
    hold_groups[4] = 1;
    held_key = next_key(4);
    queue_write(4, 1);
    while (!(model.by_key.exists(held_key) && model.by_key[held_key].sent)) @(posedge clk);
    set_group(4, 0, 512, 4'd0);
    unsent_key = next_key(4);
    queue_write(4, 1);
    wait_cycles(2000);
    read_gstat(4, status);
    if (status.outstanding != 2) begin
      fail($sformatf("GSTAT[4] shows %0d lines with one unanswered and one unsent, expected 2", status.outstanding));
    end
    hold_groups = '0;
    release_held(4);
    wait_quiet(1000);
    expect_line("disabled group under timeouts", unsent_key, -1, 2);
    expect_line("line resent under held acks", held_key, model.by_key[held_key].retx_count, 0);
    set_group(4, 1, 512, 4'd0);

    set_timing(1, 9, 1);
    void'(scripted_line(4, 1, ANSWER_NONE, 0, ANSWER_NAK, 4, 0, ANSWER_ACK, 4));
    poll_failed(4, 1, 4000);
    wait_quiet(1000);
    cpl_hold = 1;
    for (int k = 0; k < 12; k++) begin
      keys.push_back(next_key(4));
      queue_write(4, 1);
    end
    wait_cycles(2000);
    read_gstat(4, status);
    if (status.outstanding == 0) fail("completion backpressure did not hold the failed group's lines");
    cpl_hold = 0;
    wait_quiet(1000);
    foreach (keys[k]) expect_line("failed group behind a full completion queue", keys[k], -1, 2);
    clear_groups(4, 1);
  endtask

  // One lost first send answered by a timeout, then the resend's answers with
  // their delays swept over 0 to 40 cycles
  task automatic retx_case_resend_sweep(input int retry, input int second, input string name);
    int keys[$];
    set_timing(retry, 9, 1);
    set_groups(8, 8, 512);
    for (int delay = 0; delay <= 40; delay++) begin
      keys.push_back(scripted_line(8 + delay % 8, 1, ANSWER_NONE, 0, second, delay, 0, ANSWER_ACK, 4));
    end
    wait_quiet(6000);
    foreach (keys[k]) expect_line(name, keys[k], (second == ANSWER_NAK) ? 2 : 1, 0);
    expect_not_failed(name, 8, 8);
  endtask

  // The resend of each line is nakked, so its group fails at a retry limit of
  // 1. Lines of other groups then reuse the freed slots and are acknowledged
  // at once, so none of them may be sent again.
  task automatic retx_case_failed_reuse(input bit copies, input int offset);
    int      failed_keys[$];
    int      reuse_keys[$];
    int      failed_tags[int];
    int      reused;

    set_timing(1, 9, 1);
    set_groups(8, 24, 512);
    for (int k = 0; k < 16; k++) begin
      int delay = copies ? offset + k / 8 * 7 : offset + 2 * k;
      int copy  = copies ? 1 + k % 8 : 0;
      failed_keys.push_back(scripted_line(8 + k, 1, ANSWER_NONE, 0, ANSWER_NAK, delay, copy, ANSWER_ACK, 4));
    end
    wait_quiet(6000);
    foreach (failed_keys[k]) begin
      expect_line(copies ? "nak twice at the retry limit" : "nak at the retry limit", failed_keys[k], 1, 1);
      if (model.by_key.exists(failed_keys[k])) failed_tags[model.by_key[failed_keys[k]].tag] = 1;
    end

    for (int k = 0; k < 32; k++) begin
      reuse_keys.push_back(scripted_line(24 + k % 8, 1, ANSWER_ACK, 1, ANSWER_ACK, 1, 0, ANSWER_ACK, 1));
    end
    wait_quiet(2000);
    reused = 0;
    foreach (reuse_keys[k]) begin
      expect_line("slot reused after a failed line", reuse_keys[k], 0, 0);
      if (model.by_key.exists(reuse_keys[k]) && failed_tags.exists(model.by_key[reuse_keys[k]].tag)) reused++;
    end
    if (reused == 0) fail("no line reused the slot of a failed line");
    clear_groups(8, 16);
    for (int k = 0; k < 16; k++) begin
      reuse_keys[k] = scripted_line(8 + k, 1, ANSWER_ACK, 1, ANSWER_ACK, 1, 0, ANSWER_ACK, 1);
    end
    wait_quiet(2000);
    for (int k = 0; k < 16; k++) expect_line("group after its clear", reuse_keys[k], 0, 0);
  endtask

  // Each line is nakked on its first send and acked on the same channel some
  // cycles after the nak, with the engine idle. An ack one cycle behind the
  // nak takes effect before the engine takes the slot, so it cancels the
  // resend. At two or three cycles the ack lands in the take or during the
  // read and the resend is free. At 80 cycles the engine is done before the
  // ack, so the line is resent once. Half of the lines wait behind an older
  // line of their group that is acked late, so they can't retire while the
  // engine takes them.
  task automatic retx_case_ack_after_nak();
    int      offsets[4] = '{1, 2, 3, 80};
    int      older_key;
    int      key;
    int      resent;
    rce_line line;

    set_timing(2, 9, 1);
    for (int i = 0; i < 4; i++) set_group(8 + i, 1, 512, 4'b0001 << i);
    wait_quiet(1000);
    foreach (offsets[k]) begin
      for (int i = 0; i < 8; i++) begin
        string name;
        bit    behind;
        behind = i >= 4;
        name   = $sformatf("nak and ack %0d apart on link %0d%s", offsets[k], i % 4,
                           behind ? " behind an unacked line" : "");

        if (behind) older_key = scripted_line(8 + i % 4, 0, ANSWER_ACK, 60, ANSWER_ACK, 4, 0, ANSWER_ACK, 4);
        key = scripted_line(8 + i % 4, 1, ANSWER_NAK, 4, ANSWER_ACK, 4, 0, ANSWER_ACK, 4);
        line_script[key].ack_after[0] = offsets[k];
        wait_quiet(1000);

        if (model.by_key.exists(key) && offsets[k] != 80) begin
          line = model.by_key[key];
          if (line.nak_cycles.size() != 1 || !line.acked || line.ack_cycle - line.nak_cycles[0] != offsets[k]) begin
            fail($sformatf("%s: the nak and the ack were not at the pins %0d cycles apart", name, offsets[k]));
          end
        end
        if (behind) expect_line(name, older_key, 0, 0);
        if (offsets[k] == 1) begin
          expect_line(name, key, 0, 0);
        end else if (offsets[k] == 80) begin
          expect_line(name, key, 1, 0);
        end else begin
          resent = model.by_key.exists(key) ? model.by_key[key].retx_count : 0;
          expect_line(name, key, (resent == 0) ? 0 : 1, 0);
        end
      end
    end
    set_groups(8, 4, 512);
  endtask

  task automatic test_retx();
    gstat_t  status;
    rce_line line;
    int      key;
    int      failing_key;
    longint  worst;

    watchdog_cycles = 80000;
    start_up(0);
    set_timing(2, 9, 1);
    ack_delay_min = 10;
    ack_delay_max = 30;
    retx_unsent_everywhere();
    for (int g = 0; g < 64; g++) for (int k = 0; k < 4; k++) cpl_status_count[g][k] = 0;
    set_groups(0, 8, 512);

    // naks
    nak_pct    = 30;
    bad_budget = 1;
    set_traffic_groups(0, 4);
    for (int k = 0; k < 20; k++) queue_write(k % 4, $urandom_range(1, 4));
    wait_quiet(3000);
    if (model.retransmissions == 0) fail("naks caused no retransmission");
    nak_pct = 0;

    // timeouts after the first answer of each line is lost
    for (int k = 0; k < 8; k++) begin
      line_policy[next_key(1)] = POLICY_DROP_FIRST;
      queue_write(1, 1);
    end
    wait_quiet(8000);
    worst = 0;
    for (int seq = model.group_state[1].next_seq - 8; seq < model.group_state[1].next_seq; seq++) begin
      line = model.lookup(1, seq);
      if (line == null) fail($sformatf("group 1 seq %0d missing", seq));
      else if (line.send_present.size() < 2) fail($sformatf("group 1 seq %0d was not sent again after its ack was lost", seq));
      else if (line.send_present[1] - line.send_present[0] > worst) worst = line.send_present[1] - line.send_present[0];
    end
    $display("INFO retx: lost acks answered by a timeout within %0d cycles", worst);

    // group failure at the retry limit
    failing_key = next_key(5);
    line_policy[failing_key] = POLICY_NAK_ALWAYS;
    queue_write(5, 1);
    poll_failed(5, 1, 4000);
    wait_quiet(2000);
    line = model.by_key[failing_key];
    if (line.retx_count != 2) fail($sformatf("line sent again %0d times before its group failed, limit 2", line.retx_count));
    if (cpl_status_count[5][1] != 1) fail("the failing write did not complete with status 01");

    // lines to a failed group are not sent
    queue_write(5, 3);
    wait_quiet(1000);
    if (cpl_status_count[5][2] != 1) fail("a write to a failed group did not complete with status 10");

    // a clear waits while the group holds lines
    cpl_hold = 1;
    for (int k = 0; k < 80; k++) queue_write(6, 1);
    wait_cycles(600);
    queue_write(5, 2);
    wait_cycles(100);
    group_clear(5);
    read_gstat(5, status);
    if (status.outstanding == 0) fail("completion backpressure did not hold the failed group's lines");
    else if (!status.failed || !status.clear_pending) begin
      fail($sformatf("GSTAT[5] failed %0b clear pending %0b while the group holds %0d lines", status.failed,
                     status.clear_pending, status.outstanding));
    end
    cpl_hold = 0;
    wait_quiet(3000);
    poll_failed(5, 0, 1000);
    read_gstat(5, status);
    if (status.clear_pending) fail("clear still pending after the group emptied");
    queue_write(5, 2);
    wait_quiet(1000);
    if (cpl_status_count[5][0] != 1) fail("the group did not return to normal after its clear");

    // sticky write error across a clear
    for (int k = 0; k < 4; k++) begin
      intake_line_t item;
      if (k == 2) line_policy[next_key(4)] = POLICY_NAK_ALWAYS;
      item.group = 4;
      item.data  = random_line();
      item.last  = 0;
      intake_queue.push_back(item);
      wait_cycles(1);
    end
    poll_failed(4, 1, 4000);
    do begin
      read_gstat(4, status);
    end while (status.outstanding != 0 && cycle < watchdog_cycles);
    if (status.write_errors != 1) fail($sformatf("GSTAT[4] write errors %0d after failed lines retired, expected 1", status.write_errors));
    group_clear(4);
    poll_failed(4, 0, 1000);
    read_gstat(4, status);
    if (status.write_errors != 1) fail("a clear changed the sticky write-error bits");
    queue_write(4, 4);
    wait_quiet(1000);
    if (cpl_status_count[4][1] != 1) fail("the write spanning a failure and a clear did not report status 01");
    queue_write(4, 2);
    wait_quiet(1000);
    if (cpl_status_count[4][0] != 1) fail("the write after the sticky error did not report status 00");

    // a nak while the engine holds the slot still sets pending
    for (int k = 0; k < 16; k++) begin
      key = next_key(2);
      line_policy[key] = POLICY_NAK_ON_RETX;
      nak_offset[key]  = k - 2;
      queue_write(2, 1);
      wait_cycles(30);
    end
    wait_quiet(4000);
    for (int seq = model.group_state[2].next_seq - 16; seq < model.group_state[2].next_seq; seq++) begin
      line = model.lookup(2, seq);
      if (line == null) continue;
      if (line.retx_count < 2) begin
        fail($sformatf("group 2 seq %0d: nak during a retransmission was lost (%0d retransmissions)", seq, line.retx_count));
      end
    end

    // many timeouts together: the scanner must not send a held slot twice
    for (int k = 0; k < 32; k++) begin
      line_policy[next_key(k % 4)] = POLICY_DROP_FIRST;
      queue_write(k % 4, 1);
    end
    wait_quiet(8000);

    // failure by timeouts at a retry limit of 1
    set_timing(1, 9, 1);
    failing_key = next_key(7);
    line_policy[failing_key] = POLICY_DROP_ALWAYS;
    queue_write(7, 1);
    poll_failed(7, 1, 8000);
    wait_quiet(2000);
    line = model.by_key[failing_key];
    if (line.retx_count != 1) fail($sformatf("line sent again %0d times before its group failed, limit 1", line.retx_count));
    group_clear(7);
    poll_failed(7, 0, 1000);
    set_timing(2, 9, 1);
    queue_write(7, 2);
    wait_quiet(1000);

    retx_case_write_errors();
    retx_case_unsent_held();
    retx_case_resend_sweep(1, ANSWER_ACK, "timeout during a retransmission");
    retx_case_resend_sweep(2, ANSWER_NAK, "nak of the first resend");
    retx_case_failed_reuse(0, 0);
    retx_case_failed_reuse(0, 1);
    retx_case_failed_reuse(1, 2);
    retx_case_failed_reuse(1, 9);
    retx_case_ack_after_nak();
    set_timing(2, 9, 1);
    retx_fail_everywhere();
    check_idle(0, 8);
  endtask

  // ============================================================================
  // Acks and naks
  // ============================================================================

  task automatic test_acks();
    int retx_before;
    watchdog_cycles = 40000;
    start_up(0);
    set_timing(3, 12, 16);
    set_groups(0, 8, 512);
    set_traffic_groups(0, 8);
    ack_delay_min = 4;
    ack_delay_max = 40;

    // duplicates, some landing as the line retires
    dup_pct    = 100;
    traffic_on = 1;
    wait_cycles(600);
    wait_quiet(2000);
    dup_pct = 0;

    // stale acks and acks outside the window
    stale_pct  = 30;
    forge_pct  = 30;
    traffic_on = 1;
    wait_cycles(800);
    wait_quiet(2000);
    stale_pct = 0;
    forge_pct = 0;

    // naks for acknowledged lines
    nak_after_ack_pct = 100;
    traffic_on = 1;
    wait_cycles(600);
    wait_quiet(2000);
    nak_after_ack_pct = 0;

    // naks closely followed by acks at full rate, so that write-backs meet
    // intake writes in their bank while the slot is about to retire
    nak_pct           = 15;
    bad_budget        = 2;
    ack_after_nak_pct = 70;
    set_traffic_groups(0, 8);
    traffic_on = 1;
    wait_cycles(1500);
    wait_quiet(3000);
    nak_pct           = 0;
    bad_budget        = 0;
    ack_after_nak_pct = 0;

    // two or more channels with one line in one cycle
    intake_gap_pct = 50;
    cross_pct      = 100;
    bad_budget     = 1;
    foreach (traffic_groups[k]) traffic_groups[k] = k;
    for (int mode = CROSS_SAME; mode <= CROSS_ALL; mode++) begin
      retx_before = model.retransmissions;
      cross_mode = mode;
      traffic_on = 1;
      wait_cycles(400);
      wait_quiet(3000);
      if (mode == CROSS_NAK_LOW && model.retransmissions == retx_before) fail("a nak on the lower channel did not win");
      if (mode == CROSS_ACK_LOW && model.retransmissions != retx_before) fail("an ack on the lower channel did not win");
    end
    cross_pct      = 0;
    intake_gap_pct = 0;
    bad_budget     = 0;

    // an ack meeting the stamp of the group's next line, with one or two lines
    // in flight, in every group; the lines of all groups are interleaved so
    // that one ack delay aligns every group
    set_groups(8, groups - 8, 512);
    for (int count = 1; count <= 2; count++) begin
      for (int shift = -3; shift <= 3; shift++) begin
        ack_delay_min = count * groups - 8 + shift;
        ack_delay_max = ack_delay_min;
        for (int k = 0; k < count; k++) begin
          for (int g = 0; g < groups; g++) begin
            intake_line_t item;
            item.group = g;
            item.data  = random_line();
            item.last  = (k == count - 1);
            intake_queue.push_back(item);
          end
        end
        for (int g = 0; g < groups; g++) queue_write(g, 1);
        wait_quiet(3000);
      end
    end

    // the same with the second line acknowledged two cycles before the first
    for (int shift = -3; shift <= 3; shift++) begin
      for (int k = 0; k < 3; k++) begin
        for (int g = 0; g < groups; g++) begin
          intake_line_t item;
          int           key = next_key(g);
          if (k == 0) line_delay[key] = 2 * groups - 8 + shift;
          if (k == 1) line_delay[key] = groups - 10 + shift;
          item.group = g;
          item.data  = random_line();
          item.last  = (k != 0);
          intake_queue.push_back(item);
        end
      end
      wait_quiet(3000);
    end

    // all acks of a write together, then in reverse order, so that every
    // group retires several lines back to back
    for (int order = 0; order < 2; order++) begin
      for (int g = 0; g < groups; g++) begin
        for (int k = 0; k < 4; k++) line_delay[next_key(g) + k] = (order == 0) ? 40 - k : 40 - 3 * k;
        queue_write(g, 4);
      end
      wait_quiet(3000);
    end
    line_delay.delete();

    // ack and stamp of one group in every cycle
    set_traffic_groups(3, 1);
    traffic_min_length = 1;
    traffic_max_length = 1;
    ack_delay_min = 6;
    ack_delay_max = 6;
    traffic_on = 1;
    wait_cycles(500);
    wait_quiet(1000);
    check_idle(0, 8);
  endtask

  // ============================================================================
  // Backpressure
  // ============================================================================

  task automatic test_backpressure();
    logic [31:0] data;
    int          in_before;
    watchdog_cycles = 40000;
    start_up(0);
    set_timing(3, 12, 16);
    set_groups(0, 16, 512);
    set_traffic_groups(0, 16);
    traffic_max_length = 12;
    ack_delay_min = 8;
    ack_delay_max = 48;
    traffic_on = 1;

    // one link stopped at a time
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) link_ready_pct[j] = 80;
      link_hold[i] = 1;
      wait_cycles(150);
      link_hold[i] = 0;
    end

    // all links ready half the time
    for (int j = 0; j < 4; j++) link_ready_pct[j] = 50;
    wait_cycles(400);
    for (int j = 0; j < 4; j++) link_ready_pct[j] = 100;

    // completion port stopped, then slow
    cpl_hold = 1;
    wait_cycles(300);
    cpl_hold = 0;
    cpl_ready_pct = 30;
    wait_cycles(300);
    cpl_ready_pct = 100;

    // journal fills while the peer holds its acks
    hold_groups = '1;
    wait_cycles(800);
    in_before = lines_in;
    reg_read(REG_ENGINE, data);
    if (data[9:0] != 512) fail($sformatf("ENGINE holds %0d lines with the journal full, expected 512", data[9:0]));
    wait_cycles(100);
    if (lines_in > in_before + 4) fail("the intake took lines with the journal full");

    // half the slots freed at random while the rest stay held
    for (int k = held.size() - 1; k >= 0; k--) begin
      if ($urandom_range(0, 1) == 0) begin
        response_t item = held[k];
        item.due = cycle + 2 + k / 8;
        schedule(item.line_id, item, 0);
        held.delete(k);
      end
    end
    wait_cycles(400);
    hold_groups = '0;
    release_held(8);
    wait_cycles(300);

    // a second fill finds all 512 slots again
    hold_groups = '1;
    wait_cycles(700);
    reg_read(REG_ENGINE, data);
    if (data[9:0] != 512) fail($sformatf("ENGINE holds %0d lines after a second fill, expected 512", data[9:0]));
    hold_groups = '0;
    release_held(8);

    // everything at once
    for (int j = 0; j < 4; j++) link_ready_pct[j] = 70;
    cpl_ready_pct = 60;
    wait_cycles(600);
    wait_quiet(5000);
    check_idle(0, 4);
  endtask

  // ============================================================================
  // Memory BIST
  // ============================================================================

  task automatic bist_run(input bit first_run);
    logic [31:0] data;
    bit          slverr;
    longint      start;

    reg_write(REG_BIST_CTRL, 1);
    block_until = cycle + 2400;
    model.settings_all_disabled(1);
    start = cycle;
    if (first_run) begin
      queue_write(2, 1);
      reg_read(REG_BIST_STATUS, data);
      if (!data[0] || data[1]) fail($sformatf("BIST_STATUS 0x%08h just after start, expected running", data));
      reg_expect(REG_ENGINE, 32'h1000, 32'h1000);
      reg_expect_error(1, REG_GCFG, 32'h1);
      reg_expect_error(0, REG_GCFG + 4, '0);
    end
    do begin
      reg_read(REG_BIST_STATUS, data);
      if (data[0] && last_ready_cycle > start + 4 && last_ready_cycle < apb_end_cycle - 40) begin
        fail($sformatf("wr_tready high in cycle %0d while BIST still ran", last_ready_cycle));
      end
    end while (!data[1] && cycle < start + 40000);
    $display("INFO bist: done after about %0d cycles", cycle - start);
    if (!data[1] || data[0]) fail($sformatf("BIST_STATUS 0x%08h, expected done", data));
    if (data[14:4] != 0) fail($sformatf("BIST failed macros 0x%03h", data[14:4]));
    if (data[2]) fail("BIST start reported refused");
  endtask

  // A disabled group still stalls at the limit that it had before BIST, once
  // its lines can't retire behind a full completion queue.
  task automatic bist_kept_limit(input int group, input int limit);
    gstat_t status;
    reg_expect(REG_GCFG + 12'(4 * group), 32'h0, '1);
    read_gstat(group, status);
    if (status.enabled) fail($sformatf("group %0d enabled after BIST", group));
    cpl_hold = 1;
    for (int k = 0; k < limit + 16; k++) queue_write(group, 1);
    wait_cycles(200);
    read_gstat(group, status);
    if (status.outstanding != limit) begin
      fail($sformatf("GSTAT[%0d] holds %0d lines behind a full completion queue after BIST, expected its limit of %0d",
                     group, status.outstanding, limit));
    end
    cpl_hold = 0;
    wait_quiet(2000);
  endtask

  task automatic test_bist();
    logic [31:0] data;
    gstat_t      status;
    int          completions_before;
    watchdog_cycles = 40000;
    start_up(0);
    set_timing(3, 12, 16);
    set_groups(0, 4, 512);
    ack_delay_min = 10;
    ack_delay_max = 30;

    // refused while lines are held
    hold_groups[0] = 1;
    queue_write(0, 4);
    wait_cycles(100);
    reg_write(REG_BIST_CTRL, 1);
    reg_read(REG_BIST_STATUS, data);
    if (!data[2] || data[0]) fail($sformatf("BIST_STATUS 0x%08h after a start with lines held, expected refused", data));
    reg_expect(REG_ENGINE, 32'h0, 32'h1000);
    completions_before = model.completions;
    queue_write(1, 3);
    wait_cycles(200);
    if (model.completions == completions_before) fail("traffic stopped after a refused BIST start");
    hold_groups = '0;
    release_held(4);
    wait_quiet(2000);

    // a full run, with a line offered and settings accesses refused meanwhile
    set_group(6, 1, 5, 4'd0);
    set_group(7, 1, 2, 4'd0);
    bist_run(1);
    wait_quiet(2000);
    bist_kept_limit(6, 5);
    bist_kept_limit(7, 2);
    if (cpl_status_count[2][2] != 1) fail("a line taken after BIST was not reported unsent");
    for (int g = 0; g < 4; g++) begin
      read_gstat(g, status);
      if (status.enabled) fail($sformatf("group %0d enabled after BIST", g));
    end

    // the memories work after BIST
    set_groups(0, 4, 512);
    set_traffic_groups(0, 4);
    nak_pct    = 20;
    bad_budget = 1;
    traffic_on = 1;
    wait_cycles(600);
    wait_quiet(2000);
    nak_pct = 0;

    // a second run
    bist_run(0);
    set_groups(0, 4, 512);
    queue_write(3, 2);
    wait_quiet(1000);
    check_idle(0, 4);
  endtask

  // ============================================================================
  // Configuration
  // ============================================================================

  task automatic config_registers();
    logic [31:0] data;
    logic [27:0] word;

    // APB-domain registers
    reg_expect(REG_ID, ID_VALUE, '1);
    reg_expect(12'h001, ID_VALUE, '1);
    reg_expect(12'h003, ID_VALUE, '1);
    reg_write(REG_DRAIN, 32'h7FFF_1234);
    reg_expect(REG_DRAIN, 32'h8000_1234, 32'h8000_FFFF);
    for (int position = 0; position < 16; position++) begin
      reg_write(REG_DRAIN, 32'hFFFF_0000 | (32'h1 << position));
      reg_expect(REG_DRAIN, 32'h8000_0000 | (32'h1 << position), '1);
    end
    reg_write(REG_DRAIN, 32'hFFFF_FFFF);
    reg_expect(REG_DRAIN, 32'h8000_FFFF, '1);
    reg_write(REG_DRAIN, 4);
    reg_write(REG_RETRY, 0);
    reg_expect(REG_RETRY, 1, 32'h7);
    reg_write(REG_RETRY, 5);
    reg_expect(REG_RETRY, 5, 32'h7);
    reg_write(REG_RETRY, 3);
    reg_write(REG_TIMEOUT, 32'h0000_0004);
    reg_expect(REG_TIMEOUT, 32'h0000_0109, 32'h3F0F);
    reg_write(REG_TIMEOUT, 32'h0000_3F0F);
    reg_expect(REG_TIMEOUT, 32'h0000_3F0F, 32'h3F0F);
    reg_write(REG_TIMEOUT, 32'h0000_1000);
    reg_expect(REG_TIMEOUT, 32'h0000_1009, 32'h3F0F);
    reg_write(REG_TIMEOUT, 32'h0000_100C);
    reg_expect(REG_STATUS, 0, 32'h1);
    reg_expect(REG_BIST_STATUS, 0, 32'h7FF7);
    reg_expect(REG_ENGINE, 32'h800, 32'h1FFF);

    // read-only registers refuse writes
    reg_expect_error(1, REG_ID, 32'h0);
    reg_expect_error(1, REG_CONFIG, 32'h0);
    reg_expect_error(1, REG_STATUS, 32'h1);
    reg_expect_error(1, REG_ENGINE, 32'h0);
    reg_expect_error(1, REG_BIST_STATUS, 32'h0);
    reg_expect_error(1, REG_GSTAT + 4, 32'hFFFF);
    reg_expect(REG_ID, ID_VALUE, '1);

    // settings words
    for (int k = 0; k < 3; k++) begin
      int group = (k == 2) ? groups - 1 : k;
      bit slverr;
      word = 28'($urandom);
      word[0] = 0;
      gcfg_write(group, word, slverr);
      reg_expect(REG_GCFG + 12'(4 * group), {4'd0, word}, '1);
    end

    // unmapped addresses
    reg_expect_error(0, 12'h018, '0);
    reg_expect_error(0, 12'h03C, '0);
    reg_expect_error(0, 12'h050, '0);
    reg_expect_error(0, 12'h200, '0);
    reg_expect_error(0, REG_GCFG + 12'(4 * groups), '0);
    reg_expect_error(0, REG_GSTAT + 12'(4 * groups), '0);
    reg_expect_error(0, 12'hC00, '0);
    reg_expect_error(0, 12'hFFC, '0);
    reg_expect_error(1, REG_GCFG + 12'(4 * groups), 32'h0FFF_FFFF);
    reg_expect_error(1, 12'h200, 32'h0FFF_FFFF);
    reg_expect_error(1, 12'hC00, 32'h0FFF_FFFF);
    reg_expect(REG_GCFG, {4'd0, model.group_state[0].word}, '1);
    reg_expect(REG_GCFG + 12'(4 * (groups - 1)), {4'd0, model.group_state[groups - 1].word}, '1);
    reg_expect(REG_DRAIN, 32'h8000_0004, '1);
  endtask

  task automatic config_limit(input int limit, input int count);
    gstat_t status;
    int     sent_before;
    int     accepted_before;
    sent_before = link_use[7][0] + link_use[7][1] + link_use[7][2] + link_use[7][3];
    set_group(7, 1, limit, 4'd0);
    hold_groups[7] = 1;
    for (int k = 0; k < count; k++) queue_write(7, 1);
    wait_cycles(200);
    read_gstat(7, status);
    if (status.outstanding != limit) fail($sformatf("group 7 holds %0d lines at its limit of %0d", status.outstanding, limit));
    if (link_use[7][0] + link_use[7][1] + link_use[7][2] + link_use[7][3] - sent_before != limit) begin
      fail($sformatf("group 7 sent %0d lines with a limit of %0d",
                     link_use[7][0] + link_use[7][1] + link_use[7][2] + link_use[7][3] - sent_before, limit));
    end
    accepted_before = lines_in;
    queue_write(0, 2);
    wait_cycles(50);
    if (lines_in > accepted_before + 3) fail("lines behind a group at its limit were taken");
    hold_groups[7] = 0;
    release_held(8);
    wait_quiet(2000);
  endtask

  // Writes of a disabled group, each followed on the intake by a line of an
  // enabled group. That line's first beat bounds their stamps, so the
  // reference model's latest completion is exact, and each write must
  // complete in exactly that cycle.
  task automatic config_unsent_retire(input int group, input int other);
    int bounded;
    int tight;
    set_group(group, 0, 512, 4'd0);
    bounded = model.late_unsent;
    tight   = model.late_unsent_tight;
    for (int length = 1; length <= 8; length++) begin
      queue_write(group, length);
      queue_write(other, 1);
      wait_quiet(1000);
    end
    set_group(group, 1, 512, 4'd0);
    if (model.late_unsent - bounded != 8 || model.late_unsent_tight - tight != 8) begin
      fail($sformatf("config_unsent_retire: %0d of 8 unsent writes bounded by their latest cycle, %0d in it",
                     model.late_unsent - bounded, model.late_unsent_tight - tight));
    end
  endtask

  // Every group gets its own limit, and a settings write to one group leaves
  // the limits of the others alone
  task automatic config_limits_apart();
    gstat_t status;
    for (int g = 0; g < groups; g++) set_group(g, 1, g + 2, 4'd0);
    for (int g = 1; g < groups; g += 8) begin
      hold_groups[g] = 1;
      for (int k = 0; k < g + 6; k++) queue_write(g, 1);
      wait_cycles(150);
      read_gstat(g, status);
      if (status.outstanding != g + 2) begin
        fail($sformatf("group %0d holds %0d lines at its limit of %0d, after the settings of group %0d were written",
                       g, status.outstanding, g + 2, groups - 1));
      end
      hold_groups[g] = 0;
      release_held(8);
      wait_quiet(2000);
    end
    set_groups(0, groups, 512);
  endtask

  task automatic test_config();
    int after_change;
    watchdog_cycles = 40000;
    start_up(0);
    config_registers();
    set_timing(3, 12, 16);
    set_groups(0, 8, 512);
    ack_delay_min = 10;
    ack_delay_max = 30;

    // a group at its limit with back-to-back lines
    config_limit(4, 12);
    config_limit(1, 6);
    config_limit(31, 40);
    config_limit(200, 210);
    set_group(7, 1, 512, 4'd0);
    config_limits_apart();

    // a group disabled and enabled during traffic
    set_traffic_groups(0, 8);
    traffic_on = 1;
    wait_cycles(300);
    set_group(3, 0, 512, 4'd0);
    wait_cycles(300);
    set_group(3, 1, 512, 4'd0);
    wait_cycles(300);
    wait_quiet(2000);
    if (cpl_status_count[3][2] == 0) fail("no unsent completion from the disabled group");
    config_unsent_retire(5, 6);

    // a settings write at full rate moves the group to another link
    set_group(2, 1, 512, 4'b0001);
    traffic_on = 1;
    wait_cycles(300);
    set_group(2, 1, 512, 4'b0100);
    after_change = link_use[2][2];
    wait_cycles(300);
    wait_quiet(2000);
    if (link_use[2][2] == after_change) fail("group 2 did not move to link 2 after its settings write");

    // link masks
    set_group(0, 1, 512, 4'b0001);
    set_group(1, 1, 512, 4'b0010);
    set_group(2, 1, 512, 4'b0100);
    set_group(3, 1, 512, 4'b1000);
    set_group(4, 1, 512, 4'b0011);
    set_group(5, 1, 512, 4'b0101);
    set_group(6, 1, 512, 4'b1010);
    set_group(7, 1, 512, 4'b1100);
    set_group(8, 1, 512, 4'b0000);
    set_traffic_groups(0, 9);
    traffic_on = 1;
    wait_cycles(600);
    wait_quiet(2000);
    for (int i = 0; i < 4; i++) begin
      if (link_use[8][i] == 0) fail($sformatf("group 8 with mask 0 never used link %0d", i));
    end
    check_idle(0, 9);
  endtask

  // ============================================================================
  // Long writes
  // ============================================================================

  task automatic test_longwrite();
    int  in_start;
    int  out_start;
    real rate;
    watchdog_cycles = 20000;
    start_up(0);
    set_timing(3, 12, 16);
    set_group(0, 1, 512, 4'd0);
    ack_delay_min = 300;
    ack_delay_max = 300;
    set_traffic_groups(0, 1);
    traffic_min_length = 256;
    traffic_max_length = 256;
    traffic_on = 1;
    wait_cycles(700);
    in_start  = lines_in;
    out_start = lines_out;
    wait_cycles(1500);
    rate = 100.0 * ((lines_in - in_start < lines_out - out_start) ? lines_in - in_start : lines_out - out_start) / 1500.0;
    $display("FIGURE longwrite_rate_pct %0.2f", rate);
    if (rate < 99.5) fail($sformatf("one group with long writes ran at %0.2f%% of line rate", rate));
    wait_quiet(3000);
    check_idle(0, 1);
  endtask

  // ============================================================================
  // Full journal
  // ============================================================================

  // An ack that lands while the engine holds the slot, with the journal full
  task automatic fulljournal_held_ack();
    logic [31:0] data;
    rce_line     head;
    int          threshold;
    int          sends_before;

    set_timing(7, 12, 16);
    set_groups(0, 16, 512);
    hold_groups = '1;
    sends_before = model.first_sends;
    for (int k = 0; k < 528; k++) queue_write(k % 16, 1);
    while (model.first_sends < sends_before + 512) @(posedge clk);
    wait_cycles(50);
    reg_read(REG_ENGINE, data);
    if (data[9:0] != 512) fail($sformatf("ENGINE holds %0d lines, expected a full journal", data[9:0]));
    expect_outstanding(3, 32);
    expect_outstanding(12, 32);

    // lines taken from here on are nakked once
    threshold = model.line_count;
    default_policy = POLICY_NAK_FIRST;
    for (int k = 0; k < 16; k++) begin
      response_t item;
      if (model.group_state[k].live.size() == 0) continue;
      head = model.group_state[k].live[0];
      if (!head.sent) continue;
      item.tag     = head.tag;
      item.group   = k;
      item.seq     = head.seq;
      item.era     = model.era;
      item.line_id = -1;
      item.nak     = 1;
      item.due     = cycle + 10;
      schedule(head.link, item, 1);
      item.nak     = 0;
      item.due     = cycle + 12 + k;
      schedule(head.link, item, 1);
      wait_cycles(40);
    end
    wait_cycles(100);
    if (model.line_count - threshold == 0) fail("no slot was freed after the held acks");
    hold_groups = '0;
    release_held(8);
    wait_quiet(6000);
    default_policy = POLICY_RANDOM;
  endtask

  // Slots reused at full rate after their previous lines timed out
  task automatic fulljournal_short_timeout();
    set_timing(7, 9, 1);
    hold_groups = 64'h0F;
    for (int k = 0; k < 160; k++) queue_write(k % 4, 1);
    wait_cycles(1700);
    hold_groups = '0;
    release_held(8);
    ack_delay_min = 20;
    ack_delay_max = 40;
    set_traffic_groups(4, 8);
    traffic_on = 1;
    wait_cycles(1500);
    wait_quiet(4000);
  endtask

  // A lost ack in the open bank while the other bank is full. The full bank
  // holds acknowledged lines queued behind one unanswered head line, so the
  // scanner finds nothing there to time out and the intake writes the open
  // bank in every cycle. The lost line is the only line of its group, so no
  // line queues behind it and the open bank never runs short of slots. Only
  // the reader's own intake stall then lets the scanner read the lost line.
  task automatic fulljournal_lost_ack();
    rce_line     blocker;
    rce_line     lost;
    response_t   item;
    int          blocker_key;
    int          lost_key;
    int          bank_count[2];
    int          full_bank;
    int          in_start;
    longint      start;

    blocker_key = next_key(0);
    line_policy[blocker_key] = POLICY_DROP_ALWAYS;
    for (int k = 0; k < 256; k++) begin
      queue_write(0, 1);
      queue_write(1, 1);
    end
    start = cycle;
    while ((intake_queue.size() != 0 || intake_presenting || model.group_state[1].waiting.size() != 0) &&
           cycle < start + 4000) @(posedge clk);
    wait_cycles(60);
    blocker = model.by_key[blocker_key];

    // where the blocked lines sit
    bank_count[0] = 0;
    bank_count[1] = 0;
    foreach (model.group_state[0].live[k]) begin
      if (model.group_state[0].live[k].sent) bank_count[model.group_state[0].live[k].tag % 2]++;
    end
    full_bank = (bank_count[0] > bank_count[1]) ? 0 : 1;
    expect_outstanding(0, model.group_state[0].live.size());
    $display("INFO fulljournal: blocked group holds %0d lines in bank 0 and %0d in bank 1", bank_count[0], bank_count[1]);
    if (bank_count[full_bank] != 256) fail("no bank is full, so the readers of the other bank are never starved");

    // full-rate traffic into the open bank, one lost ack in a group of its own
    ack_delay_min = 16;
    ack_delay_max = 24;
    set_traffic_groups(2, 13);
    traffic_min_length = 1;
    traffic_max_length = 4;
    traffic_on = 1;
    wait_cycles(200);
    lost_key = next_key(15);
    line_policy[lost_key] = POLICY_DROP_FIRST;
    queue_write(15, 1);
    while (!model.by_key.exists(lost_key)) @(posedge clk);
    lost = model.by_key[lost_key];
    while (!lost.sent) @(posedge clk);
    if (lost.tag % 2 == full_bank) fail($sformatf("the lost line took slot %0d of the full bank", lost.tag));

    // The engine may first have to finish the blocked head line.
    in_start = lines_in;
    start    = cycle;
    expect_timeout_resend("lost ack with one bank full", lost_key, 2 * 64);
    $display("INFO fulljournal: intake took %0d lines in the %0d cycles until the lost line was sent again",
             lines_in - in_start, cycle - start);
    traffic_on = 0;
    wait_quiet_except(0, 3000);

    // the head line finally answered
    item.tag     = blocker.tag;
    item.group   = 0;
    item.seq     = blocker.seq;
    item.era     = model.era;
    item.line_id = -1;
    item.nak     = 0;
    item.due     = cycle + 2;
    schedule(blocker.link, item, 1);
    wait_quiet(4000);
  endtask

  // A second complete fill finds every slot again
  task automatic fulljournal_refill();
    logic [31:0] data;
    set_timing(7, 12, 16);
    hold_groups = '1;
    for (int k = 0; k < 520; k++) queue_write(9, 1);
    while (model.held_total() < 512) @(posedge clk);
    wait_cycles(100);
    reg_read(REG_ENGINE, data);
    if (data[9:0] != 512) fail($sformatf("ENGINE holds %0d lines after a second fill, expected 512", data[9:0]));
    expect_outstanding(9, 512);
    hold_groups = '0;
    release_held(8);
    wait_quiet(4000);
  endtask

  // Acks echoed in the two cycles between a line's stamp and its table write
  // are not live. The journal is empty after reset and each line is alone in
  // it, so line k takes slot k. A miss only aims the early acks at a free slot.
  task automatic fulljournal_early_acks();
    int     keys[$];
    longint start;
    set_group(30, 1, 512, 4'd0);
    for (int k = 0; k < 4; k++) begin
      int key = scripted_line(30, 1, ANSWER_ACK, 8, ANSWER_ACK, 8, 0, ANSWER_ACK, 8);
      keys.push_back(key);
      start = cycle;
      while (!model.by_key.exists(key) && cycle < start + 200) @(posedge clk);
      if (!model.by_key.exists(key)) break;
      for (int step = 0; step < 2; step++) begin
        response_t item;
        item.due     = model.by_key[key].accept_cycle + 3 + step;
        item.nak     = 0;
        item.tag     = k;
        item.group   = 30;
        item.seq     = key & 16'hFFFF;
        item.era     = model.era;
        item.line_id = -1;
        schedule((k + step) % 4, item, 1);
      end
      while (!line_done(key) && cycle < start + 400) @(posedge clk);
    end
    foreach (keys[k]) begin
      expect_line("ack before the table write", keys[k], 0, 0);
      if (model.by_key.exists(keys[k]) && model.by_key[keys[k]].tag != k) begin
        $display("INFO fulljournal: line %0d took slot %0d, so its early acks named another slot", k,
                 model.by_key[keys[k]].tag);
      end
    end
  endtask

  // A full journal over 26 groups, one group's scattered slots freed and
  // taken again while every other line is held, then one nak for every line
  task automatic fulljournal_scattered_free();
    longint start;
    int     freed;

    set_timing(7, 12, 16);
    set_groups(0, groups, 512);
    default_policy = POLICY_NAK_FIRST;
    hold_groups = '1;
    for (int k = 0; k < 512; k++) queue_write(k % 26, 1);
    start = cycle;
    while (held.size() < 512 && cycle < start + 2000) @(posedge clk);
    if (held.size() != 512) fail($sformatf("%0d of 512 lines sent with acks held", held.size()));
    for (int g = 0; g < 26; g++) expect_outstanding(g, model.group_state[g].live.size());

    // free group 22 alone and fill its slots from group 27
    freed = model.group_state[22].live.size();
    hold_groups[22] = 0;
    for (int k = held.size() - 1; k >= 0; k--) begin
      if (held[k].group == 22) begin
        response_t item = held[k];
        item.due = cycle + 2 + k % 16;
        schedule(item.line_id, item, 0);
        held.delete(k);
      end
    end
    for (int k = 0; k < 24; k++) queue_write(27, 1);
    start = cycle;
    while (model.group_state[22].live.size() != 0 && cycle < start + 3000) @(posedge clk);
    wait_cycles(200);
    expect_outstanding(27, freed);

    hold_groups = '0;
    release_held(8);
    wait_quiet(12000);
    default_policy = POLICY_RANDOM;
  endtask

  // With one slot free, a disabled group's line takes it and retires after its
  // table write, and the next line, of an enabled group, takes the freed slot.
  task automatic fulljournal_reused_slot();
    bit [511:0] used;
    int         count;
    int         free_tag;
    int         unsent_key;
    int         reuse_key;
    longint     start;

    set_timing(7, 12, 16);
    set_group(0, 1, 512, 4'd0);
    set_group(1, 0, 512, 4'd0);
    set_group(2, 1, 512, 4'd0);
    hold_groups = 64'h1;
    for (int k = 0; k < 511; k++) queue_write(0, 1);
    start = cycle;
    while (held.size() < 511 && cycle < start + 2000) @(posedge clk);
    used  = '0;
    count = 0;
    foreach (model.group_state[0].live[k]) begin
      if (model.group_state[0].live[k].sent) begin
        used[model.group_state[0].live[k].tag] = 1'b1;
        count++;
      end
    end
    if (count != 511) fail($sformatf("%0d lines of group 0 sent, expected 511", count));
    free_tag = 0;
    while (free_tag < 511 && used[free_tag]) free_tag++;

    unsent_key = next_key(1);
    queue_write(1, 1);
    reuse_key = next_key(2);
    queue_write(2, 1);
    start = cycle;
    while (!(line_done(unsent_key) && line_done(reuse_key)) && cycle < start + 1000) @(posedge clk);
    expect_line("slot freed by an unsent line", unsent_key, -1, 2);
    expect_line("slot freed by an unsent line", reuse_key, 0, 0);
    if (model.by_key.exists(reuse_key) && model.by_key[reuse_key].sent && model.by_key[reuse_key].tag != free_tag) begin
      fail($sformatf("line after the unsent one took slot %0d, expected the freed slot %0d", model.by_key[reuse_key].tag,
                     free_tag));
    end
    hold_groups = '0;
    release_held(8);
    wait_quiet(4000);
    set_group(1, 1, 512, 4'd0);
  endtask

  task automatic test_fulljournal();
    watchdog_cycles = 60000;
    start_up(0);
    ack_delay_min = 8;
    ack_delay_max = 24;
    fulljournal_early_acks();
    fulljournal_scattered_free();
    fulljournal_held_ack();
    fulljournal_short_timeout();
    fulljournal_lost_ack();
    fulljournal_refill();
    fulljournal_reused_slot();
    check_idle(0, 16);
  endtask

  // ============================================================================
  // Random mix
  // ============================================================================

  task automatic test_random();
    int          disabled[$];
    logic [31:0] data;
    gstat_t      status;
    watchdog_cycles = 60000;
    start_up(0);
    set_timing(3, 9, 2);
    set_traffic_groups(0, groups);
    for (int k = 0; k < 3; k++) disabled.push_back($urandom_range(0, groups - 1));

    // settings written in random order while traffic already runs
    fork
      begin
        int order[$];
        for (int g = 0; g < groups; g++) order.insert($urandom_range(0, order.size()), g);
        foreach (order[k]) begin
          bit enable = 1;
          foreach (disabled[d]) if (disabled[d] == order[k]) enable = 0;
          set_group(order[k], enable, $urandom_range(0, 3) == 0 ? $urandom_range(4, 64) : 512, 4'($urandom));
        end
      end
    join_none

    for (int phase = 0; phase < 4; phase++) begin
      for (int i = 0; i < 4; i++) link_ready_pct[i] = $urandom_range(60, 100);
      cpl_ready_pct      = $urandom_range(50, 100);
      intake_gap_pct     = $urandom_range(0, 30);
      ack_delay_min      = $urandom_range(2, 20);
      ack_delay_max      = ack_delay_min + $urandom_range(0, 100);
      nak_pct            = $urandom_range(0, 10);
      drop_pct           = $urandom_range(0, 3);
      bad_budget         = 2;
      dup_pct            = $urandom_range(0, 10);
      stale_pct          = $urandom_range(0, 5);
      forge_pct          = $urandom_range(0, 3);
      cross_pct          = $urandom_range(0, 5);
      cross_mode         = $urandom_range(CROSS_SAME, CROSS_ACK_LOW);
      nak_after_ack_pct  = $urandom_range(0, 5);
      ack_after_nak_pct  = $urandom_range(0, 50);
      traffic_interleave = $urandom_range(0, 1);
      traffic_long_pct   = $urandom_range(0, 5);
      traffic_on         = 1;
      for (int step = 0; step < 4; step++) begin
        int group = $urandom_range(0, groups - 1);
        wait_cycles(300);
        case ($urandom_range(0, 3))
          0: set_group(group, model.group_state[group].enabled, $urandom_range(2, 512), 4'($urandom));
          1: begin
            reg_read(REG_ENGINE, data);
            if (data[9:0] > 512) fail($sformatf("ENGINE holds %0d lines", data[9:0]));
          end
          2: begin
            read_gstat(group, status);
            if (status.outstanding > 512) fail($sformatf("GSTAT[%0d] outstanding %0d", group, status.outstanding));
          end
          default: for (int i = 0; i < 4; i++) link_hold[i] = ($urandom_range(0, 7) == 0);
        endcase
        wait_cycles(50);
        for (int i = 0; i < 4; i++) link_hold[i] = 0;
      end
    end
    reset_knobs();
    wait_quiet(8000);
    while (apb_busy) @(posedge clk);
    for (int k = 0; k < 6; k++) begin
      int group = $urandom_range(0, groups - 1);
      read_gstat(group, status);
      if (status.outstanding != 0 || status.failed || status.next_seq != model.group_state[group].next_seq) begin
        fail($sformatf("GSTAT[%0d] outstanding %0d failed %0b next seq %0d at the end, expected idle at %0d", group,
                       status.outstanding, status.failed, status.next_seq, model.group_state[group].next_seq));
      end
    end
    check_idle(0, 0);
  endtask

  // ============================================================================
  // Main
  // ============================================================================

  initial begin
    clear_bench_state();
    rst_n     = 1'b0;
    apb_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    wr_tvalid = 1'b0;
    wr_tdata  = '0;
    wr_tuser  = '0;
    wr_tlast  = 1'b0;
    cpl_ready = 1'b0;
    lnk_ready = '0;
    ack_valid = '0;
    ack_nak   = '0;
    ack_tag   = '0;
    ack_grp   = '0;
    ack_seq   = '0;
    pt_in     = '0;
    scan_en   = 1'b0;
    scan_in   = '0;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_paddr   = '0;
    apb_pwdata  = '0;
    model     = new();
    replay_until = 64'h7FFF_FFFF_FFFF_FFFF;
    block_until  = 64'h7FFF_FFFF_FFFF_FFFF;
    reset_knobs();
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));

    for (int k = 0; k < 4; k++) begin
      if (crc32c_line(known_data[k]) != known_crc[k]) begin
        fail($sformatf("reference CRC-32C of known-answer line %0d is 0x%08h, expected 0x%08h", k,
                       crc32c_line(known_data[k]), known_crc[k]));
      end
    end

    case (test_name)
      "workload":     test_workload();
      "latency":      test_latency();
      "resets":       test_resets();
      "retx":         test_retx();
      "acks":         test_acks();
      "backpressure": test_backpressure();
      "bist":         test_bist();
      "config":       test_config();
      "longwrite":    test_longwrite();
      "fulljournal":  test_fulljournal();
      "random":       test_random();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
