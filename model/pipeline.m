-- Issue, return and drain pipeline

const
  LANES: 1;
  MASKS: 2;
  CONTEXTS: 2;
  GROUPS: 2;
  RECORDS: CONTEXTS + 1;
  SKID: 2;
  SERIALS: 8;

  -- each tag idle or still at the memory system, 2 ^ (CONTEXTS * GROUPS * LANES)
  STARTS: 16;

type
  Lane: 0..LANES-1;
  Context: 0..CONTEXTS-1;
  Group: 0..GROUPS-1;
  GroupCount: 1..GROUPS;
  Progress: 0..GROUPS;
  RecordIndex: 0..RECORDS-1;
  RecordCount: 0..RECORDS;
  SkidIndex: 0..SKID-1;
  SkidCount: 0..SKID;
  Owed: 0..(RECORDS+1)*GROUPS;

  -- vectors are numbered from the one next due at the drain pins
  Serial: 0..SERIALS-1;

  Descriptor: record
    full: boolean;
    indexed: boolean;
    groups: GroupCount;
  end;

  VectorRecord: record
    context: Context;
    groups: GroupCount;
    indexed: boolean;
    issued: Progress;
    drained: Progress;
    serial: Serial;
  end;

  Slot: record
    busy: boolean;
    need: array [Lane] of boolean;
    valid: array [Lane] of boolean;
    data: array [Lane] of Serial;
    owner: Serial;
  end;

  Request: record
    live: boolean;
    serial: Serial;
  end;

  IssuedGroup: record
    full: boolean;
    context: Context;
    group: Group;
    need: array [Lane] of boolean;
    serial: Serial;
  end;

  Beat: record
    full: boolean;
    serial: Serial;
    group: Group;
    last: boolean;
  end;

var
  quiet: boolean;

  -- W1
  desc: Descriptor;
  beat_full: boolean;
  owed: Owed;

  -- A1 and the vector records
  records: array [RecordIndex] of VectorRecord;
  record_count: RecordCount;
  next_context: Context;
  next_serial: Serial;

  -- A2
  a2: IssuedGroup;

  -- scoreboard and banks
  slot: array [Context] of array [Group] of Slot;

  -- memory system, by tag
  request: array [Context] of array [Group] of array [Lane] of Request;
  stale: array [Context] of array [Group] of array [Lane] of boolean;

  -- D0, D1 and D2
  head_ready: boolean;
  next_ready: boolean;
  next_known: boolean;
  fired: boolean;
  ready_q: boolean;
  read: Beat;
  skid: array [SkidIndex] of Beat;
  skid_count: SkidCount;
  out: Beat;
  pin_group: Progress;

-- Functions

procedure ClearBeat(var b: Beat);
begin
  b.full := false;
  undefine b.serial;
  undefine b.group;
  undefine b.last;
end;

procedure ClearSlot(var s: Slot);
begin
  s.busy := false;
  undefine s.need;
  undefine s.valid;
  undefine s.data;
  undefine s.owner;
end;

function Enabled(mask: 0..MASKS-1; k: Lane): boolean;
var bits: 0..MASKS-1;
begin
  bits := mask;
  for i: Lane do
    if i < k then
      bits := bits / 2;
    end;
  end;
  return bits % 2 = 1;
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

procedure ClearA2();
begin
  a2.full := false;
  undefine a2.context;
  undefine a2.group;
  undefine a2.need;
  undefine a2.serial;
end;

-- a lookup through a stale record entry may hit any slot
function AnyGroupReady(): boolean;
begin
  return exists c: Context do exists g: Group do GroupReady(c, g) end end;
end;

-- records that A1 has not finished, the current vector and the next
function Unfinished(): RecordCount;
var total: RecordCount;
begin
  total := 0;
  for r: RecordIndex do
    if r < record_count then
      if records[r].issued < records[r].groups then
        total := total + 1;
      end;
    end;
  end;
  return total;
end;

