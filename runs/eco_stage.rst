ECO stage on the routed layout
==============================

The ECO stage (``flow/eco.tcl``, ``make eco``) extracts the routed wires,
reads them for each corner, repairs slew, capacitance, setup and hold in
func and then hold in shift, legalizes the new cells with every old cell
locked, and routes the block again, with a metal-free swap stage after it.
It was run five times (eco1 to eco5 in the table of runs). The first two
did not reach a routed layout, the third routed but moved the slack, the
fourth (with the swap stage, swap1) is the stage as it now stands, and the
fifth was stopped. Sign-off of the fourth run's layout (rel2, below) closed
slack and the Liberty check but failed DRC and LVS on its GDS, so the stage
is not in the signed path and the release layout is the detailed router's
(full2).

Trial on the first full run's layout
------------------------------------

Extracted in the ECO session, the first full run read a slow-corner setup
slack of +8.6 ps and hold slacks of -14.9 ps (slow) and -9.5 ps (fast),
within 2.6 ps of the sign-off command's +8.6, -17.5 and -11.6 ps. Repair
inserted 6 buffers on 5 slew nets and 1,080 hold buffers, 1,084 nets were
routed again, and the estimated hold slack came to +5.0 ps, the margin. The
run was stopped at 20% of the first detailed-routing pass, at 31 GB and
rising, so that it would not meet the closing run's routing on the
machine's 47 GB.

An earlier version of the flow constraints held every net to a fanout of
32. In the ECO session that repair split 1,203 nets with 7,913 buffers, and
the split nets kept their old extracted wire on the driver, which read
-687 ps of setup. The fanout bound was dropped, and the flow now repairs
slew and capacitance to 80% of the limits instead.

Closing run's layout
--------------------

==================================  ==========  ==========
Extracted in the ECO session        Before      After edits
                                                (estimated)
==================================  ==========  ==========
setup, slow corner                  +6.5 ps     +0.5 ps
hold, slow corner                   +21.4 ps    +22.2 ps
hold, fast corner                   -1.2 ps     +5.0 ps
pins over the slew limit            82          0
==================================  ==========  ==========

Repair inserted 4 buffers on 3 slew nets and 72 hold buffers (150
endpoints under the 5 ps margin), and 153 nets were routed again. The
incremental global route ran, and the detailed route then read 0
violations over the first 20% of the die, after which the count rose to
2,994,102 at the end of the first pass, with ``checkConnectivity break``
on nets that the ECO had not touched (``native1_data[203]`` among them),
and the router crashed with a segmentation fault after 13 minutes at
40 GB.

The likely cause is that ``global_route -start_incremental``, in a session
that loaded a routed database, routes every net afresh, so that the wires
of untouched nets lie outside their new guides. The stage now destroys
every signal wire after the edits and routes the whole block from new
guides, which costs a full detailed route (about 65 minutes and 33 GB
here) but no guide mismatch. That version has not been run yet.

Third run (eco3): one route from new guides
-------------------------------------------

The stage was split into two edit sessions (func, then shift) and one
route session, so that the block is routed once. Each edit session reads
the extracted wires over a placement estimate of every net, so that a net
that lost its wires in an earlier session, or whose cells the session
moves, is timed on its estimate. Hold and setup are repaired to 8 ps and
slew and capacitance to 80% of the limits. In func, each output buffer
more than 10 um from its pin moves to the pin, because ``merged3_valid``'s
buffer sat 102 um from its pin with 46 ps of wire after it, which the
Liberty view does not carry.

The func session moved 75 output buffers, inserted 30 buffers on 26 nets
for slew and capacitance and 230 hold buffers (609 endpoints under 8 ps),
resized one cell for setup, and changed 1,423 nets; its estimate after the
edits was +8.7 ps of setup at the slow corner and +8.0 ps of hold at the
fast one. The shift session found hold at +8.3 ps (those nets on their
estimates) and made no edit. The route session destroyed every signal wire,
routed the block globally afresh (0 overflow) and in detail (0 violations,
63 minutes, 33.5 GB). Extracted after routing, in func:

======================  ==========  ==========
Figure                  Slow        Fast
======================  ==========  ==========
setup                   -34.7 ps    +174.4 ps
hold                    +17.8 ps    -15.1 ps
pins over the slew      0
limit
======================  ==========  ==========

