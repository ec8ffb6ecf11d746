-- Top and slice message protocol

const
  VARIANT: 0;
  FREE_WRITES: 0;

  -- broken variants for the negative checks
  V_CORRECT: 0;
  V_SLOT_AFTER_REPLAY: 1;
  V_NO_AGE: 2;
  V_KEEP_YOUNGER: 3;
  V_NO_INV: 4;
  V_NO_CREDIT: 5;

  -- sizes
  NSLICE: 2;
  NSLOT: 3;
  NREQSLOT: 1;
  DEPTH: 2;
  WBE: 2;
  THRESHOLD: 2;
  QLEN: 3;
  RLEN: 3;
  RF_SLOT: 0;

type
  slice_t: 0..NSLICE-1;
  slot_t: 0..NSLOT-1;
  beat_t: 0..NSLICE;
  id_t: 0..DEPTH-1;
  wbcount_t: 0..WBE;

  kind_t: enum { M_READ, M_SLOT, M_INV, M_WR, M_FLUSH };

  msg_t: record
    kind: kind_t;
    slot: slot_t;
    id: id_t;
    gen: boolean;
    strict: boolean;
  end;

  req_t: record
    slot: slot_t;
    strict: boolean;
  end;

  res_t: record
    id: id_t;
    gen: boolean;
    ok: boolean;
    good: boolean;
  end;

var
  -- distributor and join
  rb: array [0..DEPTH-1] of req_t;
  rbCount: 0..DEPTH;
  gen: boolean;
  round: boolean;
  rnext: 0..DEPTH-1;

  -- refill drain
  credits: array [slice_t] of wbcount_t;
  colSlot: slot_t;
  colBeat: beat_t;
  nextSlot: slot_t;
  flushReq: boolean;

  -- channels
  inq: array [slice_t] of array [0..QLEN-1] of msg_t;
  inqCount: array [slice_t] of 0..QLEN;
  outq: array [slice_t] of array [0..RLEN-1] of res_t;
  outCount: array [slice_t] of 0..RLEN;

  -- slices
  valid: array [slice_t] of array [slot_t] of boolean;
  wb: array [slice_t] of array [0..WBE-1] of slot_t;
  wbCount: array [slice_t] of wbcount_t;
  ageFlag: array [slice_t] of boolean;
  heldFlag: array [slice_t] of boolean;

  -- observer
  fresh: array [slice_t] of array [slot_t] of boolean;
  headHeld: boolean;


-- Helpers

-- Bound how far the top runs ahead of a slice, as the pipeline does.
function Room(): boolean;
begin
  return forall s: slice_t do inqCount[s] < QLEN end;
end;

function SlotRequest(s: slice_t): boolean;
begin
  return wbCount[s] >= THRESHOLD | ageFlag[s] | heldFlag[s];
end;

function SlotInFlight(): boolean;
begin
  return exists i: 0..QLEN-1 do i < inqCount[0] & inq[0][i].kind = M_SLOT end;
end;

function SlotWanted(): boolean;
begin
  return (exists s: slice_t do SlotRequest(s) end) & !SlotInFlight();
end;

function WritesQueued(s: slice_t): 0..QLEN;
var n: 0..QLEN;
begin
  n := 0;
  for i: 0..QLEN-1 do
    if i < inqCount[s] & inq[s][i].kind = M_WR then
      n := n + 1;
    end;
  end;
  return n;
end;

function EntryPending(c: slot_t): boolean;
begin
  return (colSlot = c & colBeat < NSLICE)
    | (exists s: slice_t do exists i: 0..QLEN-1 do
         i < inqCount[s] & inq[s][i].kind = M_WR & inq[s][i].slot = c end end)
    | (exists s: slice_t do exists i: 0..WBE-1 do
         i < wbCount[s] & wb[s][i] = c end end);
end;

procedure Push(s: slice_t; m: msg_t);
begin
  if inqCount[s] = QLEN then
    error "slice input queue overflow";
  end;
  inq[s][inqCount[s]] := m;
  inqCount[s] := inqCount[s] + 1;
end;

