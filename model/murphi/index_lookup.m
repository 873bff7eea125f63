-- every set in one bank, so each look-up read blocks every fill
const
  ANCHORS: 4;
  SETS: 3;
  WAYS: 2;
  CHECKS: 3;
  ORDER_DEPTH: 3;
  MISSES: 2;
  NEGATIVE: 3;

type
  AnchorId: 0..ANCHORS-1;
  AnchorCount: 0..ANCHORS;
  SetId: 0..SETS-1;
  WayId: 0..WAYS-1;
  Check: 0..CHECKS-1;
  Count: 2..3;
  Position: 1..NEGATIVE;
  MissId: 0..MISSES-1;
  MissCount: 0..MISSES;

  Way: record
    valid: boolean;
    check: Check;
    count: Count;
    position: Position;
  end;

  SetLine: array [WayId] of Way;
  CacheTable: array [SetId] of SetLine;

  AnchorState: enum { a_absent, a_waiting, a_joined, a_issued, a_missed, a_done, a_emitted };

  Anchor: record
    state: AnchorState;
    set: SetId;
    check: Check;
    count: Count;
    candidate: Position;
    expected: Position;
    expected_miss: boolean;
  end;

  Stage: record
    valid: boolean;
    anchor: AnchorId;
    replay: boolean;
  end;

  CompareStage: record
    valid: boolean;
    anchor: AnchorId;
    replay: boolean;
    data: SetLine;
  end;

  SelectStage: record
    valid: boolean;
    anchor: AnchorId;
    replay: boolean;
    hit: boolean;
    hit_position: Position;
    victim: WayId;
  end;

  MissState: enum { m_free, m_reading, m_filling, m_replaying };

  Miss: record
    state: MissState;
    set: SetId;
    owner: AnchorId;
    victim: WayId;
    fill: Way;
  end;

  AnchorTable: array [AnchorId] of Anchor;
  MissTable: array [MissId] of Miss;

var
  anchors: AnchorTable;
  arrived: AnchorCount;
  emitted: AnchorCount;
  read_stage: Stage;
  compare_stage: CompareStage;
  select_stage: SelectStage;
  cache: CacheTable;
  misses: MissTable;
  dram_queue: array [MissId] of MissId;
  dram_queued: MissCount;

  -- sequential rule, kept beside the hardware
  reference: CacheTable;

-- dram bucket lines, position of the earliest entry with each check
function DramPosition(set: SetId; check: Check): Position;
begin
  if set = 0 then
    if check = 0 then return 1; elsif check = 1 then return 2; else return NEGATIVE; end;
  elsif set = 1 then
    if check = 2 then return 1; else return NEGATIVE; end;
  else
    return 2;
  end;
end;

procedure ClearWay(var way: Way);
begin
  way.valid := false;
  undefine way.check;
  undefine way.count;
  undefine way.position;
end;

function HitWay(line: SetLine; check: Check): WayId;
var found: WayId;
begin
  undefine found;
  for w: WayId do
    if isundefined(found) & line[w].valid & line[w].check = check then
      found := w;
    end;
  end;
  return found;
end;

function Hits(line: SetLine; check: Check): boolean;
begin
  return exists w: WayId do line[w].valid & line[w].check = check endexists;
end;

-- lowest empty way, else lowest count, then lowest position, then lowest way
function Victim(line: SetLine): WayId;
var best: WayId;
begin
  best := 0;
  for w: WayId do
    if !line[best].valid then
    elsif !line[w].valid then
      best := w;
    elsif line[w].count < line[best].count
          | (line[w].count = line[best].count & line[w].position < line[best].position) then
      best := w;
    end;
  end;
  return best;
end;

function ReferenceStep(var line: SetLine; check: Check; count: Count; set: SetId): Position;
var victim: WayId;
begin
  if Hits(line, check) then
    return line[HitWay(line, check)].position;
  end;
  victim := Victim(line);
  line[victim].valid := true;
  line[victim].check := check;
  line[victim].count := count;
  line[victim].position := DramPosition(set, check);
  return DramPosition(set, check);
end;

function MissOf(table: MissTable; set: SetId): MissCount;
var found: MissCount;
begin
  found := MISSES;
  for m: MissId do
    if table[m].state != m_free & table[m].set = set then
      found := m;
    end;
  end;
  return found;
end;

function SetInPipeline(set: SetId): boolean;
begin
  return (read_stage.valid & anchors[read_stage.anchor].set = set)
    | (compare_stage.valid & anchors[compare_stage.anchor].set = set)
    | (select_stage.valid & anchors[select_stage.anchor].set = set);
end;

function NewInPipeline(read: Stage; compare: CompareStage; select: SelectStage): MissCount;
var n: MissCount;
begin
  n := 0;
  if read.valid & !read.replay then n := n + 1; end;
  if compare.valid & !compare.replay & n < MISSES then n := n + 1; end;
  if select.valid & !select.replay & n < MISSES then n := n + 1; end;
  return n;
end;

