Release 1.3: spare cells and boundary hold margin by ECO
========================================================

Release 1.3 takes the finished release 1.2 layout and adds spare cells for a
later metal-only fix, and 8 ps of hold margin at FF on every endpoint that
had less. The function does not change, so the sign-off configuration
``signoff/loach_pfe_tapeout.toml`` keeps the patched release 1.2 RTL and its
netlist as the reference of ``equiv`` and ``rtl``. The stage is
``eco/tapeout.mk``: a timing plan on the start (``eco/tapeout_timing.tcl``),
one netlist and placement edit (``eco/tapeout_edit.tcl``), the release 1.2
route script over the kept wires, and the flow's own finishing in
``build/tapeout/flow``.

Start guard
-----------

The edit session writes the start database's netlist as ``make views``
writes the hand-off netlist and stops unless its SHA-256 is the one of the
release 1.2 notes (``eco/release_1.2_netlist.sha256``, f879e059...653f).
In the working build it passed. ``make tapeout-guard-bad`` gives it a copy
of the start with one ``BUFx2`` grown to ``BUFx4f``:

.. code-block:: text

   resized place15746 to BUFx4f_ASAP7_75t_L
   eco guard: FAIL start netlist 12969a0ca927fdd80e5f667a28f7eb27766fbc9e083dc9d27a3d5ad8bc168179,
   release 1.2 netlist f879e059b2b8074163d227514030999a22838586c77c685ae523018e9688653f

Lists before the edit
---------------------

The hold endpoints under 8 ps at FF are read from the sign-off command's own
timing of the release 1.2 layout (run sig7, ``timing/MODE/FF/sta.tsv``) by
``eco/tapeout_lists.py``, and committed as ``eco/tapeout_hold_list.txt``.

=========  ===========  ==========  ==========  ===========  =====
Mode       Native data  Fold ports  Scan links  Macro input  Total
=========  ===========  ==========  ==========  ===========  =====
func       17           12          16          1            46
shift      25           30          16          1            72
=========  ===========  ==========  ==========  ===========  =====

The two lists hold 72 distinct endpoints, since every func endpoint is also
under 8 ps in shift. The worst is ``native0_data[66]`` to
``u_dest0.skid_tail[66]``, +3.8 ps in shift and +4.4 ps in func. The scan
links are flop-to-flop ``QN`` to ``SI`` connections with no cell between,
and the macro input is ``wdata_in[15]`` of ``u_source2.u_meta1``.

The sign-off reports give only the worst slew and capacitance pin, so the
electrical list comes from the plan's own timing at SS, which reads the
same libraries and the release 1.2 layout's parasitics (the flow's extraction,
``6_final.spef``) and gives the same worst slew
(318.14 ps) as sign-off. Three pins on two nets lie within 10 ps of the
320 ps slew limit. No pin carries more than 65% of its capacitance limit
(``place16026/Y`` in shift), so none is within 10% of one.

=============================  ========  ==========================================
Pin                            Slew      Net and driver
=============================  ========  ==========================================
``eco_status_source2_next/C``  318.1 ps  ``eco_status_source2_busy_n``, a ``BUFx2``
                                         at source 2's busy flop, 150 um away
``_098092_/A``                 312.8 ps  ``_002700_``, the QN of
``place15928/A``               312.8 ps  ``u_config.enable[0]``, 66 um away
=============================  ========  ==========================================

Timing plan
-----------

The plan times the release 1.2 layout with its own parasitics, at FF in
each mode, and mends each listed endpoint that is under 8 ps. It first
swaps cells of the endpoint's worst hold path to their RVT twins, delay
cells before buffers and inverters, from the path's start. The RVT twin has
the same footprint and pins, so the swap changes no wire. Where no swap is
left, a ``HB1xp67`` goes in front of the capture pin. The whole plan is then
timed again in both modes at SS, TT and FF, and the stage stops unless every
listed endpoint is at 8 ps or more and setup is at 0 or more everywhere.
Timed without the plan (``make tapeout-plan-bad``) the same check fails:

.. code-block:: text

   worst setup 176.563 ps, worst hold 4.447 ps, 46 listed endpoints under 8.0 ps

In shift mode the plan's timing holds the scan enable at the scan flops'
``SE`` pins instead of the ``scan_en`` port, because OpenSTA passes no
rising clock edge through a clock gate whose test enable is held at 1. With
that change it gave the same 72 endpoints and the same slacks as sign-off.

=======================================  =====  =========================================
Change                                   Count  Endpoints
=======================================  =====  =========================================
``HB3xp67`` port buffer, LVT to RVT      53     every native and fold endpoint, +6.6 to
                                                +8.0 ps each
