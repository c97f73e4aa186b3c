.. ==========================================================================
.. 023-clock-cells-held.rst : clock-tree cells held through legalization
.. ==========================================================================

=========================================================
Run 023: clock-tree cells held through the later repairs
=========================================================

Runs 019 and 020 found that the branch trim of ``flow/grt_clock_trim.tcl``
does not carry through the steps after it: the trim leaves the registers
447.4 to 514.5 ps apart at SS on its own global route, and the global
routing stage reads 464.2 to 557.2 ps (93.1 ps). Each later repair
legalizes the placement again, and detailed placement is free to move the
clock buffers, the delay buffers and the clock gates. Run 023 holds them in
place: ``clock_lock.tcl``, sourced in ``flow/post_cts.tcl`` right after the
trim, sets every buffer, inverter and clock gate that drives a clock net
LOCKED (1,919 cells), so that the tree stage's repair and the global
routing stage's two repairs legalize round them. The registers stay free.

The run starts from run 019's placed database (run 015's placement with the
grid of commit 468c71d) and runs the tree stage and global routing of
commit db44228 with the lock added (``make grt``, 3 threads), beside the
release run. Commit db44228 also carries the 10 ps of extra hold margin on
the input ports, so its hold figures are not run 019's alone.

Figures
=======

::

  grt_clock_trim: clk registers 462.4 to 556.9 ps before, 447.4 to 514.5 ps after
  clock_lock: 1919 clock-tree cells locked
  (tree stage's repair: 565 hold buffers, legalization's largest move 8.8 um)

``scripts/clock_leaves.tcl`` on the tree stage's database (routed afresh
by the script) and on the global routing stage's database, against run 019:

======================================  ===============  ===============
Figure                                  Run 023          Run 019
======================================  ===============  ===============
clk at SS, tree stage, fresh route      420.4-512.8 ps   423.7-525.6 ps
skew at SS, tree stage, fresh route     92.4 ps          101.9 ps
clk at SS, global routing stage         456.5-571.3 ps   464.2-557.2 ps
skew at SS, global routing stage        114.8 ps         93.1 ps
skew at FF, global routing stage        76.5 ps          49.6 ps
clock pins over 60 ps at SS             2                not read
setup, flow's estimate                  +25.5 ps         +34.7 ps
hold, flow's estimate                   +10.7 ps         +7.6 ps
design area with banks                  10,639 um2       10,617 um2
overflow                                0                0
======================================  ===============  ===============

The lock keeps the late end of the tree stage's fresh route 13 ps lower,
but the early end moves as before: lane group 1's pair units 2 and 3 read
420 ps, 27 ps under what the trim left on its own route, with the clock
cells in place. In the global routing stage the latest registers are
ungated leaves beside the negative banks (``clkbuf_leaf_19`` to ``_23``,
lane groups 0 and 1), 543 to 571 ps, 58 ps later than on the tree stage's
fresh route. The clock cells did not move there, so the change comes from
the clock nets' routes and from the registers that legalization moved
round the held cells (up to 9.1 um), not from the tree's cells.

Not kept: the skew rose at both corners. ``clock_lock.tcl`` was not
committed; the section below gives it whole. What the run shows is that the latencies of one placed tree
differ by 20 to 60 ps between global routes of the same stage, so a trim on
one route cannot hold on the next. Run 024 takes up the routes.

The script
==========

``clock_lock.tcl`` as run, sourced in ``flow/post_cts.tcl`` after
``grt_clock_trim.tcl``::

  # ==========================================================================
  # clock_lock.tcl : clock-tree cells held in place through later legalization
  # ==========================================================================

  # The branch trim of grt_clock_trim.tcl balances the tree on a global route.
  # The timing repair that follows it and the global routing stage's repairs
  # each legalize the placement again, and runs 019 and 020 found the trimmed
  # spread widened by those steps. Every buffer, inverter and clock gate that
  # drives a clock net is set LOCKED here, so that detailed_placement moves
  # only the other cells round them. The registers stay free.
  set block [ord::get_db_block]

  set locked 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![regexp {^(BUF|INV|ICG|HB|CKINV)} $master]} continue
      if {[$inst getPlacementStatus] ne "PLACED"} continue
      $inst setPlacementStatus LOCKED
      incr locked
    }
  }
  if {$locked == 0} { error "clock_lock: no clock-tree cell found to lock" }
  puts "clock_lock: $locked clock-tree cells locked"
