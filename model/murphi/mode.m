const
  SLICES: 2;
  LINE_BUDGET: 3;
  HINT_BUDGET: 1;
  CHANGE_BUDGET: 2;

type
  slice_t: 0..SLICES-1;
  count_t: 0..LINE_BUDGET;
  engine_t: enum { LOGGING, TO_REPLAY, REPLAYING, TO_LOGGING };
  slice_mode_t: enum { LOG, REPLAY };
  entry_t: enum { EMPTY, READING, FILLED };
  record_t: enum { NONE, PARTIAL, WRITING };

  -- a register that carries one line or hint toward its slice
  stage_r: record
    valid: boolean;
    hint: boolean;
    target: slice_t;
  end;

  slice_r: record
    mode: slice_mode_t;
    queued: boolean;
    hint_queued: boolean;
    entry: entry_t;
    log_record: record_t;
    report: boolean;
    replay_busy: boolean;
  end;

var
  engine: engine_t;
  slice: array[slice_t] of slice_r;

  ingress: stage_r;
  lower_stage: stage_r;
  upper_stage: stage_r;
  credit: array[slice_t] of 0..1;
  hint_credit: array[slice_t] of 0..1;
  upper_report: boolean;

  -- commit sequencer, one transaction
  outstanding: array[slice_t] of count_t;
  txn_open: boolean;
  commit_waiting: boolean;

  -- host
  offer: stage_r;
  host_waiting: boolean;
  lines_left: count_t;
  hints_left: 0..HINT_BUDGET;
  changes_left: 0..CHANGE_BUDGET;
  accepted: count_t;
  logged: count_t;

function engine_empty(): boolean;
begin
  return !ingress.valid & !lower_stage.valid & !upper_stage.valid & !upper_report &
         (forall s: slice_t do
            !slice[s].queued & slice[s].log_record = NONE & !slice[s].report &
            !slice[s].hint_queued & slice[s].entry != READING
          end);
end;

function flush(s: slice_t): boolean;
begin
  return (commit_waiting & outstanding[s] > 0) | engine = TO_REPLAY;
end;

procedure deliver(s: slice_t; hint: boolean);
begin
  if hint then
    assert slice[s].mode = LOG "hint reaches a slice in replay";
    assert !slice[s].hint_queued "hint queue overrun";
    slice[s].hint_queued := true;
  else
    assert slice[s].mode = LOG "line reaches a slice in replay";
    assert !slice[s].queued "line queue overrun";
    slice[s].queued := true;
  end;
end;

procedure clear_stage(var stage: stage_r);
begin
  stage.valid := false;
  undefine stage.hint;
  undefine stage.target;
end;

startstate
begin
  engine := LOGGING;
  for s: slice_t do
    slice[s].mode := LOG;
    slice[s].queued := false;
    slice[s].hint_queued := false;
    slice[s].entry := EMPTY;
    slice[s].log_record := NONE;
    slice[s].report := false;
    slice[s].replay_busy := false;
    credit[s] := 1;
    hint_credit[s] := 1;
    outstanding[s] := 0;
  end;
  clear_stage(ingress);
  clear_stage(lower_stage);
  clear_stage(upper_stage);
  upper_report := false;
  txn_open := false;
  commit_waiting := false;
  clear_stage(offer);
  host_waiting := false;
  lines_left := LINE_BUDGET;
  hints_left := HINT_BUDGET;
  changes_left := CHANGE_BUDGET;
  accepted := 0;
  logged := 0;
end;

-- one clock cycle, with this cycle's host, register and media inputs
ruleset new_offer: 0..SLICES; offer_hint: boolean; commit: boolean; change: boolean;
        media_lower: boolean; media_upper: boolean do
rule "cycle"
  (new_offer = SLICES | (!offer.valid & (offer_hint -> hints_left > 0) & (!offer_hint -> lines_left > 0))) &
  (new_offer < SLICES | !offer_hint) &
  (!commit | (txn_open & !commit_waiting & engine = LOGGING)) &
  (!change | (engine = LOGGING & changes_left > 0) | engine = REPLAYING)
==>
var
  was_empty: boolean;
  media: array[slice_t] of boolean;
