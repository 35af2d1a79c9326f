const
  BUCKETS: 2;
  WAYS: 2;
  TAGS: 2;
  QUEUE_ENTRIES: 4;
  WAITING_ENTRIES: 4;
  OVERRIDE_SLOTS: 2;
  STARVATION_SLOTS: 6;
  COMMAND_BUDGET: 4;
  GENERATIONS: 5;
  UPDATE_WAIT_LIMIT: 3;
  REQUEST_SPACING: 4;
  FRAME_GAP: 5;
  VERDICT_DELAY: 5;
  MINIMUM_FRAME_VERDICT: 2;

type
  bucket_t: scalarset(BUCKETS);
  way_t: scalarset(WAYS);
  tag_t: scalarset(TAGS);
  generation_t: 0..GENERATIONS-1;
  bit_t: 0..1;
  countdown_t: 0..VERDICT_DELAY;

  key_t: record
    valid: boolean;
    tag: tag_t;
    generation: generation_t;
  end;

  -- the generation travels in the word as a check only, it has no bits in the design
  word_t: record
    generation: generation_t;
    version: bit_t;
    credits: bit_t;
  end;

  expected_t: record
    version: bit_t;
    credits: bit_t;
  end;

  request_t: record
    bucket: bucket_t;
    tag: tag_t;
    verdict: boolean;
  end;

  waiting_t: record
    bucket: bucket_t;
    way: way_t;
    generation: generation_t;
    word: word_t;
    verdict: boolean;
    fresh: boolean;
  end;

  pending_t: record
    valid: boolean;
    bucket: bucket_t;
    way: way_t;
    word: word_t;
  end;

  phase_t: enum { NO_SLOT, PHASE0, PHASE1, PHASE2, PHASE3 };

  opcode_t: enum { INSTALL, REMOVE, READ, CREDIT };
  step_t: enum { IDLE, KEY_READ, CONTEXT_WRITE, CONTEXT_DRAIN, KEY_WRITE, CONTEXT_READ, HELD };

  command_t: record
    step: step_t;
    opcode: opcode_t;
    bucket: bucket_t;
    way: way_t;
    tag: tag_t;
    word: word_t;
    slots_waited: 0..OVERRIDE_SLOTS;
    slots_taken: 0..STARVATION_SLOTS;
  end;

var
  keys: array [bucket_t] of array [way_t] of key_t;
  banks: array [bucket_t] of array [way_t] of word_t;
  expected: array [bucket_t] of array [way_t] of expected_t;
  returned: array [bucket_t] of array [way_t] of bit_t;
  installs: generation_t;

  queue: array [0..QUEUE_ENTRIES-1] of request_t;
  queue_count: 0..QUEUE_ENTRIES;
  head_wait: 0..REQUEST_SPACING;
  override_seen: boolean;

  phase: phase_t;
  slot_request: request_t;
  slot_verdict: boolean;
  slot_hit: boolean;
  slot_way: way_t;
  slot_generation: generation_t;
  slot_word: word_t;

  waiting: array [0..WAITING_ENTRIES-1] of waiting_t;
  waiting_count: 0..WAITING_ENTRIES;
  pending: pending_t;
  cmd_hold: boolean;
  update_wait: 0..UPDATE_WAIT_LIMIT+1;

  command: command_t;
  commands_left: 0..COMMAND_BUDGET;

  since_request: 0..REQUEST_SPACING;
  since_last_beat: 0..FRAME_GAP;
  streaming: boolean;
  verdict_countdown: countdown_t;

-- helpers

function same(b: bucket_t; w: way_t; c: bucket_t; x: way_t): boolean;
begin
  return b = c & w = x;
end;

-- a bank read takes the pending write of its entry in place of the read data
function read_word(b: bucket_t; w: way_t): word_t;
begin
  if pending.valid & same(pending.bucket, pending.way, b, w) then
    return pending.word;
  end;
  return banks[b][w];
end;

function held_by_packet(b: bucket_t; w: way_t): boolean;
begin
  for i := 0 to WAITING_ENTRIES-1 do
    if i < waiting_count & same(waiting[i].bucket, waiting[i].way, b, w) then
      return true;
    end;
  end;
  return false;
end;

function override_active(): boolean;
begin
  return command.step = KEY_WRITE & command.slots_waited >= OVERRIDE_SLOTS;
end;

procedure end_command();
begin
  undefine command;
  command.step := IDLE;
end;

procedure mark_verdicts();
begin
  for i := 0 to QUEUE_ENTRIES-1 do
    if i < queue_count then
      queue[i].verdict := true;
    end;
  end;
  if phase != NO_SLOT then
    slot_verdict := true;
  end;
  for i := 0 to WAITING_ENTRIES-1 do
    if i < waiting_count then
      waiting[i].verdict := true;
    end;
  end;
