-- ============================================================================
-- link_credit.m : global link credits, escalation and datapath resets
-- ============================================================================

-- The sender is the far end's egress and the receiver is a global input port.
-- Both arrival levels leave the receiver on one escalated output VC.

const
  DEPTH         : 2;
  NUM_VCS       : 2;
  MAX_FLITS     : 2;
  SEQ_COUNT     : 4;
  DOWN_DEPTH    : 2;
  WIRE_SLOTS    : 4;

  -- reset scope: 0 both ends, 1 receiver alone, 2 sender alone
  RESET_SCOPE   : 0;
  SEND_IN_RESET : false;
  CHECK_CREDITS : true;

type
  vc_t     : 0..NUM_VCS-1;
  credit_t : 0..DEPTH;
  seq_t    : 0..SEQ_COUNT-1;
  index_t  : 0..MAX_FLITS-1;
  length_t : 1..MAX_FLITS;
  slot_t   : 0..WIRE_SLOTS-1;
  fill_t   : 0..WIRE_SLOTS;
  queue_t  : 0..DEPTH-1;
  down_t   : 0..DOWN_DEPTH;
  phase_t  : enum { IDLE, ONE_IN, BOTH_IN };

  flit_t : record
    vc    : vc_t;
    seq   : seq_t;
    index : index_t;
    last  : boolean;
  end;

  sender_vc_t : record
    credits : credit_t;
    length  : length_t;
    index   : index_t;
    busy    : boolean;
    seq     : seq_t;
  end;

  receiver_vc_t : record
    queue   : array [queue_t] of flit_t;
    count   : credit_t;
    inside  : boolean;
    resync  : boolean;
    expect_seq   : seq_t;
    expect_index : index_t;
  end;

var
  sender      : array [vc_t] of sender_vc_t;
  receiver    : array [vc_t] of receiver_vc_t;
  wire        : array [slot_t] of flit_t;
  wire_count  : fill_t;
  credit_wire : array [vc_t] of credit_t;
  owner       : vc_t;
  down_count  : down_t;
  tx_reset    : boolean;
  rx_reset    : boolean;
  phase       : phase_t;
  draining    : boolean;

-- ============================================================================
-- functions
-- ============================================================================

function on_wire(v : vc_t) : fill_t;
var n : fill_t;
begin
  n := 0;
  for i : slot_t do
    if i < wire_count & wire[i].vc = v then
      n := n + 1;
    end;
  end;
  return n;
end;

function credit_sum(v : vc_t) : 0..DEPTH*4+WIRE_SLOTS;
begin
  return sender[v].credits + on_wire(v) + receiver[v].count + credit_wire[v];
end;

procedure clear_sender();
begin
  for v : vc_t do
    sender[v].credits := DEPTH;
    sender[v].busy := false;
    undefine sender[v].length;
    undefine sender[v].index;
    sender[v].seq := 0;
  end;
end;

procedure clear_receiver();
begin
  for v : vc_t do
    undefine receiver[v].queue;
    receiver[v].count := 0;
    receiver[v].inside := false;
    receiver[v].resync := (RESET_SCOPE = 1);
    receiver[v].expect_seq := 0;
    receiver[v].expect_index := 0;
  end;
  undefine owner;
  down_count := 0;
end;

procedure pop_wire();
begin
  for i : slot_t do
    if i + 1 < wire_count then
      wire[i] := wire[i + 1];
    end;
  end;
  wire_count := wire_count - 1;
  undefine wire[wire_count];
end;

function quiet() : boolean;
begin
  if wire_count != 0 | tx_reset | rx_reset | down_count != 0 then
    return false;
  end;
  for v : vc_t do
    if sender[v].credits != DEPTH | sender[v].busy | receiver[v].count != 0
       | credit_wire[v] != 0 then
      return false;
    end;
  end;
  return true;
end;

-- ============================================================================
-- start
-- ============================================================================

startstate "datapath reset released"
begin
  clear_sender();
  clear_receiver();
  undefine wire;
  wire_count := 0;
  for v : vc_t do
    credit_wire[v] := 0;
  end;
  tx_reset := false;
  rx_reset := false;
  phase := IDLE;
  draining := false;
end;

-- ============================================================================
-- sender
-- ============================================================================

ruleset v : vc_t; n : length_t do
  rule "send head"
    !sender[v].busy & !draining & !tx_reset & (SEND_IN_RESET | !rx_reset)
    & sender[v].credits > 0 & wire_count < WIRE_SLOTS
  ==>
  begin
    wire[wire_count].vc := v;
    wire[wire_count].seq := sender[v].seq;
    wire[wire_count].index := 0;
    wire[wire_count].last := (n = 1);
    wire_count := wire_count + 1;
    sender[v].credits := sender[v].credits - 1;
    if n = 1 then
      sender[v].seq := (sender[v].seq + 1) % SEQ_COUNT;
    else
      sender[v].busy := true;
      sender[v].length := n;
      sender[v].index := 1;
    end;
  end;
end;

