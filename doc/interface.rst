=====================
Kogel-XBR interface
=====================

Kogel-XBR (``kogel_xbr``) is the 8-port routing switch core of the emulation
backplane chip. Boards send bundles of four 64-bit flits and single barrier
flits into eight receive ports. The switch looks up each bundle's net group in
a route table, rewrites its header, queues it at its output by deadline class
and sends it out of the matching transmit port. A barrier closes an emulated
cycle and leaves every output only after all bundles of that cycle. Software
reaches the route table, the counters and the barrier controls over an
AHB-Lite slave. This document gives everything that can be observed at the
pins, and is meant to be enough to write a testbench from.

The block has one parameter, ``FIFO_DEPTH`` (5 to 8, default 6), the depth of
each receive FIFO. It changes no behaviour described here apart from the
figures marked as depending on it.


Ports
=====

Every output is driven straight from a flop. Port ``p`` of the 512-bit buses
uses bits ``64p+63`` down to ``64p``. Resets are active low and may be asserted
at any time, without a clock. Their release is synchronized inside.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 14 50

   * - Name
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``core_clk``
     - in
     - 1
     -
     - Core clock, 800 MHz (1.25 ns), from the chip PLL
   * - ``core_rst_n``
     - in
     - 1
     - async
     - Core domain reset
   * - ``port_clk``
     - in
     - 1
     -
     - Port clock, 781.25 MHz (1.28 ns), the PHY word clock for all eight
       ports, asynchronous to ``core_clk``
   * - ``port_rst_n``
     - in
     - 1
     - async
     - Port domain reset
   * - ``fabric_clk``
     - in
     - 1
     -
     - AHB fabric clock, 200 MHz (5 ns), asynchronous to both others
   * - ``fabric_rst_n``
     - in
     - 1
     - async
     - Fabric domain reset
   * - ``scan_clk``
     - in
     - 1
     -
     - Scan clock from the test pad, 100 MHz (10 ns)
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 in scan shift and capture, 0 in functional mode
   * - ``scan_en``
     - in
     - 1
     - ``scan_clk``
     - Scan enable, 1 during shift
   * - ``scan_in``
     - in
     - 16
     - ``scan_clk``
     - Scan chain inputs, one per chain
   * - ``scan_out``
     - out
     - 16
     - ``scan_clk``
     - Scan chain outputs, low in the RTL until the chains are stitched
   * - ``rx_data``
     - in
     - 512
     - ``port_clk``
     - Received flit of each port
   * - ``rx_valid``
     - in
     - 8
     - ``port_clk``
     - Flit on ``rx_data`` of port ``p`` is valid
   * - ``tx_data``
     - out
     - 512
     - ``port_clk``
     - Transmitted flit of each port
   * - ``tx_valid``
     - out
     - 8
     - ``port_clk``
     - Flit on ``tx_data`` of port ``p`` is valid
   * - ``trace_in_data``
     - in
     - 256
     - ``core_clk``
     - Neighbor's trace bus
   * - ``trace_in_valid``
     - in
     - 1
     - ``core_clk``
     - Trace bus valid
   * - ``trace_out_data``
     - out
     - 256
     - ``core_clk``
     - ``trace_in_data`` delayed by exactly two core cycles while
       ``trace_out_valid`` is high, otherwise the last valid word
   * - ``trace_out_valid``
     - out
     - 1
     - ``core_clk``
     - ``trace_in_valid`` delayed by exactly two core cycles
   * - ``ahb_hsel``
     - in
     - 1
     - ``fabric_clk``
     - AHB-Lite slave select
   * - ``ahb_haddr``
     - in
     - 12
     - ``fabric_clk``
     - Byte address
   * - ``ahb_htrans``
     - in
     - 2
     - ``fabric_clk``
     - Transfer type (NONSEQ and SEQ start a transfer, IDLE and BUSY do not)
   * - ``ahb_hwrite``
     - in
     - 1
     - ``fabric_clk``
     - 1 for a write
   * - ``ahb_hsize``
     - in
     - 3
     - ``fabric_clk``
     - Transfer size, must be 3'b010 (word)
   * - ``ahb_hwdata``
     - in
     - 32
     - ``fabric_clk``
     - Write data, in the data phase
   * - ``ahb_hready``
     - in
     - 1
     - ``fabric_clk``
     - Previous transfer on the bus has completed
   * - ``ahb_hrdata``
     - out
     - 32
     - ``fabric_clk``
     - Read data, valid in the cycle in which ``ahb_hreadyout`` is high
   * - ``ahb_hreadyout``
     - out
     - 1
     - ``fabric_clk``
     - Low while the slave inserts wait states
   * - ``ahb_hresp``
     - out
     - 1
     - ``fabric_clk``
     - 0 OKAY, 1 ERROR

