Hand-off views and their read-back
==================================

The hand-off views of the closure run's final layout were built with ``make views`` and read
back with ``make views-check``. The closure run is make signoff in a clone of its own, at commit
263af70 when its finish stage and sign-off ran. We copied its 6_final.odb, 6_final.gds and
scan_chains.txt into a scratch build folder and ran both targets there with ``FLOW_BUILD`` set to
that folder, ``THREADS=2``, ``SIGNOFF_RUN`` set to a copy of that run's build/signoff/full
(report.json), and make's ``-o`` on the copied database and GDS, so that no flow stage ran. That
report is the closure run's first sign-off run, whose verdict was FAIL only because seven rows in
signoff/pending had nothing left under them. Every slack item passed.

``make views`` took 20 minutes: extraction 56 s, each SDC session 71 to 95 s at 2.1 to 2.2 GB,
each model session 94 to 115 s at 1.7 GB. ``make views-check`` took 13 minutes, one session at a
time, and ended with::

    views-check: 59 of 59 checks pass

What was compared
-----------------

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - View
     - Read by
     - Compared with
   * - LEF
     - OpenROAD
     - The layout's die, each signal pin's shapes and direction, the planned edge and layer of
       every pin (M5 south and north, M6 west and east), the M7 straps of VDD and VSS, and an
       obstruction over the whole outline on M1 to M7
   * - Netlist and chain list
     - OpenSTA
     - Scan flops in the netlist against the entries of the chain list
   * - SPEF
     - OpenSTA
     - Every driven net annotated
   * - SDC of each mode and corner
     - OpenSTA, with the netlist and SPEF
     - Worst setup and hold slack against sign-off's figures ``setup_slack_MODE_CORNER_ns`` and
       ``hold_slack_MODE_CORNER_ns``, within 2 ps
   * - Liberty model of each mode and corner
     - OpenSTA, in a wrapper of its own ports
     - Setup, hold and clock-to-output arc of every port and transition against the block's own
       timing from the netlist and SPEF, under the constraints that the model was written from,
       without derates, with the same 4 fF on every output. 2 ps, and 5 ps for clock-to-output.

Figures
-------

The LEF gave ``BLOCK 293.760 x 146.880 um``, as the die, with 1,681 signal pins equal to the
layout's and on their edges, and 27 M7 straps for each of VDD (``USE POWER``) and VSS (``USE
GROUND``), equal to the layout's. The netlist has 107,928 cells and 28,517 scan flops, as many as
the chain list. Every driven net is annotated. ``ahb_htrans[0]`` drives nothing and has no wire.
The SPEF equals sign-off's SS.spef except for its date line.

.. list-table:: Worst slack, read-back / sign-off (ps)
   :header-rows: 1

   * - mode
     - corner
     - setup
     - hold
   * - func
     - SS
     - 98.84 / 98.84
     - 19.81 / 19.81
   * - func
     - FF
     - 369.81 / 369.81
     - 2.73 / 2.73
   * - shift
     - SS
     - 1222.17 / 1222.17
     - 19.81 / 19.81
   * - shift
     - FF
     - 1234.04 / 1234.04
     - 2.73 / 2.73
   * - capture
     - SS
     - 98.84 / 98.84
     - 19.81 / 19.81
   * - capture
     - FF
     - 369.81 / 369.81
     - 0.93 / 0.93

Each SDC names the same registers with ``-reference_pin`` as sign-off's ``nearest`` rows at that
corner.

.. list-table:: Liberty models, largest difference from the block's own timing (ps)
   :header-rows: 1

   * - mode
     - corner
     - arcs (setup, hold, output)
     - setup
     - hold
     - latest output
     - earliest output (not judged)
   * - func, capture
     - SS
     - 1656, 1656, 1622
     - +0.00
     - +0.00
     - -2.65 (``trace_out_data[150]``)
     - +20.51 (``trace_out_data[240]``)
   * - func, capture
     - FF
     - 1656, 1656, 1622
     - +0.01
     - +0.87 (``ahb_hsize[1]``)
     - -2.34 (``trace_out_data[150]``)
     - +10.68 (``trace_out_data[240]``)
   * - shift
     - SS
     - 32, 32, 32
     - +0.00
     - +0.00
     - -0.25 (``scan_out[3]``)
     - +27.88 (``scan_out[2]``)
   * - shift
     - FF
     - 32, 32, 32
     - +0.00
     - +0.00
     - -0.26 (``scan_out[3]``)
     - +15.30 (``scan_out[2]``)

The model's clock pins are the clocks of its mode: core, port and fabric in func, scan in shift,
and core, port and scan in capture. The earliest output is reported but not judged, because
``write_timing_model`` gives one clock-to-output table for each transition, from the latest path.
The integration notes carry it as a hold margin at the chip. The latest output comes up to
2.65 ps early on the long trace outputs, since the model lumps the net into its load table, and
that is why clock-to-output has its own tolerance.

A doctored copy fails
---------------------

We copied the views and changed three of them: one pin of ``tx_valid[3]`` moved 0.1 um off the
south edge in the LEF, the parasitics of the net of ``trace_in_data[5]`` removed from the slow
SPEF, and the falling hold arc of ``rx_data[100]`` raised by 10 ps in the func FF model. ``make
views-check VIEW_DIR=<copy>`` failed on each::

    lef/pins                 fail  1681 signal pins in the layout; 1 differ in the LEF ({tx_valid[3] OUTPUT {M5 111792 100 111816 292}}); ...
    lef/edges                fail  1 pins off their edge or layer (...): {tx_valid[3] on M5 at (111.792, 0.1), planned south}
    parasitics/func/slow     fail  1 drivers without parasitics {trace_in_data[5]}, 0 in part; ...
    model/hold/func/fast     fail  1656 arcs, largest difference +10.00 ps ({rx_data[100]} port_clk fall); ...
    views-check: 53 of 59 checks pass
    make: *** [mk/backend.mk:139: views-check] Error 1

Changes that the trials forced
------------------------------

Before the routed layout existed, the targets ran on copies of the closure run's unplaced and
clock-tree databases, with placement-estimated SPEF and a stand-in for sign-off's figures taken
from the odb, SPEF and mode SDC. Those trials prove the scripts, not the figures above. They
changed three things:

- The first SDC of each mode was written at SS only. Read at FF it gave setup slack 1.01 ps away
  from the stand-in's, because the port budgets counted from the register nearest the mean at SS,
  and the helper picks another one at FF. With an SDC for each corner the difference was 0.00 ps.
- Model arcs were first compared per port, the worse transition only. A rising setup arc raised
  by 20 ps passed unseen, because the falling arc was the larger. Arcs are now keyed by transition.
- Keeping the paths of two searches at once crashed OpenSTA, since a search frees the paths of
  the one before. Each search is now read before the next.

Not compared
------------

- The GDS and the netlist with supply pins are not read back here. Sign-off's DRC and LVS read the
  same GDS.
- The LEF was read against the layout, not routed against at a chip level. It has no antenna data.
- Model arcs that the block bounds by ``set_max_delay`` (the reset pins and ``scan_in`` in func and
  capture, 19 ports) or leaves untimed (``scan_out`` in func and capture, the 811 functional
  outputs in shift) have nothing to compare with. The integration notes list them.
- There is no view at TT, and the earliest outputs are not judged.
- ``make views-check`` was not part of ``make signoff`` at the closure run's commit, so it ran by
  hand after that run. ``make signoff`` now runs it after the sign-off command and the own checks,
  against that run's report. No ``make signoff`` run with it is recorded here.
