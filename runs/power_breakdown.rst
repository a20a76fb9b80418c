Release 1.2 power breakdown
===========================

Release 1.2 draws 103.437 mW on the bench's workload at TT, as its sign-off computes it, and
56.831 mW of that is in the ten SRAM macros. The rest, 46.606 mW, is the logic power that
release 2.0 must bring to 42.0 mW or less. This record splits release 1.2's figure by group,
kind, unit, cell class and clock gate, and gives leakage at SS from our own script. Every table
below was written by scripts/power_breakdown.py, and the figures come from sign-off's own
per-instance power.

Source build
------------

The source is the release run of run record Release 1.2: a clean clone of commit e14f5d6 in the
build cache, on which ``make signoff`` built release 1.2 and ended ``SIGNOFF PASS
kogel_xbr_eco2``. From that clone we read, and did not change:

- the final database build/eco2/flow/6_final.odb, and the release 1.0 database after the clock
  tree, build/flow/4_cts.odb, which the 1.1 and 1.2 ECOs start from;
- the sign-off run folder build/signoff/eco2: report.json, power/instances.tsv (internal,
  switching, leakage and total watts of every instance at TT on the workload's activity) and
  activity/activity.tcl (toggles a second and duty of every pin);
- signoff/kogel_xbr_eco2.toml with its included limits, whose ``[power] macro_mw`` adds 2.5 mW
  to each fakeram_256x64 and 1.5 mW to each fakeregfile_64x64.

The sign-off command's own scripts, logs and the files it wrote for its tools (the power and
clock scripts, the mode SDC, the macro Liberty copies, the activity build) were not read.

Commands
--------

``make power-breakdown`` (mk/power.mk) dumps the database with scripts/power_cells.tcl, reads
leakage at TT and SS with scripts/leakage_corner.tcl and runs scripts/power_breakdown.py. Its
defaults are the release 1.2 paths of a checkout, and for this record they named the clone::

    make -j2 power-breakdown POWER_THREADS=1 POWER_OUT=<scratch> \
        POWER_DATABASE=<clone>/build/eco2/flow/6_final.odb \
        POWER_TREE_DATABASE=<clone>/build/flow/4_cts.odb \
        POWER_SIGNOFF=<clone>/build/signoff/eco2 POWER_CONFIG=<clone>/signoff/kogel_xbr_eco2.toml

It took 123 s from empty, with the two leakage sessions side by side at one thread each. The
script stops with a message and a non-zero exit on a missing input, a line it cannot read, a
database whose instances or masters differ from the table, or a sum more than 0.1% away from
the report's figure. We tried it once on each kind of bad input:

.. code-block:: text

   power_breakdown: combinational_power_mw: 18.2115 mW from the instances against 18.2479 mW in the report
   power_breakdown: .../power/instances.tsv:1000: line not understood: _094460_	INVx1_ASAP7_75t_R	3.2e-8	nan?	3.2e-11	8.4e-8
   power_breakdown: .../activity/activity.tcl:20: line not understood: set "::so::activity(core_clk)" {1.6e9}
   make: *** No rule to make target '.../empty/activity/activity.tcl', needed by '.../leakage_TT.tsv'.  Stop.
   Error: power_cells.tcl, 9 power_cells: no database at <scratch>/none.odb

The first is a copy of report.json with the combinational figure raised by 0.2%, the second and
third a copy of a table or activity file with one line spoiled, the fourth a sign-off folder
without its files and the fifth a database that does not exist.

How cells are sorted
--------------------

