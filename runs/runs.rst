Runs
====

Every run below is at 889 ps with the functional constraints, timed at SS
(0.63 V, 100 C) with 5% OCV, 27 ps of setup uncertainty and placement
parasitics. Clocks are ideal, because no run has reached the clock tree
yet. Hold is read at FF before the tree and is not yet meaningful. No run
has reached global routing, so overflow and DRC counts do not exist yet.

======  ==================  ==========  ========  ==========  ========  ========  ===  ========================
Run     Stage reached       WNS (ps)    TNS (ns)  Hold (ps)   Overflow  DRC       Die  Cells (synthesized)
======  ==================  ==========  ========  ==========  ========  ========  ===  ========================
place1  detailed placement  -217.9      -9.72     -13.4       not run   not run   a    85,525
place2  detailed placement  -35.5       -0.37     -13.6       not run   not run   a    83,427
place3  detailed placement  +52.4       0         -13.4       not run   not run   b    83,642
place4  detailed placement  +22.8       0         not read    not run   not run   c    82,951
======  ==================  ==========  ========  ==========  ========  ========  ===  ========================

Die a is 167.292 by 200.340 um, die b 167.454 by 200.340 um (core
165.294 by 198.180 um, 32,778 um2), and die c is sized by the same rule from
its own synthesis, all at 52% utilization. place4 is the run of make ci on a
clean checkout of commit 91368c9, in 27.7 minutes including the function
checks; its placed design holds 83,780 standard cells besides the taps. The records of
the runs are in trial_placement.rst.
