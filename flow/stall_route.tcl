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

# a cut above the change's layers would change one more mask for a single
# via, so the cut layer above them is blocked, all but small windows around
# the released nets' own vias there
proc block_cut_layer {cut names} {
    set block [ord::get_db_block]
    set layer [[ord::get_db_tech] findLayer $cut]
    set margin 300
    set windows {}
    foreach name $names {
        set wire [[$block findNet $name] getWire]
        if {$wire eq "NULL"} continue
        set shapes [odb::dbWireShapeItr]
        set shape [odb::dbShape]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {![$shape isVia]} continue
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            foreach box [$via getBoxes] {
                if {[$box getTechLayer] eq $layer} {
                    lappend windows [list [expr {[$shape xMin] - $margin}] [expr {[$shape yMin] - $margin}] \
                        [expr {[$shape xMax] + $margin}] [expr {[$shape yMax] + $margin}]]
                    break
                }
            }
        }
    }
    set die [$block getDieArea]
    set blocked 0
    foreach {size} {5000} {
        for {set x [$die xMin]} {$x < [$die xMax]} {incr x $size} {
            for {set y [$die yMin]} {$y < [$die yMax]} {incr y $size} {
                set tiles [list [list $x $y [expr {min($x + $size, [$die xMax])}] [expr {min($y + $size, [$die yMax])}]]]
                foreach window $windows {
                    set next {}
                    foreach tile $tiles { lappend next {*}[cut_out $tile $window] }
                    set tiles $next
                }
                foreach tile $tiles {
                    odb::dbObstruction_create $block $layer {*}$tile
                    incr blocked
                }
            }
        }
    }
    puts "$cut blocked by $blocked rectangles, [llength $windows] windows left open"
}

# a rectangle less a window, as up to four rectangles
proc cut_out {tile window} {
    lassign $tile x1 y1 x2 y2
    lassign $window a1 b1 a2 b2
    if {$a2 <= $x1 || $a1 >= $x2 || $b2 <= $y1 || $b1 >= $y2} { return [list $tile] }
    set parts {}
    if {$b1 > $y1} { lappend parts [list $x1 $y1 $x2 $b1] }
    if {$b2 < $y2} { lappend parts [list $x1 $b2 $x2 $y2] }
    set low [expr {max($b1, $y1)}]
    set high [expr {min($b2, $y2)}]
    if {$a1 > $x1} { lappend parts [list $x1 $low $a1 $high] }
    if {$a2 < $x2} { lappend parts [list $a2 $low $x2 $high] }
    return $parts
}

if {$::env(STALL_BLOCKED_CUT) ne ""} { block_cut_layer $::env(STALL_BLOCKED_CUT) $released }

set_routing_layers -signal $layers -clock $layers
global_route -verbose
route_change_nets $routed $released $layers $::env(STALL_TOP_LAYER) $::env(STALL_DRC_REPORT)
write_def $::env(STALL_OUTPUT)
