const
  ENTRIES: 2;
  LINES: 3;
  SLOTS: 2;                     -- waiter slots per entry, 4 in the design
  MACROS: 4;
  BUFFER_DEPTH: 1;              -- waiter write buffer
  RESERVE: 0;                   -- demand reserve, 4 after reset
  TAG_INPUTS: 1;                -- 8 for free tp_way_ready, grant and done timing
  PROVE_LIVENESS: true;         -- false for the larger runs, whose liveness pass is too long

type
  Entry: 1..ENTRIES;
  EntryCount: 0..ENTRIES;       -- 0 for none
  Way: 0..ENTRIES-1;            -- one reserved way per line in flight at most
  Position: 0..ENTRIES-1;
  Line: scalarset(LINES);
  Slot: 0..SLOTS-1;
  Hold: 0..3;
  SlotCount: 0..SLOTS;
  Macro: 0..MACROS-1;
  Requester: 0..ENTRIES*SLOTS-1;
  BufferIndex: 0..BUFFER_DEPTH-1;
  BufferCount: 0..BUFFER_DEPTH;
  IssueClass: 0..3;             -- 1 demand read, 2 promotion, 3 prefetch read
  TagInput: 0..TAG_INPUTS-1;    -- tp_way_ready, tp_grant_valid, tp_fill_done

  Phase: enum { Free, ReadQueued, ReadSent, Filling, Closed };
  Promotion: enum { NotQueued, Queued, Presented };
  MeshRead: enum { NoRead, Pending, Returning, Returned };
  DemandOutcome: enum { NoDemand, Allocate, Merge, DemandRetry };
  PrefetchOutcome: enum { NoPrefetch, Admit, Duplicate, PrefetchRetry };

  EntryState: record
    phase: Phase;
    line: Line;
    prefetch: boolean;
    promoted: boolean;
    waiters: SlotCount;
    closed: boolean;            -- closed to merges
    presented: boolean;         -- read presented on ms_req
    promotion: Promotion;
    granted: boolean;
    way: Way;
    written: boolean;           -- db_wr transfer done
    low: boolean;
    noticed: boolean;
    done: boolean;              -- tp_fill_done seen
    read: boolean;              -- waiter slots read
    woke: boolean;              -- every wake-up sent
    releasing: boolean;
    hold: Hold;                 -- cycles left in flight after the release point
    merged: boolean;            -- ghost
    woken: SlotCount;           -- ghost
  end;

  EntryQueue: record
    item: array [Position] of Entry;
    count: EntryCount;
  end;

  Request: record
    valid: boolean;
    entry: Entry;
    promote: boolean;
    prefetch: boolean;
  end;

  Held: record
    valid: boolean;
    entry: Entry;
  end;

  Output: record
    valid: boolean;
    hold: boolean;              -- loaded by the bypass, presented next cycle
    entry: Entry;
    low: boolean;
    data: Entry;
  end;

  WakeRegister: record
    valid: boolean;
    entry: Entry;
    count: SlotCount;
    next: Slot;
    requester: array [Slot] of Requester;
  end;

  WaiterWrite: record
    valid: boolean;
    macro: Macro;
    word: Entry;
    requester: Requester;
  end;

  Machine: record
    -- ENTRIES AND FREE LIST
    entry: array [Entry] of EntryState;
    free: EntryQueue;

    -- MESH STOP REQUEST
    request: Request;

    -- FILL PATH
    beat: Held;                 -- beat-0 register
    buffer: array [Entry] of Entry;
    order: EntryQueue;          -- lines in the fill buffer, beat-1 order
    drain: Held;
    output: Output;             -- data-bank output register
    written: EntryQueue;        -- lines after their db_wr transfer
    notice: Held;
    wake: WakeRegister;

    -- WAY REQUESTS AND INSTALL DONES
    asking: EntryQueue;         -- lines after beat 0 without a way request
    way_request: Held;          -- tp_way register
    granting: EntryQueue;       -- way requests transferred, in order
    installing: EntryQueue;     -- install notices transferred, in order

    -- WAITER MACROS
    write: WaiterWrite;
    pending: array [BufferIndex] of WaiterWrite;
    pendings: BufferCount;
    waiter: array [Macro] of array [Entry] of Requester;

    -- MESH STOP
    mesh: array [Entry] of MeshRead;

    -- TAG PIPELINE AND DATA BANKS
    owner: array [Way] of EntryCount;       -- entry a way is reserved for
    way_data: array [Way] of Entry;         -- ghost, entry whose line a way holds

    -- GHOST ORDER
    bank_order: EntryQueue;
    notice_order: EntryQueue;
    wake_order: EntryQueue;
  end;

