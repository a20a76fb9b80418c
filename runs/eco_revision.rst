Revision register ECO
=====================

Release 1.2 adds the read-only ``REVISION`` register at 0x00C (Kogel-XBR interface, section
Registers) as a metal-only change on the release 1.1 layout. Only spare cells that release 1.1
placed are used, and no cell is added, removed, resized or moved. This record covers the ECO's
stages as ``make signoff`` runs them (mk/eco2.mk), what they found and chose, and the result.
The figures below come from the development builds, which ran the stages of commit e14f5d6 on
the release 1.1 database. The release run (run record Release 1.2) built the same stages again
from a clean clone, and the section Result there compares its figures with these.

RTL change
----------

eco/release_1_2/04-revision-rtl.patch gives the status registers a word address
``ADDRESS_REVISION`` (3) that loads the constant 0x0000_0102 into the read value. At word 3 the
release 1.1 read value is 0, because no register decodes the address and the counter offset
wraps past the counter range, and a table access has address bit 9 set. The new read-data
inputs of bits 1 and 8 are therefore the old inputs ORed with one condition, a register access
taken at word 3, and the other 30 bits do not change.

Stages
------

All stages work in build/eco2 and each has a content key. No file that a release 1.0 or 1.1
stage key hashes was edited, so those stages are reused as built.

1. ``start``: a copy of the release 1.1 final database, extracted again in its own folder with
   the views' parasitics step (the same extraction as sign-off's), and its scan chain list.
2. ``synth``: the release 1.2 copy synthesized with the flow's settings. This is the netlist
   that sign-off's ``equiv`` proves the layout against.
3. ``decode`` (scripts/eco_decode.py): compares every register and macro input and output port
   of the start and the new netlist on 16,384 random patterns, as the release 1.1 patch stage
   does, and requires each changed input to be its old value ORed with one common condition.
   The condition is rare on plain patterns (true in 1 of 16,384 here), so z3 finds a case in
   which it holds and the sources are drawn again around that case, each keeping the case's
   value in seven patterns of eight. Then every start net within 60 um of the changed
   registers that is true, or false, wherever the condition is true becomes a candidate term,
   and the terms are taken greedily until their AND is the condition. z3 proves each candidate
   net and the whole cover against the new netlist.
