-- Request, credit and return messages

const
  LANES: 2;
  NODES: 2;
  CONTEXTS: 2;
  GROUPS: 2;
  ELEMENTS: GROUPS * LANES;
  MAX_LIMIT: 2;
  RECORDS: CONTEXTS + 1;

  -- each tag idle or held by one of the nodes, 3 ^ (CONTEXTS * ELEMENTS)
  STARTS: 6561;

type
  Lane: 0..LANES-1;
  Node: 0..NODES-1;
  Context: 0..CONTEXTS-1;
  Group: 0..GROUPS-1;
  Element: 0..ELEMENTS-1;
  Limit: 0..MAX_LIMIT;
  Count: 0..CONTEXTS*ELEMENTS;
  Generation: 0..1;
  Progress: 0..GROUPS;
  RecordIndex: 0..RECORDS-1;
  RecordCount: 0..RECORDS;

  -- head of a lane queue
  Request: record
    full: boolean;
    context: Context;
    group: Group;
    node: Node;
    generation: Generation;
  end;

  -- request held by a memory node, one per tag
  Held: record
    live: boolean;
    node: Node;
    generation: Generation;
  end;

  -- request sent before a clk reset
  Stale: record
    held: boolean;
    node: Node;
  end;

  Slot: record
    busy: boolean;
    need: array [Lane] of boolean;
    valid: array [Lane] of boolean;
    data: array [Lane] of Generation;
    owner: Generation;
  end;

  VectorRecord: record
    context: Context;
    issued: Progress;
    drained: Progress;
    generation: Generation;
  end;

var
  quiet: boolean;
  limit: array [Node] of Limit;
  outstanding: array [Node] of Count;
  priority: array [Node] of Lane;
  head: array [Lane] of Request;
  slot: array [Context] of array [Group] of Slot;
  records: array [RecordIndex] of VectorRecord;
  record_count: RecordCount;
  next_context: Context;
  held: array [Context] of array [Element] of Held;
  stale: array [Context] of array [Element] of Stale;

-- Functions

function LiveAt(n: Node): Count;
var total: Count;
begin
  total := 0;
  for c: Context do
    for e: Element do
      if held[c][e].live then
        if held[c][e].node = n then
          total := total + 1;
        end;
      end;
    end;
  end;
  return total;
end;

function HeldAt(n: Node): Count;
var total: Count;
begin
  total := LiveAt(n);
  for c: Context do
    for e: Element do
      if stale[c][e].held then
        if stale[c][e].node = n then
          total := total + 1;
        end;
      end;
    end;
  end;
  return total;
end;

function StaleLeft(): boolean;
begin
  return exists c: Context do exists e: Element do stale[c][e].held end end;
end;

function GroupReady(c: Context; g: Group): boolean;
begin
  if !slot[c][g].busy then
    return false;
  end;
  for k: Lane do
    if slot[c][g].need[k] & !slot[c][g].valid[k] then
      return false;
    end;
  end;
  return true;
end;

function Issuing(): boolean;
begin
  if record_count = 0 then
    return false;
  end;
  return records[record_count-1].issued < GROUPS;
end;

-- generation of the next vector in context c, alternating while c is in use
function NextGeneration(c: Context): Generation;
var g: Generation;
begin
  g := 0;
  for r: RecordIndex do
    if r < record_count then
      if records[r].context = c then
        g := 1 - records[r].generation;
      end;
    end;
  end;
  return g;
end;

-- Port actions

procedure IssueGroup(r: RecordIndex; need0: boolean; need1: boolean; node0: Node; node1: Node);
var c: Context;
var g: Group;
begin
  c := records[r].context;
  g := records[r].issued;
  assert !slot[c][g].busy "group slot issued while busy";

  -- set busy and need, clear valid
  slot[c][g].busy := true;
  slot[c][g].need[0] := need0;
  slot[c][g].need[1] := need1;
  slot[c][g].valid[0] := false;
  slot[c][g].valid[1] := false;
  slot[c][g].owner := records[r].generation;

  -- queue one request per enabled element
  if need0 then
    head[0].full := true;
    head[0].context := c;
    head[0].group := g;
    head[0].node := node0;
    head[0].generation := records[r].generation;
  end;
  if need1 then
    head[1].full := true;
    head[1].context := c;
    head[1].group := g;
    head[1].node := node1;
    head[1].generation := records[r].generation;
  end;

  records[r].issued := records[r].issued + 1;
