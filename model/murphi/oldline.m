const
  ENTRIES: 2;
  LINES: 2;
  QUEUE_DEPTH: 2;
  HINT_BUDGET: 3;
  WRITE_BUDGET: 2;
  DISCARD_BUDGET: 1;
  TIMEOUT: 4;

type
  entry_t: 0..ENTRIES-1;
  line_t: 0..LINES-1;
  value_t: 0..1;
  slot_t: 0..QUEUE_DEPTH-1;
  count_t: 0..QUEUE_DEPTH;
  lanes_t: 0..2;
  refs_t: 0..HINT_BUDGET;
  half_t: enum { LOW, HIGH };
  status_t: enum { FREE, LIVE, DEAD };

  entry_r: record
    status: status_t;
    line: line_t;
    refs: refs_t;
    bound: boolean;
    served: boolean;
    requested: boolean;
    low_valid: boolean;
    high_valid: boolean;
    low_data: value_t;
    high_data: value_t;
    timer: 0..TIMEOUT;
  end;

  beat_r: record
    valid: boolean;
    entry: entry_t;
    half: half_t;
    data: value_t;
  end;

  write_r: record
    line: line_t;
    hints_ahead: count_t;
  end;

  log_r: record
    line: line_t;
    base: value_t;
  end;

var
  odd_cycle: boolean;
  entry: array[entry_t] of entry_r;

  -- media channel, one line answer at a time, second beat may come late
  media_busy: boolean;
  media_entry: entry_t;
  media_data: value_t;

  holding: beat_r;

  hint_queue: array[slot_t] of line_t;
  hint_count: count_t;
  write_queue: array[slot_t] of write_r;
  write_count: count_t;

  log: array[slot_t] of log_r;
  log_count: count_t;

  -- host side
  home: array[line_t] of value_t;
  unpaired_hints: array[line_t] of refs_t;
  hints_left: 0..HINT_BUDGET;
  writes_left: 0..WRITE_BUDGET;
  discards_left: 0..DISCARD_BUDGET;
  discard_pending: boolean;
  oldest_written: boolean;
  oldest_met_lookup: boolean;

function filled(e: entry_t): boolean;
begin
  return entry[e].low_valid & entry[e].high_valid;
end;

function free_entries(): 0..ENTRIES;
var n: 0..ENTRIES;
begin
  n := 0;
  for e: entry_t do
    if entry[e].status = FREE then
      n := n + 1;
    end;
  end;
  return n;
end;

procedure release(e: entry_t);
begin
  assert !entry[e].requested "entry freed with its line read outstanding";
  entry[e].status := FREE;
  undefine entry[e].line;
  undefine entry[e].refs;
  undefine entry[e].bound;
  undefine entry[e].served;
  undefine entry[e].requested;
  undefine entry[e].low_valid;
  undefine entry[e].high_valid;
  undefine entry[e].low_data;
  undefine entry[e].high_data;
  undefine entry[e].timer;
end;

procedure allocate(e: entry_t; l: line_t; refs: refs_t; bound: boolean);
begin
  entry[e].status := LIVE;
  entry[e].line := l;
  entry[e].refs := refs;
  entry[e].bound := bound;
  entry[e].served := false;
  entry[e].requested := true;
  entry[e].low_valid := false;
  entry[e].high_valid := false;
  undefine entry[e].low_data;
  undefine entry[e].high_data;
  undefine entry[e].timer;
end;

procedure sram_write(b: beat_r);
var e: entry_t;
begin
  e := b.entry;
  assert entry[e].status != FREE "fill written into a free entry";
  if b.half = LOW then
    assert !entry[e].low_valid "low half filled twice";
    entry[e].low_valid := true;
    entry[e].low_data := b.data;
  else
    assert !entry[e].high_valid "high half filled twice";
    entry[e].high_valid := true;
    entry[e].high_data := b.data;
  end;
end;

function live_match(l: line_t): 0..ENTRIES;
begin
  for e: entry_t do
    if entry[e].status = LIVE then
      if entry[e].line = l then
        return e;
      end;
    end;
  end;
  return ENTRIES;
