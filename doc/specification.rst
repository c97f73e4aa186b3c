.. ==========================================================================
.. specification.rst : function, timing and floorplan of bowhead_pcr
.. ==========================================================================

==========================================
bowhead_pcr photon-conversion recombiner
==========================================

1 Design
========

bowhead_pcr finds photon conversions in one phi region of the Level-1
track-calorimeter correlator. It pairs every positive track of an event with
every negative track, keeps the pairs whose opening angle and vertex radius
fall inside programmable windows, matches each surviving pair to a
calorimeter cluster, and sends one 64-bit photon word for each accepted pair
to the downstream sorter. Six instances sit on the correlator ASIC, one per
phi region.

The block is hardened flat in ASAP7 as the level ``bowhead_pcr``. The core
clock ``clk`` runs at 943 ps (1.06 GHz) and is signed off at SS, 0.63 V,
100 C. The register port runs on ``axi_clk`` at half that rate.

The size parameter N is the number of negative tracks read per cycle, and
the plan allows 3, 4 or 5. The block is built at N = 3, which gives 12 pair
units and 4 + N = 7 track banks of 128 x 64 bits. N = 3 was chosen because
it comes nearest the planned 50,000 cells: the first synthesis gave 62,052
cells at N = 4 and 51,074 at N = 3. The derived sizes below are given for
general N and evaluated at N = 3.

The following table lists the derived sizes.

======================  =============================  ===========
Quantity                Formula                        N = 3
======================  =============================  ===========
Pair units              4 N                            12
Track banks             4 + N                          7
Event interval I        8 x ceil(32 / N) cycles        88
Latency bound           I + 16 cycles                  104
Negative slot           pow2(ceil(32 / N)) words       16
Event slots per ring    min(16, 128 / negative slot)   8
======================  =============================  ===========

2 Normal operation
==================

2.1 Event flow
--------------

Three valid-only input streams carry one event at a time each. An event is
the positive tracks, the negative tracks and the clusters of one bunch
crossing. ``eoe`` closes an event on its stream. It is asserted with the
last word, or alone in a cycle without a word for an event that has no words
on that stream. Every stream carries every event, in the same order.

Each input event gives exactly one output event, in input order. An output
event is its photon words, with ``photon_eoe`` asserted on the last one. An
event without photon words is closed by ``photon_eoe`` alone, with
``photon_valid`` low. A lone ``photon_eoe`` never follows a photon word of the
same event.

2.2 Processing order
--------------------

Positive track i of an event (counted from 0 in arrival order) is written to
positive bank i mod 4, and negative track j to negative bank j mod N. Tracks
past the 32nd of an event on one stream are discarded and counted. Clusters
past the 16th are discarded and counted.

Once an event has been closed on all three streams, the pair sequencer reads
it in passes. With P positive and M negative tracks stored, the event has
ceil(P / 4) positive groups and ceil(M / N) negative reads. Group g holds
positive tracks 4g to 4g + 3. Read r holds negative tracks Nr to Nr + N - 1.
The sequencer visits the groups in increasing order, and for each group all
negative reads in increasing order, one cycle each. An event in which P or M
is zero takes one cycle with no pair.

In each cycle, positive lane p (0 to 3) meets negative lane n (0 to N - 1).
The pair (p, n) has the matrix index 4n + p. Lanes beyond the event's track
counts are masked and never pass.

2.3 Pair selection
------------------

Section 3 defines when a pair passes. Of the pairs that pass in one cycle,
the one with the lowest matrix index becomes the cycle's candidate. The other
passing pairs of that cycle are discarded and added to the truncated count.

2.4 Cluster match and acceptance
--------------------------------

Candidates reach the accept loop in the order of their cycles. The loop
keeps, for the current event, a used flag for each positive and each negative
track and a claimed flag for each cluster. All flags are clear at the
event's first cycle.

A cluster matches a candidate when it is one of the event's stored clusters
and passes the position and ET windows of section 3.4. A candidate is
accepted when neither of its legs is used and at least one matching cluster
is unclaimed. On acceptance both legs are marked used, and the unclaimed
matching cluster with the lowest index is claimed. Clusters arrive sorted by
decreasing ET, so this is the highest-ET such cluster. Each accepted
candidate gives one photon word (section 4.4).

