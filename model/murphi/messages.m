-- SIZES
const
  COMMANDS: 4;              -- 0 and 1 are gets, 2 and 3 puts, all in one tag group
  QUEUE_SLOTS: 2;
  TRANSFERS: 1;             -- two transfers run past five minutes
  PAGES: 2;                 -- transfer k of command c lies on page (c + k) mod 2
  PUT_BEATS: 2;             -- get transfers are one beat
  SLOTS: 2;                 -- tracker slots per direction
  CREDITS: 2;
  WAYS: 2;

  -- Set either to false to see the stale return that the link handshake prevents.
  RING_STOP_DISCARDS: true;
  WALKER_DISCARDS: true;

type
  Direction: enum { GETS, PUTS };
  Command: 0..COMMANDS-1;
  QueueSlot: 0..QUEUE_SLOTS-1;
  QueueCount: 0..QUEUE_SLOTS;
  Transfer: 0..TRANSFERS-1;
  TransferCount: 0..TRANSFERS;
  Beat: 0..PUT_BEATS-1;
  BeatCount: 0..PUT_BEATS;
  Slot: 0..SLOTS-1;
  SlotCount: 0..SLOTS;
  Page: 0..PAGES-1;
  Way: 0..WAYS-1;
  Credit: 0..CREDITS;
  Epoch: 0..1;
  Flag: enum { PLAIN, FENCE, BARRIER };
  Phase: enum { IDLE, QUEUED, STARTED, DONE };

  Entry: record
    valid: boolean;
    command: Command;
    flag: Flag;
    taken: boolean;         -- a context has taken it, never cleared
    held: boolean;          -- a context holds it now
    started: boolean;
    issued: TransferCount;
    inflight: TransferCount;
    failed: boolean;
  end;

  Context: record
    busy: boolean;
    entry: QueueSlot;
    next: Transfer;
    parked: boolean;        -- waits for the refill
  end;

  Tracker: record
    busy: boolean;
    entry: QueueSlot;
    transfer: Transfer;
    beats: BeatCount;       -- get beats written or put beats sent
    seen: array [Beat] of boolean;
  end;

  TlbWay: record
    valid: boolean;
    page: Page;
  end;

  Refill: record
    busy: boolean;
    page: Page;
  end;

  -- what the ring stop owes for one tag
  Owed: record
    busy: boolean;
    command: Command;       -- abstract data: the identity that the beats carry
    transfer: Transfer;
    beats: BeatCount;
    seen: array [Beat] of boolean;
  end;

  Walker: record
    busy: boolean;
    page: Page;
    epoch: Epoch;
  end;

var
  -- BLOCK
  in_reset: boolean;
  fab_link: boolean;
  rfl_link: boolean;
  queue: array [QueueSlot] of Entry;
  age: array [QueueSlot] of QueueSlot;   -- oldest first
  ages: QueueCount;
  context: array [Direction] of Context;
  tracker: array [Direction] of array [Slot] of Tracker;
  put_order: array [Slot] of Slot;       -- put transfers waiting to send data, in request order
  put_waiting: SlotCount;
  req_credits: Credit;
  wd_credits: Credit;
  tlb: array [Way] of TlbWay;
  refill: Refill;

  -- RING STOP AND WALKER
  owed: array [Direction] of array [Slot] of Owed;
  req_returns: Credit;
  wd_returns: Credit;
  walker: Walker;

  -- GHOST
  phase: array [Command] of Phase;
  slot_of: array [Command] of QueueSlot;
  older: array [Command] of array [Command] of boolean;  -- older[c][o]: o was incomplete when c was enqueued
  barrier: array [Command] of boolean;
  epoch: Epoch;
  resets_left: 0..1;

-- FUNCTIONS
function beats_of(d: Direction): BeatCount;
begin
  if d = GETS then return 1; else return PUT_BEATS; end;
end;

function direction_of(c: Command): Direction;
begin
  if c < 2 then return GETS; else return PUTS; end;
end;