4. ``rewire`` (flow/eco_rewire.tcl): finds the free spares by name (``spare_gNNN_KIND``, free
   while every input is on the group's tie net and the output drives nothing) and takes the
   AO22 of the group nearest to each changed register and the decode cells from the group
   nearest to both. dont_touch comes off each used spare and its group's tie net, and goes back
   on the tie net after the rewiring. Each spare input that takes a term is timed on every net
   that carries the term before one is taken (section Timing of the change). The stage checks
   that no cell was added, moved or resized, destroys the wires of every net whose pins changed,
   and writes the rewired database.
5. ``decode_proof``: the rewired netlist against the new one, every endpoint on patterns and the
   two changed inputs by z3.
6. ``route`` (flow/eco_window_route.tcl, scripts/eco_window.py): the changed nets are routed in
   scratch sessions that read a window around them. The window covers the die within 6 um of
   each net's terminals, the cells and held wires that reach into it are kept as they are, the
   held wires as special wires, and routing blockages on M1 to M7 cover the rest of the die. The
   window is drawn again for every session from the nets that the session routes, freed
   neighbours included. A clock net is never freed: the stage stops with a message that the
   change needs other spares. The rest (corner-spacing check, splice, comparison of every kept
   net's wires) is release 1.1's route machinery, unchanged.
7. ``finish`` and ``gds``: flow/finish.tcl and the GDS rule of release 1.0. Fill is kept from the
   start, so the fill step finds no gap.

The fallback of the plan, a decode built in spares from the address register's outputs, was not
written, because taps on the decoder kept the margins.

Decode
------

.. code-block:: text

   endpoints compared 60547, changed 2
   changed u_status_registers.read_data_q\[1\]$_DFFE_PP_/D old net _029621_
   changed u_status_registers.read_data_q\[8\]$_DFFE_PP_/D old net eco1_net_239
   difference true in 6602 of 16384 patterns
   term 0 true: 1 nets, _090875_(+,2.5um)
   term 1 false: 1 nets, _032320_(-,6.3um)
   term 2 true: 5 nets, _032321_(+,5.5um) net16117(+,6.5um) net16115(+,14.8um) net16116(+,14.9um) net16114(+,50.0um)
   cover 3 terms, proved by z3 (9 proofs)

The witness drew the sources of 132 registers again. The three terms are decoder nets of the
start: ``_090875_`` (an AND4 of the upper address bits), the complement of ``_032320_`` (an AO21
that holds address bit 1 and the load condition) and the output of the NAND2 ``_156818_`` on
the block's worst path, or one of its four buffered copies.

Spares and taps
---------------

.. list-table::
   :header-rows: 1

   * - spare
     - place (um)
     - pins
   * - ``spare_g080_nand2``
     - 118.85, 118.26
     - A on ``_090875_``, B on ``net16115``, Y to ``spare_g080_inv0``
   * - ``spare_g080_inv0``
     - 119.88, 118.26
     - Y is the AND of terms 0 and 2, to B1 of both AO22
   * - ``spare_g080_inv1``
     - 119.07, 117.99
     - A on ``_032320_``, Y (term 1) to B2 of both AO22
   * - ``spare_g080_ao22``
     - 119.29, 118.26
     - A1 and A2 on ``_029621_``, Y to ``read_data_q[1]``/D
   * - ``spare_g081_ao22``
     - 137.70, 118.26
     - A1 and A2 on ``eco1_net_239``, Y to ``read_data_q[8]``/D

Five spares were used: 2 AO22, 1 NAND2 and 2 INV. Of the 1,040 spares, 1,035 stay free: 104
each of SDFH, AOI21, OAI21, NOR2, BUF and TIELO, 103 NAND2, 102 AO22 and 206 INV. The decoder
nets tapped are ``_090875_``, ``_032320_`` and ``net16115``.

In the release run's final database the five used spares are free of dont_touch, the other
spares keep it (``spare_g080_nor2`` and ``spare_g000_nand2`` were read), and the tie nets
``spare_g080_low`` and ``spare_g081_low`` have it again, as every other group's tie net
(``spare_g000_low`` read), read back with OpenDB's ``isDoNotTouch``.

Twelve nets were routed again: the two old read-data nets (``_029621_``, ``eco1_net_239``), the
three tapped nets, the tie nets ``spare_g080_low`` and ``spare_g081_low``, and the five new nets
``eco2_net_1`` to ``eco2_net_5``. The router freed no neighbour, so no held net was routed again.

.. code-block:: text

   eco_window: window 2008 square microns in x 100 to 150 um, y 90 to 134 um: 21846 of 309398 cells, 9119 held nets as special wires, 0 as routed regular nets, 12 to route
   eco_route: 12 nets routed, 0 violations and 0 corner-spacing conflicts left
   eco_route: 0 held neighbours freed and routed again:
   eco: 109709 kept nets have exactly their wires from before the ECO

The one router session took 139 s at a peak of 2.7 GB, where release 1.1's first session, which
read every held net, took 1,169 s at 48.8 GB.

Timing of the change
--------------------

Each candidate tap was timed with the spare pin joined to it: the whole design was estimated
from placement with the branch and without it, and the change of the worst slack and slew over
the net's own loads was added to what sign-off's extraction gives. A tap qualifies where the
predicted slack keeps the flow's setup margin (10 ps) and the predicted slew its slew margin
(15% under 320 ps). Of the qualifying nets of a term the one with the most predicted slack is
taken. The release 1.1 lesson shows in the figures: the NAND2 output on the worst path would
have lost 28 ps and doubled its slew, so its buffered copy ``net16115``, 14.8 um away on a quiet
branch, was taken instead.

.. code-block:: text

   tap _090875_   qualifies for spare_g080_nand2/A: slack 155.4 ps to 134.6 ps, slew 68.9 ps to 103.5 ps (extracted, then predicted)
   tap _032321_   qualifies for spare_g080_nand2/B: slack 85.3 ps to 57.2 ps, slew 51.8 ps to 104.6 ps (extracted, then predicted)
   tap net16117   qualifies for spare_g080_nand2/B: slack 85.3 ps to 80.1 ps, slew 33.3 ps to 41.9 ps (extracted, then predicted)
   tap net16115   qualifies for spare_g080_nand2/B: slack 234.6 ps to 154.7 ps, slew 35.2 ps to 41.7 ps (extracted, then predicted)
   tap net16116   qualifies for spare_g080_nand2/B: slack 85.3 ps to 80.0 ps, slew 30.9 ps to 40.4 ps (extracted, then predicted)
   tap net16114   qualifies for spare_g080_nand2/B: slack 234.6 ps to 147.8 ps, slew 35.9 ps to 55.3 ps (extracted, then predicted)
   tap net16115 taken for spare_g080_nand2/B
   tap _032320_   qualifies for spare_g080_inv1/A: slack 188.9 ps to 157.3 ps, slew 104.7 ps to 129.8 ps (extracted, then predicted)

The read-data inputs before and after, setup at SS in func and capture, from sign-off's
per-endpoint report (release 1.1 sign-off and the development build's sign-off) beside the flow:

.. list-table::
   :header-rows: 1

   * - endpoint
     - release 1.1, sign-off
     - rewire stage (placement estimate on the changed nets)
     - after routing, flow extraction
     - release 1.2, sign-off
   * - ``read_data_q[8]``/D
     - +144.4 ps
     - +121.6 ps
     - +70.3 ps (worst of the block)
     - +70.3 ps (worst of the block)
   * - ``read_data_q[14]``/D
     - +85.3 ps (worst of the block)
     - +85.5 ps (worst of the block)
     - not reported separately
     - +86.0 ps
   * - ``read_data_q[1]``/D
     - +237.2 ps
     - +212.7 ps
     - not reported separately
     - +171.2 ps

Hold at the two changed inputs grew (at FF, +33.6 to +58.3 ps and +36.7 to +63.0 ps), since the
AO22 lengthens the short path through each register's own feedback. The worst hold of the block
stays +0.8 ps at FF in capture and +2.7 ps in func and shift, on paths the change does not
touch. No pin breaks the slew or capacitance limit.

The worst path is now ``address_q[0]`` to ``read_data_q[8]`` at +70.3 ps, 15 ps under release
1.1's worst. The AO22 adds 57 ps with its wire, and the AOI21x1 ``eco1_239`` that drives the old
input now drives both A pins of an AO22 17 um away, so its slew grew from 46 ps to 80 ps. The
rewire stage's estimate of that input was 51 ps too high. The estimate takes the AO22's inputs
from placement, and the routed wire from ``eco1_239`` to ``spare_g081`` is longer and slower than
the Steiner estimate. The margin to the setup limit is still 70 ps, so no second attempt was
made. ``spare_g081`` is already the group nearest to ``read_data_q[8]``, 17 um away on the
18 um grid of the spares, so no other spare AO22 would have shortened that wire.

Picture
-------

.. image:: ../doc/images/eco2_change.png

``make eco2-picture`` (its command, run on the release run's layout) marks the five used
spares red and the free spare cells blue, in a box 24 um around the used ones. The group on the
left is ``spare_g080``, the one on the right ``spare_g081``.

What was not checked here
-------------------------

* Sign-off, the own checks and the views of the release 1.2 layout are in run record Release
  1.2, which also gives the ECO's wall time stage by stage.
* The rewire stage's estimate is only as good as placement estimates of the new branches, and
  it was 51 ps high for ``read_data_q[8]``. The slack after routing is what sign-off judges.
