Flow power on the workload against sign-off
===========================================

Release 2.0 judges each power measure at placement or after the clock tree, long before a
sign-off run. ``make flow-power`` gives that figure from any database of the flow: it writes the
database's netlist, runs the bench's workload on it in Verilator, and has OpenROAD report power
at TT with the activity of every pin in the workload window. We correlated it once with sign-off
on the release 1.2 layout, with the placement wire estimate and with a routed SPEF. Logic power
came out 0.48% above sign-off's with the estimate and 0.25% below it with the SPEF.

How the report is made
----------------------

The steps are in mk/flow_power.mk, and the scripts in scripts/flow_power:

- netlist.tcl writes the netlist without the fill, decap and tap cells, and activity.py gives
  every kit cell a zero-delay model from its TT Liberty function (151 masters here). The SRAMs
  take the models in model/sram of the design file's sources, as sign-off does.
- Escaped net names hold dots, which Verilator's trace takes for scopes, so those nets
  (10,140) get plain names for the simulation. OpenROAD leaves unconnected pins out of the
  netlist, so each of those gets a net of its own to be traced (931 outputs of spare cells on
  the release 1.2 layout). An open input, such as a scan input before the chains are stitched,
  then reads zero.
- power_top.sv instantiates the locked bench unchanged. A first run finds the window from the
  run's ``FIGURE workload_start_ns`` and ``workload_end_ns`` lines and must end BENCH PASS. A
  second run traces the nets of the design's top level as SAIF from the window's start and
  stops at its end, because Verilator's SAIF writer ignores ``$dumpoff``. The run and the
  window's figure names come from the sign-off configuration's ``[power]`` table, and the core
  period (``+period_ns=1.25``) from the design file. The bench holds ``scan_en`` and
  ``test_mode`` low through the workload, and the top fails the run if either rises.
- activity.py turns the net activity into the activity of every pin, 411,031 in all, and
  power.tcl reads it into OpenROAD with the kit's TT Liberty for R, L and SL (the flow's
  sequential copies) and the macros' Liberty. It reads the design file's constraints,
  propagates the clocks when the database has a clock tree, and either estimates parasitics as
  the flow does (setRC.tcl, clock wires on M5, ``estimate_parasitics -placement``) or reads a
  SPEF. It writes power by group and kind, a per-instance table and the annotation counts.
- summary.py adds ``[power] macro_mw`` of the sign-off configuration (2.5 mW per fakeram_256x64,
  1.5 mW per fakeregfile_64x64) and prints one summary. Logic power is the total less macro power.

Commands, on the release 1.2 build in the cache (commit e14f5d6, the database read in place),
with the bench sources from ``make eco2-source ECO2_DIR=<scratch>/eco2``::

    make flow-power FLOW_POWER_DATABASE=<cache>/build/eco2/flow/6_final.odb \
        DESIGN_JSON=eco/release_1_2/design.json FLOW_POWER_CONFIG=signoff/kogel_xbr_eco2.toml \
        FLOW_POWER_SOURCE_MAP=build/eco2/src=<scratch>/eco2/src FLOW_POWER_OUT=<scratch>/final12
    make flow-power-spef ... FLOW_POWER_SPEF=<scratch>/routed.spef
    make flow-power ... FLOW_POWER_SPEF=<scratch>/routed.spef
    python3 scripts/flow_power/correlate.py --report <scratch>/final12/spef --signoff <cache>/build/signoff/eco2

The first command took 9 min 55 s from an empty folder at 4 threads, on a machine with a load
of 2 to 4 from other work:

=====================================  =========
step                                   wall (s)
=====================================  =========
netlist and cell models                15
Verilator                              195
C++ compile (4 jobs)                   218
workload run, window 2721.6-8353.8 ns  36
traced run                             48
pin activity                           3
OpenROAD power, placement estimate     74
=====================================  =========

The bench's coroutines take GCC minutes at ``-Os`` and seconds at ``-O0``, so the files holding
them are compiled at ``-O0`` and the design's code keeps Verilator's default. Extraction took
62 s, and the SPEF report 119 s on the kept simulation. Our SPEF is the same file, line for line
past the header, as the flow's eco.spef and as sign-off's TT parasitics.

.. code-block:: text

   activity: window 2721.6 to 8353.8 ns, 110650 traced nets, 411031 of 411031 pins written
   flow-power: parasitics    SPEF .../routed.spef, TT Liberty
   flow-power: clocks        propagated
   flow-power: annotated     411031 of 411031 pins (100.00%) from the workload
   flow-power: logic power   46.492 mW (total less macro power)

Correlation
-----------

Sign-off's figures are those of its release 1.2 run (report.json and power/instances.tsv).

=====================  ========  ==================  ==========  ===========  ==========
figure (mW)            sign-off  placement estimate  difference  routed SPEF  difference
=====================  ========  ==================  ==========  ===========  ==========
clock                  12.439    12.629              +0.190      12.439       +0.000
sequential             15.956    16.021              +0.064      15.935       -0.021
combinational          18.211    18.184              -0.027      18.123       -0.089
macro, with additions  56.831    56.628              -0.203      56.628       -0.203
total                  103.437   103.458             +0.020      103.120      -0.317
logic                  46.606    46.829              +0.223      46.492       -0.115
internal               66.414    66.265              -0.149      66.294       -0.120
switching              18.263    18.433              +0.170      18.066       -0.197
leakage                1.760     1.760               0.000       1.760        0.000
=====================  ========  ==================  ==========  ===========  ==========

