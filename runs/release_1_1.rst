Release 1.1
===========

Release 1.1 of ``kogel_xbr`` is the ECO layout that ``make signoff`` builds on the release 1.0
database (run record Barrier status ECO). This record gives the runs made to sign it off, in the
order they were made, with what each one showed.

Status: release 1.1 is not signed off. The first ECO layout that reached the sign-off command
failed ``lvs`` on shorts between held wires and the spare flops, and ``routing`` and ``drc`` on
those and on corner-spacing markers between the ECO's wires and held wires. The fourth run's
layout, with the shorts mended, passed ``lvs`` and failed ``drc`` on the corner-spacing class
(section Sign-off of the fourth run's layout). That class has a mend (section The corner-spacing
mend), whose run at size had not given a layout that sign-off judged when this record was last
written (section Sixth run).

Commands
--------

Each run is a clean clone of the repository in a folder of its own under /var/cache, with an
empty build folder but for hard links to earlier build folders, which make reuses stage by stage
where a stage's content key matches::

    git clone /work/main runN && cd runN
    mkdir build && cp -al ../main_build/flow build/flow     # release 1.0 stages
    make signoff THREADS=8 ROUTE_THREADS=12 SIGNOFF_FLAGS=--record

build/flow holds the release 1.0 stages of the release 1.0 run (run record Release 1.0),
hard-linked through the development build's folder. Their keys matched in every run below, so
no release 1.0 stage up to the final database ran again. The release 1.0 ECO stage ran again in
each run (238 s) because its router script had changed; it found nothing to mend and passed the
database on, so its finish stage and the final database stayed as they were, and the ECO's
start is byte for byte the database of the release 1.0 run. The views' parasitics of release
1.0 were written again (68 s); the start's copy of the slow SPEF has a fixed date line, so its
key did not change.

The release 1.0 configuration, signoff/kogel_xbr.toml, was not signed off again in these runs.
Its figures stand as the release 1.0 run gave them.

First run: stopped in the first round's router
-----------------------------------------------

Commit 4fbeaa2, with build/flow linked alone, so every ECO stage ran under make. The first
round's third router session ended with 2 violations and no held net found to free::

    eco_route: 2 violations left
    Error: eco_route.tcl, 99 eco_route: the router left violations or stopped, and no held net of its report can be freed

The router report's source list was split as a Tcl list, which drops the backslashes of escaped
brackets, so ``u_crossbar.g_output\[6\].select_data\[29\]`` and a port clock leaf were not found
(run record Barrier status ECO, section What failed on the way). Commit 5aec9c1 splits it on
blanks. The run took 4,642 s to that point.

Second run: the ECO to its GDS
------------------------------

Commit 5aec9c1, build/flow linked alone. With the corrected lookup the first router session
named 15 held neighbours, five of them with escaped brackets, and the second session routed
clean, so the first round took two sessions where the development build had taken four.

.. list-table::
   :header-rows: 1
   :widths: 30 13 13 44

   * - stage
     - wall time
     - peak memory
     - result
   * - synthesis of the patched RTL
     - 159 s
     - 0.44 GiB
     - 100,603 cells, 28,533 flops
   * - netlists of start and patch
     - 16 s and 10 s
     - 1.05 GiB
     -
   * - patch
     - 326 s
     - 1.11 GiB
     - 8 of 60,547 endpoints changed; 253 cells added, 63 removed; 443 cuts proved by z3, 1 refuted
   * - first round: patch, spares, repair
     - 593 s
     - 5.49 GiB
     - 1,040 spare cells; 1 buffer (slew); 745 nets to route again
   * - first round: router sessions 1 and 2
     - 1,431 s and 1,028 s
     - 31.0 GiB
     - 15 held neighbours freed after session 1; 760 nets routed, 0 violations
   * - first round: splice and extraction
     - 405 s
     - 4.12 GiB
     - 760 nets copied, 108,949 kept nets with exactly their wires from before
   * - second round: repair on the routed extraction
     - 528 s
     - 5.24 GiB
     - 7 buffers on 2 nets; 9 nets to route again
   * - second round: router session
     - 118 s
     - 5.41 GiB
     - 9 nets routed, 0 violations
   * - second round: splice and extraction
     - 378 s
     - 4.03 GiB
     - 9 nets copied, 109,707 kept nets with exactly their wires from before
   * - finish and GDS
     - 31 s and 23 s
     - 1.23 GiB
     -

The first router session ran beside a CI run (at a lower priority) and the second round's repair
beside the own checks of the development layout, which makes both slower than on an idle machine.
From the start copy to the GDS the ECO's stages took 5,046 s (84 min), of which the router took
2,577 s and the three extraction and timing steps (splice, repair) 1,311 s.

The flow's timing of the ECO's stages, by its own extraction::

    start        slow  setup WNS     98.8 ps  TNS        0.0 ps   hold WNS     19.8 ps  TNS        0.0 ps
    start        fast  setup WNS    367.5 ps  TNS        0.0 ps   hold WNS      0.4 ps  TNS        0.0 ps
    after eco    slow  setup WNS    -11.9 ps  TNS      -11.9 ps   hold WNS     19.8 ps  TNS        0.0 ps   (first round)
    after eco    fast  setup WNS    365.3 ps  TNS        0.0 ps   hold WNS      2.6 ps  TNS        0.0 ps
    after eco    slew violations 24, capacitance violations 0
    repaired     slow  setup WNS     94.5 ps  TNS        0.0 ps   hold WNS     19.8 ps  TNS        0.0 ps   (second round)
    after eco    slow  setup WNS     91.1 ps  TNS        0.0 ps   hold WNS     19.8 ps  TNS        0.0 ps
    after eco    fast  setup WNS    365.3 ps  TNS        0.0 ps   hold WNS      2.6 ps  TNS        0.0 ps
    after eco    slew violations 0, capacitance violations 0

