-- MAUVE-RMW pipeline model

const
  TILES: 3;              -- tiles 0 and 1 share tag word row 0, tile 2 is row 1 of the same bank
  STATES: 1;             -- one chosen state against the initial one is enough to see a lost update
  MAXJOBS: 6;
  AMAX: 21;              -- age is cycle - c0 + 4, so a job is announced four cycles ahead of c0
  HOLD: 2;               -- forwarding holding register entries
  SKEW: 4;               -- wr_ leads rr_ by 0 or SKEW cycles

  -- stage ages
  A_TAGREAD: 5;          -- c1
  A_FWDFIRST: 6;         -- c2, tile lookup done
  A_MERGE: 9;            -- c5 .. c8
  A_PACK: 13;            -- c9 .. c12 merge-buffer reads
  A_CHOOSE: 14;          -- c10
  A_TAGWRITE: 20;        -- c16, with dw_ beat 0
  A_JREAD: 8;            -- c4 .. c7 journal reads of a re-sent return
  A_JWRITE: 5;           -- c1 .. c4 journal writes, earlier by the wr_ lead

type
  TileT: 0..TILES-1;
  StateT: 0..STATES;
  RowT: 0..1;
  NibT: 0..1;
  AgeT: 0..AMAX;
  GroupT: 0..3;
  PairT: 0..1;
  WordT: array [NibT] of StateT;
  JobIdx: 0..MAXJOBS-1;

  JobT: record
    a: AgeT;
    tile: TileT;
    fw: 0..2;            -- 0 decode, 1 from a job in flight, 2 from a job retired a while ago
    spar: 0..1;          -- ping-pong group of the source
    d: 4..7;             -- c0 gap to the source, 7 means its groups are all written by c2
    nf: 0..4;            -- forwarding reads issued
    st: StateT;          -- chosen state, 0 until c10
    snap: WordT;         -- copy of the tag word, kept current by every write to the row
    resend: boolean;     -- re-sent return, no wr_ beats
    lead: 0..SKEW;       -- wr_ beat 0 this many cycles before c0
  end;

var
  n: 0..MAXJOBS;
  jobs: array [JobIdx] of JobT;
  since: 0..4;
  seq: 0..1;
  tagram: array [RowT] of WordT;
  pend_v: boolean;
  pend_row: RowT;
  pend_word: WordT;
  ref: array [TileT] of StateT;

-- tile placement in the bank
function row_of(t: TileT): RowT;
begin
  if t = 2 then return 1; else return 0; endif;
end;

function nib_of(t: TileT): NibT;
begin
  if t = 1 then return 1; else return 0; endif;
end;

-- group to macro pair
function pair_of(g: GroupT): PairT;
begin
  if g = 0 | g = 2 then return 0; else return 1; endif;
end;

-- ping-pong group, seq[0], from the position in the table
function par_of(j: JobIdx): 0..1;
begin
  return (seq + n - j) % 2;
end;

-- holding register entries in use at the job's current age
function held(j: JobIdx): 0..4;
var h: 0..4;
begin
  h := 0;
  if jobs[j].a < A_MERGE + 4 & jobs[j].fw != 0 then
    for g: GroupT do
      if g < jobs[j].nf & jobs[j].a < A_MERGE + g then
        h := h + 1;
      endif;
    end;
  endif;
  return h;
end;

-- load a tag word and refresh every waiting copy of it
-- A read in the same cycle takes the arriving word too, because it was parked behind that read.
procedure snoop(r: RowT; w: WordT);
begin
  for j: JobIdx do
    if j < n then
      if jobs[j].a >= A_TAGREAD & jobs[j].a <= A_TAGWRITE & row_of(jobs[j].tile) = r then
        jobs[j].snap := w;
      endif;
    endif;
  end;
end;

procedure clear_job(j: JobIdx);
begin
  undefine jobs[j];
end;

procedure step(go: boolean; tile: TileT; fo: 0..2; choice: StateT; kind: 0..2);
var
  reading: boolean;
  rrow: RowT;
  writing: boolean;
  wrow: RowT;
  wword: WordT;
  busy: array [0..1] of array [PairT] of boolean;
  par: 0..1;
  g: GroupT;
  h: 0..8;
  issued: boolean;
  c: 0..AMAX;
  found: boolean;
  jwrite: boolean;
