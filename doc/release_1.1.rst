Loach-PFE release 1.1
=====================

Release 1.1 is the frozen RTL of ``loach_pfe`` taken to GDS with the flow
of this repository, through the scripted ECO stage, with its hand-off
views. It is signed off: ``make signoff`` on its layout (run rel4) gave
SIGNOFF PASS, every own check passed, and the release run (``--release``,
run rel5) gave SIGNOFF PASS as well (30 checks passed; lock, frozen,
antenna and levels not applicable). It replaces release 1.0, whose layout missed
hold at FF by up to 2.2 ps, the slew limit on one ``scan_en`` branch and
the Liberty check.

What changed since release 1.0
------------------------------

* The finished layout is the ECO stage's (``make eco``): the closing run's
  routed layout with hold, slew and capacitance repaired on the extracted
  wires in func and shift, the 75 output buffers that stood over 10 um from
  their pins moved to them, a buffer per group of at most 36 loads on the
  five data nets with over 100 loads on one driver, one detailed route of
  the whole block along the kept guides, and SLVT twins on 77 cells of the
  paths that the route left within 5 ps of setup.
* The ECO route session writes its database ahead of the extraction, which
  rewrote every wire and dropped the router's patch shapes in release 1.0's
  trial of the stage (runs/eco_stage.rst, cause of the lost patch shapes).
* The hand-off views (LEF, Liberty, SDC in views/) are renewed from that
  layout; the LEF is unchanged.

What the release holds
----------------------

* The RTL (rtl/), frozen with its outline: 167.454 by 200.340 um, sixteen
  ``fakeregfile_128x64`` macros, 83,392 synthesized cells.
* The constraints of both modes (constraints/), the flow (flow/: synthesis
  to detailed routing, the ECO and swap stages, finishing and the views),
  the project's own checks (scripts/, tests/) and the benches (tb/).
* The hand-off views, built by ``make views`` from the final layout. The
  LEF, the Liberty models and the boundary SDCs are committed in views/;
  the GDS, the netlist and the SPEF are built by ``make views``.
* The documents in doc/ and the run records in runs/.

Views and their checksums
-------------------------

SHA-256 of the views built from the release layout (run eco6 after the swap
stage, signed off as rel4):

=============================  ================================================================
View                           SHA-256
=============================  ================================================================
``loach_pfe.gds``              2361799ff88c0bad23001d595afbc833f3f8ec64499bf1bab10ab0c9f798f243
``loach_pfe.v``                722100d2b210bbed5fd163ec268382df893e480a688ed53b2102992dccd2d4b5
``loach_pfe_{SS,TT,FF}.spef``  67ffedbe3c39966d3a748c97d038dd71b337e915ecd0a6468869b33155d20e14
``loach_pfe.lef``              1f6a0446b450cb6c61b9aca9f5418f31f41baeff03f6a52ca5aa172e18879d28
``loach_pfe_SS.lib``           36c7304301ae8512d2d948e563206c8e7e3d6010a0452ddb62c6548b57d2f87b
``loach_pfe_TT.lib``           b7a083552183c87c0767446def0e9066127ba79dafac1c3f268ea24020357ad1
``loach_pfe_FF.lib``           64ffae77dae379926f995b65d1c1729529a703587c69088508a97eb0f87aaa2f
``loach_pfe_func_SS.sdc``      de8bce83a445fc989a38808ca3e5c3d8b2452a1dfca529de1b9ae742c36a4471
``loach_pfe_func_TT.sdc``      ac06da08e1bdfdb18c8808c7dc59748413a8093a5da32379f2e9e446e70cf894
``loach_pfe_func_FF.sdc``      158ac4b03f2814599e41e9f1cc7f379a0f81bdb4db59e23aa714d875055a9be6
``loach_pfe_shift_SS.sdc``     75f914617a543df75971be591440730fc5ce1c9aa2e91b4c9ba2bf32ffe7e35b
``loach_pfe_shift_TT.sdc``     f1383d816d41ad383ba87e7a522992811d87fe2b49914df61c92177ee5e66d1a
``loach_pfe_shift_FF.sdc``     a9a3a3b1893fb177d9497299a9b5632a135eeced2d3507a5dd5ad9dfd1cca4fb
=============================  ================================================================

