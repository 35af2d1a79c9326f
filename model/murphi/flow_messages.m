const
  WAYS: 2;
  SEQUENCE_SPACE: 2;
  CREDIT_MAX: 2;
  INSTALL_CREDIT: 1;
  GENERATIONS: 3;
  RESULTS: 3;
  FRAMES_IN_FLIGHT: 2;

  SEGMENT_BUDGET: 3;
  DATAGRAM_BUDGET: 1;
  COMMAND_BUDGET: 4;
  BAD_BUDGET: 1;

type
  way_t: scalarset(WAYS);
  sequence_t: 0..SEQUENCE_SPACE-1;
  credit_t: 0..CREDIT_MAX;
  generation_t: 0..GENERATIONS-1;

  entry_t: record
    valid: boolean;
    listening: boolean;
    generation: generation_t;
    rcv_next: sequence_t;
    credit: credit_t;
  end;

  reference_t: record
    rcv_next: sequence_t;
    credit: credit_t;
  end;

  frame_t: record
    sequence: sequence_t;
    good: boolean;
    header_done: boolean;
  end;

  source_t: enum { FROM_FRAME, FROM_DATAGRAM };
  hit_t: enum { MISS, ESTABLISHED, LISTENING };
  verdict_t: enum { PENDING, GOOD, BAD };

  result_t: record
    source: source_t;
    hit: hit_t;
    way: way_t;
    generation: generation_t;
    sequence: sequence_t;
    verdict: verdict_t;
    updating: boolean;
    rcv_next: sequence_t;
    credit: credit_t;
  end;

  opcode_t: enum { INSTALL, REMOVE, READ, CREDIT };

  command_t: record
    active: boolean;
    opcode: opcode_t;
    way: way_t;
    listening: boolean;
  end;

var
  entries: array [way_t] of entry_t;
  reference: array [way_t] of reference_t;
  installs: generation_t;

  frames: array [0..FRAMES_IN_FLIGHT-1] of frame_t;
  frame_count: 0..FRAMES_IN_FLIGHT;
  results: array [0..RESULTS-1] of result_t;
  result_count: 0..RESULTS;
  command: command_t;
  datagrams_waiting: 0..DATAGRAM_BUDGET;

  segments_left: 0..SEGMENT_BUDGET;
  datagrams_left: 0..DATAGRAM_BUDGET;
  commands_left: 0..COMMAND_BUDGET;
  bad_left: 0..BAD_BUDGET;

-- flow table

function holds(way: way_t): boolean;
begin
  for i := 0 to RESULTS-1 do
    if i < result_count & results[i].hit = ESTABLISHED & results[i].way = way then
      return true;
    end;
  end;
  return false;
end;

procedure probe(var result: result_t);
begin
  result.hit := MISS;
  for way: way_t do
    if entries[way].valid & !entries[way].listening then
      result.hit := ESTABLISHED;
      result.way := way;
      result.generation := entries[way].generation;
    end;
  end;
  if result.hit = MISS then
    for way: way_t do
      if entries[way].valid & entries[way].listening then
        result.hit := LISTENING;
      end;
    end;
  end;
end;

procedure push_result(result: result_t);
begin
  assert result_count < RESULTS "lookup result queue overflow";
  results[result_count] := result;
  result_count := result_count + 1;
end;

procedure retire();
begin
  if results[0].source = FROM_DATAGRAM then
    if datagrams_waiting = 0 then
      error "datagram done without a datagram waiting for it";
    end;
    datagrams_waiting := datagrams_waiting - 1;
  end;
  for i := 0 to RESULTS-2 do
    results[i] := results[i+1];
  end;
  undefine results[RESULTS-1];
  result_count := result_count - 1;
end;

procedure end_command();
begin
  undefine command;
  command.active := false;
end;

function quiescent(): boolean;
begin
  return frame_count = 0 & result_count = 0 & !command.active & datagrams_waiting = 0;
end;

