-- 4 buckets of 2 slots and a time space of 12 buckets stand for 32 of 64 and 2^16 bucket tags
-- fine time, pixel and charge are left out, so a hit is its bucket time
-- the release buffer holds 1 entry, and the link and the cluster pipeline are free to stall
-- counters are left out, and a flush command may arrive in any cycle

const
  BUCKETS: 4;
  SLOTS: 2;
  TIME_SPACE: 12;
  HALF_SPACE: 6;
  DELAY: 1;
  BUFFER_DEPTH: 1;

type
  BucketIndex: 0..BUCKETS-1;
  SlotIndex: 0..SLOTS-1;
  SlotCount: 0..SLOTS;
  Span: 0..BUCKETS;
  TimeValue: 0..TIME_SPACE-1;
  BufferCount: 0..BUFFER_DEPTH;
  BufferIndex: 0..BUFFER_DEPTH-1;

  InputKind: enum { IN_NONE, IN_HIT };
  ReleaseKind: enum { REL_HIT, REL_MARKER };

  Slot: record
    valid: boolean;
    time: TimeValue;
    before_flush: boolean;
  end;

  Bucket: record
    count: SlotCount;
    tag: TimeValue;
    slot: array [SlotIndex] of Slot;
  end;

  ReleaseEntry: record
    kind: ReleaseKind;
    time: TimeValue;
    hit_time: TimeValue;
  end;

var
  bucket: array [BucketIndex] of Bucket;

  head: BucketIndex;
  drain: Span;
  base: TimeValue;
  newest: 0..BUCKETS-1;
  window_set: boolean;
  active_any: boolean;

  readout_busy: boolean;
  readout_bucket: BucketIndex;
  readout_slot: SlotCount;

  marker_pending: boolean;
  flush_remaining: Span;

  input_kind: InputKind;
  input_time: TimeValue;

  buffer: array [BufferIndex] of ReleaseEntry;
  buffer_count: BufferCount;

  order_valid: boolean;
  order_last: TimeValue;

  draining: boolean;
  drain_flushed: boolean;

function offset(a: TimeValue; b: TimeValue): TimeValue;
begin
  return (a + TIME_SPACE - b) % TIME_SPACE;
end;

function room(): Span;
begin
  if readout_busy then
    return BUCKETS - drain - 1;
  end;
  return BUCKETS - drain;
end;

function active_index(k: 0..BUCKETS-1): BucketIndex;
begin
  return (head + drain + k) % BUCKETS;
end;

function head_releasable(): boolean;
begin
  return drain = 0 & active_any & newest >= DELAY + 1;
end;

-- the window's first bucket is releasable; a hit past the window is then dropped, whatever the drain
function window_releasable(): boolean;
begin
  return active_any & newest >= DELAY + 1;
end;

-- a jump keeps at most BUCKETS - 1 - DELAY buckets of margin, so the new window starts after the drained buckets
function jump_margin(): TimeValue;
begin
  if DELAY <= BUCKETS - 1 - DELAY then
    return DELAY;
  end;
  return BUCKETS - 1 - DELAY;
end;

function release_waiting(): boolean;
begin
  return readout_busy | drain > 0;
end;

procedure push(kind: ReleaseKind; time: TimeValue; hit_time: TimeValue);
begin
  assert buffer_count < BUFFER_DEPTH "release buffer overrun";
  buffer[buffer_count].kind := kind;
  if kind = REL_HIT then
    buffer[buffer_count].time := time;
    buffer[buffer_count].hit_time := hit_time;
  end;
  buffer_count := buffer_count + 1;
end;

procedure clear_bucket(b: BucketIndex);
begin
  bucket[b].count := 0;
  undefine bucket[b].tag;
  for s: SlotIndex do
    assert !bucket[b].slot[s].valid "bucket cleared with a hit not released";
    undefine bucket[b].slot[s];
    bucket[b].slot[s].valid := false;
  end;
end;

-- filing
procedure file_hit(k: 0..BUCKETS-1; t: TimeValue);
var b: BucketIndex;
var c: SlotCount;
begin
  b := active_index(k);
  assert !(readout_busy & readout_bucket = b) "filing into a bucket under readout";

  if bucket[b].count = SLOTS then
    return;
  end;

  if bucket[b].count > 0 then
    assert bucket[b].tag = (base + k) % TIME_SPACE "bucket holds hits of another time";
  end;

  c := bucket[b].count;
  assert !bucket[b].slot[c].valid "slot overwritten while it holds a hit";
  bucket[b].slot[c].valid := true;
  bucket[b].slot[c].time := t;
  bucket[b].slot[c].before_flush := false;
  bucket[b].count := c + 1;
  bucket[b].tag := (base + k) % TIME_SPACE;

  if !active_any | k > newest then
    newest := k;
  end;
  active_any := true;
