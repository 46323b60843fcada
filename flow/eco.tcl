source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]
read_tree_stage 5_2_droute
tighten_input_hold

set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# timing on the routes as extracted after detailed routing; a new
# extraction here would drop the router's patches from the saved database
read_spef $flow_dir/droute_timing.spef
report_corners $flow_dir/reports/eco_before.txt

# repair
# the stage edits only where an end, or a slew or load limit, misses at
# either corner, and every net whose pins change or move is rerouted from
# the saved guides. The hold margin stays just under 0, because a margin at
# or above 0 also pads ends that meet hold against crosstalk, which no limit
# asks for.
set misses [limit_misses]
foreach corner {slow fast} {
    foreach side {max min} {
        incr misses [llength [find_timing_paths -path_delay $side -corner $corner -slack_max 0 \
            -group_path_count 100000 -endpoint_path_count 1]]
    }
}
puts "ends and pins that miss at either corner: $misses"

if {$misses} {
    set block [ord::get_db_block]
    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }

    global_route -start_incremental
    repair_limits
    repair_timing -setup -setup_margin 0
    repair_timing -hold -hold_margin -0.1
    connect_supplies
    detailed_placement

    set touched {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] &&
            [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { lappend touched $net }
        }
    }
    set touched [lsort -unique $touched]
    foreach net $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    puts "cells added [expr {[llength [$block getInsts]] - [dict size $before]}], nets rerouted [llength $touched]"
    global_route -end_incremental

    file delete $flow_dir/reports/eco_drc.rpt
    detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
        -output_drc $flow_dir/reports/eco_drc.rpt -verbose 1
    set violations [route_violations $flow_dir/reports/eco_drc.rpt]
    if {$violations} {
        write_db $flow_dir/5_3_eco_failed.odb
        error "detailed routing of the ECO left $violations violations"
    }
}
check_placement -verbose

write_db $flow_dir/5_3_eco.odb

report_routed_timing $flow_dir/reports/eco_timing.txt
