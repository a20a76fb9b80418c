Second full pass
================

This run rebuilt the level from a clean clone of the repository with one command, routed to the
end, ran the ECO stage, wrote GDS and the hand-off views, and ran the full sign-off and the own
checks::

    git clone <repository> clean && cd clean
    make signoff THREADS=8 ROUTE_THREADS=14

The clone was made at commit 4906dc3. While the router ran, it was fast-forwarded to commit
783a1b4, which changed only flow/eco.tcl (a retry when the router stops on a pin), a comment in
constraints/shift.sdc and documents. The stages that had run by then have the same inputs at both
commits, so every stage of this run is that of commit 783a1b4. The RTL is that of commit a80ded4.
Against the first full pass (run record First full pass to GDS), the flow differs in the supply grid and
the SRAM clock pins (run record Supply grid and SRAM clock pins), in the scan_in bound of the func and capture
constraints, and in the ECO stage, which now also mends slew and uses a 3 ps hold margin. The
router and the ECO ran uncapped.

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 22 14 14 50

   * - stage
     - wall time
     - peak memory
     - result
   * - synthesis
     - 150 s
     - 0.5 GB
     - 101,035 cells, 28,533 flops
   * - floorplan and grid
     - 29 s
     - 0.9 GB
     - die 293.76 x 146.88 um, 47.85% starting utilization
   * - placement
     - 1,264 s
     - 3.1 GB
     - setup +197.0 ps (placement RC, ideal clocks)
   * - scan stitching
     - 57 s
     - 2.0 GB
     - 12 core chains of 1,955 or 1,956 flops, 3 port chains of 1,655, one fabric chain of 88
   * - clock trees and repair
     - 474 s
     - 3.3 GB
     - 2,837 hold buffers, 21,739 um2 (52%)
   * - global route and repair
     - 303 s
     - 4.3 GB
     - no overflow, 1,082,613 um; 14 hold buffers for -18.4 ps at FF
   * - detailed route
     - 8,415 s
     - 46.4 GB
     - 0 violations after 7 passes
   * - ECO, repair
     - stopped after 17 min
     - 43 GB
     - 30 buffers placed, 57 nets rerouted; router stopped in its first pass
   * - ECO, passed on (``ECO_REPAIR=0``)
     - 153 s
     - 3.7 GB
     - routed database passed on with its hold and slew misses

Detailed routing
----------------

The router ran at 14 threads with a 24 GB swap file beside the 47 GB of memory. Its passes:

.. list-table::
   :header-rows: 1
   :widths: 30 20 20

   * - pass
     - violations after it
     - minutes
   * - 0
     - 34,206
     - 30.7
   * - 1
     - 3,657
     - 46.1
   * - 2
     - 1,990
     - 28.0
   * - 3
     - 28
     - 16.1
   * - 4 and 5 (guides tiles)
     - 9
     - 4.7
   * - 6 (stubborn tiles)
     - 0
     - 6.2

Pin access took another 3.2 minutes. The first two passes match the capped trial of the first
pass (34,096 and 3,517), and the router then needed five more passes and 55 minutes. Timing on
the router's wires, by the flow's own extraction:

::

    detailed route slow  setup WNS     92.5 ps  TNS        0.0 ps   hold WNS     -5.8 ps  TNS       -5.8 ps
    detailed route fast  setup WNS    276.2 ps  TNS        0.0 ps   hold WNS     -8.0 ps  TNS      -28.7 ps
    routed: 20 slew and 0 capacitance violations

ECO
---

The ECO stage found 3 slew violations by its own estimate (6 buffers in 3 nets) and 24 hold
endpoints within its 3 ps margin (24 buffers). Legalization moved cells by at most 5.4 um, and
57 nets were rerouted. The router's first pass over the routed database then went through the
whole die at the speed of a first routing pass, about 3 minutes for each tenth, and had 799
violations at 30%, since the new cells sit in gaps that routed wires of other nets pass over.
With the later passes this would have taken about another hour, and the sign-off run another
hour after that, which the working day did not leave. The ECO was stopped at 15:19, and the same
clone was run on with::

    make signoff THREADS=8 ROUTE_THREADS=14 ECO_REPAIR=0

which kept every stage up to the routed database (their content keys were unchanged), passed the
routed database on through the ECO stage, and went on to GDS, views and sign-off. The hold and
slew misses of the routed database therefore stand in this sign-off run. The ECO stage itself had
not completed on a layout by this run: its router needs either a faster way to route a few nets of a
routed database, or the time of a whole pass of the router for each of its passes.

