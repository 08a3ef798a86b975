-- =============================================================================
-- lookup_pipe.m
-- One bank's lookup pipe, cycle by cycle
-- =============================================================================

const
  DOMAIN_COUNT   : 1;
  PAGE_COUNT     : 2;
  WAY_COUNT      : 2;
  SLOT_COUNT     : 2;
  RECORD_COUNT   : 1;
  TABLE_WRITES   : 1;
  INVALIDATIONS  : 1;

  -- design rules under check
  FILL_HOLD      : 4;
  MARK_NEW_FILL  : true;
  VICTIM_MATCH   : true;

type
  Domain    : 0..DOMAIN_COUNT-1;
  Page      : 0..PAGE_COUNT-1;
  Way       : 0..WAY_COUNT-1;
  Slot      : 0..SLOT_COUNT-1;
  FillIndex : 0..RECORD_COUNT-1;
  Epoch     : 0..1;
  Value     : 1..2;
  Countdown : 0..FILL_HOLD;

  Coverage  : enum { CLEAN, DIRTY, COVERED };
  Kind      : enum { NO_INV, BY_PAGE, BY_DOMAIN, EVERYTHING };

  OpKind      : enum { NO_OP, LOOKUP, VICTIM_READ, FILL_WRITE, INV_READ, INV_WRITE };
  SlotState   : enum { FREE_SLOT, WALKING, FETCHED };
  RecordState : enum { FREE_RECORD, WAIT_VICTIM, VICTIM_READING, WAIT_WRITE, WRITING, WRITTEN };
  InvPhase    : enum { INV_IDLE, WANT_READ, READING, WANT_WRITE, WRITING_WAYS, INV_DRAIN };

  TagEntry : record
    valid  : boolean;
    domain : Domain;
    page   : Page;
    value  : Value;
  end;

  -- One pipe register: a request lookup or a maintenance slot
  Stage : record
    kind       : OpKind;
    domain     : Domain;
    page       : Page;
    epoch      : Epoch;
    marked     : boolean;
    hit        : boolean;
    way        : Way;
    value      : Value;
    fill       : FillIndex;
    set        : array [Way] of TagEntry;
    -- checker state
    strict     : boolean;
    expect     : Value;
    overlapped : boolean;
  end;

  WalkSlot : record
    state   : SlotState;
    domain  : Domain;
    page    : Page;
    stale   : boolean;
    value   : Value;
    epochs  : array [Epoch] of boolean;
    -- checker state
    checked : boolean;
    expect  : Value;
  end;

  FillRecord : record
    state  : RecordState;
    domain : Domain;
    page   : Page;
    value  : Value;
    stale  : boolean;
    way    : Way;
    count  : Countdown;
  end;

  TableEntry : record
    value    : Value;
    coverage : Coverage;
  end;

  Invalidation : record
    phase  : InvPhase;
    kind   : Kind;
    domain : Domain;
    page   : Page;
    hits   : array [Way] of boolean;
    old    : Epoch;
  end;

var
  s1, s2, s3, s4 : Stage;
  next_op        : Stage;
  tlb            : array [Way] of TagEntry;
  recent         : Way;
  slot           : array [Slot] of WalkSlot;
  fill           : array [FillIndex] of FillRecord;
  table          : array [Domain] of array [Page] of TableEntry;
  invalidation   : Invalidation;
  epoch          : Epoch;
  table_writes   : 0..TABLE_WRITES;
  inv_count      : 0..INVALIDATIONS;

-- -----------------------------------------------------------------------------
-- Helpers
-- -----------------------------------------------------------------------------

procedure clear_stage(var s: Stage);
begin
  undefine s;
  s.kind := NO_OP;
end;

procedure clear_slot(s: Slot);
begin
  undefine slot[s];
  slot[s].state := FREE_SLOT;
end;

procedure clear_record(r: FillIndex);
begin
  undefine fill[r];
  fill[r].state := FREE_RECORD;
end;

