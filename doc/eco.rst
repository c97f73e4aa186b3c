.. ==========================================================================
.. eco.rst : functional ECOs on the released database
.. ==========================================================================

=====================
bowhead_pcr ECOs
=====================

1 ECO 1, TRUNCATED flag and register-port handshakes
====================================================

1.1 Change
----------

ECO 1 makes two changes on release 1.1's routed database.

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

The register port takes a write on an edge where AWREADY, WREADY, AWVALID
and WVALID are all high, and a read on an edge where ARREADY and ARVALID
are both high, as AXI4 defines a transfer. The configuration registers, the
CONTROL clear, BVALID, BRESP, RVALID, RRESP and RDATA follow from these two
handshakes. In release 1.1 they followed from AWREADY and ARREADY alone. A
master drives its valids low while ``axi_rst_n`` is low, and the slave's
readies stay high until the reset takes effect, so a write or read whose
ready cycle ends on an edge that samples ``axi_rst_n`` low has no effect and
no response.

The CONTROL clear then waits for AWVALID and WVALID on its handshake edge,
and both pins reach every counter and OVERRUN in the ``clk`` domain. The
core applies a clear only on the ``clk`` edge that is also an ``axi_clk``
edge, and its phase compare holds the clear low on the ``clk`` edge between,
so the paths from the two pins to the ``clk`` domain get one ``axi_clk``
period (``set_multicycle_path -setup 2 -end``, with the hold check kept at
the launch edge). Without it they miss by 568 ps at SS, since the pins'
budget of 850 ps leaves 93 ps of the ``clk`` period. The hand-off SDC of the
ECO carries the exception, and a top level must keep it.

The changes are the patch ``eco/eco1.patch``, over the RTL, the reference
model, the testbench, the functional constraints, the specification
(sections 2.3 and 4.4) and the interface (section 1.2). The frozen files stay
as they are, so that ``make`` still rebuilds release 1.1's database. ``make
eco1-source`` applies the patch to a copy in ``build/eco1/src``.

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
   simulated over 65,536 random patterns, in which each register output and
   input port takes the same values in both. The patterns come in 16
   segments, and each leaf takes a bias of its own in each segment but the
   first, so that wide decodes are exercised too: with 4,096 patterns of
   one bias, the write decode of each configuration register never fired
   and those registers looked unchanged. Registers are matched by their RTL
   name, since the suffix of the cell that synthesis inferred can change
   (``s_axi_arready`` became an enabled register). Synthesis of the patched
   RTL merges ``s_axi_awready`` into ``s_axi_wready``, which are equal in
   both designs. A register of release 1.1 that the patched netlist no
   longer holds is found by the output pin that it drives, takes its twin's
   state once their inputs are shown equal in release 1.1's netlist, and
   gets its twin's new input, so that both stay in the database and stay
   equal. The twins are equal only from reset, so every new or moved pin
   reads the twin that release 1.1's logic reads, as the RTL does
   (``s_axi_awready``; ``s_axi_wready`` drives only its port and its own
   next state). A register is changed when one of its data inputs computes
   another function or reads other leaves.

   A changed register is mended in place when its new cone is its old one
   with one register's output replaced by an AND or OR of that output and
   the new leaves. A register whose cone gains no leaf can take a term
   found for another register, on its reads of that register alone
   (``s_axi_wready`` takes the write term and keeps its own hold term).
   Where several terms pass on the patterns, the one that mends the most
   registers is taken. A gate of the strongest drive of its kind then
   builds the new term, and each pin of the old cone on that register's
   output moves to the gate, where every register and output after that
   pin is mended by the same term or gets a copied cone. Where the term
   needs the register's state and the register drives only its inverse
   (QN), the gate reads that pin directly, with AND and OR swapped and the
   other literals inverted, so that the buffers and inverter behind the
   pin add no delay to the term. The mended netlist must then equal the patched one at every
   register and output, or the step fails. For any other changed or
   new register, each net of its cone is taken from the database where the
   mended netlist has a net of the same values and the same register and
   port leaves, and its gate is copied otherwise. Gates that are left
   without loads are then removed.
