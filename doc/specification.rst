Todiramphus-FEC specification
=============================

Todiramphus-FEC (level ``fec_rx``) is the receive flit CRC and FEC decoder of
a PCIe 6.0, CXL and die-to-die controller. It takes 256-byte flits from the
logical PHY as sixteen 16-byte beats, corrects up to one byte in each of the
three interleaved Reed-Solomon codewords of a flit, recomputes the flit CRC
over the corrected bytes, and hands the flit to the link layer with its
verdict. The I/O die carries eight copies, one per x2 port. The base revision
runs at 1.075 GHz and stepping B at 1.12 GHz, both at the SS corner (0.63 V,
100 C).

At 1.12 GHz one beat per cycle carries 143 Gb/s, against the 128 Gb/s of an
x2 link at 64 GT/s, so the block never needs backpressure. The ports and
registers are defined in the interface specification, and the floorplan, power
grid and clock tree in the physical design notes. This document defines the
function, the pipeline, the memories and the clocking.

Flit, lanes and codewords
-------------------------

A flit is bytes 0 to 255. Beat ``b`` (0 to 15) carries bytes ``16b`` to
``16b+15``. Lane ``j`` of a beat is ``flit_in_data[8j+7:8j]`` and carries byte
``i = 16b + j``. Bit 0 of a byte is its least significant bit.

Byte ``i`` belongs to codeword ``c = i mod 3``. Since 16 mod 3 is 1, lane ``j``
of beat ``b`` belongs to codeword ``(b + j) mod 3``. Codeword 0 has
``L0 = 86`` bytes and codewords 1 and 2 have ``L1 = L2 = 85``.

Field, positions and syndromes
------------------------------

Symbols are elements of GF(2^8) with the primitive polynomial
``x^8 + x^4 + x^3 + x^2 + 1`` (0x11D). A byte is the polynomial whose
coefficient of ``x^k`` is bit ``k``. The primitive element is ``alpha = x``
(0x02).

The field, the exponent order and the position-to-byte map are fixed together.
Positions within codeword ``c`` are numbered in descending order, so that

    ``i = 3 (Lc - 1 - p) + c``,  ``p = Lc - 1 - (i - c) / 3``.

Byte 0 is position 85 of codeword 0, and byte 255 is position 0 of codeword 0.
Each codeword has its two check bytes at positions 1 and 0, so bytes 250 to 255
are the six check bytes of the flit:

=========  ========  ========
codeword   p = 1     p = 0
=========  ========  ========
0          252       255
1          250       253
2          251       254
=========  ========  ========

Each codeword is a single-byte-correcting Reed-Solomon code with the two
syndromes

    ``S0 = sum over covered p of r_p``,  ``S1 = sum over covered p of r_p alpha^p``,

where ``r_p`` is the received byte at position ``p``. A valid codeword has
``S0 = S1 = 0``. Given data bytes at positions 2 and up, an encoder finds the
check bytes from ``D0 = sum r_p`` and ``D1 = sum r_p alpha^p`` over the data:
``r_1 = (D0 + D1) / (1 + alpha)`` and ``r_0 = D0 + r_1``.

Coverage and formats
--------------------

The block holds four formats. A format names, for each codeword, its covered
positions as a range ``[lo_c, hi_c]`` (7 bits each), and the CRC set that its
flits are checked with. Bytes outside the range are never patched, and with
matrices that agree with the range they take no part in either syndrome. A real format covers positions
0 and 1, since they hold the check bytes.

The syndrome matrices carry the coverage as well (see below). A lane whose
matrix is zero is uncovered and also leaves S0 alone, so that an uncovered
byte of any value cannot make a clean flit look corrupt. Software writes the
matrices and the ranges from the same format description; the reference model
checks that they agree. The block does not require that they agree: the
syndromes follow the matrices alone, and the ranges only limit which positions
can be patched.

Syndrome matrices
-----------------

For each format and beat, each lane has an 8 x 8 binary matrix ``M`` for the
S1 weight of its byte. The lane's product is ``(M d)[r] = XOR over k of
M[r][k] AND d[k]``. The matrix is held as a 64-bit field ``F`` with
``F[8r + k] = M[r][k]``. For a covered byte at position ``p``, ``M`` multiplies
by ``w = alpha^p``, so ``M[r][k]`` is bit ``r`` of ``w * x^k``. For an
uncovered byte, and for every lane of a codeword whose range excludes it,
``M = 0``.

A lane is covered when its matrix is not zero. Per beat, codeword ``c``
accumulates ``S1_c ^= XOR of (M_j d_j)`` over its lanes and ``S0_c ^= XOR of
d_j`` over its covered lanes. Both start from zero at beat 0.

Error location
--------------

After beat 15 each codeword is judged on its own:

==============================  ==========================================
syndromes                       outcome
==============================  ==========================================
``S0 = 0`` and ``S1 = 0``       clean
``S0 != 0`` and ``S1 != 0``     ``p = log_alpha(S1 / S0)``, 0 to 254.
                                Correctable when ``lo_c <= p <= hi_c`` and
                                ``p <= Lc - 1``: byte ``3 (Lc - 1 - p) + c``
                                is XORed with ``S0``.
                                Otherwise uncorrectable.
any other case                  uncorrectable
==============================  ==========================================

An uncorrectable codeword is left as received. The flit is *corrected* when at
least one codeword was patched and *uncorrectable* when at least one codeword
was uncorrectable; both can be true. A double error whose position falls on an
uncovered byte, or beyond the codeword, is uncorrectable and is never patched.

CRC
---

The CRC unit recomputes a CRC of up to 64 bits over the corrected flit. It is
a linear machine with a 64-bit state ``s`` that takes one beat per cycle:

    ``s(1) = A s0 xor B_lo d(0)[63:0] xor B_hi d(0)[127:64]``

    ``s(k+1) = A s(k) xor B_lo d(k)[63:0] xor B_hi d(k)[127:64]``

