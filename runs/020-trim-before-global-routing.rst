.. ==========================================================================
.. 020-trim-before-global-routing.rst : second clock trim, not kept
.. ==========================================================================

================================================
Run 020: a second clock trim at global routing
================================================

Run 019 showed that the repair after the tree moves the clock branches
after the trim has set them. Run 020 tried a second trim in the global
routing stage, on run 019's tree-stage database (``make grt`` with a
``PRE_GLOBAL_ROUTE_TCL`` of its own, 4 threads). The trim routed the block
once, moved the branches towards the median as before, and then gave each
leaf net below a clock gate that lay early by more than half a step one or
more delay buffers ahead of its driver. The stage then routed afresh and
repaired.

Two attempts stopped before the figures. With the trim after the stage's
repair (``POST_GLOBAL_ROUTE_TCL``), the second trim named its first delay
buffer as the first trim had, and ``odb::dbNet_create`` returned NULL; with
unique names, the repair after it stopped with
``[ERROR EST-0104] inconsistent parasitics state``. Ahead of the stage, the
stage's ``repair_design`` stopped with the same error, until the trim ended
with ``estimate_parasitics -placement``.

Figures
=======

::

  grt_clock_trim: clk registers 415.9 to 512.5 ps at slow on global routes, median 473.3 ps
  grt_clock_trim: 79 delay buffers ahead of early leaves
  grt_clock_trim: 59 delay buffers taken out and 151 added, 21.1 ps each; 6 bank buffers fed a stage further up
  grt_clock_trim: clk registers 415.9 to 512.5 ps before, 449.5 to 499.4 ps after

The trim itself brought the registers within 49.9 ps at SS on its route.
The stage then inserted 386 buffers in repair_design and 257 hold buffers,
and legalization moved cells by 780 um in all (4.2 um at most). On the
stage's final routes:

==================================  ==============  ==============
At global routing                   Run 020         Run 019
==================================  ==============  ==============
skew at SS with the banks           96.2 ps         93.1 ps
skew at TT with the banks           82.8 ps         66.4 ps
skew at FF with the banks           75.3 ps         49.6 ps
clock pins over 60 ps at TT         2               0
setup, flow's estimate              +38.7 ps        +34.7 ps
hold, flow's estimate               -15.9 ps        +7.6 ps
==================================  ==============  ==============

The latest register is now ``g_lane[0].u_lane_group/neg_lane[45]`` (574.3
ps at SS) on a leaf whose two pins are over 60 ps of slew, and the hold
miss appeared after the last legalization. A trim ahead of a repair is
undone by it, here as after the tree. The second trim was therefore not
kept; the flow stays at commit 8cf0ba4's tree. The next step follows from
this run and run 019: the clock cells must keep their places through the
repair's legalization, and a trim after the last repair must rebuild the
repair's parasitics state without EST-0104.
