-- Avellanedo-NTR packet loop: parser, top, array, partitions and deparser exchanging packets

const
  PARTITIONS: 2;
  SLOTS: 2;
  KEYS: 2;

  -- Two-bit counters, so the cap is 3 as 255 is for eight bits, and one slot more than the cap in all
  COUNT_MAX: 3;
  UNIT_CAP: 3;

  PARSER_DEPTH: 1;
  ISSUE_DEPTH: 2;
  ARRAY_DEPTH: 2;
  OUTPUT_DEPTH: 1;
  DEPARSER_DEPTH: 1;
  UPDATE_DEPTH: 1;

  -- Known-bad rules, selected by make for the checks that must fail
  FAULT: 0;
  FAULT_CHARGE_AT_ISSUE: 1;
  FAULT_HISTORY_AT_DECISION: 2;
  FAULT_NO_UNIT_CAP: 3;
  FAULT_RECIRCULATION_NEEDS_CREDIT: 4;

type
  Partition: scalarset(PARTITIONS);
  Slot: scalarset(SLOTS);
  Key: scalarset(KEYS);
  Units: 0..PARTITIONS*SLOTS;

  Packet: record
    keyed: boolean;
    key: Key;
    group: Partition;
    charged: boolean;
    tracked: boolean;
    overtaken: boolean;
    ahead: Units;
  end;

  PacketQueue: record
    entry: array [0..1] of Packet;
    size: 0..2;
  end;

  SlotQueue: record
    entry: array [0..SLOTS-1] of Slot;
    size: 0..SLOTS;
  end;

  PartitionState: record
    free: SlotQueue;
    held: array [Slot] of boolean;
    store: array [Slot] of Packet;
    resolving: SlotQueue;
    recirc: SlotQueue;
    done: SlotQueue;
    recirc_buffer: PacketQueue;
    done_buffer: PacketQueue;
  end;

  Update: record
    increment: boolean;
    key: Key;
  end;

  Tally: record
    charged: array [Partition] of Units;
    tracked: array [Key] of Units;
    resolving: array [Key] of Units;
  end;

var
  parser: PacketQueue;
  issue: PacketQueue;
  stages: PacketQueue;
  partition: array [Partition] of PartitionState;
  deparser: PacketQueue;
  update: array [0..UPDATE_DEPTH-1] of Update;
  updates: 0..UPDATE_DEPTH;
  credits: array [Partition] of 0..SLOTS;
  unit: Units;
  count: array [Key] of 0..COUNT_MAX;
  history: array [Key] of Units;

-- Queues

procedure push(var queue: PacketQueue; packet: Packet);
begin
  assert queue.size < 2 "packet queue overflow";
  queue.entry[queue.size] := packet;
  queue.size := queue.size + 1;
end;

procedure pop(var queue: PacketQueue);
begin
  assert queue.size > 0 "packet queue underflow";
  if queue.size = 2 then
    queue.entry[0] := queue.entry[1];
  else
    undefine queue.entry[0];
  end;
  undefine queue.entry[1];
  queue.size := queue.size - 1;
end;

procedure push_slot(var queue: SlotQueue; slot: Slot);
begin
  assert queue.size < SLOTS "slot queue overflow";
  queue.entry[queue.size] := slot;
  queue.size := queue.size + 1;
end;

procedure pop_slot(var queue: SlotQueue);
begin
  assert queue.size > 0 "slot queue underflow";
  for i: 0..SLOTS-2 do
    if i + 1 < queue.size then
      queue.entry[i] := queue.entry[i+1];
    else
      undefine queue.entry[i];
    end;
  end;
  undefine queue.entry[SLOTS-1];
  queue.size := queue.size - 1;
end;

function slot_entries(queue: SlotQueue; slot: Slot): 0..SLOTS;
var found: 0..SLOTS;
begin
  found := 0;
  for i: 0..SLOTS-1 do
    if i < queue.size then
      if queue.entry[i] = slot then
        found := found + 1;
      end;
    end;
  end;
  return found;
end;

-- Credits and the unit count

procedure charge(var packet: Packet);
begin
  assert credits[packet.group] > 0 "credit charged below zero";
  assert unit < PARTITIONS*SLOTS "unit count charged past its bound";
  credits[packet.group] := credits[packet.group] - 1;
  unit := unit + 1;
  packet.charged := true;
end;

procedure refund(var packet: Packet);
begin
  assert packet.charged "packet returns a credit it does not hold";
  assert credits[packet.group] < SLOTS "credit returned past SLOTS";
  assert unit > 0 "unit count returned below zero";
  credits[packet.group] := credits[packet.group] + 1;
  unit := unit - 1;
  packet.charged := false;
