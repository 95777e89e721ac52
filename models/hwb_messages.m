-- ============================================================================
-- hwb_messages.m  Messages of hazard table, bank, sequencer and journal
-- ============================================================================

-- ============================================================================
-- Sizes
-- ============================================================================
const
  TAGS       : 2;
  SLOTS      : 3;
  SECTORS    : 2;
  PAGE_UNITS : 2;
  JOURNAL    : 4;
  THRESHOLD  : 3;
  DEPTH      : 6;
  ROOM       : 1;

  -- Set to false to leave a source of stimulus out of a run.
  LOOKUPS    : true;
  POWER_FAIL : true;

  -- Set to false to take the fix out again and see its counterexample.
  FIX_FLUSH_INDEX_CHECK : true;
  FIX_EMPTY_DRAINING    : true;
  FIX_NEWEST_RELEASE    : true;
  FIX_BANK_IN_ORDER     : true;
  FIX_FREE_AFTER_WRITE  : true;
  FIX_DRAINED_MISS      : true;

type
  TagId      : scalarset(TAGS);
  SlotId     : 0..SLOTS-1;
  SectorId   : 0..SECTORS-1;
  PageId     : 0..SLOTS-1;
  UnitIndex  : 0..PAGE_UNITS-1;
  UnitCount  : 0..PAGE_UNITS;
  SlotCount  : 0..SLOTS;
  JournalId  : 0..JOURNAL-1;
  JournalUse : 0..JOURNAL;
  QueueUse   : 0..DEPTH;
  Progress   : 0..SECTORS;
  Mask       : array [SectorId] of boolean;

-- ============================================================================
-- Messages
-- ============================================================================
  Op : enum {
    OpOpen, OpMerge, OpWrite, OpAbandon, OpFree,
    OpDrainUnit,
    OpLookupRead,
    OpSectorEnd, OpSectorDrop, OpPacketEnd,
    OpAccept, OpForcePage, OpForceUnit, OpDrained, OpFlushTake, OpLookupDone,
    OpPageEligible, OpAccepted, OpRefused, OpFlushTaken, OpFlushSkip,
    OpUnitDrained, OpNeedSlot, OpHeadAtThreshold, OpFlushUnit, OpFlushEnd,
    OpPowerFail,
    OpAppend, OpRetire, OpFlushNext
  };

  Message : record
    op     : Op;
    slot   : SlotId;
    sector : SectorId;
    page   : PageId;
    mask   : Mask;
    flag   : boolean;
    index  : JournalId;
  end;

  Queue : record
    item  : array [0..DEPTH-1] of Message;
    count : QueueUse;
  end;

-- ============================================================================
-- Units
-- ============================================================================
  EntryState : enum { Free, Filling, Forced, Draining, Drained };

  Entry : record
    state      : EntryState;
    tag        : TagId;
    mask       : Mask;
    wip        : boolean;
    full_write : boolean;
    page       : PageId;
    jidx       : JournalId;
    has_newer  : boolean;
    wait_older : boolean;
    older      : SlotId;
    held       : boolean;
    newest     : Mask;
    superseded : Mask;
  end;

  PageState : enum { Unused, Open, Closed, Accepted };

  Page : record
    state    : PageState;
    unit     : array [UnitIndex] of SlotId;
    count    : UnitCount;
    aged     : boolean;
    forced   : boolean;
    reported : boolean;
  end;

  BankSector : record
    written : boolean;
    pending : boolean;
  end;

  BankSlot : record
    open   : boolean;
    sector : array [SectorId] of BankSector;
  end;

  GearState : enum { GearIdle, GearCommand, GearSectors, GearEnding };

  FlushState : enum { FlushOff, FlushWait, FlushAsking, FlushHave, FlushTaking, FlushEnded };

  JournalState : enum { JournalEmpty, JournalLive, JournalFlushing, JournalDead };

  JournalEntry : record
    state : JournalState;
    slot  : SlotId;
  end;

