.. ==========================================================================
.. release_notes.rst : release notes of bowhead_pcr
.. ==========================================================================

=============================
bowhead_pcr release notes
=============================

1 Release 1.1
=============

Release 1.1 is commit b00a47d. Its RTL is the frozen RTL of commit 32be869,
as in release 1.0. Its release run, run 032, is
``make signoff NUM_CORES=12 SIGNOFF_JOBS=4`` as one command on a clean clone
of commit b00a47d, from synthesis through GDS, the sign-off run and the own
checks, in 4 hours 0 minutes. The clone stayed at that commit until the run ended.
Every figure in these notes comes from run 032 or from the views built from
its database, unless another run is named.

The block is signed off. The sign-off run ended in SIGNOFF PASS with 27
checks passing, and every own check passed.
``signoff run signoff/bowhead_pcr.toml --release`` on the same build ended in
SIGNOFF PASS with 29 checks passing, the lock and the record against
``runs/signoff.csv`` among them, in 32 minutes on 4 jobs.

Run 032 reproduced the results of run 031, the first run that signed off.
The stage logs' content hashes from synthesis to detailed routing are in
the run 032 record, and run 031's were not kept, so the comparison is by
the figures: the repair at global routing made the same edits with the same
results, detailed routing left the same markers in each of its seven rounds
(21,491, 3,005, 1,964, 82, 3, 3 and 0), and every figure that sign-off
wrote to ``runs/signoff.csv`` is the same.

2 Contents
==========

The release is the repository at commit b00a47d, with the parts that
section 6.1 lists for release 1.0. Against release 1.0 the flow has the
following changes, and the RTL, testbench and constraints of the functional
mode are the same.

- The clock trunk has a repeater half-way between the pin and the root, so
  that the slew at the root's input is met (run 026, commit 0deea25).
- The scan outputs have buffers beside their pins, and every output has a
  slew limit of 320 ps (commit 762df50).
- Detailed routing runs up to eight rounds (commit 673a08d).
- The clock balance gives flops that hang on a buffer that also feeds
  buffers a leaf buffer of their own, and feeds a late bank's buffer above
  any delay buffers (runs 027 and 028).
- The repair at global routing times the globally routed database at SS,
  TT and FF in both modes and puts hold buffers and clock leaf splits in
  before detailed routing (run 031).

The hand-off views are built from the routed database and are not part of
the repository: ``make signoff`` (or the stages up to ``make final`` and
``make gds``) and then ``make views`` write them into ``build/views``, as
section 6.1 describes. Each timing model is written in a session with its
corner alone. Run 032's views were built so.

3 Targets
=========

The following table compares the specification's targets with run 032.

==============================  ==============================  ==========================================
Target                          Specification                   Run 032
==============================  ==============================  ==========================================
Event interval                  88 cycles at most (N = 3)       88
Latency                         104 cycles at most (N = 3)      103
Setup at SS, both modes         met                             met, +17.8 ps
Hold at FF, both modes          met                             met, +5.9 ps
Core clock skew                 80 ps or less                   64.9 ps at SS, 52.7 ps at FF
Clock-pin slew at TT            60 ps                           40.8 ps at worst
Signal slew                     320 ps                          none over, 316.3 ps at worst (SS)
SLVT share                      28% at most                     2.61%
Static IR drop                  3% per rail                     0.65% (VDD), 0.46% (VSS)
Routing, DRC, LVS               clean                           no router marker, kit deck and LVS clean
Scan chains                     8, balanced                     8 of 1,116 flops, shift passes
Control outputs after reset     known                           known after both resets
Floorplan rules                 section 8 of the specification  all met
Outline                         313.2 x 62.64 um                313.2 x 62.64 um, 19,618.8 um2
Cells                           about 50,000                    51,185 at synthesis, 62,312 placed
Line and branch coverage        90%                             100% and 100%
Mutants caught, all, control    85% and 70%                     100% (30 of 30), 85.0% (17 of 20)
==============================  ==============================  ==========================================

The power is 41.3 mW at SS on the testbench's sustained workload, with each
track bank at its budget of 3 mW. The power, the IR drop and the timing of
every path to and from a bank rest on the kit's typical-only bank views and
are estimates.

4 Views against the block
=========================

``make views`` built the views from run 032's database in 522 s on 4
threads, and ``make views-compare`` passed at SS, TT and FF in 359 s: every
input's setup and hold time, every output's clock-to-output and the clock
latencies of the Liberty models agree with the routed block, timed as the
models describe it, within 1.9 ps. The abstract is 313.20 x 62.64 um, with
its pins on their edges and layers (128 on the west edge and 66 on the east
edge on M4, 132 on the north edge and 66 on the south edge on M5), and
``make views-compare-negative`` refuses the FF model at SS with 656
differences. Against the block as signed off, with its 5% derates and its
early clock-to-output, the models are optimistic at SS by up to 36.7 ps at
the inputs, 37.2 ps at the outputs' latest change and 69.4 ps at the
outputs' earliest change (22.9, 21.0 and 36.3 ps at FF). The scan outputs,
which carry shift data alone at 10 ns, read up to 41.2 ps early at their
latest change and 58.4 ps at their earliest. A top level that times with
the models must allow for these gaps.

