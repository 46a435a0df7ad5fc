-- ============================================================================
-- acc_slice.m
-- Accumulate slice of one bank, cycle by cycle
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes and design choices
-- ----------------------------------------------------------------------------

-- run.sh rewrites the last five constants to build the faulty variants.
-- A point is a 2-bit value, so sums wrap modulo VALUES like the 32-bit mesh.
const
  WORDS          : 2;
  VALUES         : 4;
  UPDATE_LIMIT   : 4;
  FORWARD_STAGES : 3;
  MATCH_HALF     : true;
  DRAIN_WAITS_A3 : true;
  RESUME_LEAD    : 0;
  HISTORY_SHIFTS : true;

type
  word_t  : 0 .. WORDS - 1;
  half_t  : scalarset(2);
  value_t : 0 .. VALUES - 1;
  count_t : 0 .. UPDATE_LIMIT;
  sweep_t : 0 .. WORDS;
  -- CLEAR is a Murphi keyword, so the state is named CLEARING here
  phase_t : enum { CLEARING, ACCUMULATE, DRAIN, READOUT };

  -- A0 to A2, with the read data of the half from A1 on
  update_t : record
    valid   : boolean;
    word    : word_t;
    half    : half_t;
    product : value_t;
    data    : value_t;
  end;

  -- A3 sum register and the two copies behind it
  sum_t : record
    valid : boolean;
    word  : word_t;
    half  : half_t;
    sum   : value_t;
  end;

var
  phase     : phase_t;
  ram       : array [word_t] of array [half_t] of value_t;
  reference : array [word_t] of array [half_t] of value_t;
  sent      : count_t;

  a0 : update_t;
  a1 : update_t;
  a2 : update_t;
  a3 : sum_t;
  a4 : sum_t;
  a5 : sum_t;

  -- clear and readout sweep
  clearing   : boolean;
  reading    : boolean;
  sweep      : sweep_t;
  zero_valid : boolean;
  zero_word  : word_t;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

procedure EmptyUpdate(var stage : update_t);
begin
  stage.valid := false;
  undefine stage.word;
  undefine stage.half;
  undefine stage.product;
  undefine stage.data;
end;

procedure EmptySum(var stage : sum_t);
begin
  stage.valid := false;
  undefine stage.word;
  undefine stage.half;
  undefine stage.sum;
end;

function Matches(older : sum_t; younger : update_t) : boolean;
begin
  if !older.valid then
    return false;
  end;
  if MATCH_HALF then
    return older.word = younger.word & older.half = younger.half;
  end;
  return older.word = younger.word;
end;

function Holds(stage : update_t; w : word_t; h : half_t) : value_t;
begin
  if stage.valid & stage.word = w & stage.half = h then
    return stage.product;
  end;
  return 0;
end;

-- Value the point will have once the sum register and zero writes land
function Current(w : word_t; h : half_t) : value_t;
begin
  if a3.valid & a3.word = w & a3.half = h then
    return a3.sum;
  end;
  if clearing & w >= sweep then
    return 0;
  end;
  if zero_valid & zero_word = w then
    return 0;
  end;
  return ram[w][h];
end;

function PipelineEmpty() : boolean;
begin
  return !a0.valid & !a1.valid & !a2.valid & !a3.valid;
end;

function Drained() : boolean;
begin
  if DRAIN_WAITS_A3 then
    return PipelineEmpty();
  end;
  return !a0.valid & !a1.valid & !a2.valid;
end;

-- The first update may enter A0 on the edge that captures the last zero
-- write, or RESUME_LEAD edges before it.
function Resumes(read : boolean) : boolean;
begin
  if phase = CLEARING then
    return WORDS - 1 - sweep <= RESUME_LEAD;
  end;
  if phase = READOUT then
    if read then
      return sweep = WORDS - 1 & RESUME_LEAD >= 1;
    end;
    return sweep = WORDS;
  end;
  return false;
end;

function MayLoad(read : boolean) : boolean;
begin
  return sent < UPDATE_LIMIT & (phase = ACCUMULATE | Resumes(read));
end;

function MayRead() : boolean;
begin
  if phase = DRAIN then
    return Drained();
  end;
  return phase = READOUT & reading & sweep < WORDS;
end;

-- ----------------------------------------------------------------------------
-- One clock edge
-- ----------------------------------------------------------------------------

procedure Clock(input : update_t; read : boolean; finish : boolean);
var
  base      : value_t;
  next_a1   : update_t;
  next_a3   : sum_t;
  resume    : boolean;
  writes    : 0 .. 3;
