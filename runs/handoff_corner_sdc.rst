Hand-off SDC one corner a session
=================================

The hand-off SDCs count every port delay from the clock pin of one register,
the one that the sign-off command's helper ``at_mean_arrival`` finds nearest
the mean clock arrival. The SDC writer loaded the slow and the fast corner in
one session and wrote one file per mode, so the helper ranked the registers
by their worst offset over both corners. Sign-off loads one corner a session
and ranks them at that corner alone. For ``fec_rx_compact_m`` the two picks
of ``clk_flit`` at SS were different registers. Timed in a bare session at SS
with the check's libraries, their clock pins compare as follows (the first is
in ``u_crc.g_bank[0].u_matrix``, the others in
``u_registers.u_flit_registers``):

=========================  =========================  ===========  ==========  =========
register                   picked by                  offset from  early (ps)  late (ps)
                                                      mean (ps)
=========================  =========================  ===========  ==========  =========
``g_row[44].row_q[49]``    two-corner hand-off SDC    0.001        359.20      420.63
``response_data[26]``      sign-off                   0.045        364.47      415.45
``response_data[21]``      one-corner hand-off SDC    0.003        364.43      415.40
=========================  =========================  ===========  ==========  =========

Both of the first two lie as near the mean (389.91 ps) as makes no
difference, but setup on a port path counts from the reference pin's late
arrival, and the matrix register's clock arrives 5.2 ps later there. The
shift mode's worst path at SS, from ``scan_in[1]`` into ``out_unchecked``,
lost exactly that against sign-off, and ``make handoff-compact-m`` failed::

  setup  shift  SS      6910.4     6915.6     -5.2
  out_unchecked$_SDFF_PP0_/SI (SDFHx1_ASAP7_75t_R) 10042.79 3132.35 6910.44 (MET)
  FAIL shift SS: 1 problems (tolerance 3 ps)

The fix writes each SDC as the Liberty views are written, in a session with
only its own corner loaded. ``flow/handoff_sdc.tcl`` reads the libraries of
the corner that ``HANDOFF_CORNER`` names (WC, TC or BC) and the SPEF, and
writes ``fec_rx_MODE_slow.sdc``, ``_typical`` or ``_fast``.
``tools/handoff.mk`` writes the six files, and ``make handoff-check`` reads
the slow file at SS and the fast file at FF. The three files of a mode differ
only in their reference pins. With one corner loaded the writer names no
library for the driving cells, and the macro derates are no longer written
twice. The check itself and its tolerance are unchanged.

==============================  ======================================  ======================================
``fec_rx_compact_m`` shift, SS  before                                  after
==============================  ======================================  ======================================
SDC                             ``fec_rx_shift.sdc``, SS and FF loaded  ``fec_rx_shift_slow.sdc``, SS alone
``clk_flit`` reference          ``g_row[44].row_q[49]``                 ``response_data[21]``
setup (ps)                      6910.4                                  6915.7
setup at sign-off (ps)          6915.6                                  6915.6
gap (ps)                        -5.2                                    0.0
hold (ps)                       28.4 (28.4 at sign-off)                 28.4 (28.4 at sign-off)
verdict                         FAIL                                    PASS
==============================  ======================================  ======================================

What was run
------------

``make handoff-base handoff-b handoff-c handoff-d handoff-compact
handoff-compact-s handoff-compact-m handoff-merged``, two levels at a time,
from the finished layouts in the build folder and against the same sign-off
reports as before (``signoff-10``, ``signoff-b2``, ``signoff-c2``,
``signoff-d3``, ``signoff-compact2``, ``signoff-compact-s2``,
``signoff-compact-m2`` and ``signoff-merged3``). Each level took 4.4 to
5.9 minutes. Every level's six SDCs were written, and all 32 sessions passed
with no unconstrained endpoint (16 endpoints in the functional mode and 130
in shift lie behind full false paths, as before):

==========  ======  ======  ==========  ==========  ======  ==========  ==========
level       mode    corner  setup (ps)  setup at    gap     hold (ps)   hold at
                                        sign-off                        sign-off
