.. ==========================================================================
.. 010-margins-and-routed-repair.rst : margins, fanout bound, routed repair
.. ==========================================================================

===========================================================
Run 010: margins before routing and a routed resizer repair
===========================================================

Run 010 rebuilt the level from synthesis in an empty build folder with the
flow of commit b63d31c, 8 threads up to detailed routing and 14 after it.
It answers the misses of run 009 at their causes.

Causes and fixes
================

The setup miss of run 009 ran from the accept loop's half select, which
drives about 300 loads. Repair had hung them on chains of slew buffers, each
driving 72 to 82 loads over long wires, and the wire delays alone came to
0.6 ns at SS:

::

    78   72.5069    0.0682    0.0322    0.6947 ^ u_accept_loop/load_slew10112/Y (BUFx10_ASAP7_75t_SL)
     5   15.2140    0.0312    0.1277    0.8224 ^ u_accept_loop/load_slew10109/Y (BUFx16f_ASAP7_75t_SL)
    72   83.4795    0.0518    0.0362    0.8881 v u_accept_loop/wire9092/Y (BUFx10_ASAP7_75t_SL)
     5    9.1349    0.0338    0.1709    1.0590 v u_accept_loop/load_slew9086/Y (BUFx16f_ASAP7_75t_SL)

The same long nets gave most of the 213 slew misses. The flow's own SDC now
bounds fanout at 20 for repair, so repair builds placed buffer trees. The
mode files, which sign-off reads, set no fanout limit.

Routed setup in run 009 came out 65 ps below the global-route estimate and
hold 8 ps below it. The flow now repairs with margins of 40 ps for setup,
12 ps for hold and 20% for slew (specification, section 8.2).

The 33 clock pins over the 60 ps slew limit sat on leaf nets of 10 to 13
sinks spread over up to 50 um, the builder's own choice of cluster. Clusters
are now bounded at 10 sinks within 20 um.

``buffer_ports`` passes over ``rst_n`` and ``axi_rst_n``, whose input delay
has no clock, so placement now buffers them itself.

Stages
======

The following table gives the figures after each stage. Slack is setup at
SS from the stage's own parasitics, and hold at FF.

=============================  ==========  ==========  ==========  ============================
Stage                          WNS (ps)    TNS (ps)    Hold (ps)   Other
=============================  ==========  ==========  ==========  ============================
Placement with repair          +0.7        0           n/a         ideal clocks
Clock tree and repair          0.0         0           +9.2        278 branches balanced
Global route and repair        -7.8        -40         -18.7       overflow 0
=============================  ==========  ==========  ==========  ============================

Against run 009, global routing improved from -16.8 ps and -757 ps of TNS.
It needed 29 extra rounds to clear its overflow, against under 10 in run
009, with 3,000 more cells from the fanout bound. The clock tree read 137 ps
of register skew at SS on global-route parasitics, 25 clock pins over 75 ps
of slew at SS, and 18 signal pins over the slew limit, left to the routed
repair.

Detailed routing
================

Detailed routing on 8 threads took much longer than run 009's 75 minutes on
14. The markers fell as in the following table, and most of those left
after the sixth round (522 of 535) lay in a 10 x 20 um pocket at x = 110 to
120 um, y = 40 to 60 um, in front of the pin edge of positive bank 0, where
the lane group 1 logic and the bank's pins share the channel.

=======  ========
Round    Markers
=======  ========
1        31,181
2        8,486
3        7,295
4        1,428
5        700
8        435
11       299
14       237
15       196
16       145
17       894
=======  ========

The run was still routing when this record was written, so the routed
repair, the GDS and the sign-off run have not been run on it. Every figure
after global routing in the README still comes from run 009.

Routed repair on run 009's database
===================================

The new ``flow/eco_timing.tcl`` was tried on run 009's routed database
before its own routing. Up to the router it read:

::

  eco_timing: clk registers 544.5 to 651.9 ps at SS, median 566.5 ps
  eco_timing: 42 clock delay buffers taken out
  eco_timing: 6 clock leaf nets split
  eco_timing: after the resizer
  worst slack max 8.95
  worst slack min 8.00
  eco_timing: 810 cells changed, 6458 cells beside them
  eco_timing: 10196 nets changed, wires of 9411 destroyed

The resizer mended the 107 slew misses with 115 buffers, setup with 6 sizes
and 4 clones, and hold with 508 buffers. These slacks use placement
estimates on the nets that it changed, so they are no sign-off figure. The
latency range printed after the trim was read before timing was updated;
the script now updates it first.

The first trial routed again only the changed nets. Its detailed routing
stopped after 30 minutes on 5 threads with

::

  [ERROR DRT-1231] Pin u_cluster_buffer/g_half\[0\].g_entry\[10\].fields\[18\]$_DFF_P_/SE does not have access point

on a net that the repair had not touched. The script now routes again the
nets of every cell beside a changed one, and if the router still stops on a
pin without access point, it routes that cell's nets again and starts over,
three times at most. The second trial's routing was stopped at 4 GB of free memory, to keep
run 010's own routing (23 GB) alive, so neither fix has yet been seen
through a routed result.

Bench and mutants
=================

The drop run now holds both cluster halves while the lone eoes of thirty
events fail, and opens event 33 while event 2 is read, a cluster stream 31
events ahead. It catches mutant 23. The bench's aliasing rule follows the
contract's 32-event bound exactly, and the other eleven runs kept their
stimulus. The sign-off run ``--only bench,coverage,mutants`` read:

::

  mutants all: 100 % (at least 85), 30 of 30 caught (0 others proved equivalent)
  mutants control: 85 % (at least 70), 17 of 20 caught (2 others proved equivalent)
  coverage lines: 100 % (at least 90), 661 of 661 covered
  coverage branches: 100 % (at least 90), 294 of 294 covered

Three control mutants still survive, and each stands as a listed weakness:

* 109, ``result_valid`` stuck at 1 in the accept loop. The flag is read only
  together with ``result_accept`` or ``result_last``, and both follow
  ``token_valid`` through seven stages, as ``cycle_valid`` does, under the
  same reset. No reachable state sets either without a valid cycle, so no
  port sees the mutant. No proof of that invariant was run.
* 110, ``product_cycle_valid`` loaded with 1 in reset. It gives one valid
  cycle with no candidate right after reset, which changes neither the loop
  state nor any output.
* 111, bit 28 of the candidate counter. It needs 2^28 candidates, at most one
  a cycle, so at least 268 million cycles. The simulator ran about 90,000
  cycles a second here, which gives 50 minutes for one run against the
  bench's 40 s budget for all twelve.

Next
====

The pocket in front of positive bank 0 holds cells of the core status and
the global select as well as lane group 1's, and the fanout bound's buffers
added to them. A lower density or a soft blockage in front of the bank's
pin edge, judged at global routing by the congestion map, comes before the
next detailed routing. Once routed, the repair and the sign-off run follow
with ``make signoff``.

Not run
=======

The routed repair, GDS, sign-off run and own checks on run 010's database.
CI (``make ci``) passed on a clean clone of commit b63d31c in 22 minutes on
6 cores.
