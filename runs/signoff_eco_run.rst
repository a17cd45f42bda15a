Sign-off run on the ECO stage's layout (rel4)
=============================================

rel4 is the sign-off of the ECO stage's layout of run eco6 (runs/eco_stage.rst,
sixth run): the closing run's routed layout (full2) with the edits in
func and shift, one route along the kept guides with the database written
ahead of the extraction, and the SLVT swaps. It gave SIGNOFF PASS, and
every own check passed.

What was run
------------

``make eco`` ran in the working checkout at commit c3cd793, and ``make
finish``, ``make views`` and ``make views-update`` after it with the
finished-layout rule that commit 4311ac3 holds (the ECO stage's database as
the routed layout).
The sign-off command with ``--record`` (``-j 8``) and ``make -k -j2
own-checks`` then ran side by side on a clean clone of commit 4311ac3
holding those results, with the clone's committed files dated before them
so that ``make`` rebuilt nothing, and with an empty home folder. The
command took 36 minutes and ended with::

   SIGNOFF PASS loach_pfe: 29 passed; not applicable: lock, frozen, antenna, levels, record
   figures: bench_fold_slots_per_kcycle=4000 bench_merged_slots_per_kcycle=4000 bench_cycles=3822 synth_cells=83392 die_area_um2=33548 core_area_um2=32758 cell_area_um2=13663 wire_length_um=6.3401e+05 power_mw=189.33 period_ns=0.889 setup_slack_ns=0.006123 hold_slack_ns=0.004241 timed_endpoints=73372 exceptions=11 excepted_endpoints=1756 max_delays_ns=0.889

lock is not applicable in the clone, which has no specification lock
beside it (``signoff lock`` in the working checkout passes); record is not
applicable because ``--record`` wrote runs/signoff.csv rather than
comparing it. The pending list of 4311ac3 held only the project's own
Liberty-check row, which the command does not read.

Checks
------

=============  ======  ==================================================
Check          Result  Items
=============  ======  ==================================================
design         PASS    14 of 14
bench          PASS    16 of 16
coverage       PASS    3 of 3
mutants        PASS    2 of 2
gatesim        PASS    24 of 24
size           PASS    2 of 2
equiv          PASS    6 of 6
rtl            PASS    6 of 6
structure      PASS    6 of 6
crossings      PASS    6 of 6
placement      PASS    4 of 4
macros         PASS    7 of 7
grid           PASS    7 of 7
routing        PASS    6 of 6
power          PASS    4 of 4
ir             PASS    2 of 2
drc            PASS    3 of 3 (0 judged markers in 72 of 357 windows;
                       0 database shapes missing from the GDS)
lvs            PASS    7 of 7
corners        PASS    11 of 11
parasitics     PASS    3 of 3
slack          PASS    36 of 36
clocks         PASS    13 of 13
electrical     PASS    13 of 13
sdc            PASS    21 of 21
constrained    PASS    19 of 19
exceptions     PASS    3 of 3
rebuilt        PASS    10 of 10
goals          PASS    4 of 4
faults         PASS    11 of 11
lock           N/A     no copy of the locked limits beside the clone
frozen         N/A     the configuration freezes nothing
antenna        N/A     the kit has no antenna rules
levels         N/A     no hardened block among the macros
record         N/A     ``--record`` wrote runs/signoff.csv
=============  ======  ==================================================

Worst paths
-----------

From build/signoff/loach_pfe/timing/MODE/CORNER of the run:

======================  ==========  =================================================
Item                    Slack       Path
======================  ==========  =================================================
setup, func SS          +6.1 ps     ``fold1_meta[170]`` to ``u_source1.skid_head[170]``
setup, func TT          +117.7 ps   ``fold1_valid`` to ``u_gate_source1.u_icg/ENA``
setup, func FF          +177.2 ps   ``fold3_valid`` to ``u_gate_source3.u_icg/ENA``
setup, shift SS         +5,707 ps   ``scan_in[0]`` to ``u_source3.skid_tail[187]/SI``
hold, func SS           +20.9 ps    ``scan_in[2]`` to ``u_dest2.merge_entry[4][64]/SI``
hold, func TT           +13.9 ps    ``u_dest2.merge_entry[0][8]`` to ``[3][16]/SI``
hold, func FF           +5.7 ps     ``native0_data[66]`` to ``u_dest0.skid_tail[66]``
hold, shift SS          +20.3 ps    ``scan_in[2]`` to ``u_dest2.merge_entry[4][64]/SI``
hold, shift TT          +13.5 ps    ``scan_in[2]`` to ``u_dest2.merge_entry[4][64]/SI``
hold, shift FF          +4.2 ps     ``native0_data[66]`` to ``u_dest0.skid_tail[66]``
output setup, func SS   +49.4 ps    ``dest_rst[1]`` to ``merged1_data[212]``
output hold, func FF    +44.1 ps    ``u_dest3.merged_slot[204]`` to ``merged3_data[204]``
======================  ==========  =================================================

