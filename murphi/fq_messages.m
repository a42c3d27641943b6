const
  ENTRIES: 2;
  LINES: 3;
  WAYS: 1;
  REQUESTERS: 2;
  SLOTS: 2;                     -- waiter slots per entry, 4 in the design
  RESERVE: 0;                   -- demand reserve, 4 after reset
  CORE_RESET: true;

type
  Entry: scalarset(ENTRIES);
  EntryCount: 0..ENTRIES;
  Position: 0..ENTRIES-1;
  Line: scalarset(LINES);
  Way: scalarset(WAYS);
  Requester: scalarset(REQUESTERS);
  Slot: 0..SLOTS-1;
  SlotCount: 0..SLOTS;

  Phase: enum { Free, Queued, Presented, Sent, Filling, Closed, Written };
  WayState: enum { NoWay, WayOnLink, WayTaken, Granted };
  Notice: enum { NotSent, OnLink, Taken, Done };
  Want: enum { Idle, Missed, Asking, Waiting };
  MeshRead: enum { NoRead, Pending, FirstBeat, SecondBeat, Returned };

  EntryState: record
    phase: Phase;
    line: Line;
    prefetch: boolean;
    promoted: boolean;
    waiter: array [Slot] of Requester;
    waiters: SlotCount;
    wakes: SlotCount;           -- wake-ups put on the link
    woken: SlotCount;           -- wake-ups taken
    notice: Notice;
    way_state: WayState;
    way: Way;
  end;

  EntryQueue: record
    item: array [Position] of Entry;
    count: EntryCount;
  end;

  RequesterState: record
    want: Want;
    line: Line;
    stale: boolean;             -- ghost, tags read before the install of the line
  end;

  Tag: record
    valid: boolean;
    reserved: boolean;
    line: Line;
  end;

  WayLink: record
    valid: boolean;
    entry: Entry;
  end;

  DemandLink: record
    valid: boolean;
    requester: Requester;
    line: Line;
  end;

  PrefetchLink: record
    valid: boolean;
    line: Line;
  end;

  RequestLink: record
    valid: boolean;
    entry: Entry;
    promote: boolean;
    prefetch: boolean;
    epoch: boolean;             -- ghost allocation
  end;

  FillLink: record
    valid: boolean;
    entry: Entry;
    second: boolean;
    epoch: boolean;
  end;

  BankLink: record
    valid: boolean;
    entry: Entry;
    line: Line;
    way: Way;
    low: boolean;
    epoch: boolean;
  end;

  NoticeLink: record
    valid: boolean;
    entry: Entry;
    line: Line;
    way: Way;
  end;

  WakeLink: record
    valid: boolean;
    entry: Entry;
    requester: Requester;
    line: Line;
  end;

  MeshState: record
    read: MeshRead;
    epoch: boolean;
  end;

var
  -- TAG PIPELINE
  requester: array [Requester] of RequesterState;
  tag: array [Way] of Tag;
  granting: EntryQueue;                   -- way requests taken, in order
  installing: EntryQueue;                 -- install notices taken, in order
  demand: DemandLink;
  prefetch: PrefetchLink;
  way_request: WayLink;
  notice: NoticeLink;
  wake: WakeLink;

  -- FILL QUEUE
  open: boolean;
  entry: array [Entry] of EntryState;
  epoch: array [Entry] of boolean;        -- ghost, kept across resets
  merged: array [Entry] of boolean;       -- ghost
  promotions: EntryQueue;
  held: record valid: boolean; entry: Entry; end;   -- beat-0 register
  asking: EntryQueue;                     -- lines after beat 0 without a way request
  order: EntryQueue;                      -- closed lines, beat-1 order
  written: EntryQueue;                    -- lines after the data-bank write
  request: RequestLink;
  bank: BankLink;

  -- DATA BANKS
  data: array [Way] of Line;              -- ghost, the line whose data a way holds

  -- MESH STOP
  mesh: array [Entry] of MeshState;
  fill: FillLink;

-- QUEUES

procedure Append(var q: EntryQueue; e: Entry);
begin
  assert q.count < ENTRIES "queue overflow";
  q.item[q.count] := e;
  q.count := q.count + 1;