begin
  -- journal port, written one cycle after every wr_ beat
  jwrite := false;
  for j: JobIdx do
    if j < n then
      if jobs[j].a < A_JREAD + 4 then
        if !jobs[j].resend then
          if jobs[j].a + jobs[j].lead >= A_JWRITE & jobs[j].a + jobs[j].lead < A_JWRITE + 4 then
            assert !jwrite "two journal writes in one cycle";
            jwrite := true;
          endif;
        endif;
      endif;
    endif;
  end;
  for j: JobIdx do
    if j < n then
      if jobs[j].a >= A_JREAD & jobs[j].a < A_JREAD + 4 then
        if jobs[j].resend then
          assert !jwrite "journal read of a re-sent return meets a write";
        endif;
      endif;
    endif;
  end;

  -- tag read in c1, sees the pending word
  reading := false;
  for j: JobIdx do
    if j < n then
      if jobs[j].a = A_TAGREAD then
        reading := true;
        rrow := row_of(jobs[j].tile);
        if pend_v & pend_row = rrow then
          jobs[j].snap := pend_word;
        else
          jobs[j].snap := tagram[rrow];
        endif;
        if jobs[j].fw = 0 then
          assert jobs[j].snap[nib_of(jobs[j].tile)] = ref[jobs[j].tile] "stale tag state decoded";
        endif;
      endif;
    endif;
  end;

  -- choose state in c10
  for j: JobIdx do
    if j < n then
      if jobs[j].a = A_CHOOSE then
        jobs[j].st := choice;
        ref[jobs[j].tile] := choice;
      endif;
    endif;
  end;

  -- tag write in c16
  writing := false;
  for j: JobIdx do
    if j < n then
      if jobs[j].a = A_TAGWRITE then
        writing := true;
        wrow := row_of(jobs[j].tile);
        wword := jobs[j].snap;
        wword[nib_of(jobs[j].tile)] := jobs[j].st;
      endif;
    endif;
  end;

  -- drain or park the write, read has priority
  if writing then
    assert !pend_v "tag write while pending word waits";
    if reading then
      pend_v := true;
      pend_row := wrow;
      pend_word := wword;
    else
      tagram[wrow] := wword;
    endif;
    snoop(wrow, wword);
  elsif pend_v & !reading then
    tagram[pend_row] := pend_word;
    pend_v := false;
    undefine pend_row;
    undefine pend_word;
  endif;

  -- merge writes and pack reads
  for p: 0..1 do
    for q: PairT do
      busy[p][q] := false;
    end;
  end;
  for j: JobIdx do
    if j < n then
      par := par_of(j);
      if jobs[j].a >= A_MERGE & jobs[j].a < A_MERGE + 4 then
        g := jobs[j].a - A_MERGE;
        assert !busy[par][pair_of(g)] "merge write meets another access";
        busy[par][pair_of(g)] := true;
      endif;
      if jobs[j].a >= A_PACK & jobs[j].a < A_PACK + 4 then
        g := jobs[j].a - A_PACK;
        assert !busy[par][pair_of(g)] "pack read meets another access";
        busy[par][pair_of(g)] := true;
      endif;
    endif;
  end;

  -- forwarding read, oldest request first
  h := 0;
  for j: JobIdx do
    if j < n then
      h := h + held(j);
    endif;
  end;
  assert h <= HOLD "holding register overflow";
  issued := false;
  found := false;
  for j: JobIdx do
    if j < n & !found then
      if jobs[j].a < A_MERGE + 4 & jobs[j].a >= A_FWDFIRST & jobs[j].fw != 0 & jobs[j].nf < 4 then
        found := true;
        g := jobs[j].nf;
        if (jobs[j].fw = 2 | jobs[j].a - 4 + jobs[j].d >= 6 + g)
           & h < HOLD & !busy[jobs[j].spar][pair_of(g)] then
          busy[jobs[j].spar][pair_of(g)] := true;
          jobs[j].nf := jobs[j].nf + 1;
          issued := true;
        endif;
      endif;
    endif;
  end;

  -- forwarding deadline, group g needed in c5+g
  for j: JobIdx do
    if j < n then
      if jobs[j].a >= A_MERGE - 1 & jobs[j].a < A_MERGE + 3 & jobs[j].fw != 0 then
        assert jobs[j].nf > jobs[j].a - (A_MERGE - 1) "forwarding read missed its merge";
      endif;
    endif;
  end;

  -- age and retire
  for j: JobIdx do
    if j < n then
      jobs[j].a := jobs[j].a + 1;
      if jobs[j].a = A_JREAD + 4 then
        undefine jobs[j].resend;
        undefine jobs[j].lead;
      endif;
      if jobs[j].a = A_MERGE + 4 then
        undefine jobs[j].fw;
        undefine jobs[j].spar;
        undefine jobs[j].d;
        undefine jobs[j].nf;
      endif;
    endif;
  end;
  if n > 0 then
    if jobs[0].a > AMAX - 1 then
      for j: JobIdx do
        if j < MAXJOBS - 1 then
          jobs[j] := jobs[j + 1];
        endif;
      end;
      clear_job(MAXJOBS - 1);
      n := n - 1;
    endif;
  endif;

  -- announce a job four cycles ahead of c0
  if since < 4 then
    since := since + 1;
  endif;
  if go then
    assert n < MAXJOBS "job table full";
    jobs[n].a := 0;
    jobs[n].tile := tile;
    jobs[n].nf := 0;
    jobs[n].st := 0;
    jobs[n].fw := 0;
    jobs[n].resend := kind = 2;
    if kind = 1 then
      jobs[n].lead := SKEW;
    else
      jobs[n].lead := 0;
    endif;
    if kind = 2 then
      undefine jobs[n].lead;
    endif;
    for j: JobIdx do
      if j < n then
        if jobs[j].tile = tile then
          jobs[n].fw := 1;
          jobs[n].spar := par_of(j);
          if jobs[j].a >= 7 then
            jobs[n].d := 7;
          else
            jobs[n].d := jobs[j].a;
          endif;
        endif;
      endif;
    end;
    if jobs[n].fw = 0 & fo != 0 then
      jobs[n].fw := 2;
      jobs[n].spar := fo - 1;
      jobs[n].d := 7;
    endif;
    if jobs[n].fw = 0 then
      undefine jobs[n].nf;
    endif;
    n := n + 1;
    seq := 1 - seq;
    since := 1;
  endif;