end;

-- Order checks

procedure check_overtake(var packet: Packet; key: Key);
begin
  if packet.keyed then
    if packet.key = key then
      assert !packet.tracked "new packet overtakes a recirculating packet";
    end;
  end;
end;

procedure check_queue(var queue: PacketQueue; key: Key);
begin
  for i: 0..1 do
    if i < queue.size then
      check_overtake(queue.entry[i], key);
    end;
  end;
end;

-- A new keyed packet is granted. Every packet of its key that holds a count fails the check now, and
-- every one between its exit and its decision is marked, to fail if that decision is to recirculate.
procedure check_grant(key: Key);
begin
  check_queue(issue, key);
  check_queue(stages, key);
  for p: Partition do
    for s: Slot do
      if partition[p].held[s] then
        check_overtake(partition[p].store[s], key);
        if slot_entries(partition[p].resolving, s) = 1 & partition[p].store[s].keyed then
          if partition[p].store[s].key = key then
            partition[p].store[s].overtaken := true;
          end;
        end;
      end;
    end;
    check_queue(partition[p].recirc_buffer, key);
    check_queue(partition[p].done_buffer, key);
  end;
end;

-- Done packets of one group count the ones ahead of them up to the deparser.
function group_entries(queue: PacketQueue; group: Partition): Units;
var found: Units;
begin
  found := 0;
  for i: 0..1 do
    if i < queue.size then
      if queue.entry[i].group = group then
        found := found + 1;
      end;
    end;
  end;
  return found;
end;

procedure advance_queue(var queue: PacketQueue; group: Partition);
begin
  for i: 0..1 do
    if i < queue.size then
      if queue.entry[i].group = group then
        queue.entry[i].ahead := queue.entry[i].ahead - 1;
      end;
    end;
  end;
end;

procedure advance_group(group: Partition);
begin
  alias part: partition[group] do
    for i: 0..SLOTS-1 do
      if i < part.done.size then
        part.store[part.done.entry[i]].ahead := part.store[part.done.entry[i]].ahead - 1;
      end;
    end;
    advance_queue(part.done_buffer, group);
  end;
  advance_queue(deparser, group);
end;

function sends_update(packet: Packet; recirculate: boolean): boolean;
begin
  return packet.keyed & packet.tracked != recirculate;
end;

-- Admission

function eligible(packet: Packet): boolean;
begin
  if packet.keyed then
    if count[packet.key] != 0 | history[packet.key] != 0 then
      return false;
    end;
  end;
  if credits[packet.group] = 0 then
    return false;
  end;
  return unit < UNIT_CAP | FAULT = FAULT_NO_UNIT_CAP;
end;

startstate
begin
  undefine parser;
  parser.size := 0;
  undefine issue;
  issue.size := 0;
  undefine stages;
  stages.size := 0;
  undefine deparser;
  deparser.size := 0;
  for p: Partition do
    undefine partition[p];
    partition[p].free.size := 0;
    for s: Slot do
      push_slot(partition[p].free, s);
      partition[p].held[s] := false;
    end;
    partition[p].resolving.size := 0;
    partition[p].recirc.size := 0;
    partition[p].done.size := 0;
    partition[p].recirc_buffer.size := 0;
    partition[p].done_buffer.size := 0;
    credits[p] := SLOTS;
  end;
  undefine update;
  updates := 0;
  unit := 0;
  for k: Key do
    count[k] := 0;
    history[k] := 0;
  end;
end;

-- Parser

ruleset group: Partition do
  rule "parser delivers an unkeyed packet"
    parser.size < PARSER_DEPTH
  ==>
  var packet: Packet;
  begin
    undefine packet;
    packet.keyed := false;
    packet.group := group;
    packet.charged := false;
    packet.tracked := false;
    packet.overtaken := false;
    push(parser, packet);
  end;

  ruleset key: Key do
    rule "parser delivers a keyed packet"
      parser.size < PARSER_DEPTH
    ==>
    var packet: Packet;
    begin
      undefine packet;
      packet.keyed := true;
      packet.key := key;
      packet.group := group;
      packet.charged := false;
      packet.tracked := false;
      packet.overtaken := false;
      push(parser, packet);
    end;
  end;
end;

-- Merge grant

rule "grant parser head"
  parser.size > 0 & issue.size < ISSUE_DEPTH & eligible(parser.entry[0])
