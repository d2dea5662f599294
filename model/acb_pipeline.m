-- Accumulate lane from the read address (S2) to the bank write, with the S5, S6 and S7 forwards

-- The lanes of a bank share the row compares and the selects but no data, so one lane is checked
-- at a time. PAIR_LANE 0 is a result lane on every beat. PAIR_LANE 1 is the second lane of a fold
-- group, a result lane without fold and a non-result lane, adding zero, on a folded beat.
const
  PAIR_LANE : 0;
  ROWS : 2;
  VALUES : 4;

  -- A wrong operand misses one to three writes to its row. Psums of 0 and 1 keep that visible
  -- in a two-bit sum, and 2 and 3 would only multiply the states.
  PSUM_LOW : 0;
  PSUM_HIGH : 1;

  -- Planted faults for the model-faults target
  -- 1: no S7 forward, 2: a non-result lane does not write, 3: oldest forward first
  FAULT : 0;

type
  row_t : scalarset(ROWS);
  value_t : 0..VALUES-1;
  psum_t : PSUM_LOW..PSUM_HIGH;

  -- VALUES itself stands for the macro's undefined same-edge read
  word_t : 0..VALUES;
  age_t : 0..7;
  source_t : enum { FROM_BANK, FROM_S5, FROM_S6, FROM_S7 };

  beat_t : record
    valid : boolean;
    first : boolean;
    last : boolean;
    fold : boolean;
    row : row_t;
    psum : value_t;
    expect : value_t;
    age : age_t;
  end;

  forward_t : record
    valid : boolean;
    row : row_t;
    value : word_t;
  end;

const
  UNDEF : VALUES;

var
  s3 : beat_t;
  read_data3 : word_t;
  s4 : beat_t;
  read_data4 : word_t;
  source4 : source_t;
  s5 : beat_t;
  result5 : word_t;
  s6 : forward_t;
  s7 : forward_t;
  bank : array[row_t] of value_t;

  -- reference sums, updated when a beat reaches S2
  reference : array[row_t] of value_t;

function result_lane(fold : boolean) : boolean;
begin
  return PAIR_LANE = 0 | !fold;
end;

function writes(var beat : beat_t) : boolean;
begin
  return beat.valid & !beat.last;
end;

-- A non-result lane's sum on a last pass is neither written nor drained
function lane_used(var beat : beat_t) : boolean;
begin
  return result_lane(beat.fold) | (writes(beat) & FAULT != 2);
end;

function expected_operand(var beat : beat_t) : value_t;
begin
  if !result_lane(beat.fold) then
    return beat.expect;
  end;
  if beat.first then
    return 0;
  end;
  return (beat.expect + VALUES - beat.psum) % VALUES;
end;

procedure empty_beat(var beat : beat_t);
begin
  undefine beat;
  beat.valid := false;
end;

procedure copy_word(var target : word_t; var value : word_t);
begin
  if isundefined(value) then
    undefine target;
  else
    target := value;
  end;
end;

procedure empty_forward(var forward : forward_t);
begin
  undefine forward;
  forward.valid := false;
end;

-- One clock edge, with the beat that sat in S2 during the cycle
procedure clock(var incoming : beat_t);
var
  write : boolean;
  read : word_t;
  source : source_t;
  operand : word_t;
  sum : word_t;
