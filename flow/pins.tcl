source [file join [file dirname [info script]] common.tcl]
read_stage 2_2_macros

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

# candidate port
# the 483 pins are spread evenly over the middle three fifths of the west
# edge, beside mode-record buffer 0 and the input stage, in bit order and on
# M4 and M6 in turn, so that each record's bits stay together and no stretch
# of the edge is crowded
set cand_names {cand_ready cand_valid cand_header}
for {set bit 0} {$bit < 480} {incr bit} { lappend cand_names "cand_data\[$bit\]" }
set low [expr {0.2 * $die_height}]
set step [expr {0.6 * $die_height / ([llength $cand_names] - 1)}]
foreach name $cand_names index [lsearch -all $cand_names *] {
    if {[$block findBTerm $name] eq "NULL"} { error "no port $name" }
    set layer [lindex $west_pin_layers [expr {$index % [llength $west_pin_layers]}]]
    place_pin -pin_name $name -layer $layer -location [list 0 [expr {$low + $index * $step}]] -force_to_die_boundary
}
set placed $cand_names

set regions [dict create \
    east [format "right:%.3f-%.3f" 2.0 [expr {$die_height - 2.0}]] \
    south [format "bottom:%.3f-%.3f" 2.0 [expr {$die_width - 2.0}]]]

foreach {prefix side} $pin_sides {
    if {$prefix eq "cand_"} continue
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
