Flow timing by mode
===================

Sign-off times each mode's own SDC (func, shift and capture) at each corner, while the flow
repairs against constraints/flow.sdc, which holds the clocks of every mode with test_mode and
scan_en left free. The shift-mode hold path from scan_in[9] to the core controller's burst
register (u_core_clock_controller.u_burst_two_reg/SI) read 8 ps worse at sign-off than in the
routing stage's log, so we looked at whether the merged constraints or the parasitics make the
difference, and made the flow report each mode as sign-off does.

scripts/mode_timing.tcl opens a database with extracted parasitics at slow and fast, reads one
mode's SDC, sets on-chip variation, recovery and removal checks and clock gating checks as
sign-off does, and prints the worst setup and hold slack, TNS and failing endpoints at both
corners. `make mode-timing` runs it for the three modes, one session each, on the final layout.

One session a mode
------------------

OpenSTA can hold all modes in one session as scenes (``define_scene -mode``), and ``repair_timing``
then sees every scene at once. We tried it and dropped it for three reasons:

- ``set_mode`` and a second ``read_sdc -mode`` do not switch back to a mode that exists, so the
  constraints land in the mode made last (a mode can only be entered through one of its scenes);
- the port budgets call sign-off's Tcl procedure ``at_mean_arrival``, which reads the clock arrivals
  of every scene in the session and stopped on another mode's clocks (``invalid command name
  "NULL"``); the only way round was to patch that procedure at run time, which we won't do;
- in that session the shift-mode reset bound ended at an internal pin of the clock controllers
  (``_166491_/A1``, 1184.1 ps) that sign-off never reports, because all modes shared one timing
  graph. One session per mode reads 1206.8 ps there, as sign-off does.

Routed layout against sign-off
------------------------------

The layout is the second full pass's final database (6_final.odb, RTL a80ded4, flow 783a1b4),
read with sign-off's SS and FF SPEF, one openroad session per mode at 2 threads (about
3 minutes and 4 GB each). Sign-off's figures are the worst lines of its sta.tsv for each mode
and corner.

.. list-table:: Worst slack and TNS in ps (flow / sign-off)
   :header-rows: 1

   * - mode
     - corner
     - setup
     - hold
     - hold TNS
     - hold endpoints failing
   * - func
     - SS
     - 92.5 / 92.5
     - 22.3 / 22.3
     - 0 / 0
     - 0 / 0
   * - func
     - FF
     - 269.0 / 268.9
     - -8.0 / -8.0
     - -28.7 / -28.7
     - 9 / 9
   * - shift
     - SS
     - 1206.8 / 1206.8
     - -13.3 / -14.1
     - -13.3 / -14.1
     - 1 / 1
   * - shift
     - FF
     - 1224.8 / 1224.8
     - -8.0 / -8.0
     - -36.0 / -36.2
     - 10 / 10
   * - capture
     - SS
     - 92.5 / 92.5
     - 22.3 / 22.3
     - 0 / 0
     - 0 / 0
   * - capture
     - FF
     - 269.0 / 268.9
     - -8.0 / -8.0
     - -28.7 / -28.7
     - 9 / 9

The flow's own extraction (``extract_parasitics`` with rcx_patterns.rules, as in the routing
stage) writes a SPEF that differs from sign-off's only in its date line, so it gives the same
table. The 0.8 ps left on the burst register is most likely the reference pin that the scan_in
budget counts from, which ``at_mean_arrival`` picks for both corners together in the flow and for each
corner alone in sign-off. We did not compare the two pins.

What this means for repair
--------------------------

With the same parasitics, the merged constraints read every hold endpoint under 50 ps within
0.8 ps of sign-off (run record Hold and slew before routing against sign-off), and the three modes read as above. So the gap
between the routing log and sign-off was in the parasitics, not in the constraints: the global
route's estimate against the extracted wires. Repair therefore stays on the merged constraints,
which time the union of the modes' paths in one session, and takes its margins by class from the
measured gap (flow/hold_margins.tcl). The per-mode table is the check of the result on the final
layout. The typical corner was not loaded.