procedure ClearStage(var stage: Stage);
begin
  stage.valid := false;
  undefine stage.anchor;
  undefine stage.replay;
end;

procedure Cycle(arrive: boolean; set: SetId; check: Check; count: Count; respond: boolean; ready: boolean);
var old_anchors: AnchorTable;
var old_misses: MissTable;
var old_read: Stage;
var old_compare: CompareStage;
var old_select: SelectStage;
var old_cache: CacheTable;
var old_queued: MissCount;
var write_done: boolean;
var m: MissCount;
var a: AnchorId;
var s: SetId;
var chosen: AnchorCount;
var free: MissCount;
begin
  old_anchors := anchors;
  old_misses := misses;
  old_read := read_stage;
  old_compare := compare_stage;
  old_select := select_stage;
  old_cache := cache;
  old_queued := dram_queued;

  -- result port, in anchor order
  if ready & emitted < ANCHORS then
    if old_anchors[emitted].state = a_done then
      assert old_anchors[emitted].candidate = old_anchors[emitted].expected "candidate differs from the sequential rule";
      anchors[emitted].state := a_emitted;
      undefine anchors[emitted].set;
      undefine anchors[emitted].check;
      undefine anchors[emitted].count;
      undefine anchors[emitted].candidate;
      undefine anchors[emitted].expected;
      undefine anchors[emitted].expected_miss;
      emitted := emitted + 1;
    end;
  end;

  -- fill write, only in a cycle without a read and with no look-up of its set in flight
  write_done := false;
  if !old_read.valid then
    for f: MissId do
      if !write_done & old_misses[f].state = m_filling then
        s := old_misses[f].set;
        if !(old_compare.valid & old_anchors[old_compare.anchor].set = s)
           & !(old_select.valid & old_anchors[old_select.anchor].set = s) then
          cache[s][old_misses[f].victim] := old_misses[f].fill;
          misses[f].state := m_replaying;
          undefine misses[f].owner;
          undefine misses[f].victim;
          ClearWay(misses[f].fill);
          write_done := true;
        end;
      end;
    end;
  end;

  -- dram read data, one id so in request order
  if respond & old_queued > 0 then
    m := dram_queue[0];
    assert old_misses[m].state = m_reading "read data for no outstanding miss";
    a := old_misses[m].owner;
    misses[m].state := m_filling;
    misses[m].fill.valid := true;
    misses[m].fill.check := old_anchors[a].check;
    misses[m].fill.count := old_anchors[a].count;
    misses[m].fill.position := DramPosition(misses[m].set, old_anchors[a].check);
    assert old_anchors[a].state = a_missed "fill for an anchor that is not waiting";
    anchors[a].state := a_done;
    anchors[a].candidate := misses[m].fill.position;
    for q: MissId do
      if q + 1 < old_queued then
        dram_queue[q] := dram_queue[q + 1];
      end;
    end;
    dram_queued := old_queued - 1;
    undefine dram_queue[dram_queued];
  end;

  -- select, a look-up behind an outstanding miss of its set is joined to it
  if old_select.valid then
    a := old_select.anchor;
    s := old_anchors[a].set;
    m := MissOf(old_misses, s);
    if m < MISSES & (old_misses[m].state = m_reading | old_misses[m].state = m_filling) then
      anchors[a].state := a_joined;
    elsif old_select.hit then
      assert m = MISSES | old_select.replay "look-up read before a fill of its set";
      assert !old_anchors[a].expected_miss "hit where the sequential rule misses";
      anchors[a].state := a_done;
      anchors[a].candidate := old_select.hit_position;
    else
      assert m = MISSES | old_select.replay "look-up read before a fill of its set";
      assert old_anchors[a].expected_miss "miss where the sequential rule hits";
      if m = MISSES then
        for f: MissId do
          if m = MISSES & misses[f].state = m_free then
            m := f;
          end;
        end;
        assert m < MISSES "miss without a free miss table entry";
      end;
      misses[m].state := m_reading;
      misses[m].set := s;
      misses[m].owner := a;
      misses[m].victim := old_select.victim;
      anchors[a].state := a_missed;
      dram_queue[dram_queued] := m;
      dram_queued := dram_queued + 1;
    end;
  end;

  -- compare, read data of the set as it stood in the read cycle
  if old_compare.valid then
    a := old_compare.anchor;
    select_stage.valid := true;
    select_stage.anchor := a;
    select_stage.replay := old_compare.replay;
    select_stage.hit := Hits(old_compare.data, old_anchors[a].check);
    if select_stage.hit then
      select_stage.hit_position := old_compare.data[HitWay(old_compare.data, old_anchors[a].check)].position;
    else
      undefine select_stage.hit_position;
    end;
    select_stage.victim := Victim(old_compare.data);
  else
    select_stage.valid := false;
    undefine select_stage.anchor;
    undefine select_stage.replay;
    undefine select_stage.hit;
    undefine select_stage.hit_position;
    undefine select_stage.victim;
  end;

  -- read
  if old_read.valid then
    assert !write_done "fill write in a read cycle";
    compare_stage.valid := true;
    compare_stage.anchor := old_read.anchor;
    compare_stage.replay := old_read.replay;
    compare_stage.data := old_cache[old_anchors[old_read.anchor].set];
  else
    compare_stage.valid := false;
    undefine compare_stage.anchor;
    undefine compare_stage.replay;
    for w: WayId do ClearWay(compare_stage.data[w]); end;
  end;

  -- issue, replays first, a waiting fill holds the issue
  ClearStage(read_stage);
  if !exists f: MissId do old_misses[f].state = m_filling endexists then
    chosen := ANCHORS;
    for i: AnchorId do
      if chosen = ANCHORS & old_anchors[i].state = a_joined then
        m := MissOf(old_misses, old_anchors[i].set);
        if m < MISSES & old_misses[m].state = m_replaying then
          chosen := i;
        end;
      end;
    end;
    if chosen < ANCHORS then
      read_stage.valid := true;
      read_stage.anchor := chosen;
      read_stage.replay := true;
      anchors[chosen].state := a_issued;
    else
      for i: AnchorId do
        if chosen = ANCHORS & old_anchors[i].state = a_waiting then
          chosen := i;
        end;
      end;
      if chosen < ANCHORS then
        free := 0;
        for f: MissId do
          if old_misses[f].state = m_free then free := free + 1; end;
        end;
        if MissOf(old_misses, old_anchors[chosen].set) < MISSES then
          anchors[chosen].state := a_joined;
        elsif free > NewInPipeline(old_read, old_compare, old_select) then
          read_stage.valid := true;
          read_stage.anchor := chosen;
          read_stage.replay := false;
          anchors[chosen].state := a_issued;
        end;
      end;
    end;
  end;

  -- anchor input, position order
  if arrive then
    a := arrived;
    anchors[a].state := a_waiting;
    anchors[a].set := set;
    anchors[a].check := check;
    anchors[a].count := count;
    undefine anchors[a].candidate;
    anchors[a].expected_miss := !Hits(reference[set], check);
    anchors[a].expected := ReferenceStep(reference[set], check, count, set);
    arrived := arrived + 1;
  end;

  -- a replaying entry is freed once its set has nothing joined or in flight
  for f: MissId do
    if misses[f].state = m_replaying then
      s := misses[f].set;
      if !(exists i: AnchorId do anchors[i].state = a_joined & anchors[i].set = s endexists)
         & !SetInPipeline(s) then
        misses[f].state := m_free;
        undefine misses[f].set;
      end;
    end;
  end;
