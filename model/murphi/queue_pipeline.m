-- One kogel_xbr deadline queue, core and port clock edges

-- The core side takes the crossbar register, writes the SRAM and publishes
-- each class's bundle pointer on the last flit. The port side picks the
-- earliest class that holds a whole bundle before the epoch boundary and
-- reads it in four port cycles. Pointers, reset states and the boundary
-- handshake cross through two-flop synchronizers clocked by the receiving
-- side, and the first stage of a synchronizer may settle to the old value
-- for one edge. Either clock may take at most two edges between two edges
-- of the other, and each reset is a level that changes at its own clock
-- edge.

const
  CLASSES: 2;
  SLOTS: 1;
  FLITS: 4;
  RUN: 2;

type
  class_t: 0 .. CLASSES - 1;
  slot_t: 0 .. SLOTS - 1;
  flit_t: 0 .. FLITS - 1;
  count_t: 0 .. FLITS;
  pointer_t: 0 .. 2 * SLOTS - 1;
  pointers_t: array [class_t] of pointer_t;
  action_t: enum { IDLE, HEADER, PAYLOAD, ABORT };
  slot_state_t: enum { EMPTY, WRITING, FULL, READING };
  run_t: 0 .. RUN;
  late_t: enum { ON_TIME, POINTER_LATE, CONTROL_LATE };

  core_t: record
    reset: boolean;
    port_reset_sync: array [0 .. 1] of boolean;
    port_reset_held: array [0 .. 1] of boolean;
    echo_sync: array [0 .. 1] of boolean;

    crossbar_valid: boolean;
    crossbar_class: class_t;
    crossbar_flit: flit_t;
    crossbar_abort: boolean;
    locked: boolean;
    locked_class: class_t;
    next_flit: flit_t;

    granted: pointers_t;
    published: pointers_t;
    exposed: pointers_t;
    read_sync: array [0 .. 1] of pointers_t;

    boundary: pointers_t;
    request: boolean;
    acknowledge_sync: array [0 .. 1] of boolean;
    zero_armed: boolean;
    follow_armed: boolean;
  end;

  port_t: record
    reset: boolean;
    core_reset_sync: array [0 .. 1] of boolean;
    core_reset_held: array [0 .. 1] of boolean;
    echo_sync: array [0 .. 1] of boolean;

    write_sync: array [0 .. 1] of pointers_t;
    read: pointers_t;

    request_sync: array [0 .. 1] of boolean;
    acknowledge: boolean;

    busy: boolean;
    busy_class: class_t;
    busy_flit: flit_t;
  end;

  -- checker view of each SRAM bundle slot
  slot_check_t: record
    state: slot_state_t;
    written: count_t;
    before_boundary: boolean;
    orphan: boolean;
  end;

var
  core: core_t;
  port: port_t;
  core_run: run_t;
  port_run: run_t;
  core_late: boolean;
  port_late: boolean;
  slots: array [class_t] of array [slot_t] of slot_check_t;

-- pointer helpers

function next_pointer(p: pointer_t): pointer_t;
begin
  return (p + 1) % (2 * SLOTS);
end;

function pointer_slot(p: pointer_t): slot_t;
begin
  return p % SLOTS;
end;

function occupancy(head: pointer_t; tail: pointer_t): pointer_t;
begin
  return (head + 2 * SLOTS - tail) % (2 * SLOTS);
end;

-- checker

procedure empty_slot(c: class_t; s: slot_t);
begin
  slots[c][s].state := EMPTY;
  slots[c][s].written := 0;
  slots[c][s].before_boundary := false;
  slots[c][s].orphan := false;
end;

-- Bundles that a side gives up by taking the other side's pointer
procedure discard(c: class_t; from: pointer_t; upto: pointer_t);
var
  p: pointer_t;
begin
  p := from;
  while p != upto do
    assert slots[c][pointer_slot(p)].state != WRITING & slots[c][pointer_slot(p)].state != READING
           "pointer taken over a slot in use";
    empty_slot(c, pointer_slot(p));
    p := next_pointer(p);
  endwhile;
end;

procedure discard_unread();
begin
  for c: class_t do
    for s: slot_t do
      if slots[c][s].state = READING then
        slots[c][s].orphan := true;
      else
        empty_slot(c, s);
      endif;
    endfor;
  endfor;
end;

-- modes of each side

-- A side keeps treating the other as in reset for two edges after its
-- synchronizer shows the release. The pointer taken in the last of them
-- left the other side after its release, even if one synchronizer stage
-- settled late, so it already holds the zeroed value.
function core_sees_port_reset(): boolean;
begin
  return core.port_reset_sync[1] | core.port_reset_held[0] | core.port_reset_held[1];
end;