2.5 Configuration per event
---------------------------

Every event is processed with one configuration, the register values in
force at the clock edge that issues its first read (section 6). A register
write that lands on that edge or later applies to later events only.

3 Arithmetic
============

3.1 Conventions
---------------

All fields are integers on the word's LSBs. Differences are positive leg
minus negative leg. Right shifts of signed values are arithmetic, so they
round toward minus infinity. Products are exact and are truncated only by
the shifts stated. The reference model in ``model/pcr_model_pkg.sv`` is the
bit-exact definition, and the RTL takes its reciprocal table from it.

3.2 Pair unit
-------------

For a positive track (pT+, phi+, cot+, c+) and a negative track
(pT-, phi-, cot-, c-), the pair unit forms the following quantities.

==========  =========================================  ===================
Name        Definition                                 Range
==========  =========================================  ===================
dphi        phi+ - phi-                                signed, 13 bits
dcot        cot+ - cot-                                signed, 13 bits
dc          c+ - c-                                    signed, 15 bits
sum_pt      pT+ + pT-                                  unsigned, 15 bits
mean_phi    (phi+ + phi-) >> 1                         unsigned, 12 bits
mean_cot    (cot+ + cot-) >>> 1                        signed, 12 bits
==========  =========================================  ===================

The pair passes when all of the following hold.

- Both lanes hold stored tracks of the event.
- abs(dphi) <= DPHI_MAX and abs(dcot) <= DCOT_MAX.
- dc > 0.
- The vertex radius rho of section 3.3 satisfies rho >= 0,
  rho >= RADIUS_MIN and rho <= RADIUS_MAX.

3.3 Vertex radius
-----------------

For dc > 0, let e be the bit position of the leading one of dc (0 to 13).
The 6-bit mantissa m holds the six bits below that leading one:
m = (dc >> (e - 6)) mod 64 for e >= 6, and m = (dc << (6 - e)) mod 64
otherwise. The reciprocal table holds R[m] = floor(8192 / (64 + m)), from 128
at m = 0 down to 64 at m = 63.

  rho = (2 x dphi x R[m]) >>> e

rho is signed with 22 bits, so the radius window also rejects every radius
above 4095. A passing pair carries rho[11:0]. The signed dphi is used, so two
pairs that mirror each other in phi get radii of opposite sign, and the
negative one fails.

3.4 Cluster windows
-------------------

For a candidate with sum_pt S, mean_phi and mean_cot, and a stored cluster
with ET, phi and cot theta, the cluster matches when all of the following
hold.

- abs(phi - mean_phi) <= MATCH_PHI.
- abs(cot - mean_cot) <= MATCH_COT.
- et_lo <= ET <= et_hi, where et_lo = (ET_FRAC_LO x S) >> 7 and
  et_hi = (ET_FRAC_HI x S) >> 7.

The fractions are in units of 1/128, so 128 stands for the legs' pT sum.

4 Data words
============

4.1 Track word
--------------

The track word has the following fields.

=========  =======  ===================================
Field      Bits     Format
=========  =======  ===================================
pT         63:50    unsigned, 14 bits
phi0       49:38    unsigned, 12 bits, local to the region
cot theta  37:26    signed, 12 bits
curvature  25:12    signed, 14 bits
z0         11:4     signed, 8 bits, stored and not used
quality    3:0      4 bits, stored and not used
=========  =======  ===================================

The region's phi is local, so phi0 never wraps.

4.2 Cluster word
----------------

The cluster word has the following fields.

==========  =======  ==================================
Field       Bits     Format
==========  =======  ==================================
ET          63:50    unsigned, 14 bits
phi         49:38    unsigned, 12 bits, track units
cot theta   37:26    signed, 12 bits, track units
shape       25:0     not used
==========  =======  ==================================

4.3 Indices
-----------