where ``s0`` is the set's start value and ``d(k)`` is beat ``k`` with every
byte whose mask bit is 0 replaced by zero. ``(A s)[r]`` is the parity of
``a_r AND s``, with ``a_r`` row ``r`` of A, so bit ``n`` of a row multiplies
state bit ``n``. Likewise bit ``n`` of a ``B_lo`` row multiplies ``d[n]`` and
bit ``n`` of a ``B_hi`` row multiplies ``d[64+n]``. The flit passes when
``s(16)`` equals the set's residue.

A CRC set is A, B_lo, B_hi, a 256-bit byte mask and the start value and
residue. The covered bytes of a set form one contiguous run of the flit, which
ends before byte 250 because the check bytes are computed after the CRC. A
masked byte enters as zero, so leading masked bytes fold into the start value
and trailing ones into the residue; a hole inside the run would make the
check depend on the data, and is not allowed.

Two CRC sets are held in the CRC SRAMs. One set at a time is held in flops
(``MATRIX_SETS = 1``) and is loaded from the SRAMs by a reload.

Reload and unchecked flits
--------------------------

A reload reads the 99 rows of one set into the flops, one row a cycle, and
ends no later than 104 cycles after it starts (``STATUS.RELOADING`` is high for
101 cycles, from the cycle after the trigger). It starts when

* the flit-side copy of ``ENABLE`` changes from 0 to 1, for the set of the
  format in the copy at that time; this covers the refresh after a flit
  reset and software that rewrites the set in use while the engine is
  disabled;
* a flit that the engine takes at beat 0 names a set other than the loaded
  one, or no set is loaded, and no reload is running. The trigger falls in the
  cycle after the flit's beat 0 is on ``flit_in_data``, and a reload is
  running when ``RELOADING`` is high in that cycle.

A trigger during a reload restarts it from its first row with the new set.

A flit is *checked* when the set that its format names was loaded, and no
reload ran, at every cycle from its beat 0 at CRC1 to its verdict at CHK. For a
flit whose last beat is on ``flit_in_data`` in cycle L, this is cycles L+7 to
L+24: the flit is checked when its set is loaded and ``RELOADING`` is low in
all of them. Any other flit is *unchecked*: it leaves with ``flit_out_crc_error`` set, so that
the link layer replays it, and counts as unchecked rather than as a CRC error.
A flit uses the set for 18 cycles, so one reload leaves at most 8 flits
unchecked.

With ``MATRIX_SETS = 2`` the flops hold both sets, set ``s`` in bank ``s``. A
reload of set ``s`` writes bank ``s`` only, so flits of the other set stay
checked while it runs, and a change between two formats whose sets are both
loaded needs no reload. The enable trigger reloads the current format's set
and marks the other bank as not loaded. This option costs about 25,000 cells
and is not used in the base or stepping-B netlists.

Flags
-----

Every output beat has ``flit_out_valid`` high. ``flit_out_first`` is high on
beat 0 and ``flit_out_last`` on beat 15. ``flit_out_corrected``,
``flit_out_uncorrectable`` and ``flit_out_crc_error`` are valid with
``flit_out_last`` and are low on every other cycle. No flag is high without
``flit_out_valid``. ``flit_out_data`` holds its last value while
``flit_out_valid`` is low.

Pipeline and latency
--------------------

A flit enters at one beat per cycle and the pipeline never stalls. The table
counts cycles for a flit whose beat ``k`` is on ``flit_in_data`` in cycle
``k``.

=========  =====================================================  ==========
stage      work                                                   beat 15 or
                                                                  result in
=========  =====================================================  ==========
IN         input register; delay-buffer write from it. The        16
           syndrome SRAMs read every cycle at the beat
           counter's address, so the word for beat ``k`` is out
           in cycle ``k+1``, also after a gap
SYN1       sixteen 8 x 8 lane products from the SRAM word         17
SYN2       mask lanes by codeword, XOR, accumulate S0 and S1      18
LOC1-LOC3  zero tests and the logarithms of S1 and of S0's        21
           inverse, their sum modulo 255, range check to a
           byte index
RD, PATCH  beat 0 read from both banks (issued in cycle 20),      22 (beat 0)
           bank select, byte patch
CRC1       byte mask and the product ``B d``                      23 (beat 0)
CRC2       state update, once per beat                            39
CHK, OUT   compare with the residue, flags, output register       40
=========  =====================================================  ==========

The locator results of a flit are copied into a patch register when its beat 0
is read, so the next flit's locators can finish while this flit is patched.
The patched beat waits in two delay registers and the output register beside
CRC1 and CRC2, so the verdict compared in cycle 39 leaves with beat 15 in
cycle 40.

Every flit is read out a fixed 25 cycles after its last beat arrived, and its
16 beats leave in 16 consecutive cycles whatever gaps it had on the way in.
Read-outs of consecutive flits never overlap. Two bounds hold:

* From the last beat in to the last beat and verdict out: 25 cycles, for every
  flit. Stages added for timing closure may raise this to 29 at most.
* From the first beat in to the last beat out: 46 cycles at most (40 as
  built) for flits whose beats arrive back to back, and also at the line rate
  of an x2 link (one beat every 1.12 cycles at 1.12 GHz, 42 as built).

A flit with long gaps between its beats is held to the first bound only, since
no store-and-forward design can patch beat 0 before the last beat has arrived.
Limiting closure to four added stages keeps line-rate flits inside 46 cycles
(16.8 + 29).

Beat sequencer and enable
-------------------------

The sequencer counts valid beats modulo 16 whether or not the engine is
enabled, so framing is kept while the engine is off. The first valid beat after
``rst_flit_n`` rises is beat 0 of a flit. The engine *takes* a flit when the
flit-side copy of ``ENABLE`` is 1 in the cycle its beat 0 is on
``flit_in_data``. The format, with its covered ranges and its CRC set, is
taken from the copy in that same cycle and kept for the whole flit. A
configuration refresh that lands in that cycle applies from the next flit. The
beats of a flit that is not taken are dropped and give no output.