begin
  was_empty := engine_empty();
  media[0] := media_lower;
  media[1] := media_upper;

  -- sequencer takes durable reports, the upper slice's through one more stage
  if slice[0].report then
    assert outstanding[0] > 0 "durable report with nothing outstanding";
    outstanding[0] := outstanding[0] - 1;
    slice[0].report := false;
  end;
  if upper_report then
    assert outstanding[1] > 0 "durable report with nothing outstanding";
    outstanding[1] := outstanding[1] - 1;
    upper_report := false;
  end;
  if slice[1].report then
    upper_report := true;
    slice[1].report := false;
  end;
  if commit_waiting & outstanding[0] = 0 & outstanding[1] = 0 then
    assert host_waiting "acknowledge without a waiting commit";
    host_waiting := false;
    commit_waiting := false;
    txn_open := false;
  end;

  for s: slice_t do

    -- log record: partial block, block write, write-done
    if slice[s].log_record = WRITING & media[s] then
      slice[s].log_record := NONE;
      slice[s].report := true;
    elsif slice[s].log_record = PARTIAL & flush(s) then
      slice[s].log_record := WRITING;
    end;
    if slice[s].queued & slice[s].log_record = NONE then
      assert slice[s].mode = LOG "line logged during replay";
      slice[s].queued := false;
      slice[s].log_record := PARTIAL;
      credit[s] := 1;
      logged := logged + 1;
    end;

    -- old-line entry: fill, then time-out, or dropped at once while the change waits
    if media[s] then
      if slice[s].entry = READING then
        assert slice[s].mode = LOG "logging fill arrives during replay";
        slice[s].entry := FILLED;
      elsif slice[s].entry = FILLED then
        slice[s].entry := EMPTY;
      end;
    end;
    if engine = TO_REPLAY & slice[s].entry = FILLED then
      slice[s].entry := EMPTY;
    end;
    if slice[s].hint_queued & slice[s].entry = EMPTY then
      slice[s].hint_queued := false;
      slice[s].entry := READING;
      hint_credit[s] := 1;
    end;

    if slice[s].mode = REPLAY then
      slice[s].replay_busy := media[s];
    end;
  end;

  -- spine stages, the lower slice takes its lines after the first
  if upper_stage.valid then
    deliver(1, upper_stage.hint);
    clear_stage(upper_stage);
  end;
  if lower_stage.valid then
    if lower_stage.target = 0 then
      deliver(0, lower_stage.hint);
    else
      upper_stage := lower_stage;
    end;
    clear_stage(lower_stage);
  end;
  if ingress.valid then
    lower_stage := ingress;
    clear_stage(ingress);
  end;

  -- write and hint ports
  if offer.valid & engine = LOGGING then
    if offer.hint then
      if hint_credit[offer.target] = 1 then
        ingress := offer;
        hint_credit[offer.target] := 0;
        clear_stage(offer);
      end;
    elsif credit[offer.target] = 1 then
      ingress := offer;
      credit[offer.target] := 0;
      outstanding[offer.target] := outstanding[offer.target] + 1;
      clear_stage(offer);
      txn_open := true;
      accepted := accepted + 1;
    end;
  end;

  if commit then
    commit_waiting := true;
    host_waiting := true;
  end;

  -- mode register and the change
  if engine = TO_REPLAY & was_empty & !commit_waiting &
     outstanding[0] = 0 & outstanding[1] = 0 then
    assert accepted = logged "line lost before replay";
    engine := REPLAYING;
    for s: slice_t do
      slice[s].mode := REPLAY;
    end;
  elsif engine = TO_LOGGING & (forall s: slice_t do !slice[s].replay_busy end) then
    engine := LOGGING;
    for s: slice_t do
      slice[s].mode := LOG;
      slice[s].replay_busy := false;
    end;
  end;
  if change then
    if engine = LOGGING then
      changes_left := changes_left - 1;
      engine := TO_REPLAY;
    else
      engine := TO_LOGGING;
    end;
  end;

  if new_offer < SLICES then
    offer.valid := true;
    offer.hint := offer_hint;
    offer.target := new_offer;
    if offer_hint then
      hints_left := hints_left - 1;
    else
      lines_left := lines_left - 1;
    end;
  end;
end;
end;

invariant "every slice in the engine's mode"
  forall s: slice_t do
    slice[s].mode = slice[0].mode &
    ((slice[s].mode = LOG) = (engine = LOGGING | engine = TO_REPLAY))
  end;

liveness "every accepted line is logged and durable"
  accepted = logged & engine_empty();

liveness "every requested commit is acknowledged"
  !host_waiting;

liveness "the write port takes every offered line"
  !offer.valid;

liveness "every mode change completes"
  engine = LOGGING | engine = REPLAYING;

cover "line on the upper spine stage while the change waits"
  engine = TO_REPLAY & upper_stage.valid & !upper_stage.hint;

cover "hint on the upper spine stage while the change waits"
  engine = TO_REPLAY & upper_stage.valid & upper_stage.hint;

cover "change waits for a line read"
  engine = TO_REPLAY & (exists s: slice_t do slice[s].entry = READING end);

cover "change waits for a pending commit"
  engine = TO_REPLAY & commit_waiting;

cover "open transaction carried into replay"
  engine = REPLAYING & txn_open;

cover "logging resumed with a line offered"
  engine = LOGGING & changes_left < CHANGE_BUDGET & offer.valid;