The views then failed: with four view rules side by side, the GDS copy ran before any other rule
had made the views' folder (``cp: cannot create regular file 'build/eco/flow/views/kogel_xbr.gds'``).
Commit 26ba500 makes the folder in that rule.

Third run and the release run: sign-off of the second run's layout
------------------------------------------------------------------

A third clone, at commit 26ba500, took hard links to the second run's build/eco as well, so
that its ECO stages were reused by key, built the views and started the sign-off command. The
scan flop count of the views' read-back had failed on the development layout, which has 104
spare flops outside the chains; commit 2c77273 counts them apart, and the clone was
fast-forwarded to it before the read-back would have run.

Beside it, on the second run's layout, from the moment its GDS was written::

    signoff run signoff/kogel_xbr_eco1.toml --release -j 6 --out build/signoff/release11

The release run gave::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 88 s
    PASS  placement    4 of 4 items passed, 105 s
    PASS  structure    7 of 7 items passed, 111 s
    PASS  grid         7 of 7 items passed, 152 s
    PASS  design       14 of 14 items passed, 161 s
    PASS  bench        18 of 18 items passed, 306 s
    PASS  equiv        6 of 6 items passed, 334 s
    PASS  coverage     3 of 3 items passed, 432 s
    PASS  crossings    13 of 13 items passed, 438 s
    PASS  frozen       5 of 5 items passed, 529 s
    FAIL  lvs          6 of 7 items passed, 762 s
            fail shorts: 110 shorts: _022103_ to the inside of spare_g090_flop, _018918_ to spare_g092_low, _002660_ to clknet_3_7_0_g_port[2].u_input_stage.u_input_buffer.g_entry[25].entry_clock to spare_g036_low, net11720 to the inside of spare_g084_flop, _011415_ to clknet_3_2_0_g_port[5].u_input_stage.u_input_buffer.g_entry[30].entry_clock to spare_g043_low and 105 more

The third run was stopped once this was known, since it signed off the same layout. The release
run went on (at a lower priority, beside the fourth run's router) and gave further::

    PASS  macros       11 of 11 items passed, 1372 s
    PASS  parasitics   3 of 3 items passed, 1646 s
    PASS  electrical   19 of 19 items passed, 1646 s
    PASS  corners      14 of 14 items passed, 1664 s
    PASS  slack        63 of 63 items passed, 1669 s
    PASS  power        6 of 6 items passed, 2099 s
    PASS  ir           2 of 2 items passed, 2695 s
    FAIL  routing      4 of 10 items passed, 3589 s
            fail rules/Corner_Spacing/M2: 63 in build/signoff/release11/routing/violations.txt: _002364_ and _090046_ at 200.766 135.747 um, ...
            fail rules/Corner_Spacing/M3: 143 in build/signoff/release11/routing/violations.txt: _000008_ and eco1_net_176 at 122.247 118.969 um, ...
            fail rules/Lef58EolKeepOut/M2: 48 in build/signoff/release11/routing/violations.txt: _004361_ and spare_g024_low at 154.804 47.016 um, ...
            fail rules/Lef58SpacingEndOfLine/M2: 3 in build/signoff/release11/routing/violations.txt: clknet_3_7_0_g_port[2]...entry_clock and spare_g036_low at 84.422 64.377 um, ...
            fail rules/Short/M2: 190 in build/signoff/release11/routing/violations.txt: _000072_ and inst:spare_g003_flop at 138.269 9.333 um, ...
            fail shorts: 81 shorts: clknet_3_4_0_g_port[0]...entry_clock to spare_g064_low on M2 at 10.224 99.945 um, ...
    PASS  rtl          7 of 7 items passed, 3678 s
    PASS  gatesim      24 of 24 items passed, 3819 s
    FAIL  drc          3 of 5 items passed, 4380 s
            fail rule/M2.S.6: 11 of 'Min. corner-to-corner spacing between two M2 : 20nm' at (172.86, 82.02) in kogel_xbr, ...; stock blocks have none
            fail rule/M3.S.6: 33 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (146.33, 100.88) in kogel_xbr, ...; stock blocks have none
    PASS  mutants      2 of 2 items passed, 4449 s

    PASS  exceptions   3 of 3 items passed, 7706 s
    PASS  clocks       27 of 27 items passed, 7707 s
    PASS  constrained  26 of 26 items passed, 7708 s
    PASS  sdc          35 of 35 items passed, 7710 s
    PASS  goals        7 of 7 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for kogel_xbr_eco1: run once with --record, and commit it
    figures: ... cell_area_um2=18513 wire_length_um=9.5105e+05 power_mw=103.43 period_ns=1.25 setup_slack_ns=0.091107 hold_slack_ns=0.000847 ...
    SIGNOFF FAIL kogel_xbr_eco1 (not signed off): 26 passed; failed: routing, drc, lvs, record; not applicable: antenna, rebuilt, levels, faults

It took 7,811 s at up to 13.5 GiB. ``record`` fails because no ``--record`` run of the ECO
configuration has ended; the one in ``make signoff`` writes that row. The frozen figures of this
layout: 1,301 cells added (253 patch cells, 8 repair buffers and 1,040 spares), 63 removed, 0
resized, 0 moved, and 830 nets rerouted by sign-off's count. Setup slack +91.1 ps and hold
slack +0.8 ps (at FF in capture) are sign-off's, against the flow's +91.1 ps and +2.6 ps.

The release 1.0 layout passed ``routing`` and ``drc`` (run record Release 1.0), so every marker
here comes from the ECO. ``rtl`` (the final netlist against the patched RTL), ``gatesim``,
``mutants`` and the timing checks passed on the ECO layout.

Why LVS failed
--------------

The spare flop, SDFHx1, has pins and obstructions on M2 (four M2 rectangles across most of its
1.3 um width). The spares were placed in sites that fill had held, under wires of the release
1.0 layout. Those wires are held nets in the scratch router session, read as special wires, and
the router checks neither them nor the cells as fixed objects against each other. It reported 0
violations while 144 held nets crossed or came within M2 spacing of a spare flop's M2, for
instance ``_022103_``, whose M2 wire at y = 137.853 um runs through ``spare_g090_flop``
(placed at y = 137.700 um, M2 obstruction at 0.144 to 0.162 um in the cell). No patch cell and
no other spare kind has M2, and none of them crossed a held wire.

Commit 5efd136 has ``scripts/eco_def.py hold`` compare, before each router session, every held
net's wires and vias with the metal of every cell that the round added or resized, grown by the
layer's spacing. A held net that comes closer is routed again with the changed nets, listed in
eco_crossing.txt of the round's folder, and open to repair in the second round. On the second
run's first-round DEF the comparison named 144 nets (22 of them clock nets), among them every
net of the LVS report's five quoted shorts; with the patch cells alone it named none.

Fourth run
----------

Commit 5efd136, with build/eco linked from the second run: synthesis, the patch and the first
round's placement and repair were reused by key (their results are the second run's), and both
rounds' routing ran again. The router sessions ran beside the release run and a CI run, which
made them slower than in the second run.

