Supply grid and SRAM clock pins
===============================

Two misses of the first full pass (run record First full pass to GDS) were traced to their cause on that
pass's own databases, before the second full run: the static IR drop at the queue macros, and the
late tail of both clock trees. Both fixes are in the flow from commits 0538b46 and 4906dc3.

Supply grid
-----------

Sign-off's ``ir`` check read 4.32% on VDD and VSS at the queue macro of port 2, against 3%.

::

    Worstcase IR drop: 3.03e-02 V
    Percentage drop  : 4.32 %

The worst nodes were the queue macros, each of which draws its whole 1.5 mW at a single node of
its M4 rails. The standard cells next to them were at about 1.8%. Ports 2 and 6 were worst
(0.6697 V), port 0 best (0.6868 V), and that order follows the distance from each macro to the
nearest M7 strap: at a 21.6 um pitch, the macros of ports 2 and 6 lie about midway between two
straps, so their current runs some 10 um along the M6 straps, which have 1.3 ohm/um.

We removed the grid from the first pass's routed database, rebuilt it with pdngen for each
candidate below, and ran OpenROAD's ``analyze_power_grid`` on VDD with the instance powers of
that pass's sign-off run, fed at the M7 pins. The unchanged grid gave the same 4.32% as sign-off.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Grid (changes against the first pass)
     - VDD drop
   * - none: M5 10.8 um, M6 10.8 um, M7 21.6 um, macro M5 straps 2.16 um
     - 4.32%
   * - macro M5 straps at 1.08 um
     - 3.87%
   * - M7 at 10.8 um
     - 3.37%
   * - M7 at 10.8 um and macro M5 straps at 1.08 um
     - 2.93%
   * - M7 at 10.8 um and M6 at 5.4 um
     - 1.53%

The flow now uses the last one (VSS 1.67%). The denser straps take about an eighth of the
M6 and M7 tracks. Global routing of the first pass's clock-tree database on the new grid used
24.9% of M6 (23.3% before) and 0.68% of M7, with no overflow and 1,083,739 um of wire against
1,082,492 um.

SRAM clock pins
---------------

The first pass took the ten SRAM clock pins off the tree builder's list and hung each one on the
nearest branch net of the ungated register tree, one level above the leaf buffers. The tree
stage's own report put the latest sinks on exactly those nets. For example, the branch buffer
``clkbuf_5_0_0_core_clock_regs`` carried the write clocks of the queues of ports 0 and 1, and its
leaf buffers saw their input 46 ps after the branch buffer's output, at the end of a 43 um wire
loaded with two 25 fF SRAM pins:

::

    clkbuf_5_0_0_core_clock_regs   BUFx12f_ASAP7_75t_SL  ( 49.7,  59.8) fan   9  in 330.6 out 359.9
    clkbuf_leaf_226_core_clock_regs BUFx8_ASAP7_75t_SL   ( 28.5,  37.7) fan  12  in 406.0 out 449.3

On the port tree, ``clkbuf_3_5_0`` carried the read clocks of ports 6 and 7, and the transmit
registers of port 7 behind it were the latest port sinks (363.8 ps on the routed layout), which
also failed sign-off's port skew.

Each SRAM clock pin now gets a leaf buffer of its own, a sibling of the nearest ungated leaf
buffer of its domain, placed at the pin. We ran the clock tree stage on the first pass's stitched
database with each attachment. Arrivals are the stage's own report (placement parasitics, SS
with the late derate), from the clock pin through the controller to every sink.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - SRAM clock pins
     - core skew (ps)
     - core latest, func / shift (ps)
     - port skew (ps)
     - hold buffers
   * - on branch nets (first pass)
     - 110.9
     - 454.2 / 476.0
     - 146.7
     - 3,046
   * - own BUFx4f beside the sibling leaf
     - 78.1
     - 421.4 / 443.1
     - 81.0
     - 2,980
   * - own BUFx12f at the pin
     - 60.9
     - 404.2 / 425.9
     - 66.2
     - 2,837

With the small buffer beside the sibling leaf, the SRAM pins themselves became the latest sinks
(409 to 421 ps), since that buffer drove 25 fF over about 20 um. On the first pass the routed
layout read 12 to 19 ps earlier than the tree stage, so the last row should stay within 420 ps in
shift mode, but only the routed layout's own check decides that. The earliest core sinks are now
the gated input buffers of port 0 (343 ps), and the earliest port sink is one flop of a receive
FIFO on a branch net (249 ps).

The clock tree figures come from flow/cts.tcl, the script of ``make cts``, run on a copy of the
first pass's 3_stitch.odb in a build folder of its own. The grid figures come from scratch
OpenROAD sessions that are not kept in the repository. Not checked here: routing, extraction and
sign-off with either fix. Those come from the second full pass (run record Second full pass).