5 Open items
============

No item of release 1.1 or of ECO 1 is open, and ``signoff/pending`` is
empty. The following are not misses of a target of the sign-off run, but
a user of the block should know them.

CI time
  ``make ci`` took 1,233 s (21 minutes) on all 15 cores at commit e5a0600,
  969 s at commit b45aee3, 1,147 s at commit 97c925d, and 1,074 s on 3
  cores beside a detailed routing run at commit 46245e2, against the 20
  minutes that the requirements aim at. Most of it is the placer's timing-driven repair,
  which runs on one thread.

Surviving mutants
  Three control mutants of the default draw survive the bench (109, 110 and
  111). Two are judged unobservable at the ports and one needs a run of
  about 268 million cycles (run 010 record). Three further draws on ECO 1's
  patched sources (``--seed 2``, ``3`` and ``4``), which share the frozen
  design's logic, left 14 survivors in that logic. The frozen bench is
  locked and does not catch them. ECO 1's patched bench catches 9 of them;
  the other 5 are judged unobservable at the ports (a reset value that no
  output shows in the cycles after reset, a clock gate's enable stuck on
  where only power changes, and a redundant drop term), as
  ``doc/eco.rst`` lists.

Hold for flat timing
  The block keeps +5.9 ps of hold at FF in both modes, on the path from the
  configuration snapshot to lane group 1's ``cut_dcot_max[5]``. A flat
  analysis of the chip was seen elsewhere to read hold inside a block a
  few ps worse than the block alone, so the chip's flat timing should
  confirm it (integration notes, section 4.3).

Kit deck
  The kit deck ran on 45 of the die's 224 windows, and 100,642 markers in
  16 rules that stock blocks break too are not judged by it.

Clock offset inside the block
  The mean ``axi_clk`` arrival is earlier than the mean ``clk`` arrival
  inside the block (integration notes, section 3.2). The paths between the
  clocks are timed with it and meet.

6 Release 1.0
=============

Release 1.0 is commit db44228. Its RTL is the frozen RTL of commit 32be869.
Its release run, run 022, is ``make signoff`` as one command on a clean
clone of commit db44228 with ``NUM_CORES=12``, from synthesis through GDS,
the sign-off run and the own checks, in 3 hours 46 minutes. Every figure in
this section comes from run 022 unless another run is named.

**The block is not signed off.** The sign-off run ends in SIGNOFF FAIL with
23 checks passing, on the three misses of section 6.3. Every own check passes.
``signoff run signoff/bowhead_pcr.toml --release`` was not run, since the
level does not sign off.

6.1 Contents
------------

The release is the repository at commit db44228:

- the RTL of the block, one module per file (``rtl/``), the reference model
  and the generator of the reciprocal table (``model/``), the bank's
  simulation model (``macros/``) and the self-checking testbench (``tb/``);
- the constraints of the functional and the scan shift modes
  (``constraints/``);
- the flow's settings and hooks by stage (``flow/``) for
  OpenROAD-flow-scripts with the ASAP7 platform, and the own checks and
  reports (``scripts/``);
- the sign-off configuration, the locked limits and the open items
  (``signoff/``);
- the specification, the interface, the integration notes, the design
  review and these notes (``doc/``), and the run records (``runs/``).

The hand-off views are built from the routed database and are not part of
the repository: ``make signoff`` (or the stages up to ``make final`` and
``make gds``) and then ``make views`` write them into ``build/views``:

- ``bowhead_pcr.gds``, the block's GDS. The track banks are the kit's fake
  macros, which have no layout, and stand in it as empty cells;
- ``bowhead_pcr.lef``, the abstract, with the signal pins on their edges
  and layers, the M8 and M9 supply pins and obstructions over M1 to M7;
- ``bowhead_pcr_SS.lib``, ``_TT.lib`` and ``_FF.lib``, timing models each
  written in a session with that corner alone, from the functional SDC
  without driving cells;
- ``bowhead_pcr.v`` and ``bowhead_pcr_physical.v``, the final netlist
  without and with its fill and tap cells;
- ``bowhead_pcr_SS.spef``, ``_TT.spef`` and ``_FF.spef``;
- ``sdc/func.sdc`` and ``sdc/shift.sdc``, the constraints of each mode as a
  top level reads them, with each budget's reference register named and
  none of the flow's settings.

``make views-compare`` reads the views back as a top level would, one
corner a session, and compares the port timing with the routed database's;
``make views-compare-negative`` shows it refusing a view of the wrong
corner. Section 6.4 gives their result on run 022's views.

6.2 Targets
-----------

The following table compares the specification's targets with run 022.

