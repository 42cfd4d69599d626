-- ==============================================================================
-- rce_pipeline.m : cycle model of group state and retransmit engine
-- ==============================================================================

const
  GROUPS       : 2;
  SLOTS        : 4;
  LINKS        : 2;
  RETRY_LIMIT  : 1;
  LIMIT        : 3;
  NET_SIZE     : 2;

  -- Sequence numbers are kept relative to the group's oldest unretired line,
  -- which is always 0. STALE stands for any number below the window.
  STALE        : SLOTS;

  -- Epochs scaled down from 7 bits and a timeout of 63
  EPOCHS       : false;
  EPOCH_MOD    : 4;
  TIMEOUT      : 1;
  SWEEP_EPOCHS : 2;

  -- Scope of a run. Lines held at once, write kinds (1: every write is one
  -- line, 2: longer writes too), settings changes from APB, completion
  -- backpressure, and a scanner that may wait before a read.
  LINE_CAP     : SLOTS;
  WRITE_KINDS  : 1;
  SETTINGS     : true;
  HOST_STALLS  : true;
  SCAN_WAITS   : true;

  -- Rule switches. True selects the engine's rule, false the plan's original
  -- one, which the make file uses to show each fault as a counterexample.
  -- The last three rules were added after these models found their faults.
  WRITE_ERROR_BITS  : true;
  UNSENT_BIT        : true;
  RETIRE_WRITTEN    : true;
  HELD_NO_RETIRE    : true;
  SCAN_WRITTEN      : true;
  SCAN_SKIPS_HELD   : true;
  SCAN_DROPS_TAKEN  : true;
  SCAN_DROPS_FREED  : true;
  TAKE_AFTER_RETIRE : true;

type
  group_t     : 0..GROUPS-1;
  slot_t      : 0..SLOTS-1;
  link_t      : 0..LINKS-1;
  bank_t      : 0..1;
  seq_t       : 0..STALE;
  count_t     : 0..SLOTS;
  retry_t     : 0..RETRY_LIMIT;
  epoch_t     : 0..EPOCH_MOD-1;
  age_t       : 0..EPOCH_MOD;
  visit_t     : 0..SWEEP_EPOCHS;
  net_t       : 0..NET_SIZE-1;
  kind_t      : enum { ACK, NAK };
  outcome_t   : enum { ACKED, NAKED, LOST };
  engine_step : enum { IDLE, TABLE_READ, TABLE_DATA, SEND, WRITE_BACK };
  request_t   : enum { NO_REQUEST, SET_ENABLE, SET_DISABLE, CLEAR_FAILED };

  line_id : record
    group : group_t;
    seq   : seq_t;
  end;

  -- An ack or nak on its channel. The data field names the line whose journal
  -- data the peer received.
  message : record
    link : link_t;
    tag  : slot_t;
    kind : kind_t;
    head : line_id;
    data : line_id;
  end;

  group_state : record
    enable   : boolean;
    failed   : boolean;
    clearing : boolean;
    next     : count_t;
    head     : slot_t;
    tail     : slot_t;
    werr     : array[0..1] of boolean;
    -- observer
    lost     : boolean;
    skipped  : boolean;
  end;

  slot_state : record
    busy     : boolean;
    next     : slot_t;
    written  : boolean;
    acked    : boolean;
    pending  : boolean;
    unsent   : boolean;
    last     : boolean;
    -- observer
    line     : line_id;
    skipped  : boolean;
    mirrored : boolean;
    age      : age_t;
    visits   : visit_t;
  end;

  -- Table entry of a slot, with the journal data as a line name
  entry : record
    head  : line_id;
    link  : link_t;
    retry : retry_t;
    epoch : epoch_t;
    data  : line_id;
  end;

  stage : record
    valid  : boolean;
    slot   : slot_t;
    line   : line_id;
    unsent : boolean;
    send   : boolean;
    last   : boolean;
  end;

  engine_state : record
    step  : engine_step;
    slot  : slot_t;
    entry : entry;
  end;

  scanner_state : record
    pointer : slot_t;
    reading : boolean;
    slot    : slot_t;
    entry   : entry;
    stale   : boolean;
  end;