.. list-table::
   :header-rows: 1
   :widths: 30 13 13 44

   * - stage
     - wall time
     - peak memory
     - result
   * - first round: router sessions 1 and 2
     - 2,001 s and 1,358 s
     - 33.2 GiB
     - 144 held nets crossing the spare flops routed again with the 745 changed nets; 12 held
       neighbours freed after session 1; 901 nets routed, 0 violations
   * - first round: splice and extraction
     - 381 s
     - 4.15 GiB
     - 901 nets copied, 108,808 kept nets with exactly their wires from before
   * - second round: repair on the routed extraction
     - 577 s
     - 5.22 GiB
     - 7 buffers; 9 nets to route again
   * - second round: router session
     - 137 s
     - 5.35 GiB
     - 0 held nets crossing its 7 buffers; 9 nets routed, 0 violations
   * - second round: splice and extraction
     - 402 s
     - 4.03 GiB
     - 109,707 kept nets with exactly their wires from before
   * - finish and GDS
     - 29 s and 18 s
     - 1.23 GiB
     -

Counting the stages reused from the second run at their times there (synthesis 159 s, netlists
26 s, patch 326 s, first-round placement and repair 593 s), the ECO's stages from the start copy
to the GDS took 6,007 s (100 min), of which the router took 3,496 s.

The flow's timing by its own extraction::

    after eco    slow  setup WNS    -15.4 ps  TNS      -15.4 ps   hold WNS     19.7 ps  TNS        0.0 ps   (first round)
    after eco    fast  setup WNS    365.3 ps  TNS        0.0 ps   hold WNS      2.7 ps  TNS        0.0 ps
    after eco    slew violations 24, capacitance violations 0
    repaired     slow  setup WNS     90.2 ps  TNS        0.0 ps   hold WNS     19.7 ps  TNS        0.0 ps   (second round)
    after eco    slow  setup WNS     87.4 ps  TNS        0.0 ps   hold WNS     19.7 ps  TNS        0.0 ps
    after eco    fast  setup WNS    365.3 ps  TNS        0.0 ps   hold WNS      2.7 ps  TNS        0.0 ps
    after eco    slew violations 0, capacitance violations 0

The comparison of commit 5efd136, run again on this run's final DEF with every net that the ECO
did not route counted as held, names no held net that crosses any of the 1,294 cells of the
first round. On the second run's first-round DEF it had named 144.

The 22 clock nets among the 144 are branches of the gated clock trees of the input buffers and
the route table. Routing them again can move their insertion a little; the spare flops could
instead be placed clear of held M2, which would leave those nets alone. That was not tried.

Why routing and DRC failed
--------------------------

The routing check's list has 447 markers. Each names two nets, or a net and a cell. They are
sorted here by three classes: markers that name a spare flop or a net that the comparison of
commit 5efd136 names on this layout (the crossing class), markers between a net that the ECO
routed and a held net, and markers between two nets that the ECO routed. The ECO routed 767
nets: the first round's changed nets and freed neighbours, and the second round's nets.

.. list-table::
   :header-rows: 1

   * - rule
     - crossing a spare flop
     - ECO net against held net
     - two ECO nets
   * - Corner spacing, M2
     - 5
     - 57
     - 1
   * - Corner spacing, M3
     - 2
     - 139
     - 2
   * - End-of-line keep-out, M2
     - 45
     - 3
     - 0
   * - Short, M2
     - 190
     - 0
     - 0
   * - Spacing end of line, M2
     - 2
     - 1
     - 0

All 190 shorts, and 244 markers in all, are in the crossing class, which the mend of commit
5efd136 routes again. The other 203 are mostly corner-spacing markers between a wire that the
ECO routed and a held wire. The scratch router session held every other net as special wires
and reported no violation. Sign-off's routing check reads every net as a regular net, and it
finds these markers. The likely cause is that the router does not apply its corner-spacing and
end-of-line rules between its own wires and special wires. That conclusion comes from the
markers and the router's report; the router's code was not read. The mend of commit 5efd136
does not touch this class, so the fourth run's layout is expected to fail ``routing`` and
``drc`` on it. The 44 DRC markers are of the same kind (M2.S.6 and M3.S.6, corner-to-corner
spacing); whether each lies at one of these routing markers was not checked.

