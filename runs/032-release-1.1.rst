.. ==========================================================================
.. 032-release-1.1.rst : release run of release 1.1
.. ==========================================================================

=====================================
Run 032: release run of release 1.1
=====================================

Run 032 is ``make signoff NUM_CORES=12 SIGNOFF_JOBS=4`` as one command on a
clean clone of commit b00a47d, with ``build`` linked to an empty folder,
from synthesis to the own checks. The clone stayed at commit b00a47d until
the run ended. It is the release run of release 1.1, and its flow is that of
run 031 (commit 149af15), since commit b00a47d changes no flow input after
it. Work on ECO 1 shared the machine during the run (a patched synthesis,
function checks and, from the sign-off run on, ECO sessions of up to eight
threads), which changes the run's times but not its results at a fixed
thread count.

Result
======

Sign-off ended in SIGNOFF PASS with 27 checks passing (lock, frozen,
antenna, rebuilt, levels, faults and record not applicable), and every own
check passed::

  SIGNOFF PASS bowhead_pcr: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  scan_shift: PASS, 8 chains, 8928 scan flops
  x_after_reset: PASS, control outputs known from 2.50 ns (core) and 4.50 ns (AXI) to 40.25 ns, 41 cycles
  clock_skew: PASS, slow skew 64.9 ps with banks, 64.9 ps without, limit 80 ps
  clock_skew: PASS, fast skew 52.7 ps with banks, 52.7 ps without, limit 80 ps
  vt_share: PASS, SLVT share 2.61%, limit 28.0%
  check_floorplan: all items met

The lock check is not applicable inside the make's run because the
clone's folder had no lock beside it. With the lock placed beside the
clone, ``signoff lock`` printed ``LOCK PASS`` (24 locked files, no pending
row), and ``signoff run signoff/bowhead_pcr.toml --release -j 4`` on the
same build, with its own output folder, ended in 32 minutes in the
following verdict, in which the lock check and the record check against
``runs/signoff.csv`` pass too::

  SIGNOFF PASS bowhead_pcr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Against run 031
===============

Synthesis, floorplan, placement, the clock tree and global routing ran as
in run 031, and the repair at global routing read and did the same (one
leaf split, 64 hold buffers, hold at FF on global routes from -19.5 to
+12.0 ps). Detailed routing left 21,491, 3,005, 1,964, 82, 3, 3 and 0
markers in its seven rounds, as run 031 did, and every figure that the
sign-off run wrote to ``runs/signoff.csv`` is equal to run 031's, so the
file is unchanged. The placement and routed pictures that ``make image`` and
``make image-routed`` drew from run 032 are byte for byte those of run 031
in ``doc/images``. Run 031's stage logs are gone with its machine and its
record kept no content hashes, so the databases were compared by these
figures only. Run 032's hashes follow, for the next release run to compare
with (the first 20 characters of the SHA-1 of each stage's database).

=====================  ==========  ======================
Stage                  Time (s)    Content hash
=====================  ==========  ======================
1_synth                13          9c8c9618cc82a9971bd8
2_1_floorplan          56          e15ee2faf2fbb620b88c
2_2_floorplan_macro    14          e2b3c9573db9774083ab
2_3_floorplan_tapcell  13          e2631b84b73f262c4f18
2_4_floorplan_pdn      12          51e16c69884ae6279740
3_1_place_gp_skip_io   39          f44674040c26ec7eda96
3_2_place_iop          12          748a2ad3d7bf9883e93c
3_3_place_gp           1,227       f0e5291432bfc15f8a17
3_4_place_resized      151         72277368b713a8f2a5f6
3_5_place_dp           234         e27a0db4ed208571cb34
4_1_cts                850         fe3585ab6554e8feaab5
5_1_grt                1,240       d708b75951fe1efd0393
5_2_route              7,207       69b0aea1635c796056ee
5_3_fillcell           20          0ea6111e9413bd3d5869
=====================  ==========  ======================

The following table gives the sign-off figures, which match run 031's.

=================================  ====================
Figure                             Run 032
=================================  ====================
Setup at SS, func                  +17.8 ps
Hold at FF, func and shift         +5.9 ps
Hold at TT and SS                  +15.4 and +25.0 ps
Worst clock-pin slew at TT         40.8 ps
Core clock skew, SS and FF         64.9 and 52.7 ps
Worst signal slew, SS              316.3 ps
IR drop, VDD and VSS               0.65% and 0.46%
Placed cells                       62,312
Cell area                          8,677.6 um2
SLVT share                         2.61%
Power at SS, workload              41.3 mW
Router markers, kit deck, LVS      0, clean, clean
=================================  ====================

Times
=====

The make took 4 hours 0 minutes on 12 threads: synthesis and floorplan 4 minutes,
placement 28, the clock tree 14, global routing 21 and its repair 4,
detailed routing 2 hours 0 minutes, fill, final stage and GDS 9, the
sign-off run 31 and the own checks 10.

Views
=====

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

Not checked
===========

The make's own sign-off run could not compare the lock, as above; the
release run compared it and passed.
