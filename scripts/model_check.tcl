source [file join [file dirname [info script]] .. flow corners.tcl]

set platform $::env(FLOW_HOME)/platforms/asap7
set view $::env(MODEL_VIEW)
set corner $::env(MODEL_CORNER)
set tag [dict get {slow SS fast FF} $corner]

# abstracts, so that the wrapper links as a layout and not from Liberty alone
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $platform/lef/fakeram7_256x256.lef
read_corner_libraries $tag

# the block as one Liberty cell, or as its routed netlist with parasitics
if {$view eq "liberty"} {
    read_lef $::env(MODEL_LEF)
    read_liberty $::env(MODEL_LIBERTY)
    read_verilog $::env(MODEL_WRAPPER)
    link_design pse_top
} else {
    read_verilog $::env(MODEL_NETLIST)
    read_verilog $::env(MODEL_WRAPPER)
    link_design -hier pse_top
    read_spef $::env(MODEL_SPEF)
}

# clocks
create_clock -name core_clk -period 941 [get_ports core_clk]
create_clock -name cfg_clk -period 4000 [get_ports cfg_clk]
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# functional mode
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# crossings between the asynchronous clocks
set_max_delay 941 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_max_delay 941 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]

# on-chip variation
# the Liberty view holds its delay arcs and tree delays without derates, and
# its setup and hold arcs with them, so the same cell derates serve both views
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeram7_256x256}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeram7_256x256}]

# mean clock arrival at the block's registers, as the budgets count it
# the netlist gives it, and the Liberty view, which holds no registers, is
# timed against the same figure so that both see the same port times
set means_file $::env(MODEL_MEANS)
if {$view eq "liberty"} {
    set text [open $means_file]
    set means [read $text]
    close $text
} else {
    source /opt/signoff/sdc.tcl
    set ::clock_tree_built 1
    set means [dict create]
    foreach clock {core_clk cfg_clk} { dict set means $clock [mean_clock_arrival $clock] }
    set out [open $means_file w]
    dict for {clock mean} $means { puts $out [format "%s %.3f" $clock $mean] }
    close $out
}
foreach clock {core_clk cfg_clk} {
    if {![dict exists $means $clock] || ![string is double -strict [dict get $means $clock]]} {
        error "no mean arrival of $clock in $means_file"
    }
}

# port budgets of the functional mode
proc budget {clock max ports} {
    set mean [dict get $::means $clock]
    set inputs [get_ports -quiet $ports -filter "direction == input"]
    set outputs [get_ports -quiet $ports -filter "direction == output"]
    if {[llength $inputs]} {
        set_input_delay -clock $clock -max [expr {$max + $mean}] $inputs
        set_input_delay -clock $clock -min $mean $inputs
    }
    if {[llength $outputs]} {
        set_output_delay -clock $clock -max [expr {$max - $mean}] $outputs
        set_output_delay -clock $clock -min [expr {-$mean}] $outputs
    }
}
set scan_core {}
for {set chain 0} {$chain < 15} {incr chain} { lappend scan_core "scan_in\[$chain\]" "scan_out\[$chain\]" }
budget core_clk 375 {cand_valid cand_header cand_data[*] cand_ready}
budget core_clk 470 {dec_ready dec_valid dec_data[*]}
budget core_clk [expr {0.3 * 941}] $scan_core
budget cfg_clk 1800 {reg_req reg_we reg_addr[*] reg_wdata[*] reg_ack reg_rdata[*]}
budget cfg_clk 1200 {scan_in[15] scan_out[15]}

# worst slack of each port group
proc worst {ports side} {
    set worst ""
    foreach port $ports {
        set value [get_property $port slack_$side]
        if {abs($value) > 1e20} continue
        if {$worst eq "" || $value < $worst} { set worst $value }
    }
    expr {$worst eq "" ? "none" : [format %.2f $worst]}
}
set out [open $::env(MODEL_RESULT) w]
foreach group {cand dec reg scan} {
    set ports [get_ports ${group}_*]
    if {[llength $ports] == 0} { error "no ports match ${group}_*" }
    puts $out "$group setup [worst $ports max]"
    puts $out "$group hold [worst $ports min]"
}

# clock insertion, earliest and latest at a register, the Liberty view's
# own tree delay included. The view holds its tree delays without derates,
# so insertion is compared with the derates taken off both sessions.
unset_timing_derate
foreach clock {core_clk cfg_clk} {
    with_output_to_variable text { report_clock_latency -include_internal_latency -clock $clock -digits 3 }
    if {![regexp {rise -> rise\s.*?\n\s*([-0-9.]+)\s+([-0-9.]+)\s+latency} $text -> early late]} {
        error "no rising latency of $clock in:\n$text"
    }
    puts $out "$clock insertion_min $early"
    puts $out "$clock insertion_max $late"
}
close $out
