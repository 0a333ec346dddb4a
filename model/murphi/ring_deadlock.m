-- ============================================================================
-- ring_deadlock.m : VC levels on a ring of three groups
-- ============================================================================

-- Channel g runs from group g to group g+1 and ends in the global input
-- queues of the arrival gateway of group g+1. Packets are single flits and a
-- queue entry holds the global hops still to go after this one.

const
  NUM_GROUPS    : 3;
  NUM_LEVELS    : 2;
  QUEUE_DEPTH   : 1;
  MAX_HOPS      : 2;

  -- level raised to 1 by the gateway that takes a packet off a global channel
  ESCALATE      : true;
  -- transit leaves from the arrival gateway; false sends it over an
  -- intra-group link to a second gateway that owns the next channel
  SAME_GATEWAY  : true;

type
  group_t  : 0..NUM_GROUPS-1;
  level_t  : 0..NUM_LEVELS-1;
  hops_t   : 0..MAX_HOPS-1;
  fill_t   : 0..QUEUE_DEPTH;
  slot_t   : 0..QUEUE_DEPTH-1;

  entry_t : record
    hops  : hops_t;
    local : boolean;
  end;

  queue_t : record
    entries : array [slot_t] of entry_t;
    count   : fill_t;
  end;

var
  global_in : array [group_t] of array [level_t] of queue_t;
  link_in   : array [group_t] of array [level_t] of queue_t;

-- ============================================================================
-- queues
-- ============================================================================

procedure push(var q : queue_t; hops : hops_t; local : boolean);
begin
  q.entries[q.count].hops := hops;
  q.entries[q.count].local := local;
  q.count := q.count + 1;
end;

procedure pop(var q : queue_t);
begin
  for s : slot_t do
    if s + 1 < q.count then
      q.entries[s] := q.entries[s + 1];
    end;
  end;
  q.count := q.count - 1;
  undefine q.entries[q.count];
end;

function next_group(g : group_t) : group_t;
begin
  return (g + 1) % NUM_GROUPS;
end;

function out_level(l : level_t) : level_t;
begin
  return (ESCALATE ? 1 : l);
end;

function empty() : boolean;
begin
  return forall g : group_t do forall l : level_t do
    global_in[g][l].count = 0 & link_in[g][l].count = 0 end end;
end;

-- ============================================================================
-- start
-- ============================================================================

startstate "idle"
begin
  for g : group_t do
    for l : level_t do
      undefine global_in[g][l].entries;
      global_in[g][l].count := 0;
      undefine link_in[g][l].entries;
      link_in[g][l].count := 0;
    end;
  end;
end;

-- ============================================================================
-- traffic
-- ============================================================================

-- A local source of group g sends at level 0 on channel g. The destination
-- port is on the arrival gateway, or with local set, behind an intra-group link.
ruleset g : group_t; h : hops_t; local : boolean do
  rule "inject"
    global_in[next_group(g)][0].count < QUEUE_DEPTH
  ==>
  begin
    push(global_in[next_group(g)][0], h, local);
  end;
end;

ruleset g : group_t; l : level_t do
  rule "arrival gateway forwards"
    global_in[g][l].count > 0
  ==>
  var e : entry_t;
  begin
    e := global_in[g][l].entries[0];
    if e.hops = 0 & !e.local then
      pop(global_in[g][l]);
    elsif e.hops = 0 then
      if link_in[g][out_level(l)].count < QUEUE_DEPTH then
        pop(global_in[g][l]);
        push(link_in[g][out_level(l)], 0, true);
      end;
    elsif SAME_GATEWAY then
      if global_in[next_group(g)][out_level(l)].count < QUEUE_DEPTH then
        pop(global_in[g][l]);
        push(global_in[next_group(g)][out_level(l)], e.hops - 1, e.local);
      end;
    else
      if link_in[g][out_level(l)].count < QUEUE_DEPTH then
        pop(global_in[g][l]);
        push(link_in[g][out_level(l)], e.hops, e.local);
      end;
    end;
  end;
end;

-- the second gateway delivers its own ports' packets and sends transit on
ruleset g : group_t; l : level_t do
  rule "second gateway forwards"
    link_in[g][l].count > 0
  ==>
  var e : entry_t;
  begin
    e := link_in[g][l].entries[0];
    if e.hops = 0 then
      pop(link_in[g][l]);
    elsif global_in[next_group(g)][l].count < QUEUE_DEPTH then
      pop(link_in[g][l]);
      push(global_in[next_group(g)][l], e.hops - 1, e.local);
    end;
  end;
end;

-- ============================================================================
-- properties
-- ============================================================================

liveness "network drains"
  empty();
