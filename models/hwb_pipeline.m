-- ============================================================================
-- hwb_pipeline.m  Compare-and-allocate pipeline and drain accept, by cycle
-- ============================================================================

-- ============================================================================
-- Sizes
-- ============================================================================
const
  TAGS       : 2;
  SLOTS      : 3;
  SECTORS    : 2;
  BEATS      : 2;
  PAGE_UNITS : 2;
  JOURNAL    : 4;
  THRESHOLD  : 3;
  FLUSH_STALL : 4;

  -- Set to false to leave a source of stimulus out of a run.
  LOOKUPS    : true;
  POWER_FAIL : true;
  EARLY_END  : true;
  BAD_CRC    : true;

  -- Set to false to take the fix out again and see its counterexample.
  FIX_MERGE_WINS   : true;
  FIX_ACCEPT_ONCE  : true;
  FIX_RECHECK_AGE  : true;
  FIX_DRAINED_MISS : true;
  FIX_WRITE_WAITS  : true;
  FIX_JOURNAL_JIDX : true;
  FIX_NEWEST_RELEASE   : true;

type
  TagId      : scalarset(TAGS);
  SlotId     : 0..SLOTS-1;
  SectorId   : 0..SECTORS-1;
  BeatId     : 0..BEATS-1;
  PageId     : 0..SLOTS-1;
  UnitIndex  : 0..PAGE_UNITS-1;
  UnitCount  : 0..PAGE_UNITS;
  SlotCount  : 0..SLOTS;
  JournalId  : 0..JOURNAL-1;
  JournalUse : 0..JOURNAL;
  Bit        : 0..1;
  Mask       : array [SectorId] of boolean;

-- ============================================================================
-- Registers
-- ============================================================================
  Entry : record
    valid      : boolean;
    open       : boolean;
    draining   : boolean;
    drained    : boolean;
    tag        : TagId;
    mask       : Mask;
    pending    : Mask;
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
    dirty      : Mask;
  end;

  PageState : enum { Unused, Open, Closed, Accepted };

  Page : record
    state  : PageState;
    unit   : array [UnitIndex] of SlotId;
    count  : UnitCount;
    aged   : boolean;
    forced : boolean;
  end;

  GearState : enum { GearIdle, GearCommand, GearPacket, GearSector };
  SectorData : enum { DataNone, DataGood, DataBad, DataEnd };

  Transfer : record
    active : boolean;
    flush  : boolean;
    unit   : array [UnitIndex] of SlotId;
    count  : UnitCount;
    index  : UnitIndex;
    sector : SectorId;
  end;

  Input       : enum { InNone, InCommand, InData, InRequest, InProbe };
  LookupState : enum { LookupIdle, LookupRequest, LookupHeld, LookupReading };
  FlushState  : enum { FlushOff, FlushWait, FlushWalk, FlushDone };

var
  entry       : array [SlotId] of Entry;
  page        : array [PageId] of Page;
  page_count  : SlotCount;

  gear : record
    state  : GearState;
    tag    : TagId;
    mask   : Mask;
    slot   : SlotId;
    todo   : Mask;
    sector : SectorId;
    good   : boolean;
    data   : SectorData;
  end;

  choice_valid : boolean;
  choice_page  : PageId;
  next_valid   : boolean;
  next_page    : PageId;
  dr_req       : boolean;
  xfer         : Transfer;
  queued       : Transfer;

  lookup : record
    state  : LookupState;
    tag    : TagId;
    sector : SectorId;
    slot   : SlotId;
    beat   : BeatId;
    torn   : boolean;
  end;

  journal_slot : array [JournalId] of SlotId;
  used         : JournalUse;

  flush       : FlushState;
  flush_index : JournalUse;
  flush_left  : JournalUse;
  flush_valid : boolean;
  flush_slot  : SlotId;

  pf_pin      : boolean;
  pf_seen     : boolean;
  flush_stall : 0..FLUSH_STALL;

-- ============================================================================
-- Helpers
-- ============================================================================
function NoMask() : Mask;
var m : Mask;
begin
  for s : SectorId do
    m[s] := false;
  end;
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

