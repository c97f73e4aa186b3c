.. ==========================================================================
.. 001-first-synthesis.rst : cell count of the first synthesis at N = 4
.. ==========================================================================

=================================
Run 001: first synthesis at N = 4
=================================

The full RTL at N = 4 was synthesized by the flow (``make synth``, Yosys with
hierarchy kept, ``-noabc``, LVT first, an empty adder map) at commit 8eeb320.

The flow's statistics give the following counts.

==========================  ===========
Item                        Count
==========================  ===========
Cells, with the 8 banks     62,052
Buffers among them          about 2,900
Cell area                   10,336 um2
Pair unit                   about 1,916 cells each, 16 units
Lane group, less its units  1,140 cells each, 4 groups
==========================  ===========

A generic synthesis of the same RTL (``synth -flatten`` with ABC) gave 52,427
cells, so the count depends on the mapping by about a fifth.

Each negative lane carries four pair units and a lane group, about 8,800
cells. Taking that off or adding it gives about 53,200 cells at N = 3 and
about 70,900 at N = 5. By this count N = 3 comes nearest to the estimate of
50,000 cells. N stays at 4 for now, because N = 3 moves the event interval to
88 cycles and the latency bound to 104, and the throughput and latency goals
are stated for N = 4. The choice is open and listed in ``signoff/pending``.
