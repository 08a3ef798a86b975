-- =============================================================================
-- messages.m
-- Miss, fill and invalidation message protocol
-- =============================================================================

const
  PORT_COUNT     : 2;
  PAGE_COUNT     : 2;
  DOMAIN_COUNT   : 2;
  WAY_COUNT      : 2;
  WALKER_COUNT   : 1;
  SLOT_COUNT     : 2;
  RECORD_COUNT   : 1;

  REQUESTS       : 2;
  TABLE_WRITES   : 1;
  INVALIDATIONS  : 1;
  CONTEXT_WRITES : 1;

  -- design rules under check
  FILL_HOLD      : true;
  MARK_WALKS     : true;
  MARK_RECORDS   : true;
  VICTIM_MATCH   : true;
  MATCH_RECORDS  : true;
  MOVE_EPOCH     : true;

type
  Port      : scalarset(PORT_COUNT);
  Page      : 0..PAGE_COUNT-1;
  Domain    : 0..DOMAIN_COUNT-1;
  Way       : 0..WAY_COUNT-1;
  Walker    : 0..WALKER_COUNT-1;
  Slot      : scalarset(SLOT_COUNT);
  FillIndex    : 0..RECORD_COUNT-1;
  Epoch     : 0..1;

  -- 0 is no entry, 1 and 2 are physical pages
  Value     : 0..2;
  -- 0 translation fault, 1 and 2 physical page, 3 error
  Result    : 0..3;

  Group     : enum { PRIMARY, SECONDARY };
  Coverage  : enum { CLEAN, DIRTY, COVERED };
  Kind      : enum { BY_PAGE, BY_DOMAIN, EVERYTHING };

  RequestState : enum { IDLE, ISSUED, MISSED, PENDING, READY };
  SlotState    : enum { FREE_SLOT, QUEUED, WALKING };
  WalkerState  : enum { WALKER_IDLE, FETCH_PRIMARY, FETCH_SECONDARY, OUTCOME };
  RecordState  : enum { FREE_RECORD, WAIT_VICTIM, WAIT_WRITE, HOLD };
  InvPhase     : enum { INV_IDLE, INV_READ, INV_WRITE, INV_DRAIN };

  Request : record
    state      : RequestState;
    page       : Page;
    domain     : Domain;
    epoch      : Epoch;
    marked     : boolean;
    slot       : Slot;
    result     : Result;
    -- checker state
    allowed    : array [Domain] of array [Value] of boolean;
    context_ok : array [Domain] of boolean;
    overlapped : boolean;
  end;

  WalkSlot : record
    state  : SlotState;
    domain : Domain;
    page   : Page;
    stale  : boolean;
  end;

  WalkerUnit : record
    state  : WalkerState;
    slot   : Slot;
    result : Result;
  end;

  FillRecord : record
    state    : RecordState;
    domain   : Domain;
    page     : Page;
    value    : Value;
    stale    : boolean;
    way      : Way;
    waiting  : array [Port] of boolean;
  end;

  TagEntry : record
    valid  : boolean;
    domain : Domain;
    page   : Page;
    value  : Value;
  end;

  TableEntry : record
    value    : Value;
    group    : Group;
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
  request      : array [Port] of Request;
  issued       : array [Port] of 0..REQUESTS;
  slot         : array [Slot] of WalkSlot;
  walker       : array [Walker] of WalkerUnit;
  fill         : array [FillIndex] of FillRecord;
  tlb          : array [Way] of TagEntry;
  table        : array [Domain] of array [Page] of TableEntry;
  context      : array [Port] of Domain;
  invalidation : Invalidation;
  epoch        : Epoch;
  table_writes : 0..TABLE_WRITES;
  inv_count    : 0..INVALIDATIONS;
  ctx_writes   : 0..CONTEXT_WRITES;

-- -----------------------------------------------------------------------------
-- Helpers
-- -----------------------------------------------------------------------------

function busy(p: Port): boolean;
begin
  return request[p].state != IDLE;
end;

function tag_hit(w: Way; d: Domain; g: Page): boolean;
begin
  return tlb[w].valid & tlb[w].domain = d & tlb[w].page = g;
end;

function covers(d: Domain; g: Page): boolean;
begin
  return invalidation.kind = EVERYTHING
       | (invalidation.domain = d & (invalidation.kind = BY_DOMAIN | invalidation.page = g));
end;

function live_walk(d: Domain; g: Page): boolean;
begin
  return exists s: Slot do
           slot[s].state != FREE_SLOT & slot[s].domain = d & slot[s].page = g
         end;
end;

