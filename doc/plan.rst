==============
Kogel-XBR plan
==============

Kogel-XBR is the routing switch core of the emulation backplane chip. It links
eight emulation boards. Each board sends bundles of cut-net values and, at the
end of every emulated cycle, a barrier flit. The switch looks up the net group
of each bundle in a route table, rewrites the header, switches the bundle
through an 8x8 crossbar into a deadline queue at its output, and sends it out
of that output's transmit port, most urgent class first. An output sends a
barrier only after every board in the barrier mask has sent its own barrier
and after all bundles of the emulated cycle have left.

The core is built in ASAP7 as one flat level, ``kogel_xbr``, with ten SRAM
macros. We keep it flat because every input talks to every output through the
arbitration loop, so any partition boundary would cut the most critical path.
What is seen at the ports and registers, including the outcome of colliding
requests, is specified in the companion document Kogel-XBR interface. This
document explains how the design works and derives its sizes and margins.


Pipeline and units
==================

A flit enters on ``rx_data`` at the port clock and crosses into the core clock
through the receive FIFO of its port. It waits in its input buffer while the
header is looked up, is switched by the output's arbiter through the crossbar
into the output's deadline queue, and crosses back to the port clock when the
transmit port reads the queue.

.. list-table::
   :header-rows: 1
   :widths: 22 8 12 58

   * - Unit
     - Copies
     - Clock
     - Job
   * - ``rx_port``
     - 8
     - port
     - Registers the pins, keeps the position in the bundle, tags each flit
       as header, payload, barrier or abort marker and writes the FIFO
   * - ``rx_fifo``
     - 8
     - port to core
     - ``FIFO_DEPTH`` entries of 66 bits in clock-gated flops
   * - ``input_stage``, ``input_buffer``
     - 8
     - core
     - Moves flits into a 32-entry buffer, requests the lookup, rewrites the
       header, presents the oldest flit to the arbiters and advances on a
       grant
   * - ``route_lookup``
     - 2
     - core
     - One table copy (``fakeram_256x64``) for four inputs, one lookup per
       cycle in turn, register accesses in free cycles
   * - ``output_arbiter``
     - 8
     - core
     - Most urgent class with a free slot first, round robin within a class,
       locked to one input for a whole bundle
   * - ``crossbar``
     - 1
     - core
     - Eight 8:1 muxes of 64 bits and tags, and the output registers
   * - ``deadline_queue``
     - 8
     - core to port
     - One ``fakeregfile_64x64``, written on the core clock and read on the
       port clock, four classes of four bundle slots, and the slot credits
   * - ``tx_port``
     - 8
     - port
     - Picks the most urgent class with a complete bundle, reads its four
       flits and drives ``tx_data`` and ``tx_valid``
   * - ``barrier_control``
     - 1
     - core
     - Collects barriers, releases them and marks the end of each epoch in
       every queue
   * - ``trace_pipe``
     - 1
     - core
     - Two register stages for the neighbor's trace bus
   * - ``ahb_slave``, ``ahb_bridge``, ``status_registers``
     - 1
     - fabric to core
     - AHB-Lite slave, the handshake into the core domain, and the
       registers and counters
   * - ``clock_controller``
     - 2
     - core, port
     - Switch between functional and scan clock, and the capture burst gate
   * - ``fabric_clock_mux``
     - 1
     - fabric
     - Fabric clock in functional mode, scan clock in test mode
   * - ``reset_sync``
     - 3
     - own
     - Reset synchronizer and retiming of each domain

SRAMs, clock gates and synchronizers are always reached through their
wrappers (``sram_256x64``, ``sram_64x64_2clk``, ``clock_gate``, ``sync_2ff``).


Clocks and modes
================

The block has three functional clocks, asynchronous to each other, and a scan
clock.

.. list-table::
   :header-rows: 1
   :widths: 16 14 20 50

   * - Clock
     - Period
     - Source
     - Enters through
   * - ``core_clk``
     - 1.25 ns
     - Chip PLL
     - ``u_core_clock_controller``
   * - ``port_clk``
     - 1.28 ns
     - PHY word clock
     - ``u_port_clock_controller``
   * - ``fabric_clk``
     - 5.0 ns
     - AHB fabric
     - ``u_fabric_clock_mux``
   * - ``scan_clk``
     - 10.0 ns
     - Test pad
     - Both controllers and the fabric mux

.. list-table::
   :header-rows: 1
   :widths: 12 12 12 64

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks at the registers
   * - func
     - 0
     - 0
     - Core, port and fabric at their own rates
   * - shift
     - 1
     - 1
     - ``scan_clk`` everywhere, both controllers bypassed
   * - capture
     - 1
     - 0
     - One or two core and port pulses at their own rates after ``scan_en``
       falls, fabric on ``scan_clk``

The two clock controllers are identical. The output clock is the OR of a scan
side and a functional side, and the whole clock path is built from kit cells
instantiated in the RTL (AND3x1, ICGx2, OR2x2) so that synthesis keeps it as
drawn. The OR output is the root of the domain's clock tree.

The scan side is an AND3 of ``scan_clk``, ``test_mode`` and ``scan_en``. It is
not synchronized, because a synchronized switch needs ``scan_clk`` edges while
``scan_en`` changes and the tester gives none. Instead the test procedure
holds ``scan_clk`` low whenever ``scan_en`` changes, so the AND3 never cuts a
pulse.

The functional side is an ICG on the raw functional clock, enabled by
``~test_mode | burst_open``, so it is always open in functional mode. In test
mode it opens only for the capture burst. ``scan_en`` is synchronized into the
raw clock by two flops and followed by a two-stage history. The first cycle
that sees ``scan_en`` low after the synchronizer sets ``burst_open`` for one
cycle, and if the burst length register (``burst_two``) holds 1, the second
history stage sets it for one more. ``burst_open`` changes just after a rising
edge, and the ICG latch takes it in the following low phase, so the gate
passes exactly one whole pulse per open cycle. The first capture pulse comes
three to four functional cycles after the fall of ``scan_en``. The two sides
are never active together. In functional mode the AND3 is held off by
``test_mode``, and in test mode the ICG opens only while ``scan_en`` is low.

