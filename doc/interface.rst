Todiramphus-FEC interface
=========================

This is what is seen at the ports and registers of ``fec_rx``. The function
behind them is defined in the specification.

Ports
-----

=============================  =====  ======  ==========  =====================================================
port                           dir    width   clock       meaning
=============================  =====  ======  ==========  =====================================================
``clk_flit``                   in     1       --          flit clock, west edge
``rst_flit_n``                 in     1       clk_flit    flit-domain reset, active low, synchronous
``flit_in_valid``              in     1       clk_flit    a beat is on ``flit_in_data``
``flit_in_data``               in     128     clk_flit    beat; lane ``j`` is bits ``8j+7:8j``
``flit_out_valid``             out    1       clk_flit    a beat is on ``flit_out_data``
``flit_out_data``              out    128     clk_flit    corrected beat; holds while valid is low
``flit_out_first``             out    1       clk_flit    beat 0 of a flit
``flit_out_last``              out    1       clk_flit    beat 15 of a flit; the flags below are valid
``flit_out_corrected``         out    1       clk_flit    at least one byte was patched
``flit_out_uncorrectable``     out    1       clk_flit    at least one codeword could not be corrected
``flit_out_crc_error``         out    1       clk_flit    the CRC failed, or the flit was unchecked
``clk_fab``                    in     1       --          fabric clock, north edge
``rst_fab_n``                  in     1       clk_fab     fabric-domain reset, active low, synchronous
``ahb_hsel``                   in     1       clk_fab     AHB-Lite slave select
``ahb_haddr``                  in     16      clk_fab     byte address in the 64 KB window
``ahb_htrans``                 in     2       clk_fab     IDLE, BUSY, NONSEQ, SEQ
``ahb_hwrite``                 in     1       clk_fab     write transfer
``ahb_hsize``                  in     3       clk_fab     only 3'b010 (32 bits) is accepted
``ahb_hwdata``                 in     32      clk_fab     write data, in the data phase
``ahb_hready``                 in     1       clk_fab     the previous transfer has ended
``ahb_hrdata``                 out    32      clk_fab     read data
``ahb_hreadyout``              out    1       clk_fab     this slave's transfer has ended
``ahb_hresp``                  out    1       clk_fab     0 OKAY, 1 ERROR
``scan_en``                    in     1       --          scan shift enable; 0 in functional mode
``scan_in``                    in     16      --          chain inputs
``scan_out``                   out    16      --          chain outputs; low in the RTL
=============================  =====  ======  ==========  =====================================================

The flit stream has no backpressure. Flags are low whenever ``flit_out_valid``
is low, and ``flit_out_corrected``, ``flit_out_uncorrectable`` and
``flit_out_crc_error`` are low on every beat but the last.

AHB-Lite transfers
------------------

The slave takes a transfer when ``ahb_hsel``, ``ahb_hready`` and
``ahb_htrans[1]`` are high. Only word transfers are accepted: a transfer with
``ahb_hsize`` other than 3'b010, or with ``ahb_haddr[1:0]`` not zero, gets the
two-cycle ERROR response and has no effect. IDLE and BUSY transfers get a
zero-wait OKAY.

Transfers to fabric-domain registers and to SRAM staging complete with no wait
state. Transfers that need the flit domain (reads of flit-domain registers,
``COUNTER_CLEAR``, the last part of an SRAM word, and configuration writes,
which refresh the flit-side copy) hold ``ahb_hreadyout`` low until the
handshake completes. That takes about 4 fabric cycles plus 4 flit cycles, and
no transfer waits longer than 64 fabric cycles. Every other transfer completes
with no wait state, including reads of the matrix windows, writes to read-only
registers and transfers to unmapped addresses. An ERROR response is always the two-cycle response of AHB-Lite:
``ahb_hresp`` high with ``ahb_hreadyout`` low, then both high.

Reads of write-only locations and of unmapped addresses return 0 with OKAY.
Writes to read-only locations and to unmapped addresses are ignored with OKAY.

Register map
------------

Bits without a field read 0, and writes to them are ignored.

Fabric domain, reset by ``rst_fab_n``:

===========  =====================  ======  =========  ==================================================
offset       name                   access  reset      fields
===========  =====================  ======  =========  ==================================================
0x0000       ``CTRL``               RW      0          [0] ENABLE, [2:1] FORMAT
0x0004       ``RESET_STATUS``       RW1C    0          [0] FLIT_RESET_SEEN: the fabric side has seen a
                                                       flit-domain reset (also the one at power-up)
0x0010+8n    ``FMTn_CW01``          RW      see below  [6:0] CW0_LO, [14:8] CW0_HI, [22:16] CW1_LO,
                                                       [30:24] CW1_HI, for format n = 0 to 3
0x0014+8n    ``FMTn_CW2``           RW      see below  [6:0] CW2_LO, [14:8] CW2_HI, [16] CRC_SET
===========  =====================  ======  =========  ==================================================

Each format resets to full coverage and CRC set 0: ``FMTn_CW01`` to
0x5400_5500 (CW0 0 to 85, CW1 0 to 84) and ``FMTn_CW2`` to 0x0000_5400 (CW2 0
to 84, set 0). A write to ``CTRL`` or to a format register updates the register
at once and then refreshes the flit-side copy; the transfer ends when the copy
is refreshed. A write whose refresh is cut by a flit reset, or that arrives
while the fabric side still sees not-ready, ends with ERROR. The register keeps
its new value, and the refresh after the reset carries it.

Flit domain, reset by ``rst_flit_n``, read through the handshake:

===========  =====================  ======  =====  ========================================================
offset       name                   access  reset  fields
===========  =====================  ======  =====  ========================================================
0x0100       ``STATUS``             RO      0      [0] BUSY, [1] RELOADING, [2] SET_VALID (a set is loaded),
                                                   [3] LOADED_SET, [4] ENABLED (the copy),
                                                   [6:5] FORMAT (the copy), and in stepping D
                                                   [7] ERROR_LOGGED, [8] LOGGED_UNCORRECTABLE,
                                                   [9] LOGGED_CRC_ERROR. While a reload runs,
                                                   SET_VALID reads 0 and LOADED_SET names the
                                                   set of the last reload that completed (0 after
                                                   a flit reset).
0x0104       ``COUNTER_CLEAR``      WO      --     a write of any value clears all five counters,
                                                   and in stepping D the first-error log
0x0110       ``FLITS``              RO      0      flits sent out
0x0114       ``CORRECTED``          RO      0      flits sent with ``flit_out_corrected``, saturating in
                                                   ``fec_rx_compact_m`` only
0x0118       ``UNCORRECTABLE``      RO      0      flits sent with ``flit_out_uncorrectable``, saturating
                                                   in ``fec_rx_compact_m`` only
0x011C       ``CRC_ERRORS``         RO      0      checked flits whose CRC failed, saturating in
                                                   ``fec_rx_compact_m`` only
0x0120       ``UNCHECKED``          RO      0      flits sent unchecked during a reload, saturating in
                                                   ``fec_rx_compact_m`` only
0x0124       ``ERROR_FLIT``         RO      0      stepping D: ``FLITS`` as it read just before the logged
                                                   flit was counted
===========  =====================  ======  =====  ========================================================

Counters are 32 bits and wrap. Each counts in the cycle that the flit's last
beat is on ``flit_out``. A clear and an increment in the same cycle leave the
counter at 0. A read returns the value in the flit cycle that the handshake
samples it.

In ``fec_rx_compact_m`` the four error counters (``CORRECTED``,
``UNCORRECTABLE``, ``CRC_ERRORS`` and ``UNCHECKED``) saturate instead. A
counter that reads 0xFFFF_FFFF stays there until a ``COUNTER_CLEAR`` or a flit
reset, while the other counters go on counting. ``FLITS`` wraps in every
level.

The base, stepping B and stepping C have no first-error log. In them
``STATUS[9:7]`` read 0 and 0x0124 is unmapped, so a read of it returns 0 with
OKAY and no wait state.

Matrix SRAMs, write only:

===============  ==========================================================================
window           layout
===============  ==========================================================================
0x4000-0x5FFF    syndrome SRAMs: macro ``m = haddr[12:11]``, word ``haddr[10:5]``
                 (``{format, beat}``), part ``haddr[4:2]`` holds bits ``32q+31:32q``
0x6000-0x6FFF    CRC SRAMs: row ``haddr[11:4]`` (``{set, row}``), part ``haddr[3:2]`` holds
                 bits ``32q+31:32q`` of the 128-bit row
===============  ==========================================================================

Parts go into a 256-bit staging register in the fabric domain with no wait
state. Both windows share it: a CRC row is written from its bits 127:0. The word is written when its last part arrives (part 7 of a syndrome
word, part 3 of a CRC row), from the staging register, so parts may come in any
order and a part not written since the last word keeps its staged value. The
staging register is never reset.

The last part is answered as follows. A refused last part is still staged, like
any other part.

==========================================  ==========================================
state                                       outcome
==========================================  ==========================================
``CTRL.ENABLE`` is 1                        ERROR; nothing is written
flit-side copy enabled, or engine busy      ERROR; nothing is written
(``STATUS.BUSY``)
disabled and idle                           written; OKAY
flit reset during the transfer              ERROR, or OKAY if already written
==========================================  ==========================================

Where requests meet
-------------------

===================================================  ===========================================================
case                                                 outcome
===================================================  ===========================================================
SRAM write against the syndrome read of a flit       cannot meet: a write is made only while no taken flit is
                                                     inside and the copy is disabled
SRAM write against a reload                          cannot meet: a reload makes the engine busy
configuration refresh in the cycle of a beat 0       the flit uses the old copy; the new one applies from the
                                                     next flit
counter clear against an increment                   the counter reads 0 afterwards
transfer overlapping a flit reset                    ERROR, or OKAY if the flit side had completed it; ends
                                                     within 64 fabric cycles of ``rst_flit_n`` rising
transfer overlapping a fabric reset                  abandoned with no response; a command that the flit side
                                                     had taken completes once with its own data, and no other
                                                     location changes
first cycle after ``rst_fab_n`` rises                a transfer is taken and answered normally;
                                                     the refresh of the default configuration reaches
                                                     the flit side within 16 fabric cycles
transfer to the flit domain soon after a flit reset  ERROR while the fabric side still sees not-ready, which
                                                     ends within 16 fabric cycles of ``rst_flit_n`` rising;
                                                     later transfers complete normally
first cycle after ``rst_flit_n`` rises               a valid beat is taken as beat 0 of a flit
flit reset with the bus idle, any length             ``FLIT_RESET_SEEN`` is set and the copy is refreshed, so an
                                                     enabled engine is enabled again, and its set reloads
===================================================  ===========================================================

An error counter of ``fec_rx_compact_m`` at 0xFFFF_FFFF behaves as follows:

=====================  ===============================================================
case                   outcome
=====================  ===============================================================
increment              the counter stays at 0xFFFF_FFFF, and the other counters count
                       as usual
read                   returns 0xFFFF_FFFF with OKAY
``COUNTER_CLEAR``      the counter reads 0 afterwards, also with an increment in the
                       same cycle, and counts up from there
flit reset             the counter reads 0 after the reset, as every counter does
=====================  ===============================================================

First-error log in stepping D
-----------------------------

Stepping D records the first failing flit after a flit reset or a
``COUNTER_CLEAR``. A flit is logged when it is counted in ``UNCORRECTABLE`` or
in ``CRC_ERRORS``, whether or not it is also counted in ``UNCHECKED``, and in
the same cycle, the one in which its last beat is on ``flit_out``.
``ERROR_LOGGED`` is then set, ``LOGGED_UNCORRECTABLE`` and
``LOGGED_CRC_ERROR`` tell which of the two counters the flit went into (both
can be 1), and ``ERROR_FLIT`` takes the value of ``FLITS`` before this flit
was counted. The log holds until the next ``COUNTER_CLEAR`` or flit reset, and
later failing flits leave it as it is. A flit counted only in ``UNCHECKED`` is
not logged.

