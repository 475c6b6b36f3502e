Flit reset and reload restart: the mended RTL in every level
============================================================

Two faults of the RTL that every level shares were found at the ports with
legal input, and mended in commit d47acd7.

* A beat 0 in the first cycle after a one-cycle flit reset was taken. The
  register block, and with it the flit-side copy of ``ENABLE``, leaves reset
  one cycle after the sequencer. The sequencer's registered view of the copy
  sampled the old ``ENABLE`` of 1 at the edge that cleared the copy, so the
  flit was taken with the old copy and left 25 cycles after its last beat
  with ``flit_out_crc_error``, counted in ``FLITS`` and ``UNCHECKED``. The
  sequencer now sees ``ENABLE`` at 0 while either flit reset is low.
* A reload restarted while row 98 of the old reload was issued or fetched
  (second trigger at T+99 or T+100) ended two cycles later, when that row was
  written. ``SET_VALID`` rose with ``LOADED_SET`` naming the new set while
  the restarted reload still wrote rows 0 to 98, so good flits were checked
  against a half-loaded set. A reload now ends only on a row-98 write with no
  row of it issued or fetched.

No other register that the raw flit reset releases reads a stage that leaves
reset later: in the first cycle after the reset, the input register, beat
counter, slot counter and flit count all see ``in_valid`` low, and the output
register was already held for that cycle.

Tests
-----

The CRC unit's test restarts a reload at T+98, T+99, T+100 and T+101, with
the same and with the other set, at both ``MATRIX_SETS`` values. A new
port-level test (``tests/unit/fec_rx_reset_tb.sv``, make target
``unit-reset``) gives ``fec_rx`` a one-cycle flit reset with beat 0 in the
next cycle, idle and in traffic, beside a control case without the reset. Both
run in CI with the other unit tests. On the RTL of e5dd05e they fail::

  ERROR: restart at trigger + 99, set 1 then set 1: reloading high 2 cycles after the restart, expected 101
  ERROR: restart at trigger + 100, set 0 then set 1: reloading high 1 cycles after the restart, expected 101
  ERROR: ... cycles 6361 to 6376: a flit out with none expected, crc_error 1
  ERROR: ... reset idle: FLITS reads 1, expected 0

and on the mended RTL both pass, in the simulator and in Verilator. The
restart cases at T+98 and T+101 pass on both, as the specification says they
should.

What was run
------------

