=======================
Kogel-XBR design review
=======================

The plan was reviewed before design work started, from the statement of work
and the plan alone, and reviewed again after it was fixed. Each finding below
was shown with a concrete failing case. The table keeps the case, its
severity, what was done about it and the test or run that covers it. Bench
runs are named by their ``+test`` argument.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 4 34 10 30 22

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 1
     - An input streaming at full rate loses one arbitration. The FIFO
       reader must skip to avoid an overrun, but the head and the lookup
       delay line already hold part of a bundle, so the skip leaves a tail
       without a header and the next output receives the wrong flits.
     - Serious
     - Only whole bundles are dropped. A 32-entry input buffer replaced the
       delay line, and a header enters it only with room for its whole
       bundle and one more entry. Otherwise the bundle is read from the FIFO
       and discarded whole, and counted.
     - ``overrun``, ``mixed``
   * - 2
     - The skip after an overrun also discards a barrier that a board sent
       just before going quiet. No output ever sends the barrier, and every
       board waits for ever.
     - Serious
     - A barrier is never dropped. A barrier that finds the input buffer
       full waits in the FIFO.
     - ``overrun`` (overrun just before a barrier)
   * - 3
     - At depths 5, 6 and 7 the Gray pointer changes three bits at the wrap.
       A core edge inside the skew reads a wrong code and takes up to five
       stale flits as new ones.
     - Serious
     - The pointers use the middle 2 x depth codes of the 4-bit reflected
       Gray sequence, which change one bit per step at every depth from 5
       to 8.
     - Pointer-code check at depths 5 to 8
   * - 4
     - A port reset in mid-traffic zeroes the write pointer while the core
       still reads, so a stale header is switched. The same reset clears a
       pending epoch boundary, so barrier control waits for ever, and the
       credits no longer match the emptied queues.
     - Serious
     - The side that reads a pointer across the crossing copies it while
       the other side is in reset, so the FIFO or queue empties and no
       pointer is used in mid-jump. Each side waits for an exit handshake
       after its own reset. Each domain's reset clears what the other
       domains keep about it (credits, pending boundary, outstanding
       barrier, bridge request).
     - ``reset_core``, ``reset_port``, ``reset_fabric``, ``reset_all``,
       four-state simulation
   * - 5
     - A port reset ends while a board is in mid-bundle, a payload lands in
       the header position, and the framing never recovers.
     - Serious
     - The flits of a bundle must come in consecutive cycles. Any idle cycle
       returns the framing to a header, and after a reset the port discards
       flits until an idle cycle. A started transmit bundle finishes across a
       core reset. A reset of the port domain itself stops the transmit port
       at once, and the next switch discards the cut bundle as an abort. A
       first draft of the specification also asked the transmit port to
       finish across its own reset, which the bench showed the RTL doesn't
       do. We kept the RTL, because a port that keeps sending while its own
       domain is in reset contradicts the reset, and corrected the rule.
     - ``reset_port``, ``reset_all``, ``abort``
   * - 6
     - With an empty barrier mask the release condition is always true, and
       every output sends a stream of barriers.
     - Serious
     - The mask resets to all ones, and an empty mask releases nothing.
     - ``barrier``
   * - 7
     - A synchronized scan side of the clock switch needs ``scan_clk`` edges
       while ``scan_en`` changes. The tester gives none, so the capture burst
       is lost and the first shift pulses are swallowed in two domains but
       not the third, which misaligns the chains.
     - Serious
     - The scan side is a plain AND of ``scan_clk``, ``test_mode`` and
       ``scan_en``, ``scan_clk`` is held low while ``scan_en`` changes, and
       only the functional side is synchronized.
     - Controller simulation, scan shift simulation
   * - 8
     - A table entry write is a read-modify-write. If the write half follows
       the read half at once, the last of four headers arriving together
       waits 7 core cycles against a 6-cycle delay line.
     - Moderate
     - Each half takes a free cycle of its own and holds the SRAM for that
       cycle only, so a table access never delays a lookup. The head waits
       for the route rather than for a fixed delay line.
     - ``table``
   * - 9
     - A limit written for the scan chain ports also matched ``scan_clk`` and
       ``scan_en``, and would have demanded an input delay on a clock and on
       a constant.
     - Moderate
     - The limits name ``scan_in*`` and ``scan_out*``.
     - Constraint check of every sign-off run, not a bench item
   * - 10
     - The cell limit of 100,000 is twice the planned 50,000.
     - Moderate
     - None. The limit is a ceiling on the synthesized netlist. The first
       synthesis then gave 100,353 cells at depth 6 (run record Synthesis sweep over FIFO_DEPTH),
       mostly because of the input buffers that the second review added, so
       the estimate of 50,000 no longer holds. Kogel-XBR plan, section
       Floorplan and clocking, says so.
     - Sign-off's size check, passed in the closure run
       (run record Closure run)
   * - N1
     - A fixed FIFO depth of 8 was proposed to raise the stall tolerance.
     - Noted
     - Not adopted. The depth stays the sizing parameter, and the input
       buffer now sets the stall tolerance, which the plan states.
     - ``overrun``
   * - N2
     - The kit's simulation model of ``fakeregfile_64x64`` has one clock and
       one address, unlike its LEF and Liberty.
     - Noted
     - The project has its own model with the LEF's ports.
     - Every bench run and the gate-level runs
   * - N3
     - Insertion in shift mode is tight, because ``scan_clk`` enters on the
       north edge and the port clock controller sits at the south centre.
     - Noted
     - The leg is routed on upper metal with its own buffers.
     - ``make check-clock-tree``. In the closure run the core tree's
       insertion in shift mode at SS was 408.8 ps (run record Closure run).
   * - N4
     - Checked and found sound: uncertainties and port budgets, macro area,
       die size, pin counts per edge, crossbar tracks, the arbitration loop,
       header latency, credit round trip, lookup load and the trace pipe.
     - Noted
     - None needed. Header latency and credit round trip are counted step
       by step in Kogel-XBR plan, section Sizes and margins.
     - ``latency``, ``workload``


Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 4 34 10 30 22

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - Six inputs send a bundle to one output at once, a legal load. The last
       one waits about 20 core cycles, and a FIFO of 5 to 8 entries
       overruns long before that.
     - Serious
     - A 32-entry input buffer behind the FIFO. Kogel-XBR plan, section
       Stall tolerance of the input, derives how long a stall it absorbs.
       The backlog left after a collision drains only when the board pauses
       if its output runs at the full port rate, so the tolerance holds per
       emulated cycle, not per collision.
     - ``overrun``, ``workload``
   * - R2
     - An asynchronously asserted reset reaches flops that use it as a
       synchronous reset in the middle of a cycle, and can corrupt state
       such as a table write in progress.
     - Serious
     - Two plain retiming flops follow each reset synchronizer, so the
       domain reset changes only on a clock edge.
     - ``reset_core``, ``reset_port``, ``reset_fabric``, ``reset_all``
       with the pins moved at sub-cycle offsets from a random start,
       four-state simulation
   * - R3
     - A bundle cut short by a port reset or an idle cycle leaves its output
       locked to the input, and every later barrier waits for that output.
     - Serious
     - The head turns the rest of the bundle into an abort, which unlocks
       the output and frees the queue slot.
     - ``abort``, ``reset_port``
   * - R4
     - Barrier release waits for an idle crossbar, which traffic from inputs
       outside the mask can keep busy for ever.
     - Serious
     - The masked inputs are held from the consume until the queues have
       recorded the boundary, two core cycles after the release starts,
       which covers the grant-to-publish latency. Nothing waits for an idle
       crossbar.
     - ``barrier`` and the message model (``make model``)