``burst_two`` is a kit flop clocked by the controller's own output, with its D
input fed back from its output through an inverter, so it keeps its value in
every functional and capture cycle and changes only through the scan chain.
The shift that precedes each capture loads it. The five flops of the burst
logic run on the raw clock that they gate, so they are not scanned, and the
controller simulation covers them instead. They need no reset, because their
state flushes out within five raw clock cycles once ``scan_en`` is steady.

The fabric clock needs no burst. ``u_fabric_clock_mux`` is an AO22 that passes
``fabric_clk`` when ``test_mode`` is 0 and ``scan_clk`` when it is 1.


Resets
======

Each domain has its own active-low reset pin (``core_rst_n``, ``port_rst_n``,
``fabric_rst_n``). The pin clears the two synchronizer flops of the domain's
``reset_sync`` asynchronously, and their release follows the domain clock. Two
plain scan flops retime the synchronizer output, and their output is the
domain's active-high synchronous reset (``core_rst``, ``port_rst``,
``fabric_rst``). Every other flop of the domain uses it as a synchronous
reset, since ASAP7 has no scan flop with an asynchronous clear. The retiming
flops make sure that a reset reaches those flops only at a clock edge. Without
them the asynchronous assertion would reach the synchronous reset inputs in
the middle of a cycle and could, for example, change a table word that is
being written. In test mode the synchronizer is bypassed so that the tester
controls the reset, and the retiming flops stay.

Counted from the pin, the domain reset rises on the second clock edge after
the pin falls and falls on the fourth edge after the pin rises, or the fifth
if the first edge comes too close to the rise. It therefore lasts at least
the pin's length plus one cycle, and never less than two cycles.

Crossings under reset
---------------------

A domain's reset is synchronized by two flops into every other domain that
shares a FIFO, a queue or the register bridge with it. The general rule is
that a pointer crossing between domains never changes in more than one bit
while the other side uses it, and that a side leaving reset does not move its
pointer until the other side has stopped treating it as in reset.

In the receive FIFO the core side always follows the port side. In a port
reset the write pointer returns to zero from the second reset cycle on. A
reset flag crosses with the pointer. It is set from the first reset cycle, one
cycle before the jump, until one cycle after the port domain's reset ends.
Whenever the core side is in reset, or sees that flag, it stops reading and
copies the synchronized write pointer, which empties the FIFO. It raises a
copy flag of its own while it copies, and keeps it up two cycles past the last
copy. The port side writes nothing while it sees the copy flag, and after its
own reset it waits until it has seen the copy flag rise and fall before it
writes again. The jump to zero can therefore be caught in the middle only
while the core side is copying, and never while it reads.

In each deadline queue the transmit port always follows the core side. In a
core reset the write pointers return to zero from the second reset cycle on,
and the pending boundary request is cleared. A port reset leaves the write
pointers alone. The transmit port treats the core as in reset from the
cycle in which its synchronizer shows ``core_rst`` until two cycles after
it shows the release. While it is in reset or treats the core as in reset,
it starts no bundle, copies the synchronized write pointers in every cycle
from the second one on, and acknowledges any boundary request without a
barrier, which drops a pending boundary. A bundle that it has started is
finished first, unless its own reset has cut it. It raises a copy flag one
cycle before the first copy and keeps it up two cycles past the last, and
the flag crosses to the core with the read pointers. The core side never
copies the read pointers. It writes and publishes nothing, and records no
boundary, while it sees the port reset or the copy flag, because the read
pointers can then jump in more than one bit. After its own reset it gives
no credit and moves nothing until it has seen the copy flag rise and fall.
The transmit port, after its own reset, starts nothing until its reset,
as seen by the core and synchronized back, has ended.

The register bridge is a four-phase request and acknowledge handshake. The
fabric side answers ERROR when it sees the core in reset. A fabric reset
withdraws a request that the core side has not taken yet, and the core side
discards the answer of one that it has, because a table access can't be
withdrawn. Like every other synchronizer that carries a reset across domains,
the fabric side's copy of the core reset and the core side's copy of the
fabric reset keep running through their own domain's reset. Cleared with their
own reset, they would show the other domain as out of reset for two cycles
after it, and a write answered with ERROR could then still be carried out once
the core reset ends.

.. list-table:: What a reset of one domain does
   :header-rows: 1
   :widths: 12 40 48

   * - Reset
     - In its own domain
     - In the other domains
   * - Core
     - Input stages, lookups, arbiters, crossbar, queue write sides,
       barrier control, trace valid bits, registers and counters are cleared.
       The route table keeps its contents. A table write cut by the reset
       leaves the entry either old or new.
     - Receive FIFOs are emptied and receive ports discard flits, then wait
       for an idle cycle. Transmit ports finish a started bundle, then drop
       their queued bundles and a pending epoch boundary. The AHB slave
       answers ERROR.
   * - Port
     - Receive ports and the port sides of the FIFOs and queues are
       cleared. Transmit ports drive ``tx_valid`` low at once, which cuts
       a started bundle.
     - Each input drops the bundles that its buffer holds and aborts a bundle
       left open, and passes its barriers on to the next release. Each queue
       is emptied and discards what the crossbar writes into it, its credits
       return, and its output counts as having sent its barrier.
   * - Fabric
     - The AHB slave returns to idle with ``ahb_hreadyout`` high.
     - A request that the core side has not taken is withdrawn, and the
       answer of one that it has is discarded. Registers and counters are
       kept.