``ERROR_FLIT`` is thus the number of the logged flit among the flits sent out
since the clear or reset, counting from 0, and it wraps with ``FLITS`` modulo
2^32. For example, if flits 0 to 4 after a clear are clean and flit 5 is
uncorrectable and fails its CRC, ``STATUS[9:7]`` reads 3'b111 and
``ERROR_FLIT`` reads 5. An uncorrectable flit sent during a reload is counted
in ``UNCORRECTABLE`` and ``UNCHECKED``, so it is logged with ``STATUS[9:7]`` at
3'b011. After 2^32 + 5 clean flits, a flit logged next reads 5.

The log is reset and read like the counters, and a read of 0x0124 waits for
the handshake as the counter reads do.

==================================================  ============================================================
case                                                outcome
==================================================  ============================================================
a failing flit while a flit is logged               The log is unchanged. The counters count the flit.
``COUNTER_CLEAR`` that the flit side takes in the   The clear wins, so the log stays empty, as the counters stay
cycle of a failing flit's last beat                 at 0. The next failing flit is logged, numbered from that
                                                    clear.
read that the flit side takes in the cycle of the   It returns the value before the capture, ``STATUS[9:7]`` = 0
logged flit's last beat                             and ``ERROR_FLIT`` = 0. A later read returns the log.
flit reset in traffic, with a failing flit inside   The flit is dropped and never logged. After the reset the log
                                                    is empty and ``FLITS`` is 0, also when a failing flit's last
                                                    beat was on ``flit_out`` in the first cycle of the reset.
                                                    The first failing flit to leave after the reset is logged.
fabric reset in traffic                             The log is kept and goes on logging, so a failing flit that
                                                    was already inside when the engine stopped can still be
                                                    logged. A read in progress is abandoned with no response,
                                                    and a ``COUNTER_CLEAR`` that the flit side had taken still
                                                    empties the log.
read of ``STATUS`` and then ``ERROR_FLIT`` from     Both are answered normally with the log, which the fabric
the first cycle after ``rst_fab_n`` rises           reset does not touch. They wait while the refresh of the
                                                    default configuration goes first.
read of ``STATUS`` and then ``ERROR_FLIT`` from     ``STATUS`` ends with ERROR and has no effect, because the
the first cycle after ``rst_flit_n`` rises          flit side is not ready, and ``FLIT_RESET_SEEN`` is set.
                                                    ``ERROR_FLIT`` ends with ERROR as well while the fabric side
                                                    still sees not-ready, and otherwise reads 0 when the two
                                                    reads are back to back, because no flit taken after the
                                                    reset can leave before the flit side takes that read. With
                                                    more than about ten idle fabric cycles between them, flits
                                                    sent after the reset may already have been logged.
==================================================  ============================================================

Reading the log
~~~~~~~~~~~~~~~

``STATUS`` and ``ERROR_FLIT`` are read in two transfers, and a flit reset
between them empties the log while both reads can still end with OKAY.
Suppose that ``STATUS`` reads 0x194 (set 0 loaded, the engine enabled, an
uncorrectable flit logged), a flit reset follows, and ``ERROR_FLIT`` is read
once the flit side is ready again. It returns 0, which names flit 0 as the
failing one, although the logged flit was another. Software reads a
consistent pair as follows:

#. Write 1 to ``RESET_STATUS`` to clear ``FLIT_RESET_SEEN``.
#. Read ``STATUS``. If it ends with OKAY and ``ERROR_LOGGED`` is 0, nothing
   is logged and the sequence ends here.
#. Read ``ERROR_FLIT``.
#. Read ``RESET_STATUS``. If ``FLIT_RESET_SEEN`` is 1, or a read above ended
   with ERROR, discard the pair and start again from step 1.

This works because the flit side becomes ready after a reset only once the
fabric side has seen the reset, and the fabric side sets ``FLIT_RESET_SEEN``
when it does. By the time a read of the flit domain completes with OKAY after
a flit reset, the bit is therefore already set, and a read that the reset cuts
short ends with ERROR. A reset after step 3 only costs a good pair. No
``COUNTER_CLEAR`` may be written between steps 2 and 3, because it empties the
log as well.
