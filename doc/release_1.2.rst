Loach-PFE release 1.2
=====================

Release 1.2 is release 1.1's signed layout with one functional ECO: the
read-only STATUS register at 8'h02, which tells software when a pipe that
it has disabled has drained and its regional clocks have stopped. The
change was made on the finished release 1.1 database by a netlist edit and
a route of the changed nets, not by a new run of the flow, so the closed
timing, the clock tree and the routing of release 1.1 stay as they were.
It is signed off: ``make signoff`` on a clean clone with an empty build
folder (run rel8) rebuilt release 1.1 with the released netlist, applied
the ECO, and the sign-off command gave SIGNOFF PASS in func and shift at
SS, TT and FF, with every own check passing. The release run
(``--release``, run rel9, runs/release_run.rst) on the same results gave
SIGNOFF PASS too.

What changed since release 1.1
------------------------------

* STATUS (interface specification, section Registers): bit P is 1 while
  source P may still run and bit 4+P while destination P may still run. A
  bit is the core's applied enable ORed with the region's activity term,
  registered on the ungated ``core_clk`` with reset to ones, and passed to
  the ring node through a two-flop synchronizer per bit. A write to 8'h02
  passes unchanged and loads nothing. STATUS follows the core through a
  ring reset alone. The specification gives the age of a read in
  ``core_clk`` and ``ring_clk`` cycles.
* The RTL and bench changes are patches in ``eco/`` that ``make
  eco-source`` applies to a copy; ``rtl/`` and ``tb/`` are release 1.1's,
  and ``make signoff-release-1.1`` still signs release 1.1's layout.
* The ECO (runs/eco_status.rst): 118 cells added (8 status flops, 16
  synchronizer flops and 94 gates, buffers and inverters), none removed,
  resized or moved; 82 start nets changed. The changed nets were routed
  over the kept wires of release 1.1 with 0 violations. The LEF is
  unchanged; the Liberty models and boundary SDCs are renewed.
* Scan: chain 14 grows to 1,109 flops and chain 15 to 656.
* ``make views`` writes the hand-off GDS with fixed dates, so that a
  rebuild of the same layout gives the same checksum.

Views and their checksums
-------------------------

SHA-256 of the views built from the ECO layout by ``make eco-views``. Run
rel8 rebuilt every one of them from an empty build folder with these
checksums, the GDS among them:

=============================  ================================================================
View                           SHA-256
=============================  ================================================================
``loach_pfe.gds``              381694800754c9932d6fc3d10bcdb80b1b2d9f473db0dbbbd0478dcf678c1033
``loach_pfe.v``                f879e059b2b8074163d227514030999a22838586c77c685ae523018e9688653f
``loach_pfe_{SS,TT,FF}.spef``  c680d11ee718a3f5aca10d0414855b83e666a8fb0e1718ba1be7817949d4efa1
``loach_pfe.lef``              1f6a0446b450cb6c61b9aca9f5418f31f41baeff03f6a52ca5aa172e18879d28
``loach_pfe_SS.lib``           74d1b126ebc520e653841e4065fd05e89ef4bd0e9dfe3c60ee8a06c4b18f6ed2
``loach_pfe_TT.lib``           1fe24972f28b2aba07bc8d73d756a204b17689131f95e3b611fefd068632b162
``loach_pfe_FF.lib``           0f870cd5c7bcc9982ce849496ae8c8bb177e00e9a9822e64aa1ff06b2ad0980f
``loach_pfe_func_SS.sdc``      76d844558d0613a039265f210f0690e8bc83549b9f94352fabe4e78121f35f2a
``loach_pfe_func_TT.sdc``      33e1746159c1b1e0ba079a228dcd50996441f8803240026d2e5c3ba039dd7fca
``loach_pfe_func_FF.sdc``      de69972871171fa807777487df3230c25371e2a59b0e33c645fe622cb157e3b7
``loach_pfe_shift_SS.sdc``     a62ca2b2aff88a6d0a75071245df1eebc4a71ac1f80723571694cb0bcf7ee8f5
``loach_pfe_shift_TT.sdc``     f1e5871b60adeec2a7f8a7d3f4d20bd3aecef3b037457ce64f1c13c258e81343
``loach_pfe_shift_FF.sdc``     4f72aab60e5d4e4cffcb467b4d5f2fcde3090583a944e9d909fd85918f89353d
=============================  ================================================================

