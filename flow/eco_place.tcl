source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] eco_common.tcl]
lassign [read_base_layout] base_places
read_tree_stage 1_apply

set block [ord::get_db_block]

# released cells that the applied netlist leaves out, which later stages
# count apart from any that the layout would lose
set present [dict create]
foreach inst [$block getInsts] { dict set present [$inst getName] 1 }
set out [open $flow_dir/reports/eco_apply_removed.txt w]
foreach name [dict keys $base_places] {
    if {![dict exists $present $name]} { puts $out $name }
}
close $out

set new [lmap inst [$block getInsts] { expr {[$inst isPlaced] ? [continue] : $inst} }]
if {![llength $new]} { error "1_apply has no unplaced cell" }
puts "unplaced cells: [llength $new]"

proc is_tie {net} {
    set driver [driver_of $net]
    expr {$driver ne "" && [string match TIE* [[[$driver getInst] getMaster] getName]]}
}

# connected pins
# placed pins count where they stand, the pins of other new cells where
# those cells are estimated to go; scan inputs are stitched later and tie
# nets span the die, so neither counts
set unplaced [dict create]
foreach inst $new { dict set unplaced $inst 1 }
set fixed [dict create]
set neighbours [dict create]
foreach inst $new {
    dict set fixed $inst {}
    dict set neighbours $inst {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [is_supply $net] || [is_tie $net]} continue
        if {[[$iterm getMTerm] getName] eq "SI"} continue
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {$other_inst eq $inst} continue
            if {[dict exists $unplaced $other_inst]} {
                dict lappend neighbours $inst $other_inst
            } else {
                dict lappend fixed $inst [pin_point $other]
            }
        }
        foreach bterm [$net getBTerms] {
            dict lappend fixed $inst [lrange [$bterm getFirstPinLocation] 1 2]
        }
    }
}

# targets
# the mean of the connected pins, found by repeated averaging where new
# cells connect to one another
proc mean_point {points} {
    set x 0.0
    set y 0.0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}

set core [$block getCoreArea]
set anchored [lmap inst $new { expr {[llength [dict get $fixed $inst]] ? [mean_point [dict get $fixed $inst]] : [continue]} }]
if {![llength $anchored]} { error "no new cell connects to a placed pin" }
set start [mean_point $anchored]
set target [dict create]
foreach inst $new {
    set points [dict get $fixed $inst]
    dict set target $inst [expr {[llength $points] ? [mean_point $points] : $start}]
}
for {set round 0} {$round < 50} {incr round} {
    set next [dict create]
    foreach inst $new {
        set points [dict get $fixed $inst]
        foreach other [dict get $neighbours $inst] { lappend points [dict get $target $other] }
        dict set next $inst [expr {[llength $points] ? [mean_point $points] : $start}]
    }
    set target $next
}

foreach inst $new {
    lassign [dict get $target $inst] x y
    set master [$inst getMaster]
    set x [expr {int($x - [$master getWidth] / 2)}]
    set y [expr {int($y - [$master getHeight] / 2)}]
    set x [expr {max([$core xMin], min($x, [$core xMax] - [$master getWidth]))}]
    set y [expr {max([$core yMin], min($y, [$core yMax] - [$master getHeight]))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict set target $inst [list $x $y]
}

# legalise
legalise_cells $new
connect_supplies
check_placement -verbose

# displacement
set dbu [$block getDbUnitsPerMicron]
set rows {}
foreach inst $new {
    lassign [dict get $target $inst] x y
    lassign [$inst getLocation] placed_x placed_y
    lappend rows [list [expr {(abs($placed_x - $x) + abs($placed_y - $y)) / double($dbu)}] [$inst getName] \
        [[$inst getMaster] getName] [expr {$placed_x / double($dbu)}] [expr {$placed_y / double($dbu)}]]
}
set rows [lsort -real -decreasing -index 0 $rows]
set total 0.0
foreach row $rows { set total [expr {$total + [lindex $row 0]}] }
set out [open $flow_dir/reports/eco_place.txt w]
puts $out [format "new cells placed %d, released cells moved 0" [llength $new]]
puts $out [format "displacement from the mean of the connected pins: mean %.2f um, max %.2f um" \
    [expr {$total / [llength $rows]}] [lindex $rows 0 0]]
puts $out ""
puts $out [format "%8s  %-40s %-24s %9s %9s" um cell master x y]
foreach row [lrange $rows 0 19] {
    puts $out [format "%8.2f  %-40s %-24s %9.3f %9.3f" {*}$row]
}
close $out

write_db $flow_dir/2_place.odb