``INVx1`` to the macro input, LVT to     1      ``wdata_in[15]``, +3.4 ps
RVT
new ``HB1xp67`` in front of ``SI``       16     the 16 scan links, +9.6 to +11.4 ps
new ``BUFx2`` halfway along the net      2      the three near-limit slew pins
=======================================  =====  =========================================

With the plan, before any layout change:

=====  ======  ==============  ================  ==============
Mode   Corner  Worst setup     Worst hold        Listed < 8 ps
=====  ======  ==============  ================  ==============
func   SS      +6.36 ps        +21.64 ps         0
func   TT      +116.86 ps      +13.95 ps         0
func   FF      +176.56 ps      +8.02 ps          0
shift  SS      +5,580 ps       +20.29 ps         0
shift  TT      +5,692 ps       +13.58 ps         0
shift  FF      +5,752 ps       +8.00 ps          0
=====  ======  ==============  ================  ==============

The worst setup is unchanged from release 1.2 in every mode and corner. The
mended endpoints end at +10.7 ps or more. The worst hold of 8.0 ps is now
on endpoints that were just above the margin and that the plan leaves alone.

Netlist and placement edit
--------------------------

The edit session reads the RVT library's LEF into the start database, makes
the plan's 54 swaps in place (``dbInst swapMaster``), and only then starts
the incremental global route, because that route's callbacks take the wires
of every net on a swapped cell although its pins are the same. It then adds
the plan's new cells and the spare groups, and legalizes every new cell with
all start cells locked.

The spares stand in 64 groups on an 8 by 8 grid over the core, each pushed
sideways out of a macro and its 2 um keep-out. A group holds 2 ``INVx2``,
2 ``BUFx2``, 2 ``NAND2x1``, 2 ``NOR2x1``, ``AND2x2``, ``OR2x2``,
``AOI22x1``, ``OAI22x1``, ``XOR2x1`` and 2 ``SDFHx1``, all LVT, and a
``TIELOx1`` and a ``TIEHIx1``. Inputs of AND-type gates, buffers, inverters,
``XOR2x1`` and ``AOI22x1`` are tied low, those of ``NOR2x1``, ``OR2x2`` and
``OAI22x1`` high, and the flops' ``CLK``, ``D``, ``SE`` and ``SI`` low, so
every output is constant and none is connected. ``eco/spare_cells.txt``
lists each spare by group, cell and place, generated by
``eco/spare_list.tcl`` (``make tapeout-spare-list``). The same script
checks every spare's ties and open output and measures the reach of the
groups. ``make tapeout-spare-check`` compares a fresh list with the
committed one, and a spare input left floating fails it (fault
``spare_input_floating`` of the sign-off configuration).

=========================================  =========
Figure                                     Value
=========================================  =========
cells added                                1,106
spare cells (15 a group)                   960
tie cells                                  128
new delay and split buffers                18
cells swapped to RVT                       54
start cells moved                          0
start nets changed                         18
nets without wires after the edit          164
fill and decap cells removed               1,419
fill and decap cells restored in place     22,021
nearest group from a row site              16.27 um at most, within 15 um for 99.04% of 101,720 sites
=========================================  =========

The edit took the fill out of a 4 um window around each new cell, 23,440
cells, and put back in place the 22,021 that no new cell overlapped. The
1,419 that gave their sites were 963 decaps (323 ``DECAPx10``, 193
``DECAPx2``, 171 ``DECAPx6``, 142 ``DECAPx1``, 134 ``DECAPx4``) and 456
fillers, and the gaps left beside the new cells were filled again by the
placer's fill step.

The row sites beyond 15 um of a group lie midway between four groups,
where the grid's diagonal is longest, in small patches spread over the
die; no site is more than 16.3 um from a group. Before the edit, the same
distance reckoned from the grid points alone was 16.1 um for this grid of
8 by 8 and 15.2 um for one of 8 by 9; the 8 by 8 grid keeps the count
near the planned 60 groups. The 8 by 9 grid was not built.

.. image:: tapeout_layout.png
   :width: 400

The picture (``make tapeout-picture``) shows the routed M3 and M4 of the
release 1.3 layout with the spare cells as green squares and the new
delay and split buffers as red ones.

Route
-----

The release 1.2 route script (``eco/status_route.tcl``) routed the 164
nets over every kept wire at 12 threads in the same session that read the
edit, and wrote the database before any extraction. In the first trial it
stopped twice at the start of the third iteration with DRT-1231 on scan
input pins of untouched flops (one beside a spare tie cell), and cleared
only the last pin each time. The script now clears every pin that a stop
names, and the stage's list (``eco/tapeout_route_clear_pins.txt``) holds
release 1.2's pin and the three met here, so that the committed recipe
routes in one attempt:

