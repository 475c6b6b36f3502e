include = "signoff/fec_rx_d.limits.toml"
design = "design_d.json"

[files]
synth = "build/synth_d/fec_rx.v"
def = "build/eco_d/final/6_final.def"
gds = "build/eco_d/final/6_final.gds"

# The functional SDC takes the flit period from FLIT_PERIOD_PS (stepping D runs at stepping C's 833.3 ps); the shift
# mode is unchanged
[[mode]]
name = "func"
sdc = ["constraints/fec_rx_func.sdc"]
vars = { FLIT_PERIOD_PS = "833.3" }

[[mode]]
name = "shift"
sdc = ["constraints/fec_rx_shift.sdc"]

# Functional change on stepping C's routed database, held against the frozen base. The rounds of
# B, C and D together may resize, swap in Vt, buffer and move cells by up to 5 um, so placement is
# not kept. Excepted are the registers that the change adds or changes:
# - the log's 35 flops, added (they join leaf nets of the clk_flit tree and two chain links)
# - the flit side's response (32 flops), whose cone takes the log
# - the fabric side's bus state (2 flops), whose decode takes 0x0124
# - the two flops after which the log's chain segments end, whose scan input now comes from a log
#   flop (eco/d_round_1.tcl puts each segment in the nearest link of a shortest chain)
[frozen]
start = "build/pnr/6_final.def"
keep = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]
except = [
  "u_registers.u_flit_registers.error_logged*",
  "u_registers.u_flit_registers.logged_uncorrectable*",
  "u_registers.u_flit_registers.logged_crc_error*",
  "u_registers.u_flit_registers.error_flit*",
  "u_registers.u_flit_registers.response_data*",
  "u_registers.u_ahb_slave.state*",
  "u_registers.u_flit_registers.unchecked[27]*",
  "u_registers.u_flit_registers.flits[25]*",
]
reason = "stepping D's first-error log: its added flops, the flops whose cone the change changes, and the two flops whose scan input now comes from the log's chain segments"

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