One marker read in full: ``Corner Spacing/M2: _002913_ and eco1_net_215 at 129.661 136.755 um``.
The held net ``_002913_`` has a VIA23 at (129.645, 136.773) um, whose M2 cover spans x 129.631
to 129.659 and y 136.764 to 136.782 um. The patch net ``eco1_net_215``, routed by the ECO, has an
M2 wire and patch from x 129.662 and y 136.728 to 136.746 um. The corners are 3 nm apart in x and
18 nm in y, 18.2 nm in all, against the 20 nm that M2's corner-spacing rule asks. The ECO net's
wires are the same in the scratch session's routed DEF and in the final DEF, so the splice did
not change them, and the scratch DEF holds ``_002913_`` with that via as a special wire.

What would mend it, not done here: route the changed nets in the full database, where
every net is regular and the router checks every rule but may move neighbours (each moved net
would then be listed by the splice check, which already compares every kept net's wires), or
after each splice check the routed nets' surroundings with every net regular and free the held
nets that a marker names for the next router session, or write the held wires into the scratch
DEF a few nanometres wider than they are, so that the router's plain spacing from them also
keeps the corner spacing. None of these was tried.

The corner-spacing mend
-----------------------

What the markers are. The 74 DRC markers of the fourth run's layout were matched by place
against the wires of its final DEF, within 2 nm of each marker (a scratch script, not committed).
68 of them touch a patch (a DEF ``RECT``) of a net that the ECO routed; the other 6 touch an ECO
net's via or wire. Against each stands a held via or wire end on the next track, 3 to 18 nm off
in the run direction. M2 patches 5 nm by 18 nm stand on 84 of the ECO nets' vias, against 15 in
the whole release 1.0 layout. So the scratch router adds patches, and places line ends, next to
held shapes without checking corner spacing against them; it does check plain spacing, since no
parallel-run marker is among them. The router's code was not read.

What was tried and dropped. ``detailed_route`` on the fourth run's spliced database, with every
net regular and its guides in place (a scratch script, not committed), assigned tracks to every
net again (558,668 vertical wires) and was at 10% of its first pass after 4 minutes: it routes
the whole block anew, as in release 1.0 (8,331 s), so it was stopped. Held wires made wider
along their whole length were not tried: the markers stand 18 nm from the held shapes across the
track, which is the plain spacing, so a held wire wide enough to keep the router off would also
close the next track.

The mend, first form (commit af43dfd). After each scratch session routes clean,
``scripts/eco_def.py corners`` compares every rectangle of the nets that the session routed with
every rectangle of the held nets on M1 to M7. A pair counts where the two are apart on both axes
(touching allowed) and closer than the layer's convex-corner spacing of the technology LEF (20 nm
on M2 and M3, 40 nm on M4 to M7), unless the shapes that touch them, within three spacings, also
run side by side there (apart on one axis only, closer than the spacing), which is a parallel
run, or a via's pad inside a wire. The nets of each conflict go to a further session that starts
from this session's result (``eco_def.py merge``) and routes only them, with every other wire
held, the ECO's accepted wires among them. The round ends when a session leaves no violation and
no conflict, after at most sixteen sessions; the splice then takes the wires of every net that
the round routed (``eco_def.py routes --nets``). In this form the held net of each conflict was
routed again with the ECO's net, and so was every net that an earlier conflict of the round had
bound to one of them, because a trial that routed the ECO's net alone got the same pin access and
the same conflict (6 of 6).

That form did not converge at size (fifth run, below): freed held nets, routed anew, met other
held wires in their turn.

The mend, second form (commit 7bb143d). The held net stays held. For each conflict the check
writes a square of 6 nm a side, centred on the held rectangle's corner that faces the ECO's
shape, into eco_corner_guards.txt, and the next session's scratch DEF carries the square as part
of that held net's special wires. The router keeps its plain spacing (18 nm on M2 and M3) from
the square, and so keeps the corner spacing (20 nm) from the corner: a corner within 20 nm of
the held corner comes within 18 nm of a square that reaches 3 nm out from it. Only the ECO's net
of each conflict is routed again. A net that cannot keep clear of a square leaves a router
violation that names the held net, which the next session frees, as for any router violation.
The squares stay for the round and exist only in the scratch DEF.

The check was seen to fail, and measured against sign-off:

- On the second run's final DEF, with that run's ECO nets as the routed set, it names 200
  pairs. Sign-off's routing check gave 206 corner-spacing markers there; 199 of them are among
  these pairs. Of the other 7, 4 are at spare cells (the crossing class) and 3 are between a
  first-round net and a second-round net, which this comparison counted both as routed; the
  second round's own check sees the first round's nets as held.
- On the fourth run's final DEF it names 286 pairs; 73 of the 74 DRC markers lie at one of them,
  and the 74th is again between a first-round and a second-round net.
- On the whole release 1.0 layout, every net against every other, it names 3 places, all on M2
  with via pads 8 nm apart in the run direction and 18 nm across, which neither sign-off's
  routing check nor its DRC marked in the release 1.0 run. The check is thus somewhat stricter
  than sign-off; such pairs only cost another session.

Trials on the fourth run's second round (its 9 nets, from its patched DEF, with the first
round's result held; ``THREADS=12``; scratch folders, not committed):

- First form: five sessions of 169 to 254 s and at most 8.8 GB, with 6, 4, 2, 1 and 0
  conflicts, routed the 9 nets and 13 freed neighbours (six of them first-round nets). The splice
  step then copied the 22 nets and found the other 109,694 nets' wires equal to before.
- A square on every convex corner of every held wire, tried in between, put 5.7 million
  rectangles into the scratch DEF; the first session's router passes took about 90 s each and
  stayed at 7 to 8 violations after six passes, so it was stopped.
