# Kogel-XBR

Kogel-XBR is the routing switch core of an emulation backplane chip. It takes 64-bit flits from
eight PHY receive ports, looks each bundle's header up in a 512-entry destination table, switches
the bundle through an 8x8 crossbar into a deadline queue at its output, and sends it out earliest
deadline class first. Barrier flits close each emulated cycle. The block is one flat level,
`kogel_xbr`, in ASAP7 with ten SRAM macros, a 800 MHz core clock, a 781.25 MHz port clock, a
200 MHz AHB-Lite fabric clock and a 100 MHz scan clock.

![Placed kogel_xbr](doc/images/kogel_xbr_placed.png)

The picture is the placed design (`make place`, RTL of commit 60f94a6): queues along the south
edge, one per port slice, and the two route tables above the crossbar band.

## Targets and results

Figures come from the runs named, on the RTL of commit 60f94a6 unless the row says otherwise.
Commit a80ded4 changed the deadline queue's reset logic after the layout runs, which moves the
synthesized count by 0.7%; the layout figures have not been remade on it yet. Nothing is routed
yet, so no row is signed off. Coverage is 99.6% of lines and 99.0% of branches, and 27 of 30 and
19 of 20 mutants are caught (doc/verification.rst).

| target | specification | measured | run |
|---|---|---|---|
| core clock | 800 MHz (1.25 ns), SS with 5% OCV | WNS +205.4 ps after placement, ideal clocks | runs/placement_depth6.rst |
| port clock | 781.25 MHz (1.28 ns) | WNS +378.0 ps after placement, ideal clocks | runs/placement_depth6.rst |
| fabric clock | 200 MHz (5 ns) | WNS +830.1 ps after placement, ideal clocks | runs/placement_depth6.rst |
| scan clock | 100 MHz (10 ns), shift mode | not timed yet | |
| skew, core and port | at most 80 ps, every mode | core 146 ps, port 153 ps at SS (first tree, placement RC): not met | `make check-clock-tree` on the first clock tree, RTL of 60f94a6 |
| insertion, core and port | at most 420 ps, every mode | core 479 ps (func), 502 ps (shift), port 472 ps (shift) at SS: not met | as above |
| SLVT share | at most 28% of cells | 5.8% of placed cells | runs/placement_depth6.rst |
| static IR drop | at most 3% per rail | not measured | |
| throughput | 100% of offered flits, fixed permutation | 100.000% | bench `test=workload`, commit a80ded4 |
| header latency | at most 20 port cycles | 19 port cycles (worst over 272 bundles) | bench `test=latency`, commit a80ded4 |
| trace bus latency | exactly 2 core cycles | 2 | bench `test=latency`, commit a80ded4 |
| cells | planned 50,000 (estimate), size rule 1.5 x 100,000 | 100,353 at FIFO_DEPTH 6 (101,035 on a80ded4) | runs/synthesis_sweep.rst |
| die | 2:1 at 48% starting utilization | 292.68 x 146.34 um, 48.13% | runs/placement_depth6.rst |

## Status

Closed:
- full-size RTL of every unit, with FIFO_DEPTH set to 6 (runs/synthesis_sweep.rst says why);
- specification (doc/plan.rst, doc/interface.rst), review table with the cases of both reviews
  and of the protocol models (doc/design_review.rst), verification summary
  (doc/verification.rst) and integration notes (doc/integration.rst);
- Murphi models of the barrier protocol and the queue pipeline (`make model`), whose pipeline
  model led to the queue's current reset scheme;
- all 12 bench runs pass, with the sign-off function checks (lock, design, bench, coverage,
  mutants) passing on commit a80ded4;
- own checks: clock controller simulation, four-state reset simulation, pointer-code proof, and
  on the layout the scan shift through all 16 chains, SLVT share and utilization;
- constraints for the func, shift and capture modes, and the flow through detailed placement;
- placed timing within the plan's 5% target on every clock.

Open:
- clock trees: skew and insertion are over the specification's 80 ps and 420 ps on the first
  tree (signoff/pending);
- routing, GDS and the full sign-off run: the back-end scripts (scan stitching, clock trees,
  routing, finish, ECO, `make signoff`) have run through global routing only, and detailed routing
  has not completed (runs/clock_tree_first.rst);
- the hand-off views (GDS, LEF, Liberty, SPEF) are not built yet;
- four surviving mutants have no effect that the specification makes visible
  (doc/verification.rst).

## Tools

The project needs the installed sign-off command `signoff` (only its SIGNOFF PASS counts as signed
off), Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, SBY and KLayout, and the ASAP7
platform of OpenROAD-flow-scripts in `$FLOW_HOME`. `make model` also needs Debian's `rumur`.

## Use

The test command, which CI runs on every landing:

    make ci

It runs `signoff run signoff/kogel_xbr.toml --only lock,design,bench,mutants`, the own checks,
the flow through detailed placement, the floorplan and scan check on the placed database, and
`signoff run --early` on it. Other targets: `make bench`, `make checks`, `make synth`,
`make place`, `make place-timing`, `make model` (outside CI), and `make own-signoff` on a layout.
