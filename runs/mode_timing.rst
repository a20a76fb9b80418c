Flow timing by mode
===================

Until now the flow repaired and reported against one merged SDC, with test_mode and scan_en left
free, while sign-off times each mode's own SDC at each corner. The merged view cannot hold the
case analysis of the modes, and the shift-mode hold path from scan_in[9] to the core controller's
burst register (u_core_clock_controller.u_burst_two_reg/SI) read worse at sign-off than in the
flow. flow/scenes.tcl now loads the three modes as OpenSTA scenes (func, shift and capture, each
at slow and fast), and scripts/mode_timing.tcl prints the worst setup and hold slack and TNS of
every scene on a database.

How the scenes are loaded
-------------------------

Each library file is read once, with the sequential files through the same ICG copies as before
(they are byte-identical to sign-off's own copies). The macro views are shared by both corners.
Every mode is created first, then its two scenes with ``define_scene -mode``, and then the wire
RC, because OpenROAD keeps layer RC per scene. With setRC.tcl read before the scenes existed,
``estimate_parasitics -placement`` stopped on an assertion::

    stl_vector.h:1149: ... est::ParasiticsCapacitance ...: Assertion '__n < this->size()' failed.

Three traps of this OpenSTA shaped the rest:

- ``set_mode`` and a second ``read_sdc -mode`` do not switch back to a mode that exists; the
  constraints land in the mode made last. A mode is therefore entered through one of its scenes
  (``sta::set_cmd_scene``), and each SDC is sourced once, from the repository root.
- The port budgets call the sign-off helper's ``at_mean_arrival``, which reads the arrival tags
  of every scene. With another mode loaded it stopped on that mode's clocks (``invalid command
  name "NULL"`` in ``at_mean_arrival scan_clk``), and where the clock names agree it would have
  mixed that mode's arrivals into this one's mean. While a mode's SDC is read, the helper's tag
  reader is patched to skip the other modes' scenes.
- The helper refuses a second referenced input delay on a port (``rx_data[511] already has an
  input delay with a reference pin``), which it keeps across modes. Its record is cleared before
  each mode.

``sta::worst_slack_cmd``, ``report_checks`` and ``repair_timing`` see every scene at once, and
``report_checks -scenes`` narrows a report to some. A report names the mode and the scene of
each path (``Mode: shift``, ``Corner: shift_slow``). Like sign-off, the scenes are timed with
on-chip variation, recovery and removal checks, and inferred clock gating checks. The 5% derates
and the macros' 10% come from constraints/common.sdc in both.

Routed layout against sign-off
------------------------------

The layout is the second full pass's routed database (6_final.odb, RTL a80ded4, flow 783a1b4),
with sign-off's SS and FF SPEF. Sign-off's figures are the worst lines of its sta.tsv for each
mode and corner, and its TNS is the sum of the failing endpoints there.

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
     - 1184.1 / 1206.8
     - -13.3 / -14.1
     - -13.3 / -14.1
     - 1 / 1
   * - shift
     - FF
     - 1209.9 / 1224.8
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

Setup TNS is 0 in every scene of both. The flow's own extraction (``extract_parasitics`` with
rcx_patterns.rules, as in the routing stage) wrote a SPEF that differs from sign-off's only in
its date line, so it gave the same table.

The shift-mode hold path from scan_in[9] now reads -13.3 ps at SS in the flow, against -14.1 ps
at sign-off::

    min_delay/hold group scan_clk
    u_core_clock_controller.u_burst_two_reg/SI (SDFHx1_ASAP7_75t_L)  406.40  393.08  -13.32 (VIOLATED)

The 0.8 ps left is most likely the reference pin of the scan_in budget, which the helper picks
right at both corners in one session, and sign-off for each corner alone. We did not compare
the two pins.

Shift setup differs by 22.7 ps at SS and 14.9 ps at FF, on a figure over a nanosecond. The flow's
worst shift setup endpoint is an internal pin that sign-off has no endpoint at: the reset bound
from port_rst_n ends at ``_166491_/A1`` (an OAI21 in the clock controllers, reported as "internal
path endpoint") with 1184.1 ps, while sign-off's worst is the next one, the port reset
synchronizer's RESETN at 1206.8 ps, which the flow reads the same. We take it to be a timing
arc that the scene session breaks where the shift-only session does not, because all modes share
one timing graph and the controllers' switch feeds back on itself, but we did not trace it.

The session read the database, both SPEFs for each of the six scenes and the three SDCs in 7.4
minutes at 4 threads, with 7.0 GB at its peak. Each SDC times all scenes for its port budgets,
which takes 1 to 1.5 minutes a mode. Every session that loads slow and fast together prints
STA-1111 for the XOR, XNOR and half-adder cells of the RVT FF library, whose arcs are split
differently from the SS view. It did before, and the FF figures above still match sign-off's.

Repair with all modes loaded
----------------------------

We opened the second pass's global-route database (5_1_grt.odb) with the scenes, estimated
placement parasitics (the global route is not kept in the database) and read the three SDCs.
Hold was met in every scene, at 9.4 ps in shift (the burst register again) and 9.7 ps at FF in
func and capture, so ``repair_timing -hold -hold_margin 0`` found nothing to do. With a margin of
12 ps it took the shift and functional endpoints in one list, starting with the burst register::

    [INFO RSZ-0046] Found 706 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% |   9.412 |   0.000 | u_core_clock_controller.u_burst_two_reg/SI
    ...
        final |       0 |     699 |            0 |    +0.3% |  12.003 |   0.000 | g_port[5].u_rx_fifo.g_entry[4].entry_data[41]$_DFF_P_/SI
    [INFO RSZ-0032] Inserted 699 hold buffers.

The list also held queue and table macro inputs and functional D pins. Repair took 75 s at
4 threads and did not crash. The session peaked at 4.3 GB and ran 6.3 minutes, of which the
three SDCs took 4. Setup did not move in any scene.

.. list-table:: Hold on 5_1_grt.odb with placement parasitics, ps
   :header-rows: 1

   * - scene
     - before
     - after repair at a 12 ps margin
   * - func, capture SS
     - 28.3
     - 28.3
   * - func, capture FF
     - 9.7
     - 12.0
   * - shift SS
     - 9.4
     - 28.3
   * - shift FF
     - 9.7
     - 12.0

``repair_design`` and ``repair_timing -setup`` were not run with the scenes, and the repaired
database was not saved, placed or routed.

Not checked
-----------

The scan_in reference pins of flow and sign-off were not compared, and the cut arc behind the
extra shift setup endpoint was not traced. The typical corner was not loaded. The clock tree
builder was not run with the scenes, and the cts, route and eco stages have not yet been run
with them.
