const
  CONTEXTS: 2;
  DATAGRAMS: 3;
  SLOTS: 3;
  RANGES: 1;
  PAGES: 3;
  BYPASS_ENTRIES: 1;
  FRAMES_IN_FLIGHT: 2;

  FRAGMENT_BUDGET: 4;
  BAD_BUDGET: 1;

type
  context_t: scalarset(CONTEXTS);
  datagram_t: scalarset(DATAGRAMS);
  slot_t: 0..SLOTS-1;
  total_t: 0..SLOTS;
  count_t: 0..FRAGMENT_BUDGET;
  page_count_t: 0..PAGES;

  disposition_t: enum { ABSORB, WHOLE, DUPLICATE };

  frame_t: record
    datagram: datagram_t;
    first: slot_t;
    last: slot_t;
    more: boolean;
    good: boolean;
    header_done: boolean;
    disposition: disposition_t;
    context: context_t;
    shadowed: boolean;
  end;

  state_t: enum { FREE, OPEN, COMPLETE, ABORTING };

  reassembly_t: record
    state: state_t;
    datagram: datagram_t;
    claimed: array [slot_t] of boolean;
    total: total_t;
    rejoined: boolean;
    read_out: total_t;
  end;

  bypass_t: record
    valid: boolean;
    datagram: datagram_t;
  end;

var
  frames: array [0..FRAMES_IN_FLIGHT-1] of frame_t;
  frame_count: 0..FRAMES_IN_FLIGHT;
  contexts: array [context_t] of reassembly_t;
  bypass: array [0..BYPASS_ENTRIES-1] of bypass_t;
  done: array [context_t] of boolean;

  sent: array [datagram_t] of array [slot_t] of count_t;
  delivered: array [datagram_t] of array [slot_t] of count_t;
  excused: array [datagram_t] of array [slot_t] of boolean;
  fragments_left: 0..FRAGMENT_BUDGET;
  bad_left: 0..BAD_BUDGET;

-- claims and pages

function free_pages(): page_count_t;
var used: 0..PAGES * 2;
begin
  used := 0;
  for c: context_t do
    for s: slot_t do
      if contexts[c].claimed[s] then
        used := used + 1;
      end;
    end;
  end;
  assert used <= PAGES "buffer pages overcommitted";
  return PAGES - used;
end;

function new_slots(c: context_t; first: slot_t; last: slot_t): page_count_t;
var count: page_count_t;
begin
  count := 0;
  for s := first to last do
    if !contexts[c].claimed[s] then
      count := count + 1;
    end;
  end;
  return count;
end;

function ranges(c: context_t): 0..SLOTS;
var count: 0..SLOTS;
    previous: boolean;
begin
  count := 0;
  previous := false;
  for s: slot_t do
    if contexts[c].claimed[s] & !previous then
      count := count + 1;
    end;
    previous := contexts[c].claimed[s];
  end;
  return count;
end;

function ranges_with(c: context_t; first: slot_t; last: slot_t): 0..SLOTS;
var count: 0..SLOTS;
    inside: boolean;
    previous: boolean;
begin
  count := 0;
  previous := false;
  for s: slot_t do
    inside := contexts[c].claimed[s] | (first <= s & s <= last);
    if inside & !previous then
      count := count + 1;
    end;
    previous := inside;
  end;
  return count;
end;

function claimed_beyond(c: context_t; last: slot_t): boolean;
begin
  return exists s: slot_t do s > last & contexts[c].claimed[s] endexists;
end;

function covers_total(c: context_t): boolean;
begin
  return contexts[c].total != 0 &
         forall s: slot_t do contexts[c].claimed[s] = (s < contexts[c].total) endforall;
end;

function unsettled(c: context_t): boolean;
begin
  return exists i: 0..FRAMES_IN_FLIGHT-1 do
    i < frame_count & frames[i].header_done & frames[i].disposition = ABSORB & frames[i].context = c
  endexists;
end;

function in_bypass(d: datagram_t): boolean;
begin
  return exists i: 0..BYPASS_ENTRIES-1 do bypass[i].valid & bypass[i].datagram = d endexists;
end;

procedure enter_bypass(d: datagram_t);
var i: 0..BYPASS_ENTRIES-1;
begin
  i := BYPASS_ENTRIES-1;
  while i > 0 do
    bypass[i] := bypass[i-1];
    i := i - 1;
  end;
  bypass[0].valid := true;
  bypass[0].datagram := d;
end;