var
  to_table   : Queue;
  to_seq     : Queue;
  to_journal : Queue;
  to_write   : Queue;
  to_drain   : Queue;
  to_lookup  : Queue;

  entry       : array [SlotId] of Entry;
  page        : array [PageId] of Page;
  order       : array [0..SLOTS-1] of PageId;
  order_count : SlotCount;

  bank        : array [SlotId] of BankSlot;
  drain_next  : Progress;

  gear : record
    state  : GearState;
    tag    : TagId;
    mask   : Mask;
    slot   : SlotId;
    todo   : Mask;
    asked  : boolean;
  end;

  seq : record
    eligible   : array [PageId] of boolean;
    waiting    : boolean;
    units_out  : SlotCount;
    flush      : FlushState;
    flush_slot : SlotId;
    flush_jidx : JournalId;
  end;

  journal : record
    entry    : array [JournalId] of JournalEntry;
    head     : JournalId;
    tail     : JournalId;
    used     : JournalUse;
    reported : boolean;
  end;

  lookup_busy : boolean;
  power_fail  : boolean;

-- ============================================================================
-- Channels
-- ============================================================================
procedure Send(var q : Queue; m : Message);
begin
  if q.count = DEPTH then
    error "channel overflow";
  end;
  q.item[q.count] := m;
  q.count := q.count + 1;
end;

procedure Pop(var q : Queue);
begin
  for i : 0..DEPTH-2 do
    if i + 1 < q.count then
      q.item[i] := q.item[i + 1];
    end;
  end;
  undefine q.item[q.count - 1];
  q.count := q.count - 1;
end;

-- Sources wait for room so that only the protocol itself can overflow a channel.
function Room() : boolean;
begin
  return to_table.count <= ROOM & to_seq.count <= ROOM &
         to_journal.count <= ROOM & to_write.count <= ROOM &
         to_drain.count <= ROOM;
end;

function NoMask() : Mask;
var m : Mask;
begin
  for s : SectorId do
    m[s] := false;
  end;
  return m;
end;

function OneMask(s : SectorId) : Mask;
var m : Mask;
begin
  m := NoMask();
  m[s] := true;
  return m;
end;

function Empty(m : Mask) : boolean;
begin
  return forall s : SectorId do !m[s] end;
end;

function Full(m : Mask) : boolean;
begin
  return forall s : SectorId do m[s] end;
end;

procedure Post(var q : Queue; op : Op; slot : SlotId);
var m : Message;
begin
  undefine m;
  m.op   := op;
  m.slot := slot;
  Send(q, m);
end;

procedure PostMask(var q : Queue; op : Op; slot : SlotId; mask : Mask);
var m : Message;
begin
  undefine m;
  m.op   := op;
  m.slot := slot;
  m.mask := mask;
  Send(q, m);
end;

procedure PostSector(var q : Queue; op : Op; slot : SlotId; s : SectorId);
var m : Message;
begin
  undefine m;
  m.op     := op;
  m.slot   := slot;
  m.sector := s;
  Send(q, m);
end;

procedure PostPage(var q : Queue; op : Op; p : PageId);
var m : Message;
begin
  undefine m;
  m.op   := op;
  m.page := p;
  Send(q, m);
end;

procedure PostIndex(var q : Queue; op : Op; slot : SlotId; j : JournalId);
var m : Message;
begin
  undefine m;
  m.op    := op;
  m.slot  := slot;
  m.index := j;
  Send(q, m);
end;

procedure PostBare(var q : Queue; op : Op);
var m : Message;
begin
  undefine m;
  m.op := op;
  Send(q, m);
end;

function Queued(q : Queue; op : Op; slot : SlotId) : boolean;
begin
  return exists i : 0..DEPTH-1 do
    i < q.count & q.item[i].op = op & q.item[i].slot = slot
  end;
end;

-- ============================================================================
-- Hazard table
-- ============================================================================
function Valid(e : SlotId) : boolean;
begin
  return entry[e].state != Free;
end;

function Visible(e : SlotId) : boolean;
begin
  return Valid(e) & !(FIX_DRAINED_MISS & entry[e].state = Drained);
end;

function Complete(e : SlotId) : boolean;
begin
  return Full(entry[e].mask) & !entry[e].wip;
end;

function Newer(c : SlotId; d : SlotId) : boolean;
var x : SlotId;
begin
  x := d;
  for i : 1..SLOTS do
    if entry[x].wait_older then
      x := entry[x].older;
      if x = c then
        return true;
      end;
    end;
  end;
  return false;
end;

function Eligible(p : PageId) : boolean;
var busy : boolean;
    last : SlotId;
