Release 1.2
===========

Release 1.2 of ``kogel_xbr`` is the metal-only ECO layout that ``make signoff`` builds on the
release 1.1 database (run record Revision register ECO). This record gives the build of its
start from committed files and the release run.

Status: release 1.2 is signed off. ``make signoff`` from a clean clone at commit e14f5d6,
which built the metal-only ECO from the release 1.1 database, ended ``SIGNOFF PASS
kogel_xbr_eco2: 29 passed`` with every own check and 59 of 59 view read-back checks passing,
and ``--release`` on the same layout ended ``SIGNOFF PASS kogel_xbr_eco2: 30 passed`` (section
Release run). The commits after e14f5d6 add records, documents, the picture script's layer
order, ``make stage-plan`` and the ``--record`` rows, none of which is an input of a stage key.

Commands
--------

Each run is a clean clone of the repository in a folder of its own under /var/cache, with an
empty build folder but for hard links to earlier build folders, which make reuses stage by stage
where a stage's content key matches::

    git clone /work/main runN && cd runN
    mkdir build && cp -al ../earlier/build/flow build/flow     # release 1.0 stages
    make signoff THREADS=8 ROUTE_THREADS=12 SIGNOFF_FLAGS=--record

Start build: release 1.1 from committed files
---------------------------------------------

The start of release 1.2 is the release 1.1 database, so it was first built again from a clean
clone of commit dbf5aea (the last commit before release 1.2's files) with release 1.1's own
command, ``make signoff``, and an empty ECO build folder. build/flow held the release 1.0 stages
of the earlier runs. Their keys matched, so no release 1.0 stage up to the final database ran
again. The views' parasitics of release 1.0 were written again (54 s), since that rule follows
file dates, and the start's copy of the SPEF has a fixed date line, so no key changed. Every
release 1.1 stage ran, from synthesis of the patched copy to the GDS, and its first router
session ran alone on the machine apart from short runs of the release 1.2 stages.

The router result equals the record's (run record Release 1.1, section Ninth run):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 record
     - start build
   * - first round, router sessions
     - 3 (1,169 s at 48.8 GB, 630 s, 340 s)
     - 3 (1,761 s at 48.3 GB, 906 s at 28.0 GB, 519 s at 18.3 GB)
   * - first round, nets routed
     - 994: 745 changed, 207 crossing new cells, 42 freed
     - 994: 745 changed, 207 crossing new cells, 42 freed
   * - second round
     - 7 buffers, 9 nets routed
     - 7 buffers, 9 nets routed, every other net's wires kept
   * - final database and DEF
     - (the signed layout)
     - byte for byte equal to the signed layout's
   * - GDS
     - (the signed layout)
     - the same length, 1,152 bytes differ, the first of them in the library's date fields

The sessions took longer than in the record because the machine swapped while the first one
peaked. Sign-off of the start build gave every figure of the release 1.1 record: the run's 18
main figures lie within the record check's bounds of runs/signoff.csv, and every other figure
in its report equals the signed run's, apart from the simulation time. Its verdict was
``SIGNOFF FAIL kogel_xbr_eco1 (not signed off): 29 passed; failed: lock``. The one failed item
is the lock, because commit dbf5aea lacks signoff/kogel_xbr_eco2.limits.toml, which was locked
after that commit. The layout was not at fault.

.. code-block:: text

   FAIL  lock         1 of 2 items passed
           fail files: 1 of 3 locked files are missing or changed: signoff/kogel_xbr_eco2.limits.toml

Release run
-----------

A clean clone of commit e14f5d6, with build/flow and build/eco hard-linked from the start build
and build/eco2 empty. ``make stage-plan`` on the same clone and folders, run before it from
commit 3ec7f8a's script (the dry run's key commands, which read only)::

    to build  build/eco2/flow/synth.key  (first stage to build)
    reused    build/eco/flow/synth.key
    reused    build/flow/synth.key
    ...       (11 further release 1.0 keys and 7 further release 1.1 keys, all reused)
    to build  build/eco2/start.key
    to build  build/eco2/flow/decode.key
    to build  build/eco2/flow/rewire.key
    to build  build/eco2/flow/route.key
    to build  build/eco2/flow/finish.key
    stage_plan: 20 stages reused, 6 to build