end;

function first_free(): 0..ENTRIES;
begin
  for e: entry_t do
    if entry[e].status = FREE then
      return e;
    end;
  end;
  return ENTRIES;
end;

function bound_entry(): 0..ENTRIES;
begin
  for e: entry_t do
    if entry[e].status = LIVE then
      if entry[e].bound then
        return e;
      end;
    end;
  end;
  return ENTRIES;
end;

function write_pending(l: line_t): boolean;
begin
  for i: slot_t do
    if i < write_count then
      if write_queue[i].line = l then
        return true;
      end;
    end;
  end;
  return false;
end;

-- what software reads in HINTS_LIVE, queued hints included
function hints_live(): boolean;
begin
  return hint_count > 0 |
         exists e: entry_t do entry[e].status = LIVE & entry[e].refs > 0 end;
end;

function logged(l: line_t): boolean;
begin
  for i: slot_t do
    if i < log_count then
      if log[i].line = l then
        return true;
      end;
    end;
  end;
  return false;
end;

procedure pop_hint();
begin
  if hint_count = 2 then
    hint_queue[0] := hint_queue[1];
  end;
  undefine hint_queue[hint_count - 1];
  hint_count := hint_count - 1;
  for i: slot_t do
    if i < write_count then
      if write_queue[i].hints_ahead > 0 then
        write_queue[i].hints_ahead := write_queue[i].hints_ahead - 1;
      end;
    end;
  end;
end;

procedure pop_write();
begin
  if write_count = 2 then
    write_queue[0] := write_queue[1];
  end;
  undefine write_queue[write_count - 1];
  write_count := write_count - 1;
end;

procedure push_hint(l: line_t);
begin
  hint_queue[hint_count] := l;
  hint_count := hint_count + 1;
  hints_left := hints_left - 1;
  if unpaired_hints[l] < HINT_BUDGET then
    unpaired_hints[l] := unpaired_hints[l] + 1;
  end;
end;

-- the write retires every hint of its line accepted before it
procedure push_write(l: line_t);
begin
  write_queue[write_count].line := l;
  write_queue[write_count].hints_ahead := hint_count;
  write_count := write_count + 1;
  writes_left := writes_left - 1;
  unpaired_hints[l] := 0;
end;

startstate
begin
  odd_cycle := false;
  undefine entry;
  for e: entry_t do
    entry[e].status := FREE;
  end;
  media_busy := false;
  undefine media_entry;
  undefine media_data;
  holding.valid := false;
  undefine holding.entry;
  undefine holding.half;
  undefine holding.data;
  undefine hint_queue;
  hint_count := 0;
  undefine write_queue;
  write_count := 0;
  undefine log;
  log_count := 0;
  for l: line_t do
    home[l] := 0;
    unpaired_hints[l] := 0;
  end;
  hints_left := HINT_BUDGET;
  writes_left := WRITE_BUDGET;
  discards_left := DISCARD_BUDGET;
  discard_pending := false;
  oldest_written := false;
  oldest_met_lookup := false;
end;

-- one clock cycle of the buffer, with this cycle's port and media inputs
ruleset hint_lanes: lanes_t; hint_a: line_t; hint_b: line_t;
        write_lanes: lanes_t; write_a: line_t; write_b: line_t;
        media: 0..ENTRIES+1 do
rule "cycle"
  (hint_lanes >= 1 | hint_a = 0) & (hint_lanes = 2 | hint_b = 0) &
  (write_lanes >= 1 | write_a = 0) & (write_lanes = 2 | write_b = 0) &
  hint_lanes <= hints_left & hint_lanes + hint_count <= QUEUE_DEPTH &
  (hint_lanes = 0 | !discard_pending) &
  write_lanes <= writes_left & write_lanes + write_count <= QUEUE_DEPTH &
  (media != 1 | media_busy) &
  (media < 2 | (!media_busy & entry[media - 2].status != FREE & entry[media - 2].requested))
