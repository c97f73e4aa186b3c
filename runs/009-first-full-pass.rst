.. ==========================================================================
.. 009-first-full-pass.rst : first routed database, repair and sign-off
.. ==========================================================================

=====================================================
Run 009: first full pass to GDS and a whole sign-off
=====================================================

Run 009 took the N = 3 RTL from synthesis to GDS with every hook in place
(the flow committed with this record, 14 threads from the clock tree on): LVT
synthesis with SLVT loaded for repair, the supply grid for the bump feed,
positive banks in two pairs, bank channels of 6.48 um, a placement density of
0.58, stitched scan chains, the scan enable tree, the centre-rooted clock tree
and a hold margin of 5 ps with the HB cells free.

The bank clock nets made by ``flow/cts_banks.tcl`` shared their buffers'
names in this run. They were renamed with an ``_out`` suffix on the routed
database, which gives the names that the committed script now makes
directly, so the stage was not run again for it.

Stages
======

The following table gives the figures after each stage. Slack is setup at
SS from the stage's own parasitics, and hold at FF.

=============================  ==========  ==========  ==========  ============================
Stage                          WNS (ps)    TNS (ps)    Hold (ps)   Other
=============================  ==========  ==========  ==========  ============================
Placement with repair          +0.1        0           n/a         ideal clocks
Clock tree and repair          0.0         0           +4.0        4,421 hold buffers
Global route and repair        -16.8       -757        n/a         overflow 0, 661 hold buffers
Detailed route, extracted      -81.5       -2,882      -3.3        0 markers after 10 rounds
Repair by flavour swaps        -53.7       -1,023      -3.3        246 cells to SLVT
=============================  ==========  ==========  ==========  ============================

Global routing ended with no overflow on every layer:

::

  M2              437495        182742           41.77%             0 /  0 /  0
  M6              318400        120237           37.76%             0 /  0 /  0
  Total          2374452        783769           33.01%             0 /  0 /  0

Detailed routing took 75 minutes on 14 threads, from 25,702 markers after
the first round to none after the tenth. The fill step stopped once with
DPL-0050 (no SLVT fillers), and ran again with them.

Repair on the routed database
=============================

The first version of ``flow/eco_timing.tcl`` ran OpenROAD's setup repair on
the extracted database. Buffering stopped it with a segmentation fault, a
flavour swap without incremental routing open crashed in the router's
callback, and sizing moved 822 cells, whose detailed routing restarted from
785,044 markers. The stage now swaps LVT cells on failing setup paths to
their SLVT twins, which keep footprint, pins and wires:

::

  eco_timing: round 1, 186 cells swapped to SLVT
  eco_timing: round 2, 40 cells swapped to SLVT
  eco_timing: round 3, 18 cells swapped to SLVT
  eco_timing: round 4, 2 cells swapped to SLVT
  eco_timing: after the flavour swaps
  worst slack max -53.73

The remaining failing paths hold no LVT cell but their flops. They end in
the accept loop's result word and the ET fraction bounds of the compare
units, the two one-cycle paths that the plan names as risks. SLVT stays at
1.5% of cells, so sizing and buffering on these paths, done before detailed
routing, is the next step.

Sign-off
========

The first whole run failed routing, drc and lvs as well: the repair had
extracted parasitics in the session that wrote the database, which drops
the router's patches (23,860 M2 minimum-area markers, 8 shapes missing from
the GDS). Extraction now runs in a session of its own
(``flow/eco_extract.tcl``). The second whole run, ``signoff run
signoff/bowhead_pcr.toml --record`` on that database, read:

::

  PASS  routing      6 of 6 items passed, 544 s
  PASS  drc          3 of 3 items passed, 424 s
  PASS  lvs          7 of 7 items passed, 187 s
  PASS  ir           2 of 2 items passed, 400 s
  PASS  gatesim      24 of 24 items passed, 375 s
  FAIL  electrical   6 of 13 items passed, 165 s
  FAIL  slack        33 of 36 items passed, 166 s
  FAIL  clocks       14 of 16 items passed, 461 s
  SIGNOFF FAIL bowhead_pcr (not signed off): 24 passed; failed: slack, clocks, electrical; open: goals

The misses, each in ``signoff/pending``:

* setup at SS in func, -53.7 ps on 27 endpoints (TNS -0.93 ns), from the
  match half select into the accept loop's result word;
* hold at FF, -3.3 ps on 7 scan inputs, in both modes;
* clock-pin slew at TT, 118 ps against 60 on 33 of 8,931 pins;
* signal slew, 213 pins over 320 ps at SS;
* no port buffer on ``rst_n`` and ``axi_rst_n``.

The shift mode's hold from the reset pins to the synchronizers' first
stages (-87 ps) was met by a written exception in ``constraints/shift.sdc``:
in shift those stages feed only scan flops that take their scan input.

Own checks on the same database:

::

  scan_shift: PASS, 8 chains, 8928 scan flops
  x_after_reset: PASS, control outputs known from 2.50 ns (core) and 4.50 ns (AXI) to 40.25 ns, 41 cycles
  vt_share: PASS, SLVT share 1.47%, limit 28.0%
  clock_skew: FAIL, slow skew 107.3 ps with banks, 107.3 ps without, limit 80 ps, skew above 80 ps
  clock_skew: FAIL, fast skew 81.7 ps with banks, 81.7 ps without, limit 80 ps, skew above 80 ps
  check_floorplan: every item passed

The mutants check passes (96.7% and 85.0%) with four survivors that still
need better tests or a reason: 23, a bit of the dropped event's number in
the cluster half release, which matters only with a stream 31 events ahead,
which the bench refuses; 109 (``result_valid`` stuck at 1 in the accept
loop) and 110 (``product_cycle_valid`` reset to 1 in the cluster match),
which the bench author judged not observable at the ports; and 111, bit 28
of the candidate counter.

Static IR drop, power (41.05 mW on the workload) and the bank figures rest
on the kit's typical-only, fake bank views and are estimates.

Next
====

The balance of the gated branches was done on placement parasitics, and
the routed leaves spread to 107 ps at SS, with slow clock pins where delay
buffers drive few sinks. Balancing again after global routing, and sizing
on the loop and fraction paths before detailed routing, come next.
