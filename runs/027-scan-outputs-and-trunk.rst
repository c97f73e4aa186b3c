.. ==========================================================================
.. 027-scan-outputs-and-trunk.rst : scan outputs, trunk repeater, late subtree
.. ==========================================================================

=====================================================================
Run 027: scan outputs beside their pins, trunk repeater, late subtree
=====================================================================

Run 027 is ``make signoff NUM_CORES=12 SIGNOFF_JOBS=4`` on a clean clone of
commit 673a08d, which adds three changes to the release flow:

- each scan chain's output buffer goes beside its pin, and the mode files
  limit the slew at every output to 320 ps (commit 762df50),
- the repeater of run 026 half-way along the clock trunk (commit 0deea25),
- detailed routing bounded at eight rounds in place of five (commit 673a08d).

The run was stopped in the first round of detailed routing, since the
core clock skew read 124.2 ps at SS on the global routes. A CI run (3
cores) shared the machine during placement.

Scan outputs
============

Run 022's routed database, read with a 320 ps limit on the outputs, has four
scan outputs over it at SS::

  scan_out[7]    320.00  1333.08  -1013.08 (VIOLATED)
  scan_out[4]    320.00  1038.46   -718.46 (VIOLATED)
  scan_out[3]    320.00   695.19   -375.19 (VIOLATED)
  scan_out[5]    320.00   368.62    -48.62 (VIOLATED)

Each chain's output buffer stood beside the chain's last flop and drove the
wire to the west pin, up to 300 um, which no limit bounded, since the
outputs had no slew limit in the constraints. ``flow/scan_stitch.tcl`` now
places the buffer beside its pin, so the long wire ends on a cell, and the
resize step of placement repeats it. On run 022's placed database the
resize step's repair then put three BUFx6f on the wire of ``scan_out[7]``.
On run 027's placed database no pin is over its slew limit. The following
table gives the outputs' data arrival at SS on ideal clocks, so without the
clock's insertion delay. The 637 ps that commit 762df50 quotes for
``scan_out[7]`` is run 026's arrival on global routes with the clock tree's
565 ps in it.

=============  ===================  =====================
Output         Run 027, placed      Run 022, placed
=============  ===================  =====================
scan_out[7]    320.3 ps, 3 BUFx6f   433.5 ps, no repeater
scan_out[5]    308.6 ps, 2 BUFx5    296.6 ps
=============  ===================  =====================

Clock trunk
===========

On the global routes the slew at the root's input is 125.1 ps at SS (run
022: 342.9 ps), and the repeater's input 63.2 ps. No pin is over its slew
limit on the global routes at SS.

Late subtree
============

``scripts/clock_leaves.tcl`` on the global routing database read 486.9 to
611.1 ps at SS (124.2 ps) and 71.1 ps at FF. About 105 registers, below the
11 leaf buffers of one level-4 buffer of the tree in lane groups 0 and 1,
came about 80 ps after the bulk::

  LH within 40 ps of earliest: 8432   of latest: 105
  LH within 100 ps of earliest: 8666   of latest: 2893

The path to one of them at SS::

  clkbuf_3_0_0_clk_centre17049_regs/Y (BUFx8)    19.07 fF   41.23 ps
  clkskew_20117253/Y (BUFx2)                       0.72 fF   11.34 ps
  clkskew_20217254/Y (BUFx2)                      13.65 fF   90.17 ps
  clkskew_59717649/Y (BUFx2)                       0.97 fF   14.61 ps
  clkbuf_4_1__f_clk_centre17049_regs/Y (BUFx12)   34.16 fF   48.11 ps   fanout 12
  clkbuf_leaf_21_clk_centre17049_regs/Y (BUFx12)  13.46 fF   25.18 ps

Two faults combine here. The tree builder hung one flop straight on the
level-4 buffer that also feeds the 11 leaf buffers. ``flow/cts_balance.tcl``
took that buffer for a leaf, whose branch is the one flop, and put three
delay buffers ahead of it, so every leaf below it came three delay buffers
late. The branch trim on the first global route then found negative bank 0
late, whose buffer hung on one of those leaves' nets; it fed the bank one
stage further up, onto the delay chain, and, as the bank was still late,
one delay buffer further up again. The BUFx2 there drove 67 um of wire to
the bank's buffer, at 90 ps of slew. The trim reads the same spread before
and after it::

  cts_balance: 292 branches at slow, means 343.3 to 452.0 ps before, 441.7 to 501.7 ps after
  grt_clock_trim: clk registers 465.7 to 579.3 ps before, 474.6 to 589.8 ps after

Run 022 had no such net: its only net with both flops and buffers on it is
a leaf that the leaf split had given a buffer.

=====================================  ==============  ==============
At global routing                      Run 027         Run 022
=====================================  ==============  ==============
slew at the root's input, SS           125.1 ps        342.9 ps
skew at SS                             124.2 ps        77.6 ps
skew at FF                             71.1 ps         58.7 ps
setup, flow's estimate                 +35.0 ps        +35.6 ps
hold at FF, flow's estimate            +12.1 ps        +11.0 ps
design area                            10,674 um2      n/a
=====================================  ==============  ==============

The fixes are commit 53f4163 (with 94292f3), which gives flops on a net
that also feeds buffers a leaf buffer of their own before the balance, and
commit f32fb5f, which feeds a late bank's buffer above any delay buffers
and takes no delay buffer of another branch away for a bank. Run 028 judges
them on this run's placed database.

Not checked
===========

The run was not routed, so the eight-round bound of detailed routing, the
routed scan outputs and the routed root slew are not judged here.
