.. ==========================================================================
.. 022-release-1.0.rst : make signoff of the release commit
.. ==========================================================================

==================================================
Run 022: release 1.0, make signoff end to end
==================================================

Run 022 is the release run. It is ``make signoff NUM_CORES=12
SIGNOFF_JOBS=4`` as one command on a clean clone of commit db44228, with
``build`` linked to an empty folder, from synthesis to the own checks. It
is the first ``make signoff`` from a clean checkout since run 015, and the
first to route the clock gates of commit 8cf0ba4 (ICGx5), the single-cut
grid of commit 468c71d from the floorplan on, and the 10 ps of extra hold
margin on the input ports of commit db44228. It took 3 hours 46 minutes and
exited with status 2, since the sign-off run failed; every own check
passed.

Stages
======

The following table gives the time of each stage, from the databases'
times and the flow's logs, against run 015 (14 threads).

==================================  ============  ============
Stage                               Run 022       Run 015
==================================  ============  ============
synthesis and floorplan             4.5 min       6.5 min
placement                           27 min        43 min
clock tree                          16 min        21 min
global routing                      17 min        27 min
detailed routing                    1 h 50 min    2 h 14 min
fill, final stage, GDS              8 min         9 min
sign-off run, 4 jobs                34 min        42 min
own checks                          9.5 min       14 min
total                               3 h 46 min    4 h 57 min
==================================  ============  ============

Run 022 ran alone for its first hour. Runs 023 to 025 (3 to 8 threads) and
a CI run (3 cores) ran beside it for parts of the rest.

Detailed routing took 5 rounds and the last pass, on 12 threads:

=========================  ============  ============
Round                      Run 022       Run 018
=========================  ============  ============
0                          22,195        21,335
1                          3,457         2,951
2                          2,099         2,077
3                          53            51
4                          2             8
last                       1             n/a
=========================  ============  ============

The one marker left is a short on M2 between two nets of lane group 1's
pair unit 3 at (111.45, 24.98) um.

Clock tree
==========

::

  cts_prepare: 100 clock gates sized to ICGx5
  cts_balance: 291 branches at slow, means 354.4 to 454.9 ps before, 443.3 to 465.3 ps after
  cts_balance: 656 delay buffers of BUFx2_ASAP7_75t_L added and 0 taken out again, 21.3 ps each
  grt_clock_trim: 39 delay buffers taken out and 111 added, 20.7 ps each; 7 bank buffers fed a stage further up
  grt_clock_trim: clk registers 475.2 to 534.8 ps before, 479.4 to 516.9 ps after

``scripts/clock_leaves.tcl`` on the global routing database read 531.4 to
609.0 ps at SS (77.6 ps) and 58.7 ps at FF, with no clock pin over 60 ps
at FF and 2 at SS. The latest registers there are lane group 1's pair
units 2 and 3 (591 to 609 ps), and 7,409 of the 8,771 pins lie within
30 ps of the earliest. The routed tree at sign-off is closer still (own
check, below).

Sign-off
========

``signoff run`` ended in SIGNOFF FAIL with 23 checks passing::

  FAIL  lvs          6 of 7 items passed
        fail shorts: 1 shorts: g_lane[1].u_lane_group/g_pair[3].u_pair_unit/_1635_ to g_lane[1].u_lane_group/g_pair[3].u_pair_unit/_1650_
  FAIL  electrical   11 of 13 items passed
        fail slew/func/SS: 1 pins over; worst clk_root17035/A 0.3291 ns (at most 0.32)
        fail slew/shift/SS: 1 pins over; worst clk_root17035/A 0.3291 ns (at most 0.32)
  FAIL  slack        36 of 38 items passed
        fail pending/hold/func/FF: nothing fails under the pending row bowhead_pcr:slack:hold/func/FF: remove the row
        fail pending/hold/shift/FF: nothing fails under the pending row bowhead_pcr:slack:hold/shift/FF: remove the row
  FAIL  routing      4 of 10 items passed
        fail rules/Corner_Spacing/M4: 1 ... g_lane[1].u_lane_group/sum_pt[14] and net16396 at 79.281 58.884 um
        fail rules/Short/M2: 1 ... g_lane[1].u_lane_group/g_pair[3].u_pair_unit/_1635_ and g_lane[1].u_lane_group/g_pair[3].u_pair_unit/_1650_ at 111.474 24.993 um
        fail shorts: 1 shorts: ... on M2 at 111.474 24.993 um
        (and the three routing rows of run 018, which nothing fails under)
  SIGNOFF FAIL bowhead_pcr (not signed off): 23 passed; failed: routing, lvs, slack, electrical

