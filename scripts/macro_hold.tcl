# worst hold of the paths launched by the macros, one corner a session
source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] .. flow corners.tcl]

set corner $::env(HOLD_CORNER)
set tag [dict get {slow SS fast FF} $corner]
define_corners $corner
read_corner_libraries $tag $corner
read_db $::env(HOLD_DB)
read_spef -corner $corner $::env(HOLD_SPEF)
set ::clock_tree_built 1
read_sdc $::env(HOLD_SDC)
set_propagated_clock [all_clocks]

set macros [get_cells -filter "ref_name =~ fake*"]
if {[llength $macros] != 10} {
    puts "ERROR found [llength $macros] of 10 macros"
    exit 1
}

set report [open $::env(HOLD_REPORT) w]
set paths [find_timing_paths -path_delay min -from $macros -sort_by_slack -group_path_count 1]
if {[llength $paths] == 0} {
    puts "ERROR no hold path starts at a macro"
    exit 1
}
set path [lindex $paths 0]
puts $report [format "out of macro pins %s %.1f %s -> %s" $tag [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
puts $report [format "all ends %s %.1f" $tag [expr {[sta::worst_slack_cmd min] * 1e12}]]
close $report