procedure PopIn(s: slice_t);
begin
  for i: 0..QLEN-2 do
    if i + 1 < inqCount[s] then
      inq[s][i] := inq[s][i + 1];
    end;
  end;
  inqCount[s] := inqCount[s] - 1;
  undefine inq[s][inqCount[s]];
end;

procedure PushOut(s: slice_t; r: res_t);
begin
  if outCount[s] = RLEN then
    error "slice result queue overflow";
  end;
  outq[s][outCount[s]] := r;
  outCount[s] := outCount[s] + 1;
end;

procedure PopOut(s: slice_t);
begin
  for i: 0..RLEN-2 do
    if i + 1 < outCount[s] then
      outq[s][i] := outq[s][i + 1];
    end;
  end;
  outCount[s] := outCount[s] - 1;
  undefine outq[s][outCount[s]];
end;

procedure IssueRead(q: req_t; id: id_t);
var m: msg_t;
begin
  m.kind := M_READ;
  m.slot := q.slot;
  m.id := id;
  m.gen := gen;
  m.strict := q.strict;
  for s: slice_t do
    Push(s, m);
  end;
end;

procedure IssueControl(k: kind_t; c: slot_t);
var m: msg_t;
begin
  undefine m;
  m.kind := k;
  if k = M_INV then
    m.slot := c;
  end;
  for s: slice_t do
    Push(s, m);
  end;
end;

-- Reads accepted before a new column of their slot may return old or new data.
procedure RelaxReads(c: slot_t; all: boolean);
begin
  for i: 0..DEPTH-1 do
    if i < rbCount then
      if all | rb[i].slot = c then
        rb[i].strict := false;
      end;
    end;
  end;
  for s: slice_t do
    for i: 0..QLEN-1 do
      if i < inqCount[s] then
        if inq[s][i].kind = M_READ & (all | inq[s][i].slot = c) then
          inq[s][i].strict := false;
        end;
      end;
    end;
  end;
end;

procedure WriteOldest(s: slice_t);
begin
  if wbCount[s] > 0 then
    valid[s][wb[s][0]] := true;
    fresh[s][wb[s][0]] := true;
    for i: 0..WBE-2 do
      if i + 1 < wbCount[s] then
        wb[s][i] := wb[s][i + 1];
      end;
    end;
    wbCount[s] := wbCount[s] - 1;
    undefine wb[s][wbCount[s]];
    if credits[s] = WBE then
      error "credit returned for an entry that was never sent";
    end;
    credits[s] := credits[s] + 1;
    ageFlag[s] := false;
  end;
end;

procedure PopReplay();
begin
  for i: 0..DEPTH-2 do
    if i + 1 < rbCount then
      rb[i] := rb[i + 1];
    end;
  end;
  rbCount := rbCount - 1;
  undefine rb[rbCount];

  -- renumber reads in flight from the new oldest read
  for s: slice_t do
    for i: 0..QLEN-1 do
      if i < inqCount[s] then
        if inq[s][i].kind = M_READ then
          if inq[s][i].id > 0 then
            inq[s][i].id := inq[s][i].id - 1;
          elsif inq[s][i].gen = gen then
            error "two issues of one read in flight";
          end;
        end;
      end;
    end;
    for i: 0..RLEN-1 do
      if i < outCount[s] then
        if outq[s][i].id > 0 then
          outq[s][i].id := outq[s][i].id - 1;
        elsif outq[s][i].gen = gen then
          error "two results of one read in flight";
        end;
      end;
    end;
  end;
end;

function BothResults(): boolean;
begin
  return outCount[0] > 0 & outCount[1] > 0;
end;

function HeadsMatch(): boolean;
begin
  return outq[0][0].id = outq[1][0].id & outq[0][0].gen = outq[1][0].gen;
end;

function JoinCurrent(): boolean;
begin
  return BothResults() & HeadsMatch() & outq[0][0].gen = gen;
end;

function JoinOk(): boolean;
begin
  return outq[0][0].ok & outq[1][0].ok;
end;

-- Both slices take a read, slot, invalidation or flush in the same cycle.
function CommonHead(): boolean;
begin
  return forall s: slice_t do inqCount[s] > 0 & inq[s][0].kind != M_WR end;
end;

