-- ============================================================================
-- timestep.m
-- Timestep sequence, input buffer, FLUSH and APPLY
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes and design choices
-- ----------------------------------------------------------------------------

-- run.sh rewrites FLUSH_SKIPS_LAST to build the faulty variant.
const
  BUFFER_DEPTH     : 2;
  FLIGHT_DEPTH     : 2;
  FLUSH_SKIPS_LAST : true;

type
  -- CLEAR is a Murphi keyword, so the state is named CLEARING here
  state_t   : enum { CLEARING, IDLE, ACCUMULATE, DRAIN, READOUT };
  offer_t   : enum { NONE, ATOM, LAST };
  command_t : enum { QUIET, APPLY, FLUSH, APPLY_FLUSH, STAGE };
  set_t     : 0 .. 1;
  offset_t  : 0 .. 3;
  parity_t  : 0 .. 1;
  buffer_t  : 0 .. BUFFER_DEPTH;
  flight_t  : 0 .. FLIGHT_DEPTH;

  -- timestep is the offset from the core's timestep that the atom must
  -- land in, and parity alternates from one accepted atom to the next
  atom_t : record
    last     : boolean;
    timestep : offset_t;
    parity   : parity_t;
    set      : set_t;
  end;

var
  state        : state_t;
  atom_ready   : boolean;
  flush_hold   : boolean;
  started      : boolean;
  buffer       : array [1 .. BUFFER_DEPTH] of atom_t;
  count        : buffer_t;
  flight       : array [1 .. FLIGHT_DEPTH] of atom_t;
  in_flight    : flight_t;
  readout_busy : boolean;

  -- configuration sets
  staged       : set_t;
  pending      : boolean;
  pending_set  : set_t;
  working      : set_t;

  -- reference
  accept_offset : offset_t;
  accept_parity : parity_t;
  land_parity   : parity_t;
  timestep_set  : set_t;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

procedure EmptyAtom(var atom : atom_t);
begin
  undefine atom.last;
  undefine atom.timestep;
  undefine atom.parity;
  undefine atom.set;
end;

procedure UseSet();
begin
  if isundefined(timestep_set) then
    timestep_set := working;
  else
    assert working = timestep_set "timestep mixes two configuration sets";
  end;
end;

function HoldsLast() : boolean;
begin
  for i : 1 .. BUFFER_DEPTH do
    if i <= count then
      if buffer[i].last then
        return true;
      end;
    end;
  end;
  return false;
end;

-- ----------------------------------------------------------------------------
-- One clock edge
-- ----------------------------------------------------------------------------

procedure Clock(offer : offer_t; command : command_t; land : boolean; finish : boolean);
var
  accept      : boolean;
  pop         : boolean;
  load        : boolean;
  resume      : boolean;
  flush       : boolean;
  apply       : boolean;
  incoming    : atom_t;
  leaving     : atom_t;
  landed      : atom_t;
  old_state   : state_t;
