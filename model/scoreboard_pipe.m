-- Avellanedo-NTR scoreboard pipeline, one rule per clock edge

const
  -- Keys 0 and 1 share word 0 in lanes 0 and 1, key 2 is lane 0 of word 1
  KEYS: 3;
  WORDS: 2;
  LANES: 2;

  EXIT_DEPTH: 2;
  QUEUE_DEPTH: 2;
  HISTORY_DEPTH: 5;
  HISTORY_STAGES: 6;
  COUNT_MAX: 3;

  -- Bounds on the array's side: tracked packets, and untracked exits that the history holds at once
  TRACKED_MAX: 2;
  UNTRACKED_MAX: 2;

  -- Known-bad rules, selected by make for the checks that must fail
  FAULT: 0;
  FAULT_HISTORY_FROM_EXIT: 1;
  FAULT_NO_WRITE_ADJUST: 2;
  FAULT_NO_FORWARDING: 3;
  FAULT_NO_COUNT_VALID: 4;
  FAULT_SHORT_HISTORY: 5;

type
  Key: 0..KEYS-1;
  Word: 0..WORDS-1;
  Lane: 0..LANES-1;
  Count: 0..COUNT_MAX;
  Delta: -1..1;
  WordData: array [Lane] of Count;

  ExitRecord: record
    valid: boolean;
    key: Key;
    tracked: boolean;
  end;

  Update: record
    valid: boolean;
    increment: boolean;
    key: Key;
  end;

  HistoryEntry: record
    valid: boolean;
    key: Key;
  end;

  Entry: record
    key: Key;
    count_valid: boolean;
    raw: Count;
    count: Count;
  end;

var
  -- Exit buffer and partition pipeline
  exit_buffer: array [0..EXIT_DEPTH-1] of ExitRecord;
  exit_size: 0..EXIT_DEPTH;
  exit_ready: boolean;
  p0: ExitRecord;
  p1: ExitRecord;
  p2: ExitRecord;
  partition_update: Update;
  history: array [0..HISTORY_STAGES-1] of HistoryEntry;

  -- Scoreboard
  u1: Update;
  u2: Update;
  rmw_data: WordData;
  written: Update;
  written_data: WordData;
  update_copy: array [Word] of WordData;
  lookup_copy: array [Word] of WordData;

  -- Parser queue
  queue: array [0..QUEUE_DEPTH-1] of Entry;
  queue_size: 0..QUEUE_DEPTH;

  -- Tracked packets recirculating outside the pipeline
  outside: array [Key] of 0..TRACKED_MAX;

  -- Derived from the registers once per edge, so that the guards of the many input combinations stay cheap
  head_eligible: boolean;
  untracked: 0..EXIT_DEPTH+HISTORY_STAGES;

function word_of(key: Key): Word;
begin
  if key = 2 then
    return 1;
  end;
  return 0;
end;

function lane_of(key: Key): Lane;
begin
  if key = 1 then
    return 1;
  end;
  return 0;
end;

function delta(var update: Update; key: Key): Delta;
begin
  if update.valid then
    if update.key = key then
      if update.increment then
        return 1;
      end;
      return -1;
    end;
  end;
  return 0;
end;

procedure clear_record(var entry: ExitRecord);
begin
  undefine entry;
  entry.valid := false;
end;

procedure clear_update(var update: Update);
begin
  undefine update;
  update.valid := false;
end;

procedure clear_history(var entry: HistoryEntry);
begin
  undefine entry;
  entry.valid := false;
end;

-- Environment bounds

function tracked_record(var entry: ExitRecord): 0..1;
begin
  if entry.valid then
    if entry.tracked then
      return 1;
    end;
  end;
  return 0;
end;