var
  s: Machine;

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

function Head(q: EntryQueue): Entry;
begin
  assert q.count > 0 "head of an empty queue";
  return q.item[0];
end;

-- LOOKUP ROUTINES

function InFlight(e: Entry): boolean;
begin
  return s.entry[e].phase != Free;
end;

function Match(l: Line): EntryCount;
begin
  for e: Entry do
    if InFlight(e) then
      if s.entry[e].line = l then
        return e;
      endif;
    endif;
  endfor;
  return 0;
end;

function SlotRequester(e: Entry; k: Slot): Requester;
begin
  return (e - 1) * SLOTS + k;
end;

function SlotMacro(e: Entry; k: Slot): Macro;
begin
  return (e + k) % MACROS;
end;

-- ISSUE CLASSES

function Class(e: Entry): IssueClass;
begin
  if !InFlight(e) then
    return 0;
  endif;
  if s.entry[e].phase = ReadQueued & !s.entry[e].presented then
    if !s.entry[e].prefetch | s.entry[e].promoted then
      return 1;
    endif;
    return 3;
  endif;
  if s.entry[e].promotion = Queued
     & (s.entry[e].phase = ReadQueued | s.entry[e].phase = ReadSent) then
    return 2;
  endif;
  return 0;
end;

-- Kept apart from Class, so that it checks the choice.
function Waiting(e: Entry; c: IssueClass): boolean;
begin
  if !InFlight(e) then
    return false;
  endif;
  switch c
  case 1:
    return s.entry[e].phase = ReadQueued & !s.entry[e].presented
           & (!s.entry[e].prefetch | s.entry[e].merged);
  case 2:
    return s.entry[e].promotion = Queued & s.mesh[e] != Returning & s.mesh[e] != Returned;
  case 3:
    return s.entry[e].phase = ReadQueued & !s.entry[e].presented
           & s.entry[e].prefetch & !s.entry[e].merged;
  else
    return false;
  endswitch;
end;

-- MESH STOP

function MidLine(): boolean;
begin
  return exists e: Entry do s.mesh[e] = Returning endexists;
end;

function BeatOffered(e: Entry): boolean;
begin
  if MidLine() then
    return s.mesh[e] = Returning;
  endif;
  return s.mesh[e] = Pending;
end;

-- RULE PARAMETERS
-- An absent demand or prefetch takes the first line in the verifier's order,
-- so that it is not tried once per line with the same result.

function FirstLine(l: Line): boolean;
begin
  for i: Line do
    return i = l;
  endfor;
end;

-- TAG PIPELINE INPUTS
-- With one choice, tp_way_ready is high, and every grant and install done
-- comes in the first cycle that allows it.

function WayReady(t: TagInput): boolean;
begin
  if TAG_INPUTS = 1 then
    return s.way_request.valid;
  endif;
  return t % 2 = 1;
end;

function Grant(t: TagInput): boolean;
begin
  if TAG_INPUTS = 1 then
    return s.granting.count > 0;
  endif;
  return (t / 2) % 2 = 1;
end;

function Done(t: TagInput): boolean;
begin
  if TAG_INPUTS = 1 then
    return s.installing.count > 0;
  endif;
  return t / 4 = 1;
end;

-- WAITER READ FORWARDING

function Forward(m: Macro; w: Entry): Requester;
begin
  if s.write.valid then
    if s.write.macro = m & s.write.word = w then
      return s.write.requester;
    endif;
  endif;
  for i := BUFFER_DEPTH - 1 to 0 by -1 do
    if i < s.pendings then
      if s.pending[i].macro = m & s.pending[i].word = w then
        return s.pending[i].requester;
      endif;
    endif;
  endfor;
  assert !isundefined(s.waiter[m][w]) "waiter slot read before it was written";
  return s.waiter[m][w];
end;

-- START

