Design review
=============

The plan was reviewed before design work by reading it against the
requirements, with each fault shown by a failing case. A second set of cases
came from a later reading of the plan. Every fault below is fixed in the
plan or the specification, and each has a test or run that covers it. Runs
named ``test=...`` are testbench runs (see the verification section of the
documentation), and the state of each run is kept in the README.

First review
------------

.. list-table::
   :header-rows: 1

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-1
     - high
     - An idle pipe has both gates closed and its ready flops at 1. Its enable is cleared, the gate enable falls, and the ready flops can never fall, so an offered slot completes the handshake while the skid buffer gets no edge.
     - Each ready output is its flop ANDed with the pipe's core enable, which is on the ungated clock.
     - ``test=enable_idle``: an idle pipe is disabled and valid is held on both ports: no transfer, nothing lost after the enable is set again
   * - DR-2
     - high
     - A ring reset alone after an even number of writes leaves the toggle at 0, so the core keeps old values while the ring reads back defaults. A core reset has the same fault.
     - A load is forced after either reset: the ring flips the toggle after ring reset, and a core reset sets a stale flag that makes the ring flip it.
     - reset runs with odd and even write counts before each reset alone, behaviour checked against read-back
   * - DR-3
     - high
     - A lone fold is granted twice, because the head still shows the entry in the cycle after the grant. The second grant finds an empty queue, and five such folds leave the destination with no credit.
     - Sources export at-least-one and at-least-two per queue, and a queue granted in the previous cycle is requested again only if it held two or more.
     - ``test=credit_return``: isolated folds with gaps of 1 to 6 cycles, then a permutation burst at full rate, scoreboard catching duplicates
   * - DR-4
     - medium
     - Slots are queued for a slow destination when the pipe's enable is cleared. Masking requests by the enable would leave them and their tags stranded.
     - The enable stops only acceptance at the ports and the input-valid gate terms. Requests are never masked.
     - ``test=enable_drain``: slots queued under a small quantum all leave, and 4 x 32 + 2 folds are accepted again afterwards
   * - DR-5
     - medium
     - ``core_rst_n`` falls while a fold transfer is offered. The ready flop clears only at the next edge, where the transfer completes and the skid buffer clears, so a slot is accepted in reset and lost.
     - Reset assertion is synchronized, and every ready and merged valid output is ANDed with the registered internal reset, so no transfer completes at an edge at which the block clears (see R2-1).
     - reset runs: no transfer completes after the internal reset is asserted
   * - DR-6
     - medium
     - No enable flop in ASAP7 means about 12,000 hold multiplexers. "Nearest 50,000 cells" could pick depth 4, which gives 3,200 folded slots per 1,000 cycles.
     - Depth is 5 or 6 only, and the planned size is corrected if the count is still off at 5. The fold figure comes from a fold-only phase, the merged figure from a mixed phase.
     - trial synthesis cell count with the depth choice in runs/, and ``test=workload`` figures against 3,960
   * - DR-7
     - medium
     - At 2.2 W/mm2 with feeds at a 50 um pitch, static drop scales to about 3.8%, and 5% over a macro cluster.
     - Feeds at a 40 um pitch per rail with one over each macro cluster, and a dense M8 and M9 mesh.
     - power grid analysis at the floorplan, then the sign-off drop check. In run rel4, the sign-off of the released layout, the sign-off drop check reads 1.72% on VDD and 1.66% on VSS, and the project's analysis of the placed grid reads 1.69% and 1.46%, all within the specification's 3% limit. The figures are estimates, because the macros have a typical view only, and they are given in the Power, drop and clocks section of the run record Sign-off run on the ECO stage's layout (rel4).
   * - DR-8
     - medium
     - The SRAM clock lead is about 18 ps at FF. Interface flops then miss the macro's 50 ps hold by about 2 ps on 1,280 pins.
     - The early SRAM clock stays, and hold buffers are budgeted in the channels and the cell count.
     - hold at FF after the clock tree. In run rel4, the sign-off of the released layout, no path misses hold in either mode at any corner. The worst hold slack is +4.2 ps at FF in shift mode (+5.7 ps in func), from ``native0_data[66]`` to ``u_dest0.skid_tail[66]``, so every macro input pin holds by at least that much, as an estimate from the macros' typical view. The paths are listed in the Worst paths section of the run record Sign-off run on the ECO stage's layout (rel4).
   * - DR-9
     - low
     - The enable path from ``foldP_valid`` to its gate left out the ICG enable setup and OCV.
     - Budget corrected to about 235 ps, and gates placed within 40 um of their ports.
     - placed timing at SS on the gate enable paths
   * - DR-10
     - medium
     - The regional gates are clocked about 120 ps before the mean arrival and end port paths, so a check of port registers near the mean arrival fails on all eight.
     - If the sign-off clocks check counts the gates as port registers, they are listed under ``timing.offset`` with that reason.
     - the first early run and the first full run's clocks check. First full run: the check does not count the gates as port registers (an entry naming them matched no register), so no entry is needed.