end;

procedure Delete(var q: EntryQueue; e: Entry);
var
  kept: EntryCount;
begin
  kept := 0;
  for i: Position do
    if i < q.count then
      if q.item[i] != e then
        q.item[kept] := q.item[i];
        kept := kept + 1;
      endif;
    endif;
  endfor;
  assert kept + 1 = q.count "entry missing from queue";
  q.count := kept;
  for i: Position do
    if i >= kept then
      undefine q.item[i];
    endif;
  endfor;
end;

function Holds(q: EntryQueue; e: Entry): boolean;
begin
  return exists i: Position do i < q.count & q.item[i] = e endexists;
end;

-- TAG PIPELINE ROUTINES

function Cached(l: Line): boolean;
begin
  return exists w: Way do tag[w].valid & tag[w].line = l endexists;
end;

-- A request that read the tags before the install of its line and has not
-- been transferred holds back the install done.
function HeldBack(l: Line): boolean;
begin
  return exists r: Requester do
    requester[r].want = Missed & requester[r].stale & requester[r].line = l
  endexists;
end;

-- A miss waits in the tag pipeline before its transfer, and a hit is served
-- at once.
procedure ReadTags(r: Requester);
begin
  if Cached(requester[r].line) then
    cover "demand hits a line that the queue installed" true;
    requester[r].want := Idle;
    undefine requester[r].line;
    undefine requester[r].stale;
  else
    requester[r].want := Missed;
    requester[r].stale := false;
  endif;
end;

-- FILL QUEUE ROUTINES

function InFlight(e: Entry): boolean;
begin
  return entry[e].phase != Free;
end;

function Owner(l: Line; e: Entry): boolean;
begin
  return InFlight(e) & entry[e].line = l;
end;

function Owned(l: Line): boolean;
begin
  return exists e: Entry do Owner(l, e) endexists;
end;

function Frees(): EntryCount;
var
  count: EntryCount;
begin
  count := 0;
  for e: Entry do
    if !InFlight(e) then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

function DemandRead(e: Entry): boolean;
begin
  return entry[e].phase = Queued & (!entry[e].prefetch | entry[e].promoted);
end;

function PrefetchRead(e: Entry): boolean;
begin
  return entry[e].phase = Queued & entry[e].prefetch & !entry[e].promoted;
end;

function MeshIdle(): boolean;
begin
  return forall e: Entry do mesh[e].read = NoRead | mesh[e].read = Returned endforall;
end;

function MidLine(): boolean;
begin
  return exists e: Entry do mesh[e].read = FirstBeat endexists;
end;

procedure Allocate(e: Entry; l: Line; fetch: boolean);
begin
  undefine entry[e];
  entry[e].phase := Queued;
  entry[e].line := l;
  entry[e].prefetch := fetch;
  entry[e].promoted := false;
  entry[e].waiters := 0;
  entry[e].wakes := 0;
  entry[e].woken := 0;
  entry[e].notice := NotSent;
  entry[e].way_state := NoWay;
  epoch[e] := !epoch[e];
  merged[e] := false;
end;

procedure AddWaiter(e: Entry; r: Requester);
begin
  entry[e].waiter[entry[e].waiters] := r;
  entry[e].waiters := entry[e].waiters + 1;
  requester[r].want := Waiting;
end;

procedure CheckFetch(l: Line);
begin
  if Cached(l) then
    error "line fetched again while the cache holds it";
  endif;
end;

procedure ClearDemand();
begin
  demand.valid := false;
  undefine demand.requester;
  undefine demand.line;
end;

-- START