Minimum reset lengths
---------------------

A reset must last until every domain that has to see it has seen it and
finished what it does on seeing it. Each synchronizer below is counted at
three cycles of its receiving clock, which covers the phase between the
clocks and one late sample.

For the core reset the longest chain runs through the register bridge. The
fabric side must see the reset and withdraw a request that it had raised
before the bridge's request synchronizer samples again, on the fifth core edge
after the pin rises. Otherwise a transfer that the fabric answered with ERROR
would still be carried out after the reset. ``core_rst`` rises on the second
core edge on which the synchronizer finds the pin low. If it finds the pin low
on N edges, that sample comes at least N + 3 core cycles after ``core_rst``
rises. For a pin held low for L, N is at least L / 1.25 ns less one, because
an edge that comes too close to the fall can miss it, so the sample comes at
least L + 2.5 ns after ``core_rst`` rises. In between, the fabric side's
synchronizer shows ``core_rst`` by the third fabric edge after it rises, the
slave drops the request on the fourth, and the fall must come at least one
core cycle (1.25 ns) before the sample, because the edge just after it can
still take the request as high. With a fabric period P the pin therefore needs
4P + 1.25 ns - 2.5 ns, which is 18.75 ns at 5.0 ns and 23.75 ns at 6.25 ns,
the longest fabric period that Kogel-XBR interface, section Responses, covers.
The figure stays under 20 ns up to a fabric period of about 5.3 ns, so a
fabric clock that drifts slightly above 5.0 ns is still covered by the shorter
length. The queues need only 7 core cycles (8.75 ns) of ``core_rst``, and the
receive FIFOs about 9 ns, for the port side to stop writing and its last write
to reach the core.

For the port reset the longest chain is the queue's exit handshake. The core
must see the reset (three core cycles) and the transmit port must see that
echoed back (three port cycles) before the port side leaves reset, which asks
for 3.75 ns + 3.84 ns = 7.6 ns of ``port_rst``.

The fabric reset must reach the core side of the bridge (three core cycles,
3.75 ns). ``fabric_rst`` always lasts at least two fabric cycles (10 ns), so
any pin pulse that clears the synchronizer is long enough.

The domain reset lasts at least one cycle longer than the pin, so the port
and fabric pins need 6.3 ns and no particular length. We round the pin figures
up to whole cycles of each pin's own clock, with a cycle to spare for the core
and port pins. Kogel-XBR interface, section Resets, gives the resulting
minimum lengths, with every clock running, and the times at which
traffic and register access resume after each reset.


Data path
=========

Receive and framing
-------------------

The PHY can't be stalled, so every valid flit is written into the receive FIFO
unless the port is discarding. ``rx_port`` registers the pins and keeps the
position of the next flit in its bundle (0 to 3). An idle cycle returns the
position to 0. At position 0 a flit of type barrier is tagged as a barrier and
the position stays 0. Every other flit at position 0 is tagged as a header and
opens a bundle, and positions 1 to 3 are payload. When an idle cycle falls in
an open bundle, the port writes an abort marker into the FIFO in that cycle,
so the core learns that the bundle has ended.

While the FIFO write side is inactive (either domain in reset, or the exit
handshake not yet done) the port discards flits, and it goes on discarding
until the first idle cycle after that, so framing always restarts on a
header.

If the FIFO has no room for a flit, the flit is lost and the port drops the
rest of its bundle. If the bundle's header had been written, the port owes an
abort marker and writes it in the first cycle with room. This is reachable
only when the core side has stopped reading, because the core reads every flit
as soon as it sees it unless a barrier, a payload or a marker waits for room
in a full buffer. Flits lost in this way are not counted.

FIFO and pointer code
---------------------

The FIFO holds ``FIFO_DEPTH`` entries of 64 data bits and the 2-bit tag. Each
entry has its own clock gate, so only the entry being written is clocked. The
write pointer and a reset flag are synchronized into the core clock by two
flops, and the read pointer and the copy flag into the port clock by two
flops.

Both pointers count positions 0 to 2 x ``FIFO_DEPTH`` - 1, and a synchronized
pointer must change in exactly one bit per step, the wrap included. The plain
reflected Gray code does that only for a power of two. At depth 6 it would
count through 12 codes, and the step from Gray(11) = 1110 back to Gray(0) =
0000 changes three bits. A core edge inside the skew between those bits can
read 0110, which is Gray(4), and take five stale entries as new ones. We
therefore cross position ``i`` as Gray(``i`` + 8 - ``FIFO_DEPTH``), which uses
the 2 x ``FIFO_DEPTH`` codes in the middle of the 4-bit sequence. The sequence
is symmetric about its middle, so its two ends differ in bit 3 alone. At depth
6 the pointer runs 0011, 0010, 0110, 0111, 0101, 0100, 1100, 1101, 1111, 1110,
1010, 1011 and wraps to 0011. Each side converts the code it receives back to
a position. The FIFO is empty when the two codes are equal and full when the
positions differ by exactly ``FIFO_DEPTH``.

Input buffer and room rules
---------------------------

The core side reads a flit as soon as its synchronized write pointer shows it
and moves it into a 32-entry buffer of clock-gated flops. The buffer holds the
bundle while its header is looked up, and it absorbs the stall of a lost
arbitration.

A header is moved into the buffer only if it finds all of the following:

* at least 5 free entries, four for its bundle and one for a barrier or an
  abort marker;
* a free slot in the input's route queue, which holds 8 routes;
* at most one earlier header of the input still waiting for its lookup.

Otherwise the whole bundle (the header and the payloads up to the next
header, barrier or abort marker) is read from the FIFO and discarded, and
``OVERRUN_DROPS`` counts it. With whole bundles only the first condition can
fail, and the other two matter only after bundles that were cut short. The
payloads of a bundle whose header was moved always find room because it was
reserved. A barrier or marker that finds the buffer full waits in the FIFO. A
barrier is therefore never dropped, and only whole bundles are.