var
  groups      : array[group_t] of group_state;
  slots       : array[slot_t] of slot_state;
  table       : array[slot_t] of entry;
  stage2      : stage;
  stage3      : stage;
  alloc_bank  : bank_t;
  retire_turn : group_t;
  bank_turn   : array[bank_t] of boolean;
  engine      : engine_state;
  scanner     : scanner_state;
  epoch       : epoch_t;
  fifo_full   : boolean;
  net         : array[net_t] of message;
  net_count   : 0..NET_SIZE;
  stale       : 0..NET_SIZE;
  request     : request_t;
  request_to  : group_t;

-- ==============================================================================
-- Helpers
-- ==============================================================================

function bank_of(s : slot_t) : bank_t;
begin
  return s % 2;
end;

function held(s : slot_t) : boolean;
begin
  return engine.step != IDLE & engine.slot = s;
end;

function scannable(s : slot_t) : boolean;
begin
  return slots[s].busy & (slots[s].written | !SCAN_WRITTEN) & !slots[s].acked
         & !(UNSENT_BIT & slots[s].unsent) & (!held(s) | !SCAN_SKIPS_HELD);
end;

function visible(s : slot_t) : boolean;
begin
  return slots[s].written & !slots[s].acked & !(UNSENT_BIT & slots[s].unsent);
end;

function lines_held() : 0..GROUPS*SLOTS;
var n : 0..GROUPS*SLOTS;
begin
  n := 0;
  for g : group_t do
    n := n + groups[g].next;
  end;
  return n;
end;

function message_key(m : message) : 0..2*SLOTS*2*2*2*(STALE+1)*(STALE+1);
begin
  return ((((m.link * SLOTS + m.tag) * 2 + (m.kind = NAK ? 1 : 0)) * 2 + m.head.group) * 2 + m.data.group)
         * (STALE+1) * (STALE+1) + m.head.seq * (STALE+1) + m.data.seq;
end;

-- The transport's messages are kept packed and sorted, so that the order in
-- which it holds them does not multiply the states. A message whose line has
-- left the window joins the stale count.
procedure net_sort();
var swap : message;
    n    : 0..NET_SIZE;
begin
  n := 0;
  for i : net_t do
    if i < net_count then
      if net[i].head.seq = STALE then
        stale := stale + 1;
      else
        net[n] := net[i];
        n := n + 1;
      end;
    end;
  end;
  for i : net_t do
    if i >= n then
      undefine net[i];
    end;
  end;
  net_count := n;
  for i : net_t do
    for j : net_t do
      if i < j & j < net_count then
        if message_key(net[j]) < message_key(net[i]) then
          swap := net[i];
          net[i] := net[j];
          net[j] := swap;
        end;
      end;
    end;
  end;
end;

procedure net_remove(i : net_t);
begin
  for j : net_t do
    if j >= i & j + 1 < net_count then
      net[j] := net[j+1];
    end;
  end;
  net_count := net_count - 1;
  undefine net[net_count];
end;

-- Links are always ready. When the transport is full the ack is lost.
procedure send(t : slot_t; e : entry; outcome : outcome_t);
var m : message;
begin
  if outcome != LOST & net_count + stale < NET_SIZE then
    m.link := e.link;
    m.tag  := t;
    m.kind := (outcome = ACKED ? ACK : NAK);
    m.head := e.head;
    m.data := e.data;
    net[net_count] := m;
    net_count := net_count + 1;
    net_sort();
  end;
end;

procedure shift_line(var l : line_id; g : group_t);
begin
  if l.group = g then
    if l.seq = 0 | l.seq = STALE then
      l.seq := STALE;
    else
      l.seq := l.seq - 1;
    end;
  end;
end;