begin
  old_state := state;
  flush := command = FLUSH | command = APPLY_FLUSH;
  apply := command = APPLY | command = APPLY_FLUSH;
  resume := (state = IDLE & pending) | (state = READOUT & finish);

  -- input transfer
  accept := atom_ready & offer != NONE;
  if accept then
    incoming.last := offer = LAST;
    incoming.timestep := accept_offset;
    incoming.parity := accept_parity;
    undefine incoming.set;
    accept_parity := 1 - accept_parity;
    if offer = LAST then
      accept_offset := accept_offset + 1;
    end;
  end;

  -- The working set loads at the edge that starts ACCUMULATE, or later in
  -- ACCUMULATE while no atom of the timestep has been accepted.
  load := pending & (resume | (state = ACCUMULATE & !started));

  -- buffer to front end
  pop := state = ACCUMULATE & count > 0 & in_flight < FLIGHT_DEPTH & !load;
  if pop then
    leaving := buffer[1];
    assert leaving.timestep = 0 "atom leaves the buffer in the wrong timestep";
    UseSet();
    leaving.set := working;
    for i : 1 .. BUFFER_DEPTH - 1 do
      buffer[i] := buffer[i + 1];
    end;
    EmptyAtom(buffer[BUFFER_DEPTH]);
    count := count - 1;
  end;

  -- last write of an atom
  if land then
    landed := flight[1];
    switch state
      case ACCUMULATE, DRAIN:
        assert landed.timestep = 0 "atom lands in the wrong timestep";
        assert landed.parity = land_parity "atoms land out of order";
        assert landed.set = timestep_set "atom spread with another set";
        land_parity := 1 - land_parity;
      else
        error "atom lands outside ACCUMULATE and DRAIN";
    end;
    for i : 1 .. FLIGHT_DEPTH - 1 do
      flight[i] := flight[i + 1];
    end;
    EmptyAtom(flight[FLIGHT_DEPTH]);
    in_flight := in_flight - 1;
  end;

  if pop then
    in_flight := in_flight + 1;
    flight[in_flight] := leaving;
  end;

  if accept then
    count := count + 1;
    buffer[count] := incoming;
    if count = BUFFER_DEPTH & (state = DRAIN | state = READOUT) then
      cover "two atoms of the next timestep wait" true;
    end;
    if state = ACCUMULATE & incoming.timestep = 0 then
      started := true;
    end;
  end;

  -- FLUSH seen at this edge
  if flush & state = ACCUMULATE then
    if accept_offset = 0 then
      accept_offset := 1;
    end;
    if FLUSH_SKIPS_LAST & (HoldsLast() | (pop & leaving.last)) then
      cover "FLUSH behind atom_last changes nothing" true;
    elsif count > 0 then
      cover "FLUSH marks the youngest buffered atom" true;
      buffer[count].last := true;
      flush_hold := true;
    else
      cover "FLUSH ends ACCUMULATE at once" true;
      state := DRAIN;
    end;
  end;

  if pop & leaving.last then
    state := DRAIN;
  end;

  -- sequence
  switch old_state
    case CLEARING:
      if finish then
        state := IDLE;
      end;

    case IDLE:
      if resume then
        state := ACCUMULATE;
        started := false;
      end;

    case DRAIN:
      if in_flight = 0 & !land then
        state := READOUT;
        readout_busy := true;
        if isundefined(timestep_set) then
          cover "timestep without atoms read out" true;
        end;
        UseSet();
      end;

    case READOUT:
      if resume then
        UseSet();
        undefine timestep_set;
        readout_busy := false;
        state := ACCUMULATE;
        assert accept_offset >= 1 "timestep read out before it ended";
        accept_offset := accept_offset - 1;
        for i : 1 .. BUFFER_DEPTH do
          if i <= count then
            assert buffer[i].timestep >= 1 "atom left behind by its timestep";
            buffer[i].timestep := buffer[i].timestep - 1;
          end;
        end;
        assert in_flight = 0 "atom in flight after readout";
        started := count > 0;
      end;
  else
  end;

  if old_state = ACCUMULATE & state != ACCUMULATE then
    assert accept_offset >= 1 "ACCUMULATE ended without atom_last or FLUSH";
    flush_hold := false;
  end;

  -- configuration sets
  if load then
    if old_state = ACCUMULATE then
      cover "set loaded while ACCUMULATE waits" true;
    end;
    working := pending_set;
    pending := false;
    undefine pending_set;
  end;
  if command = STAGE then
    staged := 1 - staged;
  end;
  if apply then
    pending := true;
    pending_set := staged;
  end;

  -- atom_ready is a flop
  atom_ready := count < BUFFER_DEPTH & !flush_hold & state != CLEARING & state != IDLE;
end;

-- ----------------------------------------------------------------------------
-- Reset
-- ----------------------------------------------------------------------------

startstate "reset"
begin
  state := CLEARING;
  atom_ready := false;
  flush_hold := false;
  started := false;
  for i : 1 .. BUFFER_DEPTH do
    EmptyAtom(buffer[i]);
  end;
  count := 0;
  for i : 1 .. FLIGHT_DEPTH do
    EmptyAtom(flight[i]);
  end;
  in_flight := 0;
  readout_busy := false;
  staged := 0;
  pending := false;
  undefine pending_set;
  working := 0;
  accept_offset := 0;
  accept_parity := 0;
  land_parity := 0;
  undefine timestep_set;
end;

-- ----------------------------------------------------------------------------
-- Edges
-- ----------------------------------------------------------------------------

-- finish ends CLEAR or READOUT, whose lengths are left free.
ruleset offer : offer_t; command : command_t; land : boolean; finish : boolean do
  rule "edge"
    (!land | in_flight > 0) &
    (!finish | state = CLEARING | readout_busy)
  ==>
    Clock(offer, command, land, finish);
  end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "atom_ready low in CLEAR and IDLE"
  (state = CLEARING | state = IDLE) -> !atom_ready;

invariant "buffer empty before the first APPLY"
  (state = CLEARING | state = IDLE) -> count = 0 & in_flight = 0;

invariant "readout runs only in READOUT"
  readout_busy = (state = READOUT);

invariant "nothing in flight outside ACCUMULATE and DRAIN"
  (state = READOUT | state = CLEARING | state = IDLE) -> in_flight = 0;

invariant "buffered atoms are in acceptance order"
  forall i : 1 .. BUFFER_DEPTH - 1 do
    (i < count) -> buffer[i].timestep <= buffer[i + 1].timestep
  end;

liveness "every timestep reaches readout"
  state = READOUT;

liveness "a pending set is loaded"
  !pending;

liveness "atom_ready rises"
  atom_ready;