startstate "reset"
begin
  undefine requester;
  for r: Requester do
    requester[r].want := Idle;
  endfor;
  undefine tag;
  for w: Way do
    tag[w].valid := false;
    tag[w].reserved := false;
  endfor;
  undefine granting;
  granting.count := 0;
  undefine installing;
  installing.count := 0;
  undefine way_request;
  way_request.valid := false;
  undefine demand;
  demand.valid := false;
  undefine prefetch;
  prefetch.valid := false;
  undefine notice;
  notice.valid := false;
  undefine wake;
  wake.valid := false;
  open := true;
  undefine entry;
  undefine mesh;
  for e: Entry do
    entry[e].phase := Free;
    epoch[e] := false;
    mesh[e].read := NoRead;
  endfor;
  undefine merged;
  undefine promotions;
  promotions.count := 0;
  undefine held;
  held.valid := false;
  undefine asking;
  asking.count := 0;
  undefine order;
  order.count := 0;
  undefine written;
  written.count := 0;
  undefine request;
  request.valid := false;
  undefine bank;
  bank.valid := false;
  undefine data;
  undefine fill;
  fill.valid := false;
end;

-- TAG PIPELINE

ruleset r: Requester; l: Line do
  rule "requester reads the tags"
    requester[r].want = Idle & !Cached(l)
  ==>
  begin
    requester[r].line := l;
    ReadTags(r);
  end;
end;

ruleset r: Requester do
  rule "demand offered"
    requester[r].want = Missed & !demand.valid
  ==>
  begin
    cover "demand that read the tags before the install transferred after it"
      requester[r].stale;
    demand.valid := true;
    demand.requester := r;
    demand.line := requester[r].line;
    requester[r].want := Asking;
    undefine requester[r].stale;
  end;
end;

ruleset r: Requester do
  rule "demand sent back to the tag lookup"
    requester[r].want = Missed
  ==>
  begin
    ReadTags(r);
  end;
end;

-- A prefetch that hits in the tags is not sent. One that misses goes onto the
-- link in the same step, so it never waits between the lookup and the link.
ruleset l: Line do
  rule "prefetch offered"
    !prefetch.valid & !Cached(l)
  ==>
  begin
    prefetch.valid := true;
    prefetch.line := l;
  end;
end;

rule "way request taken"
  way_request.valid
==>
var
  e: Entry;
begin
  e := way_request.entry;
  if entry[e].way_state != WayOnLink then
    error "way request not presented by the queue";
  endif;
  entry[e].way_state := WayTaken;
  Append(granting, e);
  undefine way_request;
  way_request.valid := false;
end;

-- The grant evicts the victim and reserves its way until the install.
ruleset w: Way do
  rule "way granted"
    granting.count > 0 & !tag[w].reserved
  ==>
  var
    e: Entry;
  begin
    e := granting.item[0];
    cover "grant evicts a valid line" tag[w].valid;
    cover "grant evicts a line still in flight" tag[w].valid & Owned(tag[w].line);
    Delete(granting, e);
    tag[w].valid := false;
    tag[w].reserved := true;
    undefine tag[w].line;
    undefine data[w];
    entry[e].way_state := Granted;
    entry[e].way := w;
  end;
end;

rule "install notice taken"
  notice.valid
==>
var
  e: Entry;
  w: Way;
  l: Line;
begin
  e := notice.entry;
  w := notice.way;
  l := notice.line;
  if entry[e].phase != Written | entry[e].line != l then
    error "install notice before the data-bank write";
  endif;
  if !tag[w].reserved | isundefined(data[w]) then
    error "install names a way that does not hold the line";
  endif;
  if data[w] != l then
    error "install names a way that does not hold the line";
  endif;
  tag[w].valid := true;
  tag[w].reserved := false;
  tag[w].line := l;
  for r: Requester do
    if requester[r].want = Missed & requester[r].line = l then
      requester[r].stale := true;
    endif;
  endfor;
  entry[e].notice := Taken;
  Append(installing, e);
  undefine notice;
  notice.valid := false;
end;

rule "install done"
  installing.count > 0 & !HeldBack(entry[installing.item[0]].line)
==>
var
  e: Entry;
begin
  e := installing.item[0];
  Delete(installing, e);
  entry[e].notice := Done;
end;

rule "wake-up taken"
  wake.valid
==>
var
  e: Entry;
  r: Requester;
begin
  e := wake.entry;
  r := wake.requester;
  if requester[r].want != Waiting then
    error "wake-up for a requester that is not waiting";
  endif;
  if requester[r].line != wake.line then
    error "wake-up for another line";
  endif;
  if entry[e].phase != Written then
    error "wake-up before the data-bank write";
  endif;
  requester[r].want := Idle;
  undefine requester[r].line;
  entry[e].woken := entry[e].woken + 1;
  undefine wake;
  wake.valid := false;
