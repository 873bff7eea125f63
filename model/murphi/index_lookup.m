-- both sets in one bank, so a fill takes the slot of a read
const
  ANCHORS: 4;
  SETS: 2;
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

  AnchorState: enum { a_absent, a_waiting, a_issued, a_replaying, a_joined, a_missed, a_done, a_emitted };
  Operation: enum { op_new, op_replay, op_fill };

  Anchor: record
    state: AnchorState;
    set: SetId;
    check: Check;
    count: Count;
    candidate: Position;
    expected: Position;
    expected_miss: boolean;
    replayed: boolean;
  end;

  Stage: record
    valid: boolean;
    anchor: AnchorId;
    operation: Operation;
  end;

  DataStage: record
    valid: boolean;
    anchor: AnchorId;
    operation: Operation;
    stale: boolean;
    data: SetLine;
  end;

  SelectStage: record
    valid: boolean;
    anchor: AnchorId;
    operation: Operation;
    stale: boolean;
    hit: boolean;
    hit_position: Position;
    victim: WayId;
  end;

  MissState: enum { m_free, m_reading, m_filling, m_sent };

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
  capture_stage: DataStage;
  compare_stage: DataStage;
  select_stage: SelectStage;
  cache: CacheTable;
  misses: MissTable;
  dram_queue: array [MissId] of MissId;
  dram_queued: MissCount;
  episode_active: boolean;
  episode_ready: boolean;
  episode_stop: boolean;
  episode_set: SetId;
  episode_vector: array [AnchorId] of boolean;

  -- sequential rule, kept beside the hardware
  reference: CacheTable;

-- dram bucket lines, position of the earliest entry with each check
function DramPosition(set: SetId; check: Check): Position;
begin
  if set = 0 then
    if check = 0 then return 1; elsif check = 1 then return 2; else return NEGATIVE; end;
  else
    if check = 2 then return 1; else return NEGATIVE; end;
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

-- the fill register holds one fill at a time
function SentMiss(table: MissTable): MissCount;
var found: MissCount;
begin
  found := MISSES;
  for m: MissId do
    if table[m].state = m_sent then
      found := m;
    end;
  end;
  return found;
end;

function Pending(state: AnchorState): boolean;
begin
  return state = a_joined | state = a_missed | state = a_replaying;
end;

procedure ClearStage(var stage: Stage);
begin
  stage.valid := false;
  undefine stage.anchor;
  undefine stage.operation;
end;

procedure ClearDataStage(var stage: DataStage);
begin
  stage.valid := false;
  undefine stage.anchor;
  undefine stage.operation;
  undefine stage.stale;
  for w: WayId do ClearWay(stage.data[w]); end;
end;

procedure ClearSelectStage(var stage: SelectStage);
begin
  stage.valid := false;
  undefine stage.anchor;
  undefine stage.operation;
  undefine stage.stale;
  undefine stage.hit;
  undefine stage.hit_position;
  undefine stage.victim;
end;

-- choices that change nothing in a state are not fired, so each state is reached once per outcome
function CanRespond(): boolean;
begin
  return dram_queued > 0
         & !exists f: MissId do misses[f].state = m_filling | misses[f].state = m_sent endexists;
end;

function CanEmit(): boolean;
begin
  return emitted < ANCHORS & anchors[emitted].state = a_done;
end;

function CanDeferReplay(): boolean;
begin
  return episode_active & episode_ready & !episode_stop
         & exists i: AnchorId do episode_vector[i] & anchors[i].state = a_joined endexists
         & exists i: AnchorId do anchors[i].state = a_waiting endexists;
end;

procedure Cycle(arrive: boolean; set: SetId; check: Check; count: Count; respond: boolean; ready: boolean;
                replay_first: boolean);
