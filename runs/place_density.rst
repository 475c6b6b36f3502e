Placement density sweep
=======================

Runs ``place-d0.45`` to ``place-d0.65``, 2026-12-20, one netlist, global
placement with ideal clocks at the slow corner.

We swept the target density of the timing-driven placement from 0.45 to 0.65
on the frozen outline, and judged each run by the setup slack at both clocks
and by a global route of the placement:

=======  ============  ==========  ============  ==========================
density  WNS at 930.2  TNS (ps)    WNS at 892.9  gcell edges over capacity
=======  ============  ==========  ============  ==========================
0.45     -29.7         -73.8       -66.0         0
0.50     -137.1        -218.6      -173.4        1
0.55     -14.1         -14.1       -50.4         0
0.60     -31.4         -37.8       -67.7         4
0.65     +20.2         0.0         -16.1         15
=======  ============  ==========  ============  ==========================

The slack jumps from run to run, because single full adders (FAx1, used by
synthesis as XOR gates in the CRC1 products) are left on long wires, and 0.50
lost 137 ps on one such net. 0.65 met the base clock but overflowed 15 gcell
edges. We took 0.55, the best slack that still routes without overflow. The
repair after the clock tree later closed the CRC1 paths by sizing and
threshold swaps, so synthesis was left as it is.