The worst setup path at SS, short excerpt (ns)::

   0.7380 v input external delay
   0.7416 v fold1_meta[170] (in)
   0.8239 v hold16989/Y (HB4xp67_ASAP7_75t_L)
   0.9100 v hold18732/Y (HB4xp67_ASAP7_75t_L)
   0.9833 v input1433/Y (HB3xp67_ASAP7_75t_L)
   0.9996 ^ _102533_/Y (NAND2x1_ASAP7_75t_L)
   1.0535 ^ _102534_/Y (OA211x2_ASAP7_75t_L)
   1.0790 v _102535_/Y (AOI21x1_ASAP7_75t_L)
   1.0790   data arrival time
   1.1343 ^ u_source1.skid_head[170]$_DFFE_PP_/CLK
   0.0061   slack (MET)

It is one of the ``fold1_meta`` inputs that carry two ``HB4xp67`` hold
cells, behind 445 ps of input budget over the clock's reference. The
worst hold path at FF, in shift (ns)::

   0.1733   input external delay (the scan_clk reference)
   0.1743 v native0_data[66] (in)
   0.2115 v input2268/Y (HB3xp67_ASAP7_75t_L)
   0.2305 v _134144_/Y (AO21x1_ASAP7_75t_L)
   0.2306   data arrival time
   0.2263   data required time (capture clock 0.2135, uncertainty 8 ps, hold 4.8 ps)
   0.0042   slack (MET)

Electrical: no pin over a limit at any corner; the worst slew is 281.5 ps at
SS (``_101856_/B``, against 320), the worst capacitance 15.4 of 23.0 fF at
FF.

Power, drop and clocks
----------------------

=======================================  ================================
Figure                                   rel4
=======================================  ================================
workload power (func, TT)                189.3 mW
by group: macros / clock tree /          115.3 / 27.6 / 26.1 / 20.3 mW
registers / combinational
internal / switching / leakage           137.4 / 25.7 / 2.25 mW
static drop, sign-off (VDD / VSS)        1.72% / 1.66% (worst at
                                         ``u_source3.u_meta1.u_macro`` and
                                         ``u_source0.u_desc.u_macro``)
static drop, own grid analysis           1.69% / 1.46% (placed database)
insertion delay, SS / FF                 322.0 ps / 235.6 ps
skew, SS / FF                            51.2 ps / 49.9 ps
regional gates against the plan, SS      within 3.0 ps (8 gates), ungated
                                         branch -5.0 ps
``core_clk`` flops behind a gate         92.94% (15,344 of 16,510)
SLVT share of logic cells                4.19% (3,794 of 90,457)
=======================================  ================================

Own checks
----------

``make -k -j2 own-checks`` in the clone passed every target: GRID IR PASS,
SCAN SHIFT PASS (16 chains, 1,357 cycles), XCHECK PASS on RTL, the
synthesized and the final netlist, CLOCK REPORT PASS at SS and FF, and
LIBERTY CHECK PASS at SS, TT and FF:

======  =============  =============  ===============
Corner  Setup          Hold           Clock-to-output
======  =============  =============  ===============
SS      3.09 ps        3.67 ps        2.35 ps
TT      3.10 ps        3.48 ps        2.20 ps
FF      2.95 ps        3.24 ps        2.28 ps
======  =============  =============  ===============

(largest difference between each view and the block's own timing, against
the 4 ps tolerance; the largest are on ``native3_data[37]`` and
``merged1_data[77]``).

The layout picture of this layout is runs/routed_layout.png (``make
picture-final`` on its DEF).
