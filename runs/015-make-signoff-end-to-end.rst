.. ==========================================================================
.. 015-make-signoff-end-to-end.rst : make signoff in one command
.. ==========================================================================

=================================================
Run 015: ``make signoff`` from a clean checkout
=================================================

Run 015 is the first run of ``make signoff`` as one command from a clean
checkout to the own checks, with the defaults of commit a614acf (no markers
ECO, no routed repair). It also tries two margins taken from run 014's
routed misses (commit f62e129): a hold margin of 20 ps (run 014: 12) and a
slew margin of 35% (run 014: 20%).

``make signoff NUM_CORES=14`` ran on a clean clone of commit f62e129, with
``build`` linked to an empty folder, in 4 hours 57 minutes. It ended with exit status 2, since the sign-off run
and one own check failed, after every step had run. The
sign-off run in it took 4 jobs (``SIGNOFF_JOBS``, new in that commit) and
wrote its figures to ``runs/signoff.csv``.

=================================  ==========  ==========
Stage                              Run 015     Run 014
=================================  ==========  ==========
synthesis and floorplan            6.5 min     6 min
placement                          43 min      42 min
clock tree                         21 min      21 min
global routing                     27 min      19 min
detailed routing                   2 h 14 min  1 h 54 min
fill, final stage, GDS             9 min       9 min
sign-off run, 4 jobs               42 min      44 min
own checks                         14 min      13 min
=================================  ==========  ==========

Clock tree and its repair
=========================

