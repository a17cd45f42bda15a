Release runs (rel3, rel5, rel7, rel9)
=====================================

What was run
------------

``signoff run signoff/loach_pfe.toml -j 12 --release --out
build/signoff/release`` ran on a clean clone of commit 8ce87c7 holding the
closing run's results (full2: the flow's build folder and ``make views``),
with the clone's committed files dated before them so that ``make`` found
nothing to rebuild, and with an empty home folder. Those are the results of
the flow inputs of commit fb6431b, which commit 8ce87c7 keeps up to the
finished layout, and the committed views equal the ones in that build. The
``make signoff`` of these results is the closing run (runs/closing_run.rst),
whose record is runs/signoff.csv. Under ``--release`` the pending list
excuses nothing, so every open item fails.

Verdict
-------

The command ended with::

   SIGNOFF FAIL loach_pfe (not signed off): 28 passed; failed: slack, electrical; not applicable: lock, frozen, antenna, levels
   figures: bench_fold_slots_per_kcycle=4000 bench_merged_slots_per_kcycle=4000 bench_cycles=3822 synth_cells=83392 die_area_um2=33548 core_area_um2=32758 cell_area_um2=13592 wire_length_um=6.3301e+05 power_mw=189.25 period_ns=0.889 setup_slack_ns=0.0111 hold_slack_ns=-0.002225 timed_endpoints=73372 exceptions=11 excepted_endpoints=1756 max_delays_ns=0.889

Checks
------

=============  ======  ============================================================
Check          Result  Items
=============  ======  ============================================================
lock           N/A     no copy of the locked limits beside the clone
frozen         N/A     the configuration freezes nothing
rebuilt        PASS    10 of 10 items passed, 2 s
antenna        N/A     the kit has no antenna rules
size           PASS    2 of 2 items passed, 39 s
placement      PASS    4 of 4 items passed, 43 s
structure      PASS    6 of 6 items passed, 48 s
grid           PASS    7 of 7 items passed, 63 s
design         PASS    14 of 14 items passed, 69 s
crossings      PASS    6 of 6 items passed, 92 s
coverage       PASS    3 of 3 items passed, 100 s
bench          PASS    16 of 16 items passed, 100 s
equiv          PASS    6 of 6 items passed, 110 s
macros         PASS    7 of 7 items passed, 126 s
parasitics     PASS    3 of 3 items passed, 208 s
electrical     FAIL    7 of 13 items passed, 209 s
slack          FAIL    34 of 36 items passed, 212 s
corners        PASS    11 of 11 items passed, 213 s
lvs            PASS    7 of 7 items passed, 258 s
power          PASS    4 of 4 items passed, 473 s
gatesim        PASS    24 of 24 items passed, 514 s
ir             PASS    2 of 2 items passed, 656 s
drc            PASS    3 of 3 items passed, 674 s
mutants        PASS    2 of 2 items passed, 722 s
rtl            PASS    6 of 6 items passed, 733 s
routing        PASS    6 of 6 items passed, 744 s
exceptions     PASS    3 of 3 items passed, 2031 s
constrained    PASS    19 of 19 items passed, 2031 s
clocks         PASS    13 of 13 items passed, 2031 s
sdc            PASS    21 of 21 items passed, 2034 s
levels         N/A     no macro is a hardened block with a gds and no netlist
goals          PASS    4 of 4 items passed, 0 s
faults         PASS    11 of 11 items passed, 805 s
record         PASS    18 of 18 items passed, 0 s
=============  ======  ============================================================

