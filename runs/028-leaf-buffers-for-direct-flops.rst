.. ==========================================================================
.. 028-leaf-buffers-for-direct-flops.rst : run 027's late subtree mended
.. ==========================================================================

================================================================
Run 028: leaf buffers for direct flops, and the bank lift mended
================================================================

Run 028 runs the tree stage and global routing of commit 94292f3 on run
027's placed database (``make grt``, 3 threads), to judge the two fixes for
run 027's late subtree before the full run:

- flops that the tree builder hangs straight on a buffer that also feeds
  other buffers get a leaf buffer of their own before the balance
  (``flow/cts_balance.tcl``, commits 53f4163 and 94292f3),
- a late bank's buffer is fed above any delay buffers, and a bank takes no
  delay buffer of another branch away (``flow/grt_clock_trim.tcl``, commit
  f32fb5f).

The placed database is the same as in run 027, so the tree stage is the
only difference. The first attempt stopped in the tree stage on EST-0104,
since ``insert_buffer`` refuses the parasitics state there; the buffers are
now made by odb, as ``flow/cts_banks.tcl`` makes the banks' buffers.

Figures
=======

The balance found the one such net of run 027 and ended with the branches
19 ps apart, where run 027's had 60 ps::

  cts_balance: 1 leaf buffers for flops on nets that feed buffers
  cts_balance: 292 branches at slow, means 343.3 to 452.0 ps before, 441.7 to 460.5 ps after
  grt_clock_trim: 63 delay buffers taken out and 107 added, 20.4 ps each; 7 bank buffers fed a stage further up
  grt_clock_trim: clk registers 472.6 to 549.4 ps before, 480.7 to 524.4 ps after

=====================================  ==============  ==============  ==============
At global routing                      Run 028         Run 027         Run 022
=====================================  ==============  ==============  ==============
clk at SS, with banks                  499.5-567.2 ps  486.9-611.1 ps  531.4-609.0 ps
skew at SS                             67.7 ps         124.2 ps        77.6 ps
skew at FF                             56.2 ps         71.1 ps         58.7 ps
clock pins over 60 ps, SS and FF       2 and 2         2 and 2         2 and 0
slew at the root's input, SS           135.1 ps        125.1 ps        342.9 ps
setup, flow's estimate                 +32.5 ps        +35.0 ps        +35.6 ps
hold at FF, flow's estimate            +12.3 ps        +12.1 ps        +11.0 ps
design area                            10,718 um2      10,674 um2      n/a
=====================================  ==============  ==============  ==============

The skew on global routes is the lowest of any run, 12 ps under the 80 ps
target at SS, and no pin is over its 320 ps slew limit at SS. The latest
registers are the leaves below the clock gates of lane group 1's pair
units 2 and 3, as in run 022.

The clock leaf with the slowest pins is the same as in run 022, the net
``clknet_3_6_0`` below clock gate 2 of lane group 1's pair unit 2 (8
registers), and its slew rose from 65.7 to 88.0 ps at SS, with 78.1 ps at
FF. The clock-pin target is 60 ps at TT on the routed database, which run
029 judges.

Not checked
===========

The run was not routed. Run 029, a full ``make signoff`` on a clean clone
of the same commit, routes it.
