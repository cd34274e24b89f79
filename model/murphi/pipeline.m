-- one bank of 2 entries, a 3-hit limit, 3 pixels on one axis and a time space of 8 ticks in buckets of 2
-- every hit has a charge of 1 and the y axis, peak pixel and sensor are left out
-- hits are told apart by pixel and time only, so the record checks compare sums, not hit names
-- the sorter is free to send a hit in the current or the next bucket, a flush marker or nothing
-- in each issue slot, and after a marker a hit at any time
-- the centroid unit takes a close in odd cycles only, and one close is in flight at a time
-- the time wrap of entries that wait long for a close is not explored

const
  ENTRIES: 2;
  LIMIT: 3;
  PIXELS: 3;
  TIME_SPACE: 8;
  HALF_SPACE: 4;
  BUCKET_TICKS: 2;
  WINDOW: 1;
  DRAIN_LIMIT: 12;

type
  EntryIndex: 0..ENTRIES-1;
  Pixel: 0..PIXELS-1;
  TimeValue: 0..TIME_SPACE-1;
  HitCount: 0..LIMIT;
  PixelSum: 0..LIMIT*(PIXELS-1);

  HitOp: enum { OP_NONE, OP_UPDATE, OP_ALLOCATE, OP_MERGE };

  Words: record
    charge: HitCount;
    sum_x: PixelSum;
    first: TimeValue;
    size: HitCount;
  end;

  Entry: record
    valid: boolean;
    xmin: Pixel;
    xmax: Pixel;
    last: TimeValue;
    count: HitCount;
    flushing: boolean;
  end;

  Truth: record
    valid: boolean;
    words: Words;
    interval: boolean;
  end;

  Stage: record
    op: HitOp;
    entry: EntryIndex;
    other: EntryIndex;
    x: Pixel;
    t: TimeValue;
    read: boolean;
    read_entry: EntryIndex;
    read_data: Words;
    read_stale: boolean;
    close: boolean;
    close_truth: Words;
  end;

  Result: record
    valid: boolean;
    entry: EntryIndex;
    data: Words;
  end;

var
  odd: boolean;
  bank: array [EntryIndex] of Entry;
  memory: array [EntryIndex] of Words;
  truth: array [EntryIndex] of Truth;
  release_valid: boolean;
  release_time: TimeValue;
  interval: boolean;
  merge_pending: boolean;
  merge_survivor: EntryIndex;
  merge_other: EntryIndex;
  e2: Stage;
  e3: Stage;
  result: Result;
  close_out: Result;
  draining: boolean;
  drain_marker: boolean;
  idle_cycles: 0..DRAIN_LIMIT;

-- time arithmetic
function signed_diff(a: TimeValue; b: TimeValue): -HALF_SPACE..HALF_SPACE-1;
var d: TimeValue;
begin
  d := (a + TIME_SPACE - b) % TIME_SPACE;
  if d >= HALF_SPACE then
    return d - TIME_SPACE;
  end;
  return d;
end;

function earlier(a: TimeValue; b: TimeValue): TimeValue;
begin
  if signed_diff(a, b) < 0 then
    return a;
  end;
  return b;
end;

function later(a: TimeValue; b: TimeValue): TimeValue;
begin
  if signed_diff(a, b) > 0 then
    return a;
  end;
  return b;
end;

function hit_words(x: Pixel; t: TimeValue): Words;
var w: Words;
begin
  w.charge := 1;
  w.sum_x := x;
  w.first := t;
  w.size := 1;
  return w;
end;

function add_words(a: Words; b: Words): Words;
var w: Words;
begin
  assert a.size + b.size <= LIMIT "cluster passes the hit limit";
  w.charge := a.charge + b.charge;
  w.sum_x := a.sum_x + b.sum_x;
  w.first := earlier(a.first, b.first);
  w.size := a.size + b.size;
  return w;
end;

-- bank
-- an entry marked by a flush matches no later hit, because the next hit may belong to a
-- restarted time source that lands inside the old window
function matches(e: EntryIndex; x: Pixel; t: TimeValue): boolean;
begin
  return bank[e].valid & !bank[e].flushing & bank[e].count < LIMIT &
         bank[e].xmin <= x + 1 & x <= bank[e].xmax + 1 &
         signed_diff(t, bank[e].last) <= WINDOW & signed_diff(t, bank[e].last) >= -WINDOW;