Flits leave the buffer through a prefetch register into the head register. A
header is decoded only when its route is there, and is then rewritten (next
hop, saturated slot, class). A header whose entry failed parity or was
invalid is discarded with the rest of its bundle. The decode never waits for
a grant, because it writes only into an empty prefetch register, and a grant
only enables the load of the head register from the prefetch register or the
decode.

When a bundle is open and the next buffer entry is an abort marker, a header
or a barrier, the decode turns the rest of the bundle into an abort. If the
bundle's header has been granted, the head presents one request with abort and
last set, the arbiter grants it and unlocks, and the queue throws away the
partial bundle and frees its slot. If the header still waits at the head, it
is removed instead. A port reset leaves no marker in the FIFO, since the FIFO
is emptied, so the input stage writes one into its buffer behind everything
that it had read when it first sees the port reset. The flush starts on the
next cycle, whether or not the buffer has room for the marker. The marker then
waits for the first free entry, and no FIFO read happens until it is written,
while the receive FIFO is emptied by its own reset. The input keeps the buffer
position of the marker of the latest port reset and flushes until its decode
passes that position, so neither an abort marker from an idle cycle nor the
marker of an earlier port reset ends the flush. Every header that it decodes
meanwhile is dropped with its payloads and counted in ``ABORT_DROPS`` (one
whose entry failed counts only as a parity error or invalid entry). A bundle
already open when the flush starts is ended wherever its header is. A header
at the head is removed, one in the prefetch register is removed once it
reaches the head, and a bundle already switched is ended at its output with an
abort request. Barriers pass as usual and count for the next release. Dropped
flits need no room in the prefetch register, so a barrier that waits at the
head stops the flush only once that register is taken, by the next barrier or
by a header decoded before the flush. Without the flush, a bundle held at the
head by arbitration or a full class could wait out the queues' discard window
and be sent after the reset.

Lookup and its wait bound
-------------------------

Each table copy serves one header per core cycle, picked round robin among
its four inputs. A lookup goes through the address register, the SRAM and the
output register, where the entry's half of the word is checked (parity, then
valid) and the route is returned to its input. With whole bundles an input
has at most one header waiting, so a header waits at most three cycles, one
behind each other input. The route is in the output register three core
cycles after the edge that read the header from its FIFO without contention,
and six with it. The head waits for the route, so contention for a copy costs
latency but never data.

A register access uses only a cycle in which no header waits, and it never
holds the SRAM for more than that cycle, so it adds nothing to a lookup's
wait. An entry write is a read of the 64-bit word followed by a write of the
merged word, because the SRAM has no write mask, and each half takes a free
cycle of its own.

Arbitration and credits
-----------------------

Each input's head presents a request (valid, output, class, first, last,
abort and data) to all eight arbiters. An unlocked arbiter grants a header of
the most urgent class that has a free slot in its queue, and turns round
robin among the inputs of that class, with a pointer for each class that
moves just past the winner. The arbiter then stays locked to that input and
grants it whenever it presents a request, until its last or abort flit. The
grant reaches the input in the same core cycle and loads the next flit into
its head, so an output can take one flit in every core cycle and can start the
next bundle in the cycle after the last flit of the previous one. The grant,
the mux select and the head load form the loop that crosses the whole south
half of the die, and it must close in one core cycle.

The queue gives its arbiter one credit bit per class, registered, which is
set while the class has fewer than four bundles published and not yet read
back, counting an open bundle of that class as one. A slot is taken when its
header enters the crossbar register and is freed when the transmit port's read
pointer, advanced as the fourth flit is read, has crossed back into the core.

Crossbar
--------

Each output has an 8:1 AND-OR mux of 64 data bits and the tags, selected by
its one-hot grant, and an output register with valid, data, class, first,
last and abort. The data registers are clock-gated and load only on a grant.
The muxes stand at their outputs, so each input's data fans out along the
crossbar band.

Deadline queues
---------------

The SRAM address of a flit is its class, its bundle slot and its position in
the bundle, two bits each. The write side writes each flit as it leaves the
crossbar register and publishes the class's 3-bit Gray bundle pointer when the
last flit is written, so the transmit side only ever sees whole bundles. An
abort publishes nothing, so the slot is written again by the next bundle. A
bundle is kept only if the queue was ready from its header to its last flit,
which drops bundles that straddle a reset.

Transmit
--------

In a cycle with no bundle in progress, ``tx_port`` picks the most urgent class
whose synchronized write pointer shows a complete bundle, and while an epoch
boundary is pending only a class that has not reached it. It reads the first
flit in that cycle and the other three in the next three cycles, and the
transmit register drives them one cycle after each read. The next bundle or a
barrier can follow without a gap. A started bundle finishes across a core
reset. A port reset stops the transmit port at once, because every register
of the port domain is then in reset, so a bundle in flight is cut. The next
switch sees the idle cycle in mid-bundle and discards the bundle as an abort.
Losing the bundles in flight is part of what a port reset means, like losing
those queued in the deadline queues.

Barrier and epochs
------------------

The barrier is the block's main ordering rule. An input whose head holds a
barrier raises ``head_barrier`` and presents no request. ``barrier_control``
starts a release in a cycle T in which the mask is not empty, every input in
the mask holds a barrier, and every output has sent the previous barrier. In
T+1 it consumes the masked inputs' barriers and holds those inputs, so their
next flits are not granted. In T+2 it pulses ``record_boundary`` to all eight
queues, and from T+3 the hold is released. The last flit ahead of a barrier is
granted no later than the cycle before the barrier shows at the head, and a
grant reaches the published pointer two cycles later, so every bundle ahead of
the barriers is in the boundary that the queues record. ``BARRIER_STATUS``
counts the release at the end of T+2.

