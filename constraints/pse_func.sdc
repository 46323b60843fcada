# core_clk
# 941 ps in the base grade; a speed grade's file sets its period and then
# reads this one
if {![info exists core_clk_period]} { set core_clk_period 941 }
create_clock -name core_clk -period $core_clk_period [get_ports core_clk]

# cfg_clk
create_clock -name cfg_clk -period 4000 [get_ports cfg_clk]

# functional mode holds the scan controls low, so the reset synchronisers and
# the flops' data inputs are in use
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

source [file join [file dirname [info script]] pse_common.sdc]
source /opt/signoff/sdc.tcl

# candidate port
set outside [at_mean_arrival core_clk]
set cand_inputs [get_ports {cand_valid cand_header cand_data[*]}]
set_input_delay {*}$outside -max 375 $cand_inputs
set_input_delay {*}$outside -min 0 $cand_inputs
set_output_delay {*}$outside -max 375 [get_ports cand_ready]
set_output_delay {*}$outside -min 0 [get_ports cand_ready]

# decision port
set_input_delay {*}$outside -max 470 [get_ports dec_ready]
set_input_delay {*}$outside -min 0 [get_ports dec_ready]
set_output_delay {*}$outside -max 470 [get_ports {dec_valid dec_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {dec_valid dec_data[*]}]

# scan ports of the core_clk chains
set scan_budget [expr {0.3 * [get_property [get_clocks core_clk] period]}]
set_input_delay {*}$outside -max $scan_budget $scan_core_inputs
set_input_delay {*}$outside -min 0 $scan_core_inputs
set_output_delay {*}$outside -max $scan_budget $scan_core_outputs
set_output_delay {*}$outside -min 0 $scan_core_outputs

# register port
set outside [at_mean_arrival cfg_clk]
set reg_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$outside -max 1800 $reg_inputs
set_input_delay {*}$outside -min 0 $reg_inputs
set_output_delay {*}$outside -max 1800 $reg_outputs
set_output_delay {*}$outside -min 0 $reg_outputs

# scan ports of the cfg_clk chain
set scan_budget [expr {0.3 * [get_property [get_clocks cfg_clk] period]}]
set_input_delay {*}$outside -max $scan_budget [get_ports {scan_in[15]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$outside -max $scan_budget [get_ports {scan_out[15]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[15]}]

# the reset inputs reach only the asynchronous clears of the reset
# synchronisers in this mode, so they are bounded like the crossing
set reset_inputs [get_ports {core_rst_n cfg_rst_n}]
set_max_delay [get_property [get_clocks core_clk] period] -ignore_clock_latency -from $reset_inputs -to [all_registers -async_pins]
set_false_path -hold -from $reset_inputs -to [all_registers -async_pins]
