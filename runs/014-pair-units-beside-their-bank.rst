.. ==========================================================================
.. 014-pair-units-beside-their-bank.rst : pair units on one side of a bank
.. ==========================================================================

==================================================
Run 014: each pair unit on one side of its bank
==================================================

Run 014 asks whether keeping each pair unit of a lane group on one side of
its negative bank (commit 65dd51d) clears the misses that run 013 traced to
lane group 1's pair units standing on both sides of negative bank 1: the
router markers and the M5 short, the clock-pin slew, and the skew at SS.

``make signoff NUM_CORES=14 ROUTED_REPAIR=0`` ran on a clean clone of
commit 65dd51d, from synthesis on. It reached detailed routing in one
command and went on into the markers ECO, which was stopped as not
converging (below). The router's database then went, in a copy of the same
build, through the fill, the final stage, GDS, ``signoff run
signoff/bowhead_pcr.toml -j 4 --record`` and the own checks: the stages
that ``make signoff`` runs after detailed routing since commit a614acf,
which leaves the markers ECO out by default. The routed repair has not
run.

Placement
=========

``flow/place_guides.tcl`` splits each lane group's column in its lower band
at a point under the bank: pair units 0 and 1 go west, 2 and 3 east, and
the rest of the group to the side that leaves the two sides' fill closest
to even. The placement log reads:

::

  place_guides: lane0  split at 29.81 um, rest of the group east, west 42.3% of cells in 42.6% of free area
  place_guides: lane1  split at 92.44 um, rest of the group west, west 57.3% of cells in 56.8% of free area
  place_guides: lane2  split at 282.62 um, rest of the group west, west 57.3% of cells in 56.7% of free area

Global placement took 31 minutes (run 011: 20), the placement stage 42
and the clock tree 21.

Clock tree
==========

An own script counted, on the clock-tree database, the clock nets with two
sinks or more whose sinks lie on both sides of a bank's x range. Run 011's
clock-tree database (the one that runs 012 and 013 continue) was read with
the same script:

==================  ========  ========
Bank                Run 011   Run 014
==================  ========  ========
negative bank 0     17        8
negative bank 1     24        13
negative bank 2     26        12
positive banks      23        25
all, of 927 nets    90        58
==================  ========  ========

After the tree and its repair the flow read setup met with its 40 ps margin
and hold +11.5 ps at its 12 ps margin.

Global and detailed routing
===========================

Global routing ended without overflow after 4 extra iterations, with
518,719 um of wire (run 012: 535,428). After its repair the flow's estimate
read setup +23.6 ps (run 012: +8.8) and hold -1.0 ps (run 012: +9.4), with
5 hold buffers added.

Detailed routing on 14 threads took 1 hour 54 minutes (run 013: 2 hours
20 minutes):

=====  ==========  ========  =================
Round  Markers     Time      Run 013
=====  ==========  ========  =================
0      22,225      27 min    22,979, 29 min
1      3,919       34 min    4,282, 39 min
2      2,999       26 min    3,125, 34 min
3      127         16 min    141, 22 min
4      5           4 min     10, 6 min
last   1           3 min     10, 10 min
=====  ==========  ========  =================

The one marker left is an M2 spacing between a VSS rail and
``delaynet_45_clk`` at (162.76, 31.33) um, in the centre. The M5 short and
the markers at the banks' corners are gone.

Markers ECO
===========

The markers ECO started from that one marker and did not converge:

::

  eco_markers: 1 markers, 0 without a net, name 2 nets; wires of 1 destroyed,
    double spacing taken off 1 clock nets
  [INFO DRT-0199]   Number of violations = 821.     (round 0, 25 min)
  [INFO DRT-0199]   Number of violations = 821.     (round 1, 30 min)
  [ERROR DRT-1231] Pin u_cluster_match/g_compare\[6\].u_cluster_compare/local_cot_high\[8\]$_DFF_P_/SE
    does not have access point

Its second attempt had begun when the run was stopped. As in run 013 (10
markers to 936), a new router session on this block goes over the whole
block, adds hundreds of markers of its own and stops on a scan pin that no
marker names. The sign-off run below finds no routing marker in the
router's database, the router's last marker among them, so the ECO was
mending a marker that sign-off does not see. The flow now leaves the
markers ECO out unless ``MARKERS_ECO=1`` is given, and leaves out the routed
repair unless ``ROUTED_REPAIR=1`` is given, since its routing is a new
router session too (commit a614acf).