begin
  if power_fail | (page[p].state != Open & page[p].state != Closed) then
    return false;
  end;
  busy := false;
  for i : UnitIndex do
    if i < page[p].count then
      if entry[page[p].unit[i]].wip then
        busy := true;
      end;
      if entry[page[p].unit[i]].wait_older then
        return false;
      end;
    end;
  end;
  if (page[p].aged | page[p].forced) & !busy then
    return true;
  end;
  if page[p].count != PAGE_UNITS then
    return false;
  end;
  for i : UnitIndex do
    if i < PAGE_UNITS - 1 & !Complete(page[p].unit[i]) then
      return false;
    end;
  end;
  last := page[p].unit[PAGE_UNITS - 1];
  return Complete(last) | (entry[last].wip & entry[last].full_write);
end;

procedure Report();
begin
  for p : PageId do
    if Eligible(p) & !page[p].reported then
      PostPage(to_seq, OpPageEligible, p);
      page[p].reported := true;
    end;
  end;
end;

procedure ClosePage(p : PageId);
begin
  page[p].forced := true;
  if page[p].state = Open then
    page[p].state := Closed;
  end;
  for i : UnitIndex do
    if i < page[p].count & entry[page[p].unit[i]].state = Filling then
      entry[page[p].unit[i]].state := Forced;
    end;
  end;
end;

procedure DropPage(p : PageId);
var k : SlotCount;
begin
  k := 0;
  for i : 0..SLOTS-1 do
    if i < order_count & order[i] != p then
      order[k] := order[i];
      k := k + 1;
    end;
  end;
  order_count := k;
  undefine order[k];
  undefine page[p];
  page[p].state := Unused;
end;

procedure FreeEntry(e : SlotId);
var p : PageId;
    k : UnitCount;
begin
  -- copy chain
  for f : SlotId do
    if f != e & Valid(f) & entry[f].wait_older & entry[f].older = e then
      entry[f].wait_older := false;
      undefine entry[f].older;
    end;
  end;
  if entry[e].wait_older & FIX_NEWEST_RELEASE then
    entry[entry[e].older].has_newer := false;
  end;

  -- page membership
  p := entry[e].page;
  k := 0;
  for i : UnitIndex do
    if i < page[p].count & page[p].unit[i] != e then
      page[p].unit[k] := page[p].unit[i];
      k := k + 1;
    end;
  end;
  page[p].count := k;
  undefine page[p].unit[k];
  if k = 0 then
    DropPage(p);
  elsif page[p].state = Closed & !page[p].forced then
    page[p].state := Open;
  end;

  PostIndex(to_journal, OpRetire, e, entry[e].jidx);
  Post(to_write, OpFree, e);
  undefine entry[e];
  entry[e].state := Free;
end;

procedure Allocate(e : SlotId);
var p : PageId;
    found : boolean;
begin
  entry[e].state      := Filling;
  entry[e].tag        := gear.tag;
  entry[e].mask       := NoMask();
  entry[e].wip        := true;
  entry[e].full_write := Full(gear.mask);
  entry[e].has_newer  := false;
  entry[e].wait_older := false;
  entry[e].held       := false;
  entry[e].newest     := NoMask();
  entry[e].superseded := NoMask();

  -- older copy
  for c : SlotId do
    if c != e & Valid(c) & entry[c].tag = gear.tag & !entry[c].has_newer then
      entry[e].wait_older := true;
      entry[e].older      := c;
      entry[c].has_newer  := true;
    end;
  end;

  -- journal reservation
  entry[e].jidx := journal.tail;
  PostIndex(to_journal, OpAppend, e, journal.tail);
  journal.tail := (journal.tail + 1) % JOURNAL;
  journal.used := journal.used + 1;

  -- page of the stream
  found := false;
  for q : PageId do
    if page[q].state = Open & !found then
      found := true;
      p := q;
    end;
  end;
  if !found then
    for q : PageId do
      if page[q].state = Unused & !found then
        found := true;
        p := q;
      end;
    end;
    assert found "no page for a new unit";
    page[p].state    := Open;
    page[p].count    := 0;
    page[p].aged     := false;
    page[p].forced   := false;
    page[p].reported := false;
    order[order_count] := p;
    order_count := order_count + 1;
  end;
  page[p].unit[page[p].count] := e;
  page[p].count := page[p].count + 1;
  if page[p].count = PAGE_UNITS then
    page[p].state := Closed;
  end;
  entry[e].page := p;

  PostMask(to_write, OpOpen, e, gear.mask);
end;

-- ============================================================================
-- Gearbox and host
-- ============================================================================
ruleset t : TagId; a : SectorId; b : SectorId do
  rule "command"
    gear.state = GearIdle & !power_fail & a <= b & Room()
  ==>
  begin
    gear.state   := GearCommand;
    gear.tag     := t;
    gear.mask    := NoMask();
    gear.mask[a] := true;
    gear.mask[b] := true;
    gear.asked   := false;
  end;
