.. ==========================================================================
.. integration.rst : notes for the chip integrator of bowhead_pcr
.. ==========================================================================

=============================
bowhead_pcr integration notes
=============================

1 Placement in the region
=========================

bowhead_pcr is one flat hard block, and the correlator ASIC carries six
copies of it, one for each phi region. Every copy uses the same layout and
views. Each is a strip of 313.2 x 62.64 um between the region's track sorter
to the north and its calorimeter clustering block to the south, with the core
inset by 2.16 um on every side. The outline is fixed from RTL freeze
(bowhead_pcr photon-conversion recombiner, section 8.1).

Each copy is placed unrotated and unmirrored, so that the track pins face the
sorter, the cluster pins face the clustering block and the photon pins face
the global sorter to the east. Any other orientation moves a pin group off its
edge. The block's signal wires and its supply grid take the layers from M1
to M9 over its whole area, so chip nets must be routed around the block and
not over it.

Every figure in these notes comes from run 032, the release run of release
1.1 (commit b00a47d, RTL of commit 32be869), which signed off, and from the
hand-off views that ``make views`` built from its database, unless another
run is named.

2 Signal pins
=============

Every signal pin is a rectangle of 0.024 x 0.084 um at the die edge, on M5
on the north and south edges and on M4 on the east and west edges, on a
0.096 um track pitch. The bits of a bus are not in order along the edge, so
the tables below give each group's span, and the LEF abstract gives every
pin. Positions are pin centres in um, x from the west die edge on the north
and south edges and y from the south die edge on the east and west edges.
The port functions are given in bowhead_pcr interface, section 1.

The north edge (y = 62.64 um, M5) holds the track streams. The negative
stream is split in two groups, one on either side of the positive group.

=========================  =====  =====================
Pins                       Count  Position along edge
=========================  =====  =====================
track_neg_data[32:0]       33     119.340 to 122.412
track_pos_data[63:0]       64     126.732 to 192.204
track_pos_valid            1      170.988
track_pos_eoe              1      171.180
track_neg_data[63:33]      31     247.980 to 252.396
track_neg_eoe              1      250.284
track_neg_valid            1      250.380
=========================  =====  =====================

The south edge (y = 0, M5) holds the cluster stream. Bits 25:0 are the shape
field of the cluster word, which the block does not use (section 4.2 of the
specification), and their pins are grouped apart from the rest.

=========================  =====  =====================
Pins                       Count  Position along edge
=========================  =====  =====================
cluster_data[25:0]         26     104.460 to 106.860
cluster_data[63:26]        38     169.836 to 236.364
cluster_valid              1      188.844
cluster_eoe                1      188.940
=========================  =====  =====================

The east edge (x = 313.2 um, M4) holds the photon stream.

=========================  =====  =====================
Pins                       Count  Position along edge
=========================  =====  =====================
photon_data[63:0]          64     13.260 to 59.436
photon_valid               1      32.268
photon_eoe                 1      47.532
=========================  =====  =====================

The west edge (x = 0, M4) holds the clocks, the resets, the register port and
the test pins. The two clock pins are near mid-height, where the block's clock
trunk starts.

=========================  =====  =====================
Pins                       Count  Position along edge
=========================  =====  =====================
s_axi_wdata[31:0]          32     14.028 to 61.452
s_axi_awaddr[11:0]         12     17.772 to 61.644
scan_out[7:0]              8      18.636 to 32.268
axi_rst_n                  1      19.308
test_mode                  1      19.500
rst_n                      1      19.596
s_axi_bresp[1:0]           2      21.804 to 22.572
s_axi_awready              1      23.244
s_axi_wstrb[3:0]           4      24.780 to 59.340
s_axi_wready               1      26.316
s_axi_awvalid              1      26.412
s_axi_wvalid               1      26.508
s_axi_bvalid               1      27.180
s_axi_bready               1      27.276
clk                        1      33.132
axi_clk                    1      33.228
s_axi_rdata[31:0]          32     34.764 to 59.532
s_axi_araddr[11:0]         12     41.484 to 61.836
s_axi_rresp[1:0]           2      46.860 to 47.148
s_axi_arready              1      48.588
s_axi_rready               1      48.684
s_axi_rvalid               1      48.780
s_axi_arvalid              1      48.876
scan_in[7:0]               8      58.092 to 58.956
scan_en                    1      59.052
=========================  =====  =====================

3 Clocks
========

3.1 Phase relation
------------------

