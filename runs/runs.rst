.. ==========================================================================
.. runs.rst : table of the flow and bench runs of bowhead_pcr
.. ==========================================================================

==================
bowhead_pcr runs
==================

The following table lists the runs that decided something. Slack is setup at
the slow corner (SS, 0.63 V, 100 C) with scan flops, clock gates, 5% derates
and 28 ps of uncertainty, from estimated placement parasitics. Hold is at the
fast corner. Area is the standard-cell and macro area reported by the flow.

====  ============  ============================  ===========  ===========  =========  ========  =====  ============
Run   Commit        Stage reached                 WNS (ps)     TNS (ns)     Hold (ps)  Overflow  DRC    Area (um2)
====  ============  ============================  ===========  ===========  =========  ========  =====  ============
001   8eeb320       synthesis, N = 4              n/a          n/a          n/a        n/a       n/a    10,336
002   1b56337       placement (3_4 resize)        -549.8       -37.9        -3.2       not run   n/a    11,458
003   8eeb320       placement (3_5 detailed)      -330.4       -91.6        n/a        not run   n/a    11,403
005   078e952       placement with repair         -1.4         -0.007       -5.8       not run   n/a    11,403
006   cabab8f       synthesis, N = 3              n/a          n/a          n/a        n/a       n/a    8,623
006   cabab8f       placement with repair, N = 3  -3.2         -0.011       -4.5       not run   n/a    9,518
007   cabab8f       global route, stock tree      -51.0        -3.6         n/a        2,030     n/a    n/a
008   4f2fdcb       global route, centre tree     -39.2        -3.6         n/a        stopped   n/a    n/a
009   9499577       GDS and sign-off              -53.7        -0.93        -3.3       0         0      8,324
010   b63d31c       global route, margins         -7.8         -0.040       -18.7      0         n/a    10,637
011   0aea221       clock tree, spread placement  +4.7         0            +11.4      9 (stop)  n/a    9,861
012   8eabbcc       detailed route (stopped)      +8.8         0            +9.4       0         10     10,638
013   5fde21d       GDS and sign-off              +1.0         0            +3.7       0         4      8,593
014   65dd51d       GDS and sign-off              +16.8        0            -1.2       0         0      8,553
015   f62e129       GDS and sign-off              -2.3         -0.008       +1.7       0         10     8,922
016   f62e129       global route, clock steps     +37.0        0            +10.0      0         n/a    10,655
017   f62e129       global route, banks in trim   +39.7        0            +10.8      0         n/a    10,657
018   468c71d       GDS and sign-off              +30.4        0            -0.35      0         6      8,618
019   8cf0ba4       global route, gates ICGx5     +34.7        0            +7.6       0         n/a    10,617
020   8cf0ba4       global route, second trim     +38.7        0            -15.9      0         n/a    10,673
021   f62e129       hand-off views (run 015)      n/a          n/a          n/a        n/a       n/a    n/a
022   db44228       GDS and sign-off, release     +34.3        0            +5.7       0         2      8,613
023   db44228       global route, clock held      +25.5        0            +10.7      0         n/a    10,639
024   db44228       global route, clock M5-M7     +5.0         0            -119.4     0         n/a    10,692
025   5c2d3e9       global route, trunk repeater  -7.1         -0.010       +11.7      0         n/a    10,676
026   5c2d3e9       global route, repeater at 78  -70.7        -0.927       +2.4       0         n/a    10,651
027   673a08d       global route, scan outputs    +35.0        0            +12.1      0         n/a    10,674
028   94292f3       global route, leaf buffers    +32.5        0            +12.3      0         n/a    10,718
029   94292f3       GDS and sign-off              +19.0        0            -17.1      0         0      8,673
030   09ed6f9       routed repair (stopped)       +19.0        0            +10.0      0         901    n/a
031   149af15       GDS and sign-off, PASS        +17.8        0            +5.9       0         0      8,678
032   b00a47d       release 1.1, sign-off PASS    +17.8        0            +5.9       0         0      8,678
033   248365d       ECO 1 trial, sign-off FAIL    +17.9        0            +5.9       0         10     8,679
034   217741a       ECO 1 with handshake mend     +18.0        0            -0.4       0         7      8,680
035   1c19a6b       ECO 1 signed off              +18.0        0            +5.9       0         0      8,680
====  ============  ============================  ===========  ===========  =========  ========  =====  ============

Run 010's area is the flow's design area at global routing, with banks.
Its detailed routing was still running when the row was written.

Run 011's figures are the flow's after the clock tree and its repair, and
its area the flow's design area there, with banks. Its global routing
stopped on 9 overflows at one bank corner, with the routing settings that
followed commit 0aea221.

Run 012 continues run 011's clock-tree database. Its figures are the
flow's at the end of global routing and its repair, and its area the
flow's design area there, with banks. Its DRC count is the detailed
router's markers after round 5, before the run was stopped in round 6 as
not converging.

Run 013 continues run 012's global-route database with the detailed-route
bound of commit 5fde21d, without the markers ECO and the routed repair
(``ROUTED_REPAIR=0``). Its figures are sign-off's, as run 009's: slack from
extracted parasitics with hold at FF, the DRC count the markers of the
tool's own router check (the kit deck judged none), and the placed cell
area without banks, taps or fill.