-- A retirement renumbers the group's lines instead of moving its window
procedure shift_group(g : group_t);
begin
  for s : slot_t do
    if slots[s].busy then
      shift_line(slots[s].line, g);
    end;
    if !isundefined(table[s].head.group) then
      shift_line(table[s].head, g);
      shift_line(table[s].data, g);
    end;
  end;
  for i : net_t do
    if i < net_count then
      shift_line(net[i].head, g);
      shift_line(net[i].data, g);
    end;
  end;
  if stage2.valid then
    shift_line(stage2.line, g);
  end;
  if stage3.valid then
    shift_line(stage3.line, g);
  end;
  if engine.step != IDLE & engine.step != TABLE_READ then
    shift_line(engine.entry.head, g);
    shift_line(engine.entry.data, g);
  end;
  if scanner.reading then
    shift_line(scanner.entry.head, g);
    shift_line(scanner.entry.data, g);
  end;
  groups[g].next := groups[g].next - 1;
  net_sort();
end;

function chain_ok(g : group_t) : boolean;
var s : slot_t;
    n : count_t;
begin
  n := 0;
  for r : slot_t do
    if slots[r].busy then
      if slots[r].line.group = g then
        n := n + 1;
      end;
    end;
  end;
  if n != groups[g].next then
    return false;
  end;
  if n = 0 then
    return true;
  end;
  s := groups[g].head;
  for k := 0 to SLOTS-1 do
    if k < n then
      if !slots[s].busy then
        return false;
      end;
      if slots[s].line.group != g | slots[s].line.seq != k then
        return false;
      end;
      if k + 1 < n then
        s := slots[s].next;
      elsif s != groups[g].tail then
        return false;
      end;
    end;
  end;
  return true;
end;

procedure free_slot(s : slot_t);
begin
  undefine slots[s];
  slots[s].busy    := false;
  slots[s].written := false;
  slots[s].acked   := false;
  slots[s].pending := false;
  slots[s].unsent  := false;
  slots[s].last    := false;
  undefine table[s];
end;

procedure clear_stage(var p : stage);
begin
  undefine p;
  p.valid := false;
end;

-- ==============================================================================
-- Start
-- ==============================================================================

startstate
  for g : group_t do
    undefine groups[g];
    groups[g].enable   := !SETTINGS;
    groups[g].failed   := false;
    groups[g].clearing := false;
    groups[g].next     := 0;
    groups[g].werr[0]  := false;
    groups[g].werr[1]  := false;
    groups[g].lost     := false;
    groups[g].skipped  := false;
  end;
  for s : slot_t do
    free_slot(s);
  end;
  clear_stage(stage2);
  clear_stage(stage3);
  alloc_bank   := 0;
  retire_turn  := 0;
  bank_turn[0] := false;
  bank_turn[1] := false;
  undefine engine;
  engine.step := IDLE;
  undefine scanner;
  scanner.pointer := 0;
  scanner.reading := false;
  epoch := 0;
  fifo_full := false;
  undefine net;
  net_count := 0;
  stale := 0;
  request := NO_REQUEST;
  undefine request_to;
end;

-- ==============================================================================
-- Core cycle
-- ==============================================================================

