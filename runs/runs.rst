Runs
====

Every run below is at 889 ps with the functional constraints, timed at SS
(0.63 V, 100 C) with 5% OCV and 27 ps of setup uncertainty. The place runs
have ideal clocks and placement parasitics, and their hold is read at FF
before the tree. The cts and grt runs use propagated clocks with placement
and global-routing parasitics, and full1 is the sign-off command's reading
of the routed, extracted layout at every corner and mode. Slack figures of
the cts and grt runs are after the flow's own repair.

======  ==================  ==========  ========  ==========  ========  ========  ===  ========================
Run     Stage reached       WNS (ps)    TNS (ns)  Hold (ps)   Overflow  DRC       Die  Cells (synthesized)
======  ==================  ==========  ========  ==========  ========  ========  ===  ========================
place1  detailed placement  -217.9      -9.72     -13.4       not run   not run   a    85,525
place2  detailed placement  -35.5       -0.37     -13.6       not run   not run   a    83,427
place3  detailed placement  +52.4       0         -13.4       not run   not run   b    83,642
place4  detailed placement  +22.8       0         not read    not run   not run   c    82,951
cts1    clock tree          stopped     -         -117.1      not run   not run   c    82,951
cts2    clock tree          +0.6        0         +10.0       not run   not run   c    83,408
cts3    clock tree          -0.2        0         +10.0       not run   not run   c    83,408
cts4    clock tree          +0.3        0         +9.9        not run   not run   c    83,408
grt1    global routing      +0.4        0         +10.0       0         not run   c    83,408
route0  detailed routing    stopped     -         -           0         24        c    83,408
full1   GDS and sign-off    +8.6        0         -58.7       0         0         c    83,408
eco1    ECO on full1        stopped     -         +5.0 (est)  -         -         c    83,408
grt2    global routing      +1.8        0         +4.0        0         not run   c    83,392
eco2    ECO on full2        crashed     -         +5.0 (est)  -         2994102   c    83,392
full2   GDS and sign-off    +11.1       0         -2.2        0         0         c    83,392
eco3    ECO on full2        -34.7       not read  -15.1       0         0         c    83,392
eco4    ECO on full2        -7.7        not read  +5.7        not read  0         c    83,392
eco5    ECO on full2        stopped     -         -           -         1137023   c    83,392
swap1   swap on eco4        +7.0        not read  +5.7        -         -         c    83,392
rel2    sign-off of swap1   +7.5        0         +4.6        -         17013+    c    83,392
rel3    release run, full2  +11.1       0         -2.2        -         0         c    83,392
eco6    ECO on full2        -11.0       not read  +5.3        not read  0         c    83,392
swap2   swap on eco6        +6.5        not read  +5.3        -         -         c    83,392
sig6    sign-off, part      +6.1        0         +4.2        -         0         c    83,392
rel4    sign-off of swap2   +6.1        0         +4.2        -         0         c    83,392
rel5    release run, swap2  +6.1        0         +4.2        -         0         c    83,392
rel6    clean build of 1.1  killed      -         -           -         -         c    not compared
st1     STATUS ECO, rel4    stopped     -         -           not read  199       c    83,428
st2     STATUS ECO, rel4    +6.4        0         +3.8        not read  0         c    83,428
sig7    sign-off of st2     +6.4        0         +3.8        -         0         c    83,428
rel7    release run, st2    +6.4        0         +3.8        -         0         c    83,428
rel8    clean build of 1.2  +6.4        0         +3.8        0         0         c    83,428
rel9    release run, rel8   +6.4        0         +3.8        -         0         c    83,428
tp1     1.3 ECO on st2      +6.1        0         +7.85       not read  0         c    83,428
======  ==================  ==========  ========  ==========  ========  ========  ===  ========================