The engine is *busy* while a flit that it took is inside it, from its beat 0 in
to its last beat out, and while a reload runs. A taken flit whose remaining
beats never arrive keeps the engine busy until ``rst_flit_n``.

Memories
--------

=====================  =====  =============  =======================================  ===========================
macro                  count  words x bits   use                                      read rate
=====================  =====  =============  =======================================  ===========================
``fakeram7_64x256``    4      64 x 256       S1 lane matrices, address                every cycle, at the beat
                                             ``{format, beat}``; SRAM ``m`` holds     counter's address
                                             lanes ``4m`` to ``4m+3``, lane
                                             ``4m+q`` in bits ``64q+63:64q``
``fakeregfile_64x64``  4      64 x 64, two   delay buffer, both clocks on             one write and one read
                              clocks         ``clk_flit``                             per beat
``fakeram_256x64``     2      256 x 64       CRC sets, side by side as 256 x 128      only during a reload
                                             (SRAM 0 bits 63:0, SRAM 1 bits
                                             127:64), address ``{set, row}``
=====================  =====  =============  =======================================  ===========================

The delay buffer holds eight flits. Its address is ``{slot, beat}``, with the
slot counting taken flits modulo 8. Bank ``slot[2]`` is one pair of macros,
128 bits wide, at macro address ``{slot[1:0], beat}``. Both banks are read in
the same cycle and the bank is selected after the read.

The register files are read only to read out a flit, because every read costs
power and the sign-off power figure takes the activity of the workload run.
Beat ``b`` of a flit is read from all four macros at ``{slot[1:0], b}`` in
cycle ``20 + b`` of the pipeline table, five cycles before it leaves on
``flit_out_data`` in cycle ``25 + b``. In every other cycle the read enables
are low: while the engine is idle, in the gaps between read-outs, in reset and
in scan shift. A flit that leaves has therefore cost exactly 16 reads of each
macro, and back-to-back traffic reads every macro in every cycle. A flit reset
can cut a read-out short, and its reads then never leave.

Rows of one CRC set (row ``t``, 128 bits):

========  =========================================================
rows      content
========  =========================================================
0-31      A: row ``2t`` in bits 63:0, row ``2t+1`` in bits 127:64
32-63     B_lo: row ``2(t-32)`` and ``2(t-32)+1`` likewise
64-95     B_hi: row ``2(t-64)`` and ``2(t-64)+1`` likewise
96        mask of bytes 0 to 127 (bit ``i`` for byte ``i``)
97        mask of bytes 128 to 255 (bit ``i - 128`` for byte ``i``)
98        start value in bits 63:0, residue in bits 127:64
99-127    unused
========  =========================================================

Each of the 99 row groups of the flops has its own clock gate, opened only in
the cycle that its row is loaded, so the 12,288 matrix flops take no clock in
traffic. Every macro sits behind a wrapper that holds its enables low while
``scan_en`` is high. No macro input comes from a port.

Clocks and resets
-----------------

=============  =========  ========================  ==========================================
clock          port edge  period                    sinks
=============  =========  ========================  ==========================================
``clk_flit``   west       0.9302 ns (base),         about 14,400 flops, 14 macro clock pins,
                          0.8929 ns (stepping B)    about 110 clock gates
``clk_fab``    north      2.5 ns, asynchronous      about 500 flops (256 of them the
                          to ``clk_flit``           staging register, 175 configuration)
=============  =========  ========================  ==========================================

Both resets are active low, applied synchronously, and released by the system
synchronously to their own clock. ``rst_fab_n`` drives the fabric domain
directly, so the AHB slave takes a transfer in the first cycle after reset.
``rst_flit_n`` drives the beat sequencer, the input stage and the output valid
register directly, and the other stages through one register.

Configuration lives in the fabric domain and is reset by ``rst_fab_n``. The
flit domain works from a copy, which a handshake refreshes after every
configuration write and after a reset of either domain. ``rst_flit_n`` resets
the copy to the defaults, with ``ENABLE`` at 0, so no flit is taken until the
refresh after the reset has arrived. Counters and the
reload state live in the flit domain and are reset by ``rst_flit_n``.

=====================================  ===================================================
event                                  outcome
=====================================  ===================================================
``rst_flit_n`` alone, in traffic       every flit inside is dropped and ``flit_out_valid``
                                       is low from the first clock edge of the reset; SRAM
                                       contents and configuration survive; the copy is
                                       refreshed, the CRC set reloads (up to 8 flits
                                       unchecked), and ``FLIT_RESET_SEEN`` is set
``rst_fab_n`` alone, in traffic        the AHB slave returns to idle and configuration
                                       returns to its defaults (engine disabled). The flit
                                       side keeps its copy, and takes flits with it, until
                                       the refresh of the defaults lands within 16 fabric
                                       cycles after ``rst_fab_n`` rises. The engine then
                                       stops at the next flit boundary, and flits already
                                       inside complete.
matrix SRAM write while enabled        ERROR response; the write is not made
matrix SRAM write while disabled       ERROR response while the engine is busy, and the
                                       write is not made; made when it is idle
any transfer that overlaps a reset     ERROR response, or OKAY if the flit side had
of the flit domain                     completed it before the reset; an SRAM write may or
                                       may not have been made, and a configuration write
                                       has updated its register
=====================================  ===================================================

Clock-domain crossing
---------------------

All ``clk_fab`` to ``clk_flit`` traffic is one four-phase request and
acknowledge handshake with two-flop synchronizers. The payload (command,
address and up to one 256-bit SRAM word, assembled in a fabric-side staging
register) is loaded only while the request and the synchronized acknowledge are
both low, is never reset, and is held while the request is high, so the flit
side samples it as qualified data. The response (read data and an error bit)
comes back the same way: the flit side loads it before it raises the
acknowledge and holds it until the next command.