The slack check fails only on the pending rows of run 018, under which
nothing fails now. The following table compares the sign-off figures.

==============================  ======================  ======================
Figure                          Run 022                 Run 018
==============================  ======================  ======================
Setup at SS, func               +34.3 ps                +30.4 ps
Hold at FF, both modes          +5.7 ps                 -0.35 ps, 1 input
Hold at TT and SS               +14.7 ps, +26.9 ps      +5.9 ps, +13.2 ps
Clock pins over 60 ps at TT     none (52.9 ps)          none
Signal slew over 320 ps         1 pin at SS, 329.1 ps   none
Router markers, sign-off        2, one a short          6, no short
LVS                             one short               clean
DRC deck                        clean                   clean
Static IR drop, VDD and VSS     0.65%, 0.46%            0.65%, 0.46%
Cell area                       8,613.3 um2             8,617.6 um2
Signal wire                     432,912 um              430,282 um
Power                           41.2 mW                 41.3 mW
==============================  ======================  ======================

Hold now meets at every corner in both modes. Its worst path at FF runs
from lane group 1's held positive track to pair unit 3 (+5.7 ps); the
input ports are no longer the worst, as the extra margin intended.

The one slew miss is the clock root buffer's input, at the end of the
154 um trunk from the clock pin that the chip's driver (the constraints'
BUFx4) drives alone: 329.1 ps at SS, 305.3 ps at TT and 295.0 ps at FF,
against 320 ps. Run 018 read it under the limit. Its root was the SLVT
twin, whose input pin is no smaller (2.34 against 2.26 fF at SS), so the
difference lies in the trunk's wire, which was not compared. Run 025 adds a repeater beside the pin.

The short and the corner spacing are both in lane group 1, the router's
one last marker and one that sign-off's router check finds and the
router's did not. The M3 spacings to the supply stacks and the register
file's wire end of run 018 are gone.

Own checks
==========

All five pass::

  scan_shift: PASS, 8 chains, 8928 scan flops
  x_after_reset: PASS, control outputs known from 2.50 ns (core) and 4.50 ns (AXI) to 40.25 ns, 41 cycles
  clock_skew: clk with banks    8778 pins  latency  506.6 to  574.3 ps, mean  526.9 ps, skew  67.7 ps
  clock_skew: PASS, slow skew 67.7 ps with banks, 65.0 ps without, limit 80 ps
  clock_skew: clk with banks    8778 pins  latency  320.8 to  374.0 ps, mean  337.1 ps, skew  53.1 ps
  clock_skew: PASS, fast skew 53.1 ps with banks, 53.1 ps without, limit 80 ps
  vt_share: PASS, SLVT share 1.89%, limit 28.0%
  check_floorplan: all items met

The core clock skew meets the specification's 80 ps for the first time on
a routed database (run 018: 108.0 ps at SS and 70.8 ps at FF). Run 022
differs from run 018 in its placement (made afresh with the single-cut
grid in place), in its clock gates (ICGx5) and in its port hold margin, and
does not separate what each of these gave. The branch trim left the
registers 37.5 ps apart on its own route, against 67.1 ps in run 019 from
run 015's placement, so the new placement gave the trim a tree that was
closer to begin with.

The own skew check reads the mean ``axi_clk`` arrival 61.7 ps before the
mean ``clk`` arrival at SS and 65.9 ps at FF (run 015: 2.5 ps after and
17.5 ps before). ``flow/cts_axi.tcl`` matches the two means on placement
parasitics in the tree stage, before the branch trim (``clk`` 453.9 ps,
``axi_clk`` 462.1 ps at SS). On the routed database the mean ``clk``
arrival is 526.9 ps and the mean ``axi_clk`` arrival 465.2 ps (273.9 to
337.1 ps and 269.3 to 271.3 ps at FF): the trim and the routed wires moved
the ``clk`` tree alone. The paths between the clocks are timed as one
synchronous pair and meet, so this is no miss, but the chip sees the
difference at the pins (integration notes, section 3.2).

Views
=====

After the run, ``make views NUM_CORES=4``, ``make views-compare`` and
``make views-compare-negative`` ran in the release checkout on run 022's
routed database, in 15 minutes together. The abstract has the die's
outline, VDD and VSS on M8 and M9, obstructions on M1 to M7, and 128, 66, 66
and 132 pins on the west, south, east and north edges, at the positions of
runs 015 and 018 (the pin positions of the two databases are identical).
The hand-off ``func.sdc`` names ``u_pos_ingest/write_data[6]`` for clk,
within 0.2 ps of the mean at every corner, and
``u_register_file/dcot_max[0]`` for axi_clk, within 0.3 ps.

