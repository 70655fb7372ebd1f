const
  SKETCHES : 3;
  LANES : 2;
  BUCKETS : 2;
  TAGS : 2;
  WAYS : 2;
  QUEUE_DEPTH : 4;
  SLOTS : 2;
  AGE_LIMIT : 2;
  WEIGHT_MAX : 2;
  VOTE_MIN : 1;
  CHANNEL_DEPTH : 8;

  -- sketch kinds offered by the source
  USE_ADVANCE : true;
  USE_LOOKUP_ONLY : true;
  USE_FORCE_INSERT : true;

  -- true gives the rejected tracker that stalls only on an equal feature
  FEATURE_STALL : false;

type
  sketch_t : 0..SKETCHES-1;
  count_t : 0..SKETCHES;
  lane_t : 0..LANES-1;
  lane_count_t : 0..LANES;
  bucket_t : scalarset(BUCKETS);
  tag_t : scalarset(TAGS);
  way_t : 0..WAYS-1;
  entry_t : 0..QUEUE_DEPTH-1;
  credit_t : 0..QUEUE_DEPTH;
  epoch_t : 0..SKETCHES;
  weight_t : 1..WEIGHT_MAX;
  votes_t : 0..LANES;
  kind_t : 0..3;
  op_t : enum { RELEASE, INSERT, BUMP };
  message_t : enum { LOOKUP, UPDATE };

  way_state : record
    valid : boolean;
    tag : tag_t;
    base : sketch_t;
    epoch : epoch_t;
    weight : weight_t;
  end;
  row_t : array[way_t] of way_state;
  hits_t : array[lane_t] of array[way_t] of boolean;
  candidates_t : array[lane_t] of row_t;
  lane_flags_t : array[lane_t] of boolean;

  feature_t : record
    bucket : bucket_t;
    tag : tag_t;
  end;

  phase_t : enum { IDLE, INTAKE, ISSUING, IN_FLIGHT, UPDATING, DONE };

  sketch_state : record
    phase : phase_t;
    feature : array[lane_t] of feature_t;
    advance : boolean;
    lookup_only : boolean;
    force_insert : boolean;
    epoch : epoch_t;
    issued : lane_count_t;
    updated : lane_count_t;
    responded : lane_flags_t;
    hit : hits_t;
    candidate : candidates_t;
    entry : array[lane_t] of entry_t;
    op : array[lane_t] of op_t;
    base : sketch_t;
  end;

  request_t : record
    kind : message_t;
    sketch : sketch_t;
    lane : lane_t;
    bucket : bucket_t;
    tag : tag_t;
    epoch : epoch_t;
    entry : entry_t;
    op : op_t;
    base : sketch_t;
  end;

  response_t : record
    sketch : sketch_t;
    lane : lane_t;
    entry : entry_t;
    hit : array[way_t] of boolean;
    data : row_t;
  end;

  entry_phase_t : enum { FREE, WAITING, WRITING };

  entry_state : record
    phase : entry_phase_t;
    bucket : bucket_t;
    tag : tag_t;
    image : row_t;
    way : way_t;
  end;

var
  sketch : array[sketch_t] of sketch_state;
  accepted : count_t;
  current_epoch : epoch_t;
  credits : credit_t;
  next_rank : count_t;
  next_update : count_t;

  request : array[0..CHANNEL_DEPTH-1] of request_t;
  requests : 0..CHANNEL_DEPTH;
  response : array[entry_t] of response_t;
  responses : credit_t;

  entry : array[entry_t] of entry_state;
  write_order : array[entry_t] of entry_t;
  writes : credit_t;
  sram : array[bucket_t] of row_t;

  reference : array[bucket_t] of row_t;

-- row rules shared by the bank and the reference

function Live(w : way_state; epoch : epoch_t) : boolean;
begin
  if !w.valid then
    return false;
  end;
  assert w.epoch <= epoch "way newer than the sketch that reads it";
  return epoch - w.epoch < AGE_LIMIT;
end;

function Age(w : way_state; epoch : epoch_t) : epoch_t;
begin
  return epoch - w.epoch;
end;

function Victim(row : row_t; epoch : epoch_t) : way_t;
var
  best : way_t;
begin
  for w : way_t do
    if !Live(row[w], epoch) then
      return w;
    end;
  end;
  best := 0;
  for w : way_t do
    if Age(row[w], epoch) > Age(row[best], epoch) then
      best := w;
    elsif Age(row[w], epoch) = Age(row[best], epoch) & row[w].weight < row[best].weight then
      best := w;
    end;
  end;
  return best;
end;

