-- two buckets share one buffer line, so their write-outs meet
const
  BUCKETS: 2;
  SLOTS: 2;
  CHECKS: 3;
  ANCHORS: 5;
  WRITEOUTS: 3;

type
  Bucket: 0..BUCKETS-1;
  Slot: 0..SLOTS-1;
  Check: 0..CHECKS-1;
  Position: 1..ANCHORS+1;
  WriteoutId: 0..WRITEOUTS-1;

  Entry: record
    valid: boolean;
    check: Check;
    position: Position;
  end;

  Line: array [Slot] of Entry;

  Tag: enum { tag_empty, tag_other, tag_current };

  DramEntry: record
    tag: Tag;
    check: Check;
    position: Position;
  end;

  DramLine: array [Slot] of DramEntry;

  WriteoutState: enum { wo_idle, wo_waiting, wo_reading, wo_writing };

  Writeout: record
    state: WriteoutState;
    bucket: Bucket;
    order: Position;
    entries: Line;
  end;

  Phase: enum { phase_anchors, phase_flush, phase_done, phase_checked };

var
  phase: Phase;
  next_position: Position;
  buffer_valid: boolean;
  buffer_bucket: Bucket;
  buffer: Line;
  writeouts: array [WriteoutId] of Writeout;
  dram: array [Bucket] of DramLine;
  initial_dram: array [Bucket] of DramLine;

  -- one outstanding message of each kind per id
  ar_sent: array [WriteoutId] of boolean;
  r_sent: array [WriteoutId] of boolean;
  r_data: array [WriteoutId] of DramLine;
  w_sent: array [WriteoutId] of boolean;
  w_data: array [WriteoutId] of DramLine;
  b_sent: array [WriteoutId] of boolean;

  -- sequential rule, kept beside the hardware
  expected: array [Bucket] of Line;
  touched: array [Bucket] of boolean;

procedure ClearEntry(var entry: Entry);
begin
  entry.valid := false;
  undefine entry.check;
  undefine entry.position;
end;

procedure ClearLine(var line: Line);
begin
  for s: Slot do
    ClearEntry(line[s]);
  end;
end;

procedure ClearDramLine(var line: DramLine);
begin
  for s: Slot do
    line[s].tag := tag_empty;
    undefine line[s].check;
    undefine line[s].position;
  end;
end;

function LineHolds(line: Line; check: Check): boolean;
begin
  return exists s: Slot do line[s].valid & line[s].check = check endexists;
end;

function LineFull(line: Line): boolean;
begin
  return forall s: Slot do line[s].valid endforall;
end;

procedure InsertLowest(var line: Line; check: Check; position: Position);
var placed: boolean;
begin
  placed := false;
  for s: Slot do
    if !placed & !line[s].valid then
      line[s].valid := true;
      line[s].check := check;
      line[s].position := position;
      placed := true;
    end;
  end;
end;

procedure ApplySequential(bucket: Bucket; check: Check; position: Position);
begin
  touched[bucket] := true;
  if !LineHolds(expected[bucket], check) then
    InsertLowest(expected[bucket], check, position);
  end;
end;

function InFlightHolds(bucket: Bucket; check: Check): boolean;
begin
  return exists w: WriteoutId do
    writeouts[w].state != wo_idle & writeouts[w].bucket = bucket & LineHolds(writeouts[w].entries, check)
  endexists;
end;

function FreeWriteout(): boolean;
begin
  return exists w: WriteoutId do writeouts[w].state = wo_idle endexists;
end;

-- write-out of the buffer line, ordered by the position that forced it
procedure StartWriteout(order: Position);
var done: boolean;
begin
  done := false;
  for w: WriteoutId do
    if !done & writeouts[w].state = wo_idle then
      writeouts[w].state := wo_waiting;
      writeouts[w].bucket := buffer_bucket;
      writeouts[w].order := order;
      writeouts[w].entries := buffer;
      done := true;
    end;
  end;
  assert done "write-out without a free entry";
  buffer_valid := false;
  undefine buffer_bucket;
  ClearLine(buffer);
end;

-- merge, kept entries stay, new checks fill the lowest empty slots
function Merge(line: DramLine; entries: Line): DramLine;
var result: DramLine;
var present: boolean;
var placed: boolean;
begin
  for s: Slot do
    if line[s].tag = tag_current then
      result[s] := line[s];
    else
      result[s].tag := tag_empty;
      undefine result[s].check;
      undefine result[s].position;
    end;
  end;
  for e: Slot do
    if entries[e].valid then
      present := exists s: Slot do result[s].tag = tag_current & result[s].check = entries[e].check endexists;
      placed := present;
      for s: Slot do
        if !placed & result[s].tag = tag_empty then
          result[s].tag := tag_current;
          result[s].check := entries[e].check;
          result[s].position := entries[e].position;
          placed := true;
        end;
      end;
    end;
  end;
  return result;
end;

