Scan enable reach on the closure run's layout
=============================================

Sign-off holds ``scan_en`` constant in every mode, so nothing timed its fall against the first
capture pulse. Each controller synchronizes ``scan_en`` into its raw functional clock in two
flops, and its burst gate passes the first pulse on the third edge after the first flop takes
the fall. Every register and clock gate of that domain must see the fall before this pulse,
or it captures with the scan enable still high.

``make check-scan-enable`` runs ``scripts/scan_enable_reach.tcl`` once per corner, on the
routed database and that corner's SPEF from the views. The script sets up capture with
``scan_en`` free, ``test_mode`` high and the controllers' scan gates disabled, launches
``scan_en`` at each fast clock's ideal edge, and drops paths between clocks. For each domain
it takes the earliest arrival of ``scan_en`` at the synchronizer's first flop, the late clock
arrival there and the flop's hold window, and counts the capture edge three periods after that.
Each endpoint's margin is its one-cycle setup slack from ``scan_en``, plus two periods, less
that reference. Endpoints on ``scan_clk`` are counted and left to the tester. Any endpoint
without a clock, a missing synchronizer or a domain with no endpoints fails the check.

We ran it with ``FLOW_BUILD`` set to the closure run's build/flow, at three threads, about
70 s per corner. Both corners pass:

.. list-table::
   :header-rows: 1

   * - Corner
     - Domain
     - Endpoints
     - Synchronizer (scan_en, clock, hold window)
     - Worst margin
     - At
   * - SS
     - core
     - 23,850
     - 375.0, 378.7, 14.2 ps
     - 2,802.9 ps
     - ``g_port[0].u_deadline_queue.boundary_q[6]`` SE
   * - SS
     - port
     - 5,029
     - 516.0, 304.4, 12.6 ps
     - 3,033.1 ps
     - ``g_port[0].u_tx_port.boundary_q[1]`` SE
   * - FF
     - core
     - 23,850
     - 197.3, 248.8, 1.5 ps
     - 3,135.8 ps
     - ``g_port[7].u_input_stage.u_input_buffer.g_entry[20].entry_data[24]`` SE
   * - FF
     - port
     - 5,029
     - 273.1, 201.2, 1.7 ps
     - 3,301.2 ps
     - ``g_port[0].u_tx_port.boundary_q[1]`` SE

At both corners 88 endpoints are on ``scan_clk`` and none is without a clock. The latest
arrival of ``scan_en`` is 1,156.5 ps at SS, so the fall would still arrive in time with a
burst that started on the first edge after the synchronizer.

To see the check fail, we scaled every resistance of net ``net12268``, which feeds the scan
enables of the deadline queue and transmit port of port 0, by 10,000 in a copy of the SS SPEF
and ran the same target on it::

    core_clk: 23850 endpoints, worst margin -70629.8 ps at g_port[0].u_deadline_queue.boundary_q[6]$_DFFE_PP_/SE (scan_en arrives at 57730.2 ps)
    FAIL scan enable reach, slow corner: 24 misses
    FAIL check-scan-enable: slow

The check does not cover the rise of ``scan_en`` after a capture, which the flow times against
``scan_clk``, nor a synchronizer that resolves late, which only delays the burst and adds
margin. It was not part of the closure run's ``make signoff``, which predates it.
