=========================
Kogel-XBR verification
=========================

The testbench and its reference model were written from Kogel-XBR interface,
and the RTL is checked against them on every landing and again on both
netlists in sign-off. The barrier protocol and the receive FIFO's pointer
code, where a simulation is least likely to hit a fault, are also checked by
Murphi models and SBY proofs. Short simulations of our own cover the clock
controllers, reset and scan. Every figure below names the run that made it.

Testbench
=========

The self-checking testbench (``tb/kogel_xbr_tb.sv``) was written from the
specification, with the reference model ``model/kogel_xbr_model.sv`` as its
scoreboard. It drives every clock at its specified period and has twelve
runs. Every run checks the order of bundles per input, output and class, the
exact header rewrite, unchanged payloads, whole bundles at every output, the
side of every barrier on which each bundle leaves, and at each quiet point
every counter against the model.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - What it adds
   * - ``workload``
     - Every input offered a flit every port cycle for over 4,000 port cycles
       in a fixed permutation. Prints the throughput and gives the activity
       for power.
   * - ``latency``
     - Lone bundles through every input, output and class. Prints the worst
       header latency and the trace bus latency.
   * - ``classes``
     - Class priority and round robin within a class under contention.
   * - ``barrier``
     - Epochs with skewed arrivals, an input outside the mask streaming
       through the release, the mask cleared and set during a barrier.
   * - ``overrun``
     - Six-way collisions at legal load with no loss, seven-way collisions
       with whole bundles dropped and counted, an overrun just ahead of a
       barrier.
   * - ``table``
     - Parity errors, invalid entries, table writes while four inputs of one
       copy send headers in one cycle, reads of both copies, error responses.
   * - ``reset_core``, ``reset_port``, ``reset_fabric``
     - Each reset alone, at its minimum length, swept over the cycles of a
       transfer between clocks, with an access or flit in the first cycle
       after it ends. ``reset_port`` also releases the port reset six times in
       step with ``port_clk``, at chosen phases of ``core_clk``, and checks
       that exactly the headers from the edge that the specification gives
       are accepted. ``reset_fabric`` also runs the AHB slave in capture mode
       on ``scan_clk``.
   * - ``reset_all``
     - All resets together from a random start at minimum length, and nested
       core and port resets.
   * - ``abort``
     - Idle cycles and port resets in mid-bundle, with later bundles to the
       same output.
   * - ``mixed``
     - Random traffic with barrier rounds under two masks.

A second, small testbench (``tb/kogel_xbr_capture_tb.sv``) runs the test
procedure of Kogel-XBR integration notes, section Test, on the whole top. It
routes one bundle, enters test mode and makes six captures with bursts of one
and two pulses. The scan chains that load each controller's burst length
register are stitched only in the layout, so a module bound into that register
(``tb/burst_length_load.sv``) forces its D pin across one shift edge instead,
and counts the controller's output pulses while ``scan_en`` is low. At the pins
a burst of two moves the captured word to ``trace_out_data`` and lets a port
reset pin lowered before the last shift pulse clear ``tx_data``, while a burst
of one leaves both as they were after the shift. Sign-off runs this bench for
coverage and mutants as an extra bench (``capture``), on the RTL only, because
of the forced pin.

Results of ``signoff run --only bench,coverage,mutants`` with the testbenches
of commit 266a5e8 on the frozen RTL (a80ded4):

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
     - Limit
   * - runs passing
     - 12 of 12, and the capture run
     - all
   * - throughput
     - 100.000%
     - at least 100%
   * - header latency
     - 19 port cycles
     - at most 20
   * - trace bus latency
     - 2 core cycles
     - exactly 2
   * - line coverage
     - 99.6%
     - 90%
   * - branch coverage
     - 99.0%
     - 90%
   * - mutants caught, all modules
     - 29 of 30 (28 by the main testbench alone)
     - 26
   * - mutants caught, control logic
     - 19 of 20
     - 14

Run alone at commit 5650e1a (run record Bench and models at the release
commit), the twelve runs simulated 161.7 µs in 6.1 s of Verilator's wall time
together, and the capture run 1.05 µs. Before the changes of section Surviving
mutants the same draw caught 27 of 30 and 19 of 20.

The header latency of 19 port cycles comes from runs in which four headers
reach one table copy in the same core cycle, so the last one waits three
cycles for its lookup. No run prints the latency of a lone header.

