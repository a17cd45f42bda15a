Loach-PFE release 1.0
=====================

Release 1.0 is the frozen RTL of ``loach_pfe`` taken to GDS with the flow
of this repository, with its hand-off views. It is not signed off: the
sign-off command's verdict on its layout is SIGNOFF OPEN, with slack and
electrical open, and the release run (``--release``) gives
SIGNOFF FAIL. The known misses are listed below with their reasons.

What the release holds
----------------------

* The RTL (rtl/), frozen with its outline: 167.454 by 200.340 um, sixteen
  ``fakeregfile_128x64`` macros, 83,392 synthesized cells.
* The constraints of both modes (constraints/), the flow (flow/: synthesis
  to detailed routing, finishing and the views, and the ECO stage with its
  swap stage, which are not in the signed path), the project's own checks
  (scripts/, tests/) and the benches (tb/).
* The hand-off views, built by ``make views`` from the final layout. The
  LEF, the Liberty models and the boundary SDCs are committed in views/;
  the GDS, the netlist and the SPEF are built by ``make views``.
* The documents in doc/ (specification, plan, trunk plan, integration
  notes, unit notes, crossings, verification plan, design review) and the
  run records in runs/.

Views and their checksums
-------------------------

SHA-256 of the views built from the release layout (the closing run,
full2):

=============================  ================================================================
View                           SHA-256
=============================  ================================================================
``loach_pfe.gds``              b8194a51cf210c06362f3ccc0bfbaa639c19ba57b46a5882c7e3b37550f7ed7f
``loach_pfe.v``                368920693eafd3a64330dd999b8f6f4b22ebf3dd450dcaeefc88a47ea61c48cb
``loach_pfe_{SS,TT,FF}.spef``  fafd5fefa65012371b7c51708a4b2306efb6f95ddd03b5d21bbc78cf2f40f1c4
``loach_pfe.lef``              1f6a0446b450cb6c61b9aca9f5418f31f41baeff03f6a52ca5aa172e18879d28
``loach_pfe_SS.lib``           8cb5a98098ca10cfe758705de15b7f59ebed0e3c30501d835755121296850787
``loach_pfe_TT.lib``           1ee09ac906d6e06c925aa51e7e5253315da0e2398d1580f116665efe1df537b9
``loach_pfe_FF.lib``           68d5d9e41b64fc5eddd406b0edbc181817ef00d0d1484fce5dee8db1521001cb
``loach_pfe_func_SS.sdc``      6f0e5423bfd81369525dc7ddb27d36a2f72ad7e12565573799fc00550d2af2a6
``loach_pfe_func_TT.sdc``      3fb2fbe45117be4ad62684868d2b8e88432d02b514eb5df6f06bee77a69ad8a7
``loach_pfe_func_FF.sdc``      7756fe6a20fd9915421b08150787684c5527aaee08a216d5b015a41f7ec8d6df
``loach_pfe_shift_SS.sdc``     a62ca2b2aff88a6d0a75071245df1eebc4a71ac1f80723571694cb0bcf7ee8f5
``loach_pfe_shift_TT.sdc``     f1e5871b60adeec2a7f8a7d3f4d20bd3aecef3b037457ce64f1c13c258e81343
``loach_pfe_shift_FF.sdc``     ca572d2412189414957b881d9df9b92479f45c4d6a9480e43beabf8621ccb2d2
=============================  ================================================================

The three SPEF files are equal, because one set of extraction rules serves
every corner. The views and their use are described in the integration
notes.

Figures
-------

From the closing run (full2), at 889 ps, timed by the sign-off command on
the extracted layout in func and shift at SS, TT and FF; the clock figures
from the project's clock measurement on the same layout:

=======================================  ================  ==========================
Figure                                   Limit             Release layout
=======================================  ================  ==========================
folded and merged slots per 1,000        3,960 at least    4,000 and 4,000
cycles (workload)
setup, every mode and corner             0 ps              +11.1 ps
hold, every mode and corner              0 ps              -2.2 ps (shift, FF),
                                                           -0.8 ps (func, FF)