- Second form: the first session left 6 conflicts at 14 held corners; the second session routed
  the 4 ECO nets of those conflicts again around the squares in 124 s (at most 4.8 GB) and left
  none, with no neighbour freed. The splice step then copied the 9 nets and found the other
  109,707 nets' wires equal to before.

Fifth run: the first form at size
---------------------------------

Commit af43dfd, a clean clone with build/flow linked as before and build/eco linked from the
fourth run, so that synthesis, the patch and the first round's placement were reused by key.
The first round's router sessions:

.. list-table::
   :header-rows: 1

   * - session
     - nets routed
     - wall time
     - peak memory
     - result
   * - 1
     - 901
     - 1,564 s
     - 35.1 GB
     - 17 router violations; 12 held nets named, freed for a new start
   * - 2
     - 901 (745 changed, 12 freed, 144 crossing)
     - 1,285 s
     - 34.6 GB
     - clean; 283 corner-spacing conflicts, 480 nets of them
   * - 3
     - 480
     - 1,165 s
     - 32.0 GB
     - clean; 200 conflicts, 428 nets with those bound to them
   * - 4
     - 428
     - 1,250 s
     - 28.7 GB
     - clean; 160 conflicts, 498 nets with those bound to them

At about 20 minutes a session and a fall of a fifth to a third a session, the round would not
have ended within the session's time, so the run was stopped in the fifth session.


Sixth run: the second form at size
----------------------------------

Commit 7bb143d, a clean clone set up as for the fifth run (the run script, as for every run here,
lives beside the build folders under /var/cache and is not committed). The first two sessions
repeat the fifth run's, as their inputs are the same; from the third on, only the ECO's nets of
the conflicts are routed, around squares on the held corners:

.. list-table::
   :header-rows: 1

   * - session
     - nets routed
     - wall time
     - peak memory
     - result
   * - 1
     - 889 (745 changed, 144 crossing)
     - 1,565 s
     - 34.6 GB
     - 17 router violations; 12 held nets named, freed for a new start
   * - 2
     - 901
     - 1,232 s
     - 35.4 GB
     - clean; 283 corner-spacing conflicts at 554 held corners, 201 ECO nets
   * - 3
     - 201, with 554 squares
     - 1,537 s
     - 36.4 GB
     - 66 router violations left after eight passes, against squares; 24 held nets named and
       freed
   * - 4
     - 225
     - 941 s
     - 27.6 GB
     - 1 router violation left; 1 held net named and freed
   * - 5
     - 226
     - 896 s
     - 28.0 GB
     - clean; 82 conflicts at 160 held corners, 67 ECO nets
   * - 6
     - 67, with 714 squares
     - 1,086 s
     - 27.9 GB
     - 61 router violations left (46 end-of-line keep-out, 11 metal spacing, 4 shorts), against
       squares; 19 held nets named and freed
   * - 7
     - 86
     - 607 s
     - 19.5 GB
     - clean; 44 conflicts at 89 held corners, 28 ECO nets
   * - 8
     - 28
     - 598 s
     - 16.7 GB
     - 26 router violations left, against squares; 11 held nets named and freed
   * - 9
     - 39
     - 428 s
     - 11.5 GB
     - clean; 20 conflicts at 39 held corners, 14 ECO nets
   * - 10
     - 14
     - 439 s
     - 14.0 GB
     - 5 router violations left, against squares; 4 held nets named and freed
   * - 11
     - 18
     - 417 s
     - 11.4 GB
     - clean; 13 conflicts at 28 held corners, 9 ECO nets
   * - 12
     - 9
     - 433 s
     - 13.9 GB
     - 8 router violations left, against squares; 5 held nets named and freed

The conflicts fell from 283 to 82, 44, 20 and 13 in the sessions that ended clean, but each session
took 7 to 26 minutes, even with few nets, and a session whose nets could not keep clear of the
squares ended with violations and only freed held nets. Most of those violations are end-of-line
keep-out: a square reaches 3 nm out of its corner on all four sides, into the keep-out zone in
front of line ends that stood clear of the held corner itself. What the next attempt should
change, none of it tried:

- a square only in the quadrant that faces the conflict, and 2 nm rather than 3 nm (on the 1 nm
  grid, any corner within 20 nm of the held corner comes within 18 nm of such a square);
- fewer router passes in the sessions after the second, since what a session leaves against a
  square is freed, not mended, by more passes;
- squares put ahead of the first session on the held corners near the changed nets' pins, so
  that the first session avoids most conflicts.

The run was stopped at the start of the thirteenth session (14 nets), 2 h 50 min (the twelve
sessions' sum) after the first round's first router session began, so that CI had the machine
before the work was landed. The round may use sixteen sessions at most, so it could still have
ended in failure. The second round, the GDS and sign-off were not reached. The ECO's own stages
thus take hours, not minutes, in this form.

The mend, third form
--------------------

What the router checks. Probes on the fourth run's second round (its 9 nets, its patched DEF,
``THREADS=6`` to ``12``, scratch folders and scripts, not committed):

- ``drt::check_drc`` on the scratch database right after its session, with the 6 corner-spacing
  conflicts that ``eco_def.py corners`` names there, reports no violation at all: the router's
  checker does not judge corner spacing between a routed net and a special wire.
- ``detailed_route -clean_patches`` left the same 6 conflicts.
- The 6 held nets of those conflicts read as regular nets with their wires, every other held net
  special as before: the router kept the 6 nets' wires exactly (equal rectangles), routed the 9
  nets with no conflict, and left 7 violations between the 6 and their special neighbours, which
  the layout had before (it holds the fourth run's first-round wires).
- Every held net regular (the patched DEF as it is): the first router pass was at 50% after
  26 minutes, with 1,013 violations, and was stopped.
- Held nets regular where they have a wire within 2 um of a routed net's terminals (6,755 nets):
  1,068 violations after the first pass (11 min), stopped. ``drt::check_drc`` on that scratch
  database before routing gave 970 violations between held wires (679 end-of-line keep-out, 118
  corner spacing, 100 end-of-line spacing, 71 metal spacing, 2 minimum width), which the router
  cannot mend without moving held wires.
- Cutting the scratch DEF down to windows of 6 um around the nets' terminals (9,424 of 114,638
  cells, routing blockages elsewhere) left the router passes as long as before (28 s against
  25 s for the first), so it was dropped.