end;

procedure move_active_to_drain();
begin
  if active_any then
    drain := drain + newest + 1;
  end;
  active_any := false;
  newest := 0;
end;

-- time shift
-- every rule compares times only by difference, so the state is shifted to put its
-- oldest reference at zero, which divides the state count by the time space
function shift(a: TimeValue; r: TimeValue): TimeValue;
begin
  return (a + TIME_SPACE - r) % TIME_SPACE;
end;

procedure normalize();
var r: TimeValue;
var found: boolean;
var b: BucketIndex;
begin
  found := false;
  r := 0;
  if window_set then
    r := base;
    found := true;
  elsif order_valid then
    r := order_last;
    found := true;
  end;
  for i: BufferIndex do
    if !found & i < buffer_count then
      if buffer[i].kind = REL_HIT then
        r := buffer[i].time;
        found := true;
      end;
    end;
  end;
  for k: BucketIndex do
    b := (head + k) % BUCKETS;
    if !found & bucket[b].count > 0 then
      r := bucket[b].tag;
      found := true;
    end;
  end;
  if !found & input_kind = IN_HIT then
    r := input_time;
  end;

  if window_set then
    base := shift(base, r);
  end;
  if order_valid then
    order_last := shift(order_last, r);
  end;
  if input_kind = IN_HIT then
    input_time := shift(input_time, r);
  end;
  for i: BufferIndex do
    if i < buffer_count then
      if buffer[i].kind = REL_HIT then
        buffer[i].time := shift(buffer[i].time, r);
        buffer[i].hit_time := shift(buffer[i].hit_time, r);
      end;
    end;
  end;
  for k: BucketIndex do
    if bucket[k].count > 0 then
      bucket[k].tag := shift(bucket[k].tag, r);
    end;
    for s: SlotIndex do
      if bucket[k].slot[s].valid then
        bucket[k].slot[s].time := shift(bucket[k].slot[s].time, r);
      end;
    end;
  end;
end;

-- link
ruleset t: TimeValue do
  rule "link delivers a hit"
    !draining & input_kind = IN_NONE
  ==>
  begin
    input_kind := IN_HIT;
    input_time := t;
    normalize();
  end;
end;

-- classify
rule "sorter takes the input hit"
  input_kind = IN_HIT &
  !(window_set &
    offset(input_time, base) < HALF_SPACE &
    ((offset(input_time, base) < BUCKETS & offset(input_time, base) >= room()) |
     (offset(input_time, base) >= BUCKETS & !readout_busy & !(marker_pending & flush_remaining = 0) &
      (drain > 0 | window_releasable()))))
==>
var d: TimeValue;
var started: boolean;
begin
  started := !window_set;
  if started then
    base := (input_time + TIME_SPACE - DELAY) % TIME_SPACE;
    window_set := true;
  end;

  d := offset(input_time, base);

  if d >= HALF_SPACE then
    input_kind := IN_NONE;
    undefine input_time;
  elsif d < BUCKETS then
    if d < room() then
      file_hit(d, input_time);
      input_kind := IN_NONE;
      undefine input_time;
    else
      assert started "stalled hit taken";
    end;
  elsif window_releasable() then
    assert readout_busy | (marker_pending & flush_remaining = 0) "overflow drop with the release path idle";
    input_kind := IN_NONE;
    undefine input_time;
  else
    move_active_to_drain();
    base := (input_time + TIME_SPACE - jump_margin()) % TIME_SPACE;
  end;
  normalize();
end;

-- flush
-- a flush waits for the previous marker, because a restarted count would let hits
-- filed between the two flushes share a flush interval with older times
-- the idle flush waits for a stalled hit to be filed, because a hit filed after the flush
-- lands in the new window and no later idle flush would release it
rule "sorter takes a flush command"
  !marker_pending & !drain_flushed & !(draining & input_kind = IN_HIT)
==>
begin
  if draining then
    drain_flushed := true;
  end;
  move_active_to_drain();
  window_set := false;
  undefine base;
  flush_remaining := drain;
  if readout_busy then
    flush_remaining := flush_remaining + 1;
  end;
  marker_pending := true;
  for b: BucketIndex do
    for s: SlotIndex do
      if bucket[b].slot[s].valid then
        bucket[b].slot[s].before_flush := true;
      end;
    end;
  end;
  normalize();
end;

-- release
-- a marker that is due holds the release path, so no later bucket can pass it while the buffer is full
function marker_due(): boolean;
begin
  return marker_pending & flush_remaining = 0;
end;