A leg index is the track's position in its stream within the event, from 0,
so the positive index is 4g + p and the negative index is Nr + n.

4.4 Photon word
---------------

The photon word has the following fields.

===============  =======  ===================================
Field            Bits     Source
===============  =======  ===================================
Cluster ET       63:50    the claimed cluster
Cluster phi      49:38    the claimed cluster
Cluster cot      37:26    the claimed cluster
Vertex radius    25:14    rho[11:0] of the accepted pair
Positive leg     13:9     positive index
Negative leg     8:4      negative index
Reserved         3:0      zero
===============  =======  ===================================

5 Pipeline
==========

5.1 Cycle budget
----------------

Edges are counted from the clock edge that samples an event's last input
word at the port (edge 0). An event's last input word is the word or lone
``eoe`` that closes it on the last of its three streams, here and in sections
5.2, 5.3 and 6. The sequencer issues the first read on edge 2
when it is free. The following table gives the edge on which each stage
registers the result of one sequencer cycle issued on edge 2.

=====  ==========================================================
Edge   Stage
=====  ==========================================================
0      input registers at the north and south edges
1      bank write of the last track word, stream closed
2      read address sampled by the banks
3      read data registered beside each bank
4      lane registers in each lane group
5-8    pair unit, four stages
9      local select in each lane group
10     global select, candidate register
11     ET fraction products, candidate sent to the compare units
12     16 compares, match vector registered
13     accept loop, claimed cluster's fields registered
14     output hold register
15     photon output register at the east edge
=====  ==========================================================

An event of C sequencer cycles issues its last read on edge C + 1. Its last
candidate passes the loop on edge C + 12. The output holds each accepted
word until the next accepted word or the event's end is known, and the
event's last photon word, or its lone ``photon_eoe``, is launched on edge
C + 14 exactly. Every other photon word is launched on the edge on which the
next accepted word enters the hold register, edge 14 of that word's cycle.

5.2 Latency and interval
------------------------

Latency is counted in cycles from the cycle that carries an event's last
input word on any input port to the cycle that carries its last photon word
(or its lone ``photon_eoe``) on the output port. A full event at N = 3 takes
C = 88 cycles and is launched on edge 102, so it is seen on the port in cycle
103, within the bound of 104. An event with fewer pairs is faster. A new event
can be taken every I cycles.

The bounds at N = 3 are the block's sign-off goals, measured by the
testbench's sustained workload of worst-case events (32 tracks per charge and
16 clusters, one event every I cycles). The following table gives them with
the figures that the workload measured in run 006.

=================  ==================  ==========
Goal               Bound               Run 006
=================  ==================  ==========
Event interval     88 cycles at most   88
Latency            104 cycles at most  103
=================  ==================  ==========

5.3 Event overlap and configuration copies
------------------------------------------

Two events can be in the pipeline at once. The configuration is copied into a
snapshot on the edge of an event's first read. Each stage that applies a
window keeps its own copy and loads it from the snapshot when that event's
first cycle reaches it. The last such stage is the compare stage on edge 12.
To keep the snapshot steady until then, the sequencer starts an event no
sooner than 12 cycles after the previous start. In full, the first read of
an event is issued on the edge S = max(T + 2, S' + C', S' + 12), where T is
the edge that samples the event's last input word, and S' and C' are the
previous event's first-read edge and cycle count. Its last read is issued on
edge S + C - 1 and its last cycle passes the accept loop on edge S + C + 10. Events that keep to the input
contract start at least I cycles apart, so this never delays them.

6 Input contract
================

6.1 Rules
---------

The latency bound holds for every event, full, sparse or empty, while the
sources keep to the following rules.

1. An event's last input word, over all three streams, comes at least I
   cycles after the previous event's.
2. An event's first cluster word, or its ``cluster_eoe`` when it has no
   clusters, comes no earlier than I - 12 cycles before the event's last
   input word (76 cycles at N = 3).
3. An event's first track word on either stream comes no earlier than
   (R - 2) x I cycles before the event's last input word, where R is the
   number of event slots per ring (6 x I = 528 cycles at N = 3).
4. After ``rst_n`` rises, no stream sends a word or ``eoe`` in the first 4
   cycles, and all three streams start with the same event.

6.2 Derivation
--------------

Rule 2 follows from the cluster buffer. Event k stores its clusters in half
k mod 2, which event k - 2 holds until its last candidate passes the loop.
Under rule 1 every event starts on edge 2 after its last input word, so event
k - 2 releases the half on edge T(k-2) + C + 12 <= T(k-2) + I + 12, where T
is the edge of the last input word. Event k ends at T(k) >= T(k-2) + 2I, so a
first cluster word at T(k) - (I - 12) or later finds the half free.

Rule 3 follows from the track rings in the same way. Event k writes slot
k mod R, which event k - R holds until its last read on edge
T(k-R) + C + 1.

6.3 Outside the contract
------------------------

An event is dropped on all three streams when its first cluster word finds
its half still held, or its first track word on either stream finds its slot
still held. For a stream on which the event has no words, its ``eoe`` takes
the place of the first word in this test.

A slot or a half is held only by an event whose first word, or lone
``eoe``, took it. A stream that finds its resource held takes nothing for
that event, and neither does a stream whose first word comes after the event
was dropped. A held resource is freed at the holding event's last read (a
slot) or when its last cycle passes the accept loop (a half), or on the edge
after the event is dropped.

