source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] .. flow corners.tcl]

set corner $::env(CORE_CLOCK_CORNER)
set mode $::env(CORE_CLOCK_MODE)
set point $::env(CORE_CLOCK_POINT)
set wrapper_dir $::env(CORE_CLOCK_WRAPPER)
set tag [dict get {slow SS fast FF} $corner]
set spef_tag [string tolower $tag]

# libraries and views
define_corners $corner
read_corner_libraries $tag $corner
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $platform/lef/fakeram7_256x256.lef

# wrapper with the block linked below it
read_verilog $::env(CORE_CLOCK_NETLIST)
read_verilog $wrapper_dir/$point/pse_core.v
link_design pse_core -hier

# the block's own nets under the instance; the nets that leave it by a port
# are read at the wrapper with the block's wire joined to the outer one,
# because the timer does not join a net across the boundary by itself
read_spef -corner $corner -path u_pse $wrapper_dir/inner_$spef_tag.spef
read_spef -corner $corner $wrapper_dir/ports_$spef_tag.spef
read_spef -corner $corner $wrapper_dir/$point/tree_$spef_tag.spef

set ::clock_tree_built 1
read_sdc $::env(CORE_CLOCK_SDC)
foreach clock {core_clk cfg_clk} {
    create_clock -name ${clock}_probe -period [get_property [get_clocks $clock] period] [get_ports ${clock}_probe]
}
set_propagated_clock [all_clocks]

# end classes
set macros [get_cells -filter "ref_name =~ fake*" u_pse/*]
set syncs [get_cells u_pse/*sync*]
set skip [dict create]
foreach cell [concat $macros $syncs] { dict set skip [get_full_name $cell] 1 }
set flop_clocks {}
foreach pin [all_registers -clock_pins] {
    if {![dict exists $skip [get_full_name [get_property $pin instance]]]} { lappend flop_clocks $pin }
}
set flop_ends {}
foreach pin [concat [all_registers -data_pins] [all_registers -async_pins]] {
    if {![dict exists $skip [get_full_name [get_property $pin instance]]]} { lappend flop_ends $pin }
}
set macro_clocks [get_pins -of_objects $macros -filter "is_clock == 1"]
set macro_inputs [get_pins -of_objects $macros -filter "direction == input && is_clock == 0"]
set sync_ends [get_pins -of_objects $syncs -filter "direction == input && is_clock == 0"]
set clock_ports [get_ports {core_clk cfg_clk core_clk_probe cfg_clk_probe}]
set data_inputs [lmap port [all_inputs] { expr {[lsearch -exact $clock_ports $port] >= 0 ? [continue] : $port}}]

set classes [list \
    "flop to flop" [list -from $flop_clocks -to $flop_ends] \
    "into macros" [list -to $macro_inputs] \
    "out of macros" [list -from $macro_clocks] \
    "synchronisers" [list -from [all_registers -clock_pins] -to $sync_ends] \
    "input ports" [list -from $data_inputs] \
    "output ports" [list -to [all_outputs]]]

set out [open $::env(CORE_CLOCK_REPORT) w]

# each clock at the block's pin, from its probe, and at the block's first
# clock buffer: late slew and arrival
foreach clock {core_clk cfg_clk} {
    set fields [list clock $point $corner $mode $clock]
    foreach pin [list ${clock}_probe_load/A u_pse/clkbuf_0_$clock/A] {
        set pin [get_pins $pin]
        lappend fields [format %.1f [get_property $pin slew_max_rise]] [format %.1f [get_property $pin arrival_max_rise]]
    }
    puts $out [join $fields \t]
}

# worst hold and setup of each class, and its hold ends below 0
foreach {class options} $classes {
    set fields [list end $point $corner $mode $class]
    foreach side {min max} {
        set path [lindex [find_timing_paths {*}$options -path_delay $side -sort_by_slack \
            -group_path_count 1 -endpoint_path_count 1] 0]
        if {$path eq ""} {
            lappend fields - - -
            continue
        }
        lappend fields [format %.2f [get_property $path slack]] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]
    }
    set below [find_timing_paths {*}$options -path_delay min -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]
    lappend fields [llength $below]
    puts $out [join $fields \t]
    foreach path $below {
        puts $out [join [list below $point $corner $mode $class [format %.2f [get_property $path slack]] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]] \t]
    }
}
close $out

# the worst hold path of the session in full, for the run's log
report_checks -path_delay min -format full_clock_expanded -fields {slew cap} -digits 2