function tag_hit(e: TagEntry; d: Domain; g: Page): boolean;
begin
  return e.valid & e.domain = d & e.page = g;
end;

function covers(d: Domain; g: Page): boolean;
begin
  return invalidation.kind = EVERYTHING
       | (invalidation.domain = d & (invalidation.kind = BY_DOMAIN | invalidation.page = g));
end;

function old_epoch_busy(): boolean;
var o: Epoch;
begin
  o := invalidation.old;
  return (s1.kind = LOOKUP & s1.epoch = o) | (s2.kind = LOOKUP & s2.epoch = o)
       | (s3.kind = LOOKUP & s3.epoch = o) | (s4.kind = LOOKUP & s4.epoch = o)
       | exists s: Slot do slot[s].state != FREE_SLOT & slot[s].epochs[o] end;
end;

-- Acceptance reserves a pending entry, and so a walk slot
function room(): boolean;
var n: 0..8;
begin
  n := 0;
  if s1.kind = LOOKUP then n := n + 1; end;
  if s2.kind = LOOKUP then n := n + 1; end;
  if s3.kind = LOOKUP then n := n + 1; end;
  if s4.kind = LOOKUP then n := n + 1; end;
  for s: Slot do
    if slot[s].state != FREE_SLOT then n := n + 1; end;
  end;
  return n < SLOT_COUNT;
end;

function fill_busy(): boolean;
begin
  return exists r: FillIndex do
           fill[r].state = VICTIM_READING | fill[r].state = WAIT_WRITE | fill[r].state = WRITING
         end;
end;

-- Delivery checks for a lookup leaving S4 or the match
procedure deliver(var s: Stage; v: Value);
begin
  if s.strict then
    assert v = s.expect "stale translation delivered";
  end;
end;

-- Entries covered by a completing invalidation are checked strictly from then on
procedure narrow(var s: Stage);
begin
  if s.kind = LOOKUP & table[s.domain][s.page].coverage = COVERED then
    s.strict := true;
    s.expect := table[s.domain][s.page].value;
  end;
end;

-- -----------------------------------------------------------------------------
-- Maintenance slot choice, registered into next_op
-- -----------------------------------------------------------------------------

procedure choose_op();
var chosen: boolean;
begin
  clear_stage(next_op);
  chosen := false;

  if invalidation.phase = WANT_READ then
    next_op.kind := INV_READ;
    invalidation.phase := READING;
    chosen := true;
  elsif invalidation.phase = WANT_WRITE then
    next_op.kind := INV_WRITE;
    invalidation.phase := WRITING_WAYS;
    chosen := true;
  end;

  for r: FillIndex do
    if !chosen & fill[r].state = WAIT_WRITE & !fill[r].stale then
      next_op.kind := FILL_WRITE;
      next_op.fill := r;
      fill[r].state := WRITING;
      chosen := true;
    end;
  end;

  for r: FillIndex do
    if !chosen & !fill_busy() & fill[r].state = WAIT_VICTIM & !fill[r].stale then
      next_op.kind := VICTIM_READ;
      next_op.fill := r;
      fill[r].state := VICTIM_READING;
      chosen := true;
    end;
  end;
end;

-- -----------------------------------------------------------------------------
-- Start state
-- -----------------------------------------------------------------------------

startstate "reset"
begin
  clear_stage(s1);
  clear_stage(s2);
  clear_stage(s3);
  clear_stage(s4);
  clear_stage(next_op);
  for w: Way do undefine tlb[w]; tlb[w].valid := false; end;
  recent := 0;
  for s: Slot do clear_slot(s); end;
  for r: FillIndex do clear_record(r); end;
  for d: Domain do
    for g: Page do
      table[d][g].value := 1;
      table[d][g].coverage := CLEAN;
    end;
  end;
  undefine invalidation;
  invalidation.phase := INV_IDLE;
  epoch := 0;
  table_writes := TABLE_WRITES;
  inv_count := INVALIDATIONS;
end;

-- -----------------------------------------------------------------------------
-- One clock edge
-- -----------------------------------------------------------------------------

