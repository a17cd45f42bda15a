Loach-PFE integration notes
===========================

``loach_pfe`` is a flat hard block of about 167 by 200 um in ASAP7. It is
placed between the four pipelines of the switch, with pipes 0 and 1 facing
its west edge and pipes 2 and 3 facing its east edge. Its ports and their
behaviour are given in the Loach-PFE interface specification, and its
floorplan and clock plan in the implementation plan and the trunk plan.

Release 1.3 is the base for tape-out. It is release 1.2's layout with 64
groups of spare cells for a later metal-only fix and at least 8 ps of hold
margin at FF on every endpoint of the boundary paths, both taken in by ECO
(runs/tapeout_eco.rst). Release 1.2 was release 1.1's layout with one
functional ECO, a read-only STATUS register at 8'h02 that tells software
when a pipe it has disabled has drained and its regional clocks have
stopped (interface specification, section Registers). Pins, outline, LEF,
function and every placed cell of the earlier releases are unchanged.
These notes describe release 1.3, and give earlier figures where they
differ.

Pins
----

=====  ===================================================================
Edge   Pins
=====  ===================================================================
west   pipe 0 in the north half and pipe 1 in the south half, on M4 and M6
east   pipe 2 in the north half and pipe 3 in the south half, on M4 and M6
south  ``core_clk`` at the west end, resets, ring ports and ``ring_clk`` in
       the middle, scan ports to the east
north  none
=====  ===================================================================

The top-level clock trunk must deliver ``core_clk`` at the southwest pin.
The block's own trunk and tree start at that pin, so the latency at the
block's registers counts from it.

Clock latencies
---------------

Measured on the release 1.3 layout (run tp1) by the project's clock
measurement, from the clock pins to the register clock pins:

==================================  ==========  ==========
Figure                              SS          FF
==================================  ==========  ==========
``core_clk`` insertion delay        322.2 ps    235.8 ps
``core_clk`` skew                   52.0 ps     50.2 ps
==================================  ==========  ==========

The latency at each regional gate, against its plan, is in the trunk plan.
The Liberty models carry the clock latency of each clock pin (316.5 ps at
SS, 263.4 ps at TT and 236.7 ps at FF for ``core_clk``), and the top
balances its own registers against those figures. Release 1.2's layout
measured 322.1 and 235.7 ps of insertion and 51.9 and 50.2 ps of skew, and
release 1.1's 322.0 and 235.6 ps and 51.2 and 49.9 ps.

Power
-----

The block has one supply, VDD and VSS at 0.63 V to 0.77 V across the
corners, 0.7 V at TT. Its grid has M1 and M2 rails, M5 and M6 straps in
pairs every 2.7 um, M7 straps every 2.7 um alternating between the nets,
and a mesh of M8 and M9 straps 2.0 um wide in pairs every 10.8 um, which
carries the power. The block uses M8 and M9 for nothing else, and signals
stay on M1 to M7. The M9 straps are the block's supply pins. VDD straps are
centred at x = 8.48 + 10.8k um and VSS straps at x = 3.08 + 10.8k um.

The chip feeds the block from its bump array, which is assumed at a pitch of
40 um for each rail. The VDD bumps lie in rows at y = 20, 60, 100, 140 and
180 um and in columns near x = 20, 60, 100 and 140 um, and the VSS bumps sit
20 um east of them, so bumps stand 20 um apart along a row. Each bump's pad
is taken as 10 um across. It lands on the nearest M9 strap of its net, which
is within 6 um of its centre, and meets that strap over the pad's 10 um
length. The rows at y = 20 and 180 um lie over the four SRAM clusters, so
every cluster has at least one feed of each rail above it.

The static IR-drop analysis of both the sign-off command and the project's
own grid analysis feeds each bump at five points 2 um apart along its strap,
each a square as wide as the strap, and takes the drop from those points to
the cell pins. The limit is 3% of the 0.7 V supply per rail, with 1.5 mW per
macro on top of the macros' own Liberty power. The drop in the chip's bumps,
redistribution layer and package above the M9 straps is not part of these
figures and must be budgeted by the top.

On the release 1.3 layout (run tp1), at the sign-off workload, the block
drew 189.4 mW in func mode at TT and its static drop read 1.72% on VDD and
1.66% on VSS, so it takes a little over half of its 3% per rail and leaves
the rest to the chip's bumps, redistribution layer and package.

