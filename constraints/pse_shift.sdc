# core_clk
create_clock -name core_clk -period 10000 [get_ports core_clk]

# cfg_clk
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]

# shift mode holds the scan controls high, so the chains shift and the reset
# synchronisers are bypassed
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

source [file join [file dirname [info script]] pse_common.sdc]
source /opt/signoff/sdc.tcl

# core_clk ports
set outside [at_mean_arrival core_clk]
set budget [expr {0.3 * [get_property [get_clocks core_clk] period]}]
set core_inputs [get_ports {cand_valid cand_header cand_data[*] dec_ready core_rst_n}]
set core_outputs [get_ports {cand_ready dec_valid dec_data[*]}]
set_input_delay {*}$outside -max $budget $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max $budget $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs
set_input_delay {*}$outside -max $budget $scan_core_inputs
set_input_delay {*}$outside -min 0 $scan_core_inputs
set_output_delay {*}$outside -max $budget $scan_core_outputs
set_output_delay {*}$outside -min 0 $scan_core_outputs

# cfg_clk ports
set outside [at_mean_arrival cfg_clk]
set budget [expr {0.3 * [get_property [get_clocks cfg_clk] period]}]
set cfg_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*] cfg_rst_n scan_in[15]}]
set cfg_outputs [get_ports {reg_ack reg_rdata[*] scan_out[15]}]
set_input_delay {*}$outside -max $budget $cfg_inputs
set_input_delay {*}$outside -min 0 $cfg_inputs
set_output_delay {*}$outside -max $budget $cfg_outputs
set_output_delay {*}$outside -min 0 $cfg_outputs