The failing items, as the command gave them (reasons after the first
figures cut)::

   fail slew/func/SS: 45 pins over; worst u_config.quantum_native[4]$_SDFFE_PP0P_/SE 0.4364 ns (at most 0.32), u_config.quantum_native[6]$_SDFFE_PP0P_/SE 0.4363 ns (at most 0.32) [open: slew over 320 ps 
   fail slew/func/TT: 45 pins over; worst u_config.quantum_native[4]$_SDFFE_PP0P_/SE 0.4216 ns (at most 0.32), u_config.quantum_native[6]$_SDFFE_PP0P_/SE 0.4215 ns (at most 0.32) [open: slew over 320 ps 
   fail slew/func/FF: 81 pins over; worst u_config.quantum_native[4]$_SDFFE_PP0P_/SE 0.4297 ns (at most 0.32), u_config.quantum_native[6]$_SDFFE_PP0P_/SE 0.4296 ns (at most 0.32) [open: slew over 320 ps 
   fail slew/shift/SS: 45 pins over; worst u_config.quantum_native[4]$_SDFFE_PP0P_/SE 0.4364 ns (at most 0.32), u_config.quantum_native[6]$_SDFFE_PP0P_/SE 0.4363 ns (at most 0.32) [open: slew over 320 ps
   fail slew/shift/TT: 45 pins over; worst u_config.quantum_native[4]$_SDFFE_PP0P_/SE 0.4216 ns (at most 0.32), u_config.quantum_native[6]$_SDFFE_PP0P_/SE 0.4215 ns (at most 0.32) [open: slew over 320 ps
   fail slew/shift/FF: 81 pins over; worst u_config.quantum_native[4]$_SDFFE_PP0P_/SE 0.4297 ns (at most 0.32), u_config.quantum_native[6]$_SDFFE_PP0P_/SE 0.4296 ns (at most 0.32) [open: slew over 320 ps
   fail hold/func/FF: -0.000775 ns (at least 0), native0_data[22] to u_dest0.skid_tail[22]$_DFFE_PP_/D; 1 of 35578 endpoints miss, by 0.000775 ns in all [open: setup met in every mode and corner (worst +
   fail hold/shift/FF: -0.002225 ns (at least 0), native0_data[22] to u_dest0.skid_tail[22]$_DFFE_PP_/D; 7 of 35578 endpoints miss, by 0.005045 ns in all [open: setup met in every mode and corner (worst 

Not run or not judged
---------------------

The lock check had nothing to compare, because the clean clone has no copy
of the locked limits beside it; ``signoff lock`` in the working checkout
passes (0 of 1 locked files missing or changed). ``frozen`` has nothing to
judge, and ``antenna`` and ``levels`` do not apply to this kit and this flat
block. The project's own checks were not run again for the release run;
their results on these results are the closing run's.

Release run of release 1.1 (rel5)
---------------------------------

``signoff run signoff/loach_pfe.toml -j 8 --release --out
build/signoff/release`` ran on a clean clone of commit fa92d3b holding the
ECO stage's finished layout and its views (run eco6 after the swap stage,
the layout that rel4 signed off, runs/signoff_eco_run.rst), with the
clone's committed files dated before them so that nothing was rebuilt, and
with an empty home folder. It took 33 minutes and ended with::

   SIGNOFF PASS loach_pfe: 30 passed; not applicable: lock, frozen, antenna, levels
   figures: bench_fold_slots_per_kcycle=4000 bench_merged_slots_per_kcycle=4000 bench_cycles=3822 synth_cells=83392 die_area_um2=33548 core_area_um2=32758 cell_area_um2=13663 wire_length_um=6.3401e+05 power_mw=189.33 period_ns=0.889 setup_slack_ns=0.006123 hold_slack_ns=0.004241 timed_endpoints=73372 exceptions=11 excepted_endpoints=1756 max_delays_ns=0.889

Every check passed every item, record among them (the run's figures equal
rel4's in runs/signoff.csv). lock, frozen, antenna and levels were not
applicable for the reasons above; ``signoff lock`` in the working checkout
passes. The project's own checks were not run again for the release run;
their results on this layout are rel4's, on the same results.

Release 1.2 (rel7)
------------------

``signoff run signoff/loach_pfe_eco.toml -j 8 --release --out
build/signoff/eco_release`` ran in the working checkout at commit 40fab07,
on the results that run sig7 signed (the release 1.1 finished database of
the earlier sessions and the ECO of this stop, runs/eco_status.rst), with
the locked limits beside the checkout. It ended with::

   SIGNOFF PASS loach_pfe_eco: 31 passed; not applicable: antenna, levels, faults
   figures: bench_fold_slots_per_kcycle=4000 bench_merged_slots_per_kcycle=4000 bench_cycles=3822 synth_cells=83428 die_area_um2=33548 core_area_um2=32758 cell_area_um2=13680 wire_length_um=6.3613e+05 power_mw=189.35 period_ns=0.889 setup_slack_ns=0.006364 hold_slack_ns=0.003774 timed_endpoints=73468 exceptions=11 excepted_endpoints=1780 max_delays_ns=0.889

Every check passed: lock, rebuilt (the ECO's views in eco/views equal the
rebuilt ones), size, placement, structure, design, grid, coverage, bench,
equiv, frozen, electrical, parasitics, corners, slack, crossings, lvs,
macros, power, gatesim, drc, ir, mutants, rtl, routing, exceptions, clocks,
constrained, sdc, goals (with the ECO's goals of no start cell moved and
at most 919 nets routed again) and record (within 2% of sig7's figures in
runs/signoff.csv). Antenna (the kit has no antenna rules), levels (a flat
design) and faults (the ECO configuration declares none) had nothing to
judge. The run was not made on a clean clone with an empty home folder,
and the results it judged were not built from an empty build folder.

Release 1.2 from an empty folder (rel9)
---------------------------------------

``signoff run signoff/loach_pfe_eco.toml -j 6 --release --out
build/signoff/eco_release`` ran in the clean clone of commit e8491f2 that
run rel8 had built from an empty build folder (runs/eco_status.rst), with
an empty home folder and the locked limits beside the clone. It took 38
minutes and ended with::

   SIGNOFF PASS loach_pfe_eco: 31 passed; not applicable: antenna, levels, faults
   figures: bench_fold_slots_per_kcycle=4000 bench_merged_slots_per_kcycle=4000 bench_cycles=3822 synth_cells=83428 die_area_um2=33548 core_area_um2=32758 cell_area_um2=13680 wire_length_um=6.3613e+05 power_mw=189.35 period_ns=0.889 setup_slack_ns=0.006364 hold_slack_ns=0.003774 timed_endpoints=73468 exceptions=11 excepted_endpoints=1780 max_delays_ns=0.889

Every check passed, lock, rebuilt, frozen, goals and record (18 of 18
figures within bounds of runs/signoff.csv) among them. Antenna, levels and
faults had nothing to judge, for the reasons given for rel7. The own checks
were not run again for the release run; their results on these results
are rel8's.
