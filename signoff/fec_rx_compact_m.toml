include = "signoff/fec_rx_compact_m.limits.toml"
design = "design_m.json"

[files]
synth = "build/synth_m/fec_rx.v"
def = "build/compact_m/6_final.def"
gds = "build/compact_m/6_final.gds"

# Saturating error counters as a metal-only change on fec_rx_compact_s: the patched RTL and its
# synthesized netlist, and fec_rx_compact_s's routed layout with spares reconnected, signed off
# at the stepping-B clock
[[mode]]
name = "func"
sdc = ["constraints/fec_rx_func.sdc"]
vars = { FLIT_PERIOD_PS = "892.9" }

[[mode]]
name = "shift"
sdc = ["constraints/fec_rx_shift.sdc"]

# The workload runs at the signed-off flit period, which design.json (the base's) does not give
[power]
workload = "test=workload +period_ns=0.8929"

# Only metal and vias may change: every cell, fill and tie included, keeps its master and place,
# and the pins, outline, clock tree and ports stay as in the mask set
[frozen]
start = "build/compact_s/6_final.def"
keep = ["base_layers", "pins", "pin_order", "outline", "clock_tree", "ports"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "IDLE and BUSY both get a zero-wait OKAY, so only htrans[1] decides whether a transfer is taken"

[[crossing]]
scheme = "synchroniser"
from = ["u_registers.u_ahb_slave.request", "u_registers.u_ahb_slave.reset_acknowledge", "u_registers.u_flit_registers.acknowledge", "u_registers.u_flit_registers.not_ready"]
reason = "the four handshake levels, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_registers.u_ahb_slave.command", "u_registers.u_ahb_slave.command_address", "u_registers.u_ahb_slave.staging", "u_registers.u_ahb_slave.config_enable", "u_registers.u_ahb_slave.config_format", "u_registers.u_ahb_slave.config_crc_set", "u_registers.u_ahb_slave.config_lo", "u_registers.u_ahb_slave.config_hi"]
reason = "handshake payload: loaded while request and acknowledge are low, held while the request is high, sampled by the flit side only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_registers.u_flit_registers.response_data", "u_registers.u_flit_registers.response_error"]
reason = "handshake response: loaded before the acknowledge rises and held until the next command, sampled by the fabric side only after the synchronized acknowledge"