function head(d: Direction): QueueCount;
begin
  for i: QueueSlot do
    if i < ages then
      if direction_of(queue[age[i]].command) = d & !queue[age[i]].taken then
        return age[i];
      end;
    end;
  end;
  return QUEUE_SLOTS;
end;

function position(q: QueueSlot): QueueCount;
begin
  for i: QueueSlot do
    if i < ages then
      if age[i] = q then return i; end;
    end;
  end;
  return QUEUE_SLOTS;
end;

-- order check against every older incomplete command, of either direction
function may_start(q: QueueSlot): boolean;
var p: QueueCount;
begin
  p := position(q);
  for i: QueueSlot do
    if i < p then
      if queue[q].flag != PLAIN then return false; end;
      if queue[age[i]].flag = BARRIER then return false; end;
    end;
  end;
  return true;
end;

function page_of(d: Direction): Page;
begin
  return (queue[context[d].entry].command + context[d].next) % PAGES;
end;

function hit(p: Page): boolean;
begin
  return exists w: Way do tlb[w].valid & tlb[w].page = p end;
end;

function holders(q: QueueSlot): SlotCount;
var n: SlotCount;
var d: Direction;
begin
  n := 0;
  d := direction_of(queue[q].command);
  for s: Slot do
    if tracker[d][s].busy then
      if tracker[d][s].entry = q then n := n + 1; end;
    end;
  end;
  return n;
end;

-- GHOST ORDER CHECK
procedure record_start(q: QueueSlot);
var c: Command;
begin
  c := queue[q].command;
  assert phase[c] = QUEUED "start of a command that is not queued";
  for o: Command do
    if older[c][o] then
      assert queue[q].flag = PLAIN "fenced command started before an older one completed";
      assert !barrier[o] "command started before an older barrier completed";
      assert direction_of(o) != direction_of(c) | phase[o] = STARTED "command started ahead of an older one of its direction";
    end;
  end;
  phase[c] := STARTED;
  queue[q].started := true;
end;

procedure complete(q: QueueSlot);
var c: Command;
var p: QueueCount;
begin
  c := queue[q].command;
  assert phase[c] = STARTED "completion of a command that has not started";
  phase[c] := DONE;
  barrier[c] := false;
  for n: Command do
    older[n][c] := false;
  end;
  undefine slot_of[c];

  p := position(q);
  assert p < ages "completed slot is not in the age list";
  for i: QueueSlot do
    if i >= p & i + 1 < ages then
      age[i] := age[i + 1];
    end;
  end;
  ages := ages - 1;
  undefine age[ages];
  undefine queue[q];
  queue[q].valid := false;
end;

procedure try_complete(q: QueueSlot);
begin
  if queue[q].inflight = 0 & !queue[q].held & (queue[q].issued = TRANSFERS | queue[q].failed) then
    complete(q);
  end;
end;

procedure end_with_error(d: Direction);
var q: QueueSlot;
begin
  q := context[d].entry;
  queue[q].failed := true;
  if !queue[q].started then
    record_start(q);
  end;
  queue[q].held := false;
  undefine context[d];
  context[d].busy := false;
  try_complete(q);
end;

procedure free_tracker(d: Direction; s: Slot);
var q: QueueSlot;
begin
  q := tracker[d][s].entry;
  undefine tracker[d][s];
  tracker[d][s].busy := false;
  queue[q].inflight := queue[q].inflight - 1;
  try_complete(q);
end;

procedure clear_owed(d: Direction; s: Slot);
begin
  undefine owed[d][s];
  owed[d][s].busy := false;
end;

procedure clear_block();
begin
  for q: QueueSlot do
    undefine queue[q];
    queue[q].valid := false;
    undefine age[q];
  end;
  ages := 0;
  for d: Direction do
    undefine context[d];
    context[d].busy := false;
    for s: Slot do
      undefine tracker[d][s];
      tracker[d][s].busy := false;
    end;
  end;
  undefine put_order;
  put_waiting := 0;
  req_credits := 0;
  wd_credits := 0;
  for w: Way do
    undefine tlb[w];
    tlb[w].valid := false;
  end;
  undefine refill;
  refill.busy := false;