begin
  write := writes(s5);

  -- reference sum
  if incoming.valid then
    incoming.age := 2;
    if !result_lane(incoming.fold) then
      incoming.expect := reference[incoming.row];
    elsif incoming.first then
      incoming.expect := incoming.psum;
    else
      incoming.expect := (reference[incoming.row] + incoming.psum) % VALUES;
    end;
    if !incoming.last then
      reference[incoming.row] := incoming.expect;
    end;
  end;

  -- bank read for S2, against the write at the same edge
  undefine read;
  if incoming.valid then
    if write & s5.row = incoming.row then
      read := UNDEF;
      cover !incoming.first "same-edge read on a middle pass";
    else
      read := bank[incoming.row];
    end;
  end;

  -- bank write or drain at the end of S5
  if s5.valid then
    assert s5.age = 5 "result not 6 edges after ingress";
    if lane_used(s5) then
      assert result5 != UNDEF "undefined value leaves S5";
      assert result5 = s5.expect "S5 result differs from the reference sum";
      if write then
        bank[s5.row] := result5;
      end;
    end;
  end;

  -- S3 row compares, youngest writer first
  source := FROM_BANK;
  if s3.valid then
    cover s4.valid & s4.last & s4.row = s3.row "last pass just ahead on the same row";
    if FAULT = 3 then
      if s6.valid & s6.row = s3.row then
        source := FROM_S7;
      elsif writes(s5) & s5.row = s3.row then
        source := FROM_S6;
      elsif writes(s4) & s4.row = s3.row then
        source := FROM_S5;
      end;
    else
      if writes(s4) & s4.row = s3.row then
        source := FROM_S5;
      elsif writes(s5) & s5.row = s3.row then
        source := FROM_S6;
      elsif s6.valid & s6.row = s3.row & FAULT != 1 then
        source := FROM_S7;
      end;
    end;
  end;

  -- S4 operand select and add
  undefine sum;
  if s4.valid then
    if lane_used(s4) then
      if s4.first & result_lane(s4.fold) then
        operand := 0;
      else
        switch source4
        case FROM_S5: operand := result5;
        case FROM_S6: operand := s6.value;
        case FROM_S7: operand := s7.value;
        case FROM_BANK: operand := read_data4;
        end;
        cover source4 = FROM_S5 "operand from S5";
        cover source4 = FROM_S6 "operand from S6";
        cover source4 = FROM_S7 "operand from S7";
      end;
      assert operand != UNDEF "undefined operand reaches the adder";
      assert operand = expected_operand(s4) "operand differs from the reference sum";
      if result_lane(s4.fold) then
        sum := (operand + s4.psum) % VALUES;
        cover operand + s4.psum >= VALUES "sum wraps";
      else
        sum := operand;
      end;
      cover PAIR_LANE = 0 | (!result_lane(s4.fold) & source4 != FROM_BANK)
        "non-result lane takes a forward";
    elsif FAULT = 2 & writes(s4) then
      sum := 0;
    end;
  end;

  -- forwarding registers
  s7 := s6;
  if write then
    s6.valid := true;
    s6.row := s5.row;
    s6.value := result5;
  else
    empty_forward(s6);
  end;

  -- advance the beats
  s5 := s4;
  copy_word(result5, sum);
  if s5.valid then
    s5.age := s5.age + 1;
  end;

  -- The read-data register keeps only what the select can still take, to keep the state count down
  s4 := s3;
  copy_word(read_data4, read_data3);
  if s4.valid then
    s4.age := s4.age + 1;
    source4 := source;
    if source != FROM_BANK | (s4.first & result_lane(s4.fold)) then
      undefine read_data4;
    end;
  else
    undefine source4;
  end;

  s3 := incoming;
  copy_word(read_data3, read);
  if s3.valid then
    s3.age := s3.age + 1;
  end;
end;

startstate "empty pipeline"
begin
  empty_beat(s3);
  undefine read_data3;
  empty_beat(s4);
  undefine read_data4;
  undefine source4;
  empty_beat(s5);
  undefine result5;
  empty_forward(s6);
  empty_forward(s7);
  for r : row_t do
    bank[r] := 0;
    reference[r] := 0;
  end;
end;

rule "bubble"
  true
==>
var
  incoming : beat_t;
begin
  empty_beat(incoming);
  clock(incoming);
end;

ruleset first : boolean; last : boolean; fold : boolean; row : row_t; psum : psum_t do
rule "beat"
  (PAIR_LANE = 1 | !fold) & (result_lane(fold) | psum = PSUM_LOW)
==>
var
  incoming : beat_t;
begin
  empty_beat(incoming);
  incoming.valid := true;
  incoming.first := first;
  incoming.last := last;
  incoming.fold := fold;
  incoming.row := row;
  if result_lane(fold) then
    incoming.psum := psum;
  end;
  clock(incoming);
end;
end;

-- A row with no write in flight holds its reference sum
invariant "bank matches the reference"
  forall r : row_t do
    (writes(s3) & s3.row = r) | (writes(s4) & s4.row = r) | (writes(s5) & s5.row = r) |
    bank[r] = reference[r]
  end;
