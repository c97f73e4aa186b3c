.. ==========================================================================
.. 025-trunk-repeater.rst : a repeater on the clock trunk
.. ==========================================================================

=========================================
Run 025: a repeater on the clock trunk
=========================================

Run 022 missed the signal slew limit at one pin: the clock root buffer's
input, 329.1 ps at SS against 320 ps. The clock pin at the west edge drives
the 154 um trunk to the root buffer at the strip's middle with no cell
between, so the slew there rests on the wire and on the chip's driver that
the constraints assume (a BUFx4). On run 022's global routes the same pin
reads 342.9 ps at SS, and the port's net runs on M4 to M7 (guides of 134,
75, 28 and 6 um on M4, M5, M6 and M7).

Run 025 puts a repeater ahead of the root in ``flow/cts_prepare.tcl``: a
BUFx16f, the root's own cell, inserted on the root's input pin and placed in
the first row sites inside the core at the clock pin's height. It runs the
tree stage and global routing of commit 5c2d3e9 (the release's flow) with
the repeater added, on run 022's placed database (``make grt``, 8
threads).

A first attempt inserted the repeater with ``insert_buffer -net`` on the
port's net. The new cell then came after the root, so the clock crossed the
trunk twice (the tree stage read latencies 140 ps higher), and the attempt
was stopped. The second inserts it with ``-load_pins`` on the root's input,
which gives pin, repeater, trunk, root, as the script now checks.

Figures
=======

======================================  ===============  ===============
At global routing                       Run 025          Run 022
======================================  ===============  ===============
slew at the root's input, SS            397.7 ps         342.9 ps
slew at the repeater's input, SS        17.4 ps          n/a
clk at SS, with banks                   545.5-631.8 ps   531.4-609.0 ps
skew at SS                              86.3 ps          77.6 ps
skew at FF                              62.4 ps          58.7 ps
setup, flow's estimate                  -7.1 ps          +35.6 ps
hold, flow's estimate                   +11.7 ps         +11.0 ps
======================================  ===============  ===============

The slew at the root's input got worse. The repeater drives the whole
trunk as the port did, and the trunk's new net has guides of 43 and 45 um
on M2 and M3 (94, 61, 21 and 3 um on M4 to M7), more than the pin access
at its two ends needs, where the port's net kept to M4 and above. The
platform's clock layers (M4 to M7) therefore did not hold for the net
that the script made; why was not traced. The latencies rose by about
15 ps and the skew by 9 ps at SS. Setup fell to -7.1 ps on global routes,
which was not looked into.

Not kept. Run 026 puts the repeater half-way along the trunk instead.
