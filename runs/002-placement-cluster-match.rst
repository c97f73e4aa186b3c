.. ==========================================================================
.. 002-placement-cluster-match.rst : placed timing and the compare stage
.. ==========================================================================

=============================================
Run 002 and 003: placed timing at SS
=============================================

Run 002 placed the first full netlist (commit 1b56337) on the strip of
345.6 x 69.1 um at 52% utilization. The resizer's report at the slow corner
read as follows.

::

  wns max -549.82
  Startpoint: u_cluster_match/product_half$_DFF_P_
  Endpoint: u_cluster_match/match_vector[4]$_SDFF_PP0_
     29   32.74   28.18   39.06   98.49 v u_cluster_match/wire15911/Y (BUFx24_ASAP7_75t_L)
     ...  (nine buffer levels on the half select, 612 ps)
                                -549.82   slack (VIOLATED)

The half select of the cluster buffer drove about 600 mux selects, one for
each bit of the 16 entries, through a buffer tree of 550 ps. Each compare
then ran a subtraction, an absolute value and a comparison in series, about
830 ps more.

The fix (commit 8eeb320) turns each position window into a low and a high
bound in the ET product stage, where the adders sit beside the two products,
so that a compare is two plain comparisons. Each of the 16 compare units keeps
its own registered copy of the half select, which then drives only its own
muxes. The bench passed unchanged. Synthesis with ideal wires then showed no
negative slack.

Run 003 placed the new netlist. The worst path moved to the sequencer.

::

  wns max -330.43
  Startpoint: u_pair_sequencer/read_event[0]$_SDFFE_PP0P_
  Endpoint: u_neg_ingest/slot_held[7]$_SDFFE_PP0P_
   157.61  157.61 v u_pair_sequencer/read_event[0]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_L)
   131.06  442.73 v u_neg_ingest/_1979_/Y (INVx1_ASAP7_75t_L)
   ...
        -323.22   slack (VIOLATED)

The path reads the slot tables of the ingest by the event number, decides
the start of the next event in the sequencer, and returns to the ingest as a
slot release, in one cycle. Placement runs no timing repair, and the first
third of the path is high-fanout loading that repair will buffer. The rest is
logic depth that needs the release taken from a registered start decision.

The following table compares the two runs.

=====  ===========  ==========  ========================================
Run    WNS (ps)     TNS (ns)    Worst path
=====  ===========  ==========  ========================================
002    -549.8       -37.9       half select to the compare units
003    -330.4       -91.6       sequencer start to slot release
=====  ===========  ==========  ========================================

The target at this step, about -47 ps at placement, is not met. TNS grew
because many more endpoints of the sequencer and ingest now sit near the
worst slack. Clock tree, routing and sign-off timing were not run.