end;

startstate
begin
  n := 0;
  undefine jobs;
  since := 4;
  seq := 0;
  for r: RowT do
    for i: NibT do
      tagram[r][i] := 0;
    end;
  end;
  pend_v := false;
  undefine pend_row;
  undefine pend_word;
  for t: TileT do
    ref[t] := 0;
  end;
end;

-- one clock cycle, with or without a new job
ruleset choice: 1..STATES do
  rule "idle cycle"
    (choice = 1 | exists j: JobIdx do j < n & jobs[j].a = A_CHOOSE end)
  ==>
  begin
    step(false, 0, 0, choice, 0);
  end;
end;

-- wr_ starts stay 4 apart, and the slot rule keeps wr_ beats out of c0 .. c7 of a re-sent return
-- A re-sent return always decodes its line, because a forwarding job ignores rr_poison.
-- An early wr_ only matters next to a re-sent return, so it is offered only then.
ruleset tile: TileT; fo: 0..2; choice: 1..STATES; kind: 0..2 do
  rule "job announced"
    since >= 4
    & (kind != 1 | n = 0 | jobs[n-1].a >= A_JREAD + 4 | jobs[n-1].resend | jobs[n-1].a + jobs[n-1].lead >= 7)
    & (kind != 1 | exists j: JobIdx do j < n & jobs[j].a < A_JREAD + 4 & jobs[j].resend end)
    & (kind != 2 | fo = 0 & !exists j: JobIdx do j < n & jobs[j].tile = tile end)
    & (kind = 2 | !exists j: JobIdx do
         j < n & jobs[j].a < A_JREAD + 4 & jobs[j].resend & jobs[j].a < 7 + (kind = 1 ? SKEW : 0)
       end)
    & (choice = 1 | exists j: JobIdx do j < n & jobs[j].a = A_CHOOSE end)
  ==>
  begin
    step(true, tile, fo, choice, kind);
  end;
end;

invariant "tag word settles to the newest states"
  forall t: TileT do
    (!exists j: JobIdx do j < n & row_of(jobs[j].tile) = row_of(t) end)
    ->
    (pend_v & pend_row = row_of(t) ? pend_word[nib_of(t)] : tagram[row_of(t)][nib_of(t)]) = ref[t]
  end;