function SameIssue(): boolean;
begin
  return inq[0][0].kind = inq[1][0].kind
    & (inq[0][0].kind != M_READ
       | (inq[0][0].id = inq[1][0].id & inq[0][0].gen = inq[1][0].gen));
end;


-- Reset

startstate "reset"
begin
  undefine rb;
  rbCount := 0;
  gen := false;
  round := false;
  rnext := 0;
  for s: slice_t do
    credits[s] := WBE;
    inqCount[s] := 0;
    outCount[s] := 0;
    wbCount[s] := 0;
    ageFlag[s] := false;
    heldFlag[s] := false;
    for c: slot_t do
      valid[s][c] := false;
      fresh[s][c] := false;
    end;
  end;
  undefine inq;
  undefine outq;
  undefine wb;
  colSlot := RF_SLOT;
  colBeat := NSLICE;
  nextSlot := RF_SLOT;
  flushReq := false;
  headHeld := false;
end;


-- Distributor

rule "grant write slot"
  Room() & SlotWanted()
  & (VARIANT != V_SLOT_AFTER_REPLAY | (!round & rbCount < DEPTH))
==>
begin
  IssueControl(M_SLOT, 0);
end;

rule "reissue from replay buffer"
  Room() & round & (VARIANT = V_SLOT_AFTER_REPLAY | !SlotWanted())
==>
begin
  IssueRead(rb[rnext], rnext);
  if rnext + 1 = rbCount then
    round := false;
    rnext := 0;
  else
    rnext := rnext + 1;
  end;
end;

ruleset c: 0..NREQSLOT-1 do
  rule "accept request"
    Room() & !round & rbCount < DEPTH & !SlotWanted()
  ==>
  var q: req_t;
  begin
    q.slot := c;
    q.strict := true;
    rb[rbCount] := q;
    rbCount := rbCount + 1;
    IssueRead(q, rbCount - 1);
  end;
end;


-- Join

rule "unexpected: join sees results of two different reads"
  BothResults() & !HeadsMatch()
==>
begin
  error "slices returned results of different reads in one join";
end;

rule "unexpected: result of the current generation is not the oldest read"
  JoinCurrent() & (rbCount = 0 | outq[0][0].id != 0)
==>
begin
  error "response out of order, duplicated or without a request";
end;

rule "unexpected: flagged result carries stale data"
  JoinCurrent() & JoinOk() & !(outq[0][0].good & outq[1][0].good)
==>
begin
  error "response returns data older than an invalidation ordered before it";
end;

rule "join drops result of an old generation"
  BothResults() & HeadsMatch() & outq[0][0].gen != gen
==>
begin
  PopOut(0);
  PopOut(1);
end;

rule "join delivers response"
  JoinCurrent() & rbCount > 0 & outq[0][0].id = 0
  & JoinOk() & outq[0][0].good & outq[1][0].good
==>
begin
  PopOut(0);
  PopOut(1);
  PopReplay();
  headHeld := false;
  if round then
    assert rnext > 0 "response of a read not yet reissued";
    rnext := rnext - 1;
  end;
end;

rule "join holds and starts replay round"
  JoinCurrent() & rbCount > 0 & outq[0][0].id = 0 & !JoinOk()
==>
begin
  PopOut(0);
  PopOut(1);
  if VARIANT != V_KEEP_YOUNGER then
    gen := !gen;
  end;
  round := true;
  rnext := 0;
  headHeld := true;
end;


-- Refill drain

rule "refill beat 0 starts a column"
  Room() & !flushReq & colBeat = NSLICE & !EntryPending(nextSlot)
==>
begin
  colSlot := nextSlot;
  colBeat := 0;
  if VARIANT != V_NO_INV then
    IssueControl(M_INV, nextSlot);
  end;
  for s: slice_t do
    fresh[s][nextSlot] := false;
  end;
  RelaxReads(nextSlot, false);
  nextSlot := (nextSlot + 1) % NSLOT;
end;

rule "drain beat to its slice"
  Room() & colBeat < NSLICE
  & (VARIANT = V_NO_CREDIT | credits[colBeat] > 0)
==>
var m: msg_t;
begin
  undefine m;
  m.kind := M_WR;
  m.slot := colSlot;
  Push(colBeat, m);
  if credits[colBeat] > 0 then
    credits[colBeat] := credits[colBeat] - 1;
  end;
  colBeat := colBeat + 1;
