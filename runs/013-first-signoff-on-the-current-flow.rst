.. ==========================================================================
.. 013-first-signoff-on-the-current-flow.rst : routed, GDS and sign-off
.. ==========================================================================

==========================================================
Run 013: the current flow through GDS and a whole sign-off
==========================================================

Run 013 continues run 012 from its global-route database, whose inputs are
those of commit 8eabbcc up to that stage (run 011's placement and clock
tree). Detailed routing ran on 14 threads with the bound of commit 5fde21d,
five rounds (``DETAILED_ROUTE_END_ITERATION = 5``). The markers ECO of that
commit stopped, as told below, so the router's database went on without it
through fill, the final stage, GDS, the sign-off run (``signoff run
signoff/bowhead_pcr.toml -j 6 --record``) and the own checks, with
``ROUTED_REPAIR=0`` on make's command line: the routed repair has not run.
The sign-off configuration and pending list were those of commit f9f6f8a.

Detailed routing
================

The router repeated run 012's rounds exactly at the same thread count:

=====  ==========  ========
Round  Markers     Time
=====  ==========  ========
0      22,979      29 min
1      4,282       39 min
2      3,125       34 min
3      141         22 min
4      10          6 min
=====  ==========  ========

With the bound, the router ran one further pass on one thread (10 minutes,
10 markers) and wrote its database after 2 hours 20 minutes of routing, 2
hours 26 minutes for the stage. The ten markers are run 012's, at negative
bank 1's lower corner and at two banks' lowest read-data pins (see the run
012 record).

Markers ECO
===========

``flow/eco_markers.tcl`` destroys the wires of the nets that the markers
name, takes the double-spacing rule off the clock nets among them and routes
them again. Before the run it was tried on the platform's small example
design with made-up markers (three markers, 0 left after two rounds), and on
reports that it must refuse.

On run 013 its first version stopped at once: the router's report writes the
names with their escapes (``g_lane\[1\].u_lane_group\/...``) and the script
took the escapes off, so the database held no such net. The names are now
looked up as written. The second try read:

::

  eco_markers: 10 markers, 0 without a net, name 8 nets; wires of 5 destroyed,
    double spacing taken off 2 clock nets
  [ERROR DRT-1231] Pin g_lane\[0\].u_lane_group/window_radius_min\[10\]$_DFF_P_/SE
    does not have access point

The router in a new session goes over the whole block, not only the
destroyed nets: its first round reached 70% with 607 markers in 21 minutes
on 14 threads, and then stopped on a scan pin of lane group 0 that no
marker names. Two of the eight nets are the unconnected ``read_data[1]``
outputs of negative bank 1 and positive bank 3, which have no wire. Commit
c7d5924 gives the ECO the retry of the routed repair: the wires of the
stopped pin's cell are destroyed and the next attempt starts in a new
session, three attempts at most (``flow/route_retry.tcl``). That version
was started on 8 threads on the same database after the sign-off run had
begun, beside the sign-off runs and CI. Its first attempt stopped on the
same pin and destroyed the wires of that flop's 5 nets; the second attempt,
from the retry database, ended its first round with 936 markers after 47
minutes:

::

  eco_markers: no access point on g_lane\[0\].u_lane_group/window_radius_min\[10\]$_DFF_P_/SE,
    wires of 5 nets destroyed for the next attempt
  eco_markers: attempt 2, from the retry database
  [INFO DRT-0199]   Number of violations = 936.

It was still routing its second round when this record was written, so the
ECO's result is not known, and no figure here comes from it. A new session
starts from more markers than the ten it set out to mend.

Sign-off
========

The whole run took 35 minutes on 6 jobs beside the ECO and ends in SIGNOFF
FAIL: 22 checks pass, routing, lvs, slack and electrical fail, and clocks
and goals are open::

  FAIL  lvs          6 of 7 items passed
  FAIL  electrical   11 of 14 items passed
  FAIL  slack        36 of 39 items passed
  OPEN  clocks       14 of 16 items passed
  FAIL  routing      4 of 8 items passed
  SIGNOFF FAIL bowhead_pcr (not signed off): 22 passed; failed: routing, lvs,
    slack, electrical; open: clocks, goals; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

Timing now meets at every corner in both modes, without the routed repair.
The three slack items that failed are the pending rows of run 009's misses,
which the tool asks to remove, as it did for ``port_buffers``:

=============  ============  ===========  ===========
Mode, corner   Setup (ps)    Hold (ps)    Run 009
=============  ============  ===========  ===========
func, SS       +1.0          +25.1        -53.7 setup
func, TT       +252.6        +13.4
func, FF       +375.2        +3.7         -3.3 hold
shift, SS      +4,539        +25.1
shift, FF      +4,788        +3.7         -3.3 hold
=============  ============  ===========  ===========

The worst setup path runs from the global select's candidate pT sum into a
compare unit's ET bound, and the worst hold path from the negative ingest
unit into negative bank 0's write enable.