slew, every corner                       320 ps            436 ps on 45 pins (SS),
                                                           81 pins at FF
insertion delay at SS (FF)               350 ps            324.8 ps (238.2 ps)
skew at SS (FF)                          80 ps             54.3 ps (52.7 ps)
regional gates against the plan          20 ps             within 2.4 ps
``core_clk`` flops behind a gate         85% at least      92.94%
SLVT share of logic cells                25% at most       4.14%
die area                                 33,547.0 to       33,547.7 um2
                                         33,548.5 um2
workload power                                             189.3 mW
static IR drop                           3% per rail       VDD 1.72%, VSS 1.66%
DRC markers in judged rules              0                 0
LVS, routing                             clean             clean
mutants caught                           85%               28 of 30
scan shift, reset simulation, grid IR    pass              pass
Liberty models against the block         4 ps              13.0 ps (FF)
=======================================  ================  ==========================

The macros have a typical view only, so the figures of paths through them,
the power and the IR drop are estimates.

How it was built
----------------

The flow ran from synthesis to GDS in the working checkout with the flow
inputs of commit fb6431b (run full2, recorded in runs/closing_run.rst),
which are also the flow inputs of the tagged commit up to the finished
layout: the tagged commit adds the ECO stage as ``make eco``, outside the
signed path. ``make signoff SIGNOFF_ARGS=--record`` ran on a clean clone
of fb6431b holding those results (SIGNOFF OPEN, 28 checks passed; its
pending list renewed at commit 86873d6), and renewed runs/signoff.csv. The
release run is ``signoff run signoff/loach_pfe.toml --release`` on a clean
clone of commit 8ce87c7 holding the same results, with its committed files
dated before them so that nothing was rebuilt (run rel3,
runs/release_run.rst). A build of the tagged commit from an empty build
folder has not been run; its flow inputs up to the finished layout are
those that built this one.

Known misses
------------

Each is in signoff/pending with its figure, and each stays open after
this release.

* Hold at FF on seven shift-mode and one func-mode path from native data
  inputs to destination skid registers, by at most 2.2 ps (5.0 ps in all).
  The destination trees sit late against the mean register arrival that the
  port budgets count from, and the flow repairs hold to 4 ps on
  global-routing parasitics, which extraction reads worse on these paths.
* The slew of one ``scan_en`` branch at ``u_config``: 45 pins over 320 ps at
  SS and TT, up to 436 ps, and 44 at FF, where 37 loads of one more net
  (``_086038_/B`` and its neighbours) reach 338 ps. Placement buffered that branch from one ``BUFx5`` about 30 um
  from its loads; the routed wire's resistance takes the slew over the
  limit that repair met on the estimate.
* The Liberty check of the hand-off models: the clock-to-output of
  ``merged*_valid`` differs from the block's own timing by up to 13.0 ps
  (FF), against a tolerance of 4 ps, because those outputs' buffers sit up
  to 102 um from their pins and the model does not carry the wire after the
  buffer; two native input hold arcs differ by 4.07 ps at SS. The model is
  optimistic for the top's setup on those outputs, so a top that times the
  block from the models should keep that much more setup margin there, or
  time them from the netlist and SPEF.
* The ECO stage (``make eco``) repairs all three on the extracted wires.
  Its layout passed slack in every mode and corner and the Liberty check at
  every corner, and left 30 pins of one net 11 ps over the slew limit at FF,
  but its GDS lost 28 wires that the database holds and broke five judged
  DRC rules, so it is not the release layout (runs/eco_stage.rst).
* The release run's lock check had nothing to compare: the clean clone has
  no copy of the locked limits beside it, so the command reports it as not
  applicable; the working checkout's copies equal the lock.
* Two mutant survivors (a regional clock gate's test enable stuck at 1, and
  ``fold2_valid`` stuck at 1 in source 2's gate enable) change no port and
  are invisible to the sign-off command's mutant run; the project's gate
  check catches both on RTL.
* The hand-off views hold no shift-mode Liberty model (the func model's
  scan-port arcs serve it), and the macros' typical-only views make every
  figure through them an estimate.