rule "release starts a drained bucket"
  !readout_busy & !marker_due() & drain > 0
==>
begin
  if bucket[head].count = 0 then
    if flush_remaining > 0 then
      flush_remaining := flush_remaining - 1;
    end;
  else
    readout_busy := true;
    readout_bucket := head;
    readout_slot := 0;
  end;
  head := (head + 1) % BUCKETS;
  drain := drain - 1;
  normalize();
end;

rule "release starts the active head"
  !readout_busy & !marker_due() & head_releasable()
==>
begin
  if bucket[head].count > 0 then
    readout_busy := true;
    readout_bucket := head;
    readout_slot := 0;
  end;
  head := (head + 1) % BUCKETS;
  base := (base + 1) % TIME_SPACE;
  newest := newest - 1;
  normalize();
end;

rule "readout moves a slot to the buffer"
  readout_busy & readout_slot < bucket[readout_bucket].count & buffer_count < BUFFER_DEPTH
==>
var b: BucketIndex;
var s: SlotIndex;
begin
  b := readout_bucket;
  s := readout_slot;
  assert bucket[b].slot[s].valid "readout of an empty slot";
  push(REL_HIT, bucket[b].tag, bucket[b].slot[s].time);
  undefine bucket[b].slot[s];
  bucket[b].slot[s].valid := false;
  readout_slot := readout_slot + 1;
  normalize();
end;

rule "readout ends"
  readout_busy & readout_slot = bucket[readout_bucket].count
==>
begin
  clear_bucket(readout_bucket);
  if flush_remaining > 0 then
    flush_remaining := flush_remaining - 1;
  end;
  readout_busy := false;
  undefine readout_bucket;
  undefine readout_slot;
  normalize();
end;

rule "release sends the flush marker"
  marker_due() & buffer_count < BUFFER_DEPTH
==>
begin
  for b: BucketIndex do
    for s: SlotIndex do
      assert !(bucket[b].slot[s].valid & bucket[b].slot[s].before_flush) "flush marker ahead of a hit filed before the flush";
    end;
  end;
  push(REL_MARKER, 0, 0);
  marker_pending := false;
  normalize();
end;

-- cluster pipeline takes the buffer head
rule "pipeline takes a release entry"
  buffer_count > 0
==>
begin
  switch buffer[0].kind
  case REL_HIT:
    assert buffer[0].time = buffer[0].hit_time "hit released with another time";
    if order_valid then
      assert offset(buffer[0].time, order_last) < HALF_SPACE "released time went backwards";
    end;
    order_valid := true;
    order_last := buffer[0].time;
  case REL_MARKER:
    order_valid := false;
    undefine order_last;
  else
    error "unexpected release entry";
  end;

  for i: BufferIndex do
    if i < buffer_count - 1 then
      buffer[i] := buffer[i + 1];
    end;
  end;
  buffer_count := buffer_count - 1;
  undefine buffer[buffer_count];
  normalize();
end;

-- drain check
-- once the link stops, the sorter gets one flush and must then empty itself, so a state in
-- which no rule can fire while hits are held is a deadlock
function empty(): boolean;
begin
  return input_kind = IN_NONE & buffer_count = 0 & !readout_busy & !marker_pending &
         forall b: BucketIndex do bucket[b].count = 0 end;
end;

rule "link stops"
  !draining
==>
begin
  draining := true;
end;

rule "sorter is empty"
  draining & drain_flushed & empty()
==>
begin
end;

startstate
begin
  draining := false;
  drain_flushed := false;
  undefine bucket;
  for b: BucketIndex do
    bucket[b].count := 0;
    for s: SlotIndex do
      bucket[b].slot[s].valid := false;
    end;
  end;
  head := 0;
  drain := 0;
  undefine base;
  newest := 0;
  window_set := false;
  active_any := false;
  readout_busy := false;
  undefine readout_bucket;
  undefine readout_slot;
  marker_pending := false;
  flush_remaining := 0;
  input_kind := IN_NONE;
  undefine input_time;
  undefine buffer;
  buffer_count := 0;
  order_valid := false;
  undefine order_last;
end;

-- checks
invariant "bucket count matches its slots"
  forall b: BucketIndex do
    forall s: SlotIndex do
      (readout_busy & readout_bucket = b & s < readout_slot)
        ? !bucket[b].slot[s].valid
        : bucket[b].slot[s].valid = (s < bucket[b].count)
    end
  end;

invariant "held hit carries its bucket time"
  forall b: BucketIndex do
    forall s: SlotIndex do
      bucket[b].slot[s].valid -> bucket[b].tag = bucket[b].slot[s].time
    end
  end;

invariant "drain and active region fit the ring"
  active_any -> newest < room();