Found by the protocol models
============================

.. list-table::
   :header-rows: 1
   :widths: 4 34 10 30 22

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - M1
     - A core reset, then a port reset during it, with the core released
       first. Each side of a deadline queue judged the other's reset through
       its own synchronizer, so one side zeroed its pointers while the other
       copied a stale value, and the transmit port read an emptied slot.
     - Serious
     - The queue takes the receive FIFO's scheme. The core side owns the
       pointers and zeroes them from the second cycle of its own reset, and
       the transmit port always follows it behind a copy flag with a
       two-cycle tail.
     - pipeline model (``make model``), ``reset_all`` with nested resets
   * - M2
     - A bundle of an input outside the mask is published in the cycle in
       which the boundary is recorded. Its pointer can reach the transmit
       port before the boundary request, so the port's read pointer passes
       the boundary.
     - Moderate
     - The transmit port treats a class whose read pointer has passed the
       boundary as drained. Bundles of inputs outside the mask may fall on
       either side of a barrier.
     - ``barrier`` and ``mixed``. The pipeline model checks a capped
       pointer instead (Kogel-XBR verification, section Known weaknesses).


Release 1.1
===========

The plan for release 1.1 (Kogel-XBR plan, section Release 1.1) was reviewed
in the same way, from the statement of work, that plan and the released
project. The new rule for ``BARRIER_STATUS[15:8]`` held in every barrier
state traced: a port reset before and during a pending barrier, a release
with an output in reset, masked inputs and back-to-back releases.