end;

procedure Receive(c: Context; e: Element; n: Node; old: boolean; generation: Generation);
var g: Group;
var k: Lane;
begin
  g := e / LANES;
  k := e % LANES;

  -- drop everything in the quiet window, without credit
  if quiet then
    return;
  end;

  -- return the credit
  if outstanding[n] = 0 then
    error "credit returned to a node with nothing outstanding";
  end;
  outstanding[n] := outstanding[n] - 1;

  -- write only into a busy group
  if !slot[c][g].busy then
    error "stray reply outside the quiet window";
  end;
  if old then
    error "stale reply written into a new vector";
  end;
  if !slot[c][g].need[k] then
    error "reply to a disabled element";
  end;
  if slot[c][g].valid[k] then
    error "second reply to one element";
  end;
  if generation != slot[c][g].owner then
    error "reply written into another vector";
  end;
  slot[c][g].valid[k] := true;
  slot[c][g].data[k] := generation;
end;

procedure ClearPort();
begin
  quiet := true;
  for n: Node do
    limit[n] := 0;
    outstanding[n] := 0;
    priority[n] := 0;
  end;
  for j: Lane do
    head[j].full := false;
    undefine head[j].context;
    undefine head[j].group;
    undefine head[j].node;
    undefine head[j].generation;
  end;
  for c: Context do
    for g: Group do
      slot[c][g].busy := false;
      undefine slot[c][g].need;
      undefine slot[c][g].valid;
      undefine slot[c][g].data;
      undefine slot[c][g].owner;
    end;
  end;
  undefine records;
  record_count := 0;
  next_context := 0;
end;

-- Start after a clk reset, with any set of old requests still at the
-- nodes (at most MAX_LIMIT at each); power on is the case with none.

ruleset old: 0..STARTS-1 do
  startstate "after clk reset"
  var code: 0..STARTS-1;
  begin
    ClearPort();
    code := old;
    for c: Context do
      for e: Element do
        held[c][e].live := false;
        undefine held[c][e].node;
        undefine held[c][e].generation;
        stale[c][e].held := code % 3 != 0;
        if code % 3 != 0 then
          stale[c][e].node := code % 3 - 1;
        else
          undefine stale[c][e].node;
        end;
        code := code / 3;
      end;
    end;
    assume forall n: Node do HeldAt(n) <= MAX_LIMIT end;
  end;
end;

-- Issue, one group per step, contexts in turn. A group's elements are
-- either all enabled or all masked here, to keep the state space small.

ruleset enable: boolean; node0: Node; node1: Node do
  rule "start vector"
    !quiet
    & !Issuing()
    & record_count < RECORDS
    & !slot[next_context][0].busy
    & !(enable & (head[0].full | head[1].full))
    & (enable | (node0 = 0 & node1 = 0))
  ==>
  begin
    records[record_count].context := next_context;
    records[record_count].issued := 0;
    records[record_count].drained := 0;
    records[record_count].generation := NextGeneration(next_context);
    next_context := (next_context + 1) % CONTEXTS;
    record_count := record_count + 1;
    IssueGroup(record_count - 1, enable, enable, node0, node1);
  end;

  rule "issue next group"
    !quiet
    & Issuing()
    & !slot[records[record_count-1].context][records[record_count-1].issued].busy
    & !(enable & (head[0].full | head[1].full))
    & (enable | (node0 = 0 & node1 = 0))
  ==>
  begin
    IssueGroup(record_count - 1, enable, enable, node0, node1);
  end;
end;

-- Grant, round robin per node

ruleset n: Node do
  rule "grant"
    !quiet
    & outstanding[n] < limit[n]
    & exists j: Lane do head[j].full & head[j].node = n end
  ==>
  var winner: Lane;
  var found: boolean;
  var e: Element;
  begin
    found := false;
    for i: Lane do
      if !found then
        winner := (priority[n] + i) % LANES;
        if head[winner].full then
          if head[winner].node = n then
            found := true;
          end;
        end;
      end;
    end;

    if forall j: Lane do head[j].full & head[j].node = n end then
      cover "two lanes want one node" true;
    end;

    -- the node never holds more than its limit
    if HeldAt(n) >= limit[n] then
      error "node sent more requests than its credit limit";
    end;

    -- send the request
    e := head[winner].group * LANES + winner;
    if held[head[winner].context][e].live then
      error "tag sent twice";
    end;
    held[head[winner].context][e].live := true;
    held[head[winner].context][e].node := n;
    held[head[winner].context][e].generation := head[winner].generation;
    head[winner].full := false;
    undefine head[winner].context;
    undefine head[winner].group;
    undefine head[winner].node;
    undefine head[winner].generation;
    outstanding[n] := outstanding[n] + 1;
    priority[n] := (winner + 1) % LANES;
  end;
