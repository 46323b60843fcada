# Sultrywind-PSE partition search engine, 1.1875 GHz speed grade with the macros' clocks gated: one flat level in ASAP7.
kind = "block"
kit = "asap7"
cells = 100000                      # ceiling: twice the planned 50,000 cells

[limits]
ir_drop_pct = 3.0                   # static drop per rail

[routing]
top_layer = "M7"                    # signals on M1 to M7
top_supply_layer = "M9"             # M8 and M9 carry power only

[power]
macro_mw = { fakeram7_256x256 = 10.1, fakeregfile_128x64 = 3.4 }   # base grade figures scaled by 1.1875 / 1.0625

# clocks, functional mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.842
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

# port budgets stay in time, as in the base grade: the neighbours' delay and the wire across the core do not shrink with the clock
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

# the released outline, 177.876 x 148.230 um, so that the grade drops into the same place on the die
[[goal]]
figure = "die_area_um2"
max = 26366.6

# power at TT over the workload run, within the base grade's power goal and well below release 2.0's 113.8 mW; the macros' stated power, scaled to 842 ps, is in it
[[goal]]
figure = "power_mw"
max = 80.0