startstate "reset"
begin
  undefine s;
  for e: Entry do
    s.entry[e].phase := Free;
    s.free.item[e - 1] := e;
    s.mesh[e] := NoRead;
  endfor;
  s.free.count := ENTRIES;
  s.request.valid := false;
  s.beat.valid := false;
  s.order.count := 0;
  s.drain.valid := false;
  s.output.valid := false;
  s.written.count := 0;
  s.notice.valid := false;
  s.wake.valid := false;
  s.asking.count := 0;
  s.way_request.valid := false;
  s.granting.count := 0;
  s.installing.count := 0;
  for w: Way do
    s.owner[w] := 0;
  endfor;
  s.write.valid := false;
  s.pendings := 0;
  s.bank_order.count := 0;
  s.notice_order.count := 0;
  s.wake_order.count := 0;
end;

-- CYCLE

ruleset demand_valid: boolean; demand_line: Line; prefetch_valid: boolean; prefetch_line: Line;
        beat_entry: EntryCount;
        request_ready: boolean; bank_ready: boolean; fill_ready: boolean;
        wake_ready: boolean; tag_input: TagInput do
rule "cycle"
  (!request_ready | s.request.valid)
  & (!bank_ready | (s.output.valid & !s.output.hold & s.entry[s.output.entry].granted))
  & (!fill_ready | s.notice.valid)
  & (!wake_ready | s.wake.valid)
  & (tag_input % 2 = 0 | s.way_request.valid)
  & ((tag_input / 2) % 2 = 0 | s.granting.count > 0)
  & (tag_input / 4 = 0 | s.installing.count > 0)
  & (beat_entry = 0 | BeatOffered(beat_entry))
  & (demand_valid | FirstLine(demand_line))
  & (prefetch_valid | FirstLine(prefetch_line))
==>
var
  n: Machine;
  demand_outcome: DemandOutcome;
  demand_entry: Entry;
  demand_slot: Slot;
  prefetch_outcome: PrefetchOutcome;
  prefetch_entry: Entry;
  match: EntryCount;
  frees: EntryCount;
  load: boolean;
  chosen_class: IssueClass;
  chosen: Entry;
  beat_zero: boolean;
  beat_one: boolean;
  fill_entry: Entry;
  buffer_write: boolean;
  output_free: boolean;
  reading: boolean;
  read_entry: Entry;
  busy: array [Macro] of boolean;
  used: array [Macro] of boolean;
  candidate: EntryCount;
  e: Entry;
  k: Slot;
  w: WaiterWrite;
  releases: EntryCount;
  way_ready: boolean;
  grant: boolean;
  done: boolean;
  way: Way;
  found: boolean;
