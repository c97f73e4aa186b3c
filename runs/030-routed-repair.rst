.. ==========================================================================
.. 030-routed-repair.rst : routed repair on run 029's database
.. ==========================================================================

============================================
Run 030: routed repair on run 029's database
============================================

Run 030 is the rewritten routed repair of commit 09ed6f9 on a copy of run
029's router database (``5_3_route_before_eco.odb``, routed and filled),
in a work folder of its own: ``flow/eco_extract.tcl``, then
``flow/eco_timing.tcl`` with ``ECO_MODE=shift`` and with ``ECO_MODE=func``,
each on 2 threads, then ``make eco-route NUM_CORES=12``. It aimed at run
029's two misses, hold at FF (-17.1 ps on one endpoint in both modes) and
clock-pin slew at TT (72.0 ps on 2 pins against 60 ps). The edits met their
aims, but the routing of the edits did not finish, so there is no routed
result and no sign-off run.

Timing before the edits
=======================

The repair's own extraction, with the platform's cut resistances, gives
sign-off's figures of run 029 exactly::

  eco_timing: func mode before the edits
    slow     setup     19.0 ps   hold     24.2 ps
    typical  setup    159.0 ps   hold      0.5 ps
    fast     setup    218.6 ps   hold    -17.1 ps
    clock pin slew at typical 72.0 ps, 2 pins over 55.0 ps

The first shift mode session read the kit's sequential libraries and listed
3 pins under 10 ps of hold, with -17.1 ps missing from its list. The kit's
ICG arcs carry the condition ``(ENA) + (!ENA * SE)``, so with ``test_mode``
held at 1 they pass no clock edge and every gated register goes untimed.
With run-time copies of the libraries without that condition, the session
read 11 pins, the worst at -17.1 ps, as sign-off does.

Edits
=====

The slow leaf (below clock gate 2 of lane group 1's pair unit 2, a BUFx8
with 8 registers) lost its two far registers, ``mean_phi_2[0]`` and
``mean_phi_2[1]``, to a copy of its driver at their centroid. Each buffer
was tried, and a BUFx4 brought them closest to the mean arrival:

==========  ===================  ==================  =================
Buffer      Worst clock-pin      Moved registers at  Setup of their
            slew at TT           SS (were 552.1)     data pins
==========  ===================  ==================  =================
BUFx2       38.4 ps              510.6 ps            156.3 ps
BUFx4       38.4 ps              518.0 ps            163.4 ps
BUFx8       38.4 ps              515.7 ps            161.4 ps
BUFx12      38.4 ps              515.3 ps            160.9 ps
==========  ===================  ==================  =================

The mean register arrival at SS is 520.3 ps. The moved registers lose the
long M2 and M3 wire and arrive about 34 ps earlier, so three paths that
they launch within the pair unit fell under the margin and were given hold
buffers. In all, 14 hold buffers were placed, one a pin:

==============================================================  ========  ========
Pin                                                             Before    After
==============================================================  ========  ========
``g_lane[1].u_lane_group/window_radius_min[5]/D``               -17.1     +13.7
``g_lane[1]...g_pair[2].u_pair_unit/mean_phi_3[0]/D``           -4.3      +12.4
``g_lane[1]...g_pair[2].u_pair_unit/mean_phi_1[0]/SI``          -2.0      +15.4
``g_lane[1]...g_pair[2].u_pair_unit/mean_phi_3[1]/D``           +1.3      +10.3
``g_lane[1].u_lane_group/cut_dcot_max[5]/D``                    +4.7      +12.7
7 further pins                                                  +8.5      +18.0
                                                                to +9.9   to +21.7
``u_register_file/radius_min[3]/D`` and ``[2]``, shift mode     +8.8      +18.7
                                                                +9.4      +19.4
==============================================================  ========  ========

Figures are hold slack in ps, the worst of the three corners, from the
repair's own timing with no wire on the new nets. For the two shift mode
pins, the figure after is the shift mode slack plus the buffer's delay at
FF. Setup fell by at most 60 ps on any of these pins, and none kept less
than 98.9 ps. After the edits::

  eco_timing: functional mode after the edits
    slow     setup     19.0 ps   hold     24.9 ps
    typical  setup    159.0 ps   hold     15.3 ps
    fast     setup    218.6 ps   hold     10.0 ps
    clock pin slew at typical 43.2 ps, 0 pins over 55.0 ps
  eco_timing: 15 cells changed, 89 cells beside them
  eco_timing: 203 nets changed, wires of 188 destroyed

Routing
=======

The router's session went over the whole block, as in runs 013 and 014,
and found markers of its own far from the edits:

=====================  ===============  ===============
Round                  Attempt 1        Attempt 2
=====================  ===============  ===============
pin access             4.4 min          3.7 min
0                      1,863 (35 min)   1,888 (26 min)
1                      901 (28 min)     901 (30 min)
2                      stopped at 20%   stopped at 90%
=====================  ===============  ===============

Round 0's markers were mostly metal spacing on M1 and M2 (310 and 540 of
1,863), shorts on M2 to M4 and end-of-line keep-outs on M2. Both attempts
stopped in round 2 on a scan input without access point, each in a pair
unit away from the edits (``g_lane[0]...g_pair[3]...mean_phi_2[4]/SI``, then
``g_lane[2]...g_pair[2]...mean_phi[5]/SI``). The retry script destroyed
that cell's wires each time. Attempt 3 was stopped by hand at its start,
since it could not end within the session. A first version of the repair,
with the functional mode alone, had routed for about 45 minutes on 3 threads and
read 612 markers at 30% of round 0 before it was stopped.

A CI run on 3 cores shared the machine during attempt 1. ``make route
NUM_CORES=12`` on a clean clone of commit 4d99c27, whose flow up to routing
is the same, reached detailed routing, was held there while run 030 routed,
and was stopped, since it could not end within the session either.

Outcome
=======

The repair is left out by default again (``ROUTED_REPAIR ?= 0``), since a
router session on the routed block does not converge in the time of a run.
Run 029's misses stand, with its pending rows. The edits themselves are
small (15 cells) and met every aim before routing; what blocks them is the
router's new session, which re-checks the whole block.

Not checked
===========

No routed result of the edits exists, so sign-off, the own checks and the
skew after the split were not run. The cause of round 0's markers on
untouched nets was not found. One trial aimed at it: ``detailed_route
-no_pin_access`` on the repaired database, which would keep the access
points stored at global routing (203,838 pins carry one), aborted at once
in the router's guide processing (``coverPins``), before any round.
