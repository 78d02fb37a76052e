const
  SLICES: 2;
  TXNS: 2;
  BLOCK_UNITS: 2;
  BLOCKS: 5;
  LOG_RECORDS: 5;
  LINK_DEPTH: 2;
  LINE_BUDGET: 3;
  UNIT_BUDGET: 4;
  COMMIT_BUDGET: 3;

type
  slice_t: 0..SLICES-1;
  txn_t: 0..TXNS-1;
  block_t: 0..BLOCKS-1;
  unit_t: 0..BLOCKS*BLOCK_UNITS;
  length_t: 1..2;
  record_index_t: 0..LOG_RECORDS-1;
  record_count_t: 0..LOG_RECORDS;
  link_index_t: 0..LINK_DEPTH-1;
  link_count_t: 0..LINK_DEPTH;
  outstanding_t: 0..LINE_BUDGET+COMMIT_BUDGET;
  block_state_t: enum { OPEN, WRITING, WRITTEN };

  -- a line or a commit marker on its way to a slice, late when taken while its commit waited
  item_r: record
    marker: boolean;
    txn: txn_t;
    length: length_t;
    late: boolean;
  end;

  record_r: record
    marker: boolean;
    txn: txn_t;
    finish: unit_t;
    reported: boolean;
    late: boolean;
  end;

  slice_r: record
    link: array[link_index_t] of item_r;
    link_count: link_count_t;
    log: array[record_index_t] of record_r;
    log_count: record_count_t;
    tail: unit_t;
    block: array[block_t] of block_state_t;
    reports: array[link_index_t] of txn_t;
    report_count: link_count_t;
  end;

  txn_r: record
    waiting: boolean;
    outstanding: array[slice_t] of outstanding_t;
    holds: array[slice_t] of boolean;
    covered: array[slice_t] of boolean;
    covered_next: array[slice_t] of boolean;
  end;

var
  slice: array[slice_t] of slice_r;
  txn: array[txn_t] of txn_r;
  host_waiting: array[txn_t] of boolean;
  lines_left: 0..LINE_BUDGET;
  units_left: 0..UNIT_BUDGET;
  commits_left: 0..COMMIT_BUDGET;
  protocol_errors: 0..LINE_BUDGET;

function frontier(s: slice_t): unit_t;
var n: unit_t;
begin
  n := 0;
  for b: block_t do
    if slice[s].block[b] != WRITTEN then
      return n;
    end;
    n := n + BLOCK_UNITS;
  end;
  return n;
end;

function durable(s: slice_t; i: record_index_t): boolean;
begin
  return slice[s].log[i].finish <= frontier(s);
end;

-- replay reads the log from its start and stops at the first block not written
function replay_reaches(t: txn_t): boolean;
var marker_seen: boolean;
begin
  for s: slice_t do
    if txn[t].covered[s] then
      marker_seen := false;
      for i: record_index_t do
        if i < slice[s].log_count then
          if slice[s].log[i].txn = t & slice[s].log[i].finish <= frontier(s) then
            if slice[s].log[i].marker then
              marker_seen := true;
            elsif !slice[s].log[i].late & marker_seen then
              return false;
            end;
          elsif slice[s].log[i].txn = t & !slice[s].log[i].late then
            return false;
          end;
        end;
      end;
      if !marker_seen then
        return false;
      end;
    end;
  end;
  return true;
end;

function next_report(s: slice_t): record_count_t;
begin
  for i: record_index_t do
    if i < slice[s].log_count then
      if !slice[s].log[i].reported then
        return i;
      end;
    end;
  end;
  return LOG_RECORDS;
end;

function flush_asserted(s: slice_t): boolean;
begin
  return exists t: txn_t do txn[t].waiting & txn[t].outstanding[s] > 0 end;
end;

procedure send(s: slice_t; marker: boolean; t: txn_t; length: length_t; late: boolean);
var n: link_count_t;
begin
  n := slice[s].link_count;
  slice[s].link[n].marker := marker;
  slice[s].link[n].txn := t;
  slice[s].link[n].length := length;
  slice[s].link[n].late := late;
  slice[s].link_count := n + 1;
  txn[t].outstanding[s] := txn[t].outstanding[s] + 1;