end;

-- LOOKUP

rule "demand merges or retries"
  open & demand.valid & Owned(demand.line)
==>
var
  r: Requester;
begin
  r := demand.requester;
  for e: Entry do
    if Owner(demand.line, e) then
      if entry[e].phase = Closed | entry[e].phase = Written | entry[e].waiters = SLOTS then
        cover "demand retried by a closed entry" entry[e].waiters < SLOTS;
        cover "demand retried after the install" entry[e].notice = Taken | entry[e].notice = Done;
        ReadTags(r);
      else
        cover "demand merges after beat 0" entry[e].phase = Filling;
        AddWaiter(e, r);
        merged[e] := true;
        if entry[e].prefetch & !entry[e].promoted then
          entry[e].promoted := true;
          if entry[e].phase = Presented | entry[e].phase = Sent then
            cover "promotion queued" true;
            Append(promotions, e);
          else
            cover "read moves to the demand class" entry[e].phase = Queued;
          endif;
        endif;
      endif;
    endif;
  endfor;
  ClearDemand();
end;

ruleset e: Entry do
  rule "demand allocates"
    open & demand.valid & !Owned(demand.line) & !InFlight(e)
  ==>
  begin
    CheckFetch(demand.line);
    Allocate(e, demand.line, false);
    AddWaiter(e, demand.requester);
    ClearDemand();
  end;
end;

rule "demand retried with no free entry"
  open & demand.valid & !Owned(demand.line) & Frees() = 0
==>
begin
  cover "demand retried with no free entry" true;
  ReadTags(demand.requester);
  ClearDemand();
end;

ruleset e: Entry do
  rule "prefetch admitted"
    open & prefetch.valid & !Owned(prefetch.line) & !InFlight(e) & Frees() > RESERVE
  ==>
  begin
    cover "prefetch admitted while a demand line is in flight" Frees() < ENTRIES;
    CheckFetch(prefetch.line);
    Allocate(e, prefetch.line, true);
    undefine prefetch;
    prefetch.valid := false;
  end;
end;

rule "prefetch dropped or retried"
  open & prefetch.valid & (Owned(prefetch.line) | Frees() <= RESERVE)
==>
begin
  cover "prefetch dropped after the install"
    exists e: Entry do Owner(prefetch.line, e) & entry[e].notice != NotSent endexists;
  undefine prefetch;
  prefetch.valid := false;
end;

-- LINE READS AND PROMOTIONS

ruleset e: Entry do
  rule "demand read presented"
    !request.valid & DemandRead(e)
  ==>
  begin
    request.valid := true;
    request.entry := e;
    request.promote := false;
    request.prefetch := false;
    request.epoch := epoch[e];
    entry[e].phase := Presented;
  end;
end;

rule "promotion presented"
  !request.valid & promotions.count > 0
  & !exists e: Entry do DemandRead(e) endexists
==>
var
  e: Entry;
begin
  e := promotions.item[0];
  if entry[e].phase != Sent then
    error "promotion presented after its cancel point";
  endif;
  Delete(promotions, e);
  request.valid := true;
  request.entry := e;
  request.promote := true;
  request.prefetch := false;
  request.epoch := epoch[e];
end;

ruleset e: Entry do
  rule "prefetch read presented"
    !request.valid & PrefetchRead(e) & promotions.count = 0
    & !exists i: Entry do DemandRead(i) endexists
  ==>
  begin
    request.valid := true;
    request.entry := e;
    request.promote := false;
    request.prefetch := true;
    request.epoch := epoch[e];
    entry[e].phase := Presented;
  end;
end;

rule "mesh stop takes a request"
  request.valid
==>
var
  e: Entry;