The GDS is written with the date of the library and of every structure
set to 1 January 1970, so a rebuild of the same layout gives the same
checksum. Release 1.1's notes give the checksum of its GDS as the flow
wrote it, with the time of writing in it; the same release 1.1 layout
written with fixed dates by ``make views`` has SHA-256
b0f819559db9d391ea0b83c3d88736ea7c3240fea5394db2fa4b21466961a6e1. The LEF
is release 1.1's.

The three SPEF files are equal, because one set of extraction rules serves
every corner. The views are described in the integration notes; the LEF,
Liberty and SDC views are committed in ``eco/views/``.

Figures
-------

From run rel8 (equal to those of the earlier run sig7 on the same layout),
at 889 ps, timed by the sign-off command on the extracted ECO layout in
func and shift at SS, TT and FF; the clock figures from the project's
clock measurement and the Liberty figures from the project's
Liberty check on the same layout:

=======================================  ================  ==========================
Figure                                   Limit             Release 1.2 layout
=======================================  ================  ==========================
folded and merged slots per 1,000        3,960 at least    4,000 and 4,000
cycles (workload)
setup, every mode and corner             0 ps              +6.4 ps (func, SS)
hold, every mode and corner              0 ps              +3.8 ps (shift, FF)
slew, every corner                       320 ps            318.1 ps worst (SS)
insertion delay at SS (FF)               350 ps            322.1 ps (235.7 ps)
skew at SS (FF)                          80 ps             51.9 ps (50.2 ps)
regional gates against the plan          20 ps             within 3.3 ps
``core_clk`` flops behind a gate         85% at least      92.89%
SLVT share of logic cells                25% at most       4.19%
die area                                 33,547.0 to       33,547.7 um2
                                         33,548.5 um2
workload power                                             189.4 mW
static IR drop                           3% per rail       VDD 1.72%, VSS 1.66%
DRC markers in judged rules              0                 0
LVS, routing                             clean             clean
mutants caught                           85%               28 of 30
scan shift, reset simulation, grid IR    pass              pass
Liberty models against the block         4 ps              3.67 ps (SS hold)
start cells moved (ECO)                  none              none
nets routed again (ECO)                  919 (1%)          328
=======================================  ================  ==========================

The macros have a typical view only, so the figures of paths through them,
the power and the IR drop are estimates.

How it was built
----------------

``make signoff SIGNOFF_ARGS=--record`` ran on a clean clone of commit
e8491f2 with an empty build folder, an empty home folder and the locked
limits beside the clone (run rel8, runs/eco_status.rst). It built release
1.1 to its finished layout, whose netlist passed the ECO stage's start
guard with the checksum of the release 1.1 notes, and ``make views`` in
the same clone rebuilt every release 1.1 view with the checksums of its
notes, the GDS with the fixed-date checksum given above. The ECO stage
then built the layout and the views above, bit for bit those of the
earlier run sig7, and the sign-off command and ``make eco-own-checks``
passed. The release run ran on the same results (run rel9). The build took
4 hours 8 minutes on 15 cores, with the flow at 8 threads and the ECO's
route and finishing at 12. The tagged commit differs from commit e8491f2
only in documents and run records.

Known limits
------------

* The ECO's route mended pieces of the clock trunk that the router read
  as too close to the supply rails, so 328 nets were routed again where 83
  were changed, and hold at FF on the worst path lost 0.4 ps (shift) and
  1.3 ps (func).
* The input from source 2's busy buffer to the new status logic has
  318.1 ps of slew at SS, 1.9 ps under the 320 ps limit.
* The block's worst internal hold slack is +3.8 ps (shift, FF, native
  data inputs to destination skid registers), under the 4 to 6 ps by
  which flat timing at a top can read it worse; the integration notes say
  what the top should do.
* The input port buffers are ``HB3xp67`` and ``HB4xp67`` delay cells;
  every port budget is met with them.
* Two mutant survivors (a regional clock gate's test enable stuck at 1,
  and ``fold2_valid`` stuck at 1 in source 2's gate enable) change no port
  and are invisible to the sign-off command's mutant run; the project's
  gate check catches both on RTL, release 1.1's and the patched.
* A STATUS bit is only as old as the specification's bound allows; the
  bench cannot tell a status register one ``core_clk`` cycle later than
  planned from the design, because that cycle lies inside the bound
  (verification plan).
* The hand-off views hold no shift-mode Liberty model, the macros'
  typical-only views make every figure through them an estimate, and the
  power of shift mode was not measured.
* The DRC deck of a sign-off run covers 72 of the die's 357 windows, as
  the sign-off command draws them. With fourteen more draws on rel8's
  layout, all passing, 313 windows were checked and 44 were not.