end;

function lapsed(e: EntryIndex): boolean;
begin
  return release_valid & signed_diff(release_time, bank[e].last) > WINDOW;
end;

function wants_close(e: EntryIndex): boolean;
begin
  return bank[e].valid & (bank[e].count = LIMIT | lapsed(e) | bank[e].flushing);
end;

procedure clear_stage(var s: Stage);
begin
  undefine s;
  s.op := OP_NONE;
  s.read := false;
  s.close := false;
end;

procedure free_entry(e: EntryIndex);
begin
  undefine bank[e];
  bank[e].valid := false;
end;

-- time shift
-- every rule compares times only by difference, so the state is shifted to put the release
-- time at zero, which divides the state count by the time space
function shift(a: TimeValue; r: TimeValue): TimeValue;
begin
  return (a + TIME_SPACE - r) % TIME_SPACE;
end;

procedure shift_words(var w: Words; r: TimeValue);
begin
  w.first := shift(w.first, r);
end;

procedure normalize();
var r: TimeValue;
begin
  if release_valid then
    r := release_time;
  else
    r := 0;
    for e: EntryIndex do
      if bank[e].valid then
        r := bank[e].last;
      end;
    end;
  end;

  if release_valid then
    release_time := 0;
  end;
  for e: EntryIndex do
    if bank[e].valid then
      bank[e].last := shift(bank[e].last, r);
    end;
    if !isundefined(memory[e].first) then
      shift_words(memory[e], r);
    end;
    if truth[e].valid then
      shift_words(truth[e].words, r);
    end;
  end;
  if e2.op = OP_UPDATE | e2.op = OP_ALLOCATE then
    e2.t := shift(e2.t, r);
  end;
  if e2.read & !isundefined(e2.read_data.first) then
    shift_words(e2.read_data, r);
  end;
  if e2.close then
    shift_words(e2.close_truth, r);
  end;
  if e3.op = OP_UPDATE | e3.op = OP_ALLOCATE then
    e3.t := shift(e3.t, r);
  end;
  if e3.read & !isundefined(e3.read_data.first) then
    shift_words(e3.read_data, r);
  end;
  if e3.close then
    shift_words(e3.close_truth, r);
  end;
  if result.valid then
    shift_words(result.data, r);
  end;
  if close_out.valid then
    shift_words(close_out.data, r);
  end;
end;

-- e3: add with the bypass, and close readout
procedure stage_e3();
var base: Words;
var data: Words;
var next: Result;
var e: EntryIndex;
begin
  undefine next;
  next.valid := false;

  if e3.read & e3.read_stale then
    assert result.valid & result.entry = e3.read_entry "read data older than the entry's last write is used";
  end;

  switch e3.op
  case OP_NONE:
  case OP_UPDATE:
    if result.valid & result.entry = e3.entry then
      base := result.data;
    else
      base := e3.read_data;
    end;
    next.valid := true;
    next.entry := e3.entry;
    next.data := add_words(base, hit_words(e3.x, e3.t));
  case OP_ALLOCATE:
    next.valid := true;
    next.entry := e3.entry;
    next.data := hit_words(e3.x, e3.t);
  case OP_MERGE:
    assert result.valid & result.entry = e3.entry "merge without the survivor's own result";
    next.valid := true;
    next.entry := e3.entry;
    next.data := add_words(result.data, e3.read_data);
  else
    error "unexpected operation in e3";
  end;

  if next.valid then
    e := next.entry;
    assert truth[e].valid "write to an entry that holds no cluster";
    assert next.data = truth[e].words "written sums differ from the hits assigned";
  end;

  if e3.close then
    e := e3.read_entry;
    if result.valid & result.entry = e then
      data := result.data;
    else
      data := e3.read_data;
    end;
    assert !close_out.valid "close record overrun";
    assert data = e3.close_truth "closed record differs from the hits that joined";
    close_out.valid := true;
    close_out.entry := e;
    close_out.data := data;
  end;

  result := next;
  clear_stage(e3);
end;

function empty(): boolean;
begin
  return !merge_pending & e2.op = OP_NONE & e3.op = OP_NONE & !e2.close & !e3.close &
         !close_out.valid & forall e: EntryIndex do !bank[e].valid end;
end;

-- e1: compare, select and read
procedure launch_read(var s: Stage; e: EntryIndex);
begin
  s.read := true;
  s.read_entry := e;
  s.read_data := memory[e];
  s.read_stale := result.valid & result.entry = e;
