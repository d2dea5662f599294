-- Layer starts, beats by row and pass, the drain and layer_done, one clock edge per rule

const
  ROWS : 2;

  -- S0 to S5 are six cycles in the design. They delay every beat alike, so two stages give
  -- the same orders of events with fewer states.
  PIPE_STAGES : 2;
  DRAIN_STAGES : 2;
  BUFFER : 4;
  READY_LOW_LIMIT : 3;
  MAX_UNFINISHED : 8;

  -- The liveness proof takes the model past five minutes at eight layers, so it runs at four
  PROVE_LIVENESS : 0;

  -- Planted faults for the model-faults target
  -- 1: a dropped result completes nothing, 2: a buffer of three results,
  -- 3: a layer slot is freed one cycle after its layer_done,
  -- 4: a written last beat completes its layer at once
  FAULT : 0;

  IN_FLIGHT : PIPE_STAGES + DRAIN_STAGES + BUFFER;

type
  row_t : scalarset(ROWS);
  count_t : 0..MAX_UNFINISHED;
  offset_t : 0..MAX_UNFINISHED-1;
  seq_t : 0..IN_FLIGHT;
  pass_t : enum { FIRST_PASS, MIDDLE_PASS, LAST_PASS, ONLY_PASS };
  kind_t : enum { NO_EFFECT, FINAL_WRITE, RESULT };

  -- A beat between the ingress register and the end of S5. Only a result or a layer's
  -- written last beat has an effect past S5, so other beats carry no fields.
  item_t : record
    kind : kind_t;
    final : boolean;
    layer : offset_t;
    seq : seq_t;
  end;

  -- A result in D1, D2 or the buffer. trailing counts the layers whose last beat was written
  -- behind this result, which complete when it leaves.
  entry_t : record
    valid : boolean;
    final : boolean;
    trailing : count_t;
    layer : offset_t;
    seq : seq_t;
  end;

var
  -- software and the array's sequencer
  go : boolean;
  sequencer_active : boolean;
  sequencer_unfinished : count_t;
  sequencer_open : array[row_t] of boolean;

  -- layer control
  armed : boolean;
  taking : boolean;
  unfinished : count_t;
  row_open : array[row_t] of boolean;
  completed : count_t;
  layer_done : boolean;
  late_release : boolean;

  -- pipeline and drain
  pipe : array[1..PIPE_STAGES] of item_t;
  drain : array[1..DRAIN_STAGES] of entry_t;
  buffer : array[0..BUFFER-1] of entry_t;
  occupancy : 0..BUFFER;

  -- vector unit against the drain contract
  low_cycles : 0..READY_LOW_LIMIT;
  broken : boolean;

  -- Layers started and not yet given a layer_done. Items hold their layer as an offset from
  -- the oldest of these, and results hold the count of older results, to keep the state finite.
  unreported : count_t;

function capacity() : 0..BUFFER;
begin
  if FAULT = 2 then
    return BUFFER - 1;
  end;
  return BUFFER;
end;

procedure empty_item(var item : item_t);
begin
  undefine item;
  item.kind := NO_EFFECT;
end;

procedure empty_entry(var entry : entry_t);
begin
  undefine entry;
  entry.valid := false;
end;

function results_in_flight() : seq_t;
var
  count : seq_t;
begin
  count := occupancy;
  for i : 1..PIPE_STAGES do
    if pipe[i].kind = RESULT then
      count := count + 1;
    end;
  end;
  for i : 1..DRAIN_STAGES do
    if drain[i].valid then
      count := count + 1;
    end;
  end;
  return count;
end;

-- A result has left, by transfer or drop: every younger result moves up one place
procedure result_left(seq : seq_t);
begin
  for i : 1..PIPE_STAGES do
    if pipe[i].kind = RESULT & pipe[i].seq > seq then
      pipe[i].seq := pipe[i].seq - 1;
    end;
  end;
  for i : 1..DRAIN_STAGES do
    if drain[i].valid & drain[i].seq > seq then
      drain[i].seq := drain[i].seq - 1;
    end;
  end;
  for i : 0..BUFFER-1 do
    if i < occupancy & buffer[i].seq > seq then
      buffer[i].seq := buffer[i].seq - 1;
    end;
  end;
end;