procedure release(c: context_t);
begin
  contexts[c].state := FREE;
  undefine contexts[c].datagram;
  for s: slot_t do
    contexts[c].claimed[s] := false;
  end;
  contexts[c].total := 0;
  contexts[c].rejoined := false;
  contexts[c].read_out := 0;
end;

procedure abort(c: context_t);
begin
  contexts[c].state := ABORTING;
  enter_bypass(contexts[c].datagram);
end;

-- header-time check, against the claims of every fragment absorbed before,
-- settled or not

procedure check_fragment(var f: frame_t);
var matched: boolean;
    c: context_t;
    inside: boolean;
    overlap: boolean;
begin
  f.disposition := WHOLE;
  f.shadowed := false;
  if in_bypass(f.datagram) then
    return;
  end;

  matched := false;
  for candidate: context_t do
    if contexts[candidate].state = OPEN & contexts[candidate].datagram = f.datagram then
      matched := true;
      c := candidate;
    end;
  end;

  if matched then
    inside := true;
    overlap := false;
    for s := f.first to f.last do
      if contexts[c].claimed[s] then
        overlap := true;
      else
        inside := false;
      end;
    end;

    if inside then
      f.disposition := DUPLICATE;
      if f.good then
        for i := 0 to FRAMES_IN_FLIGHT-1 do
          if i < frame_count & frames[i].header_done & frames[i].disposition = ABSORB &
             frames[i].context = c & frames[i].first <= f.last & f.first <= frames[i].last then
            frames[i].shadowed := true;
          end;
        end;
      end;
    elsif overlap then
      abort(c);
    elsif (!f.more & contexts[c].total != 0) |
          (contexts[c].total != 0 & f.last + 1 > contexts[c].total) |
          (!f.more & claimed_beyond(c, f.last)) then
      abort(c);
    elsif ranges_with(c, f.first, f.last) > RANGES then
      abort(c);
    elsif new_slots(c, f.first, f.last) > free_pages() then
      abort(c);
    else
      f.disposition := ABSORB;
      f.context := c;
    end;
  elsif f.last - f.first + 1 <= free_pages() then
    for candidate: context_t do
      if f.disposition = WHOLE & contexts[candidate].state = FREE then
        c := candidate;
        contexts[c].state := OPEN;
        contexts[c].datagram := f.datagram;
        f.disposition := ABSORB;
        f.context := c;
      end;
    end;
  end;

  if f.disposition = ABSORB then
    for s := f.first to f.last do
      contexts[c].claimed[s] := true;
    end;
    if !f.more then
      contexts[c].total := f.last + 1;
    end;
  end;
end;

-- settle, in order, at the verdict

procedure settle(f: frame_t);
var c: context_t;
    d: datagram_t;
begin
  switch f.disposition
  case WHOLE:
    if f.good then
      for s := f.first to f.last do
        delivered[f.datagram][s] := delivered[f.datagram][s] + 1;
      end;
    end;
  case DUPLICATE:
  case ABSORB:
    c := f.context;
    d := f.datagram;
    if contexts[c].state != OPEN & contexts[c].state != ABORTING then
      error "fragment settles in a context that does not expect it";
    end;
    if !f.good then
      -- a good duplicate dropped against this fragment's claim has lost its bytes
      for s := f.first to f.last do
        contexts[c].claimed[s] := false;
        if f.shadowed then
          excused[d][s] := true;
        end;
      end;
      if !f.more & contexts[c].total = f.last + 1 then
        contexts[c].total := 0;
      end;
      -- a split that needs one range too many aborts, and the claims after
      -- the bad fragment are not read out
      if ranges(c) > RANGES then
        for s: slot_t do
          if s > f.last & contexts[c].claimed[s] then
            contexts[c].claimed[s] := false;
            excused[d][s] := true;
          end;
        end;
        if contexts[c].state = OPEN then
          abort(c);
        end;
      end;
    end;
  end;
end;

procedure after_settle(f: frame_t);
var c: context_t;
begin
  if f.disposition = ABSORB then
    c := f.context;
    if contexts[c].state = OPEN & !unsettled(c) then
      if covers_total(c) then
        contexts[c].state := COMPLETE;
      elsif forall s: slot_t do !contexts[c].claimed[s] endforall then
        release(c);
      end;
    end;
  end;
end;

function quiescent(): boolean;
begin
  return frame_count = 0 & forall c: context_t do contexts[c].state = FREE endforall;
end;