The mend, third form (commit 1cde1f6). The held net of each conflict is added to
eco_partners.txt, and every later session of the round reads those nets as routed regular nets
with their wires (``eco_def.py hold --regular``): the router keeps their wires but checks every
rule against them, corner spacing too. Only the routed net of each conflict is routed again. The
squares of the second form are dropped. Further:

- every session after the first continues from the result of the one before (eco_partial.def):
  a session that leaves violations on its own nets routes those nets again, and frees the held
  nets named with them, without starting the round again;
- a violation between held wires only (a regular partner and a special neighbour) was in the
  layout before, is counted in the log, and is left as it is;
- a held net read as regular whose wires the router changed counts as a freed neighbour
  (``corners --moved``), and the router stopping still frees the nets that it names.

On the same 9 nets: the first session left 6 conflicts with 6 held nets (163 s), the second
routed the 4 nets of those conflicts with the 6 read as regular and left no conflict (208 s),
with no neighbour freed and the 6 nets' wires unchanged; 7 violations between held wires were
left as they were.

Seventh run: the third form at size
-----------------------------------

Commit 1cde1f6, a clean clone set up as for the fifth run. The first round's router sessions:

.. list-table::
   :header-rows: 1

   * - session
     - nets routed
     - wall time
     - peak memory
     - result
   * - 1
     - 889 (745 changed, 144 crossing)
     - 1,655 s
     - 35.2 GB
     - 17 router violations on its nets, 12 held nets named and freed; 279 corner-spacing
       conflicts with 275 held nets; 221 nets to route again
   * - 2
     - 221, with 274 held nets read as regular
     - 1,427 s
     - 32.4 GB
     - 13 of the regular held nets got new wires; 37 violations on its nets, 10 held nets freed;
       80 conflicts with 79 held nets; 226 violations between held wires only, left; 73 nets to
       route again
   * - 3
     - 73, with 342 held nets read as regular
     - 1,260 s
     - 31.8 GB
     - 27 of the regular held nets got new wires; 42 violations on its nets, 14 held nets freed;
       72 conflicts with 72 held nets; 266 violations between held wires only, left; 66 nets to
       route again

The router did not leave the regular held nets alone at size: it routed a few of them again in
each session, and their new wires met other held wires corner to corner, as the freed nets of
the first form had. The first two passes of the second and third sessions took about 7 to 9
minutes each, at 28 to 31 GB. With the conflicts at 279, 80 and 72, the run
was stopped in the fourth session's third pass.

The mend, fourth form
---------------------

Commit 6f3cc44. The router does check plain spacing against special
wires, and it reads plain spacing from a parallel-run table, in which two shapes that do not run
side by side (a parallel run up to 0) take the first column. On M2 and M3, where the corner rule
is plain (20 nm from a convex corner to any shape, against a spacing of 18 nm), each scratch
session therefore reads a copy of the technology LEF, written in the build folder by
``eco_def.py scratch-lef``, whose spacing there is the table ``PARALLELRUNLENGTH 0.0 0.001`` with
20 nm and 18 nm: corner to corner 20 nm, side by side 18 nm. The kit's LEF is unchanged, and the
corner check after each session reads the kit's rule. ``scratch-lef`` stops on a layer whose
corner rule is not plain (M4 to M7 carry ``CORNERONLY``) or that has no plain spacing line, and
was seen to fail on M4 and on M9. The third form stays for the conflicts that remain, on M4 to M7
or elsewhere. On the fourth run's second round (9 nets, ``THREADS=12``) the first session now
left no conflict and no violation, in 124 s, against 6 conflicts before.

Eighth run: the fourth form at size
-----------------------------------

Commit 6f3cc44, a clean clone set up as for the fifth run (synthesis, the patch and the first
round's placement reused by key from the fourth run's build). The router sessions:

.. list-table::
   :header-rows: 1

   * - round, session
     - nets routed
     - wall time
     - peak memory
     - result
   * - 1, 1
     - 889 (745 changed, 144 crossing)
     - 1,934 s
     - 48.9 GB
     - 49 router violations on its nets, 29 held nets named and freed; 33 corner-spacing conflicts
       with 33 held nets (22 on M3 at 18 by 7 nm, 10 on M2 at 8 by 18 nm, 1 on M3 at 18 by 8 nm);
       79 nets to route again
   * - 1, 2
     - 79, with 22 held nets read as regular
     - 808 s
     - 20.6 GB
     - 1 regular held net got new wires; 21 violations on its nets, 8 held nets freed; 9
       conflicts with 9 held nets; 12 violations between held wires only, left; 16 nets to route
       again
   * - 1, 3
     - 16, with 35 held nets read as regular
     - 473 s
     - 17.7 GB
     - clean, no conflict; 17 violations between held wires only, left. The round routed 927
       nets: 745 changed, 144 crossing the new cells, 38 held neighbours freed
   * - 2, 1
     - 9
     - 135 s
     - 5.8 GB
     - clean, no conflict, no neighbour freed

The first round ended in three sessions (3,215 s) and the second in one. The first session's
peak of 48.9 GB lies above the machine's 47 GiB of memory: it used the swap file, in its stubborn
passes. The splice steps found the wires of 108,782 and of 109,707 kept nets equal to before.

