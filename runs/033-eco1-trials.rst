.. ==========================================================================
.. 033-eco1-trials.rst : first trials of ECO 1 on release 1.1's database
.. ==========================================================================

========================================================
Run 033: first trials of ECO 1 on release 1.1's database
========================================================

Run 033 is ``make eco1 NUM_CORES=8``, with the stage of commit 087a59e for
its first attempt and of commit 37a5dc1 for its second, on copies of run
032's synthesized netlist, router database before fill (``5_2_route.odb``)
and final database. It is the first run of ECO 1's stage
(``doc/eco.rst``) on a real routed database. It did not reach fill: the
held routing of the changed nets did not end without markers in either of
two attempts.

Cones, scan, clock and placement
================================

The patched RTL synthesized to the same netlist as in the earlier trials
(content hash 43a99227a92162ef7edc). ``flow/eco_cones.py`` found the three
new registers and ``hold_word[0]`` as the one changed register, copied five
gates and reused seven nets of release 1.1::

  new      u_accept_loop/result_word[0]$_DFF_P_ (DFFHQNx1_ASAP7_75t_L)
  new      u_cluster_match/match_truncated$_DFF_P_ (DFFHQNx1_ASAP7_75t_L)
  new      u_cluster_match/product_truncated$_DFF_P_ (DFFHQNx1_ASAP7_75t_L)
  changed  u_photon_output/hold_word[0]$_DFFE_PP_
  gates copied 5, frozen nets reused 7

With the netlists given the other way round, the script stopped on the
three registers that the "frozen" netlist lost, as it should. The edits on
run 032's database (``flow/eco_apply.tcl``) made three ``SDFHx1`` and five
gates and removed the old AO21 ahead of ``hold_word[0]`` and the tie cell
of ``result_word[0]``::

  scan chains before: 1116 1116 1116 1116 1116 1116 1116 1116
  scan: u_accept_loop/result_word\[0\]$_DFF_P_ in chain 6 after u_accept_loop/result_accept$_SDFF_PP0_, 0.0 um away
  scan: u_cluster_match/match_truncated$_DFF_P_ in chain 5 after u_cluster_match/match_neg_leg\[4\]$_SDFF_PP0_, 0.0 um away
  scan: u_cluster_match/product_truncated$_DFF_P_ in chain 4 after u_global_select/delay_neg_base\[21\]$_DFF_P_, 4.3 um away
  scan chains after: 1116 1116 1116 1116 1117 1117 1117 1116
  cells: 8 added, 2 removed, 6 net change

Each new register sits beside the register of its stage nearest that
stage's middle and shares its clock leaf (``clknet_leaf_90``, ``_103`` and
``_134`` of the ``clk`` tree). The copied OR5 sits beside the global
select's ``truncated`` inverters at (142.5, 22.5) um, about 60 um from
``product_truncated``. The edits changed 25 nets, three clock leaves and
one scan enable leaf among them.

Held routing
============

Attempt 1 routed the 25 changed nets in the scratch session, with the
other 62,375 routed nets held as special nets. The router took 0 to 70
markers in its first round, reached 1 to 3 from the second, and stopped
after 48 rounds with two::

  violation type: Short
    srcs: net:g_neg_bank\[2\].u_bank/net15272 net:eco1_net_2
    bbox = (216.2880, 50.8630) - (216.3060, 50.8950) on Layer M3
  violation type: Cut Short
    srcs: net:g_neg_bank\[2\].u_bank/net15272 net:eco1_net_2

The held net's M3 wire passes over ``match_truncated``'s data pin, and the
router may not move it. Attempt 2 therefore also routes again every signal
net, clock nets aside, whose wires on M1 to M3 lie within 0.2 um of a new
cell's signal pin. That added 71 nets (96 in all). Its first try wrote the scratch DEF before
the freed nets' wires were removed, so the router saw those nets as routed;
it was stopped within minutes and the step mended before the try that this
record gives. The router took 385
markers in its first round and 26, 8, 7, 7 and then 4 from its sixth round
on, and was stopped after its tenth round at 4 markers.

The second attempt's routing session was run again alone with ten rounds
and a report after each (4 threads), to read its last markers. It followed
the same course (385, 26, 8, 7, 7 and then 4 markers) and ended with four
minimum-cut markers on one net that the attempt had freed, not on a new
net::

  violation type: Minimum Cut
    srcs: net:net14765
    bbox = (81.1860, 24.8660) - (81.2860, 24.9660) on Layer Pad
  violation type: Minimum Cut
    srcs: net:net14765
    bbox = (91.9860, 25.4260) - (92.0860, 25.5260) on Layer Pad

The markers lie at x = 81 and 92 um, far from the new cells, and
``net14765`` was freed because another of its wires passes near a new pin. Why the router cannot
give it the cuts that the rule asks for beside the held wiring was not
found.

Not reached
===========

The timing of the changed paths (``flow/eco_endpoints.tcl``), the fill, the
final stage, the GDS, the ECO's sign-off run and its own checks were not
reached. ``flow/eco_endpoints.tcl`` was shown to fail once on a bad input:
on run 032's clock-tree database, before hold repair and without
parasitics, it read -10.3 ps of hold at FF on the paths of one clock leaf
and stopped.

The goals of ``signoff/bowhead_pcr_eco1.toml`` bound the rerouted nets at
40. Attempt 2 routes 96 nets, so it would miss that goal even if it
converged.