function total_tracked(): 0..KEYS*TRACKED_MAX;
var found: 0..KEYS*TRACKED_MAX;
begin
  found := tracked_record(p0) + tracked_record(p1) + tracked_record(p2);
  for i: 0..EXIT_DEPTH-1 do
    if i < exit_size then
      found := found + tracked_record(exit_buffer[i]);
    end;
  end;
  for k: Key do
    found := found + outside[k];
  end;
  return found;
end;

-- Untracked records bound the exit stream: those in the exit buffer and those the history still holds
function untracked_in_flight(): 0..EXIT_DEPTH+HISTORY_STAGES;
var found: 0..EXIT_DEPTH+HISTORY_STAGES;
begin
  found := 0;
  for i: 0..EXIT_DEPTH-1 do
    if i < exit_size then
      found := found + 1 - tracked_record(exit_buffer[i]);
    end;
  end;
  for i: 0..HISTORY_STAGES-1 do
    if history[i].valid then
      found := found + 1;
    end;
  end;
  return found;
end;

-- Admission

function holds(var entry: ExitRecord; key: Key; tracked: boolean): boolean;
begin
  if entry.valid then
    return entry.key = key & entry.tracked = tracked;
  end;
  return false;
end;

function history_depth(): 0..HISTORY_STAGES;
begin
  if FAULT = FAULT_SHORT_HISTORY then
    return HISTORY_DEPTH - 1;
  end;
  if FAULT = FAULT_HISTORY_FROM_EXIT then
    return HISTORY_DEPTH + 1;
  end;
  return HISTORY_DEPTH;
end;

function key_held(key: Key): boolean;
begin
  if FAULT != FAULT_HISTORY_FROM_EXIT then
    for i: 0..EXIT_DEPTH-1 do
      if i < exit_size then
        if holds(exit_buffer[i], key, false) then
          return true;
        end;
      end;
    end;
  end;
  for i: 0..HISTORY_STAGES-1 do
    if i < history_depth() & history[i].valid then
      if history[i].key = key then
        return true;
      end;
    end;
  end;
  return false;
end;

function eligible(): boolean;
begin
  if queue_size = 0 then
    return false;
  end;
  if key_held(queue[0].key) then
    return false;
  end;
  if queue[0].count_valid then
    return queue[0].count = 0;
  end;
  return FAULT = FAULT_NO_COUNT_VALID;
end;

startstate
begin
  undefine exit_buffer;
  for i: 0..EXIT_DEPTH-1 do
    exit_buffer[i].valid := false;
  end;
  exit_size := 0;
  exit_ready := true;
  clear_record(p0);
  clear_record(p1);
  clear_record(p2);
  clear_update(partition_update);
  for i: 0..HISTORY_STAGES-1 do
    clear_history(history[i]);
  end;
  clear_update(u1);
  clear_update(u2);
  undefine rmw_data;
  clear_update(written);
  undefine written_data;
  for w: Word do
    for l: Lane do
      update_copy[w][l] := 0;
      lookup_copy[w][l] := 0;
    end;
  end;
  undefine queue;
  queue_size := 0;
  for k: Key do
    outside[k] := 0;
  end;
  head_eligible := false;
  untracked := 0;
end;

