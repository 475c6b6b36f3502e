Sign-off runs
=============

Runs ``signoff-0`` to ``signoff-2``, 2026-12-20,
``signoff run signoff/fec_rx.toml -j 8 --out build/signoff/full``. Every run
empties that folder, so the log and ``report.json`` of each whole run are kept
as ``build/pnr/signoff_full_N.log`` and ``build/pnr/signoff_full_N_report.json``.

signoff-0 (stopped)
-------------------

Stopped after three minutes, when every check that reads the final netlist
had failed on the same line::

  ERROR rtl          0 of 1 items passed, 31 s
          error run: yosys exited with 1: .../layout/final.v:189467: ERROR: Cannot add cell
          `\macro_clock_tap_0' because a signal with the same name was already created

The macro clock tap buffers and their nets had one name each. The nets are now
``macro_clock_N``, and the layout was run again (``layout-2``, with the
same slack as before the rename).

signoff-1, the first whole run (layout-2)
-----------------------------------------

26 minutes. The verdict line::

  SIGNOFF FAIL fec_rx (not signed off): 16 passed; failed: bench, coverage, mutants, gatesim, equiv,
  rtl, structure, crossings, power, ir, electrical, goals, record

============  ====================================================================
check         failure and cause
============  ====================================================================
equiv, rtl    115 registers and 12 macro inputs differ from the netlist, all in the
              beat sequencer: the placement came from an earlier netlist
electrical    26 pins over the 0.32 ns slew limit, worst 0.4405 ns at
              ``scan_en_branch_buffer_35/A``: the ``scan_en`` root net was
              ``dont_touch`` and never repaired
bench         ``RESET_STATUS after power-up read 00000000, expected 00000001``:
              the testbench was being changed at the time; coverage, mutants,
              gatesim, power, ir and goals failed on the same run
structure     ``ahb_htrans[0]`` unread and not listed
crossings     2,692 crossings with no ``[[crossing]]`` entry yet
record        no row in ``runs/signoff.csv``
============  ====================================================================

Layout, timing and decks passed: placement, grid, lvs, parasitics, slack
(setup +65.7 ps at SS, hold +8.6 ps at FF), corners, clocks (skew 20.1 ps,
ports 13.8 ps from the mean), routing, drc and sdc. Our own report on the
same database read +60.0 and +8.7 ps.

The layout was then made again from the current netlist, with the
``scan_en`` nets freed for repair (``layout-3``, see its record). The
configuration had meanwhile gained the crossings and the unread input, and the
testbench had been mended, so a second whole run followed on the layout as
delivered.

signoff-2, whole run on layout-3
--------------------------------

27 minutes. The verdict line and the failing items::

  SIGNOFF FAIL fec_rx (not signed off): 26 passed; failed: mutants, ir, record;
  not applicable: frozen, antenna, rebuilt, levels, faults

  FAIL  ir           0 of 2 items passed, 1291 s
          fail drop/VDD: 3.626 % (at most 3), 25.4 mV at u_delay_buffer.g_bank[0].g_half[1].u_regfile.u_macro (95.062, 85.68)
          fail drop/VSS: 3.0533 % (at most 3), 21.4 mV at u_delay_buffer.g_bank[0].g_half[1].u_regfile.u_macro (95.062, 85.68)
  FAIL  mutants      1 of 2 items passed, 1482 s
          fail all: 73.333 % (at least 85), 22 of 30 caught (0 others proved equivalent)
  ERROR record       0 of 1 items passed, 0 s
          error run: runs/signoff.csv has no row for fec_rx: run once with --record, and commit it

=====================  =========  =========
figure                 signoff-1  signoff-2
=====================  =========  =========
setup slack, SS (ps)   +65.7      +83.0
hold slack, FF (ps)    +8.6       +7.4
clock skew (ps)        20.1       27.0
port skew (ps)         13.8       14.8
clock slew (ps)        27.6       26.1
cell area (um2)        10,595     10,522
router violations      0          0
drc violations         0          0
power (mW)             --         78.7
IR drop, VDD           --         3.63%
=====================  =========  =========

The drop sits entirely in the regfile column: all four regfiles lose 24 to
25 mV on VDD, while the die averages 1.9 mV. The power check adds the
specification's macro powers to what each macro's Liberty draws in the
workload, so a regfile takes 5.9 + 1.5 = 7.4 mW (30 mW in the 8.4 um wide
column), where the early analysis took 1.5 mW. Each regfile is fed only over
the M5 straps (5.4 um pitch) that cross its M4 supply pins. A denser macro
grid over the column (M5 and M6 straps at a fine pitch over the regfiles,
joined to the M7 pair between the bands there) is the fix we would try first,
checked with the drop analysis on the sign-off's instance powers before the
next whole run.

Unchecked here: the 59 CRC state compare points of ``rtl`` rest on random
cycles, and ``drc`` ran on 87 of the die's 435 windows.

signoff-5, the recorded whole run (layout-4)
--------------------------------------------

Run from a clean worktree of commit 9490881 on the layout of ``layout-4``,
``signoff run signoff/fec_rx.toml -j 8 --record``, 34 minutes. It follows the
power grid change of ``layout-4`` (runs/layout_ir_drop.rst), the bench's tests
for two mutant survivors, and the removal of the mutants and record rows from
the pending list. The verdict line::

  SIGNOFF PASS fec_rx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures from its report, against ``signoff-2``:

==========================  ===============  ===============
figure                      signoff-2        signoff-5
==========================  ===============  ===============
setup slack, SS (ps)        +83.0            +56.9
hold slack, FF (ps)         +7.4             +8.9
static drop VDD / VSS       3.63% / 3.05%    1.76% / 1.62%
mutants caught, all         22 of 30         29 of 30
mutants caught, control     --               20 of 20
coverage, lines / branches  --               99.8% / 98.6%
clock skew at flops (ps)    27.0             29.5
power (mW)                  78.7             78.8
==========================  ===============  ===============

The remaining mutant survivor is a register file's read enable stuck at 1,
which only adds reads that no output uses; the sign-off command's proof and
its set-aside rule both leave it undecided, so it counts as a survivor. The
uncovered lines are the ``default`` arm of the flit side's read index, which no
fabric command reaches, and two arms of the fabric side's configuration read
just after a fabric reset. The verdict lines of every check are in
runs/signoff_final_excerpt.txt.

signoff-6, after the bench's last tests
---------------------------------------

The same layout, run again from commit 1fc489e after the bench gained its
tests for the handshake survivors of a second mutant draw. It ends in::

  SIGNOFF PASS fec_rx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

and its record check finds every figure of ``signoff-5`` again. The verdict
lines in runs/signoff_final_excerpt.txt are from this run.

The default draw now catches 30 of 30 and 20 of 20 in control logic. The draw
with ``--seed 2`` catches 30 of 30 over all modules and 19 of 20 in control
logic. Its survivor, the fabric side's ``issued`` flag stuck at 0, could only
show when acknowledge and not-ready rise in the same cycle, which the
handshake never does, and the two handshake proofs (``make formal``) show that
it cannot change a port. The sign-off command does not set it aside, so it
stays a survivor of that draw.

signoff-7 to signoff-9 and signoff-b1, the rebuilt and frozen base
------------------------------------------------------------------

The base was rebuilt with the fixed pin plan and the new regfile column (run
record runs/layout_pin_plan.rst). ``signoff-7`` on ``layout-5`` passed with 28
checks. ``signoff-8`` on ``layout-6`` failed one check::

  FAIL  design       13 of 14 items passed, 79 s
          fail bench/inside: 1 places where the bench reaches inside the design: tb/fec_rx_tb.sv:2595 bind fakeregfile_64x64

The bench's new read check had bound a tap into the register-file model.
The model now notes its own reads in a package of its own, and the bench
reads that package. Both whole runs then ran side by side from commit
bf049ab, each on seven jobs, in 31 minutes::

  SIGNOFF PASS fec_rx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS fec_rx_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Both were recorded in runs/signoff.csv, so their record checks compared
nothing. The worst setup path of the base at SS is the input port path from
``flit_in_valid`` to the beat counter, and that of stepping B is the CRC state
loop (``product_first_q`` to ``state_q[19]``).

==========================  ===============  ===============  ===============
figure                      signoff-6        signoff-9        signoff-b1
==========================  ===============  ===============  ===============
layout                      layout-4         layout-6         eco-1
flit clock period (ns)      0.9302           0.9302           0.8929
setup slack, SS (ps)        +56.9            +74.9            +45.3
hold slack, FF (ps)         +8.9             +6.7             +6.7
static drop VDD / VSS       1.76% / 1.62%    1.74% / 1.69%    1.80% / 1.74%
mutants caught, all         29 of 30         30 of 30         30 of 30
mutants caught, control     20 of 20         20 of 20         20 of 20
coverage, lines / branches  99.8% / 98.6%    99.8% / 98.6%    99.8% / 98.6%
power (mW)                  78.8             78.9             81.0
frozen                      --               --               0 changes
==========================  ===============  ===============  ===============

The frozen check of ``signoff-b1`` holds ports, logic, clock tree, pins, pin
order and outline to the base DEF with no change and no exception. The
verdict lines of both runs are in runs/signoff_final_excerpt.txt.

signoff-c1, stepping C
----------------------

``signoff-c1`` is the whole run of ``fec_rx_c`` on the database of stepping-C
ECO round 1 (``eco-c1``), from commit 010fb8a, on eight jobs, in 17 minutes,
with ``--record``::

  SIGNOFF PASS fec_rx_c: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

==========================  ===============  ===============
figure                      signoff-b1       signoff-c1
==========================  ===============  ===============
layout                      eco-1            eco-c1
flit clock period (ns)      0.8929           0.8333
setup slack, SS (ps)        +45.3            +10.6
hold slack, FF (ps)         +6.7             +6.7
static drop VDD / VSS       1.80% / 1.74%    1.90% / 1.84%
mutants caught, all         30 of 30         30 of 30
mutants caught, control     20 of 20         20 of 20
coverage, lines / branches  99.8% / 98.6%    99.8% / 98.6%
power (mW)                  81.0             84.9
frozen                      0 changes        0 changes (4 cells resized in
                                             Vt, 0 added, removed or moved,
                                             0 nets routed again)
==========================  ===============  ===============

The worst setup path at SS is the CRC state loop, ``product_first_q`` to
``state_q[25]``, whose cells no round changed. The worst drop is at the
register file of bank 0, half 0, at the top of the regfile column. The frozen
check holds the ports, logic, clock tree, pins, pin order and outline of the
base DEF with no exception; the four threshold swaps are not among the kept
items. The verdict lines are in runs/signoff_final_excerpt.txt.

signoff-d2, stepping D
----------------------

``signoff-d2`` is the whole run of ``fec_rx_d`` on the database of stepping-D
round 1 (``eco-d1``), from commit 28486a2, on eight jobs, in 17 minutes, with
``--record``. Its design file names the patched RTL and bench copies under
``build/d``, and its frozen table excepts the log's 35 flops, the 34 flops
whose cone changed and the two flops after the log's chain segments::

  SIGNOFF PASS fec_rx_d: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

==========================  ===============  ==================================
figure                      signoff-c1       signoff-d2
==========================  ===============  ==================================
layout                      eco-c1           eco-d1
flit clock period (ns)      0.8333           0.8333
setup slack, SS (ps)        +10.6            +10.6
output setup, SS (ps)       .                +165.7 (``flit_out_crc_error``)
hold slack, FF (ps)         +6.7             +6.7
static drop VDD / VSS       1.90% / 1.84%    1.90% / 1.84%
mutants caught, all         30 of 30         30 of 30
mutants caught, control     20 of 20         20 of 20
coverage, lines / branches  99.8% / 98.6%    99.8% / 98.6%
power (mW)                  84.9             84.9
synthesized cells           47,949           47,700 (the patched RTL)
cell area (um2)             10,734           10,762
timed endpoints             64,748           64,888
frozen                      0 changes        71 logic and 35 clock-tree changes,
                                             all of them excepted
==========================  ===============  ==================================

The worst setup path at SS is still the CRC state loop, ``product_first_q`` to
``state_q[25]``, which the round did not touch. ``signoff-d1``, the first whole
run on a stepping-D database, was stopped after its parasitics check found
five nets without wires (``runs/eco_d1.rst``). The verdict lines are in
runs/signoff_final_excerpt.txt.

signoff-compact1, the compact derivative
----------------------------------------

``signoff-compact1`` is the whole run of ``fec_rx_compact`` on the derivative's
routed database (``layout-compact-4``, ``runs/layout_compact_4.rst``), from
commit dc878bc, on eight jobs, in 15 minutes, with ``--record``. The level
reads the base's synthesized netlist and design file, the functional
constraints at 892.9 ps with the power workload run at that period, and the
shift constraints. It freezes nothing::

  SIGNOFF PASS fec_rx_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

==========================  ===============  ==================================
figure                      signoff-b1       signoff-compact1
==========================  ===============  ==================================
layout                      eco-1 (base)     layout-compact-4
die area (um2)              40,646.7         31,390.2
flit clock period (ns)      0.8929           0.8929
setup slack, SS (ps)        +45.3            +30.7
hold slack, FF (ps)         +6.7             +9.9
static drop VDD / VSS       1.80% / 1.74%    2.02% / 1.90%
mutants caught, all         30 of 30         30 of 30
mutants caught, control     20 of 20         20 of 20
coverage, lines / branches  99.8% / 98.6%    99.8% / 98.6%
power (mW)                  81.0             80.8
cell area (um2)             10,734           10,320
wire (um)                   445,139          456,945
==========================  ===============  ==================================

The worst setup path at SS is the error locator's second stage,
``loc1_log_s1[0]`` to ``loc2_position[6]``, and the worst hold path a scan
input in the CRC matrix array. ``signoff-compact0``, the same run before the
level had a recorded row, passed every other check. The verdict lines are in
runs/signoff_final_excerpt.txt.

signoff-compact-s1 and signoff-compact-m1, the mask set and the metal-only change
----------------------------------------------------------------------------------

``signoff-compact-s1`` is the whole run of ``fec_rx_compact_s`` on
``layout-compact-s-1`` (``runs/layout_compact_s_1.rst``), from commit b628285,
and ``signoff-compact-m1`` the whole run of ``fec_rx_compact_m`` on the round
``compact-m-1`` (``runs/compact_m_1.rst``), from commit 8494e14. Both ran on
eight jobs, in about 16 minutes each, with ``--record``, and wrote their
levels' first rows. ``fec_rx_compact_m`` reads the patched RTL, its
synthesized netlist and the patched bench, and freezes the layout against
``fec_rx_compact_s``'s DEF::

  SIGNOFF PASS fec_rx_compact_s: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS fec_rx_compact_m: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

==========================  ================  ==================  ==================
figure                      signoff-compact1  signoff-compact-s1  signoff-compact-m1
==========================  ================  ==================  ==================
layout                      layout-compact-4  layout-compact-s-1  compact-m-1
setup slack, SS (ps)        +30.7             +55.9               +55.9
hold slack, FF / SS (ps)    +9.9 / +26.4      +10.2 / +32.6       +10.2 / +32.6
error counters, setup SS    +64.1             +64.1               +57.3
static drop VDD / VSS       2.02% / 1.90%     2.02% / 1.90%       2.02% / 1.90%
mutants caught, all         30 of 30          30 of 30            30 of 30
mutants caught, control     20 of 20          20 of 20            20 of 20
coverage, lines / branches  99.8% / 98.6%     99.8% / 98.6%       99.8% / 98.6%
power (mW)                  80.8              81.1                81.1
cell area (um2)             10,320            10,534              10,534
synthesized cells           47,949            47,949              48,091
==========================  ================  ==================  ==================

``frozen`` of ``fec_rx_compact_m`` passed its six items with no exception, so
every cell, fill and tie cell kept its master and place, and the pins, pin
order, outline, clock tree and ports are those of the mask set. The verdict
lines are in runs/signoff_final_excerpt.txt.

signoff-merged1, the derivative with merged memories
----------------------------------------------------

``signoff-merged1`` is the whole run of ``fec_rx_merged`` on
``layout-merged-1`` (``runs/layout_merged_1.rst``), from commit 55075b4, on
eight jobs, in 11 minutes 19 seconds, with ``--record``. It wrote the level's
first rows. The level reads the derivative's RTL (rtl/ with rtl/merged in
place of three files), its synthesized netlist, and the released bench with
``eco/merged_tb.patch`` on a copy under ``build/merged``::

  SIGNOFF PASS fec_rx_merged: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Both modes' timing sessions read the derate for the three masters that the
configuration names, as their logs show::

  derate: fakeram7_64x256, 1 library cells
  derate: fakeregfile_128x64, 1 library cells
  derate: fakeram_256x128, 1 library cells

==========================  ==================  ==================
figure                      signoff-b1          signoff-merged1
==========================  ==================  ==================
layout                      layout-6            layout-merged-1
setup slack, SS (ps)        +45.3               +53.6
hold slack, FF / SS (ps)    +6.7 / +25.5        +5.6 / +30.8
static drop VDD / VSS       1.80% / 1.74%       1.15% / 1.28%
mutants caught, all         30 of 30            30 of 30
mutants caught, control     20 of 20            20 of 20
coverage, lines / branches  99.8% / 98.6%       99.8% / 98.6%
power (mW)                  81.0                65.1
cell area (um2)             10,734              10,685
synthesized cells           47,949              47,212
==========================  ==================  ==================

The bench's ten runs passed on the RTL, and the gate-level runs passed on the
synthesized and the final netlist from every start state that the command
draws. The power and drop figures rest on the assumed macro powers and the
typical-only views and are estimates. The verdict lines are in
runs/signoff_final_excerpt.txt.

signoff-e1, stepping E
----------------------

``signoff-e1`` is the whole run of ``fec_rx_e`` on the database of its round
1 (``runs/eco_e1.rst``), from commit e511b72, on eight jobs, in 11 minutes 52
seconds, with ``--record``. It wrote the level's first rows. Its ``[frozen]``
table holds stepping B's DEF: ports, logic, clock tree, pins, pin order and
outline unchanged, with 2,996 cells resized (threshold swaps count as
resized), 153 moved and 4,244 nets routed again::

  SIGNOFF PASS fec_rx_e: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

==========================  ==================  ==================
figure                      signoff-b1          signoff-e1
==========================  ==================  ==================
layout                      layout-6            eco-e1
setup slack, SS (ps)        +45.3               +8.0
hold slack, FF / SS (ps)    +6.7 / +25.5        +4.9 / +25.8
static drop VDD / VSS       1.80% / 1.74%       1.80% / 1.74%
mutants caught, all         30 of 30            30 of 30
mutants caught, control     20 of 20            20 of 20
coverage, lines / branches  99.8% / 98.6%       99.8% / 98.6%
power (mW)                  81.0                80.8 (goal below 81.0)
leakage, TT (mW)            1.318               1.313
cell area (um2)             10,734              10,711
clock skew, SS (ps)         33.9                34.4
==========================  ==================  ==================

The bench's runs passed on the RTL and the gate-level runs on the final
netlist, unchanged, since stepping E changes no function. The power and drop
figures rest on the specification's macro powers and the typical-only views
and are estimates. The verdict lines are in runs/signoff_final_excerpt.txt.

signoff-merged2, the derivative with its chains by gating group
---------------------------------------------------------------

``signoff-merged2`` is the whole run of ``fec_rx_merged`` on
``layout-merged-2`` (``runs/layout_merged_2.rst``), with the scan chains
ordered by gating group in windows of 400 flops, on eight jobs, in 12 minutes
4 seconds, with ``--record``. It replaced the level's rows of
``signoff-merged1``::

  SIGNOFF PASS fec_rx_merged: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

==========================  ==================  ==================
figure                      signoff-merged1     signoff-merged2
==========================  ==================  ==================
layout                      layout-merged-1     layout-merged-2
hold buffers                8,588               2,017
setup slack, SS (ps)        +53.6               +55.0
hold slack, FF / SS (ps)    +5.6 / +30.8        +9.4 / +30.0
static drop VDD / VSS       1.15% / 1.28%       1.15% / 1.28%
power (mW)                  65.1                65.1
cell area (um2)             10,685              10,197
signal wire (um)            457,901             466,792
clock skew, SS (ps)         21.8                27.1
==========================  ==================  ==================

Mutants (30 of 30 and 20 of 20) and coverage are unchanged, since the RTL and
bench are. The power and drop figures rest on the assumed macro powers and the
typical-only views and are estimates.

The nine levels on the mended RTL
---------------------------------

After the mend of the flit reset and the reload restart (run record "Flit
reset and reload restart: the mended RTL in every level"), each level had a
whole run of its own, on eight jobs, with ``--record``, up to three at a time. Each
replaced its level's rows in runs/signoff.csv. All nine ended in SIGNOFF PASS,
with the same checks as before: 28 for the base and the three derivatives
without ``[frozen]``, 29 for the others.

==========================  ==================  ==================  ==========  ==========  =========
level                       run, layout         setup SS (ps)       hold FF     power (mW)  IR VDD
                                                                    (ps)
==========================  ==================  ==================  ==========  ==========  =========
``fec_rx``                  signoff-10,         +74.9 to +97.7      +7.8        78.64       2.25%
                            layout-7
``fec_rx_b``                signoff-b2, eco-2   +45.3 to +61.4      +7.8        80.75       2.33%
``fec_rx_c``                signoff-c2, eco-c2  +10.6 to +9.8       +7.8        84.57       2.49%
``fec_rx_d``                signoff-d3, eco-d2  +10.6 to +9.8       +7.8        84.62       2.49%
``fec_rx_e``                signoff-e2, eco-e2  +8.0 to +10.8       +7.7        80.56       2.49%
``fec_rx_compact``          signoff-compact2    +30.7 to +60.8      +9.8        80.87       2.02%
``fec_rx_compact_s``        signoff-compact-s2  +55.9 to +22.2      +9.1        80.61       2.02%
``fec_rx_compact_m``        signoff-compact-m2  +55.9 to +21.9      +9.1        80.62       2.02%
``fec_rx_merged``           signoff-merged3     +55.0 to +41.1      +8.7        65.33       1.15%
==========================  ==================  ==================  ==========  ==========  =========

The setup column gives the level's last recorded run and then the new one.
Hold at FF was +6.7 ps in the first four levels and is +7.8 ps, on the same
scan link between two rows of the CRC matrix in all of them
(+7.7 ps in stepping E). The merged derivative's +8.7 ps is in shift mode, from
``scan_in[15]`` into the fabric side's staging register. The static drop of the levels
built on ``layout-7`` rose from 1.7 to 1.9% to 2.2 to 2.5%, with its worst
point at a macro clock tap beside the regfile column (88.3, 75.3 um), within
the 3% limit. Mutants (30 of 30 and 20 of 20 on every level) and coverage
(99.8% of lines, 98.6% of branches) are unchanged. The power and drop figures
rest on the specification's macro powers and the typical-only views and are
estimates. The verdict lines are in runs/signoff_final_excerpt.txt.

signoff-e3, stepping E with the plan priced at each cell's slews and loads
--------------------------------------------------------------------------

Stepping E was built again with the new plan (run record "Stepping E: the
plan priced at each cell's slews and loads") and had a whole run on eight
jobs with ``--record``, from commit 3595a77, in 23 minutes 38 seconds. It
replaced stepping E's rows in runs/signoff.csv and ended in SIGNOFF PASS with
29 checks.

==========================  ==================  ==================
figure                      signoff-e2          signoff-e3
==========================  ==================  ==================
setup, func SS (ps)         +10.8               +12.2
hold, func FF / SS (ps)     +7.7 / +31.2        +7.8 / +31.3
workload power (mW)         80.564              80.502
leakage, TT (mW)            1.3136              1.3141
cell area (um2)             10,636              10,623
wire length (um)            454,415             454,435
IR drop VDD / VSS           2.49% / 2.38%       2.48% / 2.38%
clock skew (ps)             31.6                31.6
==========================  ==================  ==================

The worst drop stays at the macro clock tap beside the regfile column
(88.29, 75.33 um, 17.4 mV). Mutants (30 of 30 and 20 of 20) and coverage
(99.8% of lines, 98.6% of branches) are unchanged. The verdict lines are in
runs/signoff_final_excerpt.txt.