=========  ==========
Iteration  Violations
=========  ==========
0          940
1          670
2          654
3          135
4          30
5          0
=========  ==========

Most violations of the first iterations were shorts of the spare flops'
M2 pins and of the tie nets with kept M2 wires that crossed the sites
where fill had been; the later iterations rerouted those wires. The
detailed route took 21.5 minutes at a peak of 35.6 GB.

Timing, clock and electrical after the route
--------------------------------------------

Run tp1 is the sign-off command on the release 1.3 layout of the working
build (``signoff run signoff/loach_pfe_tapeout.toml --record``): SIGNOFF
PASS, 31 checks passed, and antenna, levels and record not applicable (the
last because the run wrote the record). Its ``equiv`` and ``rtl`` checks
compare with the patched release 1.2 RTL and its netlist, ``frozen`` finds
no change of ports, pins, pin order, outline or placement and none of the
clock tree but the 128 spare flops listed under ``except``, and ``faults``
caught all 12 declared faults, release 1.1's eleven and the floating spare
input.

===========================  =================  ===========  ===========
Figure                       Limit or goal      Release 1.2  Release 1.3
===========================  =================  ===========  ===========
setup, func SS               0                  +6.36 ps     +6.08 ps
setup, func TT / FF          0                  +116.9 /     +117.4 /
                                                +176.6 ps    +177.0 ps
hold, func SS / TT / FF      0                  +21.6 /      +21.1 /
                                                +13.9 /      +14.1 /
                                                +4.4 ps      +8.0 ps
hold, shift SS / TT / FF     +6 ps (goal)       +20.3 /      +20.1 /
                                                +13.6 /      +13.8 /
                                                +3.8 ps      +7.85 ps
worst slew, SS               320 ps             318.1 ps     281.5 ps
worst capacitance            23.04 fF           15.4 fF      15.4 fF
cells added / moved          none moved         118 / 0      1,106 / 0
cells resized                                   0            54
nets routed again            919 (goal)         328          631
workload power, TT                              189.35 mW    189.36 mW
static IR drop (sign-off)    3% per rail        1.72% /      1.72% /
                                                1.66%        1.66%
DRC markers, judged rules    0                  0            0
===========================  =================  ===========  ===========

The worst FF hold is now on endpoints that were just over 8 ps before the
edit and that the plan did not touch: ``fold1_desc[0]`` to
``u_source1.skid_tail[192]`` (+7.85 ps, shift) and a scan link in
destination 0 (+8.00 ps, func). The route took 0.24 ps from the first
(+8.10 ps in release 1.2) and 0.29 ps of setup from the worst SS path (``fold1_meta[170]`` to
``u_source1.skid_head[170]``). The 631 nets routed again are the 164
changed and new nets, the four nets cleared for pin access, and 463 kept
nets that the router moved. Its iteration reports name shorts of kept M2
wires with the spare flops' pins and the tie nets, and of trunk nets with
the supply rails, as in release 1.2.

The project's clock measurement on the same layout:

=============================  ========  ===========  ===========
Figure                         Limit     Release 1.2  Release 1.3
=============================  ========  ===========  ===========
insertion delay, SS (FF)       350 ps    322.1 ps     322.2 ps
                                         (235.7 ps)   (235.8 ps)
skew, SS (FF)                  80 ps     51.9 ps      52.0 ps
                                         (50.2 ps)    (50.2 ps)
regional gates against plan    20 ps     3.3 ps       3.2 ps
flops behind a gate            85%       92.89%       92.89%
SLVT share of logic cells      25%       4.19%        4.14%
=============================  ========  ===========  ===========

The clock measurement leaves out the 128 spare flops, whose clock pins a
tie cell holds low, and the SLVT share is now of 91,681 logic cells, the
spares among them.

Own checks
----------

Run on the same layout, each passing: scan shift through all 16 chains
(17,172 flops at 1,365 edges, 0 wrong bits; the spare flops, outside the
chains, have a wrapper without the per-flop check), four-state reset on
the patched RTL, its netlist and the release 1.3 netlist, the clock
measurement above, the grid analysis (VDD 1.76%, VSS 1.93%), the Liberty
check of all five models, and the spare check. The first pass of ``make
tapeout-own-checks`` failed the scan shift (spare flops on no chain) and
the clock measurement (no RVT view, then spare flops with no clock); each
script was corrected for spares and RVT views and the two checks ran again
alone, as did the shift power after them. A later run of the whole ``make
-k -j4 tapeout-own-checks`` with the corrected scripts passed every part
(exit 0), the scan shift then taken as up to date from its passing run.