``clk`` (943 ps) and ``axi_clk`` (1,886 ps) come from one source, with
``axi_clk`` divided by two outside the block. The constraints define both
with a rising edge at time 0 at their pins, so every second ``clk`` edge
meets an ``axi_clk`` edge and all paths between the clocks are timed as
synchronous. The two pins may be up to 20 ps apart in phase at every corner.
The constraints add this offset to the uncertainty of every path between the
clocks, which gives 48 ps for setup and 28 ps for hold on those paths against
28 and 8 ps within one clock. A larger offset must be agreed before the
chip's clock tree is built, because the paths between the clocks were signed
off with this allowance. In scan shift both clocks come from the tester at
10 ns.

3.2 Insertion delay
-------------------

The block's tree for ``clk`` runs from the pin on a trunk, through a repeater
half-way, to a root buffer at the middle of the strip, 0.6 um from it in run
032, and from there on a balanced tree to the registers and the banks' clock
pins. ``axi_clk`` clocks only the register file beside its pin, through a
chain of delay buffers that brings its mean arrival close to that of
``clk``.

The following table gives the latency in ps from each clock pin to the
registers' clock pins, read on run 032's routed database at each corner with
``scripts/clock_skew.tcl``, the script of ``make clock-skew``, one corner a
session. A latency is the mean of the early and the late arrival, so it
carries no OCV derate. The ``axi_clk`` maximum is that of
``scan_lockup_0_0``, a scan lockup latch that opens on the falling edge,
and is left out of the table: 540.1 ps at SS, 369.2 ps at TT and 278.2 ps
at FF.

======  =======  =======  =======  =======  =======  ===============
Corner  clk      clk      clk      axi_clk  axi_clk  clk at banks
        min      mean     max      min      mean     min to max
======  =======  =======  =======  =======  =======  ===============
SS      462.2    486.4    527.1    461.0    463.7    474.6 to 496.7
TT      348.8    369.0    404.7    340.4    342.6    359.0 to 379.0
FF      282.8    301.8    335.6    268.4    270.4    292.5 to 311.0
======  =======  =======  =======  =======  =======  ===============

The core clock skew is 64.9 ps at SS, 55.9 ps at TT and 52.7 ps at FF,
within the specification's 80 ps, and the worst clock-pin slew is 51.5 ps
at SS, 40.8 ps at TT and 37.9 ps at FF. The following table gives the
offset of the mean ``axi_clk`` arrival from the mean ``clk`` arrival inside
the block, against the 20 ps by which the pins may differ (section 3.1).

======  ======================  ===========================
Corner  axi_clk minus clk       Pin offset allowed
======  ======================  ===========================
SS      -22.7 ps                20 ps either way
TT      -26.4 ps                20 ps either way
FF      -31.5 ps                20 ps either way
======  ======================  ===========================

The offset inside the block is larger than the 20 ps at the pins at every
corner. It lies inside the block and is covered by its own timing, since
sign-off timed every path between the clocks with these arrivals and the
20 ps pin allowance on top, so the allowance of section 3.1 applies at the
pins alone. The tree stage matches the two means on placement parasitics,
and the ``clk`` tree's branch trim and its routed wires then made it later.

The chip's tree should reach each clock pin earlier than the registers of
the neighbouring blocks by the block's mean insertion delay at each corner,
because the port budgets of section 4 count from the mean arrival at the
block's registers.

4 Timing at the boundary
========================

4.1 Port budgets
----------------

The following table gives the budgets that the functional constraints
(``constraints/func.sdc``) leave outside the block. Each is an input or
output delay measured from the mean clock arrival at the block's registers,
with a minimum delay of 0, so a source must hold its data until that mean
arrival, and the block's outputs change no earlier than it.

===================  ==========  =========================================
Ports                Budget      Clock
===================  ==========  =========================================
track_*              330 ps      ``clk``, input delay
cluster_*            380 ps      ``clk``, input delay
photon_*             470 ps      ``clk``, output delay
s_axi_*              850 ps      ``axi_clk``, input and output delay
scan_*, test_mode    283 ps      ``clk``, 30% of its period
rst_n                660 ps      pin to the first synchronizer stage,
                                 70% of the ``clk`` period, no clock
axi_rst_n            1,320 ps    pin to the first synchronizer stage,
                                 70% of the ``axi_clk`` period, no clock
===================  ==========  =========================================

The reset pins may change at any time and have no hold requirement in
functional mode. In scan shift every input and output, the resets included,
has 30% of the 10 ns tester period on its own clock.

Every input drives one buffer near its pin, and every output is driven from a
register through a buffer near its pin. The constraints drive ``clk`` and
``axi_clk`` with a BUFx4 and every other input with a BUFx2, load every
output with 5 fF, and limit the slew at every output to 320 ps, the
receiving cells' limit.

