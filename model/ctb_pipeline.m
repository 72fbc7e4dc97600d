-- Rushlight-CTB pipeline model: tracker, eviction table, snoop table and one
-- directory bank, one core cycle per rule

-- BREAK 0 checks the specified rules, BREAK 1 to 4 each put back one rule of
-- the first plan (model/run.sh)
const
  BREAK: 0;
  ENTRIES: 2;
  WAYS: 2;
  LINES: 3;
  QUEUE_DEPTH: 3;

type
  entry_index_t: 0..ENTRIES - 1;
  way_t: 0..WAYS - 1;
  line_t: 0..LINES - 1;
  line_input_t: 0..LINES;
  queue_index_t: 0..QUEUE_DEPTH - 1;
  queue_count_t: 0..QUEUE_DEPTH;

  entry_phase_t: enum { ENTRY_DIRECTORY, ENTRY_PARKED, ENTRY_READ, ENTRY_DATA };
  evict_phase_t: enum { EVICT_SNOOP, EVICT_WRITE };
  snoop_phase_t: enum { SNOOP_WAIT, SNOOP_QUEUED, SNOOP_CPU };
  operation_kind_t: enum { OP_ALLOCATE, OP_LOOKUP };

  -- 0 none, data for entry e, CompAck for entry e, then the snoop and
  -- eviction events below
  event_t: 0..2 * ENTRIES + 4;

  entry_t: record
    valid: boolean;
    line: line_t;
    phase: entry_phase_t;
  end;

  way_record_t: record
    valid: boolean;
    line: line_t;
  end;

  operation_t: record
    kind: operation_kind_t;
    entry: entry_index_t;
  end;

var
  entry: array[entry_index_t] of entry_t;
  way: array[way_t] of way_record_t;
  evict_valid: boolean;
  evict_line: line_t;
  evict_phase: evict_phase_t;
  snoop_valid: boolean;
  snoop_line: line_t;
  snoop_phase: snoop_phase_t;
  queue: array[queue_index_t] of operation_t;
  queue_count: queue_count_t;

  -- bank write cycle: the operation read and compared in the last cycle
  bank_write: boolean;
  bank_operation: operation_t;
  bank_hit: boolean;
  bank_way: way_t;

  replay_valid: boolean;
  replay_line: line_t;
  cpu_holds: array[line_t] of boolean;

const
  EVENT_SNOOP_RESPONSE: 2 * ENTRIES + 1;
  EVENT_EVICT_CLEAN: 2 * ENTRIES + 2;
  EVENT_EVICT_DIRTY: 2 * ENTRIES + 3;
  EVENT_EVICT_LAUNCH: 2 * ENTRIES + 4;

-- Match CAM

-- BREAK 2 drops the eviction from the CAM once its back-invalidation is
-- done, BREAK 3 never enters it
function evict_matches(line: line_t): boolean;
begin
  if BREAK = 3 then
    return false;
  end;
  if BREAK = 2 then
    return evict_valid & evict_line = line & evict_phase = EVICT_SNOOP;
  end;
  return evict_valid & evict_line = line;
end;

function entry_matches(line: line_t): boolean;
begin
  return exists e: entry_index_t do entry[e].valid & entry[e].line = line end;
end;

-- A snoop passes a read entry whose data has not arrived, and waits for one
-- that has
function snoop_blocked(line: line_t): boolean;
begin
  return evict_matches(line) |
         exists e: entry_index_t do entry[e].valid & entry[e].line = line & entry[e].phase = ENTRY_DATA end;
end;

function pinned(w: way_t; self: entry_index_t): boolean;
begin
  if BREAK = 1 then
    return false;
  end;
  return way[w].valid &
         exists e: entry_index_t do e != self & entry[e].valid & entry[e].line = way[w].line end;
end;

function directory_holds(line: line_t): boolean;
begin
  return exists w: way_t do way[w].valid & way[w].line = line end;
end;

procedure enqueue(kind: operation_kind_t; e: entry_index_t);
begin
  queue[queue_count].kind := kind;
  if kind = OP_ALLOCATE then
    queue[queue_count].entry := e;
  end;
  queue_count := queue_count + 1;
end;

procedure dequeue();
begin
  for i: queue_index_t do
    if i < QUEUE_DEPTH - 1 then
      queue[i] := queue[i + 1];
    end;
  end;
  undefine queue[QUEUE_DEPTH - 1];
  queue_count := queue_count - 1;
