# options that only the team's router takes come from its own hook file
set clock_tree_options {}
if {[info exists ::env(LAYOUT_HOOKS)]} { source $::env(LAYOUT_HOOKS) }

# the cell libraries of one corner (SS or FF), with the macros' typical view
proc read_corner_libraries {tag {corner ""}} {
    global platform
    set scope [expr {$corner eq "" ? {} : [list -corner $corner]}]
    foreach vt {L SL R} {
        foreach group {SEQ INVBUF SIMPLE AO OA} {
            set files [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_*.lib*]]
            read_liberty {*}$scope [lindex $files 0]
        }
    }
    read_liberty {*}$scope $platform/lib/NLDM/fakeregfile_128x64.lib
    read_liberty {*}$scope $platform/lib/NLDM/fakeram7_256x256.lib
}

# slow and fast corners for the stages from the clock tree on
proc read_corners {} {
    define_corners slow fast
    read_corner_libraries SS slow
    read_corner_libraries FF fast
}

# clock wires are estimated as M5, on which the tree is mostly routed
proc set_estimate_rc {} {
    global platform
    source $platform/setRC.tcl
    set_wire_rc -clock -layer M5
}

# a stage behind the tree: the port budgets follow the tree's mean arrival,
# so the constraints are read with the tree marked as built
proc read_tree_stage {name} {
    global flow_dir sdc_file
    read_corners
    read_db $flow_dir/$name.odb
    set_estimate_rc
    set ::clock_tree_built 1
    read_sdc $sdc_file
    set_propagated_clock [all_clocks]
    time_reset_removal
}

# shift mode times the reset inputs as ports of their clocks, so the removal
# checks at the reset synchronisers count there, while the functional
# constraints bound the inputs without a hold side. The flow adds that hold
# side, so that hold repair pads the reset inputs for both modes.
proc time_reset_removal {} {
    foreach {port clock} {core_rst_n core_clk cfg_rst_n cfg_clk} {
        unset_path_exceptions -hold -from [get_ports $port] -to [all_registers -async_pins]
        set_input_delay {*}[at_mean_arrival $clock] -min 0 [get_ports $port]
    }
}

# input hold margin
# an encoder core drives the clock pins through its own tree, which the timer
# does not count as common to the budgets' reference register and the
# capturing flop, so the derates take about a tenth of that outer insertion
# off the hold of every input. The repair stages therefore pad the inputs
# against a minimum input delay input_hold_margin earlier than the budget;
# sign-off and the views read the budgets as specified.
proc tighten_input_hold {} {
    global input_hold_margin
    set ports {
        core_clk {cand_valid cand_header cand_data[*] dec_ready core_rst_n scan_in[0] scan_in[1] scan_in[2]
            scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]
            scan_in[11] scan_in[12] scan_in[13] scan_in[14]}
        cfg_clk {reg_req reg_we reg_addr[*] reg_wdata[*] cfg_rst_n scan_in[15]}
    }
    foreach {clock names} $ports {
        set_input_delay {*}[at_mean_arrival $clock] -min [expr {-$input_hold_margin}] [get_ports $names]
    }
}

# scan_en and scan_mode are constant in every mode, so the timer gives their
# nets ideal edges while sign-off judges their real slew; their buffer trees
# are repaired and checked with the case analysis lifted
proc with_scan_controls_free {script} {
    set controls [get_ports {scan_en scan_mode}]
    unset_case_analysis $controls
    set result [uplevel 1 $script]
    set_case_analysis 0 $controls
    return $result
}

proc repair_limits {} {
    with_scan_controls_free { repair_design -case_ports }
}

proc limit_misses {} {
    with_scan_controls_free { expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]} }
}

proc macro_insts {} {
    lmap inst [[ord::get_db_block] getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }
}

# setup and hold at both corners, one line each, for the stage logs and reports
proc report_corners {file} {
    set out [open $file w]
    foreach corner {slow fast} {
        foreach side {max min} check {setup hold} {
            set worst [lindex [find_timing_paths -path_delay $side -corner $corner -sort_by_slack] 0]
            set paths [find_timing_paths -path_delay $side -corner $corner -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]
            set tns 0.0
            foreach path $paths { set tns [expr {$tns + [get_property $path slack]}] }
            set line [format "%-5s %-5s wns %8.1f ps  tns %10.1f ps  failing %5d  worst %s" $corner $check \
                [get_property $worst slack] $tns [llength $paths] [get_full_name [get_property $worst endpoint]]]
            puts $out $line
            puts $line
        }
    }
    set line "slew and load limits missed: [limit_misses]"
    puts $out $line
    puts $line
    close $out
}

# timing of a routed stage on extracted wires; ASAP7 has one set of rules,
# so the same parasitics serve both corners
proc report_routed_timing {file} {
    global platform flow_dir
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    set spef $flow_dir/[file rootname [file tail $file]].spef
    write_spef $spef
    read_spef $spef
    report_corners $file
    report_clock_skew -digits 1 > [file rootname $file]_skew.txt
    report_clock_latency -digits 1 >> [file rootname $file]_skew.txt
}

# placed cells and area without fill and taps, and the share of the core
# that cells, taps and macros take
proc report_design_figures {file} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set cells 0
    set cell_area 0.0
    set used_area 0.0
    set counts [dict create L 0 SL 0 R 0]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
        set name [$master getName]
        if {[string match FILLER* $name]} continue
        set used_area [expr {$used_area + $area}]
        if {[$master isBlock] || [string match TAPCELL* $name]} continue
        incr cells
        set cell_area [expr {$cell_area + $area}]
        if {[regexp {_75t_(L|SL|R)$} $name -> vt]} { dict incr counts $vt }
    }
    set core [$block getCoreArea]
    set core_area [expr {[$core dx] * [$core dy] / double($dbu) / $dbu}]
    set out [open $file w]
    puts $out [format "cells %d, LVT %d, SLVT %d, RVT %d" $cells [dict get $counts L] [dict get $counts SL] [dict get $counts R]]
    puts $out [format "cell area %.1f um2" $cell_area]
    puts $out [format "utilisation %.1f %% of the core, macros and taps included" [expr {100 * $used_area / $core_area}]]
    close $out
}

# violations that detailed routing left, from its report; a missing report
# counts as a failure
proc route_violations {file} {
    if {![file exists $file]} { error "no detailed routing report $file" }
    set text [open $file]
    set count [regexp -all -line {^violation type:} [read $text]]
    close $text
    return $count
}

# rising core_clk arrival at a pin at the slow corner, midway between early
# and late, as the port budgets count it
proc clock_arrival {pin} {
    with_output_to_variable text { report_arrival -scene slow -digits 3 $pin }
    if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no rising core_clk arrival at [get_full_name $pin]"
    }
    expr {($early + $late) / 2}
}

# clock arrival at each macro clock pin against the mean of the flops
proc report_macro_clocks {file} {
    set out [open $file w]
    set mean [mean_clock_arrival core_clk slow]
    puts $out [format "flops, mean %.1f ps" $mean]
    foreach inst [macro_insts] {
        foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
            if {![get_property $pin is_clock]} continue
            set arrival [clock_arrival $pin]
            puts $out [format "%-36s %-5s %6.1f ps, %+6.1f ps" [$inst getName] [get_property $pin lib_pin_name] \
                $arrival [expr {$arrival - $mean}]]
        }
    }
    close $out
}