Run 014 is ``make signoff`` on a clean clone of commit 65dd51d up to
detailed routing; its markers ECO was stopped as not converging, and the
router's database went through fill, GDS, the sign-off run and the own
checks by hand, without the routed repair. Its figures are sign-off's, as
run 013's; the DRC count is sign-off's router check, which finds none of
the router's one last marker. See the run 014 record.

Run 015 is ``make signoff NUM_CORES=14`` as one command on a clean clone of
commit f62e129, from synthesis to the own checks. Its figures are
sign-off's, as run 014's; hold is the worst of both modes at every corner
(shift at FF), and the DRC count is sign-off's router check.

Run 030 is the routed repair of commit 09ed6f9 on a copy of run 029's
router database. Its slack is the repair's own timing after the edits, on
extracted parasitics with no wire on the new nets; its DRC count is the
router's markers after the second of three rounds, where both attempts
stopped on a pin without access point.

Runs 016 and 017 continue run 015's placed database with the clock-tree
steps of commit e2e095b, run 017 with the trim's bank branches and its fix
after the first attempt. Their figures are the flow's at the end of global
routing and its repair, and their area the flow's design area there, with
banks. Neither was routed in detail.

Run 018 continues run 017's clock-tree database with the grid of commit
468c71d rebuilt on it, through ``make signoff`` on 11 threads from global
routing on. Its figures are sign-off's, as run 015's; the DRC count is
sign-off's router check.

Runs 019 and 020 continue run 015's placed database with the grid of
commit 468c71d, run 019 with the clock gates of commit 8cf0ba4 and run 020
with a second clock trim in the global routing stage on run 019's tree,
which was not kept. Their figures are the flow's at the end of global
routing, as runs 016 and 017's. Run 021 builds the hand-off views from run
015's routed database and compares them with it; it builds no database.

Run 022 is the release run of release 1.0: ``make signoff NUM_CORES=12``
as one command on a clean clone of commit db44228, from synthesis to the
own checks. Its figures are sign-off's, as run 015's; the DRC count is
sign-off's router check (one of the two markers is a short).

Runs 023 and 024 continue run 019's placed database with the tree stage
and global routing of commit db44228 and a change on top that was not kept:
run 023 holds the clock-tree cells in place through the later
legalization, and run 024 also routes the clock nets on M5 to M7 alone.
Each record gives its change in full. Their figures are the flow's at the
end of global routing, as run 019's.

Runs 025 and 026 continue run 022's placed database with the tree stage
and global routing of commit 5c2d3e9 and a repeater on the clock trunk,
beside the pin in run 025 and half-way along the trunk in run 026. Neither
was kept; the records give the change. Its figures are the flow's at the end of
global routing, as run 019's.

Run 027 is ``make signoff NUM_CORES=12`` on a clean clone of commit 673a08d,
stopped in detailed routing because the clock skew on global routes had
risen to 124.2 ps at SS. Run 028 continues its placed database with the
tree stage and global routing of commit 94292f3, which mends the cause.
Their figures are the flow's at the end of global routing.

Run 029 is ``make signoff NUM_CORES=12`` as one command on a clean clone of
commit 94292f3, brought to commit 97b77b7 (documents and the pending list
only) before its sign-off run. Its figures are sign-off's, as run 022's;
the DRC count is sign-off's router check.

Run 030 is the routed repair of commit 09ed6f9 on a copy of run 029's
router database. Its slack is the repair's own timing after the edits, on
extracted parasitics with no wire on the new nets; its DRC count is the
router's markers after the second of three rounds, where both attempts
stopped on a pin without access point.

Run 031 is ``make signoff NUM_CORES=12`` as one command on a clean clone of
commit 149af15, brought to commit ffc481c (design review and pending list
only) before its sign-off run, with the repair at global routing. Its
figures are sign-off's, which ended in SIGNOFF PASS.

Run 032 is the release run of release 1.1: ``make signoff NUM_CORES=12``
as one command on a clean clone of commit b00a47d, left at that commit
until it ended. Its figures are sign-off's, which ended in SIGNOFF PASS,
and equal run 031's.

Run 033 is ECO 1's stage on copies of run 032's databases, in three
attempts at its held routing (commits 087a59e, 37a5dc1 and 248365d). Its
figures are those of the ECO configuration's sign-off trial on the third
attempt's database; the DRC count is sign-off's routing rule violations.

Run 034 rebuilds release 1.1's database, which signs off with run 032's
figures, and lays out ECO 1 with the register-port handshake mend on it
(commits 46245e2 and 217741a). Its figures are those of the ECO
configuration's sign-off run, which failed; the hold figure is at FF in
shift mode, and the DRC count is sign-off's routing rule violations.

Run 035 lays out ECO 1 again on run 034's rebuild of release 1.1, with the
stage of commit 1c19a6b and the bench cases of commit 1f7d5bb. Its figures
are those of the ECO configuration's sign-off run, which ended in SIGNOFF
PASS; the DRC count is sign-off's routing rule violations.

Run 009 is the first to reach GDS. Its slack is sign-off's, from extracted
parasitics, with hold at FF; its DRC count is the router's markers and the
kit deck's judged rules (none of either), and its area is the placed cell
area that sign-off reports, without banks, taps or fill. Earlier rows give
the flow's own figures at the stage named.