-- The oldest unreported layer gets the next layer_done, so none of its beats may remain
procedure layer_reported();
begin
  assert !(taking & unreported = 1) "layer_done while the layer still takes beats";
  for i : 1..PIPE_STAGES do
    if pipe[i].kind != NO_EFFECT then
      assert pipe[i].layer != 0 "layer_done before the last beat of the layer is written";
      pipe[i].layer := pipe[i].layer - 1;
    end;
  end;
  for i : 1..DRAIN_STAGES do
    if drain[i].valid then
      assert drain[i].layer != 0 "layer_done before the results of the layer have left";
      drain[i].layer := drain[i].layer - 1;
    end;
  end;
  for i : 0..BUFFER-1 do
    if i < occupancy then
      assert buffer[i].layer != 0 "layer_done before the results of the layer have left";
      buffer[i].layer := buffer[i].layer - 1;
    end;
  end;
  unreported := unreported - 1;
end;

procedure clock(beat : boolean; var row : row_t; pass : pass_t; final : boolean;
                start : boolean; ready : boolean; arm : boolean);
var
  incoming : item_t;
  leaving : item_t;
  arriving : entry_t;
  head : entry_t;
  transfer : boolean;
  completions : count_t;
  attached : boolean;
begin
  -- messages the block does not expect
  if start then
    assert armed "start while unarmed";
    assert !taking | (beat & final) "start before the previous layer's beats are in";
    assert unfinished < MAX_UNFINISHED "start with every layer slot in use";
    cover unfinished = MAX_UNFINISHED - 1 "start into the last free layer slot";
    cover beat & final "start in the cycle of the last beat before";
    cover layer_done "start in a cycle with layer_done";
  end;
  if beat then
    assert taking "beat outside a layer";
    if pass = FIRST_PASS | pass = ONLY_PASS then
      assert !row_open[row] "first pass to a row whose sum is still open";
    else
      assert row_open[row] "middle or last pass to a row without a first pass";
    end;
  end;

  -- drain contract
  transfer := occupancy > 0 & ready;
  if occupancy = 0 then
    low_cycles := 0;
    broken := false;
  elsif !ready then
    if low_cycles < READY_LOW_LIMIT then
      low_cycles := low_cycles + 1;
    else
      broken := true;
    end;
  end;

  -- transfer at the output register
  completions := 0;
  if transfer then
    head := buffer[0];
    assert head.valid "transfer with nothing buffered";
    assert head.seq = 0 "result leaves out of order";
    if head.final then
      completions := completions + 1;
    end;
    completions := completions + head.trailing;
    for i : 0..BUFFER-2 do
      buffer[i] := buffer[i + 1];
    end;
    empty_entry(buffer[BUFFER - 1]);
    occupancy := occupancy - 1;
    result_left(0);
  end;

  -- ingress register
  empty_item(incoming);
  if beat then
    if pass = LAST_PASS | pass = ONLY_PASS then
      incoming.kind := RESULT;
    elsif final then
      incoming.kind := FINAL_WRITE;
    end;
    if incoming.kind != NO_EFFECT then
      incoming.final := final;
      incoming.layer := unreported - 1;
    end;
    if incoming.kind = RESULT then
      incoming.seq := results_in_flight();
    end;
    row_open[row] := pass = FIRST_PASS | pass = MIDDLE_PASS;
    sequencer_open[row] := pass = FIRST_PASS | pass = MIDDLE_PASS;
    if final then
      taking := false;
      sequencer_active := false;
      cover exists r : row_t do row_open[r] end "row still open at the end of a layer";
    end;
  end;

  -- pipeline to the end of S5
  leaving := pipe[PIPE_STAGES];
  for i := PIPE_STAGES to 2 by -1 do
    pipe[i] := pipe[i - 1];
  end;
  pipe[1] := incoming;

  -- A layer whose last beat is written completes with the youngest result ahead of it
  if leaving.kind = FINAL_WRITE then
    attached := FAULT = 4;
    if attached then
      completions := completions + 1;
    end;
    for i : 1..DRAIN_STAGES do
      if !attached & drain[i].valid then
        drain[i].trailing := drain[i].trailing + 1;
        attached := true;
      end;
    end;
    if !attached then
      if occupancy > 0 then
        buffer[occupancy - 1].trailing := buffer[occupancy - 1].trailing + 1;
        attached := true;
      else
        completions := completions + 1;
      end;
    end;
    cover attached "written last beat waits for a result ahead";
  end;

  -- D1 and D2
  arriving := drain[DRAIN_STAGES];
  for i := DRAIN_STAGES to 2 by -1 do
    drain[i] := drain[i - 1];
  end;
  empty_entry(drain[1]);
  if leaving.kind = RESULT then
    drain[1].valid := true;
    drain[1].final := leaving.final;
    drain[1].trailing := 0;
    drain[1].layer := leaving.layer;
    drain[1].seq := leaving.seq;
  end;

  -- A dropped result hands its completions to the youngest result left in the buffer
  if arriving.valid then
    if occupancy < capacity() then
      buffer[occupancy] := arriving;
      occupancy := occupancy + 1;
    else
      assert broken "result dropped within the drain contract";
      cover arriving.final "dropped result is its layer's last";
      if FAULT != 1 then
        if arriving.final then
          buffer[occupancy - 1].trailing := buffer[occupancy - 1].trailing + 1;
        end;
        buffer[occupancy - 1].trailing := buffer[occupancy - 1].trailing + arriving.trailing;
      end;
      result_left(arriving.seq);
    end;
  end;

  -- layer_done, one layer a cycle in layer order
  if FAULT = 3 then
    if late_release then
      unfinished := unfinished - 1;
    end;
    late_release := layer_done;
  elsif layer_done then
    unfinished := unfinished - 1;
  end;
  if layer_done then
    sequencer_unfinished := sequencer_unfinished - 1;
  end;
  cover completions >= 2 "two layers complete in one cycle";
  completed := completed + completions;
  layer_done := completed > 0;
  if layer_done then
    completed := completed - 1;
    layer_reported();
  end;

  -- layer start
  if start then
    armed := false;
    taking := true;
    unfinished := unfinished + 1;
    unreported := unreported + 1;
    go := false;
    sequencer_active := true;
    sequencer_unfinished := sequencer_unfinished + 1;
  end;

  -- arming by software
  if arm then
    armed := true;
    go := true;
  end;
