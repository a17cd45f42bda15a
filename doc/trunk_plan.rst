Loach-PFE clock trunk plan
==========================

``core_clk`` enters the block at its southwest corner pin, next to the
chip's PLL, and reaches every register through a trunk that the project lays
out itself, eight regional clock gates and nine leaf trees. The trunk is built
by the pre-tree hook of the flow, which finds the pin, the macros and the
gates by query, and the tree builder then makes only the leaf trees. The
figures below are at SS (0.63 V, 100 C).

Trunk
-----

The trunk uses SLVT ``BUFx16f`` buffers at most 90 um apart, on M4 to M7.
Its nets are routed at double spacing. They are planned and routed globally
at double width as well, but are detailed-routed at the default width,
because M4 and M5 allow only rectangles and a jog in a double-width wire
leaves a notch that the router cannot clear. The main leg rises from the pin
past the southwest macro cluster and runs to the core centre at
(83.6, 100.2) um in three stages. The third stage is the hub. It drives four
quadrant legs and the ungated branch.

Each quadrant leg has two stages on the line from the hub to the midpoint of
its pipe's two gates. The source gate takes the first stage, and the
destination gate the second. The source gate is fed one stage early because
its leaf tree is slower than a destination's (120 against 103 ps from gate
to flops in the first trial), so the two regions' flops arrive together.

The ungated branch has three stages close together at the centre. Its leaf
tree clocks the allocator, the configuration and counters, the core reset
synchronizer and the region reset copies.

The RTL's gates are ``ICGx1`` cells. The trunk hook swaps each for an SLVT
``ICGx4``, because an ``ICGx1`` cannot drive the root of a region's tree (its
output slew was 135 ps in the first trial).

Gates and planned latencies
---------------------------

The planned latency is the arrival at the gate's clock pin (for the
ungated branch, at the root of its leaf tree) when the trunk was timed with
placement parasitics. The measured latency is the nominal arrival, midway
between early and late, read by the clock measurement script from the
routed and extracted layout of the first full run. Every gate lies within
4 ps of its plan and the ungated branch within 7.5 ps.

==================  ===============  ===========  ================
Gate                Position (um)    Planned      Measured
==================  ===============  ===========  ================
``u_gate_source0``  (6.0, 166.3)     134 ps       130.1 ps
``u_gate_source1``  (6.0, 33.8)      134 ps       130.1 ps
``u_gate_source2``  (161.2, 166.3)   134 ps       130.1 ps
``u_gate_source3``  (161.2, 33.8)    134 ps       130.1 ps
``u_gate_dest0``    (41.8, 133.4)    157 ps       156.3 ps
``u_gate_dest1``    (41.8, 66.7)     157 ps       154.1 ps
``u_gate_dest2``    (124.8, 133.4)   157 ps       155.9 ps
``u_gate_dest3``    (125.4, 66.7)    157 ps       153.9 ps
ungated branch      (83.6, 91.2)     158 ps       150.5 ps
==================  ===============  ===========  ================

The source gates sit 6 um inside their fold pins, because their enables start
at ``foldP_valid`` and they are clocked about 135 ps before the source flops.
The destination gates sit halfway from their native pins to the centre
column. After the trunk is built, the detailed placer may move a gate by a
few sites.

With placement parasitics, the trial that set the plan gave these flop
arrivals after timing repair: sources 266 to 270 ps on average,
destinations 278 to 287 ps, the ungated tree 273 ps, with the earliest and
latest clock pins at 250 and 296 ps. On the routed layout of the first full
run the insertion delay is at most 313.0 ps at SS (late arrival) and
222.2 ps at FF, and the skew of the nominal arrivals is 49.6 ps at SS and
40.5 ps at FF, from a macro clock pin to a destination flop.

Measured latencies
------------------

The closing run's routed layout, with its extracted parasitics, gives
these arrivals at the gates' clock pins and at the root of the ungated
leaf tree. Nominal is midway between the early and late (OCV-derated)
arrivals, as the plan's latencies are.

