Closure run
===========

The second full pass (run record Second full pass) routed clean but left hold and slew misses for an
ECO stage that never completed. This run is the first with the changes made since then: the
frozen outline stated in the floorplan, one site of padding around every cell, hold margins by
class and a 15% slew margin at the tree and global-route repairs (run record Hold and slew before routing against sign-off),
the three-step ECO that routes only the changed nets (run record ECO with a scratch router that holds every other wire), and the hand-off
views of each mode and corner. The RTL is that of commit a80ded4.

Attempts
--------

The first attempt ran from a clone at commit fef911b. It reached detailed routing with the same
figures as the run below up to global route, and was stopped in the router's second pass (8,458
violations at 80% of it, 41.7 GB) when its machine was shut down. Nothing of it was kept.

The run recorded here was made on a new machine from a clean clone::

    git clone <repository> run && cd run
    make build/flow/5_eco.odb THREADS=8 ROUTE_THREADS=12
    git pull            # views scripts only, after the ECO stage
    make signoff THREADS=8 ROUTE_THREADS=12 SIGNOFF_FLAGS=--record

The clone was made at commit 04fb106 and pulled to 6375186 before global placement, to 6edbe83
before detailed routing, and to 263af70 before the finish stage. Every commit between them changed
only the floorplan check, CI, documents and the views scripts, so each stage ran with the inputs
that it has at 263af70, and no stage ran twice. The clone sat beside the locked limits, so
``lock`` was judged.

Stages
------

Wall time and peak memory are those of /usr/bin/time for each stage (peak resident set).

.. list-table::
   :header-rows: 1
   :widths: 24 12 12 52

   * - stage
     - wall time
     - peak memory
     - result
   * - synthesis
     - 148 s
     - 0.5 GB
     - 101,035 cells, 18,047 um2
   * - scan insertion
     - 24 s
     - 1.0 GB
     - 28,517 scan flops
   * - floorplan and grid
     - 32 s
     - 0.9 GB
     - die 293.76 x 146.88 um, 47.85% starting utilization without tap cells (48.23% with them, own utilization check)
   * - global placement
     - 1,030 s
     - 2.0 GB
     - timing-driven at a density of 0.60 with one site of padding
   * - detailed placement
     - 196 s
     - 3.0 GB
     - 20,360 um2, 48%; setup +173.5 ps (placement RC, ideal clocks)
   * - scan stitching
     - 65 s
     - 2.0 GB
     - 12 core chains of 1,955 or 1,956 flops, 3 port chains of 1,655, one fabric chain of 88
   * - clock trees and repair
     - 511 s
     - 3.3 GB
     - 3,060 hold buffers, 21,799 um2 (52%)
   * - global route and repair
     - 457 s
     - 4.3 GB
     - no overflow, 1,171,242 um; 16 slew buffers, 142 hold buffers
   * - detailed route
     - 8,015 s
     - 46.2 GB
     - 0 violations after 7 passes, 0 antenna violations
   * - ECO
     - 176 s
     - 3.8 GB
     - no hold, slew or capacitance miss by its own figures; database passed on

The flow's own timing on the routed wires, before the ECO (flow/route.tcl, constraints/flow.sdc,
the flow's extraction at both corners)::

    detailed route slow  setup WNS     98.8 ps  TNS        0.0 ps   hold WNS     19.8 ps  TNS        0.0 ps
    detailed route fast  setup WNS    367.5 ps  TNS        0.0 ps   hold WNS      0.4 ps  TNS        0.0 ps
    routed       slew violations 0, capacitance violations 0
    eco: no violation, database passed on

Against the second pass, whose routed database missed hold at FF by 8.0 ps and had 20 pins over
the slew limit, the margins before routing left nothing for the ECO to mend. The ECO stage ran
inside make and passed the database on. It was last seen mending misses on the second pass's
routed database (run record ECO with a scratch router that holds every other wire), which is the only completed ECO with changes.

Detailed routing
----------------

The router ran at 12 threads on 47 GiB of memory. A 24 GB swap file was present as a guard and
was not used (at most 1 MiB in the samples taken every minute).

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20

   * - pass
     - violations after it
     - minutes
     - router's peak (MB)
   * - 0
     - 32,389
     - 35.9
     - 41,174
   * - 1
     - 3,469
     - 49.1
     - 44,064
   * - 2
     - 1,934
     - 25.7
     - 44,064
   * - 3
     - 38
     - 11.8
     - 44,064
   * - 4
     - 2
     - 3.4
     - 44,064
   * - 5 and 6
     - 0
     - 2.3
     - 44,064

Against the second pass (34,206 after pass 0, 140 minutes at 14 threads, 46.4 GB), the padding cut
the first pass's violations by 5%, and the run took 128 minutes at 12 threads. Memory stayed
above our aim of 40 GB, which leaves headroom on a machine without swap.

Router memory
-------------

