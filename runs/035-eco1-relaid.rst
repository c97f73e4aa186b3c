.. ==========================================================================
.. 035-eco1-relaid.rst : ECO 1 laid out again with the mended cones
.. ==========================================================================

=====================================================
Run 035: ECO 1 laid out again with the mended cones
=====================================================

Run 035 lays out ECO 1 again on run 034's rebuild of release 1.1's routed
database, with the stage scripts of commit 1c19a6b (``make eco1
NUM_CORES=8``). It mends the four layout misses of run 034 and the two
equivalence misses, whose cause was in the cones. The bench cases of
commit 1f7d5bb were added to the patch after the layout, which they do not
change, and the ECO's sign-off run reads them.

Cones
=====

The patched synthesis merged ``s_axi_awready`` into ``s_axi_wready``. The
two registers are equal from reset, and release 1.1's logic reads only
``s_axi_awready``, apart from the hold term in ``s_axi_wready``'s own next
state. In run 034 the mend gates and copied cones read whichever twin
sorted first, and the check against the RTL, which compares from any
state, found 326 points that differ. The script now finds the twin that
other registers read and takes every new or moved pin from it.
``s_axi_wready`` is mended in place with the write term on its reads of
``s_axi_awready`` and keeps its own hold term, so only four registers keep
copied cones (``s_axi_awready``, ``s_axi_arready``, ``bresp[0]`` and
``hold_word[0]``).

::

  mended registers                  351
    AND of state u_register_file/s_axi_arready$_SDFF_PP0_ port s_axi_arvalid: 35 registers, 43 pins moved
    AND of state u_register_file/s_axi_wready$_SDFFE_PP0P_ port s_axi_awvalid port s_axi_wvalid: 316 registers, 8 pins moved
  changed registers with copied cones 4
  gates added                       23
  nets read through a hold cell     2
    db:inst:u_axi_reset_sync/_4_:Y
    db:inst:u_register_file/_1237_:Y

The write term now also mends the counters' clear, in place of run 034's
``phase_sample``. A first layout of these cones, with the script as it
stood before the De Morgan form below, took the term from the
buffered and inverted ``s_axi_awready`` (``u_register_file/_1115_``) through
a NAND3x2, and the ECO's timing step stopped on the counters' clear::

  eco1_net_3                                                   data   slow          67.1     -49.4

  u_register_file/s_axi_awready$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)   83.1  574.7
  u_register_file/fanout16959/Y (BUFx2_ASAP7_75t_L)                  54.6  629.3
  u_register_file/_1115_/Y (INVx1_ASAP7_75t_L)                       83.4  712.7
  eco1_cell_3/Y (NAND3x2_ASAP7_75t_L)                                39.6  752.3
  ...
  u_core_status/track_overflow_count[20]$_SDFF_PP0_/D                    1382.7

Release 1.1 meets this path in one ``clk`` period without an exception, so
the term gate now reads the register's QN pin in De Morgan form (OR3x4 of
QN and the inverted valids for the NAND term), and the read term likewise
(OR2x6 and NOR2x2). Both forms passed the equivalence and RTL checks of a
scratch sign-off configuration on the legalized database before routing.

The hold miss of run 034 in shift mode came from the copied AOI211 of
``bresp[0]`` reading the AXI reset's test-mode bypass, two gates behind
``axi_rst_n``. The script lists every net that an input port reaches
through two gates or fewer, and the stage reads each such net through an
HB4xp67, as it reads the three valids.

Edits
=====

The edits added 31 cells (3 registers, 23 gates, 5 hold cells), removed 12,
moved 51 pins and changed 80 nets. The chains are 1,116 and 1,117 flops
long, as in run 034. The [frozen] except list (the three registers and the
12 removed cells) and the goals (31 cells added, 12 removed, 0 moved, 187
rerouted nets) were derived from these edits and from the held routing's
first list before the routing rounds ran.

Held routing
============

Run 034 routed every changed net again in each round, and each round left
new corner spacings elsewhere (53, 20, 9 and 8). A round after the first
now starts from the last round's database and routes again only the nets
that the checker's markers name, with the marker's box as a blockage above
M2. The table gives both layouts of this run.

=============================  ===================  =====================  ==============
Layout                         Markers by round     Nets routed in total   Result
=============================  ===================  =====================  ==============
Term behind ``_1115_``         22, 9, 3, 0          164                    setup -49.4 ps
Term on the register's pin     22, 10, 6, 1, 0      165                    met
=============================  ===================  =====================  ==============