var old_anchors: AnchorTable;
var old_misses: MissTable;
var old_read: Stage;
var old_capture: DataStage;
var old_compare: DataStage;
var old_select: SelectStage;
var old_queued: MissCount;
var old_active: boolean;
var old_ready: boolean;
var old_stop: boolean;
var old_set: SetId;
var old_vector: array [AnchorId] of boolean;
var written: boolean;
var written_set: SetId;
var stale: boolean;
var older_pending: boolean;
var start: boolean;
var m: MissCount;
var a: AnchorId;
var s: SetId;
var chosen: AnchorCount;
begin
  old_anchors := anchors;
  old_misses := misses;
  old_read := read_stage;
  old_capture := capture_stage;
  old_compare := compare_stage;
  old_select := select_stage;
  old_queued := dram_queued;
  old_active := episode_active;
  old_ready := episode_ready;
  old_stop := episode_stop;
  if episode_active then old_set := episode_set; else undefine old_set; end;
  old_vector := episode_vector;
  start := false;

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
      anchors[emitted].replayed := false;
      emitted := emitted + 1;
    end;
  end;

  -- fill write in the read step
  written := false;
  undefine written_set;
  if old_read.valid & old_read.operation = op_fill then
    m := SentMiss(old_misses);
    assert m < MISSES & old_misses[m].owner = old_read.anchor "fill write without its miss";
    written := true;
    written_set := old_misses[m].set;
    cache[written_set][old_misses[m].victim] := old_misses[m].fill;
  end;

  -- dram read data, one id so in request order, into the one fill register
  if respond & old_queued > 0
     & !exists f: MissId do old_misses[f].state = m_filling | old_misses[f].state = m_sent endexists then
    m := dram_queue[0];
    assert old_misses[m].state = m_reading "read data for no outstanding miss";
    a := old_misses[m].owner;
    misses[m].state := m_filling;
    misses[m].fill.valid := true;
    misses[m].fill.check := old_anchors[a].check;
    misses[m].fill.count := old_anchors[a].count;
    misses[m].fill.position := DramPosition(misses[m].set, old_anchors[a].check);
    for q: MissId do
      if q + 1 < old_queued then
        dram_queue[q] := dram_queue[q + 1];
      end;
    end;
    dram_queued := old_queued - 1;
    undefine dram_queue[dram_queued];
  end;

  -- select, the missing anchor stays pending until its fill is here
  if old_select.valid & old_select.operation = op_fill then
    a := old_select.anchor;
    m := SentMiss(old_misses);
    assert m < MISSES & old_misses[m].owner = a "fill select without its miss";
    assert old_anchors[a].state = a_missed "fill for an anchor that is not waiting";
    assert !old_active "fill during a replay episode";
    anchors[a].state := a_done;
    anchors[a].candidate := old_misses[m].fill.position;
    misses[m].state := m_free;
    undefine misses[m].set;
    undefine misses[m].owner;
    undefine misses[m].victim;
    ClearWay(misses[m].fill);
    start := true;
    episode_set := old_misses[m].set;
  elsif old_select.valid then
    a := old_select.anchor;
    s := old_anchors[a].set;
    stale := old_select.stale | (written & written_set = s);
    older_pending := exists i: AnchorId do
      i < a & !isundefined(old_anchors[i].set) & old_anchors[i].set = s & Pending(old_anchors[i].state) endexists;
    if older_pending then
      anchors[a].state := a_joined;
      if old_select.operation = op_replay then episode_stop := true; end;
    else
      assert !stale "look-up read before a fill of its set";
      if old_select.hit then
        assert !old_anchors[a].expected_miss "hit where the sequential rule misses";
        anchors[a].state := a_done;
        anchors[a].candidate := old_select.hit_position;
      else
        assert old_anchors[a].expected_miss "miss where the sequential rule hits";
        assert MissOf(old_misses, s) = MISSES "second miss of a set";
        m := MISSES;
        for f: MissId do
          if m = MISSES & misses[f].state = m_free then
            m := f;
          end;
        end;
        assert m < MISSES "miss without a free miss entry";
        misses[m].state := m_reading;
        misses[m].set := s;
        misses[m].owner := a;
        misses[m].victim := old_select.victim;
        anchors[a].state := a_missed;
        dram_queue[dram_queued] := m;
        dram_queued := dram_queued + 1;
        if old_select.operation = op_replay then episode_stop := true; end;
      end;
    end;
  end;

  -- compare
  if old_compare.valid then
    a := old_compare.anchor;
    select_stage.valid := true;
    select_stage.anchor := a;
    select_stage.operation := old_compare.operation;
    if old_compare.operation = op_fill then
      undefine select_stage.stale;
      undefine select_stage.hit;
      undefine select_stage.hit_position;
      undefine select_stage.victim;
    else
      select_stage.stale := old_compare.stale | (written & written_set = old_anchors[a].set);
      select_stage.hit := Hits(old_compare.data, old_anchors[a].check);
      if select_stage.hit then
        select_stage.hit_position := old_compare.data[HitWay(old_compare.data, old_anchors[a].check)].position;
      else
        undefine select_stage.hit_position;
      end;
      select_stage.victim := Victim(old_compare.data);
    end;
  else
    ClearSelectStage(select_stage);
  end;

  -- capture
  compare_stage := old_capture;
  if old_capture.valid & old_capture.operation != op_fill then
    compare_stage.stale := old_capture.stale | (written & written_set = old_anchors[old_capture.anchor].set);
  end;

  -- read
  if old_read.valid & old_read.operation != op_fill then
    capture_stage.valid := true;
    capture_stage.anchor := old_read.anchor;
    capture_stage.operation := old_read.operation;
    capture_stage.stale := false;
    capture_stage.data := cache[old_anchors[old_read.anchor].set];
  elsif old_read.valid then
    ClearDataStage(capture_stage);
    capture_stage.valid := true;
    capture_stage.anchor := old_read.anchor;
    capture_stage.operation := op_fill;
  else
    ClearDataStage(capture_stage);
  end;

  -- issue, a fill outside an episode, then a replay, then a new anchor
  ClearStage(read_stage);
  chosen := ANCHORS;
  m := MISSES;
  for f: MissId do
    if m = MISSES & old_misses[f].state = m_filling then
      m := f;
    end;
  end;
  if m < MISSES & !old_active then
    read_stage.valid := true;
    read_stage.anchor := old_misses[m].owner;
    read_stage.operation := op_fill;
    misses[m].state := m_sent;
  else
    if old_active & old_ready & !old_stop
       & (replay_first | !exists i: AnchorId do old_anchors[i].state = a_waiting endexists) then
      for i: AnchorId do
        if chosen = ANCHORS & old_vector[i] & old_anchors[i].state = a_joined then
          chosen := i;
        end;
      end;
    end;
    if chosen < ANCHORS then
      read_stage.valid := true;
      read_stage.anchor := chosen;
      read_stage.operation := op_replay;
      assert !old_anchors[chosen].replayed "anchor replayed twice in one episode";
      anchors[chosen].state := a_replaying;
      anchors[chosen].replayed := true;
    else
      for i: AnchorId do
        if chosen = ANCHORS & old_anchors[i].state = a_waiting then
          chosen := i;
        end;
      end;
      if chosen < ANCHORS then
        read_stage.valid := true;
        read_stage.anchor := chosen;
        read_stage.operation := op_new;
        anchors[chosen].state := a_issued;
      end;
    end;
  end;

  -- episode, its joined anchors are gathered a cycle ahead and its end waits for the replays in flight
  for i: AnchorId do
    episode_vector[i] := old_active & !isundefined(old_anchors[i].set) & old_anchors[i].set = old_set
                         & old_anchors[i].state = a_joined;
  end;
  if start then
    episode_active := true;
    episode_ready := false;
    episode_stop := false;
  elsif old_active & old_ready
        & (old_stop | !exists i: AnchorId do old_vector[i] & old_anchors[i].state = a_joined endexists)
        & !(old_read.valid & old_read.operation = op_replay)
        & !(old_capture.valid & old_capture.operation = op_replay)
        & !(old_compare.valid & old_compare.operation = op_replay)
        & !(old_select.valid & old_select.operation = op_replay)
        & !(read_stage.valid & read_stage.operation = op_replay) then
    episode_active := false;
    episode_ready := false;
    episode_stop := false;
    undefine episode_set;
    for i: AnchorId do
      episode_vector[i] := false;
      anchors[i].replayed := false;
    end;
  elsif old_active then
    episode_ready := true;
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
end;