begin
  way_ready := WayReady(tag_input);
  grant := Grant(tag_input);
  done := Done(tag_input);
  n := s;

  -- DEMAND LOOKUP
  demand_outcome := NoDemand;
  if demand_valid then
    match := Match(demand_line);
    if match != 0 then
      if s.entry[match].closed | s.entry[match].waiters = SLOTS then
        cover "demand retried by a closed entry" s.entry[match].closed;
        cover "demand retried by full waiter slots" !s.entry[match].closed;
        demand_outcome := DemandRetry;
      else
        cover "demand merges in the lookup after beat 1" s.entry[match].phase = Closed;
        demand_outcome := Merge;
        demand_entry := match;
        demand_slot := s.entry[match].waiters;
      endif;
    elsif s.free.count > 0 then
      demand_outcome := Allocate;
      demand_entry := s.free.item[0];
      demand_slot := 0;
    else
      cover "demand retried with no free entry" true;
      demand_outcome := DemandRetry;
    endif;
  endif;

  -- PREFETCH LOOKUP
  prefetch_outcome := NoPrefetch;
  if prefetch_valid then
    frees := s.free.count;
    if demand_outcome = Allocate then
      frees := frees - 1;
    endif;
    match := Match(prefetch_line);
    if demand_valid & demand_line = prefetch_line then
      cover "prefetch dropped as duplicate of the same-cycle demand" true;
      prefetch_outcome := Duplicate;
    elsif match != 0 then
      cover "prefetch dropped in the last cycle before its entry is free"
        s.entry[match].releasing & s.entry[match].hold = 0;
      prefetch_outcome := Duplicate;
    elsif frees > RESERVE then
      prefetch_outcome := Admit;
      prefetch_entry := s.free.item[s.free.count - frees];
    else
      cover "prefetch retried by the demand reserve" demand_outcome = Allocate;
      prefetch_outcome := PrefetchRetry;
    endif;
  endif;

  -- ISSUE CHOICE
  load := !s.request.valid | request_ready;
  chosen_class := 0;
  if load then
    for c := 1 to 3 do
      for i: Entry do
        if chosen_class = 0 & Class(i) = c then
          chosen_class := c;
          chosen := i;
        endif;
      endfor;
    endfor;
    for i: Entry do
      for c := 1 to 3 do
        if Waiting(i, c) & (chosen_class = 0 | c < chosen_class) then
          error "a message of a higher class was waiting";
        endif;
      endfor;
    endfor;
  endif;

  -- REQUEST TRANSFER AND MESH STOP
  if request_ready then
    e := s.request.entry;
    if s.request.promote then
      if s.mesh[e] = NoRead then
        error "promotion for an id with no read";
      endif;
      cover "promotion sent after beat 0 and ignored" s.mesh[e] != Pending;
      n.entry[e].promotion := NotQueued;
    else
      if s.mesh[e] = Pending | s.mesh[e] = Returning then
        error "read for an id whose read is outstanding";
      endif;
      n.mesh[e] := Pending;
      n.entry[e].phase := ReadSent;
    endif;
    n.request.valid := false;
    undefine n.request.entry;
    undefine n.request.promote;
    undefine n.request.prefetch;
  endif;
  if chosen_class != 0 then
    n.request.valid := true;
    n.request.entry := chosen;
    n.request.promote := chosen_class = 2;
    n.request.prefetch := chosen_class = 3;
    if chosen_class = 2 then
      if s.mesh[chosen] != Pending & !(request_ready & s.request.entry = chosen) then
        error "promotion presented after its cancel point";
      endif;
      n.entry[chosen].promotion := Presented;
    else
      n.entry[chosen].presented := true;
    endif;
  endif;

  -- FILL BEATS
  beat_zero := false;
  beat_one := false;
  if beat_entry > 0 then
    fill_entry := beat_entry;
    if s.mesh[fill_entry] = Pending then
      beat_zero := true;
      if s.beat.valid | s.entry[fill_entry].phase != ReadSent then
        error "beat 0 not expected";
      endif;
      n.beat.valid := true;
      n.beat.entry := fill_entry;
      n.entry[fill_entry].phase := Filling;
      n.mesh[fill_entry] := Returning;
      Append(n.asking, fill_entry);
    else
      beat_one := true;
      if !s.beat.valid | s.beat.entry != fill_entry then
        error "beat 1 not expected";
      endif;
      n.beat.valid := false;
      undefine n.beat.entry;
      n.entry[fill_entry].phase := Closed;
      n.mesh[fill_entry] := Returned;
      Append(n.bank_order, fill_entry);
    endif;
  endif;

  -- CLOSE TO MERGES AND CANCEL PROMOTIONS
  for i: Entry do
    if InFlight(i) then
      if s.entry[i].phase = Closed then
        n.entry[i].closed := true;
      endif;
      if s.entry[i].promotion = Queued
         & (s.entry[i].phase = Filling | s.entry[i].phase = Closed) then
        cover "queued promotion cancelled by beat 0" true;
        n.entry[i].promotion := NotQueued;
      endif;
    endif;
  endfor;

  -- WAY REQUESTS AND GRANTS
  -- The tag pipeline grants the lowest way that it has not reserved.
  if way_ready then
    e := s.way_request.entry;
    Append(n.granting, e);
    n.way_request.valid := false;
    undefine n.way_request.entry;
  endif;
  if (!s.way_request.valid | way_ready) & s.asking.count > 0 then
    e := Head(s.asking);
    Delete(n.asking, e);
    n.way_request.valid := true;
    n.way_request.entry := e;
  endif;
  if grant then
    e := Head(s.granting);
    Delete(n.granting, e);
    found := false;
    for w: Way do
      if !found & s.owner[w] = 0 then
        found := true;
        way := w;
      endif;
    endfor;
    assert found "no way left to grant";
    cover "grant before beat 1" s.entry[e].phase = Filling;
    n.owner[way] := e;
    undefine n.way_data[way];
    n.entry[e].granted := true;
    n.entry[e].way := way;
  endif;

  -- DATA-BANK OUTPUT
  output_free := !s.output.valid | bank_ready;
  if bank_ready then
    e := s.output.entry;
    if s.output.data != e then
      error "line written with another entry's data";
    endif;
    if s.output.low != (s.entry[e].prefetch & !(s.entry[e].merged
                        | (demand_outcome = Merge & demand_entry = e))) then
      error "db_wr_low_pri does not match the merges";
    endif;
    if Head(s.bank_order) != e then
      error "line written out of beat-1 order";
    endif;
    way := s.entry[e].way;
    if s.owner[way] != e then
      error "line written into a way not granted to it";
    endif;
    n.way_data[way] := s.output.data;
    Delete(n.bank_order, e);
    Append(n.notice_order, e);
    n.entry[e].written := true;
    n.entry[e].low := s.output.low;
    Append(n.written, e);
    if s.entry[e].waiters = 0 then
      n.entry[e].woke := true;
    else
      Append(n.wake_order, e);
    endif;
    n.output.valid := false;
    undefine n.output.hold;
    undefine n.output.entry;
    undefine n.output.low;
    undefine n.output.data;
  endif;
  if s.output.valid & s.output.hold then
    e := s.output.entry;
    n.output.hold := false;
    n.output.low := s.entry[e].prefetch & !s.entry[e].promoted
                    & !(demand_outcome = Merge & demand_entry = e);
  endif;
  if s.drain.valid then
    e := s.drain.entry;
    assert !n.output.valid "drained line has no output register";
    n.output.valid := true;
    n.output.hold := false;
    n.output.entry := e;
    n.output.low := s.entry[e].prefetch & !s.entry[e].promoted;
    n.output.data := s.buffer[e];
    undefine n.buffer[e];
    n.drain.valid := false;
    undefine n.drain.entry;
  endif;

  -- BEAT 1 WRITE OR BYPASS
  -- The bypass presents the line one cycle late, so that the low-priority
  -- flag sees the merge of a demand accepted in beat 1's cycle.
  buffer_write := false;
  if beat_one then
    if output_free & s.order.count = 0 & !s.drain.valid then
      n.output.valid := true;
      cover "line bypasses the fill buffer" true;
      n.output.hold := true;
      n.output.entry := fill_entry;
      undefine n.output.low;
      n.output.data := s.beat.entry;
    else
      cover "line written to the fill buffer" true;
      buffer_write := true;
      n.buffer[fill_entry] := s.beat.entry;
      Append(n.order, fill_entry);
    endif;
  endif;

  -- DRAIN READ
  if !buffer_write & s.order.count > 0 & !s.drain.valid & output_free then
    n.drain.valid := true;
    n.drain.entry := Head(s.order);
    Delete(n.order, Head(s.order));
  endif;

  -- INSTALL NOTICE
  if fill_ready then
    e := s.notice.entry;
    if !s.entry[e].written then
      error "install notice before the data-bank write";
    endif;
    if Head(s.notice_order) != e then
      error "install notice out of order";
    endif;
    way := s.entry[e].way;
    if s.owner[way] != e | isundefined(s.way_data[way]) then
      error "install names a way that does not hold the line";
    endif;
    if s.way_data[way] != e then
      error "install names a way that does not hold the line";
    endif;
    n.owner[way] := 0;
    undefine n.way_data[way];
    Append(n.installing, e);
    Delete(n.notice_order, e);
    n.entry[e].noticed := true;
    n.notice.valid := false;
    undefine n.notice.entry;
  endif;
  if !s.notice.valid | fill_ready then
    candidate := 0;
    for i: Position do
      if i < s.written.count & candidate = 0 then
        e := s.written.item[i];
        if !s.entry[e].noticed & !(s.notice.valid & s.notice.entry = e) then
          candidate := e;
        endif;
      endif;
    endfor;
    if candidate != 0 then
      n.notice.valid := true;
      n.notice.entry := candidate;
    endif;
  endif;

  -- INSTALL DONE
  if done then
    e := Head(s.installing);
    Delete(n.installing, e);
    n.entry[e].done := true;
  endif;

  -- WAKE-UPS
  if wake_ready then
    e := s.wake.entry;
    k := s.wake.next;
    if !s.entry[e].written then
      error "wake-up before the data-bank write";
    endif;
    if s.wake_order.count = 0 then
      error "wake-up for a line that had no waiter at its data-bank write";
    endif;
    if Head(s.wake_order) != e then
      error "wake-up out of line order";
    endif;
    if s.wake.requester[k] != SlotRequester(e, k) | s.entry[e].woken != k then
      error "wake-up of a requester that did not merge here, or out of order";
    endif;
    if k >= s.entry[e].waiters then
      error "more wake-ups than waiters";
    endif;
    n.entry[e].woken := k + 1;
    if k + 1 = s.wake.count then
      n.entry[e].woke := true;
      Delete(n.wake_order, e);
      undefine n.wake;
      n.wake.valid := false;
    else
      n.wake.next := k + 1;
    endif;
  endif;

  -- WAITER READ
  for m: Macro do
    busy[m] := false;
    used[m] := false;
  endfor;
  reading := false;
  if !s.wake.valid then
    candidate := 0;
    for i: Position do
      if i < s.written.count & candidate = 0 then
        e := s.written.item[i];
        if s.entry[e].waiters > 0 & !s.entry[e].read then
          candidate := e;
        endif;
      endif;
    endfor;
    if candidate != 0 then
      reading := true;
      read_entry := candidate;
      n.entry[read_entry].read := true;
      n.wake.valid := true;
      n.wake.entry := read_entry;
      n.wake.count := s.entry[read_entry].waiters;
      n.wake.next := 0;
      for j: Slot do
        if j < s.entry[read_entry].waiters then
          busy[SlotMacro(read_entry, j)] := true;
          n.wake.requester[j] := Forward(SlotMacro(read_entry, j), read_entry);
        endif;
      endfor;
    endif;
  endif;

  -- WAITER WRITES
  -- A read wins its macros. Writes forwarded into the read are dropped, since
  -- the slots are dead once read.
  undefine n.pending;
  n.pendings := 0;
  for i: BufferIndex do
    if i < s.pendings then
      w := s.pending[i];
      if reading & w.word = read_entry then
        -- forwarded
      elsif busy[w.macro] | used[w.macro] then
        n.pending[n.pendings] := w;
        n.pendings := n.pendings + 1;
        used[w.macro] := true;
      else
        n.waiter[w.macro][w.word] := w.requester;
        used[w.macro] := true;
      endif;
    endif;
  endfor;
  if s.write.valid then
    w := s.write;
    if reading & w.word = read_entry then
      -- forwarded
    elsif busy[w.macro] | used[w.macro] then
      cover "waiter write held behind a read" true;
      if n.pendings = BUFFER_DEPTH then
        error "waiter write buffer overflow";
      endif;
      n.pending[n.pendings] := w;
      n.pendings := n.pendings + 1;
    else
      n.waiter[w.macro][w.word] := w.requester;
    endif;
  endif;
  undefine n.write;
  n.write.valid := false;

  -- LOOKUP RESULTS
  switch demand_outcome
  case Allocate:
    e := demand_entry;
    Delete(n.free, e);
    undefine n.entry[e];
    n.entry[e].phase := ReadQueued;
    n.entry[e].line := demand_line;
    n.entry[e].prefetch := false;
    n.entry[e].promoted := false;
    n.entry[e].waiters := 1;
    n.entry[e].closed := false;
    n.entry[e].presented := false;
    n.entry[e].promotion := NotQueued;
    n.entry[e].granted := false;
    n.entry[e].written := false;
    n.entry[e].noticed := false;
    n.entry[e].done := false;
    n.entry[e].read := false;
    n.entry[e].woke := false;
    n.entry[e].releasing := false;
    n.entry[e].merged := false;
    n.entry[e].woken := 0;
  case Merge:
    e := demand_entry;
    n.entry[e].waiters := s.entry[e].waiters + 1;
    n.entry[e].merged := true;
    if s.entry[e].prefetch & !s.entry[e].promoted then
      n.entry[e].promoted := true;
      if s.entry[e].phase = ReadSent
         | (s.entry[e].phase = ReadQueued
            & (s.entry[e].presented | (chosen_class != 0 & chosen = e))) then
        cover "promotion queued" true;
        n.entry[e].promotion := Queued;
      else
        cover "read moves to the demand class" s.entry[e].phase = ReadQueued;
      endif;
    endif;
  endswitch;
  if demand_outcome = Allocate | demand_outcome = Merge then
    n.write.valid := true;
    n.write.macro := SlotMacro(demand_entry, demand_slot);
    n.write.word := demand_entry;
    n.write.requester := SlotRequester(demand_entry, demand_slot);
  endif;
  if prefetch_outcome = Admit then
    e := prefetch_entry;
    cover "demand and prefetch allocate in one cycle" demand_outcome = Allocate;
    Delete(n.free, e);
    undefine n.entry[e];
    n.entry[e].phase := ReadQueued;
    n.entry[e].line := prefetch_line;
    n.entry[e].prefetch := true;
    n.entry[e].promoted := false;
    n.entry[e].waiters := 0;
    n.entry[e].closed := false;
    n.entry[e].presented := false;
    n.entry[e].promotion := NotQueued;
    n.entry[e].granted := false;
    n.entry[e].written := false;
    n.entry[e].noticed := false;
    n.entry[e].done := false;
    n.entry[e].read := false;
    n.entry[e].woke := false;
    n.entry[e].releasing := false;
    n.entry[e].merged := false;
    n.entry[e].woken := 0;
  endif;

  -- RELEASE
  -- An entry stays in flight for four cycles after its release point, the
  -- cycle of the last of its install done, wake-ups and promotion, so that a
  -- prefetch transferred in that cycle still finds it. One transfer on each of
  -- tp_fill_done, tp_wake and ms_req can end three entries at once.
  releases := 0;
  for i: Entry do
    if InFlight(i) then
      if s.entry[i].releasing & s.entry[i].hold > 0 then
        n.entry[i].hold := s.entry[i].hold - 1;
      elsif s.entry[i].releasing then
        if n.entry[i].promotion != NotQueued
           | (n.request.valid & n.request.entry = i) then
          error "entry released with a promotion queued or presented";
        endif;
        if n.entry[i].woken != n.entry[i].waiters then
          error "entry released with a waiter not woken";
        endif;
        for j: BufferIndex do
          if j < n.pendings then
            if n.pending[j].word = i then
              error "entry released with a waiter write pending";
            endif;
          endif;
        endfor;
        if n.write.valid then
          if n.write.word = i then
            error "entry released with a waiter write pending";
          endif;
        endif;
        Delete(n.written, i);
        Append(n.free, i);
        undefine n.entry[i];
        n.entry[i].phase := Free;
        n.mesh[i] := NoRead;
        for m: Macro do
          undefine n.waiter[m][i];
        endfor;
      elsif n.entry[i].done & n.entry[i].woke then
        cover "release waits for a presented promotion" n.entry[i].promotion = Presented;
        if n.entry[i].promotion != Presented then
          n.entry[i].releasing := true;
          n.entry[i].hold := 3;
          releases := releases + 1;
        endif;
      endif;
    endif;
  endfor;

  cover "two entries reach their release in one cycle" releases >= 2;
  s := n;
end;
end;

-- OWNERSHIP

invariant "at most one entry per line in flight"
  forall a: Entry do forall b: Entry do
    (a != b & InFlight(a) & InFlight(b)) -> s.entry[a].line != s.entry[b].line
  endforall endforall;

invariant "free list holds exactly the free entries"
  forall e: Entry do
      InFlight(e) = !(exists i: Position do i < s.free.count & s.free.item[i] = e endexists)
    endforall;

invariant "no release point before the install done"
  forall e: Entry do
    (InFlight(e) & s.entry[e].releasing) -> s.entry[e].done
  endforall;

invariant "at most one promotion per allocation"
  forall e: Entry do
    (InFlight(e) & s.entry[e].promotion != NotQueued) -> s.entry[e].promoted
  endforall;

-- PROGRESS

liveness "every line released and every waiter write done"
  !PROVE_LIVENESS | (s.pendings = 0 & !s.write.valid & forall e: Entry do !InFlight(e) endforall);
