Barrier status ECO
==================

Release 1.1 changes what ``BARRIER_STATUS[15:8]`` reads (Kogel-XBR interface, section Barrier
status) as an ECO on the release 1.0 database, with spare cells added in the same step. This
record covers the ECO's stages as ``make signoff`` runs them (mk/eco.mk), what failed while they
were written, and the result on the development build. The runs made to sign the result off
are in run record Release 1.1; the layout of commit 48c882d gave SIGNOFF PASS there, in
``make signoff`` and with ``--release`` (section Sign-off of release 1.1). The route stage has
changed since the development build (the crossing comparison and the scratch sessions' spacing
table), so that build's routing figures below are not those of the signed layout.

RTL change
----------

eco/01-barrier-status-rtl.patch gives each deadline queue an output ``barrier_waiting``, its
boundary request toggle compared with the synchronized acknowledge and gated by the queue's
ready state, and the status register reads it in place of the inverted sent flag. No register is
added. The barrier release logic still reads the sent flag, so it is unchanged.

Stages
------

All stages work in build/eco, and each has a content key as the flow's stages do.

1. ``start``: copies of the release 1.0 final database, its slow SPEF (the views' extraction,
   which equals sign-off's parasitics of the release 1.0 run but for the date line) and its
   scan chain list. The SPEF's date line is fixed, so that a rewritten SPEF of the same layout
   starts nothing again.
2. ``synth``: the patched copy synthesised by flow/synth.tcl with the flow's settings.
3. ``patch``: flow/eco_netlist.tcl writes the connectivity of the start database and of the
   new netlist, and scripts/eco_cones.py compares every register and macro input and output
   port of the two on 16,384 random patterns, with register, macro and port outputs as free
   inputs and ``scan_en`` at 0. The inputs whose function changed are the endpoints. Their fan-in
   cones are copied from the new netlist, cut wherever a start net carries the same function.
   Equal patterns only nominate a start net, and z3 proves each cut before it is taken. Start
   gates left without loads are swept.
4. ``apply`` (flow/eco_apply.tcl): removes the fill, adds the patch cells at the centre of what
   they connect to, adds the spare cells (flow/eco_spares.tcl), and legalizes with every start
   cell locked. Repair then runs with the flow's margins (slew margin 15%, setup margin 10 ps,
   hold margin 8 ps with the SRAM and chain-head extras of flow/hold_margins.tcl) on the start's
   extraction, with placement estimates for the new nets. Every net that the patch left alone is
   dont_touch, so repair works on the patched nets alone, and a start cell can only be resized
   within its footprint. Every net whose pins changed, and every new net, loses its wires.
5. ``eco_route`` (flow/eco_route.tcl): routes those nets in a scratch session read from DEF, in
   which every other net is a special net whose wires are held as they are. A session that ends
   with violations against held wires names the held nets involved and ends with status 3, and
   make starts a fresh session in which those neighbours are routed too, up to four sessions.
6. ``eco_splice`` (flow/eco.tcl): copies the new wires into the patched database, checks that
   every other net has exactly its wires from before the ECO and that no net is without wires,
   and extracts and times the result.
7. ``finish`` and ``gds``: fill, the final database, DEF, netlist and GDS, by the release 1.0
   scripts. ``eco-frozen`` writes the ``[frozen]`` table from the start and final DEF and
   compares it with signoff/kogel_xbr_eco1.frozen.toml, which sign-off reads.

The stages above describe the rules as committed. Between the first round and the finish, the
rules also run a second round: the first round's routed database is repaired again on its own
extraction, with only the nets that the first round routed open to repair, and routed again the
same way. A routed result without violations is passed on as it is.

What failed on the way
----------------------

Each of these was met on the development build and mended before the run of record Release
1.1.

