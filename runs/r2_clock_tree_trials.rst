Release 2.0 clock tree trials
=============================

In release 1.2 the clock group draws 12.4 mW of the 46.6 mW of logic power, and 7.0 mW of it is
in the 876 leaf buffers of the trees that run on every core or port cycle (run record Release 1.2
power breakdown). The tree builder was left to choose its clusters and took 10 sinks within
50 um, so those leaves drive about 7 sinks each. These trials looked for larger clusters that keep
the skew, before any release 2.0 netlist existed.

Setup
-----

Every trial ran flow/r2/cts.tcl, the release 2.0 tree stage, on the same input: the scan-stitched
release 1.0 database of the release 1.2 build (build/flow/3_stitch.odb of the clean clone of
commit e14f5d6 that signed off release 1.2), four threads each. The stage builds the tree, sets
the port budgets, reorders the chains and repairs, exactly as release 1.0 did, and its clock
report gives arrivals at every sink from the flow's placement parasitics. Its trial copy also took
two settings that release 2.0 does not keep: the sink buffer, and the builder's limit of 15 sinks
a leaf on the small gated nets, which has no Tcl setting and was set through the options object
in a Python session.

The power column is a quick TT figure from OpenSTA on the repaired database, with the clocks
propagated and every input at a toggle rate of 0.1. It is not the workload's activity, and on the
release 1.0 tree it gives 7.29 mW for the clock group where sign-off gave 12.4 mW, so it serves
only to rank the trials.

Results
-------

.. list-table::
   :header-rows: 1

   * - clusters (sinks, um)
     - leaf limit
     - core leaves
     - core skew slow / fast (ps)
     - port skew slow / fast (ps)
     - core insertion slow (ps)
     - SLVT buffers
     - hold buffers
     - clock group (mW, quick)
   * - builder's choice (10, 50)
     - 15
     - 243
     - 66.8 / 50.6
     - 43.3 / 34.3
     - 400.3
     - 4,458
     - 3,060
     - 7.29
   * - 10, 50 set
     - 15
     - 182
     - 81.3 / 58.2
     - 50.7 / 39.7
     - 400.3
     - 4,339
     - 3,066
     - 7.04
   * - 15, 60
     - 15
     - 121
     - 87.1 / 60.6
     - 68.7 / 54.4
     - 400.3
     - 4,229
     - 2,990
     - 6.75
   * - **20, 60**
     - 15
     - 91
     - **66.8 / 49.9**
     - **68.6 / 56.3**
     - 400.3
     - 4,161
     - 2,911
     - **6.55**
   * - 30, 80
     - 15
     - 61
     - 94.9 / 83.3
     - 103.6 / 89.0
     - 428.5
     - 4,105
     - 2,930
     - 6.36
   * - builder's choice
     - 20
     - 243
     - 76.6 / 61.3
     - 45.0 / 36.3
     - 400.7
     - 2,822
     - 2,230
     - 5.95
   * - builder's choice
     - 30
     - 243
     - 107.2 / 70.5
     - 48.6 / 44.4
     - 420.8
     - 2,801
     - 2,052
     - 6.00
   * - 20, 60
     - 30
     - 91
     - 110.9 / 93.7
     - 81.8 / 74.5
     - 422.8
     - 2,514
     - 2,699
     - 5.27
   * - builder's choice, BUFx12f leaves
     - 25
     - 123
     - 89.7 / 67.4
     - 96.7 / 98.0
     - 403.4
     - not read
     - not read
     - not read
   * - 20, 60, BUFx12f leaves
     - 25
     - 91
     - 98.5 / 91.2
     - 87.9 / 86.1
     - 413.1
     - not read
     - not read
     - not read

The first row is release 1.0's own tree database. The stage with nothing set repeated it exactly
(the same arrivals and 3,060 hold buffers), so the stage is neutral where nothing is set. SLVT
buffers are the tree's and any other buffer of that flavour.

Findings
--------

Clusters of 20 sinks within 60 um halve the leaves of the ungated core tree (91 against 243) and
keep its skew at release 1.0's 66.8 ps at SS, with the same earliest and latest sinks. The port
tree's skew rises from 43.3 ps to 68.6 ps, under the 80 ps limit. In release 1.2, sign-off read
the port skew 7 ps above the flow's figure, which would leave about 4 ps. The quick figure falls
by 0.74 mW, about 1.3 mW at the scale of sign-off's clock power, and 149 fewer hold buffers
come with it. The first release 2.0 run took these clusters.

A larger leaf limit on the small gated nets saves more: with 20 sinks a leaf the SLVT buffers
fall by a third and the hold buffers by 830. The gated branches then lose a level, their sinks
arrive up to 10 ps earlier, and core skew rises to 76.6 ps, above release 1.2's 69.8 ps at
sign-off, which the plan does not allow. Stronger leaf buffers made it worse. That setting is
left out of release 2.0 and kept as the next step if the goal is missed, with the early branches
delayed to the others' arrival.

On the release 2.0 netlist
--------------------------

The release 2.0 tree stage then ran on the 2.0 netlist (build/r2/flow/3_stitch.odb, from the
sources with both power patches) twice, once with the clusters of 20 within 60 um and once with
the builder's choice. The power is the flow's own report (``make flow-power``) on each tree
database, with the workload's activity on every pin and placement parasitics.

.. list-table::
   :header-rows: 1

   * - clusters
     - core skew slow / fast (ps)
     - port skew slow / fast (ps)
     - setup after repair, slow (ps)
     - hold buffers
     - clock group (mW)
     - logic power (mW)
   * - 20, 60
     - 63.1 / 53.7
     - 68.9 / 53.1
     - +51.8
     - 3,254
     - 10.96
     - 37.43
   * - builder's choice
     - 56.5 / 46.6
     - 63.6 / 43.0
     - +102.0
     - 3,298
     - 12.33
     - 38.78

The larger clusters save 1.35 mW, as predicted, but on this netlist they raise core skew by
6.6 ps at SS and 7.1 ps at FF. Release 1.2's flow read 50.6 ps at FF where its sign-off read
59.1 ps, so 53.7 ps would most likely land above release 1.2's figure, which the plan does not
allow, and FF hold has under 3 ps to spare. They also halve the setup slack after repair.
Release 2.0 therefore leaves the clusters to the builder (R2_CTS_SETTINGS is empty in
mk/r2.mk), and its logic power of 38.8 mW at the tree stage still lies 3.2 mW under the goal.

Not checked
-----------

No trial was routed, and the skews are the flow's estimates before extraction. The larger leaf
limits were tried on the release 1.0 netlist only.
