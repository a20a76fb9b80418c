Release 2.0 power patches
=========================

Two RTL patches in release_2_0/power change how the input buffer is read and how the event
counters are clocked. They apply after the release 2.0 revision patch, keep release 1.2's function,
and leave every port's behaviour unchanged cycle for cycle. Their reasons come from run record
Release 1.2 power breakdown, measured on the release 1.2 layout at TT over the workload window.
No layout has been built with them, so every saving in this record is predicted, not measured.

Input buffer read (patch 10)
----------------------------

In release 1.2 each input stage reads its 32-entry, 66-bit buffer as ``entry[read_address]`` with a
binary 5-bit address that steps on almost every cycle. Bit 0 toggles on every read and fans out to
about 1,056 mux select pins a port. On the layout the address distribution (819 repair buffers and
inverters) draws 3.3 mW, and the first mux level that it drives (about 24,700 cells, OA211 and NAND
trees) 4.8 mW.

release_2_0/power/10-input-buffer-one-hot-select.patch replaces ``buffer_read_address`` with a
32-bit one-hot register ``buffer_read_select``. It resets to entry 0 and rotates by one on
``decode_step && decode_consume``, the condition that stepped the address. ``input_buffer`` reads
an AND-OR over the entries, so a read step moves two select lines. The binary read address had no
other load and is gone.

The entries now hold inverted data. The kit's flops have only a QN output. The mux tree put an
inverter on 989 of the 2,112 stored bits of a port, and an AND-OR on true data put one on every
bit in a first synthesis. Storing ``~write_data`` and reading ``~entry`` lets the AND-OR take QN
directly, and no inverter is left on a flop output.

The write side keeps its binary address. It drives only the 32 entry clock gate enables through a
51-cell decode, and a one-hot write pointer would add 27 flops a port clocked on every write,
which is 97% of cycles. The clock gates stay as they were, one ``clock_gate`` per entry.

Counter carry gate (patch 11)
-----------------------------

Each event counter of ``u_status_registers`` is clocked through one gate, enabled by its
registered event. The sixteen flit counters count on 97.5% of workload cycles, so all 32 flops of
each are clocked nearly every cycle while the upper bits hardly change. On the layout 416 of those
flops draw 0.40 mW, and their outputs toggle less than 0.02 times a cycle.

release_2_0/power/11-counter-carry-gate.patch splits every counter into ``count_low`` (bits 3:0)
and ``count_high`` (bits 31:4). The low part keeps ``u_counter_gate``. The high part gets its own
``u_carry_gate``, enabled by the registered event with ``count_low`` all ones, or by reset, so it
is clocked once in 16 counts. The read value is ``{count_high, count_low}``, both parts clear on
reset as the whole counter did, and no register that drives a port is held.

Cell counts
-----------

Both patches were synthesized on scratch copies with the steps of flow/synth.tcl: read_slang,
generic synthesis, dfflibmap and ABC with the flow's delay script, cell exclusions and 1,250 ps
target, at the SS libraries. One ``input_stage`` was the top, with ``input_buffer`` kept as a module
so that its cells could be counted (the flow flattens it). The read cone is every cell between the
entry flops or the read select port and ``read_data``, found by a walk of the netlist.

.. list-table:: One input stage (Yosys 0.69)
   :header-rows: 1

   * - cells
     - release 2.0 function
     - one-hot, true data (not kept)
     - patch 10
   * - read cone
     - 4,217
     - 3,590
     - 1,478
   * - of which inverters on a flop output
     - 989
     - 2,112
     - 0
   * - read pointer flops
     - 5
     - 32
     - 32
   * - input stage, with its 32 entry gates
     - 7,783
     - 7,300
     - 5,273

The AND-OR survives as such. Patch 10's read cone is 660 AO22, 396 AO221, 198 OR4 and 224
buffers, with no mux or OA211 cell, where release 2.0 before it has 1,006 NAND2, 994 INV, 989
OA211 and 413 OA21 among its cells. The write side grows from 51 to 117 cells, the extra 66
being the inverters on the write data.

.. list-table:: Status registers (Yosys 0.69)
   :header-rows: 1

   * - cells
     - after patch 10
     - after patch 11
   * - clock gates
     - 36
     - 72
   * - flops
     - 1,232
     - 1,232
   * - other cells
     - 6,134
     - 6,002
   * - total
     - 7,402
     - 7,306

Bench and mutants
-----------------

The sources were built as ``make r2-source`` builds them, into a scratch folder, and compared
with the hand-patched copies (equal). The locked bench ran every entry of the release 2.0 design
file and the capture bench with ``+seed=1``, with a design file that names the scratch copy::

    make -f mk/r2_source.mk r2-source R2_DIR=<scratch>
    make -f mk/bench.mk bench DESIGN_JSON=<scratch design file> BENCH_DIR=<scratch>/bench \
        BENCH_JOBS=4

All 13 runs passed before and after each patch. The run logs are equal line for line, apart
from Verilator's closing lines and the source paths.

.. list-table:: Bench figures
   :header-rows: 1

   * - figure
     - release 2.0 function
     - patch 10
     - patches 10 and 11
   * - ``throughput_pct``
     - 100.000
     - 100.000
     - 100.000
   * - ``header_latency_cycles`` (latency run)
     - 19
     - 19
     - 19
   * - worst header latency in the workload run (port cycles)
     - 19
     - 19
     - 19
   * - ``trace_latency_cycles``
     - 2
     - 2
     - 2
   * - workload window (ns)
     - 2,721.6 to 8,353.8
     - 2,721.6 to 8,353.8
     - 2,721.6 to 8,353.8