.. list-table::
   :header-rows: 1
   :widths: 4 34 10 30 22

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - C1
     - After a core reset ``BARRIER_STATUS[15:8]`` reads 0xFF in the first
       accesses, because it shows the inverse of each output's sent flag,
       which stays low through the queue's exit wait. Software that polls
       the field for zero after a reset waits on a barrier that was never
       released.
     - Moderate
     - The change of release 1.1. Bit ``p`` reads 1 exactly while a released
       barrier waits to leave output ``p``, and comes from the queue's
       request toggle and synchronized acknowledge, gated by its ready
       state. The rule says exactly, since a bit tied to 0 would also meet
       "only while". The release logic is unchanged.
     - ``barrier_status`` on the patched RTL and the ECO netlist, and the
       ECO sign-off's equivalence of the final netlist with the patched RTL
   * - E1
     - Changing the RTL, bench and model in place makes a clean
       ``make signoff`` place and route the new RTL. The start of the ECO
       then already holds the change, so the ``[frozen]`` comparison proves
       nothing, and release 1.0 can no longer be built.
     - Serious
     - The RTL, scripts and configuration of 1.0 stay as released. The RTL
       and bench changes are patches in eco/ that make applies to a copy,
       and the ECO has its own configuration, ``kogel_xbr_eco1``, with the
       block's limits and a ``[frozen]`` table whose start is a copy of the
       rebuilt 1.0 database.
     - The ``[frozen]`` figures of ``signoff/kogel_xbr_eco1.toml`` and the
       rebuilt 1.0 database against run record Release 1.0, both in run
       record Release 1.1
   * - E2
     - The ``[frozen]`` check counts an added flop under its ``clock_tree``
       item, and its ``except`` entries could name only removed cells, so
       the spare flops alone fail it.
     - Moderate
     - ``except`` may also name the added spare flops and the fill that gives
       way to new cells, each with its reason.
     - The ``[frozen]`` check of ``signoff/kogel_xbr_eco1.toml`` in run
       record Release 1.1
   * - E3
     - The status bits start in the eight queues along the south edge and
       end at the register read mux beside the AHB slave on the north side,
       a core-clock path of 1.25 ns. Without repair after the patch the long
       wires fail slew or setup, and the 1.0 layout has only 0.9 ps of hold
       slack at FF (run record Release 1.0).
     - Serious
     - Once the cones are placed, design and timing repair run on sign-off's
       parasitics with every start cell locked and the flow's hold margin,
       and the repair nets are routed with the changed nets. Neighbouring
       nets that the router has to free are listed in the run record.
     - Sign-off's setup, hold and electrical checks on the ECO layout (run
       record Barrier status ECO)
   * - E4
     - Run in one piece, the job takes longer than an eight-hour working
       day. In the 1.0 release run the stages to the final database took
       3 h 16 min,
       ``make signoff`` 4 h 59 min in all and the ``--release`` run another
       75 minutes (run record Release 1.0), before any ECO stage.
     - Moderate
     - The start is built first in a clean clone with the release command,
       the ECO is developed on a copy of it, and the final run reuses the
       unchanged stages by their content key. Each record is committed when
       it is written, and what is unfinished stays in signoff/pending.
     - Run record Release 1.1
   * - E5
     - The capture bench forces the burst length register through a bound
       module, which works on the RTL only. Running it on the ECO netlist
       fails, and so would a main-bench test for mutant 15 built the same
       way.
     - Moderate
     - On the ECO netlist the capture burst is checked through the chains
       by the scan shift simulation. Mutant 15 gets a main-bench test that
       passes on the RTL and both netlists, or stays a listed survivor with
       its reason.
     - Scan shift simulation on the ECO netlist, and the mutant count in
       run record Release 1.1
   * - E6
     - Found while the capture burst check was written. The burst logic of
       each clock controller has no reset, and from its power-up state the
       first functional clock edge can pass a pulse while ``scan_en`` is
       still high. That pulse shifts every chain of its domain once, so the
       first pattern after power-up is corrupted when the functional clocks
       start after shifting has begun.
     - Moderate
     - No design change in an ECO of the register only. The test procedure
       in the integration notes (section Test) asks for ``core_clk`` and
       ``port_clk`` to run before the first shift edge, and the scan shift
       simulation starts them so.
     - Scan shift simulation with its capture burst check
   * - E7
     - Found by sign-off's LVS on the first ECO layout of a clean run. The
       spare flop has M2 across most of its width, and spares placed in
       former fill sites stood under M2 wires of the release 1.0 layout.
       The ECO's router holds those wires as fixed and does not check them
       against fixed cells, so it reported no violation while LVS found 110
       shorts.
     - Serious
     - Before each router session the ECO compares every held net's wires
       and vias with the metal of the round's added and resized cells,
       grown above M1 by the farthest reach of the layer's spacing rules
       (plain, corner, end-to-end and end-of-line keep-out), and routes the
       nets that come closer again with the changed nets, listed in the
       round's folder.
     - Sign-off's ``lvs`` on the ECO layout built with the comparison, and
       ``routing`` on the ninth run's layout, with the comparison widened to
       the rules' reach: no short and no marker at the spare cells (run
       record Release 1.1, sections Ninth run and Sign-off of release 1.1)
   * - E8
     - Found by sign-off's routing check and DRC on the ECO layouts of
       clean runs: corner-to-corner markers on M2 and M3 between wires and
       patches that the ECO routed and held wires, which the ECO's scratch
       router session reported clean. The router keeps plain spacing from
       held wires but not corner spacing.
     - Serious
     - The router's scratch sessions read a copy of the technology LEF in
       which M2 and M3 spacing is a parallel-run table, 20 nm corner to
       corner and 18 nm side by side, which the router checks against held
       wires too. After each session the ECO checks its wires against the
       held wires for corner spacing on M1 to M7, and routes the nets of any
       conflict again, with the conflicts' held nets read as routed regular
       nets. At size the first round ended in three sessions and the second
       in one.
     - The check's own runs on earlier layouts against sign-off's markers,
       and sign-off's ``routing`` and ``drc`` on the eighth and ninth runs'
       layouts; the ninth run's passed both, in ``make signoff`` and with
       ``--release`` (run record Release 1.1, sections The corner-spacing
       mend, The mend, fourth form, Eighth run and Sign-off of release 1.1)