Second set of cases
-------------------

.. list-table::
   :header-rows: 1

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R2-1
     - high
     - ``ring_rst_n`` falls just before an edge. The buffered reset reaches some flops before the edge and others after, so the toggle resets while a quantum is half cleared and the core loads a value nobody wrote. An asynchronous drop of ready also breaks setup in the neighbours.
     - Both resets are synchronized on assertion as well as release, and the registered level drives the synchronous resets, the gate enables and the port masks. The reset length includes the synchronizer's latency.
     - ``test=ring_reset``: ring reset at every phase with a quantum of 2 in use, behaviour checked against read-back
   * - R2-2
     - high
     - With the core held in reset, the stale flag makes the ring flip the toggle once while the core's synchronizer is held, so no load happens after release.
     - The ring flips the toggle in every ring cycle while the synchronized stale flag is set, and the core clears the stale flag only on a load after its reset has ended.
     - ``test=core_reset``: pipe 2 disabled, core reset held for 1 us in either toggle parity
   * - R2-3
     - medium
     - A quantum of 0 has no defined meaning, and ordinary deficit round-robin then never sends that side.
     - A quantum of 0 is used as 1 in the specification, the arbiter and the reference model.
     - ``test=quanta``: one and both quanta at 0
   * - R2-4
     - medium
     - Software cannot tell when a counter snapshot is readable, and a second command during the crossing is undefined.
     - SNAPSHOT bit 0 reads busy until the new copy is readable in ``ring_clk``, and a command while busy is ignored.
     - ``test=ring``: reads while busy return the old copy, and the new copy once busy is 0

Cases from the first full pass
------------------------------

These faults were found by the runs and simulations of the first pass
through the flow, after the plan had been fixed, and the changes they caused
were read against the plan in the same way.

.. list-table::
   :header-rows: 1

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R3-1
     - high
     - At power-up ``core_rst_n`` is released at its minimum while ``ring_rst_n`` is still low but has not yet taken effect. The core loads its configuration copy from ring registers and a toggle that were never reset, and every ready output is unknown for about 45 ns.
     - The specification requires the first core reset after power-up to outlast the third ``ring_clk`` edge that samples ``ring_rst_n`` low, and the integration notes repeat it.
     - four-state reset simulation, core-first order released at that edge (the core_early order shows the undefined window)
   * - R3-2
     - medium
     - The core reset synchronizer's output flop drives all 17,000 synchronous resets and the 256-bit output masks across the die, and its paths were the worst of the placed design.
     - Each region takes a registered copy of the synchronized reset, so the internal core reset moves to the third edge, as the specification now says.
     - reset runs of the bench at the third edge, and the placed slack (+22.8 ps before, +76.6 ps after)
   * - R3-3
     - medium
     - The source gate enable was six logic levels from ``foldP_valid`` (+74 ps with ideal clocks), which leaves about -46 ps once the gate is clocked 120 ps early.
     - Each region's busy term is a register that follows its occupancy one cycle late, so the enable is one OR from the port.
     - setup at the gate enable pins after the clock tree and after routing
   * - R3-4
     - medium
     - The RTL's ``ICGx1`` gate cannot drive the root of a region's tree. A trial tree had 135 ps of slew at the gate output and source flops at up to 460 ps, against the 350 ps insertion limit.
     - The trunk hook swaps each gate for an SLVT ``ICGx4``, and the trunk and tree use SLVT buffers.
     - clock measurement script on the routed layout (insertion, skew, gate latency)
   * - R3-5
     - medium
     - The SRAM clock pins are 25 fF each. Hung on a leaf net of the tree, the macros were clocked after their flops, and hold repair stalled at -117 ps on the write data pins.
     - Each macro gets a clock buffer of its own, fed three tree levels above the leaf nets, which clocks it about 15 ps before its flops.
     - hold at FF on the SRAM inputs after routing (DR-8), and the clock measurement script

Release 1.2 plan
----------------

The plan of release 1.2, the STATUS register taken into the signed layout
by a functional ECO, was read against the requirements and the signed
project in the same way, for faults in normal operation, at limits and mode
changes, and against the ECO's own budgets.