-- Inputs of one cycle: the line at the intake (its group, or GROUPS for
-- none, plus GROUPS+1 for a line that is not the last of its write), the
-- message taken by each ack channel (NET_SIZE for none), the peer's answer to
-- each send (a first send is acked or lost, since a nak for it acts like the
-- nak for a resend), and a timing bit. With epochs the timing bit is the
-- epoch tick, and a pause bit holds the scanner back. Without them the timing
-- bit lets the scanner read, or gives the result of its age compare.
ruleset input : 0..WRITE_KINDS*GROUPS; take0 : 0..NET_SIZE; take1 : 0..NET_SIZE;
        first : boolean; resend : outcome_t; timing : boolean; pause : boolean do
  alias offer   : (input > GROUPS ? input - GROUPS - 1 : input);
        last    : input <= GROUPS;
        overdue : timing & !EPOCHS;
        scan    : (EPOCHS & !pause) | (!EPOCHS & (!SCAN_WAITS | timing));
        tick    : timing & EPOCHS do
  rule "cycle"
    true
    & (take0 = NET_SIZE | (take0 < net_count & net[take0].link = 0))
    & (take1 = NET_SIZE | (take1 < net_count & net[take1].link = 1))
    & (!first | (stage3.valid & stage3.send))
    & (resend = LOST | engine.step = SEND)
    & (!timing | EPOCHS | scanner.reading | (SCAN_WAITS & scannable(scanner.pointer)))
    & (!pause | (EPOCHS & !scanner.reading & scannable(scanner.pointer)))
    & (!tick | (forall s : slot_t do
                  !(slots[s].busy & visible(s) & !held(s)) | slots[s].visits < SWEEP_EPOCHS
                end))
  ==>
  var
    old_groups  : array[group_t] of group_state;
    old_slots   : array[slot_t] of slot_state;
    old_table   : array[slot_t] of entry;
    old_stage3  : stage;
    old_engine  : engine_state;
    old_scanner : scanner_state;
    msg         : array[link_t] of message;
    valid       : array[link_t] of boolean;
    retiring    : boolean;
    contention  : boolean;
    rg          : group_t;
    rs          : slot_t;
    stamping    : boolean;
    ns          : slot_t;
    found       : boolean;
    settings    : boolean;
    intake_bank : 0..2;
    engine_bank : 0..2;
    scan_bank   : 0..2;
    engine_go   : boolean;
    scan_go     : boolean;
    live        : boolean;
    clean       : boolean;
    line        : line_id;
    g           : group_t;
    status      : array[0..1] of boolean;
    ps          : slot_t;
  begin
    old_groups  := groups;
    old_slots   := slots;
    old_table   := table;
    old_stage3  := stage3;
    old_engine  := engine;
    old_scanner := scanner;

    -- acks taken this cycle
    for c : link_t do
      valid[c] := false;
      undefine msg[c];
    end;
    if take0 < NET_SIZE then
      msg[0] := net[take0];
      valid[0] := true;
    end;
    if take1 < NET_SIZE then
      msg[1] := net[take1];
      valid[1] := true;
    end;
    if take0 < NET_SIZE & take1 < NET_SIZE then
      net_remove(take0 > take1 ? take0 : take1);
      net_remove(take0 > take1 ? take1 : take0);
    elsif take0 < NET_SIZE then
      net_remove(take0);
    elsif take1 < NET_SIZE then
      net_remove(take1);
    end;

    -- ==========================================================================
    -- Retire choice, round robin
    -- ==========================================================================

    retiring := false;
    contention := false;
    undefine rg;
    undefine rs;
    if !fifo_full then
      for k := 0 to GROUPS-1 do
        g := (retire_turn + k) % GROUPS;
        if old_groups[g].next > 0 then
          ps := old_groups[g].head;
          if (old_slots[ps].acked | old_groups[g].failed | (UNSENT_BIT & old_slots[ps].unsent))
             & (old_slots[ps].written | !RETIRE_WRITTEN)
             & (!held(ps) | !HELD_NO_RETIRE) then
            if retiring then
              contention := true;
            else
              retiring := true;
              rg := g;
              rs := ps;
            end;
          end;
        end;
      end;
    end;

    -- ==========================================================================
    -- Acks and naks, checked against the state before this cycle's stamp
    -- ==========================================================================

    if valid[0] & valid[1] then
      if msg[0].head = msg[1].head then
        valid[1] := false;
      end;
    end;
    for c : link_t do
      if valid[c] then
        ps := msg[c].tag;
        live := msg[c].head.seq < old_groups[msg[c].head.group].next
                & old_slots[ps].written & !old_slots[ps].acked
                & !(UNSENT_BIT & old_slots[ps].unsent);
        if live & !(retiring & rs = ps) then
          assert old_slots[ps].busy & old_slots[ps].line = msg[c].head
            "live ack for a line that its slot does not hold";
          if msg[c].kind = ACK then
            assert msg[c].data = msg[c].head "peer acked data of another line";
            slots[ps].acked    := true;
            slots[ps].pending  := false;
            slots[ps].mirrored := true;
          else
            slots[ps].pending := true;
          end;
        end;
      end;
    end;

    -- ==========================================================================
    -- Settings and clear requests from APB
    -- ==========================================================================

    settings := false;
    if request = SET_ENABLE | request = SET_DISABLE then
      groups[request_to].enable := (request = SET_ENABLE);
      settings := true;
    elsif request = CLEAR_FAILED then
      groups[request_to].clearing := true;
    end;
    request := NO_REQUEST;
    undefine request_to;

    for k : group_t do
      if old_groups[k].clearing & old_groups[k].next = 0 then
        groups[k].failed   := false;
        groups[k].clearing := false;
      end;
    end;

    -- ==========================================================================
    -- Stamp (cycle 1)
    -- ==========================================================================

    stamping := false;
    undefine ns;
    if offer < GROUPS & !settings & old_groups[offer].next < LIMIT & lines_held() < LINE_CAP then
      found := false;
      for b := 0 to 1 do
        for s : slot_t do
          if !found & !old_slots[s].busy & bank_of(s) = (alloc_bank + b) % 2 then
            found := true;
            ns := s;
          end;
        end;
      end;
      if found then
        stamping := true;
        g := offer;
        line.group := g;
        line.seq   := old_groups[g].next;

        slots[ns].busy     := true;
        slots[ns].written  := false;
        slots[ns].acked    := false;
        slots[ns].pending  := false;
        slots[ns].unsent   := UNSENT_BIT & (!old_groups[g].enable | old_groups[g].failed);
        slots[ns].last     := last;
        slots[ns].line     := line;
        slots[ns].skipped  := !old_groups[g].enable | old_groups[g].failed;
        slots[ns].mirrored := false;
        undefine slots[ns].next;

        if old_groups[g].next = 0 | (retiring & rg = g & old_groups[g].next = 1) then
          groups[g].head := ns;
        else
          slots[old_groups[g].tail].next := ns;
        end;
        groups[g].tail := ns;
        groups[g].next := old_groups[g].next + 1;
        alloc_bank := 1 - bank_of(ns);
      end;
    end;

    -- ==========================================================================
    -- Table and journal write, first send (cycle 3)
    -- ==========================================================================

    intake_bank := 2;
    if old_stage3.valid then
      ps := old_stage3.slot;
      intake_bank := bank_of(ps);
      assert old_slots[ps].busy & old_slots[ps].line = old_stage3.line & !old_slots[ps].written
        "table write lands on a slot that its line no longer holds";
      table[ps].head  := old_stage3.line;
      table[ps].link  := ps % LINKS;
      table[ps].retry := 0;
      table[ps].epoch := epoch;
      table[ps].data  := old_stage3.line;
      slots[ps].written := true;
      slots[ps].age     := 0;
      slots[ps].visits  := 0;
      if old_stage3.send then
        send(ps, table[ps], first ? ACKED : LOST);
      end;
    end;

    stage3 := stage2;
    if stamping then
      stage2.valid  := true;
      stage2.slot   := ns;
      stage2.line   := line;
      stage2.unsent := slots[ns].unsent;
      stage2.send   := !slots[ns].skipped;
      stage2.last   := last;
    else
      clear_stage(stage2);
    end;

    -- ==========================================================================
    -- Bank readers: retransmit engine and timeout scanner, round robin
    -- ==========================================================================

    engine_bank := 2;
    if old_engine.step = TABLE_READ | old_engine.step = WRITE_BACK
       | (old_engine.step = TABLE_DATA & old_engine.entry.retry < RETRY_LIMIT) then
      engine_bank := bank_of(old_engine.slot);
    end;

    scan_bank := 2;
    if !old_scanner.reading & scan & scannable(old_scanner.pointer) then
      scan_bank := bank_of(old_scanner.pointer);
    end;

    engine_go := engine_bank != 2 & engine_bank != intake_bank;
    scan_go   := scan_bank != 2 & scan_bank != intake_bank;
    if engine_go & scan_go & engine_bank = scan_bank then
      if bank_turn[engine_bank] then
        engine_go := false;
      else
        scan_go := false;
      end;
      bank_turn[engine_bank] := !bank_turn[engine_bank];
    end;

    -- ==========================================================================
    -- Retransmit engine
    -- ==========================================================================

    switch old_engine.step
    case IDLE:
      found := false;
      for s : slot_t do
        if !found & old_slots[s].busy & old_slots[s].pending & visible(s)
           & !(TAKE_AFTER_RETIRE & retiring & rs = s) then
          found := true;
          engine.step := TABLE_READ;
          engine.slot := s;
          slots[s].pending := false;
        end;
      end;

    case TABLE_READ:
      if engine_go then
        assert old_slots[old_engine.slot].written "retransmit engine reads an unwritten slot";
        engine.entry := old_table[old_engine.slot];
        engine.step  := TABLE_DATA;
      end;

    case TABLE_DATA:
      if old_engine.entry.retry >= RETRY_LIMIT then
        groups[old_engine.entry.head.group].failed := true;
        undefine engine;
        engine.step := IDLE;
      elsif engine_go then
        ps := old_engine.slot;
        assert old_slots[ps].busy & old_slots[ps].line = old_engine.entry.head
          "retransmission reads a later line's journal data";
        engine.entry.data := old_table[ps].data;
        engine.step := SEND;
      end;

    case SEND:
      ps := old_engine.slot;
      if old_slots[ps].busy then
        assert !old_slots[ps].skipped "line of a disabled or failed group sent";
      end;
      send(old_engine.slot, old_engine.entry, resend);
      engine.step := WRITE_BACK;

    case WRITE_BACK:
      if engine_go then
        ps := old_engine.slot;
        assert old_slots[ps].busy & old_slots[ps].line = old_engine.entry.head
          "write-back lands on a slot that its line no longer holds";
        table[ps].retry := old_engine.entry.retry + 1;
        table[ps].epoch := epoch;
        slots[ps].age    := 0;
        slots[ps].visits := 0;
        if old_scanner.reading & old_scanner.slot = ps then
          scanner.stale := true;
        end;
        undefine engine;
        engine.step := IDLE;
      end;
    end;

    -- ==========================================================================
    -- Timeout scanner
    -- ==========================================================================

    if old_scanner.reading then
      ps := old_scanner.slot;
      -- A compare in the cycle in which the engine takes the slot is dropped
      -- as well, because the read came before the engine's write-back.
      if !(SCAN_SKIPS_HELD & (old_scanner.stale | (old_engine.step != IDLE & old_engine.slot = ps)))
         & !(SCAN_DROPS_TAKEN & held(ps))
         & !(SCAN_DROPS_FREED & !old_slots[ps].written) then
        if EPOCHS then
          live := (epoch + EPOCH_MOD - old_scanner.entry.epoch) % EPOCH_MOD > TIMEOUT;
        else
          live := overdue;
        end;
        if live then
          assert old_slots[ps].busy & old_slots[ps].line = old_scanner.entry.head
            "timeout raised for a line that its slot no longer holds";
          assert table[ps].retry = old_scanner.entry.retry
            "timeout raised from an entry older than the table";
          assert !held(ps) "timeout raised for a slot that the retransmit engine holds";
          if EPOCHS then
            assert slots[ps].age > TIMEOUT "timeout raised before the line is overdue";
          end;
          slots[ps].pending := true;
        end;
        if EPOCHS & old_slots[ps].busy then
          slots[ps].visits := 0;
        end;
      end;
      undefine scanner.slot;
      undefine scanner.entry;
      scanner.stale   := false;
      scanner.reading := false;
      scanner.pointer := (old_scanner.pointer + 1) % SLOTS;
    elsif scan_go then
      ps := old_scanner.pointer;
      assert old_slots[ps].written "timeout scanner reads an unwritten slot";
      scanner.reading := true;
      scanner.slot    := ps;
      scanner.entry   := old_table[ps];
      scanner.stale   := false;
    end;

    -- ==========================================================================
    -- Retirement
    -- ==========================================================================

    if retiring then
      clean := old_slots[rs].acked & !old_groups[rg].failed & !old_slots[rs].unsent;
      if clean then
        assert old_slots[rs].mirrored "line retired as mirrored without the peer's ack";
      end;
      assert old_slots[rs].line.seq = 0 "retirement out of sequence order";

      if old_slots[rs].unsent then
        groups[rg].werr[1] := true;
      elsif old_groups[rg].failed & !old_slots[rs].acked then
        groups[rg].werr[0] := true;
      end;
      groups[rg].lost    := groups[rg].lost | !old_slots[rs].mirrored;
      groups[rg].skipped := groups[rg].skipped | old_slots[rs].skipped;

      if old_slots[rs].last then
        if WRITE_ERROR_BITS then
          status[0] := groups[rg].werr[0];
          status[1] := groups[rg].werr[1];
        else
          status[0] := old_groups[rg].failed;
          status[1] := old_slots[rs].skipped;
        end;
        assert status[0] | status[1] | !groups[rg].lost
          "clean completion for a write with a line the peer never acked";
        assert status[1] = groups[rg].skipped
          "completion does not report the write's unsent lines";
        fifo_full := HOST_STALLS;
        groups[rg].werr[0] := false;
        groups[rg].werr[1] := false;
        groups[rg].lost    := false;
        groups[rg].skipped := false;
      end;

      if groups[rg].head = rs then
        if old_groups[rg].next > 1 then
          groups[rg].head := old_slots[rs].next;
        else
          undefine groups[rg].head;
          undefine groups[rg].tail;
        end;
      end;
      free_slot(rs);
      if contention then
        retire_turn := (rg + 1) % GROUPS;
      end;
      shift_group(rg);
    end;

    -- The scanner passes over slots that it would skip in the same cycle, and
    -- rests at slot 0 when nothing is left to scan.
    if !scanner.reading then
      found := false;
      for k := 0 to SLOTS-1 do
        ps := (scanner.pointer + k) % SLOTS;
        if !found & scannable(ps) then
          found := true;
          scanner.pointer := ps;
        end;
      end;
      if !found then
        scanner.pointer := 0;
      end;
    end;

    -- ==========================================================================
    -- Epoch
    -- ==========================================================================

    if tick then
      epoch := (epoch + 1) % EPOCH_MOD;
      for s : slot_t do
        if slots[s].busy & slots[s].written then
          if slots[s].age < EPOCH_MOD then
            slots[s].age := slots[s].age + 1;
          end;
          if visible(s) & !held(s) & slots[s].visits < SWEEP_EPOCHS then
            slots[s].visits := slots[s].visits + 1;
          end;
        end;
      end;
    end;
  end;
  end;
