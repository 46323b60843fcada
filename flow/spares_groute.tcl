source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] eco_common.tcl]
lassign [read_base_layout] base_places base_pins
read_tree_stage 3_spares
tighten_input_hold

set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set stage_insts [dict create]
foreach inst [$block getInsts] { dict set stage_insts [$inst getName] 1 }
set stage_nets [dict create]
foreach net [$block getNets] { dict set stage_nets [$net getName] 1 }

# route
# nets edited outside a routing session get one pin taken off and put back
# inside one, so that the router routes them again
# core reset nets
# the 1.1 route moved the wires of two released nets on the cand_ready
# path and added 1.2 fF to them; they are routed again from new guides
set reset_nets [lmap name {_024066_ net1492} { $block findNet $name }]

global_route -start_incremental
set changed [changed_nets $base_places $base_pins]
foreach net [concat $changed $reset_nets] {
    set iterm [lindex [$net getITerms] 0]
    if {$iterm eq ""} continue
    $iterm disconnect
    $iterm connect $net
}
global_route -end_incremental
puts "nets routed again: [llength $changed]"
foreach net $reset_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}

estimate_parasitics -global_routing
report_corners $flow_dir/reports/spares_groute_before_repair.txt

# repair
# the 1.0 cells and nets and the spares are held with dont_touch; the cells
# and nets of 1.1 and of the clock repair may be sized and buffered
proc held_objects {base_places base_pins} {
    set cells {}
    set nets {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[string match spare_* $name] || ([dict exists $base_places $name] && ![string match eco_* $name])} {
            lappend cells [sta::db_to_sta_inst $inst]
        }
    }
    foreach net [[ord::get_db_block] getNets] {
        set name [$net getName]
        if {[string match spare_* $name] || ([dict exists $base_pins $name] && ![string match eco_* $name])} {
            lappend nets [sta::db_to_sta_net $net]
        }
    }
    concat $cells $nets
}

global_route -start_incremental
set movable [lmap inst [$block getInsts] {
    expr {[dict exists $base_places [$inst getName]] || [string match spare_* [$inst getName]] ? [continue] : $inst}
}]
set held [hold_cells $movable]
set held_objects [held_objects $base_places $base_pins]
set changed_before [changed_nets $base_places $base_pins]
set_dont_touch $held_objects
repair_limits
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 10
unset_dont_touch $held_objects

set kept [dict create]
foreach inst [$block getInsts] { dict set kept [$inst getName] 1 }
set removed [lmap name [dict keys $stage_insts] { expr {[dict exists $kept $name] ? [continue] : $name} }]
if {[llength $removed]} { error "the repair removed [llength $removed] cells: [lrange $removed 0 9]" }

connect_supplies
detailed_placement
free_cells $held

set touched {}
foreach net [changed_nets $base_places $base_pins] {
    set name [$net getName]
    if {$net in $changed_before || [string match eco_* $name] || ![dict exists $base_pins $name]} continue
    lappend touched $name
}
if {[llength $touched]} { error "the repair changed [llength $touched] released nets: [lrange $touched 0 9]" }
global_route -end_incremental
check_placement -verbose

# names
# cells and nets that the repair made take the prefix of the clock repair
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $stage_insts $name]} { $inst rename clkfix_$name }
}
foreach net [$block getNets] {
    set name [$net getName]
    if {![dict exists $stage_nets $name]} { $net rename clkfix_$name }
}

estimate_parasitics -global_routing
report_corners $flow_dir/reports/spares_groute_timing.txt
report_clock_skew -digits 1 > $flow_dir/reports/spares_groute_skew.txt

write_db $flow_dir/4_groute.odb