function Finished(): boolean;
begin
  return emitted = ANCHORS & !episode_active & forall m: MissId do misses[m].state = m_free endforall;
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
    anchors[i].replayed := false;
    episode_vector[i] := false;
  end;
  arrived := 0;
  emitted := 0;
  ClearStage(read_stage);
  ClearDataStage(capture_stage);
  ClearDataStage(compare_stage);
  ClearSelectStage(select_stage);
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
  episode_active := false;
  episode_ready := false;
  episode_stop := false;
  undefine episode_set;
end;

-- one firing is one clock cycle
ruleset set: SetId; check: Check; count: Count; respond: boolean; ready: boolean; replay_first: boolean do
  rule "cycle with an anchor"
    arrived < ANCHORS & arrived - emitted < ORDER_DEPTH
    & (!respond | CanRespond()) & (!ready | CanEmit()) & (replay_first | CanDeferReplay())
  ==>
  begin
    Cycle(true, set, check, count, respond, ready, replay_first);
  end;
end;

ruleset respond: boolean; ready: boolean; replay_first: boolean do
  rule "cycle"
    !Finished()
    & (!respond | CanRespond()) & (!ready | CanEmit()) & (replay_first | CanDeferReplay())
  ==>
  begin
    Cycle(false, 0, 0, 2, respond, ready, replay_first);
  end;
end;

invariant "one miss entry a set"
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
