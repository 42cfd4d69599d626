-- ==============================================================================
-- rce_messages.m : message-level model of stamping, acks and retirement
-- ==============================================================================

const
  GROUPS      : 2;
  SLOTS       : 4;
  RETRY_LIMIT : 1;
  NET_SIZE    : 2;
  TAG_DEPTH   : 2;
  QUEUE_DEPTH : 1;

  -- Scope of a run
  LONG_WRITES : true;
  CORE_RESET  : true;

  -- Sequence numbers are kept relative to the group's oldest unretired line,
  -- which is always 0. STALE stands for any number below the window.
  STALE       : SLOTS;

  -- Rule switches. True selects the engine's rule, false the plan's original
  -- one, which the make file uses to show each fault as a counterexample.
  WRITE_ERROR_BITS : true;
  UNSENT_BIT       : true;
  RETIRE_WRITTEN   : true;
  HELD_NO_RETIRE   : true;
  DRAIN_WRITTEN    : true;

type
  group_t   : scalarset(GROUPS);
  slot_t    : scalarset(SLOTS);
  seq_t     : 0..STALE;
  count_t   : 0..SLOTS;
  retry_t   : 0..RETRY_LIMIT;
  depth_t   : 0..TAG_DEPTH-1;
  queue_t   : 0..QUEUE_DEPTH-1;
  outcome_t : enum { ACKED, LOST };

  line_id : record
    group : group_t;
    seq   : seq_t;
  end;

  -- Acks in flight, filed under the slot tag that they echo
  message : record
    valid : boolean;
    head  : line_id;
    old   : boolean;
  end;

  group_state : record
    enable   : boolean;
    failed   : boolean;
    next     : count_t;
    werr     : array[0..1] of boolean;
    -- observer
    lost     : boolean;
    skipped  : boolean;
  end;

  slot_state : record
    busy     : boolean;
    line     : line_id;
    written  : boolean;
    acked    : boolean;
    unsent   : boolean;
    held     : boolean;
    -- observer
    skipped  : boolean;
    mirrored : boolean;
  end;

  -- Table entry of a slot; the journal data is that of the line it names
  entry : record
    head  : line_id;
    retry : retry_t;
  end;

  intake_write : record
    slot : slot_t;
    line : line_id;
    send : boolean;
  end;

  engine_state : record
    busy  : boolean;
    slot  : slot_t;
    head  : line_id;
    retry : retry_t;
  end;

var
  groups        : array[group_t] of group_state;
  slots         : array[slot_t] of slot_state;
  table         : array[slot_t] of entry;
  net           : array[slot_t] of array[depth_t] of message;
  stale         : 0..NET_SIZE;
  queue         : array[queue_t] of intake_write;
  queue_count   : 0..QUEUE_DEPTH;
  engine        : engine_state;
  drain         : boolean;
  drain_written : boolean;
  core_written  : boolean;

-- ==============================================================================
-- Helpers
-- ==============================================================================

function in_window(l : line_id) : boolean;
begin
  return l.seq < groups[l.group].next;
end;

function slots_of(g : group_t) : count_t;
var n : count_t;
begin
  n := 0;
  for s : slot_t do
    if slots[s].busy then
      if slots[s].line.group = g then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function net_count() : 0..SLOTS*TAG_DEPTH+NET_SIZE;
var n : 0..SLOTS*TAG_DEPTH+NET_SIZE;
begin
  n := stale;
  for t : slot_t do
    for d : depth_t do
      if net[t][d].valid then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function net_room(t : slot_t) : boolean;
begin
  return net_count() < NET_SIZE & !net[t][TAG_DEPTH-1].valid;
end;

function old_in_flight() : boolean;
begin
  return exists t : slot_t do exists d : depth_t do
    net[t][d].valid & net[t][d].old end end;
end;

function message_key(m : message) : 0..2*(STALE+1);
begin
  return (m.old ? STALE+1 : 0) + m.head.seq;
end;