- The first patch took cuts on equal patterns alone, at 8 or more ones or zeros in 16,384. The
  patched database failed sign-off's ``equiv``::

      FAIL  equiv        5 of 6 items passed, 187 s
              fail registers: 1 of 28535 registers' next states differ from the synthesised netlist: u_status_registers.read_data_q[15]

  A condition that random patterns never met hid the difference. Every cut is now proved by
  z3, which refuted one of the 444 nominated, and ``equiv`` and ``structure`` then passed on
  the patched database::

      PASS  structure    7 of 7 items passed, 43 s
      PASS  equiv        6 of 6 items passed, 70 s

- The spare groups' tie nets had the names of their tie cells, and Yosys refused sign-off's
  netlist (``Cannot add cell `\spare_g000_tie' because a signal with the same name was already
  created``). The nets are now ``spare_gNNN_low``.
- With their clock pins tied low, the spare flops were unclocked registers, which sign-off's
  ``constrained`` check does not allow. Each spare flop now hangs on a ``core_clk`` leaf whose
  flops have at least 10 ps of hold and 20 ps of setup slack, one flop to a leaf.
- With every start cell dont_touch, repair stopped (``RSZ-3006 Failed to insert buffer before
  loads``) on a patched net with a start cell as a load. Only the unchanged nets are dont_touch
  now, and sizing keeps to the footprint.
- The scratch router left 12 violations without the spares and 20 to 27 with them, M2 shorts
  between new nets and held wires, which it may not move. Freeing those neighbours inside the
  session gave guides that miss their pins (``DRT-0218 Guide is not connected to design``), so
  each attempt now starts from the DEF with the freed neighbours routed too.
- The first try of the final run (run record Release 1.1) stopped after its third router
  session in the first round, with 2 violations left::

      eco_route: 2 violations left
      Error: eco_route.tcl, 99 eco_route: the router left violations or stopped, and no held net of its report can be freed

  The two held nets were ``u_crossbar.g_output\[6\].select_data\[29\]`` and a port clock leaf,
  both with escaped brackets in the names of the DEF that the session reads. The report's source
  list was split as a Tcl list, which drops those backslashes, so neither name was found. It is
  split on blanks now; on a scratch DEF written for that attempt, the corrected lookup named both
  nets. This is the lookup that had stopped the development build's third session.
- On the final run's ECO layout, sign-off's ``lvs`` found 110 shorts between held wires of the
  release 1.0 layout and the spare flops, whose layout has M2. The router takes held wires and
  cells as fixed and checks neither against the other. Each router session now first routes again
  every held net that comes within spacing of a new or resized cell's metal (run record Release
  1.1, section Why LVS failed).
- With four view rules side by side on the ECO layout, the GDS copy ran before the views' folder
  existed; that rule now makes it. The views' read-back counted the 104 spare flops as scan flops
  missing from the chain list; it now counts them apart.
- A SPEF without its date line is a syntax error for OpenSTA (``STA-1670``), so the start's SPEF
  keeps a fixed one.

Development build
-----------------

The development build ran the stages above with ``make eco-finish THREADS=8 ROUTE_THREADS=12``
on the release 1.0 database of the release run, whose 1.0 stages it reused.
It was started before the ECO had two rounds. Its first round was run by make up to the third
router session, which stopped on the name lookup described above. A first mend, which also
tried each name without its backslashes, was not tried on a router report before the final run,
and did not serve there. The fourth session, the splice
step and the second round were then run by hand, with the same scripts and settings as the make
rules (``THREADS=8``, the router at 12 threads and 8 passes a session). The stage keys of this
build therefore do not match the committed rules, and a clean ``make signoff`` repeats every ECO
stage.

.. list-table::
   :header-rows: 1
   :widths: 26 14 14 46

   * - step
     - wall time
     - peak memory
     - result
   * - synthesis of the patched RTL
     - 145 s
     - 0.46 GiB
     - 100,603 cells (release 1.0: 101,035), 28,533 flops
   * - netlists and patch
     - 27 s and 271 s
     - 1.1 GiB
     - 8 of 60,547 endpoints changed; 253 cells added, 63 removed; 443 cuts proved, 1 refuted
   * - first round, patch, spares and repair
     - 530 s
     - 5.5 GiB
     - 1,040 spare cells; 1 buffer (slew); 745 nets to route again
   * - first round, router sessions 1 to 4
     - 1,555 s, 1,243 s, 1,157 s, 1,127 s
     - 31.1 GiB
     - 20, 4 and 2 violations left, then 0; 10, 2 and 2 held neighbours freed
   * - first round, splice and extraction
     - 376 s
     - 4.1 GiB
     - 759 nets copied, 108,950 kept nets with exactly their wires from before

The nets that the router had to free were ``_013074_``, ``_013907_``, ``_092193_``, ``_092537_``,
``net10521``, ``net10871``, ``net12116``, ``net12556``, ``net14223``, ``net9557``, ``_002660_``,
``_033589_``, ``u_crossbar.g_output[6].select_data[29]`` and the port clock leaf
``clknet_leaf_82_g_port[0].u_deadline_queue.port_clock_regs``. Most violations were M2 shorts
between a spare group's tie net or a patch net and a held wire.

The first round's timing on its own extraction, against the start::

    start        slow  setup WNS     98.8 ps  TNS        0.0 ps   hold WNS     19.8 ps  TNS        0.0 ps
    start        fast  setup WNS    367.5 ps  TNS        0.0 ps   hold WNS      0.4 ps  TNS        0.0 ps
    after eco    slow  setup WNS    -16.6 ps  TNS      -16.6 ps   hold WNS     19.8 ps  TNS        0.0 ps
    after eco    fast  setup WNS    365.2 ps  TNS        0.0 ps   hold WNS      2.6 ps  TNS        0.0 ps
    after eco    slew violations 24, capacitance violations 0

The miss is on the patched read path of ``read_data_q[14]``: the start gate ``_156818_``, a
NAND2 of the address decode that now also drives patch cells, reached 427 ps of slew, and the
patch's OR3 after it 249 ps. Repair had seen that net with its start parasitics, which lack the
new branch, so it left it alone. The second round repairs on the routed extraction instead::

    eco: 108948 nets held, the rest open to repair
    [INFO RSZ-0038] Inserted 7 buffers in 2 nets.
    [INFO RSZ-0098] No setup violations found
    repaired     slow  setup WNS     90.2 ps  TNS        0.0 ps   hold WNS     19.8 ps  TNS        0.0 ps
    repaired     fast  setup WNS    365.2 ps  TNS        0.0 ps   hold WNS      0.3 ps  TNS        0.0 ps
    repaired     slew violations 0, capacitance violations 0
    eco: 9 nets to route again

In both rounds repair reports hold endpoints within its 8 ps margin that it may not mend
(``RSZ-0064``, 76 and 77 endpoints): they are start endpoints on held nets, with hold met (0.3
to 2.6 ps at FF by the flow's extraction).

The second round, run with the rules' settings from the first round's routed database (build
folder build/eco/timing of the development build):

.. list-table::
   :header-rows: 1
   :widths: 26 14 14 46

   * - step
     - wall time
     - peak memory
     - result
   * - repair on the routed extraction
     - 539 s
     - 5.2 GiB
     - 7 buffers on 2 nets; 9 nets to route again
   * - router session 1
     - 129 s
     - 5.4 GiB
     - 0 violations
   * - splice and extraction
     - 385 s
     - 4.0 GiB
     - 9 nets copied, 109,707 kept nets with exactly their wires from before
   * - finish and GDS
     - 25 s and 16 s
     - 1.2 GiB
     - 2,677 fill cells gave way to new cells

::

    after eco    slow  setup WNS     85.8 ps  TNS        0.0 ps   hold WNS     19.8 ps  TNS        0.0 ps
    after eco    fast  setup WNS    365.2 ps  TNS        0.0 ps   hold WNS      2.6 ps  TNS        0.0 ps
    after eco    slew violations 0, capacitance violations 0

signoff/kogel_xbr_eco1.frozen.toml was written by scripts/eco_frozen.py from this layout. Its
first version also listed the 2,677 fill cells that gave way, and sign-off's ``frozen`` failed on
them, because it counts no fill::

    FAIL  frozen       4 of 5 items passed, 211 s
            fail listed: 2677 frozen.except names that match no change: FILLER_100_1167, FILLER_100_1173, ...

The table now lists the 63 swept gates and the 104 spare flops alone. The pictures are of this
layout (scripts/eco_picture.py): the patch and repair cells in red, the spare groups in blue, on
the whole die and on the box around the central 80% of the patch cells.

.. image:: ../doc/images/eco_barrier_status_die.png

.. image:: ../doc/images/eco_barrier_status_patch.png

The patch sits mostly below the AHB and register block at the north edge, where the read-data
mux is, with a second cluster halfway down towards the queues, whose request and acknowledge
flops feed it.

Partial sign-off and own checks
-------------------------------

On the development build's final layout, with a copy of signoff/kogel_xbr_eco1.toml whose
``odb`` and ``gds`` name that build's folder::

    signoff run build/eco_check/eco1_dev.toml --only frozen,equiv,structure,placement,slack,electrical,constrained -j 8

    PASS  placement    4 of 4 items passed, 65 s
    PASS  structure    7 of 7 items passed, 66 s
    PASS  equiv        6 of 6 items passed, 150 s
            note: compared only with scan_en = 0
    PASS  electrical   19 of 19 items passed, 522 s
    PASS  slack        63 of 63 items passed, 527 s
    PASS  constrained  26 of 26 items passed, 3493 s
    figures: die_area_um2=43147 core_area_um2=42200 cell_area_um2=18513 period_ns=1.25 setup_slack_ns=0.085835 hold_slack_ns=0.000849 timed_endpoints=1.4793e+05

``frozen`` failed in this run on the fill names described above and passed (5 of 5) in a run of
its own with the corrected table. Sign-off's worst slack by mode and corner:

.. list-table::
   :header-rows: 1

   * - mode
     - setup at SS (ps)
     - hold at SS (ps)
     - setup at FF (ps)
     - hold at FF (ps)
   * - func
     - +85.8
     - +19.8
     - +370.0
     - +2.6
   * - shift
     - +1,222.2
     - +19.8
     - +1,234.0
     - +2.6
   * - capture
     - +85.8
     - +19.8
     - +370.0
     - +0.8

Against release 1.0 (setup +98.8 ps, hold +0.9 ps at FF in capture), setup fell by 13.0 ps on
the patched read path and the worst hold, the same path from ``ahb_haddr[5]`` to the AHB address
register, by 0.08 ps. The flow's own extraction gave +85.8 ps and +2.6 ps, as sign-off did for
setup. The scan shift simulation (``scripts/scan_shift_sim``) on the same layout shifted all 16
chains and passed its capture burst check::

    PASS scan shift: every chain shifts its described length, flushes and loads
    PASS capture burst: both controllers gave bursts of one and two edges as loaded through the chains

The floorplan check passed on the first round's final layout after spare flops were counted
apart, and failed before that on the 104 spare flops (``spare_g004_flop SE is not on scan_en``).

Not run on this layout: ``rtl``, ``gatesim``, ``crossings``, ``routing``, ``drc``, ``lvs``,
``ir``, ``power``, the clock and constraint audits and the ``--release`` run. The own checks and
the views' read-back were run on it later, through make, while the scripts above were mended:
the clock trees, SLVT share (10.50%), utilization (52.01%), scan shift with the capture burst,
scan enable reach and the floorplan check passed. The read-back, against the partial sign-off
run above, passed 53 of its 59 checks and failed the six netlist checks, which counted the spare
flops as scan flops missing from the chain list; with spare flops counted apart, the netlist
check of func at SS, the one session run again, passed. The runs from clean clones
are in run record Release 1.1.
