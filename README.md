# Kogel-XBR

Kogel-XBR is the routing switch core of an emulation backplane chip. It takes 64-bit flits from
eight PHY receive ports, looks each bundle's header up in a 512-entry destination table, switches
the bundle through an 8x8 crossbar into a deadline queue at its output, and sends it out earliest
deadline class first. Barrier flits close each emulated cycle. The block is one flat level,
`kogel_xbr`, in ASAP7 with ten SRAM macros, a 800 MHz core clock, a 781.25 MHz port clock, a
200 MHz AHB-Lite fabric clock and a 100 MHz scan clock. Release 1.1 is a functional ECO on the
release 1.0 layout: it changes what `BARRIER_STATUS[15:8]` reads and adds spare cells. Release
1.2 is a metal-only ECO on the release 1.1 layout: a read-only `REVISION` register at 0x00C,
built from five of those spare cells. Release 1.3 mends three reset defects of release 1.2 and
is laid out again by the release 1.0 flow, with release 1.1's spare groups placed before
routing; it reads `REVISION` 0x0000_0103. Release 2.0, not released, implements the release 1.2
function again with logic power as a goal (at most 42.0 mW on the bench's workload at TT,
against 46.6 mW in release 1.2), and reads `REVISION` 0x0000_0200.

![Routed kogel_xbr](doc/images/kogel_xbr_routed.png)

The picture is the routed layout of the closure run (runs/closure_run.rst), drawn by
`make pictures` and scaled to 700 x 350 pixels with ImageMagick: the eight queue macros along the
south edge, one per port slice, and the two route tables above the crossbar band.

## Targets and results

Release 1.3 figures come from the sign-off of release 1.3 (runs/release_1_3.rst, section
Sign-off, third try): `make signoff THREADS=8 SIGNOFF_FLAGS=--record` in a clean clone at commit
3913c04, which reran the layout's ECO stage and everything after it and signed the layout off,
recorded in runs/signoff.csv under `kogel_xbr_eco3`; skew, insertion, SLVT share and utilization
are the own checks of the same run.

Release 1.2 figures come from the release run of release 1.2 (runs/release_1_2.rst, section
Release run): `make signoff` from a clean clone at commit e14f5d6, which built the metal-only ECO
from the release 1.1 database and signed it off, recorded in runs/signoff.csv under
`kogel_xbr_eco2`. Figures that the change could not alter (those of cells, die, power and the
bench) equal release 1.1's, as the table says where they do.

Release 1.1 figures come from the sign-off of release 1.1 (runs/release_1_1.rst, section
Sign-off of release 1.1): `make signoff` from a clean clone at commit 48c882d, on the ECO layout
built from that commit's files in the ninth run of the same record, and recorded in
runs/signoff.csv under `kogel_xbr_eco1`. Release 1.0 figures come from the closure run
(runs/closure_run.rst): `make signoff` from a clean clone, with the RTL of commit a80ded4 and
every layout stage as at commit 263af70, recorded in runs/signoff.csv under `kogel_xbr`. The
release 1.0 run (runs/release_1_0.rst) rebuilt the same layout from a clean clone at commit
5650e1a, and its router, flow timing, own checks and all 18 sign-off figures equal the closure
run's.

