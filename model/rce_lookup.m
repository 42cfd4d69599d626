-- ==============================================================================
-- rce_lookup.m : cycle model of the retire view and successor lookup
-- ==============================================================================

const
  GROUPS   : 1;
  SLOTS    : 8;
  LINE_CAP : 6;

  -- Scope of a run. Lines stamped unsent, group failures with their clear,
  -- and retransmit engine holds on the next head.
  UNSENT   : true;
  FAILURES : true;
  HOLDS    : true;

  -- Rule switches. True selects the engine's rule. False gives a wrong
  -- variant, which the make file uses to show that the checks can fail: an
  -- answer three cycles after its issue, a waiting third line that drops
  -- the table write and acks of the pick cycle, and a retire that keeps the
  -- wait bit of a fifth line answered in that cycle as it becomes the fourth.
  ANSWER_IN_TWO    : true;
  PICK_CYCLE_FLAGS : true;
  ANSWERED_MOVES   : true;

type
  group_t  : 0..GROUPS-1;
  slot_t   : scalarset(SLOTS);
  count_t  : 0..LINE_CAP;
  place_t  : 0..LINE_CAP-1;

  -- A retired slot is freed in the next cycle and can be stamped again two
  -- cycles after that, once the allocator has loaded it into a ready row.
  status_t : enum { FREE, BUSY, RETIRED, FREED };

  flags_t : record
    written : boolean;
    acked   : boolean;
    unsent  : boolean;
  end;

  link_t : record
    slot   : slot_t;
    unsent : boolean;
  end;

  -- Registers of one group slice of rce_gstate
  group_state : record
    count       : count_t;
    head        : slot_t;
    succ        : slot_t;
    third       : slot_t;
    head_flags  : flags_t;
    succ_flags  : flags_t;
    third_flags : flags_t;
    succ_wait   : boolean;
    third_wait  : boolean;
    fourth      : link_t;
    fifth       : link_t;
    fourth_wait : boolean;
    fifth_wait  : boolean;
    issued      : boolean;
    issued_late : boolean;
    arrive      : boolean;
    issued_deep : boolean;
    deep_late   : boolean;
    arrive_deep : boolean;
    ready       : boolean;
    held        : boolean;
    failed      : boolean;
    clearing    : boolean;
    tail        : slot_t;
    tail_prev   : slot_t;
  end;

  -- Per-slot registers of rce_slot_state, with the line that the slot holds
  slot_state : record
    status  : status_t;
    written : boolean;
    acked   : boolean;
    skip    : link_t;
    -- observer
    group   : group_t;
    place   : place_t;
    unsent  : boolean;
    peer    : boolean;
  end;

  stage : record
    valid  : boolean;
    slot   : slot_t;
    group  : group_t;
    unsent : boolean;
  end;

  answer_t : record
    valid   : boolean;
    skip    : link_t;
    written : boolean;
    acked   : boolean;
  end;

var
  groups     : array[group_t] of group_state;
  slots      : array[slot_t] of slot_state;
  stage1     : stage;
  stage2     : stage;
  link_write : boolean;
  link_tail  : slot_t;
  issue      : boolean;
  issue_slot : slot_t;
  pick       : answer_t;
  pick_late  : answer_t;
  hold       : boolean;
  hold_slot  : slot_t;

-- ==============================================================================
-- Helpers
-- ==============================================================================

function lines_held() : 0..SLOTS;
var n : 0..SLOTS;
begin
  n := 0;
  for s : slot_t do
    if slots[s].status = BUSY then
      n := n + 1;
    end;
  end;
  return n;
end;

function has(g : group_t; p : 0..LINE_CAP) : boolean;
begin
  for s : slot_t do
    if slots[s].status = BUSY then
      if slots[s].group = g & slots[s].place = p then
        return true;
      end;
    end;
  end;
  return false;
end;

-- Slot of the line at place p of group g, which must exist
function at(g : group_t; p : 0..LINE_CAP) : slot_t;
var found : slot_t;
begin
  undefine found;
  for s : slot_t do
    if slots[s].status = BUSY then
      if slots[s].group = g & slots[s].place = p then
        found := s;
      end;
    end;
  end;
  return found;
end;

function held_by(g : group_t) : count_t;
var n : count_t;
begin
  n := 0;
  for s : slot_t do
    if slots[s].status = BUSY then
      if slots[s].group = g then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