The router's resident memory grows steadily through the first pass, from 2 GB after pin access to
about 38 GB at its end, and changes little after that. It doesn't follow the thread count: at 4
threads the first pass held 14.0 GB at 10% of the die, and at 14 threads 15.9 GB at 14%. Two
trial routers of this run's global route were started side by side at 6 threads each, one with
the C library's allocator and one with jemalloc preloaded (Debian's libjemalloc2), and stopped
after 8 minutes, when together they neared the machine's memory:

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 20

   * - allocator
     - at 4 minutes
     - at 6 minutes
     - at 8 minutes
   * - C library
     - 8.5 GB
     - 15.1 GB (10%)
     - 22.0 GB (10%)
   * - jemalloc
     - 8.4 GB
     - 14.5 GB (10%)
     - 23.0 GB (20%)

The two grow alike, so the memory is held by the router's own data, not lost to fragmentation,
and the growth follows the share of the die routed. The first attempt's trials with the C
library's arena and mmap settings showed the same. Which of the router's structures holds it was
not found: the router prints no breakdown, and no heap profile was taken. The violations of the
first pass lie two thirds on M2 at cell pins (first attempt: end-of-line keep-out 8,031, re-check
6,145 on M2 and 4,020 on M3, shorts 1,531 on M2); global routing uses 53.6% of M2 and 55.0% of M3
after their 0.6 and 0.45 adjustments, and 0.7% of M7. Routing memory therefore stays open.

Finish, views and sign-off
--------------------------

The finish stage (fill, final database, DEF and netlist) took 23 s and the GDS 14 s. The views
took 15 minutes: the parasitics once, then a constraints session and a model session for each
mode and corner, and the abstract. ``signoff run`` took 58 minutes at ``-j 8``, most of it in the
timing audits of func and capture at SS, and the own checks about 7 minutes.

