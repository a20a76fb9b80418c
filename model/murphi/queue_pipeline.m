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

-- On a reset of either side the port side follows the core side. The core
-- zeroes its write pointers in its own reset. The port copies the
-- synchronized write pointers while it is in reset or sees the core in
-- reset, and raises a copy flag that the core waits on before it moves.

const
  CLASSES: 2;
  SLOTS: 1;
  FLITS: 4;
  RUN: 2;
  SEEN: 4;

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
  seen_t: 0 .. SEEN;

  core_t: record
    reset: boolean;
    reset_delayed: boolean;
    port_reset_sync: array [0 .. 1] of boolean;
    copy_sync: array [0 .. 1] of boolean;
    copy_high_seen: boolean;
    running: boolean;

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
  end;

  port_t: record
    reset: boolean;
    core_reset_sync: array [0 .. 1] of boolean;
    core_reset_held: array [0 .. 1] of boolean;
    echo_sync: array [0 .. 1] of boolean;
    copy_delayed: boolean;
    copy_flag: boolean;

    write_sync: array [0 .. 1] of pointers_t;
    read: pointers_t;

    request_sync: array [0 .. 1] of boolean;
    taken: boolean;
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
    -- port edges while the core is in reset
  core_reset_seen_edges: seen_t;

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

-- When the core zeroes its pointers, the bundles it held stay in the SRAM
-- until the port side has copied the zeroed pointers. The port may still
-- read one that it started, or starts, before it sees the core reset.
procedure orphan_all();
begin
  for c: class_t do
    for s: slot_t do
      if slots[c][s].state = WRITING then
        empty_slot(c, s);
      elsif slots[c][s].state != EMPTY then
        slots[c][s].orphan := true;
      endif;
    endfor;
  endfor;
end;

-- Bundles that the port gives up by copying the write pointer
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
  for s: slot_t do
    if slots[c][s].orphan then
      assert slots[c][s].state != READING "pointer taken over a slot in use";
      empty_slot(c, s);
    endif;
  endfor;
end;

-- modes of each side

-- The port keeps treating the core as in reset for two edges after its
-- synchronizer shows the release, so its last copy takes a write pointer
-- that left the core after the release even if one stage settled late.
function port_sees_core_reset(): boolean;
begin
  return port.core_reset_sync[1] | port.core_reset_held[0] | port.core_reset_held[1];
end;

function port_follows(): boolean;
begin
  return port.reset | port_sees_core_reset();
end;

function core_active(): boolean;
begin
  return !core.reset & core.running & !core.port_reset_sync[1] & !core.copy_sync[1];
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
  return core.request = core.acknowledge_sync[1];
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
  core.request := !core.request;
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
    if output_sent() then
      target := core.published[c];
    else
      target := core.boundary[c];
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
    active: boolean;
    copy_seen: boolean;
  begin
    active := core_active();
    copy_seen := core.copy_sync[1];
    core_run := core_run + 1;
    port_run := 0;
    core_late := late != ON_TIME;

    if core.reset then
      -- Zero from the second reset edge on, so the reset reaches the port
      -- no later than the pointer jump.
      drop_open_bundle();
      if core.reset_delayed then
        for k: class_t do
          core.published[k] := 0;
          core.exposed[k] := 0;
        endfor;
        core.request := false;
        orphan_all();
      endif;
      core.granted := core.published;
      core.running := false;
      core.copy_high_seen := copy_seen;
    else
      -- exit wait, the copy flag must have risen and fallen
      if !core.running then
        if copy_seen then
          core.copy_high_seen := true;
        elsif core.copy_high_seen then
          core.running := true;
        endif;
      endif;

      -- the boundary is read only while a request is open
      if output_sent() then
        undefine core.boundary;
      endif;

      if active then
        if record_now then
          record_boundary();
        endif;
        write_queue();
        step_exposed();
        grant(a, c);
      else
        -- the crossbar writes into a queue that discards them
        drop_open_bundle();
        core.granted := core.published;
      endif;
    endif;
    core.reset_delayed := core.reset;

    -- synchronizers into the core domain, where a first stage that
    -- samples a changing input may settle to the old value
    core.port_reset_sync[1] := core.port_reset_sync[0];
    core.copy_sync[1] := core.copy_sync[0];
    core.acknowledge_sync[1] := core.acknowledge_sync[0];
    if late != CONTROL_LATE then
      core.port_reset_sync[0] := port.reset;
      core.copy_sync[0] := port.copy_flag;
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
  return port.taken != port.acknowledge;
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
    port.acknowledge := port.taken;
  endif;
end;

ruleset late: late_t do
rule "port clock edge"
  port_run < RUN
& (late = ON_TIME | !port_late)
==>
var
  follow: boolean;
  copying: boolean;
  request_seen: boolean;