.. list-table::
   :header-rows: 1

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - E-1
     - high
     - Software clears ENABLE bit 0 and reads STATUS one ``ring_clk`` cycle later. The read shows the core from before the write, and the core applies the clear about 13 ``core_clk`` cycles later, so a fold accepted in between leaves the source busy while a busy-only STATUS already read 0. After a core reset the enable copy is 4'hF for up to twelve ring cycles and pipe 0 accepts again, while a busy-only status would read 0.
     - Each bit is the core's applied ``enable[P]`` ORed with the region's activity term, registered on the ungated clock with reset to ones. A 0 means the clear had taken effect and the region was empty at that edge.
     - ``test=enable_idle``, ``test=enable_drain``, ``test=core_reset``: every STATUS read judged against the specification's age bound, in both directions, with a run failing unless it judged a read that had to be 1 and one within a ring cycle of the bound that had to be 0
   * - E-2
     - medium
     - A write to 8'h02 is served with ack 1 and flips the configuration toggle, forcing a load. A read just after a ring reset alone returns live bits while a reset value of 0 was given, but the synchronizers have no reset.
     - Only reads of 8'h02 are served. The specification says STATUS follows the core through a ring reset, and gives its value after a core reset.
     - ``test=ring``: six writes to STATUS pass unchanged and load nothing; ``test=ring_reset``: the first access served after each ring reset is a STATUS read, which returns the core's state
   * - E-3
     - high
     - Copying the resynthesized fan-in cones of ``out_data`` takes in every bit's 16:1 counter multiplexer, because a served STATUS read zeroes bits 31:8. Several hundred cells change and the 512 copy-flop nets gain loads, well over the 1% routing target.
     - The logic change is a netlist edit at the register inputs, proved by ``equiv`` against the resynthesized netlist.
     - ECO record (runs/eco_status.rst): 118 cells added (24 flops), none removed or resized, 82 start nets changed; ``equiv`` and ``rtl`` pass
   * - E-4
     - high
     - Routing only the changed nets blew up in both earlier attempts on this block (2,994,102 violations then a crash at 40 GB; 1,137,023 at 30% of the die). The fall-back full guided route moves every wire, so ``nets_rerouted`` counts most nets, and one run's rerouted clock leaf gave 126 hold misses at FF.
     - Both attempts routed over wires that ``extract_parasitics`` had rewritten without the router's patch shapes. The edit session extracts nothing, the route session writes its database before any extraction, and hold and setup are checked after the route.
     - ECO record: the cause, violations by iteration of the route over the kept wires, nets rerouted, and slack at SS, TT and FF after the route
   * - E-5
     - medium
     - Release 1.1 was assembled from runs at three commits and never rebuilt from an empty folder. If the rebuild differs by one cell, the ECO lands on an unsigned layout, and ``[frozen]`` still passes because it compares with that rebuilt start.
     - The ECO stage stops unless its start netlist equals the released netlist (checksum in the release 1.1 notes).
     - ``make eco-guard-bad``: the guard stops on a start with one cell resized; the start guard passing in every ECO run, among them the build from an empty folder on a clean clone (run rel8), whose rebuilt release 1.1 netlist has the released checksum

Release 1.3 plan
----------------

The plan of release 1.3, spare cells and boundary hold margin taken into
the release 1.2 layout by ECO, was read against the requirements and the
release 1.2 records for faults in normal operation, at limits and mode
changes, and against the budgets. Spare flops and gates with tied inputs
were also read against the sign-off command's constrained, crossings,
structure and equiv checks.

.. list-table::
   :header-rows: 1

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - T-1
     - high
     - Mending only the endpoints under +6 ps leaves them at +6 and others between +6.0 and about +7.5 ps. The release 1.2 route of 83 changed nets rerouted 245 others, 28 of them trunk and regional-tree nets, and cost the worst FF hold 1.3 ps, so a route with changes all over the die ends under +6 ps. The flow's timer also read one of these paths +2.2 ps kinder than sign-off in an earlier run.
     - The endpoints under +8 ps at FF in both modes are listed from the sign-off command's own timing of the release 1.2 layout and each is mended to +8 ps or more before the route; the clock measurement runs again after the route.
     - ECO record (runs/tapeout_eco.rst): 46 endpoints in func and 72 in shift before the edit; the plan's timing with the same slacks as sign-off; FF hold after the edit by the plan and after the route by sign-off; the clock measurement on the release 1.3 layout
   * - T-2
     - high
     - The plan asked for every one of the 357 DRC windows by seeded draws. The command's draw favours windows with many signal wires, so windows over the macro clusters are rarely drawn, and full cover would take on the order of 200 draws.
     - SIGNOFF PASS on the command's draw with further seeded draws as for release 1.2; the record gives the windows covered, those holding the ECO's changes and the number never checked.
     - DRC record of the release 1.3 layout by seed (runs/tapeout_eco.rst, section DRC)
   * - T-3
     - medium
     - About 600 native endpoints were under +8 ps in an earlier layout. Each new delay cell changes a start net, and at release 1.2's ratio of rerouted to changed nets about 230 new cells use up the 919-net goal.
     - The goal stays at 919. A like-footprint threshold swap of the port delay cell to its RVT twin, which changes no wire, comes first, and a new delay cell only where no swap reaches.
     - ECO record: 54 swaps and 16 new delay cells, nets routed again against the goal of 919
   * - T-4
     - medium
     - The input of ``eco_status_source2_next`` has 318.1 ps of slew at SS against 320 ps, and a route that moves nets all over the die can add the load that fails ``electrical``.
     - The pins within 10 ps of a slew limit or 10% of a capacitance limit are listed before the edit and mended in it, that net first.
     - ECO record: three near-limit pins on two nets before the edit, each net split by a ``BUFx2``; worst slew and capacitance after the route by sign-off
