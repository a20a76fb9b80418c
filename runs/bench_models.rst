Bench and models at the release commit
======================================

The testbench's wall and simulated times and the Murphi models' state counts had been quoted
from runs that kept no record. This run gives them one. It ran in a clean clone at commit
5650e1a (RTL of commit a80ded4, testbenches unchanged since commit 266a5e8), on a machine with
15 cores, while the release build ran beside it at 8 threads::

    make model MODEL_THREADS=4
    make bench

Models
------

``make model`` built both verifiers with Rumur v2025.02.02-1 and ran each at 4 threads. Both
passed with no error. The times include the machine's load from the build beside them.

.. list-table::
   :header-rows: 1

   * - model
     - states
     - wall time
   * - ``barrier_protocol`` (message model)
     - 1,545,192
     - 92 s
   * - ``queue_pipeline`` (pipeline model)
     - 7,673,767
     - 223 s

The whole target took 5 min 37 s, building the verifiers included.

Bench
-----

``make bench`` built both benches with Verilator 5.046 and ran the twelve runs and the capture
run, three at a time. All thirteen passed. It took 2 min 28 s, most of it compiling.

.. list-table::
   :header-rows: 1

   * - run
     - simulated time
     - Verilator's wall time
     - figures
   * - ``test=workload``
     - 9,806.4 ns
     - 0.477 s
     - throughput 100.000%
   * - ``test=latency``
     - 6,346.8 ns
     - 0.245 s
     - worst header latency 19 port cycles over 272 bundles, trace bus 2 core cycles
   * - ``test=classes``
     - 10,207.6 ns
     - 0.430 s
     -
   * - ``test=barrier``
     - 22,647.3 ns
     - 0.912 s
     -
   * - ``test=overrun``
     - 10,939.6 ns
     - 0.452 s
     -
   * - ``test=table``
     - 12,804.8 ns
     - 0.382 s
     -
   * - ``test=reset_core``
     - 22,697.4 ns
     - 0.749 s
     -
   * - ``test=reset_port``
     - 17,277.3 ns
     - 0.662 s
     -
   * - ``test=reset_fabric``
     - 14,283.9 ns
     - 0.680 s
     -
   * - ``test=reset_all``
     - 15,993.7 ns
     - 0.380 s
     -
   * - ``test=abort``
     - 10,373.0 ns
     - 0.404 s
     -
   * - ``test=mixed,seed=3``
     - 8,288.7 ns
     - 0.325 s
     -
   * - capture, ``seed=1``
     - 1,049.7 ns
     - 0.029 s
     - 6 captures

Simulated times are each run's last line ("0 errors at ..."), wall times Verilator's own
report. The twelve runs together simulated 161.7 us in 6.1 s.

Not run or not measured
-----------------------

The bench reports only the worst header latency of a run. The latency of a lone header, with no
other header at its table copy, is not printed by any run, and this run gives no figure for it.
Coverage and mutants were not run here; they are sign-off's and run in ``make signoff``.