end;

function FreeSlot() : boolean;
begin
  return exists f : SlotId do entry[f].state = Free end;
end;

function OpenHit() : boolean;
begin
  return exists f : SlotId do entry[f].state = Filling & entry[f].tag = gear.tag end;
end;

rule "compare and allocate"
  gear.state = GearCommand & Room() &
  (OpenHit() | (FreeSlot() & journal.used < JOURNAL))
==>
var e     : SlotId;
    found : boolean;
begin
  if OpenHit() then
    for f : SlotId do
      if entry[f].state = Filling & entry[f].tag = gear.tag then
        e := f;
      end;
    end;
    entry[e].wip        := true;
    entry[e].full_write := Full(gear.mask);
    PostMask(to_write, OpMerge, e, gear.mask);
  else
    found := false;
    for f : SlotId do
      if entry[f].state = Free & !found then
        found := true;
        e     := f;
      end;
    end;
    Allocate(e);
  end;

  gear.slot  := e;
  gear.todo  := gear.mask;
  gear.state := GearSectors;
  undefine gear.tag;
  undefine gear.mask;
  gear.asked := false;
  Report();
end;

rule "command waits for a slot"
  gear.state = GearCommand & !OpenHit() & !FreeSlot() & !gear.asked & Room()
==>
begin
  PostBare(to_seq, OpNeedSlot);
  gear.asked := true;
end;

ruleset s : SectorId do
  rule "sector good"
    gear.state = GearSectors & gear.todo[s] & Room() &
    forall r : SectorId do r < s -> !gear.todo[r] end
  ==>
  begin
    PostSector(to_write, OpWrite, gear.slot, s);
    PostSector(to_table, OpSectorEnd, gear.slot, s);
    gear.todo[s] := false;
  end;

  rule "sector discarded"
    gear.state = GearSectors & gear.todo[s] & Room() &
    forall r : SectorId do r < s -> !gear.todo[r] end
  ==>
  begin
    PostSector(to_table, OpSectorDrop, gear.slot, s);
    gear.todo[s] := false;
  end;
end;

rule "packet end"
  gear.state = GearSectors & Room()
==>
var m : Message;
begin
  undefine m;
  m.op   := OpPacketEnd;
  m.slot := gear.slot;
  m.mask := gear.todo;
  m.flag := true;
  Send(to_table, m);
  gear.state := GearEnding;
  undefine gear.todo;
end;

rule "power fail"
  POWER_FAIL & !power_fail & Room()
==>
var m : Message;
begin
  power_fail := true;
  PostBare(to_seq, OpPowerFail);
  if gear.state = GearCommand then
    undefine gear;
    gear.state := GearIdle;
  elsif gear.state = GearSectors then
    undefine m;
    m.op   := OpPacketEnd;
    m.slot := gear.slot;
    m.mask := gear.todo;
    m.flag := false;
    Send(to_table, m);
    gear.state := GearEnding;
    undefine gear.todo;
  end;
end;

ruleset p : PageId do
  rule "age limit"
    (page[p].state = Open | page[p].state = Closed) & !page[p].aged & Room()
  ==>
  begin
    page[p].aged := true;
    Report();
  end;
end;

-- ============================================================================
-- Lookup port
-- ============================================================================
ruleset t : TagId; s : SectorId do
  rule "lookup"
    LOOKUPS & !lookup_busy & Room()
  ==>
  var hit : boolean;
      e   : SlotId;
  begin
    hit := false;
    for c : SlotId do
      if Visible(c) & entry[c].tag = t & entry[c].mask[s] then
        if !(exists d : SlotId do
               d != c & Visible(d) & entry[d].tag = t & entry[d].mask[s] & Newer(c, d)
             end) then
          hit := true;
          e   := c;
        end;
      end;
    end;
    if hit then
      if !entry[e].newest[s] then
        error "lookup returns a stale copy";
      end;
      entry[e].held := true;
      lookup_busy := true;
      if FIX_BANK_IN_ORDER then
        PostSector(to_write, OpLookupRead, e, s);
      else
        PostSector(to_lookup, OpLookupRead, e, s);
      end;
    end;
  end;
end;

-- ============================================================================
-- Hazard table receive
-- ============================================================================
rule "table receive"
  to_table.count > 0 & to_write.count <= DEPTH - 3 &
  to_seq.count <= DEPTH - 2 & to_journal.count <= DEPTH - 1
