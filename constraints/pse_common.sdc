# clock margins
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAM macros have a typical view only, so they carry twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeram7_256x256}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeram7_256x256}]

# register port crossing
set core_period [get_property [get_clocks core_clk] period]

# the register handshake crosses through two-flop synchronisers and its address
# and data are held while qualified, so each direction is bounded to one
# core_clk period without clock latency
set_max_delay $core_period -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks cfg_clk]

# hold between the two asynchronous clocks has no meaning, the bound above
# covers the crossing
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]

# scan ports by domain
# chain 15 is the cfg_clk chain; scan_mode and scan_en are timed on core_clk,
# which reaches nearly every flop
set scan_core_names {scan_mode scan_en}
set scan_core_output_names {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend scan_core_names "scan_in\[$chain\]"
    lappend scan_core_output_names "scan_out\[$chain\]"
}
set scan_core_inputs [get_ports $scan_core_names]
set scan_core_outputs [get_ports $scan_core_output_names]