end;

-- a block is written to media once the tail has left it
procedure close_blocks(s: slice_t);
begin
  for b: block_t do
    if slice[s].block[b] = OPEN & (b + 1) * BLOCK_UNITS <= slice[s].tail then
      slice[s].block[b] := WRITING;
    end;
  end;
end;

-- written blocks at the head of the log only matter as written, so the window slides past them
procedure slide(s: slice_t);
begin
  while slice[s].block[0] = WRITTEN do
    for b: block_t do
      if b < BLOCKS - 1 then
        slice[s].block[b] := slice[s].block[b + 1];
      else
        slice[s].block[b] := OPEN;
      end;
    end;
    slice[s].tail := slice[s].tail - BLOCK_UNITS;
    for i: record_index_t do
      if i < slice[s].log_count then
        if slice[s].log[i].finish < BLOCK_UNITS then
          slice[s].log[i].finish := 0;
        else
          slice[s].log[i].finish := slice[s].log[i].finish - BLOCK_UNITS;
        end;
      end;
    end;
  end;
end;

startstate
begin
  undefine slice;
  for s: slice_t do
    slice[s].link_count := 0;
    slice[s].log_count := 0;
    slice[s].tail := 0;
    for b: block_t do
      slice[s].block[b] := OPEN;
    end;
    slice[s].report_count := 0;
  end;
  for t: txn_t do
    txn[t].waiting := false;
    for s: slice_t do
      txn[t].outstanding[s] := 0;
      txn[t].holds[s] := false;
      txn[t].covered[s] := false;
      txn[t].covered_next[s] := false;
    end;
    host_waiting[t] := false;
  end;
  lines_left := LINE_BUDGET;
  units_left := UNIT_BUDGET;
  commits_left := COMMIT_BUDGET;
  protocol_errors := 0;
end;

-- write port: a line is counted outstanding when it is accepted
ruleset t: txn_t; s: slice_t; length: length_t do
rule "accept line"
  lines_left > 0 & length <= units_left & slice[s].link_count < LINK_DEPTH
==>
begin
  lines_left := lines_left - 1;
  units_left := units_left - length;
  if txn[t].waiting then
    protocol_errors := protocol_errors + 1;
  end;
  if txn[t].waiting then
    txn[t].covered_next[s] := true;
  else
    txn[t].covered[s] := true;
  end;
  send(s, false, t, length, txn[t].waiting);
  txn[t].holds[s] := true;
end;
end;

-- commit port: markers follow every earlier line of the transaction on the link
ruleset t: txn_t do
rule "accept commit"
  commits_left > 0 & !txn[t].waiting &
  (forall s: slice_t do txn[t].holds[s] -> slice[s].link_count < LINK_DEPTH end)
==>
begin
  commits_left := commits_left - 1;
  txn[t].waiting := true;
  host_waiting[t] := true;
  for s: slice_t do
    if txn[t].holds[s] then
      send(s, true, t, 1, false);
    end;
    txn[t].holds[s] := false;
  end;
end;
end;

ruleset t: txn_t do
rule "acknowledge commit"
  txn[t].waiting & (forall s: slice_t do txn[t].outstanding[s] = 0 end)
==>
var n: record_count_t;
begin
  assert replay_reaches(t) "commit acknowledged before replay can reach it";
  assert host_waiting[t] "acknowledge without a waiting commit";
  host_waiting[t] := false;
  txn[t].waiting := false;

  -- records of an acknowledged commit leave the model, late ones stay for the next commit
  for s: slice_t do
    txn[t].covered[s] := txn[t].covered_next[s];
    txn[t].covered_next[s] := false;
    n := 0;
    for i: record_index_t do
      if i < slice[s].log_count then
        if slice[s].log[i].txn = t then
          assert slice[s].log[i].reported "acknowledged record not reported";
        end;
        if slice[s].log[i].txn != t | slice[s].log[i].late then
          slice[s].log[n] := slice[s].log[i];
          if slice[s].log[i].txn = t then
            slice[s].log[n].late := false;
          end;
          n := n + 1;
        end;
      end;
    end;
    for i: record_index_t do
      if i >= n then
        undefine slice[s].log[i];
      end;
    end;
    slice[s].log_count := n;
  end;