function merge_record(d: Domain; g: Page): boolean;
begin
  return MATCH_RECORDS & exists r: FillIndex do
           fill[r].state != FREE_RECORD & !fill[r].stale & fill[r].domain = d & fill[r].page = g
         end;
end;

function victim_ok(r: FillIndex; w: Way): boolean;
begin
  if VICTIM_MATCH & exists v: Way do tag_hit(v, fill[r].domain, fill[r].page) end then
    return tag_hit(w, fill[r].domain, fill[r].page);
  end;
  if exists v: Way do !tlb[v].valid end then
    return !tlb[w].valid & forall v: Way do v < w -> tlb[v].valid end;
  end;
  -- replacement order is left free
  return true;
end;

function sweeping(): boolean;
begin
  return invalidation.phase = INV_READ | invalidation.phase = INV_WRITE;
end;

procedure clear_request(p: Port);
begin
  undefine request[p];
  request[p].state := IDLE;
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

procedure clear_walker(k: Walker);
begin
  undefine walker[k];
  walker[k].state := WALKER_IDLE;
end;

procedure finish_walk(k: Walker);
var s: Slot; placed: boolean;
begin
  s := walker[k].slot;
  for p: Port do
    if request[p].state = PENDING & request[p].slot = s then
      request[p].state := READY;
      request[p].result := walker[k].result;
      undefine request[p].slot;
    end;
  end;
  placed := false;
  if walker[k].result != 0 & walker[k].result != 3 & !slot[s].stale then
    for r: FillIndex do
      if !placed & fill[r].state = FREE_RECORD then
        fill[r].state := WAIT_VICTIM;
        fill[r].domain := slot[s].domain;
        fill[r].page := slot[s].page;
        fill[r].value := walker[k].result;
        fill[r].stale := false;
        for q: Port do fill[r].waiting[q] := false; end;
        placed := true;
      end;
    end;
  end;
  clear_slot(s);
  clear_walker(k);
end;

-- -----------------------------------------------------------------------------
-- Start state
-- -----------------------------------------------------------------------------

-- Table writes and context writes are checked in separate runs from reset,
-- because together they multiply the state count past the time limit.
ruleset table_run: boolean do
startstate "reset"
begin
  for p: Port do clear_request(p); issued[p] := 0; end;
  for s: Slot do clear_slot(s); end;
  for k: Walker do clear_walker(k); end;
  for r: FillIndex do clear_record(r); end;
  for w: Way do undefine tlb[w]; tlb[w].valid := false; end;
  for d: Domain do
    for g: Page do
      table[d][g].value := 1;
      table[d][g].group := (d = g ? PRIMARY : SECONDARY);
      table[d][g].coverage := CLEAN;
    end;
  end;
  for s: Port do context[s] := 0; end;
  undefine invalidation;
  invalidation.phase := INV_IDLE;
  epoch := 0;
  table_writes := (table_run ? TABLE_WRITES : 0);
  inv_count := INVALIDATIONS;
  ctx_writes := (table_run ? 0 : CONTEXT_WRITES);
end;
end;

-- -----------------------------------------------------------------------------
-- Requests and lookups
-- -----------------------------------------------------------------------------

ruleset p: Port; g: Page do
  rule "accept request"
    request[p].state = IDLE & issued[p] < REQUESTS
  ==>
  begin
    issued[p] := issued[p] + 1;
    request[p].state := ISSUED;
    request[p].page := g;
    request[p].epoch := epoch;
    request[p].marked := false;
    request[p].overlapped := false;
    for d: Domain do
      request[p].context_ok[d] := (context[p] = d);
      for v: Value do
        request[p].allowed[d][v] := table[d][g].coverage != CLEAN | table[d][g].value = v;
      end;
    end;
  end;
end;