end;

function Finished(): boolean;
begin
  return emitted = ANCHORS & forall m: MissId do misses[m].state = m_free endforall;
end;

procedure Restart();
begin
  for i: AnchorId do
    anchors[i].state := a_absent;
    undefine anchors[i].set;
    undefine anchors[i].check;
    undefine anchors[i].count;
    undefine anchors[i].candidate;
    undefine anchors[i].expected;
    undefine anchors[i].expected_miss;
  end;
  arrived := 0;
  emitted := 0;
  ClearStage(read_stage);
  compare_stage.valid := false;
  undefine compare_stage.anchor;
  undefine compare_stage.replay;
  for w: WayId do ClearWay(compare_stage.data[w]); end;
  select_stage.valid := false;
  undefine select_stage.anchor;
  undefine select_stage.replay;
  undefine select_stage.hit;
  undefine select_stage.hit_position;
  undefine select_stage.victim;
  for s: SetId do
    for w: WayId do
      ClearWay(cache[s][w]);
      ClearWay(reference[s][w]);
    end;
  end;
  for m: MissId do
    misses[m].state := m_free;
    undefine misses[m].set;
    undefine misses[m].owner;
    undefine misses[m].victim;
    ClearWay(misses[m].fill);
    undefine dram_queue[m];
  end;
  dram_queued := 0;
end;

-- set 2 takes one check value only, enough to fill the miss table
ruleset set: SetId; check: Check; count: Count; respond: boolean; ready: boolean do
  rule "cycle with an anchor"
    arrived < ANCHORS & arrived - emitted < ORDER_DEPTH & (set < 2 | (check = 0 & count = 2))
  ==>
  begin
    Cycle(true, set, check, count, respond, ready);
  end;
end;

-- one firing is one clock cycle
ruleset respond: boolean; ready: boolean do
  rule "cycle"
    !Finished()
  ==>
  begin
    Cycle(false, 0, 0, 2, respond, ready);
  end;
end;

invariant "one miss table entry a set"
  forall m: MissId do forall n: MissId do
    m = n | misses[m].state = m_free | misses[n].state = m_free | misses[m].set != misses[n].set
  endforall endforall;

invariant "finished cache equals the sequential rule"
  !Finished() | cache = reference;

-- the sweep after pass 2 clears the cache, so a finished segment starts over and a
-- state whose every cycle leaves it unchanged is a deadlock
rule "next segment"
  Finished()
==>
begin
  Restart();
end;

startstate "start"
begin
  Restart();
end;
