.. ==========================================================================
.. 007-first-route-attempt.rst : stock tree and global route on run 006
.. ==========================================================================

==================================================
Run 007: stock clock tree and global route, failed
==================================================

The placed database of run 006 (commit cabab8f) was taken through the flow's
stock clock tree step, with ``flow/post_cts.tcl`` re-reading the constraints
and repairing, and then through global routing, to see where the routed flow
would stand before the clock tree and scan work were written.

Clock tree
==========

The stock builder put the 90 clock gates on the macro tree with the bank
clock pins, and built a subtree below each gate:

::

  [INFO CTS-0011]  Clock net "clk" for macros has 114 sinks.
  [INFO CTS-0011]  Clock net "clk_regs" for registers has 1753 sinks.
  [INFO CTS-0010]  Clock net "u_cluster_match/candidate_clock" has 1424 sinks.

Gated registers then arrived later than the free ones that feed them. The
repair after the tree read WNS -166 ps on a clock gate's enable at first,
ended at -51 ps (TNS -3.6 ns), and inserted 5,651 hold buffers:

::

  [INFO RSZ-0046] Found 2410 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 5651 hold buffers.

Most of them sit in front of lane group registers (600 endpoints) and the
cluster buffer's gated entries (360).

Global route
============

Global routing ran its overflow iterations for 15 minutes and finished with
congestion:

::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M4              470144        196431           41.78%             6 /  0 / 535
  M6              321646        108333           33.68%             4 /  1 / 769
  Total          2616764        898346           34.33%            14 / 13 / 2030
  [WARNING GRT-0115] Global routing finished with congestion.

Average use was 34%, but every overflowed cell lay between x = 160 and
210 um and above y = 25 um, over the four positive banks that stood side by
side at the centre. The banks block M1 to M4, so the centre's own east-west
nets (cluster buffer, compare units, accept loop, global select) could cross
the bank group only on M6.

Scan enable
===========

With ``scan_en`` held at 0 by case analysis, the flow left its 9,029 pins on
one unbuffered net. Once the flow left it free, ``repair_design`` made a
chain of 26 buffers along the strip:

::

    1.3   11.8    3.7  286.6 v scan_en (in)
   ...
   42   54.9   39.8   59.1 1944.9 v wire10718/Y (BUFx24_ASAP7_75t_L)
                            -1120.9   slack (VIOLATED)

Fixes
=====

The following changes went into the next run.

* The positive banks stand in two back-to-back pairs at the ends of the
  centre column, so the centre's logic has the full strip height in the
  middle (``flow/macro_place.tcl``).
* ``flow/scan_enable_tree.tcl`` builds a two-level buffer tree for
  ``scan_en`` from the placed positions after global placement.
* The flow leaves ``scan_en`` free, so that the scan paths get hold repair.
* The clock tree hangs the bank clock pins on the register tree and balances
  the gated branches (``flow/cts_*.tcl``).

Detailed routing was not started on this database.
