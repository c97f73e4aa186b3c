.. ==========================================================================
.. 034-eco1-handshakes.rst : ECO 1 with the register-port handshake mend
.. ==========================================================================

===============================================================
Run 034: ECO 1 with the register-port handshake mend
===============================================================

Run 034 rebuilds release 1.1's database with ``make gds NUM_CORES=12`` in
the working copy of commit bd97720, whose frozen flow is release 1.1's and
did not change during the run, and lays out ECO 1 on it with the
register-port handshake mend of commit 46245e2 (``make eco1
NUM_CORES=8``, with the held routing of this record's commit). The patch now qualifies the write handshake by AWVALID and
WVALID and the read handshake by ARVALID, besides the TRUNCATED flag of run
033. The ECO's sign-off run and its own checks follow on the ECO's
database.

Rebuild of release 1.1
======================

Synthesis, floorplan, placement and the clock tree gave databases whose
content hashes equal run 032's, up to ``4_1_cts`` (fe3585ab6554e8feaab5).
The repair at global routing made the same edits (one leaf split, 64 hold
buffers), and detailed routing left 21,491, 3,005, 1,964, 82, 3, 3 and 0
markers in its seven rounds, as run 032 did, in 4,622 s. The content hashes
from global routing on (``5_1_grt`` 31a565a5016cabf05b32, ``5_2_route``
7e2026c44057e9e9901f, ``5_3_fillcell`` af3906172a02bff31fa4) differ from
those in run 032's record, so the databases are not equal byte for byte.
``signoff run signoff/bowhead_pcr.toml -j 4`` on the rebuilt database ended
in the following verdict, with the lock and the record against
``runs/signoff.csv`` among the passing checks, and the same figures as run
032 (setup +17.8 ps at SS, hold +5.9 ps at FF, 8,677.6 um2, 41.3 mW)::

  SIGNOFF PASS bowhead_pcr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Cones
=====

The patched RTL synthesized to the netlist of content hash
83f278c45a3fb3cc4c1e (1_synth), twice, once before and once after the
patch's documents changed. ``flow/eco_cones.py`` gave the following.

::

  renamed  u_register_file/s_axi_arready$_SDFFE_PP0P_ as u_register_file/s_axi_arready$_SDFF_PP0_
  new registers                     3
  mended registers                  350
    AND of state u_core_status/phase_sample$_DFF_P_ port s_axi_awvalid port s_axi_wvalid: 225 registers, 1 pins moved
    AND of state u_register_file/s_axi_arready$_SDFF_PP0_ port s_axi_arvalid: 35 registers, 43 pins moved
    AND of state u_register_file/s_axi_wready$_SDFFE_PP0P_ port s_axi_awvalid port s_axi_wvalid: 90 registers, 8 pins moved
  changed registers with copied cones 5
  gates added                       24
  frozen nets reused                24

The patched synthesis merged ``s_axi_awready`` into ``s_axi_wready``. The
script pairs them by the ``s_axi_awready`` pin, checks that their inputs
are equal in release 1.1's netlist, and gives both the new input. The 225
registers of the first term are the seven counters and OVERRUN, whose
clear is mended at the core's phase compare, where one pin moves. The
configuration registers, BVALID and BRESP[1] take the write term, and
RVALID, RRESP and RDATA the read term, except RRESP[0], RDATA[2] and
RDATA[13], whose cones share a gate with the read address capture and are
mended after the rule that a register with a copied cone no longer counts.
``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``, ``bresp[0]`` and
``hold_word[0]`` get copied cones (18 gates), which reuse the handshake
gates where they compute the same term.

After the run, the script takes the term that mends the most registers
where several pass (sign-off section below), and gives two terms: the
write term mends 315 registers with 9 moved pins, the counters' clear
among them, and the read term 35 registers with 43 pins, with 22 gates in
all. This form was not laid out.

Three earlier forms of the script were refused on this pair of netlists:

- With 4,096 patterns of one bias, the write decode of each configuration
  register never fired, and the 90 configuration registers looked
  unchanged. The patterns are now 16 segments of 4,096 with a bias for
  each leaf in each segment but the first, and a changed set of leaves
  also marks a register as changed.
- Matching registers by full name lost ``s_axi_arready``, whose inferred
  cell changed, and ``s_axi_awready``, which the patched synthesis merged.
  Every function after them then differed, and 72 registers looked changed.
- Before the rule above, pins shared with a copied cone were kept, and 86
  gates were copied.

With the reach check removed, so that every pin on a mended register's
output moves, the script stops, as it should::

  eco_cones: a mend changes u_register_file/read_address[0]$_DFFE_PN_

Trial on the clock-tree database
================================

Before the routed database was there, the edits were made on a copy of the
rebuilt clock-tree database (``4_cts.odb``) and on the globally routed one
(``5_1_grt.odb``), and the changed paths were timed on placement
parasitics. The first trial's sweep crashed on a net that several moved
pins had left (double free), and the sweep now goes by net name. On the
globally routed database the edits added 30 cells (3 registers, 24 gates
and the three hold cells below) and removed 17, and changed 81 nets. The
[frozen] except list and the goals come from this trial.

The qualified CONTROL clear brings AWVALID and WVALID to the 225 core
registers. With the pins' budget of 850 ps, the path missed by 568.4 ps at
SS against the next ``clk`` edge::

  Startpoint: s_axi_wvalid (input port clocked by axi_clk)
  Endpoint: u_core_status/photon_count[17]$_SDFF_PP0_
   850.0 1349.2 v input external delay
  ...
       -568.4   slack (VIOLATED)

The core applies the clear only on the ``clk`` edge that is also an
``axi_clk`` edge, so the patched ``func.sdc`` gives these paths one
``axi_clk`` period. With it the path met with +229.0 ps at SS. With the
phase compare removed from ``core_status``, the bench's ``registers`` run
fails (``read 110: expected 000000c7, seen 0000003d``), so the bench
depends on the clear being held low on the edge between.

The new gates behind ``s_axi_arvalid`` missed hold at FF by up to 10.4 ps
(to ``s_axi_rvalid``, ``s_axi_arready`` and ``rresp[1]``), and those behind
``s_axi_awvalid`` and ``s_axi_wvalid`` had +0.5 ps. One HB4xp67 behind each
pin gave +27.5 ps at worst, and two gave +58.1 ps, so the stage puts one
behind each pin.

Layout of the ECO
=================

The edits on the routed database were those of the trial: 3 registers, 24
gates and 3 hold cells added, 17 cells removed, 52 pins moved and no pin
swapped by the repair, chains of 1,116 and 1,117 flops (chains 4, 5 and 6
took the new registers as in run 033), and 81 changed nets. The held
routing freed 113 held nets within one M2 pitch of a new pin, 192 nets in
all with the changed ones. The scratch router ended each round without a marker (667, 66, 45, 2,
2 and 0 markers in the first round's iterations).

The router's checker on the spliced database is new in this run, and it
needed three tries of its own. Its first form took each rerouted wire's box
through a call that returns no box in Tcl, and the second checked the
whole die at once and was stopped by the kernel at 40 GB. It now checks the
die in eight strips, about 30 s and 10 GB each on 8 threads. On release
1.1's routed database, which sign-off passed with no router marker, the
bare checker reports 665 markers (135 end-of-line keep-outs, corner and
metal spacing on single nets, many at the 3.99 um edges of its tiles), so
a marker counts only where that database has none of that rule at that
place. After the first round it counted 53, 49 of them corner spacing on
M3 between a rerouted wire and a held one, as in run 033.

Three ways of giving the markers to the next round were tried.

=====================================================  ==================  ===========================
Next round                                             Markers by round    Result
=====================================================  ==================  ===========================
The marker's held nets routed again                    53, 40, 43          the freed nets met their
                                                                           own held neighbours
Every marker a routing blockage                        53, stopped         8 scratch markers on M2
                                                                           blockages beside pins
Blockages above M2, held nets freed on M2, markers     53, 20, 9, 8        8 left after four rounds
with two sources from the third round
=====================================================  ==================  ===========================

The third way is the stage's, as this record's commit holds it. Its third and fourth
rounds also set aside 8 markers that name a single rerouted net, at the
checker's tile edges or on wires that the scratch router saw whole. The
last round routed 208 nets, the first round's 192 and 16 held nets freed on
M2. Its 8 counted markers are corner spacing
between rerouted and held wires in the register file and lane group 0, 7
on M3 and 1 on M2, such as::

  Corner Spacing at (8.6940, 24.2380) - (8.7120, 24.2410) on Layer M3: net:u_register_file/_0094_ net:s_axi_awvalid
  Corner Spacing at (6.4720, 45.1800) - (6.4750, 45.1980) on Layer M2: net:u_register_file/net13721 net:u_register_file/_0502_

The stage leaves them to sign-off's routing check, which judges with its
own filter.

Timing of the changed paths
===========================

``flow/eco_endpoints.tcl`` timed the paths through the 208 rerouted nets
with the patched constraints. In functional mode they met at every corner,
with hold +8.6 ps at FF at worst (the clock leaf of ``product_truncated``,
as in run 033) and setup +47.6 ps at SS. In shift mode two pairs missed::

  axi_reset                      data   fast    -0.1    6649.0
  eco1_net_20                    data   fast    -0.1    6762.7

This is the path from ``axi_rst_n`` through the test-mode bypass of its
synchronizer and the copied AOI211 to ``s_axi_bresp[0]``. The step stopped
the make there. The fill, the final stage and the GDS were then run with
``make eco1 NUM_CORES=8 -o build/eco1/endpoints.ok``, so that sign-off
could judge the whole database; the fill kept 244,136 of release 1.1's
fill cells and left out 132 under the new cells.



Sign-off
========

``signoff run signoff/bowhead_pcr_eco1.toml -j 8 --record`` ended in the
following verdict, and wrote the ECO's figures to ``runs/signoff.csv``::

  SIGNOFF FAIL bowhead_pcr_eco1 (not signed off): 22 passed; failed: equiv, rtl, routing, drc, slack, electrical, goals; not applicable: antenna, rebuilt, levels, faults, record

The [frozen] table passed its seven items with the except list above, and
the goals of cells added (30), removed (17) and moved (0) were met. The
misses follow.

- equiv: the 225 counter and OVERRUN registers differ from the patched
  synthesis. Their clear was mended with ``phase_sample``, which reaches the
  clear through the phase compare (an XNOR with ``axi_phase``), so its AND
  with AWVALID and WVALID gives a clear when the valids are low and the
  phases are equal. The random patterns never set the CONTROL decode, the
  strobe, the data bit and both phases at once with the valids low. Both
  ``phase_sample`` and ``s_axi_wready`` passed on the patterns;
  ``s_axi_wready`` mends 315 registers and ``phase_sample`` 225, and
  ``flow/eco_cones.py`` now takes the term that mends the most registers.
- rtl: 326 points differ from the patched RTL, the counters above and the
  registers whose cones now read ``s_axi_wready`` where the RTL reads
  ``s_axi_awready`` (the configuration registers, RDATA and BVALID among
  them). The two registers are equal from reset on, and the check compares
  from any start state, so the mends and copied cones must read the
  register that the RTL reads. This is not mended yet.
- routing and drc: 7 corner spacings between rerouted and held wires
  (routing) and 5 corner-to-corner spacings on M3 at the same places (kit
  deck), as the stage's checker left them after four rounds.
- slack: hold -0.4 ps at FF in shift mode on the path above.
- electrical: 42 pins over the 320 ps slew limit at SS, up to 376 ps, all
  behind the read term's NAND2x1, which drove 41 moved pins that the
  release's buffer tree had shared out. The mend gates are now AND2x6,
  AND3x4, NAND2x2 and NAND3x2 and their kind; with them, the NAND2x2 of the
  read term gave 186 ps on placement parasitics in a new trial on the
  globally routed database.
- goals: 218 nets rerouted against 210.

The own checks passed on the ECO's database::

  scan_shift: PASS, 8 chains, 8931 scan flops
  x_after_reset: PASS, control outputs known from 2.50 ns (core) and 4.50 ns (AXI) to 40.25 ns, 41 cycles
  clock_skew: PASS, slow skew 65.6 ps with banks, 65.6 ps without, limit 80 ps
  clock_skew: PASS, fast skew 53.1 ps with banks, 53.1 ps without, limit 80 ps
  vt_share: PASS, SLVT share 2.61%, limit 28.0%
  check_floorplan: all items met


Not checked
===========

The fixes to the cones (the term that mends the most registers, the
stronger mend gates) ran on the netlists and on the globally routed
database only, and were not laid out. The register that a mend or copied
cone reads is not yet chosen to match the RTL, the shift-mode hold path is
not mended, and the held routing does not reach zero markers. No hand-off
views were built from the ECO's database (``make eco1-views`` was not
run), and ``signoff run --release`` was not run on the ECO's
configuration. The checker's rule that sets aside markers with one source
was added before the third round and is not shown failing on a bad input.