The test is exact to the edge. A slot is free for a first track word sampled
on or after the edge that issues the holding event's last read. A half is
free for a first cluster word sampled on or after the edge on which the
holding event's last cycle passes the accept loop (edge 13 of that cycle in
the table of section 5.1). A dropped event's
remaining words are discarded, the dropped-event count is incremented, and
it is closed at the output by a lone ``photon_eoe`` in its place in the event
order. A dropped event still takes one empty sequencer cycle, which carries
its end marker, and counts for the 12-cycle start spacing of section 5.3, so
it can delay the next event. An event that only breaks rule 1 is processed
correctly, later, unless its first words find their slot or half still held,
when it is dropped as above.

The block tracks events with 5-bit numbers. If a stream closes the 32nd event
counted from the one that the sequencer is reading or reads next, the numbers
alias. The block then sets
the sticky OVERRUN status bit, and its output is undefined until the next
core reset.

7 Clocks, resets and test
=========================

7.1 Clocks
----------

``axi_clk`` is ``clk`` divided by two outside the block. Both clocks rise
together at the pins, so all paths between them are timed as synchronous.
The register file runs on ``axi_clk``. The configuration snapshot, the
counters and the status bits run on ``clk``.

7.2 Resets
----------

Both resets are active low and may be asserted at any time. Each is taken
through a two-stage synchronizer in its own domain, whose output drives
synchronous resets. The synchronized reset is ORed into the enable of every
clock gate in its domain, so that gated registers are reset too.

``rst_n`` is the region's reset, shared with the track sorter, the cluster
source and the photon sorter. It discards every event in flight, clears the
counters and the status, and holds ``photon_valid`` and ``photon_eoe`` low
from the third edge after its assertion until the first event after it.
The first two edges pass through the synchronizer, so an output word can
still leave on them. While it is asserted, and until the fifth cycle after it
rises, the input streams are ignored. The register port stays up, keeps the
configuration, and answers every access to a core-domain address with
SLVERR.

``axi_rst_n`` returns the configuration registers to their defaults and
clears any transfer in flight on the register port. The defaults are loaded
on the third ``axi_clk`` edge after ``axi_rst_n`` is sampled low. From that
edge until the third edge that samples it high, the port asserts no ready
and no valid. The core keeps running and takes the defaults at its next
event's first read.

The following table gives each reset's minimum length, which covers the
two-stage synchronizer and one cycle of synchronous reset.

============  ==================  =============================
Reset         Minimum low time    Clears
============  ==================  =============================
rst_n         4 clk cycles        core pipeline, banks' state,
                                  cluster buffer, counters
axi_rst_n     4 axi_clk cycles    configuration, AXI handshakes
============  ==================  =============================

7.3 Test
--------