end;

startstate "reset"
begin
  in_reset := false;
  fab_link := true;
  rfl_link := true;
  clear_block();
  req_credits := CREDITS;
  wd_credits := CREDITS;
  for d: Direction do
    for s: Slot do
      clear_owed(d, s);
    end;
  end;
  req_returns := 0;
  wd_returns := 0;
  undefine walker;
  walker.busy := false;
  for c: Command do
    phase[c] := IDLE;
    undefine slot_of[c];
    barrier[c] := false;
    for o: Command do
      older[c][o] := false;
    end;
  end;
  epoch := 0;
  resets_left := 1;
end;

-- ENQUEUE
-- Queue and tracker slots are taken lowest first. They are symmetric, so this
-- covers every order of the free stacks.
function free_entry(): QueueCount;
begin
  for q: QueueSlot do
    if !queue[q].valid then return q; end;
  end;
  return QUEUE_SLOTS;
end;

function free_tracker_slot(d: Direction): SlotCount;
begin
  for s: Slot do
    if !tracker[d][s].busy then return s; end;
  end;
  return SLOTS;
end;

ruleset c: Command; f: Flag do
  rule "enqueue"
    !in_reset & phase[c] = IDLE & free_entry() < QUEUE_SLOTS
  ==>
  var q: QueueSlot;
  begin
    q := free_entry();
    for o: Command do
      older[c][o] := phase[o] = QUEUED | phase[o] = STARTED;
    end;
    barrier[c] := f = BARRIER;
    phase[c] := QUEUED;
    slot_of[c] := q;

    queue[q].valid := true;
    queue[q].command := c;
    queue[q].flag := f;
    queue[q].taken := false;
    queue[q].held := false;
    queue[q].started := false;
    queue[q].issued := 0;
    queue[q].inflight := 0;
    queue[q].failed := false;
    age[ages] := q;
    ages := ages + 1;
  end;
endruleset;

-- DISPATCH
ruleset d: Direction do
  rule "context takes head"
    !in_reset & !context[d].busy & head(d) < QUEUE_SLOTS & may_start(head(d))
  ==>
  var q: QueueSlot;
  begin
    q := head(d);
    queue[q].taken := true;
    queue[q].held := true;
    context[d].busy := true;
    context[d].entry := q;
    context[d].next := 0;
    context[d].parked := !hit(page_of(d));
  end;

  rule "lookup misses"
    context[d].busy & !context[d].parked & !hit(page_of(d))
  ==>
  begin
    context[d].parked := true;
  end;

  rule "refill requested"
    context[d].busy & context[d].parked & !refill.busy & rfl_link & !walker.busy
  ==>
  begin
    refill.busy := true;
    refill.page := page_of(d);
    walker.busy := true;
    walker.page := page_of(d);
    walker.epoch := epoch;
  end;
endruleset;

ruleset d: Direction do
  rule "transfer requested"
    context[d].busy & !context[d].parked & hit(page_of(d))
    & free_tracker_slot(d) < SLOTS & req_credits > 0
  ==>
  var q: QueueSlot;
  var x: Transfer;
  var s: Slot;
  begin
    s := free_tracker_slot(d);
    q := context[d].entry;
    x := context[d].next;
    if !queue[q].started then
      record_start(q);
    end;

    tracker[d][s].busy := true;
    tracker[d][s].entry := q;
    tracker[d][s].transfer := x;
    tracker[d][s].beats := 0;
    for b: Beat do
      tracker[d][s].seen[b] := false;
    end;
    req_credits := req_credits - 1;
    queue[q].issued := queue[q].issued + 1;
    queue[q].inflight := queue[q].inflight + 1;
    if d = PUTS then
      put_order[put_waiting] := s;
      put_waiting := put_waiting + 1;
    end;

    if owed[d][s].busy then
      error "request on a tag that the ring stop still owes";
    end;
    owed[d][s].busy := true;
    owed[d][s].command := queue[q].command;
    owed[d][s].transfer := x;
    owed[d][s].beats := 0;
    for b: Beat do
      owed[d][s].seen[b] := false;
    end;
    req_returns := req_returns + 1;

    if x = TRANSFERS - 1 then
      queue[q].held := false;
      undefine context[d];
      context[d].busy := false;
    else
      context[d].next := x + 1;
    end;
  end;