The flit side leaves reset *not ready*, and drives a not-ready level back
through a synchronizer. A fabric side that sees not-ready

* ends a transfer that waits on the handshake with ERROR and drops its
  request, so that a flit reset of any length can neither hang the bus nor
  replay a request;
* sets ``FLIT_RESET_SEEN`` in every cycle that it sees not-ready, which a write
  of 1 meanwhile does not clear, and marks a refresh of the copy as due;
* inverts its reset acknowledge line on every ``clk_fab`` edge for as long as
  it sees not-ready.

The flit side leaves not-ready only once it has seen the reset acknowledge
change since its reset ended and the request low. A flit reset of one cycle is
therefore always seen by the fabric side, whatever the phase of the two
clocks. Once not-ready has fallen, the fabric side sends the refresh before any
other command. A fabric reset drops the request but not the payload, so a
command that the flit side had already taken completes once, with its own
data, and the fabric side starts the next one only after it has seen the
acknowledge low.

The fabric side marks a command that it sent for the transfer in progress as
*issued*, so that the acknowledge of a refresh that it started on its own is
never taken as the transfer's. Only an issued command can finish the transfer,
and a not-ready that arrives while it is out ends the transfer with ERROR. The
same flag also takes part in the decision that a transfer is still waiting to
send its command, but there it changes nothing. While the command is out the
request is high, so no new command can start, the enable cannot change, and
the acknowledge and not-ready are never seen high together. The flit side
clears its acknowledge at the same edge that raises not-ready, and both cross
in two-flop synchronizers. Two formal proofs show that the flag read as 0 in
that decision leaves every output of the fabric side unchanged, for a bus that
keeps the AHB-Lite rules (``ahb_hready`` low and the write data held while the
slave waits). Only in silicon can the two synchronizers resolve one cycle
apart. A transfer whose acknowledge meets the reset in that way then gets
OKAY, and it would get ERROR if the flag were missing from that decision. The
interface allows both outcomes.

The engine's enable resets to 0, so no flit is taken before software has
written the matrices.

Modes and scan
--------------

======  ===================  ========================================
mode    case analysis        clocks
======  ===================  ========================================
func    ``scan_en = 0``      ``clk_flit`` and ``clk_fab`` at their periods
shift   ``scan_en = 1``      both clock ports at 10 ns
======  ===================  ========================================

Scan is full scan. SDFH flops are swapped in after the floorplan and stitched
by location after global placement into 16 chains: 15 on ``clk_flit`` (about
960 flops each) and 1 on ``clk_fab``. No chain mixes clocks, so none needs a
lockup latch, and no chain ends on a synchronizer's first stage. Clock gates are
ICGx1 cells behind a wrapper whose test enable is ``scan_en``. The scan ports
stand in the RTL with ``scan_out`` tied low until the chains are stitched.

Timing budget
-------------

At the SS corner a flop's clock-to-output and setup take about 90 ps. With
the setup uncertainty of 3% of the period and the 5% derate on a path of about
800 ps, that leaves about 770 ps of logic and wire at 1.075 GHz and about
735 ps at 1.12 GHz.

==================  =================  ================  ========================================
interface           budget outside     period            left inside, before uncertainty
==================  =================  ================  ========================================
``flit_in_*``       40% of the period  930.2 ps          558 ps, into the input register
``flit_out_*``      45% of the period  930.2 ps          512 ps, from the output register
``ahb_*``           50% of 2.5 ns      2,500 ps          1,250 ps each way
``scan_*``          25% of 10 ns       10,000 ps         7,500 ps (shift mode)
==================  =================  ================  ========================================

The flit ports therefore meet only registers, and ``flit_in_valid`` drives
little beyond the beat counter and the input register. The longest internal
paths are the CRC state loop (select, AND, 64-input XOR tree and the XOR with
``B d``, about nine gates across the array), the CRC1 products, SYN1 (SRAM
clock-to-output of about 240 ps with its 10% derate, then four gate levels)
and PATCH (register-file read, bank select and byte XOR). The macro clock pins
are tapped early from the register tree, by about their 50 ps hold time, so
that macro hold is met at the fast corner without a buffer chain on every pin.
This is allowed because no macro is a register on a port path.

Stepping B may change at most 5% of instances, move no cell by more than 5 um
and add nothing to the clock tree, so the base tree and placement are built
for the faster clock: synthesis, the clock tree and its repair aim at
0.8929 ns. SLVT is limited to 30% of the base's cells, so that the ECO rounds
can add up to 5 points and stay under the cap of 35%.

Stepping B
~~~~~~~~~~

Stepping B runs the frozen base at 892.9 ps (1.12 GHz) and reaches it only by
timing rounds on the routed database. A round may resize cells, swap their
threshold flavour, add buffers and move cells, within these limits:

* at most 5% of the base's logic instances changed or added over all rounds
  (fill, decap and tap cells are not counted, so 3,106 of the 62,134 in the
  base),
* no cell moved by more than 5 um,
* nothing added to, changed on or taken from the clock tree of either clock,
* SLVT at most 35% of the logic cells,
* every round's netlist proven equal to the base netlist by the equivalence
  checker, register by register.

The port budgets and the setup uncertainty are fractions of the period, so
they follow it. At 892.9 ps the flit inputs get 357.2 ps outside the block,
the flit outputs 401.8 ps, and the setup uncertainty is 27 ps (3% rounded up
to a whole ps). The hold uncertainty of 8 ps and the AHB and scan budgets do
not change.