function BumpMatches(w : way_state; tag : tag_t; base : sketch_t; epoch : epoch_t) : boolean;
begin
  if !Live(w, epoch) then
    return false;
  end;
  return w.tag = tag & w.base = base;
end;

procedure Invalidate(var w : way_state);
begin
  w.valid := false;
  undefine w.tag;
  undefine w.base;
  undefine w.epoch;
  undefine w.weight;
end;

procedure Fill(var w : way_state; tag : tag_t; base : sketch_t; epoch : epoch_t);
begin
  w.valid := true;
  w.tag := tag;
  w.base := base;
  w.epoch := epoch;
  w.weight := 1;
end;

procedure Increment(var w : way_state);
begin
  if w.weight < WEIGHT_MAX then
    w.weight := w.weight + 1;
  end;
end;

function SameWay(a : way_state; b : way_state) : boolean;
begin
  if a.valid != b.valid then
    return false;
  end;
  if !a.valid then
    return true;
  end;
  return a.tag = b.tag & a.base = b.base & a.epoch = b.epoch & a.weight = b.weight;
end;

function SameRow(a : row_t; b : row_t) : boolean;
begin
  for w : way_t do
    if !SameWay(a[w], b[w]) then
      return false;
    end;
  end;
  return true;
end;

-- ranking, as the collector and ranker see the candidates

function Duplicate(s : sketch_state; l : lane_t) : boolean;
begin
  for j : lane_t do
    if j < l & s.feature[j].bucket = s.feature[l].bucket & s.feature[j].tag = s.feature[l].tag then
      return true;
    end;
  end;
  return false;
end;

function BaseVotes(s : sketch_state; hit : hits_t; candidate : candidates_t; base : sketch_t) : votes_t;
var
  votes : votes_t;
  has : boolean;
begin
  votes := 0;
  for l : lane_t do
    if !Duplicate(s, l) then
      has := false;
      for w : way_t do
        if hit[l][w] then
          if candidate[l][w].base = base then
            has := true;
          end;
        end;
      end;
      if has then
        votes := votes + 1;
      end;
    end;
  end;
  return votes;
end;

function LaneVotes(hit : hits_t; candidate : candidates_t; l : lane_t; base : sketch_t) : boolean;
begin
  for w : way_t do
    if hit[l][w] then
      if candidate[l][w].base = base then
        return true;
      end;
    end;
  end;
  return false;
end;

procedure Rank(s : sketch_state; hit : hits_t; candidate : candidates_t;
               var found : boolean; var base : sketch_t; var votes : votes_t);
var
  exists_best : boolean;
  best_lane : lane_t;
  best_way : way_t;
  best_votes : votes_t;
  v : votes_t;
  better : boolean;
begin
  exists_best := false;
  best_votes := 0;
  best_lane := 0;
  best_way := 0;
  for l : lane_t do
    if !Duplicate(s, l) then
      for w : way_t do
        if hit[l][w] then
          v := BaseVotes(s, hit, candidate, candidate[l][w].base);
          if !exists_best then
            better := true;
          elsif v != best_votes then
            better := v > best_votes;
          elsif candidate[l][w].epoch != candidate[best_lane][best_way].epoch then
            better := candidate[l][w].epoch > candidate[best_lane][best_way].epoch;
          else
            better := candidate[l][w].weight > candidate[best_lane][best_way].weight;
          end;
          if better then
            exists_best := true;
            best_votes := v;
            best_lane := l;
            best_way := w;
          end;
        end;
      end;
    end;
  end;

  votes := best_votes;
  found := exists_best & best_votes >= VOTE_MIN & best_votes >= 1 & !s.force_insert;
  if found then
    base := candidate[best_lane][best_way].base;
  else
    undefine base;
  end;
end;

-- sequential reference, one sketch at a time in acceptance order

procedure Reference(s : sketch_state; id : sketch_t; var found : boolean; var base : sketch_t; var votes : votes_t);
var
  hit : hits_t;
  candidate : candidates_t;
  row : row_t;
  bump_done : boolean;
  victim : way_t;
begin
  for l : lane_t do
    row := reference[s.feature[l].bucket];
    for w : way_t do
      hit[l][w] := false;
      undefine candidate[l][w];
      if !Duplicate(s, l) & Live(row[w], s.epoch) then
        if row[w].tag = s.feature[l].tag then
          hit[l][w] := true;
          candidate[l][w] := row[w];
        end;
      end;
    end;
  end;

  Rank(s, hit, candidate, found, base, votes);

  if s.lookup_only then
    return;
  end;

  if found then
    for l : lane_t do
      if LaneVotes(hit, candidate, l, base) then
        bump_done := false;
        for w : way_t do
          if !bump_done & BumpMatches(reference[s.feature[l].bucket][w], s.feature[l].tag, base, s.epoch) then
            Increment(reference[s.feature[l].bucket][w]);
            bump_done := true;
          end;
        end;
      end;
    end;
  else
    for l : lane_t do
      if !Duplicate(s, l) then
        victim := Victim(reference[s.feature[l].bucket], s.epoch);
        Fill(reference[s.feature[l].bucket][victim], s.feature[l].tag, id, s.epoch);
      end;
    end;
  end;