Each queue records its published class pointers as the boundary and passes
it to its transmit port with a toggle handshake, holding the boundary register
until the acknowledge returns. The transmit port drains its classes up to the
boundary, sends one barrier flit once every class has reached it and no bundle
is in progress, and acknowledges. An output counts as having sent the barrier
when the acknowledge has come back, or while its port domain is in reset.

Bit ``p`` of ``BARRIER_STATUS[15:8]`` reads 1 exactly while a released barrier
still waits to leave output ``p``. Each queue gives it as ``barrier_waiting``,
which is its request toggle compared with the synchronized acknowledge and
gated by the queue's ready state (out of reset, exit wait over, no port reset
seen and the copy flag low). The bit rises on the edge that records the
boundary, the edge on which the release is counted, and falls when the
acknowledge of the barrier flit has come through the two-flop synchronizer,
which is the cycle in which the output counts as having sent the barrier. The
gate hides the two cases in which the toggles differ although nothing waits.
A port reset drops a pending boundary, and the toggles agree again only once
the transmit port's acknowledge of it has come back. After a core reset the
request is zeroed before the transmit port follows. Kogel-XBR interface,
section Barrier status, gives the timing at the pins.

Inputs outside the mask keep sending throughout. The release does not wait
for the crossbar to drain, because traffic from those inputs could keep it
busy for ever. Their bundles fall on either side of the barrier, and a class
whose read pointer has already passed the boundary (a bundle published after
the record but started before the boundary arrived) counts as drained. That
traffic can still hold a release, though. While it oversubscribes an output
with a more urgent class, a masked input's header of a less urgent class for
that output can wait at its head without bound, and so can the barrier behind
it. Kogel-XBR interface, section Where requests meet, gives this case, a
barrier at an input outside the mask and an empty mask.

Protocol models
---------------

The barrier and epoch protocol is model-checked in Murphi (``model/murphi``,
run by ``make model``) at the smallest size at which requests collide, in a
model of the messages between three boards and two outputs and in a model of
one deadline queue's pipeline with its synchronizers. Kogel-XBR verification,
section Models and proofs, gives their sizes, what they check, their results
and what they leave out.

One race that the models had to settle is a bundle of an outside board
published in the cycle in which the boundary is recorded, whose pointer can
reach the transmit port before the boundary request does. The RTL handles it
as described above, by treating a class whose read pointer has already passed
the boundary as drained.

The pipeline model first showed that the queue's original reset rule was
unsafe. Each side judged the other's reset through its own synchronizer, so
after a core reset and a port reset that overlapped, one side could zero its
pointers while the other copied a stale value, and the transmit port then read
an empty slot. The rule described under Resets, in which the transmit port
always follows the core side, replaced it, and the model passes with it.
Variants that zero in the first reset cycle or drop the two-cycle tail of the
copy flag fail.

Trace pipe
----------

The neighbor's trace bus is registered once at the west edge and once at the
east edge, and leaves on ``trace_out_*`` exactly two core cycles later. The
valid bits are reset by the core reset. The data registers have no reset and
each loads only with a valid word, so ``trace_out_data`` holds the last valid
word while ``trace_out_valid`` is low. The second stage's clock gate is also
shut during the core reset. Its enable is the first stage's valid bit, which
the reset clears only on the edge on which the gate would take the word, so
that word would reach ``trace_out_data`` without ever being valid.


Floorplan and clocking
======================

The die is a 2:1 rectangle, twice as wide as high, sized for a starting
utilization of 48% of cells and macros. The utilization is low because the
crossbar is bound by wires. The first synthesis at ``FIFO_DEPTH`` = 6 gave
100,353 cells (run record Synthesis sweep over FIFO_DEPTH), and a die of
292.68 x 146.34 um with a starting utilization of 48.1% (run record Placement at
FIFO_DEPTH 6). The frozen RTL synthesizes to 101,035 cells, the ten macros included, and the first full
pass sized the die from it in the same way, to 293.76 x 146.88 um with a
starting utilization of 47.85% (run record First full pass to GDS). In the
floorplan stage of the release run (run record Release 1.0) that is
16,915.8 um2 of standard cells after the scan swap and 3,277.1 um2 of macros
(two ``fakeram_256x64`` of 16.72 x 42.0 um and eight ``fakeregfile_64x64`` of
8.36 x 28.0 um) in 42,200.4 um2 of core. The closure run synthesized to the same count on
the same outline (run record Closure run). That outline has been a goal of the
sign-off limits since, and the floorplan states it instead of deriving it
again.

The cell count is twice the estimate of about 50,000 in the statement of
work. The eight 32-entry input buffers alone hold about 16,900 flops, and
their read muxes and the inverters that the QN-only flops need make up much of
the rest. The FIFO depth moves the count by only about 600 cells a step
(run record Synthesis sweep over FIFO_DEPTH), so it can't bring the size near the estimate. We
keep the depth at 6, because at depth 5 the FIFO's pointer round trip has
almost no margin (section Throughput).

::

   north: AHB-Lite, test pins, core_clk, core_rst_n, fabric_clk, fabric_rst_n, scan_clk
   +---------------------------------------------------------------------+
   | trace    AHB slave, bridge,      core clock             trace       |
   | stage 1  registers               controller             stage 2     |
   |          route table 0                      route table 1           |
   |          (over inputs 0-3)   arbiters       (over inputs 4-7)       |
   | input stages and buffers, crossbar muxes and output registers       |
   | DQ0     DQ1     DQ2     DQ3    port clock   DQ4     DQ5    DQ6   DQ7 |
   | port 0  port 1  port 2  port 3 controller   port 4  port 5 port6 port7|
   +---------------------------------------------------------------------+
   south: PHY ports 0..7 from west to east, port_clk and port_rst_n at the centre

