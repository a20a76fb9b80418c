===========================
Kogel-XBR integration notes
===========================

Kogel-XBR is delivered as one hard block, ``kogel_xbr``, built in ASAP7 with
routing on M1 to M7. These notes give what the chip needs to place, connect,
constrain and test it. Ports, formats and registers are specified in
Kogel-XBR interface, and the design and its derivations are in Kogel-XBR plan.

Release 1.2 changes only metal and vias of the release 1.1 layout, so its
outline and pins are those below and its cells and clock tree those of release
1.1. Layout figures come from the closure run, which built
the RTL of commit a80ded4 with the flow of commit 263af70 from a clean clone.
Its second sign-off run, made after signoff/pending was emptied at commit
e3020a4, gave SIGNOFF PASS, and every own check passed. Figures of the views
come from their read-back on that layout (run record Hand-off views and their read-back).


Outline and pins
================

The block is a rectangle of 293.76 x 146.88 um with its origin at the lower
left corner, and its core is inset by 1.08 um on every side. The outline is a
goal of the sign-off limits, so it stays the same from one layout to the next.
Signals are routed on M2 to M7 and clocks on M4 to M7, and nothing is routed
above M7. The abstract obstructs every layer that the block uses over the whole
outline, so the chip can route across the block on M8 and above only.

Every signal pin touches the outline. On the south and north edges a pin is a
0.024 x 0.192 um shape on M5, and on the west and east edges a 0.192 x 0.032 um
shape on M6. The south edge holds 1,042 pins, the west and east edges 257 each
and the north edge 125. The places are set by flow/floorplan.tcl. Within a
group the pins are spread evenly and snapped to the layer's tracks. The tables
give the centres of the first and last pin of each group as read from the
closure run's LEF, which gives the exact place of every pin.

The PHY ports sit on the south edge, ports 0 to 7 from west to east, each in a
slice of 36.72 um. The transmit pins of a port take the outer half of its
slice, next to its queue macro, and the receive pins the inner half.

.. list-table:: South edge, M5, centres of the first and last pin of each group (um)
   :header-rows: 1
   :widths: 12 44 44

   * - Port
     - ``tx_valid``, ``tx_data``
     - ``rx_data``, ``rx_valid``
   * - 0
     - 1.64 to 18.25
     - 18.49 to 35.10
   * - 1
     - 38.36 to 54.97
     - 55.21 to 71.82
   * - 2
     - 75.08 to 91.69
     - 91.93 to 108.54
   * - 3
     - 111.80 to 128.41
     - 128.65 to 145.26
   * - 4
     - 165.37 to 181.98
     - 148.52 to 165.13
   * - 5
     - 202.09 to 218.70
     - 185.24 to 201.85
   * - 6
     - 238.81 to 255.42
     - 221.96 to 238.57
   * - 7
     - 275.53 to 292.14
     - 258.68 to 275.29

In ports 0 to 3 the pins run from west to east as ``tx_valid[p]``,
``tx_data[64p]`` up to ``tx_data[64p+63]``, ``rx_data[64p]`` up to
``rx_data[64p+63]`` and ``rx_valid[p]``. Ports 4 to 7 are mirrored, so from west
to east they run ``rx_valid[p]``, ``rx_data[64p+63]`` down to ``rx_data[64p]``,
``tx_data[64p+63]`` down to ``tx_data[64p]`` and ``tx_valid[p]``. ``port_clk``
(146.65 um) and ``port_rst_n`` (147.13 um) sit between ports 3 and 4.

