.. ==========================================================================
.. 012-route-clear-of-the-bank-corner.rst : global routing without overflow
.. ==========================================================================

==============================================
Run 012: global routing clear of a bank corner
==============================================

Run 012 continues run 011 from its clock-tree database, whose inputs are
those of commit 8eabbcc up to that stage, with the global-routing settings
of commit 8eabbcc: 10% reserve on M4 and M6, and no ``-allow_congestion``.
Global routing and detailed routing ran on 14 threads.

Global-routing trials
=====================

Three global routings of run 011's clock-tree database were run by hand,
each on 4 threads, with the pin access and the route alone (no repair):

===============================================  =========  ==============
Settings                                         Overflow   Wirelength (um)
===============================================  =========  ==============
M2 20%, M4 and M6 15% (others 25%)               0          527,729
M2 25%, M4 and M6 10% (others 25%)               0          519,105
M4 and M6 15%, the router's ``-use_cugr`` mode   6,255      565,196
===============================================  =========  ==============

Both lower reserves cleared the corner cell in one pass (41 s and 33 s of
routing, against 504 s for the 30 rounds that left 9 overflows). The flow
takes 10% on M4 and M6, which keeps M2's reserve where the cells' pins are
reached and gave the shorter wire. CUGR was not pursued.

Global routing
==============

::

  M2              437602        199601           45.61%             0 /  0 /  0
  M4              514310        176057           34.23%             0 /  0 /  0
  M6              415079        120709           29.08%             0 /  0 /  0
  Total          2538608        759453           29.92%             0 /  0 /  0
  Took 95 seconds: global_route ... -congestion_iterations 30 -congestion_report_iter_step 5 -verbose

The repair on global-route parasitics then mended 200 slew misses with 280
buffers and 97 resizes, and its timing repair started from -175.1 ps at
SS and ended at +4.2 ps, with 117 setup buffers, 1,241 resizes (865 of
them flavour swaps) and 139 hold buffers:

::

  final |  3 |  1241 |  117 |  20 |  9 |  +0.2% |  4.164 |  -36127.4 |  0.0 |  495 | ...
  [INFO RSZ-0032] Inserted 139 hold buffers.

The incremental routes after both repairs ended without overflow. The
flow's figures at the end of the stage: setup +8.8 ps, TNS 0, hold +9.4
ps, 64,037 cells, 10,638.2 um2 of design area with banks (run 010: -7.8
ps, -40 ps, -18.7 ps, 10,637 um2). Three nets stay over the fanout bound of
20.

Detailed routing
================

The first detailed routing ran the flow's stock 64 rounds on 14 threads.
Its markers and times by round:

=====  ==================  ==========  ========
Round  Kind                Markers     Time
=====  ==================  ==========  ========
0      first routing       22,979      27 min
1      optimization        4,282       39 min
2      optimization        3,125       38 min
3      optimization        141         22 min
4      optimization        10          6 min
5      guides tiles        10          11 min
6      stubborn tiles      9 at 70%    over 13 min
=====  ==================  ==========  ========

From round 5 the router works on the few tiles with markers, on one thread
(round 5: 11:50 of CPU time in 10:58). After 2 hours 46 minutes, with
round 5 and 16 minutes of round 6 moving 10 markers to 9, the run was
stopped as not converging; the router writes no database before its last
round.
Run 009's detailed routing had reached no marker in 75 minutes.

The report of round 5 (``5_route_drc.rpt-5.rpt``) names the markers left:

::

  violation type: Short
    srcs: net:clknet_0_g_lane\[1\].u_lane_group\/g_pair\[2\].u_pair_unit\/clock_1
          net:clknet_0_g_lane\[1\].u_lane_group\/g_pair\[0\].u_pair_unit\/clock_1
    bbox = (93.6000, 21.3010) - (93.6240, 21.4430) on Layer M5
  violation type: Metal Spacing
    srcs: net:VSS net:clknet_0_g_lane\[1\].u_lane_group\/g_pair\[2\].u_pair_unit\/clock_1
    bbox = (83.4080, 21.5760) - (83.5120, 21.5880) on Layer M4
  violation type: Recheck  (six, on net17060, M2 and M3)
    bbox = (83.1910, 21.7440) - (83.2860, 22.0680)
  violation type: Lef58EolKeepOut
    srcs: net:g_pos_bank\[3\].read_data\[1\] net:g_pos_bank\[3\].read_data\[28\]
    bbox = (245.9590, 27.0960) - (245.9590, 27.1200) on Layer M4
  violation type: Lef58EolKeepOut
    srcs: net:g_neg_bank\[1\].read_data\[1\] net:g_neg_bank\[0\].u_bank/net15896
    bbox = (93.0310, 27.0960) - (93.0310, 27.1200) on Layer M4

