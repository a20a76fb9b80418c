First clock trees and global route
==================================

This run took the placed design of commit 60f94a6 through scan stitching, clock tree synthesis,
repair and global routing with the back-end scripts of commit 3c10a31. Parasitics are placement or global-route estimates, and the flow SDC times all
modes in one session.

Scan stitching made 16 chains inside their clock domains: 12 in the core domain (1,953 to 1,954
flops), 3 in the port domain (1,644 to 1,645) and one in the fabric domain (88). Every first
synchronizer stage is chained directly ahead of its own second stage. The scan shift simulation
(``make check-scan-shift``) passed on all 16 chains.

Clock trees
-----------

Each controller was moved to the centre of its sinks, and the SRAM clock pins were hung on the
ungated register tree after the tree was built. TritonCTS built all trees with SLVT buffers.

.. list-table::
   :header-rows: 1

   * - tree
     - mode
     - sinks
     - insertion at SS (ps)
     - skew at SS (ps)
     - specification
   * - core
     - func, capture
     - 23,459
     - 479.2
     - 146.1
     - 420 / 80
   * - core
     - shift
     - 23,459
     - 501.6
     - 146.1
     - 420 / 80
   * - port
     - func, capture
     - 4,943
     - 419.1
     - 153.2
     - 420 / 80
   * - port
     - shift
     - 4,943
     - 472.0
     - 153.2
     - 420 / 80

Both targets are missed. Of the core sinks, 99% arrive within 330 to 400 ps. The tail, about 170
sinks up to 479 ps, are ungated flops in the south band (the read sides of the receive FIFOs and
their synchronizers) on leaf buffers with long wires, 110 to 123 ps of leaf delay. Every gated
sink pays for the pin leg (75 ps), the controller (45 ps), four levels of H-tree, a leaf, its
clock gate and a subtree of two or three levels, and the input buffer's gates each drive 66 flops
spread over 50 to 85 um. Shift mode adds the scan side of the controller, and for the port tree
the leg from the north pin to the controller at the south centre (about 50 ps). An LVT tree was
slower (core 543 ps), and larger sink clusters made the skew worse (156 and 217 ps).

Timing
------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at SS (ps)
     - hold WNS at FF (ps)
     - hold TNS at FF (ps)
   * - placed, ideal clocks
     - +205.4
     - not judged
     - not judged
   * - after the tree
     - +38.7
     - -137.9
     - -64,579
   * - after repair
     - +38.7
     - -114.1
     - -26,677
   * - global route, after repair
     - +15.4
     - -24.8
     - -568.5

Global routing had no overflow, with 998 mm of wire and the densest cells over the arbiter and
crossbar band. Hold is the problem. With chains ordered by placement, neighbours sit under
different clock gates, and the shift paths between them carry the tree's skew. Repair inserted
about 20,000 hold buffers and still stopped at its buffer limit (RSZ-0060, RSZ-0064). Reordering
each chain by clock arrival within runs of 48 flops helped a little.

What follows from this run: the trees must be built around the gated subtrees (one buffer level
under each clock gate, the slow leaf buffers split or upsized), the scan chains should follow the
clock gates so that a shift stays under one gate where it can, and the skew and insertion misses
stand in signoff/pending until then.

Detailed routing
----------------

The first detailed route, from a global route with the platform's layer adjustment of 0.25, left
40,722 violations after its first iteration, two thirds of them on M2, and its second iteration
was as slow as the first. It reached 41.6 GB of the machine's 47 GB at 8 threads and was stopped
after 66 minutes. Global routing was rerun with more capacity held back on M2 (0.6) and M3
(0.45) and 0.2 above, which moved 37% of the M2 demand to M4 to M6 with no overflow and left
setup at +13.2 ps and hold at -7.9 ps at FF. The detailed route of that database had not finished
when the session's runs were stopped, so this run has no routed figures. The next routing had to
run with fewer threads to stay inside memory.