==>
var packet: Packet;
begin
  packet := parser.entry[0];
  pop(parser);
  if packet.keyed then
    check_grant(packet.key);
  end;
  if FAULT != FAULT_CHARGE_AT_ISSUE then
    charge(packet);
  end;
  push(issue, packet);
end;

ruleset p: Partition do
  rule "grant recirculation"
    partition[p].recirc_buffer.size > 0 & issue.size < ISSUE_DEPTH
    & (FAULT != FAULT_RECIRCULATION_NEEDS_CREDIT | credits[p] > 0)
  ==>
  var packet: Packet;
  begin
    packet := partition[p].recirc_buffer.entry[0];
    assert packet.group = p "recirculation from the wrong partition";
    pop(partition[p].recirc_buffer);
    push(issue, packet);
  end;
end;

-- Array

rule "issue transfer"
  issue.size > 0 & stages.size < ARRAY_DEPTH
==>
var packet: Packet;
begin
  packet := issue.entry[0];
  pop(issue);
  if !packet.charged then
    charge(packet);
  end;
  push(stages, packet);
end;

-- The exit transfer and the broadcast are one step here, because the exit buffer keeps arrival order.
rule "exit transfer"
  stages.size > 0
==>
var packet: Packet;
    slot: Slot;
begin
  packet := stages.entry[0];
  pop(stages);
  assert packet.charged "exit of a packet without a credit";
  if packet.keyed & !packet.tracked then
    history[packet.key] := history[packet.key] + 1;
  end;
  alias part: partition[packet.group] do
    assert part.free.size > 0 "exit without a free slot";
    slot := part.free.entry[0];
    assert !part.held[slot] "free slot already held";
    pop_slot(part.free);
    part.held[slot] := true;
    part.store[slot] := packet;
    push_slot(part.resolving, slot);
  end;
end;

-- Partition

ruleset p: Partition; recirculate: boolean do
  rule "resolve"
    partition[p].resolving.size > 0
    & (updates < UPDATE_DEPTH | !sends_update(partition[p].store[partition[p].resolving.entry[0]], recirculate))
  ==>
  var slot: Slot;
      ahead: Units;
  begin
    slot := partition[p].resolving.entry[0];
    pop_slot(partition[p].resolving);
    alias packet: partition[p].store[slot] do
      assert partition[p].held[slot] "decision on a free slot";

      if recirculate then
        if packet.keyed & !packet.tracked then
          assert !packet.overtaken "new packet overtakes a recirculating packet";
          packet.tracked := true;
          update[updates].increment := true;
          update[updates].key := packet.key;
          updates := updates + 1;
          if FAULT = FAULT_HISTORY_AT_DECISION then
            history[packet.key] := history[packet.key] - 1;
          end;
        end;
        push_slot(partition[p].recirc, slot);
      else
        if packet.keyed then
          if packet.tracked then
            packet.tracked := false;
            update[updates].increment := false;
            update[updates].key := packet.key;
            updates := updates + 1;
          else
            assert history[packet.key] > 0 "history released twice";
            history[packet.key] := history[packet.key] - 1;
          end;
        end;
        ahead := partition[p].done.size + group_entries(partition[p].done_buffer, p)
                 + group_entries(deparser, p);
        packet.ahead := ahead;
        push_slot(partition[p].done, slot);
      end;
      packet.overtaken := false;
    end;
  end;

  -- The read port frees the slot as it reads the context.
  rule "context read for recirculation"
    partition[p].recirc.size > 0 & partition[p].recirc_buffer.size < OUTPUT_DEPTH
  ==>
  var slot: Slot;
  begin
    slot := partition[p].recirc.entry[0];
    assert partition[p].held[slot] "read of a free slot";
    pop_slot(partition[p].recirc);
    push(partition[p].recirc_buffer, partition[p].store[slot]);
    undefine partition[p].store[slot];
    partition[p].held[slot] := false;
    push_slot(partition[p].free, slot);
  end;

  rule "context read for done"
    partition[p].done.size > 0 & partition[p].done_buffer.size < OUTPUT_DEPTH
  ==>
  var slot: Slot;
  begin
    slot := partition[p].done.entry[0];
    assert partition[p].held[slot] "read of a free slot";
    pop_slot(partition[p].done);
    push(partition[p].done_buffer, partition[p].store[slot]);
    undefine partition[p].store[slot];
    partition[p].held[slot] := false;
    push_slot(partition[p].free, slot);
  end;

  rule "done transfer"
    partition[p].done_buffer.size > 0 & deparser.size < DEPARSER_DEPTH
  ==>
  var packet: Packet;
  begin
    packet := partition[p].done_buffer.entry[0];
    assert packet.group = p "done packet from the wrong partition";
    pop(partition[p].done_buffer);
    refund(packet);
    push(deparser, packet);
  end;
