.. ==========================================================================
.. 018-single-cut-stacks-routed.rst : single-cut grid stacks, routed
.. ==========================================================================

============================================================
Run 018: single-cut supply stacks and the clock steps routed
============================================================

Run 015's last router markers all sat on the supply grid. Each M5 strap
crosses a rail of its own net every 0.54 um, and pdngen put a stack of
three cuts a level there, with a pad of 0.09 x 0.034 um on M3 and 0.092 um
on M4. The router's markers after run 015's last round lay at the pads' edges,
one of them a short to VDD::

  violation type: Short
    srcs: net:g_lane\[1\].u_lane_group/g_pair\[3\].u_pair_unit/_1457_ net:VDD
    bbox = (107.0070, 15.9130) - (107.0100, 15.9470) on Layer M3
  (VDD pad of the stack at 107.007 to 107.097, 15.913 to 15.947 um)

Five VSS markers stood at the same place in the 1.8 um strap pitch. A pad of
three cuts takes three M3 tracks at every rail crossing, and one cut
leaves one. Commit 468c71d gives the M2-to-M5 connection one cut a level
(``-max_rows 1 -max_columns 1``). The strap pitch stays at 1.8 um: the own
IR analysis of the placed database (``make ir-place``) read 1.89% and 1.91%
with three cuts, 1.91% and 2.33% with one, and 2.85% and 3.52% with the
straps every 5.4 um.

Run 018 also routes the clock-tree steps of commits e2e095b and 6c29400 for
the first time. It starts from run 017's clock-tree database (run 015's
placement), with the grid rebuilt by the new ``flow/pdn.tcl`` (pdngen after
the old grid's shapes were taken out), and runs global routing, detailed
routing, fill, GDS, ``signoff run`` and the own checks as ``make signoff
NUM_CORES=11 SIGNOFF_JOBS=4`` on 11 threads. The clock gates are still
ICGx1 here; run 019 sizes them.

Detailed routing
================

The following table gives the router's markers after each round against
run 015 (14 threads).

=========================  ============  ============
Round                      Run 018       Run 015
=========================  ============  ============
0                          21,335        22,150
0, M3 metal spacing        1,320         2,474
1                          2,951         4,272
2                          2,077         3,092
3                          51            70
4 (last)                   8             12
Time                       2 h 26 min    2 h 14 min
=========================  ============  ============

The time is on 11 threads against 14, so the router's work per round fell.
The 8 markers: two M3 spacings to VSS pads (lane group 2 and compare unit
13), a clock wire beside a signal on M6, a VSS and a delay buffer's net on
M2 (run 015 had the same one), and four end-of-line markers between two
register file nets on M2. None is a short.

Sign-off
========

``signoff run`` ended in SIGNOFF FAIL with 24 checks passing, against 22 in
run 015::

  FAIL  slack        34 of 37 items passed
        fail hold/func/FF: -0.000352 ns (at least 0), scan_in[2] to g_lane[1].u_lane_group/pos_held[14]$_DFF_P_/SI; 1 of 18493 endpoints miss
  FAIL  routing      5 of 12 items passed
        fail rules/Lef58EolKeepOut/M2: 3 ... u_register_file/_0838_ and u_register_file/_0841_ at 12.042 33.084 um ...
        fail rules/Metal_Spacing/M3: 2 ... VSS and g_lane[2].u_lane_group/g_pair[0].u_pair_unit/net17265 at 283.276 18.343 um ...
  figures: ... cell_area_um2=8617.6 wire_length_um=4.3028e+05 power_mw=41.271 setup_slack_ns=0.030449 hold_slack_ns=-0.000352

The clocks and LVS checks failed only on run 015's pending rows, under which
nothing fails now. The following table compares the sign-off figures.

==============================  ==================  ==================
Figure                          Run 018             Run 015
==============================  ==================  ==================
Setup at SS, func               +30.4 ps            -2.3 ps
Hold at FF, worst mode          -0.35 ps, 1 input   +1.7 ps
Clock pins over 60 ps at TT     none                38
Router markers, sign-off        6, no short         10, one short
LVS                             clean               one short
Static IR drop, VDD and VSS     0.65%, 0.46%        0.65%, 0.46%
Cell area                       8,617.6 um2         8,922.1 um2
Signal wire                     430,282 um          432,669 um
Power                           41.3 mW             41.3 mW
==============================  ==================  ==================

The single cuts leave sign-off's IR figures unchanged, and the kit deck
and the grid check pass. The leaf split of commit e2e095b takes every clock
pin under 60 ps once routed, and the trim's branches leave setup met with
30 ps to spare. The hold miss is a scan input against its port budget, whose
capturing register's clock arrives 41 ps after the budget's reference
register at FF. The hold margin is 12 ps here, where run 015 had 20.

Own checks
==========

The scan shift through all 8 chains of 1,116 flops, the four-state run after
reset, the SLVT share (2.64%) and the floorplan rules pass. The skew check
fails at SS::

  clock_skew: clk registers     8764 pins  latency  481.5 to  583.9 ps, mean  533.3 ps, skew 102.4 ps
  clock_skew: clk with banks    8778 pins  latency  481.5 to  589.5 ps, mean  533.3 ps, skew 108.0 ps
  clock_skew: clock pin slew at most 54.3 ps
  clock_skew: FAIL, slow skew 108.0 ps with banks, 102.4 ps without, limit 80 ps, skew above 80 ps
  clock_skew: PASS, fast skew 70.8 ps with banks, 68.0 ps without, limit 80 ps

Run 017's estimate on global routes for this tree was 97.6 ps at SS. The
routed skew is run 015's (107.0 ps) within a picosecond, so the trim on a
first global route does not carry through the repairs that follow it (runs
019 and 020 find the same). The whole ``make signoff`` exited with status 2.
The pending list was rewritten from this run and read again with ``signoff
run --only slack,lvs,clocks,routing,electrical``: lvs, clocks and
electrical pass, and slack and routing stand open on the listed rows.

Not checked
===========

Run 018 is not a ``make signoff`` from a clean checkout: its placement and
clock tree come from runs 015 and 017, and its grid was rebuilt on the
clock-tree database rather than at the floorplan, so the placer never saw
the single-cut stacks. Its flow from global routing on is commit 468c71d's.
No ECO ran on the hold miss or the markers.