end;

startstate "after reset"
begin
  go := false;
  sequencer_active := false;
  sequencer_unfinished := 0;
  armed := false;
  taking := false;
  unfinished := 0;
  completed := 0;
  layer_done := false;
  late_release := false;
  for r : row_t do
    sequencer_open[r] := false;
    row_open[r] := false;
  end;
  for i : 1..PIPE_STAGES do
    empty_item(pipe[i]);
  end;
  for i : 1..DRAIN_STAGES do
    empty_entry(drain[i]);
  end;
  for i : 0..BUFFER-1 do
    empty_entry(buffer[i]);
  end;
  occupancy := 0;
  low_cycles := 0;
  broken := false;
  unreported := 0;
end;

-- Software arms only once it reads ARMED clear. The sequencer starts only on an armed
-- descriptor, with fewer than MAX_UNFINISHED layers that it has not seen reported, and once it
-- has sent the previous layer's last beat, possibly in the same cycle. drain_ready is held high
-- while drain_valid is low, where its value changes nothing.
ruleset start : boolean; ready : boolean; arm : boolean do
rule "no beat"
  (!start | (go & !sequencer_active & sequencer_unfinished < MAX_UNFINISHED)) &
  (!arm | (!armed & !go)) &
  (ready | occupancy > 0)
==>
var
  row : row_t;
begin
  undefine row;
  clock(false, row, FIRST_PASS, false, start, ready, arm);
end;
end;

ruleset row : row_t; close : boolean; final : boolean;
        start : boolean; ready : boolean; arm : boolean do
rule "beat"
  sequencer_active &
  (!start | (go & final & sequencer_unfinished < MAX_UNFINISHED)) &
  (!arm | (!armed & !go)) &
  (ready | occupancy > 0)
==>
var
  pass : pass_t;
  target : row_t;
begin
  if sequencer_open[row] then
    if close then pass := LAST_PASS; else pass := MIDDLE_PASS; end;
  else
    if close then pass := ONLY_PASS; else pass := FIRST_PASS; end;
  end;
  target := row;
  clock(true, target, pass, final, start, ready, arm);
end;
end;

cover "buffer full within the contract"
  occupancy = BUFFER & !broken;

liveness "every started layer is reported"
  PROVE_LIVENESS = 0 | unfinished = 0;
