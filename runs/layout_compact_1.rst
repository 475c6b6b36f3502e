Compact derivative: trial at the base's flow settings
=====================================================

Runs ``layout-compact-0`` and ``layout-compact-1``, 2026-12-21, the base's
synthesized netlist (md5 eddad43b), the compact outline (die 250.56 x
125.28 um, core 246.24 x 120.96 um) and the base's flow settings: target
density 0.55, timing- and routability-driven placement, the base's clock tree
and macro taps, repair after the tree with a hold margin of 10 ps, the
platform's 0.25 global-route adjustment. The pins were the compact plan's
(flit inputs at 0.144 um, flit outputs at 0.864 um, both on M4) and the M7
bands 101 tracks wide. Six threads, through global route only.

The first attempt stopped in detailed placement (DPL-0036, 101 sites short).
At 0.144 um each flit input lane's register region is 1.30 um tall, four rows
at most, and at the base's 5.4 um depth those rows hold only three of the
lane's eight scan flops each. The regions were made 10.8 um deep for the
derivative, which gives each lane the area it had in the base, and the second
attempt placed.

What the trial measured
-----------------------

==========================================  =====================  ===================
item                                        compact trial          base (``layout-6``)
==========================================  =====================  ===================
cells and macros over the core, floorplan   60.4%                  46.3%
cell area, scan netlist                     9,518 um2              9,548 um2
cell area, legal placement                  9,954 um2              9,984 um2
cell area, global route                     10,967 um2 (+15.2%)    10,865 um2 (+13.8%)
free rows filled, legal placement           about 51%              about 35%
hold buffers                                9,422                  8,860
setup repair: buffers, resized cells        404, 7,966             557, 16,114
overflow after global route                 3 edges (M3 1, M6 2)   1 edge
overflow after the repairs                  1 edge                 none
setup at SS, 892.9 ps, global route         +18.3 ps               +23.5 ps
hold at FF, global route                    +10.0 ps               +10.9 ps
==========================================  =====================  ===================

The figures are the flow's own, with global-route parasitics. The overflow
after the repairs is one track on one M3 edge at (55.3, 75.8) um, at the
corner of the north-east syndrome SRAM where the north syndrome channel opens
into the flit input band. At global placement the router found 15 edges over
capacity, all between x 45 and 99 um and y 30 and 84 um, that is in the
syndrome channels and in front of the regfile column.

Setup at SS at 892.9 ps by class, at global route:

==================  ==========  ==================================================
class               setup (ps)  worst path
==================  ==========  ==================================================
CRC state loop      +55.1       ``product_first_q`` to ``state_q[52]``
CRC products        +18.4       ``beat_data[67]`` to ``product_q[61]``
syndrome to patch   +18.9       ``loc1_log_s1[2]`` to ``loc2_position[6]``
flit ports          +74.5       ``flit_in_valid`` to ``beat_count[3]``
other               +52.7       ``in_valid`` to the syndrome SRAM address
==================  ==========  ==================================================

Where the hold buffers sit
--------------------------

``scripts/hold_buffers.py`` follows each hold buffer to the pins it pads:

==============  ===========  ======  =============================================
class           compact      base    cause
==============  ===========  ======  =============================================
chain link      8,935        8,244   the scan link from one flop to the next
input port      445          567     the flit inputs, min input delay 0 at the mean
                                     clock arrival
macro inputs    31           40      SRAM data and address, 50 ps of hold
register input  11           9       functional paths
==============  ===========  ======  =============================================

Ninety-five percent of the buffers pad scan links. We read the clock path of
every link against the chain order of the trial: 4,401 links join two flops
on one leaf of the tree and got no buffer, 494 join flops behind one clock
gate and got 2, and 9,523 join flops behind different clock gates and got
8,014. Such a link diverges near the root, so the 5% timing derate of the
slow-corner clock applies to most of both clock paths, and the skew of up to
15 ps between the gates comes on top. The order of the chains by strip and
location, which ignores the gates, is the cause. The margin is not, because
links on one leaf need no buffer at the same margin.

The input-port buffers come from the port budget. The flit inputs have a
minimum input delay of 0 from the mean clock arrival, and the input
registers, which the clock tree keeps near the mean as in the base, capture
up to 17 ps later at FF with the derate on top, so each input needs three or
four buffers. This is the specification's budget, and the base has the same
count.

Settings taken from the trial
-----------------------------

- Chain order by clock-gating group (``runs/layout_compact_2.rst``), for the
  chain links.
- Target density 0.55, the repair settings and the 10 ps hold margin of the
  base are kept. The trial legalized and met timing with them, and a margin
  change would act on every class alike.
- Budgets for the derivative: cell area at global route at most 12% over the
  scan netlist (the trial's 15.2% less the chain-link buffers), no overflow
  after global route, setup at SS of +10 ps or more at global route.