``make -n signoff`` itself lists every stage's commands, because each key is computed again from
content when make runs, and it runs the sign-off target's recipe lines, which call make, for
real. Run that way before this run, it started a ``signoff run`` that stopped at once for want of
a layout. The release run then ran ``make signoff THREADS=8 ROUTE_THREADS=12
SIGNOFF_FLAGS=--record``. No release 1.0 or 1.1 stage ran but the release 1.0 views' parasitics
(1 minute), whose rule follows file dates. The release 1.2 stages ran from the start database to
the GDS:

.. list-table::
   :header-rows: 1

   * - stage
     - wall time
     - peak memory
   * - start (extraction of the release 1.1 layout)
     - 69 s
     - 0.96 GB
   * - synthesis of the release 1.2 RTL
     - 152 s
     - 0.49 GB
   * - netlist dumps of the start and the new netlist
     - 15 s and 10 s
     - 1.1 GB
   * - decode
     - 508 s
     - 1.8 GB
   * - rewiring
     - 803 s
     - 5.2 GB
   * - netlist dump of the rewired database and its proof
     - 14 s and 274 s
     - 1.4 GB
   * - router session (one)
     - 183 s
     - 2.7 GB
   * - splice and extraction
     - 384 s
     - 4.4 GB
   * - finish and GDS
     - 23 s and 17 s
     - 1.3 GB
   * - total, start database to GDS
     - 2,452 s (41 minutes)
     - 5.2 GB

The decode and its proof took about twice as long as on the development build (240 s and
107 s), because CI ran beside them. The ECO's results equal the development builds' in every
figure of run record Revision register ECO: the same two changed inputs and three terms, the
same taps, spares and 12 nets, one router session with no neighbour freed, and the flow's
timing after the splice::

    eco: 5 spares used, cells added 0, removed 0, resized 0, moved 0
    endpoints compared by pattern 60547, differing 0
    endpoints proved equal by z3 2: u_status_registers.read_data_q\[1\]$_DFFE_PP_/D u_status_registers.read_data_q\[8\]$_DFFE_PP_/D
    eco_route: 12 nets routed, 0 violations and 0 corner-spacing conflicts left
    after eco    slow  setup WNS     70.3 ps  TNS        0.0 ps   hold WNS     19.7 ps  TNS        0.0 ps
    after eco    fast  setup WNS    365.3 ps  TNS        0.0 ps   hold WNS      2.7 ps  TNS        0.0 ps

The sign-off run of ``make signoff`` ended with::

    SIGNOFF PASS kogel_xbr_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``frozen`` passed 4 of 4 (base_layers, pins, outline and clock_tree, no change each), ``goals``
10 of 10 (cells added, removed, resized and moved 0, nets rerouted 12), ``equiv`` 6 of 6 against
the resynthesized release 1.2 RTL, ``rtl`` 7 of 7 (2 of 87,710 compare points rest on the random
runs, as in release 1.1), ``bench`` and ``gatesim`` with ``revision`` in the last run on the RTL
and on both netlists, and ``slack`` 63 of 63. Its 125 figures equal the development build's
sign-off, but for the simulation time. The worst setup is +70.3 ps at SS, from
``address_q[0]`` to ``read_data_q[8]``, and the worst hold +0.8 ps at FF in capture and +2.7 ps
in func and shift. Every own check passed on the 1.2 layout (``PASS own-signoff``), the clock
tree with the same skew and insertion as release 1.1 in every mode (core 69.8 ps and 393.4 ps,
416.5 ps in shift; port 50.5 ps and 301.4 ps, 346.2 ps in shift, at SS), and
``views-check: 59 of 59 checks pass``. ``make signoff`` exited 0 after 7,994 s, with CI and the
``--release`` run beside it, and its ``--record`` added the 18 ``kogel_xbr_eco2`` rows to
runs/signoff.csv.

``signoff run signoff/kogel_xbr_eco2.toml --release`` on the same layout, started 15 minutes
after the first so that it would read the renewed rows, ended with::

    SIGNOFF PASS kogel_xbr_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its ``record`` item passed 20 of 20 against the rows that the first run had written, and
``mutants`` listed survivor 15 beside 26 and 108, as at release 1.1 (Kogel-XBR verification,
section Surviving mutants). It exited 0 after 5,521 s.

Releases 1.0 and 1.1 were not signed off again in these runs. CI (``.ci/run`` on a clean clone
of e14f5d6 with an empty HOME) passed in 1,574 s beside the release run's ECO stages.