==>
var
  beat: beat_r;
  touched: array[entry_t] of boolean;
  looked_up: array[entry_t] of boolean;
  e: 0..ENTRIES;
  l: line_t;
begin
  for i: entry_t do
    touched[i] := false;
    looked_up[i] := false;
  end;

  -- media beat, the home copy is sampled when the answer starts
  beat.valid := false;
  undefine beat.entry;
  undefine beat.half;
  undefine beat.data;
  if media = 1 then
    beat.valid := true;
    beat.entry := media_entry;
    beat.half := HIGH;
    beat.data := media_data;
    media_busy := false;
    undefine media_entry;
    undefine media_data;
  elsif media >= 2 then
    beat.valid := true;
    beat.entry := media - 2;
    beat.half := LOW;
    beat.data := home[entry[media - 2].line];
    entry[media - 2].requested := false;
    media_busy := true;
    media_entry := media - 2;
    media_data := beat.data;
  end;

  if !odd_cycle then

    -- even cycle: beats wait, the head write reads
    if beat.valid then
      assert !holding.valid "holding register overrun";
      holding := beat;
    end;

    if write_count > 0 then
      if write_queue[0].hints_ahead = 0 then
        l := write_queue[0].line;
        e := bound_entry();
        if e = ENTRIES then
          e := live_match(l);
          if e != ENTRIES then
            entry[e].bound := true;
            if entry[e].refs > 0 then
              entry[e].refs := entry[e].refs - 1;
            end;
            touched[e] := true;
            looked_up[e] := true;
          else
            e := first_free();
            if e = ENTRIES then
              error "no free entry for a demand fetch";
            end;
            allocate(e, l, 0, true);
          end;
        end;
        assert entry[e].line = l "write bound to an entry of another line";
        if filled(e) then
          assert entry[e].low_data = entry[e].high_data "entry holds halves of two fills";
          log[log_count].line := l;
          log[log_count].base := entry[e].low_data;
          log_count := log_count + 1;
          pop_write();
          entry[e].bound := false;
          if entry[e].refs = 0 then
            release(e);
          else
            entry[e].served := true;
            entry[e].timer := 0;
            touched[e] := true;
          end;
        end;
      end;
    end;

  else

    -- odd cycle: fills are written, the head hint looks up
    if holding.valid then
      if beat.valid then
        assert beat.half != holding.half "two fill beats for one half in a cycle";
      end;
      sram_write(holding);
      touched[holding.entry] := true;
      holding.valid := false;
      undefine holding.entry;
      undefine holding.half;
      undefine holding.data;
    end;
    if beat.valid then
      sram_write(beat);
      touched[beat.entry] := true;
    end;
    for i: entry_t do
      if touched[i] & entry[i].status != FREE then
        if filled(i) then
          if entry[i].status = DEAD then
            release(i);
          elsif !entry[i].bound & entry[i].refs > 0 then
            entry[i].timer := 0;
          end;
        end;
      end;
    end;

    if hint_count > 0 then
      l := hint_queue[0];
      e := live_match(l);
      if e != ENTRIES then
        -- a hint that joins a demand entry must leave another entry free
        if entry[e].refs > 0 then
          if entry[e].refs < HINT_BUDGET then
            entry[e].refs := entry[e].refs + 1;
          end;
          touched[e] := true;
        elsif free_entries() >= 1 then
          entry[e].refs := 1;
          touched[e] := true;
        end;
        looked_up[e] := true;
        if touched[e] & filled(e) & !entry[e].bound then
          entry[e].timer := 0;
        end;
      elsif free_entries() >= 2 then
        e := first_free();
        allocate(e, l, 1, false);
        touched[e] := true;
      end;
      pop_hint();
    elsif discard_pending then
      for i: entry_t do
        if entry[i].status = LIVE then
          entry[i].refs := 0;
          if !entry[i].bound then
            if filled(i) then
              release(i);
            else
              entry[i].status := DEAD;
              undefine entry[i].timer;
            end;
          end;
        end;
      end;
      discard_pending := false;
      for k: line_t do
        unpaired_hints[k] := 0;
      end;
    end;

  end;

  -- the write of OLDEST drops every served entry that no lookup or waiting write holds in this cycle
  if oldest_written then
    for i: entry_t do
      if entry[i].status = LIVE then
        if entry[i].served & !looked_up[i] & !entry[i].bound then
          entry[i].refs := 0;
          if !entry[i].bound then
            release(i);
          end;
        elsif entry[i].served then
          oldest_met_lookup := true;
        end;
      end;
    end;
    oldest_written := false;
  end;

  -- unclaimed hinted entries time out
  for i: entry_t do
    if entry[i].status = LIVE then
      if filled(i) & !entry[i].bound & entry[i].refs > 0 & !touched[i] then
        if entry[i].timer + 1 = TIMEOUT then
          release(i);
        else
          entry[i].timer := entry[i].timer + 1;
        end;
      end;
    end;
  end;

  -- port transfers enter the queues at the end of the cycle
  if hint_lanes >= 1 then
    push_hint(hint_a);
  end;
  if hint_lanes = 2 then
    push_hint(hint_b);
  end;
  if write_lanes >= 1 then
    push_write(write_a);
  end;
  if write_lanes = 2 then
    push_write(write_b);
  end;

  odd_cycle := !odd_cycle;
