// ==============================================================================
// rce_ref_model.sv : transaction-level reference model of the copy engine
// ==============================================================================

package rce_ref_pkg;

  localparam int SLOTS        = 512;
  localparam int MAX_GROUPS   = 64;

  localparam int EXPECT_NO    = 0;
  localparam int EXPECT_YES   = 1;
  localparam int EXPECT_MAYBE = 2;

  // Earliest completion, in cycles after a line's intake handshake and after
  // its live ack at the pins. A line retires at the earliest in the cycle
  // after its table write (intake cycle 4), a line that waits for its ack in
  // cycle p + 3, and the completion is presented two cycles after the retire.
  localparam int CPL_AFTER_ACCEPT = 8;
  localparam int CPL_AFTER_ACK    = 5;

  // Latest completion. A line is stamped three cycles before its first beat
  // is presented, and can retire three cycles after its stamp. The retransmit
  // engine writes an entry back at most 20 cycles after beat 0 of its send,
  // and HOLD_AFTER_BEAT leaves four cycles more.
  localparam int STAMP_TO_BEAT    = 3;
  localparam int STAMP_TO_RETIRE  = 3;
  localparam int ACK_TO_RETIRE    = 3;
  localparam int RETIRE_TO_CPL    = 2;
  localparam int HOLD_AFTER_BEAT  = 24;
  localparam int STALL_SPAN       = 16384;
  localparam int RECENT_LINES     = 4096;
  localparam int LATE_DEFER       = 16;

  // ============================================================================
  // CRC-32C
  // ============================================================================

  function automatic logic [31:0] crc32c_line(input logic [255:0] line);
    logic [31:0] crc;
    crc = 32'hFFFF_FFFF;
    for (int k = 0; k < 32; k++) begin
      crc = crc ^ {24'd0, line[8*k +: 8]};
      for (int b = 0; b < 8; b++) begin
        crc = crc[0] ? ((crc >> 1) ^ 32'h82F6_3B78) : (crc >> 1);
      end
    end
    return ~crc;
  endfunction

  // ============================================================================
  // Line and write records
  // ============================================================================

  typedef class rce_line;

  class rce_write;
    int      group;
    int      number;
    rce_line lines[$];
    bit      closed;
  endclass

  class rce_line;
    int           id;
    int           group;
    int           seq;
    logic [255:0] data;
    bit           last;
    rce_write     write;
    longint       accept_cycle;

    // settings seen at the intake
    int           send_expect;
    bit [3:0]     links_allowed;

    // link history
    bit           sent;
    int           tag;
    int           link;
    longint       send_present[$];
    longint       send_floor[$];
    int           retx_count;

    // peer responses that reached the engine
    longint       nak_cycles[$];
    bit           acked;
    longint       ack_cycle;

    bit           completed;
    longint       complete_cycle;
    bit           counted;
  endclass

  // A completion waiting for the first beats that bound its lines' stamps
  typedef struct {
    rce_write w;
    longint   presented;
    longint   taken;
    longint   retired;
    string    where;
  } late_check_t;

  // ============================================================================
  // Per-group state
  // ============================================================================

  class rce_group;
    int        next_seq;
    int        write_count;
    rce_write  open;
    rce_write  waiting[$];
    rce_line   live[$];

    // settings word as written by software
    bit [27:0] word;
    bit        word_known;
    bit        enabled;
    bit        mirror_known;
    bit        write_busy;
    bit [27:0] write_word;
    int        limit_check;

    // failure windows, each open until software sees the flag clear
    bit        fail_open;
    bit        fail_certain;
    bit        fail_seen;
    longint    fail_seen_cycle;
    longint    fail_from[$];
    longint    fail_to[$];

    int        sent_unacked;
    longint    last_cpl;
  endclass

  // ============================================================================
  // Model
  // ============================================================================

  class rce_ref_model;
    int        groups;
    int        retry_limit;
    int        epoch_shift;
    int        timeout_epochs;
    int        nak_bound;
    int        timeout_sweep;
    int        era;

    rce_group  group_state[MAX_GROUPS];
    rce_line   by_key[int];
    rce_line   tag_owner[SLOTS];
    int        line_count;

    // statistics for the report
    int        completions;
    int        first_sends;
    int        retransmissions;
    int        live_acks;
    int        live_naks;
    int        ignored_acks;
    int        cpl_margin;
    int        cpl_tight;
    int        late_checked;
    int        late_unsent;
    int        late_unsent_tight;
    int        late_failed;
    int        late_margin;
    int        late_tight;

    // intake order, completion handshakes and backpressure for the latest bound
    rce_line     recent[$];
    late_check_t late_queue[$];
    longint      last_taken;
    bit          cpl_stall[STALL_SPAN];

    function new();
      groups         = MAX_GROUPS;
      retry_limit    = 3;
      epoch_shift    = 12;
      timeout_epochs = 16;
      nak_bound      = 4000;
      timeout_sweep  = 512 * 34;
      cpl_margin     = 1 << 30;
      late_margin    = 1 << 30;
      for (int g = 0; g < MAX_GROUPS; g++) begin
        group_state[g] = new();
        group_state[g].limit_check = SLOTS;
      end
      flush(0);
    endfunction

    // ==========================================================================
    // Settings
    // ==========================================================================

    function automatic bit [3:0] mask_links(bit [27:0] word);
      return (word[13:10] == 4'd0) ? 4'hF : word[13:10];
    endfunction

    function automatic int word_limit(bit [27:0] word);
      return int'(word[9:1]) + 1;
    endfunction

    function void set_timing(int retry, int shift, int epochs);
      retry_limit    = retry;
      epoch_shift    = shift;
      timeout_epochs = epochs;
    endfunction

    function int timeout_cycles();
      return timeout_epochs << epoch_shift;
    endfunction

    function int timeout_bound();
      return ((timeout_epochs + 2) << epoch_shift) + timeout_sweep + 2000;
    endfunction

    // Lines not yet seen on a link may still be stamped under either word.
    function void settings_write_begin(int g, bit [27:0] word);
      rce_group state = group_state[g];
      state.write_busy = 1;
      state.write_word = word;
      state.limit_check = (word_limit(word) > state.limit_check) ? word_limit(word) : state.limit_check;
      foreach (state.live[k]) begin
        if (!state.live[k].sent) begin
          state.live[k].links_allowed |= mask_links(word);
          if (!state.mirror_known || word[0] != state.enabled) state.live[k].send_expect = EXPECT_MAYBE;
        end
      end
    endfunction

    function void settings_write_commit(int g, bit [27:0] word);
      rce_group state = group_state[g];
      state.write_busy   = 0;
      state.word         = word;
      state.word_known   = 1;
      state.enabled      = word[0];
      state.mirror_known = 1;
      if (state.sent_unacked <= word_limit(word)) state.limit_check = word_limit(word);
    endfunction

    // A write that ended in an error may or may not have landed.
    function void settings_write_unknown(int g);
      rce_group state = group_state[g];
      state.write_busy   = 0;
      state.word_known   = 0;
      state.mirror_known = 0;
      state.limit_check  = SLOTS;
    endfunction

    function void settings_all_disabled(bit contents_cleared);
      foreach (group_state[g]) begin
        group_state[g].enabled      = 0;
        group_state[g].mirror_known = 1;
        group_state[g].write_busy   = 0;
        group_state[g].limit_check  = SLOTS;
        if (contents_cleared) begin
          group_state[g].word       = '0;
          group_state[g].word_known = 0;
        end
      end
    endfunction

    // ==========================================================================
    // Core reset
    // ==========================================================================

    function void flush(int new_era);
      era = new_era;
      by_key.delete();
      recent.delete();
      late_queue.delete();
      last_taken = 0;
      foreach (tag_owner[t]) tag_owner[t] = null;
      foreach (group_state[g]) begin
        rce_group state = group_state[g];
        state.next_seq     = 0;
        state.open         = null;
        state.waiting.delete();
        state.live.delete();
        state.enabled      = 0;
        state.mirror_known = 1;
        state.write_busy   = 0;
        state.limit_check  = SLOTS;
        state.fail_open    = 0;
        state.fail_certain = 0;
        state.fail_seen    = 0;
        state.fail_from.delete();
        state.fail_to.delete();
        state.sent_unacked = 0;
        state.last_cpl     = 0;
      end
    endfunction

    // ==========================================================================
    // Failure windows
    // ==========================================================================

    function void open_failure(int g, longint cycle);
      rce_group state = group_state[g];
      if (state.fail_open) return;
      state.fail_open = 1;
      state.fail_seen = 0;
      state.fail_from.push_back(cycle);
      state.fail_to.push_back(64'h7FFF_FFFF_FFFF_FFFF);
      foreach (state.live[k]) begin
        if (!state.live[k].sent) state.live[k].send_expect = EXPECT_MAYBE;
      end
    endfunction

    function bit failure_overlaps(int g, longint from, longint to);
      rce_group state = group_state[g];
      foreach (state.fail_from[k]) begin
        if (state.fail_from[k] <= to && state.fail_to[k] >= from) return 1;
      end
      return 0;
    endfunction

    // A GSTAT read confirms a failure, or closes its window once the group is empty.
    function string observe_failed(int g, bit failed, int outstanding, longint cycle);
      rce_group state = group_state[g];
      if (failed) begin
        refresh_failure(g, cycle);
        if (!state.fail_open) begin
          return $sformatf("group %0d reports failed although no line of it can have reached the retry limit", g);
        end
        if (!state.fail_seen) begin
          state.fail_seen       = 1;
          state.fail_seen_cycle = cycle;
          state.fail_certain    = 1;
        end
        return "";
      end
      if (state.fail_open && outstanding == 0) begin
        state.fail_open    = 0;
        state.fail_certain = 0;
        state.fail_seen    = 0;
        state.fail_to[state.fail_to.size() - 1] = cycle;
        foreach (state.live[k]) state.live[k].counted = 0;
        state.sent_unacked = 0;
      end
      return "";
    endfunction

    // The bench saw every write of the group complete before it asked for the clear.
    function void clear_confirmed(int g, longint cycle);
      rce_group state = group_state[g];
      if (!state.fail_open) return;
      state.fail_open    = 0;
      state.fail_certain = 0;
      state.fail_seen    = 0;
      state.fail_to[state.fail_to.size() - 1] = cycle;
      state.sent_unacked = 0;
    endfunction

    // After a clear request the flag may drop as soon as the group is empty.
    function void clear_requested(int g);
      rce_group state = group_state[g];
      if (!state.fail_certain) return;
      state.fail_certain = 0;
      foreach (state.live[k]) begin
        if (!state.live[k].sent) state.live[k].send_expect = EXPECT_MAYBE;
      end
    endfunction

    function void refresh_failure(int g, longint cycle);
      rce_group state = group_state[g];
      foreach (state.live[k]) begin
        rce_line line = state.live[k];
        if (line.sent && !line.acked && !line.completed && pending_events(line, cycle) > retry_limit) begin
          open_failure(g, cycle);
          return;
        end
      end
    endfunction

    // Count of the pending-bit sets that the engine may have seen before cycle now.
    function int pending_events(rce_line line, longint now);
      int events;
      longint period;
      events = 0;
      period = timeout_cycles();
      foreach (line.nak_cycles[k]) begin
        if (line.nak_cycles[k] < now) events++;
      end
      foreach (line.send_floor[k]) begin
        longint horizon;
        horizon = (k + 1 < line.send_floor.size()) ? line.send_present[k + 1] : now;
        if (line.acked && line.ack_cycle < line.send_floor[k] + period) continue;
        if (horizon - line.send_floor[k] >= period) events++;
      end
      return events;
    endfunction

    // ==========================================================================
    // Intake
    // ==========================================================================

    function rce_line accept(int g, logic [255:0] data, bit last, longint cycle);
      rce_group state = group_state[g];
      rce_line  line = new();

      line.id           = line_count++;
      line.group        = g;
      line.seq          = state.next_seq;
      line.data         = data;
      line.last         = last;
      line.accept_cycle = cycle;
      state.next_seq       = (state.next_seq + 1) & 16'hFFFF;

      if (state.fail_certain) line.send_expect = EXPECT_NO;
      else if (state.fail_open) line.send_expect = EXPECT_MAYBE;
      else if (!state.mirror_known) line.send_expect = EXPECT_MAYBE;
      else if (state.write_busy && state.write_word[0] != state.enabled) line.send_expect = EXPECT_MAYBE;
      else line.send_expect = state.enabled ? EXPECT_YES : EXPECT_NO;

      line.links_allowed = state.word_known ? mask_links(state.word) : 4'hF;
      if (state.write_busy) line.links_allowed |= mask_links(state.write_word);

      if (state.open == null) begin
        state.open        = new();
        state.open.group  = g;
        state.open.number = state.write_count++;
      end
      state.open.lines.push_back(line);
      line.write = state.open;
      if (last) begin
        state.open.closed = 1;
        state.waiting.push_back(state.open);
        state.open = null;
      end

      state.live.push_back(line);
      by_key[key(g, line.seq)] = line;
      recent.push_back(line);
      if (recent.size() > RECENT_LINES) void'(recent.pop_front());
      return line;
    endfunction

    function automatic int key(int g, int seq);
      return (g << 16) | (seq & 16'hFFFF);
    endfunction

    function rce_line lookup(int g, int seq);
      if (by_key.exists(key(g, seq))) return by_key[key(g, seq)];
      return null;
    endfunction

    // ==========================================================================
    // Links
    // ==========================================================================

    function string link_line(int link, int tag, int g, int seq, logic [31:0] crc, bit retry,
                              logic [255:0] data, longint present, longint slack, longint cycle);
      rce_line  line;
      rce_group state;
      string    where;

      where = $sformatf("link %0d %s tag %0d group %0d seq %0d", link, retry ? "retransmission" : "first send",
                        tag, g, seq);
      if (crc != crc32c_line(data)) begin
        return $sformatf("%s: crc 0x%08h, expected 0x%08h for the data sent", where, crc, crc32c_line(data));
      end
      if (g >= groups) return $sformatf("%s: group out of range", where);
      line = lookup(g, seq);
      if (line == null) return $sformatf("%s: no line of this group has this sequence number", where);
      if (line.data !== data) begin
        return $sformatf("%s: data differs from the line taken in (word 0 0x%016h, expected 0x%016h)", where,
                         data[63:0], line.data[63:0]);
      end
      state = group_state[g];

      if (!retry) begin
        if (line.sent) return $sformatf("%s: line already sent once on link %0d", where, line.link);
        if (line.send_expect == EXPECT_NO) return $sformatf("%s: line of a disabled or failed group was sent", where);
        if (line.completed && !failure_overlaps(g, line.accept_cycle, cycle)) begin
          return $sformatf("%s: line sent after its completion", where);
        end
        if (!line.links_allowed[link]) begin
          return $sformatf("%s: link not in the group's mask (allowed %4b)", where, line.links_allowed);
        end
        if (tag_owner[tag] != null && tag_owner[tag] != line) begin
          rce_line prior = tag_owner[tag];
          refresh_failure(prior.group, cycle);
          if (!prior.completed && !prior.acked && !failure_overlaps(prior.group, prior.accept_cycle, cycle)) begin
            return $sformatf("%s: slot still holds unacknowledged group %0d seq %0d", where, prior.group, prior.seq);
          end
        end
        tag_owner[tag] = line;
        line.sent = 1;
        line.tag  = tag;
        line.link = link;
        line.send_present.push_back(present);
        line.send_floor.push_back(line.accept_cycle);
        first_sends++;
        if (!line.completed && !failure_overlaps(g, line.accept_cycle, cycle)) begin
          line.counted = 1;
          state.sent_unacked++;
          if (state.sent_unacked > state.limit_check) begin
            return $sformatf("%s: %0d lines of the group sent and unacknowledged, limit %0d", where,
                             state.sent_unacked, state.limit_check);
          end
        end
        return "";
      end

      // retransmission
      if (!line.sent) return $sformatf("%s: retransmission of a line never sent", where);
      if (tag != line.tag) return $sformatf("%s: tag differs from first send (%0d)", where, line.tag);
      if (link != line.link) return $sformatf("%s: recorded link was %0d", where, line.link);
      if (line.completed && present > line.complete_cycle + slack) begin
        return $sformatf("%s: retransmission %0d cycles after the line completed", where, present - line.complete_cycle);
      end
      line.retx_count++;
      retransmissions++;
      if (line.retx_count > retry_limit) begin
        return $sformatf("%s: retransmission %0d exceeds the retry limit %0d", where, line.retx_count, retry_limit);
      end
      if (line.retx_count > pending_events(line, present)) begin
        return $sformatf("%s: retransmission %0d without a live nak or an elapsed timeout (naks %0d, %0d cycles since last send)",
                         where, line.retx_count, line.nak_cycles.size(),
                         present - line.send_present[line.send_present.size() - 1]);
      end
      line.send_present.push_back(present);
      line.send_floor.push_back(present - slack);
      return "";
    endfunction

    // ==========================================================================
    // Acks
    // ==========================================================================

    // One cycle of the four ack channels as the engine samples them.
    function void ack_cycle(bit [3:0] valid, bit [3:0] nak, int tag[4], int grp[4], int seq[4], longint cycle);
      for (int i = 0; i < 4; i++) begin
        rce_line line;
        bit      shadowed;
        if (!valid[i]) continue;
        shadowed = 0;
        for (int j = 0; j < i; j++) begin
          if (valid[j] && grp[j] == grp[i] && seq[j] == seq[i]) shadowed = 1;
        end
        if (shadowed) continue;
        line = lookup(grp[i], seq[i]);
        if (line == null) begin
          ignored_acks++;
          continue;
        end
        if (!line.sent || line.completed || line.acked || line.tag != tag[i]) begin
          ignored_acks++;
          continue;
        end
        if (nak[i]) begin
          line.nak_cycles.push_back(cycle);
          live_naks++;
          if (pending_events(line, cycle + 1) > retry_limit) open_failure(line.group, cycle);
        end else begin
          line.acked     = 1;
          line.ack_cycle = cycle;
          live_acks++;
          if (line.counted) begin
            line.counted = 0;
            group_state[line.group].sent_unacked--;
            relax_limit(line.group);
          end
        end
      end
    endfunction

    function void relax_limit(int g);
      rce_group state = group_state[g];
      int floor_limit;
      floor_limit = state.word_known ? word_limit(state.word) : SLOTS;
      if (state.write_busy && word_limit(state.write_word) > floor_limit) floor_limit = word_limit(state.write_word);
      if (state.sent_unacked <= floor_limit) state.limit_check = floor_limit;
    endfunction

    // ==========================================================================
    // Completions
    // ==========================================================================

    function string complete(logic [31:0] cpl, longint cycle);
      int        status;
      int        g;
      int        seq;
      int        length;
      rce_group  state;
      rce_write  w;
      bit [1:0]  required;
      bit [1:0]  allowed;
      bit        need_any;
      longint    earliest;
      string     basis;
      string     early;
      string     where;

      status = cpl[31:30];
      g      = cpl[29:24];
      seq    = cpl[23:8];
      length = cpl[7:0];
      where  = $sformatf("completion status %0d group %0d seq %0d length %0d", status, g, seq, length);
      if (g >= groups) return $sformatf("%s: group out of range", where);
      state = group_state[g];
      refresh_failure(g, cycle);
      if (state.waiting.size() == 0) begin
        if (state.open != null) return $sformatf("%s: the group's write has not taken its last line", where);
        return $sformatf("%s: no write of this group is waiting", where);
      end
      w = state.waiting.pop_front();
      completions++;

      if (seq != w.lines[w.lines.size() - 1].seq || length != w.lines.size() - 1) begin
        return $sformatf("%s: expected seq %0d length %0d (write %0d of the group)", where,
                         w.lines[w.lines.size() - 1].seq, w.lines.size() - 1, w.number);
      end

      // No line of the write retires before its table write, nor before its
      // ack takes effect unless its group fails
      earliest = 0;
      foreach (w.lines[k]) begin
        rce_line line = w.lines[k];
        if (line.accept_cycle + CPL_AFTER_ACCEPT > earliest) begin
          earliest = line.accept_cycle + CPL_AFTER_ACCEPT;
          basis    = $sformatf("seq %0d taken in cycle %0d", line.seq, line.accept_cycle);
        end
        if (line.sent && line.acked && !failure_overlaps(g, line.accept_cycle, cycle) &&
            line.ack_cycle + CPL_AFTER_ACK > earliest) begin
          earliest = line.ack_cycle + CPL_AFTER_ACK;
          basis    = $sformatf("seq %0d acked in cycle %0d", line.seq, line.ack_cycle);
        end
      end
      early = "";
      if (cycle < earliest) begin
        early = $sformatf("%s: presented in cycle %0d, before cycle %0d (line %s)", where, cycle, earliest, basis);
      end else begin
        if (cycle - earliest < cpl_margin) cpl_margin = cycle - earliest;
        if (cycle == earliest) cpl_tight++;
      end

      // Nor later than its lines can retire one a cycle. This is judged once
      // the lines taken after it have had time to show their first beats.
      if (early == "") begin
        late_check_t item;
        item.w         = w;
        item.presented = cycle;
        item.taken     = last_taken;
        item.retired   = (state.last_cpl > 0) ? state.last_cpl - RETIRE_TO_CPL : 0;
        item.where     = where;
        late_queue.push_back(item);
      end
      state.last_cpl = cycle;

      // A sent line retires without an ack only in a failed group. A line never
      // seen on a link was either stamped unsent or retired by the failure.
      required = 2'b00;
      allowed  = 2'b00;
      need_any = 0;
      foreach (w.lines[k]) begin
        rce_line line = w.lines[k];
        bit      failing = failure_overlaps(g, line.accept_cycle, cycle);
        if (line.sent) begin
          if (!line.acked || line.ack_cycle >= cycle) begin
            if (!failing) return $sformatf("%s: line seq %0d completed without an ack from the peer", where, line.seq);
            required[0] = 1;
          end else if (failing) begin
            allowed[0] = 1;
            if (state.fail_seen && line.ack_cycle > state.fail_seen_cycle) required[0] = 1;
          end
        end else begin
          if (failing) begin
            allowed = 2'b11;
            if (line.send_expect == EXPECT_NO) required[1] = 1;
            else need_any = 1;
          end else begin
            if (line.send_expect == EXPECT_YES) begin
              return $sformatf("%s: line seq %0d of an enabled group was never sent", where, line.seq);
            end
            required[1] = 1;
          end
        end
      end
      allowed |= required;

      foreach (w.lines[k]) retire_line(w.lines[k], cycle);

      if ((status & ~allowed) != 0 || (status & required) != required || (need_any && status == 0)) begin
        return $sformatf("%s: status outside the expected set (required %2b, allowed %2b)", where, required, allowed);
      end
      return early;
    endfunction

    // ==========================================================================
    // Latest completion
    // ==========================================================================

    // The completion port as the bench samples it at each edge
    function void note_cpl(longint cycle, bit valid, bit ready);
      cpl_stall[cycle % STALL_SPAN] = valid && !ready;
      if (valid && ready) last_taken = cycle;
    endfunction

    // Deferred latest-cycle checks that are due
    function string late_due(longint cycle);
      while (late_queue.size() != 0 && late_queue[0].presented + LATE_DEFER <= cycle) begin
        late_check_t item = late_queue.pop_front();
        longint      latest;
        bit          unsent;
        bit          failed;
        latest = latest_completion(item.w, item.presented, item.taken, item.retired);
        if (latest < 0) continue;
        unsent = 0;
        failed = 0;
        foreach (item.w.lines[k]) begin
          if (!item.w.lines[k].sent) unsent = 1;
          if (failure_overlaps(item.w.group, item.w.lines[k].accept_cycle, item.presented)) failed = 1;
        end
        late_checked++;
        late_unsent += unsent;
        late_failed += failed;
        if (item.presented > latest) begin
          return $sformatf("%s: presented in cycle %0d, after its latest cycle %0d", item.where, item.presented,
                           latest);
        end
        if (latest - item.presented < late_margin) late_margin = latest - item.presented;
        if (item.presented == latest) begin
          late_tight++;
          late_unsent_tight += unsent;
        end
      end
      return "";
    endfunction

    // Stamps follow intake order, so a later line's first beat bounds the stamp
    function longint stamp_bound(rce_line line);
      longint bound;
      int     first;
      bound = -1;
      if (line.sent) bound = line.send_present[0] - STAMP_TO_BEAT;
      if (recent.size() == 0) return bound;
      first = line.id - recent[0].id;
      if (first < 0 || first >= recent.size() || recent[first] != line) return bound;
      for (int k = first + 1; k < recent.size() && k <= first + 64; k++) begin
        rce_line later = recent[k];
        longint  limit;
        if (!later.sent) continue;
        limit = later.send_present[0] - STAMP_TO_BEAT - (later.id - line.id);
        if (bound < 0 || limit < bound) bound = limit;
      end
      return bound;
    endfunction

    // First cycle from which a line can retire once it heads its group, or -1
    // where the pins do not bound it (a retransmission may hold it, or its
    // group failed unseen)
    function longint eligible_from(rce_line line, longint now);
      rce_group state = group_state[line.group];
      longint   stamp;
      longint   from;
      stamp = stamp_bound(line);
      if (stamp < 0) return -1;
      from = stamp + STAMP_TO_RETIRE;

      if (line.sent && line.acked && line.ack_cycle + ACK_TO_RETIRE < now && line.retx_count == 0 &&
          pending_events(line, now) == 0) begin
        return (line.ack_cycle + ACK_TO_RETIRE > from) ? line.ack_cycle + ACK_TO_RETIRE : from;
      end
      if (!failure_overlaps(line.group, line.accept_cycle, now)) return line.sent ? -1 : from;

      if (!state.fail_open || !state.fail_seen || state.fail_seen_cycle >= now) return -1;
      if (state.fail_seen_cycle > from) from = state.fail_seen_cycle;
      if (line.sent) begin
        longint freed;
        if (pending_events(line, now) > line.retx_count) return -1;
        freed = line.send_present[line.send_present.size() - 1] + HOLD_AFTER_BEAT;
        if (line.retx_count != 0 && freed > from) from = freed;
      end
      return from;
    endfunction

    // Earliest cycle from which another group can take a retire grant, or -1
    // if it can't before now. A group whose line completed since from is taken
    // to be able to at once.
    function longint rival_from(int h, longint from, longint now);
      rce_group state = group_state[h];
      rce_line  head;
      if (state.last_cpl - RETIRE_TO_CPL >= from) return from;
      if (state.live.size() == 0) return -1;
      head = state.live[0];
      if (failure_overlaps(h, head.accept_cycle, now)) return from;
      if (!head.sent) return head.accept_cycle + CPL_AFTER_ACCEPT - RETIRE_TO_CPL;
      if (head.acked) return head.ack_cycle + ACK_TO_RETIRE;
      return -1;
    endfunction

    // Latest cycle in which a line eligible from cycle from retires, or -1.
    // Round robin gives every other group at most one grant while a group
    // waits, and a full completion queue stops retirement.
    function longint latest_retire(int g, longint from, longint now);
      longint cycle;
      longint rival[$];
      if (now - from >= STALL_SPAN - 2) return -1;
      for (int h = 0; h < groups; h++) begin
        longint start;
        if (h == g) continue;
        start = rival_from(h, from, now);
        if (start >= 0) rival.push_back(start);
      end
      rival.sort();
      cycle = from;
      while (cycle < now) begin
        if (cpl_stall[(cycle - 1) % STALL_SPAN] || cpl_stall[cycle % STALL_SPAN]) cycle++;
        else if (rival.size() != 0 && rival[0] <= cycle) begin
          void'(rival.pop_front());
          cycle++;
        end else break;
      end
      return cycle;
    endfunction

    // Latest cycle in which a write's completion can be presented, or -1. Its
    // lines retire in order, each once it heads its group and can retire, and
    // the completion follows its last line's retire or the previous
    // completion's handshake (taken), whichever is later.
    function longint latest_completion(rce_write w, longint now, longint taken, longint retired);
      foreach (w.lines[k]) begin
        longint from;
        from = eligible_from(w.lines[k], now);
        if (from < 0) return -1;
        if (retired + 1 > from) from = retired + 1;
        retired = latest_retire(w.group, from, now);
        if (retired < 0) return -1;
      end
      return (taken + 1 > retired + RETIRE_TO_CPL) ? taken + 1 : retired + RETIRE_TO_CPL;
    endfunction

    function void retire_line(rce_line line, longint cycle);
      rce_group state = group_state[line.group];
      line.completed      = 1;
      line.complete_cycle = cycle;
      if (line.counted) begin
        line.counted = 0;
        state.sent_unacked--;
        relax_limit(line.group);
      end
      foreach (state.live[k]) begin
        if (state.live[k] == line) begin
          state.live.delete(k);
          break;
        end
      end
    endfunction

    // ==========================================================================
    // Periodic checks
    // ==========================================================================

    // Every live, unacknowledged line must be sent again after a live nak or a
    // timeout, unless its retries are used up and it fails its group instead.
    function string sweep(longint cycle);
      for (int g = 0; g < groups; g++) begin
        rce_group state = group_state[g];
        foreach (state.live[k]) begin
          rce_line line = state.live[k];
          longint last_send;
          if (!line.sent || line.acked || line.completed) continue;
          if (pending_events(line, cycle) > retry_limit) begin
            open_failure(g, cycle);
            continue;
          end
          if (state.fail_open) continue;
          if (line.retx_count >= retry_limit) continue;
          last_send = line.send_present[line.send_present.size() - 1];
          foreach (line.nak_cycles[n]) begin
            if (line.nak_cycles[n] > last_send && cycle - line.nak_cycles[n] > nak_bound) begin
              return $sformatf("group %0d seq %0d tag %0d: no retransmission %0d cycles after a live nak", g,
                               line.seq, line.tag, cycle - line.nak_cycles[n]);
            end
          end
          if (cycle - last_send > timeout_bound()) begin
            return $sformatf("group %0d seq %0d tag %0d: unacknowledged for %0d cycles and not sent again", g,
                             line.seq, line.tag, cycle - last_send);
          end
        end
      end
      return "";
    endfunction

    // ==========================================================================
    // Queries for the tests
    // ==========================================================================

    function int pending_writes();
      int count;
      count = 0;
      for (int g = 0; g < groups; g++) begin
        count += group_state[g].waiting.size();
        if (group_state[g].open != null) count++;
      end
      return count;
    endfunction

    function int held_total();
      int count;
      count = 0;
      for (int g = 0; g < groups; g++) count += group_state[g].live.size();
      return count;
    endfunction

  endclass

endpackage
