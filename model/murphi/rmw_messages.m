-- MAUVE-RMW message model

const
  WINDOW: 2;             -- unretired jobs
  NSEQ: 4;               -- sequence numbers, twice the window as on the ports
  TILES: 2;
  RETRY_LIMIT: 1;

type
  SeqT: 0..NSEQ-1;
  TileT: 0..TILES-1;
  ValT: 0..NSEQ;         -- last job folded into a tile, NSEQ is the line before any job

  PhaseT: enum {
    FREE,
    ISSUED,              -- wr_ data in, rr_ return not yet in
    FAULTED,             -- poisoned, re-read requested
    DEPENDENT,           -- waiting for an earlier job to the same tile
    PARKED,              -- merged, not sent
    SENT,                -- write at the data array, not retired
    HELD                 -- retired, still a forwarding source
  };

  JobT: record
    phase: PhaseT;
    tile: TileT;
    prev: ValT;          -- the job that must be folded in before this one
    src: ValT;           -- forwarding source, NSEQ for the rr_ line
    line: ValT;          -- rr_ line read when the job was issued
    retries: 0..RETRY_LIMIT;
    reread: boolean;     -- rmw_reread request outstanding
    poison: boolean;
    merges: 0..2;
    late: boolean;
  end;

  MemT: record
    val: ValT;
    poison: boolean;
  end;

var
  jobs: array [SeqT] of JobT;
  next: SeqT;
  oldest: SeqT;          -- oldest job not FREE
  mem: array [TileT] of MemT;
  last: array [TileT] of ValT;
  tpois: array [TileT] of boolean; -- poison of the newest merged tile
  replay: boolean;       -- dw_replay
  errors: 0..1;          -- protocol errors seen, saturating

function busy(s: SeqT): boolean;
begin
  return jobs[s].phase != FREE;
end;

function unretired(): 0..NSEQ;
var c: 0..NSEQ;
begin
  c := 0;
  for s: SeqT do
    if jobs[s].phase != FREE & jobs[s].phase != HELD then
      c := c + 1;
    endif;
  end;
  return c;
end;

-- distance from the oldest job, for sequence order across the wrap
function age(s: SeqT): 0..NSEQ-1;
begin
  return (s + NSEQ - oldest) % NSEQ;
end;

function merged(s: SeqT): boolean;
begin
  return jobs[s].phase = PARKED | jobs[s].phase = SENT | jobs[s].phase = HELD;
end;

-- fold the job into its old tile
procedure merge(s: SeqT; old: ValT; poison: boolean; zeroed: boolean);
begin
  assert jobs[s].merges = 0 "job data applied twice";
  assert zeroed | old = jobs[s].prev "job merged out of sequence order";
  assert poison = (zeroed | tpois[jobs[s].tile]) "poison not inherited";
  jobs[s].merges := jobs[s].merges + 1;
  jobs[s].poison := poison;
  tpois[jobs[s].tile] := poison;
  jobs[s].phase := PARKED;
  undefine jobs[s].line;
end;

-- wake jobs that wait on a merged source, oldest first
procedure wake();
var s: SeqT;
begin
  for i: 0..NSEQ-1 do
    s := (oldest + i) % NSEQ;
    if jobs[s].phase = DEPENDENT then
      if merged(jobs[s].src) then
        merge(s, jobs[s].src, jobs[jobs[s].src].poison, false);
      endif;
    endif;
  end;
end;

procedure protocol_error();
begin
  errors := 1;
end;

startstate
begin
  for s: SeqT do
    undefine jobs[s];
    jobs[s].phase := FREE;
  end;
  next := 0;
  oldest := 0;
  for t: TileT do
    mem[t].val := NSEQ;
    mem[t].poison := false;
    last[t] := NSEQ;
  end;
  for t: TileT do
    tpois[t] := false;
  end;
  replay := false;
  errors := 0;
end;

-- tag pipeline issues a job on wr_ and reads its line for rr_
ruleset t: TileT do
  rule "issue job"
    unretired() < WINDOW & !busy(next)
  ==>
  var src: ValT;
  begin
    src := NSEQ;
    for i: 0..NSEQ-1 do
      if busy((oldest + i) % NSEQ) & (oldest + i) % NSEQ != next then
        if jobs[(oldest + i) % NSEQ].tile = t then
          src := (oldest + i) % NSEQ;
        endif;
      endif;
    end;
    if src != NSEQ then
      assert src = last[t] "forwarding source is not the newest job to the tile";
    endif;
    if !exists s: SeqT do busy(s) end then
      oldest := next;
    endif;
    jobs[next].phase := ISSUED;
    jobs[next].tile := t;
    jobs[next].prev := last[t];
    jobs[next].src := src;
    jobs[next].line := mem[t].val;
    jobs[next].retries := 0;
    jobs[next].reread := false;
    jobs[next].poison := false;
    jobs[next].merges := 0;
    jobs[next].late := replay;
    last[t] := next;
    next := (next + 1) % NSEQ;
  end;
