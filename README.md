# Kogel-XBR

Kogel-XBR is the routing switch core of an emulation backplane chip. It takes 64-bit flits from
eight PHY receive ports, looks each bundle's header up in a 512-entry destination table, switches
the bundle through an 8x8 crossbar into a deadline queue at its output, and sends it out earliest
deadline class first. Barrier flits close each emulated cycle. The block is one flat level,
`kogel_xbr`, in ASAP7 with ten SRAM macros, a 800 MHz core clock, a 781.25 MHz port clock, a
200 MHz AHB-Lite fabric clock and a 100 MHz scan clock.

![Routed kogel_xbr](doc/images/kogel_xbr_routed.png)

The picture is the routed layout of the second full pass (runs/full_pass_second.rst), drawn by
`make pictures` and scaled to 700 x 350 pixels with ImageMagick: the eight queue macros along the
south edge, one per port slice, and the two route tables above the crossbar band.

## Targets and results

Layout figures come from the second full pass (runs/full_pass_second.rst): `make signoff` from a
clean clone, RTL of commit a80ded4 and flow of commit 783a1b4, routed to the end with no router
violation. Its ECO stage was stopped in the router and the run was finished with `ECO_REPAIR=0`,
so the routed database went to sign-off with its hold and slew misses. The design is not signed
off.

| target | specification | measured | run |
|---|---|---|---|
| clocks | core 800 MHz, port 781.25 MHz, fabric 200 MHz, scan 100 MHz; SS with 5% OCV | setup met in every mode at every corner, worst +92.5 ps at SS (arbitration to the crossbar's clock gate) | sign-off `slack` |
| hold | met at SS and FF | 9 endpoints at FF miss by up to 8.0 ps in func and capture (crossbar to the queue macro of port 0); in shift, scan_in[9] to the core controller's burst register misses by 14.1 ps at SS (ECO not completed) | sign-off `slack` |
| skew, core and port | at most 80 ps, every mode | core 65.2 ps, port 64.1 ps at SS in every mode | `make check-clock-tree` |
| insertion, core and port | at most 420 ps, every mode | core 394.3 ps (func, capture) and 409.2 ps (shift); port 303.8 ps and 347.6 ps | as above |
| SLVT share | at most 28% of cells | 10.53% of logic cells | `make check-slvt` |
| static IR drop | at most 3% per rail | 1.87% on VDD, 1.67% on VSS | sign-off `ir` |
| throughput | 100% of offered flits, fixed permutation | 100.000% | bench `test=workload` |
| header latency | at most 20 port cycles | 19 port cycles (worst over 272 bundles) | bench `test=latency` |
| trace bus latency | exactly 2 core cycles | 2 | bench `test=latency` |
| cells | planned 50,000 (estimate), size rule 1.5 x 100,000 | 101,025 synthesized at FIFO_DEPTH 6 (sign-off's count) | runs/synthesis_sweep.rst, sign-off `size` |
| die | 2:1 at 48% starting utilization | 293.76 x 146.88 um, 47.85% at the start and 51.52% routed | runs/full_pass_second.rst, `make check-utilization` |

## Status

The RTL is frozen at commit a80ded4 (doc/plan.rst, section RTL freeze). The design is not signed
off: the second full pass ran `make signoff` from a clean checkout to GDS, a complete sign-off run
and the own checks, and its misses are listed in signoff/pending. That run's verdict was SIGNOFF
FAIL with 19 checks passed: `slack` failed on hold and `electrical` was open on slew, both pending;
`record` failed because runs/signoff.csv lacked nine of the run's new figures, and stays pending
until a run that records them has finished; and
`routing`, `drc`, `lvs`, `ir`, `clocks` and `constrained` failed only on pending rows of misses
that the run showed fixed, and those rows are removed. All own checks passed.

Closed:
- full-size RTL of every unit, with FIFO_DEPTH set to 6 (runs/synthesis_sweep.rst says why);
- specification (doc/plan.rst, doc/interface.rst), review table (doc/design_review.rst),
  verification summary (doc/verification.rst) and integration notes (doc/integration.rst);
- Murphi models of the barrier protocol and the queue pipeline (`make model`);
- all 12 bench runs pass on the RTL and on both netlists; coverage 99.6% of lines and 99.0% of
  branches, and 27 of 30 and 19 of 20 mutants caught; coverage runs in CI;
- own checks: clock controller simulation, four-state reset simulation, pointer-code proofs, and
  on the routed layout clock-tree skew and insertion, SLVT share, utilization and scan shift;
- the whole flow to GDS and the hand-off views in one `make signoff` from a clean checkout, routed
  with no router violation (seven passes, 140 minutes at 14 threads);
- clock trees within 80 ps and 420 ps in every mode, since each SRAM clock pin got a leaf buffer
  of its own (runs/grid_and_sram_clocks.rst);
- routing, DRC and LVS: no router violation, no DRC marker beyond the classes that stock blocks
  break, no short or open; static IR drop 1.87% after the denser M6 and M7 straps; port skew
  within its budget; the scan_in crossing bound in func and capture.

Open:
- the ECO stage has not completed on a layout: its router went through the whole routed die at
  the speed of a first routing pass and was stopped (runs/full_pass_second.rst), so the layout
  keeps 9 hold misses at FF of up to 8.0 ps, one shift-mode hold miss of 14.1 ps at SS on the
  core controller's burst register, and 20 pins over the 320 ps slew limit at SS;
- `make signoff` in one go with the ECO completed: the run above was finished with `ECO_REPAIR=0`
  in the same clone after the ECO's router was stopped;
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
several hours: in the second full pass, 21 minutes of placement, 140 minutes of detailed routing
at 14 threads and up to 46 GB of memory, and 53 minutes of sign-off. A trial run
can cap the router with `ROUTE_END_ITERATION=N`, skip the ECO repair with `ECO_REPAIR=0`, and give
the router its own thread count with `ROUTE_THREADS`.