end;

-- one core cycle

procedure cycle(arrive: boolean; long: boolean; b: bucket_t; t: tag_t; last_beat: boolean);
var now: phase_t;
    before: array [bucket_t] of array [way_t] of expected_t;
    probe_read: boolean;
    key_busy: boolean;
    bank_busy: array [way_t] of boolean;
    drained: boolean;
    next_pending: pending_t;
    result_loaded: boolean;
    start: boolean;
    e: waiting_t;
    word: word_t;
    duplicate: boolean;
    cb: bucket_t;
    w: way_t;
begin
  for x: way_t do
    bank_busy[x] := false;
  end;
  now := phase;
  before := expected;
  key_busy := now = PHASE0 | now = PHASE1;
  probe_read := now = PHASE1 | now = PHASE2;
  undefine next_pending;
  next_pending.valid := false;
  result_loaded := false;

  -- verdicts
  if verdict_countdown > 0 then
    verdict_countdown := verdict_countdown - 1;
    if verdict_countdown = 0 then
      mark_verdicts();
    end;
  end;

  -- mac side: the request of this cycle
  if arrive then
    assert queue_count < QUEUE_ENTRIES "request queue overflow";
    queue[queue_count].bucket := b;
    queue[queue_count].tag := t;
    queue[queue_count].verdict := false;
    queue_count := queue_count + 1;
    since_request := 0;
    if long then
      streaming := true;
    else
      verdict_countdown := MINIMUM_FRAME_VERDICT;
    end;
  end;
  if last_beat then
    streaming := false;
    since_last_beat := 0;
    verdict_countdown := VERDICT_DELAY;
  end;

  -- pending write: to its bank in a cycle without a probe read
  drained := false;
  if pending.valid & !probe_read then
    cb := pending.bucket;
    w := pending.way;
    if keys[cb][w].valid & keys[cb][w].generation != pending.word.generation then
      error "an old update overwrites the context of a reinstalled entry";
    end;
    if keys[cb][w].valid &
       (pending.word.version != expected[cb][w].version | pending.word.credits != expected[cb][w].credits) then
      error "a context write is not the latest value of its entry";
    end;
    banks[cb][w] := pending.word;
    bank_busy[w] := true;
    drained := true;
  end;

  -- update stage: the oldest result whose verdict is in, never while a write
  -- of its entry is pending
  if waiting_count > 0 & !waiting[0].fresh & waiting[0].verdict &
     !(pending.valid & !drained) &
     !(pending.valid & same(pending.bucket, pending.way, waiting[0].bucket, waiting[0].way)) then
    e := waiting[0];
    if !keys[e.bucket][e.way].valid | keys[e.bucket][e.way].generation != e.generation |
       e.word.generation != e.generation then
      error "update of an entry removed or reinstalled after its probe";
    end;
    if e.word.version != expected[e.bucket][e.way].version |
       e.word.credits != expected[e.bucket][e.way].credits then
      error "update does not see the context written before it";
    end;
    next_pending.valid := true;
    next_pending.bucket := e.bucket;
    next_pending.way := e.way;
    next_pending.word := e.word;
    next_pending.word.version := 1 - e.word.version;
    expected[e.bucket][e.way].version := next_pending.word.version;
    result_loaded := true;
    update_wait := 0;
    for i := 0 to WAITING_ENTRIES-2 do
      waiting[i] := waiting[i+1];
    end;
    undefine waiting[WAITING_ENTRIES-1];
    waiting_count := waiting_count - 1;
  end;

  -- slot phases
  start := false;
  switch phase
  case PHASE0:
    slot_hit := false;
    for x: way_t do
      if keys[slot_request.bucket][x].valid & keys[slot_request.bucket][x].tag = slot_request.tag then
        slot_hit := true;
        slot_way := x;
        slot_generation := keys[slot_request.bucket][x].generation;
      end;
    end;
    phase := PHASE1;
  case PHASE1:
    if slot_hit then
      slot_word := read_word(slot_request.bucket, slot_way);
    end;
    phase := PHASE2;
  case PHASE2:
    if slot_hit then
      assert waiting_count < WAITING_ENTRIES "hit queue overflow";
      e.bucket := slot_request.bucket;
      e.way := slot_way;
      e.generation := slot_generation;
      e.word := slot_word;
      e.verdict := slot_verdict;
      e.fresh := true;
      waiting[waiting_count] := e;
      waiting_count := waiting_count + 1;
    end;
    phase := PHASE3;
  case PHASE3:
    start := true;
    phase := NO_SLOT;
  case NO_SLOT:
    start := true;
  end;

  -- slot start with the head of the queue
  if start then
    undefine slot_request;
    undefine slot_way;
    undefine slot_generation;
    undefine slot_word;
    slot_hit := false;
    if queue_count > 0 then
      if override_active() then
        override_seen := true;
      else
        slot_request := queue[0];
        slot_verdict := queue[0].verdict;
        for i := 0 to QUEUE_ENTRIES-2 do
          queue[i] := queue[i+1];
        end;
        undefine queue[QUEUE_ENTRIES-1];
        queue_count := queue_count - 1;
        head_wait := 0;
        phase := PHASE0;
        if command.step = KEY_WRITE & command.slots_waited < OVERRIDE_SLOTS then
          command.slots_waited := command.slots_waited + 1;
        end;
        if command.step != IDLE & command.slots_taken < STARVATION_SLOTS then
          command.slots_taken := command.slots_taken + 1;
        end;
      end;
    end;
  end;

  -- commands in the cycles left free
  if command.step != IDLE then
    cb := command.bucket;
    w := command.way;
    switch command.step
    case KEY_READ:
      if !key_busy then
        key_busy := true;
        switch command.opcode
        case INSTALL:
          duplicate := false;
          for x: way_t do
            if keys[cb][x].valid & keys[cb][x].tag = command.tag then
              duplicate := true;
            end;
          end;
          if keys[cb][w].valid | duplicate then
            end_command();
          else
            command.word.generation := installs;
            command.word.version := 0;
            command.word.credits := 0;
            command.step := CONTEXT_WRITE;
          end;
        case REMOVE:
          command.step := KEY_WRITE;
        case READ:
          command.step := CONTEXT_READ;
        end;
      end;
    case CONTEXT_READ:
      if !probe_read & !bank_busy[w] then
        bank_busy[w] := true;
        word := read_word(cb, w);
        if command.opcode = READ then
          if keys[cb][w].valid &
             (word.generation != keys[cb][w].generation |
              word.version != before[cb][w].version |
              word.credits != before[cb][w].credits) then
            error "read returns a context that is not the latest one";
          end;
          end_command();
        else
          command.word := word;
          command.step := HELD;
        end;
      end;
    case HELD:
      -- credit return: add in a cycle without a result, write through the pending register
      if !result_loaded & !(pending.valid & !drained) then
        next_pending.valid := true;
        next_pending.bucket := cb;
        next_pending.way := w;
        next_pending.word := command.word;
        next_pending.word.credits := 1 - command.word.credits;
        if command.word.version != expected[cb][w].version |
           command.word.credits != expected[cb][w].credits then
          error "credit return adds to a context that is not the latest one";
        end;
        expected[cb][w].credits := next_pending.word.credits;
        end_command();
      end;
    case CONTEXT_WRITE:
      if !result_loaded & !(pending.valid & !drained) then
        next_pending.valid := true;
        next_pending.bucket := cb;
        next_pending.way := w;
        next_pending.word := command.word;
        command.step := CONTEXT_DRAIN;
      end;
    case CONTEXT_DRAIN:
      if !pending.valid | drained then
        command.step := KEY_WRITE;
      end;
    case KEY_WRITE:
      if !key_busy & !cmd_hold &
         !(now = PHASE2 & slot_request.bucket = cb) then
        key_busy := true;
        if command.opcode = INSTALL then
          keys[cb][w].valid := true;
          keys[cb][w].tag := command.tag;
          keys[cb][w].generation := installs;
          expected[cb][w].version := 0;
          expected[cb][w].credits := 0;
          returned[cb][w] := 0;
          installs := (installs + 1) % GENERATIONS;
        else
          keys[cb][w].valid := false;
          undefine keys[cb][w].tag;
          undefine keys[cb][w].generation;
          undefine expected[cb][w];
          undefine returned[cb][w];
        end;
        end_command();
      end;
    end;
  end;

  -- pending register for the next cycle
  if next_pending.valid then
    pending := next_pending;
  elsif drained then
    undefine pending;
    pending.valid := false;
  end;

  -- forwarding into every waiting word and a held credit word
  if pending.valid then
    for i := 0 to WAITING_ENTRIES-1 do
      if i < waiting_count & same(waiting[i].bucket, waiting[i].way, pending.bucket, pending.way) then
        waiting[i].word := pending.word;
      end;
    end;
    if command.step = HELD & same(command.bucket, command.way, pending.bucket, pending.way) then
      command.word := pending.word;
    end;
  end;
  for i := 0 to WAITING_ENTRIES-1 do
    if i < waiting_count then
      waiting[i].fresh := false;
    end;
  end;
  if waiting_count > 0 & waiting[0].verdict & !result_loaded then
    if update_wait <= UPDATE_WAIT_LIMIT then
      update_wait := update_wait + 1;
    end;
  else
    update_wait := 0;
  end;

  -- registered hold for the key write of an install or remove
  cmd_hold := command.step != IDLE & held_by_packet(command.bucket, command.way);

  -- sustained rate
  if queue_count > 0 then
    if head_wait < REQUEST_SPACING then
      head_wait := head_wait + 1;
    end;
  else
    head_wait := 0;
    override_seen := false;
  end;

  if since_request < REQUEST_SPACING then
    since_request := since_request + 1;
  end;
  if since_last_beat < FRAME_GAP then
    since_last_beat := since_last_beat + 1;
  end;
