.. ==========================================================================
.. design_review.rst : review findings on the plan and their cover
.. ==========================================================================

=========================
bowhead_pcr design review
=========================

1 Method
========

The plan was reviewed against the requirements alone, by working concrete
cases through it step by step: area and pin counts against the floorplan,
timing budgets across boundaries and corners, the clock and power plans, and
the design's own hazards. A second reading of the plan added the cases of
section 3. Every finding is fixed in the specification, and each serious one
is covered by a bench run, an assertion or a flow run that fails if the fault
comes back.

The failing cases are quoted at the N that showed them. The block is built at
N = 3, within the plan's range, and each case was worked again at that size:
the fixes are stated for general N, and the bench runs use N = 3's interval,
cluster lead and slot count.

Two findings are covered by flow runs, and the release run, run 022
(``make signoff`` from a clean checkout of commit db44228), gives their
state. R7 is closed: the trunk ends at a root buffer 0.6 um from the middle
of the strip, and the routed core skew is 67.7 ps at SS and 53.1 ps at FF
against the 80 ps target (run 015: 107.0 and 69.4 ps). The stage of R8
meets: the worst setup path at SS (+34.3 ps) runs from the cluster match's
cycle flag into the accept loop's result word, and the compare units' ET
bounds, run 015's worst at -2.3 ps, are no longer the worst.

2 Findings on the plan
======================

The following table lists the findings, with the run that covers each. Bench
runs are named as in ``design.json``.

=====  =====================================  ========  =========================================  ===================================
ID     Finding and failing case               Severity  Fix                                        Cover
=====  =====================================  ========  =========================================  ===================================
R1     Latency depended on the previous       serious   The scan covers only occupied groups       bench ``contract``: skewed, sparse
       event. A late negative stream                    and reads, with one cycle for an event     and empty events after full ones,
       pushed a full event B 93 cycles                  without pairs. The contract requires       latency checked per event
       past its last word.                              I cycles between events' last words.
R2     Cluster half reused too early. At      serious   The half is held until the event's last    bench ``drop``: clusters at the
       N = 5 event k + 2 overwrote event k's            candidate has passed the loop, the         earliest allowed cycle and one
       half before its last compare.                    claimed fields are registered at the       cycle earlier, and a cluster
                                                        loop, and the contract bounds cluster      stream 31 events ahead of the
                                                        arrival (I - 12 cycles). A violation       event being read
                                                        drops and closes the event.
R3     Vertex radius used abs(dphi). A pair   serious   The radius uses the signed dphi, and a     bench ``windows``: mirrored pairs
       and its mirror in phi got one radius.            negative radius fails.
R4     One snapshot served two events in      serious   Each window stage loads its own copy       bench ``config``: writes in each of
       flight. A radius write during event              when the event's first cycle reaches it.   an event's last 16 cycles
       k - 1 changed its last pairs.
R5     A core reset broke output alignment.   serious   The core reset is the region's reset,      bench ``reset``: core reset in
       Event k lost its eoe and the sorter              and the photon port stays quiet until      mid-traffic
       merged it with a later event.                    the first event after it.
R6     Clock gates kept gated flops out of    minor     The synchronized reset is ORed into        bench ``reset`` from a random
       reset, from a random start.                      every clock gate's enable.                 start, gate-level runs from random
                                                                                                   starts, four-state simulation
R7     Clock trunk fed from the west end      serious   Common trunk to the centre, then a         ``make clock-skew`` on the routed
       put the east end 185 ps late.                    balanced tree with matched arms.           database
R8     ET fraction stage overfull, 900 to     serious   pT sum and means formed in the pair        placed timing at SS
       1,070 ps against 760.                            unit, so that stage holds the products.
R9     End marker on the last photon word     minor     Hold register in the cycle budget, with    bench ``workload`` latency figure
       costs a cycle.                                   two cycles of margin.
R10    Cell ceiling wording.                  minor     Wording made exact. No fault in the        none needed
                                                        limits.
=====  =====================================  ========  =========================================  ===================================

3 Cases from the second reading
===============================

The following table lists the cases of the second reading. Each was worked
through the plan as it then stood.