end;
end;

-- host actions between cycles
-- the OLDEST write reaches the buffer in the next cycle, before its acknowledgement
rule "retire oldest record"
  log_count > 0 & !oldest_written
==>
begin
  oldest_written := true;
  if log_count = 2 then
    log[0] := log[1];
  end;
  undefine log[log_count - 1];
  log_count := log_count - 1;
end;

rule "request discard"
  discards_left > 0 & !discard_pending
==>
begin
  discard_pending := true;
  discards_left := discards_left - 1;
end;

ruleset l: line_t do
rule "write home copy"
  (unpaired_hints[l] = 0 | !hints_live()) & !write_pending(l) & !logged(l) & !oldest_written
==>
begin
  home[l] := 1 - home[l];
end;
end;

invariant "replay finds the base of every live record"
  forall i: slot_t do
    i < log_count -> log[i].base = home[log[i].line]
  end;

invariant "one live entry per line"
  forall a: entry_t do forall b: entry_t do
    (a != b & entry[a].status = LIVE & entry[b].status = LIVE) -> entry[a].line != entry[b].line
  end end;

invariant "one entry held by the head write"
  forall a: entry_t do forall b: entry_t do
    (a != b & entry[a].status = LIVE & entry[b].status = LIVE) -> !(entry[a].bound & entry[b].bound)
  end end;

liveness "every accepted write reads its entry"
  write_count = 0;

cover "write waits for a demand fetch"
  exists e: entry_t do entry[e].status = LIVE & entry[e].bound & entry[e].refs = 0 & !filled(e) end;

cover "hint joins a demand entry"
  exists e: entry_t do entry[e].status = LIVE & entry[e].bound & entry[e].refs > 0 end;

cover "entry shared by two hints"
  exists e: entry_t do entry[e].status = LIVE & entry[e].refs = 2 end;

cover "discarded entry waits for its fill"
  exists e: entry_t do entry[e].status = DEAD end;

cover "hinted entry about to time out"
  exists e: entry_t do entry[e].status = LIVE & !entry[e].bound & filled(e) & entry[e].timer = TIMEOUT - 1 end;

cover "write waits for an earlier hint"
  write_count > 0 & write_queue[0].hints_ahead > 0;

cover "second beat in the holding register"
  holding.valid & holding.half = HIGH;

cover "two records of one line"
  log_count = 2 & log[0].line = log[1].line;

cover "served entry kept for a later hint"
  exists e: entry_t do entry[e].status = LIVE & entry[e].served & entry[e].refs > 0 end;

cover "write of OLDEST with a served entry"
  oldest_written & exists e: entry_t do entry[e].status = LIVE & entry[e].served end;

cover "served entry looked up in the cycle of a write of OLDEST"
  oldest_met_lookup;

cover "home copy rewritten with both lines hinted"
  home[0] = 1 & hints_left = 0;
