First full pass to GDS
======================

This run took the RTL of commit a80ded4 from synthesis to GDS and a full sign-off run, with the
flow of commit d8f28b0. It is a trial pass: the router was stopped after two passes
(``ROUTE_END_ITERATION=1``) with its violations left in, because one uncapped routing took about
45 minutes a pass and would not have finished inside the working day. The commands were::

    make place THREADS=8
    make scan-stitch THREADS=4
    make cts THREADS=8
    make route THREADS=8 ROUTE_THREADS=14 ROUTE_END_ITERATION=1
    make signoff THREADS=8 ROUTE_THREADS=14 ROUTE_END_ITERATION=1

Placement and scan
------------------

Synthesis gave 101,035 cells and 28,533 flops. The die is 293.76 x 146.88 um with a starting
utilization of 47.85%, and detailed placement ended at +197.0 ps of setup slack (ideal clocks,
placement RC). Scan stitching made 12 core chains of 1,955 or 1,956 flops, 3 port chains of 1,655
and one fabric chain of 88.

Hold after the tree
-------------------

The first tree of this pass used chains sorted into 20 ps bands of shift-mode arrival, each band
in placement order. Hold repair then found 18,499 endpoints and inserted 18,809 buffers, 9% of the
design area, which is about what the earlier runs needed with chains in placement order. A
report of the hold endpoints showed that most of them were steps inside a band, between flops on
different leaf clock nets. The chains are now cut into the groups of flops that share a leaf net,
and the groups are sorted by arrival. With the same tree:

.. list-table::
   :header-rows: 1

   * - chain order
     - hold endpoints after the tree
     - hold TNS at FF (ps)
     - hold buffers
     - area after repair
   * - 20 ps bands, placement order inside
     - 18,499
     - -37,642
     - 18,809
     - 23,363 um2 (55%)
   * - groups by leaf clock net, 10 ps bands
     - 2,573
     - -31,524
     - 3,046
     - 21,755 um2 (52%)

The hold repair now may use the kit's HB delay cells, which the platform bars with every xp67
cell. The endpoints left after the change are mostly the receive inputs, whose flops are clocked
late against the mean arrival that the port budget counts from, and the SRAM write pins.

Clock trees
-----------

Insertion and skew after the tree, placement RC, from the clock stage's own report:

.. list-table::
   :header-rows: 1

   * - tree
     - clock (modes)
     - sinks
     - insertion at SS (ps)
     - skew at SS (ps)
     - skew at FF (ps)
   * - core
     - core_clk (func, capture)
     - 23,476
     - 454.2
     - 110.9
     - 88.9
   * - core
     - scan_clk (shift)
     - 23,476
     - 476.0
     - 110.9
     - 88.9
   * - port
     - port_clk (func, capture)
     - 4,975
     - 398.7
     - 146.7
     - 121.5
   * - port
     - scan_clk (shift)
     - 4,975
     - 450.9
     - 146.7
     - 121.5

Both trees still miss the specification's 80 ps of skew, and the core tree misses 420 ps of
insertion in every mode. The body of each tree is close: 98% of the core sinks arrive within
347 to 392 ps at SS, and 98% of the port sinks within 270 to 363 ps. The tail is a few leaf
buffers of the ungated register trees at the far ends of the south band (the read sides of the
receive FIFOs of ports 0 and 7, and the port-side flops of ports 6 and 7), where the last level
of the H-tree drives its leaves over long wires. Four trial trees on the previous placement with
``-balance_levels``, ``-delay_buffer_derate 0`` and ``-sink_clustering_levels 1`` came out
identical to the stock tree, so the next step is a change of structure, not of options.

Global routing
--------------

No overflow. Usage was M2 51.7%, M3 49.3%, M4 38.7%, M5 20.1%, M6 23.3% and M7 0.7% of the
capacity left after the layer adjustments, with 1,082,492 um of wire. On global-route parasitics
hold at FF was -20.7 ps (TNS -395.8 ps), which placement parasitics had not shown. Hold repair on
the global route's own parasitics fixed it with 47 buffers:

::

    global route slow  setup WNS     50.8 ps  TNS        0.0 ps   hold WNS      2.7 ps  TNS        0.0 ps
    global route fast  setup WNS    280.1 ps  TNS        0.0 ps   hold WNS    -20.7 ps  TNS     -395.8 ps
    after repair fast  setup WNS    280.1 ps  TNS        0.0 ps   hold WNS      0.1 ps  TNS        0.0 ps

With a 15 ps margin on those parasitics, 2,303 endpoints qualified and the repair had not ended its
first pass after 7 minutes, so the margin is zero and the ECO stage repairs what extraction shows.

Detailed routing
----------------

The first pass at 14 threads took 25 minutes and peaked at 42.2 GB, and ended with 34,096
violations, two thirds of them on M2 and M3 beside cell pins:

::

    [INFO DRT-0199]   Number of violations = 34096.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0    620      0    579      0     34      0     21      0
    EOL                  0   1058      0    204      0    193      0     46      0     18      0      3
    Metal Spacing      268    611      0   1362      0   1311      0    705      0     76      0     11
    Recheck             13   6795      0   4244      0   1265      0    235      0      9      0      1
    Short                0   1777     66    759     34    865     77    323      0     47      0      3
    eolKeepOut           0   8532      0    721      0    963      0    177      0     60      0      9

