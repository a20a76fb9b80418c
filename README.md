# Kogel-XBR

Kogel-XBR is the routing switch core of an emulation backplane chip. It takes 64-bit flits from
eight PHY receive ports, looks each bundle's header up in a 512-entry destination table, switches
the bundle through an 8x8 crossbar into a deadline queue at its output, and sends it out earliest
deadline class first. Barrier flits close each emulated cycle. The block is one flat level,
`kogel_xbr`, in ASAP7 with ten SRAM macros, a 800 MHz core clock, a 781.25 MHz port clock, a
200 MHz AHB-Lite fabric clock and a 100 MHz scan clock.

![Routed kogel_xbr](doc/images/kogel_xbr_routed.png)

The picture is the routed trial layout of the first full pass (RTL of commit a80ded4, flow of
commit d8f28b0): the eight queue macros along the south edge, one per port slice, and the two
route tables above the crossbar band.

## Targets and results

Layout figures come from the first full pass (runs/full_pass_first.rst): RTL of commit a80ded4,
flow of commits d8f28b0 to 47e42e0, with the router stopped after two passes and the ECO repair
skipped (`ROUTE_END_ITERATION=1 ECO_REPAIR=0`). That layout is a trial and is not signed off.
Bench figures come from the sign-off run of the same pass.

| target | specification | measured | run |
|---|---|---|---|
| clocks | core 800 MHz, port 781.25 MHz, fabric 200 MHz, scan 100 MHz; SS with 5% OCV | setup met in every mode at every corner, worst +90.1 ps at SS (sign-off) | runs/full_pass_first.rst |
| hold | met at SS and FF | 3 endpoints at FF miss by up to 6.0 ps in func and capture, 5 by up to 10 ps in shift (ECO skipped) | runs/full_pass_first.rst |
| skew, core and port | at most 80 ps, every mode | core 112.1 ps, port 121.2 ps at SS on the routed layout: not met | `make check-clock-tree`, runs/full_pass_first.rst |
| insertion, core and port | at most 420 ps, every mode | core 442.8 ps (func, capture) and 457.1 ps (shift): not met; port 363.8 ps and 406.6 ps | as above |
| SLVT share | at most 28% of cells | 10.49% of logic cells | `make check-slvt` on the trial layout |
| static IR drop | at most 3% per rail | 4.32% on VDD and VSS at the queue macro of port 2: not met | sign-off `ir` |
| throughput | 100% of offered flits, fixed permutation | 100.000% | bench `test=workload` |
| header latency | at most 20 port cycles | 19 port cycles (worst over 272 bundles) | bench `test=latency` |
| trace bus latency | exactly 2 core cycles | 2 | bench `test=latency` |
| cells | planned 50,000 (estimate), size rule 1.5 x 100,000 | 101,025 synthesized at FIFO_DEPTH 6 (sign-off's count) | runs/synthesis_sweep.rst, sign-off `size` |
| die | 2:1 at 48% starting utilization | 293.76 x 146.88 um, 47.85% at the start and 51.56% routed | runs/full_pass_first.rst, `make check-utilization` |

## Status

The RTL is frozen at commit a80ded4 (doc/plan.rst, section RTL freeze). The design is not signed
off: the first full pass reached GDS and a complete sign-off run, whose misses are listed in
signoff/pending.

Closed:
- full-size RTL of every unit, with FIFO_DEPTH set to 6 (runs/synthesis_sweep.rst says why);
- specification (doc/plan.rst, doc/interface.rst), review table (doc/design_review.rst),
  verification summary (doc/verification.rst) and integration notes (doc/integration.rst);
- Murphi models of the barrier protocol and the queue pipeline (`make model`);
- all 12 bench runs pass on the RTL and on both netlists; coverage 99.6% of lines and 99.0% of
  branches, and 27 of 30 and 19 of 20 mutants caught; coverage runs in CI;
- own checks: clock controller simulation, four-state reset simulation and pointer-code proofs;
- the whole flow to GDS and the hand-off views (`make signoff`), with scan chains ordered by leaf
  clock net, which cut the hold buffers after the tree from 18,809 to 3,046. `make signoff` ran
  stage by stage on one build folder; it has not yet run in one go from a clean checkout.

Open:
- routing: the trial stopped the router after two passes with 3,517 violations, which break
  sign-off's routing, drc and lvs checks; an uncapped routing takes about 45 minutes a pass at
  8 threads and up to 46 GB, and has not been run to the end;
- clock trees: skew and insertion miss 80 ps and 420 ps; the tail is a few leaf buffers at the
  ends of the south band (runs/full_pass_first.rst);
- hold at FF in every mode and 20 slew pins, left for the ECO stage;
- constraints: the false path on scan_in leaves its paths to the heads of the port and fabric
  chains without a crossing bound in func and capture (sign-off `constrained`);
- port registers up to 89 ps from their mean clock arrival, against 64 ps (sign-off `clocks`);
- static IR drop of 4.32% at the south band's macros, against 3%;
- four surviving mutants have no effect that the specification makes visible
  (doc/verification.rst).

## Tools

The project needs the installed sign-off command `signoff` (only its SIGNOFF PASS counts as signed
off), Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, SBY and KLayout, and the ASAP7
platform of OpenROAD-flow-scripts in `$FLOW_HOME`. `make model` also needs Debian's `rumur`.

## Use

The test command, which CI runs on every landing:

    make ci

It runs `signoff run signoff/kogel_xbr.toml --only lock,design,bench,coverage,mutants`, the own
checks, the flow through detailed placement, the floorplan and scan check on the placed database,
and `signoff run --early` on it (about 34 minutes at 8 threads). Other targets: `make bench`,
`make checks`, `make synth`, `make place`, `make place-timing`, `make model` (outside CI), and
`make own-signoff` on a layout.

`make signoff` rebuilds the level from a clean checkout to GDS and the hand-off views in
build/flow/views (LEF, Liberty at SS and FF, SPEF, netlist and SDC), runs the full sign-off into
build/signoff/full, and then the own checks (controller, four-state and pointer checks, and on the
layout the clock-tree skew and insertion, SLVT share, utilization and scan shift). It takes
several hours, most of them in detailed routing, which needs about 45 GB of memory. A trial run
can cap the router with `ROUTE_END_ITERATION=N`, skip the ECO repair with `ECO_REPAIR=0`, and give
the router its own thread count with `ROUTE_THREADS`.
