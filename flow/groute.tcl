source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]
read_tree_stage 4_2_cts_repair
tighten_input_hold

# crowded gcell edges of each round, counted in tiles of 10 um
proc report_congestion {pattern file} {
    set out [open $file w]
    foreach report [lsort -dictionary [glob -nocomplain $pattern]] {
        set tiles [dict create]
        set edges 0
        set text [open $report]
        while {[gets $text line] >= 0} {
            if {![regexp {bbox = \(([0-9.]+), ([0-9.]+)\)} $line -> x y]} continue
            incr edges
            dict incr tiles [list [expr {int($x / 10) * 10}] [expr {int($y / 10) * 10}]]
        }
        close $text
        puts $out "[file tail $report]: $edges edges at or over capacity"
        set rows [lsort -integer -decreasing -index 1 [lmap {tile count} $tiles { list $tile $count }]]
        foreach row [lrange $rows 0 9] {
            lassign $row tile count
            lassign $tile x y
            puts $out [format "  x %3d-%-3d y %3d-%-3d um  %4d" $x [expr {$x + 10}] $y [expr {$y + 10}] $count]
        }
    }
    close $out
}

set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# route
# the router stops the stage on overflow that its extra rounds cannot clear;
# the reports of each round show where the first routes crowd
file delete {*}[glob -nocomplain $flow_dir/reports/congestion*.rpt]
global_route -congestion_iterations 100 -congestion_report_iter_step 1 \
    -congestion_report_file $flow_dir/reports/congestion.rpt
report_congestion $flow_dir/reports/congestion*.rpt $flow_dir/reports/groute_congestion.txt

# repair on routed wires
estimate_parasitics -global_routing
report_corners $flow_dir/reports/groute_before_repair.txt
global_route -start_incremental
repair_limits
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 10
connect_supplies
detailed_placement
global_route -end_incremental
check_placement -verbose

estimate_parasitics -global_routing
report_corners $flow_dir/reports/groute_timing.txt
report_clock_skew -digits 1 > $flow_dir/reports/groute_skew.txt

write_db $flow_dir/5_1_groute.odb
