Placement at FIFO_DEPTH 6
=========================

``make place place-timing`` (8 threads) took the design from RTL to a detailed placement in
about 22 minutes: synthesis 123 s, scan flop swap 22 s, floorplan 16 s, power grid 14 s and
placement 1,119 s at a peak of 3.1 GB. Placement runs mostly on one thread, so 4 threads took
about the same time.

.. image:: ../doc/images/kogel_xbr_placed.png
   :width: 600

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - die
     - 292.68 x 146.34 um (2:1)
   * - starting utilization
     - 48.13%
   * - placed cells (taps aside)
     - 99,477, of which 5,728 SLVT (5.8%)
   * - placed area with taps and macros
     - 20,337 um2, 48.55%
   * - repair buffers in global placement
     - 3,001, with 207 cells resized

Timing with ideal clocks and placement RC, func.sdc and capture.sdc read on the placed database:

.. list-table::
   :header-rows: 1

   * - mode
     - core_clk
     - port_clk
     - fabric_clk or scan_clk
   * - func
     - +205.4 ps
     - +378.0 ps
     - +830.1 ps
   * - capture
     - +205.4 ps
     - +378.0 ps
     - +830.1 ps

Every clock meets the 5% target of the plan with room, so no RTL change was needed at this stage.
The worst core paths are the arbitration loop itself::

    205.4  depth 13  cells 881.5  wires 76.5
           from g_port[1].u_input_stage.request_class[1]
           to   u_crossbar.g_output[6].flit_data[24]

Fan-out dominates it. The class bits reach eight arbiters through two buffer stages (318 ps),
and the grant reaches the 64-bit multiplexer select through two more (163 ps). The next family,
at +215.7 ps, starts at the input buffer's read address, one flop of which drives about 2,100
multiplexer inputs through five buffer levels. On the port clock every one of the ten worst
paths starts at the port reset's retiming flop, which fans out to every port-domain flop.

These are the first candidates if the clock tree, OCV on the clock paths and routed parasitics
take the margin away: a copy of the request class per group of arbiters, a replicated read
address, and one reset retiming flop per port slice.

Not checked at this stage: hold, the fast corner, clock skew and insertion, and the shift mode.