end;

function close_candidate(): 0..ENTRIES;
begin
  for e: EntryIndex do
    if wants_close(e) then
      return e;
    end;
  end;
  return ENTRIES;
end;

function close_path_free(): boolean;
begin
  return !close_out.valid & !e3.close;
end;

procedure launch_close(e: EntryIndex);
begin
  launch_read(e2, e);
  e2.close := true;
  assert truth[e].valid "close of an entry that holds no cluster";
  e2.close_truth := truth[e].words;
  undefine truth[e];
  truth[e].valid := false;
  free_entry(e);
end;

-- a hit waits while a close is due and the centroid path is busy, and while it
-- needs a forced close that the busy path cannot take
function hit_stalls(x: Pixel; t: TimeValue): boolean;
var any_match: boolean;
var any_free: boolean;
begin
  if close_candidate() < ENTRIES & !close_path_free() then
    return true;
  end;
  any_match := false;
  any_free := false;
  for e: EntryIndex do
    if matches(e, x, t) then
      any_match := true;
    end;
    if !bank[e].valid then
      any_free := true;
    end;
  end;
  return !any_match & !any_free & !close_path_free();
end;

procedure join_truth(e: EntryIndex; x: Pixel; t: TimeValue);
begin
  assert truth[e].interval = interval "hit joins a cluster of an earlier flush interval";
  truth[e].words := add_words(truth[e].words, hit_words(x, t));
end;

procedure stage_e1_slot(read_free: boolean);
var c: 0..ENTRIES;
begin
  c := close_candidate();
  if read_free & c < ENTRIES & close_path_free() then
    launch_close(c);
  end;
end;

procedure issue_hit(x: Pixel; t: TimeValue);
var first: 0..ENTRIES;
var second: 0..ENTRIES;
var free: 0..ENTRIES;
var oldest: EntryIndex;
begin
  first := ENTRIES;
  second := ENTRIES;
  for e: EntryIndex do
    if matches(e, x, t) then
      if first = ENTRIES then
        first := e;
      elsif second = ENTRIES then
        second := e;
      end;
    end;
  end;

  e2.x := x;
  e2.t := t;

  if first = ENTRIES then
    free := ENTRIES;
    for e: EntryIndex do
      if !bank[e].valid & free = ENTRIES then
        free := e;
      end;
    end;
    if free = ENTRIES then
      oldest := 0;
      for e: EntryIndex do
        if signed_diff(bank[e].last, bank[oldest].last) < 0 then
          oldest := e;
        end;
      end;
      launch_close(oldest);
      free := oldest;
    else
      stage_e1_slot(true);
    end;
    e2.op := OP_ALLOCATE;
    e2.entry := free;
    truth[free].valid := true;
    truth[free].words := hit_words(x, t);
    truth[free].interval := interval;
  else
    e2.op := OP_UPDATE;
    e2.entry := first;
    launch_read(e2, first);
    join_truth(first, x, t);
    if second < ENTRIES then
      if bank[first].count + 1 + bank[second].count <= LIMIT then
        merge_pending := true;
        merge_survivor := first;
        merge_other := second;
      end;
    end;
  end;
end;

-- even cycle: e3, then e1
ruleset x: Pixel; offset: 0..BUCKET_TICKS do
  rule "even cycle issues a hit"
    !odd & !merge_pending & release_valid & !draining &
    !hit_stalls(x, (release_time + offset) % TIME_SPACE)
  ==>
  var t: TimeValue;
  begin
    t := (release_time + offset) % TIME_SPACE;
    stage_e3();
    issue_hit(x, t);
    release_time := t - t % BUCKET_TICKS;
    odd := true;
    normalize();
  end;
end;

ruleset x: Pixel; t: TimeValue do
  rule "even cycle issues the first hit of a flush interval"
    !odd & !merge_pending & !release_valid & !draining & !hit_stalls(x, t)
  ==>
  begin
    stage_e3();
    issue_hit(x, t);
    release_valid := true;
    release_time := t - t % BUCKET_TICKS;
    odd := true;
    normalize();
  end;
end;

rule "even cycle issues the merge slot"
  !odd & merge_pending
