.. ==========================================================================
.. 017-banks-in-the-branch-trim.rst : bank buffers in the branch trim
.. ==========================================================================

==============================================
Run 017: the banks' clock buffers in the trim
==============================================

Run 016 left the banks' clock pins about 20 ps after the latest register on
global routes, and the own skew check counts them. Run 017 takes each
bank's clock buffer into ``flow/grt_clock_trim.tcl`` as a branch of its
own: a late bank's buffer is fed one stage further up the tree, and gets
delay buffers where that makes it early. It is a trial from the same placed
database as runs 015 and 016 (``make grt NUM_CORES=10
HOLD_SLACK_MARGIN=12``), on 10 threads beside run 015's sign-off run. The
clock tree took 19 minutes and global routing 21.

First attempt
=============

The first attempt stopped in the trim::

  grt_clock_trim: clk registers 556.2 to 658.6 ps at slow on global routes, median 575.5 ps
  Error: cts.tcl, 90 grt_clock_trim: clk reaches no clock pin of some branch

A bank's buffer hangs on the input net of its nearest leaf, which can be
the output of a delay buffer ahead of that leaf. Taking that delay buffer
out for the leaf destroyed the net, and left the bank's buffer without an
input. Run 016 took no bank into the trim, so a bank left without a clock
there would not have stopped it; its report script read a clock latency
at every bank's pins. The trim now keeps a delay buffer that still drives
another load, and afterwards takes out delay buffers that drive nothing.

Figures
=======

::

  cts_leaf_split: 918 leaf nets, 44 split at a bank, 3 buffers moved across to their loads, 0 still spanning a bank
  grt_clock_trim: 81 delay buffers taken out and 33 added, 20.5 ps each; 7 bank buffers fed a stage further up
  grt_clock_trim: branch means 556.4 to 655.5 ps before, 565.5 to 612.6 ps after
  grt_clock_trim: clk registers 556.2 to 658.6 ps before, 562.5 to 620.5 ps after

``scripts/clock_leaves.tcl`` on the global-routing database:

==================================  ==============  ==============
At global routing                   Run 017         Run 016
==================================  ==============  ==============
clock pins over 60 ps at TT         0               0
slowest leaf at TT                  44.2 ps         42.6 ps
clk latency at SS, with banks       507.3-604.9 ps  508.4-589.3 ps
skew at SS with the banks           97.6 ps         81.0 ps
skew at TT with the banks           64.0 ps         53.5 ps
setup, flow's estimate              +39.7 ps        +37.0 ps
hold, flow's estimate               +10.8 ps        +10.0 ps
cells                               64,319          64,294
overflow                            0               0
==================================  ==============  ==============

At SS the banks no longer stand at the end; the latest pins are the 31
registers of the cluster buffer's entry 7 in half 0, within 5 ps of 604.9
ps. At TT negative bank 0's clock pin is still the latest, at 453.3 ps. Their clock path is the same buffer for buffer as in run
016, but the entry's clock gate, an ICGx1, and the first buffer of its
tree read 77.0 and 69.3 ps where run 016 read 54.0 and 51.8 ps: the gate
drives a longer wire to that buffer after this run's placement changes.
Runs 016 and 017 also differ in their thread count (1 and 10), and with it
in the repair's and the legalizer's results. The skew on global routes is
therefore not yet robust to such a move: a clock gate of the weakest size
driving its tree's first buffer over a distance is a cause that a next
step can remove, by placing that buffer beside the gate.

Run 017 has not been routed in detail and has no sign-off figures. Its
trim is the one in the flow from this run on.