end;

-- tracker stall rule

function Conflicts(a : feature_t; b : feature_t) : boolean;
begin
  if FEATURE_STALL then
    return a.bucket = b.bucket & a.tag = b.tag;
  end;
  return a.bucket = b.bucket;
end;

function Stalled(s : sketch_state) : boolean;
begin
  for other : sketch_t do
    if sketch[other].phase = ISSUING | sketch[other].phase = IN_FLIGHT | sketch[other].phase = UPDATING then
      for j : lane_t do
        if j >= sketch[other].updated then
          for l : lane_t do
            if Conflicts(s.feature[l], sketch[other].feature[j]) then
              return true;
            end;
          end;
        end;
      end;
    end;
  end;
  return false;
end;

function SlotsInUse() : count_t;
var
  n : count_t;
begin
  n := 0;
  for s : sketch_t do
    if sketch[s].phase = ISSUING | sketch[s].phase = IN_FLIGHT | sketch[s].phase = UPDATING then
      n := n + 1;
    end;
  end;
  return n;
end;

-- channel helpers

procedure Send(m : request_t);
begin
  if requests = CHANNEL_DEPTH then
    error "request channel overflow";
  end;
  request[requests] := m;
  requests := requests + 1;
end;

procedure Remove(i : 0..CHANNEL_DEPTH-1);
begin
  for j : 0..CHANNEL_DEPTH-2 do
    if j >= i & j + 1 < requests then
      request[j] := request[j + 1];
    end;
  end;
  requests := requests - 1;
  undefine request[requests];
end;

-- bank

procedure FreeEntry(e : entry_t);
begin
  undefine entry[e];
  entry[e].phase := FREE;
  if credits = QUEUE_DEPTH then
    error "credit returned beyond the queue depth";
  end;
  credits := credits + 1;
end;

procedure ApplyToBucket(b : bucket_t; w : way_t; value : way_state);
begin
  for e : entry_t do
    if entry[e].phase != FREE then
      if entry[e].bucket = b then
        entry[e].image[w] := value;
      end;
    end;
  end;
end;

procedure BankLookup(m : request_t);
var
  e : entry_t;
  free_found : boolean;
  source_found : boolean;
  image : row_t;
  r : response_t;
begin
  free_found := false;
  for i : entry_t do
    if !free_found & entry[i].phase = FREE then
      e := i;
      free_found := true;
    end;
  end;
  if !free_found then
    error "lookup arrived with no free queue entry";
  end;

  source_found := false;
  for i : entry_t do
    if entry[i].phase != FREE then
      if entry[i].bucket = m.bucket then
        if source_found then
          assert SameRow(image, entry[i].image) "same-bucket entries disagree";
        else
          image := entry[i].image;
          source_found := true;
        end;
      end;
    end;
  end;
  if !source_found then
    image := sram[m.bucket];
  end;

  entry[e].phase := WAITING;
  entry[e].bucket := m.bucket;
  entry[e].tag := m.tag;
  entry[e].image := image;

  r.sketch := m.sketch;
  r.lane := m.lane;
  r.entry := e;
  for w : way_t do
    r.hit[w] := false;
    undefine r.data[w];
    if Live(image[w], m.epoch) then
      if image[w].tag = m.tag then
        r.hit[w] := true;
        r.data[w] := image[w];
      end;
    end;
  end;
  response[responses] := r;
  responses := responses + 1;
end;

procedure BankUpdate(m : request_t);
var
  way : way_t;
  hit : boolean;
  value : way_state;
begin
  if entry[m.entry].phase != WAITING then
    error "update for a queue entry that is not waiting";
  end;

  switch m.op
  case RELEASE:
    FreeEntry(m.entry);
  case INSERT:
    way := Victim(entry[m.entry].image, m.epoch);
    Fill(value, entry[m.entry].tag, m.base, m.epoch);
    ApplyToBucket(entry[m.entry].bucket, way, value);
    entry[m.entry].phase := WRITING;
    entry[m.entry].way := way;
    write_order[writes] := m.entry;
    writes := writes + 1;
  case BUMP:
    hit := false;
    for w : way_t do
      if !hit & BumpMatches(entry[m.entry].image[w], entry[m.entry].tag, m.base, m.epoch) then
        way := w;
        hit := true;
      end;
    end;
    if hit then
      value := entry[m.entry].image[way];
      Increment(value);
      ApplyToBucket(entry[m.entry].bucket, way, value);
      entry[m.entry].phase := WRITING;
      entry[m.entry].way := way;
      write_order[writes] := m.entry;
      writes := writes + 1;
    else
      error "bump found no way holding its tag and base";
    end;
  end;