Die a is 167.292 by 200.340 um, die b 167.454 by 200.340 um (core
165.294 by 198.180 um, 32,778 um2), and die c is sized by the same rule from
its own synthesis, all at 52% utilization. place4 is the run of make ci on a
clean checkout of commit 91368c9, in 27.7 minutes including the function
checks; its placed design holds 83,780 standard cells besides the taps. From
cts2 on the RTL has the regional reset registers and is the RTL frozen at
full1, with 83,408 synthesized cells (die c is then 167.454 by 200.340 um).
cts1 was stopped in hold repair at -117.1 ps on the macros' write data
pins, and route0 at 24 Rect Only markers on the trunk nets. cts1 to route0
ran in work folders of their own and are recorded in
clock_tree.rst; full1 is ``make signoff`` on a clean checkout and is
recorded in first_full_run.rst. Its DRC column is the router's count; the
GDS deck found 258 markers of one rule (M7.W.2) at the power mesh. The records of the place runs are
in trial_placement.rst.

grt2 and full2 are the closing run on the redesigned grid with the buffered
scan ports, the ring clock leg and the HB hold cells, recorded in
closing_run.rst; the grid's variants are in power_grid.rst. eco1 and eco2
are the ECO stage on the routed layouts of full1 and full2, recorded in
eco_stage.rst: eco1 was stopped in its detailed route to keep memory for
the closing run, and eco2's detailed route crashed (its DRC column is the
router's count at the end of its first pass). Their hold is the estimate
after the edits, before any routing.

eco3 to eco6, swap1 and swap2 are the ECO stage's later runs and rel2 the
sign-off of swap1, all recorded in eco_stage.rst; rel3 is the release run
of full2 (release_run.rst). eco6 is the first ECO run whose route keeps the
router's patch shapes (its database is written ahead of the extraction).
sig6 is ``signoff run --only drc,lvs,slack,electrical,routing`` on swap2's
finished layout in the working checkout, and rel4 the full sign-off of the
same layout with ``--record`` on a clean clone, which gave SIGNOFF PASS
(signoff_eco_run.rst); rel5 is the release run of the same layout, which also
gave SIGNOFF PASS (release_run.rst). The WNS and hold columns of eco6 and swap2 are the
flow's own extracted reading at SS and FF; those of sig6 and rel4 are the
sign-off command's, over every mode and corner.

st1 and st2 are the ECO of release 1.2 (the STATUS register) on release
1.1's finished layout, recorded in eco_status.rst: st1's route of the
changed nets over the kept wires stopped in its third iteration at a pin
without an access point (its DRC column is the router's count then), and
st2, with that pin's net routed again, reached 0 violations; its WNS and
hold columns are the sign-off command's (sig7). Their cell column is the
synthesized count of the patched RTL, whose netlist is the ECO's reference
in equivalence; the ECO layout holds release 1.1's netlist with 118 cells
added. sig7 is the sign-off of st2 with ``--record``, which gave SIGNOFF
PASS, and rel7 the release run of the same results (``--release``,
release_run.rst), which gave SIGNOFF PASS too. rel6 was a build of release
1.1 from an empty build folder on a clean clone of commit 66c141f; it was
stopped in global routing to leave memory for st2's route and killed for
memory in its own detailed route while sig7 ran, so it gives no figure.

rel8 is ``make signoff`` on a clean clone of commit e8491f2 with an empty
build folder: release 1.1 rebuilt to its finished layout (global routing
without overflow, the released netlist), the ECO, the views, the sign-off
command with ``--record`` (SIGNOFF PASS) and the own checks, recorded in
eco_status.rst. Its layout and views are bit for bit st2's, so its figures
equal sig7's. rel9 is the release run of rel8's results in the same clone
(release_run.rst). Fourteen DRC draws on rel8's layout (``--only drc
--seed 1`` to ``14``, eco_status.rst) passed and, with rel8's, covered 313
of the die's 357 windows.

tp1 is the release 1.3 ECO stage in the working build, on release 1.2's
finished layout (st2, the same as rel8's), followed by the sign-off
command on signoff/loach_pfe_tapeout.toml with ``--record`` (SIGNOFF PASS)
and the own checks, recorded in tapeout_eco.rst. Its route needed two
stopped trials for pin access before the committed recipe, which clears
those pins' nets first, routed in one attempt. Fourteen DRC draws on tp1's layout (``--only drc
--seed 1`` to ``14``, tapeout_eco.rst) passed and, with tp1's, covered 313
of the die's 357 windows.
