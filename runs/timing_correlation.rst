Hold and slew before routing against sign-off
=============================================

The routed layout of the second full pass (run record Second full pass, RTL a80ded4, flow 783a1b4)
missed hold at FF on nine endpoints by up to 8.0 ps, missed shift-mode hold at SS on
``u_core_clock_controller.u_burst_two_reg/SI`` by 14.1 ps, and had 20 pins over the 320 ps slew
limit at SS. The flow repairs hold at global route with no margin and slew with the default
margins of repair_design. We measured how far the flow's estimates before routing lie from
sign-off's figures on the same endpoints and pins, so that the margins can be set from data.

How it was measured
-------------------

``scripts/timing_correlation.tcl`` opens one database with the flow's libraries, estimates or
reads parasitics, reads the constraints and writes a TSV with the hold slack of every endpoint at
each corner and the slew of every signal pin at SS, with fanout, pin box and guide lengths for
nets over 200 ps. Four sessions were run on the layout of that pass, one at a time at 4 threads::

    FLOW_BUILD=<scratch> DATABASE=.../4_cts.odb PARASITICS=placement openroad -exit scripts/timing_correlation.tcl
    FLOW_BUILD=<scratch> DATABASE=.../5_1_grt.odb PARASITICS=global_route openroad -exit scripts/timing_correlation.tcl
    FLOW_BUILD=<scratch> DATABASE=.../6_final.odb PARASITICS=spef SPEF=.../SS.spef openroad -exit scripts/timing_correlation.tcl
    FLOW_BUILD=<scratch> DATABASE=.../6_final.odb PARASITICS=spef SPEF=.../SS.spef SDC=constraints/func.sdc CORNERS=fast openroad -exit scripts/timing_correlation.tcl

The first three use constraints/flow.sdc with the false path and gating setting of the tree and
route stages. Guides read from route.guide give no parasitics (GRT-0008), so the second session
runs the global router again with the layers and adjustments of the route stage. Sign-off's
extracted SPEF is the same file at SS, TT and FF. Each session took 2.5 to 3.5 minutes and at
most 4.5 GB.

Sign-off's own slack at each endpoint was read from its timing facts of the same run (func, shift
and capture at SS and FF), taking the worst mode. Two checks show that the script and the flow
constraints are not the cause of any gap:

- with func.sdc at FF the script gives -7.96 ps at ``wdata_in[28]`` of the queue macro of port 0
  and 58,742 hold endpoints, as sign-off did (-7.961 ps, 58,742);
- with flow.sdc on sign-off's SPEF every endpoint under 50 ps lies within 0.8 ps of sign-off's
  worst mode, except ``u_ahb_slave.write_q`` in capture (4.6 ps, 36.6 ps of slack), and exactly the
  same 20 pins are over 320 ps, worst 355.9 ps.

So the whole gap below comes from routing and extraction, and none of it from the mode
constraints.

Hold
----

Endpoints are grouped into data inputs of the ten macros, crossbar flops (``u_crossbar.*``),
chain heads (SI pins fed from a ``scan_in`` port), other SI pins, and the rest. The table gives
sign-off slack minus flow slack, in ps, over endpoints with less than 50 ps at sign-off. A
negative figure means that sign-off sees less slack. The 5% column is the value that 95% of the
endpoints beat.

.. list-table::
   :header-rows: 1

   * - class
     - corner
     - endpoints
     - global route: mean / 5% / worst
     - after the tree: mean / 5% / worst
   * - macro data
     - FF
     - 657
     - -2.2 / -8.7 / -18.6
     - -4.3 / -17.2 / -31.4
   * - crossbar
     - FF
     - 196
     - -0.8 / -4.3 / -6.4
     - +0.1 / -5.7 / -12.1
   * - chain head
     - FF
     - 13
     - -8.0 / -23.1 / -31.5
     - -20.6 / -34.6 / -35.6
   * - scan SI
     - FF
     - 27,602
     - -0.6 / -2.0 / -19.6
     - -0.2 / -1.9 / -29.4
   * - other
     - FF
     - 7,469
     - -2.5 / -7.2 / -21.4
     - -1.1 / -5.8 / -50.4
   * - chain head
     - SS
     - 5
     - -13.0 / -16.6 / -17.2
     - -19.8 / -23.5 / -23.5
   * - scan SI
     - SS
     - 20,266
     - -1.0 / -2.8 / -23.5
     - -0.4 / -2.4 / -22.0
   * - other
     - SS
     - 409
     - -3.6 / -9.3 / -13.0
     - -2.8 / -9.3 / -25.7

No macro or crossbar endpoint comes under 50 ps at SS. The worst differences at global route
mostly sit on endpoints with 50 ps or more before routing, which are never at risk. What sets the
margin is the loss on endpoints that end up near zero. The failing endpoints:

.. list-table::
   :header-rows: 1

   * - endpoint
     - corner, mode
     - tree
     - global route
     - sign-off
   * - queue macro of port 0, ``wdata_in[28]``
     - FF, func
     - 21.7
     - 4.7
     - -8.0
   * - ``u_burst_two_reg/SI`` from ``scan_in[9]``
     - FF, shift
     - 12.6
     - -3.8
     - -7.5
   * - queue macro of port 0, ``wdata_in[21]``
     - FF, func
     - 22.6
     - 3.4
     - -5.7
   * - queue macro of port 0, ``wdata_in[57]``
     - FF, func
     - 21.0
     - 11.2
     - -1.4
   * - ``g_port[2]`` input buffer, ``entry_data[44]/SI``
     - FF, func
     - 12.2
     - 1.6
     - -1.2
   * - ``u_burst_two_reg/SI`` from ``scan_in[9]``
     - SS, shift
     - 9.4
     - -4.9
     - -14.1

The eight macro endpoints are all write data of the queue macro of port 0, driven from
``u_crossbar.g_output[0].flit_data``. They lose 6 to 13 ps from global route to sign-off. The
largest loss over endpoints within 5 ps of failing at sign-off is 18.6 ps for macro data
(``g_port[4]`` queue, ``wdata_in[42]``), 5.3 ps for scan SI pins, 3.7 ps for chain heads at FF and
9.2 ps for the burst register at SS.

Slew
----

At SS, 185 pins on 20 nets are over 250 ps at sign-off. Against our global-route estimate their
slew is on average 1.21 times higher (38 ps), 1.68 times at the 95th percentile and 1.70 at worst,
the worst on nets of 35 to 119 loads whose estimate is far below the limit (``net12820``, 292 to
298 ps, and ``net10370``, 175 to 268 ps). Over all 67,658 pins above 150 ps at global route, the
ratio is 0.96 on average and 1.08 at the 95th percentile. The 20 pins over the limit are on three
long nets that run on M5 over about 100 um with fanout 1 to 9:

.. list-table::
   :header-rows: 1

   * - net (pins over 320 ps)
     - global route (ps)
     - sign-off (ps)
     - ratio
     - margin that would repair it
   * - ``_027611_`` to ``u_crossbar.g_output[6].flit_data[32]`` (10)
     - 324.3
     - 355.9
     - 1.10
     - over the limit already
   * - ``_018729_`` to ``u_status_registers.counter_event_q[31]`` (8)
     - 300.3
     - 337.6
     - 1.12
     - 7.8%
   * - ``u_port_clock_controller.scan_enable_history[0]`` (2)
     - 288.5
     - 335.2
     - 1.16
     - 10.8%

``_027611_`` is 324 ps in our global route, yet the route stage did not repair it. Its incremental
route after repair differs from ours. No pin breaks a capacitance limit at sign-off.

Proposed margins
----------------

.. list-table::
   :header-rows: 1

   * - setting
     - value
     - from
     - endpoints or pins touched at global route
   * - hold margin, macro data inputs
     - 20 ps
     - 18.6 ps worst loss near zero, plus 1.4
     - 222 at FF
   * - hold margin, chain heads
     - 12 ps
     - 9.2 ps loss on the burst register at SS, plus 3
     - 1 at FF and SS
   * - hold margin, every other endpoint
     - 8 ps
     - 5.3 ps worst loss near zero on SI pins, plus 3
     - 111 at FF (43 macro, 39 SI, 28 other, 1 chain head), 1 at SS
   * - repair_design ``-slew_margin``
     - 15%
     - 10.8% needed by the worst net, plus 4 points
     - 78 pins on 10 nets
   * - repair_design ``-cap_margin``
     - unchanged
     - no capacitance miss at sign-off
     - none

One margin for every endpoint would have to be 20 ps, which brings 19,779 endpoints at FF under
it, mostly SI pins with 15 to 20 ps. At 12 ps it is 843 endpoints but leaves macro data short by
up to 7 ps. With the route stage's note that a 15 ps margin on 2,303 endpoints did not finish its
first pass in 7 minutes, the class margins are the better choice. repair_timing takes one
``-hold_margin``, so the 12 ps that the macro data pins need beyond 8 ps must come from a
constraint on those pins or a second repair over them, which we have not tried.

What was not checked
--------------------

No flow run used these margins at the time of this analysis. The closure run
later used them, with 28 ps in all rather than 12 ps on the chain heads, and
sign-off found no hold or slew miss on its routed layout. Our global route is a fresh run on 5_1_grt and is not identical to the
route stage's incremental one: the burst register reads -4.9 ps at SS there against +2.3 ps in the
route stage's log, and the tree view reads 9.4 ps at SS against 11.8 ps in its log, because the
port delays count from a register chosen when the constraints are read. Slew was read at SS only,
and a maximum wire length as an alternative to the slew margin was not measured. The TT corner
and the 6_final netlist change against 4_cts (the 14 hold buffers of the route stage) were not
studied further.
