.. ==========================================================================
.. 031-repair-at-global-routing.rst : make signoff with the repair at global routing
.. ==========================================================================

==============================================================
Run 031: make signoff with the repair at global routing
==============================================================

Run 031 is ``make signoff NUM_CORES=12 SIGNOFF_JOBS=4`` as one command on a
clean clone of commit 149af15, with ``build`` linked to an empty folder,
from synthesis to the own checks. It adds the repair at global routing
(``flow/eco_timing.tcl`` with ``ECO_STAGE=grt``) between the flow's global
routing and detailed routing, against run 029's two misses: hold at FF
(-17.1 ps on one endpoint in both modes) and clock-pin slew at TT (72.0 ps
on 2 pins against 60 ps).

Cause
=====

Both misses were visible before detailed routing, in sign-off's own view.
Timed with sign-off's libraries and mode files on run 029's global-routing
database, the endpoint read -19.5 ps at FF, and the stage's closing metric
(``globalroute__timing__hold__ws``) read the same. The flow's hold repair at
global routing had ended its table at +11.7 ps, and the records of runs 028
and 029 quoted that figure. The slow leaf read 80.8 ps at TT on global
routes. The flow's repair times slow and fast only, with scan_en free, and
has no clock-pin slew aim at TT.

Run 029's routed timing did not drift from the global-route estimate on
this endpoint, which read 2.4 ps better after routing. The clock of the
capturing branch, behind lane group 1's radius clock gate, arrives 76 ps
after the launching branch of the configuration snapshot at FF, and the
direct path between them has no delay to cover it.

Fix
===

The repair at global routing times the flow's globally routed database as
sign-off does, at SS, TT and FF in both mode files, on global-route
parasitics, and edits it before detailed routing, so that the router routes
the edits with everything else. Its rules are those of the routed repair
(run 030) with the flow's hold margin of 12 ps. It was first tried on a copy
of run 029's global-routing database (the session logs named in the design
review's section 7), then run in this make.

The first session lists the shift mode pins under 12 ps (15 pins, the worst
at -19.5 ps). The functional session read::

  eco_timing: func mode before the edits
    slow     setup     -2.2 ps   hold     21.4 ps
    typical  setup    130.4 ps   hold     -2.0 ps
    fast     setup    194.7 ps   hold    -19.5 ps
    clock pin slew at typical 80.8 ps, 2 pins over 55.0 ps

It split the slow leaf. ``mean_phi_2[0]`` and ``mean_phi_2[1]`` moved to a
BUFx4 copy of the leaf's driver at their centroid (88.77, 23.49), which
brought their mean arrival at SS from 592.1 to 536.4 ps (mean register
arrival 557.8 ps) with 111.8 ps of setup on their data pins. The earlier
clock made new hold misses on paths that the two registers launch within
pair unit 2 (the worst, ``sum_pt_3[7]``, at -22.5 ps). Then 64 hold buffers
went ahead of 59 pins (58 in functional mode, the shift mode pins among
them, and one more in shift mode alone). After legalisation and global
routing of the edited nets::

  eco_timing: functional mode on the global routes of round 1
    slow     setup     -2.2 ps   hold     25.3 ps
    typical  setup    130.4 ps   hold     18.5 ps
    fast     setup    194.7 ps   hold     12.0 ps
    clock pin slew at typical 42.5 ps, 0 pins over 55.0 ps
  eco_timing: 1 clock leaf splits and 64 hold buffers in all, 0 pins under 12 ps of hold left
  eco_timing: shift mode after the repair meets hold at every corner

No second round was needed. The three sessions took 4.2 minutes on 12
threads. With no round allowed (``ECO_ROUNDS=0``) the session stopped on
the limits, and the shift mode check stopped on the unrepaired database::

  Error: eco_timing: limits missed at global routing: hold -2.0 ps at typical; hold -19.5 ps at fast; ...
  Error: eco_timing: shift mode after the repair: hold -2.0 ps at typical; hold -19.5 ps at fast

Result
======

Synthesis, floorplan, placement and the clock tree gave the same databases
as run 029 (same content hashes in the stage logs). Detailed routing ended
with no marker in its seventh round (21,491, 3,005, 1,964, 82, 3, 3 and 0
markers), in 2 hours 7 minutes. The sign-off run ended in SIGNOFF PASS with
27 checks passing, and every own check passed. The following table compares
sign-off's figures with run 029's.

=================================  ====================  ====================
Figure                             Run 029               Run 031
=================================  ====================  ====================
Hold at FF, func and shift         -17.1 ps              +5.9 ps
Hold at TT                         +0.5 ps               +15.4 ps
Hold at SS                         +24.2 ps              +25.0 ps
Setup at SS                        +19.0 ps              +17.8 ps
Worst clock-pin slew at TT         72.0 ps               40.8 ps
Core clock skew, SS and FF         66.5 and 54.1 ps      64.9 and 52.7 ps
Router markers, kit deck, LVS      0, clean, clean       0, clean, clean
Placed cells                       62,247                62,312
Cell area                          8,673.0 um2           8,677.6 um2
SLVT share                         2.62%                 2.61%
IR drop                            0.65%                 0.65%
Verdict                            FAIL (25 passing)     PASS (27 passing)
=================================  ====================  ====================

The worst hold path at FF is now ``u_config_snapshot/snapshot_dcot_max[5]``
to lane group 1's ``cut_dcot_max[5]``, the same kind of path as run 029's
miss, which lost about 6 ps from its 12 ps aim on global routes to the
routed result. The block keeps +5.9 ps at FF for the chip's flat timing.

The whole make took 4 hours 4 minutes on 12 threads: synthesis and
floorplan 5 minutes, placement 26, the clock tree 14, global routing 19 and
its repair 4, detailed routing 2 hours 7 minutes, fill, final stage and GDS
8, the sign-off run 31 and the own checks 10.

The clone was brought from commit 149af15 to commit ffc481c before its
sign-off run began. That commit changes the design review and empties the
pending list, and no flow input.

Not checked
===========

The routed repair (``ROUTED_REPAIR=1``) was not run on a database repaired
at global routing. The hand-off views were not rebuilt from this run.