endruleset;

-- REFILL RESPONSE
ruleset w: Way; fault: boolean do
  rule "refill response"
    walker.busy & rfl_link & !in_reset
    & (tlb[w].valid -> forall v: Way do tlb[v].valid end)
  ==>
  var p: Page;
  begin
    p := walker.page;
    if refill.busy & refill.page = p then
      assert walker.epoch = epoch "refill response from before the reset taken";
      if fault then
        for d: Direction do
          if context[d].busy & context[d].parked & page_of(d) = p then
            end_with_error(d);
          end;
        end;
      else
        tlb[w].valid := true;
        tlb[w].page := p;
      end;
      undefine refill;
      refill.busy := false;
      for d: Direction do
        if context[d].busy then
          context[d].parked := false;
        end;
      end;
    end;
    undefine walker;
    walker.busy := false;
  end;
endruleset;

-- GET RETURNS
ruleset s: Slot; b: Beat do
  rule "get beat returned"
    owed[GETS][s].busy & b < beats_of(GETS) & !owed[GETS][s].seen[b] & fab_link
  ==>
  var q: QueueSlot;
  begin
    owed[GETS][s].seen[b] := true;
    owed[GETS][s].beats := owed[GETS][s].beats + 1;

    if !tracker[GETS][s].busy then
      error "get beat for a free tracker slot";
    end;
    if tracker[GETS][s].seen[b] then
      error "second get beat of one index";
    end;
    q := tracker[GETS][s].entry;
    assert owed[GETS][s].command = queue[q].command & owed[GETS][s].transfer = tracker[GETS][s].transfer
      "get beat written to the wrong local-store line";

    tracker[GETS][s].seen[b] := true;
    tracker[GETS][s].beats := tracker[GETS][s].beats + 1;
    if owed[GETS][s].beats = beats_of(GETS) then
      clear_owed(GETS, s);
    end;
    if tracker[GETS][s].beats = beats_of(GETS) then
      free_tracker(GETS, s);
    end;
  end;
endruleset;

-- PUTS DATA AND ACKNOWLEDGEMENT
rule "put beat sent"
  put_waiting > 0 & wd_credits > 0
==>
var s: Slot;
var b: Beat;
var q: QueueSlot;
begin
  s := put_order[0];
  b := tracker[PUTS][s].beats;
  q := tracker[PUTS][s].entry;
  tracker[PUTS][s].seen[b] := true;
  tracker[PUTS][s].beats := b + 1;
  wd_credits := wd_credits - 1;
  if b = PUT_BEATS - 1 then
    for i: Slot do
      if i + 1 < put_waiting then
        put_order[i] := put_order[i + 1];
      end;
    end;
    put_waiting := put_waiting - 1;
    undefine put_order[put_waiting];
  end;

  if !owed[PUTS][s].busy then
    error "put beat on a tag with no request at the ring stop";
  end;
  if owed[PUTS][s].seen[b] then
    error "ring stop took a second put beat of one index";
  end;
  assert owed[PUTS][s].command = queue[q].command & owed[PUTS][s].transfer = tracker[PUTS][s].transfer
    "put data written to the wrong fabric address";
  owed[PUTS][s].seen[b] := true;
  owed[PUTS][s].beats := owed[PUTS][s].beats + 1;
  wd_returns := wd_returns + 1;
end;

