Release 2.0 flavour swap, tried on the release 1.2 layout
=========================================================

Release 2.0 ends its ECO stage with flow/r2/swap.tcl (``ECO_AFTER`` in mk/r2.mk), which turns
LVT and SLVT cells with slack to spare into RVT on the routed database. The three flavours share
every footprint, so no wire moves. The clock cells (every cell that core_clk, port_clk,
fabric_clk and scan_clk pass through before a flop or macro: tree and SRAM clock buffers, clock
gates, controller cells and the fabric clock multiplexer) and the spares keep their flavour. The
stage is judged on leakage at SS and does not count toward the power goal, which is read at TT.

No 2.0 database was routed yet, so the stage ran once on a copy of release 1.2's routed database
(build/eco2/flow/5_eco.odb of the release 1.2 build, with its eco.spef), at 8 threads:

.. code-block:: text

   before swap  slow  setup WNS     70.3 ps  hold WNS     19.7 ps
   before swap  fast  setup WNS    365.3 ps  hold WNS      2.7 ps
   swap: 4867 clock cells keep their flavour
   swap: 42141 LVT and SLVT cells with 60.0 ps of setup and 15.0 ps of hold to spare
   after swap   slow  setup WNS     63.6 ps  hold WNS     31.7 ps
   after swap   fast  setup WNS    365.3 ps  hold WNS      3.9 ps
   swap: 34814 cells to RVT, 7327 kept; leakage at SS 4775.3 uW before, 3939.0 uW after

Candidates are taken in order of falling slack in batches of up to 4,000. A batch that leaves
worst setup at SS under 40 ps (or the start's) or worst hold at FF under 5 ps (or the start's)
goes back and is tried in halves; a failure at 64 cells ends the swap. Two earlier trials that
bisected down to single cells spent most of their time in the last few thousand candidates and
were stopped. The trial took 18 minutes, 4 of them to read the candidates' slacks.

Leakage at SS falls by 836 uW (17.5%) by the tool's power report at the SS corner. Worst setup
falls by 6.7 ps and FF hold rises by 1.2 ps, because slower data cells delay the short paths.
Not checked: the own leakage script on the swapped database, sign-off on it, and the swap on a
release 2.0 database, which comes with the first full 2.0 run.