end;
end;

ruleset s: slice_t do
rule "slice logs the next item"
  slice[s].link_count > 0
==>
var item: item_r;
begin
  item := slice[s].link[0];
  assert slice[s].log_count < LOG_RECORDS "record table overflow";
  assert slice[s].tail + item.length <= BLOCKS * BLOCK_UNITS "log overflow";
  slice[s].log[slice[s].log_count].marker := item.marker;
  slice[s].log[slice[s].log_count].txn := item.txn;
  slice[s].log[slice[s].log_count].late := item.late;
  slice[s].log[slice[s].log_count].reported := false;
  slice[s].tail := slice[s].tail + item.length;
  slice[s].log[slice[s].log_count].finish := slice[s].tail;
  slice[s].log_count := slice[s].log_count + 1;
  close_blocks(s);

  if slice[s].link_count = 2 then
    slice[s].link[0] := slice[s].link[1];
  end;
  undefine slice[s].link[slice[s].link_count - 1];
  slice[s].link_count := slice[s].link_count - 1;
end;
end;

-- flush pads the partial block and closes it
ruleset s: slice_t do
rule "slice pads on flush"
  flush_asserted(s) & slice[s].tail % BLOCK_UNITS != 0
==>
begin
  assert slice[s].tail + BLOCK_UNITS - slice[s].tail % BLOCK_UNITS <= BLOCKS * BLOCK_UNITS "log overflow";
  slice[s].tail := slice[s].tail + BLOCK_UNITS - slice[s].tail % BLOCK_UNITS;
  close_blocks(s);
end;
end;

-- media reports write-done in any order
ruleset s: slice_t; b: block_t do
rule "media write done"
  slice[s].block[b] = WRITING
==>
begin
  slice[s].block[b] := WRITTEN;
  slide(s);
end;
end;

-- durable reports leave in log order
ruleset s: slice_t do
rule "slice reports a durable record"
  slice[s].report_count < LINK_DEPTH &
  next_report(s) < LOG_RECORDS &
  durable(s, next_report(s))
==>
var first: record_index_t;
begin
  first := next_report(s);
  slice[s].log[first].reported := true;
  slice[s].reports[slice[s].report_count] := slice[s].log[first].txn;
  slice[s].report_count := slice[s].report_count + 1;
end;
end;

ruleset s: slice_t do
rule "sequencer takes a durable report"
  slice[s].report_count > 0
==>
var t: txn_t;
begin
  t := slice[s].reports[0];
  assert txn[t].outstanding[s] > 0 "durable report for a record not outstanding";
  txn[t].outstanding[s] := txn[t].outstanding[s] - 1;
  if slice[s].report_count = 2 then
    slice[s].reports[0] := slice[s].reports[1];
  end;
  undefine slice[s].reports[slice[s].report_count - 1];
  slice[s].report_count := slice[s].report_count - 1;
end;
end;

liveness "every requested commit is acknowledged"
  forall t: txn_t do !host_waiting[t] end;

cover "later block written first"
  exists s: slice_t do exists b: block_t do
    b > 0 & slice[s].block[b] = WRITTEN & slice[s].block[b - 1] = WRITING
  end end;

cover "record straddles two blocks"
  exists s: slice_t do exists i: record_index_t do
    i > 0 & i < slice[s].log_count & slice[s].log[i].finish % BLOCK_UNITS = 1 &
    slice[s].log[i].finish = slice[s].log[i - 1].finish + 2
  end end;

cover "commit waits on two slices"
  exists t: txn_t do txn[t].waiting & txn[t].covered[0] & txn[t].covered[1] end;

cover "line for a transaction whose commit waits"
  protocol_errors > 0;