.. list-table:: West, east and north edges, centres of the pins (um)
   :header-rows: 1
   :widths: 46 10 8 8 28

   * - Pins, from south to north or from west to east
     - Edge
     - Layer
     - Count
     - Place
   * - ``trace_in_data[0]`` to ``trace_in_data[255]``, ``trace_in_valid``
     - west
     - M6
     - 257
     - y = 80.91 to 139.41
   * - ``trace_out_data[0]`` to ``trace_out_data[255]``, ``trace_out_valid``
     - east
     - M6
     - 257
     - y = 80.91 to 139.41
   * - ``scan_in[0]`` to ``scan_in[15]``
     - north
     - M5
     - 16
     - x = 59.48 to 81.52
   * - ``ahb_hsel``, ``ahb_haddr[0]`` to ``[11]``, ``ahb_htrans[0]`` and
       ``[1]``, ``ahb_hwrite``, ``ahb_hsize[0]`` to ``[2]``, ``ahb_hready``,
       ``ahb_hwdata[0]`` to ``[31]``, ``ahb_hrdata[0]`` to ``[31]``,
       ``ahb_hreadyout``, ``ahb_hresp``
     - north
     - M5
     - 86
     - x = 88.38 to 131.92
   * - ``fabric_clk``, ``fabric_rst_n``
     - north
     - M5
     - 2
     - x = 136.62 and 139.55
   * - ``scan_clk``, ``scan_en``, ``test_mode``
     - north
     - M5
     - 3
     - x = 144.92, 146.89 and 148.86
   * - ``core_clk``, ``core_rst_n``
     - north
     - M5
     - 2
     - x = 154.24 and 157.16
   * - ``scan_out[0]`` to ``scan_out[15]``
     - north
     - M5
     - 16
     - x = 212.22 to 234.25

``ahb_htrans[0]`` has a pin but drives nothing inside, because bit 1 alone
tells whether a transfer starts (NONSEQ and SEQ against IDLE and BUSY).


Clocks
======

The block takes three functional clocks and a scan clock.

.. list-table::
   :header-rows: 1
   :widths: 14 18 26 12 30

   * - Pin
     - Period
     - Source
     - Edge
     - Reaches the registers through
   * - ``core_clk``
     - 1.25 ns (800 MHz)
     - Chip PLL
     - north
     - Core clock controller
   * - ``port_clk``
     - 1.28 ns (781.25 MHz)
     - PHY word clock, one for all eight ports
     - south
     - Port clock controller
   * - ``fabric_clk``
     - 5.0 ns (200 MHz)
     - AHB fabric
     - north
     - Fabric clock mux
   * - ``scan_clk``
     - 10.0 ns (100 MHz)
     - Test pad
     - north
     - Both controllers and the fabric mux

The three functional clocks are asynchronous to each other and to
``scan_clk``, and the chip needs to keep no phase or frequency relation between
any two of them. Every crossing inside the block ends in a two-flop
synchronizer, or in data that a synchronized pointer or handshake qualifies,
and the constraints bound each crossing to one core period (1.25 ns) with no
hold check. Setup uncertainty is 3% of each period and hold uncertainty 8 ps.
Which clock reaches the registers in each mode, and how the controllers switch, is
described in Kogel-XBR plan, section Clocks and modes.

For the core and port clocks, the insertion delay from the clock pin through
the controller to every sink must stay within 420 ps and the skew within
80 ps, in every mode. In shift mode the insertion counts from the ``scan_clk``
pin. How the trees are built is described in Kogel-XBR plan, section Floorplan
and clocking. The closure run measured, at SS:

.. list-table:: Clock trees of the closure run at SS (own check ``make check-clock-tree``)
   :header-rows: 1
   :widths: 40 30 30

   * - Tree (modes)
     - Insertion (ps)
     - Skew (ps)
   * - core (func, capture)
     - 386.4
     - 63.5
   * - core (shift)
     - 408.8
     - 63.5
   * - port (func, capture)
     - 301.2
     - 50.4
   * - port (shift)
     - 345.0
     - 50.4

At FF the skews were 50.5 ps (core) and 39.4 ps (port). At SS the latest core
sink is a route register of port 4's input stage, and the earliest the second
trace stage (322.9 ps). Sign-off's port skew check, which measures how far the
registers at the ports lie from the mean arrival of their clock, read 23.3 ps
for ``port_clk`` and 28.3 ps for ``core_clk`` at SS, against its bars of 64 ps
and 62.5 ps.


Resets
======

Each domain has its own active-low reset pin. A pin can be asserted at any
time without a clock. Its release is synchronized inside the block by a
two-flop synchronizer of the domain's clock and two retiming flops, so the
domain's reset also asserts only on a clock edge. The resets can be asserted
and released in any order, alone, together or overlapping. Each must be held
low for at least the time below, with all four clocks running (``scan_clk`` may
be idle in functional mode), because every domain that shares a crossing with
the one in reset must see the reset and answer it. Shorter pulses are not
supported.