begin
  follow := port_follows();
  copying := follow & port.copy_delayed & !port.busy;
  request_seen := port.request_sync[1];
  port_run := port_run + 1;
  core_run := 0;
  port_late := late != ON_TIME;
  if core.reset & core_reset_seen_edges < SEEN then
    core_reset_seen_edges := core_reset_seen_edges + 1;
  endif;

  if port.reset then
    -- the transmit register is cut, nothing is read
  elsif port_sees_core_reset() then
    -- finish the bundle in progress
    if port.busy then
      read_flit(port.busy_class, port.busy_flit);
    endif;
  elsif port.echo_sync[1] then
    -- leaving reset, wait for the core side to see it
  else
    transmit();
  endif;

  -- Copy one edge after the flag rises, so the core sees the flag no
  -- later than the read pointer jump.
  if copying then
    for k: class_t do
      discard(k, port.read[k], port.write_sync[1][k]);
      port.read[k] := port.write_sync[1][k];
    endfor;
  endif;

  -- boundary handshake, a pending boundary is dropped while following
  if follow then
    port.taken := request_seen;
    port.acknowledge := request_seen;
  elsif !port.echo_sync[1] then
    port.taken := request_seen;
  endif;

  port.copy_flag := follow | port.copy_delayed;
  port.copy_delayed := follow;

  -- synchronizers into the port domain
  port.core_reset_held[1] := port.core_reset_held[0];
  port.core_reset_held[0] := port.core_reset_sync[1];
  port.core_reset_sync[1] := port.core_reset_sync[0];
  port.echo_sync[1] := port.echo_sync[0];
  port.request_sync[1] := port.request_sync[0];
  if late != CONTROL_LATE then
    port.core_reset_sync[0] := core.reset;
    port.echo_sync[0] := core.port_reset_sync[1];
    port.request_sync[0] := core.request;
  endif;
  port.write_sync[1] := port.write_sync[0];
  if late != POINTER_LATE then
    port.write_sync[0] := core.exposed;
  endif;
endrule;
endruleset;

-- resets

-- A reset changes right after an edge of its own clock, as the output of
-- the retiming flop does. It is released only once the other side sees it
-- in both synchronizer stages and its answer (the copy flag for a core
-- reset, the echo for a port reset) is back in both stages here. This is
-- the minimum reset length. A core reset also lasts SEEN port edges,
-- because with fewer a copy flag still high from an earlier port reset
-- passes for the answer and a stale acknowledge closes the next boundary.
rule "core reset asserted"
  !core.reset & core_run >= 1
==>
begin
  core.reset := true;
  core_reset_seen_edges := 0;
endrule;

rule "core reset released"
  core.reset & core_run >= 1 & core_reset_seen_edges = SEEN
& port.core_reset_sync[0] & port.core_reset_sync[1]
& core.copy_sync[0] & core.copy_sync[1]
==>
begin
  core.reset := false;
  undefine core_reset_seen_edges;
endrule;

-- A port reset cuts the bundle in progress, and the copy that follows
-- gives it up.
rule "port reset asserted"
  !port.reset & port_run >= 1
==>
var
  s: slot_t;
begin
  port.reset := true;
  if port.busy then
    s := pointer_slot(port.read[port.busy_class]);
    slots[port.busy_class][s].state := FULL;
    port.busy := false;
    undefine port.busy_class;
    undefine port.busy_flit;
  endif;
endrule;

rule "port reset released"
  port.reset & port_run >= 1
& core.port_reset_sync[0] & core.port_reset_sync[1]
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
  core_reset_seen_edges := SEEN;
  core.reset := true;
  core.reset_delayed := true;
  port.reset := true;
  for k: 0 .. 1 do
    port.core_reset_held[k] := true;
    core.port_reset_sync[k] := true;
    core.copy_sync[k] := true;
    core.acknowledge_sync[k] := false;
    port.core_reset_sync[k] := true;
    port.echo_sync[k] := true;
    port.request_sync[k] := false;
    for c: class_t do
      core.read_sync[k][c] := 0;
      port.write_sync[k][c] := 0;
    endfor;
  endfor;
  core.copy_high_seen := true;
  core.running := false;
  port.copy_delayed := true;
  port.copy_flag := true;

  core.crossbar_valid := false;
  undefine core.crossbar_class;
  undefine core.crossbar_flit;
  undefine core.crossbar_abort;
  core.locked := false;
  undefine core.locked_class;
  core.next_flit := 0;
  core.request := false;
  undefine core.boundary;
  port.taken := false;
  port.acknowledge := false;
  port.busy := false;
  undefine port.busy_class;
  undefine port.busy_flit;

  for c: class_t do
    core.granted[c] := 0;
    core.published[c] := 0;
    core.exposed[c] := 0;
    port.read[c] := 0;
    for s: slot_t do
      empty_slot(c, s);
    endfor;
  endfor;
endstartstate;

-- progress

liveness "queue drains and the handshake returns to idle"
  core_active() & port_active()
& output_sent() & !boundary_pending()
& (forall c: class_t do forall s: slot_t do slots[c][s].state = EMPTY endforall endforall);