-- Inputs of one cycle: an exit record (0 none, 1 to KEYS untracked, then tracked), a broadcast hold for
-- a descriptor access, the decision of the record in p2, a parser packet (0 none, else key + 1), and
-- whether the merge grant picks an eligible parser head.
ruleset exit_input: 0..2*KEYS; hold: boolean; recirculate: boolean; arrival: 0..KEYS; grant: boolean do
  rule "clock edge"
    (!hold | exit_size > 0)
    & (!recirculate | p2.valid)
    & (arrival = 0 | queue_size < QUEUE_DEPTH | grant)
    & (exit_input = 0 | exit_ready)
    & (exit_input = 0 | exit_input > KEYS | untracked < UNTRACKED_MAX)
    & (exit_input <= KEYS | outside[(exit_input - KEYS - 1)] > 0)
    & (!recirculate | p2.tracked | total_tracked() < TRACKED_MAX)
    & (!grant | head_eligible)
  ==>
  var data: WordData;
      write_word: Word;
      next_written: Update;
      next_rmw: WordData;
      adjusted: -3..COUNT_MAX+3;
      key: Key;
      broadcast: ExitRecord;
  begin
    -- Read-modify-write of U2, with the word written at the last edge forwarded
    undefine data;
    if u2.valid then
      write_word := word_of(u2.key);
      if FAULT != FAULT_NO_FORWARDING & written.valid & word_of(written.key) = write_word then
        data := written_data;
      else
        data := rmw_data;
      end;
      if u2.increment then
        assert data[lane_of(u2.key)] < COUNT_MAX "scoreboard count overflow";
        data[lane_of(u2.key)] := data[lane_of(u2.key)] + 1;
      else
        assert data[lane_of(u2.key)] > 0 "scoreboard count underflow";
        data[lane_of(u2.key)] := data[lane_of(u2.key)] - 1;
      end;
    end;
    next_written := u2;

    -- Update copy read for U1, before this edge's write
    undefine next_rmw;
    if u1.valid then
      next_rmw := update_copy[word_of(u1.key)];
    end;

    -- Parser queue counts: snoop U1, or become valid from the lookup read
    for i: 0..QUEUE_DEPTH-1 do
      if i < queue_size then
        alias entry: queue[i] do
          if entry.count_valid then
            adjusted := entry.count + delta(u1, entry.key);
          else
            adjusted := entry.raw + delta(u2, entry.key) + delta(u1, entry.key);
            if FAULT != FAULT_NO_WRITE_ADJUST then
              adjusted := adjusted + delta(written, entry.key);
            end;
          end;
          assert adjusted >= 0 "snooped count below zero";
          assert adjusted <= COUNT_MAX "snooped count overflow";
          entry.count := adjusted;
          entry.count_valid := true;
          undefine entry.raw;
        end;
      end;
    end;
    if grant then
      for i: 0..QUEUE_DEPTH-2 do
        if i + 1 < queue_size then
          queue[i] := queue[i+1];
        else
          undefine queue[i];
        end;
      end;
      undefine queue[QUEUE_DEPTH-1];
      queue_size := queue_size - 1;
    end;

    -- A new entry reads the lookup copy at the edge that writes it
    if arrival > 0 then
      key := arrival - 1;
      queue[queue_size].key := key;
      queue[queue_size].count_valid := false;
      queue[queue_size].raw := lookup_copy[word_of(key)][lane_of(key)];
      undefine queue[queue_size].count;
      queue_size := queue_size + 1;
    end;

    -- Both copies written
    if u2.valid then
      update_copy[write_word] := data;
      lookup_copy[write_word] := data;
    end;
    written := next_written;
    if written.valid then
      written_data := data;
    else
      undefine written_data;
    end;
    rmw_data := next_rmw;

    -- Top update registers
    u2 := u1;
    u1 := partition_update;

    -- Decision at p3
    clear_update(partition_update);
    if p2.valid then
      key := p2.key;
      if p2.tracked then
        if recirculate then
          outside[key] := outside[key] + 1;
        else
          partition_update.valid := true;
          partition_update.increment := false;
          partition_update.key := key;
        end;
      elsif recirculate then
        outside[key] := outside[key] + 1;
        partition_update.valid := true;
        partition_update.increment := true;
        partition_update.key := key;
      end;
    end;

    -- Partition pipeline and broadcast
    p2 := p1;
    p1 := p0;
    clear_record(broadcast);
    if exit_size > 0 & !hold then
      broadcast := exit_buffer[0];
      for i: 0..EXIT_DEPTH-2 do
        if i + 1 < exit_size then
          exit_buffer[i] := exit_buffer[i+1];
        else
          clear_record(exit_buffer[i]);
        end;
      end;
      clear_record(exit_buffer[EXIT_DEPTH-1]);
      exit_size := exit_size - 1;
    end;
    p0 := broadcast;

    -- Exit-key history
    for i := HISTORY_STAGES-1 to 1 by -1 do
      if i < history_depth() then
        history[i] := history[i-1];
      end;
    end;
    clear_history(history[0]);
    if FAULT = FAULT_HISTORY_FROM_EXIT then
      if exit_input >= 1 & exit_input <= KEYS then
        history[0].valid := true;
        history[0].key := exit_input - 1;
      end;
    elsif broadcast.valid & !broadcast.tracked then
      history[0].valid := true;
      history[0].key := broadcast.key;
    end;

    -- Exit transfer
    if exit_input > 0 then
      assert exit_size < EXIT_DEPTH "exit buffer overflow";
      alias entry: exit_buffer[exit_size] do
        entry.valid := true;
        if exit_input <= KEYS then
          entry.key := exit_input - 1;
          entry.tracked := false;
        else
          entry.key := exit_input - KEYS - 1;
          entry.tracked := true;
          outside[entry.key] := outside[entry.key] - 1;
        end;
      end;
      exit_size := exit_size + 1;
    end;
    exit_ready := exit_size < EXIT_DEPTH;
    head_eligible := eligible();
    untracked := untracked_in_flight();
  end;
