source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] eco_common.tcl]
# the 1.2 change places the groups on its routed database; a layout that
# takes them with the design places them after its own detailed placement
set spares_from [expr {[info exists ::env(SPARES_FROM)] ? $::env(SPARES_FROM) : "2_clock"}]
set spares_to [expr {[info exists ::env(SPARES_TO)] ? $::env(SPARES_TO) : "3_spares"}]
read_db $flow_dir/$spares_from.odb

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# group mix
# enough for a counter bit, a compare bit and a register bit; every input is
# tied low by the group's own tie cell, and every output is left open
set mix {
    sdf SDFHx1_ASAP7_75t_L 2
    icg ICGx3_ASAP7_75t_L 1
    nand2 NAND2x1_ASAP7_75t_R 2
    nor2 NOR2x1_ASAP7_75t_R 2
    aoi22 AOI22x1_ASAP7_75t_R 1
    oai22 OAI22x1_ASAP7_75t_R 1
    xor2 XOR2x1_ASAP7_75t_R 1
    inv INVx4_ASAP7_75t_R 2
    buf BUFx4_ASAP7_75t_R 2
    tiehi TIEHIx1_ASAP7_75t_R 1
    tielo TIELOx1_ASAP7_75t_R 1
}
set max_groups 53

# sample points
# site centres every 2 um along each row, and both ends of every row
# segment, on every fourth row; the spare check later reads every site
set samples {}
set row_levels [dict create]
set step [expr {2 * $dbu}]
set row_index 0
foreach row [lsort -command {apply {{a b} {
    set pa [[$a getBBox] yMin]
    set pb [[$b getBBox] yMin]
    expr {$pa == $pb ? [[$a getBBox] xMin] - [[$b getBBox] xMin] : $pa - $pb}
}}} [$block getRows]] {
    set box [$row getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {![dict exists $row_levels $y]} { dict set row_levels $y [incr row_index] }
    set first [expr {[$box xMin] + 27}]
    set last [expr {[$box xMax] - 27}]
    lappend samples [list $first $y] [list $last $y]
    if {[dict get $row_levels $y] % 4} continue
    for {set x [expr {$first + $step}]} {$x < $last} {incr x $step} {
        lappend samples [list $x $y]
    }
}
puts "sample points: [llength $samples]"

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc nearest_sample {point samples} {
    set best ""
    set closest Inf
    foreach sample $samples {
        set gap [distance $point $sample]
        if {$gap < $closest} {
            set closest $gap
            set best $sample
        }
    }
    return $best
}

proc uncovered {samples centres radius} {
    lmap sample $samples {
        lassign $sample x y
        set covered 0
        foreach centre $centres {
            lassign $centre centre_x centre_y
            if {abs($x - $centre_x) + abs($y - $centre_y) <= $radius} {
                set covered 1
                break
            }
        }
        expr {$covered ? [continue] : $sample}
    }
}

# group centres
# a diamond lattice of pitch 22 um covers every point within 22 um, which
# leaves 3 um of the 25 um spread for legalisation and for the sites between
# the samples. Lattice points off the
# rows move to the nearest row; a sample left out then gets the group that
# covers it and the most other samples left out, and groups that others
# cover are dropped again.
proc covers {samples centre radius} {
    lassign $centre centre_x centre_y
    lmap sample $samples {
        lassign $sample x y
        expr {abs($x - $centre_x) + abs($y - $centre_y) <= $radius ? $sample : [continue]}
    }
}

proc complete_cover {samples centres radius} {
    while {[llength [set left [uncovered $samples $centres $radius]]]} {
        set best ""
        set most 0
        foreach candidate [covers $samples [lindex $left 0] $radius] {
            set count [llength [covers $left $candidate $radius]]
            if {$count > $most} {
                set most $count
                set best $candidate
            }
        }
        lappend centres $best
    }
    for {set index [expr {[llength $centres] - 1}]} {$index >= 0} {incr index -1} {
        set others [lreplace $centres $index $index]
        if {![llength [uncovered [covers $samples [lindex $centres $index] $radius] $others $radius]]} {
            set centres $others
        }
    }
    return $centres
}

set pitch [expr {22 * $dbu}]
set radius [expr {22 * $dbu}]
set core [$block getCoreArea]
set best_centres {}
foreach offset_x {0 0.25 0.5 0.75} {
    foreach offset_y {0 0.5} {
        set centres {}
        for {set i -1} {[$core xMin] + ($i - $offset_x) * $pitch <= [$core xMax] + $pitch} {incr i} {
            for {set j -1} {[$core yMin] + ($j - $offset_y) * $pitch <= [$core yMax] + $pitch} {incr j} {
                if {($i + $j) % 2} continue
                set x [expr {int([$core xMin] + ($i - $offset_x) * $pitch)}]
                set y [expr {int([$core yMin] + ($j - $offset_y) * $pitch)}]
                set x [expr {max([$core xMin], min($x, [$core xMax]))}]
                set y [expr {max([$core yMin], min($y, [$core yMax]))}]
                set point [nearest_sample [list $x $y] $samples]
                if {$point ni $centres} { lappend centres $point }
            }
        }
        set centres [complete_cover $samples $centres $radius]
        puts "lattice offset $offset_x $offset_y: [llength $centres] groups"
        if {![llength $best_centres] || [llength $centres] < [llength $best_centres]} {
            set best_centres $centres
        }
    }
}
set centres [lsort -command {apply {{a b} {
    expr {[lindex $a 1] == [lindex $b 1] ? [lindex $a 0] - [lindex $b 0] : [lindex $a 1] - [lindex $b 1]}
}}} $best_centres]
if {[llength $centres] > $max_groups} { error "[llength $centres] groups, more than $max_groups" }

# groups
set spares {}
set group 0
foreach centre $centres {
    set name [format "spare_g%02d" $group]
    set tie [odb::dbNet_create $block ${name}_lo]
    set cells {}
    foreach {kind master count} $mix {
        for {set k 0} {$k < $count} {incr k} {
            set inst [odb::dbInst_create $block [$db findMaster $master] ${name}_${kind}_$k]
            if {$inst eq "NULL"} { error "cannot create ${name}_${kind}_$k" }
            lappend cells $inst
        }
    }
    set column 0
    foreach inst $cells {
        set x [expr {[lindex $centre 0] + (($column % 4) * 2 - 3) * $dbu / 2 - [[$inst getMaster] getWidth] / 2}]
        set y [expr {[lindex $centre 1] + (($column / 4) * 2 - 3) * 135}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr column
    }
    foreach inst $cells {
        foreach mterm [[$inst getMaster] getMTerms] {
            if {[$mterm getSigType] in {POWER GROUND}} continue
            set iterm [$inst findITerm [$mterm getName]]
            if {[$mterm getIoType] eq "INPUT"} {
                $iterm connect $tie
            } elseif {[string match TIELO* [[$inst getMaster] getName]]} {
                $iterm connect $tie
            }
        }
    }
    lappend spares {*}$cells
    incr group
}
puts "spare cells: [llength $spares] in $group groups"

# place
connect_supplies
legalise_cells $spares
foreach inst $spares { $inst setPlacementStatus FIRM }
check_placement -verbose

# spread
set dbu_um [expr {double($dbu)}]
set placed_centres {}
set out [open $flow_dir/reports/spares_place.txt w]
puts $out [format "%-10s %9s %9s %9s  %s" group x y "shift um" "bounding box um"]
for {set index 0} {$index < $group} {incr index} {
    set name [format "spare_g%02d" $index]
    set boxes [lmap inst $spares { expr {[string match ${name}_* [$inst getName]] ? [$inst getBBox] : [continue]} }]
    set x_min [tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]]
    set x_max [tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]]
    set y_min [tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]]
    set y_max [tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]]
    set centre [list [expr {($x_min + $x_max) / 2}] [expr {($y_min + $y_max) / 2}]]
    lappend placed_centres $centre
    puts $out [format "%-10s %9.3f %9.3f %9.2f  %.3f %.3f %.3f %.3f" $name [expr {[lindex $centre 0] / $dbu_um}] \
        [expr {[lindex $centre 1] / $dbu_um}] [expr {[distance $centre [lindex $centres $index]] / $dbu_um}] \
        [expr {$x_min / $dbu_um}] [expr {$y_min / $dbu_um}] [expr {$x_max / $dbu_um}] [expr {$y_max / $dbu_um}]]
}
set worst 0
foreach sample $samples {
    set closest Inf
    foreach centre $placed_centres { set closest [expr {min($closest, [distance $sample $centre])}] }
    set worst [expr {max($worst, $closest)}]
}
puts $out [format "groups %d, cells %d, worst sample distance %.2f um" $group [llength $spares] [expr {$worst / $dbu_um}]]
close $out
if {$worst > 24 * $dbu} { error "a sample lies [expr {$worst / $dbu_um}] um from every group" }

# spares that come before the tree and repair are kept from both, so that
# they stay as placed, with inputs tied and outputs open
if {[info exists ::env(SPARES_HOLD)] && $::env(SPARES_HOLD) eq "1"} {
    foreach inst $spares {
        $inst setDoNotTouch 1
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![is_supply $net]} { $net setDoNotTouch 1 }
        }
    }
}

write_db $flow_dir/$spares_to.odb