end;

-- checks over the whole state

function Quiescent() : boolean;
begin
  if requests != 0 | responses != 0 | writes != 0 then
    return false;
  end;
  for s : sketch_t do
    if sketch[s].phase = ISSUING | sketch[s].phase = IN_FLIGHT | sketch[s].phase = UPDATING then
      return false;
    end;
  end;
  for e : entry_t do
    if entry[e].phase != FREE then
      return false;
    end;
  end;
  return true;
end;

function CreditsHeld() : 0..2 * QUEUE_DEPTH + LANES;
var
  n : 0..2 * QUEUE_DEPTH + LANES;
begin
  n := credits;
  for i : 0..CHANNEL_DEPTH-1 do
    if i < requests then
      if request[i].kind = LOOKUP then
        n := n + 1;
      end;
    end;
  end;
  for e : entry_t do
    if entry[e].phase != FREE then
      n := n + 1;
    end;
  end;
  for s : sketch_t do
    if sketch[s].phase = ISSUING then
      n := n + LANES - sketch[s].issued;
    end;
  end;
  return n;
end;

function RankReady() : boolean;
begin
  if next_rank = SKETCHES then
    return false;
  end;
  if sketch[next_rank].phase != IN_FLIGHT then
    return false;
  end;
  for l : lane_t do
    if !sketch[next_rank].responded[l] then
      return false;
    end;
  end;
  return true;
end;

function UpdateReady() : boolean;
begin
  if next_update = SKETCHES then
    return false;
  end;
  return sketch[next_update].phase = UPDATING;
end;

startstate "reset"
begin
  for s : sketch_t do
    undefine sketch[s];
    sketch[s].phase := IDLE;
  end;
  accepted := 0;
  current_epoch := 0;
  credits := QUEUE_DEPTH;
  next_rank := 0;
  next_update := 0;
  undefine request;
  requests := 0;
  undefine response;
  responses := 0;
  for e : entry_t do
    undefine entry[e];
    entry[e].phase := FREE;
  end;
  undefine write_order;
  writes := 0;
  for b : bucket_t do
    for w : way_t do
      Invalidate(sram[b][w]);
      Invalidate(reference[b][w]);
    end;
  end;
end;

-- sketch source and intake register

ruleset b0 : bucket_t; t0 : tag_t; b1 : bucket_t; t1 : tag_t; kind : kind_t do
  rule "accept sketch"
    accepted < SKETCHES
    & !exists s : sketch_t do sketch[s].phase = INTAKE endexists
    & (kind != 1 | USE_ADVANCE)
    & (kind != 2 | USE_LOOKUP_ONLY)
    & (kind != 3 | USE_FORCE_INSERT)
  ==>
  begin
    alias s : sketch[accepted] do
      s.phase := INTAKE;
      s.feature[0].bucket := b0;
      s.feature[0].tag := t0;
      s.feature[1].bucket := b1;
      s.feature[1].tag := t1;
      s.advance := kind = 1;
      s.lookup_only := kind = 2;
      s.force_insert := kind = 3;
      if s.advance then
        current_epoch := current_epoch + 1;
      end;
      s.epoch := current_epoch;
      s.issued := 0;
      s.updated := 0;
      for l : lane_t do
        s.responded[l] := false;
      end;
    end;
    accepted := accepted + 1;
  end;
end;

-- intake check and lookup issue

ruleset s : sketch_t do
  rule "intake check"
    sketch[s].phase = INTAKE
    & !exists o : sketch_t do sketch[o].phase = ISSUING endexists
    & !Stalled(sketch[s])
    & credits >= LANES
    & SlotsInUse() < SLOTS
  ==>
  begin
    credits := credits - LANES;
    sketch[s].phase := ISSUING;
  end;

  rule "issue lookup"
    sketch[s].phase = ISSUING
  ==>
  var
    m : request_t;
  begin
    undefine m;
    m.kind := LOOKUP;
    m.sketch := s;
    m.lane := sketch[s].issued;
    m.bucket := sketch[s].feature[sketch[s].issued].bucket;
    m.tag := sketch[s].feature[sketch[s].issued].tag;
    m.epoch := sketch[s].epoch;
    Send(m);
    sketch[s].issued := sketch[s].issued + 1;
    if sketch[s].issued = LANES then
      sketch[s].phase := IN_FLIGHT;
    end;
  end;
