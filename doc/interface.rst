Loach-PFE interface specification
=================================

Loach-PFE folds packets from the egress of one pipeline into the ingress of
another. Each of the four pipelines has a fold port, which carries a
descriptor, bridged metadata and a destination pipe, a native ingress port,
and one merged output that never stalls. Slots from the fold ports travel
through per-source queues, a 4x4 allocator and a crossbar to a merge buffer
at their destination, where a deficit round-robin arbiter merges them with
the native slots of that pipe. Configuration, counters and pipe status are
reached over a daisy-chained register ring on its own clock.

This document gives what is seen at the ports and registers. It is the
reference for the testbench and the reference model. The floorplan, clock
plan and budgets are in the Loach-PFE implementation plan.

Ports
-----

``P`` is the pipe number, 0 to 3. Every port but the two clocks and the two
resets is sampled or driven on the rising edge of its clock.

=====================  =====  =====  ==========  ==========================================
Port                   Dir    Width  Clock       Meaning
=====================  =====  =====  ==========  ==========================================
``foldP_valid``        in     1      core_clk    fold slot offered
``foldP_ready``        out    1      core_clk    fold slot accepted when valid is also 1
``foldP_desc``         in     56     core_clk    descriptor
``foldP_meta``         in     192    core_clk    bridged metadata
``foldP_dest``         in     2      core_clk    destination pipe, any of 0 to 3
``nativeP_valid``      in     1      core_clk    native slot offered
``nativeP_ready``      out    1      core_clk    native slot accepted when valid is also 1
``nativeP_data``       in     256    core_clk    native slot
``mergedP_valid``      out    1      core_clk    slot at the pipe's ingress this cycle
``mergedP_data``       out    256    core_clk    the slot, all zeros when valid is 0
``ring_in_valid``      in     1      ring_clk    ring access present
``ring_in_write``      in     1      ring_clk    1 for a write, 0 for a read
``ring_in_addr``       in     16     ring_clk    node in bits 15:8, register in bits 7:0
``ring_in_data``       in     32     ring_clk    write data, or read data of an earlier node
``ring_in_ack``        in     1      ring_clk    set by an earlier node that served the access
``ring_out_*``         out    as in  ring_clk    the access after this node
``core_clk``           in     1                  1.125 GHz core clock
``ring_clk``           in     1                  125 MHz ring clock, asynchronous to core_clk
``core_rst_n``         in     1      async       core reset, active low
``ring_rst_n``         in     1      async       ring reset, active low
``scan_en``            in     1                  scan shift enable, 0 in functional mode
``scan_in``            in     16                 scan chain inputs
``scan_out``           out    16                 scan chain outputs
=====================  =====  =====  ==========  ==========================================

In functional mode ``scan_en`` must be 0, ``scan_in`` is ignored and the
value of ``scan_out`` is not defined. The scan chains are described in the
Test section of the implementation plan.

Handshakes
----------

A fold or native transfer completes at a rising edge of ``core_clk`` at which
both valid and ready are 1. The source may offer a slot and withdraw it, or
change its contents, in any cycle in which ready is 0, and the port imposes
no rule on how valid behaves. Ready does not depend on valid in the same
cycle.

The merged output has no ready. ``mergedP_valid`` is 1 for exactly one cycle
per delivered slot, and ``mergedP_data`` is all zeros in every cycle in which
valid is 0.

Slots
-----

A folded slot leaves at its destination as follows.

=========  =================================
Bits       Contents
=========  =================================
255:250    zero
249:248    source pipe
247:192    descriptor (``foldP_desc``)
191:0      metadata (``foldP_meta``)
=========  =================================

A native slot leaves unchanged. The destination field of a fold is not
carried in the slot.

Ordering
^^^^^^^^

Slots from one fold port to one destination leave in the order in which they
were accepted. Native slots of one pipe leave in the order in which they were
accepted. Between slots from different fold ports, and between folded and
native slots, the order is set by the allocator and the arbiter and is not
otherwise specified. Every accepted slot is delivered exactly once, unless a
core reset discards it.

Latency
^^^^^^^

In an otherwise idle block, a fold accepted at rising edge E is delivered
with ``mergedP_valid`` set after edge E+6, and a native slot accepted at edge
E is delivered after edge E+1. Contention and credits can add any number of
cycles to either. Native slots do not delay a fold on its way to its merge
buffer, so a fold accepted at edge E with no other fold in the block is in the
merge buffer from edge E+5 on.

Throughput
^^^^^^^^^^

