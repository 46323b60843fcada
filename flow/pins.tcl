source [file join [file dirname [info script]] common.tcl]
read_stage 2_2_macros

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

# the candidate bus takes the middle three fifths of the west edge, beside
# mode-record buffer 0 and the input stage
set regions [dict create \
    west [format "left:%.3f-%.3f" [expr {0.2 * $die_height}] [expr {0.8 * $die_height}]] \
    east [format "right:%.3f-%.3f" 2.0 [expr {$die_height - 2.0}]] \
    south [format "bottom:%.3f-%.3f" 2.0 [expr {$die_width - 2.0}]]]

set placed {}
foreach {prefix side} $pin_sides {
    set names {}
    foreach bterm [$block getBTerms] {
        if {[string first $prefix [$bterm getName]] == 0} { lappend names [$bterm getName] }
    }
    if {![llength $names]} { error "no port starts with $prefix" }
    if {$prefix eq "core_"} {
        # core_clk enters at the south centre, under the clock tree's root
        set clock_region [format "bottom:%.3f-%.3f" [expr {$die_width / 2 - 2}] [expr {$die_width / 2 + 2}]]
        set_io_pin_constraint -pin_names core_clk -region $clock_region
        set names [lsearch -all -inline -not -exact $names core_clk]
        lappend placed core_clk
    }
    set_io_pin_constraint -pin_names $names -region [dict get $regions $side]
    lappend placed {*}$names
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getName] ni $placed} { error "port [$bterm getName] has no side" }
}

place_pins -hor_layers $west_pin_layers -ver_layers $south_pin_layers -corner_avoidance 2

write_db $flow_dir/2_3_pins.odb