.. list-table::
   :header-rows: 1
   :widths: 24 20 56

   * - Pin
     - Domain
     - Low for at least
   * - ``core_rst_n``
     - core
     - 20 ns (16 core cycles) with a fabric period up to 5.0 ns, 25 ns (20
       core cycles) above it
   * - ``port_rst_n``
     - port
     - 7.68 ns (6 port cycles)
   * - ``fabric_rst_n``
     - fabric
     - 5 ns (1 fabric cycle)

These lengths are specified in Kogel-XBR interface, section Resets, which also
gives what the pins show while each reset is asserted and from which clock
edge traffic and register accesses are accepted again. Kogel-XBR plan, section
Minimum reset lengths, derives them.

At power-up each reset pin must stay low for its minimum length after the
clocks are running. The route table is cleared by no reset and starts
unknown, so software writes every entry that traffic uses before the boards
start sending. The table keeps its contents across later resets.

The reset pins are asynchronous. The constraints bound each one to one core
period (1.25 ns) from the pin to its synchronizer and drop its hold check, so
the chip's reset distribution needs no timing against the block's clocks. In
test mode the synchronizers are bypassed and each pin drives its domain's
retiming flops directly, so the tester controls the resets. The tester must
then hold the reset pins steady around each shift edge, since the shift
constraints rest on that.


Test
====

The block has full scan, as described in Kogel-XBR plan, section Test. Every
flop is a scan flop except the two synchronizer flops of each reset
synchronizer and the five raw-clock flops of each clock controller. In the
closure run that made 28,517 scan flops and 16 others. The SRAMs have no
built-in test, and their outputs are not observed by scan.
``test_mode`` is 1 in shift and capture, is held constant within a mode, and
changes only while all clocks are stopped.

Chains
------

The flow stitches 16 chains after placement. Chain ``k`` runs from
``scan_in[k]`` to ``scan_out[k]`` and stays inside one clock domain, so that
none needs a lockup latch. The chains are numbered from west to east by the
place of their first flop at stitching, and the scan stitching stage prints the
domain and length of each in its log. Each step of a chain inverts the shifted
bit, because the scan flops have a QN output only, and a chain of odd length
ends in an inverter, so ``scan_out[k]`` repeats ``scan_in[k]`` exactly L shift
cycles later for a chain of length L. Once the clock tree stands, the flow
reorders each chain by clock arrival (Kogel-XBR plan, section Test), so every
layout has its own order. The flow writes it to ``build/flow/scan_chains.txt``,
one line per flop with its chain, its position from the head, its instance and
whether it holds the shifted bit inverted.

.. list-table:: Chains of the closure run
   :header-rows: 1
   :widths: 16 16 34 34

   * - Domain
     - Chains
     - Length (flops)
     - Scan flops
   * - core
     - 12
     - 1,955 or 1,956
     - 23,464
   * - port
     - 3
     - 1,655
     - 4,965
   * - fabric
     - 1
     - 88
     - 88

All chains shift together, so a full load takes 1,956 shift cycles, 19.56 us
at 100 MHz. The scan shift simulation passed on all 16 chains of the closure
run's routed netlist.

Capture burst
-------------

Each clock controller has a burst length register
(``u_core_clock_controller.u_burst_two_reg`` and
``u_port_clock_controller.u_burst_two_reg``). It is a scan flop on a chain of
its own domain, keeps its value in every functional and capture cycle, and
changes only through the shift. When it holds 0 the controller passes one
functional-rate pulse after ``scan_en`` falls, and when it holds 1 two pulses.
Each pattern therefore sets the burst of its capture, with the wanted value at
the register's place in the chain description. After a load of N shift
cycles, the flop at position i of a chain holds the bit that its ``scan_in``
pin carried at shift edge N - i, inverted where the description marks it so.
In the closure run the core controller's register was at position 614 of
chain 9, and the port controller's at position 47 of chain 8. The scan shift
simulation (``scripts/scan_shift_sim``) prints the chain and position of both
registers for any layout.

Procedure
---------