Sign-off ran design, bench, coverage and the mutant draw after each patch. Its configuration was
a copy of signoff/kogel_xbr_r2.toml in which only the design file and the source paths name the
scratch copy::

    signoff run <copy of kogel_xbr_r2.toml> --only design,bench,coverage,mutants \
        --out build/signoff/r2_power_patches -j 4

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 463 s
           note: all: 93.3% by the design's own bench alone, which is what binds at a release
           note: control: 95.0% by the design's own bench alone, which is what binds at a release
   PASS  mutants      2 of 2 items passed, 478 s
           note: all: 90.0% by the design's own bench alone, which is what binds at a release
           note: control: 100.0% by the design's own bench alone, which is what binds at a release

.. list-table:: Sign-off on the RTL
   :header-rows: 1

   * - check
     - patch 10
     - patches 10 and 11
   * - design, bench
     - 14 of 14, 18 of 18
     - 14 of 14, 18 of 18
   * - coverage, lines and branches
     - 99.6%, 99.0%
     - 99.6%, 99.0%
   * - mutants, all, both benches
     - 29 of 30
     - 28 of 30
   * - mutants, all, main bench
     - 28 of 30
     - 27 of 30
   * - mutants, control, main bench
     - 19 of 20
     - 20 of 20

After patch 10 the counts are release 1.2's, and so are the survivors: 25 (26 in release 1.2's
draw, bit 2 of the reset value of ``bundle_output`` inverted, input 3), 108 (``bundle_open`` read
as 0 in the decode of ``item_class``, input 0) and, for the main bench alone, 15 (``burst_two_n``
of the port controller stuck at 1), which only the capture bench catches. Kogel-XBR
verification, section Surviving mutants, covers all three. The one drawn mutant inside the
patch, an entry flop of ``u_input_buffer`` stuck at 0, was caught by the latency run.

Patch 11 adds new expressions, so the draw moves. Four of its mutants fall in the new counter
logic, and three are caught: the enable of ``g_counter[18].u_carry_gate`` stuck at 0, that of
``g_counter[23].u_carry_gate`` stuck at 1, and bit 0 of the ``count_high`` increment of
``g_counter[7]`` inverted. The fourth survives:

.. code-block:: text

   survivor 4 (all): status_registers.sv:105: u_status_registers.counter_event_q[34] stuck at 1
   in 'counter_event_q[index] & (&count_low)', in the logic of
   u_status_registers.g_counter[34].u_carry_gate.enable

Counter 34 counts invalid table entries on route lookup copy 0. With the event dropped from its
carry enable, the upper bits step on every cycle in which the low bits are all ones. No bench run
makes 15 such events, so the low bits never get there. The bench is locked and no test can be
added, so the survivor stays listed here. Survivor 26 is 25 of the first draw. Survivor 108 was
not drawn this time, so the full control score of the second draw does not mean that it is caught.

The own check ``make check-counters`` catches it. Its harness runs ``status_registers`` alone,
drives every counter with random gaps, holds each one idle with its low bits all ones, and reads
every counter back against its own count across core resets (Kogel-XBR verification, section
Release 2.0). It passed on the release 2.0 sources with three seeds, and on a copy with this
mutant applied by hand every seed failed, with every printed error on counter 34, the first with
seed 1 being ``counter 34 reads 00000222, expected 00000012``.

Predicted savings
-----------------

We predicted the savings with OpenSTA 3.1.0 on the scratch netlists at the TT libraries, 0.7 V
and 800 MHz, with stated toggle rates on the flops and no wires. For the input stage, 0.975 read
steps a cycle, each entry written once in 32 steps with random data, address bit k toggling
0.975/2^k a cycle, and each one-hot bit 2 x 0.975/32. For the status registers, the 16 flit
counters count on 97.5% of cycles with bit k toggling 0.975/2^k, and the other 20 counters are
idle. Reset and scan enable are held.

.. list-table:: Netlist power at TT, no wires (uW)
   :header-rows: 1

   * - group
     - before
     - after
   * - read cone, one input stage
     - 1,560.0
     - 126.6
   * - read pointer flops, one input stage
     - 7.9
     - 39.2
   * - counter clock gates (36, then 72)
     - 117.1
     - 56.3
   * - counter flops (1,152)
     - 515.6
     - 166.3
   * - event flops, enable and count logic
     - 113.6
     - 112.2

Patch 10. The model removes 92% of the read cone's power. Applied to the 8.1 mW that the layout
draws in the address distribution and first mux level, less 0.25 mW for the 216 added pointer
flops, this predicts 7.2 mW at TT in the workload window. Taken at netlist level over eight ports
the same figures give 11.2 mW, but the model's read cone is close to the layout's whole
combinational power of the input stages (12.2 mW), so we take the scaled figure. The 66
inverters on each port's write data add a few uW a port of internal power. The pointer's
next-state logic is left out of the prediction, because the model has the step enable toggling
1.3 times a cycle, where the workload's enable is high in 97.5% of cycles and toggles about 0.05
times a cycle. Run record Release 1.2 power breakdown, in
its section Measures for release 2.0, predicts 4.0 mW for this measure.

Patch 11. The counter groups fall from 746 uW to 335 uW. The 36 new gates add their clock pins
(2.27 fF each) to the tree, about 32 uW, which the model leaves out. This predicts 0.38 mW at TT in
the workload window, against 0.35 mW in the breakdown record.

What was not run
----------------

No layout was built, so neither patch has a measured saving, a timing figure or a clock tree
result. Gate-level simulation, equivalence and the full flow's synthesis of the block were not
run. The one-hot read path was not timed. No proof was run that the ports are equal cycle for
cycle. That rests on the passing runs and on their equal logs. The predictions rest on the
stated toggle rates and leave out wires, repair buffers and the clock tree. The mutant draw ran
on scratch copies through a copy of the configuration, not on the release 2.0 source folder.