function Complete(e : SlotId) : boolean;
begin
  return Full(entry[e].mask) & !entry[e].wip;
end;

function Newer(c : SlotId; d : SlotId) : boolean;
var x : SlotId;
begin
  x := d;
  for i : 1..SLOTS do
    if entry[x].valid & entry[x].wait_older then
      x := entry[x].older;
      if x = c then
        return true;
      end;
    end;
  end;
  return false;
end;

-- A unit whose last beat has left is not seen by lookups. The fabric holds its
-- data, and new hits would keep the entry from being freed.
function Visible(e : SlotId) : boolean;
begin
  return entry[e].valid & !(FIX_DRAINED_MISS & entry[e].drained);
end;

function Live(j : JournalId) : boolean;
var e : SlotId;
begin
  e := journal_slot[j];
  if FIX_JOURNAL_JIDX then
    return entry[e].valid & entry[e].jidx = j;
  else
    return entry[e].valid;
  end;
end;

function Offset(j : JournalId) : JournalUse;
begin
  return j;
end;

-- ============================================================================
-- Page eligibility and choice
-- ============================================================================
function WipClear(p : PageId) : boolean;
var last : SlotId;
begin
  for i : UnitIndex do
    if i < page[p].count - 1 & entry[page[p].unit[i]].wip then
      return false;
    end;
  end;
  last := page[p].unit[page[p].count - 1];
  return !entry[last].wip | (entry[last].full_write & page[p].count = PAGE_UNITS);
end;

function Eligible(p : PageId) : boolean;
var busy : boolean;
    last : SlotId;
begin
  if pf_seen | (page[p].state != Open & page[p].state != Closed) then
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

-- ============================================================================
-- Table updates
-- ============================================================================
procedure ClosePage(p : PageId);
begin
  page[p].forced := true;
  if page[p].state = Open then
    page[p].state := Closed;
  end;
  for i : UnitIndex do
    if i < page[p].count then
      entry[page[p].unit[i]].open := false;
    end;
  end;
end;

-- Pages stay numbered in age order, so a dropped page renumbers the younger ones.
procedure DropPage(p : PageId);
begin
  if choice_valid & choice_page = p then
    error "chosen page dropped";
  end;
  for q : PageId do
    if q >= p & q + 1 < page_count then
      page[q] := page[q + 1];
    end;
  end;
  page_count := page_count - 1;
  undefine page[page_count];
  page[page_count].state := Unused;
  for f : SlotId do
    if entry[f].valid & entry[f].page > p then
      entry[f].page := entry[f].page - 1;
    end;
  end;
  if choice_valid & choice_page > p then
    choice_page := choice_page - 1;
  end;
  if next_valid & next_page = p then
    error "chosen page dropped";
  end;
  if next_valid & next_page > p then
    next_page := next_page - 1;
  end;
end;

procedure FreeEntry(e : SlotId);
var p : PageId;
    k : UnitCount;
begin
  -- copy chain
  for f : SlotId do
    if f != e & entry[f].valid & entry[f].wait_older & entry[f].older = e then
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

  undefine entry[e];
  entry[e].valid := false;
end;

procedure Allocate(e : SlotId; t : TagId; m : Mask);
var p     : PageId;
    found : boolean;
begin
  entry[e].valid      := true;
  entry[e].open       := true;
  entry[e].draining   := false;
  entry[e].drained    := false;
  entry[e].tag        := t;
  entry[e].mask       := NoMask();
  entry[e].pending    := m;
  entry[e].wip        := true;
  entry[e].full_write := Full(m);
  entry[e].has_newer  := false;
  entry[e].wait_older := false;
  entry[e].held       := false;
  entry[e].newest     := NoMask();
  entry[e].superseded := NoMask();
  entry[e].dirty      := NoMask();

  -- older copy
  for c : SlotId do
    if c != e & entry[c].valid & entry[c].tag = t & !entry[c].has_newer then
      entry[e].wait_older := true;
      entry[e].older      := c;
      entry[c].has_newer  := true;
    end;
  end;

  -- journal entry at the tail
  entry[e].jidx := used;
  journal_slot[used] := e;
  used := used + 1;

  -- stream page
  found := false;
  for q : PageId do
    if page[q].state = Open & !found then
      found := true;
      p := q;
    end;
  end;
  if !found then
    p := page_count;
    page[p].state  := Open;
    page[p].count  := 0;
    page[p].aged   := false;
    page[p].forced := false;
    page_count := page_count + 1;
  end;
  page[p].unit[page[p].count] := e;
  page[p].count := page[p].count + 1;
  if page[p].count = PAGE_UNITS then
    page[p].state := Closed;
  end;
  entry[e].page := p;
