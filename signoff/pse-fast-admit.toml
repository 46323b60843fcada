include = "signoff/pse-fast-power.limits.toml"
name = "pse-fast-admit"
design = "eco/fast-admit/design.json"

# the 2.3 layout under judgement; -D flow=FOLDER judges a saved copy
[vars]
flow = "build/fast-admit/flow"

[files]
synth = "$flow/synth/pse.v"
def = "$flow/final.def"
gds = "$flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pse_fast_func.sdc"]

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
from = ["u_reg_port.cfg_req", "u_reg_port.core_busy", "u_reg_port.core_ack", "u_reg_port.table_wait"]
reason = "request, busy and acknowledge levels of the four-phase register handshake, and the level that holds headers while a RATE or MASK write is requested and not yet passed to the core side, each through a two-flop synchroniser"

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
reason = "each reset input reaches only the asynchronous clears of reset synchronisers: core_rst_n those of the core clock's and of the register port's cfg side, which sees a core reset on cfg_clk, and cfg_rst_n that of the cfg clock"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronisers, so the tester drives the resets directly and holds them during shift"

# reserved bits of the interface
[[allow]]
what = "constant_output"
names = [
    "dec_data[88]", "dec_data[89]", "dec_data[90]", "dec_data[91]", "dec_data[92]",
    "dec_data[93]", "dec_data[94]", "dec_data[95]", "dec_data[96]", "dec_data[97]",
    "dec_data[98]", "dec_data[99]", "dec_data[100]", "dec_data[101]", "dec_data[102]",
    "dec_data[103]", "dec_data[104]", "dec_data[105]", "dec_data[106]", "dec_data[107]",
    "dec_data[108]", "dec_data[109]", "dec_data[110]", "dec_data[111]", "dec_data[112]",
    "dec_data[113]", "dec_data[114]", "dec_data[115]", "dec_data[116]", "dec_data[117]",
    "dec_data[118]", "dec_data[119]", "dec_data[120]", "dec_data[121]", "dec_data[122]",
    "dec_data[123]", "dec_data[124]", "dec_data[125]", "dec_data[126]", "dec_data[127]",
    "dec_data[128]", "dec_data[129]", "dec_data[130]", "dec_data[131]", "dec_data[132]",
    "dec_data[133]", "dec_data[134]", "dec_data[135]", "dec_data[136]", "dec_data[137]",
    "dec_data[138]", "dec_data[139]", "dec_data[140]", "dec_data[141]", "dec_data[142]",
    "dec_data[143]", "dec_data[144]", "dec_data[145]", "dec_data[146]", "dec_data[147]",
    "dec_data[148]", "dec_data[149]", "dec_data[150]", "dec_data[151]", "dec_data[152]",
    "dec_data[153]", "dec_data[154]", "dec_data[155]", "dec_data[156]", "dec_data[157]",
    "dec_data[158]", "dec_data[159]"
]
reason = "dec_data bits 159:88 are reserved and the interface specifies them as 0"

[[allow]]
what = "unread_input"
names = [
    "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]",
    "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]",
    "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]",
    "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"
]
reason = "no register is wider than 12 bits, so the interface ignores reg_wdata bits 31:12"

# views of release 2.3, which make fast-admit-views rebuilds from its layout;
# pins and outline are those of 1.0, so the abstract is the released one
[[rebuilt]]
committed = "views/pse.lef"
built = "build/fast-admit/views/pse.lef"

[[rebuilt]]
committed = "views/pse_ss_2.3.lib"
built = "build/fast-admit/views/pse_ss.lib"

[[rebuilt]]
committed = "views/pse_ff_2.3.lib"
built = "build/fast-admit/views/pse_ff.lib"
