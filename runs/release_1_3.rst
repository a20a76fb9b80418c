Release 1.3
===========

Release 1.3 of ``kogel_xbr`` is release 1.2 with three reset defects mended, laid out again by
the release 1.0 flow in build/eco3 (``make eco3-source`` to ``make eco3-finish``) and signed off
by signoff/kogel_xbr_eco3.toml. This record gives the change, its tests and the layout run.

The change
----------

Each defect was seen at the pins of the release 1.2 RTL and is mended at its cause by
eco/release_1_3/12-reset-defects-rtl.patch:

.. list-table::
   :header-rows: 1
   :widths: 26 37 37

   * - defect
     - cause
     - mend
   * - bundles waiting in the input buffers when a port reset begins are sent after it
     - the input stage only wrote an abort marker behind what it had read and went on presenting
       its bundles, and the queues drop writes only until their exit handshake ends
     - from the cycle after it sees the reset until its decode passes the latest reset's marker,
       the input stage drops every header it decodes with its payloads, aborts an open bundle and
       passes barriers; each dropped bundle counts once in ``ABORT_DROPS``
   * - after overlapping fabric and core resets, a register write answered with ERROR takes
       effect
     - the slave cleared its core reset synchronizer with the fabric reset, so for two fabric
       edges it took the core as out of reset and raised a request that the core carried out
       once its own reset ended
     - the slave's copy of the core reset and the bridge's copy of the fabric reset keep running
       through their own domain's reset, as every other reset synchronizer does
   * - at a core reset, ``trace_out_data`` takes a word that never left with ``trace_out_valid``
       high
     - stage 2's clock gate was enabled by ``stage1_valid`` alone, still 1 on the edge at which
       the reset clears it
     - the enable is ``stage1_valid`` gated with the reset

``REVISION`` reads 0x0000_0103. The 1.3 sources synthesize to 102,096 cells (release 1.2:
100,092).

Tests
-----

The bench patch eco/release_1_3/13-reset-defects-bench.patch adds ``port_reset_drop``,
``reset_overlap`` and ``trace_reset`` to the runs of the design file (each after the reset run of
its domain, since sign-off allows twelve runs). Each fails on the release 1.2 RTL and passes on
1.3 (Kogel-XBR verification summary, section Release 1.3). ``make check-reset-overlap`` sweeps
the phase of the core clock against the fabric clock with late first-stage samples in the
bridge's and the reset synchronizers. On release 1.2 its first part failed 7,775 of 34,954 writes
(answered ERROR and carried out). On release 1.3 all 63,578 trials met the rule, and the first
AHB transfer after a core reset was refused at the 5th fabric edge 799 times, which moved that
figure of the interface to the 6th edge. Sign-off's function checks on the 1.3 sources::

    PASS  bench        18 of 18 items passed, 205 s
    PASS  coverage     3 of 3 items passed, 280 s
    PASS  mutants      2 of 2 items passed, 646 s
          note: all: 93.3% by the design's own bench alone, which is what binds at a release
          note: survivor 26 (all): ... input_stage.sv:409: bit 2 of a constant inverted in 'if (reset) begin' ...

Survivor 26 is release 1.0's (the reset value of ``bundle_output``), and ``make
check-mutant-proofs`` proves it on the 1.3 input stage.

Clock tree: shift insertion
---------------------------

The first run, at commit b5bd6c8's sources with release 2.0's tree stage, read the core's
insertion in shift at SS with the flow's placement parasitics as

.. code-block:: text

   core   scan_clk  slow      23628     367.4     441.3     73.9  FAIL
        441.3 ps  spare_g048_flop/CLK
   core   scan_clk    slow     23524     367.4     432.7     65.3    (registers alone)

against the specification's 420 ps. Release 1.0 read 408.8 ps at sign-off. Two causes were found
in the layout. The tree builder roots ``scan_clk``'s small tree at the centroid of the three
controllers' scan inputs and gave the core controller a branch buffer at (141.0, 65.3) um, shared
with the port controller 55 um further south, so the core's scan leg ran south past the
controller and back: 141.4 ps to the core root in shift against 111.8 ps in func. And
eco_spares.tcl hangs each spare flop on the nearest ungated core leaf with slack to spare, which
for the groups at the die's west and east edges lay 100 to 115 um away, so those flops became the
latest sinks and slowed their leaves' own sinks.

