-- Barrier and epoch protocol of kogel_xbr at message level

-- Boards 0 and 1 are in the barrier mask and receive on outputs 0 and 1.
-- Board 2 is outside the mask and keeps streaming. A bundle moves as one
-- message here, and its flits are in the queue pipeline model. The core
-- clock is one rule that moves every core unit by one cycle, while board,
-- transmit and synchronizer events interleave freely.

const
  MASKED: 2;
  INPUTS: 3;
  OUTSIDE: 2;
  OUTPUTS: 2;
  CLASSES: 2;
  SLOTS: 2;
  DEPTH: 2;
  RELEASE_LATENCY: 1;

type
  input_t: 0 .. INPUTS - 1;
  grant_t: 0 .. INPUTS;
  board_t: 0 .. MASKED - 1;
  output_t: 0 .. OUTPUTS - 1;
  class_t: 0 .. CLASSES - 1;
  slot_t: 0 .. SLOTS - 1;
  stored_t: 0 .. SLOTS;
  pointer_t: 0 .. 2 * SLOTS - 1;
  epoch_t: 0 .. 1;
  position_t: 0 .. DEPTH - 1;
  count_t: 0 .. DEPTH;
  latency_t: 0 .. RELEASE_LATENCY;
  kind_t: enum { BUNDLE, BARRIER };

  tag_t: record
    source: input_t;
    epoch: epoch_t;
  end;

  item_t: record
    kind: kind_t;
    tag: tag_t;
    output: output_t;
    class: class_t;
  end;

  input_state_t: record
    items: array [position_t] of item_t;
    count: count_t;
    held: boolean;
  end;

  crossbar_t: record
    valid: boolean;
    tag: tag_t;
    class: class_t;
  end;

  -- Pointers are kept relative to the read pointer, oldest bundle first,
  -- so that rotations of the same queue are one state. The boundary is the
  -- distance from the read pointer modulo the pointer range, as the
  -- hardware compares it.
  queue_t: record
    memory: array [class_t] of array [slot_t] of tag_t;
    stored: array [class_t] of stored_t;
    visible: array [class_t] of stored_t;
    boundary: array [class_t] of pointer_t;
    request: boolean;
    acknowledge_seen: boolean;
    request_seen: boolean;
    acknowledge: boolean;
    barriers: epoch_t;
    before_boundary: array [class_t] of array [slot_t] of boolean;
  end;

  board_state_t: record
    waiting: boolean;
    epoch: epoch_t;
    sent: boolean;
  end;

  flight_t: record
    valid: boolean;
    output: output_t;
    class: class_t;
  end;

var
  inputs: array [input_t] of input_state_t;
  crossbar: array [output_t] of crossbar_t;
  queues: array [output_t] of queue_t;
  holding: boolean;
  countdown: latency_t;
  boards: array [board_t] of board_state_t;
  flight: array [input_t] of array [epoch_t] of flight_t;

-- input heads

function masked(i: input_t): boolean;
begin
  return i < MASKED;
end;

function head_is(i: input_t; k: kind_t): boolean;
begin
  return inputs[i].count > 0 & inputs[i].items[0].kind = k;
end;

procedure push(i: input_t; item: item_t);
begin
  assert inputs[i].count < DEPTH "input buffer overflow";
  inputs[i].items[inputs[i].count] := item;
  inputs[i].count := inputs[i].count + 1;
end;

procedure pop(i: input_t);
begin
  for k: position_t do
    if k + 1 < inputs[i].count then
      inputs[i].items[k] := inputs[i].items[k + 1];
    endif;
  endfor;
  undefine inputs[i].items[inputs[i].count - 1];
  inputs[i].count := inputs[i].count - 1;
end;

-- arbitration

-- The credit counts every granted bundle against the read pointer. The
-- read pointer's synchronizer is in the queue pipeline model.
function has_credit(o: output_t; c: class_t): boolean;
var
  used: 0 .. SLOTS + 1;
begin
  used := queues[o].stored[c];
  if crossbar[o].valid then
    if crossbar[o].class = c then
      used := used + 1;
    endif;
  endif;
  return used < SLOTS;
end;

function candidate(i: input_t; o: output_t): boolean;
begin
  return head_is(i, BUNDLE)
       & !inputs[i].held
       & inputs[i].items[0].output = o
       & has_credit(o, inputs[i].items[0].class);
end;

-- Grants are chosen freely among the legal ones, which covers every
-- round-robin pointer position without keeping the pointers in the state.
function grant_legal(o: output_t; g: grant_t): boolean;
var
  found: boolean;
  best: class_t;
begin
  found := false;
  for i: input_t do
    if candidate(i, o) then
      if !found | inputs[i].items[0].class < best then
        found := true;
        best := inputs[i].items[0].class;
      endif;
    endif;
  endfor;

  if !found then
    return g = INPUTS;
  endif;
  return g < INPUTS & candidate(g, o) & inputs[g].items[0].class = best;
end;

-- barrier control

