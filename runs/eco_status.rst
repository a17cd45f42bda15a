Release 1.2: the STATUS register by functional ECO
==================================================

Release 1.2 adds the read-only STATUS register at 8'h02 to the signed
release 1.1 layout without a new run of the flow. The RTL change is
``eco/status_rtl.patch``, which ``make eco-source`` applies to a copy of
``rtl/`` in ``build/eco/src``, and ``make eco-synth`` synthesizes that copy
with the frozen flow's own synthesis. Its netlist is the reference of the
sign-off command's ``equiv`` check for the ECO configuration,
``signoff/loach_pfe_eco.toml``. The layout change is a netlist edit on the
release 1.1 finished database (``eco/status_edit.tcl``), followed by a
detailed route of the changed nets over every other wire as it was
(``eco/status_route.tcl``) and the flow's own finishing in ``build/eco/flow``.

Start guard
-----------

The edit session first writes the start database's netlist as ``make
views`` writes the hand-off netlist and stops unless its SHA-256 is the one
of the release 1.1 notes (``eco/release_1.1_netlist.sha256``). ``make
eco-guard-bad`` gives the guard a copy of the start with one ``BUFx2`` grown
to ``BUFx4f`` and checks that it stops:

.. code-block:: text

   resized place15746 to BUFx4f_ASAP7_75t_L
   eco guard: FAIL start netlist 3c0f42827db9e5a0588d7bd2d70d587e11d1c79e32d400044220bb5e507020f1,
   release 1.1 netlist 722100d2b210bbed5fd163ec268382df893e480a688ed53b2102992dccd2d4b5

On the working build's finished database it passes with
``722100d2...d4b5``.

Netlist edit
------------

The edit works at the register inputs. Every start flop has only an
inverting output, so each term is taken from the flops' QN nets with the
inversion folded into the gate, and an inverter gives the true level where a
register input needs it.

==========================================  =====  ==============================================
Part                                        Cells  Cells and purpose
==========================================  =====  ==============================================
status register                             8      ``SDFHx1``, on the ungated ``core_clk`` leaf
                                                   nearest its place
next state of the source bits               4      ``NAND3x1`` of the reset copy, the applied enable
                                                   and the source's busy flop
next state of the destination bits          16     per destination ``NOR2x1`` and ``AND2x2`` (credit
                                                   count equal to the depth, 5), ``AND2x2`` with busy,
                                                   ``NAND3x1`` with the reset copy and the enable
buffers at far drivers                      9      ``BUFx2`` at each busy flop, ``BUFx4f`` at
                                                   ``center_rst``, so no existing net gains a long branch
level to the ring node                      8      ``INVx2``
synchronizers                               24     16 ``SDFHx1`` on the ``ring_clk`` leaf nearest
                                                   their place, 8 ``INVx1`` between the stages
read decode of 8'h02                        8      ``OR5x1``, ``OR5x1``, ``OR4x1``, ``NOR3x1``,
                                                   ``AND4x1``, ``AND2x2``, ``NAND2x1`` and a
                                                   ``BUFx4f`` for the 32 loads of its inverse
``out_data`` bits 31:8                      24     ``AND2x2`` on each existing D net
``out_data`` bits 7:0                       16     ``INVx1`` and ``AO22x1`` selecting the
                                                   synchronizer output
``out_ack``                                 1      ``OR2x2``
total                                       118
==========================================  =====  ==============================================