==============================  ==============================  ==========================================
Target                          Specification                   Run 022
==============================  ==============================  ==========================================
Event interval                  88 cycles at most (N = 3)       88
Latency                         104 cycles at most (N = 3)      103
Setup at SS, both modes         met                             met, +34.3 ps
Hold at FF, both modes          met                             met, +5.7 ps
Core clock skew                 80 ps or less                   67.7 ps at SS, 53.1 ps at FF
Clock-pin slew at TT            60 ps                           52.9 ps at worst
Signal slew                     320 ps                          1 pin over at SS, 329.1 ps (section 6.3)
SLVT share                      28% at most                     1.89%
Static IR drop                  3% per rail                     0.65% (VDD), 0.46% (VSS)
Routing, DRC, LVS               clean                           2 router markers, 1 LVS short (6.3);
                                                                kit deck clean
Scan chains                     8, balanced                     8 of 1,116 flops, shift passes
Control outputs after reset     known                           known after both resets
Floorplan rules                 section 8 of the specification  all met
Outline                         313.2 x 62.64 um                313.2 x 62.64 um, 19,618.8 um2
Cells                           about 50,000                    51,185 at synthesis, 61,633 placed
Line and branch coverage        90%                             100% and 100%
Mutants caught, all, control    85% and 70%                     100% (30 of 30), 85.0% (17 of 20)
==============================  ==============================  ==========================================

The power is 41.2 mW at SS on the testbench's sustained workload, with each
track bank at its budget of 3 mW. The power, the IR drop and the timing of
every path to and from a bank rest on the kit's typical-only bank views and
are estimates.

6.3 Open items
--------------

``signoff/pending`` lists these items with their figures. Each is open.

Short on M2
  Detailed routing, bounded at five rounds, ended with one marker: a short
  on M2 between two nets of lane group 1's pair unit 3 at (111.45, 24.98) um.
  Sign-off's routing and LVS checks both find it. No repair of the routed
  database ran. The router left 6 to 12 markers in runs 015 and 018, in
  other places, so the markers change from build to build.

Corner spacing on M4
  Sign-off's router check finds one M4 corner spacing between lane group
  1's ``sum_pt[14]`` and ``net16396`` at (79.28, 58.88) um, which the
  router's own check did not report.

Slew at the clock root's input
  The clock pin drives the 154 um trunk to the root buffer at the strip's
  middle with no repeater, so the slew there rests on the chip's driver
  (the constraints' BUFx4): 329.1 ps at SS, against 320 ps, in both modes
  (305.3 ps at TT, 295.0 ps at FF). Run 018 read it under the limit. A
  repeater beside the pin made it worse on global routes (run 025). One
  half-way along the trunk brought it to 155.1 ps there (run 026); in that
  run ``scan_out[7]`` missed setup by 70.7 ps on the estimate of its own
  unbuffered wire across the strip, which the repeater does not enter.
  Neither is in the flow yet.

The following are not misses of a target, but a user of the block should
know them:

- The mean ``axi_clk`` arrival is about 62 ps before the mean ``clk``
  arrival at SS and TT and 66 ps at FF (release 1.0's integration notes,
  section 3.2). The paths between the clocks meet.
- Three control mutants survive the bench (109, 110 and 111); the run 010
  record gives why each is left.
- The timing models carry no OCV derate and one clock-to-output for each
  output transition, from the late analysis; section 6.4 gives their
  differences from the block's own timing.
- ``make ci`` takes about 30 minutes on 3 cores (commit ce5a170, which
  changes only the specification after db44228) and 27 on 8 (commit
  f807d31), against the 20 minutes that the requirements aim at.

6.4 Views against the block
---------------------------

``make views-compare`` passes on run 022's views at SS, TT and FF: every
input's setup and hold time, every output's clock-to-output and the clock
latencies of the Liberty models agree with the routed block, timed as the
models describe it, within 1.8 ps. The abstract's pins lie on their edges
and layers, and ``make views-compare-negative`` refuses the FF model at SS.
Against the block as signed off, with its 5% derates and its early
clock-to-output, the models are optimistic by up to 37 ps at the inputs
and the outputs' latest change, and by up to 70 ps at the outputs'
earliest change, at SS (24 and 37 ps at FF). The scan outputs read about
53 ps early in the models at every corner and are not judged, since they
carry shift data alone at 10 ns. A top level that times with the models
must allow for these gaps; the run 022 record gives them by port group and
corner, and run 021 their causes.

7 ECO 1 on release 1.1
======================

ECO 1 is signed off but not released. It makes bit 0 of the photon word
the TRUNCATED flag and takes register-port writes and reads only on an edge
where their valids and readies are all high, so that a master that drops
its valids as ``axi_rst_n`` falls gets no transfer and no response. Its
functional SDC adds a multicycle path from AWVALID and WVALID to the
``clk`` domain, which a top level must keep (integration notes, section 9).
Run 035 laid it out on run 034's rebuild of release 1.1's database, which
signs off with run 032's figures. The ECO configuration's sign-off run
ended in SIGNOFF PASS with nothing pending, and every own check passed on
its database. Its hand-off views (``make eco1-views``) compare with the
routed database within 5 ps at SS, TT and FF. No release run of ECO 1
(``make signoff`` on a clean clone, then ``signoff run --release``) has
been made, so release 1.1 remains the released block. It stays buildable
from the frozen sources with the same make targets.