3. Placement. Each new register is placed at the register of its own
   pipeline stage (its name up to the first underscore) nearest that
   stage's middle, and each new gate at the centre of the pins that it
   connects to. A new gate reads an input pin through an HB4xp67 for
   hold, one for each such pin, and likewise a net that an input pin
   reaches through two gates or fewer (the AXI reset's test-mode bypass).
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
   signal pin, so that the router can reach the new pins. A scratch DEF
   holds every other routed net as a special net with its routed shapes, so
   that the router can neither move nor rip it up. The nets are routed
   there on M2 to M7, as in the flow, and their wiring is copied into the
   patched database. The scratch router does not see corner spacing to the
   held special wires, so the router's checker then reads the patched
   database in eight strips (``flow/eco_route_check.tcl``). A marker counts
   where release 1.1's database has no marker of that rule at that place,
   and it names a rerouted net or a new cell and a second source. The next
   round starts from the last round's database and routes again only the
   rerouted nets that the counted markers name, with each marker above M2
   as a routing blockage of its box, 0.02 um wider on each side. A marker
   on M2, where the pins are reached, frees its held nets too. There are
   up to six rounds, and the step fails on a marker in the scratch session.
   The markers that the last round leaves are sign-off's routing check to
   judge, since the bare checker also reports markers that sign-off leaves
   out (665 on release 1.1's database).
8. Timing (``flow/eco_endpoints.tcl``). The worst paths through each changed
   net, and into and out of every register on a changed clock leaf, are
   timed at SS, TT and FF in each mode with the patched constraints, on
   parasitics extracted from the routed database, and the step fails on
   hold or setup below 0.
9. Fill, the flow's final stage and the GDS follow as in the frozen flow.

The own checks run on the ECO database too (``make eco1-own-checks``): the
scan shift through every chain, X after reset on the patched netlist, the
clock skew at SS and FF on the routed database, the SLVT share, and the
floorplan rules on the legalized database.

1.3 Targets
-----------

The ECO has its own sign-off configuration, ``signoff/bowhead_pcr_eco1.toml``.
It includes the same locked limits and the settings that it shares with the
frozen design (``signoff/bowhead_pcr.common.toml``), reads the patched
constraints in both modes, and compares the ECO's final database with
release 1.1's (``[frozen]``). It keeps the ports, pins, pin order, outline,
placement and clock tree, and lists under ``except`` the three new
registers and the 12 cells that the cones leave without loads: the AO21
ahead of ``hold_word[0]``, the tie cell of ``result_word[0]``, and the old
next-state gates of ``s_axi_awready``, ``s_axi_arready`` and ``bresp[0]``
with the repair and hold buffers on them. The fill, which is placed again
after the new cells, is not counted by the placement item. The following
goals were set from the edits and from the held routing's first list of
nets, before its later rounds and before sign-off.

==============================  ==============  ===============================================
Figure                          Bound           Reason
==============================  ==============  ===============================================
Start cells moved               0               no start cell may move
Cells added                     31 at most      3 registers, 23 gates and 5 hold cells
Cells removed                   12 at most      the cells that the cones leave without loads
Nets rerouted                   187 at most     the first round's 155 nets (80 whose pins
                                                change, 75 held nets beside the new pins),
                                                one net for each removed cell, and 20 for
                                                the checker's rounds
==============================  ==============  ===============================================

The following table gives the edits that the cones call for
(``build/eco1/cones.txt``).

================================  ========================  ==========================================
Cells                             Type                      Input
================================  ========================  ==========================================
``product_truncated``             SDFHx1, new               OR5 of the global select's ``truncated``
``match_truncated``               SDFHx1, new               inverter on ``product_truncated``'s QN
``result_word[0]``                SDFHx1, new               inverter on ``match_truncated``'s QN
AO21 ahead of ``hold_word[0]``    AO21x1, replaces one      inverter on ``result_word[0]``'s QN, and
                                                            the hold register's enable terms
Write term                        OR3x4, two INVx1          QN of ``s_axi_awready`` and the inverted
                                                            AWVALID and WVALID; 8 pins move to it
                                                            (316 registers, the counters' clear and
                                                            OVERRUN among them)
Read term                         OR2x6, NOR2x2, INVx1      QN of ``s_axi_arready`` and the inverted
                                                            ARVALID; 43 pins move to them (35
                                                            registers)
Handshake next states             12 gates, replace 5       copied cones of ``s_axi_awready``,
                                  gates and 5 buffers       ``s_axi_arready`` and ``bresp[0]``
Hold cells                        HB4xp67                   one behind each of AWVALID, WVALID and
                                                            ARVALID and behind the AXI reset's two
                                                            nets that the new gates read
================================  ========================  ==========================================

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
- bits 3:1 zero on every photon word;
- a write of MATCH_PHI and a read of EVENT_COUNT whose valids are first
  sampled on the ``axi_clk`` edge before the first edge that samples
  ``axi_rst_n`` low, and which the master drops with the reset, with an
  event whose first read falls one or two edges after that edge, before
  the defaults load: the event must use the old MATCH_PHI and give no
  photon, and no BVALID or RVALID may follow (reset run);
- a CONTROL clear withdrawn in the same way, after events that leave all
  seven counters above zero: every counter must keep its value after the
  AXI reset, and no BVALID may follow (registers run, and in test mode with
  a withdrawn counter read in the reset run), and a withdrawn clear must
  leave OVERRUN set (registers run);
- a write withdrawn while WVALID is still low, for which the readies must
  stay low (registers run).

The bench's protocol checker takes a handshake only on an edge with valid
and ready high, and fails on a BVALID or RVALID during ``axi_rst_n`` that no
handshake owes. On the RTL without the handshake mend the reset run fails
on the withdrawn write's BVALID and on the event's photon word, and the
registers run on the withdrawn clear's BVALID, on the seven counters read
as 0 and on OVERRUN cleared.

Forcing the model's flag to 0, inverting it, or copying it from the
previous word made the directed cases fail, as did the same faults on the
port. A flag that leaks from a refused candidate inside the design cannot
be imitated at the port, so no failing run of that case was seen.

The default mutant draw on the patched sources leaves the same three
control survivors as release 1.1 (109, 110 and 111), and none of its
mutants lies in the flag's logic or on the qualified handshakes (runs 034
and 035). Three further draws (``--seed 2``, ``3`` and ``4``) put one
mutant on ``product_truncated`` (caught by the workload run) and left 14
survivors in the frozen design's logic. The patched bench
adds directed cases for them (register writes one address bit away from
each register, byte strobes on every register, per-pair-unit cut and
window cases, 0 to 16 stored clusters in both cluster halves, and track
slots held far ahead of the event being read), which catch 9 of them. The
other five are judged unobservable at the ports, as the following table
gives.