end;

-- Scoreboard

rule "scoreboard update"
  updates > 0
==>
begin
  alias key: update[0].key do
    if update[0].increment then
      assert count[key] < COUNT_MAX "scoreboard count overflow";
      count[key] := count[key] + 1;
      if FAULT != FAULT_HISTORY_AT_DECISION then
        assert history[key] > 0 "history released twice";
        history[key] := history[key] - 1;
      end;
    else
      assert count[key] > 0 "scoreboard count underflow";
      count[key] := count[key] - 1;
    end;
  end;
  undefine update[UPDATE_DEPTH-1];
  updates := updates - 1;
end;

-- Deparser

rule "deparser transfer"
  deparser.size > 0
==>
var group: Partition;
begin
  assert deparser.entry[0].ahead = 0 "done packets of one port group out of order";
  group := deparser.entry[0].group;
  pop(deparser);
  advance_group(group);
end;

-- Ownership and data

-- One pass over every place, because the checker reads each state through handles and separate sums cost
-- more than the rest of the model.
procedure tally_packet(var tally: Tally; packet: Packet);
begin
  if packet.charged then
    tally.charged[packet.group] := tally.charged[packet.group] + 1;
  end;
  if packet.keyed & packet.tracked then
    tally.tracked[packet.key] := tally.tracked[packet.key] + 1;
  end;
end;

procedure tally_queue(var tally: Tally; queue: PacketQueue);
begin
  for i: 0..1 do
    if i < queue.size then
      tally_packet(tally, queue.entry[i]);
    end;
  end;
end;

function consistent(): boolean;
var tally: Tally;
    queued: 0..SLOTS;
    free: 0..SLOTS;
    charged: Units;
    increments: array [Key] of 0..UPDATE_DEPTH;
    decrements: array [Key] of 0..UPDATE_DEPTH;
begin
  for p: Partition do
    tally.charged[p] := 0;
  end;
  for k: Key do
    tally.tracked[k] := 0;
    tally.resolving[k] := 0;
    increments[k] := 0;
    decrements[k] := 0;
  end;

  tally_queue(tally, issue);
  tally_queue(tally, stages);
  for p: Partition do
    alias part: partition[p] do
      for s: Slot do
        free := slot_entries(part.free, s);
        queued := slot_entries(part.resolving, s) + slot_entries(part.recirc, s) + slot_entries(part.done, s);
        assert free + queued = 1 "slot lost or held twice";
        assert part.held[s] = (queued = 1) "free list disagrees with the slot store";
        if part.held[s] then
          assert part.store[s].group = p "slot holds a packet of another partition";
          tally_packet(tally, part.store[s]);
          if slot_entries(part.resolving, s) = 1 & part.store[s].keyed & !part.store[s].tracked then
            tally.resolving[part.store[s].key] := tally.resolving[part.store[s].key] + 1;
          end;
        end;
      end;
      tally_queue(tally, part.recirc_buffer);
      tally_queue(tally, part.done_buffer);
    end;
  end;

  for i: 0..UPDATE_DEPTH-1 do
    if i < updates then
      if update[i].increment then
        increments[update[i].key] := increments[update[i].key] + 1;
      else
        decrements[update[i].key] := decrements[update[i].key] + 1;
      end;
    end;
  end;

  for p: Partition do
    assert credits[p] + tally.charged[p] = SLOTS "credits disagree with the packets that hold them";
  end;
  charged := 0;
  for p: Partition do
    charged := charged + tally.charged[p];
  end;
  assert unit = charged "unit count disagrees with the packets in the unit";
  assert unit <= UNIT_CAP | FAULT = FAULT_NO_UNIT_CAP "unit count above the cap";
  for k: Key do
    assert count[k] + increments[k] = tally.tracked[k] + decrements[k] "count disagrees with the tracked packets";
    if FAULT != FAULT_HISTORY_AT_DECISION then
      assert history[k] = tally.resolving[k] + increments[k] "history disagrees with the keys it must hold";
    end;
  end;
  return true;
end;

invariant "credits, slots, unit count, counts and history agree with the packets"
  consistent();

-- Deadlock

liveness "the unit can drain"
  unit = 0 & updates = 0 & parser.size = 0 & deparser.size = 0
  & forall k: Key do count[k] = 0 & history[k] = 0 end;
