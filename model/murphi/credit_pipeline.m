-- ============================================================================
-- credit_pipeline.m : allocator credit and output buffer pipeline
-- ============================================================================

-- One rule is one clk_core cycle. Two inputs with one VC each send to the two
-- output VCs of one local output. Packet arrivals and the far end's credit
-- returns are free choices, and so are the round-robin outcomes.

const
  NUM_INPUTS   : 2;
  NUM_OUT_VCS  : 2;
  CREDIT_DEPTH : 2;
  OB_DEPTH     : 1;
  MAX_FLITS    : 2;
  PIPE_STAGES  : 3;

  -- stage 2 checks a stage-1 match against the current VC state
  REQUALIFY    : true;
  -- room rule: 0 predicted occupancy, 1 buffered flits, 2 occupancy plus in flight less three
  ROOM_RULE    : 0;
  -- grant qualified on the count registered a cycle earlier
  STALE_COUNT  : false;

type
  in_t     : 0..NUM_INPUTS-1;
  out_t    : 0..NUM_OUT_VCS-1;
  pick_t   : 0..NUM_INPUTS;
  ret_t    : 0..NUM_OUT_VCS;
  count_t  : 0..CREDIT_DEPTH;
  flits_t  : 0..MAX_FLITS;
  length_t : 1..MAX_FLITS;
  stage_t  : 0..PIPE_STAGES-1;
  room_t   : 0..OB_DEPTH+NUM_OUT_VCS;
  slot_t   : 0..OB_DEPTH-1;

  input_t : record
    remaining : flits_t;
    head      : boolean;
    target    : out_t;
  end;

var
  inputs        : array [in_t] of input_t;
  owner         : array [out_t] of in_t;
  count         : array [out_t] of count_t;
  count_before  : array [out_t] of count_t;
  match         : array [in_t] of out_t;
  pipe          : array [stage_t] of array [out_t] of boolean;
  buffer        : array [slot_t] of out_t;
  buffer_count  : 0..OB_DEPTH;
  reserve       : room_t;
  out_valid     : boolean;
  out_vc        : out_t;
  far_queue     : array [out_t] of count_t;
  credit_pin    : out_t;
  credit_capture : out_t;

-- ============================================================================
-- qualification
-- ============================================================================

function vc_ready(i : in_t; o : out_t) : boolean;
begin
  return inputs[i].remaining > 0 & inputs[i].target = o
         & (inputs[i].head ? isundefined(owner[o]) : (!isundefined(owner[o]) & owner[o] = i));
end;

function has_credit(o : out_t) : boolean;
begin
  if STALE_COUNT then
    return count_before[o] > 0;
  else
    return count[o] > 0;
  end;
end;

function in_flight() : 0..PIPE_STAGES*NUM_OUT_VCS;
var n : 0..PIPE_STAGES*NUM_OUT_VCS;
begin
  n := 0;
  for k : stage_t do
    for o : out_t do
      if pipe[k][o] then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

-- occupancy that this cycle's grants will find when they arrive
function room_base() : 0..OB_DEPTH+PIPE_STAGES*NUM_OUT_VCS;
var n : 0..OB_DEPTH+PIPE_STAGES*NUM_OUT_VCS;
begin
  if ROOM_RULE = 0 then
    return (reserve > 0 ? reserve - 1 : 0);
  elsif ROOM_RULE = 1 then
    return buffer_count;
  else
    n := buffer_count + in_flight();
    return (n > PIPE_STAGES ? n - PIPE_STAGES : 0);
  end;
end;

function grant_ok(i : in_t; o : out_t) : boolean;
begin
  if !isundefined(match[i]) & match[i] = o & !REQUALIFY then
    return has_credit(o);
  end;
  return vc_ready(i, o) & has_credit(o);
end;

function held_by_vc(o : out_t) : 0..CREDIT_DEPTH*4;
var n : 0..CREDIT_DEPTH*4;
begin
  n := 0;
  for k : stage_t do
    if pipe[k][o] then
      n := n + 1;
    end;
  end;
  for s : slot_t do
    if s < buffer_count & buffer[s] = o then
      n := n + 1;
    end;
  end;
  if out_valid & out_vc = o then
    n := n + 1;
  end;
  if !isundefined(credit_pin) & credit_pin = o then
    n := n + 1;
  end;
  if !isundefined(credit_capture) & credit_capture = o then
    n := n + 1;
  end;
  return n + far_queue[o];
end;

-- ============================================================================
-- start
-- ============================================================================

startstate "reset"
begin
  for i : in_t do
    inputs[i].remaining := 0;
    undefine inputs[i].head;
    undefine inputs[i].target;
    undefine match[i];
  end;
  for o : out_t do
    undefine owner[o];
    count[o] := CREDIT_DEPTH;
    if STALE_COUNT then
      count_before[o] := CREDIT_DEPTH;
    else
      undefine count_before[o];
    end;
    far_queue[o] := 0;
    for k : stage_t do
      pipe[k][o] := false;
    end;
  end;
  undefine buffer;
  buffer_count := 0;
  reserve := 0;
  out_valid := false;
  undefine out_vc;
  undefine credit_pin;
  undefine credit_capture;
end;