Groups follow the report. Clock is every cell that core_clk, port_clk and fabric_clk reach from
their ports through any cell but a flop or a macro (4,862 cells: tree buffers, clock gates, the
controllers' OR gates and functional gates, and the fabric clock multiplexer). Sequential is the
flops, macro the ten SRAMs with their adders, and combinational the rest, fill and tap cells
included at zero. The script checks these sets against the report's four groups, three kinds
and total within 0.1%, and the groups agree to the printed digit. The three tree buffers of scan_clk fall in the combinational group.

Units are the top-level instances of kogel_xbr, with the eight ports' units summed as
``g_port[*].u_...``. Synthesis flattens the design, so the logic cells without a hierarchical
name get a unit from their connections: the name of their output net where it is
hierarchical, else the unit that most of the cells they feed belong to (looking through
buffers), else that of the cells that feed them. Repair, hold and port buffers take the unit of
the cells they serve, and clock tree buffers the unit of their sinks, where that is exactly one
unit. Otherwise they stay at the top level. Logic that joins two units is therefore counted in
one of them, and there is no hierarchical netlist to check this against.

Classes are taken from cell names and the netlist. Clock buffers are the tree buffers
(``clkbuf_*``), the SRAM clock buffers and the tree's delay buffers. Flops are split by what
drives their clock pin, a domain root directly or a clock gate. Flop output inverters are
inverters whose input is a flop's QN. A hold buffer (``hold*``) is classed by every endpoint
reached from its output through buffers and logic: SRAM inputs, the SI pin of a chain head
(driven from a ``scan_in`` port through buffers), other SI pins, flop D pins and clock gate
enables, output ports, or more than one of these (mixed).

The hold margins that made these buffers are set in flow/hold_margins.tcl. Each repair session
raises the hold uncertainty at the SRAM clock pins (``clk``, ``wclk``) and at the chain heads'
clock pins by 12 ps and 20 ps over the 8 ps of the other pins. The tree stage (flow/cts.tcl)
then repairs hold with ``-hold_margin 10`` and the global route step (flow/route.tcl) with
``-hold_margin 8``. The release 1.1 ECO (flow/eco_apply.tcl) repaired with the same margins on
matching footprints.

Power by group and kind
-----------------------

.. list-table:: Power by group (mW)
   :header-rows: 1

   * - group
     - instances
     - internal
     - switching
     - leakage
     - macro adder
     - total
     - report
   * - clock
     - 4862
     - 7.369
     - 4.766
     - 0.304
     - 0.000
     - 12.439
     - 12.439
   * - sequential
     - 28637
     - 14.331
     - 1.544
     - 0.082
     - 0.000
     - 15.956
     - 15.956
   * - combinational
     - 275889
     - 6.377
     - 11.749
     - 0.085
     - 0.000
     - 18.211
     - 18.211
   * - macro
     - 10
     - 38.337
     - 0.204
     - 1.289
     - 17.000
     - 56.831
     - 56.831
   * - total
     - 309398
     - 66.414
     - 18.263
     - 1.760
     - 17.000
     - 103.437
     - 103.437

Logic power (power_mw less macro_power_mw): 46.606 mW. Workload window 2721.6 to 8353.8 ns.

Power by unit
-------------

The deadline queues and route lookups carry the macros. The input stages draw 24.072 mW, the
largest share of the logic, and the tree above the units' own branches 2.718 mW.

.. list-table:: Power by unit (mW)
   :header-rows: 1

   * - unit
     - instances
     - clock
     - sequential
     - combinational
     - macro
     - total
   * - g_port[*].u_deadline_queue
     - 5770
     - 0.463
     - 0.558
     - 1.295
     - 47.149
     - 49.464
   * - g_port[*].u_input_stage
     - 69069
     - 3.945
     - 7.923
     - 12.204
     - 0.000
     - 24.072
   * - u_route_lookup1
     - 619
     - 0.047
     - 0.098
     - 0.072
     - 4.864
     - 5.081
   * - u_route_lookup0
     - 639
     - 0.060
     - 0.101
     - 0.078
     - 4.818
     - 5.057
   * - g_port[*].u_rx_fifo
     - 5932
     - 0.950
     - 1.906
     - 0.476
     - 0.000
     - 3.332
   * - u_crossbar
     - 4503
     - 0.824
     - 0.984
     - 1.434
     - 0.000
     - 3.243
   * - g_port[*].u_tx_port
     - 4608
     - 1.050
     - 1.409
     - 0.588
     - 0.000
     - 3.046
   * - u_trace_pipe
     - 2332
     - 0.432
     - 0.683
     - 1.369
     - 0.000
     - 2.484
   * - g_port[*].u_rx_port
     - 1918
     - 0.636
     - 1.084
     - 0.314
     - 0.000
     - 2.034
   * - u_status_registers
     - 7660
     - 0.806
     - 0.642
     - 0.071
     - 0.000
     - 1.519
   * - g_port[*].u_output_arbiter
     - 2994
     - 0.124
     - 0.304
     - 0.171
     - 0.000
     - 0.600
   * - u_core_clock_controller
     - 52
     - 0.192
     - 0.006
     - 0.000
     - 0.000
     - 0.198
   * - u_port_clock_controller
     - 45
     - 0.157
     - 0.006
     - 0.000
     - 0.000
     - 0.163
   * - u_ahb_bridge
     - 282
     - 0.021
     - 0.082
     - 0.000
     - 0.000
     - 0.104
   * - u_ahb_slave
     - 458
     - 0.014
     - 0.022
     - 0.000
     - 0.000
     - 0.036
   * - u_barrier_control
     - 170
     - 0.000
     - 0.034
     - 0.000
     - 0.000
     - 0.034
   * - u_core_reset
     - 13
     - 0.000
     - 0.004
     - 0.000
     - 0.000
     - 0.004
   * - u_port_reset
     - 13
     - 0.000
     - 0.004
     - 0.000
     - 0.000
     - 0.004
   * - u_fabric_clock_mux
     - 3
     - 0.001
     - 0.000
     - 0.001
     - 0.000
     - 0.002
   * - u_fabric_reset
     - 13
     - 0.000
     - 0.001
     - 0.000
     - 0.000
     - 0.001
   * - top level: clock tree shared by units
     - 314
     - 2.718
     - 0.000
     - 0.000
     - 0.000
     - 2.718
   * - top level: buffers shared by units
     - 719
     - 0.000
     - 0.000
     - 0.136
     - 0.000
     - 0.136
   * - top level: spare cells
     - 1040
     - 0.000
     - 0.105
     - 0.001
     - 0.000
     - 0.105
   * - top level: fill, decap and tap cells
     - 200232
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
   * - total
     - 309398
     - 12.439
     - 15.956
     - 18.211
     - 56.831
     - 103.437

Power by cell class
-------------------

The flops draw 34.0% of the logic power, the clock buffers 25.8%, the other buffers 18.9% and
the logic 17.5%. Flop output inverters and hold buffers take 1.6% and 1.1%.

.. list-table:: Power by class family (mW)
   :header-rows: 1

   * - family
     - cells
     - total
     - % of logic
   * - clock buffers
     - 4410
     - 12.047
     - 25.8
   * - clock gates
     - 450
     - 0.380
     - 0.8
   * - clock controllers and fabric clock mux
     - 24
     - 0.028
     - 0.1
   * - flops
     - 28521
     - 15.840
     - 34.0
   * - flop output inverters
     - 12387
     - 0.726
     - 1.6
   * - hold buffers
     - 3202
     - 0.513
     - 1.1
   * - other buffers
     - 6317
     - 8.816
     - 18.9
   * - logic
     - 52805
     - 8.152
     - 17.5
   * - spare cells
     - 1040
     - 0.105
     - 0.2
   * - macros
     - 10
     - 56.831
     -
   * - physical cells
     - 200232
     - 0.000
     - 0.0

.. list-table:: Power by cell class (mW)
   :header-rows: 1

   * - class
     - cells
     - internal
     - switching
     - leakage
     - macro adder
     - total
     - % of logic
   * - clock buffers: tree buffers
     - 4284
     - 6.368
     - 4.252
     - 0.284
     - 0.000
     - 10.905
     - 23.4
   * - clock buffers: SRAM clock buffers
     - 18
     - 0.107
     - 0.177
     - 0.001
     - 0.000
     - 0.285
     - 0.6
   * - clock buffers: tree delay buffers
     - 108
     - 0.601
     - 0.252
     - 0.004
     - 0.000
     - 0.857
     - 1.8
   * - clock gates
     - 450
     - 0.285
     - 0.079
     - 0.015
     - 0.000
     - 0.380
     - 0.8
   * - clock controllers and fabric clock mux
     - 24
     - 0.021
     - 0.006
     - 0.000
     - 0.000
     - 0.028
     - 0.1
   * - flops: every cycle of core_clk
     - 1811
     - 1.949
     - 0.156
     - 0.005
     - 0.000
     - 2.110
     - 4.5
   * - flops: every cycle of port_clk
     - 774
     - 0.804
     - 0.070
     - 0.002
     - 0.000
     - 0.877
     - 1.9
   * - flops: every cycle of fabric_clk
     - 90
     - 0.023
     - 0.000
     - 0.000
     - 0.000
     - 0.023
     - 0.0
   * - flops: behind a clock gate
     - 25846
     - 11.439
     - 1.317
     - 0.075
     - 0.000
     - 12.831
     - 27.5
   * - flop output inverters
     - 12387
     - 0.085
     - 0.640
     - 0.001
     - 0.000
     - 0.726
     - 1.6
   * - hold buffers: SRAM inputs
     - 871
     - 0.076
     - 0.158
     - 0.000
     - 0.000
     - 0.234
     - 0.5
   * - hold buffers: scan chain heads
     - 18
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.0
   * - hold buffers: scan paths inside chains
     - 1375
     - 0.013
     - 0.015
     - 0.000
     - 0.000
     - 0.028
     - 0.1
   * - hold buffers: functional flop D pins
     - 861
     - 0.089
     - 0.153
     - 0.000
     - 0.000
     - 0.241
     - 0.5
   * - hold buffers: output ports
     - 1
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.0
   * - hold buffers: mixed
     - 76
     - 0.003
     - 0.006
     - 0.000
     - 0.000
     - 0.009
     - 0.0
   * - other buffers: repair (place*)
     - 4517
     - 0.980
     - 7.076
     - 0.007
     - 0.000
     - 8.063
     - 17.3
   * - other buffers: repair (split*, rebuffer*, wire*, max_cap*, load_slew*)
     - 64
     - 0.009
     - 0.013
     - 0.000
     - 0.000
     - 0.022
     - 0.0
   * - other buffers: port buffers and scan port inverters
     - 1671
     - 0.318
     - 0.406
     - 0.001
     - 0.000
     - 0.725
     - 1.6
   * - other buffers: synthesis and ECO buffers
     - 65
     - 0.001
     - 0.002
     - 0.003
     - 0.000
     - 0.006
     - 0.0
   * - logic
     - 52805
     - 4.800
     - 3.279
     - 0.073
     - 0.000
     - 8.152
     - 17.5
   * - spare cells
     - 1040
     - 0.104
     - 0.000
     - 0.001
     - 0.000
     - 0.105
     - 0.2
   * - macros
     - 10
     - 38.337
     - 0.204
     - 1.289
     - 17.000
     - 56.831
     -
   * - physical cells
     - 200232
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.0
   * - total
     - 309398
     - 66.414
     - 18.263
     - 1.760
     - 17.000
     - 103.437
     -

Most of the flops sit behind clock gates. The 18,880 behind gates that are on in under 5% of
cycles still draw 5.145 mW, with their D pins toggling 366.7 million times a second on average
against 9.8 million at QN. The 104 spare flops of release 1.1 have their clock pins on the tree
and draw 0.105 mW.

.. list-table:: Flops by clock pin
   :header-rows: 1

   * - clock pin
     - flops
     - CLK toggles (1e9/s)
     - D toggles, mean (1e6/s)
     - QN toggles, mean (1e6/s)
     - mW
   * - every cycle of core_clk
     - 1811
     - 1.5999 to 1.5999
     - 72.7
     - 72.7
     - 2.110
   * - every cycle of port_clk
     - 774
     - 1.5626 to 1.5626
     - 77.5
     - 77.5
     - 0.877
   * - every cycle of fabric_clk
     - 90
     - 0.3990 to 0.3990
     - 0.0
     - 0.0
     - 0.023
   * - behind a gate, on in 95% of cycles or more
     - 3286
     - 1.5557 to 1.5999
     - 324.0
     - 322.5
     - 5.552
   * - behind a gate, on in 50 to 95%
     - 512
     - 1.1763 to 1.1763
     - 347.1
     - 294.2
     - 0.678
   * - behind a gate, on in 5 to 50%
     - 3168
     - 0.2603 to 0.2606
     - 384.6
     - 64.0
     - 1.455
   * - behind a gate, on in under 5%
     - 18880
     - 0.0000 to 0.0490
     - 366.7
     - 9.8
     - 5.145
   * - spare flops
     - 104
     - 1.5999 to 1.5999
     - 0.0
     - 0.0
     - 0.105

core_clk toggles 1.59991e9, port_clk 1.56262e9 and fabric_clk 0.39896e9 times a second in the
window.

Of the 3,202 hold buffers, 3,060 were in the database after the clock tree stage. Those on scan
paths (chain heads and inside chains) draw 0.028 mW together, and those at SRAM inputs and flop
D pins 0.234 mW and 0.241 mW.

.. list-table:: Hold buffers by endpoint class and stage
   :header-rows: 1

   * - endpoints
     - buffers
     - at the clock tree stage
     - after it
     - mW
   * - SRAM inputs
     - 871
     - 811
     - 60
     - 0.234
   * - scan chain heads
     - 18
     - 17
     - 1
     - 0.000
   * - scan paths inside chains
     - 1375
     - 1326
     - 49
     - 0.028
   * - functional flop D pins
     - 861
     - 832
     - 29
     - 0.241
   * - output ports
     - 1
     - 1
     - 0
     - 0.000
   * - mixed
     - 76
     - 73
     - 3
     - 0.009
   * - total
     - 3202
     - 3060
     - 142
     - 0.513

The repair buffers named ``place*`` draw 8.063 mW, and 5.583 mW of the repair buffers serve the
input stages.

.. list-table:: Repair buffers by unit served
   :header-rows: 1

   * - unit
     - buffers
     - mW
   * - g_port[*].u_input_stage
     - 2094
     - 5.583
   * - u_crossbar
     - 558
     - 0.870
   * - u_trace_pipe
     - 432
     - 0.780
   * - g_port[*].u_deadline_queue
     - 501
     - 0.694
   * - top level: buffers shared by units
     - 704
     - 0.130
   * - u_route_lookup1
     - 70
     - 0.008
   * - g_port[*].u_output_arbiter
     - 27
     - 0.008
   * - u_route_lookup0
     - 7
     - 0.007
   * - g_port[*].u_rx_fifo
     - 39
     - 0.004
   * - u_status_registers
     - 90
     - 0.000
   * - g_port[*].u_rx_port
     - 5
     - 0.000
   * - u_ahb_bridge
     - 7
     - 0.000
   * - g_port[*].u_tx_port
     - 27
     - 0.000
   * - u_barrier_control
     - 13
     - 0.000
   * - u_core_clock_controller
     - 4
     - 0.000
   * - u_ahb_slave
     - 3
     - 0.000

Clock gates
-----------

The share of cycles in which a gate is off comes from the toggles of its GCLK output against its
CLK input in the workload's activity (note below the table). The input buffer entries are off
in 97.0% of cycles, the receive FIFO entries in 83.3% and the trace pipe in 26.5%. The head,
prefetch and sample gates are never off, and the route entry and route table gates never on.
The last two columns give the power of the gates with the tree below them, and of the flops
behind them.

.. list-table:: Clock gates: share of workload cycles off
   :header-rows: 1

   * - gates
     - count
     - flops behind
     - off, mean %
     - off, range %
     - off, by flops %
     - gates and tree below (mW)
     - flops behind (mW)
   * - ``g_port[*].u_input_stage.g_route_entry[*]``
     - 64
     - 1216
     - 100.0
     - 100.0 to 100.0
     - 100.0
     - 0.046
     - 0.229
   * - ``g_port[*].u_input_stage.u_head_clock_gate``
     - 8
     - 576
     - 0.0
     - 0.0 to 0.0
     - 0.0
     - 0.810
     - 1.142
   * - ``g_port[*].u_input_stage.u_input_buffer.g_entry[*]``
     - 256
     - 16896
     - 97.0
     - 96.9 to 97.0
     - 97.0
     - 1.163
     - 4.889
   * - ``g_port[*].u_input_stage.u_prefetch_clock_gate``
     - 8
     - 584
     - 0.0
     - 0.0 to 0.0
     - 0.0
     - 0.812
     - 0.969
   * - ``g_port[*].u_rx_fifo.g_entry[*]``
     - 48
     - 3168
     - 83.3
     - 83.3 to 83.3
     - 83.3
     - 0.758
     - 1.455
   * - ``g_port[*].u_rx_port.u_sample_clock_gate``
     - 8
     - 512
     - 0.0
     - 0.0 to 0.0
     - 0.0
     - 0.636
     - 1.007
   * - ``g_port[*].u_tx_port.u_tx_gate``
     - 8
     - 512
     - 0.4
     - 0.4 to 0.4
     - 0.4
     - 0.628
     - 0.839
   * - ``u_*_clock_controller.u_functional_gate``
     - 2
     - 0
     - 0.0
     - 0.0 to 0.0
     -
     - 0.005
     - 0.000
   * - ``u_crossbar.g_output[*].u_flit_gate``
     - 8
     - 552
     - 2.6
     - 2.5 to 2.6
     - 2.6
     - 0.795
     - 0.975
   * - ``u_route_lookup*.u_result_clock_gate``
     - 2
     - 38
     - 2.5
     - 2.5 to 2.5
     - 2.5
     - 0.050
     - 0.063
   * - ``u_route_lookup*.u_table_clock_gate``
     - 2
     - 128
     - 100.0
     - 100.0 to 100.0
     - 100.0
     - 0.003
     - 0.026
   * - ``u_status_registers.g_counter[*].u_counter_gate``
     - 36
     - 1152
     - 56.7
     - 2.5 to 100.0
     - 56.7
     - 0.708
     - 0.559
   * - ``u_trace_pipe.u_stage1_gate``
     - 1
     - 256
     - 26.5
     - 26.5 to 26.5
     - 26.5
     - 0.205
     - 0.341
   * - ``u_trace_pipe.u_stage2_gate``
     - 1
     - 256
     - 26.5
     - 26.5 to 26.5
     - 26.5
     - 0.227
     - 0.337

A gate is off in the share 1 - toggles(GCLK) / toggles(CLK) of its clock's cycles. The controllers'
functional gates clock whole domains and are given no flops here.

Leakage at SS
-------------

scripts/leakage_corner.tcl reads the database with the kit's Liberty of one corner, the flow's
files of every flavour and the two macro files, applies the workload's duty to every pin and
writes each instance's leakage. At TT it gives the table's leakage within 0.1% for the whole
block (the script checks this), and by class to the printed digit. The headers of the SS cell
libraries give 0.63 V and 100 C. The macro Liberty files have one operating point, 0.7 V and
25 C, so their 1,289.0 uW is the same at both corners and is an estimate. At SS the block leaks
4,682.5 uW, of which SLVT cells take 2,473.6 uW and the tree buffers 1,914.7 uW.

.. list-table:: Leakage by cell class (uW)
   :header-rows: 1

   * - class
     - cells
     - TT, sign-off table
     - TT, own script
     - SS, own script
   * - clock buffers: tree buffers
     - 4284
     - 283.7
     - 283.7
     - 1914.7
   * - clock buffers: SRAM clock buffers
     - 18
     - 0.7
     - 0.7
     - 4.4
   * - clock buffers: tree delay buffers
     - 108
     - 4.4
     - 4.4
     - 26.6
   * - clock gates
     - 450
     - 15.2
     - 15.2
     - 93.3
   * - clock controllers and fabric clock mux
     - 24
     - 0.2
     - 0.2
     - 1.3
   * - flops: every cycle of core_clk
     - 1811
     - 4.6
     - 4.6
     - 42.0
   * - flops: every cycle of port_clk
     - 774
     - 2.0
     - 2.0
     - 18.4
   * - flops: every cycle of fabric_clk
     - 90
     - 0.2
     - 0.2
     - 1.9
   * - flops: behind a clock gate
     - 25846
     - 74.5
     - 74.5
     - 700.4
   * - flop output inverters
     - 12387
     - 1.0
     - 1.0
     - 9.5
   * - hold buffers: SRAM inputs
     - 871
     - 0.0
     - 0.0
     - 0.3
   * - hold buffers: scan chain heads
     - 18
     - 0.0
     - 0.0
     - 0.0
   * - hold buffers: scan paths inside chains
     - 1375
     - 0.0
     - 0.0
     - 0.4
   * - hold buffers: functional flop D pins
     - 861
     - 0.0
     - 0.0
     - 0.2
   * - hold buffers: output ports
     - 1
     - 0.0
     - 0.0
     - 0.0
   * - hold buffers: mixed
     - 76
     - 0.0
     - 0.0
     - 0.0
   * - other buffers: repair (place*)
     - 4517
     - 6.5
     - 6.5
     - 65.5
   * - other buffers: repair (split*, rebuffer*, wire*, max_cap*, load_slew*)
     - 64
     - 0.1
     - 0.1
     - 1.3
   * - other buffers: port buffers and scan port inverters
     - 1671
     - 1.2
     - 1.2
     - 11.9
   * - other buffers: synthesis and ECO buffers
     - 65
     - 3.0
     - 3.0
     - 18.5
   * - logic
     - 52805
     - 72.6
     - 72.6
     - 475.4
   * - spare cells
     - 1040
     - 0.9
     - 0.9
     - 7.4
   * - macros
     - 10
     - 1289.0
     - 1289.0
     - 1289.0
   * - physical cells
     - 200232
     - 0.0
     - 0.0
     - 0.0
   * - total
     - 309398
     - 1760.0
     - 1760.0
     - 4682.5

The 15 TT cell libraries are at 0.7 V and 25.0 C, and the macro libraries at 0.7 V and 25.0 C.

The 15 SS cell libraries are at 0.63 V and 100.0 C, and the macro libraries at 0.7 V and 25.0 C.

.. list-table:: Leakage by flavour (uW)
   :header-rows: 1

   * - flavour
     - cells
     - TT, sign-off table
     - TT, own script
     - SS, own script
   * - LVT
     - 37419
     - 91.0
     - 91.0
     - 856.8
   * - RVT
     - 60272
     - 4.5
     - 4.5
     - 63.0
   * - SLVT
     - 11465
     - 375.5
     - 375.5
     - 2473.6
   * - macro
     - 10
     - 1289.0
     - 1289.0
     - 1289.0

Measures for release 2.0
------------------------

The goal asks for 4.6 mW less logic power at full load, where flits move in about 98% of core
cycles, so the measures below act on what switches every cycle. Each saving was predicted from
the tables above before the measure was tried, at TT in the workload window. The measured savings
are the flow's own power report on the release 2.0 databases against release 1.0's at the same
stage (run records Release 2.0 to global route and Release 2.0 clock tree trials).

.. list-table::
   :header-rows: 1
   :widths: 22 44 10 10 14

   * - measure
     - what it acts on (this record)
     - predicted (mW)
     - measured (mW)
     - where
   * - one-hot read select of the input buffer, entries stored inverted
     - the read address's select distribution (819 buffers and inverters, 3.3 mW) and the first
       mux level it drives (4.8 mW); bit 0 of the binary address fans out to about 1,056 select
       pins a port and toggles on every read, where a one-hot select moves two lines; 256 more
       flops on every cycle cost about 0.3 mW
     - 4.0
     - 7.3 at global route
     - RTL, release_2_0/power/10-input-buffer-one-hot-select.patch
   * - carry gate for the event counters' upper bits
     - 416 counter flops clocked on 97.5% of cycles whose outputs toggle less than 0.02 times a
       cycle (0.40 mW); bits 31:4 are then clocked once in 16 counts
     - 0.35
     - 0.38 at global route
     - RTL, release_2_0/power/11-counter-carry-gate.patch
   * - tree clusters of 20 sinks within 60 um
     - 876 leaf buffers on every-cycle trees, 7.0 mW; the ungated core tree's leaves halve
     - 1.3
     - 1.35 at the tree stage, not taken: core skew rose by 7 ps
     - flow, tried by CTS_SETTINGS in flow/r2/cts.tcl
   * - total taken
     - against 4.6 mW needed
     - 4.35
     - 7.8 (46.6 to 38.8)
     -

Other items in the tables were weighed and left out. Hold buffers on scan paths draw 0.028 mW, so
their removal saves area and not power. Leakage is 1.76 mW at TT, and a flavour swap is judged on
leakage at SS and not counted toward the goal. The input buffer's flops draw 4.9 mW while their
gates are off 97% of the time, because each of their D pins follows the write bus while the
clock is parked low and the master latch is open. A gate that parks the clock high would remove
most of that, but it needs the write enable half a cycle early, and the enable path to the entry
clock gates takes about 890 ps of the 1,250 ps cycle at SS in release 1.2. A larger leaf on the
small gated nets halves their buffers but raised core skew above release 1.2's in the trials.

What was not read or left out
-----------------------------

Dynamic power was not computed again. Internal and switching power are sign-off's per instance,
and a change of class or unit moves sign-off's figure with the cell. The activity file gives
rates a second and no window. We took its rates as the window's, as sign-off's power is. The
macro figures rest on abstract SRAM models and are estimates, and the adders are the
configuration's. The unit of logic without a hierarchical name comes from its connections and
was not checked against the RTL's hierarchy. The FF corner was not run, and leakage was read
with the workload's duty only. Releases 1.0 and 1.1 were not broken down. Each hold buffer's
stage is known only as before or after the clock tree stage of release 1.0.
