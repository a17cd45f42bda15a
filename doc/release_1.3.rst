Loach-PFE release 1.3
=====================

Release 1.3 is the base for tape-out. It is release 1.2's signed layout
with 64 groups of spare cells, so that a fix found after the base layers
are made can be taken in by a change of metal alone, and with at least 8 ps
of hold margin at FF on every endpoint that had less, so that a flat timing
of the top does not read the block's boundary paths as misses. Both came in
by one ECO on the finished release 1.2 database, not by a new run of the
flow, and the function is release 1.2's.

The release 1.3 layout is signed off in the working build (run tp1,
runs/tapeout_eco.rst): the sign-off command gave SIGNOFF PASS in func and
shift at SS, TT and FF on the configuration ``signoff/loach_pfe_tapeout.toml``,
with the worst hold at +7.85 ps at FF against the goal of +6 ps, and every
own check passed. ``make signoff`` on a clean clone with an empty build
folder (run rel10, runs/tapeout_eco.rst) repeated this layout and all 17
views byte for byte, and its own checks and declared faults passed, but its
sign-off command was stopped before its verdict, so tag ``v1.3`` has not
been set.

What changed since release 1.2
------------------------------

* Spare cells (integration notes, section Spare cells): 64 groups of 15
  LVT gates and flops with tied inputs and a tie cell of each kind, 1,088
  cells, on a grid that puts a group within 16.3 um of every row site.
  ``eco/spare_cells.txt`` lists them for the metal-only fix of a later
  release. The 128 spare flops are on no chain and in no clock tree.
* Hold margin: the 72 endpoints under 8 ps at FF in the sign-off timing of
  release 1.2 (native and fold data inputs to the skid registers, 16 scan
  links and one macro data input) were mended before the route by 53 port
  ``HB3xp67`` and one ``INVx1`` swapped to their RVT twins, which changes no
  wire, and by 16 new ``HB1xp67`` on the scan links.
* Slew margin: the two nets with pins within 10 ps of the 320 ps slew
  limit, among them the input of ``eco_status_source2_next``, each got a
  ``BUFx2`` halfway along.
* The layout now holds RVT cells, so the flow's sessions of the stage, the
  views and the own checks read the RVT Liberty at every corner, as the
  sign-off command does.
* Views: Liberty models of shift mode at SS and FF are new. The LEF differs
  from release 1.2's only by an obstruction of the RVT implant layers
  (``RVTN``, ``RVTP``) over the whole block, which the abstract writes
  because the block now holds RVT cells; pins, outline and metal are
  unchanged.
* ``make signoff`` builds releases 1.1 and 1.2 on the way and signs release
  1.3. ``make signoff-release-1.2`` and ``make signoff-release-1.1`` still
  sign the earlier layouts.

Views and their checksums
-------------------------

SHA-256 of the views built from the release 1.3 layout by ``make
tapeout-views`` in the working build (run tp1):

=================================  ================================================================
View                               SHA-256
=================================  ================================================================
``loach_pfe.gds``                  8ec8dd10cd83cb5363722a0bc1be5cff376d6ab79f386d153bf7fee07264d4de
``loach_pfe.v``                    b4bc629795105c7b0382cd6fbc2a62321574d3afc2da145aee328fbe0b707657
``loach_pfe_{SS,TT,FF}.spef``      533fd6000a8ba2f3eed076525620641b26b7a201017d1b4869a480cab39f46a7
``loach_pfe.lef``                  2dd7cd7b98ae0588df7d1334002f1154af4b5189293b937120800e7116b04cf6
``loach_pfe_SS.lib``               db4a1236e9748d8a1cacda846ae312385f8dedad1c9eef1c756555f53c245230
``loach_pfe_TT.lib``               dd8dcb9f057e044b67cd463419ada056c7ec50a70b860a7282c1f818eb630ecd
``loach_pfe_FF.lib``               8f1dec63a25d715f2f0b748d477d1842e596f102e7ac760ff1bbe428a4b35c9b
``loach_pfe_shift_SS.lib``         038cfaffb78ac8b7394750304429f0861d990a5d3e06c6627ddab1f00dbd68c2
``loach_pfe_shift_FF.lib``         85cf6e9b2fcf50f361805ed54f2dda6688d52012573e839e36831ec7cdc428b0
``loach_pfe_func_SS.sdc``          aa8c31773b21e4aeab870d9b86ee89a8ad65ed5d64be79380abcbdb17687f192
``loach_pfe_func_TT.sdc``          33e1746159c1b1e0ba079a228dcd50996441f8803240026d2e5c3ba039dd7fca
``loach_pfe_func_FF.sdc``          5cce67c63aab64826a92c076888bc8389c531be2449cd68b4a9a29e8f4290b4a
``loach_pfe_shift_SS.sdc``         0e16862311962ced9057f55ad2cd2a08187980978aec51bea8a148365d68bb89
``loach_pfe_shift_TT.sdc``         f1e5871b60adeec2a7f8a7d3f4d20bd3aecef3b037457ce64f1c13c258e81343
``loach_pfe_shift_FF.sdc``         4f72aab60e5d4e4cffcb467b4d5f2fcde3090583a944e9d909fd85918f89353d
=================================  ================================================================

