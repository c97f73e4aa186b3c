.. ==========================================================================
.. 011-placement-off-the-banks.rst : cells off the banks and their channels
.. ==========================================================================

=====================================================
Run 011: placement spread off the banks and channels
=====================================================

Run 011 answers the crowded detailed routing of run 010 in front of
positive bank 0. It ran the flow of commit 0aea221 from the synthesis and
floorplan databases of a rebuild of commit 2a2bf8f, whose inputs to those
stages are the same: placement and clock tree on 8 threads, and global
routing on 14 with the settings named below on make's command line, which
the next commit puts in ``flow/config.mk``.

Cause
=====

The rebuild of commit 2a2bf8f (the flow of run 010) in an empty build folder
on 7 threads reached global routing with the same figures as run 010: setup
-7.8 ps, TNS -40 ps, hold -18.7 ps, 29 of 30 extra rounds to clear the
overflow, and 10,637 um2 of design area. Its placement was read with an own
script (cell area in the 6.48 um channel in front of each bank's pin edge,
over the bank's height):

===================  ==================  ==================
Channel              After global place  After placement
===================  ==================  ==================
negative bank 0      55.8%               76.4%
negative bank 1      39.2%               67.8%
negative bank 2      49.6%               71.0%
positive bank 0      52.3%               85.7%
positive bank 1      29.6%               64.9%
positive bank 2      38.8%               58.4%
positive bank 3      29.3%               51.6%
===================  ==================  ==================

In front of positive bank 0, 627 of the cells were the core status unit's.
The unit regions leave the banks and channels out, yet the placer's log
gives each region the area of its bounding box, with no fixed cells in it:

::

  [INFO GPL-0014] Region name: guide_centre.
  [INFO GPL-0015] Region area:                  7939.626 um^2
  [INFO GPL-0017] Fixed instances area:            0.000 um^2

So global placement spread the centre's cells over both bank pairs as well,
and legalisation moved the cells that lay on a bank to the nearest free
rows, which are the channels. The densest channel is the one in front of
positive bank 0, where run 010's detailed routing kept its markers.

Fix
===

``flow/place_guides_clear.tcl``, after the regions are dropped, now spreads
the placement again over the whole core, from where it stands, with the
banks as obstacles and each channel under a placement blockage
(``global_placement -skip_initial_place -init_density_penalty 10``), and then
removes the blockages so that hold buffers can still use the channels.

Three starting penalties were tried by hand on the rebuild's global
placement, each followed by legalisation. A penalty of 1e-4 or 1e-3
restarts the placement from its wirelength alone: HPWL fell 14%, but the
lane groups mixed, and the register file and photon output left their ends
of the strip. A penalty of 10 kept every unit in its column, took 45
iterations, and left 0.1 to 1.8% cell area in the channels with legalised
HPWL 318,572 um against 314,145 um without the spread. A penalty of 50
stopped after 15 iterations at HPWL 350,015 um.

Stages
======

Run 011's own placement, after repair and legalisation, left 0.6 to 9.4% of
cell area in the channels (positive bank 0: 5.4%), with setup +41 ps on
estimated parasitics and 9,538 um2 of design area (run 010's rebuild: 9,553
um2).

After the clock tree and its repair, setup read +4.7 ps (rebuild: +24.1 ps)
and hold +11.4 ps at FF (rebuild: +9.2 ps), with the 278 branches balanced
to 478.2 to 499.1 ps at SS.

Global routing
==============

The first global routing of run 011 failed after the stock 30 rounds:

::

  M2              437602        234309           53.54%            12 /  0 / 75
  M4              446940        175892           39.35%             4 /  0 / 43
  M6              318400         86364           27.12%             3 /  0 / 16
  Total          2374559        818950           34.49%            19 /  1 / 135
  [ERROR GRT-0116] Global routing finished with congestion.

Every overflow of its congestion report lay at x = 80 to 100 um, y = 20 to
60 um, over and beside negative bank 1 in lane group 1's column. The banks
block M1 to M4 (their LEF's obstructions), so east-west wires over a bank
have only M6, and those beside it share the rows at its edges. With the
channels cleared, lane group 1's cells stand on both sides of its bank, and
the long east-west nets (negative bank 0's read data, the status counters)
cross the same column. The layers as a whole were 27 to 54% used, and M5
and M7 under 14%.

``flow/grt_layers.tcl`` (``PRE_GLOBAL_ROUTE_TCL``) lowers the reserve on the
horizontal layers M4 and M6 from the platform's 25% to 15%. The second
global routing, on the same clock-tree database, ended after 30 rounds with
9 overflows, all in one cell at the bank's south-east corner:

::

  comment: capacity:8 usage:15 overflow:7
  bbox = (92.3400, 26.7900) - (92.9100, 27.3600) on Layer -

A third global routing with 60 rounds did not converge: the congestion
reports every fifth round counted 8, 7, 12 and 8 overflows in one to six
cells at the same corner, and it was stopped after round 48. The fourth
keeps the stock 30 rounds and goes on with the overflow left
(``-allow_congestion`` in ``GLOBAL_ROUTE_ARGS``), for detailed routing to
detour it through the free rows below the bank. Its markers are the check.

The fourth global routing ended its 30 rounds with the same 9 overflows
and went on (``[WARNING GRT-0115] Global routing finished with
congestion``). The flow's repair then found 222 slew misses and mended them
with 318 buffers and 121 resizes, and its incremental global route stopped:

::

  global_route -end_incremental -congestion_report_file .../congestion_post_repair_design.rpt
  [ERROR GRT-0116] Global routing finished with congestion.

The flow's incremental route after repair does not take
``GLOBAL_ROUTE_ARGS``, so ``-allow_congestion`` does not reach it. Run 011
therefore has no global-route database, no timing at global routing and no
detailed routing.

Result
======

=============================  ==========  ==========  =====================
Stage                          Setup (ps)  Hold (ps)   Other
=============================  ==========  ==========  =====================
Placement with repair          +41         n/a         channels 0.6 to 9.4%
Clock tree and repair          +4.7        +11.4       278 branches balanced
Global route, 25% reserve      not timed   not timed   135 overflows
Global route, 15% on M4, M6    not timed   not timed   9 overflows, stopped
                                                       in the repair's
                                                       incremental route
=============================  ==========  ==========  =====================

The channel fix holds, and the congestion left is one global-routing cell
at negative bank 1's south-east corner, where east-west wires pass under
the bank's edge.

Next
====

* Clear the corner cell: a wider keep-out along the banks' south edge, or a
  partial placement blockage in the rows just below each bank, so that the
  east-west wires there have room; judged at global routing.
* Then detailed routing on 14 threads, the routed repair and ``make
  signoff``.

Not run
=======

Detailed routing, the routed repair, GDS, the sign-off run and the own
checks on run 011. CI (``make ci``) passed on a clean clone of commit
0aea221 (the placement spread) in about 20 minutes on 6 cores; the global
routing settings came after it and are not read by CI, which stops after
global placement.
