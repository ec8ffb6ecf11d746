-- Slice pipeline and issue rules, cycle by cycle

const
  VARIANT: 0;
  STREAM: 0;

  -- broken variants for the negative checks
  V_CORRECT: 0;
  V_REPLAY_AFTER_UNALIGNED: 1;
  V_SLOT_AFTER_REPLAY: 2;
  V_NO_AGE: 3;
  V_SHORT_HOLDOFF: 4;
  V_EARLY_DRAIN: 5;
  V_NEW_GENERATION_TAG: 6;
  V_LATCH_NO_AGE: 7;
  V_VALID_AT_ENTRY: 8;
  V_NO_CREDIT: 9;

  -- sizes and timing
  NROW: 2;
  NGRP: 4;
  NSLOT: 2;
  DEPTH: (STREAM > 0) ? 8 : 2;
  NKIND: (STREAM > 0) ? 1 : 2;
  WBE: 2;
  THRESHOLD: 2;
  NMACRO: 4;
  SLOT_HOLDOFF: (VARIANT = V_SHORT_HOLDOFF) ? 4 : 6;
  INV_DELAY: 4;
  AGE_CAP: 4;
  DRAIN_MIN: (VARIANT = V_EARLY_DRAIN) ? 1 : 3;
  ENTRIES: (STREAM > 0) ? 2 : 4;
  RF_SLOT: 0;

type
  row_t: 0..NROW-1;
  grp_t: 0..NGRP-1;
  slot_t: 0..NSLOT-1;
  id_t: 0..DEPTH-1;
  macro_t: 0..NMACRO-1;
  kind_t: enum { K_NONE, K_READ, K_SLOT };
  dec_t: enum { D_NONE, D_NEW, D_SLOT, D_REPLAY };

  req_t: record
    row: row_t;
    grp: grp_t;
    aligned: boolean;
    strict: array [slot_t] of boolean;
  end;

  issue_t: record
    kind: kind_t;
    req: req_t;
    id: id_t;
    gen: boolean;
  end;

  access_t: record
    valid: boolean;
    row: row_t;
    grp: grp_t;
    aligned: boolean;
    ok: boolean;
    good: boolean;
    id: id_t;
    gen: boolean;
  end;

  result_t: record
    valid: boolean;
    ok: boolean;
    good: boolean;
    id: id_t;
    gen: boolean;
  end;

  entry_t: record
    row: row_t;
    grp: grp_t;
  end;

  wr_t: record
    valid: boolean;
    entry: entry_t;
  end;

var
  -- distributor
  dec: dec_t;
  decIdx: 0..DEPTH-1;
  hold: 0..SLOT_HOLDOFF;
  sreqCopy: boolean;
  e0: issue_t;
  rb: array [0..DEPTH-1] of req_t;
  rbCount: 0..DEPTH;
  gen: boolean;
  round: boolean;
  rnext: 0..DEPTH;

  -- join
  e6: result_t;

  -- refill staging, drain and invalidation
  credits: 0..WBE;
  wrReg: wr_t;
  colSlot: slot_t;
  colSent: 0..ENTRIES;
  nextSlot: slot_t;
  invStage: 0..3;
  invSlot: slot_t;
  flushPending: boolean;
  flushStage: 0..2;

  -- other slices and the age counter
  otherReq: boolean;
  ageHit: boolean;

  -- slice
  e1: issue_t;
  e2: access_t;
  e3: result_t;
  e4: result_t;
  e5: result_t;
  valid: array [row_t] of array [grp_t] of boolean;
  wb: array [0..WBE-1] of entry_t;
  wbCount: 0..WBE;
  wbFree: 0..WBE;
  sreq: boolean;

  -- observer
  fresh: array [row_t] of array [grp_t] of boolean;
  sinceBeat0: array [slot_t] of 0..AGE_CAP;
  sreqFresh: boolean;
  sreqCopyFresh: boolean;
  headHeld: boolean;


-- Addressing

function SlotOf(g: grp_t): slot_t;
begin
  return g / 2;
end;

function MacroOf(row: row_t; g: grp_t): macro_t;
begin
  return (g % 2) * 2 + row % 2;