==>
var m : Message;
    e : SlotId;
    p : PageId;
begin
  m := to_table.item[0];
  Pop(to_table);
  switch m.op

  case OpSectorEnd:
    e := m.slot;
    if !Valid(e) | !entry[e].wip then
      error "sector end for an entry without a write in progress";
    end;
    entry[e].mask[m.sector] := true;
    entry[e].newest[m.sector] := true;
    entry[e].superseded[m.sector] := false;
    for f : SlotId do
      if f != e & Valid(f) & entry[f].tag = entry[e].tag then
        entry[f].newest[m.sector] := false;
      end;
    end;

  case OpSectorDrop:
    e := m.slot;
    if !Valid(e) | !entry[e].wip then
      error "sector drop for an entry without a write in progress";
    end;
    PostMask(to_write, OpAbandon, e, OneMask(m.sector));

  case OpPacketEnd:
    e := m.slot;
    if !Valid(e) | !entry[e].wip | gear.state != GearEnding then
      error "packet end for an entry without a write in progress";
    end;
    entry[e].wip := false;
    entry[e].full_write := false;
    if !Empty(m.mask) then
      PostMask(to_write, OpAbandon, e, m.mask);
    end;
    if Empty(entry[e].mask) & (entry[e].state != Draining | !FIX_EMPTY_DRAINING) &
       entry[e].state != Drained then
      FreeEntry(e);
    elsif entry[e].state = Drained & !entry[e].held then
      FreeEntry(e);
    end;
    undefine gear;
    gear.state := GearIdle;

  case OpAccept:
    p := m.page;
    page[p].reported := false;
    if Eligible(p) then
      for i : UnitIndex do
        if i < page[p].count then
          entry[page[p].unit[i]].state := Draining;
        end;
      end;
      page[p].state := Accepted;
      PostPage(to_seq, OpAccepted, p);
    else
      PostPage(to_seq, OpRefused, p);
    end;

  case OpForcePage:
    p := m.page;
    if !power_fail & (page[p].state = Open | page[p].state = Closed) then
      ClosePage(p);
    end;

  case OpForceUnit:
    e := m.slot;
    if !power_fail & Valid(e) & entry[e].jidx = m.index &
       (entry[e].state = Filling | entry[e].state = Forced) then
      ClosePage(entry[e].page);
    end;

  case OpDrained:
    e := m.slot;
    if entry[e].state != Draining then
      error "drained message for an entry that is not draining";
    end;
    if entry[e].held | (entry[e].wip & FIX_FREE_AFTER_WRITE) then
      entry[e].state := Drained;
    else
      FreeEntry(e);
    end;

  case OpLookupDone:
    e := m.slot;
    if !Valid(e) | !entry[e].held then
      error "lookup release for an entry that is not held";
    end;
    entry[e].held := false;
    lookup_busy := false;
    if entry[e].state = Drained & !entry[e].wip then
      FreeEntry(e);
    end;

  case OpFlushTake:
    e := m.slot;
    if !power_fail then
      error "flush take before power fail";
    end;
    if FIX_FLUSH_INDEX_CHECK & (!Valid(e) | entry[e].jidx != m.index) then
      PostBare(to_seq, OpFlushSkip);
    elsif entry[e].state = Filling | entry[e].state = Forced then
      if entry[e].wip then
        error "flush take of an entry with a write in progress";
      end;
      entry[e].state := Draining;
      PostIndex(to_seq, OpFlushTaken, e, m.index);
    elsif entry[e].state = Drained then
      PostBare(to_seq, OpFlushSkip);
    else
      error "flush take of an entry that is free or draining";
    end;

  else
    error "table receives a message it does not expect";
  end;
  Report();
end;

-- ============================================================================
-- Sequencer
-- ============================================================================
function Choice(forced_only : boolean) : PageId;
begin
  for i : 0..SLOTS-1 do
    if i < order_count then
      if seq.eligible[order[i]] & (page[order[i]].forced | !forced_only) then
        return order[i];
      end;
    end;
  end;
  return 0;
end;

function HasChoice(forced_only : boolean) : boolean;
begin
  return exists i : 0..SLOTS-1 do
    i < order_count & seq.eligible[order[i]] & (page[order[i]].forced | !forced_only)
  end;
end;

procedure DrainCommand(slot : SlotId);
begin
  if FIX_BANK_IN_ORDER then
    Post(to_write, OpDrainUnit, slot);
  else
    Post(to_drain, OpDrainUnit, slot);
  end;