Sign-off also runs the twelve runs on the synthesized and on the routed
netlist, each from three random starts and from all ones (24 items). It proves
the routed netlist equivalent to the synthesized one with ``scan_en`` at 0 and
compares it with the RTL register by register. Two compare points, the
burst-length registers of the two clock controllers, rest on 20,000 random
cycles rather than a proof, because only the scan chain loads them.

The closure run ran all of these with the RTL of
a80ded4 and the testbenches above, and passed them, the gate-level runs of the
extended ``reset_port`` included. The bench figures that it wrote to
runs/signoff.csv (throughput 100%, header latency 19 port cycles, trace bus
latency 2 core cycles) are those of the table.

``make bench`` runs the bench as sign-off does. It takes the runs from the
design file (``DESIGN_JSON``, design.json by default) and passes each entry's
plusargs as written, with ``+period_ns`` of the first clock last, so the run
``+test=mixed,barrier_status,revision +seed=3`` runs all three tests. The
design files of releases 1.1, 1.2 and 2.0 name the source copies that ``make
eco-source``, ``make eco2-source`` and ``make r2-source`` build, and those
paths follow ``ECO_DIR``, ``ECO2_DIR`` and ``R2_DIR``. ``BENCH_RUNS`` can replace the runs with entries
of plusargs without their plus signs, joined by commas (``test=mixed,seed=3``).
An entry that sets a plusarg twice or holds a bare word is refused before
anything is built, because the bench would run only the first test of
``test=mixed,test=barrier_status`` and still pass.

Release 1.1
-----------

Release 1.1 changes what ``BARRIER_STATUS[15:8]`` reads (Kogel-XBR interface,
section Barrier status). Its RTL, bench and model changes are patches in eco/
that ``make eco-source`` applies to a copy in build/eco/src, so the frozen
files above stay as released. The bench gains one test and one check:

* ``barrier_status`` runs after ``mixed`` in the same run (``+test=mixed,barrier_status``),
  because sign-off allows twelve runs and the bench has them. It reads the
  register at the first access after four core resets taken while barriers
  leave, at 48 points swept in 0.3 ns steps across the end of a port reset,
  through 48 barrier rounds while the barriers leave, and inside a long port
  reset with a core reset in it. Each read is held to the table of the
  interface's section Barrier status, keyed by the release count that the
  read returns, and every output's bit must be seen set at least once. The
  model records the time of each barrier flit for this. On the release 1.0
  RTL the test fails (``BARRIER_STATUS reads 0000ff00, expected no output
  owing a barrier`` at the end of a port reset) and on the patched RTL it
  passes (run record Barrier status ECO).
* ``reset_fabric`` fills the scan chains with ones and then with zeros before
  its capture-mode stretch, and checks at ``tx_data`` that a stitched netlist
  gives bursts of two and of one pulse, while the RTL and the synthesized
  netlist, which have no chains, give equal bursts.