end;

procedure Emit(e : SlotId; s : SectorId);
begin
  if entry[e].mask[s] then
    if entry[e].superseded[s] then
      error "drained copy overwrites newer data";
    end;
    if entry[e].newest[s] then
      for f : SlotId do
        if f != e & entry[f].valid & entry[f].tag = entry[e].tag & entry[f].mask[s] then
          entry[f].superseded[s] := true;
        end;
      end;
    end;
  end;
  entry[e].dirty[s] := false;
end;

-- ============================================================================
-- Inputs
-- ============================================================================
rule "power fail"
  !pf_pin & POWER_FAIL
==>
begin
  pf_pin := true;
end;

ruleset p : PageId do
  rule "age limit"
    (page[p].state = Open | page[p].state = Closed) & !page[p].aged
  ==>
  begin
    page[p].aged := true;
  end;
end;

-- ============================================================================
-- One core cycle
-- ============================================================================
-- One new input a cycle. Commands and requests are held once presented, so
-- inputs still meet in one cycle.
ruleset input : Input; t : TagId; first : SectorId; last : SectorId; data : SectorData do
rule "clock"
  (input != InCommand | (gear.state = GearIdle & !pf_pin & first <= last)) &
  (input != InData | (data != DataNone & gear.state = GearPacket & gear.data = DataNone &
                      !Empty(gear.todo) & (data != DataEnd | EARLY_END) &
                      (data != DataBad | BAD_CRC))) &
  (input != InRequest | !dr_req) &
  (input != InProbe | (lookup.state = LookupIdle & LOOKUPS & last = 0)) &
  (input = InCommand | input = InProbe | (first = 0 & last = 0)) &
  (input = InData | data = DataNone)
==>
var
  cmd_hit      : boolean;
  cmd_wait     : boolean;
  cmd_merge    : boolean;
  cmd_alloc    : boolean;
  cmd_slot     : SlotId;
  cmd_page     : PageId;
  need_slot    : boolean;
  write_busy   : boolean;
  write_slot   : SlotId;
  write_sector : SectorId;
  write_start  : boolean;
  ready        : boolean;
  accept       : boolean;
  lookup_hit   : boolean;
  lookup_slot  : SlotId;
  drain_busy   : boolean;
  drain_slot   : SlotId;
  drained      : array [SlotId] of boolean;
  head_dead    : boolean;
  force_head   : boolean;
  head_page    : PageId;
  found        : boolean;
  e            : SlotId;
  p            : PageId;
  s            : SectorId;
  start        : Transfer;
  progress     : boolean;