-- A live ack needs a sent line whose table entry is written
function ack_ok(s : slot_t) : boolean;
begin
  return slots[s].status = BUSY & slots[s].written & !slots[s].unsent & !slots[s].peer;
end;

-- The engine holds only a sent line whose table entry is written. This is
-- the line that will head group g in the next cycle.
function holdable(g : group_t; retiring : boolean) : boolean;
var p : 0..1;
begin
  p := retiring ? 1 : 0;
  if !has(g, p) then
    return false;
  end;
  return slots[at(g, p)].written & !slots[at(g, p)].unsent;
end;

function eligible(g : group_t) : boolean;
begin
  return groups[g].ready & !groups[g].held;
end;

procedure copy_answer(var a : answer_t; s : slot_state);
begin
  a.valid   := true;
  a.written := s.written;
  a.acked   := s.acked;
  if isundefined(s.skip.slot) then
    undefine a.skip;
  else
    a.skip := s.skip;
  end;
end;

procedure clear_answer(var a : answer_t);
begin
  undefine a;
  a.valid := false;
end;

procedure clear_stage(var p : stage);
begin
  undefine p;
  p.valid := false;
end;

-- A line's copied flags against its slot; the acked flag counts only for a
-- line that was sent
function flags_agree(f : flags_t; s : slot_t) : boolean;
begin
  return f.written = slots[s].written
       & f.unsent = slots[s].unsent
       & (slots[s].unsent | f.acked = slots[s].peer);
end;

-- The retire view agrees with the chain, for every line that no lookup is
-- still answering
function view_ok(g : group_t) : boolean;
var c : count_t;
    s : slot_t;
begin
  c := held_by(g);
  if groups[g].count != c then
    return false;
  end;
  for p := 0 to LINE_CAP-1 do
    if p < c & !has(g, p) then
      return false;
    end;
  end;
  if (groups[g].succ_wait & c < 2) | (groups[g].third_wait & c < 3)
     | (groups[g].fourth_wait & c < 4) | (groups[g].fifth_wait & c < 5) then
    return false;
  end;
  if c = 0 then
    return !groups[g].ready;
  end;

  s := at(g, 0);
  if groups[g].head != s | !flags_agree(groups[g].head_flags, s) then
    return false;
  end;
  if groups[g].ready != (slots[s].written & (slots[s].peer | slots[s].unsent | groups[g].failed)) then
    return false;
  end;
  if groups[g].held != (hold & (hold ? hold_slot = s : false)) then
    return false;
  end;

  if c >= 2 then
    s := at(g, 1);
    if groups[g].succ != s then
      return false;
    end;
    if !groups[g].succ_wait & !flags_agree(groups[g].succ_flags, s) then
      return false;
    end;
  end;
  if c >= 3 then
    s := at(g, 2);
    if groups[g].third != s then
      return false;
    end;
    if !groups[g].third_wait & !flags_agree(groups[g].third_flags, s) then
      return false;
    end;
  end;
  if c >= 4 & !groups[g].fourth_wait then
    s := at(g, 3);
    if groups[g].fourth.slot != s | groups[g].fourth.unsent != slots[s].unsent then
      return false;
    end;
  end;
  if c >= 5 & !groups[g].fifth_wait then
    s := at(g, 4);
    if groups[g].fifth.slot != s | groups[g].fifth.unsent != slots[s].unsent then
      return false;
    end;
  end;
  return true;
end;

-- ==============================================================================
-- Start
-- ==============================================================================

startstate
  undefine groups;
  for g : group_t do
    groups[g].count       := 0;
    groups[g].succ_wait   := false;
    groups[g].third_wait  := false;
    groups[g].fourth_wait := false;
    groups[g].fifth_wait  := false;
    groups[g].issued      := false;
    groups[g].issued_late := false;
    groups[g].arrive      := false;
    groups[g].issued_deep := false;
    groups[g].deep_late   := false;
    groups[g].arrive_deep := false;
    groups[g].ready       := false;
    groups[g].held        := false;
    groups[g].failed      := false;
    groups[g].clearing    := false;
  end;
  undefine slots;
  for s : slot_t do
    slots[s].status  := FREE;
    slots[s].written := false;
    slots[s].acked   := false;
  end;
  clear_stage(stage1);
  clear_stage(stage2);
  link_write := false;
  undefine link_tail;
  issue := false;
  undefine issue_slot;
  clear_answer(pick);
  clear_answer(pick_late);
  hold := false;
  undefine hold_slot;