end;

-- The stream reads the last local row of a column, the case of finding R11.
function KindRow(k: 1..NKIND): row_t;
begin
  return (STREAM > 0) ? NROW - 1 : (k - 1) / 2;
end;

function KindAligned(k: 1..NKIND): boolean;
begin
  return (STREAM > 0) ? STREAM = 1 : (k - 1) % 2 = 0;
end;

function EntryOf(c: slot_t; n: 0..ENTRIES-1): entry_t;
var e: entry_t;
begin
  e.row := (STREAM > 0) ? NROW - 1 : n / 2;
  e.grp := 2 * c + n % 2;
  return e;
end;

function EntryPending(c: slot_t): boolean;
begin
  return (wrReg.valid & SlotOf(wrReg.entry.grp) = c)
    | (exists i: 0..WBE-1 do i < wbCount & SlotOf(wb[i].grp) = c end);
end;

function WordsRead(a: boolean; g: grp_t; w: grp_t): boolean;
begin
  return w = g | w = (g + 1) % NGRP | (!a & w = (g + 2) % NGRP);
end;

-- Reads accepted before a new column of their slot may return old or new data.
procedure RelaxReads(c: slot_t; all: boolean);
begin
  for i: 0..DEPTH-1 do
    if i < rbCount then
      for s: slot_t do
        if all | s = c then
          rb[i].strict[s] := false;
        end;
      end;
    end;
  end;
  for s: slot_t do
    if all | s = c then
      if e0.kind = K_READ then
        e0.req.strict[s] := false;
      end;
      if e1.kind = K_READ then
        e1.req.strict[s] := false;
      end;
    end;
  end;
end;

-- Keep read numbers relative to the oldest read in the replay buffer.
procedure Renumber(var x: issue_t);
begin
  if x.kind = K_READ then
    if x.id > 0 then
      x.id := x.id - 1;
    elsif x.gen = gen then
      error "two results of one read in flight";
    end;
  end;
end;

procedure RenumberResult(var x: result_t);
begin
  if x.valid then
    if x.id > 0 then
      x.id := x.id - 1;
    elsif x.gen = gen then
      error "two results of one read in flight";
    end;
  end;
end;

procedure ClearIssue(var x: issue_t);
begin
  undefine x;
  x.kind := K_NONE;
end;

procedure ClearResult(var x: result_t);
begin
  undefine x;
  x.valid := false;
end;


-- One vclk cycle and the edge that ends it

procedure Cycle(pin: 0..NKIND; rf: 0..2; otherHold: boolean);
var
  jAccept: boolean;
  jHold: boolean;
  push: boolean;
  newReq: req_t;
  loadE0: issue_t;
  nextUnaligned: boolean;
  roundLive: boolean;
  slotSeen: boolean;
  cand: dec_t;
  newDec: dec_t;
  used: array [macro_t] of boolean;
  written: array [macro_t] of boolean;
  writeIdx: array [macro_t] of 0..WBE-1;
  nWritten: 0..WBE;
  lookOk: boolean;
  lookGood: boolean;
  heldSeen: boolean;
  sent: boolean;
  sentEntry: entry_t;
  beat0: boolean;
  flushNow: boolean;
  n: 0..WBE;
  newWb: array [0..WBE-1] of entry_t;
  m: macro_t;
  g: grp_t;