end;

-- ==============================================================================
-- Environment between cycles
-- ==============================================================================

ruleset i : net_t do
  rule "transport loses a message"
    i < net_count
  ==>
  begin
    net_remove(i);
  end;

  rule "transport duplicates a message onto a channel"
    i < net_count & net_count + stale < NET_SIZE
  ==>
  var m : message;
  begin
    m := net[i];
    m.link := 1 - m.link;
    net[net_count] := m;
    net_count := net_count + 1;
    net_sort();
  end;
end;

rule "stale ack or nak arrives or is lost"
  stale > 0
==>
begin
  stale := stale - 1;
end;

-- The status is checked when the completion is pushed, so the entry itself
-- is not kept.
rule "host takes a completion"
  fifo_full
==>
begin
  fifo_full := false;
end;

ruleset g : group_t; r : request_t do
  rule "APB request reaches the core"
    request = NO_REQUEST & r != NO_REQUEST & (SETTINGS | r = CLEAR_FAILED)
    & (r != SET_ENABLE | !groups[g].enable) & (r != SET_DISABLE | groups[g].enable)
    & (r != CLEAR_FAILED | !groups[g].clearing)
  ==>
  begin
    request    := r;
    request_to := g;
  end;
end;

-- ==============================================================================
-- Properties
-- ==============================================================================

invariant "every line of a window has exactly one slot, chained in order"
  forall g : group_t do
    chain_ok(g)
  end;

invariant "no line goes a full epoch wrap without a timeout"
  EPOCHS -> forall s : slot_t do
    (slots[s].busy & visible(s) & !slots[s].pending & !held(s) & !groups[slots[s].line.group].failed)
    -> slots[s].age < EPOCH_MOD
  end;

liveness "traffic drains"
  lines_held() = 0 & !stage2.valid & !stage3.valid & engine.step = IDLE;