procedure net_clear(t : slot_t; d : depth_t);
begin
  undefine net[t][d];
  net[t][d].valid := false;
end;

-- Messages of one tag are kept packed and sorted, so that the order in which
-- the transport holds them does not multiply the states. A message whose
-- line has left the window joins the stale count.
procedure net_sort(t : slot_t);
var swap : message;
begin
  for d : depth_t do
    if net[t][d].valid then
      if net[t][d].head.seq = STALE then
        stale := stale + 1;
        net_clear(t, d);
      end;
    end;
  end;
  if net[t][1].valid & !net[t][0].valid then
    net[t][0] := net[t][1];
    net_clear(t, 1);
  end;
  if net[t][0].valid & net[t][1].valid then
    if message_key(net[t][1]) < message_key(net[t][0]) then
      swap := net[t][0];
      net[t][0] := net[t][1];
      net[t][1] := swap;
    end;
  end;
end;

procedure net_add(t : slot_t; m : message);
begin
  if net[t][0].valid then
    net[t][1] := m;
  else
    net[t][0] := m;
  end;
  net_sort(t);
end;

procedure send(t : slot_t; head : line_id; outcome : outcome_t);
var m : message;
begin
  if outcome != LOST then
    m.valid := true;
    m.head  := head;
    m.old   := false;
    net_add(t, m);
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
    end;
    for d : depth_t do
      if net[s][d].valid then
        shift_line(net[s][d].head, g);
      end;
    end;
    net_sort(s);
  end;
  for i : queue_t do
    if i < queue_count then
      shift_line(queue[i].line, g);
    end;
  end;
  if engine.busy then
    shift_line(engine.head, g);
  end;
  groups[g].next := groups[g].next - 1;
end;

procedure free_slot(s : slot_t);
begin
  undefine slots[s];
  slots[s].busy    := false;
  slots[s].written := false;
  slots[s].acked   := false;
  slots[s].unsent  := false;
  slots[s].held    := false;
  undefine table[s];
end;

procedure clear_group(g : group_t);
begin
  groups[g].enable  := false;
  groups[g].failed  := false;
  groups[g].next    := 0;
  groups[g].werr[0] := false;
  groups[g].werr[1] := false;
  groups[g].lost    := false;
  groups[g].skipped := false;
end;

procedure clear_engine();
begin
  undefine engine;
  engine.busy := false;
end;

procedure clear_queue();
begin
  undefine queue;
  queue_count := 0;
end;

function visible(s : slot_t) : boolean;
begin
  return slots[s].busy & slots[s].written & !slots[s].acked & !(UNSENT_BIT & slots[s].unsent);
end;

-- ==============================================================================
-- Start
-- ==============================================================================

startstate
  for g : group_t do
    clear_group(g);
  end;
  for s : slot_t do
    free_slot(s);
    for d : depth_t do
      net_clear(s, d);
    end;
  end;
  stale := 0;
  clear_queue();
  clear_engine();
  drain         := false;
  drain_written := true;
  core_written  := true;
end;

-- ==============================================================================
-- Intake
-- ==============================================================================

-- Stamp: sequence number, slot and place in the group order
ruleset g : group_t; s : slot_t do
  rule "stamp"
    !drain & !slots[s].busy & queue_count < QUEUE_DEPTH
  ==>
  var line : line_id;
      skip : boolean;
  begin
    line.group := g;
    line.seq   := groups[g].next;
    skip       := !groups[g].enable | groups[g].failed;

    slots[s].busy     := true;
    slots[s].line     := line;
    slots[s].written  := false;
    slots[s].acked    := false;
    slots[s].unsent   := UNSENT_BIT & skip;
    slots[s].held     := false;
    slots[s].skipped  := skip;
    slots[s].mirrored := false;

    queue[queue_count].slot := s;
    queue[queue_count].line := line;
    queue[queue_count].send := !skip;
    queue_count := queue_count + 1;

    groups[g].next := groups[g].next + 1;
  end;