function port_sees_core_reset(): boolean;
begin
  return port.core_reset_sync[1] | port.core_reset_held[0] | port.core_reset_held[1];
end;

-- A side out of reset waits until the other side has seen it leave.
function core_active(): boolean;
begin
  return !core.reset & !core_sees_port_reset() & !core.echo_sync[1];
end;

function port_active(): boolean;
begin
  return !port.reset & !port_sees_core_reset() & !port.echo_sync[1];
end;

-- core side

function has_credit(c: class_t): boolean;
begin
  return occupancy(core.granted[c], core.read_sync[1][c]) < SLOTS;
end;

function output_sent(): boolean;
begin
  return !core.request & !core.acknowledge_sync[1];
end;

function action_legal(a: action_t; c: class_t): boolean;
begin
  switch a
  case IDLE:
    return c = 0;
  case HEADER:
    return core_active() & !core.locked & has_credit(c);
  case PAYLOAD, ABORT:
    return core_active() & core.locked & c = 0;
  endswitch;
end;

procedure drop_open_bundle();
var
  s: slot_t;
begin
  if core.locked then
    s := pointer_slot(core.published[core.locked_class]);
    if slots[core.locked_class][s].state = WRITING then
      empty_slot(core.locked_class, s);
    endif;
  endif;
  if core.crossbar_valid & core.crossbar_flit > 0 then
    s := pointer_slot(core.published[core.crossbar_class]);
    if slots[core.crossbar_class][s].state = WRITING then
      empty_slot(core.crossbar_class, s);
    endif;
  endif;
  core.locked := false;
  undefine core.locked_class;
  core.next_flit := 0;
  core.crossbar_valid := false;
  undefine core.crossbar_class;
  undefine core.crossbar_flit;
  undefine core.crossbar_abort;
end;

procedure write_queue();
var
  c: class_t;
  s: slot_t;
begin
  if core.crossbar_valid then
    c := core.crossbar_class;
    s := pointer_slot(core.published[c]);
    if core.crossbar_abort then
      if slots[c][s].state = WRITING then
        empty_slot(c, s);
      endif;
    else
      if core.crossbar_flit = 0 then
        assert slots[c][s].state = EMPTY "bundle slot written while it holds another bundle";
        slots[c][s].state := WRITING;
      else
        assert slots[c][s].state = WRITING & slots[c][s].written = core.crossbar_flit
               "bundle slot written out of order";
      endif;
      slots[c][s].written := core.crossbar_flit + 1;
      if core.crossbar_flit = FLITS - 1 then
        slots[c][s].state := FULL;
        core.published[c] := next_pointer(core.published[c]);
      endif;
    endif;
  endif;
end;

procedure record_boundary();
begin
  core.request := true;
  for c: class_t do
    core.boundary[c] := core.published[c];
    for s: slot_t do
      if slots[c][s].state = FULL | slots[c][s].state = READING then
        slots[c][s].before_boundary := true;
      endif;
    endfor;
  endfor;
end;

-- The port-facing pointer moves one step per edge, because a Gray code
-- changes one bit per step only. While a boundary is open it stops at the
-- boundary.
procedure step_exposed();
var
  target: pointer_t;
begin
  for c: class_t do
    if core.request then
      target := core.boundary[c];
    else
      target := core.published[c];
    endif;
    if core.exposed[c] != target then
      core.exposed[c] := next_pointer(core.exposed[c]);
    endif;
  endfor;
end;

procedure grant(a: action_t; c: class_t);
begin
  switch a
  case IDLE:
    core.crossbar_valid := false;
    undefine core.crossbar_class;
    undefine core.crossbar_flit;
    undefine core.crossbar_abort;
  case HEADER:
    core.crossbar_valid := true;
    core.crossbar_class := c;
    core.crossbar_flit := 0;
    core.crossbar_abort := false;
    core.granted[c] := next_pointer(core.granted[c]);
    core.locked := true;
    core.locked_class := c;
    core.next_flit := 1;
  case PAYLOAD:
    core.crossbar_valid := true;
    core.crossbar_class := core.locked_class;
    core.crossbar_flit := core.next_flit;
    core.crossbar_abort := false;
    if core.next_flit = FLITS - 1 then
      core.locked := false;
      undefine core.locked_class;
      core.next_flit := 0;
    else
      core.next_flit := core.next_flit + 1;
    endif;
  case ABORT:
    core.crossbar_valid := true;
    core.crossbar_class := core.locked_class;
    core.crossbar_flit := core.next_flit;
    core.crossbar_abort := true;
    core.granted[core.locked_class] := (core.granted[core.locked_class] + 2 * SLOTS - 1) % (2 * SLOTS);
    core.locked := false;
    undefine core.locked_class;
    core.next_flit := 0;
  endswitch;