Sign-off
--------

``signoff run`` took 53 minutes at ``-j 8`` (build/signoff/full of the clone). The clone lies
outside the folder that holds the locked limits, so ``lock`` was not applicable there; it passes
in the working repository. The verdict::

    SIGNOFF FAIL kogel_xbr (not signed off): 19 passed; failed: routing, ir, drc, lvs, slack, clocks,
    constrained, record; open: electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Six of the failures are pending rows that the run showed to be fixed ("nothing fails under the
pending row ...: remove the row"): the rows of routing, drc, lvs, ir, clocks and constrained are
removed. ``record`` failed because runs/signoff.csv lacked nine of the run's figures. A run of
``signoff run --only slack,routing,power,constrained,exceptions,sdc,size,placement,bench,goals
--record`` on the same layout was started to write them, and had not finished its timing audits
when this record was written, so ``record`` stays in signoff/pending. The remaining misses are
those of the stopped ECO.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - check
     - first full pass (trial)
     - second full pass
   * - routing
     - 3,517 router violations
     - 0 violations, 0 opens, 0 shorts, 868,838 um of wire
   * - drc
     - 97 markers in 7 rules on 90 of 450 windows
     - 0 (38,618 markers in the 15 rules that stock blocks break too, not judged)
   * - lvs
     - 91 shorts
     - 0 shorts, 0 opens
   * - ir
     - 4.32% on VDD and VSS
     - 1.87% on VDD, 1.67% on VSS
   * - clocks, port skew
     - up to 89 ps at SS against 64 ps
     - 31.7 ps (port_clk) and 27.2 ps (core_clk) at SS
   * - constrained
     - scan_in crossings unbounded in func and capture
     - 26 of 26 items pass
   * - slack, setup
     - +90.1 ps at SS
     - +92.5 ps at SS
   * - slack, hold
     - -6.0 ps at FF (3 endpoints), -10 ps in shift
     - -8.0 ps at FF (9 endpoints in func and capture), -14.1 ps at SS in shift (1 endpoint)
   * - electrical
     - 20 pins over 320 ps
     - 20 pins over 320 ps at SS, worst 355.9 ps
   * - power
     - 102.84 mW
     - 102.96 mW

Worst paths by mode, from the sign-off reports:

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - mode, corner
     - slack
     - path
   * - func, capture setup at SS
     - +92.5 ps
     - ``g_port[5].u_input_stage.request_class[0]`` to the enable of the clock gate of crossbar
       output 1, the arbitration loop
   * - func, capture hold at FF
     - -8.0 ps
     - ``u_crossbar.g_output[0].flit_data[28]`` to ``wdata_in[28]`` of the queue macro of port 0
   * - shift setup at SS
     - +6.86 ns
     - ``scan_in[12]`` to the chain head ``g_port[7].u_tx_port.tx_valid``
   * - shift hold at SS
     - -14.1 ps
     - ``scan_in[9]`` to ``u_core_clock_controller.u_burst_two_reg``

The shift-mode miss at SS is new. The burst register is the head of chain 9 and is clocked from
the raw ``core_clk`` net behind the tree builder's delay buffers, well after the mean arrival from
which the scan input delay counts. The flow's own routed timing showed a single hold miss at SS,
of 5.8 ps, which is likely this path. Sign-off reads it 8 ps worse, so the ECO's 3 ps margin may
not be enough for it, and the next ECO should check this endpoint against sign-off's figure.

Own checks
----------

``make checks own-signoff`` ran after the sign-off command, in the same make call. The clock tree
figures at SS on the routed layout, with the signed-off SPEF:

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - tree (mode)
     - insertion, first pass (ps)
     - insertion, second pass (ps)
     - skew, second pass (ps)
   * - core (func, capture)
     - 442.8
     - 394.3
     - 65.2
   * - core (shift)
     - 457.1
     - 409.2
     - 65.2
   * - port (func, capture)
     - 363.8
     - 303.8
     - 64.1
   * - port (shift)
     - 406.6
     - 347.6
     - 64.1

Skew was 112.1 and 121.2 ps on the first pass. At FF the skews are 49.4 and 49.7 ps. The latest
core sink is now the write clock of the queue macro of port 0 (394.3 ps), and the earliest the
second trace stage at the east edge (329.1 ps). The SLVT share is 10.53% of the logic cells,
utilization 47.85% at the start and 51.52% routed, and the scan shift simulation passed on all
16 chains of the routed netlist. The controller, four-state and pointer-code checks passed.