=====  =====================================  ========  ========================================  ==================================
ID     Case                                   Severity  Outcome                                   Cover
=====  =====================================  ========  ========================================  ==================================
S1     A core reset during a cluster event    serious   The cluster source shares the region's    bench ``reset``: core reset with
       left the cluster stream one event                reset, and the contract requires all      the cluster stream mid-event
       out of step with the tracks.                     streams to restart at the same event,
                                                        4 cycles or more after ``rst_n`` rises.
S2     The one-cycle hold could not put       serious   Each accepted word is held until the      bench ``output``: early-only
       ``photon_eoe`` on the last word when             next accepted word or the event's end,    accepts and back-to-back events
       only an early candidate was accepted.            and a lone eoe only closes an event
                                                        without words.
S3     Track slots could be overwritten       serious   A first word that finds its slot held     bench ``drop``: events faster than
       while being read, with no overflow               drops the event on all streams, which     the interval
       rule.                                            is counted and closed. The contract
                                                        bounds the tracks' lead.
S4     A short event could take the next      serious   The sequencer starts an event no sooner   bench ``config``: two short events
       event's configuration.                           than 12 cycles after the previous one.    with a write between first reads
=====  =====================================  ========  ========================================  ==================================

4 Clock tree and supply grid changes
====================================

The clock gates' sizing (ICGx5) and the single-cut stacks under the M5
straps, with the specification's sections 8.3 and 8.4, were read against the
requirements and the specification by a reviewer who had no part in them.
The reading covered the two flow changes, the new sections, runs 015 to 020
and the scripts that match clock gates. No flow was run for it. The
following table lists the findings and their cover.

=====  =====================================  ========  ========================================  ==================================
ID     Finding and evidence                   Severity  Outcome                                   Cover
=====  =====================================  ========  ========================================  ==================================
C1     The grid change and section 8.4        serious   Run 018's record written, with the        run 018 record and run table row
       rested on run 018, which had no                  router's figures and its sign-off
       record.                                          results.
C2     No IR figure measured the drop on      serious   Run 018's sign-off IR analysis on the     run 018, sign-off's ir check
       the single-cut grid. The own placed              routed single-cut grid gives the rail
       analysis read VSS 1.91 to 2.33%.                 figures.
C3     Hold at global routing fell to         serious   Stated in section 8.3 and run 019. The    open until a routed build with
       +7.6 ps with the gates sized, under              sizing has not been routed in detail.     ICGx5, ``make signoff``
       the 12 ps margin.
C4     The skew gain quoted for the sizing    minor     Run 019 claims no skew gain, only         run 019 record
       is within run-to-run noise.                      insertion delay and padding.
C5     The latest-branch figures differed     minor     The flow comment quotes run 019's         none needed
       between comment, message and record.             table.
C6     The sizing could size no gate and      minor     It keeps the gate's flavour and stops     run on placed and on sized
       pass silently.                                   when it sizes none or not all.            databases (100 and 0 of 100)
C7     Structure, equivalence and gate        minor     Open until the next full run.             ``make signoff``
       simulation have not run with ICGx5.
C8     Section 8.3's table went past its      minor     Labelled as global-route estimates,       none needed
       evidence.                                        buffer count after the trim, hold added.
C9     The pending list would be wrong        minor     Rewritten from run 018's sign-off.        sign-off's pending check
       after the next run.
C10    The integration notes' latencies are   minor     Labelled run 015, the hand-off            ``make clock-skew`` on the
       from the ICGx1 tree.                             database, until a routed ICGx5 build.     next routed build
=====  =====================================  ========  ========================================  ==================================

5 Trunk repeater, leaf buffers and scan outputs
===============================================

The repeater on the clock trunk, the leaf buffers for flops that hang
straight on a buffer of the tree, the bank lift of the branch trim, and the
scan outputs' buffers and slew limit, with runs 027 and 028 and section
8.3, were read against the requirements and the specification by a
reviewer who had no part in them. No flow was run for the reading. The
following table lists the findings and their cover.

=====  =====================================  ========  ========================================  ==================================
ID     Finding and evidence                   Severity  Outcome                                   Cover
=====  =====================================  ========  ========================================  ==================================
D1     The integration notes described the    serious   Sections 3.2 and 4.2 give run 029's       run 029, ``make clock-skew``
       repeater and the output slew limit,              routed figures, and 4.3 its worst slack.  at each corner
       while their latencies were release
       1.0's. On global routes the latency
       moved 32 to 42 ps earlier at SS.