The ECO's own stages in this run, from the start database to the GDS: the first round's route
(3,215 s) and splice (324 s), the timing repair (440 s), the second round's route (135 s) and
splice (309 s), fill and the final database (28 s) and the GDS (16 s), 4,467 s or 74 minutes in
all; the synthesis (159 s), the patch (326 s) and the first round's placement (593 s) were
reused from the fourth run by key. Timing in the flow after the first round was -17.4 ps of
setup at SS with 10 slew misses (-15.4 ps and 24 in the fourth run); the repair left +88.8 ps of
setup at SS, hold +19.7 ps at SS and +0.1 ps at FF, and no slew miss.

Sign-off of the eighth run's layout
-----------------------------------

``make signoff THREADS=8 ROUTE_THREADS=12 SIGNOFF_FLAGS=--record`` of the eighth run (commit
6f3cc44), and ``signoff run signoff/kogel_xbr_eco1.toml --release -j 6`` started on its GDS
beside it, gave, until this record was written (times from the first)::

    PASS  lock, size, placement, structure, grid, design
    PASS  bench        18 of 18 items passed, 183 s
    PASS  coverage     3 of 3 items passed, 270 s
    PASS  equiv        6 of 6 items passed, 324 s
    PASS  frozen       5 of 5 items passed, 397 s
            note: placement: frozen.except allows 63 changes
            note: clock_tree: frozen.except allows 104 changes
    FAIL  lvs          7 of 8 items passed, 567 s
            fail pending/shorts: nothing fails under the pending row kogel_xbr_eco1:lvs:shorts: remove the row
    PASS  crossings, parasitics, electrical, corners
    PASS  slack        63 of 63 items passed, 726 s
    PASS  macros, power
    PASS  gatesim      24 of 24 items passed, 1809 s
    PASS  rtl          7 of 7 items passed, 2001 s
    PASS  ir           2 of 2 items passed, 2231 s
    FAIL  drc          3 of 5 items passed, 2252 s
            fail pending/rule/M2.S.6: nothing fails under the pending row kogel_xbr_eco1:drc:rule/M2.S.6: remove the row
            fail pending/rule/M3.S.6: nothing fails under the pending row kogel_xbr_eco1:drc:rule/M3.S.6: remove the row
    PASS  mutants      2 of 2 items passed, 2385 s
    OPEN  routing      5 of 8 items passed, 2755 s

where ``OPEN`` is a failure that the pending row of ``routing`` names, and the ``--release`` run,
on the same layout, in which a pending row does not count::

    FAIL  routing      5 of 8 items passed, 3039 s
            fail rules/Corner_Spacing/M2: 1 ...: _011864_ and inst:spare_g060_flop at 229.240 81.135 um
            fail rules/Lef58EolKeepOut/M2: 6 ...: inst:spare_g068_flop and net11806 at 118.585 101.358 um, ...
            fail rules/Lef58SpacingEndOfLine/M2: 1 ...: net11856 and spare_g037_low at 99.684 64.143 um

with the same verdicts as the first run for every item above that both had reached. So on this
layout ``lvs`` and ``drc`` fail only on their pending rows, which the layouts of earlier commits
needed: no short, and no corner-spacing marker on M2 or M3 in any of the 90 DRC windows. Those
rows are removed at the next commit. ``routing`` keeps 8 markers, all on M2 between held wires of
the release 1.0 layout and spare cells: nets ``_011864_``, ``net11806`` and ``net11856`` were
neither routed nor freed by the ECO. The route stage frees a held net whose wires come within
the layer's plain spacing of a new cell's metal (the crossing mend), but these stand farther off
than that and within the reach of the corner-spacing and end-of-line rules. Commit 88f8215 grows the
cells' metal in that comparison, above M1, by the farthest reach of the layer's rules in the
technology LEF (plain, convex-corner and end-to-end spacing, and the end-of-line keep-out's
forward reach: 31 nm on M2 and M3, 48 to 50 nm on M4 to M7), not by the plain spacing alone. On
the eighth run's first-round patched DEF it frees 207 held nets (144 before), the three nets of
the markers among them. No layout has been built with it yet.

``make signoff`` ended after 9,049 s with exit status 2 and::

    SIGNOFF FAIL kogel_xbr_eco1 (not signed off): 26 passed; failed: drc, lvs; open: routing; not applicable: antenna, rebuilt, levels, faults, record

``record`` wrote 18 figures to the run's runs/signoff.csv (setup slack +85.9 ps, hold slack
+0.8 ps, 103.4 mW, 951,125 um of wire), which are not committed, since the run failed. The own
checks passed (``PASS own-signoff``: core skew 69.8 ps and latest core sink 393.4 ps at SS, port
skew 50.6 ps, SLVT 10.50%, utilization 52.01% final, scan with 104 spare flops counted apart),
and the views' read-back passed 59 of 59. The ``--release`` run was stopped, with the work landed,
after ``mutants``. Neither run is a sign-off of release 1.1. The release 1.0 configuration was
not signed off again in this run.

Ninth run: the wider crossing comparison at size
------------------------------------------------

Commit fd6d5c7, with the crossing comparison of commit 88f8215, in a clean clone set up as for
the eighth run (synthesis, the patch and the first round's placement reused by key from the
fourth run's build; the route and every later stage run again, since the route stage's key
changed). The first round's comparison found 207 held nets within the reach of the rules of
1,294 added or resized cells' metal, and routed them again with the 745 changed nets. The router
sessions:

.. list-table::
   :header-rows: 1

   * - round, session
     - nets routed
     - wall time
     - peak memory
     - result
   * - 1, 1
     - 952 (745 changed, 207 crossing)
     - 1,169 s
     - 48.8 GB
     - 52 router violations on its nets, 36 held nets named and freed; 44 corner-spacing conflicts
       with 44 held nets (25 on M3 at 18 by 7 nm, 2 on M3 at 18 by 8 nm, 16 on M2 at 8 by 18 nm,
       1 on M4 at 11 by 24 nm); 91 nets to route again
   * - 1, 2
     - 91, with 26 held nets read as regular
     - 630 s
     - 28.2 GB
     - 1 regular held net got new wires; 10 violations on its nets, 5 held nets freed; 5
       conflicts with 5 held nets; 15 violations between held wires only, left; 11 nets to route
       again
   * - 1, 3
     - 11, with 42 held nets read as regular
     - 340 s
     - 18.3 GB
     - clean, no conflict; 15 violations between held wires only, left. The round routed 994
       nets: 745 changed, 207 crossing the new cells, 42 held neighbours freed
   * - 2, 1
     - 9
     - 95 s
     - 5.5 GB
     - clean, no conflict, no neighbour freed

The first round ended in three sessions (2,139 s), and its first session again used the swap
file (48.8 GB). The splice steps found the wires of 108,715 and of 109,707 kept nets equal to
before, and no start cell moved. The second round's timing repair added 7 buffers
(BUFx4f_ASAP7_75t_L) and routed 9 nets.

The ECO's own stages in this run, from the start database to the GDS: the first round's route
(2,139 s) and splice (236 s), the timing repair (341 s), the second round's route (95 s) and
splice (218 s), fill and the final database (18 s) and the GDS (12 s), 3,059 s or 51 minutes;
with the synthesis (159 s), the netlist dumps (26 s), the patch (326 s) and the first round's
placement (593 s), which were reused from the fourth run by key, 4,163 s or 69 minutes. Timing
in the flow after the first round was -15.5 ps of setup at SS with 24 slew misses; the repair
left +89.2 ps of setup at SS, hold +19.7 ps at SS and +0.1 ps at FF, and no slew miss, and after
the second round's route +85.3 ps at SS and +2.7 ps of hold at FF.

``signoff run signoff/kogel_xbr_eco1.toml --only routing -j 2`` on this layout, started on its
GDS, gave::

    FAIL  routing      6 of 7 items passed, 982 s
            fail pending/*: nothing fails under the pending row kogel_xbr_eco1:routing:*: remove the row
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's

so the layout has no router-rule marker, and the pending row was removed (commit 48c882d, which
leaves signoff/pending empty). The ``make signoff`` and ``--release`` runs of commit fd6d5c7 on
this layout were stopped, since the stale row would fail ``routing`` in both, and the sign-off
was run again from a clean clone of commit 48c882d, with every stage reused by key from this
run's build (section Sign-off of release 1.1).

Sign-off of the fourth run's layout
-----------------------------------

``make signoff`` of the fourth run, on its own layout, gave, until this record was last
written::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 85 s
    PASS  placement    4 of 4 items passed, 97 s
    PASS  structure    7 of 7 items passed, 108 s
    PASS  grid         7 of 7 items passed, 145 s
    PASS  design       14 of 14 items passed, 176 s
    PASS  bench        18 of 18 items passed, 250 s
    PASS  coverage     3 of 3 items passed, 275 s
    PASS  equiv        6 of 6 items passed, 371 s
    PASS  crossings    13 of 13 items passed, 466 s
    PASS  frozen       5 of 5 items passed, 493 s
            note: placement: frozen.except allows 63 changes
            note: clock_tree: frozen.except allows 104 changes
    PASS  lvs          7 of 7 items passed, 869 s
    PASS  parasitics   3 of 3 items passed, 931 s
    PASS  electrical   19 of 19 items passed, 931 s
    PASS  slack        63 of 63 items passed, 945 s
    PASS  corners      14 of 14 items passed, 945 s

Later in the same run::

    PASS  macros       11 of 11 items passed, 1128 s
    PASS  gatesim      24 of 24 items passed, 2320 s
    PASS  power        6 of 6 items passed, 2467 s
    FAIL  drc          3 of 5 items passed, 2700 s
            fail rule/M2.S.6: 25 of 'Min. corner-to-corner spacing between two M2 : 20nm' at (137.98, 44.69) in kogel_xbr, (161.99, 135.98) in kogel_xbr, (127.99, 124.64) in kogel_xbr and 22 more; stock blocks have none
            fail rule/M3.S.6: 49 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (139.56, 102.12) in kogel_xbr, (162.68, 130.94) in kogel_xbr, (161.09, 130.31) in kogel_xbr and 46 more; stock blocks have none
    PASS  mutants      2 of 2 items passed, 2741 s

``lvs`` passes with the crossing mend. ``drc`` fails, as expected, on the corner-spacing class:
more markers than on the second run's layout (25 and 49 against 11 and 33), since 144 more nets
were routed against held wires. ``routing``, ``rtl``, the audits, ``record`` and the views'
read-back had not ended when the session's work was landed, and no ``--release`` run was made
on this layout. The run is therefore not a sign-off of release 1.1.

The own checks, which ``make signoff`` runs beside the command, ended on this layout with
``PASS own-signoff``: clock trees in every mode (core skew 70.0 ps and latest core sink 393.5 ps
at SS, against 63.5 ps and 386.4 ps in release 1.0; port skew 50.6 ps), SLVT share 10.50% of the
logic cells, utilization 48.23% at the start and 52.01% final, the scan shift of all 16 chains
with the capture burst check, scan enable reach at SS and FF, and the floorplan check (28,517
scan flops and 104 spare flops counted apart). ``make checks`` on the patched RTL passed the
controller simulation (12 of 12), the four-state, pointer-code and mutant proofs. The
development layout, without the crossing mend, had a core skew of 69.9 ps, so the rise from
release 1.0 comes from the spare flops on the core clock leaves, not from the clock nets routed
again.