startstate
begin
  undefine frames;
  frame_count := 0;
  for c: context_t do
    undefine contexts[c];
    release(c);
    done[c] := false;
  end;
  for i := 0 to BYPASS_ENTRIES-1 do
    bypass[i].valid := false;
    undefine bypass[i].datagram;
  end;
  for d: datagram_t do
    for s: slot_t do
      sent[d][s] := 0;
      delivered[d][s] := 0;
      excused[d][s] := false;
    end;
  end;
  fragments_left := FRAGMENT_BUDGET;
  bad_left := BAD_BUDGET;
end;

-- fragments from the mac

ruleset d: datagram_t; first: slot_t; length: 1..2; more: boolean; good: boolean do
  rule "fragment arrives"
    fragments_left > 0 & frame_count < FRAMES_IN_FLIGHT & (good | bad_left > 0) &
    first + length <= SLOTS & (first > 0 | more)
  ==>
  var f: frame_t;
  begin
    undefine f;
    f.datagram := d;
    f.first := first;
    f.last := first + length - 1;
    f.more := more;
    f.good := good;
    f.header_done := false;
    frames[frame_count] := f;
    frame_count := frame_count + 1;
    fragments_left := fragments_left - 1;
    if good then
      for s := first to first + length - 1 do
        sent[d][s] := sent[d][s] + 1;
      end;
    else
      bad_left := bad_left - 1;
    end;
  end;
end;

rule "header check"
  exists i: 0..FRAMES_IN_FLIGHT-1 do i < frame_count & !frames[i].header_done endexists
==>
var i: 0..FRAMES_IN_FLIGHT;
begin
  i := 0;
  while frames[i].header_done do
    i := i + 1;
  end;
  check_fragment(frames[i]);
  frames[i].header_done := true;
end;

rule "verdict"
  frame_count > 0 & frames[0].header_done
==>
var f: frame_t;
begin
  f := frames[0];
  settle(f);
  for i := 0 to FRAMES_IN_FLIGHT-2 do
    frames[i] := frames[i+1];
  end;
  undefine frames[FRAMES_IN_FLIGHT-1];
  frame_count := frame_count - 1;
  after_settle(f);
end;

-- contexts

ruleset c: context_t do
  rule "datagram rejoins lookup"
    contexts[c].state = COMPLETE & !contexts[c].rejoined
  ==>
  begin
    contexts[c].rejoined := true;
    done[c] := true;
  end;

  rule "datagram done and delivered"
    done[c]
  ==>
  var d: datagram_t;
  begin
    done[c] := false;
    if contexts[c].state != COMPLETE | !contexts[c].rejoined then
      error "datagram done for a context that is not waiting for it";
    end;
    d := contexts[c].datagram;
    for s: slot_t do
      if s < contexts[c].total then
        if !contexts[c].claimed[s] then
          error "datagram delivered with bytes that were never received";
        end;
        delivered[d][s] := delivered[d][s] + 1;
      end;
    end;
    release(c);
  end;

  -- read-out waits until every fragment of the context has settled
  rule "range read out"
    contexts[c].state = ABORTING & !unsettled(c)
  ==>
  var d: datagram_t;
      s: 0..SLOTS;
  begin
    d := contexts[c].datagram;
    s := 0;
    while s < SLOTS & !contexts[c].claimed[s] do
      s := s + 1;
    end;
    if s = SLOTS then
      release(c);
    else
      assert s >= contexts[c].read_out "ranges read out out of order";
      while s < SLOTS & contexts[c].claimed[s] do
        delivered[d][s] := delivered[d][s] + 1;
        contexts[c].claimed[s] := false;
        s := s + 1;
      end;
      contexts[c].read_out := s;
    end;
  end;

  rule "context timeout"
    contexts[c].state = OPEN
  ==>
  begin
    abort(c);
  end;
end;

rule "idle"
  quiescent()
==>
begin
end;

-- properties

invariant "one open context per datagram"
  forall a: context_t do forall b: context_t do
    (a != b & contexts[a].state = OPEN & contexts[b].state = OPEN) ->
      contexts[a].datagram != contexts[b].datagram
  endforall endforall;

invariant "bytes delivered at most as often as sent"
  forall d: datagram_t do forall s: slot_t do
    delivered[d][s] <= sent[d][s]
  endforall endforall;

invariant "every byte sent is delivered once the block is idle"
  quiescent() ->
    forall d: datagram_t do forall s: slot_t do
      (sent[d][s] > 0 & !excused[d][s]) -> delivered[d][s] > 0
    endforall endforall;