==========================================  ==================================================
Survivor                                    Reason
==========================================  ==================================================
``word_sent_step`` without its reset        only PHOTON_COUNT reads it, which every reset
                                            clears, and a legal reset lasts 4 edges
Two cycle valids reset to 1                 one spurious valid after reset of
                                            ``product_cycle_valid`` and ``match_cycle_valid``,
                                            with first, last and candidate valid all 0, which
                                            no output uses
A pair unit's clock gate enable stuck on    the gated registers reach the ports only through
                                            the select, which loads them only when the unit
                                            passes, an edge where the gate is open anyway
Lost ``pos_fail && pos_same_cluster``       the drop term is redundant except under event
                                            number aliasing, where OVERRUN makes the outputs
                                            undefined
==========================================  ==================================================

The following weaknesses of the patched bench are known and left as they
are:

- the bench takes the AXI reset's defaults as uncertain from the first edge
  that samples ``axi_rst_n`` low to 8 ``clk`` edges later, where the
  specification loads them 4 edges later, so an event whose first read
  falls in that window is accepted with either configuration (the
  withdrawn-access case states its own outcome instead);
- the flag cases are laid out for N = 3, and two of them fail at N = 5;
- the withdrawn clear in test mode was not seen failing on the RTL without
  the mend, since the reset run stops at its sixth failure, in the
  withdrawn MATCH_PHI case before it;
- every clear case runs with the core idle, and the bench's expected
  counts take a clear at its handshake, so a clear with an event in flight
  is not modelled.

After a withdrawn write, the slave keeps the address and data that it took
on the edge before the reset, until the reset takes effect. A master that
kept to AXI4 drives its valids low in that time, so no write follows from
them.

One bench rule changes with these cases. The bench flags as ambiguous any
event whose drop depends on whether a dropped event keeps its slot until
its empty cycle. The specification's section 6.3 says that a dropped event
holds nothing, and two directed events that rely on it are exempt from
that rule.

1.5 Status
----------

ECO 1 is signed off. Run 035 laid out the patch on run 034's rebuild of
release 1.1's database (which itself signs off with release 1.1's
figures), and the ECO configuration's sign-off run ended in SIGNOFF PASS,
with nothing pending. The following table gives its main figures beside
release 1.1's (run 032).

==============================  ==================  ==================
Figure                          Release 1.1         ECO 1 (run 035)
==============================  ==================  ==================
Setup slack at SS               +17.8 ps            +18.0 ps
Hold slack at FF                +5.9 ps             +5.9 ps
Cell area                       8,677.6 um2         8,680.3 um2
Power                           41.3 mW             41.3 mW
Cells added, removed, moved     n/a                 31, 12, 0
Nets rerouted                   n/a                 165
==============================  ==================  ==================

Every own check passes on the ECO's database. The hand-off views were
built from it with the patched constraints (``make eco1-views``, in
``build/eco1/views``), and their port timing equals the routed database's
within 5 ps at SS, TT and FF. The release run, ``make signoff`` on a clean
clone followed by ``signoff run --release``, has not been made for ECO 1.
Release 1.1 stays buildable from the frozen sources with the same make
targets, and ``eco/eco1_truncation_flag.patch`` is ECO 1's patch without
the handshake mend, as run 033 laid it out with the make targets of commit
da486cd.
