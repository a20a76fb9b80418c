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
writes the list of added, resized and removed cells in the same form. The stage was started
again with that change as this record was written, and its result is not recorded here.

Not run yet
-----------

Not run: the ECO stage to its end, the GDS, the views, sign-off of ``kogel_xbr_eco3`` on the
layout (the bench on its netlists, timing, electrical, IR, DRC and LVS among them),
``--release``, and the own checks on the layout. The routed database and the stages before it
are in the build cache; a run from a clean checkout rebuilds them by key, which at this router's
pace takes about 7 hours to the routed database.
