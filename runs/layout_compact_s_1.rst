Mask set with spare cells: layout and sign-off
==============================================

Run ``layout-compact-s-1`` is ``make layout-compact-s`` at commit b628285, on
eight threads, in 3 minutes 20 seconds from the netlist to GDS (DEF md5
7380c16c). It is the compact derivative's flow with the spare stage after the
chains are stitched, and nothing else changed.

Spare stage
-----------

The stage placed 80 clusters::

  spares: 80 clusters (control 17, coarse 46, counter 17), 1120 cells

A first placement run (``place-compact-s``, not kept) gave 63 clusters, none
of them beside the counters. The stage matched the counter pattern against
the database's instance names, which keep the bus brackets escaped, so no
counter bit was found. Names are now taken without the escapes. The run
before that stopped at the first tie net, which the stage had marked
``dont_touch`` before connecting the cluster's inputs to it.

The placement was legal with the spares and the floorplan check passed. Global
routing ended with four gcell edges one track over (the compact had five),
and the router cleared them with no violation. At 892.9 ps the layout's own
clock report read +50.7 ps setup at SS and +10.3 ps hold at FF.

Trial of the counter change
---------------------------

Before the layout was taken as the mask set, the saturating-counter change
was mapped onto it with the metal-only round (``make eco-compact-m``), and
the round's own timer read the result at 892.9 ps (extracted wires, SS for
setup). Three versions of the round's spare assignment were tried. The mask
set itself was not changed.

==========  ============================================  ===============  =====================
trial       assignment                                    farthest spare   worst counter path
==========  ============================================  ===============  =====================
1           in plan order, halves of the detect by place  35.3 um (NOR4)   +1.6 ps,
                                                                           ``crc_errors[2]`` to
                                                                           ``crc_errors[31]``
2           low bits behind their QN inverters, first     39.3 um (NOR4)   -48.7 ps,
            level matched over all four counters                           ``crc_errors[11]`` to
                                                                           ``crc_errors[4]``
3           as 2, CRC_ERRORS combined in two stages       30.3 um (AO22)   +51.9 ps (+50.7 ps
                                                                           for the whole block)
==========  ============================================  ===============  =====================

In trial 1 a first-level NOR4 on ``crc_errors[2]``'s QN stood 35 um away. The
flop's QN load went to 8.8 fF and its delay to 143 ps, at the head of the
incrementer's ripple chain to bit 31. Trial 2 therefore took the sixteen
lowest bits from their QN inverters, which leaves the ripple chain's first
stage alone, and matched all first-level gates to spares together, closest
pair first. That moved the miss to CRC_ERRORS's combine, which was four
stages long (inverter, NOR2, NOR4, inverter) and had a ``NOR2xp33`` driving
9.6 fF to a NOR4 39 um away (339 ps transition). Trial 3 builds CRC_ERRORS's
toggle enable as AO22 of the flag and the two detect halves, its hold as a
NAND2 of that and the inverted unchecked flag, and the split-off "not
unchecked" term as a NOR4 that is off the critical path. Its worst counter
path had as much slack as the block's worst path, so the kit and the density
were kept and the layout was taken as final. The spare record of trial 3 is
in ``runs/compact_m_1.rst``.

Sign-off
--------

``signoff-compact-s1`` is the whole run of ``fec_rx_compact_s`` on this
layout, on eight jobs, in 16 minutes, with ``--record``. It wrote the level's
first rows of ``runs/signoff.csv``, so its record check was not compared::

  SIGNOFF PASS fec_rx_compact_s: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

===========================  =================  ====================
figure                       signoff-compact1   signoff-compact-s1
===========================  =================  ====================
setup slack, SS (ps)         +30.7              +55.9
hold slack, FF / SS (ps)     +9.9 / +26.4       +10.2 / +32.6
static drop VDD / VSS        2.02% / 1.90%      2.02% / 1.90%
mutants caught, all          30 of 30           30 of 30
mutants caught, control      20 of 20           20 of 20
coverage, lines / branches   99.8% / 98.6%      99.8% / 98.6%
power (mW)                   80.8               81.1
cell area (um2)              10,320             10,534
wire (um)                    456,945            462,209
``clk_flit`` skew, SS (ps)   31.2               19.1
router violations            0                  0
===========================  =================  ====================

The worst setup path is the CRC state loop (``product_first_q`` to
``state_q[23]``) and the worst hold path a scan link in the CRC array.

Own checks
----------

``make checks-compact-s`` passed: four-state start-up on the netlist, scan
shift through 16 chains (1,056 cycles, no failure), SLVT 1.84%, the
floorplan and scan check with the six spare rows (43 passed), the register
behind every flit pin, the route check, the clock check at every corner and
mode (skew 19.4 ps at SS), and equivalence of the final netlist with the RTL.
``make equiv-place-compact-s`` proved the placed netlist equal to the RTL.
``make handoff-compact-s`` built the hand-off views and its check passed in
both modes at SS and FF.

Not done: a second whole run to compare the record (the release run does
that), and detailed routing was started with four one-track overflow edges,
as the compact was.
