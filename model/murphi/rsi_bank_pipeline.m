const
  BUCKETS : 1;
  WAYS : 2;
  TAGS : 2;
  BASES : 2;
  QUEUE_DEPTH : 3;
  LANES : 2;
  EPOCHS : 4;
  AGE_LIMIT : 2;
  WEIGHT_MAX : 2;
  CLEAR_REQUESTS : 1;
  DRAIN_LIMIT : 16;
  USE_ADVANCE : true;
  DRAIN_CHECK : true;

  -- false gives the rejected scrubber that clears without the drop-and-retry rule
  SCRUB_DROP : true;

  -- true also retries a row that had nothing to clear when its bucket had a live entry at read time
  SCRUB_RETRY_CLEAN : false;

  -- true lets the epoch pass AGE_LIMIT advances while a sketch is in flight, which the pipeline
  -- cannot do at full size (at most one advance per cycle, about 12 cycles in flight)
  LONG_FLIGHT : false;

  -- false lets scr_epoch reach the bank later than the updates of the sketches it has passed
  SCRUB_EPOCH_WITH_UPDATES : true;

type
  bucket_t : 0..BUCKETS-1;
  way_t : 0..WAYS-1;
  tag_t : scalarset(TAGS);
  base_t : scalarset(BASES);
  entry_t : 0..QUEUE_DEPTH-1;
  credit_t : 0..QUEUE_DEPTH;
  epoch_t : 0..EPOCHS-1;
  weight_t : 1..WEIGHT_MAX;
  lane_count_t : 0..LANES;
  op_t : enum { RELEASE, INSERT, BUMP };
  lookup_choice_t : enum { NO_LOOKUP, NEW_SKETCH, SAME_SKETCH };
  update_choice_t : enum { NO_UPDATE, SEND_RELEASE, SEND_INSERT, SEND_BUMP };

  way_state : record
    valid : boolean;
    tag : tag_t;
    base : base_t;
    epoch : epoch_t;
    weight : weight_t;
  end;
  row_t : array[way_t] of way_state;
  way_flags_t : array[way_t] of boolean;

  entry_phase_t : enum { FREE, READING, WAITING, WRITING };

  entry_state : record
    phase : entry_phase_t;
    bucket : bucket_t;
    tag : tag_t;
    epoch : epoch_t;
    known : way_flags_t;
    image : row_t;
    way : way_t;
  end;
  queue_t : array[entry_t] of entry_state;

  response_state : record
    valid : boolean;
    entry : entry_t;
    hit : way_flags_t;
    data : row_t;
  end;

  lookup_pins : record
    valid : boolean;
    bucket : bucket_t;
    tag : tag_t;
    epoch : epoch_t;
  end;

  update_pins : record
    valid : boolean;
    entry : entry_t;
    op : op_t;
    base : base_t;
    epoch : epoch_t;
  end;

  scrub_phase_t : enum { SCRUB_IDLE, SCRUB_READ, SCRUB_CLEAR };

  request_record : record
    bucket : bucket_t;
    tag : tag_t;
    epoch : epoch_t;
    entry : entry_t;
    responded : boolean;
    open : boolean;
  end;

  clear_wait_t : enum { CLEAR_NONE, CLEAR_SENT, CLEAR_SEEN };

var
  -- bank input registers
  in_lookup : lookup_pins;
  in_update : update_pins;
  in_clear : boolean;
  in_scrub_epoch : epoch_t;

  -- bank state
  entry : queue_t;
  write_order : array[entry_t] of entry_t;
  writes : credit_t;
  read_valid : boolean;
  read_entry : entry_t;
  sram : array[bucket_t] of row_t;
  clearing : boolean;
  clear_row : bucket_t;
  clear_epoch : epoch_t;
  scrub_phase : scrub_phase_t;
  scrub_row : bucket_t;
  scrub_epoch : epoch_t;
  scrub_drop : boolean;
  scrub_mask : way_flags_t;
  pass_start : epoch_t;

  -- bank output registers
  rsp : response_state;
  crd_count : 0..2;
  clr_busy : boolean;
  scr_pass_epoch : epoch_t;

  -- top as the bank sees it
  current_epoch : epoch_t;
  scr_epoch : epoch_t;
  credits : credit_t;
  request : array[entry_t] of request_record;
  requests : credit_t;
  lanes_open : lane_count_t;
  clear_wait : clear_wait_t;
  clears_left : 0..CLEAR_REQUESTS;
  draining : boolean;
  drain_cycles : 0..DRAIN_LIMIT;

  -- sequential reference
  expected : array[0..2] of response_state;
  reference : array[bucket_t] of row_t;

