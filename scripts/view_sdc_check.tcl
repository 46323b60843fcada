source [file join [file dirname [info script]] .. flow corners.tcl]

set platform $::env(FLOW_HOME)/platforms/asap7
set corners $::env(CHECK_CORNERS)

# kit abstracts, so that the netlist links as a layout and not from Liberty alone
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $platform/lef/fakeram7_256x256.lef

define_corners {*}$corners
foreach corner $corners {
    read_corner_libraries [dict get {slow SS fast FF} $corner] $corner
}
read_verilog $::env(CHECK_NETLIST)
link_design pse
foreach corner $corners spef $::env(CHECK_SPEFS) {
    read_spef -corner $corner $spef
}

# the project's constraints place their budgets on the built tree as the
# flow's stages do, with every corner of the session at once, and the
# delivered file is read as it stands
if {$::env(CHECK_PROJECT)} {
    set ::clock_tree_built 1
    read_sdc $::env(CHECK_SDC)
    set_propagated_clock [all_clocks]
} else {
    read_sdc $::env(CHECK_SDC)
}

# worst slack at each corner, and the constraints as the session holds them
foreach corner $corners result $::env(CHECK_RESULTS) {
    set out [open $result w]
    foreach side {max min} check {setup hold} {
        set path [lindex [find_timing_paths -path_delay $side -corner $corner -sort_by_slack] 0]
        if {$path eq ""} { error "no $check path at $corner" }
        puts $out [format "%s %.2f" $check [get_property $path slack]]
    }
    close $out
}
write_sdc -digits 4 $::env(CHECK_WRITTEN)