end;

rule "flush requested"
  !flushReq
==>
begin
  flushReq := true;
end;

rule "flush takes effect"
  Room() & flushReq & colBeat = NSLICE
  & (forall s: slice_t do wbCount[s] = 0 & WritesQueued(s) = 0 & credits[s] = WBE end)
==>
begin
  IssueControl(M_FLUSH, 0);
  for s: slice_t do
    for c: slot_t do
      fresh[s][c] := false;
    end;
  end;
  RelaxReads(0, true);
  nextSlot := RF_SLOT;
  flushReq := false;
end;


-- Slices

rule "unexpected: slices disagree on the next issue"
  CommonHead() & !SameIssue()
==>
begin
  error "slices received different issues in one cycle";
end;

rule "slices look up a read"
  CommonHead() & SameIssue() & inq[0][0].kind = M_READ
==>
var r: res_t;
    c: slot_t;
begin
  for s: slice_t do
    c := inq[s][0].slot;
    r.id := inq[s][0].id;
    r.gen := inq[s][0].gen;
    r.ok := valid[s][c];
    r.good := !(valid[s][c] & inq[s][0].strict & !fresh[s][c]);
    if !r.ok & wbCount[s] > 0 then
      heldFlag[s] := true;
    end;
    PopIn(s);
    PushOut(s, r);
  end;
end;

rule "slices write in a slot"
  CommonHead() & SameIssue() & inq[0][0].kind = M_SLOT
==>
begin
  for s: slice_t do
    WriteOldest(s);
    heldFlag[s] := false;
    PopIn(s);
  end;
end;

rule "unexpected: invalidation after new data of its column"
  CommonHead() & SameIssue() & inq[0][0].kind = M_INV
  & exists s: slice_t do fresh[s][inq[s][0].slot] end
==>
begin
  error "invalidation reached a word already written by the new column";
end;

rule "slices invalidate a slot"
  CommonHead() & SameIssue() & inq[0][0].kind = M_INV
  & forall s: slice_t do !fresh[s][inq[s][0].slot] end
==>
begin
  for s: slice_t do
    valid[s][inq[s][0].slot] := false;
    PopIn(s);
  end;
end;

rule "slices clear every valid bit"
  CommonHead() & SameIssue() & inq[0][0].kind = M_FLUSH
==>
begin
  for s: slice_t do
    for c: slot_t do
      valid[s][c] := false;
    end;
    PopIn(s);
  end;
end;

ruleset s: slice_t do

  rule "unexpected: refill entry without a free buffer entry"
    inqCount[s] > 0 & inq[s][0].kind = M_WR & wbCount[s] = WBE
  ==>
  begin
    error "write buffer overflow, refill entry lost";
  end;

  rule "slice buffers a refill entry"
    inqCount[s] > 0 & inq[s][0].kind = M_WR & wbCount[s] < WBE
  ==>
  begin
    wb[s][wbCount[s]] := inq[s][0].slot;
    wbCount[s] := wbCount[s] + 1;
    PopIn(s);
  end;

  rule "oldest entry reaches the age limit"
    VARIANT != V_NO_AGE & wbCount[s] > 0 & !ageFlag[s]
  ==>
  begin
    ageFlag[s] := true;
  end;

  rule "slice writes while no read uses its macro"
    FREE_WRITES = 1 & wbCount[s] > 0
    & !exists i: 0..QLEN-1 do i < inqCount[s] & inq[s][i].kind = M_READ end
  ==>
  begin
    WriteOldest(s);
  end;

end;


-- Properties

invariant "write credits conserved"
  forall s: slice_t do credits[s] + WritesQueued(s) + wbCount[s] = WBE end;

-- Liveness is checked where every write waits for a slot, the worst case.
liveness "held read is answered"
  FREE_WRITES = 1 | !headHeld;

liveness "flush completes"
  FREE_WRITES = 1 | !flushReq;

liveness "slot requests are served"
  FREE_WRITES = 1 | forall s: slice_t do !SlotRequest(s) end;

liveness "write buffers drain"
  FREE_WRITES = 1 | forall s: slice_t do wbCount[s] = 0 end;