The first sign-off run on this layout was made with the pending rows of the second pass still in
place, and they were its only failures::

    FAIL  electrical   19 of 20 items passed, 586 s
            fail pending/*: nothing fails under the pending row kogel_xbr:electrical:*: remove the row
    FAIL  slack        63 of 68 items passed, 591 s
            fail pending/hold/func/FF: nothing fails under the pending row kogel_xbr:slack:hold/func/FF: remove the row
            ...
    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row kogel_xbr:record:*: remove the row
    SIGNOFF FAIL kogel_xbr (not signed off): 26 passed; failed: slack, electrical, record; not applicable: frozen, antenna, rebuilt, levels, faults

Every other check passed, and so did every own check (controller, four-state, pointer-code and
mutant proofs, clock trees in every mode and corner, SLVT share, utilization, scan shift, and the
floorplan check on the legalized placement). With ``--record`` the run wrote all 18 figures to
runs/signoff.csv. signoff/pending was then emptied (commit e3020a4), and ``make signoff`` was run
again in the same clone, pulled to that commit. Its stages were all up to date by their content
keys, so it ran the sign-off and the own checks alone::

    PASS  electrical   19 of 19 items passed, 798 s
    PASS  slack        63 of 63 items passed, 805 s
    PASS  exceptions   3 of 3 items passed, 3845 s
    PASS  clocks       27 of 27 items passed, 3847 s
    PASS  constrained  26 of 26 items passed, 3847 s
    PASS  sdc          35 of 35 items passed, 3848 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS kogel_xbr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``record`` is not applicable in a run that writes the record; the runs/signoff.csv that this run
wrote equals the one of the first run, committed at 27b6f24. This sign-off took 64 minutes, a
``signoff run --release`` on the same layout having been started beside it.

Before and after by class
-------------------------

Sign-off's figures on the second pass's routed database (run record Second full pass) and on this
run's, both without an ECO change:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - class
     - second full pass
     - closure run
   * - setup, worst of all modes at SS
     - +92.5 ps
     - +98.8 ps
   * - hold at FF, func and capture
     - -8.0 ps, 9 endpoints (crossbar to the write data of the queue macro of port 0)
     - +2.7 ps (func), +0.9 ps (capture)
   * - hold in shift at SS
     - -14.1 ps (``scan_in[9]`` to the core controller's burst register)
     - +19.8 ps
   * - hold in shift at TT
     - -8.8 ps
     - +10.2 ps
   * - slew at SS
     - 20 pins over 320 ps, worst 355.9 ps
     - none over
   * - router violations
     - 0 after 7 passes, 140 minutes at 14 threads
     - 0 after 7 passes, 128 minutes at 12 threads
   * - router memory
     - 46.4 GB, with a swap file present
     - 46.2 GB, no swap used
   * - core insertion in shift at SS
     - 409.2 ps
     - 408.8 ps
   * - static IR drop, VDD and VSS
     - 1.87% and 1.67%
     - 1.86% and 2.07%
   * - DRC
     - 0, and 38,618 markers in the 15 rules that stock blocks break too
     - 0, and 35,886 markers in the 16 rules that stock blocks break too
   * - LVS
     - 0 shorts, 0 opens
     - 0 shorts, 0 opens
   * - utilization, routed
     - 51.52%
     - 51.70% (18,379 um2 of cells)
   * - power on the workload
     - 102.96 mW
     - 103.2 mW (func at TT)
   * - record
     - nine figures missing
     - all 18 written

The hold margins by class at the tree and global route (8 ps, with 12 ps more on the SRAM clock
pins and 20 ps more on the 16 chain heads) and the 15% slew margin at global route took all of
these misses out before routing. Chains are stitched in placement order, and with the padded
placement the core controller's burst register is no longer a chain head: it sits at position
614 of chain 9 (the port controller's at position 47 of chain 8), so its scan input comes from a
neighbouring flop. The 16 chain heads, whichever flops they are, get 20 ps more hold margin at
the tree and global route, and the worst shift-mode hold at SS is +19.8 ps, inside the receive
FIFO, so every ``scan_in`` path has at least that. The scan shift simulation ran
through all 16 chains on this layout and passed. The margins cost 3,060 hold
buffers at the tree and 142 at global route, against 2,837 and 14 in the second pass, and the
setup slack grew.

Worst paths after closure
-------------------------

Sign-off's worst path of each kind, mode and corner (timing reports of the first sign-off run on
this layout):

.. list-table::
   :header-rows: 1
   :widths: 10 6 8 10 66

   * - mode
     - corner
     - check
     - slack
     - path
   * - func, capture
     - SS
     - setup
     - +98.8 ps
     - ``g_port[2].u_input_stage.request_first`` to ``u_crossbar.g_output[7].u_flit_gate.u_icg``
   * - func, capture
     - TT
     - setup
     - +315.4 ps
     - ``trace_in_data[137]`` to ``u_trace_pipe.stage1_data[137]``
   * - func, capture
     - FF
     - setup
     - +369.8 ps
     - ``trace_in_data[139]`` to ``u_trace_pipe.stage1_data[139]``
   * - shift
     - SS, TT, FF
     - setup
     - +1,222.2, +1,232.6, +1,234.0 ps
     - ``port_rst_n`` to ``u_port_reset.sync_stage2``
   * - func, capture, shift
     - SS
     - hold
     - +19.8 ps
     - ``g_port[2].u_rx_fifo.g_entry[2].entry_data[29]`` to ``g_entry[5].entry_data[17]``
   * - func, shift
     - TT
     - hold
     - +10.2 ps
     - the same path
   * - capture
     - TT
     - hold
     - +8.9 ps
     - ``ahb_haddr[5]`` to ``u_ahb_slave.address_q[3]``
   * - func, shift
     - FF
     - hold
     - +2.7 ps
     - ``u_crossbar.g_output[0].flit_data[32]`` to ``g_port[0].u_input_stage.u_input_buffer.g_entry[7].entry_data[28]``
   * - capture
     - FF
     - hold
     - +0.9 ps
     - ``ahb_haddr[5]`` to ``u_ahb_slave.address_q[3]``

Hold at FF is met with little to spare. The capture-mode path is an input port whose hold the
fabric's input delay sets; chip integration should keep the budget of the AHB inputs as the
integration notes give it.

Flow timing by mode
-------------------

``make mode-timing`` on this layout, one session a mode on the flow's own extraction
(build/flow/5_route.spef at both corners), against sign-off's figures of the same layout, in ps:

.. list-table::
   :header-rows: 1
   :widths: 16 12 24 24

   * - mode
     - corner
     - setup, flow / sign-off
     - hold, flow / sign-off
   * - func
     - SS
     - 98.8 / 98.8
     - 19.8 / 19.8
   * - func
     - FF
     - 371.5 / 369.8
     - 2.7 / 2.7
   * - shift
     - SS
     - 1,222.2 / 1,222.2
     - 19.8 / 19.8
   * - shift
     - FF
     - 1,234.0 / 1,234.0
     - 2.7 / 2.7
   * - capture
     - SS
     - 98.8 / 98.8
     - 19.8 / 19.8
   * - capture
     - FF
     - 371.5 / 369.8
     - 0.9 / 0.9

Hold agrees exactly. Setup at FF reads 1.7 ps better in the flow. Its cause was not looked
into, since both figures are over 360 ps.

CI
--

.ci/run was run once on a clean clone of commit 263af70, with HOME unset, beside this run's views
and the start of its sign-off, so the machine was shared: it passed in 1,085 s (18 minutes), with
none of its six steps failed. The flow to the floorplan took 147 s and global placement 925 s;
function sign-off (326 s), early sign-off (325 s) and the own checks (43 s) ran beside them, and
the floorplan check on the global placement took 13 s.

Not run
-------

``make views-check`` was not part of ``make signoff`` at commit 263af70. It ran separately on
copies of this layout's database and views against the first sign-off run's report
(run record Hand-off views and their read-back) and passed. A ``signoff run --release`` on this layout was started
beside the second sign-off run and is not reported here. Sign-off's DRC ran on 90 of the die's
450 windows, and the markers of the 16 stock rules were not judged.
