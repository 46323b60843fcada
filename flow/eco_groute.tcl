source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] eco_common.tcl]
lassign [read_base_layout] base_places base_pins
read_tree_stage 3_scan
tighten_input_hold

set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set stage_insts [dict create]
foreach inst [$block getInsts] { dict set stage_insts [$inst getName] 1 }
set stage_nets [dict create]
foreach net [$block getNets] { dict set stage_nets [$net getName] 1 }

# route
# the earlier stages edited the nets outside a routing session, so each
# changed net has one pin taken off and put back inside one, which has the
# router route it again; the other nets keep their routes
global_route -start_incremental
set changed [changed_nets $base_places $base_pins]
foreach net $changed {
    set iterm [lindex [$net getITerms] 0]
    if {$iterm eq ""} continue
    $iterm disconnect
    $iterm connect $net
}
global_route -end_incremental
puts "nets routed again: [llength $changed]"

estimate_parasitics -global_routing
report_corners $flow_dir/reports/eco_groute_before_repair.txt

# taps
# each released signal net that feeds new pins drives them through a new
# buffer beside its driver; the released net then sees one small load near
# its driver, and the wire to the new pins belongs to a new net that the
# repair may size and buffer. Clock pins, scan enables and ties are left
# as they are.
proc is_clock_net {net} {
    if {[$net getSigType] eq "CLOCK"} { return 1 }
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK"} { return 1 }
    }
    return 0
}

set dbu [$block getDbUnitsPerMicron]
global_route -start_incremental
set held [hold_cells [new_insts $base_places]]
set taps 0
foreach net [changed_nets $base_places $base_pins] {
    if {![dict exists $base_pins [$net getName]] || [is_clock_net $net] || [reaches_scan_enable $net]} continue
    set driver [driver_of $net]
    if {$driver eq ""} {
        set bterm [lindex [$net getBTerms] 0]
        if {$bterm eq ""} continue
        set point [lrange [$bterm getFirstPinLocation] 1 2]
    } else {
        if {[string match TIE* [[[$driver getInst] getMaster] getName]]} continue
        set point [pin_point $driver]
    }
    set pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} continue
        if {[dict exists $base_places [[$iterm getInst] getName]]} continue
        lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
    if {![llength $pins]} continue
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $pins \
        -location [list [expr {[lindex $point 0] / double($dbu)}] [expr {[lindex $point 1] / double($dbu)}]] \
        -buffer_name eco_tap -net_name eco_tap_net
    incr taps
}
puts "released nets tapped: $taps"

# repair
# the released cells are locked and, with the released nets, held with
# dont_touch, so the repair changes the new logic alone
proc released_objects {base_places base_pins} {
    set cells {}
    set nets {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $base_places [$inst getName]]} { lappend cells [sta::db_to_sta_inst $inst] }
    }
    foreach net [[ord::get_db_block] getNets] {
        if {[dict exists $base_pins [$net getName]]} { lappend nets [sta::db_to_sta_net $net] }
    }
    concat $cells $nets
}

set released [released_objects $base_places $base_pins]
set changed_before [changed_nets $base_places $base_pins]
set_dont_touch $released
repair_limits
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 10
unset_dont_touch $released

set kept [dict create]
foreach inst [$block getInsts] { dict set kept [$inst getName] 1 }
set removed [lmap name [dict keys $stage_insts] { expr {[dict exists $kept $name] || ![dict exists $base_places $name] ? [continue] : $name} }]
if {[llength $removed]} { error "the repair removed [llength $removed] released cells: [lrange $removed 0 9]" }

connect_supplies
detailed_placement
free_cells $held

set touched {}
foreach net [changed_nets $base_places $base_pins] {
    if {[dict exists $base_pins [$net getName]] && $net ni $changed_before} { lappend touched [$net getName] }
}
if {[llength $touched]} { error "the repair changed [llength $touched] released nets: [lrange $touched 0 9]" }
global_route -end_incremental
check_placement -verbose

# names
# cells and nets made by the repair take the prefix of the ECO
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $stage_insts $name] && ![string match eco_* $name]} { $inst rename eco_$name }
}
foreach net [$block getNets] {
    set name [$net getName]
    if {![dict exists $stage_nets $name] && ![string match eco_* $name]} { $net rename eco_$name }
}

estimate_parasitics -global_routing
report_corners $flow_dir/reports/eco_groute_timing.txt
report_clock_skew -digits 1 > $flow_dir/reports/eco_groute_skew.txt

write_db $flow_dir/4_groute.odb