The GDS is written with fixed dates, so the same layout always gives the
same checksum. The LEF, Liberty and SDC views are committed in
``eco/tapeout_views/``.

Figures
-------

From run tp1, at 889 ps, timed by the sign-off command on the extracted
layout in func and shift at SS, TT and FF; the clock figures from the
project's clock measurement, the Liberty figures from the project's Liberty
check and the shift figures from its shift power and grid analysis, all on
the same layout:

=======================================  ================  ==========================
Figure                                   Limit             Release 1.3 layout
=======================================  ================  ==========================
folded and merged slots per 1,000        3,960 at least    4,000 and 4,000
cycles (workload)
setup, every mode and corner             0 ps              +6.1 ps (func, SS)
hold, every mode and corner              +6 ps (goal)      +7.85 ps (shift, FF)
slew, every corner                       320 ps            281.5 ps worst (SS)
insertion delay at SS (FF)               350 ps            322.2 ps (235.8 ps)
skew at SS (FF)                          80 ps             52.0 ps (50.2 ps)
regional gates against the plan          20 ps             within 3.2 ps
``core_clk`` flops behind a gate         85% at least      92.89%
SLVT share of logic cells                25% at most       4.14%
die area                                 33,547.0 to       33,547.7 um2
                                         33,548.5 um2
workload power                                             189.4 mW
static IR drop                           3% per rail       VDD 1.72%, VSS 1.66%
scan shift power at 100 MHz                                21.95 mW (TT)
static IR drop in shift                  3% per rail       VDD 0.45%, VSS 0.41%
DRC markers in judged rules              0                 0
LVS, routing                             clean             clean
mutants caught                           85%               28 of 30
scan shift, reset simulation, grid IR    pass              pass
Liberty models against the block         4 ps              3.67 ps (SS hold)
spare cells                              about 1%          960 and 128 tie cells in
                                                           64 groups (1.2% of cells)
start cells moved (ECO)                  none              none
nets routed again (ECO)                  919 (1%)          631
=======================================  ================  ==========================

The macros have a typical view only, so the figures of paths through them,
the power and the IR drops are estimates.

Known limits
------------

* The sign-off verdict of the build from an empty folder has not been
  read. Run rel10 rebuilt releases 1.1 and 1.2, passed both guards and
  repeated this layout, but its sign-off command was stopped with faults
  and record still running; a full ``make signoff`` and the release run
  must pass before the release is tagged.
* Every row site has a spare group within 16.3 um, and 99% of them within
  15 um; the sites beyond 15 um lie midway between four groups, in small
  patches spread over the die.
* The ECO's route moved 463 kept nets besides the 168 it had to route
  (its reports name kept M2 wires across the spare flops' pins and the tie
  nets, and trunk nets beside the supply rails), and took 0.3 ps of setup
  from the worst SS path and 0.24 ps of hold from the path now worst at
  FF (+8.10 to +7.85 ps).
* The edit removed 963 decap cells to make room for the new cells.
* The LEF differs from release 1.2's by the RVT implant obstruction over
  the whole block.
* The input port buffers are still ``HB3xp67`` and ``HB4xp67`` delay
  cells, 53 of them now RVT.
* Two mutant survivors (a regional clock gate's test enable stuck at 1,
  and ``fold2_valid`` stuck at 1 in source 2's gate enable) are invisible
  to the sign-off command's mutant run; the project's gate check catches
  both on RTL.
* The shift power takes the scan flops' toggle share (0.5034) from the
  scan shift simulation's random pattern; a test pattern set with another
  share gives other figures.
* DRC: the sign-off run's draw and fourteen seeded draws passed and
  checked 313 of the die's 357 windows; 44 windows, 5 of them holding new
  cells, have had no DRC run. The draw favours windows with many signal
  wires, so 36 of the 44 overlap a macro.