D2     Section 8.3's table was run 022's,     minor     The table gives run 029's figures.        run 029
       and no routed run of the new tree
       had shown its skew.
D3     The trim handles a late leaf before    minor     Open. No case in the logs of runs 027     none yet
       a late bank on the same delay                    to 029.
       buffer's net, so the leaf loses only
       one delay buffer while the bank is
       still on that net.
D4     The routed repair destroys a removed   minor     Closed. The rewritten routed repair       none needed
       delay buffer's net without checking              (section 6) removes no delay buffer.
       for other loads, so a bank that the
       trim did not lift would lose its
       clock.
D5     The leaf-buffer pass counts buffers    minor     Open. The tree builder kept the clock     none yet
       only, so a net with flops and a                  gates on a tree of their own in every
       clock gate is left alone, and the                run so far.
       leaf's delay buffers would delay the
       gate's subtree too.
D6     The trunk repeater is not kept off     minor     Open. It clears negative bank 1's halo    the fixed outline
       the banks.                                       by about 3 um on the fixed outline.
D7     Run records: an aim figure that the    minor     Both records corrected.                   none needed
       specification does not give, the
       slowest clock leaf not named, and
       the scan table's figures not called
       ideal-clock arrivals.
=====  =====================================  ========  ========================================  ==================================

6 Routed repair
===============