startstate
begin
  for way: way_t do
    entries[way].valid := false;
    undefine entries[way].listening;
    undefine entries[way].generation;
    undefine entries[way].rcv_next;
    undefine entries[way].credit;
    undefine reference[way];
  end;
  installs := 0;

  undefine frames;
  frame_count := 0;
  undefine results;
  result_count := 0;
  undefine command;
  command.active := false;
  datagrams_waiting := 0;

  segments_left := SEGMENT_BUDGET;
  datagrams_left := DATAGRAM_BUDGET;
  commands_left := COMMAND_BUDGET;
  bad_left := BAD_BUDGET;
end;

-- segments from the mac

ruleset sequence: sequence_t; good: boolean do
  rule "segment arrives"
    segments_left > 0 & frame_count < FRAMES_IN_FLIGHT & (good | bad_left > 0)
  ==>
  begin
    frames[frame_count].sequence := sequence;
    frames[frame_count].good := good;
    frames[frame_count].header_done := false;
    frame_count := frame_count + 1;
    segments_left := segments_left - 1;
    if !good then
      bad_left := bad_left - 1;
    end;
  end;
end;

-- header record: the probe, in frame order

rule "header"
  exists i: 0..FRAMES_IN_FLIGHT-1 do i < frame_count & !frames[i].header_done endexists &
  result_count < RESULTS
==>
var i: 0..FRAMES_IN_FLIGHT;
    r: result_t;
begin
  i := 0;
  while frames[i].header_done do
    i := i + 1;
  end;
  undefine r;
  r.source := FROM_FRAME;
  r.sequence := frames[i].sequence;
  r.verdict := PENDING;
  r.updating := false;
  probe(r);
  push_result(r);
  frames[i].header_done := true;
end;

-- end record: the verdict, paired with the oldest frame result that lacks one

rule "frame end"
  frame_count > 0 & frames[0].header_done
==>
var found: boolean;
begin
  found := false;
  for i := 0 to RESULTS-1 do
    if !found & i < result_count & results[i].source = FROM_FRAME & results[i].verdict = PENDING then
      found := true;
      results[i].verdict := frames[0].good ? GOOD : BAD;
    end;
  end;
  if !found then
    error "end record without a lookup result";
  end;
  for i := 0 to FRAMES_IN_FLIGHT-2 do
    frames[i] := frames[i+1];
  end;
  undefine frames[FRAMES_IN_FLIGHT-1];
  frame_count := frame_count - 1;
end;

-- a reassembled datagram rejoins lookup with its verdict from the partial sum

ruleset sequence: sequence_t; good: boolean do
  rule "datagram rejoins lookup"
    datagrams_left > 0 & result_count < RESULTS
  ==>
  var r: result_t;
  begin
    undefine r;
    r.source := FROM_DATAGRAM;
    r.sequence := sequence;
    r.verdict := good ? GOOD : BAD;
    r.updating := false;
    probe(r);
    push_result(r);
    datagrams_left := datagrams_left - 1;
    datagrams_waiting := datagrams_waiting + 1;
  end;
end;

-- context update, split at the bank read so that a credit return can meet it

rule "update read"
  result_count > 0 & results[0].verdict != PENDING & !results[0].updating
==>
var w: way_t;
begin
  if results[0].hit = ESTABLISHED & results[0].verdict = GOOD then
    w := results[0].way;
    if !entries[w].valid | entries[w].generation != results[0].generation then
      error "update reads an entry that was removed or reinstalled after its probe";
    end;
    if entries[w].rcv_next != reference[w].rcv_next | entries[w].credit != reference[w].credit then
      error "update read does not see the last written context";
    end;
    results[0].updating := true;
    results[0].rcv_next := entries[w].rcv_next;
    results[0].credit := entries[w].credit;
  else
    retire();
  end;
end;

rule "update write"
  result_count > 0 & results[0].updating
==>
var r: result_t;
    w: way_t;
