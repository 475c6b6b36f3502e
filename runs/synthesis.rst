First synthesis and the count of matrix sets
============================================

Runs ``synth-1``, ``synth-crc2`` and ``synth-2``, 2026-12-20, ASAP7 SS
libraries with LVT, RVT and SLVT, the three macros' views last, the functional
constraints, four threads.

Cell count
----------

The first full synthesis gave 47,935 cells (15,328 registers, 16,636 um2),
against the plan's 47,000 and the size check's 141,000. The CRC unit alone is
35,808 cells with one matrix set in flops and 48,803 with two, so
``MATRIX_SETS = 2`` would bring the block to about 61,000 cells. That is
13,000 more rather than the plan's 25,000, but still far from the planned
size, so the netlist keeps ``MATRIX_SETS = 1`` (review finding R18).

=================  ==========  ============
netlist            cells       of which CRC
=================  ==========  ============
MATRIX_SETS = 1    47,935      35,808
MATRIX_SETS = 2    about       48,803
                   61,000
=================  ==========  ============

Port path into the sequencer
----------------------------

The worst path before layout was the port ``flit_in_valid`` into the beat
sequencer, -100 ps at 930.2 ps, with the input budget of 40% of the period
spent before the port::

  Endpoint u_sequencer.flit_format[0]$_SDFFE_PP0P_/D, slack -100.3575, from flit_in_valid
  Endpoint u_sequencer.in_taken$_SDFFE_PP0P_/D, slack -100.3575, from flit_in_valid
  Endpoint u_sequencer.flit_hi[0]$_DFFE_PP_/D, slack -45.6941, from flit_in_valid

The port enabled about 130 flops, the flit's format, ranges and CRC set among
them. The sequencer now uses ``flit_in_valid`` only to count beats and to load
the input register, and latches the flit's attributes a cycle later from a
registered view of the configuration copy, which still holds the copy as it
was in the cycle of beat 0 (commit 915874e). The port path left the list of
worst paths in ``synth-2``, and placement later met it.

Derivative with merged memories
-------------------------------

``synth-merged-1`` is ``make synth-merged`` at commit 2541a77, with the base's
settings and the derivative's file list and macros. It took 19 seconds with
its equivalence check, which found the netlist equal to the derivative's RTL
with its seven macros as boxes.

==================  ==========  ==========
figure              base        merged
==================  ==========  ==========
cells               47,949      47,212
registers           15,374      15,373
cell area (um2)     16,647.7    16,183.1
SLVT                714         552
==================  ==========  ==========

The derivative has no bank select after the register-file read (a 128-bit
two-way multiplexer in the base) and no bank register. The other logic was
mapped a little differently too, so the 737 cells fewer are more than the
multiplexer alone. The synthesis
estimate of the layout met 892.9 ps with 2 ps to spare, against 0 ps for the
base.