function Current(): RecordIndex;
var found: boolean;
var current: RecordIndex;
begin
  found := false;
  for r: RecordIndex do
    if !found & r < record_count then
      if records[r].issued < records[r].groups then
        current := r;
        found := true;
      end;
    end;
  end;
  return current;
end;

-- A1 has a group whose slot is free and whose index beat is there
function CanIssue(): boolean;
var r: RecordIndex;
begin
  if Unfinished() = 0 then
    return false;
  end;
  r := Current();
  if slot[records[r].context][records[r].issued].busy then
    return false;
  end;
  return !records[r].indexed | beat_full;
end;

function StaleLeft(): boolean;
begin
  return exists c: Context do exists g: Group do exists k: Lane do stale[c][g][k] end end end;
end;

-- renumber every vector after the one at the pins has left
procedure Rebase();
begin
  for r: RecordIndex do
    if r < record_count then
      records[r].serial := records[r].serial - 1;
    end;
  end;
  for c: Context do
    for g: Group do
      if slot[c][g].busy then
        slot[c][g].owner := slot[c][g].owner - 1;
        for k: Lane do
          if slot[c][g].need[k] & slot[c][g].valid[k] then
            slot[c][g].data[k] := slot[c][g].data[k] - 1;
          end;
        end;
      end;
      for k: Lane do
        if request[c][g][k].live then
          request[c][g][k].serial := request[c][g][k].serial - 1;
        end;
      end;
    end;
  end;
  if a2.full then
    a2.serial := a2.serial - 1;
  end;
  if read.full then
    read.serial := read.serial - 1;
  end;
  for i: SkidIndex do
    if i < skid_count then
      skid[i].serial := skid[i].serial - 1;
    end;
  end;
  if out.full then
    out.serial := out.serial - 1;
  end;
  next_serial := next_serial - 1;
end;

-- Start after a clk reset, with any set of old requests still in the
-- memory system; power on is the case with none.

ruleset old: 0..STARTS-1 do
  startstate "after clk reset"
  var bits: 0..STARTS-1;
  begin
    quiet := true;
    desc.full := false;
    undefine desc.indexed;
    undefine desc.groups;
    beat_full := false;
    owed := 0;
    undefine records;
    record_count := 0;
    next_context := 0;
    next_serial := 0;
    bits := old;
    for c: Context do
      for g: Group do
        ClearSlot(slot[c][g]);
        for k: Lane do
          request[c][g][k].live := false;
          undefine request[c][g][k].serial;
          stale[c][g][k] := bits % 2 = 1;
          bits := bits / 2;
        end;
      end;
    end;
    ClearA2();
    head_ready := false;
    next_ready := false;
    next_known := false;
    fired := false;
    ready_q := false;
    ClearBeat(read);
    for i: SkidIndex do
      ClearBeat(skid[i]);
    end;
    skid_count := 0;
    ClearBeat(out);
    pin_group := 0;
  end;
end;

-- Load unit

ruleset indexed: boolean; groups: GroupCount do
  rule "descriptor accepted"
    !quiet & !desc.full
  ==>
  begin
    desc.full := true;
    desc.indexed := indexed;
    desc.groups := groups;
    if indexed then
      owed := owed + groups;
    end;
  end;
end;

rule "index beat accepted"
  !quiet & !beat_full & owed > 0
==>
begin
  beat_full := true;
  owed := owed - 1;
end;

-- Memory system, any order and any delay. R1 and R2 are a fixed delay
-- on top of it, so a reply is written into the bank as it arrives.

procedure WriteReply(c: Context; g: Group; k: Lane; serial: Serial);
begin
  if !slot[c][g].busy then
    error "stray reply outside the quiet window";
  end;
  if !slot[c][g].need[k] then
    error "reply to a disabled element";
  end;
  if slot[c][g].valid[k] then
    error "second reply to one element";
  end;
  if serial != slot[c][g].owner then
    error "reply written into another vector";
  end;
  slot[c][g].valid[k] := true;
  slot[c][g].data[k] := serial;
end;