ruleset v : vc_t do
  rule "send data"
    sender[v].busy & !tx_reset & (SEND_IN_RESET | !rx_reset)
    & sender[v].credits > 0 & wire_count < WIRE_SLOTS
  ==>
  begin
    wire[wire_count].vc := v;
    wire[wire_count].seq := sender[v].seq;
    wire[wire_count].index := sender[v].index;
    wire[wire_count].last := (sender[v].index + 1 = sender[v].length);
    wire_count := wire_count + 1;
    sender[v].credits := sender[v].credits - 1;
    if sender[v].index + 1 = sender[v].length then
      sender[v].busy := false;
      undefine sender[v].length;
      undefine sender[v].index;
      sender[v].seq := (sender[v].seq + 1) % SEQ_COUNT;
    else
      sender[v].index := sender[v].index + 1;
    end;
  end;

  rule "take credit"
    credit_wire[v] > 0
  ==>
  begin
    credit_wire[v] := credit_wire[v] - 1;
    -- the count saturates at the depth, so a surplus credit is only an
    -- error while the credit checks are on
    if !tx_reset then
      assert !CHECK_CREDITS | sender[v].credits < DEPTH "credit count above depth";
      if sender[v].credits < DEPTH then
        sender[v].credits := sender[v].credits + 1;
      end;
    end;
  end;
end;

-- ============================================================================
-- receiver
-- ============================================================================

rule "receive flit"
  wire_count > 0
==>
var f : flit_t;
begin
  f := wire[0];
  pop_wire();
  if !rx_reset then
    alias r : receiver[f.vc] do
      assert r.count < DEPTH "queue overrun";
      if r.inside then
        assert f.index != 0 "head flit inside a packet";
      else
        assert f.index = 0 "data flit taken as a head";
      end;
      r.inside := !f.last;
      r.queue[r.count] := f;
      r.count := r.count + 1;
    end;
  end;
end;

-- both arrival levels compete for the one escalated output VC
ruleset v : vc_t do
  rule "forward flit"
    !rx_reset & receiver[v].count > 0 & down_count < DOWN_DEPTH
    & (receiver[v].queue[0].index = 0 ? isundefined(owner) : (!isundefined(owner) & owner = v))
  ==>
  var f : flit_t;
  begin
    alias r : receiver[v] do
      f := r.queue[0];
      -- after a receiver reset alone the sequence check restarts at the next
      -- head, because the flits that the reset dropped are an expected loss
      if r.resync & f.index = 0 then
        r.expect_seq := f.seq;
        r.resync := false;
      end;
      assert f.seq = r.expect_seq & f.index = r.expect_index "flit lost, duplicated or out of order";
      for i : queue_t do
        if i + 1 < r.count then
          r.queue[i] := r.queue[i + 1];
        end;
      end;
      r.count := r.count - 1;
      undefine r.queue[r.count];
      if f.last then
        undefine owner;
        r.expect_seq := (r.expect_seq + 1) % SEQ_COUNT;
        r.expect_index := 0;
      else
        owner := v;
        r.expect_index := r.expect_index + 1;
      end;
    end;
    down_count := down_count + 1;
    credit_wire[v] := credit_wire[v] + 1;
  end;
end;

rule "downstream drains"
  down_count > 0
==>
begin
  down_count := down_count - 1;
end;

-- ============================================================================
-- datapath resets
-- ============================================================================

-- Either pin resets both ends in some order, and neither end leaves reset
-- before both have been in it with the wires empty.
ruleset side : boolean do
  rule "reset asserted at one end"
    RESET_SCOPE = 0 & phase = IDLE & !draining
  ==>
  begin
    if side then
      tx_reset := true;
      clear_sender();
    else
      rx_reset := true;
      clear_receiver();
    end;
    phase := ONE_IN;
  end;
end;

rule "reset reaches the other end"
  RESET_SCOPE = 0 & phase = ONE_IN
==>
begin
  if tx_reset then
    rx_reset := true;
    clear_receiver();
  else
    tx_reset := true;
    clear_sender();
  end;
  phase := BOTH_IN;
end;

rule "sender leaves reset"
  RESET_SCOPE = 0 & phase = BOTH_IN & tx_reset & wire_count = 0
  & forall v : vc_t do credit_wire[v] = 0 end
==>
begin
  tx_reset := false;
  if !rx_reset then
    phase := IDLE;
  end;
end;

rule "receiver leaves reset"
  RESET_SCOPE = 0 & phase = BOTH_IN & rx_reset & wire_count = 0
  & forall v : vc_t do credit_wire[v] = 0 end
==>
begin
  rx_reset := false;
  if !tx_reset then
    phase := IDLE;
  end;
end;

-- the first plan reset one side of a link alone
rule "receiver reset alone"
  RESET_SCOPE = 1 & !rx_reset & !draining
==>
begin
  rx_reset := true;
  clear_receiver();
end;

rule "receiver released alone"
  RESET_SCOPE = 1 & rx_reset
==>
begin
  rx_reset := false;
end;

rule "sender reset alone"
  RESET_SCOPE = 2 & !tx_reset & !draining
==>
begin
  tx_reset := true;
  clear_sender();
end;

rule "sender released alone"
  RESET_SCOPE = 2 & tx_reset
==>
begin
  tx_reset := false;
end;

-- ============================================================================
-- drain check
-- ============================================================================

-- From here on no new packet starts and no reset is asserted, so the
-- liveness property below asks that every state can drain by itself.
rule "stop new packets"
  !draining
==>
begin
  draining := true;
end;

-- ============================================================================
-- properties
-- ============================================================================

invariant "credit conservation"
  !CHECK_CREDITS | tx_reset | rx_reset
  | forall v : vc_t do credit_sum(v) = DEPTH end;

invariant "sender credits within depth"
  forall v : vc_t do sender[v].credits <= DEPTH end;

liveness "link drains"
  draining & quiet();
