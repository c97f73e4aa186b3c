.. ==========================================================================
.. 024-clock-nets-on-upper-layers.rst : clock nets routed on M5 to M7
.. ==========================================================================

=============================================
Run 024: clock nets routed on M5 to M7 alone
=============================================

Run 023 showed that one placed tree reads latencies 20 to 60 ps apart on
two global routes of the same stage. The platform routes clock nets on M4
to M7, and M4 is the most crowded horizontal layer of the block (112,196 um
of signal wire in run 018, against 22,100 um on M5, 73,162 um on M6 and
594 um on M7). Run 024 keeps the clock nets off M4: ``flow/grt_layers.tcl``,
which the trim's route, the global routing stage and the diagnosis report
all read, adds the line ``set_routing_layers -clock M5-M7`` at its end, so that the clock
routes meet little signal wire and change little from one route to the
next. It keeps run 023's lock, and runs the tree stage and global routing
on run 019's placed database as run 023 did (3 threads).

A first attempt stopped in the tree stage, since the setting read
``MIN_ROUTING_LAYER`` from the environment, which the tree stage does not
export; the second sets the clock range alone.

Figures
=======

::

  grt_clock_trim: clk registers 528.6 to 626.1 ps at slow on global routes, median 549.1 ps
  grt_clock_trim: 25 delay buffers taken out and 57 added, 21.6 ps each; 7 bank buffers fed a stage further up
  grt_clock_trim: clk registers 528.6 to 626.1 ps before, 514.0 to 585.6 ps after

======================================  ===============  ===============
At global routing                       Run 024          Run 023
======================================  ===============  ===============
clk at SS on the trim's first route     528.6-626.1 ps   462.4-556.9 ps
clk at SS after the trim                514.0-585.6 ps   447.4-514.5 ps
clk at SS, global routing stage         509.1-714.8 ps   456.5-571.3 ps
skew at SS, global routing stage        205.7 ps         114.8 ps
skew at FF, global routing stage        170.1 ps         76.5 ps
setup, flow's estimate                  +5.0 ps          +25.5 ps
hold, flow's estimate                   -119.4 ps        +10.7 ps
overflow                                0                0
======================================  ===============  ===============

The insertion delay rises by about 65 ps at SS before any trim. Every clock
pin is now reached through a via stack from M5, which is the likely cause;
the run did not break the rise down further. The trim leaves the same
spread as before (71.6 ps against 67.1 ps). In the global routing stage the
ungated leaves beside negative banks 0 and 1 (``clkbuf_leaf_19`` to
``_23``), the late end of run 023 as well, reach 701 to 715 ps, and the
hold repair stops at -119.4 ps. Why those leaves gain most was not traced.

Not kept: ``set_routing_layers -clock M5-M7`` is not committed. The clock
nets stay on the platform's M4 to M7.