Clock gates are ICG cells behind the wrapper ``clock_gate``, with
``scan_en`` as their test enable. Scan replaces every register except the
synchronizers' first stages. In scan shift, ``scan_en`` and ``test_mode`` are
1, both clocks come from the tester at 10 ns, and ``test_mode`` takes both
resets straight from their pins.

With ``test_mode`` high the synchronizers are bypassed. Each domain is in
reset from the first edge that samples its reset pin low, and leaves reset
on the first edge that samples it high. The input streams are then taken
from the third cycle after ``rst_n`` rises, and the register port answers
from the first ``axi_clk`` edge after ``axi_rst_n`` rises.

8 Floorplan
===========

The die is a strip with an aspect ratio of 5:1, long east to west, sized at
52% utilization and fixed at RTL freeze. The units are placed along the strip
in data-flow order. The negative lane groups 0 and 1 sit west of the centre
and group 2 east of it, each below its own negative bank on the north edge.
The larger half of the lane groups goes west, where the register file adds
little. The four positive banks stand in two back-to-back pairs at the two
ends of the centre column, flush with the north edge, each pair with one pin
edge toward its lane groups and one toward the middle. The sequencer, the
global select, the cluster buffer, the compare units and the accept loop fill
the middle of the centre column at the full height of the strip, so their
east-west wiring is not confined to the layers above the banks. The register
file is at the west end and the photon output register at the east end.

The pins are grouped by interface. The track streams are on the north edge,
the clusters on the south edge, the photons on the east edge, and the clocks,
resets, register port and test pins on the west edge. Signals route on M1 to
M7. M8 and M9 carry power and form the supply pins.

The core clock enters on the west edge and runs on a common trunk, with one
repeater half-way, to the centre of the strip, where a balanced tree with
matched east and west arms reaches the registers and the banks' clock pins.

8.1 Outline
-----------

The outline is sized by the floorplan script from the synthesized cell and
macro area at 52% utilization, as a strip five times as long as it is high,
with the core edges on a 2.16 um grid. The frozen netlist at N = 3 has
7,358.5 um2 of cells, counted with their scan twins, and 1,966.3 um2 of
banks, which gives the following outline. It is fixed from RTL freeze on.

=================  ==================
Quantity           Value
=================  ==================
Die                313.2 x 62.64 um
Die area           19,618.8 um2
Core               308.88 x 58.32 um
Utilization        51.8% at floorplan
=================  ==================

The outline of 313.2 x 62.64 um is a fixed sign-off goal, checked as a die
area between 19,618 and 19,620 um2.

Each track bank is 8.36 x 33.6 um with its pins on the west edge, so the
banks take about half the strip's height along the north edge and leave the
lower half for the pair units below them.

8.2 Implementation margins
--------------------------

Timing repair before routing works on estimated parasitics, which read
optimistic against the routed and extracted result. The flow therefore
repairs to the margins in the following table, in every repair step from the
floorplan to global routing: the setup repair at floorplan and after
placement, the resize step of placement, the repair after the clock tree, and
the repair on global-route parasitics. Both the slow and the fast corner are
timed in each step.

=============================  ==================  ==========================
Quantity                       Value               Flow setting
=============================  ==================  ==========================
Setup margin                   40 ps               ``SETUP_SLACK_MARGIN``
Hold margin                    12 ps               ``HOLD_SLACK_MARGIN``
Slew margin                    35% of 320 ps       ``SLEW_MARGIN``
Capacitance margin             10%                 ``CAP_MARGIN``
Fanout bound for repair        20                  flow SDC only
Extra hold margin at inputs    10 ps               flow SDC only
Clock sink cluster             10 sinks, 20 um     ``CTS_CLUSTER_SIZE``,
                                                   ``CTS_CLUSTER_DIAMETER``
=============================  ==================  ==========================

The setup margin comes from run 009, where the routed setup slack came out
65 ps below the estimate after global routing (-81.5 against -16.8 ps). With
the margin in place the gap was 6.8 ps in run 014 (+16.8 against +23.6 ps)
and 8.5 ps in run 015 (-2.3 against +6.2 ps). Repair does not reach the
full margin on the worst paths, as these estimates show.

