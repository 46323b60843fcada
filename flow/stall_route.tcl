# a scratch session from the pruned DEF: every net that the change does not
# name is held as special wiring, so the router can neither move nor route
# it again, and only the change's new wires are routed
source $::env(LAYOUT_HOOKS)
foreach lef $::env(STALL_LEFS) { read_lef $lef }
read_def $::env(STALL_INPUT)

set block [ord::get_db_block]
source $::env(STALL_CHANGE_NETS)
set named $change_nets
set layers $::env(STALL_LAYERS)

# the net's wires become special wires of the same net
proc hold_wires {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return 0 }
    set swire [odb::dbSWire_create $net ROUTED]
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    set count 0
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            set box [$via getBBox]
            odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
        } else {
            odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
        incr count
    }
    odb::dbWire_destroy $wire
    return $count
}

# held nets
set held 0
set shapes 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $named [$net getName]]} continue
    incr shapes [hold_wires $net]
    $net setSpecial
    incr held
}
puts "held $held nets as special wiring, $shapes shapes"

# changed nets keep their wires and pins: the router loads sound wires and
# routes only what is missing, so a released net gains the branch to each
# new pin, a net that lost pins can mend what the cut left, and a new net is
# routed in full. Guides on the change's layers keep the new wires there,
# while the top layer stays that of the flow, since the router would route
# a net with wire above its top layer anew.
set routed {}
set released {}
dict for {name record} $named {
    if {[$block findNet $name] eq "NULL"} { error "no net $name in $::env(STALL_INPUT)" }
    if {![dict get $record new]} { lappend released $name }
    lappend routed $name
}
puts "routing [llength $routed] nets"

set_routing_layers -signal $layers -clock $layers
global_route -verbose
route_change_nets $routed $released $layers $::env(STALL_TOP_LAYER) $::env(STALL_DRC_REPORT)
write_def $::env(STALL_OUTPUT)
