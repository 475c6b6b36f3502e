Design review
=============

The plan was reviewed before design work by reviewers who had no part in it,
working concrete cases through it. A second review of the plan and the
requirements followed (cases R19 to R22), and a hand-off review of the signed-off
base layout found H1 to H5. The first-error log of stepping D was worked
through against the RTL, the released testbench and the ECO scripts before it
was made, which gave D1 to D5, and the specification's section on stepping D
was reviewed in the same way once written, which gave D6 to D9. The plan of the
compact derivative was reviewed against the released scripts and run records
before work on it began, which gave CP1 to CP5, and CP6 is the flit input row
that the plan itself left open. The plan of the spare cells and the
metal-only change was worked through against the compact derivative's netlist
and layout before work on it began, which gave M1 to M5. The plan of the
derivative with merged memories was worked through against the released
scripts and testbench in the same way, which gave MG1 to MG4, and a review of
release 1.5 found MG5 in its layout record. Each row names the test or run
that covers it.
Which of them pass is stated in the README.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 30 23

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - S0 summed every byte of a codeword while S1 skipped uncovered bytes, so
       a clean flit with a non-zero uncovered byte looked corrupt, and a
       double error could alias onto an uncovered byte and be patched.
     - serious
     - A lane enters S0 only when its matrix is non-zero. Each format names
       its covered positions per codeword, and a position outside them is
       uncorrectable.
     - bench ``test=coverage``; model self-test R1
   * - R2
     - A flit reset during an AHB transfer left both sides waiting on each
       other, so HREADYOUT stayed low for ever. A 2-cycle reset could fall
       between two fabric edges unseen.
     - serious
     - The flit side is not ready from reset until it has seen the request
       low; a fabric side that sees not-ready ends the transfer with ERROR.
     - bench ``test=flit_reset``; register unit test
   * - R3
     - A fabric reset cleared the payload while the flit side still sampled
       it, writing 0 to address 0.
     - serious
     - The payload is never reset and loads only while request and
       acknowledge are both low.
     - bench ``test=fab_reset``; register unit test
   * - R4
     - With a registered fabric reset, a transfer in the first cycle after
       reset met a slave still in reset and was lost.
     - serious
     - ``rst_fab_n`` drives the fabric domain directly.
     - bench ``test=fab_reset``
   * - R5
     - A registered flit reset released after the PHY's beat 0, so framing
       never recovered; the configuration was lost and the CRC set stayed
       invalid after a flit reset.
     - serious
     - ``rst_flit_n`` drives the sequencer and input stage directly;
       configuration lives in the fabric domain and is copied after a reset
       of either domain; the set reloads by itself and a sticky bit records
       the reset.
     - bench ``test=flit_reset``
   * - R6
     - One M7 band over the western third gave the grid no M7 landing there,
       about 7% drop on the syndrome SRAMs.
     - serious
     - The reserved third of M7 is a regular pattern of vertical bands, with
       via stacks in the gaps; an early drop analysis runs at the first
       placement.
     - floorplan check; early drop analysis; sign-off ir
   * - R7
     - The syndrome SRAM enable came from ``flit_in_valid``, which made the
       SRAMs registers on a port path and broke the port skew window.
     - serious
     - The syndrome SRAMs read every cycle at the beat counter's address; no
       macro input comes from a port.
     - sign-off clocks check at every corner
   * - R8
     - With one delay stage too many, beat 15 took the next flit's verdict.
     - minor
     - Two delay registers and the output register.
     - bench ``test=back_to_back``
   * - R9
     - An extra stage before the patch patched beat 15 with the next flit's
       fixes.
     - minor
     - Locator results copied into a patch register when beat 0 is read.
     - bench ``test=back_to_back``
   * - R10
     - A reload overlaps up to 8 flits, not about six.
     - minor
     - At most 8 unchecked flits per reload.
     - bench ``test=reload``; CRC unit test
   * - R11
     - A masked byte inside the covered run made the CRC check depend on the
       data.
     - minor
     - One contiguous covered run per CRC set.
     - model self-test R11
   * - R12
     - Locator byte map and matrix exponent order could disagree, patching
       byte 0's error into byte 255.
     - minor
     - Field, exponent order and byte map are fixed together in the
       specification and checked against each other.
     - model self-test R12; bench ``test=errors``
   * - R13
     - A flit with idle cycles between its beats cannot meet 46 cycles from
       its first beat.
     - minor
     - 46 cycles for back-to-back flits, 25 cycles from the last beat in for
       every flit.
     - bench ``test=gaps``
   * - R14
     - The CRC array in the eastern half alone would start near 45% density.
     - minor
     - The array takes everything east of the delay-buffer column.
     - placement density and congestion maps at the first placement
   * - R15
     - The CRC SRAMs side by side in R0 faced away from the load register.
     - minor
     - A facing pair around a channel holding the start of the load register.
     - floorplan check of macro orientation
   * - R16
     - A 20% SLVT cap on the base gained nothing, since the ECO can change
       only 5% of instances.
     - minor
     - Up to 30% SLVT in the base, spent on paths that bind at 1.12 GHz.
     - SLVT share measured on each revision (``make vt-share``): 1.54% in
       the base and steppings B to D, 0.94% in stepping E
   * - R17
     - A flit reset between the parts of a 256-bit word left a word with
       zeroed parts.
     - minor
     - Staging in the fabric domain; the whole word crosses as one payload.
     - bench ``test=flit_reset``
   * - R18
     - ``MATRIX_SETS = 2`` would give about 72,000 cells.
     - minor
     - ``MATRIX_SETS = 1``; the first synthesis count confirms it.
     - synthesis cell count in the run table (run ``synth-crc2``)
   * - R19
     - A one-cycle flit reset with the bus idle could fall between two fabric
       edges; not-ready fell again unseen, so no refresh came and the engine
       stayed disabled.
     - serious
     - The fabric side inverts a reset acknowledge while it sees not-ready,
       and the flit side stays not ready until it has seen that change.
     - bench ``test=flit_reset``; register unit test; port-level flit reset
       test (``make unit-reset``)
   * - R20
     - A matrix write while disabled waited for the engine to go idle, which
       never happens when the link stops in mid-flit, so the bus hung.
     - serious
     - A matrix write while the engine is busy or reloading gets ERROR at
       once; ``STATUS.BUSY`` tells software.
     - bench ``test=sram_access``
   * - R21
     - Rewriting the CRC set in use while disabled did not reload the flops,
       so good flits failed the old CRC.
     - serious
     - A reload starts on every change of the enable from 0 to 1.
     - bench ``test=reload``; CRC unit test, with restarts at T+98 to T+101
   * - R22
     - At the x2 line rate beat 15 arrives 16.8 cycles after beat 0, so six
       added stages would break the 46-cycle bound.
     - minor
     - At most four stages may be added for timing closure (29 cycles from
       the last beat in); the bound is also measured with line-rate pacing.
     - bench ``test=gaps``
   * - H1
     - Coverage was measured only in the whole sign-off run, so a change that
       left code unreached could land.
     - minor
     - The CI function group runs coverage with lock, design, bench and
       mutants (3.5 minutes on 8 threads).
     - CI step ``signoff-function``
   * - H2
     - The pin placer chose the order of every bus within its edge, so it
       changed with each netlist, and the ``flit_out`` bus was bunched at the
       south end of the east edge behind a long bundle along the south edge.
       Flit registers lay up to 214 um from their pins.
     - serious
     - A fixed pin plan written by query: each bus in bit order at a stated
       pitch and layer, flags beside ``flit_out_valid``, AHB grouped by
       signal, scan pairs over their chains. Each lane's port registers have
       a region at the edge, and the chains are stitched after the final
       global placement so that their ends lie under their scan pins.
     - floorplan check (pin rows, scan pins within 60 um of their chain
       ends); register-to-pin report; run ``layout-7`` (scan pins at most
       53.8 um from their chain ends)
   * - H3
     - Global routing ended one track over the derated capacity on M6 at the
       regfile column's pin edge, because the shared write data of each half
       ran past the other half's regfile in name order, and the write-data
       runs along the pin edge joined their pins on M6 over the macro.
     - minor
     - The regfiles are placed by half, then bank, with a 3.97 um channel
       between the halves for M2 and M4, the column stands against the north
       edge so that the channel meets the sequencer, and a second 2 um
       keep-out beside the pin edge leaves M3 and M5 free for the write data.
     - global route of run ``layout-7`` (no overflow at the end of global
       route or after its incremental routes; ``layout-5``, with the first
       step only, ended 4 edges over)
   * - H4
     - The hand-off SDC sourced the sign-off command's helper and read
       environment variables, which chip integration cannot do.
     - serious
     - Each mode's SDC is written from the routed database with the tree
       built, with numeric delays and reference pins, one file for each
       corner in a session with only that corner loaded.
     - ``make handoff-check``: no unconstrained endpoint and slack within
       3 ps of sign-off's in a clean timing session, at SS and FF in both
       modes on all nine levels (integration notes, section "Checking the
       views")
   * - H5
     - Two mutants survived as unobservable with no better test: a delay-buffer
       read enable stuck at 1 (default draw), whose extra reads cost power
       that the sign-off power counts, and the fabric side's ``issued`` flag
       stuck at 0 (draw with ``--seed 2``).
     - minor
     - The specification states when each register file is read, and the
       bench checks every read against the output beat five cycles later.
       The ``issued`` flag is redundant where the mutant reads it, because the
       fabric side never sees acknowledge and not-ready high together; the
       specification explains why.
     - every bench run (the default draw now catches 30 of 30); ``make
       formal`` (two proofs, each seen to fail on a bad input)
   * - D1
     - The released testbench compares ``STATUS[31:7]`` with 0 and expects
       0x0124 to read as unmapped. Its workload sends about 20 failing
       flits, so on stepping D the check of ``STATUS`` after the workload
       reads 0x194 against 0x14, and a patched testbench that kept every
       check could not pass.
     - serious
     - Stepping D's testbench patch changes exactly the ``STATUS[9:7]`` and
       0x0124 expectations, which take the model's log values, and keeps
       every other check.
     - stepping D's bench, every run (``make bench-d``)
   * - D2
     - During a reload, a flit with two bad bytes in one codeword is counted
       in both ``UNCORRECTABLE`` and ``UNCHECKED``. "Logged when counted as
       uncorrectable" and "an unchecked flit is not logged" then disagree,
       and the model and the RTL could each take a different one.
     - serious
     - A flit is logged exactly when it is counted in ``UNCORRECTABLE`` or
       ``CRC_ERRORS``, whether or not it is also unchecked. A flit counted
       only in ``UNCHECKED`` is not logged.
     - stepping D's bench ``test=error_log`` (an uncorrectable flit inside a
       reload's window) and ``test=flit_reset``
   * - D3
     - The change adds about 35 flops to ``clk_flit`` leaf nets. The ECO
       limit check counted every added sink as a clock-tree change against a
       limit of 0, and stepping C's placement step stops on any changed cell
       on a clock net, so stepping D would fail its own checks unless the
       released scripts were edited.
     - serious
     - No clock-tree cell is added, removed, resized or moved. The only sinks
       added or removed are the change's own flops, listed as exceptions in
       the frozen table of stepping D's sign-off configuration. The limit
       check takes that list as an option whose default leaves B and C as
       they run, and stepping D has a placement step of its own.
     - ECO limit check on B, C and D, with the option for D's added sinks;
       sign-off frozen check on stepping D
   * - D4
     - Software reads ``STATUS`` = 0x194, a flit reset empties the log and
       ``FLITS``, and the next read of ``ERROR_FLIT`` returns 0 with OKAY, so
       flit 0 is named as the failing one.
     - serious
     - *Todiramphus-FEC interface* (section "First-error log in stepping
       D") gives a read sequence that yields a consistent pair (clear
       ``FLIT_RESET_SEEN``, read ``STATUS``, then ``ERROR_FLIT``, then
       ``RESET_STATUS``, and discard the pair if ``FLIT_RESET_SEEN`` is set)
       and describes this case.
     - stepping D's bench ``test=error_log`` (a flit reset between the two
       reads)
   * - D5
     - After 2^32 + 5 clean flits, "the number of flits sent before the
       logged flit" is 4,294,967,301 while ``FLITS`` reads 5. A model written
       to that reading would never be caught, since the testbench cannot
       reach the wrap.
     - minor
     - ``ERROR_FLIT`` is ``FLITS`` as it read just before the logged flit was
       counted, so it wraps with ``FLITS`` modulo 2^32.
     - the reference model and the RTL share this definition, which
       *Todiramphus-FEC interface* states
   * - D6
     - The stepping-D section said that the limits of the timing rounds hold,
       and those include proving each round equal to the base netlist
       register by register. A round adds 35 registers and changes the cones
       of 34, so that proof fails by design, and read as its own list the
       section had no equivalence rule at all.
     - serious
     - Every stepping-D round is proven equal to the patched RTL, scan held
       off, and the specification says why the base cannot be the reference.
     - ``make equiv-eco-d`` on each round; sign-off ``equiv`` and ``rtl`` of
       ``fec_rx_d``
   * - D7
     - The section's steps named hold repair alone. A round run as written
       left the CRC error counter, outside every changed cone, at -0.01 ps
       (new loads and leaf sinks beside it), and the cones, taken from a
       netlist without the flow's buffering, broke the slew limit on 79 pins.
       The guard bands that decide what the change broke were not given.
     - minor
     - The steps include slew and capacitance repair before detailed routing
       and setup repair (threshold swaps first) after it, both limited to what
       the change broke, with stepping B's guard bands of 2 ps and 3 ps.
     - stepping-D round 1 (``runs/eco_d1.rst``) and round 1 of ``eco-d2``
       on the current stepping C; sign-off ``electrical`` and ``slack`` of
       ``signoff-d3`` (+9.8 ps setup at SS)
   * - D8
     - "New registers join the existing chains" read plainly puts all 35 in one
       link, a chain of 1,026 flops against 991, over the 2% balance that the
       floorplan check holds. The bound was stated nowhere, and the new
       chain lengths and parities were not given.
     - minor
     - The flops go in segments of at most 18 on the shortest chains. The
       physical design notes give the 2% bound once and stepping D's
       lengths (1,008 and 1,009) and parity change.
     - floorplan and scan check and scan shift on stepping D (``make
       checks-d``)
   * - D9
     - The section limited instances "changed or added", while the ECO limit
       check counts removed cells too (426 against 608 for the same round),
       and it named only the added flops as frozen exceptions, while the
       table also excepts the 34 changed registers and the two flops after
       the chain segments.
     - minor
     - A touched cell is a changed, added or removed one, and the section
       lists all three classes of exception.
     - ECO limit check on stepping D; sign-off ``frozen`` of ``fec_rx_d``
   * - CP1
     - The base's scripts held base values as fixed numbers. The pin script's
       0.288 and 0.96 um pitches stop the compact floorplan, the floorplan
       check's 46% target, fixed row pitches and western-third rule fail at
       60.3%, the route check expects 15 bands, the outline script returns the
       base outline, and the layout picture overwrites the released one.
     - serious
     - Each is a setting of the level's configuration with the base's value
       as its default, the picture has an output path and no time stamp, and
       the change landed on its own with a rebuild of the four revisions.
     - rebuild of base, B, C and D at the settings commit: DEFs and netlists
       equal to the release, picture equal in every pixel; the compact's
       floorplan check (``make checks-compact``); release 1.3
   * - CP2
     - The east row of 134 flit output pins at 0.96 um spans 127.68 um, more
       than the 120.96 um core height. The plan had checked only the west row.
     - serious
     - 0.864 um on M4 (114.91 um), the widest pitch on the track grid that
       fits, with each output lane's register region shrunk to match.
       Both rows are tabled in the physical design notes.
     - floorplan check row ``pin row flit output`` and port wires on the
       compact (``make checks-compact``); ``signoff-compact2``
   * - CP3
     - Thirteen bands of 100 M7 tracks reserve 1,300 of the compact die's
       3,915 (33.2%), under a third, and the floorplan check's tolerance of
       one band width would have passed them.
     - serious
     - Bands of 101 tracks at the same pitch (1,313 tracks, 33.5%). The
       floorplan and route checks count the tracks under the bands on the
       layout's own grid and require at least a third.
     - floorplan and route checks on the compact (``make checks-compact``);
       both seen failing on the 100-track pattern at the compact die
       (``runs/layout_compact_4.rst``)
   * - CP4
     - At 60.3% the free rows fill to about 51% at legal placement, where the
       base's runs overflowed at a target density of 0.60, and the plan named
       no means for less repair growth. Shorter wires could make hold
       padding grow.
     - serious
     - A trial at the compact outline with the base's settings came first.
       It found 95% of the hold buffers on scan links between clock gates,
       so the chains are ordered by gating group. The density, repair
       settings and hold margin stayed at the base's values, and the budgets
       are in the physical design notes. On ``layout-compact-5`` one gcell
       edge stays one track over at the end of global route, which the router
       clears.
     - ``layout-compact-1`` to ``layout-compact-4`` and their run records;
       ``layout-compact-5``; the run table
   * - CP5
     - The early drop analysis charges each regfile 1.5 mW against the about
       7.6 mW that sign-off charges, and one base layout failed at 3.63% for
       that reason, so it cannot decide the regfile grid.
     - minor
     - The grid was judged by sign-off's power and drop checks on the first
       routed compact database. It passed with the base's pitches (2.02% and
       1.90%), so it was not changed.
     - ``signoff-compact-ir1`` (``--only power,ir``); ``signoff-compact2``
       (2.02% and 1.90%)
   * - CP6
     - The 131 flit input pins at the base's 0.288 um need 37.44 um, against
       23.36 um between the syndrome pairs' keep-outs. At 0.144 um with the
       base's 5.4 um deep lane regions, detailed placement stopped 101 sites
       short.
     - serious
     - 0.144 um on M4, every third track, one layer as in the base, with
       the input lane regions 10.8 um deep. Two layers or moving the pairs
       were set aside (the physical design notes give why).
     - ``layout-compact-0``; floorplan check row ``pin row flit input`` and
       port wires on the compact
   * - M1
     - The counters have no enable net to gate. Each bit is
       ``en . next + hold . q``, with one toggle-enable net and one hold net
       per counter (in the netlist of ``layout-compact-s-1``, CORRECTED bit
       0: ``AO32`` with ``en`` from the ``AND3`` ``_053776_``, 34 loads, and
       ``hold`` from the ``AND3`` ``_053778_``, 32 loads; the mended netlist
       has the same form behind other gates, named in eco/m_plan.tcl). Gating only ``en`` at 0xFFFF_FFFF leaves ``hold`` at 0, so the
       counter reads 0. Gating the flag's register changes the port, and
       ORing all-ones onto ``hold`` makes a saturated counter survive a clear.
       UNCHECKED's hold net also qualifies the CRC_ERRORS increment, so
       saturating one changes the other.
     - serious
     - The event input of both the toggle-enable and the hold gate of each
       counter moves onto a spare that qualifies it with "not all ones",
       after the clear and reset terms. The CRC_ERRORS toggle enable is split
       from UNCHECKED's hold: its qualifier moves to a spare NOR4 of the
       clear, the reset and the unchecked flag. The moves come from the
       patched netlist's cones against the base's.
     - equivalence of ``fec_rx_compact_m``'s final netlist with the patched
       RTL (``make equiv-compact-m``; sign-off ``equiv`` of
       ``signoff-compact-m2``); two broken plans, toggle enable only and no
       split, which equivalence did not prove; the proof's ``own_next``
       property for each counter (``make formal``)
   * - M2
     - One four-input gate per cluster leaves 10 to 20 within 20 um of the
       register block against about 40 needed for a parallel detect.
       ``NOR4xp25`` reaches 302 ps rise transition at 5 fF (limit 320 ps). A
       tap on the incrementer's ripple chain adds about 150 ps to the class's
       slowest path (+64 ps in the compact).
     - serious
     - ``NAND4xp75`` and ``NOR4xp75``, one of each per cluster, with clusters
       on a 5 um lattice beside the counters (16 clusters there and 79 in
       all on ``layout-compact-s-2``).
       The detect is parallel, the low sixteen bits are taken behind their
       QN inverters so that the ripple chain's first stage carries no extra
       load, and the change was mapped onto the mask set as a trial before it
       was taken as final.
     - the trial in ``runs/layout_compact_s_1.rst`` (worst counter path
       +1.6, -48.7 and +51.9 ps in three assignments); sign-off ``slack`` of
       ``signoff-compact-m2`` (+21.9 ps setup at SS)
   * - M3
     - A bench test by deposit cannot run. The bench may not reach inside the
       design, every run must pass on both netlists (where the counter bits
       are ``DFFHQN`` cells with only QN), and reaching saturation takes
       2^32 failing flits, about 7e10 cycles, against 40 s for all runs.
     - serious
     - Formal properties on the patched flit side (saturation, clear and
       flit reset at saturation, the FLITS wrap, each counter on its own
       inputs). The model gets the behaviour, the netlist rests on
       equivalence, and a mutant survivor in the saturation logic stays
       listed with its proof.
     - ``make formal`` (``formal-saturate``, seen failing on the released
       block and on four broken copies); equivalence; the mutant draw of
       ``signoff-compact-m2`` (50 of 50 caught)
   * - M4
     - A spare flop fails the floorplan check's all-flops-scan rule, a scan
       flop off the chains fails the chain rule, and using either needs a new
       clock-tree sink, which the frozen clock tree forbids.
     - minor
     - No flop in the kit. A fix that needs new state takes a full mask
       set, and the physical design notes say so.
     - floorplan and scan check on ``fec_rx_compact_s`` (``all flops scan``,
       ``no spare on a chain``, ``spares counted``)
   * - M5
     - Timing does not move only through tie nets. The router moves
       neighbouring wires and clock trunks in an ECO, FIXED and
       ``dont_touch`` change nothing, and the compact database already has
       five one-track overflow edges, FF hold of the class at +9.9 ps and
       31.1 ps skew. The same holds for the metal-only change, whose GDS
       comparison could then show every layer changed.
     - serious
     - The spares are created after global placement and routed with every
       other cell, so the mask set is a layout of its own with its own
       sign-off. In the metal-only change every unchanged net is held as
       special wiring in a scratch session read from the DEF, only the
       changed nets are routed, and their wiring is spliced into the start
       DEF, whose cells, pins and outline are checked equal. Hold and skew
       come from sign-off.
     - ``signoff-compact-s2``; ``signoff-compact-m2`` (``frozen`` with
       ``base_layers``, clock tree, pins and outline kept); the mask list of
       ``compact-m-2`` (``make mask-list-compact-m``, twelve layers from V1
       to M7)
   * - MG1
     - The released testbench counts the reads that the 64x64 model logs and
       wants four per output beat at ``{slot[1:0], beat}``, five edges
       earlier. On the derivative beat 0 of the first flit is read from two
       macros in cycle 20, so the check sees two reads (or none, or the bench
       does not compile) and all ten runs fail, although the plan had the
       bench apply unchanged.
     - serious
     - A specification section on the derivative's delay buffer. Its bench is
       the released one with ``eco/merged_tb.patch`` on a copy, which changes
       only that check (two reads per beat from the 128x64 models at
       ``{slot[2:0], beat}``, a 128x64 model that logs its reads), written
       from that section without the RTL.
     - ``make bench-merged`` (ten runs, two reads per beat out in each); the
       check failing on an RTL copy that reads one macro on even beats;
       the bench and mutant draw of ``signoff-merged3`` (ten runs pass, 50
       of 50 mutants caught)
   * - MG2
     - The released scripts name the base's masters and counts. The macro
       script stops with "Expected 4 fakeregfile_64x64, found 0", the pin
       script finds no regfile or CRC window, and the floorplan check fails
       its macro counts and pair rule. Without a message, the SDC derates the
       three base masters only (a regfile read timed about 22 ps optimistic
       on PATCH), the grid gives its regfile straps to the old master, and
       the early drop analysis charges the new macros as logic by area.
     - serious
     - Masters and counts by role, the CRC memory's arrangement, the
       derate's masters (``FEC_DERATE_MACROS``, a name that matches no
       library cell stops the SDC), the strap master and the macro powers
       are settings of the level's configuration with the base's values as
       defaults.
     - the base's and the compact's floorplan and placement DEFs and the
       floorplan check's output on all seven released levels compared equal;
       release 1.5's rebuild of the seven released levels; the derivative's
       floorplan check and ``signoff-merged3``, whose derate lines name the
       three masters in both modes
   * - MG3
     - The pin script starts the scan window of chains 2 to 14 at the CRC
       SRAMs' west edge. With the CRC SRAM at the array's east end the strip
       is 2.88 um and every scan port crowds into x 246 to 283 um, over 110 um
       from chain 2's flops. In a corner flush with the east edge the macro's
       keep-out takes about 85 of the 134 output registers' regions, and over
       the north edge a port stands 88 um from any flop under the macro.
     - serious
     - The CRC SRAM stands against the south edge with 14 um of rows east of
       its keep-out, chosen over two other places in a placement trial. The
       AHB row keeps the base's room east of the regfile column, and the
       scan window starts where that room ends, whatever the CRC SRAM's
       place. The floorplan check expects one CRC SRAM and checks its edge,
       room and (against the north edge) the pins over it.
     - floorplan and scan check on ``fec_rx_merged`` (``CRC SRAM place``,
       ``CRC SRAM east room``, ``pin row scan, CRC array``, ``scan pins at
       chain ends``), each new rule seen failing on an edited DEF; the trial
       in ``runs/layout_merged_1.rst``
   * - MG4
     - The plan quoted a die of about 283 x 141.5 um, but the outline rule
       moves the core height in 2.16 um steps. With about 9,400 um2 of cells
       the core is either the base's 138.24 um (about 45.3%) or 136.08 um
       (about 46.8%), and at the lower core the base's band pattern fits only
       14 whole bands, 31.9% of the M7 tracks.
     - minor
     - The first synthesis decided: 9,307.9 um2 of cells and 8,190.7 um2 of
       macros give the lower core, 276.48 x 136.08 um at 46.51%. The bands
       keep the base's width and pitch and start at 4.8 um, so that 15 whole
       bands reserve 1,500 of the 4,388 tracks (34.18%).
     - floorplan check (``utilization``, ``M7 bands``, ``M7 band share``);
       route check; the sign-off goal on the die area
   * - MG5
     - ``layout-merged-1`` kept the base's chain order because its hold
       buffers after the tree (6,833) matched the base's (6,866). The base's
       padding is the one that the compact's order by gating group cut
       (chain-link buffers 8,244 to 1,367), so the match did not show that
       the order suits the derivative. Counted by class, its final DEF holds
       8,588 hold buffers, 8,103 of them on chain links, and 8,087 of those
       on the 9,567 links between flops behind different clock gates.
     - minor
     - The chains are ordered by gating group in windows of 400 flops
       (``FEC_SCAN_ORDER``, ``FEC_SCAN_WINDOW``), chosen in a trial over
       windows of 200 (five gcell edges one track over at the end of global
       route) and 100 (2,821 hold buffers). ``layout-merged-3`` has 1,943
       hold buffers, 1,419 on chain links. It ends global route with one
       gcell edge one track over, which the router clears (no violation at
       sign-off).
     - the hold-buffer count by class on ``layout-merged-1`` and
       ``layout-merged-3`` and the trial in ``runs/layout_merged_2.rst``;
       ``make checks-merged`` on ``layout-merged-3``; ``signoff-merged3``
       (SIGNOFF PASS, +41.1 ps setup at SS, +8.7 ps hold at FF)