Each fold port accepts one slot per cycle while its pipe is enabled and its
queues have room. Each merged output delivers one slot per cycle while it has
slots to deliver. Four fold ports sending to four different destinations
(any permutation) are matched every cycle, so the block sustains four folded
slots per cycle.

Fold path
---------

Tags and queues
^^^^^^^^^^^^^^^

Each source holds 128 fold tags and four destination queues of 32 entries.
A fold accepted at the port waits in a two-entry buffer until it can take a
tag and an entry in the queue of its destination. While the oldest waiting
fold has no tag or its queue is full, it blocks the folds behind it, whatever
their destination, and ``foldP_ready`` falls once the buffer holds two folds.

A tag is held from the edge at which its fold enters a queue until the edge
at which the fold leaves the queue and its metadata is read. A source has 128
tags and 4 x 32 queue entries, so its tags run out only when all four of its
queues are full.

Allocation and credits
^^^^^^^^^^^^^^^^^^^^^^

Each cycle the allocator grants at most one destination to each source and
at most one source to each destination. Each destination holds credits, one
for each free entry in its merge buffer, and a grant takes one. A destination
with no credit is granted to no source. A credit returns when a folded slot
leaves the merge buffer for the merged output. A credit that returns in a
cycle can be taken by a grant in the next cycle, so a destination whose merge
buffer is full and which delivers a folded slot every cycle keeps receiving a
slot every cycle.

When several sources have folds for one destination, the destination
serves them in round-robin order, so every waiting source is served while the
destination has credits. A source that has folds for several destinations is
likewise served round robin among the destinations that grant it. No request is held back for any reason other than credits, and a slot
already queued is delivered whatever the enables.

The merge buffer holds ``MERGE_DEPTH`` slots (5). The loop from a slot
leaving the merge buffer to the slot that refills its entry is five cycles,
so a depth of 5 sustains one folded slot per cycle at each destination.

Metadata memories
^^^^^^^^^^^^^^^^^

Each source stores metadata in three 128x64 two-port memories at the fold's
tag, and its queues in a fourth at address ``{destination, index}``. A memory
is never written and read at one address at the same edge. The metadata read
for a fold takes place at least two edges after its write, and a freed tag is
written again at the earliest one edge after its read. Descriptor entries are
read from the queue memory at least one edge after they are written.

Merged output
-------------

Deficit round-robin arbiter
^^^^^^^^^^^^^^^^^^^^^^^^^^^

Each destination chooses, every cycle, between the oldest slot of its merge
buffer (folded) and the oldest slot of its native buffer (native). Each side
has a quantum from the ``QUANTUM`` register of that destination, counted in
slots. A programmed quantum of 0 is used as 1. The arbiter holds a turn
(folded or native) and a count of slots left in the turn. In each cycle the
first of these rules that applies is taken.

1. If the side that holds the turn has a slot and the count is above 0, that
   slot is sent and the count falls by 1.
2. Otherwise, if the other side has a slot, the turn passes to it, its slot
   is sent and the count is set to its quantum less 1.
3. Otherwise, if the side that holds the turn has a slot (the count is 0),
   its slot is sent and the count is set to its quantum less 1.
4. Otherwise nothing is sent and the state is kept.

After reset the turn is native and the count is 0, so the first slot sent is
folded when both sides have one. While both sides always have slots, the
output carries folded and native slots in the ratio of their quanta. The
arbiter is work-conserving: whenever either side has a slot, a slot is sent.
A quantum written while a turn is running takes effect when the next turn of
that side starts.

Native buffer
^^^^^^^^^^^^^

Each native port feeds a two-entry buffer. ``nativeP_ready`` is 1 while the
buffer has a free entry at the start of the cycle and the pipe is enabled.

Ring
----

The ring carries one access per ``ring_clk`` cycle through every node in
turn. This node registers the access and passes it on one cycle later.