A round works only on setup endpoints below a guard band, and its figure
comes from the one place where the round can be wrong, which is its own
timer. The round times both corners in one session with the flow's extraction,
while sign-off extracts again and times each mode and corner in a session of
its own. We timed the base at 892.9 ps both ways and compared the slow-corner
setup slack of every endpoint under 100 ps. On the first rebuild of the base
(275 endpoints) the round's timer read less slack than sign-off on 274 of them
(5.5 ps less at the median, up to 17.6 ps less) and more on one, by 1.03 ps (a
delay buffer input register, 98.5 against 97.5 ps). On the frozen base (100
endpoints) it read less on every one, by 1.2 ps at the closest. The setup
guard band is therefore 2 ps, from the larger of the two. We do not add the 2%
record tolerance (17.9 ps) to it, because that tolerance bounds the drift
between two sign-off runs and says nothing about the round's timer.

The SRAMs and register files have typical views only, which both timers read
with the same 10% derate, so the views add no spread of their own. The SRAM
read paths do show the largest optimism of any path class (up to 3.3 ps), but
they keep over 240 ps of setup slack at the slow corner and never come near the
guard band. Their figures remain estimates until the memories have corner
views.

Hold is compared the same way at the fast corner. Over the 5,948 endpoints
under 20 ps of the first rebuild the round's timer read at most 2.95 ps more
than sign-off, and over the 6,020 of the frozen base at most 2.72 ps, so a
round repairs hold up to a guard band of 3 ps.

Stepping C
~~~~~~~~~~

Stepping C runs the same frozen base at 833.3 ps (1.2 GHz at SS, 0.63 V,
100 C). It is reached only by further timing rounds, which start from
stepping B's routed database and leave stepping B as released. With a flop's
90 ps, the setup uncertainty of 25 ps and the 5% derate, about 685 ps are left
for logic and wire.

The port budgets and the setup uncertainty follow the period as for stepping
B. At 833.3 ps the flit inputs get 333.3 ps outside the block (500.0 ps
inside), the flit outputs 375.0 ps (458.3 ps inside), and the setup
uncertainty is 25 ps (3% rounded up to a whole ps). The hold uncertainty of
8 ps and the AHB and scan budgets do not change.

The limits of stepping B hold for the rounds of B and C together, counted
against the frozen base and not against stepping B: at most 5% of the base's
logic instances changed or added (3,106 of 62,134), no cell moved by more than
5 um from its place in the base, nothing added to, changed on or taken from
either clock tree, SLVT at most 35% of the logic cells, hold met at SS and FF,
and every round's netlist proven equal to the base netlist. A round that
breaks one of these stops with an error, and each round is checked against
the base DEF as soon as it is written.

The guard bands of stepping B are kept. Stepping B's database is the base
unchanged, and timed at 833.3 ps the round's timer read at most 1.35 ps more
setup slack than sign-off at SS (348 endpoints under 100 ps) and at most
2.72 ps more hold slack at FF (6,020 endpoints under 20 ps), both inside the
bands of 2 and 3 ps.

Stepping D
----------

Stepping D adds a first-error log to stepping C, for software that wants to
know which flit failed first and not only how many failed. The log takes the
first flit after a flit reset or a counter clear that is counted in
``UNCORRECTABLE`` or in ``CRC_ERRORS``, whether or not it was also unchecked,
and keeps it until the next clear or flit reset. It adds three bits to ``STATUS``
(``ERROR_LOGGED``, ``LOGGED_UNCORRECTABLE`` and ``LOGGED_CRC_ERROR``) and the
register ``ERROR_FLIT`` at 0x0124, which holds ``FLITS`` as it read just
before the logged flit was counted. The registers, and the outcome wherever a
clear, a read or a reset meets a capture, are given in *Todiramphus-FEC
interface*, section "First-error log in stepping D". The base and steppings B
and C stay as released, with those bits at 0 and 0x0124 unmapped.

The log sits in the flit side of the register block, next to the counters. It
is clocked by ``clk_flit``, reset with the counters and cleared by the same
command, and it takes the same count events, so a flit is logged in the cycle
that it is counted. That is about 35 new flops in the flit domain (a valid bit,
two bits for the counters the flit went into and 32 bits of flit number), with
no clock gate, and a wider read multiplexer in front of the response register.
The response already carries 32 bits, so the crossing does not change. On the
fabric side only the decode of flit-domain reads changes, so that a read of
0x0124 goes through the handshake like a counter read instead of being
answered as unmapped.

Testbench of stepping D
~~~~~~~~~~~~~~~~~~~~~~~

The released testbench stays as it is, because the released revisions are
judged with it. Stepping D's testbench is that bench with the patch
``eco/d_tb.patch`` applied to a copy, and it keeps every run and check. The
bench's own count of the counters keeps the log beside them, and the only
expectations that change are ``STATUS[9:7]``, which take the log's values
instead of 0, and the read of 0x0124, which returns ``ERROR_FLIT`` through the
handshake instead of an unmapped 0 (0x0128 takes its place in the list of
unmapped addresses). Wherever the counters are checked, the log is checked
too, so every run checks it. A ``STATUS`` read may see a flit leave during the
read, so the value before and the value after that flit are both accepted.

The run ``error_log`` adds directed cases: the first uncorrectable flit, the
first CRC failure, a flit that fails both ways, later failing flits that
leave the log as it is, a ``COUNTER_CLEAR`` and reads of ``FLITS``, ``STATUS``
and ``ERROR_FLIT`` swept one flit cycle at a time across a capture, an
uncorrectable flit inside a reload's window and clean unchecked flits that
are not logged, the read sequence with and without a flit reset between the
two reads, each reset alone in traffic with a failing flit inside, and reads
of both registers in the first cycle after each reset ends. The sweeps find
the capture cycle from a fixed phase of ``clk_fab`` to the flits, and fail
loudly if they never meet it. The reference model keeps the log in the same
way and gives it only when asked for stepping D.

Functional ECO
~~~~~~~~~~~~~~