-- ============================================================================
-- packet arrival
-- ============================================================================

-- A packet becomes the front of its input VC between two edges, so stage 1
-- may see it in the next cycle, as the route stage bypass allows.
ruleset i : in_t; n : length_t; o : out_t do
  rule "packet arrives"
    inputs[i].remaining = 0
  ==>
  begin
    inputs[i].remaining := n;
    inputs[i].head := true;
    inputs[i].target := o;
  end;
end;

-- ============================================================================
-- clock edge
-- ============================================================================

-- grant0 and grant1 name the input granted on output VC 0 and 1 by stage 2
-- (0 is none), first0 and first1 the stage-1 outcome, give the far end's
-- credit return.
ruleset grant0 : pick_t; grant1 : pick_t; first0 : pick_t; first1 : pick_t; give : ret_t do
  rule "cycle"
    (grant0 = 0 | grant0 != grant1)
    & (grant0 = 0 | grant_ok(grant0 - 1, 0))
    & (grant1 = 0 | grant_ok(grant1 - 1, 1))
    & room_base() + (grant0 != 0 ? 1 : 0) + (grant1 != 0 ? 1 : 0) <= OB_DEPTH
    & (first0 = 0 | first0 != first1)
    & (first0 = 0 | vc_ready(first0 - 1, 0))
    & (first1 = 0 | vc_ready(first1 - 1, 1))
    & (give = 0 | far_queue[give - 1] > 0)
  ==>
  var
    grant      : array [out_t] of pick_t;
    first      : array [out_t] of pick_t;
    granted    : 0..NUM_OUT_VCS;
    next_count : 0..CREDIT_DEPTH+1;
  begin
    grant[0] := grant0;
    grant[1] := grant1;
    first[0] := first0;
    first[1] := first1;
    granted := 0;

    -- credit counters: count + return - grant
    for o : out_t do
      next_count := count[o];
      if !isundefined(credit_capture) & credit_capture = o then
        next_count := next_count + 1;
      end;
      if grant[o] != 0 then
        assert next_count > 0 "grant without credit";
        next_count := next_count - 1;
        granted := granted + 1;
      end;
      assert next_count <= CREDIT_DEPTH "credit count above depth";
      if STALE_COUNT then
        count_before[o] := count[o];
      end;
      count[o] := next_count;
    end;

    -- granted flits leave their input VCs
    for o : out_t do
      if grant[o] != 0 then
        alias in : inputs[grant[o] - 1] do
          assert in.remaining > 0 "grant for a flit that is not queued";
          assert in.target = o "flit granted to the wrong output VC";
          if in.head then
            assert isundefined(owner[o]) "two packets on one output VC";
          else
            assert !isundefined(owner[o]) & owner[o] = grant[o] - 1 "two packets on one output VC";
          end;
          if in.remaining = 1 then
            undefine owner[o];
            in.remaining := 0;
            undefine in.head;
            undefine in.target;
          else
            owner[o] := grant[o] - 1;
            in.remaining := in.remaining - 1;
            in.head := false;
          end;
        end;
      end;
    end;

    -- far end: capture from the output register, free a slot, return its credit
    if give != 0 then
      far_queue[give - 1] := far_queue[give - 1] - 1;
    end;
    if out_valid then
      assert far_queue[out_vc] < CREDIT_DEPTH "far end queue overrun";
      far_queue[out_vc] := far_queue[out_vc] + 1;
    end;
    if isundefined(credit_pin) then
      undefine credit_capture;
    else
      credit_capture := credit_pin;
    end;
    if give != 0 then
      credit_pin := give - 1;
    else
      undefine credit_pin;
    end;

    -- output register drains the buffer
    if buffer_count > 0 then
      out_valid := true;
      out_vc := buffer[0];
      for s : slot_t do
        if s + 1 < buffer_count then
          buffer[s] := buffer[s + 1];
        end;
      end;
      buffer_count := buffer_count - 1;
      undefine buffer[buffer_count];
    else
      out_valid := false;
      undefine out_vc;
    end;

    -- crossbar writes up to two flits into the buffer
    for o : out_t do
      if pipe[PIPE_STAGES - 1][o] then
        assert buffer_count < OB_DEPTH "output buffer overflow";
        buffer[buffer_count] := o;
        buffer_count := buffer_count + 1;
      end;
    end;

    for k := PIPE_STAGES - 1 to 1 by -1 do
      pipe[k] := pipe[k - 1];
    end;
    for o : out_t do
      pipe[0][o] := (grant[o] != 0);
    end;

    if ROOM_RULE = 0 then
      reserve := (reserve > 0 ? reserve - 1 : 0) + granted;
    end;

    -- stage 1 result for the next cycle
    for i : in_t do
      undefine match[i];
    end;
    for o : out_t do
      if first[o] != 0 then
        match[first[o] - 1] := o;
      end;
    end;
  end;
end;

-- ============================================================================
-- properties
-- ============================================================================

invariant "credit conservation"
  forall o : out_t do count[o] + held_by_vc(o) = CREDIT_DEPTH end;

liveness "pipeline drains"
  forall o : out_t do count[o] = CREDIT_DEPTH end
  & forall i : in_t do inputs[i].remaining = 0 end;