At a hold margin of 20 ps the clock tree's hold repair did not converge.
It found 10,201 endpoints under the margin (run 014: 6,804) and ended::

  final |  2 |  230 |  0 |  +8.5% | -32.398 | -2911.190 | u_pos_ingest/write_data[14]$_DFF_P_/D
  [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The same endpoint, an input-port register of the positive ingest, held the
worst slack through most of the repair in run 014 as well, where it ended
at +12.0 ps with 6.1% more area. Global routing's repair then met hold at
the 20 ps margin (1,394 endpoints, 186 buffers).

Global routing
==============

========================  ==========  ==========
Flow's estimate           Run 015     Run 014
========================  ==========  ==========
setup (ps)                +6.2        +23.6
hold (ps)                 +15.8       -1.0
slew violations           0           2
cells                     67,397      63,824
cell area (um2)           9,001.2     8,632.4
wire (um)                 534,718     518,719
overflow                  0           0
========================  ==========  ==========

The larger margins bought hold and slew at the cost of 3,573 cells and
17.4 ps of setup at this stage. ``scripts/clock_leaves.tcl`` read the
register clock pins on global routing's parasitics: 47 over 60 ps at TT (run 014: 20),
worst 96.8 ps on a leaf of lane group 2's pair unit 0, and latencies of
481.1 to 590.1 ps at SS, 109.0 ps apart (run 014: 496.6 to 602.1 ps).

Detailed routing
================

=====  ==========  ========  =================
Round  Markers     Time      Run 014
=====  ==========  ========  =================
0      22,150      28 min    22,225, 27 min
1      4,272       35 min    3,919, 34 min
2      3,092       28 min    2,999, 26 min
3      70          18 min    127, 16 min
4      12          17 min    5, 4 min
last   11          2 min     1, 3 min
=====  ==========  ========  =================

The 11 markers left are on M2 and M3: 8 metal spacing, 1 end of line, 1
short and 1 end-of-line keep-out. The router used 26.7 GB at its peak.

Sign-off
========

The sign-off run ends in SIGNOFF FAIL: 22 checks pass; routing, lvs,
slack and electrical fail, and clocks and goals are open::

  FAIL  lvs          6 of 7 items passed
          fail shorts: 1 shorts: VDD to g_lane[1].u_lane_group/g_pair[3].u_pair_unit/_1457_
  FAIL  electrical   13 of 14 items passed
          fail pending/slew/*/SS: nothing fails under the pending row bowhead_pcr:electrical:slew/*/SS: remove the row
  FAIL  slack        35 of 38 items passed
          fail setup/func/SS: -0.002252 ns (at least 0), u_cluster_match/fraction_lo[3]$_DFF_P_/QN
            to u_cluster_match/g_compare[12].u_cluster_compare/local_et_low[15]$_DFF_P_/D;
            6 of 18497 endpoints miss, by 0.008343 ns in all
          fail pending/hold/func/FF: nothing fails under the pending row bowhead_pcr:slack:hold/func/FF: remove the row
          fail pending/hold/shift/FF: nothing fails under the pending row bowhead_pcr:slack:hold/shift/FF: remove the row
  OPEN  clocks       14 of 16 items passed
          fail slew/func/TT: 85.912 ps (at most 60), g_lane[1].u_lane_group/g_pair[2].u_pair_unit/sum_pt_2[3]$_DFF_P_/CLK;
            38 of 8931 pins over
  FAIL  routing      4 of 9 items passed
          fail rules/Metal_Spacing/M3: 7 ..., rules/Short/M3: 1 ..., rules/Lef58SpacingEndOfLine/M3: 1 ...,
            rules/Lef58EolKeepOut/M3: 1 ..., shorts: 1 shorts: VDD to g_lane[1].u_lane_group/g_pair[3].u_pair_unit/_1457_
            on M3 at 107.008 15.930 um
  SIGNOFF FAIL bowhead_pcr (not signed off): 22 passed; failed: routing, lvs, slack, electrical;
    open: clocks, goals

The hold and signal-slew misses of run 014 are gone, and their pending
rows now fail as rows under which nothing fails; they are removed. The
slack items, worst of all endpoints:

=============  ============  ===========  ==================
Mode, corner   Setup (ps)    Hold (ps)    Run 014
=============  ============  ===========  ==================
func, SS       -2.3          +38.4        +16.8 setup
func, TT       +248.8        +21.1
func, FF       +360.7        +9.4         -1.2 hold
shift, SS      +4,523        +18.3
shift, TT      +4,697        +6.7
shift, FF      +4,789        +1.7         -1.2 hold
=============  ============  ===========  ==================

The worst setup path is the cluster match's fraction register into a
compare unit's ET bound, a neighbour of run 014's worst path. The worst
signal slew is 269.6 ps at SS (run 014: 363.6 ps on 5 pins over 320).

The 10 routing markers are signal wires against supply shapes on M3: four
in lane group 1's column, three in the centre with
the end-of-line pair at (204.0, 31.9) um, and the short of a pair unit 3
net to VDD at (107.0, 15.9) um.

Other figures: 64,679 placed cells, 8,922.1 um2 of cells, 432,669 um of
signal wire, 41.3 mW, static IR drop 0.65% (VDD) and 0.46% (VSS). The kit
deck ran on 45 of the die's 224 windows and judged none of its rules
broken; 115,923 markers in 16 rules that stock blocks break too are not
judged. Mutants 30 of 30 and 17 of 20 in control logic (109, 110 and 111
survive, as before). The tool wrote its figures to ``runs/signoff.csv``.

Pending list
============

The hold and signal-slew rows are removed, and setup at SS, the M3 routing
markers and the LVS short get rows. With that list, ``signoff run --only
slack,electrical,clocks,goals,lvs -j 12`` on the same database read lvs,
slack and clocks OPEN, each miss under its row, and electrical PASS. Its
goals items stopped with an error, since that run measured no bench
figures; in the whole run above they stand open under their rows. Routing
was not run again.

Own checks
==========

* ``make scan-shift``: PASS, 8 chains of 1,116 flops, 129 bits matched in
  each.
* ``make x-after-reset``: PASS, control outputs known from 2.50 ns (core)
  and 4.50 ns (AXI).
* ``make clock-skew``: FAIL at SS, 107.0 ps (latencies 463.3 to 570.3 ps);
  PASS at FF, 69.4 ps, against 80 ps. Clock-pin slew at most 92.1 ps at SS.
* ``make vt-share``: PASS, 2.21% SLVT (1,431 of 64,679 cells).
* ``make check-floorplan``: PASS, all items.

Outcome
=======

``make signoff`` runs from a clean checkout to the end in one command.
Against run 014, the larger hold and slew margins met hold and signal slew
at sign-off and lost setup (-2.3 ps) and clock-pin slew (38 pins against
15, from a placement that the slew margin changed). The clock tree's hold
repair at 20 ps did not converge, so the hold margin goes back to 12 ps;
the slew margin stays at 35%. The clock misses are taken up by runs 016
and 017.