Each port owns a slice of one eighth of the width, 36.72 um. Its receive
and transmit pins sit on the south edge inside the slice, and its queue macro
(DQ) stands upright at the outer side of the slice, just above the south row
of cells, with its pins facing the slice's logic. The macros' pins are on M4
along one side, so they are never turned by 90 degrees. Queues 0 to 3 are
mirrored (MY) so that their pins face east, and queues 4 to 7 are not (R0)
and face west. The two route tables sit above the crossbar band at 0.72 of
the height, centred over their four inputs at a quarter and three quarters of
the width, with their pins facing the centre (table 0 MY, table 1 R0). Every
macro has a 2.16 um halo and a 4.32 um soft blockage on its pin side. The
arbiters sit together in the middle of the band. The trace bus is kept in the
north band on M6, out of the crossbar band.

The south edge carries 1,042 pins. Each port spreads its 130 pins over
33.72 um of its slice, one every 0.26 um or about five M5 tracks, and the west
and east edges carry 257 pins each over 58.75 um, one every 0.23 um. Kogel-XBR
integration notes, section Outline and pins, gives every pin with its edge,
layer and place. Routing uses M1 to M7, and the power grid ends in M7 straps,
which are the block's supply pins.

The grid has rails on M1 and M2 along the rows, M5 straps every 10.8 um, M6 straps every 5.4 um
and M7 straps every 10.8 um, and denser M5 straps (2.16 um) over each macro to tie its M4 rails
to the M6 straps. Each queue macro draws its 1.5 mW at one node of its rails, so the drop at a
macro depends mostly on how far its current has to run along M6 to reach M7. With M6 at 10.8 um
and M7 at 21.6 um, the macros midway between two M7 straps dropped 4.32% in the first full pass.
OpenROAD's analysis of that pass's layout with the present pitches gave 1.53% on VDD
(run record Supply grid and SRAM clock pins). Sign-off's drop on the closure run's routed layout is given in
Kogel-XBR integration notes, section Supplies.

The core clock enters on the north edge and the port clock at the south
centre. The clock tree stage moves each controller to the centre of its own
sinks, so the tree below it has about the same reach in every direction and
only the leg from the pin to the controller is long. That leg is common to
every sink, so it adds insertion but no skew. The core controller lands near
the middle of the die, and the port controller near the south centre between
slices 3 and 4, from where its tree reaches the eight ports and the eight
queue read ports. The SRAM clock pins are kept off the tree builder's list,
since it would give them a macro tree of their own, clocked well ahead of the
registers. Once the tree stands, each pin gets a leaf buffer of its own at
the pin, driven by the same net as the nearest ungated leaf buffer of its
domain, so the SRAM is clocked like the flops around it.

In shift mode, ``scan_clk`` enters on the north edge and the leg from there to
the port clock controller crosses the whole height of the die. That leg counts
against the same 420 ps insertion limit, so the tree builder gives it buffers
of its own on upper metal. In the closure run both trees met both limits in
every mode and corner (run record Closure run), and Kogel-XBR integration notes,
section Clocks, gives their figures.

Test
====

Every flop is a scan flop except the two synchronizer flops of each
``reset_sync`` and the five raw-clock flops of each clock controller. The flow
stitches 16 chains, each inside one clock domain, so no lockup latch is
needed. Each domain is cut by placement into strips of equal flop count, one
chain a strip. Once the clock tree stands, each chain is reordered by its
leaf clock nets. The flops of one leaf net stay together in placement order,
and the groups run from the latest shift-mode clock arrival to the earliest
in 10 ps bands, so that nearly every shift hands its bit to a flop clocked no
later than its source. Sorted into 20 ps bands without the grouping, the
chains needed 18,809 hold buffers after the tree, and grouped by leaf net
they needed 3,046 (run record First full pass to GDS).

Every clock gate is a ``clock_gate`` wrapper around an ICG cell whose test
enable is ``scan_en``, so every gated register shifts.
The controllers' own ICG has its test enable tied low, since the scan side of
the controller carries the shift clock. The SRAM outputs are not observed by
scan. ``scan_in`` and ``scan_out`` stand in the RTL from the start, with
``scan_out`` low until the flow stitches the chains.


Sizes and margins
=================

Header latency
--------------

Latency is counted from the port-clock edge that samples the header at
``rx_data`` to the edge that launches it on ``tx_data``, with no contention.
The specification's limit is 20 port cycles (25.6 ns). The count below
follows the header, whose lookup is longer than the time its three payload
flits take to arrive, so the payloads are already in the buffer when the
header is granted.

.. list-table::
   :header-rows: 1
   :widths: 64 18 18

   * - Step
     - Port cycles
     - Core cycles
   * - Receive register, FIFO write
     - 1
     -
   * - Write pointer synchronizer into the core
     -
     - 1 to 2
   * - FIFO read into the buffer, lookup request
     -
     - 1
   * - Lookup: turn, address register, SRAM, output register
     -
     - 3
   * - Decode into the head register
     -
     - 1
   * - Header and three payloads granted, last one in the crossbar register
     -
     - 4
   * - Queue write and publish
     -
     - 1
   * - Write pointer synchronizer into the port
     - 1 to 2
     -
   * - Class choice and SRAM read, transmit register
     - 2
     -
   * - Total
     - 4 to 5
     - 11 to 12

That is 18.9 to 21.4 ns, or 14.7 to 16.7 port cycles. Both ends are port
edges, so the count is a whole number, and a zero-delay simulation of the RTL
measured 15 and 16 port cycles over all clock phases. A late sample at both
synchronizers adds one core and one port cycle, which gives at most 18 port
cycles, two inside the limit.

Credit round trip
-----------------