==========  ======  ======  ==========  ==========  ======  ==========  ==========
base        func    SS      97.7        97.7        0.0     31.7        31.7
base        func    FF      306.8       306.8       0.0     7.8         7.8
base        shift   SS      6867.5      6867.1      0.4     31.7        31.7
base        shift   FF      7053.3      7053.3      0.0     7.8         7.8
b           func    SS      61.4        61.4        0.0     31.7        31.7
b           func    FF      285.4       285.4       0.0     7.8         7.8
b           shift   SS      6867.5      6867.1      0.4     31.7        31.7
b           shift   FF      7053.3      7053.3      0.0     7.8         7.8
c           func    SS      9.8         9.8         0.0     31.7        31.7
c           func    FF      251.7       251.6       0.0     7.8         7.8
c           shift   SS      6867.5      6867.1      0.4     31.7        31.7
c           shift   FF      7053.3      7053.3      0.0     7.8         7.8
d           func    SS      9.8         9.8         0.0     31.7        31.6
d           func    FF      251.7       252.6       -0.9    7.8         7.8
d           shift   SS      6867.4      6867.5      -0.1    31.7        31.6
d           shift   FF      7053.4      7054.3      -0.9    7.8         7.8
compact     func    SS      60.8        60.8        0.0     21.7        21.7
compact     func    FF      272.9       272.9       0.0     9.8         9.8
compact     shift   SS      6919.9      6918.6      1.3     21.7        21.7
compact     shift   FF      7063.7      7063.6      0.0     9.8         9.8
compact_s   func    SS      22.2        22.2        0.0     28.4        28.4
compact_s   func    FF      278.5       279.0       -0.5    9.1         9.1
compact_s   shift   SS      6911.1      6910.4      0.7     28.4        28.4
compact_s   shift   FF      7062.4      7062.9      -0.5    9.1         9.1
compact_m   func    SS      21.9        21.9        0.0     28.4        28.4
compact_m   func    FF      278.8       278.4       0.4     9.1         9.1
compact_m   shift   SS      6915.7      6915.6      0.0     28.4        28.4
compact_m   shift   FF      7062.7      7062.3      0.4     9.1         9.1
merged      func    SS      41.1        41.1        0.0     34.5        34.5
merged      func    FF      267.7       267.8       0.0     10.7        10.7
merged      shift   SS      6915.3      6915.3      0.1     34.5        34.5
merged      shift   FF      7064.6      7064.6      0.0     8.6         8.7
==========  ======  ======  ==========  ==========  ======  ==========  ==========

The typical files were checked once as well, with ``HANDOFF_CHECK_CORNERS=TT``
into scratch folders, against sign-off's TT figures. All 16 sessions passed:

==========  ======  ==========  ==========  ======  ==========  ==========
level       mode    setup (ps)  setup at    gap     hold (ps)   hold at
                                sign-off                        sign-off
==========  ======  ==========  ==========  ======  ==========  ==========
base        func    246.7       246.7       0.0     19.0        19.0
base        shift   6987.4      6987.4      0.0     19.0        19.0
b           func    225.3       225.3       0.0     19.0        19.0
b           shift   6987.4      6987.4      0.0     19.0        19.0
c           func    191.6       191.6       0.0     19.0        19.0
c           shift   6987.4      6987.4      0.0     19.0        19.0
d           func    191.1       191.2       0.0     19.0        19.0
d           shift   6987.1      6987.1      0.0     19.0        19.0
compact     func    215.2       213.6       1.6     16.6        16.6
compact     shift   7015.2      7013.6      1.6     16.6        16.6
compact_s   func    222.7       223.6       -0.9    19.2        19.2
compact_s   shift   7009.3      7010.2      -0.9    19.2        19.2
compact_m   func    222.8       222.8       0.0     19.2        19.2
compact_m   shift   7009.4      7009.4      0.0     19.2        19.2
merged      func    203.9       203.8       0.0     22.1        22.1
merged      shift   7009.3      7009.2      0.0     19.7        19.9
==========  ======  ==========  ==========  ======  ==========  ==========

The check on bad inputs
-----------------------

Each bad file was put into a scratch folder beside links to
``fec_rx_compact_m``'s netlist and SPEF, and checked there with
``HANDOFF_CHECK_SDC`` and the output folder pointing at it. All three
sessions failed.

The functional slow SDC with the flit period 10 ps longer (902.9 ps)::

  setup  func   SS        31.9       21.9     10.0
  FAIL func SS: 1 problems (tolerance 3 ps)

The old two-corner shift SDC, read as the slow file::

  setup  shift  SS      6910.4     6915.6     -5.2
  FAIL shift SS: 1 problems (tolerance 3 ps)

The new fast shift SDC, read at SS::

  setup  shift  SS      6911.2     6915.6     -4.4
  FAIL shift SS: 1 problems (tolerance 3 ps)

What is not settled
-------------------

The one-corner files do not reproduce sign-off's choice of register. Of the
96 picks (eight levels, two modes, three corners, two clocks), 18 name the
register that sign-off's effective SDC names, and the rest name another one
about as near the mean. That is how ``response_data[21]`` comes to stand for
sign-off's ``response_data[26]`` above. The slacks agree because the chosen
registers also have nearly the same late arrival. This is not assured. In a
bare session of ``fec_rx_compact_m`` at SS, the 30 registers nearest the
mean all lie within 0.01 ps of it, and their late arrivals span 5.4 ps
(415.3 to 420.7 ps, the CRC matrix rows at the late end). A pick from the
other group would bring back a gap like the one above. The writer's session
runs the helper's public-command version in the router's timer, and
sign-off runs its OpenSTA version with its own libraries and parasitics, so
the near-ties can fall either way.

Stepping E was not part of these runs. Its views were built with the six
SDCs on its next build, and all four sessions of its check passed (run record
"Stepping E: the plan priced at each cell's slews and loads"). No sign-off run
was made for this change.
