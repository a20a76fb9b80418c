Release 2.0 to global route
===========================

The first release 2.0 run went from the 2.0 sources to global routing in build/r2/flow, with
both power patches, the builder's own tree clusters and the spare groups, at 8 threads. It stops
there because the first full 2.0 run, with its detailed routing at about 45 GB, gets a session of
its own. Logic power at global route is 38.8 mW on the workload at TT, 3.2 mW under the goal of
42.0 mW, by the flow's own report, which read release 1.2's layout within 0.5% of sign-off (run
record Flow power on the workload against sign-off).

Commands
--------

::

    make r2-scan-stitch THREADS=8
    make r2-cts THREADS=8, then the global route database of the same folder
    make flow-power FLOW_POWER_DATABASE=build/r2/flow/5_1_grt.odb DESIGN_JSON=release_2_0/design.json
    make flow-power FLOW_POWER_DATABASE=<release 1.2 build>/build/flow/5_1_grt.odb DESIGN_JSON=design.json \
        FLOW_POWER_CONFIG=signoff/kogel_xbr.toml

The tree stage ran twice. The first time it took clusters of 20 sinks within 60 um, which on this
netlist raised core skew by 7 ps (run record Release 2.0 clock tree trials), so the figures below
are from the second, with the builder's clusters, whose mk/r2.mk is the committed one. The
release 1.0 database of the release 1.2 build at the same stage is the baseline, read by the
same report with its own bench (release 1.0's function, which draws the same as 1.2's).

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - release 2.0
     - release 1.0 (stages of the release 1.2 build)
   * - synthesis
     - 76,586 cells, 28,749 flops, SLVT 13.1%; 150 s
     - 101,025 cells; 181 s
   * - floorplan
     - the same outline, 44.2% at the start without tap cells (ceiling 49%)
     - 47.9% at the start
   * - global placement
     - 994 s
     - 1,496 s
   * - legalized placement
     - 18,924 um2, 45%; WNS +233.3 ps
     - 20,360 um2, 48%; WNS +173.5 ps
   * - clock tree and repair
     - 3,298 hold buffers; setup +102.0 ps, hold +25.8 ps slow and +9.7 ps fast; 614 s
     - 3,060 hold buffers; 572 s
   * - spare cells
     - 820 in 82 groups of release 1.1's ten kinds, one cell in a hundred
     - none (1,040 added by release 1.1)
   * - global route
     - no overflow, 1,127,535 um; 147 more hold buffers; setup +76.9 ps, hold +21.8 ps slow
       and +8.1 ps fast; 485 s at 4.3 GB
     - no overflow; 142 more hold buffers; setup +62.5 ps, hold +24.5 ps slow and +7.3 ps
       fast after repair

The tree stage's arrivals, with the flow's placement parasitics:

.. code-block:: text

   domain  clock       corner   sinks    min ps    max ps  skew ps
   core    core_clk    fast     23692     217.2     263.8     46.6
   core    core_clk    slow     23692     339.8     396.3     56.5
   core    scan_clk    slow     23692     361.1     417.5     56.5
   port    port_clk    fast      4975     168.9     211.9     43.0
   port    port_clk    slow      4975     265.2     328.7     63.6
   port    scan_clk    slow      4975     313.0     376.5     63.6

Core skew is below release 1.0's flow figures (66.8 ps and 50.6 ps) at both corners. Port skew
at SS is 63.6 ps against 43.3 ps. Release 1.2's sign-off read the port skew 7 ps above the
flow, which would put it near 71 ps, under the 80 ps limit. Core shift insertion is 417.5 ps
in the flow, as in release 1.0 (sign-off read 416.5 ps there).

Power at global route
---------------------

.. list-table::
   :header-rows: 1

   * - group (mW)
     - release 1.0 at global route
     - release 2.0 at global route
     - release 1.2 at sign-off
   * - clock
     - 12.532
     - 12.327
     - 12.439
   * - sequential
     - 15.915
     - 15.942
     - 15.956
   * - combinational
     - 18.181
     - 10.537
     - 18.211
   * - logic (total less macros)
     - 46.623
     - 38.799
     - 46.606

By cell class, sorted as in run record Release 1.2 power breakdown (this record's script reads
the report's per-instance table; the classes follow cell names and masters):

.. list-table::
   :header-rows: 1

   * - class
     - cells, 1.0
     - mW, 1.0
     - cells, 2.0
     - mW, 2.0
     - change (mW)
   * - clock buffers
     - 4,410
     - 12.138
     - 4,319
     - 11.907
     - -0.231
   * - clock gates
     - 452
     - 0.387
     - 488
     - 0.413
     - +0.026
   * - flops, input buffer entries
     - 16,896
     - 4.918
     - 16,896
     - 4.869
     - -0.049
   * - flops, input buffer read pointer
     - 40
     - 0.077
     - 256
     - 0.282
     - +0.205
   * - flops, event counters
     - 1,152
     - 0.559
     - 1,152
     - 0.156
     - -0.403
   * - flops, other
     - 10,445
     - 10.362
     - 10,445
     - 10.553
     - +0.191
   * - repair buffers
     - 4,573
     - 8.126
     - 4,232
     - 4.269
     - -3.857
   * - logic
     - 51,181
     - 7.757
     - 35,952
     - 3.997
     - -3.760
   * - inverters
     - 13,913
     - 1.040
     - 6,226
     - 1.220
     - +0.180
   * - hold buffers
     - 3,202
     - 0.519
     - 3,445
     - 0.360
     - -0.159
   * - port buffers
     - 1,644
     - 0.736
     - 1,644
     - 0.686
     - -0.050
   * - spares
     - 0
     - 0
     - 820
     - 0.083
     - +0.083

The input buffer's one-hot select carries the saving: the logic and repair buffers of the read
path fall by 7.6 mW, and the 256 pointer flops and the inverters give back 0.4 mW (the 528
inverters of the entries' write data switch on every write, where the 7,900 output inverters
that they replace hardly switched), 7.3 mW in all against the 4.0 mW predicted. The prediction counted only the select
distribution and the first mux level, and the AND-OR also removed most of the mux tree behind
them. The counters' carry gate saves 0.38 mW against 0.35 mW predicted. The tree clusters,
predicted at 1.3 mW and measured at 1.35 mW at the tree stage, were not taken.

Not checked
-----------

No 2.0 database was routed, extracted or signed off. The power is the flow's estimate at global
route with placement parasitics, which read release 1.2's layout 0.48% high. The skews and slacks
are the flow's. Hold buffers were not classed by endpoint on the 2.0 database.