-- offer: a request (domain, page) this cycle; done: a walk slot whose outcome
-- arrives at this edge; start: an invalidation strobe taken at this edge
ruleset offer: boolean; d: Domain; g: Page;
        done: boolean; finished: Slot;
        start: Kind; kd: Domain; kg: Page do
  rule "clock edge"
    (offer -> room())
    & (offer | (d = 0 & g = 0))
    & (done -> slot[finished].state = FETCHED)
    & (!done -> finished = 0)
    & (start = NO_INV | (inv_count > 0 & invalidation.phase = INV_IDLE))
    & (start = NO_INV -> (kd = 0 & kg = 0))
    & (start = EVERYTHING -> (kd = 0 & kg = 0))
    & (start = BY_DOMAIN -> kg = 0)
  ==>
  var
    m: Stage;
    placed: boolean;
    marking: boolean;
    allocated: boolean;
    w: Way;
    chosen: boolean;
    accept_epoch: Epoch;
    accept_clean: boolean;
  begin
    m := s4;
    marking := (start != NO_INV);
    accept_epoch := epoch;
    accept_clean := (table[d][g].coverage = CLEAN);

    -- miss match and S4 delivery, against the tables as registered before this edge
    if m.kind = LOOKUP & m.hit then
      deliver(m, m.value);
    elsif m.kind = LOOKUP then
      placed := false;
      for r: FillIndex do
        if !placed & fill[r].state != FREE_RECORD
           & fill[r].domain = m.domain & fill[r].page = m.page then
          deliver(m, fill[r].value);
          placed := true;
        end;
      end;
      for s: Slot do
        if !placed & slot[s].state != FREE_SLOT
           & slot[s].domain = m.domain & slot[s].page = m.page then
          if slot[s].stale & invalidation.phase = INV_DRAIN then
            slot[s].epochs[invalidation.old] := true;
          else
            slot[s].epochs[m.epoch] := true;
          end;
          if m.strict & slot[s].state = FETCHED then
            assert slot[s].value = m.expect "stale translation delivered";
          elsif m.strict then
            slot[s].checked := true;
            slot[s].expect := m.expect;
          end;
          placed := true;
        end;
      end;
      if !placed then
        assert !m.overlapped "page walked twice for overlapping misses";
        for s: Slot do
          if !placed & slot[s].state = FREE_SLOT then
            slot[s].state := WALKING;
            slot[s].domain := m.domain;
            slot[s].page := m.page;
            slot[s].stale := m.marked | marking;
            slot[s].epochs[0] := false;
            slot[s].epochs[1] := false;
            slot[s].epochs[m.epoch] := true;
            slot[s].checked := m.strict;
            if m.strict then slot[s].expect := m.expect; end;
            placed := true;
          end;
        end;
        assert placed "walk table full";
      end;
    end;

    -- fill records: countdown after the write, stale ones dropped before their write
    for r: FillIndex do
      if fill[r].state = WRITTEN then
        if fill[r].count <= 1 then
          clear_record(r);
        else
          fill[r].count := fill[r].count - 1;
        end;
      elsif fill[r].state != FREE_RECORD & fill[r].state != WRITING & fill[r].stale then
        clear_record(r);
      end;
    end;

    -- invalidation start marks the fill records that stood before this edge
    if marking then
      for r: FillIndex do
        if fill[r].state != FREE_RECORD then fill[r].stale := true; end;
      end;
    end;

    -- walk outcome: answers its requests, and a fresh walk allocates a fill record
    if done then
      allocated := false;
      if !slot[finished].stale then
        for r: FillIndex do
          if !allocated & fill[r].state = FREE_RECORD then
            fill[r].state := WAIT_VICTIM;
            fill[r].domain := slot[finished].domain;
            fill[r].page := slot[finished].page;
            fill[r].value := slot[finished].value;
            fill[r].stale := MARK_NEW_FILL & marking;
            allocated := true;
          end;
        end;
      end;
      if slot[finished].stale | allocated then
        clear_slot(finished);
      end;
    end;

    -- S3 results reach the maintenance unit
    if s3.kind = VICTIM_READ & fill[s3.fill].state = VICTIM_READING then
      chosen := false;
      if VICTIM_MATCH then
        for v: Way do
          if !chosen & tag_hit(s3.set[v], fill[s3.fill].domain, fill[s3.fill].page) then
            w := v;
            chosen := true;
          end;
        end;
      end;
      for v: Way do
        if !chosen & !s3.set[v].valid then
          w := v;
          chosen := true;
        end;
      end;
      if !chosen then
        w := (recent = 0 ? 1 : 0);
      end;
      fill[s3.fill].state := WAIT_WRITE;
      fill[s3.fill].way := w;
    end;
    if s3.kind = INV_READ then
      for v: Way do
        invalidation.hits[v] := s3.set[v].valid & s3.set[v].domain = invalidation.domain
          & (invalidation.kind = BY_DOMAIN | s3.set[v].page = invalidation.page);
      end;
      invalidation.phase := WANT_WRITE;
    end;

    -- S1 to S2: the arrays' single port
    switch s1.kind
    case LOOKUP:
      s1.hit := false;
      for v: Way do
        if tag_hit(tlb[v], s1.domain, s1.page) then
          s1.hit := true;
          s1.way := v;
          s1.value := tlb[v].value;
        end;
      end;
    case VICTIM_READ, INV_READ:
      s1.set := tlb;
    case FILL_WRITE:
      w := fill[s1.fill].way;
      tlb[w].valid := true;
      tlb[w].domain := fill[s1.fill].domain;
      tlb[w].page := fill[s1.fill].page;
      tlb[w].value := fill[s1.fill].value;
      recent := w;
      fill[s1.fill].state := WRITTEN;
      fill[s1.fill].count := FILL_HOLD;
      undefine fill[s1.fill].way;
      -- a lookup that read the set before this write and misses on the same page
      -- must merge, not walk again
      if !fill[s1.fill].stale then
        if s2.kind = LOOKUP & s2.domain = fill[s1.fill].domain & s2.page = fill[s1.fill].page & !s2.hit then
          s2.overlapped := true;
        end;
        if s3.kind = LOOKUP & s3.domain = fill[s1.fill].domain & s3.page = fill[s1.fill].page & !s3.hit then
          s3.overlapped := true;
        end;
        if s4.kind = LOOKUP & s4.domain = fill[s1.fill].domain & s4.page = fill[s1.fill].page & !s4.hit then
          s4.overlapped := true;
        end;
      end;
    case INV_WRITE:
      for v: Way do
        if invalidation.hits[v] then
          undefine tlb[v];
          tlb[v].valid := false;
        end;
      end;
      invalidation.old := epoch;
      epoch := 1 - epoch;
      invalidation.phase := INV_DRAIN;
    else
    end;

    -- S4 hits update the replacement state
    if m.kind = LOOKUP & m.hit then
      recent := m.way;
    end;

    -- invalidation start marks walks and misses in S2..S4
    if marking then
      for s: Slot do
        if slot[s].state != FREE_SLOT then slot[s].stale := true; end;
      end;
      if s2.kind = LOOKUP then s2.marked := true; s2.overlapped := false; end;
      if s3.kind = LOOKUP then s3.marked := true; s3.overlapped := false; end;
      if s1.kind = LOOKUP then s1.overlapped := false; end;
    end;

    -- shift
    s4 := s3;
    s3 := s2;
    s2 := s1;
    if next_op.kind != NO_OP then
      s1 := next_op;
    elsif offer then
      clear_stage(s1);
      s1.kind := LOOKUP;
      s1.domain := d;
      s1.page := g;
      s1.epoch := accept_epoch;
      s1.marked := false;
      s1.overlapped := false;
      s1.strict := accept_clean;
      if accept_clean then s1.expect := table[d][g].value; end;
    else
      clear_stage(s1);
    end;

    -- invalidation sequencing
    if marking then
      inv_count := inv_count - 1;
      invalidation.kind := start;
      invalidation.domain := kd;
      invalidation.page := kg;
      invalidation.phase := (start = EVERYTHING ? WANT_WRITE : WANT_READ);
      if start = EVERYTHING then
        for v: Way do invalidation.hits[v] := true; end;
      end;
      for x: Domain do
        for y: Page do
          if table[x][y].coverage = DIRTY & covers(x, y) then
            table[x][y].coverage := COVERED;
          end;
        end;
      end;
    elsif invalidation.phase = INV_DRAIN & !old_epoch_busy() then
      narrow(s1);
      narrow(s2);
      narrow(s3);
      narrow(s4);
      for s: Slot do
        if slot[s].state != FREE_SLOT & table[slot[s].domain][slot[s].page].coverage = COVERED then
          if slot[s].state = FETCHED then
            assert slot[s].value = table[slot[s].domain][slot[s].page].value "stale translation delivered";
          else
            slot[s].checked := true;
            slot[s].expect := table[slot[s].domain][slot[s].page].value;
          end;
        end;
      end;
      for x: Domain do
        for y: Page do
          if table[x][y].coverage = COVERED then table[x][y].coverage := CLEAN; end;
        end;
      end;
      undefine invalidation;
      invalidation.phase := INV_IDLE;
    end;

    choose_op();
  end;