-- row rules

function Age(epoch : epoch_t; way_epoch : epoch_t) : epoch_t;
begin
  return (epoch + EPOCHS - way_epoch) % EPOCHS;
end;

function Live(w : way_state; epoch : epoch_t) : boolean;
begin
  if !w.valid then
    return false;
  end;
  return Age(epoch, w.epoch) < AGE_LIMIT;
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
    if Age(epoch, row[w].epoch) > Age(epoch, row[best].epoch) then
      best := w;
    elsif Age(epoch, row[w].epoch) = Age(epoch, row[best].epoch) & row[w].weight < row[best].weight then
      best := w;
    end;
  end;
  return best;
end;

function BumpMatches(w : way_state; tag : tag_t; base : base_t; epoch : epoch_t) : boolean;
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

procedure Fill(var w : way_state; tag : tag_t; base : base_t; epoch : epoch_t);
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

-- one update on a row, false when a bump finds no way
function Modify(var row : row_t; tag : tag_t; op : op_t; base : base_t; epoch : epoch_t; var way : way_t) : boolean;
begin
  if op = INSERT then
    way := Victim(row, epoch);
    Fill(row[way], tag, base, epoch);
    return true;
  end;
  for w : way_t do
    if BumpMatches(row[w], tag, base, epoch) then
      way := w;
      Increment(row[w]);
      return true;
    end;
  end;
  return false;
end;

procedure Lookup(row : row_t; tag : tag_t; epoch : epoch_t; var r : response_state);
begin
  r.valid := true;
  for w : way_t do
    r.hit[w] := false;
    undefine r.data[w];
    if Live(row[w], epoch) then
      if row[w].tag = tag then
        r.hit[w] := true;
        r.data[w] := row[w];
      end;
    end;
  end;
end;

function SameResponse(a : response_state; b : response_state) : boolean;
begin
  if a.valid != b.valid then
    return false;
  end;
  if !a.valid then
    return true;
  end;
  for w : way_t do
    if a.hit[w] != b.hit[w] then
      return false;
    end;
    if a.hit[w] then
      if !SameWay(a.data[w], b.data[w]) then
        return false;
      end;
    end;
  end;
  return true;
end;

-- top side

function Oldest() : epoch_t;
begin
  if requests > 0 then
    return request[0].epoch;
  end;
  return current_epoch;
end;

function Dead(w : way_state; epoch : epoch_t) : boolean;
begin
  return w.valid & Age(epoch, w.epoch) >= AGE_LIMIT;
end;

function LiveEntries() : credit_t;
var
  n : credit_t;
begin
  n := 0;
  for e : entry_t do
    if entry[e].phase != FREE then
      n := n + 1;
    end;
  end;
  return n;
end;

function BucketLive(b : bucket_t) : boolean;
begin
  for e : entry_t do
    if entry[e].phase != FREE then
      if entry[e].bucket = b then
        return true;
      end;
    end;
  end;
  return false;
end;

function Count(phase : entry_phase_t) : credit_t;
var
  n : credit_t;
begin
  n := 0;
  for e : entry_t do
    if entry[e].phase = phase then
      n := n + 1;
    end;
  end;
  return n;
end;

function QueueEmpty() : boolean;
begin
  return LiveEntries() = 0 & writes = 0 & !in_lookup.valid & !in_update.valid & !read_valid;
end;

function Stalled(b : bucket_t; same_sketch : boolean; update : boolean) : boolean;
begin
  for i : entry_t do
    if i < requests & !(update & i = 0) & !(same_sketch & request[i].open) then
      if request[i].bucket = b then
        return true;
      end;
    end;
  end;
  return false;