``test_mode`` is held constant in every mode and changes only while all clocks
are stopped. In functional mode ``scan_en`` must be low.


Flits
=====

A flit is 64 bits. A bundle is a header flit followed by three payload flits.
A barrier is a single flit that stands where a header could stand. Only a flit
in header position is decoded, and payload flits pass through the switch
unchanged.

.. list-table:: Header and barrier flit
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - 63:62
     - type
     - 2'b00 bundle header, 2'b01 barrier. The reserved codes 2'b10 and 2'b11
       are treated as a bundle header, looked up and rewritten like one, and
       their type bits pass through unchanged.
   * - 61:53
     - net group
     - Net-group ID, the index into the route table
   * - 52:47
     - deadline slot
     - Deadline slot of the bundle, 0 is the earliest
   * - 46:42
     - length
     - Count of valid net values, carried and not interpreted
   * - 41:0
     - net values
     - Carried unchanged

The switch rewrites two fields of a header and leaves every other bit alone:

* bits 61:53 become the entry's next-hop ID;
* bits 52:47 become the slot plus the entry's deadline adjustment, saturated
  at 63.

The deadline class of a bundle is bits 5:4 of the rewritten slot, so class 0
holds slots 0 to 15 and class 3 holds slots 48 to 63. Class 0 is the most
urgent. For example, a header with slot 14 whose entry adds 3 leaves with slot
17 in class 1, and a slot of 60 with an adjustment of 10 leaves as 63.

