# Sultrywind-PSE partition search engine, base grade with the macros' clocks gated: one flat level in ASAP7.
kind = "block"
kit = "asap7"
cells = 100000                      # ceiling: twice the planned 50,000 cells

[limits]
ir_drop_pct = 3.0                   # static drop per rail

[routing]
top_layer = "M7"                    # signals on M1 to M7
top_supply_layer = "M9"             # M8 and M9 carry power only

[power]
macro_mw = { fakeram7_256x256 = 9.0, fakeregfile_128x64 = 3.0 }

# clocks, functional mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.028]

# clocks, scan shift at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# candidate port: mode decision abuts the west edge
[[timing.port]]
name = ["cand_*"]
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]

# decision port: the entropy coder is across the core
[[timing.port]]
name = ["dec_*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

# register port on cfg_clk
[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 1.8]

# scan ports in every mode, and every port in shift
[[timing.port]]
name = ["scan_*"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

# drive and load of every port, clocks included
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# sustained rate at two merge lanes, from the workload run's FIGURE superblock_cycles
[[goal]]
figure = "bench_superblock_cycles"
max = 384

# outline frozen with the RTL: 177.876 x 148.230 um at 1.2:1, never grows
[[goal]]
figure = "die_area_um2"
max = 26366.6

# power at TT over the workload run, at least a fifth below release 1.3's 101.7 mW; the macros' stated power is in it
[[goal]]
figure = "power_mw"
max = 80.0