end;

-- bank cycle

procedure BankCycle();
var
  before : queue_t;
  sram_before : array[bucket_t] of row_t;
  modified : boolean;
  modified_bucket : bucket_t;
  modified_way : way_t;
  modified_value : way_state;
  row : row_t;
  way : way_t;
  freed : 0..2;
  port_free : boolean;
  allocated : boolean;
  new_entry : entry_t;
  source_found : boolean;
  e : entry_t;
  was_clearing : boolean;
  live : boolean;
begin
  was_clearing := clearing;
  before := entry;
  sram_before := sram;
  freed := 0;
  modified := false;
  allocated := false;

  -- register clear
  if in_clear then
    if LiveEntries() != 0 | writes != 0 | in_lookup.valid | in_update.valid then
      error "clear request with a busy queue";
    end;
    clearing := true;
    clear_row := 0;
    clear_epoch := in_scrub_epoch;
    scrub_phase := SCRUB_IDLE;
    scrub_row := 0;
    undefine scrub_epoch;
    undefine scrub_drop;
    undefine scrub_mask;
    undefine pass_start;
  elsif clearing then
    if in_lookup.valid | in_update.valid then
      error "request while the bank clears";
    end;
    for w : way_t do
      Invalidate(sram[clear_row][w]);
    end;
    if clear_row = BUCKETS - 1 then
      clearing := false;
      undefine clear_row;
      scr_pass_epoch := clear_epoch;
      undefine clear_epoch;
    else
      clear_row := clear_row + 1;
    end;
  end;

  -- update on its entry's current image
  if in_update.valid then
    e := in_update.entry;
    if before[e].phase != WAITING then
      error "update for a queue entry that is not waiting";
    end;
    if in_update.op = RELEASE then
      freed := freed + 1;
      undefine entry[e];
      entry[e].phase := FREE;
    else
      row := before[e].image;
      if Modify(row, before[e].tag, in_update.op, in_update.base, in_update.epoch, way) then
        modified := true;
        modified_bucket := before[e].bucket;
        modified_way := way;
        modified_value := row[way];
        entry[e].phase := WRITING;
        entry[e].way := way;
      else
        freed := freed + 1;
        undefine entry[e];
        entry[e].phase := FREE;
      end;
    end;
  end;

  -- sram port in priority order
  port_free := !was_clearing & !in_clear & !in_lookup.valid;
  if port_free & writes > 0 then
    e := write_order[0];
    sram[before[e].bucket][before[e].way] := before[e].image[before[e].way];
    for j : entry_t do
      if j + 1 < writes then
        write_order[j] := write_order[j + 1];
      end;
    end;
    writes := writes - 1;
    undefine write_order[writes];
    freed := freed + 1;
    undefine entry[e];
    entry[e].phase := FREE;
    port_free := false;
  end;
  if modified then
    write_order[writes] := in_update.entry;
    writes := writes + 1;
  end;

  -- read data returns, merged under the ways the entry already knows
  undefine rsp;
  rsp.valid := false;
  if read_valid then
    e := read_entry;
    for w : way_t do
      if before[e].known[w] then
        row[w] := before[e].image[w];
      else
        row[w] := sram_before[before[e].bucket][w];
      end;
    end;
    Lookup(row, before[e].tag, before[e].epoch, rsp);
    rsp.entry := e;
    entry[e].phase := WAITING;
    entry[e].image := row;
    undefine entry[e].known;
    undefine entry[e].epoch;
  end;
  read_valid := false;
  undefine read_entry;

  -- new lookup takes a free entry and the ways a live same-bucket entry knows
  if in_lookup.valid then
    allocated := false;
    for i : entry_t do
      if !allocated & before[i].phase = FREE then
        new_entry := i;
        allocated := true;
      end;
    end;
    if !allocated then
      error "lookup with no free queue entry";
    end;
    undefine row;
    for w : way_t do
      source_found := false;
      for i : entry_t do
        if before[i].phase != FREE then
          if before[i].bucket = in_lookup.bucket then
            if before[i].phase != READING | before[i].known[w] then
              if source_found then
                assert SameWay(row[w], before[i].image[w]) "same-bucket entries disagree";
              else
                row[w] := before[i].image[w];
                source_found := true;
              end;
            end;
          end;
        end;
      end;
      entry[new_entry].known[w] := source_found;
    end;
    entry[new_entry].phase := READING;
    entry[new_entry].bucket := in_lookup.bucket;
    entry[new_entry].tag := in_lookup.tag;
    entry[new_entry].epoch := in_lookup.epoch;
    entry[new_entry].image := row;
    read_valid := true;
    read_entry := new_entry;
  end;

  -- the modification reaches every live image of its bucket
  if modified then
    for i : entry_t do
      if entry[i].phase != FREE then
        if entry[i].bucket = modified_bucket then
          entry[i].image[modified_way] := modified_value;
          if entry[i].phase = READING then
            entry[i].known[modified_way] := true;
          end;
        end;
      end;
    end;
  end;

  -- scrubber
  if !was_clearing & !in_clear then
    switch scrub_phase
    case SCRUB_IDLE:
      if port_free then
        scrub_phase := SCRUB_READ;
        scrub_epoch := in_scrub_epoch;
        if scrub_row = 0 then
          pass_start := in_scrub_epoch;
        end;
        scrub_drop := BucketLive(scrub_row);
      end;
    case SCRUB_READ:
      for w : way_t do
        scrub_mask[w] := Dead(sram_before[scrub_row][w], scrub_epoch);
      end;
      live := scrub_drop | (allocated & in_lookup.bucket = scrub_row);
      undefine scrub_drop;
      if exists w : way_t do scrub_mask[w] endexists then
        if live & SCRUB_DROP then
          scrub_phase := SCRUB_IDLE;
          undefine scrub_mask;
          undefine scrub_epoch;
        else
          scrub_phase := SCRUB_CLEAR;
        end;
      elsif live & SCRUB_RETRY_CLEAN then
        scrub_phase := SCRUB_IDLE;
        undefine scrub_mask;
        undefine scrub_epoch;
      else
        scrub_phase := SCRUB_IDLE;
        undefine scrub_mask;
        undefine scrub_epoch;
        if scrub_row = BUCKETS - 1 then
          scr_pass_epoch := pass_start;
          undefine pass_start;
          scrub_row := 0;
        else
          scrub_row := scrub_row + 1;
        end;
      end;
    case SCRUB_CLEAR:
      if SCRUB_DROP & allocated & in_lookup.bucket = scrub_row then
        scrub_phase := SCRUB_IDLE;
        undefine scrub_mask;
        undefine scrub_epoch;
      elsif port_free then
        for w : way_t do
          if scrub_mask[w] then
            if sram[scrub_row][w].valid then
              for i : entry_t do
                if i < requests then
                  if !Dead(sram[scrub_row][w], request[i].epoch) then
                    error "scrubber clears a way that a sketch in flight counts as live";
                  end;
                end;
              end;
              if !Dead(sram[scrub_row][w], current_epoch) then
                error "scrubber clears a way that the current epoch counts as live";
              end;
            end;
            Invalidate(sram[scrub_row][w]);
          end;
        end;
        scrub_phase := SCRUB_IDLE;
        undefine scrub_mask;
        undefine scrub_epoch;
        if scrub_row = BUCKETS - 1 then
          scr_pass_epoch := pass_start;
          undefine pass_start;
          scrub_row := 0;
        else
          scrub_row := scrub_row + 1;
        end;
      end;
    end;
  end;

  crd_count := freed;
  clr_busy := clearing;