begin
  -- ==========================================================================
  -- Inputs
  -- ==========================================================================
  switch input
  case InCommand:
    gear.state   := GearCommand;
    gear.tag     := t;
    gear.mask    := NoMask();
    gear.mask[first] := true;
    gear.mask[last]  := true;
  case InData:
    gear.data := data;
  case InRequest:
    dr_req := true;
  case InProbe:
    lookup.state  := LookupRequest;
    lookup.tag    := t;
    lookup.sector := first;
  else
  end;

  -- The fabric keeps requesting during the flush, which must then finish.
  if pf_seen then
    dr_req := true;
  end;
  progress := gear.state != GearIdle | xfer.active | flush_valid;

  -- ==========================================================================
  -- Decisions on the registers of this cycle
  -- ==========================================================================

  -- registered drain choice for the next cycle
  next_valid := false;
  for i : 0..SLOTS-1 do
    if i < page_count & !next_valid then
      if Eligible(i) & page[i].forced then
        next_valid := true;
        next_page  := i;
      end;
    end;
  end;
  for i : 0..SLOTS-1 do
    if i < page_count & !next_valid then
      if Eligible(i) then
        next_valid := true;
        next_page  := i;
      end;
    end;
  end;

  -- command compare
  cmd_hit   := false;
  cmd_wait  := false;
  cmd_alloc := false;
  need_slot := false;
  if gear.state = GearCommand & !pf_seen then
    for f : SlotId do
      if entry[f].valid & entry[f].open & entry[f].tag = gear.tag then
        cmd_hit  := true;
        cmd_slot := f;
      end;
    end;
    if !cmd_hit then
      found := false;
      for f : SlotId do
        if !entry[f].valid & !found then
          found    := true;
          cmd_slot := f;
        end;
      end;
      if found & used < JOURNAL then
        cmd_alloc := true;
        cmd_page  := 0;
        for q : PageId do
          if page[q].state = Open then
            cmd_page := q;
          end;
        end;
      else
        need_slot := !found;
      end;
    end;
  end;

  -- A merge whose mask holds the sector that a lookup is reading from the
  -- same entry waits until the lookup has read it.
  if FIX_WRITE_WAITS & cmd_hit & (lookup.state = LookupHeld | lookup.state = LookupReading) &
     lookup.slot = cmd_slot & gear.mask[lookup.sector] then
    cmd_wait := true;
  end;
  cmd_merge := cmd_hit & !cmd_wait;

  -- write port use in this cycle
  write_busy  := false;
  write_start := false;
  if gear.state = GearSector then
    write_busy   := gear.good;
    write_slot   := gear.slot;
    write_sector := gear.sector;
  elsif gear.state = GearPacket & !pf_seen & !Empty(gear.todo) &
        (gear.data = DataGood | gear.data = DataBad) then
    for r : SectorId do
      if gear.todo[r] & (forall q : SectorId do q < r -> !gear.todo[q] end) then
        write_sector := r;
      end;
    end;
    write_start := true;
    write_busy  := gear.data = DataGood;
    write_slot  := gear.slot;
  end;

  -- drain port
  if pf_seen then
    ready := flush_valid &
             (!xfer.active | (xfer.index = xfer.count - 1 & !queued.active));
  else
    ready := choice_valid &
             (!xfer.active |
              (xfer.index = xfer.count - 1 & !queued.active));
  end;
  accept := dr_req & ready;
  if accept & !pf_seen then
    p := choice_page;
    if FIX_ACCEPT_ONCE & page[p].state = Accepted then
      accept := false;
    elsif page[p].state = Accepted then
      error "page accepted twice";
    elsif page[p].state = Unused then
      error "accept of a page that is gone";
    elsif !WipClear(p) then
      accept := false;
    elsif FIX_RECHECK_AGE &
          exists i : UnitIndex do i < page[p].count & entry[page[p].unit[i]].wait_older end then
      accept := false;
    end;
    if FIX_MERGE_WINS & cmd_merge & entry[cmd_slot].page = p then
      accept := false;
    end;
    if FIX_MERGE_WINS & cmd_alloc & page[p].state = Open & cmd_page = p then
      accept := false;
    end;
  end;

  drain_busy := false;
  if xfer.active then
    e := xfer.unit[xfer.index];
    if !entry[e].pending[xfer.sector] & !(write_busy & write_slot = e) then
      drain_busy := true;
      drain_slot := e;
    end;
  end;

  -- lookup compare
  lookup_hit := false;
  if lookup.state = LookupRequest then
    for c : SlotId do
      if Visible(c) & entry[c].tag = lookup.tag & entry[c].mask[lookup.sector] then
        if !(exists d : SlotId do
               d != c & Visible(d) & entry[d].tag = lookup.tag &
               entry[d].mask[lookup.sector] & Newer(c, d)
             end) then
          lookup_hit  := true;
          lookup_slot := c;
        end;
      end;
    end;
  end;

  -- journal head
  head_dead  := used > 0 & !Live(0);
  force_head := false;
  if used >= THRESHOLD & Live(0) & !pf_seen then
    head_page := entry[journal_slot[0]].page;
    force_head := page[head_page].state = Open | page[head_page].state = Closed;
  end;

  for f : SlotId do
    drained[f] := entry[f].valid & entry[f].drained & !entry[f].held &
                  !entry[f].wip;
  end;

  -- ==========================================================================
  -- Lookup port
  -- ==========================================================================
  switch lookup.state
  case LookupRequest:
    if lookup_hit then
      if !entry[lookup_slot].newest[lookup.sector] then
        error "lookup returns a stale copy";
      end;
      entry[lookup_slot].held := true;
      lookup.slot := lookup_slot;
      lookup.beat := 0;
      lookup.torn := false;
      if gear.state = GearSector & gear.good & gear.slot = lookup_slot &
         gear.sector = lookup.sector then
        lookup.state := LookupHeld;
      else
        lookup.state := LookupReading;
      end;
    else
      undefine lookup;
      lookup.state := LookupIdle;
    end;

  case LookupHeld:
    if !(gear.state = GearSector & gear.slot = lookup.slot & gear.sector = lookup.sector) then
      lookup.state := LookupReading;
    end;

  case LookupReading:
    e := lookup.slot;
    if !entry[e].valid | entry[e].tag != lookup.tag | !entry[e].held then
      error "lookup reads a slot that it does not hold";
    end;
    if write_busy & write_slot = e & write_sector = lookup.sector & lookup.beat > 0 then
      error "lookup read torn by a write of its sector";
    end;
    -- The bank does not read a sector that an accepted packet has yet to write.
    if !(FIX_WRITE_WAITS & entry[e].pending[lookup.sector]) &
       !(write_busy & write_slot = e) & !(drain_busy & drain_slot = e) then
      if lookup.beat = BEATS - 1 then
        entry[e].held := false;
        undefine lookup;
        lookup.state := LookupIdle;
      else
        lookup.beat := lookup.beat + 1;
      end;
    end;
  else
  end;

  -- ==========================================================================
  -- Drain transfer
  -- ==========================================================================
  if drain_busy then
    e := drain_slot;
    if !entry[e].valid | !entry[e].draining then
      error "drain reads a slot that is not draining";
    end;
    Emit(e, xfer.sector);
    if xfer.sector = SECTORS - 1 then
      xfer.sector := 0;
      entry[e].drained := true;
      undefine xfer.unit[xfer.index];
      if xfer.index = xfer.count - 1 then
        if queued.active then
          xfer := queued;
          undefine queued;
          queued.active := false;
        else
          undefine xfer;
          xfer.active := false;
        end;
      else
        xfer.index := xfer.index + 1;
      end;
    else
      xfer.sector := xfer.sector + 1;
    end;
  end;

  -- ==========================================================================
  -- Drain accept
  -- ==========================================================================
  if accept then
    undefine start;
    start.active := true;
    start.flush  := pf_seen;
    start.index  := 0;
    start.sector := 0;
    if pf_seen then
      e := flush_slot;
      for f : SlotId do
        if entry[f].valid & !entry[f].draining & Offset(entry[f].jidx) < Offset(entry[e].jidx) then
          error "flush leaves journal order";
        end;
      end;
      entry[e].draining := true;
      entry[e].open     := false;
      start.unit[0] := e;
      start.count   := 1;
      flush_valid := false;
      undefine flush_slot;
      flush_index := flush_index + 1;
      flush_left  := flush_left - 1;
    else
      p := choice_page;
      for i : UnitIndex do
        if i < page[p].count then
          entry[page[p].unit[i]].draining := true;
          entry[page[p].unit[i]].open     := false;
          start.unit[i] := page[p].unit[i];
        end;
      end;
      start.count := page[p].count;
      page[p].state := Accepted;
    end;
    if !xfer.active then
      xfer := start;
    elsif !queued.active then
      queued := start;
    else
      error "second accepted transfer while one waits";
    end;
    dr_req := false;
  end;

  -- ==========================================================================
  -- Write port and gearbox
  -- ==========================================================================
  switch gear.state
  case GearCommand:
    if pf_seen then
      undefine gear.tag;
      undefine gear.mask;
      gear.state := GearIdle;
    elsif cmd_merge | cmd_alloc then
      e := cmd_slot;
      if cmd_merge then
        entry[e].wip        := true;
        entry[e].full_write := Full(gear.mask);
        for r : SectorId do
          if gear.mask[r] then
            entry[e].pending[r] := true;
          end;
        end;
      else
        Allocate(e, gear.tag, gear.mask);
      end;
      gear.slot   := e;
      gear.todo   := gear.mask;
      gear.data   := DataNone;
      undefine gear.tag;
      undefine gear.mask;
      gear.state := GearPacket;
    end;

  case GearSector:
    e := gear.slot;
    s := gear.sector;
    if gear.good then
      if entry[e].draining & !entry[e].full_write then
        error "write into a draining unit";
      end;
      entry[e].mask[s]       := true;
      entry[e].newest[s]     := true;
      entry[e].superseded[s] := false;
      entry[e].dirty[s]      := true;
      for f : SlotId do
        if f != e & entry[f].valid & entry[f].tag = entry[e].tag then
          entry[f].newest[s] := false;
        end;
      end;
    end;
    entry[e].pending[s] := false;
    undefine gear.sector;
    undefine gear.good;
    gear.state := GearPacket;

  case GearPacket:
    e := gear.slot;
    if pf_seen | Empty(gear.todo) | gear.data = DataEnd then
      for r : SectorId do
        if gear.todo[r] then
          entry[e].pending[r] := false;
        end;
      end;
      entry[e].wip := false;
      entry[e].full_write := false;
      if Empty(entry[e].mask) & !entry[e].draining then
        FreeEntry(e);
      end;
      undefine gear.slot;
      undefine gear.todo;
      gear.data  := DataNone;
      gear.state := GearIdle;
    elsif write_start then
      gear.sector := write_sector;
      gear.good   := gear.data = DataGood;
      gear.todo[write_sector] := false;
      gear.data   := DataNone;
      gear.state  := GearSector;
    end;

  else
  end;

  -- ==========================================================================
  -- Frees, forced drains and journal
  -- ==========================================================================
  for f : SlotId do
    if drained[f] then
      if entry[f].wip then
        error "free of a unit with a write in progress";
      end;
      if !Empty(entry[f].dirty) then
        error "freed unit held data that never drained";
      end;
      FreeEntry(f);
    end;
  end;

  if need_slot then
    found := false;
    for i : 0..SLOTS-1 do
      if i < page_count & !found then
        if page[i].state = Open | page[i].state = Closed then
          found := true;
          ClosePage(i);
        end;
      end;
    end;
  end;
  if force_head then
    if page[head_page].state = Open | page[head_page].state = Closed then
      ClosePage(head_page);
    end;
  end;

  -- The journal is kept numbered from its head, so an advance renumbers it.
  if head_dead then
    for j : JournalId do
      if j + 1 < used then
        journal_slot[j] := journal_slot[j + 1];
      end;
    end;
    used := used - 1;
    undefine journal_slot[used];
    for f : SlotId do
      if entry[f].valid & entry[f].jidx > 0 then
        entry[f].jidx := entry[f].jidx - 1;
      end;
    end;
    if flush = FlushWalk then
      if flush_index = 0 then
        flush_left := flush_left - 1;
      else
        flush_index := flush_index - 1;
      end;
    end;
  end;

  -- ==========================================================================
  -- Power-fail flush walk
  -- ==========================================================================
  switch flush
  case FlushWait:
    if gear.state = GearIdle & !xfer.active & !queued.active then
      flush       := FlushWalk;
      flush_index := 0;
      flush_left  := used;
    end;
  case FlushWalk:
    if !flush_valid & !accept then
      if flush_left > 0 then
        -- The head may pass the walk over dead entries, whose slot field is then cleared.
        if !isundefined(journal_slot[flush_index]) & Live(flush_index) &
           !entry[journal_slot[flush_index]].draining then
          flush_valid := true;
          flush_slot  := journal_slot[flush_index];
        else
          flush_index := flush_index + 1;
          flush_left  := flush_left - 1;
        end;
      elsif !xfer.active then
        flush := FlushDone;
      end;
    end;
  else
  end;

  if flush = FlushWalk & flush_left > 0 then
    progress := true;
  end;
  if pf_seen & flush != FlushDone & !progress then
    if flush_stall = FLUSH_STALL - 1 then
      error "power-fail flush stalls";
    end;
    flush_stall := flush_stall + 1;
  else
    flush_stall := 0;
  end;

  if pf_pin & !pf_seen then
    pf_seen := true;
    flush   := FlushWait;
    next_valid := false;
  end;

  choice_valid := next_valid;
  if next_valid then
    choice_page := next_page;
  else
    undefine choice_page;
  end;
  undefine next_valid;
  undefine next_page;