Two things moved. Seven ``fold1_meta`` inputs to ``u_source1.skid_head``
missed setup by up to 35.3 ps at SS: each had taken a second ``HB4xp67``
hold cell (91.5 ps at SS) on a path that had 89.5 ps of setup on the
closing layout, and the new route lengthened the net after the path's
``OA211x2`` from 10.8 to 16.4 fF (+10 ps) and the hold cells' own nets
(+7 ps). And 126 endpoints missed hold at FF, by up to 15.1 ps, on scan
inputs inside ``u_source1`` and ``u_source3`` whose capture leaf buffer
slowed: ``clkbuf_leaf_15_u_gate_source1`` went from 40.6 to 64.2 ps at FF
on a rerouted clock net. A fresh global route gives every net, the clock
tree's among them, a new guide, and so a new detailed route; slack then
moves by tens of ps, more than any margin that the repair can keep.

The route session now destroys every wire but keeps every guide: an
untouched net is routed again along the guide of the flow's global route,
and each edit session gives new guides to the nets it changes by an
incremental global route around its edits. A trial on the closing layout
showed that the incremental global route leaves the guides of untouched
nets as they were (0 of 940 sampled nets changed) and guides the new nets.

Fourth run (eco4): one route along the kept guides
--------------------------------------------------

The edit sessions made the same edits as in eco3 (75 output buffers moved,
30 buffers for slew and capacitance, 230 hold buffers, 1,423 nets changed;
the shift session again found hold at +8.3 ps and made no edit), and gave
the changed nets new guides by the incremental global route. The route
session destroyed every signal wire and routed the block in detail along
the guides (0 violations, 1,431 nets without wires before it). Extracted
after routing, in func:

======================  ==========  ==========
Figure                  Slow        Fast
======================  ==========  ==========
setup                   -7.7 ps     +176.8 ps
hold                    +22.4 ps    +5.7 ps
pins over the slew      30
limit
======================  ==========  ==========

Keeping the guides held hold within 2.3 ps of the edit session's estimate,
against 23 ps in eco3. Three ``fold1_meta`` inputs to
``u_source1.skid_head`` still miss setup at SS (worst -7.2 ps in the sign-off
corner's libraries), on the paths that took a second ``HB4xp67`` hold cell,
and the new detailed route of ``net13835`` (a ``BUFx24`` with 142 loads and
16.6 fF of wire) raised the slew at its far loads from 243 to 331 ps at FF.

A route session that kept the untouched nets' wires as well, and routed only
the changed nets, was tried on the same edits: the detailed router read 0
violations over the first 20% of the die and 1,137,023 at 30%, as in eco2,
and was stopped. Routing the changed nets alone over the old wires does not
work with this router here, so the stage routes every net along its guide.

Swap stage (swap1) on eco4's layout
-----------------------------------

``flow/eco_swap.tcl`` (stage ``5_7_eco_swap``) reads the route session's
extracted wires for both corners, takes every endpoint within 5 ps of setup
at the slow corner, and gives each data cell on its worst path the SLVT
twin of its master. The twins have the same footprint and pins, so no wire
changes and only the GDS's threshold layers differ. A swap that would take
hold at the fast corner under 3 ps, on that endpoint or anywhere, is
undone. On eco4's layout it found 7 endpoints and made 42 swaps (the two
``HB4xp67`` hold cells, the ``HB3xp67`` port buffer, ``NAND2x1``,
``OA211x2`` and ``AOI21x1`` of each ``fold1_meta`` path), with no swap
undone:

======================  ==========  ==========
Figure (flow's view)    Before      After
======================  ==========  ==========
setup, slow corner      -7.7 ps     +7.0 ps
hold, fast corner       +5.7 ps     +5.7 ps
pins over the slew      30          30
limit
======================  ==========  ==========

The slew misses are the far loads of ``net13835``, the select of source 2's
skid register multiplexers (``u_source2.skid_tail_valid`` through an
``AND2x2`` into one ``BUFx24`` with 142 loads in a 9 by 17 um patch at the
northeast corner). Their slew comes from the routed wire's resistance, not
the driver: an SLVT driver moved the worst pin from 331.2 to 329.2 ps at
FF. Mending it needs new buffers on that net and so another route, which
this stop does not run.

Sign-off of the swapped layout (rel2)
-------------------------------------

``finish``, ``make views`` and the views' Liberty check ran on swap1's
layout in the working checkout (commit 1104348), and the sign-off command
with ``--record`` and ``make -k -j4 own-checks`` ran side by side on a
clean clone of commit 289eb1b holding those results. The sign-off command
was stopped after 25 of its checks had reported, once DRC and LVS had
failed, to make room for the release run; faults, record, clocks, sdc,
constrained, exceptions, goals and the remaining own checks did not
report. What reported:

=====================  =================================================
Check                  Result
=====================  =================================================
slack                  pass, 36 of 36 items: every mode and corner, worst
                       setup +7.5 ps (func SS), worst hold +4.6 ps (shift
                       FF)
electrical             open: 30 pins over 320 ps at FF in func and shift,
                       worst 331.2 ps, the far loads of ``net13835``
drc                    fail: 28 wires, vias or pins of the database missing
                       from the GDS; M2.S.2 (2), M2.S.6 (176), M3.S.6
                       (1,271), V1.M2.EN.2 (17,013) and V1.S.3 (11) markers
                       in the 72 windows that the deck ran on
lvs                    fail on the same 28 missing shapes
rebuilt, placement,    pass
size, structure,
design, grid, equiv,
bench, coverage,
macros, crossings,
parasitics, corners,
power, gatesim, ir,
mutants, rtl
Liberty check (own)    pass at SS, TT and FF: clock-to-output within 2.53
                       ps, hold within 3.95 ps (SS), in the working
                       checkout
=====================  =================================================

Moving the 75 output buffers to their pins closed the Liberty check: the
``merged*_valid`` clock-to-output difference fell from 10.0, 11.7 and
13.0 ps to under 2.6 ps at every corner.

The flow's own detailed route writes patch shapes (``RECT`` in the DEF's
wires) at many vias, such as the M2 extensions that enclose a ``V1``; the
ECO route session's wires have none, and its DEF holds 484,000 lines of
net wiring for 91,892 nets against 1,980,000 for 91,254 in full2's. The
V1.M2.EN.2 markers are spread over every window the deck ran on, as that
difference would give. The cause, found in the next stop, is below.

Cause of the lost patch shapes
------------------------------

The route session extracted its wires before it wrote the database, and
``extract_parasitics`` rewrites every wire of the block in its own order.
A session that read the closing layout (``5_3_fillcell.odb``) and only
extracted, counting the wire codes of every net before and after, found:

=====================  ==========  ==========
Wire code              Before      After
=====================  ==========  ==========
path starts            1,876,796   91,250
patch rectangles       150,354     0
rule entries           972         120
vias                   963,304     963,304
pin connections        0           334,031
=====================  ==========  ==========

Every via stays, but every patch rectangle goes, which gives the
V1.M2.EN.2 and spacing markers of rel2, and the rewritten wires lose most
of their non-default rule entries. eco4's route database, read the same
way, had one path start per net and no rectangle at all. The flow's own
final report writes its database ahead of the extraction, which is why the
flow's GDS was clean. The route session now writes its database before it
extracts. The edit sessions' databases still carry rewritten wires, which
the route session destroys before it routes.

Sixth run (eco6): the database written ahead of the extraction
--------------------------------------------------------------

eco6 is ``make eco`` at commit c3cd793 on full2's routed layout, with the
route session writing its database before it extracts, and with one more
edit in the func session: each data net with more than 100 loads on one
driver gets a buffer (``BUFx12f``) per group of at most 36 loads, cut by
position across the longer side of its patch, because ``net13835``'s far
loads went from 243 to 331 ps at FF when eco4 routed it again along the
same guide. Five nets qualified, each on paths with over 100 ps of setup
and hold slack on the flow's wires (``net13835``: 142 loads in 4 groups;
``net14179``, ``net14159``, ``net14057``: 103 to 107 loads in 3 groups;
``net15914``, the ring node's copy enable: 121 loads in 4 groups), 17
buffers in all.

The func session otherwise made eco4's edits (75 output buffers to their
pins, repair of slew and capacitance to 80% of the limits, hold and setup
to 8 ps) and changed 1,443 nets; the shift session found hold at +8.3 ps
and made no edit. The route session destroyed every signal wire and routed
the block along the guides in 62 minutes (0 violations, 32.9 GB). The swap stage
then gave SLVT twins to 77 cells on 15 endpoints within 5 ps of setup,
with no swap undone:

======================  ==========  ==========  ==========
Figure (flow's view)    Edits       Route       Swap
                        (estimate)
======================  ==========  ==========  ==========
setup, slow corner      +8.7 ps     -11.0 ps    +6.5 ps
hold, fast corner       +8.0 ps     +5.3 ps     +5.3 ps
pins over the slew      0           0           0
limit
======================  ==========  ==========  ==========

The swapped database's wires hold 151,003 patch rectangles and 990 rule
entries (full2's: 150,354 and 972), counted the same way as above.