begin
  -- check and decide at the join
  jAccept := e6.valid & e6.gen = gen & e6.ok;
  jHold := e6.valid & e6.gen = gen & !e6.ok;
  if e6.valid & e6.gen = gen & (rbCount = 0 | e6.id != 0) then
    error "response out of order, duplicated or without a request";
  end;
  if jAccept & !e6.good then
    error "response returns data older than an invalidation ordered before it";
  end;

  -- form the E0 load of the next edge
  push := false;
  ClearIssue(loadE0);
  if dec = D_NEW & pin > 0 then
    newReq.row := KindRow(pin);
    newReq.grp := 0;
    newReq.aligned := KindAligned(pin);
    for s: slot_t do
      newReq.strict[s] := sinceBeat0[s] + 1 >= INV_DELAY
        & exists w: grp_t do SlotOf(w) = s & WordsRead(newReq.aligned, 0, w) end;
    end;
    push := true;
    loadE0.kind := K_READ;
    loadE0.req := newReq;
    loadE0.id := rbCount;
    loadE0.gen := gen;
  elsif dec = D_SLOT then
    loadE0.kind := K_SLOT;
  elsif dec = D_REPLAY then
    loadE0.kind := K_READ;
    loadE0.req := rb[decIdx];
    loadE0.id := decIdx;
    loadE0.gen := gen;
  end;
  if VARIANT = V_NEW_GENERATION_TAG & loadE0.kind = K_READ & jHold then
    loadE0.gen := !gen;
  end;
  nextUnaligned := loadE0.kind = K_READ & !loadE0.req.aligned;

  -- update the replay buffer and the round
  if jAccept then
    for i: 0..DEPTH-2 do
      if i + 1 < rbCount then
        rb[i] := rb[i + 1];
      end;
    end;
    rbCount := rbCount - 1;
    undefine rb[rbCount];
    Renumber(loadE0);
    Renumber(e0);
    Renumber(e1);
    if e2.valid then
      if e2.id > 0 then
        e2.id := e2.id - 1;
      elsif e2.gen = gen then
        error "two results of one read in flight";
      end;
    end;
    RenumberResult(e3);
    RenumberResult(e4);
    RenumberResult(e5);
    headHeld := false;
    if round then
      assert rnext > 0 "response of a read not yet reissued";
      rnext := rnext - 1;
    end;
    if dec = D_REPLAY then
      assert decIdx > 0 "reissue of a read already answered";
    end;
  end;
  if push then
    if rbCount = DEPTH then
      error "replay buffer overflow, request lost";
    end;
    rb[rbCount] := newReq;
    rbCount := rbCount + 1;
  end;
  if jHold then
    gen := !gen;
    round := true;
    rnext := 0;
    headHeld := true;
  end;
  roundLive := round & rnext < rbCount;

  -- choose the E0 load two edges ahead
  slotSeen := (sreqCopy | otherReq) & hold = 0;
  if slotSeen & (VARIANT != V_SLOT_AFTER_REPLAY | (!roundLive & rbCount < DEPTH)) then
    cand := D_SLOT;
  elsif roundLive then
    cand := D_REPLAY;
  elsif rbCount < DEPTH then
    cand := D_NEW;
  else
    cand := D_NONE;
  end;
  if nextUnaligned & !(VARIANT = V_REPLAY_AFTER_UNALIGNED & cand = D_REPLAY) then
    newDec := D_NONE;
  else
    newDec := cand;
  end;
  if newDec = D_SLOT & sreqCopy & !otherReq & !sreqCopyFresh then
    error "slot granted on a request that predates the previous slot";
  end;

  -- use the SRAMs at the next edge
  for k: macro_t do
    used[k] := false;
    written[k] := false;
  end;
  if e1.kind = K_READ then
    used[MacroOf(e1.req.row, e1.req.grp)] := true;
    used[MacroOf(e1.req.row, (e1.req.grp + 1) % NGRP)] := true;
  end;
  if e2.valid & !e2.aligned then
    m := MacroOf(e2.row, (e2.grp + 2) % NGRP);
    if used[m] then
      error "two reads on one macro in one cycle";
    end;
    used[m] := true;
  end;
  nWritten := 0;
  for k: macro_t do
    if !used[k] then
      for i: 0..WBE-1 do
        if !written[k] & i < wbCount then
          if MacroOf(wb[i].row, wb[i].grp) = k then
            written[k] := true;
            writeIdx[k] := i;
            nWritten := nWritten + 1;
          end;
        end;
      end;
    end;
  end;

  -- look up the valid bits of the read in E1
  lookOk := true;
  lookGood := true;
  if e1.kind = K_READ then
    for w: grp_t do
      if WordsRead(e1.req.aligned, e1.req.grp, w) then
        if !valid[e1.req.row][w] then
          lookOk := false;
        elsif e1.req.strict[SlotOf(w)] & !fresh[e1.req.row][w] then
          lookGood := false;
        end;
      end;
    end;
  end;
  heldSeen := e1.kind = K_READ & !lookOk & wbCount > 0;

  -- refill source
  beat0 := rf = 1;
  sent := rf = 2;
  if sent then
    sentEntry := EntryOf(colSlot, colSent);
  end;
  flushNow := flushPending & colSent = ENTRIES & invStage = 0 & !wrReg.valid
    & wbCount = 0 & credits = WBE & wbFree = 0;

  -- edge: slice valid array and SRAM writes
  for k: macro_t do
    if written[k] then
      valid[wb[writeIdx[k]].row][wb[writeIdx[k]].grp] := true;
      fresh[wb[writeIdx[k]].row][wb[writeIdx[k]].grp] := true;
    end;
  end;
  if invStage = 3 then
    for r: row_t do
      for h: 0..1 do
        g := 2 * invSlot + h;
        if fresh[r][g] then
          error "invalidation reached a word already written by the new column";
        end;
        valid[r][g] := false;
      end;
    end;
  end;
  if flushStage = 2 then
    for r: row_t do
      for w: grp_t do
        valid[r][w] := false;
      end;
    end;
  end;

  -- edge: write buffer
  n := 0;
  undefine newWb;
  for i: 0..WBE-1 do
    if i < wbCount & !exists k: macro_t do written[k] & writeIdx[k] = i end then
      newWb[n] := wb[i];
      n := n + 1;
    end;
  end;
  if wrReg.valid then
    if n = WBE then
      error "write buffer overflow, refill entry lost";
    end;
    newWb[n] := wrReg.entry;
    n := n + 1;
    if VARIANT = V_VALID_AT_ENTRY then
      valid[wrReg.entry.row][wrReg.entry.grp] := true;
    end;
  end;
  wb := newWb;
  wbCount := n;

  -- edge: slot request and credits
  sreqCopy := sreq | (VARIANT = V_LATCH_NO_AGE & sreqCopy & newDec != D_SLOT);
  sreqCopyFresh := sreqFresh;
  sreq := wbCount >= THRESHOLD | (ageHit & wbCount > 0) | heldSeen;
  ageHit := false;
  sreqFresh := STREAM > 0
    | !(newDec = D_SLOT | dec = D_SLOT | e0.kind = K_SLOT | e1.kind = K_SLOT);
  if credits + wbFree > WBE then
    error "more credits returned than entries written";
  end;
  credits := credits + wbFree - ((sent & credits > 0) ? 1 : 0);
  wbFree := nWritten;

  -- edge: refill drain and invalidation pipeline
  if sent then
    wrReg.valid := true;
    wrReg.entry := sentEntry;
    colSent := colSent + 1;
  else
    undefine wrReg;
    wrReg.valid := false;
  end;
  if invStage > 0 & invStage < 3 then
    invStage := invStage + 1;
  else
    invStage := 0;
    undefine invSlot;
  end;
  for s: slot_t do
    if sinceBeat0[s] < AGE_CAP then
      sinceBeat0[s] := sinceBeat0[s] + 1;
    end;
  end;
  if beat0 then
    invStage := 1;
    invSlot := nextSlot;
    colSlot := nextSlot;
    colSent := 0;
    sinceBeat0[nextSlot] := 0;
    for r: row_t do
      for h: 0..1 do
        fresh[r][2 * nextSlot + h] := false;
      end;
    end;
    nextSlot := (nextSlot + 1) % NSLOT;
  end;

  -- edge: flush
  if flushStage = 1 then
    flushStage := 2;
  else
    flushStage := 0;
  end;
  if flushNow then
    flushPending := false;
    flushStage := 1;
    nextSlot := RF_SLOT;
    for r: row_t do
      for w: grp_t do
        fresh[r][w] := false;
      end;
    end;
    for s: slot_t do
      sinceBeat0[s] := 0;
    end;
  end;

  -- edge: pipeline registers
  if e5.valid then
    e6 := e5;
    e6.ok := e5.ok & !otherHold;
  else
    ClearResult(e6);
  end;
  e5 := e4;
  e4 := e3;
  if e2.valid then
    e3.valid := true;
    e3.ok := e2.ok;
    e3.good := e2.good;
    e3.id := e2.id;
    e3.gen := e2.gen;
  else
    ClearResult(e3);
  end;
  if e1.kind = K_READ then
    e2.valid := true;
    e2.row := e1.req.row;
    e2.grp := e1.req.grp;
    e2.aligned := e1.req.aligned;
    e2.ok := lookOk;
    e2.good := lookGood;
    e2.id := e1.id;
    e2.gen := e1.gen;
  else
    undefine e2;
    e2.valid := false;
  end;
  e1 := e0;
  e0 := loadE0;
  if flushNow then
    RelaxReads(0, true);
  elsif beat0 then
    RelaxReads(colSlot, false);
  end;

  -- edge: distributor registers
  if newDec = D_SLOT then
    hold := SLOT_HOLDOFF;
  elsif hold > 0 then
    hold := hold - 1;
  end;
  if newDec = D_REPLAY then
    decIdx := rnext;
    rnext := rnext + 1;
  else
    undefine decIdx;
  end;
  if round & rnext >= rbCount then
    round := false;
    rnext := 0;
  end;
  dec := newDec;