Mutant 15 (the port controller's ``burst_two_n`` stuck at 1) still survives
the main bench. The burst length register is loaded only by the scan chains,
which exist in the routed netlist alone, while the mutant draw runs on the
RTL. There its value is the simulator's start value, and the mutant, which
forces one pulse, looks at every pin like the unchanged RTL started from zero.
A test that demanded two pulses would fail the RTL's own run, and one that
accepts either cannot catch the mutant. The capture bench still catches it,
and the scan shift simulation checks the capture burst through the chains on
the ECO netlist.

The test does not show release 1.0 reading 0xFF after a core reset. At the
specified clocks that window closes before the first read is answered, in
each of more than 100 core resets tried. Release 1.0's fault shows after a port reset, for about
3 ns, and that is the case the test fails on. A bit that clears a little early
would not be caught, because no barrier waits longer than about 20 ns while a
read takes about 35 ns.

Release 1.2
-----------

Release 1.2 adds ``REVISION`` at 0x00C (Kogel-XBR interface, section
Registers). Its bench and model changes are a patch in eco/release_1_2 on top
of release 1.1's. The model reads every register word without state through
one function, which gives 0x0000_0102 at 0x00C and 0 at unmapped words, and a
write changes neither. The ``table`` test, which used to demand 0 at 0x00C,
now takes the model's value there.

The new test ``revision`` runs after ``barrier_status`` in the last run
(``+test=mixed,barrier_status,revision +seed=3``), because sign-off allows
twelve runs. Every read must answer OKAY with the model's value. It reads
``REVISION``:

* as the first access after three core resets at different phases, the last
  one with traffic running, with the other registers read after it at their
  reset values;
* as the first access after eight fabric resets swept across a ``REVISION``
  read in flight, with traffic running;
* in pipelined pairs, in both orders, with ``CTRL``, ``BARRIER_MASK``,
  ``BARRIER_STATUS``, a counter, 0x010 and itself, and alone, where it must
  take the wait states of a ``CTRL`` read within one cycle of clock-phase
  drift;
* during full-rate traffic on all eight ports with three barrier rounds, in
  pairs with the counters, whose reads must never fall or pass the flits
  sent;
* after writes of 0xFFFF_FFFF, 0, 0x201 and 0x5A5A_A5A5, which must answer
  OKAY and change neither ``REVISION`` nor ``CTRL``, ``BARRIER_MASK`` and
  0x010.

On the release 1.1 RTL the test fails, alone and in the last run
(``BENCH FAIL revision: 133 errors, first: quiet: REVISION reads 00000000,
expected 00000102``), and on the release 1.2 RTL it passes, as do the other
tests. It also failed on two broken copies of the 1.2 RTL, one in which a
write to ``REVISION`` changed ``CTRL`` and one that decoded ``REVISION`` at
0x010 as well. Sign-off runs the same twelve runs on the 1.2 RTL, on the
resynthesized 1.2 netlist and on the metal-only layout's netlist (run record
Release 1.2).

Release 1.3
-----------

Release 1.3 mends three reset defects of release 1.2 (Kogel-XBR interface,
sections Resets, Responses and Ports). Its bench and model changes are one
patch in eco/release_1_3 on top of release 1.2's, which ``make eco3-source``
applies to a copy in build/eco3/src. The model reads 0x0000_0103 at
``REVISION`` and knows the new port reset rule. When the new tests lower
``port_rst_n``, every bundle already sent is marked lost, and none of them may
start to leave after the pin fell. Each such bundle counts at most once, in
``ABORT_DROPS``, ``OVERRUN_DROPS``, ``PARITY_ERRORS`` or ``INVALID_ENTRIES``,
or in none, and the counter check bounds those counters with it. The older
runs still open a loss window at a port reset instead, so they check what they
checked before.

Sign-off allows twelve runs and the bench has them, so each new test runs
after the reset test of its domain in the same run.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - What it adds
   * - ``port_reset_drop``, after ``reset_port``
     - Inputs 0 to 5 send three bundles each to output 0 from one port edge
       on, and a port reset of 7.68 ns to 250 ns comes 22 to 72 port cycles
       later. No bundle of the burst may leave after the pin falls, and
       bundles sent from port edge 18 after it rises must all arrive.
       ``RX_FLITS`` must be exact. ``ABORT_DROPS``, summed over the inputs,
       must lie between the bundles not wholly switched by ``TX_FLITS[0]`` and
       those that neither left nor were cut. Barriers held at seven inputs
       through a port reset must take part in the next release, and every
       bundle behind them counts once in ``ABORT_DROPS`` or ``OVERRUN_DROPS``.
       In two more cases one input of a two-input mask holds a barrier with two
       bundles behind it, and the other input sends its barrier last. Two port
       resets come before the release, and one or three bundles reach the
       held input between them. Every one of these bundles counts once in
       ``ABORT_DROPS`` and none may leave, the barrier must count for the
       release, and the bundles sent after the second exit must leave.
       Ten port resets fall inside one bundle on each input, four of them with
       an entry that fails its lookup, and each bundle must count once, or not
       at all if ``RX_FLITS`` shows that the core never read its header.
   * - ``reset_overlap``, after ``reset_all``
     - 360 fabric resets at their minimum length, each with a 20 ns core reset
       and a word write on the fifth or sixth fabric edge after the fabric pin
       rises. In the first 240 the core pin falls 0 to 10 ns after the fabric
       pin and every eighth write goes to a route entry, the others to
       ``CTRL``. In the last 120 it falls 30 to 62 ns after, near the end of
       the write, and every other write goes to the route entry. A write
       answered with OKAY before the core pin rose was served ahead of the
       core reset, so ``CTRL`` must then read its reset value and the entry
       the written one. Any other OKAY write must have started after the core
       pin rose and must leave the written value. After a write answered with
       ERROR or ignored, ``CTRL`` must read its reset value and the entry its
       old one, or either if the address phase came before the core pin fell.
       At least a quarter of the last 120 writes must answer OKAY, with at
       least one entry written.
   * - ``trace_reset``, after ``reset_core``
     - Counted trace words, valid in every cycle and later at random, through
       twelve core resets at phases 0.1 ns apart. At every core edge
       ``trace_out_data`` must be the word of two cycles before while
       ``trace_out_valid`` is high, and hold the last valid word while it is
       low.