Stepping D is made as a functional ECO on stepping C's routed database at
stepping C's period of 833.3 ps, and leaves the three released revisions as
they are. It runs in rounds like the timing rounds, each a script on the
database of the round before:

#. The patched RTL is synthesized with the base's settings.
#. The registers that the change adds, and those whose fan-in cone it changes,
   are found by comparing the new netlist with the frozen one. Synthesis
   restructures logic far from the change, so a cone that differs in
   structure counts as changed only when a solver finds an input on which it
   computes another value (an undecided cone would count as changed).
#. Those cones are brought into the database as the patched netlist has them.
   New registers are scan flops.
#. Cells that no longer drive anything are removed.
#. New cells are legalized in free sites near their fan-in and fan-out, with
   every other cell locked. Each new flop joins the nearest ungated leaf net
   of its clock that has room, at most two new flops on a leaf, so that no
   leaf arrives later by more than a few picoseconds.
#. The new flops join the chains of their clock in segments of at most 18,
   each in the link nearest to its first flop on one of the shortest chains,
   so that the chains stay within the balance that the physical design notes
   give.
#. Slew and capacitance are repaired on the new nets before detailed routing,
   because the patched netlist carries none of the flow's buffering. The
   changed nets are then routed incrementally.
#. After routing, setup and hold are repaired only on the endpoints that the
   change pushed under the guard bands of stepping B (2 ps setup at SS, 3 ps
   hold at FF), setup by threshold swaps first, then sizing, then buffers, and
   hold by buffers in front of the broken pins.

There is no new floorplan, placement, clock tree or full route. Every round's
netlist is proven equal to the patched RTL by the equivalence checker, with
``scan_en`` held low and the scan outputs taken off both sides. The frozen base
netlist cannot be the reference here, because the change adds 35 registers and
changes the cones of 34 others. The limits of the timing rounds hold for
steppings B, C and D together, counted against the frozen base:

* at most 5% of the base's logic instances touched, where a cell counts as
  touched when it is changed, added or removed,
* no existing cell moved by more than 5 um,
* no clock-tree cell added, removed, resized or moved, and no sink added to or
  removed from a clock net other than the flops of the change,
* macros, pins, pin order, power grid and outline unchanged,
* SLVT at most 35% of the logic cells,
* setup met at 833.3 ps at SS with 5% OCV, and hold met at SS and FF in both
  modes.

The frozen table of stepping D's sign-off configuration excepts the 35 added
flops, the 34 registers whose cone the change alters, and the flop after each
of the log's chain segments, whose scan input now comes from a log flop. The
round places the segments the same way every time, so those two flops are
named in the table. The rounds and their figures are recorded in the run
records.

Stepping E
----------

Stepping E is stepping B with power recovered, at the same clock. It changes
no function, so the bench, the reference model and *Todiramphus-FEC
interface* apply to it as they stand, and its die, pins, bands and abstract
are stepping B's. It is made only by power-recovery rounds on stepping B's
routed database, under stepping B's ECO limits (section Stepping B), which hold
for the rounds of B and E together against the frozen base. A round swaps
cells to a higher threshold flavour or to the next smaller drive of the same
function, and adds, removes and moves nothing but what the legalizer moves to
fit a narrower cell. The clock tree, the clock gates, every register, every
macro and the cells of the CRC state loop are not changed. Each round keeps
the setup guard band of 2 ps at SS and the hold guard band of 3 ps at SS and
FF, derived under Stepping B above.

Targets
~~~~~~~

=====================  ===============================================================================
item                   target
=====================  ===============================================================================
sign-off               SIGNOFF PASS at 0.8929 ns at SS with 5% OCV, hold met at SS and FF, with
                       stepping B's limits
workload power         below stepping B's 80.8 mW (``signoff-b2``)
recovery               the saving in workload power and in leakage, each at least 80% of the estimate
                       derived from stepping B's power split in the physical design notes
ECO limits             stepping B's, counted over the rounds of B and E against the base
=====================  ===============================================================================

Compact derivative
------------------

The next I/O die gives each of its eight engines a smaller slice, so the
block has a derivative with a smaller outline, the level ``fec_rx_compact``.
It is the frozen RTL and the base's synthesized netlist, laid out again from
the floorplan on in a 2:1 die of about three quarters of the base's area and
signed off at the clock of stepping B as a separate level. It is a new
implementation of the same function and not an ECO, and the base and
steppings B, C and D stay as released.

Targets
~~~~~~~

These are the specification's limits for the derivative:

=====================  ===============================================================================
item                   target
=====================  ===============================================================================
function, RTL, bench   the RTL as frozen and the released testbench, unchanged. The netlist is the
                       base's synthesized netlist, proven equal to the RTL
flit clock             1.12 GHz (0.8929 ns) at SS with 5% OCV, hold met at SS and FF
fabric clock           400 MHz, asynchronous to the flit clock
scan                   shift at 100 MHz, with full scan and clock gating as in the base
modes                  func and shift, as in the base
uncertainty            as in the base: setup 3% of the period, hold 8 ps
port budgets           as in the base: flit inputs 40% and flit outputs 45% of the flit period, AHB
                       50% of the fabric period
outline                2:1 die with the long side east-west, at most 31,400 um2. Core 246.24 x
                       120.96 um, die 250.56 x 125.28 um (31,390 um2), 60.3% starting utilization
pins                   flit in on the west edge, flit out on the east, AHB and scan on the north, at
                       fixed places with each bus in bit order
layers                 signals on M1 to M7, at least a third of the M7 tracks reserved (1,305 of the
                       3,915 on this die), M8 and M9 for power
SLVT                   at most 35% of the cells
static IR drop         3% per rail, with 4.0 mW per syndrome SRAM, 1.5 mW per regfile and 0.3 mW
                       per CRC SRAM