An uncapped routing of the same design earlier in the day reached 34,264 violations after its
first pass (45 minutes at 8 threads, 40.1 GB) and was at a fifth of its second pass after 12
minutes when it was stopped.

The second pass brought this to 3,517 violations in 41 minutes (peak 45.7 GB), with no pass
after it:

::

    [INFO DRT-0199]   Number of violations = 3517.
    Viol/Layer          M1     M2     M3     V3     M4     V4     M5     V5     M6     V6
    CutSpcTbl            0      0      0    140      0    113      0     10      0      2
    EOL                  0    136     23      0     33      0      3      0      0      0
    Metal Spacing       69     92    363      0    192      0     80      0      6      0
    Recheck             11    578    350      0     28      0      0      0      0      0
    Short                0     68     47      0     35      1      5      0      0      0
    eolKeepOut           0    867    104      0    146      0     15      0      0      0

On the extracted wires the flow's own timing was::

    detailed route slow  setup WNS     90.1 ps  TNS        0.0 ps   hold WNS     11.6 ps  TNS        0.0 ps
    detailed route fast  setup WNS    284.9 ps  TNS        0.0 ps   hold WNS     -6.0 ps  TNS      -20.3 ps

ECO
---

The ECO stage found 580 endpoints inside its 10 ps hold margin, repaired them, and removed the
wires of 1,162 nets. Its router was at a tenth of its first pass after 2.8 minutes, so each of its
two passes would have taken about half an hour, which the day could not hold. It was stopped and the trial ran with ``ECO_REPAIR=0``, which
passes the routed database on as it is. The 3 hold endpoints at FF and the 20 slew pins below are
what that repair would have taken.

Sign-off
--------

``make signoff`` wrote the GDS (14 s) and the views, and ``signoff run`` took 52 minutes at
8 threads. Its verdict::

    SIGNOFF FAIL kogel_xbr (not signed off): 18 passed; failed: structure, crossings, routing, ir,
    drc, lvs, slack, clocks, electrical, constrained, record; not applicable: frozen, antenna,
    rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - class
     - checks
     - figure
     - cause and what followed
   * - configuration
     - structure, crossings
     - ``ahb_htrans[0]`` unread; four scan-out paths taken for crossings
     - the slave ignores bit 0 by design, and scan_out is a false path outside shift; both are
       listed in signoff/kogel_xbr.toml now, and ``--only structure,crossings`` passed on the same
       layout
   * - unfinished routing
     - routing, drc, lvs
     - 3,517 router violations; 97 DRC markers on 90 of 450 windows; 91 LVS shorts
     - the router was stopped after two passes
   * - skipped ECO
     - slack (func, capture), electrical
     - hold -6.0 ps at FF on 3 endpoints; 20 pins over the 320 ps slew limit
     - the ECO repair was skipped in the trial
   * - shift-mode constraints
     - slack (shift)
     - hold -163 ps at SS on 101 endpoints, 592 at FF
     - these were D pins of scan flops, which take SI while scan_en is 1; shift.sdc now false-paths
       them with that reason, and ``--only slack`` then left 5 endpoints at FF (-10 ps, from
       scan_in to the chain heads) for the ECO
   * - constraints
     - constrained
     - scan_in to the heads of the port and fabric chains unbounded in func and capture
     - the false path on scan_in overrides the crossing bound; open after this run
   * - clock tree
     - clocks
     - port registers up to 89 ps from their mean arrival at SS, against 64 ps
     - the tail of the port tree at port 7; open after this run
   * - power grid
     - ir
     - 4.32% on VDD and VSS at the queue macro of port 2, against 3%
     - the south band is fed only through the M7 straps; open after this run
   * - record
     - record
     - no runs/signoff.csv
     - written since with ``--record`` from the size, placement, bench and goals checks

Setup met at every corner in every mode (worst +90.1 ps at SS), and power on the workload was
102.84 mW. Equivalence, RTL comparison, gate-level simulation on both netlists (24 runs), power,
grid, macros, parasitics, corners, sdc and exceptions passed.

Own checks
----------

The clock controller simulation (12 runs), the four-state reset simulation and the pointer-code
proofs (8 tasks) passed. On the routed layout the scan shift simulation passed on all 16 chains
(28,517 flops, 9,820 shifts), the SLVT share was 10.49% of the logic cells, and utilization went
from 47.85% at the start to 51.56%. The clock-tree script, with its own extraction, failed in every
mode:

.. list-table::
   :header-rows: 1

   * - mode
     - core insertion at SS
     - core skew SS / FF
     - port insertion at SS
     - port skew SS / FF
   * - func, capture
     - 442.8 ps
     - 112.1 / 86.4 ps
     - 363.8 ps
     - 121.2 / 99.6 ps
   * - shift
     - 457.1 ps
     - 112.1 / 86.4 ps
     - 406.6 ps
     - 121.2 / 99.6 ps

What follows
------------

Routing is the long pole. The global route left M5 to M7 at 20%, 23% and under 1% while the
router's violations sit on M2 to M4 beside cell pins, so the next run holds back more of M2 and M3
and runs the router to the end at 14 threads, which needs the whole machine. The clock-tree tail
needs a structural change at the ends of the south band, and the IR drop a denser feed there.