Release 1.2
===========

The plan for release 1.2 (Kogel-XBR plan, section Release 1.2) was reviewed
in the same way, from the statement of work, that plan, the change as drafted
and the released project. The function held. At word 3 the register read value
of release 1.1 is 0, because the counter offset wraps past the counter range,
and a table access has address bit 9 set, so ORing bits 1 and 8 ahead of the
load mux gives exactly the new value. The spare kinds build the decode and the
OR without a flop. The ``[frozen]`` base_layers item judges cells, places and
fill but not connections, and the spare flops are on the clock tree in the
start already, so neither item needs an ``except``. Equivalence already passed
in release 1.1 with the spares present.

.. list-table::
   :header-rows: 1
   :widths: 4 34 10 30 22

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - C2
     - Releases 1.0 and 1.1 differ in what ``BARRIER_STATUS[15:8]`` reads
       after a reset and read the same at every other address. A driver written
       for release 1.1 that polls the field for zero right after a reset
       can wait on a release 1.0 part for a barrier that was never
       released, and it has no way to tell the parts apart.
     - Moderate
     - The change of release 1.2. A read-only ``REVISION`` register at
       0x00C reads 0x0000_0102, from a decode of word address 3 ORed into
       read-data bits 1 and 8 in spare cells, with no cell added, removed,
       resized or moved. Releases 1.0 and 1.1 read 0 there.
     - ``revision``, which reads ``REVISION`` after core and fabric resets,
       back to back with other registers, during traffic and after a write.
       It must fail on the 1.1 RTL and pass on the 1.2 RTL and both 1.2
       netlists. The ECO sign-off's equivalence of the final netlist with
       the 1.2 RTL.
   * - E9
     - The decode taps and the OR on bit 8 sit on the block's worst setup
       path, ``address_q[0]`` to ``read_data_q[14]`` at +85.3 ps at SS. In
       release 1.1 one added branch on a decode NAND2 of that path took
       setup to -16.6 ps and its slew to 427 ps against 320 ps, and only
       seven new buffers mended it. Release 1.2 taps the same decoder with
       x1 spares 7 to 34 um away and can add neither buffers nor sizes.
     - Serious
     - The change is timed before the spares are chosen, with the new
       branches estimated from their places. A decoder net is tapped only
       where it keeps the flow's setup and slew margins, and a decode from
       the address register's outputs in spares is the fallback.
     - The read path before and after, with the flow's figures beside
       sign-off's (run record Revision register ECO, section Timing of the
       change). Sign-off's setup and electrical checks on the 1.2 layout.
   * - E10
     - Release 1.1's spare stage set dont_touch on the ``spare_*`` tie nets
       as well as on the cells. OpenDB refuses to disconnect a pin from a
       dont_touch net, so taking the first spare input off its tie net
       aborts the ECO stage.
     - Moderate
     - dont_touch comes off each used spare and its group's tie net before
       the rewiring, and goes back on the tie net after.
     - The rewiring stage, which could not have taken an input off a tie
       net otherwise, and the final database, in which the used spares are
       free of dont_touch and their tie nets keep it (run record Revision
       register ECO, sections Stages and Spares and taps)
   * - E11
     - Held nets become special wires in the ECO's DEF script, which release
       1.0's ECO stage and both release 1.1 route stages hash. Writing the
       router window there reruns those stages with new code, so release
       1.1's router result would no longer be its record's, and an edit of
       the flow setup would rerun every 1.0 stage (3 h 16 min) and take the
       final run to about 6 h 45 min.
     - Serious
     - The window is written in new files that only the 1.2 stages read. No
       file that a 1.0 or 1.1 stage key hashes is edited, and the 1.2
       patches stand in eco/release_1_2/, apart from the 1.1 patches.
     - ``make stage-plan``, which runs the key commands of ``make -n``,
       before the release run: the 20 release 1.0 and 1.1 stages reused
       (run record Release 1.2, section Release run)
   * - E12
     - Spare pins stand under release 1.0 wires, and release 1.1's ECO freed
       neighbouring nets, clock leaves among them. Shift insertion is
       416.5 ps against 420 ps and hold at FF has 0.8 ps, while the plan's
       hold argument covered only the new gates, so a freed clock or data
       net routed again can break insertion or hold.
     - Serious
     - Clock nets are never freed, and another spare group is used where a
       pin can be reached only by freeing one. Every freed net is timed for
       setup, hold and slew.
     - ``make check-clock-tree`` on the 1.2 layout in every mode, sign-off's
       setup and hold on the 1.2 layout, and the freed-net list, which is
       empty (run record Revision register ECO, section Spares and taps)
   * - E13
     - CI took 20 minutes with two configurations judged one after the
       other. A third adds about 5 minutes, and the draft judged lock,
       design and bench only, which dropped coverage and the mutant draw.
     - Moderate
     - Lock is judged on all three configurations, and design, bench,
       coverage and the mutant draw on release 1.2 alone, because the older
       releases' sources are frozen.
     - The CI time in the README at the final commit