The comparison passes at every corner, with 1.8 ps as the largest judged
difference (run 021: 1.7 ps). As in run 021, the view is judged against the
block as the model describes it (no derates, outputs' min clock-to-output
from the late analysis), and the gaps to the block as signed off are
printed beside it. The following lines are from ``make views-compare`` at
SS, in the format that run 021 explains::

  compare_views: SS clk     latency min: block  456.6 ps (derated  433.8), view  456.6 ps,  +0.0 ps
  compare_views: SS clk     latency max: block  538.0 ps (derated  565.0), view  538.0 ps,  +0.0 ps
  compare_views: SS axi_clk latency min: block  452.8 ps (derated  430.1), view  452.8 ps,  +0.0 ps
  compare_views: SS axi_clk latency max: block  467.9 ps (derated  491.3), view  467.9 ps,  +0.0 ps
    group         dir    ports |  signoff    model     view   diff  allow |  signoff    model     view   diff  allow
    cluster       input     66 |   -164.8   -201.2   -201.2    0.0   36.3 |    370.9    340.6    340.6    0.0   34.1 | 26 without a path
    photon        output    66 |    626.6    596.8    595.5    1.3   31.2 |    514.3    554.9    554.5    1.2   46.2 |
    s_axi input   input     65 |   -199.8   -232.5   -232.5    1.3   33.4 |    364.5    334.4    334.4    0.3   31.7 | 26 without a path
    s_axi output  output    41 |    769.4    732.8    732.2    1.8   37.2 |    521.4    564.3    564.0    1.7   69.8 |
    scan_in       input      8 |   -133.2   -170.6   -170.6    0.0   37.4 |    370.1    337.3    337.3    0.0   38.0 |
    scan_out      output     8 |   1022.9    974.2    920.9   53.2  101.9 |    578.8    631.5    624.1   53.5   50.4 |
    track_neg     input     66 |   -153.2   -189.4   -189.4    0.0   36.3 |    385.9    354.8    354.8    0.0   33.9 |
    track_pos     input     66 |   -164.1   -200.0   -200.0    0.0   36.9 |    379.5    348.1    348.1    0.0   34.6 |
  compare_views: SS PASS, every port and latency within 5.0 ps

=================================  =======================  =======================  =======================
Figure                             SS                       TT                       FF
=================================  =======================  =======================  =======================
clk latency (ps)                   456.6-538.0              355.5-424.5              297.6-360.7
                                   (433.8-565.0)            (337.7-445.8)            (282.8-378.7)
axi_clk latency (ps)               452.8-467.9              334.9-346.1              264.5-273.7
                                   (430.1-491.3)            (318.1-363.4)            (251.3-287.3)
diff, judged ports (ps)            1.8                      1.8                      1.8
allowance, input setup (ps)        37.4                     28.5                     23.9
allowance, input hold (ps)         38.0                     28.9                     23.6
allowance, output max (ps)         37.2                     27.0                     21.0
allowance, output min (ps)         69.8                     48.3                     36.5
scan_out, not judged (ps)          53.5                     53.6                     53.7
result                             PASS                     PASS                     PASS
=================================  =======================  =======================  =======================

The latencies here are the model's insertion delays, from the clock pin to
the registers with the rise and fall edges, and differ from the own skew
check's means of early and late arrival in the section above. The gaps
to sign-off have the three causes that run 021 gives: no derate in the
model, one clock-to-output for each transition from the late analysis,
and the scan outputs' buffers beside the chains' last flops. The wrong
corner is refused::

  compare_views: SS clk     latency min: block  456.6 ps (derated  433.8), view  297.6 ps, -159.0 ps
  compare_views: SS FAIL, 656 differences over 5.0 ps or missing:
  compare_views.tcl refused the fast view at the slow corner as it should

Pending
=======

``signoff/pending`` was rewritten from this run: the hold rows and run
018's routing rows went, and rows came for the M2 short (routing and LVS),
the M4 corner spacing and the clock root's input slew in both modes. The
skew row went, since the own check passes. ``signoff run --only
slack,lvs,routing,electrical`` on run 022's results with the new list, in
an output folder of its own, took 20 minutes on 3 jobs::

  PASS  slack        36 of 36 items passed, 422 s
  SIGNOFF PARTIAL bowhead_pcr (not signed off): 1 passed; open: routing, lvs, electrical; not run: ...

Each failing item of routing, lvs and electrical is marked open under its
row, and no row is left without a failing item.

Not checked
===========

No ECO ran on the three misses. The sign-off run's figures are from one
clean build; no second build of the same commit was made to see how much
the router's last markers and the skew vary from build to build.