===================  =============  ==============  ===============  =============
Liberty view         setup          hold            clock-to-output  latency
===================  =============  ==============  ===============  =============
func SS              3.09 ps        3.67 ps         2.35 ps          0.00 ps
func TT              3.10 ps        3.48 ps         2.22 ps          0.00 ps
func FF              2.95 ps        3.24 ps         2.28 ps          0.00 ps
shift SS             3.09 ps        3.67 ps         2.35 ps          0.00 ps
shift FF             2.95 ps        3.24 ps         2.28 ps          0.00 ps
===================  =============  ==============  ===============  =============

The largest difference of each kind between a model and the block's own
timing, against 4 ps.

Scan shift power
----------------

``make tapeout-shift-power`` times the layout in shift mode at TT with the
shift constraints (``scan_clk`` at 100 MHz on both clock pins), propagated
clocks and the extracted parasitics. The scan shift simulation counts the
state changes of every chained flop at every rising edge while the chains
shift its random pattern: 7,100,897 changes in 14,106,210 flop cycles, a
share of 0.5034. Every scan flop output and scan input toggles at that
share, the eight regional gates are held open by the test enable, and the
functional inputs are held.

=============  ========
Group          Power
=============  ========
sequential     3.92 mW
combinational  4.49 mW
clock          2.85 mW
macros         10.69 mW
total          21.95 mW
=============  ========

The macro row is the model's own Liberty power. The project's grid
analysis spreads that power, with the specification's 1.5 mW per macro on
top, over the same grid and bumps as the functional analysis: VDD 0.45%
(3.15 mV at ``u_source3.u_meta1.u_macro``) and VSS 0.41% (2.85 mV), against
3% per rail. On the release 1.2 layout, with one bump per rail
(``GRID_CONFIG=tests/cases/grid_one_bump.toml``), the same check read
12.26% and 9.41% and failed.

DRC
---

The sign-off run's own draw of 72 windows passed (0 markers in judged
rules; 77,614 markers lie in 17 stock rules that stock blocks break too
and are not judged). Fourteen more draws, ``signoff run
signoff/loach_pfe_tapeout.toml --only drc --seed N`` for N = 1 to 14, each
with its own ``--out build/signoff/tapeout_drc_seedN``, passed too, with
75,481 to 79,751 markers in 16 or 17 unjudged stock rules. The windows
each draw checked were read from its ``drc/window*.gds`` files by
``scripts/drc_windows.py``, which places each window on the command's grid
of 17 by 21 over the die:

========================================  =====
Windows                                   Count
========================================  =====
of the die                                357
checked by one draw at least              313
never checked                             44
holding a cell added by the ECO           94
of those, checked                         89
of those, never checked                   5
========================================  =====

36 of the 44 windows never checked overlap a macro, because the draw
favours windows with many signal wires.

Build from an empty folder (rel10)
----------------------------------

Run rel10 is ``make signoff SIGNOFF_ARGS=--record`` on a clean clone of
commit 53a9fe7, with its files dated before any result, an empty build
folder, an empty home folder and the locked limits beside the clone. It
built releases 1.1 and 1.2 and the release 1.3 ECO stage and views in
about 4.5 hours at the committed thread counts. All 17 release 1.3 views
it built have the SHA-256 that the release 1.3 notes give for run tp1, the
GDS (8ec8dd10...d4de) among them, so the clean build gives the working
build's layout byte for byte.

``signoff run signoff/loach_pfe_tapeout.toml -j 4 --only faults`` in the
same clone, with its own output folder, passed all 12 declared faults
(SIGNOFF PARTIAL, as every ``--only`` run ends). Of the floating spare
input, the run without the fault lists 960 spare cells in 64 groups with
0 faults, and the run with it reports ``spare_00_NAND2x1_0/A is not tied
within its group`` and fails.

The own checks that ``make signoff`` runs beside the sign-off command
(``make tapeout-own-checks``) ended with no failed target. The sign-off
command itself had passed 30 checks (lock, rebuilt, placement, size,
structure, grid, design, equiv, macros, bench, coverage, frozen, lvs,
electrical, parasitics, corners, slack, crossings, power, gatesim, ir, drc,
routing, mutants, rtl, exceptions, clocks, constrained, sdc and goals),
with antenna and levels not applicable, and was still running faults and
record when the run was stopped, so its verdict was not read and
runs/signoff.csv stays run tp1's record.