begin
  e := request.entry;
  if request.promote then
    switch mesh[e].read
    case NoRead:
      error "promotion for an id with no read";
    case Pending:
      if mesh[e].epoch != request.epoch then
        error "promotion of a later read of the entry";
      endif;
    else
      cover "promotion ignored after the data started" true;
      cover "release waits for a presented promotion"
        entry[e].phase = Written & entry[e].notice = Done & entry[e].woken = entry[e].waiters;
      if mesh[e].epoch != request.epoch then
        error "promotion of another read of the entry";
      endif;
    endswitch;
  else
    if mesh[e].read != NoRead & mesh[e].read != Returned then
      error "read for an id whose read is outstanding";
    endif;
    mesh[e].read := Pending;
    mesh[e].epoch := request.epoch;
    entry[e].phase := Sent;
  endif;
  undefine request;
  request.valid := false;
end;

-- FILLS

ruleset e: Entry do
  rule "mesh stop sends beat 0"
    !fill.valid & !MidLine() & mesh[e].read = Pending
  ==>
  begin
    fill.valid := true;
    fill.entry := e;
    fill.second := false;
    fill.epoch := mesh[e].epoch;
    mesh[e].read := FirstBeat;
  end;
end;

ruleset e: Entry do
  rule "mesh stop sends beat 1"
    !fill.valid & mesh[e].read = FirstBeat
  ==>
  begin
    fill.valid := true;
    fill.entry := e;
    fill.second := true;
    fill.epoch := mesh[e].epoch;
    mesh[e].read := SecondBeat;
  end;
end;

rule "fill queue takes a beat"
  fill.valid
==>
var
  e: Entry;
begin
  e := fill.entry;
  if fill.second then
    mesh[e].read := Returned;
  endif;
  if !open then
    cover "beat dropped before the queue opens" true;
  elsif !fill.second then
    if held.valid | !InFlight(e) then
      error "beat 0 not expected";
    endif;
    if entry[e].phase != Sent | fill.epoch != epoch[e] then
      error "beat 0 not expected";
    endif;
    held.valid := true;
    held.entry := e;
    entry[e].phase := Filling;
    Append(asking, e);
    if Holds(promotions, e) then
      cover "queued promotion cancelled by beat 0" true;
      Delete(promotions, e);
    endif;
  else
    if !held.valid then
      error "beat 1 not expected";
    endif;
    if held.entry != e | fill.epoch != epoch[e] then
      error "beat 1 not expected";
    endif;
    undefine held;
    held.valid := false;
    entry[e].phase := Closed;
    Append(order, e);
  endif;
  undefine fill;
  fill.valid := false;
end;

-- WAY REQUESTS

rule "way request presented"
  !way_request.valid & asking.count > 0
==>
var
  e: Entry;
begin
  e := asking.item[0];
  Delete(asking, e);
  way_request.valid := true;
  way_request.entry := e;
  entry[e].way_state := WayOnLink;
end;

-- COMPLETION

rule "line presented to the data banks"
  !bank.valid & order.count > 0 & entry[order.item[0]].way_state = Granted
==>
var
  e: Entry;
begin
  e := order.item[0];
  Delete(order, e);
  bank.valid := true;
  bank.entry := e;
  bank.line := entry[e].line;
  bank.way := entry[e].way;
  bank.low := entry[e].prefetch & !entry[e].promoted;
  bank.epoch := epoch[e];
end;

rule "data banks take a line"
  bank.valid
==>
var
  e: Entry;
begin
  e := bank.entry;
  if entry[e].phase != Closed | bank.epoch != epoch[e] | bank.line != entry[e].line then
    error "line written with data of another read";
  endif;
  if bank.low != (entry[e].prefetch & !merged[e]) then
    error "low-priority flag does not match the merges";
  endif;
  if tag[bank.way].valid then
    error "line written into a way that the tags still show valid";
  endif;
  data[bank.way] := bank.line;
  entry[e].phase := Written;
  Append(written, e);
  undefine bank;
  bank.valid := false;
end;

rule "install notice presented"
  !notice.valid & exists i: Position do
    i < written.count & entry[written.item[i]].notice = NotSent endexists
==>
var
  e: Entry;
  found: boolean;
begin
  found := false;
  for i: Position do
    if !found & i < written.count then
      e := written.item[i];
      if entry[e].notice = NotSent then
        found := true;
        notice.valid := true;
        notice.entry := e;
        notice.line := entry[e].line;
        notice.way := entry[e].way;
        entry[e].notice := OnLink;
      endif;
    endif;
  endfor;