The tree stage now connects the core controller's scan gate to the root buffer's net, and hangs
every spare flop again on the core leaf, gated or not, with slack to spare that gives the
earliest estimated arrival (the leaf's latest arrival plus 0.3 ps for each micron to the flop).
A first form that moved only late spares to the nearest early leaf still left one at 425.4 ps,
100 um from its leaf, and was replaced. The stage's figures after the change:

.. list-table::
   :header-rows: 1

   * - at SS, flow placement parasitics
     - first run
     - after the change
   * - core insertion in shift, registers
     - 432.7 ps
     - 410.1 ps
   * - latest spare flop in shift
     - 441.3 ps
     - 395.6 ps (the stage's estimate)
   * - core skew in shift
     - 73.9 ps (with spares)
     - 65.3 ps
   * - setup after the tree's repair
     - +62.2 ps
     - +50.3 ps

Global route
------------

No overflow (M2 and M3 at 54% of their resources), 1,183,316 um of wire, 47 slew buffers and 440
hold buffers in repair, 976 s at 4.3 GB::

    global route slow  setup WNS     15.5 ps  TNS        0.0 ps   hold WNS     20.0 ps  TNS        0.0 ps
    global route fast  setup WNS    347.6 ps  TNS        0.0 ps   hold WNS     -9.1 ps  TNS     -265.9 ps
    after repair slow  setup WNS     15.5 ps  TNS        0.0 ps   hold WNS     17.9 ps  TNS        0.0 ps
    after repair fast  setup WNS    347.6 ps  TNS        0.0 ps   hold WNS      5.5 ps  TNS        0.0 ps

With placement parasitics the worst core path is +50.7 ps, into the clock-gate enables of
port 0's input buffer entries. Release 1.0's flow read +62.5 ps after repair at this stage and
its sign-off +98.8 ps.

Detailed route
--------------

First run, stopped
~~~~~~~~~~~~~~~~~~

The first router started from the global route database at 12 threads, with bench, check and
formal runs of up to 8 threads beside it for most of its first two passes. It was stopped in its
third pass, without a routed database, after 32,995 and 3,878 violations (passes of 1 h 31 min
and 2 h 03 min).

Second run, to the end
~~~~~~~~~~~~~~~~~~~~~~

``make eco3-route THREADS=8 ROUTE_THREADS=12`` from the same global route database (its key
matched, so no earlier stage ran), started at 03:52 and alone on the machine until it ended. It
finished with no violation after six passes, in 19,043 s of wall time (5 h 17 min) at a peak of
48,118,132 kB by /usr/bin/time (45.9 GiB of the machine's 47.2 GiB). The swap file was in
place, and ``free`` read 0 MB of swap in use after the run. The passes, from the router's log:

.. list-table::
   :header-rows: 1
   :widths: 16 20 16 16 16 16

   * - pass
     - violations after it
     - minutes
     - release 1.0, violations
     - release 1.0, minutes
     - router's peak (MB)
   * - 0
     - 32,995
     - 78.2
     - 32,389
     - 35.9
     - 41,954
   * - 1
     - 3,878
     - 124.1
     - 3,469
     - 49.1
     - 46,990
   * - 2
     - 1,884
     - 66.2
     - 1,934
     - 25.7
     - 46,990
   * - 3
     - 40
     - 35.7
     - 38
     - 11.8
     - 46,990
   * - 4
     - 2
     - 4.9
     - 2
     - 3.4
     - 46,990
   * - 5
     - 0
     - 0.5
     - 0 (passes 5 and 6)
     - 2.3
     - 46,990

The violation counts follow release 1.0's, and the first run's first two passes gave the same
counts as this one, so the router repeats at a fixed thread count. Each pass took 1.4 to 3.0
times release 1.0's, alone on the machine; the first run, with load beside it, was only 17%
slower in its first pass. The cause was not found: the flow's scripts from the global route on
are release 1.0's, the wire length at global route is 1% longer and the violations after each
pass are within 12% of release 1.0's. Differences that were not measured on their own: the
1,040 spare cells in 104 groups placed at the tree stage, 440 hold buffers at global route
against 142, and the machine, which was replaced between the two runs.

The flow's timing on the routed wires, with its own margins::

    detailed route slow  setup WNS     51.3 ps  TNS        0.0 ps   hold WNS     -8.8 ps  TNS       -8.8 ps
    detailed route fast  setup WNS    357.4 ps  TNS        0.0 ps   hold WNS     -5.3 ps  TNS       -5.3 ps

One endpoint at each corner misses the flow's hold target, so the ECO stage has work to do.

ECO stage
---------

``make eco3-eco THREADS=8 ROUTE_THREADS=12`` read the routed database with its extracted
parasitics, found no setup, slew or capacitance miss and three hold endpoints (worst -8.796 ps,
at the scan input of ``g_port[6].u_input_stage.u_input_buffer.g_entry[6].entry_data[48]``),
inserted three hold buffers and left 6 nets to route again::

    routed       slow  setup WNS     51.3 ps  TNS        0.0 ps   hold WNS     -8.8 ps  TNS       -8.8 ps
    routed       fast  setup WNS    357.4 ps  TNS        0.0 ps   hold WNS     -5.3 ps  TNS       -5.3 ps
    repaired     slow  setup WNS     51.3 ps  TNS        0.0 ps   hold WNS     22.3 ps  TNS        0.0 ps
    repaired     fast  setup WNS    357.4 ps  TNS        0.0 ps   hold WNS      4.5 ps  TNS        0.0 ps

The route step then stopped with ``eco_route: build/eco3/flow/eco_cells.txt is missing``. Its
check of held wires that cross new cells reads the cell list that the patch step of a functional
ECO writes, and the repair step, whose path with changes had not run in ``make`` since that
check was added (release 1.0's routed database needed no repair), wrote none. The repair step now
writes the list of added, resized and removed cells in the same form (commit 56037f5).

The second try, ``make eco3-eco THREADS=8 ROUTE_THREADS=12`` at commit 2078620 from the same
routed database, found the same three endpoints, inserted the same three buffers and ran to its
end. The route step read 110,943 nets as held special wires, routed the 6 changed nets in one
router session with no violation and no corner-spacing conflict, freed no neighbour and found no
held net crossing the three new cells. The splice found all 110,945 kept nets with exactly their
wires from before the stage::

    after eco    slow  setup WNS     51.3 ps  TNS        0.0 ps   hold WNS     22.3 ps  TNS        0.0 ps
    after eco    fast  setup WNS    357.4 ps  TNS        0.0 ps   hold WNS      4.6 ps  TNS        0.0 ps
    after eco    slew violations 0, capacitance violations 0

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - step
     - wall (s)
     - peak (kB)
   * - repair
     - 509
     - 4,905,292
   * - route (one router session)
     - 244
     - 4,893,856
   * - splice and extraction
     - 459
     - 4,210,240

The stage took 20 minutes in all.

Spare flop clocks
~~~~~~~~~~~~~~~~~

Sign-off then failed on the clock slew at three spare flops (section Sign-off, second try). The
ECO stage of release 1.3 now also runs an edit after the repair, flow/eco_spare_clocks.tcl, which
flow/eco.tcl's repair step sources when ``ECO_EDIT`` names it (mk/eco3.mk does; the script enters
the stage's key). Each spare flop more than 60 um (Manhattan, between cell origins) from its leaf
buffer is hung on the nearest leaf buffer that drives the same clocks, carries no spare flop yet,
has at least 10 ps of hold and 20 ps of setup at its sinks' data inputs, and whose latest shift
arrival at SS plus 0.3 ps a micron stays at or under the core's latest register (391.0 ps). The
old and the new leaf net lose their wires and are routed with the repair's nets. A timer session
at TT on the failing run's final database (the scratch script of section Sign-off) had read every
spare flop at 60 um or less from its leaf buffer at 36.6 ps or less, and those over 60 um up to
76.0 ps.

``make eco3-eco THREADS=8`` at commit 3913c04, in a clean clone with build/eco3 hard-linked from
the second try's build, reran the stage from the same routed database. The repair found the same
three hold endpoints and inserted the same three buffers; the edit hung 27 spare flops on nearer
leaves (all but one on leaves of ``core_clock_regs``; spare_g002_flop from 131.7 um to
33.8 um, spare_g010_flop from 127.7 to 24.7 um, spare_g020_flop from 96.9 to 2.3 um; the
farthest new leaf, spare_g016_flop's at the west edge, 56.3 um, against 74.4 um before), which
left 60 nets to route. The first router session routed them with no violation, and its check of
corner spacing against held wires found one conflict on M3 between
``clknet_leaf_19_u_trace_pipe.stage2_clock`` and the held ``net12912``; the second session routed
that leaf again with ``net12912`` freed, and ended with no violation or conflict. The splice found
all 110,890 kept nets with exactly their wires from before the stage, and no antenna violation::

    after eco    slow  setup WNS     51.4 ps  TNS        0.0 ps   hold WNS     22.2 ps  TNS        0.0 ps
    after eco    fast  setup WNS    357.5 ps  TNS        0.0 ps   hold WNS      4.6 ps  TNS        0.0 ps
    after eco    slew violations 0, capacitance violations 0

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - step
     - wall (s)
     - peak (kB)
   * - repair and edit
     - 645
     - 4,903,088
   * - route, first session (stopped for the conflict)
     - 918
     - 14,553,772
   * - route, second session
     - 312
     - 5,808,156
   * - splice and extraction
     - 632
     - 4,210,776

The stage took 42 minutes. The same scratch timer session at TT, on the stage's database with the
flow's extraction, then read the worst register clock pin at 44.95 ps
(``g_port[7].u_rx_fifo.g_entry[4].u_clock_gate.u_icg/CLK``), and the worst spare flop at 36.6 ps
(spare_g100_flop, 59.9 um from its leaf buffer, not moved).

Sign-off
--------

First try, in a clean clone at commit 2078620 with build/eco3 hard-linked from the development
build: ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` wrote the GDS (45 s) and the views, and
the own checks failed in ``check-scan-shift``: every chain shifted, flushed and loaded, but the
capture burst check found no edge count that explained the two core bursts of two (130 and 129
wrong flops, the first ``u_trace_pipe.stage2_data[0]``). Its model of the trace pipe was release
1.2's, whose stage 2 takes a word on every edge with ``stage1_valid`` high, while release 1.3's
takes none while the reset is high, and the load starts a reset that has just ended. Commit
96a452e gives the model release 1.3's enable when the runner is given
``SCAN_TRACE_ENABLE=stage1_valid_and_not_reset``, which release 1.3's own sign-off sets, and the
runner fails without the setting. On the 1.3 layout the check then passed all 8 bursts; on the
same netlist with the reset input of the stage 2 enable's NOR tied to 0 (release 1.2's enable) it
failed 2 of 8. That run was stopped before its end.

Second try, in a clean clone at commit 96a452e with the same hard links: the views were written
again (their make rules compare file dates, and the clone's files are newer), then sign-off,
with ``--release`` started in the same clone 9 minutes after sign-off began. Both ended FAIL on
one check::

    FAIL  clocks       24 of 27 items passed, 7958 s
            fail slew/func/TT: 75.983 ps (at most 60), spare_g002_flop/CLK; 3 of 28685 pins over
            fail slew/shift/TT: 75.983 ps (at most 60), spare_g002_flop/CLK; 3 of 28675 pins over
            fail slew/capture/TT: 75.983 ps (at most 60), spare_g002_flop/CLK; 3 of 28685 pins over
    SIGNOFF FAIL kogel_xbr_eco3 (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

    SIGNOFF FAIL kogel_xbr_eco3 (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults   (--release)

Every other check passed, among them bench, gatesim (24 of 24), equiv, rtl, coverage, mutants,
slack (63 of 63), electrical, ir, power, drc, lvs, routing and goals. ``--record`` wrote setup
+51.3 ps and hold +4.6 ps at sign-off, 103.96 mW, 1.0209e+05 synthesized cells and 9.5423e+05 um
of wire; those rows are not committed, since the run failed. The own checks all passed (core skew
67.7 ps and insertion 390.9 ps at SS in func, 391.4 ps in shift; port 51.0 ps and 327.2 ps, 369.1 ps
in shift; SLVT 10.09%; utilization 48.41% at the start and 52.23% final; scan shift and capture
burst; scan enable reach with at least 2,843.5 ps to spare), and ``views-check: 59 of 59 checks
pass``. Stage times by ``make eco3-times``: global place 1,324 s, tree 1,160 s, global route
976 s, detailed route 19,043 s (peak 48.1 GB), ECO 509 s and splice 459 s.

The clock slew limit is sign-off's ``clock_slew_ps`` for this kit, 60 ps at a register's clock
pin at TT; no SDC of the block sets a clock-path slew, so neither the flow nor
``check-clock-tree`` (which reports 76.0 ps at TT at the same pin, with no limit) judged it. A
timer session on the final database with the slow SPEF at TT (a scratch script, not committed)
listed the pins at TT over 50 ps; every one is a spare flop hung on a gated leaf of the trace
pipe's clocks::

    75.98 ps  spare_g002_flop/CLK  clknet_leaf_25_u_trace_pipe.stage1_clock  (11 pins, BUFx8)
    63.64 ps  spare_g010_flop/CLK  clknet_leaf_21_u_trace_pipe.stage1_clock  (5 pins)
    62.40 ps  spare_g020_flop/CLK  clknet_leaf_23_u_trace_pipe.stage1_clock  (7 pins)
    56.07 ps  spare_g024_flop/CLK  clknet_leaf_3_u_trace_pipe.stage2_clock   (10 pins)
    54.72 ps  spare_g007_flop/CLK  clknet_leaf_22_u_trace_pipe.stage2_clock  (5 pins)
    50.15 ps  spare_g068_flop/CLK  clknet_leaf_18_u_trace_pipe.stage1_clock  (7 pins)

The tree stage hangs each spare flop on the leaf of earliest arrival, and for these that is a
leaf of the trace pipe's gated trees far enough from the spare group for the wire to slow the
edge. The worst pin of the logic itself reads 44.9 ps. The ECO stage's spare flop step (section
Spare flop clocks) was written for this.

Third try, in a clean clone at commit 3913c04 with build/eco3 hard-linked from the second try's
build: ``make eco3-eco THREADS=8`` reran the ECO stage with the spare flop step (section Spare
flop clocks), then ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` wrote the final database,
the GDS and the views again and signed off; ``signoff run signoff/kogel_xbr_eco3.toml --release -j
6 --out build/signoff/eco3_release`` started in the same clone 3 minutes after sign-off began::

    PASS  clocks       27 of 27 items passed, 7613 s
    SIGNOFF PASS kogel_xbr_eco3: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The ``--release`` run ended at 02:44 UTC, 2 h 39 min after it began::

    PASS  clocks       27 of 27 items passed, 9523 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS kogel_xbr_eco3: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Sign-off read setup +51.4 ps at SS (func and capture, ``request_first`` of input 1 to the
crossbar's flit clock gate of output 7) and hold +4.6 ps at FF in every mode (transmit port 0's
``reading_class`` to its queue macro's read address), the worst register clock pin 41.2 ps at TT
(``g_port[3].u_input_stage.u_input_buffer.g_entry[30].entry_data[27]``, 0 of 28,685 pins over
60 ps), 103.90 mW, IR drop 1.71%, 102,086 synthesized cells and 952,406 um of wire, with bench 18
of 18, gatesim 24 of 24, coverage 99.6% of lines and 99.3% of branches, mutants 29 of 30 and the
control draw 20 of 20 (sign-off's count), DRC, LVS and routing passing. ``--record`` wrote 18 figures to
runs/signoff.csv under ``kogel_xbr_eco3``. The own checks all passed: core skew 67.9 ps and
insertion 391.0 ps at SS in func and capture, 391.6 ps in shift; port 51.0 ps, 327.2 ps and
369.1 ps in shift; SLVT 10.09%; utilization 48.41% at the start and 52.23% final; scan shift and
capture burst; scan enable reach with at least 2,844.0 ps to spare. ``views-check: 59 of 59 checks
pass``, and the make target ended with status 0.

The picture doc/images/eco3_routed.png is this layout's final database, drawn with the flow's
picture step (``FINISH_STEP=pictures``, ``PICTURE_DATABASE=6_final``, run by hand in the clone
after sign-off had read the database) and scaled to 700 x 350 pixels with ImageMagick.