end;

-- first rr_ return, clean or poisoned
ruleset s: SeqT; p: boolean do
  rule "read return"
    jobs[s].phase = ISSUED
    & forall i: SeqT do (busy(i) & age(i) < age(s)) -> jobs[i].phase != ISSUED end
  ==>
  begin
    if jobs[s].src != NSEQ then
      if merged(jobs[s].src) then
        merge(s, jobs[s].src, jobs[jobs[s].src].poison, false);
      else
        jobs[s].phase := DEPENDENT;
        jobs[s].late := true;
      endif;
    elsif p then
      replay := true;
      jobs[s].late := true;
      if RETRY_LIMIT = 0 then
        merge(s, NSEQ, true, true);
      else
        jobs[s].phase := FAULTED;
        jobs[s].reread := true;
      endif;
    else
      merge(s, jobs[s].line, mem[jobs[s].tile].poison, false);
    endif;
    wake();
  end;
end;

-- re-sent return after rmw_reread, the line is read again
ruleset s: SeqT; p: boolean do
  rule "re-sent return"
    jobs[s].phase != FREE & jobs[s].reread
  ==>
  begin
    assert jobs[s].phase = FAULTED "re-sent return for a job that is not faulted";
    jobs[s].reread := false;
    if p then
      if jobs[s].retries + 1 >= RETRY_LIMIT then
        -- old bytes are taken as zero, so the result no longer depends on earlier jobs
        merge(s, NSEQ, true, true);
      else
        jobs[s].retries := jobs[s].retries + 1;
        jobs[s].reread := true;
      endif;
    else
      merge(s, mem[jobs[s].tile].val, mem[jobs[s].tile].poison, false);
    endif;
    wake();
  end;
end;

-- egress, in sequence order
ruleset s: SeqT do
  rule "send write"
    jobs[s].phase = PARKED
    & forall i: SeqT do (busy(i) & age(i) < age(s)) -> (jobs[i].phase = SENT | jobs[i].phase = HELD) end
  ==>
  begin
    assert !jobs[s].late | replay "late write without dw_replay";
    jobs[s].phase := SENT;
  end;
end;

-- retirement after the quiet cycles, oldest first
ruleset s: SeqT do
  rule "retire"
    jobs[s].phase = SENT
    & forall i: SeqT do (busy(i) & age(i) < age(s)) -> jobs[i].phase = HELD end
  ==>
  begin
    mem[jobs[s].tile].val := s;
    mem[jobs[s].tile].poison := jobs[s].poison;
    jobs[s].phase := HELD;
  end;
end;

-- forwarding hold ends once every return read before the retirement is in
ruleset s: SeqT do
  rule "hold ends"
    jobs[s].phase = HELD & age(s) = 0
    & !exists i: SeqT do jobs[i].phase = ISSUED end
  ==>
  begin
    undefine jobs[s];
    jobs[s].phase := FREE;
    if exists i: SeqT do busy(i) end then
      while !busy(oldest) do
        oldest := (oldest + 1) % NSEQ;
      end;
    else
      oldest := next;
    endif;
  end;
end;

-- da_abort names any sequence number
ruleset s: SeqT do
  rule "abort"
    true
  ==>
  begin
    if jobs[s].phase = SENT then
      for i: SeqT do
        if jobs[i].phase = SENT & age(i) >= age(s) then
          jobs[i].phase := PARKED;
          jobs[i].late := true;
        endif;
      end;
      replay := true;
    else
      protocol_error();
    endif;
  end;
end;

-- dw_replay falls once no late job is left
rule "egress on schedule"
  replay & !exists s: SeqT do busy(s) & jobs[s].late & jobs[s].phase != SENT & jobs[s].phase != HELD end
==>
begin
  replay := false;
  for s: SeqT do
    if busy(s) then
      jobs[s].late := false;
    endif;
  end;
end;

invariant "port outcome is every job applied in order"
  forall t: TileT do
    (!exists s: SeqT do busy(s) & jobs[s].phase != HELD & jobs[s].tile = t end)
    -> mem[t].val = last[t]
  end;

invariant "window holds"
  unretired() <= WINDOW;

liveness "every job can retire"
  !exists s: SeqT do busy(s) & jobs[s].phase != HELD end;