ruleset p: Port do
  rule "lookup"
    request[p].state = ISSUED
  ==>
  var d: Domain; g: Page;
  begin
    d := context[p];
    g := request[p].page;
    request[p].domain := d;
    request[p].state := MISSED;
    for w: Way do
      if tag_hit(w, d, g) then
        request[p].state := READY;
        request[p].result := tlb[w].value;
      end;
    end;
  end;

  rule "miss match"
    request[p].state = MISSED
  ==>
  var d: Domain; g: Page; placed: boolean;
  begin
    d := request[p].domain;
    g := request[p].page;
    placed := false;
    for r: FillIndex do
      fill[r].waiting[p] := false;
    end;

    if merge_record(d, g) then
      for r: FillIndex do
        if !placed & fill[r].state != FREE_RECORD & !fill[r].stale
           & fill[r].domain = d & fill[r].page = g then
          request[p].state := READY;
          request[p].result := fill[r].value;
          placed := true;
        end;
      end;
    end;

    if !placed then
      for s: Slot do
        if !placed & slot[s].state != FREE_SLOT & slot[s].domain = d & slot[s].page = g then
          request[p].state := PENDING;
          request[p].slot := s;
          -- a marked walk answers with the old entry, so a request merged after the sweep counts as old
          if MOVE_EPOCH & slot[s].stale & invalidation.phase = INV_DRAIN then
            request[p].epoch := invalidation.old;
          end;
          placed := true;
        end;
      end;
    end;

    if !placed then
      assert !request[p].overlapped "page walked twice for overlapping misses";
      for s: Slot do
        if !placed & slot[s].state = FREE_SLOT then
          slot[s].state := QUEUED;
          slot[s].domain := d;
          slot[s].page := g;
          slot[s].stale := request[p].marked;
          request[p].state := PENDING;
          request[p].slot := s;
          placed := true;
        end;
      end;
      assert placed "walk table full";
    end;
    request[p].overlapped := false;
  end;

  rule "response"
    request[p].state = READY
  ==>
  var d: Domain;
  begin
    d := request[p].domain;
    assert request[p].context_ok[d] "response used a context that was never current";
    assert request[p].result = 3 | request[p].allowed[d][request[p].result]
      "stale translation delivered";
    clear_request(p);
  end;
end;

-- -----------------------------------------------------------------------------
-- Walkers
-- -----------------------------------------------------------------------------

ruleset k: Walker; s: Slot do
  rule "walker allocation"
    walker[k].state = WALKER_IDLE & slot[s].state = QUEUED
    & forall j: Walker do j < k -> walker[j].state != WALKER_IDLE end
  ==>
  begin
    slot[s].state := WALKING;
    walker[k].state := FETCH_PRIMARY;
    walker[k].slot := s;
  end;
end;

ruleset k: Walker; bad: boolean do
  rule "group fetch"
    walker[k].state = FETCH_PRIMARY | walker[k].state = FETCH_SECONDARY
  ==>
  var e: TableEntry; here: Group;
  begin
    e := table[slot[walker[k].slot].domain][slot[walker[k].slot].page];
    here := (walker[k].state = FETCH_PRIMARY ? PRIMARY : SECONDARY);
    if bad then
      walker[k].state := OUTCOME;
      walker[k].result := 3;
    elsif e.value != 0 & e.group = here then
      walker[k].state := OUTCOME;
      walker[k].result := e.value;
    elsif here = PRIMARY then
      walker[k].state := FETCH_SECONDARY;
    else
      walker[k].state := OUTCOME;
      walker[k].result := 0;
    end;
  end;
end;

ruleset k: Walker do
  rule "walk outcome"
    walker[k].state = OUTCOME
    & (walker[k].result = 0 | walker[k].result = 3 | slot[walker[k].slot].stale
       | exists r: FillIndex do fill[r].state = FREE_RECORD end)
  ==>
  begin
    finish_walk(k);
  end;
end;

-- -----------------------------------------------------------------------------
-- Fills
-- -----------------------------------------------------------------------------

ruleset r: FillIndex; w: Way do
  rule "fill victim read"
    fill[r].state = WAIT_VICTIM & !fill[r].stale & !sweeping()
    & !exists q: FillIndex do fill[q].state = WAIT_WRITE end
    & victim_ok(r, w)
  ==>
  begin
    fill[r].state := WAIT_WRITE;
    fill[r].way := w;
  end;
end;

ruleset r: FillIndex do
  rule "fill write"
    fill[r].state = WAIT_WRITE & !fill[r].stale & !sweeping()
  ==>
  var w: Way;
  begin
    w := fill[r].way;
    tlb[w].valid := true;
    tlb[w].domain := fill[r].domain;
    tlb[w].page := fill[r].page;
    tlb[w].value := fill[r].value;
    fill[r].state := HOLD;
    undefine fill[r].way;
    for p: Port do
      fill[r].waiting[p] := (request[p].state = MISSED);
      if request[p].state = MISSED & request[p].domain = fill[r].domain
         & request[p].page = fill[r].page then
        request[p].overlapped := true;
      end;
    end;
    if !FILL_HOLD then
      clear_record(r);
    end;
  end;

  rule "fill record release"
    fill[r].state = HOLD & !exists p: Port do fill[r].waiting[p] end
  ==>
  begin
    clear_record(r);
  end;

  rule "stale fill record release"
    fill[r].state != FREE_RECORD & fill[r].stale
  ==>
  begin
    clear_record(r);
  end;
end;

-- -----------------------------------------------------------------------------
-- Software: table writes, context writes, invalidations
-- -----------------------------------------------------------------------------