1. With every clock stopped, raise ``test_mode`` and ``scan_en``.
2. Shift the chains on ``scan_clk`` at up to 100 MHz. ``core_clk`` and
   ``port_clk`` may run, since the burst gates stay shut while ``scan_en`` is
   high. They must run for at least five of their cycles before ``scan_en``
   falls, so that the burst logic starts from a known state. After power-up
   they must also start before the first shift edge, because the burst logic
   has no reset and its first functional edge can pass a pulse while
   ``scan_en`` is high, which shifts every chain of that domain once.
3. With ``scan_clk`` low, lower ``scan_en``.
4. Keep ``core_clk`` and ``port_clk`` running. Each controller passes its burst
   at its functional rate, the first pulse three to four functional cycles
   after ``scan_en`` falls. To capture in the fabric domain, give one
   ``scan_clk`` pulse while ``scan_en`` is low.
5. At least eight cycles of the slower functional clock after ``scan_en`` fell,
   and with ``scan_clk`` low, raise ``scan_en``.
6. Shift the result out while the next pattern shifts in, and go on from step 3.
7. Stop every clock before ``test_mode`` falls.

``scan_clk`` must never rise while ``scan_en`` changes. The scan side of each
controller is a plain AND of ``scan_clk``, ``test_mode`` and ``scan_en``, so a
change of ``scan_en`` while ``scan_clk`` is high would pass a cut pulse.
``scan_en`` is held constant in the constraints of both test modes, so sign-off
does not time its path to the scan enables. The flow times it as an input on
``scan_clk`` with the 2.5 ns scan budget, so the tester should keep
``scan_clk`` low for one whole scan period after each change of ``scan_en``.