Eight of the ten lie within 10 um of negative bank 1's lower edge (x =
84.67 to 93.03 um, y = 26.88 um), the corner that overflowed in run 011:
two gated clock roots of lane group 1's pair units, which carry the tree's
double-spacing rule, meet on M5 in the pin channel east of the bank, and
one of them crowds a supply rail west of it. The other two are end-of-line
keep-outs at the lowest read-data pin (y = 27.10 um, 0.22 um above the
bank's lower edge) of two mirrored banks, where another net's M4 wire ends
beside the pin. Global routing with 10% reserve on M4 has put more wires
through the rows along the banks' lower edges than the router can lay out
beside those pins.

The nets named in the markers were read on the global-route database with
an own script (cell locations in um; negative bank 1 spans x = 84.67 to
93.03, y = 26.88 to 60.48):

* the root net of pair unit 2's gated clock in lane group 1 (double
  spacing, rule ``CTS_NDR_73``) runs from its root buffer at (82.6, 34.6),
  west of the bank, to six branch buffers, four at x = 82 to 83 and two at
  (97.3, 21.6) and (98.4, 23.0), east of the bank and below it;
* the root net of pair unit 0's gated clock (``CTS_NDR_81``) runs from
  (104.8, 33.5) to branch buffers at (89.9, 21.6), (94.2, 39.4), (116.5,
  18.1) and (110.3, 39.4);
* ``net17060`` is a buffer of the fanout bound with 20 loads, scan flops and
  clock gates of lane group 1's pair units 0, 1 and 3 at x = 82 to 87;
* ``g_neg_bank[0].u_bank/net15896`` joins a slew repair buffer at (95.4,
  36.5), east of negative bank 1, to an input pin of negative bank 0 at x =
  29.8, a wire of 65 um that passes the corner. The buffer is negative
  bank 0's branch of ``neg_write_data[1]``, the write-data bus that the
  negative ingest unit at (116.5, 46.4) drives to all three negative banks.

So lane group 1's pair units stand on both sides of their bank and below
it, and their gated clock roots, which carry double spacing, cross under
the bank's lower edge, beside the wires from the centre to negative bank 0.
Over the whole block, 195 of the 1,848 clock nets have pins on both sides
of a bank, and 44 of those are among the 231 that carry the double-spacing
rule.

Second detailed routing
=======================

Detailed routing was started again from the same global-route database,
with ``DETAILED_ROUTE_END_ITERATION=5`` and ``ROUTED_REPAIR=0`` on make's
command line, to stop after round 4 with the markers left and to take that
database on through fill, GDS, the sign-off run and the own checks. It had
not ended when this record was written, and none of its figures is given
here.

Mutant 111
==========

A bench test that deposits 0x0FFF_FFFE into the candidate counter and
lets real candidates carry it across bit 28 was tried in a clone and
taken out again. The plain RTL bench passed with it (16 of 16 items), but
the sign-off run refused it twice:

::

  FAIL  design       13 of 14 items passed, 1 s
        fail bench/inside: 1 places where the bench reaches inside the design: tb/bowhead_pcr_tb.sv:2529 dut.u_core_status
  ERROR mutants      0 of 1 items passed, 193 s
        error run: the bench does not build: ... Can't find definition of 'u_core_status' in dotted scope/variable: 'dut.u_core_status'

The mutants check simulates a flattened netlist in which the counter has no
name, and the counter can only be cleared and counts at most one a cycle
from the ports. Mutant 111 (bit 28 stuck at 0) therefore stays a listed
survivor. The unchanged bench read 30 of 30 mutants caught and 17 of 20
control mutants (2 more proved equivalent), with 109, 110 and 111 left.

Next
====

* Keep each pair unit of a lane group on one side of its bank, or take
  the double-spacing rule off the gated clock roots that cross under a
  bank, and give the rows along the banks' lower edges and the lowest pins
  of each pin edge room in global routing (a region adjustment on M4
  there); judge the result at global routing by the wires that pass beside
  the lowest pins.
* Mend the markers left by a scripted ECO on the routed database (the
  wires of the marker nets destroyed and routed again), and cap the
  router's rounds, since its last rounds run on one thread.
* Then the routed repair and ``make signoff``.

Not run
=======

Fill, GDS, the routed repair, the sign-off run and the own checks on a run
012 database. CI (``make ci``) passed on a clean clone of commit 8eabbcc in
44 minutes on 8 cores, with global and detailed routing running beside it.
