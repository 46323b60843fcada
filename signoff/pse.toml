include = "signoff/pse.limits.toml"
design = "design.json"

# the layout under judgement; -D flow=FOLDER judges a saved copy
[vars]
flow = "build/flow"

[files]
synth = "$flow/synth/pse.v"
def = "$flow/final.def"
gds = "$flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pse_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pse_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_256x256"
model = ["rtl/models/fakeram7_256x256.sv"]

# scan is swapped in after the floorplan and stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched by location after placement; functional mode holds scan_en low"

# register handshake levels
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.cfg_req", "u_reg_port.core_busy", "u_reg_port.core_ack"]
reason = "request, busy and acknowledge levels of the four-phase register handshake, each through a two-flop synchroniser"

# register handshake payload
[[crossing]]
scheme = "qualified"
from = ["u_reg_port.payload", "u_reg_port.core_rdata"]
reason = "address, data and read data are held stable while the request or acknowledge level that qualifies them is high"

# resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "each reset input reaches only the asynchronous clears of its own reset synchroniser"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronisers, so the tester drives the resets directly and holds them during shift"