The three SPEF files are equal, because one set of extraction rules serves
every corner. The views and their use are described in the integration
notes.

Figures
-------

From run rel4, at 889 ps, timed by the sign-off command on the extracted
layout in func and shift at SS, TT and FF; the clock figures from the
project's clock measurement and the Liberty figures from the project's
Liberty check on the same layout:

=======================================  ================  ==========================
Figure                                   Limit             Release layout
=======================================  ================  ==========================
folded and merged slots per 1,000        3,960 at least    4,000 and 4,000
cycles (workload)
setup, every mode and corner             0 ps              +6.1 ps (func, SS)
hold, every mode and corner              0 ps              +4.2 ps (shift, FF)
slew, every corner                       320 ps            281.5 ps worst (SS)
insertion delay at SS (FF)               350 ps            322.0 ps (235.6 ps)
skew at SS (FF)                          80 ps             51.2 ps (49.9 ps)
regional gates against the plan          20 ps             within 3.0 ps
``core_clk`` flops behind a gate         85% at least      92.94%
SLVT share of logic cells                25% at most       4.19%
die area                                 33,547.0 to       33,547.7 um2
                                         33,548.5 um2
workload power                                             189.3 mW
static IR drop                           3% per rail       VDD 1.72%, VSS 1.66%
DRC markers in judged rules              0                 0
LVS, routing                             clean             clean
mutants caught                           85%               28 of 30
scan shift, reset simulation, grid IR    pass              pass
Liberty models against the block         4 ps              3.67 ps (SS hold)
=======================================  ================  ==========================

The macros have a typical view only, so the figures of paths through them,
the power and the IR drop are estimates.

How it was built
----------------

The flow ran to the routed layout in the working checkout with the flow
inputs of commit fb6431b (run full2, runs/closing_run.rst), which the
tagged commit keeps up to the detailed route; ``make eco`` then ran at
commit c3cd793 (run eco6, runs/eco_stage.rst), and ``make finish`` and
``make views`` with the finished-layout rule of commit 4311ac3. The
sign-off command with ``--record`` and ``make own-checks`` ran on a clean
clone of commit 4311ac3 holding those results (run rel4,
runs/signoff_eco_run.rst), and the release run on a clean clone of commit
fa92d3b holding the same results (run rel5, runs/release_run.rst), each
with its committed files dated before the results so that nothing was
rebuilt. A build of the tagged commit from an empty build folder has not
been run. Commit e8491f2 of release 1.2 keeps release 1.1's RTL and flow,
and a build of it from an empty folder (run rel8, runs/eco_status.rst)
rebuilt this layout with the checksums above (the GDS with fixed dates, as
the release 1.2 notes give it).

Known limits
------------

* The block's worst internal hold slack is +4.2 ps (shift, FF, native data
  inputs to destination skid registers), under the 4 to 6 ps by which flat
  timing at a top can read it worse; the integration notes say what the
  top should do.
* The input port buffers are ``HB3xp67`` and ``HB4xp67`` delay cells, which
  port buffering and hold repair took once the HB cells were freed for hold
  repair; every port budget is met with them.
* The release run's lock check had nothing to compare: the clean clone has
  no copy of the locked limits beside it, so the command reports it as not
  applicable; the working checkout's copies equal the lock.
* Two mutant survivors (a regional clock gate's test enable stuck at 1, and
  ``fold2_valid`` stuck at 1 in source 2's gate enable) change no port and
  are invisible to the sign-off command's mutant run; the project's gate
  check catches both on RTL.
* The hand-off views hold no shift-mode Liberty model (the func model's
  scan-port arcs serve it), the macros' typical-only views make every
  figure through them an estimate, and the power of shift mode was not
  measured.
* The DRC deck ran on 72 of the die's 357 windows, as the sign-off command
  draws them.