end;

rule "drain request"
  !power_fail & !seq.waiting & seq.units_out <= 1 & HasChoice(false) & Room()
==>
var p : PageId;
begin
  if HasChoice(true) then
    p := Choice(true);
  else
    p := Choice(false);
  end;
  PostPage(to_table, OpAccept, p);
  seq.waiting := true;
end;

rule "flush start"
  seq.flush = FlushWait & gear.state = GearIdle & !seq.waiting & seq.units_out = 0 & Room()
==>
begin
  PostBare(to_journal, OpFlushNext);
  seq.flush := FlushAsking;
end;

rule "flush request"
  seq.flush = FlushHave & !seq.waiting & seq.units_out <= 1 & Room()
==>
begin
  PostIndex(to_table, OpFlushTake, seq.flush_slot, seq.flush_jidx);
  seq.waiting := true;
  seq.flush := FlushTaking;
  undefine seq.flush_slot;
  undefine seq.flush_jidx;
end;

rule "sequencer receive"
  to_seq.count > 0 & to_write.count <= DEPTH - PAGE_UNITS &
  to_table.count < DEPTH & to_journal.count < DEPTH
==>
var m    : Message;
    p    : PageId;
    c    : PageId;
    done : boolean;
begin
  m := to_seq.item[0];
  Pop(to_seq);
  switch m.op

  case OpPageEligible:
    seq.eligible[m.page] := true;

  case OpAccepted:
    p := m.page;
    if !seq.waiting then
      error "accept answer without a request";
    end;
    seq.waiting := false;
    seq.eligible[p] := false;
    for i : UnitIndex do
      if i < page[p].count then
        DrainCommand(page[p].unit[i]);
        seq.units_out := seq.units_out + 1;
      end;
    end;

  case OpRefused:
    if !seq.waiting then
      error "refusal without a request";
    end;
    seq.waiting := false;
    seq.eligible[m.page] := false;

  case OpFlushTaken:
    if seq.flush != FlushTaking | !seq.waiting then
      error "flush answer without a flush request";
    end;
    seq.waiting := false;
    DrainCommand(m.slot);
    seq.units_out := seq.units_out + 1;
    PostBare(to_journal, OpFlushNext);
    seq.flush := FlushAsking;

  case OpFlushSkip:
    if seq.flush != FlushTaking | !seq.waiting then
      error "flush skip without a flush request";
    end;
    seq.waiting := false;
    PostBare(to_journal, OpFlushNext);
    seq.flush := FlushAsking;

  case OpUnitDrained:
    if seq.units_out = 0 then
      error "unit drained without a transfer";
    end;
    seq.units_out := seq.units_out - 1;
    Post(to_table, OpDrained, m.slot);

  case OpNeedSlot:
    done := power_fail;
    for i : 0..SLOTS-1 do
      if i < order_count & !done then
        c := order[i];
        if page[c].state != Accepted then
          if !page[c].forced then
            PostPage(to_table, OpForcePage, c);
          end;
          done := true;
        end;
      end;
    end;

  case OpHeadAtThreshold:
    if !power_fail then
      PostIndex(to_table, OpForceUnit, m.slot, m.index);
    end;

  case OpPowerFail:
    if seq.flush != FlushOff then
      error "second power fail";
    end;
    seq.flush := FlushWait;
    for q : PageId do
      seq.eligible[q] := false;
    end;

  case OpFlushUnit:
    if seq.flush != FlushAsking then
      error "flush unit without a question";
    end;
    seq.flush      := FlushHave;
    seq.flush_slot := m.slot;
    seq.flush_jidx := m.index;

  case OpFlushEnd:
    if seq.flush != FlushAsking then
      error "flush end without a question";
    end;
    seq.flush := FlushEnded;

  else
    error "sequencer receives a message it does not expect";
  end;
end;

-- ============================================================================
-- Journal
-- ============================================================================
rule "journal receive"
  to_journal.count > 0 & to_seq.count < DEPTH
==>
var m    : Message;
    j    : JournalId;
    k    : JournalUse;
    done : boolean;