function output_sent(o: output_t): boolean;
begin
  return !queues[o].request & !queues[o].acknowledge_seen;
end;

function release_ready(): boolean;
begin
  return !holding
       & (forall i: input_t do !masked(i) | head_is(i, BARRIER) endforall)
       & (forall o: output_t do output_sent(o) endforall);
end;

procedure record_boundary();
begin
  holding := false;
  undefine countdown;
  for i: input_t do
    inputs[i].held := false;
  endfor;

  for o: output_t do
    assert output_sent(o) "boundary recorded while the previous one is open";
    queues[o].request := true;
    for c: class_t do
      queues[o].boundary[c] := queues[o].stored[c];
      for s: slot_t do
        queues[o].before_boundary[c][s] := s < queues[o].stored[c];
      endfor;
    endfor;
  endfor;
end;

-- core clock

ruleset g0: grant_t; g1: grant_t do
  rule "core clock edge"
    grant_legal(0, g0)
  & grant_legal(1, g1)
  ==>
  var
    grants: array [output_t] of grant_t;
    g: input_t;
    c: class_t;
  begin
    grants[0] := g0;
    grants[1] := g1;

    -- barrier control, sampling the published pointers before this edge
    for i: input_t do
      if !masked(i) & head_is(i, BARRIER) then
        pop(i);
      endif;
    endfor;

    if holding then
      if countdown > 1 then
        countdown := countdown - 1;
      else
        record_boundary();
      endif;
    elsif release_ready() then
      for i: input_t do
        if masked(i) then
          pop(i);
        endif;
      endfor;
      if RELEASE_LATENCY = 0 then
        record_boundary();
      else
        holding := true;
        countdown := RELEASE_LATENCY;
        for i: input_t do
          if masked(i) then
            inputs[i].held := true;
          endif;
        endfor;
      endif;
    endif;

    -- queue write side
    for o: output_t do
      if crossbar[o].valid then
        c := crossbar[o].class;
        assert queues[o].stored[c] < SLOTS "bundle slot written while it holds another bundle";
        queues[o].memory[c][queues[o].stored[c]] := crossbar[o].tag;
        queues[o].stored[c] := queues[o].stored[c] + 1;
      endif;
    endfor;

    -- crossbar registers, credits and head advance
    for o: output_t do
      if grants[o] < INPUTS then
        g := grants[o];
        c := inputs[g].items[0].class;
        crossbar[o].valid := true;
        crossbar[o].class := c;
        crossbar[o].tag := inputs[g].items[0].tag;
        pop(g);
      else
        crossbar[o].valid := false;
        undefine crossbar[o].class;
        undefine crossbar[o].tag;
      endif;
    endfor;
  endrule;
endruleset;

-- boards

-- Board 1 and the outside board send to output 0 only, so that output 0
-- sees all three inputs collide while output 1 carries board 0's traffic
-- to a board other than its own.
function routed(i: input_t; o: output_t): boolean;
begin
  return i = 0 | o = 0;
end;

procedure send_bundle(i: input_t; e: epoch_t; o: output_t; c: class_t);
var
  item: item_t;
begin
  item.kind := BUNDLE;
  item.tag.source := i;
  item.tag.epoch := e;
  item.output := o;
  item.class := c;
  push(i, item);
  flight[i][e].valid := true;
  flight[i][e].output := o;
  flight[i][e].class := c;
end;

procedure send_barrier(i: input_t);
var
  item: item_t;
begin
  item.kind := BARRIER;
  undefine item.tag;
  undefine item.output;
  undefine item.class;
  push(i, item);
end;

ruleset b: board_t; o: output_t; c: class_t do
  rule "masked board sends a bundle"
    routed(b, o)
  & !boards[b].waiting
  & !boards[b].sent
  & inputs[b].count < DEPTH
  ==>
  begin
    send_bundle(b, boards[b].epoch, o, c);
    boards[b].sent := true;
  endrule;
endruleset;

ruleset b: board_t do
  rule "masked board sends its barrier"
    !boards[b].waiting & inputs[b].count < DEPTH
  ==>
  begin
    send_barrier(b);
    boards[b].waiting := true;
  endrule;
endruleset;

ruleset o: output_t; c: class_t do
  rule "outside board sends a bundle"
    routed(OUTSIDE, o)
  & !flight[OUTSIDE][0].valid
  & inputs[OUTSIDE].count < DEPTH
  ==>
  begin
    send_bundle(OUTSIDE, 0, o, c);
  endrule;
endruleset;

rule "outside board sends a barrier"
  inputs[OUTSIDE].count < DEPTH
==>
begin
  send_barrier(OUTSIDE);
endrule;

-- transmit side

-- While a boundary is open the port side is shown the boundary, not the
-- published pointer. Without this cap a bundle published at the record edge
-- can reach the transmit port ahead of the request, and the read pointer
-- then passes a boundary that the port has not yet seen.
function exposed(o: output_t; c: class_t): stored_t;
begin
  if queues[o].request then
    return queues[o].boundary[c];
  endif;
  return queues[o].stored[c];