end;

-- Memory serves in any order

ruleset c: Context; e: Element do
  rule "reply"
    held[c][e].live
  ==>
  var n: Node;
  var generation: Generation;
  begin
    n := held[c][e].node;
    generation := held[c][e].generation;
    held[c][e].live := false;
    undefine held[c][e].node;
    undefine held[c][e].generation;
    Receive(c, e, n, false, generation);
  end;

  rule "stale reply"
    stale[c][e].held
  ==>
  var n: Node;
  begin
    n := stale[c][e].node;
    stale[c][e].held := false;
    undefine stale[c][e].node;
    if quiet then
      cover "old reply dropped in the quiet window" true;
    end;
    Receive(c, e, n, true, 0);
  end;
end;

-- Drain in vector order

rule "drain group"
  record_count > 0
  & GroupReady(records[0].context, records[0].drained)
==>
var c: Context;
var g: Group;
begin
  c := records[0].context;
  g := records[0].drained;
  if slot[c][g].owner != records[0].generation then
    error "drain of a group that belongs to another vector";
  end;
  for k: Lane do
    if slot[c][g].need[k] then
      if slot[c][g].data[k] != records[0].generation then
        error "drained data from another vector";
      end;
    end;
  end;

  -- free the group slot
  slot[c][g].busy := false;
  undefine slot[c][g].need;
  undefine slot[c][g].valid;
  undefine slot[c][g].data;
  undefine slot[c][g].owner;

  -- retire the vector record after its last group
  records[0].drained := records[0].drained + 1;
  if records[0].drained = GROUPS then
    for r: RecordIndex do
      if r < record_count - 1 then
        records[r] := records[r+1];
      end;
    end;
    undefine records[record_count - 1];
    record_count := record_count - 1;
  end;
end;

-- Credit limit written over APB

ruleset n: Node; value: Limit do
  rule "write credit limit"
    value != limit[n]
  ==>
  begin
    if value < outstanding[n] then
      cover "limit written below the outstanding count" true;
    end;
    limit[n] := value;
  end;
end;

-- The memory round trip is below the quiet window, so the window ends
-- only after every stale reply has come back.
rule "end quiet window"
  quiet & !StaleLeft()
==>
begin
  quiet := false;
end;

-- Properties

invariant "outstanding count matches the requests at each node"
  forall n: Node do
    outstanding[n] = LiveAt(n)
  end;

invariant "nothing sent or queued in the quiet window"
  quiet ->
    forall n: Node do outstanding[n] = 0 end
    & forall j: Lane do !head[j].full end
    & forall c: Context do forall e: Element do !held[c][e].live end end;

invariant "every enabled element has exactly one request or reply"
  forall c: Context do
    forall e: Element do
      (slot[c][e / LANES].busy & slot[c][e / LANES].need[e % LANES])
        -> ((head[e % LANES].full & head[e % LANES].context = c & head[e % LANES].group = e / LANES)
              ? (!held[c][e].live & !slot[c][e / LANES].valid[e % LANES]
                 & head[e % LANES].generation = slot[c][e / LANES].owner)
              : (held[c][e].live
                   ? (!slot[c][e / LANES].valid[e % LANES]
                      & held[c][e].generation = slot[c][e / LANES].owner)
                   : slot[c][e / LANES].valid[e % LANES]))
    end
  end;

invariant "no request for a disabled or idle element"
  forall c: Context do
    forall e: Element do
      (!slot[c][e / LANES].busy | !slot[c][e / LANES].need[e % LANES])
        -> !held[c][e].live
           & !(head[e % LANES].full & head[e % LANES].context = c & head[e % LANES].group = e / LANES)
    end
  end;

invariant "records take the contexts in turn"
  forall r: RecordIndex do
    r < record_count
      -> records[r].context = (next_context + CONTEXTS * RECORDS - record_count + r) % CONTEXTS
  end;

cover "one context holds two vectors"
  record_count = RECORDS;

cover "outstanding count above the limit"
  exists n: Node do outstanding[n] > limit[n] end;

liveness "every vector drains"
  record_count = 0;