The fall of ``scan_en`` must also reach every register and clock gate of the
core and port domains before their first capture pulse. That pulse comes on
the third edge after the controller's synchronizer takes the fall, so the
check counts from the earliest arrival of ``scan_en`` at the synchronizer,
allows for its hold window, and compares the latest arrival at each endpoint
with the capture edge three periods later. ``make check-scan-enable`` does
this at SS and FF on the routed layout, and is one of the own checks of
``make signoff``. On the closure run's layout every endpoint is reached in
time (run record Scan enable reach on the closure run's layout):

.. list-table::
   :header-rows: 1

   * - Domain
     - Endpoints
     - Worst margin at SS
     - Worst margin at FF
   * - core
     - 23,850
     - 2,802.9 ps
     - 3,135.8 ps
   * - port
     - 5,029
     - 3,033.1 ps
     - 3,301.2 ps

The 88 fabric registers on ``scan_clk`` are left to the tester's own capture
pulse, and no endpoint in the fanout of ``scan_en`` is without a clock.

The capture testbench runs this procedure on the RTL with six captures of one
and two pulses, with the burst length forced at the register rather than
shifted in (Kogel-XBR verification, section Testbench). It passed in the
closure run's sign-off, which runs it for coverage and mutants.

On the stitched netlist the scan shift simulation (``make check-scan-shift``)
runs the same procedure with the burst length shifted in. It makes four
captures, which give the two controllers bursts of one and two in every
combination, and reads back with the next load 1,040 flops that move once per
capture edge:

* both retiming stages of the core and port reset synchronizers,
* both stages of the trace pipe, with their valid flops,
* the receive sample register and its valid flop of each port,
* the two burst length registers.

It passes when each domain shows exactly the loaded number of edges and each
burst length register keeps its value. The model of those flops follows the
RTL of the release it checks: in release 1.3 the trace pipe's second stage
takes no word on an edge while the core reset's second retiming stage is high.


Supplies
========

The block has one supply, ``VDD``, and one ground, ``VSS``. The power grid ends
in vertical M7 straps, which are the supply pins, 27 per net, 0.544 um wide and
10.8 um apart, each running from y = 1.071 um to 145.809 um. The first ``VSS``
strap spans x = 1.808 to 2.352 um and the first ``VDD`` strap x = 2.48 to
3.024 um, so each ``VDD`` strap lies 0.672 um east of a ``VSS`` strap. These
places are set by flow/pdn.tcl and the outline, and the LEF gives them exactly.
The chip connects to every strap from above M7. The grid below the straps is
described in Kogel-XBR plan, section Floorplan and clocking.

Sign-off's static IR drop on the closure run's layout was 1.86% on ``VDD``
(13 mV at an SRAM clock buffer) and 2.07% on ``VSS`` (14.5 mV at a clock
buffer of port 3's transmit clock), against the specification's 3% per rail.
The percentages are of the 0.7 V nominal supply. The analysis takes the
specification's macro powers, 2.5 mW per ``fakeram_256x64`` and 1.5 mW per
``fakeregfile_64x64``, and each queue macro draws its whole current at one
node of its rails. The standard cells draw their instance powers from
sign-off's power analysis of the testbench's sustained workload, which gave
103.2 mW in func mode at TT on that layout. Its activity comes from a
simulation without cell delays, so glitch power is left out.

The drop is counted from ideal supplies at the M7 straps. The chip's own drop
down to the straps adds to it, so the 3% must be shared between the two
levels, and the block leaves 0.93% of it on ``VSS`` for the chip.


Timing budgets
==============

Every interface is timed at SS (0.63 V, 100 C) with 5% OCV and the
specification's uncertainty, and for hold also at FF. Each input, the clock
pins included, is driven by a ``BUFx4_ASAP7_75t_L``, and each output drives
4 fF. The budgets below stand in the sign-off limits and in each mode's
constraints (constraints/func.sdc, shift.sdc and capture.sdc), each with a
minimum delay of 0 for hold. They
count from the clock arrival at the register nearest the mean arrival of that
clock at the block's registers, which the sign-off command's Tcl procedure
``at_mean_arrival`` picks on the layout at each corner, and not from the clock
pin. A chip budget counted from the pin must therefore add the mean insertion
of that clock.

.. list-table::
   :header-rows: 1
   :widths: 30 20 16 14 20

   * - Ports
     - Clock
     - Modes
     - Budget
     - At the block
   * - ``rx_data``, ``rx_valid``
     - ``port_clk``
     - func, capture
     - 580 ps in
     - Registered at the pins
   * - ``tx_data``, ``tx_valid``
     - ``port_clk``
     - func, capture
     - 580 ps out
     - Driven from flops
   * - ``trace_in_data``, ``trace_in_valid``
     - ``core_clk``
     - func, capture
     - 680 ps in
     - Registered at the west edge
   * - ``trace_out_data``, ``trace_out_valid``
     - ``core_clk``
     - func, capture
     - 560 ps out
     - Driven from flops at the east edge
   * - AHB-Lite inputs
     - ``fabric_clk``, ``scan_clk`` in capture
     - func, capture
     - 2.5 ns in
     - Sampled by the AHB slave
   * - AHB-Lite outputs
     - ``fabric_clk``, ``scan_clk`` in capture
     - func, capture
     - 2.5 ns out
     - Driven from flops
   * - ``scan_in``
     - ``scan_clk``
     - shift
     - 2.5 ns in
     - Chain heads
   * - ``scan_out``
     - ``scan_clk``
     - shift
     - 2.5 ns out
     - Chain ends, through a buffer

The constraints also hold these exceptions at the pins, and the chip's
constraints must carry the same ones:

* ``core_rst_n``, ``port_rst_n`` and ``fabric_rst_n`` are bounded to 1.25 ns
  from the pin and have no hold check, in every mode.
* In func and capture, ``scan_in`` is bounded to 1.25 ns with no hold check and
  ``scan_out`` is a false path, since the tester uses them only in shift.
* In shift, every functional input and output is a false path, since the
  tester holds the inputs and ignores the outputs.
* ``test_mode`` and ``scan_en`` are constants of each mode.

In the closure run setup was met in every mode at every corner, the worst
being +98.8 ps at SS inside the block, on the arbitration loop, and hold was
met everywhere. The tightest pin path is the capture-mode hold at FF from
``ahb_haddr[5]`` to the AHB address register, +0.9 ps, so the fabric must keep
the AHB inputs' hold budget as given above.


Estimates from the SRAM models
==============================

The kit's SRAM macros, ``fakeram_256x64`` and ``fakeregfile_64x64``, have a
typical Liberty view only. The flow and sign-off use it at every corner, with
twice the OCV margin on the macros' own delays (10% each way, in
constraints/common.sdc). Every figure that depends on an SRAM's timing, pin
capacitance or power is therefore an estimate:

* The timing of the paths into and out of the route tables and queues.
* The load of the ten SRAM clock pins on both clock trees, and with it the
  insertion and skew of both trees.
* The power on the workload (103.2 mW in the closure run).
* The IR drop, which also rests on the specification's macro powers rather
  than on a model of the macros.

No port budget passes through an SRAM, because every port is registered at
the pins or driven from flops. The SRAMs have no layout and are empty cells in
the GDS, so DRC and LVS don't look inside them.


Hand-off views
==============

``make views`` builds the views from the final layout into
``build/flow/views``. For the ECO layouts the same set is built into
``build/eco/flow/views`` (release 1.1, ``make signoff-release-1.1``) and
``build/eco2/flow/views`` (release 1.2, ``make signoff``). None of them is committed. ``make views-check`` reads
each one back with the tool that consumes it and compares it with the layout
and with a full sign-off run on the same layout (``build/signoff/full`` by
default), and fails if any view differs. ``make signoff`` builds the views
before it runs the sign-off command, and runs ``make views-check`` against
that run's report after the sign-off command and the own checks, so a view
that differs fails ``make signoff``. In the release run, ``make signoff`` from
a clean clone at commit 5650e1a, ``make views-check`` passed all 59 checks
against that run's sign-off (run record Release 1.0). The checks themselves
and a doctored copy that fails them are described in run record Hand-off views
and their read-back, which ran them on copies of the closure run's layout.

.. list-table::
   :header-rows: 1
   :widths: 26 44 30

   * - File
     - Content
     - Read back by ``make views-check``
   * - ``kogel_xbr.gds``
     - Routed layout (a copy of ``6_final.gds``)
     - Not read back there. Sign-off's DRC and LVS read the same GDS.
   * - ``kogel_xbr.lef``
     - Abstract: the outline as ``CLASS BLOCK``, every signal pin with its
       layout shape, obstructions over the whole outline on M1 to M7, and
       ``VDD`` (``USE POWER``) and ``VSS`` (``USE GROUND``) on the 27 M7
       straps of each net
     - OpenROAD, against the layout's die, pins, pin edges and layers, and M7
       straps
   * - ``kogel_xbr.v``
     - Routed netlist without fill and tap cells
     - OpenSTA, with the SPEF and SDC of each mode and corner
   * - ``kogel_xbr.pg.v``
     - The same netlist with supply pins, for LVS
     - Not read back
   * - ``kogel_xbr_scan_chains.txt``
     - Chain, position, instance and inversion of every scan flop
     - Flop count against the netlist
   * - ``kogel_xbr_slow.spef``, ``kogel_xbr_fast.spef``
     - Extracted parasitics. The kit has one set of extraction rules, so the
       two files are the same.
     - OpenSTA, every driven net annotated
   * - ``kogel_xbr_<mode>_<corner>.sdc``
     - Constraints of each mode (func, shift, capture) at slow (SS) and fast
       (FF), as the timer holds them on the final layout
     - OpenSTA: worst setup and hold slack within 2 ps of sign-off's
   * - ``kogel_xbr_<mode>_<corner>.lib``
     - Liberty timing model of each mode at each corner
     - OpenSTA: each port arc within 2 ps of the block's own timing (5 ps for
       clock-to-output)

