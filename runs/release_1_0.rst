Release 1.0
===========

Release 1.0 of ``kogel_xbr`` is the layout that ``make signoff`` builds at commit 5650e1a (RTL of
commit a80ded4). This run built it from a clean clone on a new machine, whose build folder
started empty, signed it off, and ran ``signoff run --release`` on the same layout.

Commands
--------

In a clean clone at commit 5650e1a, beside the locked limits, so that ``lock`` was judged::

    make signoff THREADS=8 ROUTE_THREADS=12

Once the GDS was written, a second clone at the same commit took hard links to the first one's
build/flow and ran, beside the first one's sign-off::

    signoff run signoff/kogel_xbr.toml --release -j 6 --out build/signoff/release

A third clone ran the test command's script, ``.ci/run``, with an empty HOME while the first one
was in global placement. It passed in 30 min 27 s (``make ci`` at 8 threads on a loaded
machine).

Stages
------

Wall time and peak memory are those of /usr/bin/time for each stage (maximum resident set, in GiB). Global
placement ran beside the CI run, which made it slower than in the closure run (1,030 s).

.. list-table::
   :header-rows: 1
   :widths: 24 12 12 52

   * - stage
     - wall time
     - peak memory
     - result
   * - synthesis
     - 181 s
     - 0.46 GiB
     - 101,035 cells, the ten macros included
   * - scan insertion
     - 23 s
     - 0.98 GiB
     - 28,517 scan flops
   * - floorplan and grid
     - 44 s
     - 0.82 GiB
     - 16,915.8 um2 of cells and 3,277.1 um2 of macros in 42,200.4 um2 of core, 47.85%
   * - global placement
     - 1,496 s
     - 1.87 GiB
     -
   * - detailed placement
     - 238 s
     - 2.88 GiB
     -
   * - scan stitching
     - 76 s
     - 1.88 GiB
     - 16 chains
   * - clock trees and repair
     - 572 s
     - 3.09 GiB
     - 3,060 hold buffers
   * - global route and repair
     - 579 s
     - 4.10 GiB
     - no overflow, 1,171,242 um; 16 slew buffers, 142 hold buffers
   * - detailed route
     - 8,331 s
     - 43.46 GiB (46.7 GB)
     - 0 violations after 7 passes, at 12 threads
   * - ECO
     - 176 s
     - 3.54 GiB
     - no hold, slew or capacitance miss by its own figures; nothing changed, database passed on
   * - finish and GDS
     - 34 s
     - 1.23 GiB
     -

The router's violations after each pass were 32,389, 3,469, 1,934, 38, 2, 2 and 0, the same as
in the closure run, and the flow's own timing on the routed wires matched that run's to the
0.1 ps it prints::

    detailed route slow  setup WNS     98.8 ps  TNS        0.0 ps   hold WNS     19.8 ps  TNS        0.0 ps
    detailed route fast  setup WNS    367.5 ps  TNS        0.0 ps   hold WNS      0.4 ps  TNS        0.0 ps

The 24 GB swap file was present and not used. The router's peak, 46.7 GB by /usr/bin/time,
stays above the aim of 40 GB (run record Closure run, section Router memory).

Sign-off
--------

``make signoff`` ran the full sign-off at ``-j 8`` into build/signoff/full; it took 62 minutes,
most of it in the timing audits (``exceptions`` ended at 3,717 s), with the ``--release`` run
beside it::

    PASS  slack        63 of 63 items passed, 790 s
    PASS  mutants      2 of 2 items passed, 1902 s
    PASS  exceptions   3 of 3 items passed, 3717 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS kogel_xbr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

signoff/pending is empty. ``record`` passed because the run's figures lie within 2% of
runs/signoff.csv, which the closure run wrote; compared value by value, all 18 figures of
report.json equal that file's (setup +98.841 ps, hold +0.928 ps, 103.206 mW, 942,048 um of wire,
147,928 timed endpoints). Every figure of the README's table of targets therefore holds for this
layout.

The ``--release`` run took 75 minutes at ``-j 6`` (peak 10.85 GiB resident)::

    PASS  mutants      2 of 2 items passed, 2516 s
    PASS  exceptions   3 of 3 items passed, 4510 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS kogel_xbr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

At a release the mutant bars count the design's own bench alone, without the capture bench:
93.3% of the whole draw (28 of 30) and 95.0% of the control draw (19 of 20), against bars of
26 of 30 and 14 of 20. The survivors are 15 (the port controller's ``burst_two_n`` stuck at 1,
which only the capture bench catches), 26 and 108 (each with a proof that it changes no output
where it is used, Kogel-XBR verification summary, section Surviving mutants).

Own checks
----------

After the sign-off, ``make signoff`` ran ``make checks own-signoff``. Every own check passed,
with the closure run's figures:

- controller simulation: 12 of 12 runs, 10 captures each, exactly 1 or 2 pulses as programmed;
  shortest functional phase 625 ps (core, limit 562 ps) and 640 ps (port, limit 576 ps);
  shortest phase across a switch-over 5,017 ps (core) and 5,000 ps (port);
- four-state reset check, 8 pointer-code proofs and covers, 4 mutant proofs (two proofs, and two
  runs without the qualifications that fail as they must, at steps 3 and 5);
- clock trees in func, shift and capture: core skew 63.5 ps and insertion 386.4 ps (408.8 ps on
  ``scan_clk``), port skew 50.4 ps and insertion 301.2 ps (345.0 ps), at SS;
- SLVT share 10.62% of the logic cells; utilization 48.23% at the start and 51.70% routed;
- scan shift through all 16 chains, 28,517 flops, 9,820 shifts;
- scan enable reach: at SS the worst margin is 2,802.9 ps in the core domain (23,850 endpoints)
  and 3,033.1 ps in the port domain (5,029), at FF 3,135.8 ps and 3,301.2 ps; 88 endpoints on
  ``scan_clk`` and none without a clock;
- the floorplan check on the routed layout: outline 293.76 x 146.88 um, 47.85% at the
  floorplan, macros, keep-outs, 1,681 pins on their planned edges, routing layers and supplies.

Views
-----

``make views`` had built every view from the final layout in 15 minutes (parasitics,
then a constraints session and a model session for each mode and corner, and the abstract).
``make views-check`` then read them back against build/signoff/full and passed all 59 checks
in 13 minutes: the LEF against the layout in OpenROAD, and for each mode at SS and FF the
netlist, SPEF and SDC in OpenSTA, whose setup and hold slack equal sign-off's to 0.01 ps
(for example capture at FF, hold 0.93 ps against 0.93 ps), and each Liberty model's arcs against
the block's own timing (largest setup or hold difference 0.87 ps, latest clock-to-output up to
2.65 ps early on the long trace outputs). The earliest clock-to-output is reported and not
judged, as in the run record Hand-off views and their read-back: the model gives one table for
each transition, from the latest path, and here it lies up to 27.9 ps above the block's
earliest output.

``make signoff`` exited 0 after 4 h 59 min of wall time. Its peak resident memory was the
router's.

Not run
-------

``make model`` is outside ``make signoff`` and ran separately on the same commit (run record
Bench and models at the release commit). No flat timing of the block inside a chip top was run.
