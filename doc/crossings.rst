Loach-PFE clock crossings
=========================

The block has two functional clock domains, ``core_clk`` and ``ring_clk``,
which are asynchronous to each other. Every signal between them passes
between ``pfe_ring_node`` on ``ring_clk`` and ``pfe_config`` on the ungated
branch of ``core_clk``. Four single-bit levels cross through two-flop
synchronizers (``pfe_sync``), and from release 1.2 the eight STATUS bits as
well, one synchronizer each. Two groups of held data are sampled under
an enable that is derived from one of those synchronizers. Each reset pin
passes a two-flop reset synchronizer (``pfe_reset_sync``) in its own domain.

Crossings
---------

=======================  ===============  ==============================  =======================================  ==============================
Signal                   From             To                              Scheme                                   Reset of the source flop
=======================  ===============  ==============================  =======================================  ==============================
``core_rst_n``           pin              ``u_core_reset_sync``           reset synchronizer                       none
``ring_rst_n``           pin              ``u_ring_reset_sync``           reset synchronizer                       none
``cfg_toggle``           ring node        ``u_config.u_sync_toggle``      synchronizer                             ring reset, 0
``cfg_enable``,          ring node        ``u_config`` core copy          held data, qualified by                  ring reset, 4'hF and 8'd1
``cfg_quantum_fold``,                                                     ``u_sync_toggle``
``cfg_quantum_native``
``stale``                ``u_config``     ``u_ring_node.u_sync_stale``    synchronizer                             core reset, 1
``snap_req``             ring node        ``u_config.u_sync_req``         synchronizer                             ring reset, 0
``snap_ack``             ``u_config``     ``u_ring_node.u_sync_ack``      synchronizer                             none, held during core reset
``snap_hold``            ``u_config``     ``u_ring_node`` copy            held data, qualified by                  none
                                                                          ``u_sync_ack``
``status`` (8 bits,      ``u_config``     ``u_ring_node.u_sync_status``    synchronizer, one per bit                core reset, 8'hFF
release 1.2)
=======================  ===============  ==============================  =======================================  ==============================

Each synchronizer's first stage takes exactly one flop output of the other
domain, or one reset pin, and feeds only the second stage. The synchronizer
flops have no reset, so they keep running while either domain is in reset.
The held data (68 configuration bits and 512 counter bits) are flop outputs
that change only at the times given below.

The margins below assume that every crossing path, data and synchronizer
input alike, is shorter than one ``core_clk`` period, and that a
``ring_clk`` period (8 ns) is longer than four ``core_clk`` periods (3.6
ns). The constraints hold the crossing paths to one ``core_clk`` period with
a maximum delay.

Configuration
-------------

A served write to ENABLE or QUANTUM_D changes the ring register and flips
``cfg_toggle`` at the same ``ring_clk`` edge. In the core, ``u_sync_toggle``
passes the toggle through two flops, and ``toggle_seen`` holds its previous
output. When the two differ, all 68 configuration bits are loaded at one
edge, and ``stale`` is cleared. The load falls on the third or fourth
``core_clk`` edge after the ring edge, inside the five cycles that the
specification allows.

The ring registers change only at a served write, which also flips the
toggle, and at the first edge of a ring reset. The core samples them at the
second edge after the first synchronizer stage has captured the new toggle,
so the data have been stable for at least two ``core_clk`` cycles. The next
change comes at the next ring edge at the earliest, about 5 ns after the
sample. Because ``toggle_seen`` has no reset and follows the synchronizer
through a core reset, a load is only ever started by a toggle edge, never by
the end of a core reset.

Writes in consecutive ring cycles flip the toggle in consecutive ring
cycles, and each flip is loaded before the next, so the core passes through
every written value and ends with the last one.

The ring also flips the toggle in the first cycle after a ring reset
(``reset_reload``) and in every ring cycle while ``u_sync_stale`` shows the
core's ``stale`` flag at 1. These flips reload values already loaded, so
they are harmless in normal operation. A write that is served in one of
those cycles gives a single flip.

Counter snapshot
----------------

The snapshot is a four-phase handshake in which the core takes its copy as
the acknowledge falls, and the ring loads it after it has seen that fall.

=====  ===========================================================================
Step   Action
=====  ===========================================================================
1      A served SNAPSHOT write while busy is 0 sets ``snap_req``. Busy reads 1.
2      The core sees the request through ``u_sync_req``, and ``snap_ack`` rises.
3      The ring sees the acknowledge through ``u_sync_ack``, clears ``snap_req``
       and sets ``snap_release``.
4      The core sees the request low. At that edge ``snap_hold`` takes the
       sixteen counters and ``snap_ack`` falls.
5      The ring sees the acknowledge low. At that edge the ring's copy takes
       ``snap_hold``, ``snap_release`` clears, and busy reads 0.
=====  ===========================================================================

While ``core_clk`` runs and no core reset meets the snapshot, busy is 1 for
six ring cycles, against the twelve that the specification allows. Each
acknowledge edge comes two to four ``core_clk`` cycles after a ring edge, well
clear of the next one, so the count does not depend on the phase of the two
clocks. A SNAPSHOT write while busy is 1 is acknowledged on
the ring and changes nothing. Counter reads return the previous copy while
busy is 1, because the copy changes at the same edge as busy. After a ring
reset they return 0 until the first copy, because ``copy_valid`` masks the
copy in place of a reset on its 512 bits.

The counters are copied at step 4, more than one ring cycle after the
command was captured, so the copy holds every transfer completed four
``core_clk`` cycles before the command. The copy is taken before busy falls,
so it holds no transfer completed after busy was read as 0.