Release 2.0
===========

The plan for release 2.0 (Kogel-XBR plan, subsection Release 2.0) was reviewed
against the locked limits and bench and the released project. The table also
keeps the two items that release 1.2 left open and that release 2.0 settled
first.

.. list-table::
   :header-rows: 1
   :widths: 4 34 10 30 22

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - P1
     - The goal is read at TT over the workload window, where flits move in
       about 98% of core cycles. Holding data still while idle saves about
       2%, and TT leakage is well under 1 mW, so idle holds and a flavour
       swap save well under 1 mW of the 4.6 mW needed.
     - Serious
     - Every measure acts at full load: the input buffer's read select, the
       counters' clock and the tree's leaves. Each saving was predicted at
       TT in the window before it was tried. A flavour swap would be judged
       on leakage at SS and is not counted toward the goal.
     - The measures table of run record Release 1.2 power breakdown, with
       the savings measured on the 2.0 databases
   * - P2
     - Shift insertion is 416.5 ps against 420 ps. A swap of flavours by
       slack picks the tree buffers, clock gates and controller cells, which
       have large data slack, and adds 40 ps or more.
     - Serious
     - No clock cell changes flavour. The tree's leaves change only in
       cluster size, with insertion and skew read after the tree stage in
       every trial.
     - ``make check-clock-tree`` in func, shift and capture on the 2.0
       layout, and run record Release 2.0 clock tree trials
   * - P3
     - The tree margins and the macro inputs' 50 ps Liberty hold were set
       from measured gaps to sign-off, FF hold has 0.8 ps to spare, and
       larger leaf clusters raise skew, so removing hold buffers brings back
       FF hold misses.
     - Serious
     - The margins and the macro-input hold buffers stay as in release 1.2.
       A tree setting is kept only if core skew stays at release 1.2's at
       every corner; the larger leaves on gated nets that raised it by
       10 ps were left out.
     - Sign-off hold at FF in every mode on the 2.0 layout, the hold buffer
       count by class, and run record Release 2.0 clock tree trials
   * - P4
     - The breakdown needs a 1.2 layout, and rebuilding one runs release
       1.1's router near 49 GB on a 47 GiB machine. A rebuild of three
       releases and a 2.0 run don't fit in one session, and two routers near
       46 GB can't run side by side.
     - Serious
     - The breakdown read the 1.2 build in the cache. A swap file is in
       place before any router session, one router runs at a time, and the
       first full 2.0 run gets a session of its own.
     - Run record Release 1.2 power breakdown (source build), and the
       router's peak memory in the record of the first full 2.0 run
   * - P5
     - A mutant that drops an idle hold on ``tx_data``, ``trace_out_data``
       or ``ahb_hrdata`` changes only idle cycles, which the locked bench
       never reads, and no test can be added to the locked bench.
     - Moderate
     - Power enables are clock-gate enables only, and no register that
       drives a port got a new enable. The mutant draw ran after each power
       patch before any layout run. The one new survivor, in a counter's
       carry gate, is caught by an own check.
     - Run record Release 2.0 power patches, ``make check-counters``
   * - P6
     - ``make bench`` ran only the first test of an entry such as
       ``test=mixed,test=barrier_status`` and still printed PASS, and could
       not express the sign-off's entry with a comma list.
     - Moderate
     - ``make bench`` takes the runs from the design file and passes each
       entry as sign-off does, and refuses an entry that repeats a plusarg
       or holds a bare word.
     - ``make bench BENCH_RUNS=test=mixed,test=barrier_status``, which
       fails, and ``make bench`` on the design files of releases 1.0, 1.2
       and 2.0
   * - P7
     - The interface gave 5 to 6 register wait states after an idle cycle,
       and the bench counted 4.
     - Moderate
     - The bounds were derived from the handshake and synchronizer depths:
       5 after an idle cycle and 6 back to back at every clock phase, with
       one fewer at some phases when the fabric period is above four core
       periods, as in the bench (5.014 ns).
     - ``make check-wait-states``, which sweeps 1,250 phases and fails on
       the old table