``reset_port`` used to fail an input whose ``ABORT_DROPS`` rose by more than
one per port reset. A port reset now drops whole bundles that wait at the
input as well, so the bound is the bundles that the input lost in the sweep.
With the old bound the run failed on the release 1.3 RTL (``ABORT_DROPS[0]
rose by 40 in 24 port resets``).

On the release 1.2 RTL each new test fails, alone and in its run:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - First error on release 1.2
   * - ``port_reset_drop``
     - ``output 0 sent bundle 1.2 at 2824.170 ns, which was in the core when
       the port reset pin fell at 2794.730 ns`` (65 errors, 10 of them in the
       two-reset cases, where ``ABORT_DROPS`` of the held input rises by 0)
   * - ``reset_overlap``
     - ``write of 00000001 to 000 on fabric edge 5, core pin 8.50 ns after
       the fabric pin, answered ERROR, then reads 00000001, expected
       00000000`` (76 of the first 240 writes)
   * - ``trace_reset``
     - ``trace_out_data changed from 119 to 120 with trace_out_valid low,
       4.325 ns after the core reset pin fell`` (10 of 12 resets)

The last 120 writes of ``reset_overlap`` pass on release 1.2. Its defect
needs a fabric reset that clears the slave's view of a core reset still in
force, and in those trials the core reset starts after the fabric reset has
ended.

The two-reset cases were also run on two broken copies of the 1.3 RTL in
which the flush of ``input_stage`` ends at the first marker. One keeps
``marker_address`` at the first marker and the other ends the flush at any
abort entry that it decodes. ``port_reset_drop`` fails on both with 6 errors,
all in those cases (``output 4 sent bundle 2.47 at 17476.330 ns, which was in
the core when the port reset pin fell at 17342.473 ns``), while the older
cases of the test pass. The OKAY checks of ``reset_overlap`` fail on a copy
whose AHB slave keeps waiting through a core reset instead of answering ERROR
(``write to 000 on fabric edge 5, core pin 30.00 ns after the fabric pin,
answered OKAY although it waited through the core reset``, 57 errors).

On the release 1.3 RTL all twelve runs and the capture run pass. The new
tests raise the simulated time of the twelve runs from 234 µs to 329 µs.
Together the twelve runs took 16.9 s of wall time, against 16.7 s on the same
machine before the two-reset cases and the later core resets were added.
In the last 120 writes of ``reset_overlap`` 65 answered OKAY, all served
before the core reset, and 30 of them wrote the entry. Of the table writes
answered with ERROR, 8 left the entry new.

With the core pin 10 to 40 ns after the fabric pin, every one of 120 writes
answered ERROR on release 1.3. The fabric side sees a core reset about 10 ns
after the pin falls, and a write is answered 25 to 30 ns after its address
phase, so OKAY answers begin only at about 44 ns. For this reason the later
trials cover 30 to 62 ns. None of them can show a ``CTRL`` write that was
done, because the core reset clears it, so only the route entry shows that
an OKAY write took effect.

Some counts depend on internal timing and are bounded rather than exact.
After a burst, how the lost bundles split between the inputs and output 0's
queue is not seen at the pins, so only the sum of ``ABORT_DROPS`` is bounded,
and each input only from above. Input 3's bundle sent after the exit of the
barrier case was dropped as an overrun. Its buffer was full at the reset, and
the bundles dropped behind its held barrier still held their entries when the
new header came. The interface allows this (section Where requests meet, An
input buffer overrun), because such entries can stay taken until the barrier
leaves. The test allows the drop on input 3 alone. In the two-reset cases the
buffer stays far from full, so every bundle sent after the second exit must
leave.

