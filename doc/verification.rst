Loach-PFE verification
======================

The block is verified by one self-checking testbench, ``loach_pfe_tb``, written
from the Loach-PFE interface specification. It instantiates ``loach_pfe`` once,
as ``dut``, with its default parameters, and drives and observes it only at its
ports. Every slot that leaves a merged output is checked against a
transaction-level reference model, ``pfe_model_pkg``, which was written from
the same specification before the RTL. The bench runs under Verilator through
the sign-off command, twelve runs of one build, each selected by a ``+test``
plusarg and repeatable from its ``+seed``.

Testbench structure
-------------------

================================  ====================================================
File                              Contents
================================  ====================================================
``tb/pfe_model.sv``               reference model and the figures of the specification
``tb/loach_pfe_tb.sv``            clocks, resets, port drivers, monitors, ring access,
                                  snapshot and configuration tasks
``tb/loach_pfe_tb_tests.svh``     the twelve runs
``tb/reset_xcheck_tb.sv``         four-state reset simulation (Icarus), run on its own
================================  ====================================================

``core_clk`` takes its period from ``+period_ns``, which the sign-off adds to
every run (0.889 ns). ``ring_clk`` runs at 8.0 ns and starts after an offset
drawn from the seed, which is never a multiple of the core period. Because
nine core periods are 8.001 ns, the phase between the clocks drifts by 1 ps per
ring cycle, and each reset test also places its pin changes at random
picoseconds within a cycle. ``scan_en`` and ``scan_in`` are held at 0 and
``scan_out`` is not checked.

All stimulus is applied, and every output sampled, at falling clock edges.
A transfer is recorded for the rising edge that follows from what was offered
and what was seen half a cycle earlier, so no bench process races an update
inside the design. The same discipline holds on the ring side.

Each fold and native port has a generator that the runs control by budget,
offer rate, destination mode (fixed, cyclic or random from a mask) and whether
it may withdraw or change an offer while ready is 0. Fold descriptors carry a
per-port sequence number and native slots carry a nonzero value in bits
255:250, so that every slot is unique and folded and native slots can be told
apart at the output.

The bench keeps its own model of each reset, which takes effect three rising
edges of ``core_clk`` after the pin changes in the core and two rising edges
of ``ring_clk`` in the ring. This gives the edges at which the specification lets a
transfer complete, the edges at which the outputs must be 0, and the edge at
which the first transfer after a reset is due. No output of a domain is
judged before its first reset has taken effect (the third ``core_clk`` edge
that samples ``core_rst_n`` low, the second ``ring_clk`` edge that samples
``ring_rst_n`` low), because the specification defines no register state
before then. Gate-level runs start from random and all-ones states, and the
merged data of an all-ones start is not 0 at the second core edge.

Reference model
---------------

The model holds one queue of expected slots per source and destination pair
and one per native port, which are the order classes of the specification.
A delivered folded slot must be the oldest outstanding slot of its pair, and a
native slot the oldest of its pipe. A slot that matches no outstanding slot is
reported as duplicated or invented, and one that matches a later entry reports
the skipped entries as lost or reordered. A core reset empties every queue.

The model also counts the sixteen counters of the specification, holds the ring
registers with their reset values and field masks, and serves each ring access
as the node must (pass unchanged, serve with the acknowledge set, or drop in
reset). It judges the deficit round-robin arbiter by its steady-state rule:
with both sides backlogged, every folded run at an output has the folded
quantum and every native run the native quantum, with 0 used as 1. A quantum
loaded during the window may change each side's run length once.