end;

function boundary_pending(o: output_t): boolean;
begin
  return queues[o].request_seen & !queues[o].acknowledge;
end;

function eligible(o: output_t; c: class_t): boolean;
begin
  return queues[o].visible[c] > 0
       & (!boundary_pending(o) | queues[o].boundary[c] != 0);
end;

procedure deliver(o: output_t; c: class_t; tag: tag_t);
begin
  alias f: flight[tag.source][tag.epoch] do
    assert f.valid "bundle sent twice";
    assert f.output = o & f.class = c "bundle in the wrong queue";
    if masked(tag.source) then
      assert tag.epoch = queues[o].barriers "bundle on the wrong side of a barrier";
    endif;
    f.valid := false;
    undefine f.output;
    undefine f.class;
  endalias;
end;

ruleset o: output_t; c: class_t do
  rule "transmit sends a bundle"
    eligible(o, c)
  & (forall e: class_t do e >= c | !eligible(o, e) endforall)
  ==>
  begin
    alias q: queues[o] do
      if boundary_pending(o) then
        assert q.before_boundary[c][0] "bundle after the boundary sent before the barrier";
      endif;
      deliver(o, c, q.memory[c][0]);

      for s: slot_t do
        if s + 1 < q.stored[c] then
          q.memory[c][s] := q.memory[c][s + 1];
          q.before_boundary[c][s] := q.before_boundary[c][s + 1];
        endif;
      endfor;
      undefine q.memory[c][q.stored[c] - 1];
      q.before_boundary[c][q.stored[c] - 1] := false;
      q.stored[c] := q.stored[c] - 1;
      q.visible[c] := q.visible[c] - 1;
      if !isundefined(q.boundary[c]) then
        q.boundary[c] := (q.boundary[c] + 2 * SLOTS - 1) % (2 * SLOTS);
      endif;
    endalias;
  endrule;

  rule "write pointer synchronizer"
    queues[o].visible[c] != exposed(o, c)
  ==>
  begin
    queues[o].visible[c] := queues[o].visible[c] + 1;
  endrule;
endruleset;

ruleset o: output_t do
  rule "transmit sends the barrier"
    boundary_pending(o)
  & (forall c: class_t do queues[o].boundary[c] = 0 endforall)
  ==>
  begin
    assert (forall c: class_t do forall s: slot_t do !queues[o].before_boundary[c][s] endforall endforall)
           "barrier sent ahead of a bundle before the boundary";
    queues[o].barriers := 1 - queues[o].barriers;
    queues[o].acknowledge := true;

    -- output o returns the barrier to board o
    if o < MASKED then
      if !boards[o].waiting then
        error "board received a barrier it did not wait for";
      endif;
      boards[o].waiting := false;
      boards[o].epoch := 1 - boards[o].epoch;
      boards[o].sent := false;
      assert !flight[o][boards[o].epoch].valid "bundle of an earlier epoch still in flight";
    endif;
  endrule;

  rule "request synchronizer"
    queues[o].request_seen != queues[o].request
  ==>
  begin
    queues[o].request_seen := queues[o].request;
  endrule;

  rule "acknowledge falls"
    queues[o].acknowledge & !queues[o].request_seen
  ==>
  begin
    queues[o].acknowledge := false;
  endrule;

  rule "acknowledge synchronizer"
    queues[o].acknowledge_seen != queues[o].acknowledge
  ==>
  begin
    queues[o].acknowledge_seen := queues[o].acknowledge;
  endrule;

  rule "request falls"
    queues[o].request & queues[o].acknowledge_seen
  ==>
  begin
    queues[o].request := false;
    undefine queues[o].boundary;
  endrule;
endruleset;

-- reset state

startstate "reset"
begin
  for i: input_t do
    undefine inputs[i].items;
    inputs[i].count := 0;
    inputs[i].held := false;
    for e: epoch_t do
      flight[i][e].valid := false;
      undefine flight[i][e].output;
      undefine flight[i][e].class;
    endfor;
  endfor;

  for o: output_t do
    crossbar[o].valid := false;
    undefine crossbar[o].tag;
    undefine crossbar[o].class;
    undefine queues[o].memory;
    undefine queues[o].boundary;
    for c: class_t do
      for s: slot_t do
        queues[o].before_boundary[c][s] := false;
      endfor;
      queues[o].stored[c] := 0;
      queues[o].visible[c] := 0;
    endfor;
    queues[o].request := false;
    queues[o].acknowledge_seen := false;
    queues[o].request_seen := false;
    queues[o].acknowledge := false;
    queues[o].barriers := 0;
  endfor;

  holding := false;
  undefine countdown;

  for b: board_t do
    boards[b].waiting := false;
    boards[b].epoch := 0;
    boards[b].sent := false;
  endfor;
endstartstate;

-- progress

liveness "every barrier comes back"
  (forall b: board_t do !boards[b].waiting endforall)
& (forall o: output_t do output_sent(o) endforall);