begin
  resume := Resumes(read);

  -- forwarding select and add
  if a2.valid then
    base := a2.data;
    if FORWARD_STAGES >= 3 & Matches(a5, a2) then
      base := a5.sum;
      cover "distance 3 from A5" true;
    end;
    if FORWARD_STAGES >= 2 & Matches(a4, a2) then
      base := a4.sum;
      cover "distance 2 from A4" true;
    end;
    if Matches(a3, a2) then
      base := a3.sum;
      cover "distance 1 from A3" true;
    end;
    next_a3.valid := true;
    next_a3.word := a2.word;
    next_a3.half := a2.half;
    next_a3.sum := (base + a2.product) % VALUES;
  else
    EmptySum(next_a3);
  end;

  -- read port, sampled before this edge's write
  if a0.valid then
    assert !read "readout read and update read on one edge";
    next_a1 := a0;
    next_a1.data := ram[a0.word][a0.half];
  else
    EmptyUpdate(next_a1);
  end;

  if read then
    for h : half_t do
      assert ram[sweep][h] = reference[sweep][h] "readout returned a wrong point";
      reference[sweep][h] := 0;
    end;
  end;

  -- write port
  writes := 0;
  if a3.valid then
    ram[a3.word][a3.half] := a3.sum;
    writes := writes + 1;
  end;
  if zero_valid then
    for h : half_t do
      ram[zero_word][h] := 0;
    end;
    writes := writes + 1;
  end;
  if clearing then
    for h : half_t do
      ram[sweep][h] := 0;
    end;
    writes := writes + 1;
  end;
  assert writes <= 1 "two writes on one edge";

  -- sweep
  if clearing then
    if sweep = WORDS - 1 then
      clearing := false;
      undefine sweep;
    else
      sweep := sweep + 1;
    end;
  end;
  if read then
    zero_valid := true;
    zero_word := sweep;
    sweep := sweep + 1;
  else
    zero_valid := false;
    undefine zero_word;
  end;
  if reading & !zero_valid & sweep = WORDS then
    reading := false;
    undefine sweep;
  end;

  -- pipeline registers
  if HISTORY_SHIFTS | a3.valid then
    a5 := a4;
    a4 := a3;
  end;
  a3 := next_a3;
  a2 := a1;
  a1 := next_a1;
  if resume then
    sent := 0;
  end;
  a0 := input;
  if input.valid then
    reference[input.word][input.half] := (reference[input.word][input.half] + input.product) % VALUES;
    sent := sent + 1;
  end;

  -- phase
  if resume then
    phase := ACCUMULATE;
  elsif phase = ACCUMULATE & finish then
    phase := DRAIN;
    reading := true;
    sweep := 0;
  elsif phase = DRAIN & read then
    phase := READOUT;
  end;
end;

-- ----------------------------------------------------------------------------
-- Reset
-- ----------------------------------------------------------------------------

-- The banks power up holding any value.
ruleset first : value_t; second : value_t do
  startstate "reset"
  begin
    phase := CLEARING;
    for w : word_t do
      for h : half_t do
        if w = 0 then
          ram[w][h] := first;
        else
          ram[w][h] := second;
        end;
        reference[w][h] := 0;
      end;
    end;
    sent := 0;
    EmptyUpdate(a0);
    EmptyUpdate(a1);
    EmptyUpdate(a2);
    EmptySum(a3);
    EmptySum(a4);
    EmptySum(a5);
    clearing := true;
    reading := false;
    sweep := 0;
    zero_valid := false;
    undefine zero_word;
  end;
end;

-- ----------------------------------------------------------------------------
-- Edges
-- ----------------------------------------------------------------------------

-- A cycle in which the crossbar sends this bank nothing, because of a gap
-- upstream or a conflict cycle, is a gap here.
ruleset w : word_t; h : half_t; p : value_t; read : boolean do
  rule "update"
    MayLoad(read) & (!read | MayRead())
  ==>
  var
    input : update_t;
  begin
    input.valid := true;
    input.word := w;
    input.half := h;
    input.product := p;
    undefine input.data;
    Clock(input, read, false);
  end;
end;

ruleset read : boolean do
  rule "gap"
    !read | MayRead()
  ==>
  var
    input : update_t;
  begin
    EmptyUpdate(input);
    Clock(input, read, false);
  end;
end;

rule "end of timestep"
  phase = ACCUMULATE
==>
var
  input : update_t;
begin
  EmptyUpdate(input);
  Clock(input, false, true);
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "stored plus in flight equals sum of updates"
  (phase = ACCUMULATE | phase = DRAIN) ->
  forall w : word_t do
    forall h : half_t do
      (Current(w, h) + Holds(a0, w, h) + Holds(a1, w, h) + Holds(a2, w, h)) % VALUES
        = reference[w][h]
    end
  end;

invariant "A4 copy equals the stored point"
  a4.valid -> ram[a4.word][a4.half] = a4.sum;

invariant "A5 copy equals the stored point unless A4 is younger"
  (a5.valid & !(a4.valid & a4.word = a5.word & a4.half = a5.half)) ->
  ram[a5.word][a5.half] = a5.sum;

invariant "no update during clear or readout"
  (phase = CLEARING | phase = READOUT) -> PipelineEmpty();

invariant "updates enter only in ACCUMULATE"
  a0.valid -> phase = ACCUMULATE;

liveness "every timestep reaches readout"
  phase = READOUT;