The view SDC is written by OpenSTA after the mode's constraints have been read
on the final layout, so it names the register that the port budgets count
from with ``-reference_pin`` and needs neither ``at_mean_arrival`` nor the
layout. The register is picked at each corner, and the picks differ, so each
corner has its own file. In the trials of the views' read-back on a
stand-in layout, the SS file read at FF gave setup slack 1.0 ps away from
sign-off's.

Each Liberty model is written by ``write_timing_model`` from the SDC of its mode
and corner with two changes. The clock ports have no driving cell, since the
model would otherwise count that driver into every arc, and the outputs have
no load, since the model's output tables add the chip's load. The model holds
the block's nominal delays, because ``write_timing_model`` leaves out the
derates, and the chip's own derates apply to its arcs as to any cell. Setup
and hold arcs are one value for each transition, with no slew table.

Each output has one clock-to-output table for each transition, taken from the
latest path, so the model's earliest output is later than the block's. On the
closure run's layout the difference was up to 20.5 ps at SS and 10.7 ps at FF
on the trace and PHY outputs, and 27.9 ps and 15.3 ps on ``scan_out`` in shift
mode. Hold at a chip register that takes a block output must therefore be
timed from the netlist, SPEF and SDC, or with that margin. The model's latest
outputs run up to 2.7 ps early on the longest output nets, because the model
lumps each net into its load table.

