source [file join [file dirname [info script]] common.tcl]
read_stage 3_2_scan_stitch

set block [ord::get_db_block]
set faults 0
proc fault {text} {
    global faults
    puts "FAULT $text"
    incr faults
}

# macros
set dbu [$block getDbUnitsPerMicron]
set grid [expr {int(round([[ord::get_db_tech] getManufacturingGrid]))}]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { fault "macro $name is not fixed" }
    if {[$inst getOrient] ni $macro_orientations} { fault "macro $name is turned [$inst getOrient]" }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} { fault "macro $name is off the manufacturing grid" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fault "macro $name lies outside the core"
    }
}
foreach a $macros {
    foreach b $macros {
        if {[string compare [$a getName] [$b getName]] >= 0} continue
        set box_a [$a getBBox]
        set box_b [$b getBBox]
        if {[$box_a xMin] < [$box_b xMax] && [$box_b xMin] < [$box_a xMax] &&
            [$box_a yMin] < [$box_b yMax] && [$box_b yMin] < [$box_a yMax]} {
            fault "macros [$a getName] and [$b getName] overlap"
        }
    }
}

# supplies
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL" || [$net getName] ne $expected} {
            fault "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} { fault "supply $net: $message" }
}

# endpoints
# an endpoint that a signal reaches but no check times is unconstrained;
# pins held by constants have no arrival and are left out
proc is_unconstrained {pin} {
    if {[get_property $pin slack_max] ne "INF"} { return 0 }
    expr {[get_property $pin arrival_max_rise] ne "-INF" || [get_property $pin arrival_max_fall] ne "-INF"}
}
set endpoints [concat [all_outputs] [all_registers -data_pins]]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
        if {![get_property $pin is_clock]} { lappend endpoints $pin }
    }
}
set unconstrained 0
foreach pin $endpoints {
    if {[is_unconstrained $pin]} {
        incr unconstrained
        if {$unconstrained <= 20} { fault "endpoint [get_full_name $pin] is not timed" }
    }
}
puts "endpoints: [llength $endpoints], unconstrained $unconstrained"

puts "checks: $faults faults"
if {$faults} { exit 1 }