Logic is within 0.48% with the estimate and 0.25% with the SPEF, against the 3% aimed for.

What differs
------------

The SRAM outputs carry no activity in OpenROAD. The 640 ``rd_out`` and ``rdata_out`` pins are
annotated from the SAIF, but OpenROAD's activity propagation replaces their activity with an
unknown one of zero. It does the same with ``set_power_activity`` on those pins, and after
``set_disable_timing`` on the read arcs of fakeregfile_64x64. The 744 cells that they drive
then lose the internal power of those inputs, 0.130 mW of logic, and the macros lose the
switching power of their output nets, 0.203 mW, which sign-off counts. The macro internal
power, which follows the inputs, agrees to 0.01%.

With the SPEF the rest of the logic is 0.023 mW above sign-off. 130 instances differ by more
than 0.1 uW each. 31 of them are bits of the input stages' ``lookup_group`` registers, whose
activity is moved between bits of the same register in the two runs, and the rest are unnamed
gates. They cancel to +0.002 mW. We did not find the cause. Sign-off's documentation says that
its gate-level runs fill the bench's uninitialized variables and memories, while our run starts
them at zero. Verilator's SAIF also counts one transition at the window's start on every net that is
high there. Taking one transition off every net that toggles lowers logic power by 0.030 mW
with the placement estimate, so the effect is below that.

The placement estimate puts 0.337 mW more on the logic than the routed SPEF, 0.190 mW of it in
the clock tree, which outweighs the missing SRAM-output power.

Before the clock tree
---------------------

We also ran the release 1.0 databases of the same build after placement (3_place.odb) and after
the clock tree (4_cts.odb), with the release 1.0 design file and sign-off configuration. The
first placement run read 10.692 mW of macro internal power where the tree gives 38.339 mW, with
the same toggles on the macro clock pins in the SAIF. Before the tree the clock nets are
unbuffered, and the placement estimate gives them slews of several nanoseconds (7.5 ns at the
core clock's driver, 5.6 ns at a queue macro's write clock), while OpenROAD limits each pin's
activity to about 1.45 transitions per slew. The core clock's driver read

.. code-block:: text

   u_core_clock_controller.u_clock_or/Y 1.93915e+08 0.500 saif slew 7483.416504

against the 1.6 GHz of its SAIF entry. ``set_ideal_network``, ``set_ideal_transition`` and
``set_clock_transition`` left the slews as they were. power.tcl now assigns every pin on a clock
net, when the database has no tree, the mean slew of the release 1.2 tree's sinks at TT
(14.2 ps over 29,107 clock pins, from the routed SPEF), before it reads any activity. The
28,517 scan inputs that are open before stitching read zero, as described above.

==========================  ==================  ==================  ==============
figure (mW)                 3_place.odb before  3_place.odb after   4_cts.odb
==========================  ==================  ==================  ==============
clock                       1.165               2.170               12.532
sequential                  13.459              15.522              15.921
combinational               17.612              17.612              18.152
macro, Liberty part         11.981              39.628              39.628
logic                       32.236              35.305              46.601
==========================  ==================  ==================  ==============

The first column is the run before the slew was assigned, and both placement figures use ideal
clocks. A placement figure has no tree and takes the clock pins at a fixed slew, so it can only
be compared with other placement figures. The two full runs took 9 min 23 s and 10 min 2 s.

Checks seen failing
-------------------

Each check was run once on a bad input and stopped with a non-zero exit:

.. code-block:: text

   flow-power: FAIL <scratch>/none.odb does not exist
   flow-power: FAIL give FLOW_POWER_DATABASE
   flow-power: FAIL build/eco2/src/model/sram/fakeram_256x64.sv, named by eco/release_1_2/design.json, does not exist
   flow-power: FAIL activity: .../trace_bad.saif:5000: line not understood: (_003306_ (T0 2721600) (T1 5632200) (TZ 0) (TQ 3) (TX 0) (TB 0) (TC 1))
   flow-power: FAIL activity: .../trace_cut.saif:42413: line not understood: (_040719_ (T0
   flow-power: FAIL activity: line 41: assign statements are not handled
   flow-power: FAIL .../report/instances.txt: line not understood:  1.0e-06 garbage
   flow-power: FAIL 89.97% of pins have a workload activity, fewer than 95.0% (see .../partial/unannotated.txt)

The inputs were, in order: a database that does not exist, no database, a design file whose
bench sources were not copied, a trace with one line spoiled, a trace cut short, a netlist with
an ``assign``, an instance report with one line spoiled, and a full OpenROAD session on the
activity with every tenth instance left out.

Open items
----------

- The SRAM-output activity above. It lowers logic power by about 0.13 mW, so a measure that
  changes the logic behind the SRAMs is judged with that part missing.
- The cause of the moved ``lookup_group`` activity was not found.
- Only release 1.2's final layout was correlated with sign-off, and release 1.0's placement
  and clock tree databases were run without a sign-off figure to compare with. Release 2.0's
  databases and design file (release_2_0/design.json, sources in build/r2/src) were not run.
- The macro figures rest on the typical-only SRAM models and the sign-off additions, and are
  estimates.