In func and capture the models give plain setup and hold arcs to the reset pins
and ``scan_in``, which the block bounds with ``set_max_delay`` instead, and the
shift models give clock-to-output arcs to the functional outputs, which the
shift constraints leave untimed. The chip's constraints must carry the same
exceptions as the block's. The LEF has no antenna data, since the abstract
writer gives none, and there is no view at TT.


Release identification
======================

A driver should read ``REVISION`` (0x00C) first, before it relies on
``BARRIER_STATUS[15:8]``. A value of 0 means release 1.0 or 1.1, and the
driver must then assume the release 1.0 behaviour of the field. There the
field can show outputs as owing a barrier after a core reset, and for a few
cycles after a port reset ends, although no barrier was released, so the
driver must not poll it for zero right after a reset. A value of 0x0000_0102
means release 1.2, in which the field behaves as in release 1.1 and reads 0
from a core reset until the first release. Kogel-XBR interface, sections
Registers and Resets, gives the register and both behaviours.

Release 1.3 reads 0x0000_0103. Its registers and fields are those of release
1.2, and its resets behave as Kogel-XBR interface, section Resets, specifies.
Release 1.2 differs from it in three reset cases. After a port reset it could
still send a bundle that an input held when the reset began. A write answered
with ERROR just after a fabric reset, while the core was in reset, could still
be carried out once the core reset ended. A core reset could leave on
``trace_out_data`` a word that was never valid. Release 2.0 is a new
implementation of the release 1.2 function and reads 0x0000_0200. Its
registers, fields and reset behaviour are those of release 1.2, so a driver
that tests for exactly 0x0000_0102 must also accept 0x0000_0103 and
0x0000_0200.


Spare cells
===========

Release 1.1 adds 1,040 spare cells, so that a later change can be made in
metal only. They stand in 104 groups of ten, one at each point of a 16 x 8
grid (a pitch of 18.225 x 18.090 um) over the core rows. The 24 grid points
that fall on an SRAM, its halo or the hold-buffer band beside its pins get no
group. Each group holds an SDFHx1 flop, an AO22x1, an AOI21x1, an OAI21x1, a
NAND2x1, a NOR2x1, a BUFx2 and two INVx1 cells, all LVT, and a TIELO cell
whose net (``spare_gNNN_low``) holds every input low. Outputs are open. Every
instance and net name begins with ``spare_``, and the cells and tie nets are
dont_touch. The kit has no 2:1 mux cell, so a mux is the AO22 with an
inverter on its select.

Each spare flop is clocked from a nearby ``core_clk`` leaf (one flop to a
leaf), because sign-off wants every register clocked. Its D, SE and SI pins
are tied low, it is on no scan chain, it has only an inverted output and no
asynchronous reset.

In release 1.3 the tree stage hangs each spare flop on the ``core_clk`` leaf,
gated or not, of earliest arrival, and the ECO stage then moves every spare
flop more than 60 um (Manhattan, between cell origins) from its leaf buffer to
the nearest leaf of the same clocks with no spare flop. In the signed-off
layout every spare flop is within 60 um of its leaf buffer, and many still
hang on gated leaves of the trace pipe's clocks: such a flop takes an edge
only while that gate is enabled, so a change that brings it into use moves its
clock pin to a free ``core_clk`` leaf first.