begin
  m := to_journal.item[0];
  Pop(to_journal);
  switch m.op

  case OpAppend:
    if journal.entry[m.index].state != JournalEmpty then
      error "append to a journal entry in use";
    end;
    journal.entry[m.index].state := JournalLive;
    journal.entry[m.index].slot  := m.slot;

  case OpRetire:
    j := m.index;
    if journal.entry[j].state != JournalLive & journal.entry[j].state != JournalFlushing then
      error "retire of a journal entry that is not live";
    end;
    journal.entry[j].state := JournalDead;

  case OpFlushNext:
    done := false;
    k := 0;
    while k < journal.used & !done do
      j := (journal.head + k) % JOURNAL;
      if journal.entry[j].state = JournalEmpty then
        error "flush meets a reserved journal entry";
      end;
      if journal.entry[j].state = JournalLive then
        journal.entry[j].state := JournalFlushing;
        PostIndex(to_seq, OpFlushUnit, journal.entry[j].slot, j);
        done := true;
      end;
      k := k + 1;
    end;
    if !done then
      PostBare(to_seq, OpFlushEnd);
    end;

  else
    error "journal receives a message it does not expect";
  end;
end;

rule "journal advance"
  journal.used > 0 & journal.entry[journal.head].state = JournalDead
==>
begin
  undefine journal.entry[journal.head];
  journal.entry[journal.head].state := JournalEmpty;
  journal.head := (journal.head + 1) % JOURNAL;
  journal.used := journal.used - 1;
  journal.reported := false;
end;

rule "journal threshold"
  to_seq.count < DEPTH & !power_fail & !journal.reported & journal.used >= THRESHOLD &
  journal.entry[journal.head].state = JournalLive
==>
begin
  PostIndex(to_seq, OpHeadAtThreshold, journal.entry[journal.head].slot, journal.head);
  journal.reported := true;
end;

-- ============================================================================
-- Bank
-- ============================================================================
function DrainQueued(slot : SlotId) : boolean;
begin
  return Queued(to_drain, OpDrainUnit, slot) | Queued(to_write, OpDrainUnit, slot);
end;

rule "bank write port"
  to_write.count > 0 & to_drain.count < DEPTH & to_lookup.count < DEPTH
==>
var m : Message;
    e : SlotId;
begin
  m := to_write.item[0];
  Pop(to_write);
  e := m.slot;
  switch m.op

  case OpOpen:
    if bank[e].open then
      error "open of a slot in use";
    end;
    bank[e].open := true;
    for s : SectorId do
      bank[e].sector[s].written := false;
      bank[e].sector[s].pending := m.mask[s];
    end;

  case OpMerge:
    if !bank[e].open | Queued(to_drain, OpDrainUnit, e) then
      error "merge into a slot that is free or draining";
    end;
    for s : SectorId do
      if bank[e].sector[s].pending then
        error "merge into a slot with sectors still pending";
      end;
      bank[e].sector[s].pending := m.mask[s];
    end;

  case OpWrite:
    if !bank[e].open | !bank[e].sector[m.sector].pending then
      error "sector write to a slot or sector that does not expect it";
    end;
    bank[e].sector[m.sector].written := true;
    bank[e].sector[m.sector].pending := false;

  case OpAbandon:
    if !bank[e].open then
      error "abandon to a free slot";
    end;
    for s : SectorId do
      if m.mask[s] then
        if !bank[e].sector[s].pending then
          error "abandon of a sector that is not pending";
        end;
        bank[e].sector[s].pending := false;
      end;
    end;

  case OpFree:
    if !bank[e].open | Queued(to_drain, OpDrainUnit, e) | Queued(to_lookup, OpLookupRead, e) then
      error "free of a slot that is in use";
    end;
    for s : SectorId do
      if bank[e].sector[s].pending then
        error "free of a slot with sectors pending";
      end;
    end;
    undefine bank[e];
    bank[e].open := false;

  case OpLookupRead:
    Send(to_lookup, m);

  case OpDrainUnit:
    Send(to_drain, m);

  else
    error "bank write port receives a message it does not expect";
  end;
end;

rule "bank drain sector"
  to_drain.count > 0 & drain_next < SECTORS
==>
var e : SlotId;
    s : SectorId;
begin
  e := to_drain.item[0].slot;
  s := drain_next;
  if !bank[e].open | entry[e].state != Draining then
    error "drain read of a slot that the table does not hold draining";
  end;
  if !bank[e].sector[s].pending then
    if bank[e].sector[s].written then
      if entry[e].superseded[s] then
        error "drained copy overwrites newer data";
      end;
      if entry[e].newest[s] then
        for f : SlotId do
          if f != e & Valid(f) & entry[f].tag = entry[e].tag & entry[f].mask[s] then
            entry[f].superseded[s] := true;
          end;
        end;
      end;
    end;
    drain_next := drain_next + 1;
  end;
