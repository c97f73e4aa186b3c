.. ==========================================================================
.. 019-clock-gates-sized.rst : clock gates sized before the tree
.. ==========================================================================

======================================
Run 019: clock gates sized to ICGx5
======================================

Synthesis maps all 100 clock gates to ICGx1, and each then drives the root
of its own subtree. Run 017 found the latest branch of its global route
behind such a gate, with 77 ps in the gate alone where run 016 had read 54
ps for the same gate. The tree stage was rerun without its repair on run
015's placement to see where the branches stand before any padding, with
the gates at each size. The table gives the mean latency at SS of the
branches (a clock gate or a leaf buffer of the ungated tree with the
registers below it), on placement parasitics.

=========  ===============  ================  ===============
Gates      Earliest branch  Ungated leaves    Latest branch
=========  ===============  ================  ===============
ICGx1      405.6 ps         462.8-505.1 ps    517.6 ps
ICGx2      375.4 ps         440.8-483.1 ps    492.8 ps
ICGx3      372.9 ps         418.8-461.1 ps    488.0 ps
ICGx5      373.1 ps         418.8-461.1 ps    469.4 ps
=========  ===============  ================  ===============

The gated branches spread over about 100 ps at every size. The largest
subtrees come first (the candidate gate's 1,424 registers, the held gates'
208), because the builder's own latency balancing places their gates
higher in the tree than it needs to. The builder's delay buffers are not the
cause of the late end: taking out the two that fed only late branches moved
the latest branch by 8 ps. The gates' size moves the late end, and with it
the padding that every other branch receives.

Run 019 puts the sizing into ``flow/cts_prepare.tcl`` (ICGx5 for every
gate) and runs the tree stage and global routing on run 015's placed
database with the grid of run 018 (``make grt``, 3 threads). The tree took
22 minutes and global routing 32.

Figures
=======

::

  cts_prepare: 100 clock gates sized to ICGx5_ASAP7_75t_L
  cts_balance: 291 branches at slow, means 373.5 to 470.0 ps before, 459.1 to 480.8 ps after
  cts_balance: 575 delay buffers of BUFx2_ASAP7_75t_L added and 0 taken out again, 21.8 ps each
  grt_clock_trim: 54 delay buffers taken out and 91 added, 21.7 ps each; 7 bank buffers fed a stage further up
  grt_clock_trim: clk registers 462.4 to 556.9 ps before, 447.4 to 514.5 ps after

``scripts/clock_leaves.tcl`` on the global-routing database, against run
017 (ICGx1, 10 threads):

==================================  ==============  ==============
At global routing                   Run 019         Run 017
==================================  ==============  ==============
delay buffers from cts_balance      575             687
clk latency at SS, with banks       464.2-557.2 ps  507.3-604.9 ps
skew at SS with the banks           93.1 ps         97.6 ps
skew at TT with the banks           66.4 ps         64.0 ps
skew at FF with the banks           49.6 ps         not read
clock pins over 60 ps at TT         0               0
slowest leaf at TT                  46.8 ps         44.2 ps
setup, flow's estimate              +34.7 ps        +39.7 ps
hold, flow's estimate               +7.6 ps         +10.8 ps
overflow                            0               0
==================================  ==============  ==============

The insertion delay falls by about 45 ps at SS and 16% fewer delay buffers
are needed (612 remain after the trim), but the skew on global routes is
almost unchanged. The 4.5 ps at SS is within what runs 016 and 017 read
from the same placement with ICGx1 (81.0 and 97.6 ps), and the two runs
differ in thread count and grid as well, so no skew gain is claimed. Hold
fell to +7.6 ps, under the 12 ps margin, and was not looked into. Its ends
are the same in every corner. The earliest registers are in the pair units
2 and 3 of lane group 1 (leaves below their gates' subtrees, 464 ps), and
the latest are the core status counters, the positive ingest and the
positive banks 0 and 1 in the centre (545 to 557 ps). The trim at the end of
the tree had left the registers 447.4 to 514.5 ps apart on its own route,
but a fresh route of the tree stage's database, after the stage's repair,
read 423.7 to 525.6 ps with the same branches at both ends. The repair and
its legalization move the tree after the trim; that, and not the gates,
limits the skew now.

Not checked: run 019 was not routed in detail and has no sign-off
figures. The sizing is in the flow from commit 8cf0ba4, and has not yet
passed through sign-off's structure and equivalence checks with ICGx5.