| target | specification | release 1.3 | release 1.2 | release 1.1 | release 1.0 | run |
|---|---|---|---|---|---|---|
| clocks | core 800 MHz, port 781.25 MHz, fabric 200 MHz, scan 100 MHz; SS with 5% OCV | setup met in every mode at every corner, worst +51.4 ps at SS (func and capture, `request_first` of input 1 to the crossbar's flit clock gate of output 7) | setup met in every mode at every corner, worst +70.3 ps at SS (func and capture, AHB address register to bit 8 of the status read-data register, through the new AO22) | setup met in every mode at every corner, worst +85.3 ps at SS (func and capture, AHB address register to the `BARRIER_STATUS` read-data register) | setup met in every mode at every corner, worst +98.8 ps at SS (func and capture, arbitration to the crossbar's flit clock gate of output 7) | sign-off `slack` |
| hold | met at SS, TT and FF | met in every mode; worst +4.6 ps at FF in func, shift and capture (transmit port 0's `reading_class` to its queue macro's read address) | met in every mode; worst +0.8 ps at FF in capture and +2.7 ps in func and shift, on the same paths as in release 1.1 | met in every mode; worst +0.8 ps at FF in capture (`ahb_haddr[5]` to the AHB address register) and +2.7 ps in func and shift | met in every mode; worst +0.9 ps at FF in capture (same path) and +2.7 ps in func and shift (crossbar output to the input buffer of port 0) | sign-off `slack` |
| slew and capacitance | kit limits, 320 ps at SS | no pin over either limit; clock pins at most 41.2 ps at TT (sign-off's 60 ps) | no pin over either limit | no pin over either limit | no pin over either limit | sign-off `electrical` |
| skew, core and port | at most 80 ps, every mode | core 67.9 ps, port 51.0 ps at SS in every mode | core 69.8 ps, port 50.5 ps at SS in every mode, as in release 1.1 | core 69.8 ps, port 50.5 ps at SS in every mode | core 63.5 ps, port 50.4 ps | `make check-clock-tree` |
| insertion, core and port | at most 420 ps, every mode | core 391.0 ps (func, capture) and 391.6 ps (shift); port 327.2 ps and 369.1 ps, at SS | core 393.4 ps (func, capture) and 416.5 ps (shift); port 301.4 ps and 346.2 ps, at SS, as in release 1.1 | core 393.4 ps (func, capture) and 416.5 ps (shift); port 301.4 ps and 346.2 ps, at SS | core 386.4 ps and 408.8 ps; port 301.2 ps and 345.0 ps | as above |
| SLVT share | at most 28% of cells | 10.09% of logic cells | 10.50% of logic cells | 10.50% of logic cells | 10.62% | `make check-slvt` |
| static IR drop | at most 3% | 1.71% (12.0 mV), an estimate as in release 1.1 | 2.07% (14.5 mV), an estimate as in release 1.1 | 2.07% (14.5 mV), an estimate since the SRAM models give no power of their own | 2.07% (14.5 mV) | sign-off `ir` |
| power | none set | 103.9 mW on the bench's workload at TT, 56.9 mW of it in the macros (estimate) | 103.4 mW, as in release 1.1 (estimate) | 103.4 mW on the bench's workload at TT, 56.8 mW of it in the macros (estimate) | 103.2 mW | sign-off `power` |
| throughput | 100% of offered flits, fixed permutation | 100% | 100% | 100% | 100.000% | bench `test=workload` |
| header latency | at most 20 port cycles | 19 port cycles | 19 port cycles | 19 port cycles | 19 (worst over 272 bundles) | bench `test=latency` |
| trace bus latency | exactly 2 core cycles | 2 | 2 | 2 | 2 | bench `test=latency` |
| cells | planned 50,000 (estimate), size rule 1.5 x 100,000 | 102,086 synthesized from the release 1.3 RTL (sign-off's count); 110,391 placed, with release 1.1's spare groups | 100,092 synthesized from the release 1.2 RTL (sign-off's count); 109,156 placed, none added, removed, resized or moved | 100,593 synthesized from the patched RTL (sign-off's count); 109,156 placed: 1,301 added (253 patch, 1,040 spare, 8 repair buffers), 63 removed | 101,025 synthesized at FIFO_DEPTH 6 (the synthesis stage's 101,035 includes the ten macros), 107,918 placed | runs/synthesis_sweep.rst, sign-off `size` |
| die | 2:1 at 48% starting utilization, outline 293.76 x 146.88 um | the same outline; 48.41% at the start, 52.23% final | the same outline; 52.01% final | the same outline; 52.01% final | 293.76 x 146.88 um; 48.23% at the start counting tap cells (47.85% without), 51.70% routed | `make check-floorplan`, `make check-utilization` |
| routing | no violation, DRC and LVS clean | 0 router violations, 0 DRC violations beyond the stock classes, LVS clean | 0 router violations, 0 DRC violations beyond the stock classes, LVS clean | 0 router violations, 0 DRC violations beyond the stock classes, LVS clean (metal traced to pins) | the same | sign-off `routing`, `drc`, `lvs` |
| ECO | no start cell moves; the ECO's own stages in minutes | a new layout, not an ECO; its ECO stage added 3 hold buffers and hung 27 spare flops on nearer clock leaves, 61 nets routed in two router sessions with every other net's wires kept, in 42 minutes | 0 cells added, removed, resized or moved, fill and clock tree unchanged (sign-off `goals`, `frozen`); 12 nets routed in one router session of 183 s at 2.7 GB, no neighbour freed; the ECO's stages took 41 minutes, 22 of them in the decode and rewiring stages | 0 start cells moved (sign-off `goals`, `frozen`); 994 nets routed in the first round and 9 in the second, every other net's wires kept; the ECO's own stages took 69 minutes, 36 of them in the first round's router | not applicable | runs/eco_revision.rst, runs/release_1_1.rst |

The clock controller simulation (`make check-controller`, part of `make signoff`) drives both
controllers through the scan-to-capture switch-over and back, ten captures a run, with both
burst lengths and three random phase offsets each, at the core period (1,250 ps) and the port
period (1,280 ps). All 12 runs pass in the release run (runs/release_1_0.rst), and again on
the patched RTL in the sign-off of release 1.1 (runs/release_1_1.rst). The table gives,
for each controller and burst, the pulses per capture and the shortest clock phase over the
three offsets; a phase across a switch-over is judged against the functional limit.

| controller | burst | pulses per capture | shortest functional phase | shortest phase across a switch-over | limit |
|---|---|---|---|---|---|
| core, 1,250 ps | 1 | 1 in each of 30 captures | 625 ps | 5,017 ps | 562 ps |
| core, 1,250 ps | 2 | 2 in each of 30 captures | 625 ps | 5,017 ps | 562 ps |
| port, 1,280 ps | 1 | 1 in each of 30 captures | 640 ps | 5,000 ps | 576 ps |
| port, 1,280 ps | 2 | 2 in each of 30 captures | 640 ps | 5,000 ps | 576 ps |

No clock phase is cut: the shortest phase across a switch-over is at least the scan clock's own
half period (5,000 ps).

## Status

Release 1.0 is signed off at `kogel_xbr` (section Release 1.0). The RTL is frozen at commit
a80ded4 (doc/plan.rst, section RTL freeze). Release 1.1, the functional ECO `kogel_xbr_eco1`,
is signed off at commit 48c882d (section Release 1.1): `make signoff` from a clean clone of that
commit ended `SIGNOFF PASS kogel_xbr_eco1: 29 passed` with every own check and the views'
read-back passing, and `--release` on the same layout ended `SIGNOFF PASS kogel_xbr_eco1: 30
passed`. The same two runs, from a clean clone of commit 51f661b, which adds only the record,
the documents and the `--record` rows, passed again with the same verdicts
(runs/release_1_1.rst, section Sign-off at commit 51f661b). signoff/pending is empty.
Release 1.2, the metal-only ECO `kogel_xbr_eco2` that adds the `REVISION` register from release
1.1's spare cells, is signed off at commit e14f5d6: `make signoff` from a clean clone ended
`SIGNOFF PASS kogel_xbr_eco2: 29 passed` with every own check and the views' read-back passing,
and `--release` on the same layout `SIGNOFF PASS kogel_xbr_eco2: 30 passed` (section Release
1.2). The figures in this README come from the runs that each section names.

Release 1.3, configuration `kogel_xbr_eco3`, is signed off at commit 3913c04 (section Release
1.3): in a clean clone, `make signoff THREADS=8 SIGNOFF_FLAGS=--record` ended `SIGNOFF PASS
kogel_xbr_eco3: 28 passed` with every own check and the views' read-back (59 of 59) passing, and
`signoff run signoff/kogel_xbr_eco3.toml --release` on the same layout ended `SIGNOFF PASS
kogel_xbr_eco3: 29 passed` (runs/release_1_3.rst, section Sign-off, third try). The ECO stage
that mended the routed database's three hold misses also hangs spare flops that lie far from
their clock leaf on a nearer one, which took the worst clock slew at a register's clock pin at
TT from 76.0 ps (a spare flop, in the failing run at commit 96a452e) to 41.2 ps. signoff/pending
is empty.

Release 2.0, configuration `kogel_xbr_r2`, is not released (section Release 2.0). Its function,
bench, power patches and flow are in place and were judged up to global routing. No 2.0 layout
has been routed or signed off, and it does not have release 1.3's reset mends.

Closed:
- release 1.3: the three reset defects mended at their causes (eco/release_1_3), three
  bench runs that fail on the release 1.2 RTL and pass on 1.3, `make check-reset-overlap`, the
  mutant proof of survivor 26 on the 1.3 input stage, the interface's corrections (the core
  reset minimum, fourteen places settled where a reader had to guess, the first OKAY after a
  core reset at the 6th fabric edge), the review of the 1.3 plan changes
  (doc/design_review.rst, section Release 1.3), function sign-off on the 1.3 sources, and the
  1.3 layout's tree stage, its detailed routing with no violation, the ECO stage's hold repair
  (three buffers) and spare flop clocks (27 flops hung on nearer leaves), with every kept net's
  wires unchanged, the GDS, the views and their read-back, the own checks on the 1.3 layout,
  with the capture burst model of release 1.3's trace pipe, and sign-off with and without
  `--release` (runs/release_1_3.rst);
- release 2.0, so far: the locked limits with the logic power goal; `REVISION` 0x0000_0200 by one
  RTL and one model patch (release_2_0), with bench, coverage and the mutant draw passing on the
  2.0 RTL; the release 1.2 power breakdown (runs/power_breakdown.rst); two RTL power patches
  from it (release_2_0/power, runs/power_patches.rst), each followed by the mutant draw; the 2.0
  flow in its own folder with the tree trials behind its leaf setting
  (runs/r2_clock_tree_trials.rst); and `make check-counters`, which catches the mutant that the
  locked bench can't;
- `make bench` runs every test that a design file's entry names, as sign-off does, and refuses an
  entry it can't express (doc/verification.rst);
- register wait states settled from the RTL: 5 after an idle cycle and 6 back to back at every
  clock phase, 6 and 7 for `ROUTE_ENTRY`, checked by `make check-wait-states` over 1,250 phases
  (doc/interface.rst, section Responses, and doc/verification.rst, section Register wait states);
- release 1.2: the `REVISION` register in the specification (doc/interface.rst, section
  Registers, and doc/plan.rst, section Release 1.2), RTL, bench and model patches in
  eco/release_1_2, the bench test that fails on the release 1.1 RTL and passes on the 1.2 RTL
  and both netlists (doc/verification.rst, section Release 1.2), the metal-only ECO stages under
  make (mk/eco2.mk), the release 1.1 start rebuilt from committed files with its record's router
  result and sign-off figures (runs/release_1_2.rst), and its sign-off (section Release 1.2);
- release 1.1: the `BARRIER_STATUS[15:8]` rule in the specification (doc/interface.rst,
  section Barrier status), RTL, bench and model patches, the bench test that fails on the release
  1.0 RTL and passes on the patched one (doc/verification.rst, section Release 1.1), the ECO
  stages under make, 1,040 spare cells, and its sign-off (section Release 1.1);
- full-size RTL of every unit, with FIFO_DEPTH set to 6 (runs/synthesis_sweep.rst says why);
- specification (doc/plan.rst, doc/interface.rst), review table (doc/design_review.rst),
  verification summary (doc/verification.rst) and integration notes (doc/integration.rst);
- Murphi models of the barrier protocol and the queue pipeline (`make model`, last run at
  commit 5650e1a, runs/bench_models.rst);
- all bench runs pass on the RTL and on both netlists; coverage 99.6% of lines and 99.0% of
  branches; sign-off's mutant draw catches 29 of 30 and 19 of 20 with both benches (28 of 30
  by the main bench alone, which is what counts at a release), and the two survivors that no
  bench catches have proofs that they change no output where it is used (doc/verification.rst);
- hold and slew met before the ECO, by margins before routing that were measured against
  sign-off (runs/timing_correlation.rst); each mode timed in the flow with its own constraints
  (runs/mode_timing.rst);
- an ECO stage that routes only the changed nets, completed on a routed database with misses
  (runs/eco_incremental.rst), and run inside `make signoff`;
- own checks on the routed layout: clock-tree skew and insertion in every mode and corner, SLVT
  share, utilization, scan shift through all 16 chains, the floorplan check, the fall of
  `scan_en` against the first capture pulse at SS and FF (at least 2,802.9 ps to spare), and
  the controller, four-state, pointer-code and mutant proofs;
- hand-off views built by `make signoff` and read back against its sign-off run
  (`make views-check`, 59 of 59 checks pass in the release run);
- CI, the test command on a clean clone: 18 minutes in the closure run's session, 30 minutes
  on the release run's machine with a build beside it, and 25 minutes with both configurations
  and the mutant draw of release 1.1 at commit 2bcda76, with an ECO router and a sign-off run
  beside it, 31 minutes at commit 80382e1 beside the ECO router and a release sign-off
  run, 20 minutes at commit 51f661b beside a sign-off run, and 26 minutes at commit e14f5d6,
  with lock on all three configurations and release 1.2 judged in full, beside the release
  run's ECO stages; at commit 38b9500, with release 1.3 judged in full, the steps passed in
  28 and 6 minutes in two clones (section Use).

Open:
- release 1.3's tree stage still hangs spare flops on the leaf of earliest arrival, however far
  it is; the ECO stage moves those over 60 um from their leaf buffer afterwards, and a run from a
  clean checkout relies on that step (flow/eco_spare_clocks.tcl). Neither the flow's SDC nor
  `check-clock-tree` sets the clock slew limit of 60 ps at TT, which only sign-off judges;
- the views' make rules compare file dates, so a new checkout of an unchanged layout writes the
  views again (about 25 minutes), where the other stages compare content;
- release 1.3's detailed routing takes 1.4 to 3 times release 1.0's in each pass (5 h 17 min in
  all against 2 h 19 min, at the same thread count and nearly the same violations after each
  pass), so a build from a clean checkout needs about 7 hours to the routed database; the cause
  was not found (runs/release_1_3.rst, section Second run, to the end);
- a barrier that waits in a receive FIFO while its input's buffer is full is lost when a port
  reset empties the FIFO, and the release that needs it then never comes unless the board sends
  it again. Every release behaves so; release 1.3 leaves it as it is and the interface states it
  (doc/design_review.rst, row Q6);
- the release 1.2 ECO's stages took 41 minutes (runs/release_1_2.rst, section Release run). The
  router session that held release 1.1 at 48.8 GB now reads a window and took 3 minutes at
  2.7 GB, but the rewiring stage (13 minutes) estimates the whole design again for each of its
  seven tap trials, and the decode stage (8 minutes) and its proof (5 minutes) simulate both
  full netlists in Python. Estimating only the tapped nets and simulating only the cones near
  the change would cut both; neither was tried;
- the release 1.2 change costs the block 15 ps of its worst setup slack (+70.3 ps, against
  +85.3 ps in release 1.1), on bit 8 of the read-data register, whose old input now drives both
  A pins of an AO22 17 um away. The rewiring stage's placement estimate of that input was 51 ps
  too high (runs/eco_revision.rst, section Timing of the change);
- release 2.0 has no routed layout: detailed routing, the ECO stage, the views and sign-off
  of `kogel_xbr_r2` (with the logic power goal) were not run;
- the 2.0 power patches leave one mutant survivor in the sign-off draw (counter 34's carry
  enable), because no run of the locked bench makes 15 invalid-entry events; `make
  check-counters` catches it (doc/verification.rst, section Release 2.0);
- the ECO's own stages took 69 minutes, not the minutes that were the aim: the first round's
  router sessions took 36 of them, and its first session peaked at 48.8 GB, above the 47 GiB of
  this machine, so it used the swap file (runs/release_1_1.rst, section Ninth run). The cause is
  the scratch session's size: every one of about 109,000 held nets is read as special wires;
- the ECO routed 29 clock nets of release 1.0 again, 27 of them because new cells stand within
  the reach of their wires' spacing rules and 2 as freed neighbours: 26 branches of the gated
  trees of the input buffers, the route table, the crossbar outputs and the status counters,
  and 3 leaves of the port 0 queue's clock (runs/release_1_1.rst, section Ninth run). Clock
  skew and insertion stay within their limits (table above). Placing the spare flops clear of
  held M2 would have left those nets alone; that was not tried;
- mutant 15 can't be caught by the main bench, because the RTL has no scan chains to load the
  burst length register (doc/verification.rst, section Release 1.1). It stays a survivor at a
  release;
- detailed routing peaks at 46.7 GB (43.5 GiB) at 12 threads in the release run (46.2 GB in the
  closure run). It fits in the 47 GiB of this machine without swap, but lies above the 40 GB
  that leaves headroom, and the cause inside the router was not found (runs/closure_run.rst,
  section Router memory);
- hold at FF is met with only 0.9 to 2.7 ps to spare, and the flow's own extraction reads
  0.4 ps where sign-off reads 0.9 ps. Chip integration should time the block flat from the
  netlist, SPEF and SDC views rather than from the Liberty models alone (doc/integration.rst,
  section Known limits and open items);
- release 1.0's own ECO stage has made changes only on the second pass's routed database, whose
  result was never streamed out or signed off (runs/eco_incremental.rst); in the closure and
  release runs it found nothing to mend. It shares its scratch router with release 1.1's ECO,
  whose layouts before commit 6f3cc44 have the corner-spacing markers described above;

## Release 1.3

Release 1.3 mends three reset defects of release 1.2, each at its cause
(runs/release_1_3.rst, section The change). A port reset now drops every bundle that an input
holds when it sees the reset, whatever the contention at its output and however long the reset
lasts, and keeps the barriers that the core has read. A register write that overlapping fabric
and core resets answer with ERROR no longer takes effect, because the bridge's reset
synchronizers keep running through their own domain's reset. At a core reset
`trace_out_data` keeps the last valid word. `REVISION` reads 0x0000_0103. The interface gives
the behaviour (doc/interface.rst, sections Resets, Responses and Where requests meet), with the
core reset minimum corrected to 20 ns for a fabric period up to 5.0 ns and 25 ns above it.

The RTL and bench changes are patches in eco/release_1_3 that `make eco3-source` applies after
releases 1.1's and 1.2's to a copy in build/eco3/src. The bench patch adds `port_reset_drop`,
`reset_overlap` and `trace_reset`, each failing on the release 1.2 RTL and passing on 1.3
(doc/verification.rst, section Release 1.3), and `make check-reset-overlap` sweeps the clock
phases with late synchronizer samples. Release 1.3 is a new layout, not an ECO: release 1.0's
stage rules run in build/eco3/flow with the 1.3 design file and a tree stage that places release
1.1's spare groups before routing (flow/cts_spares.tcl), and signoff/kogel_xbr_eco3.toml signs
it off with the block's locked limits and no `[frozen]` table. The tree stage keeps the core's
shift insertion under the limit by feeding the core controller's scan input from the scan
clock's root buffer and by hanging each spare flop on the leaf of earliest arrival; without
either the first run read 441.3 ps (runs/release_1_3.rst, section Clock tree: shift
insertion).

The first full run of this flow on the 1.3 sources reached global routing with no overflow and
setup +15.5 ps at SS by the flow's global-route estimate (release 1.0's sign-off read 36 ps
above its flow at that stage), then detailed routing. A first router was stopped in its third pass; the second, alone on
the machine, ended with no violation after six passes in 5 h 17 min, with the flow reading
setup +51.3 ps at SS and one hold miss at each corner (-8.8 ps at SS, -5.3 ps at FF) for the
ECO stage (runs/release_1_3.rst, section Detailed route). On the 1.3 sources, `signoff run signoff/kogel_xbr_eco3.toml --only
lock,design,bench,coverage,mutants` passed: bench 18 of 18, coverage 99.6% of lines and 99.3% of
branches, mutants 28 of 30 and the control draw 20 of 20 by the main bench alone (at commit
b5bd6c8's bench, and again at 38b9500 with its two added cases).

The ECO stage then inserted three hold buffers (hold +22.3 ps at SS and +4.6 ps at FF by the
flow after the splice, every kept net's wires unchanged). A first sign-off, at commit 96a452e,
failed on one check: three spare flops, which the tree stage had hung on gated leaves of the
trace pipe's clocks up to 132 um away, saw up to 76.0 ps of clock slew at TT against sign-off's
60 ps. The ECO stage now also runs flow/eco_spare_clocks.tcl after its repair: every spare flop
more than 60 um from its leaf buffer is hung on the nearest leaf of the same clocks that has no
spare flop, slack to spare at its sinks, and an arrival no later than the core's latest
register, and the old and new leaf nets are routed again with the repair's nets. At commit
3913c04 it moved 27 spare flops and routed 61 nets in two router sessions, every other net's
wires unchanged (runs/release_1_3.rst, section Spare flop clocks). In a clean clone at that
commit, `make signoff THREADS=8 SIGNOFF_FLAGS=--record` reran the ECO stage and the stages after
it and ended `SIGNOFF PASS kogel_xbr_eco3: 28 passed`: setup +51.4 ps at SS, hold +4.6 ps at FF,
the worst clock pin 41.2 ps at TT, 103.9 mW. `--release` beside it on the same layout ended
`SIGNOFF PASS kogel_xbr_eco3: 29 passed` (runs/release_1_3.rst, section Sign-off, third try).

![Release 1.3 layout](doc/images/eco3_routed.png)

The picture is release 1.3's final database from the signed-off run, drawn by the flow's picture
step and scaled to 700 x 350 pixels with ImageMagick.

## Release 2.0

Release 2.0 implements the release 1.2 function again, with logic power (sign-off's
`power_mw` less `macro_power_mw`) at most 42.0 mW on the bench's workload at TT, on the same
outline, pins and macros, and `REVISION` reading 0x0000_0200 (doc/interface.rst, section
Registers). Its sources are rtl/, tb/ and model/ with the patches of releases 1.1 and 1.2, the
two release 2.0 patches in release_2_0 (RTL and model `REVISION` only) and the power patches in
release_2_0/power, written by `make r2-source` into build/r2/src. It does not have release
1.3's reset mends. Its flow runs release 1.0's stage rules in build/r2/flow with the 2.0 design
file, the tree stage that also places release 1.1's spare groups (flow/cts_spares.tcl, shared
with release 1.3), and the floorplan check's utilization as a ceiling. `make signoff-r2` builds
and signs it off.
No file that a release 1.0, 1.1 or 1.2 stage key hashes was edited. It is signed off by
signoff/kogel_xbr_r2.toml, which holds the locked limits and goal.

The measures came from a breakdown of release 1.2's sign-off power on its layout
(runs/power_breakdown.rst): 12.4 mW clock, 16.0 mW sequential and 18.2 mW combinational, with
8.1 mW in the input buffer's read select and the mux level behind it. Each was predicted before
it was tried, and measured with the flow's own power report on the workload's activity
(`make flow-power`), which read release 1.2's layout 0.48% above sign-off with placement
parasitics and 0.25% below it with the routed SPEF (runs/flow_power_correlation.rst).

| measure | predicted | measured (runs/r2_global_route.rst) |
|---|---|---|
| input buffer read through a one-hot select, entries stored inverted (RTL patch 10) | 4.0 mW | 7.3 mW at global route |
| carry gate on the event counters' upper bits (RTL patch 11) | 0.35 mW | 0.38 mW |
| tree clusters of 20 sinks within 60 um | 1.3 mW | 1.35 mW at the tree stage; not taken, because core skew rose by 7 ps |

| power at TT on the workload (mW) | release 1.2, sign-off | release 2.0, flow at global route |
|---|---|---|
| clock | 12.44 | 12.33 |
| sequential | 15.96 | 15.94 |
| combinational | 18.21 | 10.54 |
| logic | 46.61 | 38.80 |
| macros | 56.83 | 56.63 (the flow's Liberty read; sign-off reads 56.83) |

| cell class at global route | release 1.0 stage (mW) | release 2.0 (mW) |
|---|---|---|
| clock buffers | 12.14 | 11.91 |
| flops | 15.92 | 15.86 |
| repair buffers | 8.13 | 4.27 |
| logic | 7.76 | 4.00 |
| inverters | 1.04 | 1.22 |
| hold buffers (count) | 0.52 (3,202) | 0.36 (3,445) |
| spares | none | 0.08 (820 cells) |

Release 1.2's 3,202 hold buffers are 871 at SRAM inputs, 1,393 on scan paths, 861 at functional
flop inputs and 77 others (runs/power_breakdown.rst); the 2.0 database's were not classed yet.
Leakage at SS 100 C was 4.68 mW for release 1.2 by our own script. The 2.0 ECO stage ends with a
flavour swap of data cells to RVT by slack (flow/r2/swap.tcl), judged on leakage at SS and not
counted toward the goal; tried on release 1.2's routed database it took 34,814 cells to RVT and
cut leakage at SS by 17.5% with setup still +63.6 ps and FF hold +3.9 ps (runs/r2_flavour_swap.rst). Detailed routing, the ECO
stage, the views, the router's peak memory, the 2.0 layout picture and both sign-off verdicts
come with the first full 2.0 run.

## Release 1.2

Release 1.2 is a metal-only ECO on the release 1.1 database. `REVISION` at byte address 0x00C
reads 0x0000_0102, the major release in bits 15:8 and the minor in bits 7:0, and software that
reads 0 there has release 1.0 or 1.1 (doc/interface.rst, section Registers, and
doc/integration.rst, section Release identification). The RTL, bench and model changes are
patches in eco/release_1_2 that `make eco2-source` applies after release 1.1's to a second
copy. No file that a release 1.0 or 1.1 stage key hashes was edited, so both releases still
build and sign off as released: `make signoff-release-1.1` and `make signoff-release-1.0`.
`make stage-plan` lists the stages that a run would reuse; before the release run, on the
start build described next, it listed the 20 release 1.0 and 1.1 stages as reused and the 6
release 1.2 stages as to build. The ECO is signed off by signoff/kogel_xbr_eco2.toml, with the
block's limits, a `[frozen]` table that keeps base_layers, pins, outline and clock_tree with no
exception, and goals of 0 for cells added, removed, resized and moved.

The start was built first: release 1.1 from a clean clone at commit dbf5aea with its own
command and an empty ECO folder. Its router result equals release 1.1's record, its final
database is byte for byte the signed one, and its sign-off figures equal the signed run's (runs/release_1_2.rst,
section Start build).

In a clean clone at commit e14f5d6, with the release 1.0 and 1.1 stages hard-linked from the start
build and the release 1.2 folder empty, `make signoff THREADS=8 ROUTE_THREADS=12
SIGNOFF_FLAGS=--record` built the change from the start database to the GDS in 41 minutes,
wrote its views, and exited 0 after 2 h 13 min with CI and a second sign-off beside it. Its
sign-off run ended with

    SIGNOFF PASS kogel_xbr_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

with `frozen` (4 of 4: base_layers, pins, outline and clock_tree, no change each), `equiv` (6 of
6, against the resynthesized 1.2 RTL) and `rtl` (7 of 7) judged, the goals of 0 cells added,
removed, resized and moved met, PASS for every own check on the 1.2 layout (`make checks`,
`eco2-own-signoff`, with `make check-clock-tree` in func, shift and capture) and
`views-check: 59 of 59 checks pass`. Its `--record` rows are the `kogel_xbr_eco2` rows of
runs/signoff.csv. On the same layout, `signoff run signoff/kogel_xbr_eco2.toml --release` ended
with

    SIGNOFF PASS kogel_xbr_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

Releases 1.0 and 1.1 were not signed off again in that run.

| step | result (runs/eco_revision.rst and runs/release_1_2.rst) |
|---|---|
| endpoints whose function changed | 2 of 60,547 compared: the D pins of `u_status_registers.read_data_q[1]` and `[8]`, each its old value ORed with one condition |
| decode | the condition as the AND of three decoder nets of the start, each found by its function on patterns drawn around a z3 witness and proved by z3 |
| taps | `_090875_`, `_032320_` and `net16115`, each timed before it was taken; the NAND2 output on the worst path would have cost 28 ps, so its buffered copy was tapped |
| spares used | 5: the AO22, NAND2 and both INV of `spare_g080` and the AO22 of `spare_g081`; 1,035 stay free |
| routing | 12 nets whose pins changed, routed in one session in a 2,008 square-micron window (183 s, 2.7 GB); no neighbour freed, every other net's wires kept |
| cells | 0 added, removed, resized or moved; fill and the clock tree unchanged |
| timing | setup +70.3 ps at SS on bit 8 (was +144.4 ps), bit 1 +171.2 ps (was +237.2 ps); hold at the two inputs better by 25 ps |
| ECO wall time | 41 minutes from the start database to the GDS, peak 5.2 GB (the rewiring stage) |

![Spares of the change](doc/images/eco2_change.png)

The picture shows the spare groups around the status registers, with the five used spares in
red (in `spare_g080`, left, and `spare_g081`, right) and the free ones in blue, drawn with `make eco2-picture`'s script on the release run's
layout.

## Release 1.1

Release 1.1 is a functional ECO on the release 1.0 database. `BARRIER_STATUS[15:8]` now reads 1
for output p exactly while a released barrier waits to leave it, and 0 from a core reset until
the first release (doc/interface.rst, section Barrier status). Release 1.0 could show outputs as
owing a barrier when none had been released. The frozen design's RTL, bench, model, constraints,
flow scripts and signoff/kogel_xbr.toml are those of release 1.0. The RTL, bench and model
changes are patches in eco/ that `make eco-source` applies to a copy, and the ECO is signed off
by its own configuration, signoff/kogel_xbr_eco1.toml, with the same limits and a `[frozen]`
table whose start is the rebuilt 1.0 database.

Release 1.1 is signed off. Its sign-off is now `make signoff-release-1.1`. The ECO's stages run
under make (mk/eco.mk, run record Barrier status ECO), and the runs made to sign it off are in
runs/release_1_1.rst. In a clean clone at commit
48c882d, whose build folder held hard links to the ninth run's build of the same files,
`make signoff THREADS=8 ROUTE_THREADS=12 SIGNOFF_FLAGS=--record` reused every stage by key,
wrote the views again and exited 0 after 64 minutes. Its sign-off run ended with

    SIGNOFF PASS kogel_xbr_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

with `frozen` (5 of 5), `equiv` (6 of 6) and `rtl` (7 of 7) judged, followed by PASS for every
own check on the ECO layout (`make checks`, `eco-own-signoff`) and `views-check: 59 of 59 checks
pass`. On the same layout, `signoff run signoff/kogel_xbr_eco1.toml --release` ended with

    SIGNOFF PASS kogel_xbr_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The release 1.0 configuration was not signed off again in these runs. The ECO, as the ninth run
built it from commit fd6d5c7 (whose build files equal those of 48c882d):

| step | result (runs/release_1_1.rst, sections Ninth run and Sign-off of release 1.1) |
|---|---|
| endpoints whose function changed | 8 of 60,547 compared: the D pins of `u_status_registers.read_data_q[15:8]` |
| patch | 253 cells added from the new netlist's cones, 63 start gates swept, 334 cone inputs taken from start nets, each of 443 cuts proved by z3 (1 refuted); none resized |
| spare cells | 1,040 in 104 groups on a 16 x 8 grid: 104 each of SDFHx1, AO22x1, AOI21x1, OAI21x1, NAND2x1, NOR2x1, BUFx2 and TIELO, and 208 INVx1; each spare flop on a `core_clk` leaf |
| first round | 1 repair buffer; 994 nets routed again with every other wire held (745 changed, 207 within the reach of the spacing rules of new cells' metal, 42 held neighbours freed) in three router sessions (1,169 s at 48.8 GB, 630 s and 340 s); setup then -15.5 ps at SS, 24 slew violations |
| second round | 7 buffers; 9 nets routed again in one session (95 s); setup +85.3 ps at SS and hold +2.7 ps at FF by the flow's extraction, no slew or capacitance violation |
| start cells moved | none; every kept net's wires equal to before |
| ECO wall time | 69 minutes from the start database to the GDS, 51 of them in the stages after the first round's placement |

The ECO's first layouts failed `lvs` on shorts between held wires of release 1.0 and the spare
flops' M2, and `routing` and `drc` on corner spacing between the ECO's wires and held wires,
which the scratch router does not check against special wires. The route stage now routes again
every held net within the reach of a new cell's metal, and its scratch sessions read a copy of
the technology LEF in which M2 and M3 spacing is 20 nm corner to corner and 18 nm side by side,
so that the router keeps corner spacing from held wires (runs/release_1_1.rst, sections Why LVS
failed, Why routing and DRC failed, The mend, fourth form, and Ninth run).

![ECO cells on the signed die](doc/images/eco1_signed_die.png)

The picture shows the signed layout with the patch and repair cells in red and the spare groups
in blue, drawn by `make eco-pictures` in the clone of commit 48c882d (runs/release_1_1.rst,
section Sign-off of release 1.1). The integration notes (doc/integration.rst, section Spare
cells) say what a metal-only change can and cannot reach with the spares.

## Release 1.0

Release 1.0 is the layout that `make signoff` builds at commit 5650e1a (RTL of commit a80ded4).
In a clean clone at that commit, on a machine whose build folder started empty,
`make signoff THREADS=8 ROUTE_THREADS=12` rebuilt the level to GDS and the views, and exited 0
after 4 h 59 min (runs/release_1_0.rst). Its sign-off run ended with

    SIGNOFF PASS kogel_xbr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

followed by PASS for every own check (`make checks own-signoff`) and
`views-check: 59 of 59 checks pass`. On the same layout,
`signoff run signoff/kogel_xbr.toml --release` ended with

    SIGNOFF PASS kogel_xbr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The command's reasons for the five: the configuration freezes nothing and lists no rebuilt view,
the kit has no antenna rules, no macro is a hardened block with a GDS and no netlist (levels),
and no planted fault is listed (faults).

Release 1.0 stays buildable: `make signoff THREADS=8 ROUTE_THREADS=12` in a checkout of commit
5650e1a rebuilds it, and its figures stand. In the current tree the same stages build it as the
ECO's start, and `make signoff-release-1.0` signs it off with signoff/kogel_xbr.toml as that
commit did.

## Tools

The project needs the installed sign-off command `signoff` (only its SIGNOFF PASS counts as signed
off), Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, SBY, KLayout and, for the
ECO's patch, z3, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. `make model`
also needs Debian's `rumur`.

## Use

The test command, which CI runs on every landing:

    make ci

It writes the release 1.3 sources (`make eco3-source`), runs `signoff run --only lock` on the
configurations of releases 1.0, 1.1, 1.2 and 2.0 (signoff/kogel_xbr.toml, kogel_xbr_eco1.toml,
kogel_xbr_eco2.toml and kogel_xbr_r2.toml), `signoff run --only
lock,design,bench,coverage,mutants` on signoff/kogel_xbr_eco3.toml (release 1.3), the own checks
with the four-state check on release 1.3, the release 1.3 flow through global placement, the
floorplan and scan check on the globally placed database, and `signoff run --early` on its
power-grid database. The released sources of 1.0 to 1.2 are frozen, so their bench, coverage and
mutant results stand from their sign-off. At commit 38b9500, clean clones with an empty HOME
passed every step: the flow, early sign-off and own checks in 28 min 28 s at 8 threads, and the
lock and release 1.3 function steps in 6 min 13 s in a second clone, since the first clone's
sign-off steps met a folder that an aborted earlier run had written into. Other targets: `make bench`, `make checks`, `make synth`,
`make place`, `make place-timing`, `make model` (outside CI), `make power-breakdown`, and
`make own-signoff` on a layout.

`make signoff` builds release 1.3 in build/eco3 from its sources (`make eco3-source`, then
`make eco3-synth` to `make eco3-finish`, which run release 1.0's stage rules in build/eco3/flow
with the 1.3 design file and the tree stage that places the spare groups), builds its views,
signs it off with signoff/kogel_xbr_eco3.toml into build/signoff/eco3 with the own checks beside
it and the views' read-back after it, and prints each stage's wall time and peak memory (`make
eco3-times`). `make signoff-r2` does the same for release 2.0 in build/r2 and has not yet run to
its end. The older releases were signed off at commits 5650e1a (1.0), 48c882d (1.1) and e14f5d6
(1.2), and their targets stay in the tree outside `make signoff` and CI. Release 1.3's layout
needs none of the ECO stages of releases 1.1 and 1.2. Since commit 67a16aa, at which `make
stage-plan` showed all 26 stages of releases 1.0 to 1.2 reused on the release 1.2 build, only
the release 2.0 tree stage (renamed flow/cts_spares.tcl) and scripts/ci.sh changed among the
flow, constraint and script files, and no release 1.0 to 1.2 stage key hashes either, until
commit 3913c04 changed flow/eco.tcl (the release 1.3 edit's hook, inactive without `ECO_EDIT`):
release 1.0's ECO stage key moves with it, so `make signoff-release-1.2` on an older build runs
that stage again. This was not run after the change; where the routed database has nothing to
mend, as in release 1.0's closure and release runs, the stage passes it on unchanged and the
later stages' keys, which hash content, stay.
`make signoff-release-1.2` builds the release 1.0 and 1.1 stages where
their inputs changed, makes the release 1.2 change in build/eco2 (`make eco2-finish` stops at
its GDS), builds its views, signs it off with signoff/kogel_xbr_eco2.toml into
build/signoff/eco2 with the own checks beside it and the views' read-back after it, and prints
each ECO stage's wall time and peak memory (`make eco2-times`). `make signoff-release-1.1` does the same for release 1.1: it builds the
release 1.0 stages where their inputs changed, applies the ECO in
build/eco (`make eco-finish` stops at its GDS), builds the ECO layout's views, and signs it off
with signoff/kogel_xbr_eco1.toml into build/signoff/eco1, with the own checks on the ECO layout
beside it and the views' read-back after it. The ECO layout's views are in
build/eco/flow/views, as listed below for release 1.0, and release 1.2's in build/eco2/flow/views.
From an empty build folder `make signoff-release-1.2` takes the release 1.0 stages' time (below), about 70
minutes of release 1.1 ECO stages, about 40 minutes of release 1.2 ECO stages and about an hour
of sign-off; the release 1.1 sign-off with its stages reused by key took 64 minutes
(runs/release_1_1.rst, section Sign-off of release 1.1). `make signoff-release-1.0` is the release 1.0 sign-off as described
next.

`make signoff-release-1.0` rebuilds the level from a clean checkout to GDS and the hand-off views in
build/flow/views (GDS, LEF, Liberty for each mode at SS and FF, SPEF, netlists, scan chains and
the SDC of each mode), runs the full sign-off into build/signoff/full, then the own checks, and
last `make views-check`, which reads every view back and compares it with that sign-off run.
It takes about four and a quarter hours at 8 threads with `ROUTE_THREADS=12` on an idle
machine: 17 minutes of global placement, 128 minutes of detailed routing at up to 46 GB, and
58 minutes of sign-off (runs/closure_run.rst). The release run took 4 h 59 min with a CI run and
a second sign-off beside it (runs/release_1_0.rst). `SIGNOFF_FLAGS=--record` writes the run's figures to runs/signoff.csv.
`make views` builds the views alone from the final layout. A model, an SDC or the LEF can be
built alone by naming its file as the target (for example
`make build/flow/views/kogel_xbr_func_slow.lib`). The netlists and the chain list come with the
LEF, and the fast SPEF with the slow one.

| view | files in build/flow/views | written by |
|---|---|---|
| layout | `kogel_xbr.gds` | KLayout from the final DEF |
| abstract | `kogel_xbr.lef`: outline, pins on their edges and layers, obstructions on M1 to M7, VDD and VSS straps on M7 as pins | OpenROAD `write_abstract_lef` |
| netlists | `kogel_xbr.v`, and `kogel_xbr.pg.v` with supply pins; `kogel_xbr_scan_chains.txt` | OpenROAD `write_verilog`, the scan stitching stage |
| parasitics | `kogel_xbr_slow.spef`, `kogel_xbr_fast.spef` (one set of extraction rules serves both) | OpenROAD `extract_parasitics` |
| constraints | `kogel_xbr_MODE_CORNER.sdc` for func, shift and capture at slow and fast | OpenSTA `write_sdc`, one session each |
| timing models | `kogel_xbr_MODE_CORNER.lib`, same set | OpenSTA `write_timing_model`, one session each |

`make mode-timing` times each mode on the flow's extraction. A trial run can cap the router with
`ROUTE_END_ITERATION=N`, skip the ECO repair with `ECO_REPAIR=0`, and give the router its own
thread count with `ROUTE_THREADS`.