Release 1.3
===========

The plan's changes for release 1.3 (the port reset flush, the bridge's reset
synchronizers, the trace pipe's second-stage gate and the corrected core reset
minimum) were reviewed from the statement of work, the plan and the interface
alone. The trace pipe and the bridge held in every case worked through, apart
from the items below. Three findings were about behaviour that the RTL already
had but the plan did not state, and the plan now states it.

.. list-table::
   :header-rows: 1
   :widths: 4 34 10 30 22

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - Q1
     - ``ABORT_DROPS`` at a port reset was defined from the pin in one
       section and from what the input holds in another, so a bundle whose
       last payload left the buffer just after the pin fell, or whose header
       was read just after it, counted under one text and not the other.
     - Minor
     - One definition, from what the input holds when it sees the reset,
       with the window at the pins (5.0 ns to 8.9 ns after the fall) in which
       a bundle may or may not count, and the note that the count can come
       late behind a held barrier.
     - ``port_reset_drop`` (cut case), which checks each bundle's count
       against how much of it ``RX_FLITS`` shows the core read
   * - Q2
     - After ``core_rst_n`` rises, the first AHB transfer served with OKAY
       was given as the 5th fabric edge. With the core reset synchronizer's
       release and the slave's synchronizer both sampling late, the core
       reset shows in the fabric domain only at fabric edge 5, so the
       transfer there gets ERROR.
     - Serious
     - The interface gives the 6th fabric edge.
     - ``make check-reset-overlap``, which reads ``CTRL`` on the exit edge
       with late samples: 799 refusals at the 5th edge, none at the 6th
   * - Q3
     - A full buffer has no entry for the reset's marker, and the plan said
       the flush runs until the marker is decoded.
     - Minor
     - The RTL starts the flush on the cycle after the input sees the reset
       and writes the marker at the first free entry, with no FIFO read
       before it. The plan now says so.
     - ``port_reset_drop`` (barrier case, input 3 full at the reset)
   * - Q4
     - The marker of a port reset has the same tag as the abort marker of an
       idle cycle, and a second port reset can come while the first one's
       marker still waits behind a held barrier, so a flush that ended at the
       first marker would send the bundles between them.
     - Minor
     - The RTL keeps the buffer position of the latest reset's marker and
       flushes until its decode passes it. The plan now says so.
     - ``port_reset_drop`` (two port resets while a barrier holds the flush,
       which fails on a copy whose flush ends at the first marker)
   * - Q5
     - A header decoded into the prefetch register before the flush,
       behind a barrier that waits at the head, is not a header that the
       flush decodes.
     - Minor
     - The RTL ends every bundle open at the flush wherever its header is.
       The plan now says so.
     - ``port_reset_drop`` (barrier case, two bundles behind each barrier)
   * - Q6
     - A barrier that waits in the receive FIFO while the input's buffer is
       full is lost when a port reset empties the FIFO, however long it
       waited, so the release that needs it never comes unless the board
       sends it again.
     - Serious
     - No change in release 1.3, whose change is limited to its three
       defects. Every release behaves this way. The interface now says that
       barriers are kept once the core has read them from the FIFO, and that
       one still in the FIFO is lost with the other flits there.
     - Not tested. Open for a later release.
   * - Q7
     - The input might write its marker one cycle before the FIFO's last
       read, so that the last flit lands behind the marker and survives.
     - None
     - No fault. The FIFO stops reading in the cycle in which its
       synchronizer shows the reset flag, and the input writes the marker
       from the next cycle.
     - Reading of the receive FIFO and input stage RTL
   * - Q8
     - ``TX_FLITS`` did not say whether the abort that ends a bundle counts.
     - Minor
     - The register table says that it does not, and that a bundle's flits
       switched before the abort count, so the rise across a port reset
       depends on the phase.
     - ``port_reset_drop`` (burst case, ``TX_FLITS[0]`` bounded)
   * - Q9
     - Bundles dropped behind a barrier that waits at the head keep their
       entries until that barrier leaves, so headers sent after the reset can
       find fewer than 5 free entries and be dropped as overruns.
     - Minor
     - Documented in section Where requests meet, An input buffer overrun.
     - ``port_reset_drop`` (barrier case, input 3's bundle after the exit)
   * - Q10
     - "Every transfer gets ERROR and has no effect" disagreed with "a table
       write may leave the entry old or new".
     - Minor
     - The rule stands for a transfer that starts while the core is seen in
       reset. For one already waiting, a register write has no lasting
       effect because the reset clears the registers, and a table write may
       leave the entry old or new.
     - ``reset_overlap`` (route entry writes)
   * - Q11
     - The core reset budget counted the crossing into the fabric domain
       twice and assumed a pin length of whole core cycles.
     - Minor
     - Recounted by edges. The figures hold: 18.75 ns at a 5.0 ns fabric
       period and 23.75 ns at 6.25 ns.
     - ``make check-reset-overlap`` part 3, which fails with 15 ns at 5.0 ns
       and with 20 ns at 6.25 ns and passes at the stated minimums
   * - Q12
     - The plan described the receive FIFO's reset flag as a pulse at the
       start of the reset, which would leave the core's exit handshake
       waiting for ever after a long port reset.
     - Minor
     - The RTL holds the flag from the first reset cycle until one cycle
       after the port domain's reset ends. The plan now says so.
     - ``reset_port`` and ``port_reset_drop`` (port resets of up to 250 ns)