end;

-- Checks

procedure tally_record(var entry: ExitRecord; var tracked: array [Key] of 0..TRACKED_MAX;
                       var undecided: array [Key] of 0..EXIT_DEPTH+3);
begin
  if entry.valid then
    if entry.tracked then
      tracked[entry.key] := tracked[entry.key] + 1;
    else
      undecided[entry.key] := undecided[entry.key] + 1;
    end;
  end;
end;

procedure tally_update(var update: Update; var pending: array [Key] of -2..2);
begin
  if update.valid then
    if update.increment then
      pending[update.key] := pending[update.key] + 1;
    else
      pending[update.key] := pending[update.key] - 1;
    end;
  end;
end;

-- One pass over the registers, because the checker reads each state through handles and runs this on
-- every successor.
function consistent(): boolean;
var tracked: array [Key] of 0..TRACKED_MAX;
    undecided: array [Key] of 0..EXIT_DEPTH+3;
    unseen: array [Key] of -2..2;
    visible: -2..TRACKED_MAX+2;
begin
  for k: Key do
    tracked[k] := outside[k];
    undecided[k] := 0;
    unseen[k] := 0;
  end;
  for i: 0..EXIT_DEPTH-1 do
    if i < exit_size then
      tally_record(exit_buffer[i], tracked, undecided);
    end;
  end;
  tally_record(p0, tracked, undecided);
  tally_record(p1, tracked, undecided);
  tally_record(p2, tracked, undecided);
  tally_update(partition_update, unseen);
  tally_update(u1, unseen);

  for i: 0..QUEUE_DEPTH-1 do
    if i < queue_size then
      if queue[i].count_valid then
        assert queue[i].count = tracked[queue[i].key] - unseen[queue[i].key]
          "parser entry count disagrees with the scoreboard";
      end;
    end;
  end;

  if head_eligible then
    assert tracked[queue[0].key] = 0 "eligible parser head while its key is tracked";
    assert undecided[queue[0].key] = 0 "eligible parser head while its key may still recirculate";
  end;

  tally_update(u2, unseen);
  for k: Key do
    visible := tracked[k] - unseen[k];
    assert update_copy[word_of(k)][lane_of(k)] = visible "update copy disagrees with the updates written";
  end;
  for w: Word do
    for l: Lane do
      assert lookup_copy[w][l] = update_copy[w][l] "lookup copy disagrees with the update copy";
    end;
  end;
  return true;
end;

invariant "memories, snooping counts and eligible heads agree with the tracked packets"
  consistent();