The plan counted about 40 gates. The edit has 94 cells besides the 24
flops, because the inverting flop outputs take 16 inverters, the far drivers
take 9 buffers and the decode takes 8 cells from the buffered port nets.
None of the resynthesized fan-in cones was copied, so the counter
multiplexers and the 512 copy flops are untouched. 82 start nets changed:
the D nets of the 32 ``out_data`` flops and of ``out_ack`` (33), the QN nets
of the flops that the new logic reads (25), the 18 buffered ring port nets
of the decode, two clock leaf nets, two scan enable nets and the two scan
links where the new flops were stitched in. The edit session's summary
counts 98, because it also counts the 16 new nets that carry the RTL's names
(``status[k]`` and the first stages' outputs).

The eight core flops go on chain 14, after ``u_config.snap_hold[48]``, and
the sixteen ring flops on chain 15, after ``u_ring_node.copy[478]``, each
first stage followed by its own second stage. ``scan_chains.txt`` is
renewed.

New cells are put at the centre of their loads, the fill and decap cells
within 4 um of those places are taken out, the legalizer places the new
cells with every start cell locked, and every fill cell that no new cell
overlaps is put back with its name and place. 163 fill and decap cells gave
their sites to new cells, and 159 new fill cells fill what is left. No wire
is extracted in the edit session, and the nets that changed lose their wires
and get new guides from an incremental global route.

On the edited netlist the sign-off command's ``equiv`` (against the patched
RTL's synthesized netlist), ``rtl``, ``structure`` and ``crossings`` checks
passed, and ``frozen`` found every kept item unchanged with 118 cells added,
none removed, resized or moved.

Why the earlier routes of changed nets blew up
----------------------------------------------

Both earlier attempts to route only the changed nets over the kept wires
(eco2 and the kept-wire trial after eco4, runs/eco_stage.rst) blew up in the
router: 2,994,102 violations and a crash at 40 GB, and 1,137,023 violations
at 30% of the die. Both ran on wires that ``extract_parasitics`` had
rewritten. eco2 extracted in the same session before its edits, and the
kept-wire trial routed the database of an edit session that had extracted
and then written it. The wire codes of such a database, counted with
``scripts/wire_codes.py`` on the edit session output of run eco6
(``5_5_eco_shift.odb``), show it:

=====================  ===================  =====================
Wire code              Release layout       Edit session output
=====================  ===================  =====================
patch rectangles       151,003              0
rule entries           990                  120
=====================  ===================  =====================

Every kept wire lacked the router's via enclosure and minimum-area patches,
and most of the clock trunk's wires had lost their non-default rule, so the
router found violations on almost every net it looked at and tried to
reroute all of them. The release 1.2 ECO extracts nothing before its route,
and its route works on the release layout's own wires.

Route of the changed nets
-------------------------

``eco/status_route.tcl`` reads the edited database, in which the 82 changed
start nets and the 118 new nets have no wires and new guides and every other
net keeps its wires, and runs the detailed router once over it (12 threads,
peak 35.2 GB):

=========  ==========
Iteration  Violations
=========  ==========
0          750
1          199
2          194
3          12
4          0
=========  ==========

The route took 23 minutes. Its first attempt stopped in the third iteration
with ``DRT-1231`` on ``u_dest3.merge_entry[4][228]/SI``, a pin of a net that
the edit did not touch, as the router does on routed blocks. That pin is
listed in ``eco/route_clear_pins.txt``: its net loses its wires before the
route and is routed again with the changed nets, after which the route
converged as above. A further stop of this kind adds its pin's net the same
way and starts the route again, up to three attempts.

After the first iteration, 101 of the 199 violations were metal spacing and
79 shorts. The nets named in them are the changed ones (the two scan enable
nets alone in 33) and 28 clock nets of the trunk and the regional trees
against the supply rails on M2, where the router reads the trunk's
double-spacing rule against wires that the release route had left. The
router mended those by rerouting pieces of the trunk nets, so the clock
figures are measured again below.

Timing after the route
----------------------

Slack by mode and corner, from the sign-off command on the extracted layout
of release 1.1 (run rel4) and of the ECO layout (run sig7, below):

=====  ======  ==============  ==============  ==============  ==============
Mode   Corner  Setup, rel4     Setup, sig7     Hold, rel4      Hold, sig7
=====  ======  ==============  ==============  ==============  ==============
func   SS      +6.1 ps         +6.4 ps         +20.9 ps        +21.6 ps
func   TT      +117.7 ps       +116.9 ps       +13.9 ps        +13.9 ps
func   FF      +177.2 ps       +176.6 ps       +5.7 ps         +4.4 ps
shift  SS      +5,580.4 ps     +5,580.1 ps     +20.3 ps        +20.3 ps
shift  TT      +5,692.0 ps     +5,691.6 ps     +13.5 ps        +13.6 ps
shift  FF      +5,753.2 ps     +5,752.3 ps     +4.2 ps         +3.8 ps
=====  ======  ==============  ==============  ==============  ==============

The worst paths are release 1.1's: setup from ``fold1_meta[170]`` to
``u_source1.skid_head[170]``, hold from ``native0_data[66]`` to
``u_dest0.skid_tail[66]``. Hold at FF on that path lost 1.3 ps in func and
0.4 ps in shift, because the route mended pieces of the trunk and moved
destination 0's gate from +2.4 to +3.3 ps against its plan. No repair round
was needed.

The new paths, timed in the flow's session on the finishing stage's
extraction (func, SS for setup and FF for hold): the status flops' scan
inputs hold by at least +18.3 ps and their D inputs by more, and their D
inputs have at least +477.7 ps of setup. The crossing from the status
register into the first synchronizer stages takes at most 120 ps of the
889 ps that the core-to-ring maximum delay allows. The ring node's output
register inputs have over 3.8 ns of setup. The new cell nearest a limit is
``eco_status_source2_next``: its input from source 2's busy buffer, about
150 um away, has 318.1 ps of slew at SS against the 320 ps limit.

Sign-off (run sig7)
-------------------

``signoff run signoff/loach_pfe_eco.toml --record`` in the working checkout
at commit 2ac0ba1, with the release 1.1 results of the earlier sessions and
the ECO's results in the build folder, gave SIGNOFF PASS: 30 checks passed,
with antenna (the kit has no antenna rules), faults (the ECO configuration
declares none) and levels (a flat design) not applicable, and record
renewed. Its main figures:

=====================================  =============================
Figure                                 sig7
=====================================  =============================
cells added, removed, resized, moved   118, 0, 0, 0
nets routed again (goal: 919, 1%)      328 of 92,026
router violations                      0
DRC markers in judged rules            0 (72 of 357 windows)
LVS                                    pass
worst slew                             318.1 ps (SS), limit 320 ps
power at the workload                  189.35 mW (release 1.1: 189.33)
static IR drop                         VDD 1.72%, VSS 1.66%
mutants caught                         28 of 30 (the two gate survivors
                                       of release 1.1)
line and branch coverage               100% of the patched RTL
=====================================  =============================

The 328 nets routed again are the 82 changed start nets, the one net
cleared for pin access, and the nets whose wires the router moved when it
mended the violations of its first iterations (pieces of the clock trunk
among them). ``frozen`` found ports, pins, pin order, outline, placement
and the clock tree unchanged, the clock tree but for the 24 new flops on
two existing leaf nets.

Own checks on the ECO layout
----------------------------

``make eco-own-checks`` on the same results, at commit 2c0f715:

=====================================  =============================================
Check                                  Result
=====================================  =============================================
scan shift                             pass, 16 chains (chain 14 at 1,109 flops,
                                       chain 15 at 656)
four-state reset                       pass on the patched RTL, its synthesized
                                       netlist and the ECO netlist
clock measurement                      pass: insertion 322.1 ps (SS), 235.7 ps
                                       (FF); skew 51.9 and 50.2 ps; gates within
                                       3.3 ps of the plan; 92.89% of ``core_clk``
                                       flops gated; SLVT 4.19%
grid IR                                pass: VDD 1.76%, VSS 1.93% at 260.3 mW
                                       (the default activity unscaled)
Liberty check of the renewed views     pass: within 3.67 ps (SS hold) at every
                                       corner
gate check (``make eco-gate-check``,    pass, 12 runs
in CI, patched RTL and bench)
=====================================  =============================================

The grid analysis scales the cells' power at the default activity to the
workload's budget. On a routed database the default activity already reads
144.8 mW, over the 80 mW budget, so the analysis now takes that power as it
is, which overstates the workload's and so the drop.

Build from an empty folder (run rel8)
-------------------------------------

``make signoff SIGNOFF_ARGS=--record`` ran on a clean clone of commit
e8491f2 with an empty build folder, an empty home folder and the locked
limits beside the clone. It built release 1.1 to its finished layout in
2 hours 36 minutes (detailed routes of 59 and 65 minutes at 8 threads),
then the ECO to its finished layout in 28 minutes (its route 22 minutes at
12 threads, peak 35.4 GB), the views, the sign-off run and the own checks,
4 hours 8 minutes in all.

The start guard passed on the rebuilt start::

   eco guard: PASS start netlist equals release 1.1 (722100d2b210bbed5fd163ec268382df893e480a688ed53b2102992dccd2d4b5)

The route of the changed nets repeated st2 exactly: 750, 199, 194, 12 and 0
violations, with the same single net (``_011468_``) routed again for pin
access. The edit and route databases, the finished database and the final
netlist are bit for bit the ones that sig7 signed, and the SPEF differs
only in its date line. Every view that ``make eco-views`` wrote has the
checksum of the release 1.2 notes, the GDS among them. ``make views`` in
the same clone wrote release 1.1's views with every checksum of the release
1.1 notes, its GDS with the fixed-date checksum of the release 1.2 notes.

The sign-off command ended with::

   SIGNOFF PASS loach_pfe_eco: 30 passed; not applicable: antenna, levels, faults, record
   figures: bench_fold_slots_per_kcycle=4000 bench_merged_slots_per_kcycle=4000 bench_cycles=3822 synth_cells=83428 die_area_um2=33548 core_area_um2=32758 cell_area_um2=13680 wire_length_um=6.3613e+05 power_mw=189.35 period_ns=0.889 setup_slack_ns=0.006364 hold_slack_ns=0.003774 timed_endpoints=73468 exceptions=11 excepted_endpoints=1780 max_delays_ns=0.889

lock passed (the locked limits were beside the clone), ``frozen`` found no
change but the 24 listed clock tree changes, and the goals read 0 cells
moved and 328 nets routed again. ``--record`` wrote runs/signoff.csv with
the figures that sig7 had written, so the file did not change. The own
checks gave the figures of sig7 in the table above: scan shift through 16
chains, four-state reset on the patched RTL and both netlists, clock
measurement (322.1 ps and 51.9 ps at SS, gates within 3.3 ps of the plan,
92.89% gated, 4.19% SLVT), grid IR (1.76% and 1.93%) and the Liberty check
(within 3.67 ps) all passed.

The sign-off command checks DRC on a draw of 72 of the die's 357 windows of
10 um. On rel8's layout, in the same clone, ``signoff run
signoff/loach_pfe_eco.toml --only drc --seed N`` ran for N from 1 to 14,
each with its own output folder. Every draw passed, with no marker in a
judged rule, between 75,225 and 79,516 markers in the 16 or 17 rules that
stock blocks break too, and 0 shapes of the database missing from the GDS.
The windows each draw took were read from the extents of its window GDS
files. The fifteen draws with rel8's own covered 313 distinct windows, so
44 windows of the die have had no DRC run.