From release 1.2 the model serves STATUS (8'h02) as the ring node must: a
read is served with bits 31:8 at 0, and a write passes unchanged. Bits 7:0
are judged by the status checks below, from a history of the last 64 core
edges that the bench fills from the ports.

Checks made in every cycle
^^^^^^^^^^^^^^^^^^^^^^^^^^

================================================  ==============================================
Check                                             Rule
================================================  ==============================================
Delivered slot                                    matches the model, nothing lost, duplicated or
                                                  invented, in order within its class
``mergedP_data`` with valid 0                     all zeros
Core reset                                        readies, merged valid and data 0 from just after
                                                  the third edge that samples the pin low
Transfers in core reset                           none after that edge, the transfer at that
                                                  edge is discarded with the other slots
Ring reset                                        every ``ring_out_*`` 0, accesses dropped
Idle ring cycle                                   every ``ring_out_*`` 0 in the next cycle, with
                                                  random values on the other inputs
Disabled pipe                                     fold and native ready 0 once the load time of
                                                  the specification has passed
Counters in an idle block                         the snapshot copy equals the model, at the end
                                                  of every run
STATUS read (release 1.2)                         each bit by the rules of Pipe status in the
                                                  specification, as below
================================================  ==============================================

The configuration in the core is taken to equal the ring registers from the
fifth core edge after a write's capturing ring edge, from twelve ring cycles
after a core reset ends, and from one ring cycle and five core cycles after a
ring reset ends. Outside these windows the enable check is suspended.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Checks
     - Covers
   * - ``workload``
     - Phase one: every fold port offers every cycle to a fixed permutation, natives idle, folded slots per 1,000 cycles over 1,500 cycles after warm-up. Phase two: every fold and native port offers every cycle, all slots per 1,000 cycles, with a snapshot under load. Both must reach 3,960.
     - DR-6
   * - ``basic``
     - Idle latency of every source and destination pair (6 edges) and of every native port (1 edge), folds to the source's own pipe, and the arbiter's state after reset (folded first when both sides arrive together).
     - arbiter reset state
   * - ``ring``
     - Reset values, accesses for other nodes (every node one bit away), unmapped registers, writes to counters, accesses with the acknowledge already set, read-back with undefined bits, busy, counter reads right after the SNAPSHOT acknowledge (old copy while busy reads 1, new copy once it reads 0), a second command while busy ignored. Release 1.2: STATUS reads 0x000000FF in the idle block after reset and is served with the acknowledge already set. Six writes to STATUS, with either acknowledge and with data that would disable every pipe or change the quanta had they reached ENABLE or QUANTUM_D, pass unchanged, and the enables and quanta then behave as read back.
     - snapshot read during busy, E-2
   * - ``random``
     - Random rates, destinations, withdrawals and enables, with configuration loads and snapshots under traffic. A copy must lie between the counts four core cycles before the command and the counts when busy reads 0.
     - configuration load under traffic
   * - ``hotspot``
     - All sources to one destination at one slot per cycle in strict round robin. A held destination takes exactly 32 queued, 5 buffered and 2 waiting folds. Each source in turn, with all 128 tags in use behind native backlogs and a fold quantum of 1, takes 256 more folds offered every cycle, in rotation and then to random destinations. Each source then drains one queue at one fold every other cycle while its other three queues hold 32, 32 and 31 folds, so that every departing fold frees a tag while no other tag is free, and the draining queue is filled first, second, third and last in turn. Every source in turn then fills all four queues with exactly 128 tags and 2 waiting folds.
     - tag exhaustion, tag reuse while every tag is in use, a tag freed while it is the only free one
   * - ``quanta``
     - Run lengths for twelve quantum pairs, zero on one side and on both, and a quantum loaded while turns run.
     - quantum 0 used as 1
   * - ``enable_idle``
     - An idle pipe's enable cleared, valid held on its fold and native ports: no transfer. Set again: the held slots go within the load time, none lost. Cleared under traffic: no transfer once loaded. Folds into the disabled pipe's output are delivered. Release 1.2: STATUS read in every ring cycle from before each clear until the pipe's two bits are 0, idle and under traffic, and through ten single folds into the disabled pipe, 19 core cycles apart.
     - DR-1, E-1
   * - ``credit_return``
     - Isolated folds with gaps of 1 to 6 cycles for every pair, back-to-back one-to-one streams, then four permutations that must deliver a folded slot every cycle at every output, which a single lost credit would prevent.
     - DR-3
   * - ``enable_drain``
     - Twenty folds queued behind a fold quantum of 1 against 16, enable cleared: all delivered, no transfer while disabled. All 128 tags of the source then free (exactly 130 taken). Release 1.2: STATUS read in every ring cycle through the drain. Source 2 stays 1 while folds wait, both bits of pipe 2 fall at their bound, and destination 0 stays 1 under its natives.
     - DR-4, E-1
   * - ``core_reset``
     - Core reset alone in mid-traffic at random phases, six times at the minimum length and longer, after an odd and an even number of writes. The first fold and native transfer at the fourth edge that samples the pin high. Behaviour (enables, quanta) equal to the read-back, and counters restarted. Then pipe 2 disabled, the core held in reset for 1 us, with either parity of writes. Release 1.2: STATUS read in every ring cycle from before each reset until four ring cycles after the reload that follows it. It reads 1 through the reset and while the core runs with ENABLE at 4'hF, and the bits of the disabled pipes fall at their bound after the reload, pipe 2's once the slots that it took before the reload have left.
     - DR-2, DR-5, pipe 2 disabled through a 1 us core reset, E-1
   * - ``ring_reset``
     - Ring reset alone under traffic at random phases, eight times, with a quantum of 2 programmed and an odd or even number of writes. Accesses during the reset are dropped and the one at the third edge is served. Nothing in the core is lost, the arbiters run 1 and 1 as read back, the copy and busy read 0, and the counters are unchanged. Release 1.2: the accesses through the reset are STATUS reads, and the one captured at the third edge is a STATUS read too. Over the eight resets that first served read must have found an active region at 1 and a disabled, empty one at 0.
     - DR-2, ring reset with a quantum of 2, E-2
   * - ``reset_sweep``
     - Both resets at their minimum length from a random start, either ending first. Core reset pin swept over every core cycle around a configuration write's crossing, ring reset over every ring cycle of it. Core reset swept over every core cycle of a snapshot handshake, ring reset over every ring cycle of it.
     - DR-2, DR-5, reset in each cycle of a crossing

In the snapshot sweep every counter of a copy must come from one side of the
core reset. The counts from just before the reset are accepted when the reset
was asserted after the command's capturing edge, and the counts from after it
when busy had not yet read 0 at the reset. A reset asserted before the command
therefore leaves only the new counts, and one asserted after busy read 0 only
the old ones.

A destination is held for the queue and tag checks by a native backlog under
a native quantum of 255, which keeps its merge buffer full for 255 cycles once
a native turn has started under that quantum. The bench waits out any native
turn left from an earlier quantum first, and after a hold it keeps the natives
running until a folded slot has left, so that the next turn starts under the
restored quantum.

In the phase where one queue drains, the draining destination starts its
native turn of 255 cycles 80 cycles before the three held destinations, with
its quantum set back to 1 and 1 for the next turn. Once that turn ends, it
sends a folded slot every other cycle, and a new fold enters the source in the
cycle between, so the source keeps 127 folds queued and one tag in reserve. The
phase ends when a held destination sends its first folded slot. Because tags
are allocated lowest first, the place of the draining queue in the filling
order chooses which tags circulate, and the four places together cover all
128 tags of the source. A tag that this state loses shows in the recount that follows.

Pipe status checks (release 1.2)
--------------------------------

The release 1.2 bench is the release 1.1 bench with ``eco/status_bench.patch``
applied, which ``make eco-source`` does in ``build/eco/src``. It judges every
STATUS read by the two rules of Pipe status in the specification. At each
falling ``core_clk`` edge it records, for each of the eight regions, whether
the ports prove the region active at the rising edge just passed (enabled, or
holding a slot) or quiet (disabled and empty). A region for which the ports
prove neither is not judged at that edge.

==============  ==============================================  ==========================================
Region          Active when                                     Quiet when
==============  ==============================================  ==========================================
source P        the core is in reset, ``foldP_ready`` or        out of reset, ``foldP_ready`` 0 and every
                ``nativeP_ready`` is 1, a fold was accepted at  fold accepted at ``foldP`` delivered
                ``foldP`` at most four edges earlier, or more
                than five folds from P to one destination are
                undelivered
destination P   the core is in reset, ``foldP_ready`` or        out of reset, ``nativeP_ready`` 0, every
                ``nativeP_ready`` is 1, a native slot of pipe   native slot of pipe P and every fold to
                P is undelivered, or a slot is delivered at     pipe P delivered, and none delivered at
                ``mergedP`` at this edge, or a fold at most     this edge
                four edges later
==============  ==============================================  ==========================================

A ready at 1 proves the pipe enabled, and a ready at 0 with its buffer empty
proves it disabled, so the bench needs no model of when a load takes effect.
Five folds at most hold credits of one destination, so a sixth undelivered
fold from one source to it is still in the source. A delivered fold marks the
four edges before its delivery afterwards, because its grant lies at least
that far back.

For a read captured at ``ring_clk`` edge R, the last edge of the window is the
last ``core_clk`` edge at or before R less two ring cycles and one core cycle,
and the window holds it and the two edges before it. A 0 fails when the last
two edges of the window were both active, and a 1 fails when all three were
quiet. Every region's bound is therefore checked exactly in both directions,
with no margin for the load time or for the crossing.

The status runs read STATUS in every ring cycle through each window in which
a bit should fall or rise, so that some read lands within one ring cycle of
each bound. A check that judges nothing would pass, so each of these windows
ends by requiring, for the regions that it names, at least one read judged
where the bit had to be 1 and one judged within a ring cycle of its bound
where it had to be 0. Because nine core cycles are one ring cycle and 1 ps,
single folds 19 core cycles apart reach a destination one core cycle later in
the ring cycle each time, so ten of them sample its rise and fall at every
phase. Each run that reads STATUS prints how many reads it judged for each
bit.

Results on the patched RTL
^^^^^^^^^^^^^^^^^^^^^^^^^^

From the root after ``make eco-source``::

    signoff run signoff/loach_pfe_eco.toml -j 4 --only lock,design,bench,coverage,mutants

=========================  =================================================
Check                      Result
=========================  =================================================
Runs                       12 of 12 pass, 0.5 s of simulation together
Lines                      321 of 321 (100%)
Branches                   136 of 136 (100%)
Mutants, all modules       28 of 30 (26 by the design's bench alone)
Mutants, control logic     20 of 20
=========================  =================================================

The two survivors are mutants 7 and 9 of release 1.1, a clock gate's test
enable and ``fold2_valid`` in source 2's gate enable, which the gate check
catches. No mutant of the draw lies in the status logic, so each STATUS
check was also run once on a copy of the patched RTL with one fault.

=========================================  ==============================  ==========================================
Fault in the patched RTL                   Runs that fail                  First failing check
=========================================  ==============================  ==========================================
status register reset value 8'h00          ``core_reset``                  a 0 read while the core was in reset
ENABLE left out of every bit               ``ring``, ``enable_idle``,      a 0 read while the readies were 1
                                           ``enable_drain``,
                                           ``core_reset``
source activity left out                   ``enable_drain``                source 2 read 0 while more than five of
                                                                           its folds waited
``outstanding`` left out                   ``enable_idle``,                a destination read 0 inside the four
                                           ``core_reset``                  edges before a fold's delivery
write to 8'h02 served                      ``ring``                        the write came back with the acknowledge
                                                                           set and data 0x000000FF
a third synchronizer stage                 ``enable_idle``,                a 1 read past the bound, and a 0 read
                                           ``enable_drain``,               after the pipe was enabled again
                                           ``core_reset``
first read after a ring reset forced       ``ring_reset``                  a 1 read from a disabled, empty source
to 0xFF
status register one core cycle later       none                            (allowed, see below)
=========================================  ==============================  ==========================================

The forced first read first passed, because the loop that reads through the
ring reset stops after the last dropped access, so the first served access
was the ENABLE read that follows. A STATUS read now takes that place, and the
fault fails the run.

The gate check takes its bench from ``tb/`` of the root, which is the release
1.1 bench. On the patched RTL (``tests/gate_check.sh build/checks/gate_eco
build/eco/src/rtl``) it fails the ``ring`` run, whose read of 8'h02 is now
served, and passes the other eleven. Run from a copy of the root whose
``tb/`` is ``build/eco/src/tb``, all twelve runs pass.

Running the bench
-----------------

The sign-off builds the bench with the macro model
``models/fakeregfile_128x64.sv`` and with models of the kit's clock-gate cells
made from Liberty::

    signoff run signoff/loach_pfe.toml --only design,bench

Each run ends with ``BENCH PASS`` only when every check passed, and prints
``FIGURE cycles N``. The workload run also prints ``FIGURE
fold_slots_per_kcycle`` and ``FIGURE merged_slots_per_kcycle``, and gives the
activity for power. Every run has a watchdog on simulated time, and every wait
inside a run has its own limit, so a stalled design fails the run. The twelve
runs take well under one second of simulation together.

Coverage
--------

The sign-off measures line and branch coverage of the RTL over all twelve
runs, with the specification's bar at 90% of each::

    signoff run signoff/loach_pfe.toml --only coverage

========  ==========  =======
Measure   Covered     Percent
========  ==========  =======
Lines     313 of 313  100
Branches  132 of 132  100
========  ==========  =======

No line or branch is excluded.

Mutation testing
----------------

==================  ===========  ====  =========
Draw                Caught       Bar   Result
==================  ===========  ====  =========
All modules         26 of 30     85%   pass
Control logic       20 of 20     70%   pass
==================  ===========  ====  =========

The four survivors change nothing that a port shows within a short run.

* A clock gate's test enable stuck at 1, and ``fold2_valid`` stuck at 1 in the
  enable of source 2's gate. Both keep a gate open longer and change no
  output, since a region whose clock runs while it is empty holds its state.
* Two faults in the upper bits of the counters' carry prefix (one of them at
  bit 23 of NATIVE_OUT_3), which show only after millions of events of one
  counter.

A fault that loses a tag freed while it is the only free one (``tag_load``
stuck at 1 in ``~tag_load`` for one tag of source 3) survived an earlier draw,
because no run freed that tag in that state. The ``hotspot`` run now sends
every tag of every source through it, and the fault fails that run. The
current draw no longer contains it.

Four-state reset simulation
---------------------------

A short Icarus Verilog simulation, ``reset_xcheck_tb`` in
``tb/reset_xcheck_tb.sv``, checks that no control output is unknown once reset
has ended. Nothing in the design is initialized, so every flop, latch and
memory word starts at X. Both clocks run from time zero (the first rising
``ring_clk`` edge at 1.3 ns), and both reset pins are low from time zero. The
runner simulates three release orders by default and a fourth only when it is
named. After 300 idle cycles, each fold port sends two folds to every
destination, each native port sends three slots, and the ring carries an
ENABLE and a QUANTUM_0 write, a snapshot and 17 reads.

==============  ================================================================
Order           Release of the reset pins
==============  ================================================================
``together``    both pins together, 1 ns after the fourth ``ring_clk`` edge
``core``        ``core_rst_n`` 0.2 ns after the third ``ring_clk`` edge that
                samples ``ring_rst_n`` low, then ``ring_rst_n`` 1 ns after the
                fourth edge
``ring``        ``ring_rst_n`` 1 ns after the fourth ``ring_clk`` edge, then
                ``core_rst_n`` 0.2 ns after the fourth ``core_clk`` edge that
                follows
``core_early``  ``core_rst_n`` 0.2 ns after the fourth ``core_clk`` edge, while
                ``ring_rst_n`` is still low, then ``ring_rst_n`` as in ``core``
==============  ================================================================

The ``core`` order releases the core pin at the earliest point that the
power-up rule of the Resets section of the interface specification allows, so
the core still ends its reset first. ``core_early`` breaks that rule and must
fail.

=========================================  ==========================================
Check                                      Rule
=========================================  ==========================================
``foldP_ready``, ``nativeP_ready``,        never X or Z at a falling ``core_clk`` edge
``mergedP_valid``                          after the third rising edge that samples
                                           ``core_rst_n`` high
``ring_out_valid``, ``ring_out_write``,    never X or Z at a falling ``ring_clk`` edge
``ring_out_ack``                           after the second rising edge that samples
                                           ``ring_rst_n`` high
``mergedP_data``, ``ring_out_addr``,       unknown bits are counted and reported, not
``ring_out_data``, ``scan_out``            failed
Traffic                                    every offered slot accepted, every accepted
                                           slot delivered, all 20 ring accesses served
=========================================  ==========================================

The runner elaborates the RTL with Yosys (``read_slang``, ``proc``) before
Icarus reads it, because Icarus cannot elaborate the counters' packed-array
selects. An ``if`` on an unknown condition then becomes a multiplexer that
passes the X on, so the RTL run is no more optimistic than the source. Gate
netlists are read in place with the kit's cell models from
``$FLOW_HOME/platforms/asap7/verilog/stdcell``. Those models are RVT only, so
the runner writes a shim for each LVT or SLVT cell that instantiates the RVT
model of the same cell, with a 20 ps delay on flop outputs to avoid zero-delay
races between flops on the gated and the ungated clock. The macro model is
``models/fakeregfile_128x64.sv``. Orders named after the output folder replace
the default three::

    scripts/reset_xcheck.sh rtl rtl build/xcheck/rtl
    scripts/reset_xcheck.sh netlist build/flow/results/asap7/loach_pfe/base/1_2_yosys.v build/xcheck/synth
    scripts/reset_xcheck.sh netlist build/flow/results/asap7/loach_pfe/base/6_final.v build/xcheck/final
    scripts/reset_xcheck.sh rtl rtl build/xcheck/rtl_core_early core_early

The runner exits nonzero when any order it ran misses, and when a tool, a
model or the design file is missing, an order is unknown, a compile fails, or a
run times out.

The RTL and the synthesized netlist of the current RTL, which has the regional
reset registers, gave the same figures in every order.

==============  ===========  ===========  ================  ============  ======  =================
Order           core pin     ring pin     Control samples   Unknown       RTL     Synthesized
                released     released                                             netlist
==============  ===========  ===========  ================  ============  ======  =================
``together``    26.300 ns    26.300 ns    10,677            0             pass    pass
``core``        17.500 ns    26.300 ns    10,797            0             pass    pass
``ring``        29.982 ns    26.300 ns    10,629            0             pass    pass
``core_early``  3.312 ns     26.300 ns    10,989            400           fail    fail
==============  ===========  ===========  ================  ============  ======  =================

No data output was unknown in any run, and every run delivered all 44 slots
and served all 20 ring accesses. The final netlist has not been run, because
no routed design exists yet.

The first version of the ``core`` order released the core pin at its own
minimum (3.3 ns), before the ring's reset had taken effect. The configuration
toggle, its core-side synchronizer and the ring's configuration registers were
then unknown, so the core loaded an unknown ENABLE and QUANTUM_D copy, and every
ready output was unknown from 7.1 ns to 50.7 ns, until the load that the ring
forces after its own reset. In silicon the core would run with arbitrary
enables and quanta for about 44 ns. The interface specification now requires
the first core reset after power-up to last until at least the third
``ring_clk`` edge that samples ``ring_rst_n`` low, and the ``core`` order tests
exactly that edge. The old stimulus is kept as ``core_early``, which still
shows the same window in both designs. A release just after the second such
edge, run once from a modified copy of the bench, still left every ready
unknown from 13.3 ns to 50.7 ns.

What the bench cannot observe
-----------------------------

The bench sees only the ports, so the following are shown indirectly or not at
all.

* Regional clock gates closing once a region is empty. A gate that never
  closes passes every run, and one that closes too early shows only as a lost
  or stalled slot.
* Credit counts. A credit that is lost or duplicated shows as a rate below one
  slot per cycle or as an overfilled merge buffer (a duplicate or lost slot),
  not as a count.
* Tag and queue state, which shows only through the exact number of folds
  accepted before ready stays low.
* The edge at which a configuration load takes effect inside its window, and
  the edge at which the core takes its counter copy.
* The rule that a memory is never written and read at one address at one edge,
  which the model of ``fakeregfile_128x64`` may or may not flag.
* Carry faults in the upper bits of the 32-bit counters, which need millions
  of events of one counter to show.
* Scan shift and ``scan_out``, which other checks cover.
* A configuration load started by a write to STATUS (release 1.2). It would
  copy ring registers that the core already holds, so nothing at the ports
  changes. The bench checks the acknowledge and data of such writes and the
  behaviour of the enables and quanta after them.
* A status register one core cycle later than planned (release 1.2). The
  window of a read allows one core cycle for the synchronizer to resolve,
  and in a simulation without metastability the late register stays inside
  it.

Checks beyond the ports
-----------------------

The regional clock gates and the upper carries of the counters are checked
outside the design's bench, which stays port-only, so its runs on the
netlists are unchanged. Each own check of the project is also seen to fail
on a bad input in every sign-off run.

Regional clock gates
^^^^^^^^^^^^^^^^^^^^

``loach_pfe_gate_tb`` (``tb/loach_pfe_gate_tb.sv``) instantiates
``loach_pfe_tb`` and counts the rising edges of the eight regional clocks
inside it (``source_clk`` and ``dest_clk``). ``tests/gate_check.sh`` builds
it on the RTL with Verilator, with a shim onto the kit's RVT model of the
clock gate, and runs the twelve runs of ``design.json`` with it. A regional
edge at a rising edge of ``core_clk`` where the bench's own state says the
region is idle fails the run. The rules follow the enable terms in the
Regional clock gates section of the Loach-PFE unit notes.

=================  ==========================================================
Region             Has no clock edge while
=================  ==========================================================
source P           the core has been out of reset for two edges, every fold
                   accepted at ``foldP`` has been delivered, and
                   ``foldP_valid`` is 0 or pipe P is disabled
destination P      the core has been out of reset for two edges, no native
                   slot of pipe P and no fold to destination P has been
                   outstanding for three edges, and ``nativeP_valid`` is 0
                   or pipe P is disabled
=================  ==========================================================

A source's last clock edge comes no later than the delivery of its last fold.
A destination clocks twice after its last delivery, once to clear its output
register and once more while its busy term still holds that register. A pipe
counts as disabled only while the bench takes the core's configuration to
equal the ring's. Over the twelve runs, 258,867 source edges and 205,179
destination edges were judged, and at least 335 in each region of each run.
The check takes about 50 s::

    make -f tests/faults.mk gate-check

Counter carries
^^^^^^^^^^^^^^^

The carry into bit k of a counter first acts after 2^k events of that
counter. Two checks reach the upper bits.

``loach_pfe_count_tb`` (``tb/loach_pfe_count_tb.sv``) is a second bench of
the top, listed under ``[[extra_bench]]`` in ``signoff/loach_pfe.toml``, so
the sign-off's coverage and mutants checks run it (not at a release). Every
native port offers a slot in every cycle until it has made 2^24 + 4,096
transfers, and the sixteen counters are read in an idle block after 2^10,
2^11 and so on up to 2^24 transfers and at the end. NATIVE_IN_P and
NATIVE_OUT_P must equal the transfers and the fold counters must read 0. The
run simulates 15 ms in about 30 s. It does not read the merged data, so the
simulator drops the data path. The fold counters and bits 25 to 31 are left
to the proof.

``tests/counter_proof.sby`` proves the increment of ``pfe_config`` alone with
SymbiYosys. The harness ``tests/counter_proof.sv`` leaves the unit in any
start state, never resets it, and drives every input freely. Each time the
snapshot acknowledge falls, the copy must equal the previous copy plus the
events given in between, for every counter. Because the counters start from
any value, a bounded check of eight cycles (``abc bmc3``) covers every carry
of every counter up to bit 31. A cover task shows two copies within four
cycles. Both take about 6 s::

    make -f tests/faults.mk counter-proof

Mutants
^^^^^^^

The four mutants that the design's bench leaves alive were applied by hand
to copies of the RTL, and each check was run on them.

========  =============================================  ===================================
Mutant    Change                                         Caught by
========  =============================================  ===================================
7         test enable of ``u_gate_source3`` stuck at 1   gate check, every run
9         ``fold2_valid`` stuck at 1 in source 2's gate  gate check, every run
          enable
17        carry into bit 24 of NATIVE_IN_3 stuck at 0    long native run at 2^24 transfers,
                                                         counter proof at step 4
22        bit 21 of NATIVE_OUT_3 stuck at 1 in the       long native run at 2^23 transfers,
          carry into bit 23                              counter proof at step 4
========  =============================================  ===================================

With the long native run, the sign-off's mutants check caught 28 of 30 over
all modules and 20 of 20 in control logic. Mutants 7 and 9 still survive
there, because the gate check reads names inside the design and the mutants
check simulates a flattened netlist that has none. At a release, where extra
benches do not count, the figure is 26 of 30.

Declared faults
^^^^^^^^^^^^^^^

Each bad input is a small file in ``tests/cases/`` and a ``[[fault]]`` in
``signoff/loach_pfe.toml``. The sign-off runs each check once on a clean copy
of the project, where it must pass, and once on a copy with the fault, where
it must fail and print the text in the table. The checks run from targets of
``tests/faults.mk``, which have no prerequisites, so that no copy starts a
rebuild of the flow. The last four need the placed or final results of the
flow, which a full sign-off run builds first, and fail where they are missing.

=========================  =====================  ==========================================  ==============================================  ==============
Fault                      Check                  Bad input                                   Printed                                         Clean, faulty
=========================  =====================  ==========================================  ==============================================  ==============
gate_source3_test_enable   gate check             test enable of source 3's gate tied high    ``GATE CHECK source 3 clock ran``               52 s, 57 s
gate_source2_valid         gate check             ``fold2_valid`` left out of its gate        ``GATE CHECK source 2 clock ran``               52 s, 56 s
gate_dest0_test_enable     gate check             test enable of destination 0's gate high    ``GATE CHECK destination 0 clock ran``          52 s, 54 s
counter_carry_bit24        counter proof          mutant 17                                   ``failed assertion``                            5 s, 3 s
counter_carry_bit21        counter proof          mutant 22                                   ``failed assertion``                            5 s, 2 s
skid_reset_removed         four-state reset       reset of the fold buffer's second valid     ``XCHECK unknown control outputs``              5 s, 7 s
                                                  flag removed
core_reset_early           four-state reset       core pin released before the ring reset     ``XCHECK unknown control outputs``              5 s, 5 s
                                                  has taken effect (``core_early``)
grid_one_bump              grid IR                one bump for each rail                      ``GRID IR FAIL VDD drop`` (51.1%)               134 s, 151 s
drop_chain_flop            floorplan check        one flop taken out of its chain in the      ``scan flops are on no chain``                  16 s, 18 s
                                                  placed database
scan_chain_cut             scan shift             first scan input of the netlist tied low    ``SCAN SHIFT MISS`` (140 wrong bits)            408 s, 393 s
trunk_plan_latency         clock report           destination 3's gate planned at 97 ps       ``FAIL u_gate_dest3 arrives at`` (+56.9 ps)     114 s, 114 s
=========================  =====================  ==========================================  ==============================================  ==============

The times were taken one fault at a time, on the placed database of the
current grid and on the final results of the first full run. The sign-off
runs the faults side by side, and the clean and faulty runs of one fault one
after the other, so the scan shift sets the length at about 14 minutes.