end;

-- one entry installed before the first cycle
ruleset first_bucket: bucket_t; first_way: way_t; first_tag: tag_t do
startstate
begin
  for b: bucket_t do
    for w: way_t do
      keys[b][w].valid := false;
      undefine keys[b][w].tag;
      undefine keys[b][w].generation;
      banks[b][w].generation := 0;
      banks[b][w].version := 0;
      banks[b][w].credits := 0;
      undefine expected[b][w];
      undefine returned[b][w];
    end;
  end;
  keys[first_bucket][first_way].valid := true;
  keys[first_bucket][first_way].tag := first_tag;
  keys[first_bucket][first_way].generation := 0;
  expected[first_bucket][first_way].version := 0;
  expected[first_bucket][first_way].credits := 0;
  returned[first_bucket][first_way] := 0;
  installs := 1;

  undefine queue;
  queue_count := 0;
  head_wait := 0;
  override_seen := false;

  phase := NO_SLOT;
  undefine slot_request;
  slot_verdict := false;
  slot_hit := false;
  undefine slot_way;
  undefine slot_generation;
  undefine slot_word;

  undefine waiting;
  waiting_count := 0;
  undefine pending;
  pending.valid := false;
  cmd_hold := false;
  update_wait := 0;

  undefine command;
  command.step := IDLE;
  commands_left := COMMAND_BUDGET;

  since_request := REQUEST_SPACING;
  since_last_beat := FRAME_GAP;
  streaming := false;
  verdict_countdown := 0;