The hold margin covers run 009's gap of 8 ps with 4 ps to spare, so that the
block keeps some hold slack for the chip's flat timing. At 12 ps run 014 read
-1.2 ps at FF after routing, on one scan input whose estimate had been
-1.0 ps. Run 015 tried 20 ps. Hold then met at every corner (+9.4 ps in func
and +1.7 ps in shift at FF), but the hold repair after the clock tree did not
converge (it ended at -32.4 ps with 8.5% more cell area) and the setup
estimate after global routing fell from +23.6 to +6.2 ps. The margin is
therefore 12 ps again. Runs 016 and 017 read +10.0 and +10.8 ps of hold at
global routing with it, and have not been routed.

The input ports' hold paths get 10 ps more. Their budgets count from one
reference register's clock arrival, and the capturing registers' arrivals
move against it once the clock nets are routed: in run 018 the path from
``scan_in[2]`` lost 12.2 ps from global to detailed routing and missed by
0.35 ps at FF. The flow's constraint file lowers the minimum input delay of
the track, cluster, test and register port inputs by 10 ps, from the clock
tree on; sign-off and the hand-off views read the mode files, whose minimum
input delay is 0.

The slew margin makes repair aim at 208 ps on the 320 ps limit. In run 014,
at 20% (256 ps), the routed slew reached 363.6 ps on an 87 um net driven by
one INVx1 (``lane_pos[2]``, lane group 1 to the global select), 1.42 times
the aim. The same ratio on 208 ps gives 295 ps, under the limit, and run 015
read 269.6 ps at worst at SS. The capacitance margin makes repair aim at 90%
of each pin's limit, and run 015's largest routed load was 18.3 fF at FF
against 23.04 fF.

The fanout bound is the flow's own and is not part of the mode constraints.
It replaces the chains of slew buffers that repair had built on the accept
loop's half select, whose 300 loads cost 0.6 ns at SS. The sink cluster
replaces the tree builder's own 50 um clusters, whose routed leaves put
118 ps of slew on clock pins at TT in run 009.

The flow's own repair times the slow and fast corners with one merged set
of constraints, and the stage's closing estimate can differ from the one it
repaired on. In run 029 its hold repair ended at +11.7 ps, the closing
estimate of the stage read -19.5 ps at FF on one endpoint, and sign-off read
-17.1 ps there after routing. The block is therefore repaired once more
after global routing and before detailed routing (``flow/eco_timing.tcl``).
The repair estimates parasitics on the global routes with the platform's
layer and via resistances and times both mode files at SS, TT and FF.

A clock leaf whose pins exceed 55 ps of slew at TT, 5 ps inside the target,
is split. The pins over that figure move to a copy of the leaf's driver,
together with the sinks that lie nearer to them than to the driver. The
copy is fed from the driver's input net and placed at the moved pins'
centroid, and of the buffer sizes that keep every pin of both nets within
55 ps and the moved registers' setup above 10 ps, the one that brings them
closest to the mean register arrival is kept. Every data pin is then given
the hold margin of the table at each corner in both modes. A pin short of
it gets up to three hold buffers (HB1xp67 to HB4xp67) in series, and no
buffer may take the pin's setup slack under 10 ps. The new cells are
legalized with every other cell held in place, the edited nets are routed
globally, and the block is timed again on the new routes, in up to three
rounds. The stage fails if hold below 0 at any corner or a clock-pin slew
over 60 ps at TT is left.

In run 031 the repair split one leaf and placed 64 hold buffers in one
round. On global routes, hold at FF rose from -19.5 to +12.0 ps and the
worst clock-pin slew at TT fell from 80.8 to 42.5 ps, with setup unchanged.
Sign-off then read +5.9 ps of hold at FF and 40.8 ps of clock-pin slew, so
the routed hold came out about 6 ps under the global-route figure on the
worst path.