end;

-- epochs only matter as differences, so every epoch is kept relative to the current one

procedure Shift(var epoch : epoch_t);
begin
  if !isundefined(epoch) then
    epoch := (epoch + EPOCHS - 1) % EPOCHS;
  end;
end;

procedure ShiftRow(var row : row_t);
begin
  for w : way_t do
    Shift(row[w].epoch);
  end;
end;

procedure ShiftAll();
begin
  Shift(current_epoch);
  Shift(scr_epoch);
  Shift(scr_pass_epoch);
  Shift(in_lookup.epoch);
  Shift(in_update.epoch);
  Shift(in_scrub_epoch);
  Shift(clear_epoch);
  Shift(scrub_epoch);
  Shift(pass_start);
  ShiftRow(rsp.data);
  for e : entry_t do
    Shift(entry[e].epoch);
    ShiftRow(entry[e].image);
    Shift(request[e].epoch);
  end;
  for b : bucket_t do
    ShiftRow(sram[b]);
    ShiftRow(reference[b]);
  end;
  for i : 0..2 do
    ShiftRow(expected[i].data);
  end;
end;

-- one core clock cycle

function Legal(lookup : lookup_choice_t; update : update_choice_t; advance : boolean; request_clear : boolean) : boolean;
begin
  if clear_wait != CLEAR_NONE then
    return lookup = NO_LOOKUP & update = NO_UPDATE & !advance & !request_clear;
  end;
  if request_clear then
    return clears_left > 0 & requests = 0 & credits = QUEUE_DEPTH & crd_count = 0
           & lookup = NO_LOOKUP & update = NO_UPDATE & !advance;
  end;
  if update != NO_UPDATE then
    if requests = 0 then
      return false;
    end;
    if !request[0].responded then
      return false;
    end;
  end;
  if lookup != NO_LOOKUP & credits = 0 then
    return false;
  end;
  if lookup = SAME_SKETCH & (lanes_open = 0 | lanes_open = LANES | advance) then
    return false;
  end;
  if advance then
    if !USE_ADVANCE then
      return false;
    end;
    if Age((current_epoch + 1) % EPOCHS, scr_pass_epoch) > AGE_LIMIT then
      return false;
    end;
    if !LONG_FLIGHT & requests > 0 then
      if Age((current_epoch + 1) % EPOCHS, request[0].epoch) >= AGE_LIMIT then
        return false;
      end;
    end;
  end;
  return true;
