include = "signoff/fec_rx_merged.limits.toml"
design = "design_merged.json"

[files]
synth = "build/synth_merged/fec_rx.v"
def = "build/merged_pnr/6_final.def"
gds = "build/merged_pnr/6_final.gds"

# The derivative with merged memories: its own netlist and layout, signed off at the stepping-B
# clock. The shared SDC derates the masters that FEC_DERATE_MACROS names. A new layout, so
# nothing is frozen.
[[mode]]
name = "func"
sdc = ["constraints/fec_rx_func.sdc"]
vars = { FLIT_PERIOD_PS = "892.9", FEC_DERATE_MACROS = "fakeram7_64x256 fakeregfile_128x64 fakeram_256x128" }

[[mode]]
name = "shift"
sdc = ["constraints/fec_rx_shift.sdc"]
vars = { FEC_DERATE_MACROS = "fakeram7_64x256 fakeregfile_128x64 fakeram_256x128" }

# The workload runs at the signed-off flit period
[power]
workload = "test=workload +period_ns=0.8929"

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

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