end;

ruleset a: action_t; c: class_t; record_now: boolean; late: late_t do
  rule "core clock edge"
    core_run < RUN
  & (late = ON_TIME | !core_late)
  & action_legal(a, c)
  & (!record_now | core_active() & output_sent())
  ==>
  var
    port_reset_seen: boolean;
    acknowledge_seen: boolean;
  begin
    port_reset_seen := core_sees_port_reset();
    acknowledge_seen := core.acknowledge_sync[1];
    core_run := core_run + 1;
    port_run := 0;
    core_late := late != ON_TIME;

    -- An echo still high from an earlier reset says nothing about this one,
    -- so the pointers are zeroed only on an echo that has been low since the
    -- last release.
    if !core.echo_sync[1] then
      core.zero_armed := true;
    endif;

    if core.reset then
      drop_open_bundle();
      core.request := false;
      core.follow_armed := false;
      if core.echo_sync[1] & core.zero_armed then
        -- the port side has stopped starting bundles, so zero the pointers
        for k: class_t do
          core.published[k] := 0;
          core.exposed[k] := 0;
        endfor;
        discard_unread();
        core.zero_armed := false;
      endif;
      core.granted := core.published;
    elsif core.echo_sync[1] then
      -- leaving reset, wait for the port side to see it
    elsif port_reset_seen then
      -- A port reset that began while the core side was running froze the
      -- read pointer, so take it and empty the queue. If the core side was
      -- itself in reset, the port side follows the zeroed pointer instead.
      drop_open_bundle();
      core.request := false;
      if core.follow_armed then
        for k: class_t do
          discard(k, core.read_sync[1][k], core.published[k]);
          core.published[k] := core.read_sync[1][k];
          core.exposed[k] := core.read_sync[1][k];
        endfor;
      endif;
      core.granted := core.published;
    else
      core.follow_armed := true;
      if record_now then
        record_boundary();
      elsif core.request & acknowledge_seen then
        core.request := false;
      endif;
      write_queue();
      step_exposed();
      grant(a, c);
    endif;

    -- synchronizers into the core domain, where a first stage that
    -- samples a changing input may settle to the old value
    core.port_reset_held[1] := core.port_reset_held[0];
    core.port_reset_held[0] := core.port_reset_sync[1];
    core.port_reset_sync[1] := core.port_reset_sync[0];
    core.echo_sync[1] := core.echo_sync[0];
    core.acknowledge_sync[1] := core.acknowledge_sync[0];
    if late != CONTROL_LATE then
      core.port_reset_sync[0] := port.reset;
      core.echo_sync[0] := port_sees_core_reset();
      core.acknowledge_sync[0] := port.acknowledge;
    endif;
    core.read_sync[1] := core.read_sync[0];
    if late != POINTER_LATE then
      core.read_sync[0] := port.read;
    endif;
  endrule;
endruleset;

-- port side

function boundary_pending(): boolean;
begin
  return port.request_sync[1] & !port.acknowledge;
end;

function eligible(c: class_t): boolean;
begin
  return port.read[c] != port.write_sync[1][c]
       & (!boundary_pending() | port.read[c] != core.boundary[c]);
end;

procedure read_flit(c: class_t; k: flit_t);
var
  s: slot_t;
begin
  s := pointer_slot(port.read[c]);
  if k = 0 then
    assert slots[c][s].state = FULL "bundle read before it is complete";
    if boundary_pending() then
      assert slots[c][s].before_boundary "bundle after the boundary sent before the barrier";
    endif;
    slots[c][s].state := READING;
  else
    assert slots[c][s].state = READING & slots[c][s].written = FLITS "bundle changed while it is read";
  endif;

  if k = FLITS - 1 then
    empty_slot(c, s);
    port.read[c] := next_pointer(port.read[c]);
    port.busy := false;
    undefine port.busy_class;
    undefine port.busy_flit;
  else
    port.busy := true;
    port.busy_class := c;
    port.busy_flit := k + 1;
  endif;
end;

procedure transmit();
var
  chosen: boolean;
begin
  if port.busy then
    read_flit(port.busy_class, port.busy_flit);
    return;
  endif;

  chosen := false;
  for c: class_t do
    if !chosen & eligible(c) then
      chosen := true;
      read_flit(c, 0);
    endif;
  endfor;

  if !chosen & boundary_pending()
   & (forall c: class_t do port.read[c] = core.boundary[c] endforall) then
    assert (forall c: class_t do forall s: slot_t do !slots[c][s].before_boundary endforall endforall)
           "barrier sent ahead of a bundle before the boundary";
    port.acknowledge := true;
  endif;
end;

ruleset late: late_t do
rule "port clock edge"
  port_run < RUN
