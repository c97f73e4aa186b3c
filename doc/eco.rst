.. ==========================================================================
.. eco.rst : functional ECOs on the released database
.. ==========================================================================

=====================
bowhead_pcr ECOs
=====================

1 ECO 1, TRUNCATED flag
=======================

1.1 Change
----------

Bit 0 of the photon word, reserved and zero in release 1.1, becomes
TRUNCATED. It is 1 when the cycle that selected the photon's candidate
discarded at least one other passing pair, that is when the global select's
truncated count of that cycle is not zero, and 0 otherwise. Bits 3:1 stay
reserved and zero. Interval, latency, registers, counters and every other
field are as in release 1.1.

The global select registers the cycle's truncated count beside the
candidate on edge 10. The flag is the OR of its five bits and follows the
candidate through the pipeline of the specification, section 5.1, in the
following registers.

====  ==============================  ===========================================
Edge  Register                        Input
====  ==============================  ===========================================
11    ``product_truncated``           OR of the global select's ``truncated``
12    ``match_truncated``             ``product_truncated``
13    ``result_word[0]``              ``match_truncated``
14    ``hold_word[0]``                ``result_word[0]``, with the hold register's
                                      enable, as every other bit
15    ``photon_data[0]``              ``hold_word[0]`` when a word is sent
====  ==============================  ===========================================

The first three are new. ``hold_word[0]`` and ``photon_data[0]`` exist in
release 1.1, where the accept loop's tie cell holds ``result_word[0]`` at 0.
The change is the patch ``eco/eco1_truncation_flag.patch``, over the RTL,
the reference model, the testbench, the specification (sections 2.3 and
4.4) and the interface (section 1.2). The frozen files stay as they are, so
that ``make`` still rebuilds release 1.1's database. ``make eco1-source``
applies the patch to a copy in ``build/eco1/src``.

1.2 Method
----------

The ECO is a scripted stage on release 1.1's routed database before fill
(``5_2_route.odb``), run by ``make eco1``. Its steps follow.

1. Synthesis. The patched RTL is synthesized with the frozen design's
   settings (the same flow configuration and barred cells). Its netlist is
   the ECO's ``files.synth``, so that the equivalence check proves the final
   database against it. The ECO's own design file,
   ``build/eco1/design.json``, names the patched copy, so that the bench,
   the gate simulations and the check against RTL read the patched RTL.
2. Cones (``flow/eco_cones.py``). Both synthesized netlists are flattened and
   simulated over 4,096 random patterns, in which each register output and
   input port takes the same values in both. A register of the patched
   netlist is new when its name is not in release 1.1's netlist, and
   changed when one of its data inputs computes another function. From the
   data inputs of the new and changed registers, each net is taken from the
   database where release 1.1's netlist has a net of the same values and
   the same register and port leaves, and its gate is copied otherwise.
   Synthesis remaps a changed module as a whole, so matching gates by their
   structure would copy about 3,000 gates of the accept loop and the
   compare units. Gates that are left without loads are then removed.
3. Placement. Each new register is placed at the register of its own
   pipeline stage (its name up to the first underscore) nearest that
   stage's middle, and each copied gate at the centre of the pins that it
   connects to.
4. Scan. Each new register is made as its scan twin, as the flow's scan
   replacement does (``SDFHx1`` for ``DFFHQNx1``), and is stitched directly
   after the nearest register of its clock domain, in a chain that holds no
   other new register. The step fails if the chains then differ by more
   than one register.
5. Clock. Each new register's clock pin joins the leaf net of the nearest
   register of its stage on the same branch (the ungated ``clk`` tree for
   all three).
6. Legalization. New cells are legalized with every cell of release 1.1
   locked, so that no start cell moves.
7. Routing (``flow/eco_held_route.py`` and ``.tcl``). The wires of every
   net whose pins changed are removed, with those of the signal nets whose
   wires on M1 to M3 lie within one M2 pitch (0.036 um) of a new cell's
   signal pin, so that
   the router can reach the new pins. A scratch DEF holds every other
   routed net as a special net with its routed shapes, so that the router
   can neither move nor rip it up. The nets are routed there, and their
   wiring is copied into the patched database. The step fails on any
   router marker.
8. Timing (``flow/eco_endpoints.tcl``). The worst paths through each changed
   net, and into and out of every register on a changed clock leaf, are
   timed at SS, TT and FF in each mode, on parasitics extracted from the
   routed database, and the step fails on hold or setup below 0.
9. Fill, the flow's final stage and the GDS follow as in the frozen flow.

The own checks run on the ECO database too (``make eco1-own-checks``): the
scan shift through every chain, X after reset on the patched netlist, the
clock skew at SS and FF on the routed database, the SLVT share, and the
floorplan rules on the legalized database.

1.3 Targets
-----------

The ECO has its own sign-off configuration, ``signoff/bowhead_pcr_eco1.toml``.
It includes the same locked limits and the settings that it shares with the
frozen design (``signoff/bowhead_pcr.common.toml``), and compares the ECO's
final database with release 1.1's (``[frozen]``). It keeps the ports, pins,
pin order, outline, placement and clock tree, and lists under ``except``
the three new registers, the two cells that the cones leave without loads
(the AO21 ahead of ``hold_word[0]`` and the tie cell of ``result_word[0]``).
The fill, which is placed again after the new cells, is not counted by the
placement item, and an ``except`` entry for it failed the first trial as
matching nothing. The following goals were set from the patch's
synthesized cones before the first ECO run.

