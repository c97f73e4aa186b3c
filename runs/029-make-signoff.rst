.. ==========================================================================
.. 029-make-signoff.rst : make signoff with the mended tree and trunk
.. ==========================================================================

====================================================
Run 029: make signoff with the mended tree and trunk
====================================================

Run 029 is ``make signoff NUM_CORES=12 SIGNOFF_JOBS=4`` as one command on a
clean clone of commit 94292f3, with ``build`` linked to an empty folder,
from synthesis to the own checks. Against the release run (run 022) it adds
the scan outputs' buffers beside their pins and the 320 ps slew limit on the
outputs (run 027), the repeater half-way along the clock trunk (run 026),
detailed routing bounded at eight rounds, and the tree fixes of run 028.
Before the sign-off run began, the clone was brought to commit 97b77b7,
which changes only the documents, the run records and ``signoff/pending``
(emptied, so that the sign-off run reads no row of run 022); no flow input
differs from commit 94292f3. A CI run (3 cores) shared the machine during
detailed routing.

Stages
======

The following table gives the time of each stage from the flow's logs.

==================================  ============  ============
Stage                               Run 029       Run 022
==================================  ============  ============
synthesis and floorplan             5.3 min       4.5 min
placement                           31 min        27 min
clock tree                          14 min        16 min
global routing                      18 min        17 min
detailed routing                    2 h 10 min    1 h 50 min
fill, final stage, GDS              8.5 min       8 min
sign-off run, 4 jobs                32 min        34 min
own checks                          8 min         9.5 min
to the sign-off verdict             4 h 0 min     3 h 36 min
==================================  ============  ============

Detailed routing ended with no marker in its seventh round, the first run
of this block to do so since the grid was given its single-cut stacks:

=========================  ============  ============
Round                      Run 029       Run 022
=========================  ============  ============
0                          21,771        22,195
1                          3,037         3,457
2                          1,966         2,099
3                          51            53
4                          5             2
5                          5             1 (last)
6                          0             not run
=========================  ============  ============

Round 6 is the router's first "stubborn tiles" round, which the bound of
five rounds had left out. It took 15 minutes.

Sign-off
========

``signoff run`` ended in SIGNOFF FAIL with 25 checks passing::

  PASS  lvs          7 of 7 items passed
  PASS  electrical   13 of 13 items passed
  FAIL  slack        34 of 36 items passed
        fail hold/func/FF: -0.017102 ns (at least 0), u_config_snapshot/snapshot_radius_min[5]$_DFF_P_/QN to g_lane[1].u_lane_group/window_radius_min[5]$_DFF_P_/D; 1 of 18493 endpoints miss
        fail hold/shift/FF: -0.017102 ns (at least 0), the same endpoint
  FAIL  clocks       14 of 16 items passed
        fail slew/func/TT: 72.006 ps (at most 60), g_lane[1].u_lane_group/g_pair[2].u_pair_unit/mean_phi_2[0]$_DFF_P_/CLK; 2 of 8931 pins over
        fail slew/shift/TT: the same 2 pins
  PASS  routing      6 of 6 items passed
  PASS  drc          3 of 3 items passed
  SIGNOFF FAIL bowhead_pcr (not signed off): 25 passed; failed: slack, clocks

The routing, LVS and electrical checks pass for the first time on this
block. The following table compares the sign-off figures.

==============================  ======================  ======================
Figure                          Run 029                 Run 022
==============================  ======================  ======================
Setup at SS, func               +19.0 ps                +34.3 ps
Hold at FF, both modes          -17.1 ps, 1 endpoint    +5.7 ps
Hold at TT and SS               +0.5 ps, +24.2 ps       +14.7 ps, +26.9 ps
Clock-pin slew at TT            2 pins over, 72.0 ps    none, 52.9 ps
Signal slew over 320 ps         none                    1 pin, 329.1 ps
Router markers, sign-off        none                    2, one a short
LVS                             clean                   one short
DRC deck                        clean                   clean
Static IR drop                  0.65%                   0.65%
Cell area                       8,673.0 um2             8,613.3 um2
Signal wire                     430,895 um              432,912 um
Power                           41.3 mW                 41.2 mW
==============================  ======================  ======================

All three misses of run 022 are closed: the root's input is no longer over
its slew limit, the router left no marker, and sign-off's router check
and LVS find none.

Two new misses take their place. The hold miss is a path from the
configuration snapshot to lane group 1's window register, of 53.5 ps of
data, between two clock-gate branches: the launching gate's registers see
the clock at 272.1 ps at FF and the capturing gate's at 345.8 ps, both
with derates. The flow read +12.3 ps over the block on global routes, so
the routed clock of these two branches moved about 29 ps apart. The
clock-pin slew miss is the leaf below clock gate 2 of lane group 1's pair
unit 2 (8 registers, one BUFx8), the slowest leaf on global routes in run
022 as well (65.7 ps at SS there, 88.0 ps here).

Own checks
==========

All five pass, in the make's own run of them after the sign-off run, which
ended at 11:30 (4 hours 9 minutes in all); the same checks run beside the
sign-off run gave the same lines::

  scan_shift: PASS, 8 chains, 8928 scan flops
  x_after_reset: PASS, control outputs known from 2.50 ns (core) and 4.50 ns (AXI) to 40.25 ns, 41 cycles
  clock_skew: PASS, slow skew 66.5 ps with banks, 66.5 ps without, limit 80 ps
  clock_skew: PASS, typical skew 57.2 ps with banks, 57.2 ps without, limit 80 ps
  clock_skew: PASS, fast skew 54.1 ps with banks, 54.1 ps without, limit 80 ps
  vt_share: PASS, SLVT share 2.62%, limit 28.0%
  check_floorplan: all items met

The mean ``axi_clk`` arrival is now 24.4 ps before the mean ``clk`` arrival
at SS and 32.7 ps at FF (run 022: 62.1 and 65.9 ps).

Pending
=======

``signoff/pending`` was written from this run: a row for each of the two
hold items and the two clock-slew items. ``signoff run --only slack,clocks``
on run 029's results with the new list, in an output folder of its own on 8
jobs, read both checks as OPEN, each failing item under its row::

  SIGNOFF PARTIAL bowhead_pcr (not signed off): 0 passed; open: slack, clocks; not run: ...

Not checked
===========

No ECO ran on the two misses, and the hand-off views were not built from
this run; those of run 022 stand for release 1.0. The lock check found no
locked limits beside the clone and compared nothing (as in run 022).