================  ========  ===========  ========  ===========
Gate              Plan, SS  Nominal, SS  Off plan  Nominal, FF
================  ========  ===========  ========  ===========
u_gate_source0    134.0     133.3        -0.7      96.3
u_gate_source1    134.0     133.9        -0.1      96.9
u_gate_source2    134.0     133.6        -0.4      96.6
u_gate_source3    134.0     133.6        -0.4      96.7
u_gate_dest0      157.0     159.4        +2.4      115.5
u_gate_dest1      157.0     158.2        +1.2      114.5
u_gate_dest2      157.0     159.3        +2.3      115.2
u_gate_dest3      157.0     157.7        +0.7      114.2
ungated           158.0     153.4        -4.6      106.1
================  ========  ===========  ========  ===========

All figures are in ps. The insertion delay (late arrival at the latest
sink) is 324.8 ps at SS and 238.2 ps at FF, and the skew of the nominal
arrivals over every flop and macro clock pin is 54.3 ps at SS and 52.7 ps
at FF. The plan's latencies are set at SS, so the FF column is given for
the top's balancing only.

The release 1.2 layout (run st2) hangs the eight STATUS flops on a leaf of
the ungated branch and the sixteen flops of their synchronizers on a leaf
of the ``ring_clk`` tree, and its route mended pieces of several trunk nets
against the supply rails. Its arrivals, read the same way:

================  ========  ===========  ========  ===========
Gate              Plan, SS  Nominal, SS  Off plan  Nominal, FF
================  ========  ===========  ========  ===========
u_gate_source0    134.0     133.6        -0.3      96.6
u_gate_source1    134.0     133.2        -0.7      96.2
u_gate_source2    134.0     133.4        -0.6      96.2
u_gate_source3    134.0     133.1        -0.8      96.2
u_gate_dest0      157.0     160.3        +3.3      116.2
u_gate_dest1      157.0     157.6        +0.6      113.8
u_gate_dest2      157.0     159.0        +2.0      114.8
u_gate_dest3      157.0     157.7        +0.7      114.0
ungated           158.0     153.4        -4.6      106.0
================  ========  ===========  ========  ===========

The insertion delay is 322.1 ps at SS and 235.7 ps at FF, and the skew of
the nominal arrivals 51.9 ps at SS and 50.2 ps at FF. Every gate stays
within 3.3 ps of its plan and the ungated branch within 4.6 ps.

SRAM clocks
-----------

The SRAM clock pins are held out of the leaf trees while they are built. Each
macro's two clock pins (25 fF each in its Liberty view) then get an SLVT
``BUFx6f`` of their own beside them, fed from the tree net nearest the macro
three levels above the leaf nets. The macros are thus clocked about 15 ps
before their region's flops, which shortens the hold repair at their inputs
and lengthens the time for the read data. The macros' 50 ps hold time
(typical view, derated 10%) still needs hold buffers at their 1,280 driven
inputs.

Targets
-------

=============================================  ============
Target at SS                                   Limit
=============================================  ============
insertion delay, pin to every clock pin        350 ps
skew over every flop and macro clock pin       80 ps
gate arrival against the planned latency       20 ps
``core_clk`` flops behind a regional gate      85%
=============================================  ============

Ring clock
----------

``ring_clk`` has its own tree, built by the tree builder from its south pin.
Its latency is free in functional mode, because the ring ports are timed
against the mean arrival at the ring registers. In shift mode one clock
drives both pins, and every port is timed against the mean arrival at all
registers, which the core trees set. On the first full run the ring flops
were clocked 178 ps before the core flops at SS and 130 ps before at FF, and
hold at ``ring_out_*`` failed by 59 ps at FF in shift mode. Nine stages of the
trunk buffer (SLVT ``BUFx16f``) now stand at 3 um steps from the ring pin
ahead of the ring tree. On short wires a stage was expected to take about 21 ps at SS
and 14 ps at FF. On the closing run's layout the ring flops' mean arrival
is 234 ps at SS and 156 ps at FF, 38 ps and 33 ps before the core flops'
mean of 272 ps and 189 ps, which keeps every port's hold in shift mode.