end;

-- Table and journal write, with the first send cut through
ruleset outcome : outcome_t do
  rule "table write"
    queue_count > 0 & (!queue[0].send | outcome = LOST | net_room(queue[0].slot))
  ==>
  var w : intake_write;
  begin
    w := queue[0];
    assert slots[w.slot].busy & slots[w.slot].line = w.line & !slots[w.slot].written
      "table write lands on a slot that its line no longer holds";

    table[w.slot].head  := w.line;
    table[w.slot].retry := 0;
    slots[w.slot].written := true;

    if w.send then
      send(w.slot, w.line, outcome);
    end;

    for i : queue_t do
      if i + 1 < queue_count then
        queue[i] := queue[i+1];
      end;
    end;
    undefine queue[queue_count-1];
    queue_count := queue_count - 1;
  end;
end;

-- ==============================================================================
-- Transport
-- ==============================================================================

ruleset t : slot_t; d : depth_t do
  rule "transport loses a message"
    net[t][d].valid
  ==>
  begin
    net_clear(t, d);
    net_sort(t);
  end;

  rule "transport duplicates a message"
    net[t][d].valid & net_room(t)
  ==>
  begin
    net_add(t, net[t][d]);
  end;
end;

rule "transport duplicates a stale message"
  stale > 0 & net_count() < NET_SIZE
==>
begin
  stale := stale + 1;
end;

-- ==============================================================================
-- Acks
-- ==============================================================================

-- A stale ack lies below the window, so it changes nothing whether it arrives
-- or is lost.
rule "stale ack arrives or is lost"
  stale > 0
==>
begin
  stale := stale - 1;
end;

ruleset t : slot_t; d : depth_t do
  rule "ack arrives"
    net[t][d].valid
  ==>
  var m    : message;
      live : boolean;
      own  : boolean;
  begin
    m := net[t][d];
    net_clear(t, d);
    net_sort(t);

    if !drain then
      live := in_window(m.head) & slots[t].written & !slots[t].acked
              & !(UNSENT_BIT & slots[t].unsent);
      own  := !m.old & slots[t].busy & slots[t].line = m.head;

      if live then
        assert !m.old "ack from before the core reset taken as live";
        assert own "live ack for a line that its slot does not hold";
        slots[t].acked    := true;
        slots[t].mirrored := true;
      else
        assert !(own & slots[t].written & !slots[t].acked & !slots[t].skipped)
          "ack dropped for a line that waits for it";
      end;
    end;
  end;
end;

-- ==============================================================================
-- Timeout and retransmission
-- ==============================================================================

-- A timeout can fall at any time, ack in flight or not, and is taken at once
-- by the engine. A nak only brings the retransmission forward, so naks are
-- folded into lost lines and timeouts here.
ruleset s : slot_t do
  rule "retransmit engine takes a slot after a nak or a timeout"
    !engine.busy & visible(s) & !slots[s].held
  ==>
  var e : entry;
  begin
    e := table[s];
    if e.retry >= RETRY_LIMIT then
      groups[e.head.group].failed := true;
    else
      slots[s].held := true;
      engine.busy  := true;
      engine.slot  := s;
      engine.head  := e.head;
      engine.retry := e.retry;
    end;
  end;
end;

-- The journal is read and sent under the header read from the table, so
-- the header must still name the slot's own line.
ruleset outcome : outcome_t do
  rule "retransmit engine sends and writes back"
    engine.busy & (outcome = LOST | net_room(engine.slot))
  ==>
  var s : slot_t;
  begin
    s := engine.slot;
    assert slots[s].busy & slots[s].held & slots[s].line = engine.head
      "write-back lands on a slot that its line no longer holds";
    assert !slots[s].skipped "line of a disabled or failed group sent";
    send(s, engine.head, outcome);
    table[s].retry := engine.retry + 1;
    slots[s].held := false;
    clear_engine();
  end;
end;

-- ==============================================================================
-- Retirement and completion
-- ==============================================================================