end;


-- Reset

startstate "reset"
begin
  dec := D_NONE;
  undefine decIdx;
  hold := 0;
  sreqCopy := false;
  sreqCopyFresh := true;
  ClearIssue(e0);
  undefine rb;
  rbCount := 0;
  gen := false;
  round := false;
  rnext := 0;
  ClearResult(e6);
  credits := WBE;
  undefine wrReg;
  wrReg.valid := false;
  colSlot := RF_SLOT;
  colSent := ENTRIES;
  nextSlot := RF_SLOT;
  invStage := 0;
  undefine invSlot;
  flushPending := false;
  flushStage := 0;
  otherReq := false;
  ageHit := false;
  ClearIssue(e1);
  undefine e2;
  e2.valid := false;
  ClearResult(e3);
  ClearResult(e4);
  ClearResult(e5);
  for r: row_t do
    for w: grp_t do
      valid[r][w] := false;
      fresh[r][w] := false;
    end;
  end;
  undefine wb;
  wbCount := 0;
  wbFree := 0;
  sreq := false;
  for s: slot_t do
    sinceBeat0[s] := AGE_CAP;
  end;
  sreqFresh := true;
  headHeld := false;
end;


-- Inputs of one cycle

ruleset pin: 0..NKIND; rf: 0..2; otherHold: boolean do
  rule "cycle"
    (dec = D_NEW ? (STREAM = 0 | pin > 0) : pin = 0)
    & (rf != 1 | (colSent = ENTRIES & invStage = 0 & !flushPending & flushStage = 0
                  & !EntryPending(nextSlot)))
    & (rf != 2 | (colSent < ENTRIES & (credits > 0 | VARIANT = V_NO_CREDIT)
                  & (colSent > 0 | sinceBeat0[colSlot] >= DRAIN_MIN - 1)))
    & (!otherHold | (STREAM = 0 & e5.valid))
  ==>
  begin
    Cycle(pin, rf, otherHold);
  end;
end;

-- Events that the other slices, the age counter and the registers raise between edges

rule "oldest entry reaches the age limit"
  VARIANT != V_NO_AGE & VARIANT != V_LATCH_NO_AGE & !ageHit & wbCount > 0
==>
begin
  ageHit := true;
end;

-- Other slices raise a slot request only while refill entries still arrive.
rule "other slices change their slot request"
  STREAM > 0 & (otherReq | colSent < ENTRIES)
==>
begin
  otherReq := !otherReq;
end;

rule "flush written"
  !flushPending
==>
begin
  flushPending := true;
end;


-- Properties

invariant "write credits conserved"
  credits + (wrReg.valid ? 1 : 0) + wbCount + wbFree = WBE;

liveness "held read is answered"
  !headHeld;

liveness "flush completes"
  !flushPending;

liveness "slot request is served"
  !sreq;

liveness "write buffer drains"
  wbCount = 0;