end;

rule "wake-up presented"
  !wake.valid & exists i: Position do
    i < written.count & entry[written.item[i]].wakes < entry[written.item[i]].waiters endexists
==>
var
  e: Entry;
  found: boolean;
begin
  found := false;
  for i: Position do
    if !found & i < written.count then
      e := written.item[i];
      if entry[e].wakes < entry[e].waiters then
        found := true;
        wake.valid := true;
        wake.entry := e;
        wake.requester := entry[e].waiter[entry[e].wakes];
        wake.line := entry[e].line;
        entry[e].wakes := entry[e].wakes + 1;
      endif;
    endif;
  endfor;
end;

-- The entry stays in flight for four cycles after its last transfer, so that
-- every request transferred by then reaches the lookup. Without cycles, the
-- release waits until no request for the line is on either link.
ruleset e: Entry do
  rule "entry released"
    entry[e].phase = Written & entry[e].notice = Done & entry[e].woken = entry[e].waiters
    & !(request.valid & request.entry = e & request.promote)
    & !(demand.valid & demand.line = entry[e].line)
    & !(prefetch.valid & prefetch.line = entry[e].line)
  ==>
  begin
    if Holds(promotions, e) then
      error "entry released with a promotion queued";
    endif;
    Delete(written, e);
    undefine entry[e];
    entry[e].phase := Free;
    undefine merged[e];
  end;
end;

-- CORE RESET

rule "core reset"
  CORE_RESET
==>
begin
  cover "core reset with reads outstanding" !MeshIdle();
  open := false;
  for e: Entry do
    undefine entry[e];
    entry[e].phase := Free;
    undefine merged[e];
  endfor;
  undefine promotions;
  promotions.count := 0;
  undefine held;
  held.valid := false;
  undefine asking;
  asking.count := 0;
  undefine order;
  order.count := 0;
  undefine written;
  written.count := 0;
  undefine request;
  request.valid := false;
  undefine bank;
  bank.valid := false;

  -- The tag pipeline shares the reset. Its reserved ways are freed, and every
  -- miss it holds, or whose wake-up the reset lost, goes back to the tag lookup.
  for w: Way do
    tag[w].reserved := false;
  endfor;
  undefine granting;
  granting.count := 0;
  undefine installing;
  installing.count := 0;
  undefine way_request;
  way_request.valid := false;
  undefine notice;
  notice.valid := false;
  undefine wake;
  wake.valid := false;
  undefine demand;
  demand.valid := false;
  undefine prefetch;
  prefetch.valid := false;
  for r: Requester do
    if requester[r].want != Idle then
      ReadTags(r);
    endif;
  endfor;
end;

rule "queue opens on ms_idle"
  !open & MeshIdle()
==>
begin
  open := true;
end;

-- OWNERSHIP

invariant "at most one entry per line in flight"
  forall a: Entry do forall b: Entry do
    (a != b & InFlight(a) & InFlight(b)) -> entry[a].line != entry[b].line
  endforall endforall;

invariant "every waiting requester is a waiter of its line's entry"
  forall r: Requester do
    requester[r].want = Waiting ->
      exists e: Entry do
        Owner(requester[r].line, e)
        & exists k: Slot do k < entry[e].waiters & entry[e].waiter[k] = r endexists
      endexists
  endforall;

invariant "no allocation before the mesh stop is idle"
  !open -> forall e: Entry do !InFlight(e) endforall;

-- DATA

invariant "a valid tag's way holds the data of its line"
  forall w: Way do
    tag[w].valid -> (!isundefined(data[w]) & data[w] = tag[w].line)
  endforall;

invariant "no line held in two ways"
  forall a: Way do forall b: Way do
    (a != b & tag[a].valid & tag[b].valid) -> tag[a].line != tag[b].line
  endforall endforall;

-- PROGRESS

liveness "every miss served and every entry released"
  forall r: Requester do requester[r].want = Idle endforall
  & forall e: Entry do !InFlight(e) endforall;