Sign-off
========

The sign-off run took 44 minutes on 4 jobs, beside the ECO on 14 threads,
and ends in SIGNOFF FAIL: 22 checks pass, lvs, slack and routing fail, and
clocks, electrical and goals are open::

  FAIL  lvs          7 of 8 items passed
          fail pending/shorts: nothing fails under the pending row bowhead_pcr:lvs:shorts: remove the row
  FAIL  slack        34 of 36 items passed
          fail hold/func/FF: -0.001169 ns (at least 0), u_config_snapshot/snapshot_dcot_max[10]$_DFF_P_/QN
            to g_neg_bank[1].read_fields[24]$_DFF_P_/SI; 1 of 18493 endpoints miss
  OPEN  clocks       14 of 16 items passed
          fail slew/func/TT: 85.169 ps (at most 60), g_lane[1].u_lane_group/g_pair[3].u_pair_unit/sum_pt_3[1]$_DFF_P_/CLK;
            15 of 8931 pins over
  OPEN  electrical   11 of 13 items passed
          fail slew/func/SS: 5 pins over; worst u_global_select/_529_/C 0.3636 ns (at most 0.32)
  FAIL  routing      6 of 10 items passed
          fail pending/rules/Short/M5: nothing fails under the pending row ...: remove the row
  SIGNOFF FAIL bowhead_pcr (not signed off): 22 passed; failed: routing, lvs, slack;
    open: clocks, electrical, goals

Routing and LVS fail only on run 013's pending rows, which nothing fails
under any more: the router's database has no marker and no short at
sign-off. The slack items at each corner, worst of all endpoints:

=============  ============  ===========  ==================
Mode, corner   Setup (ps)    Hold (ps)    Run 013
=============  ============  ===========  ==================
func, SS       +16.8         +19.3        +1.0 setup
func, TT       +254.7        +9.2
func, FF       +384.3        -1.2         +3.7 hold
shift, SS      +4,427        +17.8
shift, TT      +4,641        +7.1
shift, FF      +4,755        -1.2         +3.7 hold
=============  ============  ===========  ==================

The worst setup path is run 013's, from the global select's candidate pT
sum into a compare unit's ET bound. The one hold miss is a scan input of
negative bank 1's read register, from the configuration snapshot; the
flow's own estimate after its hold repair at global routing had read
-1.0 ps.

Other figures: 61,106 placed cells, 8,553.3 um2 of cells, 59% of the core
with banks, 424,764 um of signal wire, 41.1 mW, static IR drop 0.65% (VDD)
and 0.46% (VSS). The kit deck ran on 45 of the die's 224 windows and judged
none of its rules broken; 115,921 markers in 16 rules that stock blocks
break too are not judged. The tool wrote its figures to
``runs/signoff.csv``.

Clock slew and skew
===================

The 15 clock pins over 60 ps at TT were read with an own script on the
final database, grouped by the leaf net that drives them. All are in pair
unit 3 of lane group 1, on three leaf nets whose sinks lie at x = 76 to 105
um, across the split at 92.44 um:

::

  clknet_3_4_0_..g_pair[3]..clock_3     4 of 7 over, worst 85.2 ps, x 78-94, buffer at (94, 43)
  clknet_2_3__leaf_..g_pair[3]..clock_4 1 of 12 over, worst 83.4 ps, x 81-105, buffer at (97, 44)
  clknet_3_4_0_..g_pair[3]..clock_2     10 of 12 over, worst 69.9 ps, x 76-94, buffer at (94, 44)

The split did not hold in full. Lane group 1's pair-unit cells were
counted by their centre with an own script: west of the split (92.44 um),
east of it up to the column's end (116.59 um), and beyond in the centre
column.

=====================  ======  ======  ======  ======  ======
Database               Side    Pair 0  Pair 1  Pair 2  Pair 3
=====================  ======  ======  ======  ======  ======
first placement (3_1)  west    2,086   2,086   0       0
first placement (3_1)  east    0       0       2,081   2,081
placement (3_3)        west    1,947   1,967   330     232
placement (3_3)        east    44      24      1,636   1,035
placement (3_3)        centre  0       0       24      722
final                  west    2,003   2,033   359     241
final                  east    53      26      1,681   1,077
final                  centre  0       0       26      733
=====================  ======  ======  ======  ======  ======

