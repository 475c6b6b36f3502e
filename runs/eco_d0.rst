Stepping D: round 0, the change measured on stepping C
=======================================================

Run ``eco-d0`` synthesizes the patched RTL (``make synth-d``: the RTL patch of
stepping D applied to a copy under ``build/d``, synthesized with the base's
script and its 892.9 ps constraint) and compares the result with the frozen
base netlist before any round edits the database. The comparison is
``scripts/functional_eco.py``, the same step that writes the plan of round 1,
here also given stepping C's routed DEF to place the cones in the layout.
Commit bc3c96c, stepping C's database as released at 1.1.

The patched netlist is proven equal to the patched RTL (scan held off, the
same job as the base's synthesis check). It has 47,710 cells and 15,512
registers and clock gates, against 47,959 and 15,477 in the base.

Registers added and changed
---------------------------

Synthesis does not restructure only around the change, so the two netlists
differ in structure far from it. Of the 15,477 kept registers, clock gates,
macro pins and output ports, 1,965 endpoints have a fan-in cone whose
structure differs (the CRC state and products, the staging registers, the
flit output among them). The plan step hands each of these to an SMT solver,
which compares the two cones over the same cut points (register outputs,
macro outputs and input ports), with the parts of equal structure shared:

=============================================  ==========
endpoints                                      count
=============================================  ==========
cone differs in structure                      1,965
same function (solver: unsat)                  1,931
another function (solver: sat)                 34
undecided (time-out, would count as changed)   0
registers added                                35
registers removed                              0
=============================================  ==========

The 34 are the 32 bits of the flit side's response register
(``u_registers.u_flit_registers.response_data``), whose read multiplexer takes
the log, and the two bits of the fabric side's bus state
(``u_registers.u_ahb_slave.state``), whose decode takes 0x0124. The 35 added
registers are the log: ``error_logged``, ``logged_uncorrectable``,
``logged_crc_error`` and ``error_flit[31:0]``, all DFFHQNx1 on ``clk_flit``
with no clock gate. 50 kept registers come out of the patched synthesis in
another size or Vt; the database keeps its own cells for them.

Bringing in the cones of those 69 registers takes 379 cells of the patched
netlist (138 inverters, 67 AO32, 46 OA332, 34 NAND2 and 94 others, almost all
RVT), fed from 290 cut points.

Where the cones sit in stepping C's layout
------------------------------------------

Lower-left corners in um, from stepping C's DEF (die 285.1 x 142.6 um):

==========================================================  =====  ==============  ==============
group                                                       count  x               y
==========================================================  =====  ==============  ==============
counters ``flits``, ``corrected``, ``uncorrectable``,       160    106.5 to 115.8  107.7 to 135.3
``crc_errors``, ``unchecked`` (inputs)
response register (input of the status bits, and output)    32     105.8 to 115.8  100.7 to 133.9
fabric-side ``command``, ``command_address``, ``address``,  17     103.5 to 106.3  123.1 to 134.2
``state`` (inputs)
AHB ports ``ahb_haddr``, ``hsel``, ``hready``, ``htrans``,  24     100.7 to 105.7  142.5 (north)
``hwrite``, ``hsize``, ``rst_fab_n`` (inputs)
configuration copy, handshake and synchronizers (inputs)    10     103.5 to 121.9  93.2 to 120.7
CRC reload state ``bank_valid_q``, ``loaded_set_q``,        3      128.2 to 130.7  88.6 to 89.1
``reloading_q`` (inputs)
``flits_inside`` and ``out_unchecked`` (inputs)             3      120.0 to 142.4  89.6 to 95.0
output flags ``flit_out_uncorrectable``,                    2      277.6 to 278.2  130.7 to 131.2
``flit_out_crc_error`` (inputs)
``rst_flit_q_n`` (input)                                    1      87.4            89.4
==========================================================  =====  ==============  ==============

Nearly the whole change sits in the register block's column between the
delay-buffer register files and the CRC SRAMs (x 100 to 122 um). The one long
reach is the log's capture condition: the two output flag registers that
drive ``count_uncorrectable`` and ``count_crc_error`` sit at the east edge,
about 165 um from the log.

Expected slack
--------------

Worst setup slack by class in ``signoff-c1`` (SS, functional mode): CRC state
loop +10.6 ps, CRC products +15.9, SRAM reads +185.0, syndrome to patch
+35.4, flit ports +19.8, other +14.6 (the CRC error counter, ``crc_errors[2]``
to ``crc_errors[31]``). Hold at FF is +6.7 ps in "other".

The new paths join "other". The response register's cone is the released one
with one more input, so its paths keep their slack (the round's timer reads
+251.4 ps on stepping C; the fabric-side command and address reach it under
the handshake's max-delay budget). The fabric-side state runs at 2.5 ns and
has +575.1 ps. The log's own paths are new. The capture condition is about
five gates from the output flags to the 35 enables, over the 165 um from the
east edge, so at about 100 ps of wire and buffering and 300 ps of cells after
a 110 ps clock-to-output we expected some +50 ps at SS. The round's timer
read +44.5 ps on the routed round. What this measurement did not show is the
risk to the counters next to the log. The CRC error counter's carry path is
the class's worst at +14.6 ps, and the first attempts of round 1 broke it
twice, once by putting 35 flops on the leaf nets that also clock the counter
and once through the new loads on its outputs (``runs/eco_d1.rst``).