end;

-- ==============================================================================
-- Core cycle
-- ==============================================================================

-- One core cycle. Its inputs are the group of the line in the stamp stage,
-- its free slot and whether it is stamped unsent, the slot of a live ack that
-- takes effect, the retire grant (any eligible group, or none for a full
-- completion queue), a group that fails, and a group whose next head the
-- retransmit engine will hold. GROUPS stands for no group, and stamp and
-- ack tell whether ns and ak are used.
procedure cycle(stamp : boolean; sg : 0..GROUPS; var ns : slot_t; su : boolean;
                ack : boolean; var ak : slot_t; rg : 0..GROUPS; fg : 0..GROUPS; hg : 0..GROUPS);
var
    old_groups : array[group_t] of group_state;
    old_slots  : array[slot_t] of slot_state;
    o          : group_state;
    answer     : answer_t;
    unsent     : boolean;
    new_flags  : flags_t;
    new_link   : link_t;
    issuing    : boolean;
    next_issue : slot_t;
    next_write : boolean;
    next_tail  : slot_t;
    hold_valid : boolean;
    hold_next  : slot_t;
    stamp_here : boolean;
    retire_here : boolean;
    fail_here  : boolean;
    clear_done : boolean;
    has_second : boolean;
    has_third  : boolean;
    has_fourth : boolean;
    has_fifth  : boolean;
    has_sixth  : boolean;
    answer_succ   : boolean;
    answer_third  : boolean;
    answer_fourth : boolean;
    answer_fifth  : boolean;
    written_head  : boolean;
    written_succ  : boolean;
    written_third : boolean;
    place         : 0..LINE_CAP;
    succ_flags : flags_t;
    third_flags : flags_t;
    head_now   : flags_t;
    succ_now   : flags_t;
    third_now  : flags_t;
    fourth     : link_t;
    fifth      : link_t;
    next_flags : flags_t;
    next_failed : boolean;
    next_ready : boolean;
    rs         : slot_t;
  begin
    old_groups := groups;
    old_slots  := slots;

    -- Answer of the lookup issued two cycles ago, or three in the variant
    if ANSWER_IN_TWO then
      answer := pick;
    else
      answer := pick_late;
    end;

    unsent := false;
    undefine new_flags;
    undefine new_link;
    if stamp then
      unsent := su | old_groups[sg].failed;
      new_flags.written := false;
      new_flags.acked   := false;
      new_flags.unsent  := unsent;
      new_link.slot     := ns;
      new_link.unsent   := unsent;
    end;

    hold_valid := hg < GROUPS;
    undefine hold_next;
    if hold_valid then
      hold_next := at(hg, rg = hg ? 1 : 0);
    end;

    issuing    := false;
    undefine next_issue;
    next_write := false;
    undefine next_tail;

    -- ==========================================================================
    -- Group slices
    -- ==========================================================================

    for g : group_t do
      o := old_groups[g];
      stamp_here  := sg = g;
      retire_here := rg = g;
      fail_here   := fg = g;
      clear_done  := o.clearing & o.count = 0;
      has_second  := o.count > 1;
      has_third   := o.count > 2;
      has_fourth  := o.count > 3;
      has_fifth   := o.count > 4;
      has_sixth   := o.count > 5;

      answer_succ   := o.arrive & o.succ_wait;
      answer_third  := o.arrive & !o.succ_wait;
      answer_fourth := o.arrive & o.arrive_deep & o.fourth_wait;
      answer_fifth  := o.arrive & o.arrive_deep & !o.fourth_wait;
      if o.arrive then
        assert answer.valid "answer missing in the cycle that a group expects it";
      end;

      -- The second line is answered in the cycle in which it waits, and so
      -- is a waiting fourth line, whose slot a retire issues from this
      -- cycle's answer
      assert !o.succ_wait | answer_succ "a waiting second line is not answered in this cycle";
      assert !o.fourth_wait | answer_fourth "a waiting fourth line is not answered in its issue's answer cycle";

      succ_flags := o.succ_flags;
      if answer_succ then
        succ_flags.written := o.succ_flags.written | answer.written;
        succ_flags.acked   := o.succ_flags.acked | answer.acked;
      end;
      third_flags := o.third_flags;
      if answer_third & o.third_wait then
        third_flags.written := o.third_flags.written | answer.written;
        third_flags.acked   := o.third_flags.acked | answer.acked;
      end;

      undefine fourth;
      if o.fourth_wait then
        fourth := answer.skip;
      elsif has_fourth then
        fourth := o.fourth;
      end;
      undefine fifth;
      if o.fifth_wait then
        if answer_fifth then
          fifth := answer.skip;
        end;
      elsif has_fifth then
        fifth := o.fifth;
      end;

      -- Table write and acks of this cycle on the first three lines
      written_head  := false;
      written_succ  := false;
      written_third := false;
      if stage2.valid & stage2.group = g then
        written_head  := o.count > 0 & stage2.slot = o.head;
        written_succ  := has_second & stage2.slot = o.succ;
        written_third := has_third & stage2.slot = o.third & (PICK_CYCLE_FLAGS | !o.third_wait);
      end;
      place := LINE_CAP;
      if ack then
        if old_slots[ak].group = g then
          place := old_slots[ak].place;
          if !PICK_CYCLE_FLAGS & place = 2 & o.third_wait then
            place := LINE_CAP;
          end;
        end;
      end;

      undefine head_now;
      undefine succ_now;
      undefine third_now;
      if o.count > 0 then
        head_now := o.head_flags;
        head_now.written := o.head_flags.written | written_head;
        head_now.acked   := o.head_flags.acked | (place = 0);
      end;
      if has_second then
        succ_now := succ_flags;
        succ_now.written := succ_flags.written | written_succ;
        succ_now.acked   := succ_flags.acked | (place = 1);
      end;
      if has_third then
        third_now := third_flags;
        third_now.written := third_flags.written | written_third;
        third_now.acked   := third_flags.acked | (place = 2);
      end;

      -- Eligibility and hold for the next cycle
      next_failed := fail_here | (o.failed & !clear_done);
      next_ready  := false;
      if retire_here & has_second then
        next_flags := succ_now;
        next_ready := next_flags.written & (next_flags.acked | next_flags.unsent | next_failed);
      elsif !retire_here & o.count > 0 then
        next_flags := head_now;
        next_ready := next_flags.written & (next_flags.acked | next_flags.unsent | next_failed);
      end;
      groups[g].held := false;
      if hold_valid then
        if retire_here & has_second then
          groups[g].held := hold_next = o.succ;
        elsif !retire_here & o.count > 0 then
          groups[g].held := hold_next = o.head;
        end;
      end;

      -- Successor lookup of the fourth line, which becomes the third
      if retire_here & has_fourth then
        issuing    := true;
        next_issue := fourth.slot;
      end;

      -- Stamp side and skip link of the new line
      if stamp_here then
        if has_second then
          next_write := true;
          next_tail  := o.tail_prev;
        end;
        if o.count > 0 then
          groups[g].tail_prev := o.tail;
        end;
        groups[g].tail := ns;
      end;

      -- The first five lines
      if retire_here then
        if o.count = 1 then
          if stamp_here then
            groups[g].head := ns;
          else
            undefine groups[g].head;
          end;
          groups[g].head_flags := new_flags;
        else
          groups[g].head       := o.succ;
          groups[g].head_flags := succ_now;
        end;
        if o.count = 2 then
          if stamp_here then
            groups[g].succ := ns;
          else
            undefine groups[g].succ;
          end;
          groups[g].succ_flags := new_flags;
        elsif has_third then
          groups[g].succ       := o.third;
          groups[g].succ_flags := third_now;
        else
          undefine groups[g].succ;
          undefine groups[g].succ_flags;
        end;
        if o.count = 3 then
          if stamp_here then
            groups[g].third := ns;
          else
            undefine groups[g].third;
          end;
          groups[g].third_flags := new_flags;
        elsif has_fourth then
          groups[g].third               := fourth.slot;
          groups[g].third_flags.written := false;
          groups[g].third_flags.acked   := false;
          groups[g].third_flags.unsent  := fourth.unsent;
        else
          undefine groups[g].third;
          undefine groups[g].third_flags;
        end;
        if o.count = 4 then
          groups[g].fourth := new_link;
        else
          groups[g].fourth := fifth;
        end;
        groups[g].fifth := new_link;

        groups[g].succ_wait   := o.third_wait & !answer_third;
        groups[g].third_wait  := has_fourth;
        groups[g].fourth_wait := o.fifth_wait & (!answer_fifth | !ANSWERED_MOVES);
        groups[g].fifth_wait  := has_sixth;
      else
        if o.count = 0 then
          if stamp_here then
            groups[g].head := ns;
          end;
          groups[g].head_flags := new_flags;
        else
          groups[g].head_flags := head_now;
        end;
        if o.count = 1 then
          if stamp_here then
            groups[g].succ := ns;
          end;
          groups[g].succ_flags := new_flags;
        elsif has_second then
          groups[g].succ_flags := succ_now;
        end;
        if o.count = 2 then
          if stamp_here then
            groups[g].third := ns;
          end;
          groups[g].third_flags := new_flags;
        elsif has_third then
          groups[g].third_flags := third_now;
        end;
        if o.count = 3 then
          groups[g].fourth := new_link;
        elsif has_fourth then
          groups[g].fourth := fourth;
        end;
        if o.count = 4 then
          groups[g].fifth := new_link;
        elsif has_fifth then
          groups[g].fifth := fifth;
        end;

        groups[g].succ_wait   := o.succ_wait & !answer_succ;
        groups[g].third_wait  := o.third_wait & !answer_third;
        groups[g].fourth_wait := o.fourth_wait & !answer_fourth;
        groups[g].fifth_wait  := o.fifth_wait & !answer_fifth;
      end;

      groups[g].count := o.count + (stamp_here ? 1 : 0) - (retire_here ? 1 : 0);
      groups[g].ready := next_ready;

      -- Lookup in flight
      if ANSWER_IN_TWO then
        groups[g].arrive      := o.issued;
        groups[g].arrive_deep := o.issued_deep;
      else
        groups[g].issued_late := o.issued;
        groups[g].deep_late   := o.issued_deep;
        groups[g].arrive      := o.issued_late;
        groups[g].arrive_deep := o.deep_late;
      end;
      groups[g].issued      := retire_here & has_fourth;
      groups[g].issued_deep := has_sixth;

      -- Failure and clear
      if fail_here then
        groups[g].failed := true;
      elsif clear_done then
        groups[g].failed   := false;
        groups[g].clearing := false;
      end;
    end;

    -- ==========================================================================
    -- Retirement against the chain
    -- ==========================================================================

    if rg < GROUPS then
      rs := old_groups[rg].head;
      assert at(rg, 0) = rs "retired slot is not the group's oldest line";
      assert old_slots[rs].written "line retires before its table write";
      assert old_slots[rs].peer | old_slots[rs].unsent | old_groups[rg].failed
        "line retires without an ack in a working group";
      assert !(hold & hold_slot = rs) "slot retires while the retransmit engine holds it";
      slots[rs].status := RETIRED;
      for s : slot_t do
        if old_slots[s].status = BUSY & s != rs then
          if old_slots[s].group = rg then
            slots[s].place := old_slots[s].place - 1;
          end;
        end;
      end;
    end;

    -- ==========================================================================
    -- Slot state
    -- ==========================================================================

    -- Free, one cycle after the retire, and the allocator's ready row
    for s : slot_t do
      if old_slots[s].status = RETIRED then
        slots[s].status  := FREED;
        slots[s].written := false;
      elsif old_slots[s].status = FREED then
        slots[s].status := FREE;
        undefine slots[s].skip;
        undefine slots[s].group;
        undefine slots[s].place;
        undefine slots[s].unsent;
        undefine slots[s].peer;
      end;
    end;

    -- Acked clear, one cycle after the stamp
    if stage1.valid then
      slots[stage1.slot].acked := false;
    end;

    -- Skip link, one cycle after the stamp of the line that it points to
    if link_write then
      slots[link_tail].skip.slot   := stage1.slot;
      slots[link_tail].skip.unsent := stage1.unsent;
    end;

    -- Table write, two cycles after the stamp
    if stage2.valid then
      slots[stage2.slot].written := true;
      if stage2.unsent then
        slots[stage2.slot].acked := true;
      end;
    end;

    -- Live ack
    if ack then
      slots[ak].acked := true;
      slots[ak].peer  := true;
    end;

    -- Pick inside the cluster, from the registers at the start of the cycle
    pick_late := pick;
    if issue then
      copy_answer(pick, old_slots[issue_slot]);
    else
      clear_answer(pick);
    end;
    issue := issuing;
    if issuing then
      issue_slot := next_issue;
    else
      undefine issue_slot;
    end;

    link_write := next_write;
    if next_write then
      link_tail := next_tail;
    else
      undefine link_tail;
    end;

    -- ==========================================================================
    -- Stamp
    -- ==========================================================================

    stage2 := stage1;
    if stamp then
      slots[ns].status := BUSY;
      slots[ns].group  := sg;
      slots[ns].place  := groups[sg].count - 1;
      slots[ns].unsent := unsent;
      slots[ns].peer   := false;
      undefine slots[ns].skip;
      stage1.valid  := true;
      stage1.slot   := ns;
      stage1.group  := sg;
      stage1.unsent := unsent;
    else
      clear_stage(stage1);
    end;

    hold := hold_valid;
    if hold then
      hold_slot := hold_next;
    else
      undefine hold_slot;
    end;