end;

procedure free_entry(e: entry_index_t);
begin
  entry[e].valid := false;
  undefine entry[e].line;
  undefine entry[e].phase;
end;

procedure free_snoop();
begin
  snoop_valid := false;
  undefine snoop_line;
  undefine snoop_phase;
end;

-- An upstream answer of "not held" must be true
procedure answer_not_held(line: line_t);
begin
  assert !cpu_holds[line] "snoop answered not held while the CPU holds the line";
  assert !(evict_valid & evict_line = line) "snoop answered not held while the victim is in the bridge";
end;

-- One core cycle. Inputs: a CPU read of request_line, an upstream snoop of
-- snoop_input, one completion event, and the victim choice of the bank.
ruleset request_line: line_input_t; snoop_input: line_input_t; event: event_t; victim_choice: way_t do
rule "cycle"
  (request_line = LINES | (!replay_valid & !cpu_holds[request_line])) &
  (snoop_input = LINES | !snoop_valid)
==>
  var line: line_t;
  var e: entry_index_t;
  var found: boolean;
  var have_request: boolean;
  var candidate: way_t;
  var candidates: 0..WAYS;
  var snoop_go: boolean;
  var waiting_snoop_go: boolean;
  var request_go: boolean;
begin

  -- Match stage decisions see the state at the start of the cycle
  snoop_go := snoop_input != LINES & !snoop_blocked(snoop_input);
  waiting_snoop_go := snoop_valid & !snoop_blocked(snoop_line);
  if waiting_snoop_go then
    waiting_snoop_go := snoop_phase = SNOOP_WAIT;
  end;
  have_request := replay_valid | request_line != LINES;
  request_go := false;
  if have_request then
    if replay_valid then
      line := replay_line;
    else
      line := request_line;
    end;
    request_go := snoop_input = LINES & !entry_matches(line) & !evict_matches(line) &
                  exists i: entry_index_t do !entry[i].valid end;
  end;

  -- Completion events
  if event >= 1 & event <= ENTRIES then
    e := event - 1;
    if entry[e].valid then
      if entry[e].phase = ENTRY_READ & !(snoop_valid & snoop_line = entry[e].line) then
        entry[e].phase := ENTRY_DATA;
        cpu_holds[entry[e].line] := true;
      end;
    end;
  elsif event > ENTRIES & event <= 2 * ENTRIES then
    e := event - ENTRIES - 1;
    if entry[e].valid then
      if entry[e].phase = ENTRY_DATA then
        free_entry(e);
      end;
    end;
  elsif event = EVENT_SNOOP_RESPONSE then
    if snoop_valid then
      if snoop_phase = SNOOP_CPU then
        cpu_holds[snoop_line] := false;
        free_snoop();
      end;
    end;
  elsif event = EVENT_EVICT_CLEAN | event = EVENT_EVICT_DIRTY then
    if evict_valid then
      if evict_phase = EVICT_SNOOP then
        cpu_holds[evict_line] := false;
        if event = EVENT_EVICT_CLEAN then
          evict_valid := false;
          undefine evict_line;
          undefine evict_phase;
        else
          evict_phase := EVICT_WRITE;
        end;
      end;
    end;
  elsif event = EVENT_EVICT_LAUNCH then
    if evict_valid then
      if evict_phase = EVICT_WRITE then
        evict_valid := false;
        undefine evict_line;
        undefine evict_phase;
      end;
    end;
  end;

  -- Bank write cycle
  if bank_write then
    if bank_operation.kind = OP_ALLOCATE then
      e := bank_operation.entry;
      line := entry[e].line;
      if !bank_hit & way[bank_way].valid then
        assert !evict_valid "eviction table overflow";
        evict_valid := true;
        evict_line := way[bank_way].line;
        evict_phase := EVICT_SNOOP;
      end;
      way[bank_way].valid := true;
      way[bank_way].line := line;
      assert !(evict_valid & evict_line = line) "line read overtakes the eviction of its line";
      entry[e].phase := ENTRY_READ;
    else
      if bank_hit then
        snoop_phase := SNOOP_CPU;
      else
        answer_not_held(snoop_line);
        free_snoop();
      end;
    end;
    bank_write := false;
    undefine bank_operation;
    undefine bank_hit;
    undefine bank_way;

  -- Bank read and compare cycle. The set is the only set, so an operation
  -- never starts in the write cycle of the one before it.
  elsif queue_count > 0 then
    if queue[0].kind = OP_ALLOCATE then
      e := queue[0].entry;
      line := entry[e].line;
      found := false;
      for w: way_t do
        if way[w].valid & way[w].line = line then
          found := true;
          bank_way := w;
        end;
      end;
      if found then
        bank_hit := true;
      else
        bank_hit := false;
        candidates := 0;
        for w: way_t do
          if !way[w].valid then
            if candidates = 0 | w = victim_choice then
              candidate := w;
            end;
            candidates := candidates + 1;
          end;
        end;
        if candidates = 0 then
          for w: way_t do
            if !pinned(w, e) then
              if candidates = 0 | w = victim_choice then
                candidate := w;
              end;
              candidates := candidates + 1;
            end;
          end;
        end;
        if candidates > 0 then
          bank_way := candidate;
        end;
      end;

      -- Every way pinned: the allocation leaves the bank queue and waits
      -- for an entry to release. A full eviction table stalls the bank.
      if !found & candidates = 0 then
        entry[e].phase := ENTRY_PARKED;
        dequeue();
        undefine bank_hit;
      elsif !found & way[bank_way].valid & evict_valid then
        undefine bank_hit;
        undefine bank_way;
      else
        bank_write := true;
        bank_operation := queue[0];
        dequeue();
      end;
    else

      -- A miss is matched against the eviction table again, because the
      -- victim may have left the directory after the snoop passed the CAM
      line := snoop_line;
      bank_hit := directory_holds(line);
      if !bank_hit & evict_matches(line) & BREAK != 4 then
        snoop_phase := SNOOP_WAIT;
        undefine bank_hit;
      else
        bank_write := true;
        bank_operation := queue[0];
      end;
      dequeue();
    end;
  end;

  -- Parked allocations and waiting snoops retry
  for i: entry_index_t do
    if entry[i].valid then
      if entry[i].phase = ENTRY_PARKED & queue_count < QUEUE_DEPTH &
         exists w: way_t do !pinned(w, i) end then
        entry[i].phase := ENTRY_DIRECTORY;
        enqueue(OP_ALLOCATE, i);
      end;
    end;
  end;
  if waiting_snoop_go & queue_count < QUEUE_DEPTH then
    snoop_phase := SNOOP_QUEUED;
    enqueue(OP_LOOKUP, 0);
  end;

  -- Match stage: the snoop goes first and a request in the same cycle is
  -- replayed in the next
  if snoop_input != LINES then
    snoop_valid := true;
    snoop_line := snoop_input;
    snoop_phase := SNOOP_WAIT;
    if snoop_go & queue_count < QUEUE_DEPTH then
      snoop_phase := SNOOP_QUEUED;
      enqueue(OP_LOOKUP, 0);
    end;
  end;

  if have_request then
    if !replay_valid then
      replay_valid := true;
      replay_line := request_line;
    end;
    line := replay_line;
    if request_go & queue_count < QUEUE_DEPTH then
      found := false;
      for i: entry_index_t do
        if !found & !entry[i].valid then
          found := true;
          e := i;
        end;
      end;
      entry[e].valid := true;
      entry[e].line := line;
      entry[e].phase := ENTRY_DIRECTORY;
      enqueue(OP_ALLOCATE, e);
      replay_valid := false;
      undefine replay_line;
    end;
  end;
end;
end;

startstate "reset"
begin
  for e: entry_index_t do
    free_entry(e);
  end;
  for w: way_t do
    way[w].valid := false;
    undefine way[w].line;
  end;
  evict_valid := false;
  undefine evict_line;
  undefine evict_phase;
  free_snoop();
  undefine queue;
  queue_count := 0;
  bank_write := false;
  undefine bank_operation;
  undefine bank_hit;
  undefine bank_way;
  replay_valid := false;
  undefine replay_line;
  for l: line_t do
    cpu_holds[l] := false;
  end;
end;

-- Every CPU copy is in the directory, or is being back-invalidated
invariant "no untracked CPU copy"
  forall l: line_t do
    cpu_holds[l] ->
      (directory_holds(l) | (evict_valid & evict_line = l & evict_phase = EVICT_SNOOP))
  end;

liveness "pipeline drains"
  queue_count = 0 & !bank_write & !snoop_valid & !evict_valid & !replay_valid &
  forall e: entry_index_t do !entry[e].valid end;