begin
  r := results[0];
  w := r.way;
  if !entries[w].valid | entries[w].generation != r.generation then
    error "update writes an entry that was removed or reinstalled after its probe";
  end;
  if r.rcv_next != reference[w].rcv_next | r.credit != reference[w].credit then
    error "update loses a context write made between its read and its write";
  end;
  if r.sequence = r.rcv_next & r.credit >= 1 then
    r.rcv_next := (r.rcv_next + 1) % SEQUENCE_SPACE;
    r.credit := r.credit - 1;
  end;
  entries[w].rcv_next := r.rcv_next;
  entries[w].credit := r.credit;

  -- reference outcome, from the segment and the reference context alone
  if r.verdict = GOOD & r.sequence = reference[w].rcv_next & reference[w].credit >= 1 then
    reference[w].rcv_next := (reference[w].rcv_next + 1) % SEQUENCE_SPACE;
    reference[w].credit := reference[w].credit - 1;
  end;
  if entries[w].rcv_next != reference[w].rcv_next | entries[w].credit != reference[w].credit then
    error "update result differs from the reference outcome";
  end;
  retire();
end;

-- flow commands, one at a time

ruleset way: way_t; opcode: opcode_t; listening: boolean do
  rule "command issued"
    !command.active & commands_left > 0 &
    (opcode = INSTALL | !listening) &
    (opcode != CREDIT | (entries[way].valid & !entries[way].listening))
  ==>
  begin
    command.active := true;
    command.opcode := opcode;
    command.way := way;
    if opcode = INSTALL then
      command.listening := listening;
    end;
    commands_left := commands_left - 1;
  end;
end;

rule "credit added in an update"
  command.active & command.opcode = CREDIT &
  result_count > 0 & results[0].updating & results[0].way = command.way
==>
begin
  if results[0].credit < CREDIT_MAX then
    results[0].credit := results[0].credit + 1;
  end;
  if reference[command.way].credit < CREDIT_MAX then
    reference[command.way].credit := reference[command.way].credit + 1;
  end;
  end_command();
end;

rule "command executed"
  command.active &
  (command.opcode = READ | command.opcode = CREDIT | !holds(command.way)) &
  !(result_count > 0 & results[0].updating & results[0].way = command.way)
==>
var w: way_t;
    duplicate: boolean;
begin
  w := command.way;
  switch command.opcode
  case INSTALL:
    duplicate := false;
    for other: way_t do
      if other != w & entries[other].valid & entries[other].listening = command.listening then
        duplicate := true;
      end;
    end;
    if !entries[w].valid & !duplicate then
      entries[w].valid := true;
      entries[w].listening := command.listening;
      entries[w].generation := installs;
      installs := (installs + 1) % GENERATIONS;
      if !command.listening then
        entries[w].rcv_next := 0;
        entries[w].credit := INSTALL_CREDIT;
        reference[w].rcv_next := 0;
        reference[w].credit := INSTALL_CREDIT;
      end;
    end;
  case REMOVE:
    entries[w].valid := false;
    undefine entries[w].listening;
    undefine entries[w].generation;
    undefine entries[w].rcv_next;
    undefine entries[w].credit;
    undefine reference[w];
  case READ:
    if entries[w].valid & !entries[w].listening then
      if entries[w].rcv_next != reference[w].rcv_next | entries[w].credit != reference[w].credit then
        error "read returns a context that is not the last one written";
      end;
    end;
  case CREDIT:
    if entries[w].credit < CREDIT_MAX then
      entries[w].credit := entries[w].credit + 1;
    end;
    reference[w].credit := entries[w].credit;
  end;
  end_command();
end;

rule "idle"
  quiescent()
==>
begin
end;

-- properties

invariant "one entry per key and type"
  forall a: way_t do forall b: way_t do
    (a != b & entries[a].valid & entries[b].valid) -> entries[a].listening != entries[b].listening
  endforall endforall;

invariant "context matches its reference when no update is in flight"
  forall w: way_t do
    (entries[w].valid & !entries[w].listening & !holds(w)) ->
      (entries[w].rcv_next = reference[w].rcv_next & entries[w].credit = reference[w].credit)
  endforall;