-- anchors of pass 1
ruleset bucket: Bucket; check: Check do
  rule "anchor"
    phase = phase_anchors & next_position <= ANCHORS
    & (InFlightHolds(bucket, check)
       | !buffer_valid
       | (buffer_bucket = bucket & (LineHolds(buffer, check) | !LineFull(buffer)))
       | FreeWriteout())
  ==>
  begin
    ApplySequential(bucket, check, next_position);
    if InFlightHolds(bucket, check) then
      -- dropped, an earlier entry of this check is on its way to dram
    elsif buffer_valid & buffer_bucket = bucket & LineHolds(buffer, check) then
      -- dropped, same check in the line
    else
      if buffer_valid & (buffer_bucket != bucket | LineFull(buffer)) then
        StartWriteout(next_position);
      end;
      buffer_valid := true;
      buffer_bucket := bucket;
      InsertLowest(buffer, check, next_position);
    end;
    next_position := next_position + 1;
  end;
end;

-- end of pass 1
rule "flush"
  phase = phase_anchors & next_position > ANCHORS & (!buffer_valid | FreeWriteout())
==>
begin
  if buffer_valid then
    StartWriteout(next_position);
  end;
  phase := phase_flush;
end;

rule "pass 1 done"
  phase = phase_flush & forall w: WriteoutId do writeouts[w].state = wo_idle endforall
==>
begin
  phase := phase_done;
end;

-- same bucket write-outs in order, each one from read to write response
ruleset w: WriteoutId do
  rule "issue bucket read"
    writeouts[w].state = wo_waiting
    & forall v: WriteoutId do
        v = w | writeouts[v].state = wo_idle | writeouts[v].bucket != writeouts[w].bucket
        | writeouts[v].order > writeouts[w].order
      endforall
  ==>
  begin
    assert !ar_sent[w] & !r_sent[w] & !w_sent[w] & !b_sent[w] "id still in use";
    writeouts[w].state := wo_reading;
    ar_sent[w] := true;
  end;

  rule "dram serves read"
    ar_sent[w]
  ==>
  begin
    ar_sent[w] := false;
    r_sent[w] := true;
    r_data[w] := dram[writeouts[w].bucket];
  end;

  rule "read data"
    r_sent[w]
  ==>
  begin
    assert writeouts[w].state = wo_reading "read data not expected";
    r_sent[w] := false;
    w_sent[w] := true;
    w_data[w] := Merge(r_data[w], writeouts[w].entries);
    ClearDramLine(r_data[w]);
    writeouts[w].state := wo_writing;
  end;

  rule "dram serves write"
    w_sent[w]
  ==>
  begin
    w_sent[w] := false;
    b_sent[w] := true;
    dram[writeouts[w].bucket] := w_data[w];
    ClearDramLine(w_data[w]);
  end;

  rule "write response"
    b_sent[w]
  ==>
  begin
    assert writeouts[w].state = wo_writing "write response not expected";
    b_sent[w] := false;
    writeouts[w].state := wo_idle;
    undefine writeouts[w].bucket;
    undefine writeouts[w].order;
    ClearLine(writeouts[w].entries);
  end;
end;

-- first read of pass 2 sees the sequential index
rule "pass 2 read"
  phase = phase_done
==>
begin
  assert forall w: WriteoutId do !ar_sent[w] & !r_sent[w] & !w_sent[w] & !b_sent[w] endforall
    "pass 2 before every write response";
  for b: Bucket do
    for s: Slot do
      if touched[b] then
        if expected[b][s].valid then
          assert dram[b][s].tag = tag_current
            & dram[b][s].check = expected[b][s].check
            & dram[b][s].position = expected[b][s].position "index entry differs";
        else
          assert dram[b][s].tag = tag_empty "stale slot left in a written line";
        end;
      else
        assert dram[b][s].tag = initial_dram[b][s].tag "untouched line changed";
      end;
    end;
  end;
  phase := phase_checked;
end;

invariant "one write-out of a bucket between read and response"
  forall v: WriteoutId do forall w: WriteoutId do
    v = w | writeouts[v].state = wo_idle | writeouts[w].state = wo_idle
    | writeouts[v].bucket != writeouts[w].bucket
    | writeouts[v].state = wo_waiting | writeouts[w].state = wo_waiting
  endforall endforall;

invariant "buffer line holds one bucket without repeats"
  !buffer_valid | forall s: Slot do forall t: Slot do
    s = t | !buffer[s].valid | !buffer[t].valid | buffer[s].check != buffer[t].check
  endforall endforall;

-- the finished segment loops on itself, so only a state without a move is a deadlock
rule "segment complete"
  phase = phase_checked
==>
begin
end;

-- dram starts with empty slots and slots of another segment tag
ruleset pattern: 0..15 do
  startstate "start"
  begin
    phase := phase_anchors;
    next_position := 1;
    buffer_valid := false;
    undefine buffer_bucket;
    ClearLine(buffer);
    for w: WriteoutId do
      writeouts[w].state := wo_idle;
      undefine writeouts[w].bucket;
      undefine writeouts[w].order;
      ClearLine(writeouts[w].entries);
      ar_sent[w] := false;
      r_sent[w] := false;
      w_sent[w] := false;
      b_sent[w] := false;
      ClearDramLine(r_data[w]);
      ClearDramLine(w_data[w]);
    end;
    for b: Bucket do
      ClearDramLine(dram[b]);
      for s: Slot do
        if ((pattern >> (b * SLOTS + s)) & 1) = 1 then
          dram[b][s].tag := tag_other;
        end;
      end;
      ClearLine(expected[b]);
      touched[b] := false;
    end;
    initial_dram := dram;
  end;
end;
