.. ==========================================================================
.. 026-trunk-repeater-half-way.rst : a repeater half-way along the trunk
.. ==========================================================================

==================================================
Run 026: a repeater half-way along the clock trunk
==================================================

Run 025's repeater beside the clock pin still drove the whole 154 um trunk
and made the slew at the root's input worse. Run 026 places the same
repeater (a BUFx16f on the root's input pin, ``flow/cts_prepare.tcl``)
half-way between the clock pin and the root, at (78.30, 33.13) um, so that
the chip's driver and the repeater each drive about 77 um. It runs the tree
stage and global routing of commit 5c2d3e9 with that change on run 022's
placed database (``make grt``, 6 threads), as run 025 did. The change in
the script against run 025 is the repeater's x, the strip's middle divided
by two, in place of the core's west edge plus 0.5 um.

Figures
=======

======================================  ===============  ===============  ===============
At global routing                       Run 026          Run 025          Run 022
======================================  ===============  ===============  ===============
slew at the root's input, SS            155.1 ps         397.7 ps         342.9 ps
slew at the repeater's input, SS        84.6 ps          17.4 ps          n/a
trunk net's guides, M2 and M3           none             43 and 45 um     none
clk at SS, with banks                   510.9-594.8 ps   545.5-631.8 ps   531.4-609.0 ps
skew at SS                              83.9 ps          86.3 ps          77.6 ps
skew at FF                              68.6 ps          62.4 ps          58.7 ps
setup, flow's estimate                  -70.7 ps         -7.1 ps          +35.6 ps
hold, flow's estimate                   +2.4 ps          +11.7 ps         +11.0 ps
======================================  ===============  ===============  ===============

The slew at the root's input falls to 155.1 ps, under half the limit, and
the trunk's two nets keep to M4 and above. The latencies fall by about
20 ps against run 022.

Three endpoints miss setup after the stage's repair, the worst
``scan_out[7]`` at -70.7 ps (run 022: +124.3 ps at sign-off at SS, its
worst output). That output's buffer stands beside the chain's last flop at
the east end and drives the pin on the west edge (run 021). The path, read
on the global routes of both runs at SS::

  run 026   scan_out_buffer_7/Y (BUFx16f)   80.98 fF   wire to the pin  630.29 ps, slew 1896.95 ps   slack -69.79 ps
  run 022   scan_out_buffer_7/Y (BUFx10)    77.36 fF   wire to the pin  507.90 ps, slew 1524.01 ps   slack +50.73 ps

The miss is the output's own wire, about 300 um across the strip with no
repeater, whose estimate on global routes moves by 122 ps between the two
runs; the clock paths of the two reports differ by less than 20 ps at the
launching register. The trunk repeater does not enter the path. The skew
on global routes is 6 to 10 ps higher than run 022's at both corners, and
hold fell to +2.4 ps, under the 12 ps margin.

Not kept in this session: the repeater fixes the slew it was meant for,
and the ``scan_out[7]`` miss comes from that output's unbuffered wire, a
weakness that run 021 found, but the change has not been routed
and the skew rose on global routes. The release's flow stands.
