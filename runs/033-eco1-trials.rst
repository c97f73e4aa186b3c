.. ==========================================================================
.. 033-eco1-trials.rst : first trials of ECO 1 on release 1.1's database
.. ==========================================================================

========================================================
Run 033: first trials of ECO 1 on release 1.1's database
========================================================

Run 033 is ``make eco1 NUM_CORES=8``, with the stage of commit 087a59e for
its first attempt, of commit 37a5dc1 for its second and of commit 248365d
for its third, on copies of run 032's synthesized netlist,
router database before fill (``5_2_route.odb``) and final database. It is
the first run of ECO 1's stage (``doc/eco.rst``) on a real routed database.
The held routing of the changed nets left markers in the first two
attempts and none in the third, which went on to the GDS.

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

The third attempt keeps the second's rule with a reach of one M2 pitch
(0.036 um) in place of 0.2 um, and exact wire widths, so that only wires
at the new pins are freed. It freed 26 nets (51 in all, ``net15272`` of the
first attempt among them and ``net14765`` of the second not). The router
took 189 markers in its first round, 14 in its second and none in its
third, in 5 minutes on 8 threads, and the wiring of the 51 nets was copied
into the database.

Timing, fill and GDS
====================

The timing step (``flow/eco_endpoints.tcl``) read the worst paths through
the 51 nets on parasitics extracted from the routed ECO and passed in both
modes. The following table gives the worst of them at each corner.

=============  ==========================  ==========================
Corner         Hold (ps)                   Setup (ps)
=============  ==========================  ==========================
SS             +26.1, clock leaf 90        +49.4, a scan enable leaf
TT             +14.1, clock leaf 90        +180.7, a scan enable leaf
FF             +8.6, clock leaf 90         +251.6, a scan enable leaf
=============  ==========================  ==========================

The worst hold is on the registers of ``clknet_leaf_90``, the leaf that
``product_truncated`` joined, and is the same in shift mode, where 16 of
the 51 nets carry no timed path. The fill step kept 244,216 of release
1.1's fill cells with their names and places and left out the 52 that the
eight new cells cover, and the final stage and the GDS followed. The whole
stage, synthesis aside, took 22 minutes.

Sign-off trial
==============

``signoff run signoff/bowhead_pcr_eco1.toml -j 8`` on the ECO's database,
without ``--record``, took 22 minutes and ended in SIGNOFF FAIL with 26
checks passing::

  SIGNOFF FAIL bowhead_pcr_eco1 (not signed off): 26 passed; failed: frozen, routing, goals, record; not applicable: antenna, rebuilt, levels, faults

Equivalence with the patched synthesis, the check against the patched RTL,
the patched bench and its gate simulations, coverage, mutants (109, 110 and
111 survive, as in release 1.1), slack in both modes at every corner
(setup +17.9 ps at SS, hold +5.9 ps at FF), clocks, LVS and the kit deck
passed. The failures are these.

- ``frozen`` failed on its ``except`` list alone, whose ``FILLER*`` entry
  matched no change, since the placement item does not count fill. With that
  entry removed and the three registers named exactly, ``--only frozen,goals``
  passed all seven frozen items (no change to ports, pins, pin order,
  outline, placement or clock tree beyond the two removed cells and the
  three added registers that ``except`` names).
- ``routing`` found 10 corner spacing violations on M2 and M3 between freed
  and held wires beside the copied AO21 near (301.3, 30.0) um, which the
  scratch session's router did not report against the held special wires,
  and one freed net (``u_accept_loop/claim_cot[8]``) with a wire on M8, above
  the M7 limit.
- ``goals`` passed on cells added (8 of at most 20), cells removed (2 of at
  most 6) and cells moved (0), and failed on nets rerouted (51 against at
  most 40).
- ``record`` has no row for the ECO configuration, since the trial ran
  without ``--record``.

The own checks on the ECO database passed: the scan shift through 8 chains
of 8,931 flops (three of 1,117), X after reset on the patched netlist, the
core clock skew (65.1 ps at SS, 52.7 ps at FF), the SLVT share (2.61%) and
the floorplan rules on the legalized database. The floorplan check first
stopped because the trial's build lacked the frozen floorplan database,
and passed once it was copied in.

Not checked
===========

``flow/eco_endpoints.tcl`` was shown to fail once on a bad input:
on run 032's clock-tree database, before hold repair and without
parasitics, it read -10.3 ps of hold at FF on the paths of one clock leaf
and stopped.

The router's corner spacing against held special wires and its top layer
in the scratch session are the next causes to mend, with the rerouted nets
brought under the goal's 40.