Synthesis of the mended RTL (``synth-3``) gave another netlist: 47,188 cells
(47,178 by sign-off's count) against 47,959, with the same 15,374 registers but
about 1,600 fewer XOR and XNOR cells, and every instance renumbered. The
design is small enough that each level was built again from it with the
level's own, unchanged flow rather than patched by a functional ECO on the
old databases:

=====================  ======================  ==========================================================
level                  run                     how
=====================  ======================  ==========================================================
``fec_rx``             ``layout-7``            ``make layout`` from the new netlist
``fec_rx_b``           ``eco-2``               round 1 on ``layout-7``: no change needed
``fec_rx_c``           ``eco-c2``              round 1 on stepping B: one SLVT swap
``fec_rx_d``           ``eco-d2``              round 1 on stepping C with the patched RTL's new netlist
``fec_rx_e``           ``eco-e2``              round 1 on stepping B, after a change of the round (below)
``fec_rx_compact``     ``layout-compact-5``    ``make layout-compact``
``fec_rx_compact_s``   ``layout-compact-s-2``  ``make layout-compact-s``
``fec_rx_compact_m``   ``compact-m-2``         metal-only round on ``layout-compact-s-2`` with a new plan
``fec_rx_merged``      ``layout-merged-3``     ``make layout-merged``
=====================  ======================  ==========================================================

A functional ECO on each old database would have kept the released
placements, but it would have needed the old RTL beside the new one to build
them, and a change of a few gates in three places of nine databases, while
every flow above already runs from the sources in minutes. The limits of each
level hold on the new builds, as the sign-off runs below show.

Three things needed a change beyond the RTL:

* Stepping D's frozen table names the two flops after the log's chain
  segments. On ``layout-7`` the round puts the segments after
  ``crc_errors[7]`` and ``response_data[19]``, so the flops after them are
  ``unchecked[27]`` and ``flits[25]`` (commit f834c04).
* The metal-only plan of ``fec_rx_compact_m`` names gates of the synthesized
  netlist, and synthesis both renumbered them and mapped the counters
  differently. The plan was derived again (commit 7abd48c): 52 spares and 231
  changed nets, against 52 and 232, and the same twelve masks, V1 to M7.
  Without one of its pin moves the proof of the round ended undecided and
  make failed. The plan for ``layout-compact-s-1`` is kept, outside the
  build, in eco/retired/.
* Stepping E's round stopped after routing on the new stepping B (below).

Stepping E's round
------------------

The plan took 3,076 changes within the cap (estimate 0.2564 mW of workload
power and 5.61 uW of leakage). The round's reverts before routing left
+2.2 ps, but the rerouted downsized cells read -16.0 ps with 21 late
endpoints. Swap reverts, the only kind the round made after routing, mended
20 of them, and the last path had only downsized cells on it, so the round
stopped::

  Error: e_round_1.tcl, 58 1 late endpoints, 0 new hold endpoints and 0 pins over a limit that no swap can mend

The round now reverts swaps first and then, for a path that is still late,
its downsized cells, which it legalizes and routes again (commit 423bcf7):

=====================  ==========  ==========  ==========
step                   setup SS    TNS SS      hold FF
=====================  ==========  ==========  ==========
stepping B             +56.5       0           +7.8
plan made              -107.0      -3,702.4    +7.0
after reverts          +2.2        0           +6.9
after routing          -16.0       -75.9       +6.5
after routing again    +2.0        0           +6.6
=====================  ==========  ==========  ==========

(ps, the round's own timer.) Seven downsizes went back and 2,907 changes
stayed: 2,180 downsizes and 727 swaps, with 247 cells moved by 1.404 um at
most, 4.724% of the instances since the base and 0.80% SLVT.

Sign-off
--------

Each level then had a whole sign-off run with ``--record`` on its new build
(run record "Sign-off runs", section "The nine levels on the mended RTL"), and
all nine ended in SIGNOFF PASS:

=====================  ======================  ==============  ===========  ==========
level                  run                     setup SS (ps)   hold (ps)    power (mW)
=====================  ======================  ==============  ===========  ==========
``fec_rx``             ``signoff-10``          +97.7           +7.8 FF      78.64
``fec_rx_b``           ``signoff-b2``          +61.4           +7.8 FF      80.75
``fec_rx_c``           ``signoff-c2``          +9.8            +7.8 FF      84.57
``fec_rx_d``           ``signoff-d3``          +9.8            +7.8 FF      84.62
``fec_rx_e``           ``signoff-e2``          +10.8           +7.7 FF      80.56
``fec_rx_compact``     ``signoff-compact2``    +60.8           +9.8 FF      80.87
``fec_rx_compact_s``   ``signoff-compact-s2``  +22.2           +9.1 FF      80.61
``fec_rx_compact_m``   ``signoff-compact-m2``  +21.9           +9.1 FF      80.62
``fec_rx_merged``      ``signoff-merged3``     +41.1           +8.7 FF      65.33
=====================  ======================  ==============  ===========  ==========

Their rtl and equiv checks prove each final netlist equal to the mended RTL
(stepping D's to the patched RTL, ``fec_rx_compact_m``'s to the saturating
RTL), beside the project's own equivalence steps of each round. The own
checks of all nine levels pass but one (below), and the hand-off views of all
nine were built.

What failed or was not checked
------------------------------

* Stepping E's round failed once on the new stepping B, as above, before its
  change.
* The metal-only round runs no timer. The change's paths were timed only by
  the whole sign-off run of ``fec_rx_compact_m``.
* The static drop is higher on every level built from ``layout-7``, with
  its worst point now at a macro clock tap beside the regfile column
  (88.3, 75.3 um), within the 3% limit.
* Stepping E saves 0.1896 mW of workload power against stepping B by
  sign-off (80.754 to 80.564 mW), 74.0% of the plan's estimate of
  0.2564 mW, so ``make recovery-check`` fails against the specification's
  80%. Its leakage saving, 5.24 uW, is 93.4% of the estimate. Internal
  power fell by 0.174 mW and switching by 0.010 mW. Before routing the
  reverts put 152 changes back whole and stepped 185 SLVT swaps back to LVT,
  against 104 and 199 in ``eco-e1``. By group, the power split gives
  0.034 mW saved in the hold buffers (estimate 0.027 mW) and 0.147 mW in
  the other logic (estimate 0.230 mW), nearly all of it internal power, with
  0.004 mW of switching. Why the other logic falls short was not traced
  further, and the 169 changes of the cap that the reverts freed were not
  used.
* The hand-off check of ``fec_rx_compact_m`` fails in shift mode at SS: the
  hand-off SDC's setup slack is 6,910.4 ps against sign-off's 6,915.6 ps, a
  gap of 5.2 ps over the check's 3 ps, on ``scan_in[1]`` into
  ``out_unchecked``. The port delays count from the register whose clock
  arrival lies nearest the mean. The hand-off SDC is written with both
  corners loaded and keeps ``fec_rx_compact_s``'s reference register, while
  sign-off, one corner a session, chose for ``fec_rx_compact_m`` a register
  whose clock arrives 5.2 ps earlier at SS. Every other mode and corner, and
  every other level's check, is within 3 ps.
* ``layout-compact-5`` and ``layout-merged-3`` end global route with one
  gcell edge one track over, which the router cleared; ``layout-7`` and
  ``layout-compact-s-2`` end with none.