The same script can run on the routed database (the routed repair,
``ROUTED_REPAIR=1``), with parasitics extracted from the routed wires and
10 ps of hold as its aim. It is off by default, and so is the markers ECO
(``MARKERS_ECO=1``), because a new router session on this block goes over
the whole block and adds markers of its own. In run 030 the routed repair's
edits on run 029's routed database met their aims before routing, but its
routing started from about 1,880 markers, reached 901 after two rounds, and
stopped on a pin without access point in the third round of both attempts.

8.3 Clock tree
--------------

The core clock runs from the west pin on one trunk to a root buffer at the
middle of the core (BUFx16f), below which the tree builder balances the
east and west arms. A repeater of the same cell stands half-way along the
trunk, so that the chip's driver and the repeater each drive about 77 um.
Without it the slew at the root's input reached 329.1 ps at SS in run 022,
against the 320 ps limit. Registers are clustered ten to a leaf within 20 um. The
100 clock gates are ICGx5 cells, sized up from synthesis's ICGx1 before the
tree is built, and each drives a subtree of its own. The track banks' clock
pins are taken off the tree before it is built and each is fed by its own
buffer beside the nearest register leaf afterwards. Leaf nets whose
registers lie on both sides of a bank are split at the bank.

The branches (a clock gate, a leaf buffer of the ungated tree, or a bank's
buffer) are then brought to a common arrival in two steps. Flops that the
tree builder hangs straight on a buffer that also feeds other buffers first
get a leaf buffer of their own, so that a branch's delay buffers delay its
own registers alone. On placement parasitics each early branch gets BUFx2
delay buffers ahead of its input until it is within half a buffer of the
latest. On a first global route, each branch far from the median loses or
gains delay buffers, and a late bank's buffer is fed one stage further up,
above any delay buffers there. The following table gives the tree's
figures in run 029, on the global routing stage's routes
(``scripts/clock_leaves.tcl``) and on the routed and extracted database
(``make clock-skew``).

==================================  ===================  ===================
Quantity                            Global routes        Routed
==================================  ===================  ===================
Clock gates                         100, ICGx5           100, ICGx5
Delay buffers                       730 BUFx2            730 BUFx2
Register latency at SS, with banks  499.5 to 567.2 ps    463.8 to 530.3 ps
Skew at SS                          67.7 ps              66.5 ps
Skew at FF                          56.2 ps              54.1 ps
Clock-pin slew at TT, worst         not read             72.0 ps
==================================  ===================  ===================

The skew target of 80 ps is met at both corners on the routed database, as
in run 022 (67.7 ps at SS, 53.1 ps at FF). The latest branches on the
global routes are the leaves below the clock gates of lane group 1's pair
units 2 and 3, as in run 022; the same branches were the earliest in runs
019 and 023 from run 015's placement, so these branches move most from one
route to the next. Holding the tree's cells in place through the later
legalization (run 023) and routing the clock nets on M5 to M7 alone (run
024) both made the skew worse on global routes and were not kept. The
clock-pin slew at TT is over the 60 ps target in run 029 (run 022:
52.9 ps), at the leaf below clock gate 2 of lane group 1's pair unit 2,
whose slew on global routes rose from 65.7 ps at SS in run 022 to 88.0 ps
with the same driver and sinks.

8.4 Supply grid
---------------

The rails on M1 and M2 follow the rows. M5 carries a VDD and a VSS strap of
0.12 um every 1.8 um, joined to the rails by stacks of one cut a level, M6 a
pair of 0.288 um every 5.4 um, and M7 a pair of 0.544 um every 2.7 um. M8
and M9 carry pairs of 1.6 um straps every 5.6 um and form the supply pins.
The 1.8 um pitch on M5 keeps the rails short where the rows end beside a
bank. Over each bank, M5 straps every 2.7 um pick up the bank's M4 supply
bars and meet M6. The single-cut stacks leave one M3 track to each stack's
pad where three cuts took three. In run 015 every last router marker sat on
such a pad, and with single cuts run 018 ended with 8 markers and no short.
In run 022, with the single cuts in place from the floorplan on, detailed
routing ended with one marker, a short between two signal nets on M2, and
no marker at a supply stack.