end;
end;

-- environment

function frame_may_start(): boolean;
begin
  return since_request >= REQUEST_SPACING & since_last_beat >= FRAME_GAP & !streaming &
         queue_count < QUEUE_ENTRIES;
end;

ruleset b: bucket_t; t: tag_t; long: boolean do
  rule "cycle with a frame request"
    frame_may_start()
  ==>
  begin
    cycle(true, long, b, t, false);
  end;
end;

ruleset last_beat: boolean do
  rule "cycle"
    last_beat -> streaming
  ==>
  var b: bucket_t;
      t: tag_t;
  begin
    undefine b;
    undefine t;
    cycle(false, false, b, t, last_beat);
  end;
end;

ruleset opcode: opcode_t; b: bucket_t; w: way_t; t: tag_t do
  rule "command taken by the core"
    command.step = IDLE & commands_left > 0 &
    (opcode = INSTALL | !keys[b][w].valid | t = keys[b][w].tag) &
    (opcode != CREDIT | keys[b][w].valid)
  ==>
  begin
    command.opcode := opcode;
    command.bucket := b;
    command.way := w;
    if opcode = INSTALL then
      command.tag := t;
    end;
    command.slots_waited := 0;
    command.slots_taken := 0;
    if opcode = CREDIT then
      returned[b][w] := 1 - returned[b][w];
      command.step := CONTEXT_READ;
    else
      command.step := KEY_READ;
    end;
    commands_left := commands_left - 1;
  end;
end;

-- properties

invariant "one entry per key"
  forall b: bucket_t do forall x: way_t do forall y: way_t do
    (x != y & keys[b][x].valid & keys[b][y].valid) -> keys[b][x].tag != keys[b][y].tag
  endforall endforall endforall;

invariant "every context is its latest value once nothing is in flight"
  (command.step = IDLE & waiting_count = 0 & !pending.valid) ->
    forall b: bucket_t do forall w: way_t do
      keys[b][w].valid ->
        (banks[b][w].generation = keys[b][w].generation &
         banks[b][w].version = expected[b][w].version &
         banks[b][w].credits = returned[b][w])
    endforall endforall;

invariant "one request per four cycles when no command takes a slot"
  !override_seen -> (head_wait < REQUEST_SPACING & queue_count <= 1);

invariant "a result waits at most three cycles for the pending write"
  update_wait <= UPDATE_WAIT_LIMIT;

invariant "no command waits for ever"
  command.step != IDLE -> command.slots_taken < STARVATION_SLOTS;
