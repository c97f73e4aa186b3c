.. ==========================================================================
.. integration.rst : notes for the chip integrator of bowhead_pcr
.. ==========================================================================

=============================
bowhead_pcr integration notes
=============================

1 Placement in the region
=========================

The block is a strip with an aspect ratio of 5:1 between the track sorter to
the north and the calorimeter clustering block to the south. The track
streams leave on the north edge, the cluster stream on the south edge, the
photon stream on the east edge toward the global sorter, and the clocks,
resets, register port and test pins on the west edge. The outline is given
in the specification, section 8, and is fixed at RTL freeze.

2 Clocks
========

``clk`` and ``axi_clk`` come from one source, with ``axi_clk`` divided by
two outside the block. Both must rise together at the pins. The constraints
allow a phase offset of 20 ps between the two clock pins, at every corner,
and add it to the uncertainty of every path between the clocks. A larger
offset must be agreed before the top-level clock tree is built, because it is
taken from the hold margin of the register port's reads of the core counters.

The block's own tree starts at the ``clk`` pin on the west edge. The top level
balances to the block's insertion delay as reported in its timing views.

3 Resets
========

``rst_n`` is the region's reset. It must also reset the track sorter, the
calorimeter clustering block that drives the cluster stream, and the photon
sorter, so that all of them restart at the same event. After ``rst_n``
rises, no source may send a word or an end-of-event marker on any stream for
4 cycles, and all three streams must begin with the same event. The streams
carry no event number, so a source that restarts out of step with the others
pairs the tracks of one event with the clusters of another until the next
reset, and the block cannot flag it.

``axi_rst_n`` belongs to the register bus. It may be asserted alone, and the
core then takes the default configuration from its next event. The minimum
low times are 4 cycles of the respective clock.

4 Input contract
================

The sources must keep to the input contract of the specification, section 6.
At N = 3 it asks for events at least 88 cycles apart, counted between their
last input words, cluster streams that begin an event no earlier than 76
cycles before its last input word, and track streams that lead by no more
than 6 intervals. An event that finds no free storage is dropped, counted
and closed at the output by a lone ``photon_eoe``, so the output stays aligned
with the input events.

5 Timing at the boundary
========================

The following table gives the budgets that the block's constraints assume
outside the block, measured from the mean clock arrival at the block's
registers.

===================  ==========  ================================
Ports                Budget      Clock
===================  ==========  ================================
track_*              330 ps      clk, input delay
cluster_*            380 ps      clk, input delay
photon_*             470 ps      clk, output delay
s_axi_*              850 ps      axi_clk, input and output delay
scan and test pins   30%         period of the clock in force
===================  ==========  ================================

Every input drives one buffer near its pin, and every output is driven from a
register through a buffer. The block is characterized with a BUFx2 driver on
each input and 5 fF on each output.

6 Power
=======

The supply pins are the M8 and M9 straps of VDD and VSS, 1.6 um wide at a
5.6 um pitch. The block is fed from the chip's bump pads above it, and its
static IR drop is analysed from those pads. The analysis assumes a bump every
50 um in both directions for each rail, on 16 um pads over the M9 straps,
with the VSS array offset by 25 um both ways and the arrays centred on the
strip. A sparser array, or a single row of bumps per rail at an edge, must be
analysed again. The drop in the package and bumps comes on top of the
block's 3% per rail. Each SRAM bank is budgeted at 3 mW.

7 Hand-off views
================

``make views`` writes the hand-off views into ``build/views``: the GDS, the
LEF abstract, a Liberty timing model at SS, TT and FF, the final netlist with
and without its fill and tap cells, the SPEF of each corner and the SDC of
each mode. The track banks are the kit's fake macros, which have no
layout, so they stand in the GDS as empty cells. The SDC files carry neither
driving cells nor the flow's settings, and name each budget's reference
register. Each timing model is written from the functional SDC with only its
own corner loaded. It carries no OCV derate and one clock-to-output for each
output transition, from the late analysis, so a top level that times with it
must allow for the differences that ``make views-compare`` reports (run 020).