Release 2.0
-----------

Release 2.0 runs the release 1.2 bench with one patch that sets the model's
``REVISION`` to 0x0000_0200, on the sources that ``make r2-source`` builds.
Every power patch in release_2_0/power must leave the locked bench passing,
and the mutant draw is run after each one, before any layout. The draws below
ran on scratch copies of the sources (run record Release 2.0 power patches).

.. list-table::
   :header-rows: 1

   * - Mutants caught
     - After patch 10
     - After patch 11
   * - all modules, both testbenches
     - 29 of 30
     - 28 of 30
   * - all modules, main testbench alone
     - 28 of 30
     - 27 of 30
   * - control logic
     - 19 of 20
     - 20 of 20

After patch 10 the survivors are release 1.2's, described in section Surviving
mutants: 26 (numbered 25 in that draw), 108, and for the main bench alone 15.
Patch 11 adds new expressions, so the draw moves. Mutant 26 and, for the main
bench alone, 15 still survive. Mutant 108 is not drawn, so the control figure
of 20 of 20 does not mean that it is caught. One new mutant, in the counter
carry gate, survives::

   survivor 4 (all): status_registers.sv:105: u_status_registers.counter_event_q[34] stuck at 1
   in 'counter_event_q[index] & (&count_low)', in the logic of
   u_status_registers.g_counter[34].u_carry_gate.enable

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Mutant
     - What it changes
     - Now
   * - ``counter_event_q[34]`` stuck at 1 in the enable of
       ``g_counter[34].u_carry_gate``
     - Counter 34 counts headers dropped for an invalid entry in table copy
       0. Its upper 28 bits step on every cycle in which its low four bits
       are all ones, with or without an event.
     - Survives the locked bench, which never makes 15 such events, so the
       low bits never reach all ones. Caught by ``make check-counters``.

The bench is locked and can't take a new test, so the own check ``make
check-counters`` (``tests/counters``) holds the carry gates. Its harness runs
``status_registers`` from the release 2.0 sources under Icarus, with the kit
cell stand-ins for the clock gates. It drives all 36 event inputs with random
gaps in three phases, separated by core resets of 1 to 4 cycles in
mid-traffic. In every phase each counter counts at least 64 events and spends
at least 24 cycles with its low four bits all ones and no event in flight,
which is the state in which the carry enable needs its event term. Every
counter is read through the register access port while the counters count,
in a random order and also in the first cycle after each reset, and each read
must equal the harness's own count of events up to the previous cycle
(Kogel-XBR interface, section Where requests meet). The check runs three
seeds. With the change that added it, it passed on the release 2.0 sources
(``check-counters: 3 passed, 0 failed``, 901 to 1,009 reads per seed, up to
555 events on one counter in one phase), and failed on four broken copies.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Carry enable of the broken copy
     - Result
   * - the survivor above, event term tied to 1 for counter 34 alone
     - Fails every seed (22, 26 and 23 errors), and every error printed
       names counter 34, first ``counter 34 reads 00000222, expected
       00000012``.
   * - event term left out for every counter
     - Fails every seed (848, 924 and 824 errors).
   * - low bits compared with 14 instead of 15
     - Fails every seed (273, 305 and 274 errors).
   * - reset left out
     - Fails every seed on the first reads after the first core reset
       (604, 681 and 587 errors).

Surviving mutants
-----------------

The draw on a80ded4 left four survivors. Two are now caught by the testbench,
and two change no output where it is used, which a proof shows. The draw on
release 1.3 left one, mutant 26 again, at line 409 of the patched input stage.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Mutant
     - What it changes
     - Now
   * - 12, ``u_port_reset.sync_stage1`` never reset
     - The port domain leaves reset one port edge early, so after a port
       reset every header is accepted one edge earlier.
     - Caught by ``reset_port``. Each release in step must accept exactly
       the headers from the edge that Kogel-XBR interface, section Resets,
       gives. The mutant accepted headers one edge early in five of the six
       releases. In the sixth, with the core edge 0.063 ns after port edge 6,
       both accept from edge 12.
   * - 15, ``burst_two_n`` of the port controller stuck at 1 at
       ``u_burst_two_hold``
     - Every port domain capture is one pulse.
     - Caught by the capture run. After each burst of two, ``tx_data``
       still held the payload flit, and the port controller gave one pulse.
   * - 26, bit 2 of the reset value of ``bundle_output`` inverted, input 3
     - ``request_output`` of input 3 reads 4 instead of 0 from a core reset
       until the first header is decoded, while ``request_valid`` is low.
     - Survives on releases 1.0 and 1.3. Proved on both to change no output
       where it is used.
   * - 108, ``bundle_open`` read as 0 in the decode of ``item_class``,
       input 0
     - When a header reaches the decoder inside an open bundle, the abort
       that closes the bundle carries the header's class instead of the
       bundle's.
     - Survives on release 1.0. Proved to change no output where it is
       used. The release 1.3 draw does not contain it (its mutant 108 is
       another change, and is caught).

