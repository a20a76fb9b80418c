===========================
Kogel-XBR integration notes
===========================

Kogel-XBR is delivered as one hard block, ``kogel_xbr``. These notes give
what the chip needs to connect, constrain and test it. Ports, formats and
registers are in the interface document (Kogel-XBR interface), and the design
and its derivations in the plan (Kogel-XBR plan).


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 16 16 30 38

   * - Pin
     - Period
     - Source
     - Notes
   * - ``core_clk``
     - 1.25 ns
     - Chip PLL
     - North edge, through the core clock controller
   * - ``port_clk``
     - 1.28 ns
     - PHY word clock, shared by all eight ports
     - South edge at the centre, through the port clock controller
   * - ``fabric_clk``
     - 5.0 ns
     - AHB fabric
     - North edge, through the fabric test mux
   * - ``scan_clk``
     - 10.0 ns
     - Test pad
     - North edge, to both controllers and the fabric mux

The three functional clocks are asynchronous to each other and every crossing
between them is synchronized inside the block. Setup uncertainty is 3% of
each period and hold uncertainty 8 ps. For the core and port clocks, the
insertion delay from the clock pin through the controller to every sink is
at most 420 ps and the skew at most 80 ps, in every mode.


Resets
======

Each domain has an active-low reset (``core_rst_n``, ``port_rst_n``,
``fabric_rst_n``). Each can be asserted without a clock and is released
through a synchronizer and two retiming flops inside. The resets can be
asserted and released in any order, alone or together, but each must be held
low for its minimum length with all functional clocks running, because every
domain that shares a crossing with the one in reset must see the reset and
answer it. The lengths are derived in the plan, section Resets.

.. list-table::
   :header-rows: 1
   :widths: 25 30 45

   * - Reset
     - Low for at least
     - Seen by
   * - ``core_rst_n``
     - 20 ns (16 core cycles)
     - Port and fabric domains
   * - ``port_rst_n``
     - 7.68 ns (6 port cycles)
     - Core domain
   * - ``fabric_rst_n``
     - 5 ns (1 fabric cycle)
     - Core domain

A reset takes effect on the third edge of its own clock after the pin falls.
After a core reset, the AHB slave answers ERROR for about four more fabric
cycles, and the receive ports take traffic again from the first header after
an idle cycle, within 12 port cycles. After a port reset that takes up to 18
port cycles. The interface document gives the exact rules.

The route table is not cleared by any reset. Software writes every entry that
traffic uses after power-up and before the boards start sending, and can keep
the table across later resets.


Test
====

``test_mode`` is 1 in scan shift and capture, and changes only while all
clocks are stopped. It bypasses the three reset synchronizers, so the reset
pins act through the two retiming flops alone. The procedure is:

1. With ``test_mode`` and ``scan_en`` high, shift the 16 chains on ``scan_clk``
   at up to 100 MHz. The shift also loads each clock controller's burst
   length register (one or two capture pulses).
2. Hold ``scan_clk`` low and lower ``scan_en``.
3. Keep ``core_clk`` and ``port_clk`` running. Each controller passes its
   burst at the functional rate, starting three to four functional cycles
   after ``scan_en`` falls. For the fabric domain, give one ``scan_clk`` pulse
   while ``scan_en`` is low.
4. At least eight cycles of the slower functional clock after ``scan_en``
   fell, with ``scan_clk`` low, raise ``scan_en``.
5. Shift out.

The tester must never let ``scan_clk`` rise while ``scan_en`` changes, because
the scan side of each controller is a plain AND of ``scan_clk``,
``test_mode`` and ``scan_en`` and would pass a cut pulse.


Port timing budgets
===================

These are the external delays that the block is timed against, at SS,
0.63 V, 100 C with OCV, and hold also at FF. Each input is driven by a
``BUFx4_ASAP7_75t_L`` and each output drives 4 fF.

.. list-table::
   :header-rows: 1
   :widths: 34 18 16 32

   * - Ports
     - Clock
     - Budget
     - Notes
   * - ``rx_data``, ``rx_valid``
     - ``port_clk``
     - 580 ps in
     - Registered at the pins
   * - ``tx_data``, ``tx_valid``
     - ``port_clk``
     - 580 ps out
     - Driven from flops
   * - ``trace_in_data``, ``trace_in_valid``
     - ``core_clk``
     - 680 ps in
     - Registered at the west edge
   * - ``trace_out_data``, ``trace_out_valid``
     - ``core_clk``
     - 560 ps out
     - Driven from flops at the east edge, exactly two core cycles after
       the input
   * - ``ahb_*``
     - ``fabric_clk``
     - 2.5 ns in and out
     - Outputs driven from flops
   * - ``scan_in``, ``scan_out``
     - ``scan_clk``
     - 2.5 ns in and out
     - Shift mode only

The trace bus passes through two core-clock register stages that the block
owns, so the chip sees it two core cycles late. ``trace_out_data`` changes
only with a valid word.


Supplies
========

The block has one supply and one ground. Its power grid ends in vertical M7
straps, 0.544 um wide and 10.8 um apart for each net, which are the supply
pins, and the chip connects to them from above M7. The
static IR drop inside the block is held to 3% per rail, taking 2.5 mW per
``fakeram_256x64`` and 1.5 mW per ``fakeregfile_64x64``.


Hand-off views
==============

The block is handed over as the views below, built by ``make`` from a clean
checkout with the installed tools. Timing views rest on the kit's abstract
SRAM models, so their figures are estimates.

.. list-table::
   :header-rows: 1
   :widths: 14 50 36

   * - View
     - Content
     - State
   * - Netlist
     - Synthesized netlist with scan flops (``make synth``), later the final
       routed netlist
     - Pre-layout netlist built, final netlist not built yet
   * - SDC
     - Constraints of the three modes (``constraints/func.sdc``,
       ``shift.sdc``, ``capture.sdc``)
     - Written. Functional and capture modes have been timed after
       placement with ideal clocks.
   * - GDS
     - Routed layout
     - Not built yet, the flow ends at global placement
   * - LEF
     - Abstract with pins and M7 supply straps
     - Not built yet
   * - Liberty
     - Timing model at the slow, typical and fast corners
     - Not built yet
   * - SPEF
     - Extracted parasitics of the routed block
     - Not built yet