4.2 Port registers
------------------

The following table gives how far the first registers behind each port
group sit from the mean arrival of their clock, as ``scripts/clock_skew.tcl``
read them on run 032's database. A positive figure is a later clock.

===========  ==========  ================  ================  ================
Ports        Registers   SS (ps)           TT (ps)           FF (ps)
===========  ==========  ================  ================  ================
track_*      132         -24.1 to +12.2    -19.6 to +8.4     -17.1 to +8.3
cluster_*    40          -16.8 to +0.0     -14.1 to +2.1     -13.1 to +2.4
photon_*     66          -21.6 to -2.0     -16.9 to -1.4     -14.5 to -1.2
s_axi_*      39          -1.7 to +2.1      -1.2 to +2.2      -1.0 to +2.2
===========  ==========  ================  ================  ================

Sign-off's own check of the port registers passed at every corner in run
032. It counts 251 ``clk`` port registers, the scan ports' among them, and
its worst is 26.7 ps from the mean at SS, against its bound of 47.2 ps.

4.3 Slack left for flat timing
------------------------------

The chip times the block flat. The slack that sign-off left in the block is
the room for any difference between the chip's timing and the block's, such
as the clock phase at the pins, the parasitics at the boundary or the
derates. The following table gives run 032's worst slack in each mode and
corner, from extracted parasitics with 5% OCV, for paths that end at
registers and for paths that end at output ports.

=============  ===========  ===========  ============  ============
Mode, corner   Setup (ps)   Hold (ps)    Output setup  Output hold
=============  ===========  ===========  ============  ============
func, SS       +17.8        +25.0        +261.3        +58.0
func, TT       +274.9       +15.4        +348.2        +37.1
func, FF       +345.5       +5.9         +387.8        +24.6
shift, SS      +4,377.2     +25.0        +6,601.2      +58.0
shift, TT      +4,604.5     +15.4        +6,688.1      +37.1
shift, FF      +4,722.3     +5.9         +6,740.4      +24.6
=============  ===========  ===========  ============  ============

The worst setup path at SS runs inside the block, from the cluster match's
``match_cycle_first`` to the accept loop's ``result_word[46]``. The worst
hold path at FF is the same in both modes, from the configuration snapshot's
``snapshot_dcot_max[5]`` to lane group 1's ``cut_dcot_max[5]``, inside the
block. The outputs' worst setup in functional mode is at ``scan_out[4]`` at
SS, whose budget is 30% of the ``clk`` period, and their worst hold is at
``photon_data[20]``.

The block keeps +5.9 ps of hold at FF in both modes for the chip's flat
timing. A flat analysis of six copies was seen elsewhere to read hold
inside a block a few ps worse than the block alone, so the chip's flat
timing should confirm that the figure is enough. The flow repairs hold with
a margin of 12 ps, and 10 ps more on the input ports (specification,
section 8.2). The repair at global routing reached +12.0 ps at FF on
global routes, and the worst path lost about 6 ps of it in detailed routing.

5 Resets and input contract
===========================

``rst_n`` is the region's reset. It must also reset the track sorter, the
calorimeter clustering block that drives the cluster stream, and the photon
sorter, so that all of them restart at the same event. The streams carry no
event number, so a source that restarts out of step pairs the tracks of one
event with the clusters of another until the next reset, and the block
cannot flag it. ``axi_rst_n`` belongs to the register bus and may be
asserted alone. The reset lengths and behaviour are given in the
specification, section 7.2.

The sources must keep to the input contract of the specification, section
6. At N = 3 it asks for events at least 88 cycles apart, counted between
their last input words, cluster streams that begin an event no earlier than
76 cycles before its last input word, and track streams that lead by no more
than 6 intervals. No stream may send a word or an end-of-event marker in the
first 4 cycles after ``rst_n`` rises, and all three must begin with the same
event. An event that finds no free storage is dropped, counted and closed at
the output by a lone ``photon_eoe``, so the output stays aligned with the
input events.

6 Power
=======

6.1 Supply pins
---------------

The supply pins are the block's M8 and M9 straps, 1.6 um wide, with VDD and
VSS alternating 2.8 um apart. The following table gives them in die
coordinates, with each strap's lower or west edge.

======  =====  ==========  =====  ==================  =================
Rail    Layer  Direction   Count  Strap edge (um)     Extent (um)
======  =====  ==========  =====  ==================  =================
VDD     M8     horizontal  10     y = 6.16 + 5.6 k    x 2.16 to 311.04
VSS     M8     horizontal  11     y = 3.36 + 5.6 k    x 2.16 to 311.04
VDD     M9     vertical    55     x = 6.16 + 5.6 k    y 2.15 to 60.49
VSS     M9     vertical    55     x = 3.36 + 5.6 k    y 2.15 to 60.96
======  =====  ==========  =====  ==================  =================