& (late = ON_TIME | !port_late)
==>
var
  core_reset_seen: boolean;
begin
  core_reset_seen := port_sees_core_reset();
  port_run := port_run + 1;
  core_run := 0;
  port_late := late != ON_TIME;

  if core_reset_seen then
    -- finish the bundle in progress, then follow the write pointer
    port.acknowledge := false;
    if port.busy then
      read_flit(port.busy_class, port.busy_flit);
    else
      for k: class_t do
        discard(k, port.read[k], port.write_sync[1][k]);
        port.read[k] := port.write_sync[1][k];
      endfor;
    endif;
  elsif port.reset then
    port.acknowledge := false;
  elsif port.echo_sync[1] then
    -- leaving reset, wait for the core side to see it
  else
    transmit();
    if port.acknowledge & !port.request_sync[1] then
      port.acknowledge := false;
    endif;
  endif;

  -- synchronizers into the port domain
  port.core_reset_held[1] := port.core_reset_held[0];
  port.core_reset_held[0] := port.core_reset_sync[1];
  port.core_reset_sync[1] := port.core_reset_sync[0];
  port.echo_sync[1] := port.echo_sync[0];
  port.request_sync[1] := port.request_sync[0];
  if late != CONTROL_LATE then
    port.core_reset_sync[0] := core.reset;
    port.echo_sync[0] := core_sees_port_reset();
    port.request_sync[0] := core.request;
  endif;
  port.write_sync[1] := port.write_sync[0];
  if late != POINTER_LATE then
    port.write_sync[0] := core.exposed;
  endif;
endrule;
endruleset;

-- resets

-- A reset is released only once every stage on the way to the other side
-- and back holds it, so that no stage still carries a release from before.
-- This is what the minimum reset length guarantees.
rule "core reset asserted"
  !core.reset
==>
begin
  core.reset := true;
endrule;

rule "core reset released"
  core.reset
& port.core_reset_sync[0] & port.core_reset_sync[1]
& port.core_reset_held[0] & port.core_reset_held[1]
& core.echo_sync[0] & core.echo_sync[1]
==>
begin
  core.reset := false;
  core.zero_armed := false;
endrule;

-- A bundle cut by the reset is read again from its header, unless the
-- core side has given it up meanwhile.
rule "port reset asserted"
  !port.reset
==>
var
  s: slot_t;
begin
  port.reset := true;
  if port.busy then
    s := pointer_slot(port.read[port.busy_class]);
    if slots[port.busy_class][s].orphan then
      empty_slot(port.busy_class, s);
    else
      slots[port.busy_class][s].state := FULL;
    endif;
    port.busy := false;
    undefine port.busy_class;
    undefine port.busy_flit;
  endif;
endrule;

rule "port reset released"
  port.reset
& core.port_reset_sync[0] & core.port_reset_sync[1]
& core.port_reset_held[0] & core.port_reset_held[1]
& port.echo_sync[0] & port.echo_sync[1]
==>
begin
  port.reset := false;
endrule;

-- power-up state, both sides in reset

startstate "power up"
begin
  core_run := 0;
  port_run := 0;
  core_late := false;
  port_late := false;
  core.reset := true;
  port.reset := true;
  for k: 0 .. 1 do
    core.port_reset_held[k] := true;
    port.core_reset_held[k] := true;
  endfor;
  for k: 0 .. 1 do
    core.port_reset_sync[k] := true;
    core.echo_sync[k] := true;
    core.acknowledge_sync[k] := false;
    port.core_reset_sync[k] := true;
    port.echo_sync[k] := true;
    port.request_sync[k] := false;
    for c: class_t do
      core.read_sync[k][c] := 0;
      port.write_sync[k][c] := 0;
    endfor;
  endfor;

  core.crossbar_valid := false;
  undefine core.crossbar_class;
  undefine core.crossbar_flit;
  undefine core.crossbar_abort;
  core.locked := false;
  undefine core.locked_class;
  core.next_flit := 0;
  core.request := false;
  core.zero_armed := false;
  core.follow_armed := false;
  port.acknowledge := false;
  port.busy := false;
  undefine port.busy_class;
  undefine port.busy_flit;

  for c: class_t do
    core.granted[c] := 0;
    core.published[c] := 0;
    core.exposed[c] := 0;
    core.boundary[c] := 0;
    port.read[c] := 0;
    for s: slot_t do
      empty_slot(c, s);
    endfor;
  endfor;
endstartstate;

-- progress

liveness "queue drains and the handshake returns to idle"
  !core.reset & !port.reset & core_active() & port_active()
& output_sent() & !port.acknowledge
& (forall c: class_t do forall s: slot_t do slots[c][s].state = EMPTY endforall endforall);