end;

procedure Cycle(lookup : lookup_choice_t; bucket : bucket_t; tag : tag_t;
                update : update_choice_t; base : base_t;
                advance : boolean; catch_up : boolean; request_clear : boolean);
var
  next_lookup : lookup_pins;
  next_update : update_pins;
  r : response_state;
  way : way_t;
  op : op_t;
  matched : boolean;
begin
  -- outputs of this cycle
  if !SameResponse(rsp, expected[2]) then
    error "response differs from the sequential order";
  end;
  if rsp.valid then
    matched := false;
    for i : entry_t do
      if i < requests & !matched then
        if !request[i].responded then
          request[i].responded := true;
          request[i].entry := rsp.entry;
          matched := true;
        end;
      end;
    end;
    if !matched then
      error "response that the top does not expect";
    end;
  end;
  if clear_wait = CLEAR_SENT & clr_busy then
    clear_wait := CLEAR_SEEN;
  elsif clear_wait = CLEAR_SEEN & !clr_busy then
    clear_wait := CLEAR_NONE;
  end;

  -- update, taken before a lookup of the same cycle
  undefine next_update;
  next_update.valid := false;
  if update != NO_UPDATE then
    if SCRUB_EPOCH_WITH_UPDATES then
      scr_epoch := request[0].epoch;
    end;
    op := update = SEND_RELEASE ? RELEASE : (update = SEND_INSERT ? INSERT : BUMP);
    next_update.valid := true;
    next_update.entry := request[0].entry;
    next_update.op := op;
    next_update.epoch := request[0].epoch;
    if op != RELEASE then
      next_update.base := base;
      matched := Modify(reference[request[0].bucket], request[0].tag, op, base, request[0].epoch, way);
    end;
    for i : entry_t do
      if i + 1 < requests then
        request[i] := request[i + 1];
      end;
    end;
    requests := requests - 1;
    undefine request[requests];
  end;

  if advance then
    current_epoch := (current_epoch + 1) % EPOCHS;
  end;

  -- lookup
  undefine next_lookup;
  next_lookup.valid := false;
  undefine r;
  r.valid := false;
  if lookup != NO_LOOKUP then
    if lookup = NEW_SKETCH then
      for i : entry_t do
        if i < requests then
          request[i].open := false;
        end;
      end;
      lanes_open := 0;
    end;
    next_lookup.valid := true;
    next_lookup.bucket := bucket;
    next_lookup.tag := tag;
    next_lookup.epoch := current_epoch;
    Lookup(reference[bucket], tag, current_epoch, r);
    request[requests].bucket := bucket;
    request[requests].tag := tag;
    request[requests].epoch := current_epoch;
    request[requests].responded := false;
    request[requests].open := true;
    requests := requests + 1;
    credits := credits - 1;
    lanes_open := lanes_open + 1;
  else
    lanes_open := 0;
    for i : entry_t do
      if i < requests then
        request[i].open := false;
      end;
    end;
  end;
  expected[2] := expected[1];
  expected[1] := expected[0];
  expected[0] := r;

  -- the reference drops a way once no sketch in flight or still to come counts it as live,
  -- because a way that is never overwritten would otherwise wrap back to age 0
  if catch_up | SCRUB_EPOCH_WITH_UPDATES then
    scr_epoch := Oldest();
  end;
  for b : bucket_t do
    for w : way_t do
      if Dead(reference[b][w], Oldest()) then
        Invalidate(reference[b][w]);
      end;
    end;
  end;

  if request_clear then
    clears_left := clears_left - 1;
    clear_wait := CLEAR_SENT;
    for b : bucket_t do
      for w : way_t do
        Invalidate(reference[b][w]);
      end;
    end;
  end;

  credits := credits + crd_count;

  BankCycle();

  in_lookup := next_lookup;
  in_update := next_update;
  in_clear := request_clear;
  in_scrub_epoch := scr_epoch;

  if current_epoch != 0 then
    ShiftAll();
  end;