A received barrier is consumed by the switch and never forwarded. Each output
sends a barrier flit of its own, type 2'b01 with every other bit zero
(64'h4000_0000_0000_0000).


Bundle timing
=============

The four flits of a bundle must arrive in four consecutive port cycles with
``rx_valid`` high. Any cycle with ``rx_valid`` low is idle. A flit that
arrives after an idle cycle, a barrier or the third payload flit is in header
position, so bundles and barriers can follow each other without gaps. A flit
of type barrier in payload position is plain payload. There is no
back-pressure. The switch accepts a flit in every port cycle of every port.

A transmit port sends a bundle as four flits in four consecutive port cycles,
and a barrier as one flit. It can send the next bundle or barrier in the
cycle after the last flit, and drives ``tx_valid`` low when it has nothing
ready. Whether a bundle in flight finishes when a reset begins is given in
section Resets. A bundle that is cut there ends in an idle cycle, so the
receiving switch discards it as an abort.

A bundle that is cut short is discarded and never appears at any output in
part or whole. ``ABORT_DROPS[p]`` counts it in these cases:

* an idle cycle in place of payload flit 1, 2 or 3;
* a payload flit lost because the receive FIFO was full, after the bundle's
  header went into it;
* ``port_rst_n`` asserted while the input holds the bundle, as section Where
  requests meet, An abort, defines.

While the port domain or the core domain is in reset, and after it until the
receive port has seen one idle cycle, every receive port discards flits. A
board that is in the middle of a bundle when the reset ends therefore loses
every flit up to its next idle cycle, and framing starts again at the first
header after it. Such discarded flits are not counted. Section Resets gives
how long this lasts.


Ordering
========

Bundles from one input to one output in one class leave in the order in
which they arrived. Between classes, a transmit port always starts the most
urgent class that holds a complete bundle of the current epoch, and finishes
a bundle once started. A class-0 header that meets one bundle of a less urgent
class in progress at its output, and no other contention, leaves ``tx_data``
at most 26 port cycles after the edge that sampled it on ``rx_data``, counted
edge to edge. That is the 20 cycles of section Performance plus the rest of
the other bundle, which goes first at the crossbar for up to three core
cycles (3.75 ns, so at most three port cycles) and at the transmit port for
up to three port cycles. Bundles of different inputs in the same class leave
in the order in which the output granted them.

An epoch is the traffic between two barriers. When a barrier is released, every
output sends, in order, all bundles of the current epoch that it already
holds, then one barrier flit, then the next epoch's bundles. A bundle from an
input in the barrier mask that arrived before that input's barrier always
leaves before the barrier, and one that arrived after it always leaves after
it.


Performance
===========

With every input offered a bundle flit in every port cycle and the outputs
taken as a fixed permutation of the inputs, every offered flit is delivered,
one flit per port per port cycle. Without contention, a header leaves
``tx_data`` at most 20 port cycles after the edge that sampled it on
``rx_data``, counted edge to edge. Kogel-XBR plan, section Header latency,
counts 15 to 18 for the design.


Route table
===========

The table has 512 entries, indexed by the net-group ID. The switch holds two
copies, one serving inputs 0 to 3 and the other inputs 4 to 7. Software writes
both copies with one register write and can read either. The table is not
initialized by any reset, so software must write every entry that traffic
uses before it sends traffic (a testbench must do the same, because the
simulation model starts unknown).

.. list-table:: Route entry
   :header-rows: 1
   :widths: 15 25 60

   * - Bits
     - Field
     - Meaning
   * - 2:0
     - output
     - Output port of the bundle
   * - 11:3
     - next hop
     - Net-group ID written into the header
   * - 17:12
     - adjustment
     - Unsigned, added to the deadline slot with saturation at 63
   * - 18
     - valid
     - 0 marks an unused entry
   * - 30:19
     - reserved
     - Stored and read back, otherwise ignored
   * - 31
     - parity
     - Even parity, the XOR of all 32 bits must be 0

A header whose entry fails parity is discarded with its bundle and counted in
``PARITY_ERRORS`` of its copy. A header whose entry has good parity and
valid = 0 is discarded with its bundle and counted in ``INVALID_ENTRIES``.
Parity is checked first, so an entry that fails both counts as a parity
error. For example, output 5, next hop 0x123, adjustment 3 and valid give
0x0004391D, which has nine ones, so the parity bit is set and software writes
0x8004391D.


Registers
=========

The AHB-Lite slave runs on ``fabric_clk``. The registers and counters
themselves live in the core domain, and every access crosses into it through
a handshake bridge.

.. list-table:: Register map
   :header-rows: 1
   :widths: 14 22 8 10 46

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``CTRL``
     - RW
     - 0x0
     - [0] ``TABLE_READ_COPY``, the table copy that ``ROUTE_ENTRY`` reads
       return. Bits 31:1 read 0.
   * - 0x004
     - ``BARRIER_MASK``
     - RW
     - 0xFF
     - [7:0] inputs that take part in barriers. Bits 31:8 read 0.
   * - 0x008
     - ``BARRIER_STATUS``
     - RO
     - 0x0
     - [7:0] inputs whose head holds a barrier. [15:8] outputs at which a
       released barrier still waits to leave, bit ``p`` for output ``p``
       (section Barrier status). [31:16] barriers released since reset,
       wrapping.
   * - 0x00C
     - ``REVISION``
     - RO
     - 0x0000_0102 (1.2),
       0x0000_0103 (1.3),
       0x0000_0200 (2.0)
     - [15:8] major release. [7:0] minor release. Bits 31:16 read 0. The
       value is fixed in the layout and no reset changes it.
   * - 0x100 + 4p
     - ``RX_FLITS[p]``
     - RO
     - 0x0
     - Flits of input ``p`` read from its receive FIFO by the core, whether
       kept or dropped later, barriers included
   * - 0x120 + 4p
     - ``TX_FLITS[p]``
     - RO
     - 0x0
     - Flits that the crossbar switched to output ``p``, including flits
       that a queue discards while its port domain is in reset. Flits of a
       bundle aborted after its header was switched count, also when a port
       reset ends it, so the rise across a port reset depends on the phase.
       The abort request that ends a bundle and the barrier flits that the
       output sends do not count.
   * - 0x140 + 4p
     - ``OVERRUN_DROPS[p]``
     - RO
     - 0x0
     - Bundles of input ``p`` dropped at the FIFO output because the input
       had no room for them (section Where requests meet)
   * - 0x160 + 4p
     - ``ABORT_DROPS[p]``
     - RO
     - 0x0
     - Bundles of input ``p`` cut short, or dropped at the input by a port
       reset (section Bundle timing)
   * - 0x180 + 4c
     - ``PARITY_ERRORS[c]``
     - RO
     - 0x0
     - Headers dropped for a parity error in table copy ``c`` (0 or 1)
   * - 0x188 + 4c
     - ``INVALID_ENTRIES[c]``
     - RO
     - 0x0
     - Headers dropped for an invalid entry in table copy ``c``
   * - 0x800 + 4n
     - ``ROUTE_ENTRY[n]``
     - RW
     - none
     - Entry ``n`` (0 to 511). A write goes to both copies, a read returns
       copy ``CTRL.TABLE_READ_COPY``.

Counters are 32 bits, count up, wrap at 2^32 and are cleared only by the
core reset. ``CTRL``, ``BARRIER_MASK`` and ``BARRIER_STATUS`` are also reset by
the core reset and not by the fabric reset.

``REVISION`` gives the release of the layout, with the major release in bits
15:8 and the minor release in bits 7:0. Release 1.2 reads 0x0000_0102,
release 1.3 reads 0x0000_0103 and release 2.0 reads 0x0000_0200. A new
implementation of the block starts a new major release, and the minor release
counts the changes made on it, so an ECO on release 2.0 would read
0x0000_0201. Releases 1.0 and 1.1 have no register at 0x00C and read 0 there,
as at any unmapped address. Software that reads 0 must therefore assume the
release 1.0 behaviour of ``BARRIER_STATUS[15:8]`` that section Resets
describes.

Barrier status
--------------

Bit ``p`` of ``BARRIER_STATUS[15:8]`` reads 1 exactly while a released
barrier still waits to leave output ``p``. It reads 0 from a core reset until
the first release, and 0 once the last released barrier has left output ``p``
or has been dropped there by a port reset.

The bit is set in the same core cycle in which ``BARRIER_STATUS[31:16]``
counts the release, so every read that returns the new count also shows the
bit set at each output that takes the barrier. The outputs take every
release except one counted while the port domain is in reset (section
Resets).

The transmit port acknowledges the barrier on the port edge before the one
that puts the barrier flit on ``tx_data`` with ``tx_valid`` high. The
acknowledge reaches the core through a two-flop synchronizer, and the bit
falls on the second ``core_clk`` edge after the acknowledge, or on the third
if the synchronizer resolves late. At the specified clocks that is at most
0.03 ns (one port period less one core period) before the flit's edge, and no
later than the second core edge after it. From the same core edge the output
counts as having sent the barrier, and the next release can start in the
following cycle. That release is counted on the third core edge after the
fall, so the whole field reads 0 for at least three core cycles before every
release.

A read samples the field in one core cycle, more than 5 ns after the fabric
edge that ends its address phase and before ``ahb_hreadyout`` rises. For a
read that returns a count N above 0, with no port reset since barrier N was
released, this gives:

.. list-table:: Bit ``p`` in a read that returns count N
   :header-rows: 1
   :widths: 70 30

   * - Read
     - Bit ``p``
   * - ``ahb_hreadyout`` rises before output ``p`` puts barrier N on
       ``tx_data``
     - 1
   * - Address phase ends on or after that port edge
     - 0
   * - Overlaps that port edge
     - 0 or 1

Responses
---------

Only word transfers are supported (``ahb_hsize`` = 3'b010 and address bits 1:0
zero). Any other size or an unaligned address gets the two-cycle ERROR
response and has no effect. Reads of an unmapped address return 0 with OKAY,
and writes to an unmapped address or a read-only register are ignored with
OKAY.

An OKAY transfer inserts wait states (``ahb_hreadyout`` low) until the core
side has served it. The table gives the count at every phase of the core clock
against the fabric clock, for a fabric period from 4.6 ns to 5.0 ns.

.. list-table:: Wait states of an OKAY transfer
   :header-rows: 1
   :widths: 52 24 24

   * - Access
     - After an idle cycle
     - Back to back
   * - Register, counter or unmapped address, read or write
     - 5
     - 6
   * - ``ROUTE_ENTRY`` read or write, no traffic on the copy
     - 6
     - 7

Back to back means directly after an OKAY transfer of this slave. Such a
transfer waits one cycle more, because its request is raised only after the
previous acknowledge has fallen through the fabric domain's synchronizer. The
fabric clock is asynchronous to the core clock, and its period can be longer
than four core periods. With a period
above 5.0 ns, up to 6.25 ns, the acknowledge reaches the fabric domain one
edge earlier at some phases, so a transfer may take one wait state fewer than
the table gives, and never more. For example, a fabric period of 5.014 ns
gives 4 wait states to some register transfers after an idle cycle. A table
access also waits for free cycles of its copy,
which are cycles in which no header of the copy's four inputs waits for a
lookup. At full load a copy is busy in about 98% of its cycles (Kogel-XBR
plan, section Throughput), so a table access can take much longer while
traffic runs, but it never delays a lookup. A write completes when both copies
are written.

While the core domain is in reset, as seen by the fabric domain, every
transfer gets the two-cycle ERROR response and has no effect. Such a transfer
gets the response without wait states, as does a size or alignment error. A
transfer that was already waiting when the fabric domain saw the core reset
also gets ERROR, after the wait states it had taken, unless its answer reaches
the fabric domain in that same cycle, in which case it ends with OKAY. Its
access may have been carried out before the core reset. A register write among
these transfers has no lasting effect, because the core reset returns the
registers to their reset values, but a table write may leave the entry old or
new. While the fabric domain itself is in reset, ``ahb_hreadyout`` is 1,
``ahb_hresp`` is OKAY, ``ahb_hrdata`` is 0 and transfers are ignored. A fabric
reset during a transfer abandons it on the bus, but a transfer that had
already reached the core domain is still carried out there (a write takes
effect, a read is discarded). The next transfer waits until that access has
finished.


Where requests meet
===================

Two inputs want one output in one cycle
  The output's arbiter grants the header of the most urgent class that has a
  free slot in the output's queue. Each class has its own round-robin
  pointer. After a grant, the inputs after the winner in index order come
  first for that class, wrapping from 7 to 0. After a core reset every
  pointer gives input 0 the highest priority. Once granted, a bundle holds
  the output until its last flit, so the flits of two bundles never
  interleave at an output, and a bundle waiting in a more urgent class waits
  for the bundle in progress.

Two headers want one table copy in one cycle
  The copy serves one header per core cycle, in turn among its four inputs
  (0 to 3 or 4 to 7), starting with the lowest after a core reset. A route
  returns at most six core cycles after its header was read from the receive
  FIFO, and the head waits for it, so contention for a copy costs latency and
  never data.

A register write to an entry that a header is looking up
  A header looked up in a core cycle before the entry's write cycle in that
  copy sees the old entry, and one looked up after it sees the new one.
  The two copies are written in different cycles, so for a short time
  inputs 0 to 3 and inputs 4 to 7 can see different versions. No other
  order is promised. A register read of an entry returns the copy's contents
  in the cycle of its read, old or new.

A counter read while the counter counts
  The read returns the value sampled in the core cycle in which the bridge
  serves it, which includes every event up to the previous core cycle.

A mask write during a barrier
  The new mask is used from the core cycle after the one in which the bridge
  serves the write. An input that is removed from the mask while its head
  holds a barrier has that barrier discarded. An input that is added must
  bring its own barrier before the next release. A release that has already
  started is not affected.

A barrier at an input outside the mask
  It is discarded one core cycle after it reaches the head of its input and
  plays no part in any release.

An empty mask
  Nothing is released and no output sends a barrier. Every barrier that
  arrives is discarded because every input is outside the mask.

A barrier while the previous one is still leaving
  An input in the mask that holds a barrier waits until every output has
  sent the previous barrier, and its later flits wait behind it.

Traffic from inputs outside the mask during a release
  It keeps flowing. Each of its bundles falls on one side of the barrier or
  the other, and which side is free.

An input buffer overrun
  A header is dropped with its whole bundle, and ``OVERRUN_DROPS[p]`` counts
  it, when it reaches the FIFO output and its input has fewer than 5 free
  buffer entries. With traffic that breaks the bundle timing rule, a header is
  also dropped this way when 8 headers already wait in the buffer or two
  earlier headers of the input still wait for their lookup. Only whole bundles
  are dropped, and the overrun never drops a barrier. An input absorbs one
  bundle waiting behind five others at the same output without any drop (a
  stall of its head of about 21 core cycles, an estimate from Kogel-XBR plan,
  section Stall tolerance of the input). A barrier that finds the buffer full
  waits in the receive FIFO until an entry frees, which can take as long as
  the input's head waits. A flit that arrives while the receive FIFO is full
  is lost, a barrier included. Such flits are not counted, and this can
  happen only while a barrier or marker waits for room in a full buffer. A
  port reset keeps the barriers that the core has read from the receive FIFO,
  but a barrier still in the FIFO when the reset acts is lost with the other
  flits there. Entries held behind a waiting barrier when the port reset acts
  can stay until that barrier leaves, so until then a header that arrives
  after the reset can find fewer than 5 free entries and be dropped as an
  overrun.

An abort
  A bundle cut short after its header won an output is ended at that output,
  which becomes free for the next bundle. Its partial flits are discarded in
  the queue and never sent. A bundle cut short before its header won an output
  is discarded at the input. Either counts once in ``ABORT_DROPS[p]``, and a
  bundle whose header was dropped for parity or an invalid entry is not
  counted again when it is cut short, nor is a bundle dropped as an overrun.

  A port reset drops every bundle that the input holds when it sees the
  reset, which is every bundle whose header it has read from the receive FIFO
  and whose third payload flit it has not yet passed on from its buffer. Each
  counts once in ``ABORT_DROPS[p]``, whether it is removed in the buffer, at
  the head or ended at its output. A bundle already ended by an abort marker,
  or dropped for parity, an invalid entry or an overrun, is not counted again.
  The input sees the port reset 5.0 ns to 8.9 ns after ``port_rst_n`` falls,
  and flushes its buffer from the next cycle. The 8.9 ns are three port
  cycles to the third port edge, on which the receive FIFO raises its reset
  flag, and four core cycles for the core's synchronizer with a late sample
  and the input's own register. A bundle whose header arrives inside that
  window may or may not be counted, and so may one that arrived shortly
  before the fall, because whether the input has read its header or passed on
  its third payload flit by then depends on the phase. The count can also
  come late, because a barrier that waits at the input's head can hold up the
  flush until its release. The bundles behind it are counted when they are
  dropped.

A full queue class
  A header whose class has no free slot at its output waits at the head of
  its input, and the input's later flits wait behind it. While more urgent
  traffic oversubscribes the output, the header can wait without bound, and
  so can a barrier behind it and the release that needs it.


Resets
======

Each reset pin must be held low for at least the length below, with all four
clocks running (``scan_clk`` may be idle in functional mode). Shorter pulses
are not supported. The resets can be asserted and released in any order and
can overlap.

.. list-table::
   :header-rows: 1
   :widths: 20 25 55

   * - Pin
     - Low for at least
     - Reason
   * - ``core_rst_n``
     - 20 ns (16 core cycles) with a fabric period up to 5.0 ns, 25 ns (20
       core cycles) above it
     - The fabric side must see the reset and withdraw a waiting request
       before the core samples the request again
   * - ``port_rst_n``
     - 7.68 ns (6 port cycles)
     - The core must see the reset and the transmit ports must see it
       echoed back
   * - ``fabric_rst_n``
     - 5 ns (1 fabric cycle)
     - The core side of the bridge must see it

A reset acts on its domain from the third edge of the domain clock after the
pin falls, and ends on the fourth or fifth edge after the pin rises, so the
domain runs again from the fifth or sixth edge.

.. list-table:: Seen at the pins while a reset is asserted
   :header-rows: 1
   :widths: 16 28 28 28

   * - Reset
     - Receive ports
     - Transmit ports
     - AHB-Lite
   * - ``core_rst_n``
     - Flits discarded, bundles held in the core lost
     - A started bundle finishes, then ``tx_valid`` stays low. No bundle or
       barrier starts on ``tx_data`` later than 8.9 ns after the pin falls.
       Queued bundles and a pending barrier are lost.
     - ERROR for every transfer. Registers, counters and the mask return to
       their reset values. The table keeps its contents, and a table write
       cut by the reset leaves the entry either old or new.
   * - ``port_rst_n``
     - Flits discarded, and so are flits still in the receive FIFO, a
       barrier included. Bundles that the core has read are lost, and none
       is sent after the reset. Barriers that the core has read from the
       receive FIFO are kept and count for the next release.
     - ``tx_valid`` and ``tx_data`` are 0 from the first port cycle of the
       reset, so a started bundle is cut. Queued bundles are lost, and a
       pending barrier counts as sent for the release of the next one.
     - Unaffected
   * - ``fabric_rst_n``
     - Unaffected
     - Unaffected
     - ``ahb_hreadyout`` 1, OKAY, transfers ignored

After a reset ends, a flit or access at or after the times below is
accepted. One that comes earlier may still be discarded or refused as in the
table above, or may already be accepted, because the exit handshakes take a
number of edges that depends on the phase between the clocks. The bounds allow
for a late sample in every synchronizer. The figures in brackets are the
earliest acceptance seen in a zero-delay simulation of the RTL over all clock
phases, and are not a guarantee.

.. list-table::
   :header-rows: 1
   :widths: 20 55 25

   * - Pin rises
     - First accepted
     - At or after
   * - ``core_rst_n``
     - Header on ``rx_data``, after an idle cycle
     - 12th port edge (8th)
   * - ``core_rst_n``
     - AHB transfer served with OKAY
     - 6th fabric edge (4th)
   * - ``port_rst_n``
     - Header on ``rx_data``, after an idle cycle
     - 18th port edge (12th to 13th)
   * - ``fabric_rst_n``
     - AHB transfer
     - 6th fabric edge (5th)

A port reset whose pin rises in step with ``port_clk``, clear of a rising
edge, has an exact exit in a zero-delay simulation. Number the rising edges of
``port_clk`` from the first one after the pin rises, and let C be the fourth
rising edge of ``core_clk`` after port edge 6. The first header accepted is the
one on the fourth port edge after C, provided that an idle cycle comes before
it, and every later header is accepted too. A header before that edge is
discarded. The exit takes this long because the port domain leaves reset on
edge 4, the receive FIFO holds its reset flag for two edges more, and the flag
must then reach the core and the core's copy flag fall and come back, each
through a two-flop synchronizer. At the specified clocks the first accepted
header is on port edge 13, or on edge 12 when the first core edge after port
edge 6 follows it by less than 0.09 ns (three port periods less three core
periods). A synchronizer that resolves late can only move it later.

After a core reset ``BARRIER_STATUS[15:8]`` reads 0 in every read answered
with OKAY until the first release. Release 1.0 showed each output as owing a
barrier while its queue waited after a core reset, and for a few cycles after a
port reset ended, so the field could read 0xFF although no barrier had been
released.

A port reset drops the barrier that waits at any output, unless the flit
left before the reset took effect. Every bit of ``BARRIER_STATUS[15:8]`` reads
0 from 7.6 ns after ``port_rst_n`` falls (the third port edge, then the
core's synchronizer with a late sample) and stays 0 until a release that the
outputs take. A release counted from then until ``port_rst_n`` rises is sent
by no output and sets no bit, although ``BARRIER_STATUS[31:16]`` counts it. A
release counted less than 7.6 ns after the fall, or less than 13 ns after the
rise, may or may not be sent, and at an output that takes it the bit follows
section Barrier status.

``trace_out_valid`` is low while the core domain is in reset and for
two core cycles after, and then follows ``trace_in_valid`` two cycles later.
