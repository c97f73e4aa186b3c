.. ==========================================================================
.. 005-placement-repair.rst : placed timing with repair after placement
.. ==========================================================================

=============================================
Run 005: placed timing with setup repair
=============================================

Run 003 stopped at detailed placement with no timing repair, so its -330 ps
held long unbuffered nets as well as logic depth. Run 005 places the same RTL
(commit 8eeb320, flow of commit 078e952) with ``flow/place_repair.tcl`` after
detailed placement, which runs setup repair at both corners, legalises again
and reconnects the supplies. ``make timing-place`` on that database reads:

::

  tns max -6.82
  wns max -1.39
  worst slack max -1.39
  worst slack min -5.82

The 7 failing endpoints are all in the ET fraction stage, from the candidate
register to the compare units' bounds:

::

  Startpoint: u_global_select/candidate_sum_pt[2]$_DFF_P_
  Endpoint: u_cluster_match/g_compare[7].u_cluster_compare/local_et_high[14]$_DFF_P_
    3  9.9  67.9  57.0  832.4 ^ u_cluster_match/_2678_/Y (XNOR2x2_ASAP7_75t_L)
                                -1.4   slack (VIOLATED)

The sequencer path of run 003 is repaired to +3.1 ps. Several other stages
lie within 25 ps of failing: the cluster eoe into the half count, the slot
release, the local select into the global select, and the pair unit's radius
window and reciprocal lookup.

The following table compares runs 003 and 005.

=====  ===========  ==========  =============================================
Run    WNS (ps)     TNS (ns)    Worst path
=====  ===========  ==========  =============================================
003    -330.4       -91.6       sequencer start to slot release, unrepaired
005    -1.4         -0.007      ET fraction products to the compare bounds
=====  ===========  ==========  =============================================

Placed slack is within the target of about -47 ps for this step. Hold is
-5.8 ps with ideal clocks and is not a sign-off figure. The clock tree,
routing and timing with extracted parasitics were not run, and the small
margins above leave little room for wire growth after routing.