==============================  ==============  ===============================================
Figure                          Bound           Reason
==============================  ==============  ===============================================
Start cells moved               0               no start cell may move
Cells added                     20 at most      3 registers and 5 gates, and up to 12 hold
                                                buffers
Cells removed                   6 at most       the AO21 and the tie cell, and up to 4 hold
                                                buffers of the old path
Nets rerouted                   40 at most      cone, clock leaf, scan and scan enable nets,
                                                with hold buffers' nets
==============================  ==============  ===============================================

The cones of the patch (``build/eco1/cones.txt``) are the following. Five
nets of release 1.1 are reused as the OR's inputs (the inverted
``truncated`` bits of the global select), and two as the AO21's (the hold
register's enable and its other term).

==============================  ======================  ===========================================
Cell                            Type                    Input
==============================  ======================  ===========================================
``product_truncated``           SDFHx1, new             OR5 of the global select's ``truncated``
``match_truncated``             SDFHx1, new             inverter on ``product_truncated``'s QN
``result_word[0]``              SDFHx1, new             inverter on ``match_truncated``'s QN
AO21 ahead of ``hold_word[0]``  AO21x1, replaces one    inverter on ``result_word[0]``'s QN, and
                                                        the hold register's enable terms
==============================  ======================  ===========================================

1.4 Testbench and mutants
-------------------------

The patched testbench compares every photon word of every run with the
patched reference model, the sustained workload included, so bit 0 is
checked on each word. Directed cases, which state each word's legs and
flag apart from the model, add the following in the existing runs (the
bench keeps its twelve runs):

- every pair unit as the candidate alone (flag 0) and with each pair unit
  of higher matrix index passing too (flag 1), and one event whose photons
  carry flags 1, 0, 1 and 0 (select run);
- a cycle with two passing pairs whose candidate is refused, for a used
  leg, a claimed cluster or no matching cluster, before an accepted
  single-pair cycle whose flag must be 0 (select run);
- events back to back that end on a flag of 1 or on a refused candidate,
  and a pair beside stale lanes after a reset (select run);
- the first event after each core reset, 0 to 20 edges after the last
  input word of an event that ends on the other flag, with ``axi_rst_n``
  too in every fourth case and in test mode (reset run);
- bits 3:1 zero on every photon word.

Forcing the model's flag to 0, inverting it, or copying it from the
previous word made the directed cases fail, as did the same faults on the
port. A flag that leaks from a refused candidate inside the design cannot
be imitated at the port, so no failing run of that case was seen.

The default mutant draw on the patched sources leaves the same three
control survivors as release 1.1 (109, 110 and 111), and none of its
mutants lies in the flag's logic. Three further draws (``--seed 2``, ``3``
and ``4``) put one mutant on ``product_truncated`` (caught by the workload
run) and left 14 survivors in the frozen design's logic. The patched bench
adds directed cases for them (register writes one address bit away from
each register, byte strobes on every register, per-pair-unit cut and
window cases, 0 to 16 stored clusters in both cluster halves, and track
slots held far ahead of the event being read), which catch 9 of them. The
other five are judged unobservable at the ports, as the following table
gives.

======================================  ==================================================
Survivor                                Reason
======================================  ==================================================
``word_sent_step`` without its reset    only PHOTON_COUNT reads it, which every reset
                                        clears, and a legal reset lasts 4 edges
``product_cycle_valid`` and             one spurious valid after reset with first, last and
``match_cycle_valid`` reset to 1        candidate valid all 0, which no output uses
A pair unit's clock gate enable stuck   the gated registers reach the ports only through
on                                      the select, which loads them only when the unit
                                        passes, an edge where the gate is open anyway
``pos_fail && pos_same_cluster``        the drop term is redundant except under event
term lost                               number aliasing, where OVERRUN makes the outputs
                                        undefined
======================================  ==================================================

One bench rule changes with these cases. The bench flags as ambiguous any
event whose drop depends on whether a dropped event keeps its slot until
its empty cycle. The specification's section 6.3 says that a dropped event
holds nothing, and two directed events that rely on it are exempt from
that rule.

1.5 Status
----------

Run 033 is the ECO's first trial on release 1.1's routed database (run
032's). It made the edits of section 1.3's table as planned, with three
chains of 1,117 flops and five of 1,116. The held routing needed three
attempts: the changed nets alone left a short between a new net and a held
wire over a new register's data pin, freeing every signal wire within
0.2 um of a new pin (71 nets) left minimum-cut markers on a long freed net
far from the new cells, and freeing the wires within one M2 pitch (26
nets, 51 routed in all) ended without a marker. The changed paths then met
hold and setup at every corner of both modes (+8.6 ps of hold at FF at
worst), and the fill, the final stage and the GDS followed.

The ECO's sign-off trial passed equivalence with the patched synthesis, the
check against the patched RTL, the patched bench, slack at every corner of
both modes (setup +17.9 ps at SS, hold +5.9 ps at FF), clocks, LVS and the
kit deck, and the own checks all passed. It failed on routing (10 corner
spacing violations between freed and held wires beside the copied AO21,
which the scratch session's router did not report, and one freed net with a
wire on M8) and on the goal of 40 rerouted nets (51). Its frozen check
failed only on an ``except`` entry for fill that matched no change, and
passed once the entry was removed. Release 1.2 waits for the routing to be
mended.
