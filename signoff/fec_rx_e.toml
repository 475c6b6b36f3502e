include = "signoff/fec_rx_e.limits.toml"
design = "design_b.json"

[files]
synth = "build/synth/fec_rx.v"
def = "build/eco_e/final/6_final.def"
gds = "build/eco_e/final/6_final.gds"

# The functional SDC takes the flit period from FLIT_PERIOD_PS; the shift mode is unchanged
[[mode]]
name = "func"
sdc = ["constraints/fec_rx_func.sdc"]
vars = { FLIT_PERIOD_PS = "892.9" }

[[mode]]
name = "shift"
sdc = ["constraints/fec_rx_shift.sdc"]

# Power-recovery ECO on stepping B's routed database: the rounds swap cells to a higher threshold
# and downsize them in place, so placement is not kept. Nothing is excepted, because a round adds
# and removes no cell and leaves the clock tree and every register as they are.
[frozen]
start = "build/eco/final/6_final.def"
keep = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]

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

# Core of the frozen outline, 280.80 x 138.24 um
[[goal]]
figure = "core_area_um2"
max = 38817.80

# Stepping E's own target: workload power below stepping B's 81.0 mW (signoff-b1)
[[goal]]
figure = "power_mw"
max = 81.0