end;

ruleset rg : 0..GROUPS; fg : 0..GROUPS; hg : 0..GROUPS do
  rule "cycle"
    (rg = GROUPS | eligible(rg))
    & (fg = GROUPS | (FAILURES & !groups[fg].failed))
    & (hg = GROUPS | (HOLDS & holdable(hg, rg = hg)))
  ==>
  var spare_slot : slot_t;
      spare_ack  : slot_t;
  begin
    undefine spare_slot;
    undefine spare_ack;
    cycle(false, GROUPS, spare_slot, false, false, spare_ack, rg, fg, hg);
  end;

  ruleset sg : group_t; ns : slot_t; su : boolean do
    rule "cycle with a stamp"
      (!su | UNSENT) & lines_held() < LINE_CAP & slots[ns].status = FREE
      & (rg = GROUPS | eligible(rg))
      & (fg = GROUPS | (FAILURES & !groups[fg].failed))
      & (hg = GROUPS | (HOLDS & holdable(hg, rg = hg)))
    ==>
    var stamp_slot : slot_t;
        spare_ack  : slot_t;
    begin
      stamp_slot := ns;
      undefine spare_ack;
      cycle(true, sg, stamp_slot, su, false, spare_ack, rg, fg, hg);
    end;
  end;

  ruleset ak : slot_t do
    rule "cycle with an ack"
      ack_ok(ak)
      & (rg = GROUPS | eligible(rg))
      & (fg = GROUPS | (FAILURES & !groups[fg].failed))
      & (hg = GROUPS | (HOLDS & holdable(hg, rg = hg)))
    ==>
    var spare_slot : slot_t;
        ack_slot   : slot_t;
    begin
      undefine spare_slot;
      ack_slot := ak;
      cycle(false, GROUPS, spare_slot, false, true, ack_slot, rg, fg, hg);
    end;
  end;

  ruleset sg : group_t; ns : slot_t; su : boolean; ak : slot_t do
    rule "cycle with a stamp and an ack"
      (!su | UNSENT) & lines_held() < LINE_CAP & slots[ns].status = FREE & ack_ok(ak)
      & (rg = GROUPS | eligible(rg))
      & (fg = GROUPS | (FAILURES & !groups[fg].failed))
      & (hg = GROUPS | (HOLDS & holdable(hg, rg = hg)))
    ==>
    var stamp_slot : slot_t;
        ack_slot   : slot_t;
    begin
      stamp_slot := ns;
      ack_slot := ak;
      cycle(true, sg, stamp_slot, su, true, ack_slot, rg, fg, hg);
    end;
  end;
end;

-- ==============================================================================
-- Environment between cycles
-- ==============================================================================

ruleset g : group_t do
  rule "clear of a failed group reaches the core"
    FAILURES & groups[g].failed & !groups[g].clearing
  ==>
  begin
    groups[g].clearing := true;
  end;
end;

-- ==============================================================================
-- Properties
-- ==============================================================================

invariant "the retire view agrees with each group's chain"
  forall g : group_t do
    view_ok(g)
  end;