end;

rule "bank drain unit end"
  to_drain.count > 0 & drain_next = SECTORS & to_seq.count < DEPTH
==>
begin
  Post(to_seq, OpUnitDrained, to_drain.item[0].slot);
  Pop(to_drain);
  drain_next := 0;
end;

rule "bank lookup read"
  to_lookup.count > 0 & to_table.count < DEPTH
==>
var e : SlotId;
    s : SectorId;
begin
  e := to_lookup.item[0].slot;
  s := to_lookup.item[0].sector;
  if !bank[e].open | !entry[e].held then
    error "lookup read of a slot that is not held";
  end;
  if !bank[e].sector[s].pending then
    Pop(to_lookup);
    Post(to_table, OpLookupDone, e);
  end;
end;

-- ============================================================================
-- Start
-- ============================================================================
startstate
begin
  undefine to_table;
  undefine to_seq;
  undefine to_journal;
  undefine to_write;
  undefine to_drain;
  undefine to_lookup;
  to_table.count   := 0;
  to_seq.count     := 0;
  to_journal.count := 0;
  to_write.count   := 0;
  to_drain.count   := 0;
  to_lookup.count  := 0;

  undefine entry;
  for e : SlotId do
    entry[e].state := Free;
  end;
  undefine page;
  for p : PageId do
    page[p].state := Unused;
  end;
  undefine order;
  order_count := 0;

  undefine bank;
  for e : SlotId do
    bank[e].open := false;
  end;
  drain_next := 0;

  undefine gear;
  gear.state := GearIdle;

  undefine seq;
  for p : PageId do
    seq.eligible[p] := false;
  end;
  seq.waiting   := false;
  seq.units_out := 0;
  seq.flush     := FlushOff;

  undefine journal;
  for j : JournalId do
    journal.entry[j].state := JournalEmpty;
  end;
  journal.head     := 0;
  journal.tail     := 0;
  journal.used     := 0;
  journal.reported := false;

  lookup_busy := false;
  power_fail  := false;
end;

-- ============================================================================
-- Ownership
-- ============================================================================
invariant "one open entry a tag"
  forall e : SlotId do forall f : SlotId do
    (e != f & entry[e].state = Filling & entry[f].state = Filling) -> entry[e].tag != entry[f].tag
  end end;

invariant "one newest copy a tag"
  forall e : SlotId do forall f : SlotId do
    (e != f & Valid(e) & Valid(f) & entry[e].tag = entry[f].tag) ->
      (entry[e].has_newer | entry[f].has_newer)
  end end;

invariant "one open page"
  forall p : PageId do forall q : PageId do
    (p != q & page[p].state = Open) -> page[q].state != Open
  end end;

invariant "freed slot holds no live unit"
  forall e : SlotId do
    !Valid(e) ->
      (!DrainQueued(e) & !Queued(to_lookup, OpLookupRead, e) &
       !Queued(to_write, OpLookupRead, e) &
       (!bank[e].open | Queued(to_write, OpFree, e)))
  end;

invariant "page holds its units"
  forall e : SlotId do
    Valid(e) ->
      (page[entry[e].page].state != Unused &
       exists i : UnitIndex do i < page[entry[e].page].count & page[entry[e].page].unit[i] = e end)
  end;

invariant "journal holds every buffered unit"
  forall e : SlotId do
    Valid(e) -> journal.entry[entry[e].jidx].state != JournalDead
  end;

-- ============================================================================
-- Order
-- ============================================================================
invariant "older copy drains first"
  forall e : SlotId do
    (Valid(e) & entry[e].state = Draining) ->
      !(exists f : SlotId do f != e & Valid(f) & entry[f].tag = entry[e].tag &
          entry[f].state != Draining & entry[f].state != Drained & Newer(f, e) end)
  end;

invariant "flush done leaves nothing buffered"
  (seq.flush = FlushEnded & seq.units_out = 0 & to_drain.count = 0) ->
    forall e : SlotId do entry[e].state = Free | entry[e].state = Drained | entry[e].state = Draining end;

-- ============================================================================
-- Deadlock
-- ============================================================================
liveness "every buffered unit drains"
  forall e : SlotId do entry[e].state = Free end;

liveness "power-fail flush finishes"
  power_fail & seq.flush = FlushEnded & seq.units_out = 0 &
  forall e : SlotId do entry[e].state = Free end;