DRC, LVS               no class of error beyond a stock block's
throughput, latency    one beat per cycle, and at most 46 cycles from a flit's first beat in to its
                       last beat and verdict out, in the sustained workload
=====================  ===============================================================================

Outline
~~~~~~~

The outline follows the base's rules. The core edge lies 2.16 um inside the
die on every side, the core height is a multiple of 2.16 um, and the core width
is twice the height plus 4.32 um, which makes the die 2:1. The largest such die
within 31,400 um2 has a core height of 56 steps (120.96 um). Its core is
246.24 x 120.96 um and its die 250.56 x 125.28 um, or 31,390 um2, which is
22.8% less than the base's 285.12 x 142.56 um (40,646.7 um2). One step more
(123.12 um) would give a core of 250.56 x 123.12 um and a die of
254.88 x 127.44 um, which at 32,482 um2 is over the limit.

The outline script, run on the base netlist with the derivative's
configuration, counts the core's contents as follows:

=====================================  ===========
item                                   area (um2)
=====================================  ===========
standard cells of the netlist              8,284.8
scan swap, 15,374 flops                    1,120.8
macros                                     8,565.2
total                                     17,970.8
core, 246.24 x 120.96 um                  29,785.2
utilization                                 60.33%
=====================================  ===========

The count in the base's outline table, 17,955.5 um2, gives 60.3% on the same
core, so the two agree to the precision of the target.

Same as the base
~~~~~~~~~~~~~~~~

The derivative keeps the RTL, the netlist, the testbench, the constraint files,
the modes and the port names of the base. It has the same ten macros in the
same orientations, the same data flow and the same macro order from west to
east, and its power grid starts from the base's pitches. Scan keeps its 16
chains (15 on ``clk_flit`` and one on ``clk_fab``), and the clock trees have
the base's structure.

What differs
~~~~~~~~~~~~

Apart from the outline, the smaller core changes the pins, the M7 bands and the
place of two macro groups.

The 131 pins of the flit input row must fit between the keep-outs of the
syndrome pairs, a window of 23.36 um. At the base's pitch of 0.288 um they
would need 37.44 um. The widest pitch on M4 alone that fits is 0.144 um (every
third 0.048 um track), at which the row takes 18.72 um. On the east edge the
134 flit output pins at the base's 0.96 um would need 127.68 um, more than the
120.96 um core height, so their pitch is 0.864 um on M4 and the row spans
114.91 um.

The M7 bands keep the base's period of 19.2 um and start 6.4 um from the west
die edge, which gives 13 bands on this die. Bands of 100 tracks, as in the
base, would reserve 1,300 of the 3,915 tracks (33.2%), which is under a third.
Each band is therefore 101 tracks wide (6.464 um at the 0.064 um pitch), and
the 13 bands reserve 1,313 tracks (33.5%).

The syndrome pairs with their channel end at about 88.7 um, beyond the western
third of the core at 84.24 um, so the base's rule that they stay in that third
does not apply here. The regfile column, with its bank gaps and crossing
channel, takes 117.86 um of the 120.96 um core height at the base's spacing.
It stands flush with the north edge, and the spare height widens the channel
between its halves from 3.97 to 6.99 um, so no rows are left below it.

The derivative is signed off at 0.8929 ns, where the base was signed off at
0.9302 ns. Because it is not an ECO, its sign-off configuration has no frozen
table and no instance budget.

The floorplan sizes, pins, bands, power grid and closure of the derivative are
derived in *Physical design*, section "Compact derivative". Its outline, pins
and supply pins are given in *Integration notes*, section "Compact derivative".

Spare cells and the saturating counters
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The compact derivative is the next tapeout, and without spare cells a fix found
after its masks are made would need a full mask set. Two more levels follow it,
and every released level stays as it is.

``fec_rx_compact_s`` is the mask set. Its function, RTL, netlist and testbench
are those of the compact derivative, and it is laid out again with the
compact's floorplan, scripts and limits. Clusters of spare gates (inverters, a
buffer, two- and four-input NAND and NOR gates, AOI22, XOR2 and AO22) are
placed over the free rows after global placement, denser beside the register
blocks and the control logic than over the CRC array. Their inputs are tied
off, their outputs are left open, and they are on no scan chain. The spares
include no flop, because a spare flop would need a new clock-tree sink and a
scan connection. A fix that needs new state therefore takes a full mask set.

``fec_rx_compact_m`` is a metal-only change of ``fec_rx_compact_s``, in which
the four error counters (``CORRECTED``, ``UNCORRECTABLE``, ``CRC_ERRORS`` and
``UNCHECKED``) saturate at 0xFFFF_FFFF instead of wrapping. At 70 M flits/s an
all-error stream wraps a 32-bit counter in about a minute, and the wrapped
counter then reads lower than the true count. A saturated counter reads
0xFFFF_FFFF, which software can take as "at least this many". ``FLITS`` keeps
wrapping. A clear and a flit reset still win over an increment, also at
saturation, so the counter reads 0 afterwards and counts up from there. Each
error counter saturates on its own, and the others go on counting. The
register outcomes are given in *Todiramphus-FEC interface*, section "Where
requests meet".

The change is an RTL patch (``eco/m_rtl.patch``) applied to a copy, as for
stepping D, and the patched RTL is synthesized only to give the reference
netlist for equivalence. The layout reaches it by reconnecting spare cells
with every instance kept in its place, and the final netlist is proven equal
to the patched RTL. The testbench cannot show the change, because saturation
takes 2^32 failing flits (about 7e10 cycles) and the bench may not reach inside
the design. Its patch (``eco/m_tb.patch``) makes the bench's own count of the
error counters saturate in the same way and changes nothing else. The
behaviour is proved instead on the patched register block, starting from any
value of the counters (``make formal-saturate``):

* an error counter at 0xFFFF_FFFF with its increment, and no clear or reset,
  stays at 0xFFFF_FFFF,