The first placement, before the pins, keeps every cell on its side. The
placement stage's own global placement and the spread off the banks that
ends it (``flow/place_guides_clear.tcl``, which runs without the regions)
leave 330 cells of pair unit 2 and 232 of pair unit 3 west of the split,
and 722 of pair unit 3 in the centre column. The slow leaves are those of
pair unit 3's cells around the split.

The own skew check reads 114.5 ps at SS (run 013: 119.9) and 77.9 ps at
FF, from register latencies of 470.1 to 584.6 ps at SS. The latest
registers are lane group 1's local select registers (``select_*``, 583 to
585 ps); the earliest a compare unit's ET bound and pair unit 2's product
register of lane group 1.

Own checks
==========

* ``make scan-shift``: PASS, 8 chains of 1,116 flops, 129 bits matched in
  each.
* ``make x-after-reset``: PASS, control outputs known from 2.50 ns (core)
  and 4.50 ns (AXI).
* ``make clock-skew``: FAIL at SS, 114.5 ps; PASS at FF, 77.9 ps, against
  80 ps.
* ``make vt-share``: PASS, 1.89% SLVT (1,157 of 61,106 cells).
* ``make check-floorplan``: PASS, all items, at most 11 buffers between
  ``scan_en`` and a scan enable.

Pending list
============

The routing and lvs rows of run 013 are removed, the clock and signal slew
and skew rows carry run 014's figures, and hold at FF gets rows of its own
in both modes. With that list, ``signoff run --only
slack,electrical,clocks,lvs,goals,routing -j 14`` on the same database read::

  PASS  lvs          7 of 7 items passed
  OPEN  electrical   11 of 13 items passed
  OPEN  slack        34 of 36 items passed
  OPEN  clocks       14 of 16 items passed
  PASS  routing      6 of 6 items passed
  OPEN  goals        0 of 2 items passed

Each miss stands open under its row.

Routed repair, started after the run
====================================

``make eco`` (8 threads) was started on a copy of run 014's routed database
after the sign-off run. Its repair on extracted parasitics read:

::

  eco_timing: clk registers 470.1 to 584.6 ps at SS, median 510.8 ps
  eco_timing: 93 clock delay buffers taken out
  eco_timing: clk registers 470.1 to 559.8 ps at SS after the trim
  eco_timing: 7 clock leaf nets split
  [INFO RSZ-0038] Inserted 19 buffers in 20 nets.
  [INFO RSZ-0032] Inserted 100 hold buffers.
  eco_timing: 128 cells changed, 932 cells beside them
  eco_timing: 1950 nets changed, wires of 1824 destroyed

Its routing, a new router session, had reached 80% of its first round with
4,609 markers, about 55 minutes after the repair began, when this record
was written. Its
result is not known, and no figure here comes from it.

Placement trial after the run
=============================

A placement trial on 4 threads from run 014's floorplan database asked
where the split is lost. Its ``flow/place_guides.tcl`` gave each lane group
three plain rectangles, none holding a bank: the pair units west and east
of the bank's hole over the full height, the rest of the group in the lower
band under the bank. ``flow/place_guides_clear.tcl`` kept these regions
through the spread off the banks and wrote the database before the spread.
Neither change is committed.

* Before the spread, the placement stage's global placement had kept every
  pair-unit cell of lane group 1 on its side (1,991, 1,991, 1,990 and 1,989
  cells of pair units 0 to 3). Run 014's drift therefore comes from the
  spread alone.
* The spread with the regions kept stopped the placement::

    [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting in an
      invalid step length (Inf or NaN).

  The rectangles east of negative banks 0 and 2 hold their pair units at
  0.66 and 0.74 of their area before repair, above the placement density of
  0.58, which is the likely cause; it was not tried further.

Next
====

* Keep the pair units on their side through the spread off the banks, with
  regions that the spread can meet at the placement density (run 014's
  split with the bank's hole left out of each side's boxes, or a lower
  starting penalty for the spread), and judge it at the clock tree by the
  leaf nets that cross a split.
* The hold miss of 1.2 ps and the slew misses wait for a repair whose
  routing does not open a new router session over the whole block, or for
  margins that leave them at global routing.

Not run
=======

The routed repair and the markers ECO to the end. ``make signoff`` did not
run as one command to the end: the sign-off figures come from the stages
after detailed routing run by hand, as named above, on the database that
the command had made.