end;

-- checks

function IndexMatches() : boolean;
begin
  for b : bucket_t do
    for w : way_t do
      if !SameWay(sram[b][w], reference[b][w]) then
        if reference[b][w].valid | !Dead(sram[b][w], Oldest()) then
          return false;
        end;
      end;
    end;
  end;
  return true;
end;

function DrainDone() : boolean;
begin
  return requests = 0 & credits = QUEUE_DEPTH & crd_count = 0 & QueueEmpty()
         & clear_wait = CLEAR_NONE & Age((current_epoch + 1) % EPOCHS, scr_pass_epoch) <= AGE_LIMIT;
end;

startstate "reset"
begin
  undefine in_lookup;
  in_lookup.valid := false;
  undefine in_update;
  in_update.valid := false;
  in_clear := false;
  in_scrub_epoch := 0;

  for e : entry_t do
    undefine entry[e];
    entry[e].phase := FREE;
  end;
  undefine write_order;
  writes := 0;
  read_valid := false;
  undefine read_entry;
  undefine sram;
  clearing := true;
  clear_row := 0;
  clear_epoch := 0;
  scrub_phase := SCRUB_IDLE;
  scrub_row := 0;
  undefine scrub_epoch;
  undefine scrub_drop;
  undefine scrub_mask;
  undefine pass_start;

  undefine rsp;
  rsp.valid := false;
  crd_count := 0;
  clr_busy := true;
  scr_pass_epoch := 0;

  current_epoch := 0;
  scr_epoch := 0;
  credits := QUEUE_DEPTH;
  undefine request;
  requests := 0;
  lanes_open := 0;
  clear_wait := CLEAR_SEEN;
  clears_left := CLEAR_REQUESTS;
  draining := false;
  drain_cycles := 0;

  for i : 0..2 do
    undefine expected[i];
    expected[i].valid := false;
  end;
  for b : bucket_t do
    for w : way_t do
      Invalidate(reference[b][w]);
    end;
  end;
end;

-- pins chosen by the top, one rule per group of used parameters

ruleset release : boolean; advance : boolean; catch_up : boolean do
  rule "cycle"
    !draining
    & (!catch_up | !SCRUB_EPOCH_WITH_UPDATES)
    & Legal(NO_LOOKUP, release ? SEND_RELEASE : NO_UPDATE, advance, false)
  ==>
  var
    tag : tag_t;
    base : base_t;
  begin
    undefine tag;
    undefine base;
    Cycle(NO_LOOKUP, 0, tag, release ? SEND_RELEASE : NO_UPDATE, base, advance, catch_up, false);
  end;