* When ``ring_in_valid`` is 0, every ``ring_out_*`` is 0 in the next cycle.
* When the address does not select this node (bits 15:8 differ from
  ``NODE_ID``, which is 8'h50), or selects a register that does not exist, or
  writes a read-only register, the access passes unchanged.
* When the node serves the access, ``ring_out_ack`` is 1 and the other fields
  pass unchanged, except that a read replaces the data with the register's
  value. Bits that a register does not define read as 0.

A node serves an access whatever ``ring_in_ack`` holds, and ``ring_out_ack``
is then 1.

Registers
^^^^^^^^^

Addresses are bits 7:0 of ``ring_in_addr``. The reset values make the block
work with no configuration.

=========  ============  ======  ======  ==================================================
Address    Name          Access  Reset   Fields
=========  ============  ======  ======  ==================================================
8'h00      ENABLE        RW      0x000F  3:0 pipe enables, bit P for pipe P
8'h01      SNAPSHOT      RW      0       0 busy (read), any write requests a snapshot
8'h02      STATUS        RO      0x00FF  3:0 source P may run, 7:4 destination P may run
8'h08+D    QUANTUM_D     RW      0x0101  7:0 folded quantum, 15:8 native quantum, D = 0..3
8'h40+4P   FOLD_IN_P     RO      0       fold transfers completed at ``foldP``
8'h41+4P   NATIVE_IN_P   RO      0       native transfers completed at ``nativeP``
8'h42+4P   FOLD_OUT_P    RO      0       folded slots delivered at ``mergedP``
8'h43+4P   NATIVE_OUT_P  RO      0       native slots delivered at ``mergedP``
=========  ============  ======  ======  ==================================================

STATUS is added in release 1.2. Up to release 1.1, 8'h02 was an unmapped
address, so a read of it passed unchanged. STATUS takes its reset value at a
core reset and has no ring reset value (see Pipe status).

Writes
^^^^^^

A write to ENABLE or QUANTUM_D changes the ring's copy at the ``ring_clk``
edge that captures the access and is then loaded into the core. It takes
effect in the core within five ``core_clk`` cycles after that edge. A load
copies all the configuration at once, so the core never uses a mix of two
writes. Writes are loaded in the order in which they were made, and the core
ends with the last one. A load during traffic loses and duplicates no slot.
A write is sure to be loaded only if ``core_clk`` runs, with more than four
cycles in each ``ring_clk`` cycle, from the edge that captures it until it
takes effect. ``core_clk`` may otherwise stop while the ring runs: accesses are
still served, and a snapshot completes once ``core_clk`` runs again.

Pipe enable
^^^^^^^^^^^

ENABLE bit P is a power control for pipe P. While it is 0 in the core,
``foldP_ready`` and ``nativeP_ready`` are 0, so the ports of pipe P accept
nothing, and the
regional clocks of that pipe stop once its regions are empty. Nothing else
changes. Slots that pipe P accepted earlier are delivered, including folds
still queued at its source, and folds from other pipes to destination P are
delivered at ``mergedP``. A cleared bit stops the ports at the latest five
``core_clk`` cycles after the ``ring_clk`` edge that captures the write, and a
set bit lets them accept again within the same time.

From release 1.2, software can see when a pipe that it has disabled has
stopped. After clearing ENABLE bit P it reads STATUS until bits P and 4+P are
both 0, and both regional clocks of pipe P have then stopped. The source bit
then stays 0 until the pipe is enabled again. The destination bit rises again
whenever another pipe folds to pipe P, because the destination's clock runs
while such a fold passes, so a destination that must stay stopped needs the
other pipes to stop folding to it.

Pipe status
^^^^^^^^^^^

STATUS is added in release 1.2. Bit P describes source P and bit 4+P
destination P. A bit is 0 when ENABLE bit P is 0 in the core and the region
holds no slot, which is when the region's clock has stopped. A region holds a
slot at a ``core_clk`` edge when the slot is in the region just after that
edge.

=============  =============================================================
Region         Slots it holds
=============  =============================================================
source P       every fold accepted at ``foldP``, from the edge that accepts
               it to the edge before the one that writes it into its
               destination's merge buffer, which comes at least five edges
               after the acceptance and at least one edge before the delivery
destination P  every native slot accepted at ``nativeP``, from the edge that
               accepts it, and every fold to pipe P, from the edge that grants
               it a credit, which comes at least four edges before its
               delivery, in both cases to the edge that delivers it at
               ``mergedP``, that edge included
=============  =============================================================

The status register is on the ungated ``core_clk``. At every edge E it takes,
for each bit, ENABLE bit P as applied in the core ORed with the activity of
the region, so the value that it takes at E is 0 exactly when ENABLE bit P was
0 in the core just after edge E-1 and the region held no slot at edges E-2
and E-1. While the core is in reset it counts as enabled, so every bit is 1.

Each bit then passes its own two-flop synchronizer in ``ring_clk``, and the
ring node's output register takes it for the read. A read captured at
``ring_clk`` edge R therefore describes the core at three ``core_clk`` edges,
its window, which lie later than two ``ring_clk`` cycles plus four
``core_clk`` cycles before R and no later than two ``ring_clk`` cycles plus
one ``core_clk`` cycle before R.

* A bit reads 0 only if, at one of the last two edges of the window, ENABLE
  bit P was 0 in the core and the region held no slot.
* A bit reads 0 if ENABLE bit P was 0 in the core and the region held no slot
  at every edge of the window.

A 0 is therefore at most two ``ring_clk`` cycles plus three ``core_clk``
cycles old (18.7 ns). Once ENABLE bit P is 0 in the core and the region holds
no slot from edge X on, every read captured at least two ``ring_clk`` cycles
plus three ``core_clk`` cycles after X returns 0 in that bit, for as long as
this lasts.

A 0 promises nothing beyond its edge. The bits are sampled independently, so
the bits of one read may come from neighbouring ``core_clk`` edges, and no
two bits are promised to be coherent. A destination bit that reads 0 can
return to 1 at any time, because other pipes may still fold to pipe P. A
source bit that reads 0 stays 0 until ENABLE bit P is set or the core is
reset, because a disabled source accepts nothing. A 1 only says that the pipe
was enabled or its region held a slot at some edge of the window.

A read of STATUS is served, with ``ring_out_ack`` at 1 and the data
``{24'd0, STATUS}``. A write to STATUS passes unchanged, with its data and
acknowledge as for an unmapped address. It changes no register and starts no
configuration load.

A core reset sets STATUS to 0xFF. After the reset the core runs with ENABLE
at 4'hF until its configuration is loaded again, within twelve ``ring_clk``
cycles, so STATUS reads 0xFF until then, and the bits of a pipe that the ring
keeps disabled fall afterwards by the rules above.

STATUS has no ring reset value. Its synchronizers keep running through a ring
reset, so a read after a ring reset alone, the first one served included,
returns the core's state by the rules above. Note that a ring reset returns
ENABLE to 4'hF, and the core loads that value during the ring reset or after
it (see A reset of one domain alone). A disabled, empty pipe therefore reads 0
in the first reads after a ring reset only while its window still lies before
that load, and reads 1 once the load has enabled it again.

Counters and snapshot
^^^^^^^^^^^^^^^^^^^^^

The sixteen counters count in ``core_clk``, 32 bits each, wrapping at 2^32.
They are read through a snapshot. A write to SNAPSHOT while busy is 0 sets
busy, and the core then copies all sixteen counters at one ``core_clk`` edge.
Busy reads as 1 until the copy is readable on the ring, and reads of the
counter registers return the previous copy until then. A write to SNAPSHOT
while busy is 1 is served and ignored. While ``core_clk`` runs, every read of
SNAPSHOT captured twelve or more ``ring_clk`` cycles after the command, or
after the end of a core reset that the snapshot meets, returns busy 0.

A copy holds every transfer that completed at least four ``core_clk`` cycles
before the ``ring_clk`` edge that captured the command, and none that
completed after busy was read as 0. Counters of an idle block are exact.

Resets
------

Both resets are asserted and released synchronously. Each reset pin passes a
two-flop synchronizer in its own clock domain. In the core, the synchronized
reset is registered once more in every region, so that each region has a
local copy. The internal core reset is therefore asserted just after the
third rising edge of ``core_clk`` that samples ``core_rst_n`` low, and
released just after the third rising edge that samples it high. The internal
ring reset is asserted and released just after the second such edge of
``ring_clk``. Every register of a domain that has a reset value is cleared at
the same edges, so the other domain never sees a torn state.

================  ===========================  ====================================
Reset             Minimum length               Clears
================  ===========================  ====================================
``core_rst_n``    4 ``core_clk`` cycles        every slot in the block, the tags,
                  (no ``ring_clk`` edge is     queues, credits, arbiters, counters,
                  needed)                      and the core's configuration copy,
                                               and sets STATUS to 0xFF
``ring_rst_n``    4 ``ring_clk`` cycles, with  the ring registers (ENABLE,
                  ``core_clk`` running         QUANTUM_D, the snapshot copy, busy)
                                               and the ring output register
================  ===========================  ====================================

Outputs in reset
^^^^^^^^^^^^^^^^

While the core is in reset, ``foldP_ready``, ``nativeP_ready`` and
``mergedP_valid`` are 0 and ``mergedP_data`` is 0. They fall just after the
third edge that samples ``core_rst_n`` low. A transfer can still complete at
that edge, and none completes at any later edge until the reset ends. Slots
accepted before the reset and not yet delivered are discarded. While the ring
is in reset, every ``ring_out_*`` is 0 and accesses arriving at the node are
dropped, just after the second ``ring_clk`` edge that samples ``ring_rst_n``
low. An access captured at that second edge is still made, with its
``ring_out_*`` at 0, and the reset then clears what it wrote.

The ready outputs rise just after the third edge that samples
``core_rst_n`` high, so a transfer can complete in the first cycle after the
reset ends (at the fourth such edge). A ring access captured at the third
edge that samples ``ring_rst_n`` high is served as usual.

A reset of one domain alone
^^^^^^^^^^^^^^^^^^^^^^^^^^^

A core reset alone leaves the ring registers as they are. The core's
configuration copy returns to the reset values during the reset and is
loaded again from the ring registers within twelve ``ring_clk`` cycles after
the reset ends, whatever the number of writes made before the reset. Until
that load, the core runs with the reset values. The counters restart from 0.
A snapshot that is in progress when the core resets still completes. Its
copy holds the counts from just before the reset or counts from after it,
never a mix, depending on how far the handshake had gone.

A ring reset alone leaves every slot, tag, queue and counter of the core as
it is, and STATUS keeps following the core (release 1.2). The ring
registers return to their reset values, and the core's configuration copy is loaded with those values within one ``ring_clk`` cycle
and five ``core_clk`` cycles after the ring reset ends, so the behaviour of
the core again matches what the ring reads back. Busy is 0 after a ring reset, the snapshot copy reads 0,
and a snapshot in progress is abandoned.

Both resets together leave the block as after power-up, and either may end
first. At power-up, however, the ring registers and the configuration toggle
hold unknown values until the ring reset takes effect, and the core loads its
configuration copy from them. The first core reset after power-up must
therefore last until at least the third ``ring_clk`` edge that samples
``ring_rst_n`` low. With a shorter first core reset, ENABLE and QUANTUM_D in
the core are undefined until the load that the ring forces after its own
reset.

Where requests meet
-------------------

=============================================  ==========================================================
Case                                           Outcome
=============================================  ==========================================================
Several sources request one destination        one is granted per cycle, in round-robin order
One source has folds for several destinations  one destination per cycle, round robin among those granting
Credit return and grant in one cycle           the returned credit can be granted from the next cycle
Tag freed and allocated near one edge          the tag is written again at the earliest one edge after
                                               its metadata read, never at the same edge
Folded and native slot at one destination      the deficit round-robin rules above
Ring access during a snapshot                  counter reads return the previous copy until busy is 0,
                                               a second SNAPSHOT write is ignored
Configuration load during traffic              takes effect at one core edge, no slot lost or duplicated
ENABLE cleared with a valid offered            no transfer completes once the load has taken effect
ENABLE cleared with slots queued               every queued slot is delivered and every tag returns
STATUS read while a pipe drains                each bit by the rules of Pipe status, with no
                                               coherence between bits (release 1.2)
STATUS read up to two ring cycles after an     describes the core before the write has taken
ENABLE write                                   effect (release 1.2)
Fold to a disabled, stopped destination        its STATUS bit returns to 1 while the fold passes
                                               (release 1.2)
Write to STATUS                                passes unchanged and loads nothing (release 1.2)
Fold to the source's own pipe                  delivered at the source pipe's merged output
Reset during a transfer between clocks         as in the reset section, the transfer completes or is
                                               repeated so that the core ends with the ring's values
=============================================  ==========================================================

Minimum and maximum values used by verification
-----------------------------------------------

=======================================  ========================
Figure                                   Value
=======================================  ========================
Fold queue entries per destination       32
Tags per source                          128
Merge buffer depth                       5
Fold buffer and native buffer entries    2
Idle-block fold latency                  6 edges after acceptance
Idle-block native latency                1 edge after acceptance
Sustained folded slots, permutation      4 per cycle
Configuration load, after the ring edge  5 ``core_clk`` cycles
Snapshot busy reads 0, from             12 ``ring_clk`` cycles
                                         after the command, or
                                         after the end of a core
                                         reset that it meets
STATUS window, last edge before capture  2 ``ring_clk`` + 1
                                         ``core_clk`` cycles
STATUS window                            3 ``core_clk`` edges
STATUS age of a 0                        2 ``ring_clk`` + 3
                                         ``core_clk`` cycles
Fold in its source after acceptance      at least 5 edges
Fold's grant before its delivery         at least 4 edges
=======================================  ========================