For a single class at full rate, a slot must come back before the output runs
out of slots.

.. list-table::
   :header-rows: 1
   :widths: 64 18 18

   * - Step
     - Port cycles
     - Core cycles
   * - Header granted to pointer published
     -
     - 5
   * - Write pointer synchronizer into the port
     - 1 to 2
     -
   * - Four SRAM reads, read pointer advanced at the fourth
     - 4
     -
   * - Read pointer synchronizer into the core
     -
     - 1 to 2
   * - Credit register
     -
     - 1
   * - Total
     - 5 to 6
     - 7 to 8

That is 15.2 to 17.7 ns, or 11.8 to 13.8 port cycles. Four slots last 16 port
cycles at one bundle per four port cycles, so the round trip fits with at
least two port cycles to spare, and a single class sustains the full rate.

Stall tolerance of the input
----------------------------

In steady running the buffer holds the flits that arrive while a header waits
for its route, at most about six. A header needs 5 free entries, so the head
of the input can stall for about 32 - 6 - 5 = 21 core cycles without a drop,
and for about three cycles more when there is no lookup contention. The
design case is one bundle waiting behind five others at the same output,
which is 20 core cycles. The FIFO depth adds nothing to this tolerance,
because the core reads the FIFO at full rate whatever the head does. The
figure is an estimate from the room rule and has not been measured. The
bench's ``overrun`` run shows the design case, a six-way collision at one
output, without a drop.

Rate difference and recovery
----------------------------

The core clock is 2.4% faster than the port clock (1.28 / 1.25 = 1.024). The
core can therefore move one flit more than arrives in about every 43 core
cycles, and a backlog of B flits in an input buffer drains in about 43 x B
core cycles as long as its output can take them. After the largest tolerated
stall (about 20 flits) that is about 850 core cycles, or 1.1 us.

Receive and transmit run on the same port clock, though. If the output is
itself busy at the full port rate with this input's stream, it can't take the
backlog any faster than it arrives, and the backlog only moves into the queue
as far as the free slots allow. The rest stays in the buffer until the board
pauses, at the latest after its next barrier, because a board sends nothing
after its barrier until the barrier returns. Two collisions in one emulated
cycle at the same input therefore share one stall tolerance.

Throughput
----------

The target is one flit per port per port cycle when no output is
oversubscribed. Every stage of the path supports it:

* each receive FIFO is read at up to one flit per core cycle, 2.4% faster than
  it is written;
* each table copy gets at most one header per port cycle from its four
  inputs, 98% of its capacity;
* each output grants one flit per core cycle and starts the next bundle
  without a bubble, where one bubble per bundle would cost a fifth of the
  rate (five core cycles for every four port cycles);
* each transmit port sends a flit in every port cycle as long as a complete
  bundle is waiting, which the credit round trip guarantees.