While the chains shift at 100 MHz, the block draws 21.95 mW at TT, 10.7 mW
of it in the macros' own models, with 50.3% of the scan flops changing
state at each edge, the share that the scan shift simulation's random
pattern gives. The project's grid analysis reads 0.45% of drop on VDD and
0.41% on VSS for that power. A pattern set that toggles more of the flops
draws more: with every flop changing at every edge the same analysis read
28.3 mW and 0.47% on the release 1.2 layout.

Port budgets
------------

Every budget counts from the mean clock arrival at the registers of the
port's clock, so the top sees the block's ports as if they were registers
clocked at that mean arrival. An input budget is the delay the top may take
before the port, an output budget the delay the block may take to the port.
The minimum delays are 0 in every mode, so the block meets hold at its ports
against a top that launches and captures at the mean arrival.

============================================  =====  ============  ===========
Ports                                         Mode   Clock         Budget (ps)
============================================  =====  ============  ===========
``fold*`` inputs, ``scan_in[14:0]``           func   ``core_clk``  445 in
``native*`` inputs                            func   ``core_clk``  400 in
``*_ready``, ``merged*``, ``scan_out[14:0]``  func   ``core_clk``  355 out
``ring_in_*``, ``scan_in[15]``                func   ``ring_clk``  3,200 in
``ring_out_*``, ``scan_out[15]``              func   ``ring_clk``  3,200 out
``scan_in*``                                  shift  ``scan_clk``  4,000 in
``scan_out*``                                 shift  ``scan_clk``  4,000 out
functional ports                              shift  ``scan_clk``  as in func
============================================  =====  ============  ===========

The ports are driven by a ``BUFx2`` and loaded with 10 fF in the
constraints, and ``core_clk`` by a ``BUFx8``.

Resets and scan
---------------

Both resets are asynchronous inputs, synchronized inside the block.

================  ================================================
Reset             Minimum length
================  ================================================
``core_rst_n``    4 ``core_clk`` cycles
``ring_rst_n``    4 ``ring_clk`` cycles, with ``core_clk`` running
================  ================================================

At power-up both must be asserted, and ``core_rst_n`` must stay low until at
least the third ``ring_clk`` edge with ``ring_rst_n`` low, so that the core
never loads its configuration from ring registers that have not been reset.
The internal core reset follows the pin at the third ``core_clk`` edge and
the internal ring reset at the second ``ring_clk`` edge.

Scan protocol
^^^^^^^^^^^^^

Every flop of the block except the four reset synchronizer flops is a scan
flop on one of sixteen chains. Each chain runs from ``scan_in[k]`` to
``scan_out[k]`` and holds flops of one clock domain only, so no chain needs a
lockup latch. Release 1.2 adds the eight STATUS flops to chain 14 and the
sixteen flops of their synchronizers to chain 15, each first stage followed
by its own second stage; ``scan_chains.txt`` of the ECO layout lists the
order.

==========  =============  ====================================
Chains      Clock pin      Flops per chain
==========  =============  ====================================
0 to 13     ``core_clk``   1,100 or 1,101
14          ``core_clk``   1,109 (1,101 in release 1.1)
15          ``ring_clk``   656 (640 in release 1.1)
==========  =============  ====================================

In shift mode the tester drives one shift clock, ``scan_clk``, on both
``core_clk`` and ``ring_clk`` at a period of 10 ns, holds ``scan_en`` at 1
and holds both resets inactive. The chains shift on the rising edge. The
shift constraints leave the tester 4 ns of the period at the scan inputs and
4 ns at the scan outputs, counted from the mean clock arrival at the
registers. Every scan flop inverts, so a chain of odd length returns its
input inverted.

The 128 spare flops of release 1.3 are on no chain. A fix that uses one
must stitch it into a chain of its clock domain, renew ``scan_chains.txt``
and keep its chain's end off a synchronizer's first stage.

``scan_en`` must change only while both clocks are stopped, on entry to
shift mode and on leaving it. At least one ``core_clk`` period (889 ps) must
pass between a change of ``scan_en`` and the next edge on either clock pin,
because the flow times the ``scan_en`` tree to every scan flop and clock
gate at that period. Sign-off holds ``scan_en`` constant in each mode and
checks no timing from it to a clock edge.

Spare cells
-----------

Release 1.3 holds 64 groups of spare cells on an 8 by 8 grid over the
standard-cell area, none within 2 um of a macro. Every row site has a
group within 16.3 um, and 99% of them one within 15 um. Each group holds
17 LVT cells:

===========  =====  =====================================================
Cell         Count  Inputs
===========  =====  =====================================================
``INVx2``    2      tied low
``BUFx2``    2      tied low
``NAND2x1``  2      tied low
``NOR2x1``   2      tied high
``AND2x2``   1      tied low
``OR2x2``    1      tied high
``AOI22x1``  1      tied low
``OAI22x1``  1      tied high
``XOR2x1``   1      tied low
``SDFHx1``   2      ``CLK``, ``D``, ``SE`` and ``SI`` tied low
``TIELOx1``  1      drives the group's low net
``TIEHIx1``  1      drives the group's high net
===========  =====  =====================================================

Every spare's output is constant and unconnected, and the flops are outside
the chains and every clock tree. A spare is named
``spare_<group>_<cell>_<index>`` and ``eco/spare_cells.txt`` lists each one
with its group, cell and place. A metal-only fix takes the nearest spare of
the kind it needs, cuts the spare's input nets from the group's tie nets,
connects them and its output in metal, and for a flop joins the nearest
leaf net of its clock and stitches it into a chain.

Views
-----

``make tapeout-views`` writes the hand-off views of release 1.3 into
``build/tapeout/views``, ``make eco-views`` those of release 1.2 into
``build/eco/views``, and ``make views`` those of release 1.1 into
``build/views``. The GDS is the flow's final
stream with the date of the library and of every structure set to
1 January 1970, so that the same layout always gives the same checksum.
The LEF, Liberty and SDC views are also committed, release 1.3's in
``eco/tapeout_views/``, release 1.2's in ``eco/views/`` and release 1.1's
in ``views/``, and every sign-off run of each release compares them with
freshly built ones. The LEF of all three releases is the same.

=================================  ================================================
View                               Contents
=================================  ================================================
``loach_pfe.gds``                  the layout, with the macros as empty cells
``loach_pfe.lef``                  pins, M1 to M7 blocked whole, the M8 and M9
                                   straps as VDD and VSS pin shapes
``loach_pfe.v``                    the final netlist
``loach_pfe_{SS,TT,FF}.spef``      extracted parasitics, one rule set for all corners
``loach_pfe_{SS,TT,FF}.lib``       timing model in func mode, one per corner
``loach_pfe_shift_{SS,FF}.lib``    timing model in shift mode (release 1.3)
``loach_pfe_{func,shift}_*.sdc``   boundary constraints for each mode and corner
=================================  ================================================

Each Liberty model is written in an OpenROAD session of its own, with that
corner's libraries only, and from constraints without a driving cell, so
that no driver delay is counted into the arcs. Each input is given the slew
that its ``BUFx2`` driver would give instead. The models carry the late
clock-to-output only.

Release 1.3 adds a shift-mode model at SS and FF. Its clock is
``scan_clk`` on both clock pins, and it has the scan ports' 4 ns budgets
and the functional ports' shift budgets. OpenSTA passes no rising clock
edge through a clock gate whose test enable is held at 1, which would leave
the flops behind the regional gates unclocked, so the shift model and its
check hold the scan enable at 1 at the 17,172 scan flops' ``SE`` pins
instead of at ``scan_en``. The gates then pass the clock through the same
arcs as enabled gates, with the same delays. A top that times the block in
shift mode reads every ``scan_clk`` arc twice, once for each clock pin.
The top must therefore not take hold at the block's outputs from the model,
but from the output budgets above, whose minimum of 0 the block meets.

The boundary SDCs give the port budgets as plain numbers from the clock
pins. The mean register arrival differs between corners, so each corner has
its own file. The clock ports have no driving cell in them.

``make check-views`` times every port of the block at each corner from the
final netlist and SPEF, and compares setup and hold at the inputs, the
clock-to-output at the outputs and the clock latency with the model. The
tolerance is 4 ps, half the 8 ps hold uncertainty. The top should keep at
least 10 ps of hold margin when it times the block from its models, for the
model's tolerance and for the 4 to 6 ps by which a block's internal hold
reads worse in flat timing than alone.

Known limits
------------

The release 1.3 layout (run tp1) passes every check of the sign-off command
and every own check in the working build. Its worst hold slack inside the
block is +7.85 ps at FF (``fold1_desc[0]`` to ``u_source1.skid_tail[192]``
in shift, +8.0 ps in func), against +3.8 and +4.4 ps in release 1.2, so it
keeps the 4 to 6 ps by which flat timing at a top has read a block's
internal hold worse than the block alone. The top should still keep the
10 ps margin of section Views when it times the block from its models. The
Liberty models stay within 3.7 ps of the block's own timing at every
corner and in both modes. The release 1.3 layout has not yet been rebuilt
from an empty build folder; release 1.2's was (run rel8), with the
checksums of its notes. Release 1.0 holds an earlier layout whose misses
its release notes list; a top should take the views of a signed layout
instead.