==>
begin
  stage_e3();
  e2.op := OP_MERGE;
  e2.entry := merge_survivor;
  e2.other := merge_other;
  launch_read(e2, merge_other);
  assert truth[merge_other].interval = interval "merge across flush intervals";
  truth[merge_survivor].words := add_words(truth[merge_survivor].words, truth[merge_other].words);
  undefine truth[merge_other];
  truth[merge_other].valid := false;
  merge_pending := false;
  undefine merge_survivor;
  undefine merge_other;
  odd := true;
  normalize();
end;

rule "even cycle passes a flush marker"
  !odd & !merge_pending & !(draining & drain_marker)
==>
begin
  if draining then
    drain_marker := true;
  end;
  stage_e3();
  for e: EntryIndex do
    if bank[e].valid then
      bank[e].flushing := true;
    end;
  end;
  stage_e1_slot(true);
  release_valid := false;
  undefine release_time;
  interval := !interval;
  odd := true;
  normalize();
end;

rule "even cycle without a hit"
  !odd & !merge_pending & !(draining & (!drain_marker | empty()))
==>
begin
  stage_e3();
  stage_e1_slot(true);
  odd := true;
  normalize();
end;

-- odd cycle: e2 updates the bank, e4 writes, and the centroid unit may take the close
ruleset ready: boolean do
rule "odd cycle"
  odd & (ready | !draining)
==>
var i: EntryIndex;
var j: EntryIndex;
begin
  if ready & close_out.valid then
    undefine close_out;
    close_out.valid := false;
  end;

  if result.valid then
    memory[result.entry] := result.data;
  end;

  if e2.op != OP_NONE then
    i := e2.entry;
  end;
  switch e2.op
  case OP_NONE:
  case OP_UPDATE:
    if e2.x < bank[i].xmin then
      bank[i].xmin := e2.x;
    end;
    if e2.x > bank[i].xmax then
      bank[i].xmax := e2.x;
    end;
    bank[i].last := later(bank[i].last, e2.t);
    bank[i].count := bank[i].count + 1;
  case OP_ALLOCATE:
    assert !bank[i].valid "allocation of an open entry";
    bank[i].valid := true;
    bank[i].xmin := e2.x;
    bank[i].xmax := e2.x;
    bank[i].last := e2.t;
    bank[i].count := 1;
    bank[i].flushing := false;
  case OP_MERGE:
    j := e2.other;
    if bank[j].xmin < bank[i].xmin then
      bank[i].xmin := bank[j].xmin;
    end;
    if bank[j].xmax > bank[i].xmax then
      bank[i].xmax := bank[j].xmax;
    end;
    bank[i].last := later(bank[i].last, bank[j].last);
    bank[i].count := bank[i].count + bank[j].count;
    bank[i].flushing := bank[i].flushing | bank[j].flushing;
    free_entry(j);
  else
    error "unexpected operation in e2";
  end;

  for e: EntryIndex do
    if !bank[e].valid then
      undefine memory[e];
    end;
  end;

  if draining then
    if e3.close | close_out.valid | e3.op != OP_NONE then
      idle_cycles := 0;
    else
      assert idle_cycles < DRAIN_LIMIT "pipeline holds clusters that never close";
      idle_cycles := idle_cycles + 1;
    end;
  end;

  e3 := e2;
  clear_stage(e2);
  odd := false;
  normalize();
end;
end;

-- drain check
-- once the sorter stops, it sends one marker and the centroid unit takes every close, so
-- the bank must empty with no more than a few cycles between closes
rule "sorter stops"
  !draining & !odd
==>
begin
  draining := true;
  drain_marker := false;
  idle_cycles := 0;
end;

rule "pipeline is empty"
  draining & drain_marker & empty()
==>
begin
end;

startstate
begin
  draining := false;
  drain_marker := false;
  idle_cycles := 0;
  odd := false;
  for e: EntryIndex do
    free_entry(e);
    undefine truth[e];
    truth[e].valid := false;
  end;
  undefine memory;
  release_valid := false;
  undefine release_time;
  interval := false;
  merge_pending := false;
  undefine merge_survivor;
  undefine merge_other;
  clear_stage(e2);
  clear_stage(e3);
  undefine result;
  result.valid := false;
  undefine close_out;
  close_out.valid := false;
end;

-- checks
invariant "bank and truth agree on open entries"
  forall e: EntryIndex do
    bank[e].valid -> truth[e].valid | (e2.op = OP_MERGE & e2.other = e)
  end;