The rewritten routed repair (``flow/eco_timing.tcl``, ``flow/eco_extract.tcl``
and the Makefile's route rules), with its first trial on run 029's routed
database, was read against the requirements and the specification by a
reviewer who had no part in it. No flow was run for the reading. The
following table lists the findings and their cover.

=====  =====================================  ========  ========================================  ==================================
ID     Finding and evidence                   Severity  Outcome                                   Cover
=====  =====================================  ========  ========================================  ==================================
E1     The repair judges its edits before     serious   Open. The 10 ps aim is meant to absorb    none yet: run 030's routing
       its own routing, with no wire on the             the rerouting, and sign-off would time    stopped before a result
       new nets, and nothing times the                  the routed result in both modes, but no
       result after it.                                 routed result exists yet.
E2     The split moves registers about        serious   Each buffer tried for the split is        run 030, functional session log
       34 ps earlier and checks none of the             judged on the setup of the moved
       setup of the paths they capture;                 registers' data pins as well, and the
       their launched paths then need hold              moved sinks are named. The hold step
       buffers.                                         follows the split and repairs the paths
                                                        they launch.
E3     Shift mode is never timed in the       serious   A shift mode session lists its pins       run 030: 11 shift mode pins, the
       flow, so paths that test_mode opens              under the aim, and the functional         worst at -17.1 ps as in sign-off
       are never repaired.                              session gives them the delay they lack.
                                                        The trial showed that the kit's ICG
                                                        arcs leave gated registers untimed with
                                                        test_mode at 1 (3 pins listed instead
                                                        of 11), so the session reads
                                                        sequential libraries without that
                                                        condition.
E4     With the repair on by default, every   serious   The repair is off by default again,       run 030, ``5_4_eco_route_detail_1.log``
       build starts a new router session,               since its routing did not converge        and ``_2.log``
       and its markers are never counted.               (run 030). Where no edit is called for,
                                                        the router's database stands. The
                                                        router's markers are counted in the
                                                        log, and sign-off's routing check
                                                        judges them.
E5     The neighbour rule routes again the    minor     Clock nets of unchanged cells keep        ``flow/eco_timing.tcl``
       clock leaves of the registers beside             their wires.
       each hold buffer.
E6     Macro pins are located by the          minor     Pins are located by their own shapes,     ``flow/eco_timing.tcl``
       macro's origin, and a split could                and a split that would take every sink
       take a bank's only sink.                         stops the stage.
E7     Some failures are silent or            minor     The pins over the target always move,     ``flow/eco_timing.tcl``
       misleading: moved sinks not named,               ports are reported with their slack, and
       an empty moved set, ports failed                 a second buffer follows only where the
       without their slack, a second buffer             largest fell short.
       after a setup stop.
E8     The hold buffer check would accept a   minor     The pin's driver is compared before and   ``flow/eco_timing.tcl``
       buffer that the repair did not make.             after the insertion.
E9     The Makefile comment and rules         minor     Comment corrected. The router's           ``make eco-route`` refuses an old
       disagree, and a stale database could             database is moved out of 5_route.odb,     repaired database
       be routed.                                       and ``eco-route`` refuses a repaired
                                                        database older than the router's. A
                                                        change of ``ROUTED_REPAIR`` is not
                                                        tracked, as the Makefile states.
E10    The documents describe the old         minor     Section 8.2, the README and D4 describe   none needed
       repair.                                          the new one, and run 030 has a record.
=====  =====================================  ========  ========================================  ==================================

7 Repair at global routing
==========================

The repair at global routing (``flow/eco_timing.tcl`` with ``ECO_STAGE=grt``
and the Makefile's global routing rules), with the logs of its first trial
on run 029's global-routing database, was read against the requirements and
the specification by a reviewer who had no part in it. No flow was run for
the reading. The following table lists the findings and their cover. The
trial sessions named in the cover column are those of run 031's record.

=====  =====================================  ========  ========================================  ==================================
ID     Finding and evidence                   Severity  Outcome                                   Cover
=====  =====================================  ========  ========================================  ==================================
G1     The routed repair, run after this      serious   Each stage names its cells with a prefix  ``flow/eco_timing.tcl``. No routed
       one, would make cells with the same              of its own (``grt_hold_`` and             repair was run on a repaired
       names and count this stage's hold                ``_grt_split``, ``eco_hold_`` and         database, since it is off by
       buffers as its own, so a shift mode              ``_eco_split``), counts only its own      default.
       pin could pass short of its delay.               buffers, and stops where a new cell's
                                                        name is taken.
G2     The session stopped on aims rather     serious   A pin that no hold buffer can help        ``flow/eco_timing.tcl``. The trial
       than limits: a pin given up in one               within the setup margin, or a leaf that   had no such pin.
       round was tried again in the next,               no split can help, is given up. The edit
       and a setup stop on it ended the                 is undone, the pin is reported, and
       stage.                                           later rounds leave it alone. Only the
                                                        limits fail the session.
G3     Shift mode is not timed after the      serious   A third session times the repaired        Trial session ``b_check`` (met at
       edits, so the split's 56 ps earlier              database in shift mode at SS, TT and FF   every corner) and ``b_check_neg``
       clock on two registers is never read             and fails on hold below 0.                (fails on the unrepaired database
       in that mode.                                                                              at -19.5 ps).
G4     Setup is guarded with 10 ps before     serious   The worst setup of each corner is read    Trial session ``b_repair``: setup
       the new nets have routes and is not              again on the new routes, and the          unchanged at every corner.
       read again. The specification's                  session fails on setup below 0 made
       repair margin is 40 ps.                          more than 1 ps worse. The 10 ps guard
                                                        stays: the 40 ps margin is the flow's
                                                        repair target, and the routed setup of
                                                        this block has read about 20 ps better
                                                        than global routing (run 029: -2.2 ps
                                                        at SS in sign-off's view at global
                                                        routing, +19.0 ps at sign-off).
G5     The Makefile comment says that a       minor     Comment corrected.                        none needed
       change to ``eco_timing.tcl`` redoes
       the routed repair alone, while it
       now redoes detailed routing too.
G6     Cells of an earlier round are not      minor     The placement is taken again at the       ``flow/eco_timing.tcl``
       held in place in later rounds.                   start of each round.
G7     The split chooses its buffer on a      minor     Open. Each round is timed again on the    none. The trial's split read
       copy net that has no route yet, so               new routes and a leaf still over the aim  42.5 ps on its routes.
       every size reads the same slew.                  is split again, but a size is never
                                                        revisited.
G8     Hold buffers in series are bounded     minor     The buffers of the stage already ahead    ``flow/eco_timing.tcl``
       per call, not per pin, so a pin in               of a pin are counted, and no pin gets
       both lists could get up to 18.                   more than three.
G9     Pins left between 0 ps and the         minor     Left as is. The run record quotes the     run records
       margin are reported only in the log.             session's list.
G10    Nothing bounds the clock skew after    minor     Open at this stage. The split's buffer    ``make clock-skew`` on the routed
       a split.                                         is the size that brings the moved         database
                                                        registers closest to the mean register
                                                        arrival, and the own skew check reads
                                                        the routed result.
G11    The documents lag the change.          minor     Section 8.2, the README, this section     none needed
                                                        and run 031's record describe it.
=====  =====================================  ========  ========================================  ==================================

8 ECO 1, TRUNCATED flag
=======================

The change of ECO 1 (the patch's RTL, model and specification) and its
method (``doc/eco.rst`` as first written, before any ECO script existed)
were read against the requirements and the specification by a reviewer who
had no part in either. The reviewer compared the two synthesized netlists
and ran the patched bench's select run. The following table lists the
findings and their cover.

=====  =====================================  ========  ========================================  ==================================
ID     Finding and evidence                   Severity  Outcome                                   Cover
=====  =====================================  ========  ========================================  ==================================
E1     Synthesis remaps the changed modules   serious   Cones are matched by function: both       ``build/eco1/cones.txt``: 3 new
       as a whole, so matching cones by                 netlists are simulated over random        registers, 1 changed, 5 gates
       structure finds 1,512 changed                    patterns from the same register and       copied, 7 nets of release 1.1
       registers and 3,000 gates to copy in             port values, and a net is reused where    reused. The ECO's equivalence
       the accept loop and the compare                  release 1.1 has one of the same values    check proves the result.
       units, where only ``hold_word[0]``               and leaves.
       changes in function.
E2     Two new registers side by side could   serious   Each new register goes into a chain       ``flow/eco_apply.tcl``; the scan
       both join one chain and give it 1,118            without another new one, and the step     shift own check on the ECO
       flops, which the scan shift check                fails if the chains differ by more        database.
       refuses.                                         than one.
E3     A check of the new register's arrival  serious   The new registers join the leaf net of    ``make eco1-own-checks``
       against the mean does not bound the              a register of their own stage, beside     (clock skew at SS and FF) and the
       skew, and the rerouted leaf nets move            it, and the deciding check is the own     ECO's sign-off clocks check.
       the other sinks' arrivals too.                   skew check on the ECO's routed
                                                        database, with the sign-off clocks
                                                        check.
E4     The chain position and the clock leaf  minor     The new cells are placed first, and the   ``flow/eco_apply.tcl``
       are chosen before the new cells have             chain position and leaf are chosen from
       a place, so the nearest register                 that place. The predecessor must be of
       would be found from the die's corner,            the same clock domain, so no lockup
       on the other clock.                              latch is needed.
E5     The method times only the new          serious   The worst paths through every changed     ``flow/eco_endpoints.tcl`` in
       registers' data pins on placement                net, and into and out of every register   ``make eco1``. No hold repair step
       parasitics, and misses the changed               on a changed clock leaf, are timed at     exists yet: a miss stops the ECO.
       register, the scan inputs and the                SS, TT and FF in both modes on extracted
       other sinks of a rerouted leaf.                  parasitics of the routed ECO, and the
                                                        step fails on any slack below 0.
E6     A ``[frozen]`` table that keeps        minor     The table keeps ports, pins, pin order,   ``signoff/bowhead_pcr_eco1.toml``
       placement and the clock tree fails on            outline, placement and clock tree, and
       the removed cells and added flops,               lists the new registers and the two
       and one that keeps the logic fails on            swept cells under ``except``. A goal
       any new register.                                bounds the removed cells.
E7     Sign-off reads ``design.json`` for     minor     The ECO's configuration names its own     ``build/eco1/design.json`` from
       the bench, gate simulation and the               design file, which lists the patched      ``make eco1-source``; the ECO's
       check against RTL, and the frozen one            copy.                                     CI run.
       names the unpatched RTL.
=====  =====================================  ========  ========================================  ==================================

The reviewer found the change itself sound: bit 0 of each photon word is
the flag of that word's own candidate, with the same register depth as the
vertex radius, through back-to-back and refused candidates, event
boundaries, a word held in the hold register, and resets. The new
registers have no reset, and no output can show their state before the
hold register loads, which only an accepted candidate does.
