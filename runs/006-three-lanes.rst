.. ==========================================================================
.. 006-three-lanes.rst : N = 3 chosen from the cell count, placed
.. ==========================================================================

=============================================
Run 006: N = 3, synthesis and placement
=============================================

Run 001 counted 62,052 cells at N = 4, and its per-lane share put N = 3 at
about 53,200 and N = 5 at about 70,900. The plan asks for the N that comes
nearest 50,000 cells, so ``NEG_LANES`` was set to 3 in ``rtl/bowhead_pcr.sv``.
Nothing else in the RTL changed, because every unit takes its sizes from the
parameter: a negative slot becomes 16 words and each ring holds 8 event slots.

The flow's synthesis statistics give the following counts.

==========================  ==========  ==========
Item                        N = 4       N = 3
==========================  ==========  ==========
Cells, with the banks       62,052      51,074
Banks                       8           7
Flops                       10,598      8,930
Cell and macro area         10,336 um2  8,623 um2
Lane group with its units   1,230 um2   1,225 um2
==========================  ==========  ==========

At N = 3 the event interval is 88 cycles and the latency bound 104. The 11
bench runs pass on this RTL with Verilator, and the workload prints:

::

  FIGURE interval_cycles 88
  FIGURE latency_cycles 103

The locked goals on interval (64) and latency (80) are stated for N = 4, so
both stand in ``signoff/pending`` with the bounds that hold at N = 3.

Floorplan and placement
=======================

The floorplan scripts now take the lane count from the netlist. The larger
half of the lane groups goes west of the centre, so the strip reads register
file, lane groups 0 and 1, the centre, lane group 2 and the photon output.
The floorplan step sized the strip from the scan-swapped netlist:

::

  floorplan: cells 7347.3 um2, macros 1966.3 um2
  floorplan: die 313.200 x 62.640 um, 19618.8 um2
  floorplan: core 308.880 x 58.320 um, utilization 51.7%

``make place`` with the setup repair after detailed placement, then
``make timing-place``, read at SS:

::

  tns max -10.77
  wns max -3.20
  worst slack max -3.20
  worst slack min -4.47
  report_place_timing: 5 failing endpoints, 2 stage pairs

The failing stages are the ET fraction products into the compare bounds
(-3.2 ps, 4 endpoints) and the match half select into the accept loop's
result word (-0.6 ps, 1 endpoint). ``make check-floorplan`` passes every item
on this database.

The following table compares run 005 with this run.

=====  ======  ===========  ==========  =================================
Run    N       WNS (ps)     TNS (ps)    Worst path
=====  ======  ===========  ==========  =================================
005    4       -1.4         -6.8        ET fraction products to bounds
006    3       -3.2         -10.8       ET fraction products to bounds
=====  ======  ===========  ==========  =================================

Placed slack stays within the step's target of about -47 ps. Hold at
placement (-4.5 ps) has ideal clocks and is not a sign-off figure.