end;

ruleset insert : boolean; base : base_t; advance : boolean; catch_up : boolean do
  rule "cycle with update"
    !draining
    & (!catch_up | !SCRUB_EPOCH_WITH_UPDATES)
    & Legal(NO_LOOKUP, insert ? SEND_INSERT : SEND_BUMP, advance, false)
  ==>
  var
    tag : tag_t;
  begin
    undefine tag;
    Cycle(NO_LOOKUP, 0, tag, insert ? SEND_INSERT : SEND_BUMP, base, advance, catch_up, false);
  end;
end;

ruleset same_sketch : boolean; bucket : bucket_t; tag : tag_t;
        release : boolean; advance : boolean; catch_up : boolean do
  rule "cycle with lookup"
    !draining
    & (!catch_up | !SCRUB_EPOCH_WITH_UPDATES)
    & Legal(same_sketch ? SAME_SKETCH : NEW_SKETCH, release ? SEND_RELEASE : NO_UPDATE, advance, false)
    & !Stalled(bucket, same_sketch, release)
  ==>
  var
    base : base_t;
  begin
    undefine base;
    Cycle(same_sketch ? SAME_SKETCH : NEW_SKETCH, bucket, tag, release ? SEND_RELEASE : NO_UPDATE,
          base, advance, catch_up, false);
  end;
end;

ruleset same_sketch : boolean; bucket : bucket_t; tag : tag_t;
        insert : boolean; base : base_t; advance : boolean; catch_up : boolean do
  rule "cycle with lookup and update"
    !draining
    & (!catch_up | !SCRUB_EPOCH_WITH_UPDATES)
    & Legal(same_sketch ? SAME_SKETCH : NEW_SKETCH, insert ? SEND_INSERT : SEND_BUMP, advance, false)
    & !Stalled(bucket, same_sketch, true)
  ==>
  begin
    Cycle(same_sketch ? SAME_SKETCH : NEW_SKETCH, bucket, tag, insert ? SEND_INSERT : SEND_BUMP,
          base, advance, catch_up, false);
  end;
end;

ruleset catch_up : boolean do
  rule "cycle with clear request"
    !draining
    & (!catch_up | !SCRUB_EPOCH_WITH_UPDATES)
    & Legal(NO_LOOKUP, NO_UPDATE, false, true)
  ==>
  var
    tag : tag_t;
    base : base_t;
  begin
    undefine tag;
    undefine base;
    Cycle(NO_LOOKUP, 0, tag, NO_UPDATE, base, false, catch_up, true);
  end;
end;

-- The top may stop issuing in any state. The bank must then empty its queue and allow the
-- next epoch advance within DRAIN_LIMIT cycles.

rule "start draining"
  DRAIN_CHECK & !draining
==>
begin
  draining := true;
  drain_cycles := 0;
end;

rule "drain cycle"
    draining & !DrainDone()
  ==>
  var
    update : update_choice_t;
    tag : tag_t;
    base : base_t;
  begin
    undefine tag;
    undefine base;
    if drain_cycles = DRAIN_LIMIT then
      error "the bank does not drain";
    end;
    drain_cycles := drain_cycles + 1;
    update := NO_UPDATE;
    if requests > 0 & clear_wait = CLEAR_NONE then
      if request[0].responded then
        update := SEND_RELEASE;
      end;
    end;
    Cycle(NO_LOOKUP, 0, tag, update, base, false, true, false);
  end;

rule "drained"
  draining & DrainDone()
==>
begin
end;

invariant "credits conserved"
  credits + crd_count + LiveEntries() + (in_lookup.valid ? 1 : 0) = QUEUE_DEPTH;

invariant "entries match the top's requests"
  requests + (in_update.valid ? 1 : 0)
    = (in_lookup.valid ? 1 : 0) + Count(READING) + Count(WAITING);

invariant "index equals the reference once the queue is empty"
  (QueueEmpty() & !clearing & clear_wait = CLEAR_NONE) -> IndexMatches();
