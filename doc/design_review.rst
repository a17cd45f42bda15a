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

=====  ========  ===========================================================  ===========================================================  ============================================
Id     Severity  Failing case                                                 Fix                                                          Covered by
=====  ========  ===========================================================  ===========================================================  ============================================
DR-1   high      An idle pipe has both gates closed and its ready flops at    Each ready output is its flop ANDed with the pipe's core     ``test=enable``: an idle pipe is disabled and
                 1. Its enable is cleared, the gate enable falls, and the     enable, which is on the ungated clock.                       valid is held on both ports: no transfer,
                 ready flops can never fall, so an offered slot completes                                                                  nothing lost after the enable is set again
                 the handshake while the skid buffer gets no edge.
DR-2   high      A ring reset alone after an even number of writes leaves     A load is forced after either reset: the ring flips the       reset runs with odd and even write counts
                 the toggle at 0, so the core keeps old values while the      toggle after ring reset, and a core reset sets a stale flag   before each reset alone, behaviour checked
                 ring reads back defaults. A core reset has the same fault.   that makes the ring flip it.                                 against read-back
DR-3   high      A lone fold is granted twice, because the head still shows   Sources export at-least-one and at-least-two per queue, and   ``test=single``: isolated folds with gaps of
                 the entry in the cycle after the grant. The second grant     a queue granted in the previous cycle is requested again     1 to 6 cycles, then a permutation burst at
                 finds an empty queue, and five such folds leave the          only if it held two or more.                                 full rate, scoreboard catching duplicates
                 destination with no credit.
DR-4   medium    Slots are queued for a slow destination when the pipe's     The enable stops only acceptance at the ports and the         ``test=enable``: slots queued under a small
                 enable is cleared. Masking requests by the enable would      input-valid gate terms. Requests are never masked.           quantum all leave, and 4 x 32 + 2 folds are
                 leave them and their tags stranded.                                                                                       accepted again afterwards
DR-5   medium    ``core_rst_n`` falls while a fold transfer is offered. The   Reset assertion is synchronized, and every ready and merged   reset runs: no transfer completes after the
                 ready flop clears only at the next edge, where the transfer  valid output is ANDed with the registered internal reset,    internal reset is asserted
                 completes and the skid buffer clears, so a slot is           so no transfer completes at an edge at which the block
                 accepted in reset and lost.                                  clears (see R2-1).
DR-6   medium    No enable flop in ASAP7 means about 12,000 hold              Depth is 5 or 6 only, and the planned size is corrected if    trial synthesis cell count with the depth
                 multiplexers. "Nearest 50,000 cells" could pick depth 4,     the count is still off at 5. The fold figure comes from a    choice in runs/, and ``test=workload``
                 which gives 3,200 folded slots per 1,000 cycles.             fold-only phase, the merged figure from a mixed phase.       figures against 3,960
DR-7   medium    At 2.2 W/mm2 with feeds at a 50 um pitch, static drop        Feeds at a 40 um pitch per rail with one over each macro      power grid analysis at the floorplan, then
                 scales to about 3.8%, and 5% over a macro cluster.           cluster, and a dense M8 and M9 mesh.                         the sign-off drop check
DR-8   medium    The SRAM clock lead is about 18 ps at FF. Interface flops    The early SRAM clock stays, and hold buffers are budgeted     hold at FF after the clock tree
                 then miss the macro's 50 ps hold by about 2 ps on 1,280      in the channels and the cell count.
                 pins.
DR-9   low       The enable path from ``foldP_valid`` to its gate left out    Budget corrected to about 235 ps, and gates placed within     placed timing at SS on the gate enable
                 the ICG enable setup and OCV.                                40 um of their ports.                                        paths
DR-10  medium    The regional gates are clocked about 120 ps before the       If the sign-off clocks check counts the gates as port         the first early run and the first full
                 mean arrival and end port paths, so a check of port          registers, they are listed under ``timing.offset`` with       run's clocks check
                 registers near the mean arrival fails on all eight.          that reason.
=====  ========  ===========================================================  ===========================================================  ============================================

Second set of cases
-------------------

=====  ========  ===========================================================  ===========================================================  ============================================
Id     Severity  Failing case                                                 Fix                                                          Covered by
=====  ========  ===========================================================  ===========================================================  ============================================
R2-1   high      ``ring_rst_n`` falls just before an edge. The buffered       Both resets are synchronized on assertion as well as          ``test=reset_ring``: ring reset at every
                 reset reaches some flops before the edge and others after,   release, and the registered level drives the synchronous     phase with a quantum of 2 in use, behaviour
                 so the toggle resets while a quantum is half cleared and     resets, the gate enables and the port masks. The reset       checked against read-back
                 the core loads a value nobody wrote. An asynchronous drop    length includes the synchronizer's latency.
                 of ready also breaks setup in the neighbours.
R2-2   high      With the core held in reset, the stale flag makes the ring   The ring flips the toggle in every ring cycle while the       ``test=reset_core``: pipe 2 disabled, core
                 flip the toggle once while the core's synchronizer is held,  synchronized stale flag is set, and the core clears the     reset held for 1 us in either toggle parity
                 so no load happens after release.                            flag only on a load after its reset has ended.
R2-3   medium    A quantum of 0 has no defined meaning, and ordinary deficit  A quantum of 0 is used as 1 in the specification, the         ``test=quanta``: one and both quanta at 0
                 round-robin then never sends that side.                      arbiter and the reference model.
R2-4   medium    Software cannot tell when a counter snapshot is readable,    SNAPSHOT bit 0 reads busy until the new copy is readable      ``test=ring``: reads while busy return the
                 and a second command during the crossing is undefined.       in ``ring_clk``, and a command while busy is ignored.        old copy, and the new copy once busy is 0
=====  ========  ===========================================================  ===========================================================  ============================================