The misses left:

* routing and lvs: run 012's markers as the tool's own checker finds them
  (two end-of-line keep-outs, one M4 spacing, one M5 short) and the short
  itself, between the gated clock roots of pair units 0 and 2 of lane group 1.
  The tool finds 4 markers; the router's six ``Recheck`` markers on
  ``net17060`` are not among them.
* clock slew at TT: 157.1 ps against 60 ps on 112 of 8,931 clock pins (run
  009: 118.2 ps on 33).
* signal slew at SS: 5 pins over 320 ps, worst 340 ps at
  ``u_register_file/_1646_/A1``; none at TT or FF (run 009: 213 at SS).
* goals: the interval and latency goals are N = 4 figures, as before.

With the new pending list, ``signoff run --only
slack,electrical,clocks,lvs,goals,routing`` on the same database read slack
PASS and the other five OPEN, each miss under its row.

Other figures: 61,319 placed cells, 8,592.9 um2 of cells, 59.1% of the core
with banks, 433,016 um of signal wire, 41.5 mW, static IR drop 0.65%. The
kit deck ran on 45 of the die's 224 windows and judged none of its rules
broken; 115,169 markers in 16 rules that stock blocks break too are not
judged. The tool wrote its figures to
``runs/signoff.csv``.

Clock slew
==========

The clock pins over 60 ps at TT were read with an own script on the final
database and the flow's SPEF, grouped by the leaf net that drives them. Of
the 112, 93 are in lane group 1, on 14 leaf nets whose sinks lie on both
sides of negative bank 1 (x = 84.67 to 93.03 um), with the leaf buffer at
one edge of the bank:

::

  clknet_3_6_0_g_lane[1]...g_pair[2]...clock_1  7 of 9 over, worst 157.1 ps, x 82-106, y 24-41, buffer at (82, 40)
  clknet_3_5_0_g_lane[1]...g_pair[1]...clock_2  6 of 8 over, worst 129.1 ps, x 79-94,  y 29-51, buffer at (94, 39)
  clknet_3_6_0_g_lane[1]...g_pair[3]...clock_1  4 of 9 over, worst 116.8 ps, x 75-104, y 35-52, buffer at (82, 51)

The others are one leaf each in lane group 0 (around negative bank 0), at
positive bank 2's read clock, and in the centre. The tree's 20 um cluster
bound does not see a bank: a cluster of 20 um spans the 8.4 um bank, and the
leaf wire goes round it. The register latencies at SS, read with the flow's latency procedure on
the same database, put 96 of the 110 registers later than 500 ps in lane
group 1 and 14 in lane group 0; the latest, 542.1 ps, is in pair unit 3 of
lane group 1, whose leaves are among those above. So the slow leaves, the
gated roots that short on M5 and the late end of the skew at SS come from
one placement, which puts lane group 1's pair units on both sides of their
bank.

Own checks
==========

* ``make scan-shift``: PASS, 8 chains of 1,116 flops, 129 bits matched in
  each.
* ``make x-after-reset``: PASS, control outputs known from 2.50 ns (core)
  and 4.50 ns (AXI).
* ``make clock-skew``: FAIL at SS, 119.9 ps (register latencies 422.2 to
  542.1 ps), PASS at FF, 75.9 ps, against 80 ps; trunk root 0.6 um from the
  middle.
* ``make vt-share``: PASS, 2.50% SLVT (1,536 of 61,319 cells).
* ``make check-floorplan``: FAIL on one item, 40 scan flops whose enable the
  check did not trace to ``scan_en``. The placement repair had put 12 buffers
  between the port and those flops (15 on the routed database, read with an
  own script), and the check stopped its walk after 12. The check, not the
  design, was wrong: the scan shift passes through those flops. Commit
  916833e lets the walk follow any buffer chain and report the longest; run
  again on run 013's placed database it passes with at most 12 buffers, and
  it fails on a copy of that database with one flop's enable moved to
  another net. The depth itself, chains of wire, slew and rebuffer buffers
  that the repairs strung on the scan-enable tree, stands as a weakness.

Next
====

* Placement: keep each pair unit of a lane group on one side of its bank, so
  that no gated root or leaf of the tree crosses under a bank. This is the
  common cause of the routing markers, the clock slew and the skew at SS.
* The markers ECO with retries, then the routed repair (``make eco``), which
  splits slow leaves and runs repair_design for the signal slew, and the
  sign-off run on its result.
* The router's new session goes over the whole block in each round (21
  minutes to 70% of the first round here), so every ECO costs about as much
  as a round of full routing. Fewer markers from the placement come first.

Not run
=======

The routed repair, and a sign-off run on a database after the markers ECO.
``make signoff`` has not run from a clean checkout as one command: run 013
is run 011's synthesis to clock tree, run 012's global routing and the
stages above, each from committed files of the commits named.