``snap_hold`` is written only at a falling acknowledge. The acknowledge can
rise again only after a new request, and the ring raises a request only from
idle, after it has loaded the copy. The ring loads ``snap_hold`` only in
``snap_release`` with ``u_sync_ack`` low, at least two ring edges after the
write, and the held bits then stay unchanged until the next command.

Pipe status (release 1.2)
-------------------------

``u_config.status`` is registered on the ungated ``core_clk`` from the
applied enables and the regions' activity terms, and each of its eight bits
passes its own two-flop synchronizer in the ring node. The only logic
between the status register and a first stage is the inverter that the
register's inverting output needs. The bits are independent levels. A read
can show one bit from one ``core_clk`` edge and another bit from the next,
and the specification claims no coherence between them. A bit that changes
while its first stage samples it may resolve either way, and the next ring
edge then takes the settled value, so a change shows in a read at most one
ring cycle later than it would without the crossing. The bound of a read's
age in the specification includes that cycle.

The path from the status register to a first stage is held to one
``core_clk`` period by the maximum delay of the core-to-ring crossings. In
shift mode, hold into the ring scan flops' D pins from core registers is cut
as for the other crossings, and the status flops' scan inputs stay timed.

Reset synchronizers
-------------------

Each reset synchronizer has two flops without reset. The internal reset
(``rst``) is the inverted second flop, so it is asserted just after the
second edge that samples the pin low and released just after the second edge
that samples it high. In the ring domain every flop with a reset value is
then cleared synchronously at the following edges. In the core domain the
internal reset is registered once more in each region (``source_rst``,
``dest_rst`` and ``center_rst``, on the ungated ``core_clk``), and those
copies clear the region's flops and mask its outputs one edge later. The
copies are registers of the core domain, not a second synchronizer, so every
region leaves reset at the same edge. The ring outputs are ANDed
with the inverted internal reset and with the output register's valid flop,
so every ``ring_out_*`` is 0 from just after the edge at which the reset is
asserted, and an access captured at the third edge that samples the pin high
is served.

Core reset alone
----------------

At the first edge of a core reset, the core copy takes its reset values
(enables 4'hF, quanta 1) and ``stale`` is set. The ring starts flipping
``cfg_toggle`` at the third ring edge after ``stale`` rises and flips it in
every ring cycle while it sees the flag high. Toggle edges that arrive
during the reset are followed by ``toggle_seen`` and load nothing. The first
toggle edge after the reset ends loads the ring registers and clears
``stale``. The ring sees the flag fall about two ring cycles later and stops
flipping, and the flips in between reload the same values. The core
therefore holds the ring's values within three ring cycles after the reset
ends, whatever the number of writes made before it, because each load copies
the registers and not a change.

A core reset held for a long time while writes arrive leaves the ring
registers to collect the writes, and the load after the reset brings the
last values. A write whose toggle edge reaches the core during the reset is
dropped there and loaded by the reload after the reset. A write whose toggle
edge reaches the core after the reset is itself the load that clears
``stale``.

``snap_ack`` holds its value through a core reset, and ``snap_hold`` has no
reset and is not written during it. The outcome of a snapshot depends on the
handshake phase at the first edge of the reset.

==========================================  =====================================================
Phase at the reset                          Outcome
==========================================  =====================================================
idle                                        nothing changes on the ring, the counters restart
request set, acknowledge low                the acknowledge rises after the reset, and the copy
                                            holds counts from after the reset
acknowledge high (steps 2 to 4)             the ring waits in ``snap_release`` until the reset
                                            ends, then the core copies and drops the
                                            acknowledge, so the copy holds counts from after
                                            the reset
acknowledge low, ring not yet loaded        the ring loads the copy taken before the reset
(between steps 4 and 5)
==========================================  =====================================================

The last row lasts about three ring cycles at the end of every snapshot. The
ring decides to load as soon as it sees the falling acknowledge, and a reset
that starts after the core has taken its copy cannot reach the ring's
decision through a synchronizer in time. A snapshot in progress therefore
returns counts from after the reset in every phase except this one, in which
it returns the copy taken just before the reset.

Ring reset alone
----------------

At the first edge of a ring reset, ENABLE and QUANTUM_D take their reset
values and ``cfg_toggle`` is cleared. If the toggle was 1, this edge is
itself a toggle edge, and the core loads the reset values during the ring
reset. If it was 0, the core keeps its values until the reload flip in the
first cycle after the reset. Which of the two applies depends on the number
of flips before the reset, and both end with the same load. In both cases
the core holds the reset values within one ring cycle and four ``core_clk``
cycles after the reset ends. A write served at the last edge before the
reset flips the toggle one ring period before the registers clear, and the
core has sampled it by then.

The reset clears ``snap_req``, ``snap_release`` and ``copy_valid``, so busy
and the counter registers read 0 and a snapshot in progress is abandoned. If
the core's acknowledge was high, the core sees the request low, copies and
drops the acknowledge while the ring is idle and ignores it. The ring reset
lasts at least four ring cycles with ``core_clk`` running, so the
acknowledge is low in ``u_sync_ack`` by the time the ring leaves reset, and
the next command starts a complete handshake.

Both resets
-----------

Both copies of the configuration return to their reset values, and the
ring's reload flip and the flips caused by ``stale`` load the core again
whichever reset ends first. The core's acknowledge can be left high by a
snapshot in progress, or by the power-up state, because it has no reset. The
core drops it, with a copy, once it sees the request low after its own
reset. A SNAPSHOT command that the ring captures while ``u_sync_ack`` still
shows the old high level passes step 3 at once, so its request lasts one
ring cycle. The core answers that request with a new copy two to four
``core_clk`` cycles after the request falls, at least 4 ns before the ring
can load it, so the copy is still taken after the command.