end;

-- request crossbar
-- An update may pass earlier lookups, which covers an update path faster than the lookup path.
-- It never passes an earlier update, and a lookup never passes anything.

ruleset i : 0..CHANNEL_DEPTH-1 do
  rule "bank takes request"
    i < requests
    & (i = 0 | (request[i].kind = UPDATE
                & !exists j : 0..CHANNEL_DEPTH-1 do j < i & request[j].kind = UPDATE endexists))
  ==>
  var
    m : request_t;
  begin
    m := request[i];
    Remove(i);
    if m.kind = LOOKUP then
      BankLookup(m);
    else
      BankUpdate(m);
    end;
  end;
end;

rule "bank writes oldest queued way"
  writes > 0
==>
var
  e : entry_t;
begin
  e := write_order[0];
  assert entry[e].phase = WRITING "queued write from an entry that is not writing";
  sram[entry[e].bucket][entry[e].way] := entry[e].image[entry[e].way];
  for j : entry_t do
    if j + 1 < writes then
      write_order[j] := write_order[j + 1];
    end;
  end;
  writes := writes - 1;
  undefine write_order[writes];
  FreeEntry(e);
end;

-- return crossbar and collector

rule "collector takes response"
  responses > 0
==>
var
  r : response_t;
begin
  r := response[0];
  for j : entry_t do
    if j + 1 < responses then
      response[j] := response[j + 1];
    end;
  end;
  responses := responses - 1;
  undefine response[responses];

  alias s : sketch[r.sketch] do
    if (s.phase != ISSUING & s.phase != IN_FLIGHT) | s.responded[r.lane] then
      error "response that the collector does not expect";
    end;
    s.responded[r.lane] := true;
    s.entry[r.lane] := r.entry;
    for w : way_t do
      s.hit[r.lane][w] := r.hit[w] & !Duplicate(s, r.lane);
      if s.hit[r.lane][w] then
        s.candidate[r.lane][w] := r.data[w];
      else
        undefine s.candidate[r.lane][w];
      end;
    end;
  end;
end;

-- ranker, checked against the reference

rule "rank"
  RankReady()
==>
var
  found : boolean;
  base : sketch_t;
  votes : votes_t;
  reference_found : boolean;
  reference_base : sketch_t;
  reference_votes : votes_t;
begin
  alias s : sketch[next_rank] do
    Rank(s, s.hit, s.candidate, found, base, votes);
    Reference(s, next_rank, reference_found, reference_base, reference_votes);
    if found != reference_found | votes != reference_votes then
      error "result differs from the sequential reference";
    end;
    if found then
      if base != reference_base then
        error "result differs from the sequential reference";
      end;
    end;

    for l : lane_t do
      if s.lookup_only | Duplicate(s, l) then
        s.op[l] := RELEASE;
      elsif found & LaneVotes(s.hit, s.candidate, l, base) then
        s.op[l] := BUMP;
      elsif found then
        s.op[l] := RELEASE;
      else
        s.op[l] := INSERT;
      end;
    end;
    if found then
      s.base := base;
    else
      s.base := next_rank;
    end;
    undefine s.hit;
    undefine s.candidate;
    undefine s.responded;
    s.phase := UPDATING;
    next_rank := next_rank + 1;
  end;
end;

-- update unit
-- Lanes go in lookup order, and issuing an update releases that feature in the tracker.

rule "issue update"
  UpdateReady()
==>
var
  m : request_t;
begin
  alias s : sketch[next_update] do
    undefine m;
    m.kind := UPDATE;
    m.lane := s.updated;
    m.entry := s.entry[s.updated];
    m.op := s.op[s.updated];
    m.epoch := s.epoch;
    if m.op != RELEASE then
      m.base := s.base;
    end;
    Send(m);
    s.updated := s.updated + 1;
    if s.updated = LANES then
      undefine s;
      s.phase := DONE;
      next_update := next_update + 1;
    end;
  end;
end;

rule "stream complete"
  next_update = SKETCHES & Quiescent()
==>
begin
end;

invariant "credits conserved"
  CreditsHeld() = QUEUE_DEPTH;

invariant "index equals the reference when idle"
  Quiescent() -> forall b : bucket_t do SameRow(sram[b], reference[b]) endforall;

invariant "no credit leak when idle"
  Quiescent() -> credits = QUEUE_DEPTH;
