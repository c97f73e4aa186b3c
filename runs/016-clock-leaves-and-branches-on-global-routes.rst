.. ==========================================================================
.. 016-clock-leaves-and-branches-on-global-routes.rst : clock tree changes
.. ==========================================================================

======================================================================
Run 016: clock leaves split at the banks, branches balanced on routes
======================================================================

Run 016 judges, at global routing, two clock-tree steps that answer run
014's clock misses (15 clock pins over 60 ps at TT, all on leaf nets across
negative bank 1; skew 114.5 ps at SS) and the hold margin's return to 12 ps
after run 015. It is a trial from run 015's placed database (same commit
f62e129, same placement), with the clock tree and global routing run again
on 1 thread (``make grt NUM_CORES=1 HOLD_SLACK_MARGIN=12``) beside run 015.
The clock-tree stage took 32 minutes and global routing 63 minutes on that
thread.

Diagnosis
=========

The report script ``scripts/clock_leaves.tcl`` read run 014's
global-routing database with global routing's parasitics. Its figures match the routed
database's: the same three leaf nets of lane group 1's pair unit 3 are the
slowest (78.9 ps at TT against 85.2 routed), and the latencies at SS run
from 496.6 to 602.1 ps (routed: 470.1 to 584.6), with the same registers at
both ends. Global routing is therefore where the clock can be judged.

* Slew: the nine slowest leaf nets (47.9 to 85.2 ps at TT on the routed
  database) all drive registers on both sides of negative bank 1 with a pin
  beside the bank rather than below it. Nets that pass under a bank are not
  slow.
* Skew: 53 registers, all of lane group 1's select branch, arrive 20 ps or
  more after the next. Their path runs through a builder's delay buffer
  that lane group 0's select branch does not have, and a delay buffer of
  ``flow/cts_balance.tcl`` whose wire crosses the bank: the branch was
  balanced on placement parasitics, which know no detour.

Changes
=======

* ``flow/cts_leaf_split.tcl``, at the start of the tree's completion: each
  leaf net whose driver and registers lie on both sides of a bank, with a
  pin beside it, gets a copy of its buffer, fed from the same net and
  placed among the registers on the far side, which it takes over. A buffer
  whose loads all lie across the bank moves to them.
* ``flow/grt_clock_trim.tcl``, at the end of the tree's completion and
  before the stage's repair: the block is routed globally once, each
  branch (clock gate or ungated leaf, with its registers) is measured at
  SS on those routes, and a branch more than half a delay buffer from the
  median loses the delay buffers ahead of it or gets more. The routes are
  then dropped.
* ``HOLD_SLACK_MARGIN`` 12 again (run 015).

Figures
=======

::

  cts_leaf_split: 918 leaf nets, 44 split at a bank, 3 buffers moved across to their loads, 0 still spanning a bank
  grt_clock_trim: clk registers 556.2 to 658.6 ps at slow on global routes, median 575.5 ps
  grt_clock_trim: 81 delay buffers taken out and 31 added, 20.5 ps each
  grt_clock_trim: branch means 556.4 to 655.5 ps before, 565.5 to 612.6 ps after
  grt_clock_trim: clk registers 556.2 to 658.6 ps before, 562.5 to 620.5 ps after

(The trim's figures are read in the stage's session, with both corners
loaded and the tree not yet repaired, and are higher than the report
script's.) The clock tree's hold repair converged: 6,298 endpoints, 1,103
buffers, +12.0 ps, 6.0% more area. Global routing then ended without
overflow. ``scripts/clock_leaves.tcl`` on the global-routing database, against run 015's
from the same placement:

==================================  ==============  ==============
At global routing                   Run 016         Run 015
==================================  ==============  ==============
clock pins over 60 ps at TT         0               47
slowest leaf at TT                  42.6 ps         96.8 ps
registers at SS                     508.4-569.3 ps  481.1-590.1 ps
banks' clock pins at SS, latest     589.3 ps        inside the range
skew at SS with the banks           81.0 ps         109.0 ps
skew at TT with the banks           53.5 ps         83.5 ps
setup, flow's estimate              +37.0 ps        +6.2 ps
hold, flow's estimate               +10.0 ps        +15.8 ps
cells                               64,294          67,397
wire                                530,169 um      534,718 um
overflow                            0               0
==================================  ==============  ==============

Run 016 has not been routed in detail and has no sign-off figures. The
own skew check counts the banks' clock pins, and these now stand about
20 ps after the latest register, so the skew at SS stays at about 81 ps on
global routes. Run 017 takes the banks into the trim.