end;
end;

-- ============================================================================
-- Start
-- ============================================================================
startstate
begin
  undefine entry;
  for e : SlotId do
    entry[e].valid := false;
  end;
  undefine page;
  for p : PageId do
    page[p].state := Unused;
  end;
  page_count := 0;

  undefine gear;
  gear.state  := GearIdle;
  gear.data   := DataNone;

  choice_valid := false;
  undefine choice_page;
  undefine next_valid;
  undefine next_page;
  dr_req := false;
  undefine xfer;
  xfer.active := false;
  undefine queued;
  queued.active := false;

  undefine lookup;
  lookup.state := LookupIdle;

  undefine journal_slot;
  used := 0;

  flush       := FlushOff;
  undefine flush_index;
  undefine flush_left;
  flush_valid := false;
  undefine flush_slot;

  pf_pin      := false;
  pf_seen     := false;
  flush_stall := 0;
end;

-- ============================================================================
-- Ownership
-- ============================================================================
invariant "one open entry a tag"
  forall e : SlotId do forall f : SlotId do
    (e != f & entry[e].valid & entry[f].valid & entry[e].open & entry[f].open) ->
      entry[e].tag != entry[f].tag
  end end;

invariant "one newest copy a tag"
  forall e : SlotId do forall f : SlotId do
    (e != f & entry[e].valid & entry[f].valid & entry[e].tag = entry[f].tag) ->
      (entry[e].has_newer | entry[f].has_newer)
  end end;

