Runs
====

One row for each run that decided something. Timing is at the slow corner (SS, 0.63 V, 100 C)
with 5% OCV and the specification's uncertainty, and hold also at FF. Placement figures use
placement RC and ideal clocks, so hold is not judged there. Sign-off's DRC ran on 90 of the
die's 450 windows in the first full pass and the closure run. A figure that the run's record
does not give is marked not recorded.

.. list-table::
   :header-rows: 1

   * - run
     - commit of the RTL
     - stage reached
     - WNS core / port / fabric (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - area
   * - `synthesis_sweep <synthesis_sweep.rst>`_
     - 60f94a6
     - synthesis at FIFO_DEPTH 5 to 8
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - 99,742 to 102,447 cells
   * - `placement_depth6 <placement_depth6.rst>`_
     - 60f94a6
     - detailed placement
     - +205.4 / +378.0 / +830.1
     - 0
     - not judged
     - not routed
     - not routed
     - 20,337 um2 placed, die 292.68 x 146.34 um, 48.55%
   * - `clock_tree_first <clock_tree_first.rst>`_
     - 60f94a6
     - global route; detailed route stopped in its second iteration
     - +15.4 (all clocks, flow SDC)
     - 0
     - -24.8 at FF
     - 0
     - 40,722 router violations after the first iteration
     - not recorded; about 20,000 hold buffers
   * - `full_pass_first <full_pass_first.rst>`_
     - a80ded4
     - GDS and full sign-off, router stopped after two passes, no ECO
     - +90.1 (all modes, sign-off at SS)
     - 0
     - -6.0 at FF (func, capture), -10 at FF (shift, after the constraint fix)
     - 0
     - 3,517 router violations, 97 DRC markers on 90 windows
     - 18,324 um2 of cells, die 293.76 x 146.88 um
   * - `grid_and_sram_clocks <grid_and_sram_clocks.rst>`_
     - a80ded4
     - clock trees and global route on the first pass's databases, IR drop on its routed layout
     - not recorded
     - not recorded
     - not recorded
     - 0
     - not routed
     - 2,837 hold buffers at the tree; IR drop on VDD 4.32% before, 1.53% after
   * - `full_pass_second <full_pass_second.rst>`_
     - a80ded4
     - GDS and full sign-off from ``make signoff`` on a clean clone, routed to the end, ECO stopped
     - +92.5 (all modes, sign-off at SS)
     - 0
     - -8.0 at FF (func, capture), -14.1 at SS (shift)
     - 0
     - 0 router violations, 0 DRC markers beyond the stock classes
     - 18,304 um2 of cells, die 293.76 x 146.88 um, 51.52% routed
   * - `timing_correlation <timing_correlation.rst>`_
     - a80ded4
     - analysis of the second full pass: tree and global-route estimates against sign-off
     - not a new layout
     - not a new layout
     - sign-off minus global route, worst: -18.6 (SRAM data), -17.2 (chain heads, SS), -5.3 (scan SI pins near zero)
     - not a new layout
     - not a new layout
     - not a new layout
   * - `mode_timing <mode_timing.rst>`_
     - a80ded4
     - analysis of the second full pass: each mode's own constraints in the flow
     - within 0.1 of sign-off in every mode and corner
     - 0
     - within 0.8 ps of sign-off in every mode and corner
     - not a new layout
     - not a new layout
     - not a new layout
   * - `eco_incremental <eco_incremental.rst>`_
     - a80ded4
     - ECO on the second full pass's routed database, router on the changed nets alone
     - +92.5 before and after
     - 0
     - -8.0 at FF before, +3.0 after; slew misses 20 before, 0 after
     - not judged
     - 0 router violations on the 57 rerouted nets; not streamed, so no sign-off DRC
     - 30 buffers added
   * - `closure_run <closure_run.rst>`_
     - a80ded4
     - make signoff from a clean clone: GDS, views, full sign-off and own checks, ECO with nothing to mend
     - +98.8 (all modes, sign-off at SS)
     - 0
     - +0.9 at FF (capture), +2.7 at FF (func, shift), +19.8 at SS
     - 0
     - 0 router violations, 0 DRC violations beyond the stock classes
     - 18,379 um2 of cells, die 293.76 x 146.88 um, 51.70% routed
   * - `views_readback <views_readback.rst>`_
     - a80ded4
     - hand-off views of the closure run's layout read back by OpenROAD and OpenSTA
     - equal to sign-off's in every mode and corner (within 0.01)
     - 0
     - equal to sign-off's in every mode and corner (within 0.01)
     - not a new layout
     - not a new layout
     - not a new layout
   * - `scan_enable_reach <scan_enable_reach.rst>`_
     - a80ded4
     - fall of ``scan_en`` against the first capture pulse on the closure run's layout, SS and FF
     - margin +2,802.9 core, +3,033.1 port at SS
     - 0
     - not a hold check
     - not a new layout
     - not a new layout
     - not a new layout
   * - `bench_models <bench_models.rst>`_
     - a80ded4
     - ``make model`` and ``make bench`` at commit 5650e1a: state counts, simulated and wall times
     - not timed
     - not timed
     - not timed
     - not a layout
     - not a layout
     - not a layout
   * - `release_1_0 <release_1_0.rst>`_
     - a80ded4
     - make signoff from a clean clone at 5650e1a: GDS, views, full sign-off, own checks, views-check; ``--release`` on the same layout
     - +98.8 (all modes, sign-off at SS)
     - 0
     - +0.9 at FF (capture), +2.7 at FF (func, shift), +19.8 at SS
     - 0
     - 0 router violations, 0 DRC violations beyond the stock classes
     - 18,379 um2 of cells, die 293.76 x 146.88 um, 51.70% routed; equal to the closure run
   * - `eco_barrier_status <eco_barrier_status.rst>`_
     - a80ded4 with eco/01-barrier-status-rtl.patch
     - release 1.1 ECO on the development build: patch, spares, two rounds of repair and routing, GDS; partial sign-off
     - +85.8 (flow's extraction at SS, after the second round; -16.6 after the first)
     - 0
     - +2.6 at FF, +19.8 at SS (flow's extraction)
     - not reported (the scratch global route allows congestion)
     - 0 router violations after four sessions and one
     - 253 patch cells, 63 swept, 1,040 spare cells, 8 repair buffers; no start cell moved
   * - `release_1_1 <release_1_1.rst>`_
     - a80ded4 with eco/01-barrier-status-rtl.patch
     - release 1.1 from clean clones: ECO stages under make at 5aec9c1 and at 5efd136 (crossing mend), sign-off and ``--release`` on the first layout, sign-off on the second (not ended)
     - +91.1 and +87.4 (flow's extraction at SS, the two layouts); sign-off setup met in every mode on both (slack 63 of 63)
     - 0
     - +2.6 and +2.7 at FF, +19.8 and +19.7 at SS (flow's extraction); sign-off hold met on both
     - not reported (the scratch global route allows congestion)
     - first layout: lvs 110 shorts, routing 447 markers, DRC 44 corner-spacing markers; second layout: lvs passes, routing and DRC not ended
     - 253 patch cells, 63 swept, 1,040 spare cells, 8 repair buffers; 901 and 9 nets routed in the second layout's two rounds; no start cell moved
   * - `eco_revision <eco_revision.rst>`_
     - a80ded4 with eco/01 to eco/03 and eco/release_1_2 patches
     - release 1.2 metal-only ECO on the release 1.1 database, development builds of commit e14f5d6: decode, rewiring, windowed routing, GDS, sign-off
     - +70.3 (sign-off and flow's extraction at SS; +85.3 in release 1.1)
     - 0
     - +0.8 at FF in capture, +2.7 in func and shift (sign-off)
     - not reported (the scratch global route allows congestion)
     - 0 router violations in one session; sign-off failed only on record (no rows yet)
     - 5 spares used, cells added, removed, resized and moved 0; 12 nets routed, none freed
   * - `release_1_2 <release_1_2.rst>`_
     - as above
     - release 1.1 rebuilt from commit dbf5aea with an empty ECO folder; release 1.2 from a clean clone at e14f5d6, ``make signoff`` and ``--release``
     - +70.3 (sign-off at SS, every mode met); flow +70.3 after the splice
     - 0
     - +0.8 at FF in capture, +2.7 in func and shift (sign-off)
     - not reported (the scratch global route allows congestion)
     - 0 router violations, 0 DRC beyond the stock classes, LVS clean; SIGNOFF PASS (29 passed)
     - 109,156 placed cells, none added, removed, resized or moved; 12 nets routed, none freed
   * - `power_breakdown <power_breakdown.rst>`_
     - as release 1.2
     - analysis of the release 1.2 layout and sign-off: power by group, unit, cell class and clock gate, leakage at SS
     - not a new layout
     - not a new layout
     - not a new layout
     - not a new layout
     - not a new layout
     - 103.437 mW at TT on the workload, 46.606 mW of it logic; leakage 4,682.5 uW at SS
   * - `r2_clock_tree_trials <r2_clock_tree_trials.rst>`_
     - as release 1.0 (e14f5d6 build)
     - clock tree and repair, ten tree settings
     - +53.8 to +95.1 at SS after repair (core)
     - 0
     - +22.9 to +25.3 slow, +10.0 fast (the flow's margins)
     - not routed
     - not routed
     - 91 to 243 core leaves; clusters of 20 within 60 um saved 1.35 mW on the 2.0 netlist but raised core skew by 7 ps, so the builder chooses
   * - `r2_global_route <r2_global_route.rst>`_
     - a80ded4 with the release 1.1, 1.2 and 2.0 patches and both power patches
     - global route
     - +76.9 / not recorded / not recorded (whole design, slow)
     - 0
     - +21.8 slow, +8.1 fast after repair
     - 0
     - not routed
     - 76,586 cells synthesized, 18,924 um2 placed (45%); logic power 38.8 mW at TT by the flow's report
   * - `r2_flavour_swap <r2_flavour_swap.rst>`_
     - as release 1.2 (e14f5d6 build)
     - flavour swap on the routed release 1.2 database (trial of the 2.0 stage)
     - +63.6 at SS after the swap (+70.3 before)
     - 0
     - +3.9 at FF (+2.7 before)
     - routed
     - not run
     - 34,814 cells to RVT; leakage at SS 4,775 to 3,939 uW by the tool's report
   * - `release_1_3 <release_1_3.rst>`_
     - a80ded4 with the release 1.1, 1.2 and 1.3 patches
     - detailed route, 0 violations after six passes (5 h 17 min); ECO stage (3 hold buffers, then also 27 spare flops hung on nearer clock leaves); sign-off and ``--release`` from clean clones at 96a452e (FAIL) and 3913c04 (PASS)
     - +51.3 at 96a452e, +51.4 at 3913c04 (sign-off at SS, every mode met)
     - 0
     - +4.6 (sign-off, both); flow +22.2 slow, +4.6 fast after the 3913c04 ECO
     - 0
     - router 0 violations, DRC and LVS pass; at 96a452e SIGNOFF FAIL on clocks alone (3 spare flop clock pins over 60 ps at TT), at 3913c04 SIGNOFF PASS (28 checks, 29 with ``--release``), worst clock pin 41.2 ps at TT
     - 102,086 cells synthesized (sign-off's count); core shift insertion 410.1 ps at the tree stage (441.3 ps before the tree stage's change), 391.6 ps at SS in the signed-off layout
   * - `power_patches <power_patches.rst>`_
     - a80ded4 with the release 1.1, 1.2 and 2.0 patches and release_2_0/power 10 and 11
     - RTL: bench, coverage and mutant draw after each patch; scratch synthesis of one input stage and of the status registers
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - input stage 7,783 to 5,273 cells (read cone 4,217 to 1,478); status registers 7,402 to 7,306 cells with 36 more clock gates
   * - `flow_power_correlation <flow_power_correlation.rst>`_
     - as release 1.2
     - analysis of the release 1.2 layout: the flow's own workload power at TT, with the placement estimate and with the routed SPEF, against sign-off
     - not a new layout
     - not a new layout
     - not a new layout
     - not a new layout
     - not a new layout
     - logic power 46.829 mW (placement estimate) and 46.492 mW (routed SPEF) against sign-off's 46.606 mW; 9 min 55 s at 4 threads

Each record names its make targets. ``make place`` rebuilds the placed database from a clean
checkout, and ``make place-timing`` writes the timing reports quoted in the records.
