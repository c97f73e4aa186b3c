.. ==========================================================================
.. 004-function.rst : bench, coverage and mutants at commit 3a9246b
.. ==========================================================================

=========================================
Run 004: bench, coverage and mutants
=========================================

``signoff run signoff/bowhead_pcr.toml --only lock,design,bench,coverage,mutants``
ran on a clean clone of commit 3a9246b. All eleven bench runs passed on the
RTL in 0.36 s of simulation.

The following table gives the figures of that run.

==========================  ==========  ==========
Figure                      Result      Bar
==========================  ==========  ==========
bench_interval_cycles       64          64 or less
bench_latency_cycles        79          80 or less
lines_percent               100.0       90
branches_percent            99.7        90
mutants_percent             93.3        85
control_mutants_percent     75.0        70
==========================  ==========  ==========

Seven mutants survived, within the bars. Each is a weakness of the bench that
still needs a better test.

- Two stick or invert ``test_mode`` in the AXI reset synchronizer. The bench
  holds ``test_mode`` at 0, so no functional run can see them. A scan-mode
  test is needed.
- One inverts a bit of the event number in the cluster half release. The
  release compares the holder with the dropped event, and no run drops an
  event whose number differs from a half holder's in that bit while the half
  is held.
- One sticks ``neg_same_cluster`` in the sequencer at 0.
- One sticks the accept loop's ``result_valid`` at 1.
- One sticks the reset value of the product stage's cycle valid at 1.
- One sticks bit 28 of the candidate counter at 0, which a short run cannot
  reach.