end;

-- -----------------------------------------------------------------------------
-- Walker fetch and table writes, between edges
-- -----------------------------------------------------------------------------

ruleset s: Slot do
  rule "walker fetch"
    slot[s].state = WALKING
  ==>
  begin
    slot[s].value := table[slot[s].domain][slot[s].page].value;
    slot[s].state := FETCHED;
    if slot[s].checked then
      assert slot[s].value = slot[s].expect "stale translation fetched for a checked request";
    end;
  end;
end;

ruleset d: Domain; g: Page do
  rule "table write"
    table_writes > 0
  ==>
  begin
    table_writes := table_writes - 1;
    table[d][g].value := 3 - table[d][g].value;
    table[d][g].coverage := DIRTY;
    if s1.kind = LOOKUP & s1.domain = d & s1.page = g then s1.strict := false; undefine s1.expect; end;
    if s2.kind = LOOKUP & s2.domain = d & s2.page = g then s2.strict := false; undefine s2.expect; end;
    if s3.kind = LOOKUP & s3.domain = d & s3.page = g then s3.strict := false; undefine s3.expect; end;
    if s4.kind = LOOKUP & s4.domain = d & s4.page = g then s4.strict := false; undefine s4.expect; end;
    for s: Slot do
      if slot[s].state != FREE_SLOT & slot[s].domain = d & slot[s].page = g then
        slot[s].checked := false;
        undefine slot[s].expect;
      end;
    end;
  end;
end;

-- -----------------------------------------------------------------------------
-- Properties
-- -----------------------------------------------------------------------------

invariant "one valid way per tag"
  forall v: Way do forall w: Way do
    (v < w & tlb[v].valid & tlb[w].valid)
      -> !(tlb[v].domain = tlb[w].domain & tlb[v].page = tlb[w].page)
  end end;

invariant "one live walk per page"
  forall s: Slot do forall r: FillIndex do
    (slot[s].state != FREE_SLOT & !slot[s].stale & fill[r].state != FREE_RECORD & !fill[r].stale)
      -> !(slot[s].domain = fill[r].domain & slot[s].page = fill[r].page)
  end end
  & forall s: Slot do forall t: Slot do
    (s != t & slot[s].state != FREE_SLOT & slot[t].state != FREE_SLOT)
      -> !(slot[s].domain = slot[t].domain & slot[s].page = slot[t].page)
  end end;

liveness "walks and invalidations finish"
  invalidation.phase = INV_IDLE
  & forall s: Slot do slot[s].state = FREE_SLOT end
  & forall r: FillIndex do fill[r].state = FREE_RECORD end;