ruleset s: Slot do
  rule "put acknowledged"
    owed[PUTS][s].busy & owed[PUTS][s].beats = PUT_BEATS & fab_link
  ==>
  begin
    clear_owed(PUTS, s);
    if !tracker[PUTS][s].busy then
      error "acknowledgement for a free tracker slot";
    end;
    if tracker[PUTS][s].beats != PUT_BEATS then
      error "acknowledgement before the last put beat";
    end;
    free_tracker(PUTS, s);
  end;
endruleset;

-- CREDITS
rule "request credit returned"
  req_returns > 0 & fab_link
==>
begin
  req_returns := req_returns - 1;
  req_credits := req_credits + 1;
end;

rule "data credit returned"
  wd_returns > 0 & fab_link
==>
begin
  wd_returns := wd_returns - 1;
  wd_credits := wd_credits + 1;
end;

-- RESETS AND LINKS
rule "functional reset"
  resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  in_reset := true;
  fab_link := false;
  rfl_link := false;
  clear_block();
  epoch := 1 - epoch;
  for c: Command do
    phase[c] := IDLE;
    undefine slot_of[c];
    barrier[c] := false;
    for o: Command do
      older[c][o] := false;
    end;
  end;
end;

rule "reset released"
  in_reset
==>
begin
  in_reset := false;
end;

rule "ring stop discards"
  !fab_link & RING_STOP_DISCARDS
  & (req_returns > 0 | wd_returns > 0 | exists d: Direction do exists s: Slot do owed[d][s].busy end end)
==>
begin
  for d: Direction do
    for s: Slot do
      clear_owed(d, s);
    end;
  end;
  req_returns := 0;
  wd_returns := 0;
end;

rule "fabric link up"
  !in_reset & !fab_link
  & (!RING_STOP_DISCARDS | (req_returns = 0 & wd_returns = 0 & forall d: Direction do forall s: Slot do !owed[d][s].busy end end))
==>
begin
  fab_link := true;
  req_returns := req_returns + CREDITS;
  wd_returns := wd_returns + CREDITS;
end;

rule "walker discards"
  !rfl_link & walker.busy & WALKER_DISCARDS
==>
begin
  undefine walker;
  walker.busy := false;
end;

rule "refill link up"
  !in_reset & !rfl_link & (!WALKER_DISCARDS | !walker.busy)
==>
begin
  rfl_link := true;
end;

-- A state with no enabled rule is a deadlock only while work remains.
rule "nothing left to do"
  forall c: Command do phase[c] != QUEUED & phase[c] != STARTED end
==>
begin
end;

-- OWNERSHIP
invariant "queue slot owned once"
  forall q: QueueSlot do
    queue[q].valid ->
      ((phase[queue[q].command] = QUEUED | phase[queue[q].command] = STARTED)
       & slot_of[queue[q].command] = q
       & position(q) < ages)
  end;

invariant "command held in one queue slot"
  forall c: Command do
    (phase[c] = QUEUED | phase[c] = STARTED) ->
      (queue[slot_of[c]].valid & queue[slot_of[c]].command = c)
  end;

invariant "tracker slot owned once"
  forall d: Direction do forall s: Slot do
    tracker[d][s].busy ->
      (queue[tracker[d][s].entry].valid
       & forall t: Slot do
           (t != s & tracker[d][t].busy) ->
             !(tracker[d][t].entry = tracker[d][s].entry & tracker[d][t].transfer = tracker[d][s].transfer)
         end)
  end end;

invariant "in-flight count matches the tracker"
  forall q: QueueSlot do
    queue[q].valid -> queue[q].inflight = holders(q)
  end;

invariant "one context per command"
  forall q: QueueSlot do
    queue[q].valid & queue[q].held ->
      exists d: Direction do context[d].busy & context[d].entry = q end
  end;

-- CREDITS
invariant "request credits conserved"
  fab_link -> req_credits + req_returns = CREDITS;

invariant "data credits conserved"
  fab_link -> wd_credits + wd_returns = CREDITS;

-- PROGRESS
liveness "every command completes"
  forall c: Command do phase[c] != QUEUED & phase[c] != STARTED end;
