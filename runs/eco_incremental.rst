ECO with a scratch router that holds every other wire
=====================================================

The ECO stage mends hold and slew on the routed database. Until now its router ran over the
whole routed die at first-pass speed, about 3 minutes for each tenth of the first pass at 14
threads, and it moved wires of nets that the ECO had not changed (799 violations at 30% in the
second full pass, which stopped it). The stage now runs in three steps:

1. ``ECO_STEP=repair`` (flow/eco.tcl) repairs as before, removes the wires of every net on a new
   or resized cell, and writes the patched database, its DEF and the list of those nets. It also
   writes a checksum of every net's wire encoding from before the repair.
2. flow/eco_route.tcl reads the patched DEF in a scratch session. scripts/eco_def.py first turns
   every other net into a special net whose routing is the same geometry as special wires, so the
   router treats those wires as fixed shapes and routes only the changed nets. The routed nets
   are written back out of a DEF of the scratch session.
3. ``ECO_STEP=splice`` (flow/eco.tcl) opens the patched database, encodes the new wires of the
   changed nets there as read_def would, checks that every other net still has exactly its old
   wire encoding and that no net is left without wires, and saves 5_eco.odb. Timing is then
   extracted and reported.

The routes go back into the patched database rather than into a database read from DEF, because
a database read from DEF loses what only the .odb keeps, such as the global connection rules
that the finish stage uses.

Test
----

The test ran on copies of the reference routed database and its SPEF (second full pass, RTL
a80ded4, flow 783a1b4) in a scratch build folder, with ``THREADS=4``. Each step ran on its own
with the commands that the make rule below runs. The repair step found the same misses as in the
second full pass:

::

    routed       slow  setup WNS     92.5 ps  TNS        0.0 ps   hold WNS     -5.8 ps  TNS       -5.8 ps
    routed       fast  setup WNS    276.2 ps  TNS        0.0 ps   hold WNS     -8.0 ps  TNS      -28.7 ps
    routed       slew violations 20, capacitance violations 0
    [INFO RSZ-0038] Inserted 6 buffers in 3 nets.
    [INFO RSZ-0032] Inserted 24 hold buffers.
    eco: 57 nets to route again

The scratch router routed the 57 nets with 108,807 nets held:

::

    eco_def: 108807 nets held as special wires, 57 left to route
    [INFO DRT-0199]   Number of violations = 111.      (pass 0, 2 min 55 s)
    [INFO DRT-0199]   Number of violations = 1.        (pass 1, 3 min 21 s)
    [INFO DRT-0199]   Number of violations = 1.        (pass 2, 7 s)
    [INFO DRT-0199]   Number of violations = 0.        (pass 3, guides tiles, 8 s)
    eco_route: 57 nets routed, 0 violations left

.. list-table::
   :header-rows: 1
   :widths: 30 15 15 40

   * - step
     - wall time
     - peak memory
     - result
   * - repair
     - 299 s
     - 4.7 GB
     - 30 buffers placed (at most 5.5 um moved), 57 nets unrouted
   * - scratch routing
     - 502 s
     - 10.4 GB
     - 57 nets, 757 um and 850 vias, 0 violations; pin access 65 s, passes 6.5 min
   * - splice, extraction and timing
     - 297 s
     - 4.1 GB
     - 108,809 kept nets with their old wire encoding, 0 antenna violations

Timing before and after, both on the flow's own extraction (the routing stage's SPEF before, the
splice step's SPEF after):

.. list-table::
   :header-rows: 1

   * - figure
     - routed
     - after the ECO
   * - setup WNS, slow corner
     - +92.5 ps
     - +92.5 ps
   * - setup WNS, fast corner
     - +276.2 ps
     - +276.2 ps
   * - hold WNS, slow corner
     - -5.8 ps
     - +24.1 ps
   * - hold WNS, fast corner
     - -8.0 ps (TNS -28.7 ps)
     - +3.0 ps
   * - slew violations
     - 20
     - 0
   * - capacitance violations
     - 0
     - 0

The whole ECO took 18 minutes against the half hour or more of the old router's first pass
alone, and peaked at 10.4 GB against 43 GB.

Checks on the result
--------------------

A DEF of 5_eco.odb was compared net by net with the reference final DEF: the routing of all
108,807 kept nets is the same text, and that of the 57 rerouted nets is the same as in the
scratch session's DEF. check_placement passed without the cell padding (the routed database
already breaks the one-site padding at 39,787 cells) and check_antennas found 0 violations.

The router's checker (``drt::check_drc``) was run on a 60 x 60 um box holding 33 of the 57
rerouted nets, on the reference routed database and on 5_eco.odb. It reports 192 violations on
the reference, which the router's own last pass had counted as none (141 end-of-line keep-out,
31 metal spacing, 12 end-of-line spacing, 7 corner spacing, 1 minimum width). On 5_eco.odb it
reports the same 192 and 5 more, all on rerouted nets: 3 end-of-line keep-out markers of net16324
on M5 and 2 corner spacings on M3 between a rerouted net and a kept one (_004026_ with _024698_,
net16321 with _021791_). These are of the kinds that the full routing left 192 of, so the ECO
adds nothing of a new kind. They have not been judged by sign-off's DRC, because the ECO's result
has not yet been streamed and signed off. A check of the whole die was stopped at 37 GB.

With ``ECO_REPAIR=0`` on the same database, the repair step passed it on as 5_eco.odb, and the
routing and splice steps found the empty net list and stopped at once. The repair step of the
main test ran before the last edit of flow/eco.tcl, which only lengthened the list of files that
the step removes when it starts.

A check of the splice step was seen to fail: with one wire checksum altered, the step stopped on
that net. scripts/eco_def.py stops on routing that it does not handle, such as a MASK statement.

What failed on the way
----------------------

Making the held nets special did not make the router faster by itself. Every pass that rips up
all nets still visits every worker of the die, so passes 0 and 1 take about 3 minutes each even
for 57 nets. A variant that kept only the cells and wires within 10 um of a changed net and
blocked the rest of the die on M1 to M7 (47,535 of 112,852 cells kept) ran pass 0 at the same
pace, and was dropped. OpenROAD's DEF reader with ``-incremental`` does not read wiring, and its
Tcl wire decoder cannot return a patch (``getRect`` takes references), so the wires are copied as
DEF statements.

Not done
--------

This ECO's result has not been through finish, GDS and sign-off. The three-step stage later ran
inside ``make signoff`` in the closure run, where it found nothing to mend
and passed the routed database on, so no ECO with changes has yet been signed off. The router's step interface (``detailed_route -single_step_dr`` with
``drt::step_dr``) might save the second full pass, about 3 minutes, and was not tried.