invariant "freed slot holds no live unit"
  forall e : SlotId do
    !entry[e].valid ->
      (!(xfer.active & exists i : UnitIndex do
           i >= xfer.index & i < xfer.count & xfer.unit[i] = e end) &
       !(queued.active & exists i : UnitIndex do i < queued.count & queued.unit[i] = e end) &
       !(lookup.state != LookupIdle & lookup.state != LookupRequest & lookup.slot = e) &
       !(gear.state != GearIdle & gear.state != GearCommand & gear.slot = e))
  end;

invariant "draining unit has no write but the last"
  forall e : SlotId do
    (entry[e].valid & entry[e].draining & entry[e].wip) -> entry[e].full_write
  end;

invariant "journal holds every buffered unit"
  forall e : SlotId do
    entry[e].valid -> (Offset(entry[e].jidx) < used & journal_slot[entry[e].jidx] = e)
  end;

-- ============================================================================
-- Order
-- ============================================================================
invariant "older copy drains first"
  forall e : SlotId do
    (entry[e].valid & entry[e].draining) ->
      !(exists f : SlotId do f != e & entry[f].valid & !entry[f].draining &
          entry[f].tag = entry[e].tag & Newer(f, e) end)
  end;

invariant "flush done leaves nothing buffered"
  flush = FlushDone -> forall e : SlotId do !entry[e].valid | entry[e].drained end;

-- ============================================================================
-- Deadlock
-- ============================================================================
liveness "every buffered unit drains"
  forall e : SlotId do !entry[e].valid end;
