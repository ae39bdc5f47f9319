-- SIZES
const
  TRANSFERS: 3;             -- transfers 0 and 1 on page 0, transfer 2 on page 1
  WAYS: 2;
  INVALIDATES: 2;           -- writes to TLB_INVALIDATE in one run
  STAGES: 6;                -- D0 to D5

  -- Set to false to install a refill whose read-modify-write meets an invalidate.
  CANCEL_INSTALL: true;

type
  Transfer: 0..TRANSFERS-1;
  TransferCount: 0..TRANSFERS;
  Page: 0..1;
  Way: 0..WAYS-1;
  Generation: 0..INVALIDATES;
  Stage: 0..STAGES-1;
  RefillState: enum { IDLE, WAITING, READING, WRITING };

  Token: record
    valid: boolean;
    transfer: Transfer;
    generation: Generation;   -- of the translation, from D3 on
  end;

  Translation: record
    valid: boolean;
    page: Page;
    generation: Generation;
  end;

  Refill: record
    state: RefillState;
    page: Page;
    generation: Generation;   -- page table seen by the walker
    stale: boolean;
    holding: array [Way] of Translation;   -- the set between read and write
  end;

var
  stage: array [Stage] of Token;
  held: Translation;
  tlb: array [Way] of Translation;
  refill: Refill;
  next: TransferCount;        -- next transfer to enter D0
  parked: boolean;
  slb_hit: boolean;

  -- GHOST
  generation: Generation;
  requested: TransferCount;

function page_of(x: Transfer): Page;
begin
  if x < 2 then return 0; else return 1; end;
end;

function tlb_way(p: Page): 0..WAYS;
begin
  for w: Way do
    if tlb[w].valid & tlb[w].page = p then return w; end;
  end;
  return WAYS;
end;

procedure clear_token(s: Stage);
begin
  undefine stage[s];
  stage[s].valid := false;
end;

procedure clear_translation(var t: Translation);
begin
  undefine t;
  t.valid := false;
end;

procedure clear_refill();
begin
  undefine refill;
  refill.state := IDLE;
end;

-- Called after the shift, so stage 5 holds what was in D4 during the
-- invalidate's data phase. It reaches the pins after that phase and must go too.
function oldest_in_flight(): TransferCount;
begin
  for i: Stage do
    if stage[STAGES - 1 - i].valid then return stage[STAGES - 1 - i].transfer; end;
  end;
  return TRANSFERS;
end;

procedure flush_and_replay();
var oldest: TransferCount;
begin
  oldest := oldest_in_flight();
  if oldest < TRANSFERS then
    next := oldest;
  end;
  for s: Stage do
    clear_token(s);
  end;
end;

ruleset slb: boolean do
  startstate "reset"
  begin
    for s: Stage do
      clear_token(s);
    end;
    clear_translation(held);
    for w: Way do
      clear_translation(tlb[w]);
    end;
    clear_refill();
    next := 0;
    parked := false;
    slb_hit := slb;
    generation := 0;
    requested := 0;
  end;
endruleset;

-- One firing is one clock cycle. The invalidate's data phase, the walker's
-- response and the way chosen for an install are this cycle's inputs.
ruleset invalidate: boolean; response: boolean; way: Way do
  rule "cycle"
    (invalidate -> generation < INVALIDATES)
    & (response -> refill.state = WAITING)
  ==>
  var d2: Token;
  var d2_stall: boolean;
  var d2_pass: boolean;
  var w: 0..WAYS;
  begin
    -- D5: REQUEST ON THE PINS
    if stage[5].valid then
      assert stage[5].transfer = requested "transfer lost or requested twice";
      assert stage[5].generation = generation "transfer uses a translation from before an invalidate";
      requested := requested + 1;
    end;

    -- D2: HELD TRANSLATION OR TLB LOOKUP
    d2 := stage[2];
    d2_stall := false;
    d2_pass := false;
    if d2.valid then
      if held.valid & held.page = page_of(d2.transfer) then
        d2.generation := held.generation;
        d2_pass := true;
      elsif refill.state = READING | refill.state = WRITING then
        -- A lookup that meets the read-modify-write waits and then sees the new entry.
        d2_stall := true;
      else
        w := tlb_way(page_of(d2.transfer));
        if w < WAYS then
          held := tlb[w];
          d2.generation := tlb[w].generation;
          d2_pass := true;
        end;
      end;
    end;

    -- SHIFT
    stage[5] := stage[4];
    stage[4] := stage[3];
    if d2_pass then
      stage[3] := d2;
    else
      clear_token(3);
    end;

    if d2.valid & !d2_pass & !d2_stall then
      -- miss: park and replay from D0 once the refill is in
      next := d2.transfer;
      parked := true;
      clear_token(2);
      clear_token(1);
      clear_token(0);
    elsif !d2_stall then
      stage[2] := stage[1];
      stage[1] := stage[0];
      clear_token(0);
      if !parked & next < TRANSFERS & slb_hit then
        stage[0].valid := true;
        stage[0].transfer := next;
        next := next + 1;
      end;
    end;

    -- REFILL
    switch refill.state
    case IDLE:
      if parked then
        refill.state := WAITING;
        refill.page := page_of(next);
        refill.generation := generation;
        refill.stale := false;
      end;
    case WAITING:
      if response then
        if refill.stale then
          clear_refill();
          parked := false;
        else
          refill.state := READING;
        end;
      end;
    case READING:
      refill.holding := tlb;
      refill.state := WRITING;
    case WRITING:
      tlb := refill.holding;
      tlb[way].valid := true;
      tlb[way].page := refill.page;
      tlb[way].generation := refill.generation;
      clear_refill();
      parked := false;
    endswitch;

    -- INVALIDATE
    if invalidate then
      generation := generation + 1;
      for v: Way do
        clear_translation(tlb[v]);
      end;
      clear_translation(held);
      switch refill.state
      case WAITING:
        refill.stale := true;
      case READING, WRITING:
        if CANCEL_INSTALL then
          clear_refill();
          parked := false;
        end;
      else
      endswitch;
      flush_and_replay();
    end;
  end;
endruleset;

-- CHECKS
invariant "stages in address order"
  forall s: Stage do forall t: Stage do
    (s < t & stage[s].valid & stage[t].valid) -> stage[s].transfer > stage[t].transfer
  end end;

invariant "no transfer without a segment"
  !slb_hit -> requested = 0;

liveness "every transfer is requested"
  !slb_hit | requested = TRANSFERS;
