.. ==========================================================================
.. 008-balanced-tree.rst : centre-rooted tree, hold buffers and route
.. ==========================================================================

==============================================================
Run 008: centre-rooted clock tree on split banks, route failed
==============================================================

The placement with the positive banks in two pairs, the scan enable tree
and the stitched chains (commit 4f2fdcb) read WNS -0.4 ps and TNS -1.5 ps
after placement, and a global route of that placement alone, with the clock
nets routed as signals, ended with no overflow:

::

  Total          2578944        704886           27.33%             0 /  0 /  0

The clock tree hooks of ``flow/cts_*.tcl`` were then run on it: a root
buffer at the middle of the core, the builder's H-tree below it, delay
buffers on the early gated branches, bank clock pins on the register tree
and axi_clk matched to clk.

::

  cts_prepare: root buffer clk_root at 156.60 31.32 um, the middle of the core
  cts_balance: 239 branches at slow, means 369.9 to 490.2 ps before, 479.1 to 501.2 ps after
  cts_balance: 547 delay buffers of BUFx2_ASAP7_75t_L added and 0 taken out again, 22.3 ps each

The repair after the tree ended at WNS -39.2 ps (TNS -3.59 ns), all in the
ET fraction stage into the compare units' bounds, and needed 9,270 hold
buffers:

::

  [INFO RSZ-0046] Found 5784 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 9270 hold buffers.

Most hold endpoints are scan inputs. With ``scan_en`` free in the flow, the
path from each scan flop to the next one's SI is timed, and it is a bare
clock-to-output, so nearly each needed its own buffer at a hold margin of
10 ps, one BUFx2 (about 10 ps at FF) at a time. Global routing of this
database ran its overflow rounds again, and was stopped after 20 minutes.

Fixes
=====

The following changes went into run 009.

* SLVT is loaded after an LVT-only synthesis, so that repair can swap the
  flavour of cells on the ET fraction paths (``ASAP7_USE_VT = LVT SLVT``).
* The hold cells HB1xp67 to HB4xp67 are freed after synthesis, and the hold
  margin is 5 ps, which leaves room for flat timing at the top level.
* The bank pin channels are 6.48 um wide (4.32 before) and the placement
  density is 0.58 (0.62 before), for the tree and hold buffers.
* The supply grid has M5 straps every 1.8 um, M6 centred and M7 every
  2.7 um, which the IR analysis of the placed database asked for.