-- Nothing reads the last-line bit between stamp and retirement, so it is
-- chosen when the line retires.
ruleset g : group_t; s : slot_t; last : boolean do
  rule "retire"
    (last | LONG_WRITES) & groups[g].next > 0 & slots[s].busy & slots[s].line.group = g & slots[s].line.seq = 0
    & (slots[s].acked | groups[g].failed | (UNSENT_BIT & slots[s].unsent))
    & (slots[s].written | !RETIRE_WRITTEN)
    & (!slots[s].held | !HELD_NO_RETIRE)
  ==>
  var status : array[0..1] of boolean;
  begin
    if slots[s].acked & !groups[g].failed & !slots[s].unsent then
      assert slots[s].mirrored "line retired as mirrored without the peer's ack";
    end;

    if slots[s].unsent then
      groups[g].werr[1] := true;
    elsif groups[g].failed & !slots[s].acked then
      groups[g].werr[0] := true;
    end;
    groups[g].lost    := groups[g].lost | !slots[s].mirrored;
    groups[g].skipped := groups[g].skipped | slots[s].skipped;

    if last then
      if WRITE_ERROR_BITS then
        status[0] := groups[g].werr[0];
        status[1] := groups[g].werr[1];
      else
        status[0] := groups[g].failed;
        status[1] := slots[s].skipped;
      end;

      assert status[0] | status[1] | !groups[g].lost
        "clean completion for a write with a line the peer never acked";
      assert status[1] = groups[g].skipped
        "completion does not report the write's unsent lines";

      groups[g].werr[0] := false;
      groups[g].werr[1] := false;
      groups[g].lost    := false;
      groups[g].skipped := false;
    end;

    free_slot(s);
    shift_group(g);
  end;
end;

-- ==============================================================================
-- Settings, clear and resets
-- ==============================================================================

ruleset g : group_t do
  rule "settings write"
    true
  ==>
  begin
    groups[g].enable := !groups[g].enable;
  end;

  -- A clear written while the group holds lines waits, so its effect is
  -- modelled at the point where the group is empty.
  rule "failed flag cleared"
    groups[g].failed & groups[g].next = 0
  ==>
  begin
    groups[g].failed := false;
  end;
end;

rule "core reset"
  CORE_RESET
==>
begin
  for g : group_t do
    clear_group(g);
  end;
  for s : slot_t do
    free_slot(s);
    for d : depth_t do
      if net[s][d].valid then
        net[s][d].old := true;
      end;
    end;
    net_sort(s);
  end;
  clear_queue();
  clear_engine();
  drain        := true;
  core_written := drain_written;
end;

-- The core's copy of DRAIN is loaded from the register as the core reset
-- ends. An APB reset clears only the register, so one that comes after that
-- load leaves the copy and its written flag as they are.
rule "APB reset"
  CORE_RESET & drain_written
==>
begin
  drain_written := false;
end;

rule "DRAIN written"
  CORE_RESET & !drain_written
==>
begin
  drain_written := true;
  core_written  := true;
end;

-- Once programmed, the drain outlasts the longest ack delay, so it ends only
-- when no message from before the reset is left.
rule "drain ends"
  drain & (DRAIN_WRITTEN ? core_written & !old_in_flight()
                         : !core_written | !old_in_flight())
==>
begin
  drain := false;
end;

-- ==============================================================================
-- Properties
-- ==============================================================================

invariant "a slot holds at most one live line"
  forall s : slot_t do forall r : slot_t do
    (s != r & slots[s].busy & slots[r].busy) -> slots[s].line != slots[r].line
  end end;

invariant "every line of a window has exactly one slot"
  forall g : group_t do
    groups[g].next = slots_of(g)
  end
  & forall s : slot_t do
    slots[s].busy -> in_window(slots[s].line)
  end;

liveness "traffic drains"
  !drain & queue_count = 0 & !engine.busy & forall s : slot_t do !slots[s].busy end;