6.2 Bump plan
-------------

The block is fed from the chip's bump pads above it, not along its edges.
The IR analysis assumed the bumps in the following table, each a 16 um pad on
the M9 straps below it, on a 50 um pitch both ways for each rail, with the
VSS array offset from the VDD array by 25 um both ways. Each pad feeds the
straps of its rail whose middles lie under it, at up to five points 3.6 um
apart on each strap (``scripts/ir_bumps.tcl``).

======  =====================  ============  ====  ============
Rail    Pad centres x (um)     y (um)        Pads  Feed points
======  =====================  ============  ====  ============
VDD     6.6 + 50 k, k = 0..6   6.32, 56.32   14    114
VSS     31.6 + 50 k, k = 0..5  31.32         6     85
======  =====================  ============  ====  ============

Every copy must sit at the same offset from the bump array as this plan. A
copy that is shifted against the array, a sparser array or a single row of
bumps at an edge must be analysed again.

6.3 IR drop share
-----------------

The drops of the block and of the chip's grid, bumps and package add up, so
the 3% limit per rail is shared between the levels. The block's own static
drop, with ideal supplies at the feed points, is the following share.

======  ==========  ========================================  ===============
Rail    Drop        Worst at                                  Left of the 3%
======  ==========  ========================================  ===============
VDD     0.65%       positive bank 0, 4.10 mV                  2.35%
VSS     0.46%       positive bank 3's clock buffer, 2.89 mV   2.54%
======  ==========  ========================================  ===============

The analysis ran at SS (0.63 V) in functional mode on the activity of the
testbench's sustained workload, for 41.3 mW in all, with each track bank at
the specification's budget of 3 mW. These figures are estimates
(section 7).

7 Estimates from the bank views
===============================

The track banks are the kit's fake 128 x 64 register-file macro, whose
Liberty view is typical only. The following rest on it and are estimates:

- the timing of every path to and from a bank at SS and FF, which takes the
  typical view with a derate of 10% in place of 5%;
- the banks' clock-pin latencies in section 3.2;
- the power of 41.3 mW and the IR drop of section 6.3, in which each bank
  counts at its 3 mW budget and the view's own power tables are left out;
- the bank arcs in the block's Liberty views at every corner.

8 Hand-off views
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
must allow for the differences that ``make views-compare`` reports. For run
032's views these are up to 37.2 ps at the inputs and the outputs' latest
change and 69.4 ps at the outputs' earliest change at SS, as the release
notes give by corner, and run 021 gives their causes.

9 ECO 1
=======

ECO 1 (``doc/eco.rst``) changes the block on release 1.1's routed database.
Its pins, outline, placement of release 1.1's cells and clock tree stay as
they are, and the following changes are seen at the ports.

- Bit 0 of each photon word is the TRUNCATED flag (the patched specification, section
  4.4), 1 when the cycle that selected the photon's candidate discarded
  another passing pair. Bits 3:1 stay zero.
- The register port takes a write only on an edge where AWVALID, WVALID,
  AWREADY and WREADY are all high, and a read only where ARVALID and
  ARREADY are both high. A master that drops its valids as ``axi_rst_n``
  falls gets no transfer and no response, and the readies stay high until
  the reset takes effect.
- The CONTROL clear waits for AWVALID and WVALID on its handshake edge, so
  both pins reach the counters in the ``clk`` domain. The ECO's functional
  SDC gives these paths one ``axi_clk`` period
  (``set_multicycle_path -setup 2 -end`` and ``-hold 1 -end`` from the two
  pins to ``clk``), since the core applies a clear only on the ``clk`` edge
  that is also an ``axi_clk`` edge. A top level that times the ECO's block
  must carry this exception. Without it the paths missed by 568 ps at SS
  behind the pins' 850 ps budget (run 034, on placement parasitics).

ECO 1 is signed off (run 035), and its hand-off views are built from its
database with the patched constraints (``make eco1-views``, in
``build/eco1/views``), in the same form as those of section 8. Their port
timing equals the routed database's within 5 ps at SS, TT and FF. The
views of section 8 and every figure before this section are release
1.1's. ECO 1's database keeps setup at +18.0 ps at SS and hold at +5.9 ps
at FF in both modes, with a core clock skew of 65.1 ps at SS and 52.7 ps
at FF.