* a clear or a flit reset at 0xFFFF_FFFF gives 0,
* ``FLITS`` goes from 0xFFFF_FFFF to 0 on an increment,
* below 0xFFFF_FFFF an error counter adds 1 on its increment and holds
  otherwise, and its next value depends only on its own value, its own
  increment, the clear and the reset.

Run on the released register block, the same proof fails.

Derivative with merged memories
-------------------------------

The kit also has a 128-word register file with separate read and write clocks
(``fakeregfile_128x64``, 8.36 x 33.6 um) and a 256 x 128 SRAM
(``fakeram_256x128``, 16.72 x 84.0 um). The level ``fec_rx_merged`` is the
block built on them: the delay buffer in two register files instead of four
and the CRC sets in one SRAM instead of a pair, seven macros in all. It is a
new netlist and a new layout, signed off at the clock of stepping B, and the
other levels stay as released.

Its ports, registers, pipeline table and cycle timing at every port are the
base's, cycle for cycle, so *Todiramphus-FEC interface* applies without change
and the reference model is the base's. Only the memory wrappers and the delay
buffer's addressing differ. They are kept in files of their own, which the
derivative's file list uses in place of the base's, and the base's RTL files
are not touched.

Targets
~~~~~~~

=====================  ===============================================================================
item                   target
=====================  ===============================================================================
flit clock             1.12 GHz (0.8929 ns) at SS with 5% OCV, hold met at SS and FF
fabric clock, scan     400 MHz asynchronous to the flit clock, shift at 100 MHz in mode ``shift``
uncertainty, budgets   as in the base, with the base's modes, port names and pin sides
macros                 four ``fakeram7_64x256``, two ``fakeregfile_128x64``, one ``fakeram_256x128``
throughput, latency    one beat per cycle, 40 cycles from a flit's first beat and 25 from its last, at
                       most 46 in the sustained workload
outline                2:1 die at 46% starting utilization from the derivative's own count, at most
                       40,650 um2
layers                 signals on M1 to M7 with at least a third of the M7 tracks reserved, M8 and M9
                       for power
SLVT, static IR drop   at most 35% of the cells, 3% per rail
=====================  ===============================================================================

Memories
~~~~~~~~

=======================  =====  =============  ======================================  ====================
macro                    count  words x bits   use                                     read rate
=======================  =====  =============  ======================================  ====================
``fakeram7_64x256``      4      64 x 256       S1 lane matrices, as in the base        every cycle
``fakeregfile_128x64``   2      128 x 64, two  delay buffer. DB0 holds lanes 0 to 7    one write and one
                                clocks         (bits 63:0), DB1 lanes 8 to 15 (bits    read of each per
                                               127:64), address ``{slot[2:0], beat}``  beat
``fakeram_256x128``      1      256 x 128      CRC sets, address ``{set, row}``, the   only during a reload
                                               rows of section "Memories" in one word
=======================  =====  =============  ======================================  ====================

Both clocks of each register file are ``clk_flit``.

The delay buffer still holds eight flits, and its slot still counts taken
flits modulo 8. A taken beat is written in the input stage into both register
files at ``{slot, beat}``, its lanes 0 to 7 into DB0 and lanes 8 to 15 into
DB1. No bank is selected by ``slot[2]`` any more, because the slot is part of
the address.

The read rule is the base's with two macros in place of four. Beat ``b`` of a
flit is read from DB0 and DB1 at the same address ``{slot, b}`` in cycle
``20 + b`` of the pipeline table, five cycles before it leaves on
``flit_out_data`` in cycle ``25 + b``. The two read words, side by side, are
the beat, so nothing is selected after the read. In every other cycle both
read enables are low: while the engine is idle, in the gaps between
read-outs, in reset and in scan shift. Each output beat therefore costs exactly
two register-file reads, and a flit that leaves has cost exactly 16 reads of
each macro. A flit reset can cut a read-out short, and its reads never leave.
The testbench of the derivative checks this rule at every output beat (see
below).

The patch register, the delay registers and the output register stay where the
pipeline table puts them, so the latency stays at 40 cycles from the first
beat and 25 from the last. The path from the register-file read to the patch
register loses the bank select and is not retimed.

The CRC SRAM takes the pair's place bit for bit. Each word is a row of a CRC
set at ``{set, row}`` (198 of the 256 words in use). It is written from staging
bits 127:0 when part 3 of a row arrives, as the pair was, and read only during
a reload. Like every macro wrapper of the base, each of the derivative's
wrappers holds its enables low while ``scan_en`` is high, and no macro input
comes from a port.

Macro power
~~~~~~~~~~~

The specification gives no power for the two new macros. Each register file
is charged 3.0 mW and the SRAM 0.6 mW, the planned power of the two macros that
each one replaces. That is on the safe side for the register files, because
the derivative reads two of them per beat where the base reads four. Their
timing and energy views equal the old ones per access, so a power figure of
the derivative shows macro count and reads, not silicon. Like every SRAM
figure here, its power and drop figures on these macros are estimates.

Testbench of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The released testbench checks the memory organization through the read log of
its 64x64 register-file model, and requires four reads at
``{slot[1:0], beat}`` for every output beat. The derivative's testbench is
the released one with a patch applied to a copy, as for stepping D. The patch
changes only that check: every output beat must have been read from the two
128x64 models at ``{slot[2:0], beat}``, five clock edges before it leaves, and
no register file is read in any other cycle outside a flit reset. The 128x64
model logs its reads in the same way as the 64x64 model. Every other check
stays as released, and all ten runs must pass on the derivative's RTL and on
its synthesized and final netlists.

Outline and floorplan
~~~~~~~~~~~~~~~~~~~~~

The die and the floorplan differ from the base's. The outline is sized at 46%
by the derivative's own count, and the macro places, pin windows and reserved
M7 bands are derived in *Physical design*, section
"Derivative with merged memories".