The arbitration loop is the path that has to hold for the third point. After
detailed placement at the slow corner with ideal clocks, its worst path (an
input's ``request_class`` through the class compare and grant of an arbiter to
the crossbar's data mux) had 205 ps of slack in the 1.25 ns core cycle, of
which fan-out buffering took most of the delay (placement at depth 6,
run record Placement at FIFO_DEPTH 6). On the routed layout of the closure run, sign-off
gives the loop +98.8 ps at SS, from ``g_port[2].u_input_stage.request_first``
to the clock gate of crossbar output 7 (``u_crossbar.g_output[7].u_flit_gate``),
and it is still the worst setup path of the block (run record Closure run).

The receive FIFO must also cover the round trip of its pointers at full rate.
An entry written on a port edge is seen by the core one to two core cycles
later, read in the next cycle, and its read pointer is seen back by the port
side after one to two more port cycles. That lands on the third or fourth port
edge after the write (3.8 to 6.3 ns). At depth D the writer needs the entry
written D - 1 cycles earlier to be free again, so depth 5 is the smallest that
sustains the rate. It has only 90 ps to spare at the worst phase before the
flops' own delays, which is too little to rely on, and depths 6 to 8 have one
to three port cycles of margin.

RTL freeze
==========

The RTL is frozen at commit a80ded4, the RTL that the first full layout run
was built from. From here on an RTL change needs a reason from a sign-off
report, a review case or a failing test, and the change names that reason in
its commit and in the review table. The layout reports of the first and second
full passes and of the closure run called for no RTL change. Coverage is part of the sign-off run in
CI from the freeze on.


Release 1.1
===========

Release 1.0 is the layout that ``make signoff`` builds at commit 5650e1a, with
the RTL of commit a80ded4 (run record Release 1.0). It stays buildable, and a
clean checkout of that commit rebuilds and signs it off with::

    make signoff THREADS=8 ROUTE_THREADS=12

Release 1.1 changes what ``BARRIER_STATUS[15:8]`` reads, and nothing else. In
1.0 the field was the inverse of each output's sent flag, which is also low
during the exit wait after a core reset and in the few cycles after a port
reset ends. It could therefore read 0xFF when no barrier had been released, and
software that polled it for zero waited on a barrier that did not exist. At
the specified clocks the main testbench sees this only after a port reset, for
about 3 ns, because the window after a core reset closes before the first read
is answered. In
1.1 it follows the rule of section Barrier and epochs and reads 0 from a core
reset until the first release. The barrier release logic, the other registers
and the register map are those of 1.0.

The change is made as a functional ECO, ``kogel_xbr_eco1``, on the 1.0
layout. The RTL, bench, model, scripts and sign-off configuration of 1.0 stay
as they are, so make still builds the 1.0 database. The RTL and bench changes
are patches in eco/ that make applies to a copy of the sources. The ECO starts
from a copy of the rebuilt 1.0 database. We synthesize the patched RTL with
the same settings, copy its changed fan-in cones into the database and remove
the gates that are left without fan-out. The new cells are placed in free
sites next to their loads with every start cell locked. Design and timing
repair then run on sign-off's parasitics with the flow's margins, and only
the nets whose pins changed and the repair nets are routed again. Every other
wire is held.

The same ECO adds spare cells, about 1% of the standard cells, in groups on a
regular grid over the core. Each group holds NAND2, NOR2, INV, BUF, AOI21,
OAI21, AO22 and flop cells with their inputs tied and outputs open, so that a
later change can be made in metal alone. The kit has no MUX2, so a 2:1 mux is
an AO22 with one of the group's inverters on its select.

The ECO has its own sign-off configuration (``signoff/kogel_xbr_eco1.toml``)
with the block's limits and a ``[frozen]`` table that compares the final
layout with its start. No start cell may move, the pins and outline stay, and
the final netlist must be equivalent to the patched RTL synthesized again.
Its ``except`` entries name only the removed cells, fill that gives way to
new cells and the added spare flops, each with its reason.


Release 1.2
===========

Release 1.1 changed what ``BARRIER_STATUS[15:8]`` reads after a reset, and
nothing that software can read tells it which of the two behaviours a part
has. Release 1.2 adds a read-only ``REVISION`` register at byte address 0x00C
(word 3) that reads 0x0000_0102, with the major release in bits 15:8 and the
minor release in bits 7:0 (Kogel-XBR interface, section Registers). A write to
it is ignored with OKAY, an access takes the wait states of any register
access, and every other address behaves as in release 1.1 (0x010, for example,
still reads 0). Releases 1.0 and 1.1 read 0 at 0x00C, and a driver that reads
0 there assumes the release 1.0 behaviour of ``BARRIER_STATUS[15:8]``.

At word 3 the register read value of release 1.1 is 0, because no register
decodes that address and the counter offset (the word address less 0x040)
wraps past the counter range. A table access has address bit 9 set and never
matches. The function is therefore a decode of word address 3 ORed into bits 1
and 8 of the register read value, ahead of the read-data register's load mux.
It needs no flop.

The change is made in metal alone, as ``kogel_xbr_eco2``, on the signed
release 1.1 layout. Its configuration, ``signoff/kogel_xbr_eco2.toml``, has
its own limits file, equal to the block's, and a ``[frozen]`` table that keeps
base_layers, pins, outline and clock_tree with no ``except``. Its goals hold
cells_added, cells_removed, cells_resized and cells_moved at 0. No cell is
added, removed, resized or moved, fill stays and the clock tree is untouched.
The rewiring passes base_layers, which judges cells, places and fill rather
than connections, and clock_tree, because the spare flops were already on the
tree in the start. The gates are spare AO22, NAND2, NOR2 and INV cells from
the groups nearest the read-data register (Kogel-XBR integration notes,
section Spare cells), and their inputs are taken off each group's tie net.
Release 1.1 set dont_touch on the tie nets as well as on the spares, and
OpenDB refuses to disconnect a pin from a dont_touch net. Each used spare and
its tie net therefore lose it before the rewiring, and the tie net gets it
back after. Sign-off proves the final netlist equal to the 1.2 RTL synthesized
again (``equiv``) and to the 1.2 RTL itself (``rtl``).

The read path from the bridge's address register to the read-data register is
the block's worst setup path, +85.3 ps at SS in release 1.1 (``address_q[0]``
to ``read_data_q[14]``). In release 1.1 one added branch on a decode NAND2 of
that path took setup to -16.6 ps and the gate's slew to 427 ps against the
320 ps limit, and only new buffers mended it. A metal-only change has neither
buffers nor sizing, and the nearest spares are x1 cells 7 to 34 um from the
decoder. We therefore time the change before the spares are chosen, with the
new branches estimated from their places, and tap a decoder net only where the
flow's setup and slew margins still hold with the added load. Where no tap
keeps them, the decode is built in spares from the address register's outputs
instead. The decode runs beside the counter mux, so the change adds one OR
level and the wires to the spares at the end of the path, and setup and slew
are met by the choice of taps, spare groups and routing layers.

Only the nets whose pins change are routed again, and every other wire is
held. Spare pins stand under release 1.0 wires, and the neighbours that the
router has to free are listed in the run record. Clock nets are never freed.
Where a pin can be reached only by freeing one, another group is used. Every
freed net is timed for setup, hold and slew, and ``make check-clock-tree``
runs on the 1.2 layout in every mode, because shift insertion is 3.5 ps from
its limit and hold at FF has 0.8 ps to spare. The router reads a window around
the changed and freed nets, recomputed in each session, instead of all held
nets as special wires, which is what took release 1.1's first router session
to 48.8 GB.

Releases 1.0 and 1.1 stay buildable as released. The key of every 1.0 and 1.1
stage hashes only that release's own files, and release 1.2 edits none of
them. Make therefore reuses those stages and their layouts. The router window
is written in new files that only the 1.2 stages read. The 1.2 RTL, bench and
model changes are patches in eco/release_1_2/, which make applies on top of
release 1.1's patches to a second copy of the sources. The 1.2 stages
(mk/eco2.mk) start from the release 1.1 database that the 1.1 stages rebuild,
with 1.1's router result and sign-off figures. One checkout signs off all
three releases:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Command
     - Signs off
   * - ``make signoff``
     - Release 1.2, ``signoff/kogel_xbr_eco2.toml``
   * - ``make signoff-release-1.1``
     - Release 1.1, ``signoff/kogel_xbr_eco1.toml``
   * - ``make signoff-release-1.0``
     - Release 1.0, ``signoff/kogel_xbr.toml``

CI judges lock on all three configurations, and design, bench, coverage and
the mutant draw on release 1.2 alone. The older releases' sources are frozen,
and a third configuration judged in full would add about 5 minutes to a CI run
that already takes 20 minutes.