The proofs (``formal/input_stage_mutants.sby``, run by ``make checks``) take
two input stages, one as written and one with the mutation that Yosys's
``mutate`` applies to the same cell as sign-off's draw. Both start from the same
state (all zeros) and then take any inputs, resets included, with ``scan_en``
low. Every output must be equal, except that ``request_output`` need only be
equal while ``request_valid`` is set and ``request_class`` while
``request_first`` is set. No consumer reads them otherwise. An output arbiter
compares ``request_output`` only with ``request_valid`` and reads
``request_class`` only with ``request_first``, and a deadline queue takes a
bundle's class from its first flit. The proofs pass on abc pdr after a
signal-correspondence pass, in 20 to 30 s each. Without the two qualifications
the same proofs fail, on ``request_output`` at step 3 and on ``request_class``
at step 5, which shows that each mutation is in place and reaches the
register it changes. Note that mutant 108 needs no rule on what reaches the
decoder. The abort markers keep a header out of an open bundle, but even when
one gets there, only the class of the abort flit changes, and nothing reads it.

Both proofs read release 1.0's input stage, in rtl, which releases 1.1 and 1.2
leave as it is. Mutant 26 is also proved on release 1.3's, in the copy that
``make eco3-source`` writes (tasks ``prove_bundle_output_1_3`` and
``reach_bundle_output_1_3``, with the same results). The flush after a port
reset that release 1.3 adds does not touch ``bundle_output``. Mutant 108 is not
in the release 1.3 draw, so its proof stays on release 1.0. With the installed
Yosys, the cell of mutant 26 is ``$procmux$68`` in both files, and a select
before each mutation stops the proof if its cell name no longer picks the drawn
cell.

Models and proofs
=================

``make model`` runs two Murphi models of the barrier and epoch protocol with
Rumur, at the smallest size at which requests collide. In the message model,
boards 0 and 1 are in the mask and receive on outputs 0 and 1, and board 2 is
outside the mask and streams bundles to both outputs, with two classes of two
slots. A bundle moves as one message, the core clock is one rule that moves
every core unit by one cycle, and the board, transmit and synchronizer events
interleave freely. Grants are chosen freely among the legal ones, which covers
every round-robin position without keeping the pointers in the state. The
pipeline model follows one deadline queue cycle by cycle with its
synchronizers, each of whose first stages may settle one edge late, and with
resets of either side.

Both models check ownership of every slot, whole and unchanged bundles, that
every bundle of a masked board leaves on the side of the barrier on which it
was sent, and that every barrier comes back to every board. The message model
explores 1,545,192 states in 92 s and the pipeline model 7,673,767 states in
223 s at 4 threads, with a build running beside them (run record Bench and
models at the release commit), both without an error, and the liveness property holds in
both. Each was seen to fail on a deliberately broken rule (no release latency,
read pointer advanced early, an acknowledge that never falls). ``make model``
is not part of CI or of ``make signoff``, so the closure run did not run it.

The models settled three rules of the design:

* the boundary is recorded at least as many cycles after the barriers are
  consumed as there are register stages from a grant to the published
  pointer;
* "barrier sent" means that the boundary handshake is idle;
* a reset may end only after the other side has seen it and echoed it back.

What they found in the queue's reset rule is described in Kogel-XBR plan,
section Protocol models.

Both models are cut down to run in under five minutes. In the message model
bundles move whole, each board sends one bundle per epoch, and there are no
resets and no mask writes. The pipeline model has two classes of one slot and
treats metastability as a one-edge delay, never a wrong value. A multi-bit
sample of a pointer is outside both. What makes it safe is that every pointer
step changes one bit, which the pointer-code proof below shows.