ruleset k: Lane; c: Context; g: Group do
  rule "reply"
    request[c][g][k].live
  ==>
  var serial: Serial;
  begin
    serial := request[c][g][k].serial;
    request[c][g][k].live := false;
    undefine request[c][g][k].serial;
    WriteReply(c, g, k, serial);
  end;

  rule "old reply"
    stale[c][g][k]
  ==>
  begin
    stale[c][g][k] := false;
    if quiet then
      cover "old reply dropped in the quiet window" true;
    else
      if slot[c][g].busy then
        error "old reply written into a new vector";
      end;
      error "stray reply outside the quiet window";
    end;
  end;
end;

-- The memory round trip is below the quiet window, so the window ends
-- only after every old reply has come back.
rule "end quiet window"
  quiet & !StaleLeft()
==>
begin
  quiet := false;
end;

-- One clk cycle. The lane queues may hold A1 back (hold), and the load
-- unit drives drain_ready; the mask of an issued group is chosen here.

ruleset ready: boolean; hold: boolean; mask: 0..MASKS-1 do
  rule "clock"
    !quiet
    & ((!hold & CanIssue()) | mask = 0)
    & (!hold | CanIssue())
  ==>
  var issue: boolean;
  var push: boolean;
  var fire: boolean;
  var taken: boolean;
  var finished: boolean;
  var a2_busy: boolean;
  var head_last: boolean;
  var look_head: boolean;
  var look_next: boolean;
  var look_known: boolean;
  var c: Context;
  var g: Group;
  var r: RecordIndex;
  begin
    -- sample the state before the edge
    issue := !hold & CanIssue();
    push := desc.full & record_count < RECORDS & Unfinished() < 2;
    taken := out.full & ready;
    fire := (ready_q | (!read.full & skid_count = 0 & !out.full)) & record_count > 0
            & (!fired | next_known);
    if fire then
      if fired then
        fire := next_ready;
      else
        fire := head_ready;
      end;
    end;
    a2_busy := false;
    if a2.full then
      a2_busy := slot[a2.context][a2.group].busy;
    end;

    -- D0: look up the head group and the next one
    look_head := AnyGroupReady();
    look_next := AnyGroupReady();
    look_known := false;
    if record_count > 0 then
      look_head := GroupReady(records[0].context, records[0].drained);
      head_last := records[0].drained = records[0].groups - 1;
      look_known := !head_last | record_count > 1;
      if !head_last then
        look_next := GroupReady(records[0].context, records[0].drained + 1);
      elsif record_count > 1 then
        look_next := GroupReady(records[1].context, 0);
      end;
    end;

    -- drain pins
    finished := false;
    if taken then
      if out.serial != 0 | out.group != pin_group then
        error "drain beat out of order";
      end;
      finished := out.last;
      if finished then
        pin_group := 0;
      else
        pin_group := pin_group + 1;
      end;
      ClearBeat(out);
    end;

    -- D2: the bank read goes to the output register or the skid
    if !out.full then
      if skid_count > 0 then
        out := skid[0];
        for i: SkidIndex do
          if i < skid_count - 1 then
            skid[i] := skid[i+1];
          end;
        end;
        ClearBeat(skid[skid_count - 1]);
        skid_count := skid_count - 1;
      elsif read.full then
        out := read;
        ClearBeat(read);
      end;
    end;
    if read.full then
      if skid_count = SKID then
        error "drain skid overflow";
      end;
      skid[skid_count] := read;
      skid_count := skid_count + 1;
      ClearBeat(read);
    end;

    -- D1: read the head group and free its slot
    if fire then
      c := records[0].context;
      g := records[0].drained;
      if !slot[c][g].busy | slot[c][g].owner != records[0].serial then
        error "drain passed a group its vector has not issued";
      end;
      for k: Lane do
        if slot[c][g].need[k] then
          if !slot[c][g].valid[k] then
            error "drain of a group with an element missing";
          end;
          if slot[c][g].data[k] != records[0].serial then
            error "drained data from another vector";
          end;
        end;
      end;
      read.full := true;
      read.serial := records[0].serial;
      read.group := g;
      read.last := g = records[0].groups - 1;
      ClearSlot(slot[c][g]);
      records[0].drained := records[0].drained + 1;
      if records[0].drained = records[0].groups then
        for i: RecordIndex do
          if i < record_count - 1 then
            records[i] := records[i+1];
          end;
        end;
        undefine records[record_count - 1];
        record_count := record_count - 1;
      end;
    end;

    -- A2: set busy and need, clear valid, send the requests
    if a2.full then
      c := a2.context;
      g := a2.group;
      if a2_busy then
        error "group slot issued while busy";
      end;
      for k: Lane do
        if request[c][g][k].live then
          error "group slot reused before its replies came back";
        end;
      end;
      slot[c][g].busy := true;
      for k: Lane do
        slot[c][g].need[k] := a2.need[k];
        slot[c][g].valid[k] := false;
        if a2.need[k] then
          request[c][g][k].live := true;
          request[c][g][k].serial := a2.serial;
        end;
      end;
      undefine slot[c][g].data;
      slot[c][g].owner := a2.serial;
      ClearA2();
    end;

    -- A1: issue one group of the current vector
    if issue then
      r := Current();
      a2.full := true;
      a2.context := records[r].context;
      a2.group := records[r].issued;
      for k: Lane do
        a2.need[k] := Enabled(mask, k);
      end;
      a2.serial := records[r].serial;
      if records[r].indexed then
        beat_full := false;
      end;
      records[r].issued := records[r].issued + 1;
      if records[r].issued = records[r].groups then
        undefine records[r].indexed;
      end;
    end;

    -- P: record the next vector
    if push then
      records[record_count].context := next_context;
      records[record_count].groups := desc.groups;
      records[record_count].indexed := desc.indexed;
      records[record_count].issued := 0;
      records[record_count].drained := 0;
      records[record_count].serial := next_serial;
      record_count := record_count + 1;
      next_context := (next_context + 1) % CONTEXTS;
      next_serial := next_serial + 1;
      desc.full := false;
      undefine desc.indexed;
      undefine desc.groups;
    end;

    head_ready := look_head;
    next_ready := look_next;
    next_known := look_known;
    fired := fire;
    ready_q := ready;
    if finished then
      Rebase();
    end;
  end;
