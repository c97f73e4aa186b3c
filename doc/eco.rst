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
   net whose pins changed are removed. A scratch DEF holds every other
   routed net as a special net with its routed shapes, so that the router
   can neither move nor rip it up. The changed nets are routed there, and
   their wiring is copied into the patched database. The step fails on any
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
(the AO21 ahead of ``hold_word[0]`` and the tie cell of ``result_word[0]``)
and the fill, which is placed again after the new cells. The following
goals were set from the patch's synthesized cones before the first ECO run.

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