``make checks`` proves with SBY, on the real ``rx_fifo``, that outside reset
every pointer only holds or steps, that every step changes exactly one bit, the
wrap included, and that positions stay in range, at depths 5 to 8. The same
proof fails for plain Gray code at depths 5, 6 and 7. ``make checks`` also runs
the two mutant proofs of section Surviving mutants.

Own simulations
===============

``make checks`` also runs the clock controller simulation and a four-state
simulation of the whole top. The controller simulation (Icarus) gives bursts
of one and two pulses at 1.25 ns and 1.28 ns, with ``scan_en`` falling at
many phases of the functional clock, and requires exact pulse counts and no
phase under 45% of the period across either switch-over. In the four-state
simulation ``tx_valid``, ``trace_out_valid``, ``ahb_hreadyout``, ``ahb_hresp``
and ``scan_out`` must never be unknown once reset has acted. ``make
own-signoff`` runs the scan shift simulation through all 16 chains on the
stitched netlist, with its capture burst check (Kogel-XBR integration notes,
section Test), and the skew, insertion, SLVT share and utilization
measurements and the floorplan check on the layout. It also times the fall of
``scan_en`` to every register and clock gate of the core and port domains
against the first capture pulse at SS and FF (``make check-scan-enable``).
That check came after the closure run. Run on its layout, it passed with
2,802.9 ps to spare at SS (run record Scan enable reach on the closure run's layout).

In the closure run every one of these passed: the controller, four-state,
pointer-code and mutant proofs, the clock trees in every mode and corner, the
SLVT share, utilization, the scan shift through all 16 chains of the routed
netlist, and the floorplan check on the legalized placement
(run record Closure run). Kogel-XBR integration notes, section Clocks, gives
the clock-tree figures of that run.

Register wait states
--------------------

The wait states in Kogel-XBR interface, section Responses, were derived from
the release 1.2 RTL and then checked by a sweep. We count fabric edges from
F0, the edge that takes the address phase, and call c1 the first core edge
after F1. With the fabric period exactly four core periods, c1 lies somewhere
in the 1.25 ns after F1. A register read after an idle cycle goes as follows.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Edge
     - Step
   * - F0
     - ``ahb_slave`` takes the transfer and lowers ``ahb_hreadyout``.
   * - F1
     - The previous acknowledge is already low, so ``request_q`` rises.
   * - c1, c1 + 1.25 ns
     - The request passes the two-flop synchronizer of ``ahb_bridge``.
   * - c1 + 2.5 ns
     - The bridge starts the access (``busy_q``).
   * - c1 + 3.75 ns
     - ``status_registers`` serves the read and sets ``done_q``.
   * - c1 + 5.0 ns
     - The bridge raises the acknowledge, between F2 and F2 + 1.25 ns.
   * - F3, F4
     - The acknowledge passes the two-flop synchronizer of ``ahb_slave``.
   * - F5
     - The slave loads ``ahb_hrdata`` and raises ``ahb_hreadyout``.

F3 is the first fabric edge after the acknowledge at every phase, so
``ahb_hreadyout`` is low at F1 to F5, which is 5 wait states. A write takes
the same steps. A ``ROUTE_ENTRY`` read adds four core cycles in
``route_lookup`` (issue, SRAM read, ``table_ack``, ``done_q``), exactly one
fabric period, and a write adds six for the read-modify-write of the 64-bit
word, which still ends before F4, so both take 6. A transfer that follows
another directly has its address phase taken at the edge that ends the
previous one. The previous acknowledge is seen low in ``STATE_LAUNCH`` only at
the second edge after that, so the request rises at F2 instead of F1 and the
transfer takes one more wait state.

The same steps give the other fabric periods. If the fabric period is 5 ns
plus d, a register acknowledge rises before F2 when c1 falls within d after
F1, and the transfer ends one edge early. A table read has a window of 2d at
F3, and a table write keeps clear of F3 and F4 for any period up to 6.25 ns.
A shorter period leaves every count as it is down to 4.6 ns, below which a
table write's acknowledge can miss F4. These limits are the ones that the
interface gives.

In silicon, each handshake flop adds its clock-to-output delay. The request
is sampled near a core edge only when c1 is about one clock-to-output delay
after F1, and the acknowledge then rises about two of them after F2, clear of
that edge. So the two synchronizers of one transfer are never both near an
edge, and a sample that resolves either way gives the count of a neighbouring
phase, which is the same. Skew between the handshake flops of one domain narrows
this margin. It would take skew of more than two clock-to-output and setup
times, added over both domains, to make a transfer one wait state shorter.

``make check-wait-states`` confirms the derivation on the release 1.2 RTL
from ``make eco2-source``. Its harness (``tests/wait_states``) instantiates
the whole top with the kit cell stand-ins and drives no traffic. At each
clock phase it makes every register and table read and write after one idle
cycle, and every pair of them back to back, and counts the cycles in which
``ahb_hreadyout`` is low. Between phases, one high phase of ``core_clk`` is
stretched by 1 ps while the bus is idle, and 1,250 steps cover a core period.
The core clock starts half a step off the fabric clock, because at an exact
tie a zero-delay simulation orders the two domains arbitrarily. The sweep
runs at 5.000 ns, at the testbench's 5.014 ns and at 4.986 ns. The check reads
the table from the interface and requires exactly its figures at 5.000 ns
and 4.986 ns, and at 5.014 ns no count above the table and none more than one
below it. With the change that added it, the check passed as follows.

.. list-table::
   :header-rows: 1

   * - Fabric period
     - Register, after idle
     - Register, back to back
     - ``ROUTE_ENTRY``, after idle
     - ``ROUTE_ENTRY``, back to back
   * - 4.986 ns
     - 5
     - 6
     - 6
     - 7
   * - 5.000 ns
     - 5
     - 6
     - 6
     - 7
   * - 5.014 ns
     - 4 to 5 (255 of 12,500 at 4)
     - 5 to 6 (111 of 10,000 at 5)
     - 5 to 6 (64 of 12,504 at 5)
     - 6 to 7 (167 of 10,000 at 6)

Against the interface's earlier table (5 to 6 after an idle cycle, 6 to 7
back to back, one more for the table) the same sweep failed 8 of its 12
comparisons, because no transfer at 4.986 ns or 5.000 ns took the upper
figure.