end;

-- Properties

invariant "records hold consecutive vectors in drain order"
  forall r: RecordIndex do
    r < record_count
      -> records[r].serial = next_serial - record_count + r
         & records[r].context = (next_context + CONTEXTS * RECORDS - record_count + r) % CONTEXTS
         & records[r].drained <= records[r].issued
  end;

invariant "every busy group belongs to a record that has issued and not drained it"
  forall c: Context do
    forall g: Group do
      slot[c][g].busy
        -> exists r: RecordIndex do
             r < record_count
             & records[r].context = c
             & records[r].serial = slot[c][g].owner
             & records[r].drained <= g
             & g < records[r].issued
           end
    end
  end;

invariant "requests only for enabled elements of busy groups"
  forall c: Context do
    forall g: Group do
      forall k: Lane do
        request[c][g][k].live
          -> slot[c][g].busy & slot[c][g].need[k] & !slot[c][g].valid[k]
             & request[c][g][k].serial = slot[c][g].owner
      end
    end
  end;

invariant "nothing issued in the quiet window"
  quiet -> record_count = 0 & !desc.full & !a2.full & !out.full & !read.full;

cover "drain waits at a group its indexed vector has not issued"
  record_count > 0
  & records[0].drained > 0
  & records[0].drained = records[0].issued
  & records[0].issued < records[0].groups
  & records[0].indexed
  & !beat_full;

cover "one context holds two vectors"
  record_count = RECORDS;

cover "drain skid full"
  skid_count = SKID;

liveness "every vector drains"
  record_count = 0 & !desc.full & !read.full & skid_count = 0 & !out.full;