A metal-only change can reach, from any point of the standard-cell area, a
group about 7 um away on average and 14 um away for 95% of points (34 um at
worst, under the corner queue macros). One group serves one register bit of
the core domain with a few gates in front of it (AND and OR from a NAND2 or
NOR2 and an inverter, XOR from the NOR2 and the AOI21). A change as wide as a
byte needs eight groups tens of microns apart, and the wires may then cost
timing at 800 MHz. It cannot add a register of the port or fabric domain
without moving a flop's clock pin to another clock's leaf, nor a latch, a
clock gate, a delay cell or a strong buffer, nor anything inside an SRAM halo,
and it cannot move pins. A flop brought into use is not scan-tested unless
the chains are stitched again. The change must first unset dont_touch on the
spares it uses and take their inputs off the group's tie net.

The spare flop (SDFHx1) has pins and obstructions on M2 across most of its
width, unlike the other spare kinds, which use M1 alone. The spares were placed
in sites that fill had held, under wires of the release 1.0 layout. The ECO's
router holds such wires and does not check them against cells, so the ECO
routes again every held net whose wires come within the reach of the layer's
spacing rules (plain, corner, end-to-end and end-of-line keep-out: 31 nm on M2
and M3) of a new cell's metal (run record Release 1.1, sections Why LVS failed
and Ninth run). A later metal-only change
that rewires a spare flop must keep its new M2 and M3 clear of the flop's own
M2 in the same way.

The same router does not check its wires' corners, nor the patches that it
adds at their ends, against held wires for corner spacing (20 nm on M2 and
M3), though it does keep the plain spacing. A metal-only change routed that
way must keep the corner spacing by other means and have its result checked
against the held wires. The ECO's route stage gives its scratch sessions a
copy of the technology LEF whose M2 and M3 spacing is 20 nm corner to corner
and 18 nm side by side (``scripts/eco_def.py scratch-lef``), and checks each
session's wires for corner spacing on M1 to M7 (``scripts/eco_def.py
corners``, run record Release 1.1, sections The corner-spacing mend and The
mend, fourth form).

Release 1.2 uses five of the spares for ``REVISION``: the AO22, NAND2 and both
inverters of ``spare_g080`` and the AO22 of ``spare_g081``, both groups in the
row below the status registers. The other 1,035 stay free, among them 102
AO22, 103 NAND2 and 206 INV cells. The used cells are no longer dont_touch,
and their tie nets are again. A change that needs an AO22 near the status
registers must take it from a group farther out (run record Revision
register ECO).


Known limits and open items
===========================

- Hold at FF is met in the block with only 0.9 to 2.7 ps to spare in the
  closure run, and 0.8 to 2.7 ps on the release 1.1 layout. Timed flat at the top, with the chip's own drivers, loads and
  clock arrivals at the block's pins, hold inside the block can come out a few
  ps worse than the block timed alone, which would use up these margins. No
  such flat run has been made here. The chip should time the block flat, from
  the netlist, SPEF and mode SDC of the views, rather than from the Liberty
  models alone.
- Detailed routing peaked at 46.2 GB at 12 threads in the closure run,
  against an aim of 40 GB, which leaves headroom on a machine without swap.
  The memory is held by the router's own data, and which of its structures
  holds it was not found (run record Closure run, section Router memory).
- The ECO stage ran inside the closure run and found nothing to mend. An ECO
  with changes was shown on the second full pass's routed database (run record
  ECO with a scratch router that holds every other wire), which was not
  streamed out. Release 1.1's first ECO layouts failed LVS on shorts between
  held wires and the spare flops, and routing and DRC on corner spacing
  between the ECO's wires and held wires. Both are mended, and the layout of
  commit 48c882d is signed off (run record Release 1.1, section Sign-off of
  release 1.1). Its ECO routed 29 clock nets of release 1.0 again near spare
  flops, and its first router session peaked at 48.8 GB, which used swap on a
  machine of 47 GiB.
- Sign-off's DRC ran on 90 of the die's 450 windows. It found no marker
  outside the 16 rules that stock ASAP7 blocks break too, which had 35,886
  markers (36,385 on the release 1.1 layout) and are not judged. The kit has no LVS deck, so LVS traces the
  GDS's metal and vias to the cells' pins and extracts no device. The kit
  states no antenna rules, so the antenna check does not apply.
- Figures that rest on the SRAM models are estimates (section Estimates from
  the SRAM models), and what the views leave out is given in section Hand-off
  views.