This is why the ``revision`` test counted 4. The testbench runs
``fabric_clk`` at 5.014 ns, 14 ps over four core periods, so a register read
whose request met a core edge less than 14 ps after the fabric edge ended one
edge early. The testbench fails only a read with no wait state, so it passed.
On the release 1.2 RTL its last run printed ``revision: single reads took 5
to 5 wait states, other registers 4 to 5, 17 compared``.

Known weaknesses
================

* The hold of the masked inputs is not tested. The message model showed that
  it changes nothing while boards keep to the barrier rule, so no legal
  traffic can show it.
* The pipeline model caps the pointer that the transmit port sees at a
  pending boundary, while the RTL treats a class that has passed the boundary
  as drained. The RTL's rule is checked by the bench only.
* Of the copy flag's rules, the model shows the need for the two-cycle tail
  and for zeroing from the second reset cycle. It passes without the exit
  wait, the copy delay and the core's stop on the flag, because it reads a
  pointer in one step and so can't show a half-changed one.
* Flits lost at a full receive FIFO are not counted when their bundle's
  header was lost as well, so the bench can't see that loss.
* The pointer-code proof drives both sides of the FIFO from one clock.
* The testbench fails only a transfer with no wait state, and it is locked,
  so only ``make check-wait-states`` holds the RTL to the wait-state table.
  That check runs the RTL at zero delay. The margin that keeps both
  synchronizers of one transfer from sampling near an edge in silicon
  (section Register wait states) is derived and has not been measured on a
  layout.
* The main testbench runs functional mode, apart from a stretch of capture
  mode for the fabric clock mux. The capture bench runs the whole test
  procedure, but with the burst length forced rather than shifted in, so it
  runs on the RTL only. On the netlist the scan shift simulation loads the
  burst length through the chains, but it reads back only flops whose next
  state follows from the pins and their own state, and it watches no pin.
* No bench run makes 15 invalid entry events on table copy 0, so only
  ``make check-counters`` holds the carry enable of counter 34 in release
  2.0. The harness counts at most a few hundred events per counter between
  resets, so counter bits above bit 9 never step in it.