The first round routed 155 nets (80 changed nets and 75 held nets with
wires beside the new cells' pins), and the later rounds 21, 11, 6 and 2.
The markers left aside as single-source ones were 11 end-of-line and
spacing markers on two rerouted nets (``net16373`` on M4 and ``net23669``
on M3), and a scratch sign-off configuration passed its routing check on
the spliced database before fill.

Timing of the changed paths
===========================

``flow/eco_endpoints.tcl`` timed the paths through the 165 rerouted nets at
SS, TT and FF in both modes, and every pair met::

  func   hold +8.6 ps at FF (clock leaf of product_truncated)   setup +48.9 ps at SS
  shift  hold +8.6 ps at FF, axi_reset +10.1 ps at FF

The write term's path to the counters' clear met with +52.0 ps at SS.

Sign-off
========

The first sign-off run on this database passed every item of every check
and failed only on the seven rows that run 034 had left in
``signoff/pending`` ("nothing fails under the pending row ... remove the
row"). With the rows removed, ``signoff run signoff/bowhead_pcr_eco1.toml
-j 8 --record`` ended as follows, and wrote the ECO's figures to
``runs/signoff.csv``::

  SIGNOFF PASS bowhead_pcr_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The table gives the checks that run 034 failed.

=============  ========================================  ==========================================
Check          Run 034                                   Run 035
=============  ========================================  ==========================================
equiv          225 registers differ                      pass
rtl            326 points differ                         pass
routing        7 corner spacings                         0 violations, 0 shorts, 0 opens
drc            5 M3.S.6                                  pass, 258 rules
slack          hold -0.4 ps at FF in shift mode          hold +5.9 ps at FF, setup +18.0 ps at SS
electrical     42 pins up to 376 ps of slew at SS        0 pins over, worst 316.3 ps at SS
goals          218 nets rerouted (210 at most)           165 (187 at most), 31 cells added, 12
                                                         removed, 0 moved
=============  ========================================  ==========================================

The worst hold and setup paths are release 1.1's own (``snapshot_dcot_max``
into lane group 1, and ``match_cycle_first`` into ``result_word[46]``), and
the [frozen] table passed its seven items. The own checks passed on the
ECO's database::

  scan_shift: PASS, 8 chains, 8931 scan flops
  x_after_reset: PASS, control outputs known from 2.50 ns (core) and 4.50 ns (AXI) to 40.25 ns, 41 cycles
  clock_skew: PASS, slow skew 65.1 ps with banks, 65.1 ps without, limit 80 ps
  clock_skew: PASS, fast skew 52.7 ps with banks, 52.7 ps without, limit 80 ps
  vt_share: PASS, SLVT share 2.61%, limit 28.0%
  check_floorplan: all items met

``make eco1-views NUM_CORES=4`` wrote the hand-off views from the ECO's
database with the patched constraints, one corner a session. Their port
timing equalled the routed database's within 5 ps at SS, TT and FF, and
the fast view was refused at the slow corner (654 differences), as it must
be. ``make eco1-image`` drew ``doc/images/bowhead_pcr_eco1.png``.

Repeat on a clean clone
=======================

The ECO stage was repeated on a clean clone of commit 04c1ae1 with ``make
eco1 NUM_CORES=8``, reading the same rebuild of release 1.1 (its sources
dated before that build, so that make did not rebuild it). The edits, the
legalized database, the five routing rounds (22, 10, 6, 1 and 0 markers),
the routed database and ``6_final.odb`` were equal byte for byte to this
run's; the GDS differs only in its header. ``signoff run
signoff/bowhead_pcr_eco1.toml -j 8`` in the clone, without ``--record``,
ended as follows, with the record check comparing its figures with
``runs/signoff.csv``::

  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS bowhead_pcr_eco1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The lock is not applicable in the clone, which lies outside the project's
folder.

Not checked
===========

The release run of ECO 1 (``make signoff`` on a clean clone, then
``signoff run --release``) was not made. The repeat above reused the
working copy's rebuild of release 1.1 instead of building it again. The ECO's source copy was made again after the layout to take the
bench cases of commit 1f7d5bb, with RTL, constraints and model unchanged
(compared file by file), and the stage's outputs were then dated after it
so that make takes them as current. Two new guards were seen failing on a
bad input: with release 1.1's netlist edited so that a register-file gate
reads ``s_axi_wready``, ``flow/eco_cones.py`` stops with "logic reads more
than one of the twins", and ``scripts/save_eco_boxes.py`` stops on a net
list that names a net without wires. The checker's stop on markers that
name no net to route again was not seen failing. The rules of the router's checker
that set markers aside (one source, or no rerouted net or new cell) are
not shown failing on a bad input, and the checker's single-source markers
on ``net16373`` and ``net23669`` were judged by sign-off's routing check
only.
