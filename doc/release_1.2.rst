Loach-PFE release 1.2
=====================

Release 1.2 is release 1.1's signed layout with one functional ECO: the
read-only STATUS register at 8'h02, which tells software when a pipe that
it has disabled has drained and its regional clocks have stopped. The
change was made on the finished release 1.1 database by a netlist edit and
a route of the changed nets, not by a new run of the flow, so the closed
timing, the clock tree and the routing of release 1.1 stay as they were.
SIGNOFF_RESULT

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

VIEWS_TABLE

The three SPEF files are equal, because one set of extraction rules serves
every corner. The views are described in the integration notes; the LEF,
Liberty and SDC views are committed in ``eco/views/``.

Figures
-------

FIGURES_TABLE

The macros have a typical view only, so the figures of paths through them,
the power and the IR drop are estimates.

How it was built
----------------

BUILT_TEXT

Known limits
------------

LIMITS_TEXT