ruleset d: Domain; g: Page; v: Value; h: Group do
  rule "table write"
    table_writes > 0
    & (table[d][g].value != v | table[d][g].group != h)
    & (table[d][g].value = 0 | v = 0 | table[d][g].group = h)
  ==>
  begin
    table_writes := table_writes - 1;
    table[d][g].value := v;
    table[d][g].group := h;
    table[d][g].coverage := DIRTY;
    for p: Port do
      if busy(p) & request[p].page = g then
        request[p].allowed[d][v] := true;
      end;
    end;
  end;
end;

ruleset s: Port; d: Domain do
  rule "context write"
    ctx_writes > 0 & context[s] != d
  ==>
  begin
    ctx_writes := ctx_writes - 1;
    context[s] := d;
    for p: Port do
      if busy(p) & p = s then
        request[p].context_ok[d] := true;
      end;
    end;
  end;
end;

ruleset k: Kind; d: Domain; g: Page do
  rule "invalidation start"
    inv_count > 0 & invalidation.phase = INV_IDLE
    & (k = EVERYTHING -> (d = 0 & g = 0))
    & (k = BY_DOMAIN -> g = 0)
  ==>
  begin
    inv_count := inv_count - 1;
    invalidation.kind := k;
    invalidation.domain := d;
    invalidation.page := g;
    if k = EVERYTHING then
      invalidation.phase := INV_WRITE;
      for w: Way do invalidation.hits[w] := true; end;
    else
      invalidation.phase := INV_READ;
    end;

    for x: Domain do
      for y: Page do
        if table[x][y].coverage = DIRTY & covers(x, y) then
          table[x][y].coverage := COVERED;
        end;
      end;
    end;

    if MARK_WALKS then
      for s: Slot do
        if slot[s].state != FREE_SLOT then slot[s].stale := true; end;
      end;
    end;
    if MARK_RECORDS then
      for r: FillIndex do
        if fill[r].state != FREE_RECORD then fill[r].stale := true; end;
      end;
    end;
    for p: Port do
      if request[p].state = MISSED then request[p].marked := true; end;
      request[p].overlapped := false;
    end;
  end;
end;

rule "invalidation read set"
  invalidation.phase = INV_READ
==>
begin
  for w: Way do
    invalidation.hits[w] := tlb[w].valid & tlb[w].domain = invalidation.domain
      & (invalidation.kind = BY_DOMAIN | tlb[w].page = invalidation.page);
  end;
  invalidation.phase := INV_WRITE;
end;

rule "invalidation write ways"
  invalidation.phase = INV_WRITE
==>
begin
  for w: Way do
    if invalidation.hits[w] then
      undefine tlb[w];
      tlb[w].valid := false;
    end;
  end;
  undefine invalidation.hits;
  invalidation.old := epoch;
  epoch := 1 - epoch;
  invalidation.phase := INV_DRAIN;
end;

rule "invalidation done"
  invalidation.phase = INV_DRAIN
  & !exists p: Port do busy(p) & request[p].epoch = invalidation.old end
==>
var g: Page;
begin
  -- responses still outstanding may carry only the entries as they are now
  for p: Port do
    if busy(p) then
      g := request[p].page;
      for x: Domain do
        if table[x][g].coverage = COVERED then
          for v: Value do
            request[p].allowed[x][v] := (table[x][g].value = v);
          end;
        end;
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

-- -----------------------------------------------------------------------------
-- Properties
-- -----------------------------------------------------------------------------

invariant "one valid way per tag"
  forall v: Way do forall w: Way do
    (v < w & tlb[v].valid & tlb[w].valid)
      -> !(tlb[v].domain = tlb[w].domain & tlb[v].page = tlb[w].page)
  end end;

invariant "one live walk per page"
  forall d: Domain do forall g: Page do
    (exists s: Slot do
       slot[s].state != FREE_SLOT & !slot[s].stale & slot[s].domain = d & slot[s].page = g
     end)
    -> !(exists r: FillIndex do
           fill[r].state != FREE_RECORD & !fill[r].stale & fill[r].domain = d & fill[r].page = g
         end)
  end end;

invariant "one walk slot per page"
  forall s: Slot do forall t: Slot do
    (s != t & slot[s].state != FREE_SLOT & slot[t].state != FREE_SLOT)
      -> !(slot[s].domain = slot[t].domain & slot[s].page = slot[t].page)
  end end;

-- Every action has a budget, so every run ends. A state other than the end
-- state with no rule enabled is reported as a deadlock.
rule "end of run"
  forall p: Port do request[p].state = IDLE & issued[p] = REQUESTS end
  & invalidation.phase = INV_IDLE
  & forall k: Walker do walker[k].state = WALKER_IDLE end
  & forall r: FillIndex do fill[r].state = FREE_RECORD end
==>
begin
end;
