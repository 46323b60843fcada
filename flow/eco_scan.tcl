source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] eco_common.tcl]
lassign [read_base_layout] base_places base_pins
read_tree_stage 2_place
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set new_flops [lmap inst [new_insts $base_places] { expr {[is_flop $inst] ? $inst : [continue]} }]
if {![llength $new_flops]} { error "no new flop" }
foreach inst $new_flops {
    if {![string match SDF* [[$inst getMaster] getName]]} {
        error "new flop [$inst getName] is a [[$inst getMaster] getName], not a scan flop"
    }
}
set is_new [dict create]
foreach inst $new_flops { dict set is_new $inst 1 }

proc link_point {link} {
    if {[string match *dbBTerm* $link]} { return [lrange [$link getFirstPinLocation] 1 2] }
    pin_point $link
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# clock trees
# a tree starts at a clock gate's output or at the clock port and runs
# through buffers and inverters; its leaves are the nets that reach flops
proc tree_root {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq "" || ![is_single_input [[$driver getInst] getMaster]]} { return $net }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    error "no root above [$net getName]"
}

proc tree_leaves {root} {
    set leaves {}
    set pending [list $root]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set flops 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[is_single_input [$inst getMaster]]} {
                lappend pending [[$inst findITerm Y] getNet]
            } elseif {[is_flop $inst]} {
                incr flops
            }
        }
        if {$flops} { lappend leaves $net }
    }
    return $leaves
}

proc worst_clock_slew {net} {
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || ![is_flop [$iterm getInst]]} continue
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    return $worst
}

# latest clock arrival at each released flop that a net clocks
proc sink_arrivals {net} {
    global is_new
    set arrivals [dict create]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] || ![is_flop $inst] || [dict exists $is_new $inst]} continue
        set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        dict set arrivals $inst [get_property $pin arrival_max_rise]
    }
    return $arrivals
}

proc arrival_shift {net before} {
    set shift 0.0
    dict for {inst arrival} [sink_arrivals $net] {
        set shift [expr {max($shift, $arrival - [dict get $before $inst])}]
    }
    return $shift
}

proc within_limits {net before} {
    expr {[worst_clock_slew $net] <= $::clock_slew_limit && [arrival_shift $net $before] <= $::clock_shift_limit}
}

# clock pins
# each new flop takes the nearest leaf of the tree that its clock net belongs
# to on which the leaf keeps to the slew limit and delays its released flops
# by no more than the shift limit (both ps at SS); a first pass also keeps
# each leaf to the most flops that any leaf of the tree drives already. The
# flops left over go to their nearest leaf, and a leaf that they push over a
# limit keeps its released sinks and drives one new leaf buffer, which takes
# all of its new flops; of the tree builder's buffers, the one within the
# limits that clocks them earliest is kept. The shift limit guards the
# released paths, which the repair cannot touch.
set clock_slew_limit 60
set clock_shift_limit 10
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}

set trees [dict create]
foreach inst $new_flops {
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} { error "new flop [$inst getName] has no clock" }
    dict lappend trees [tree_root $net] $inst
    [$inst findITerm CLK] disconnect
}
estimate_parasitics -placement

set leaf_rows {}
set clock_cells {}
dict for {root flops} $trees {
    set leaves [tree_leaves $root]
    set sinks [dict create]
    set points [dict create]
    set before [dict create]
    set arrivals [dict create]
    foreach leaf $leaves {
        set count 0
        set leaf_points {}
        foreach iterm [$leaf getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend leaf_points [pin_point $iterm]
            } elseif {[is_flop [$iterm getInst]]} {
                incr count
                lappend leaf_points [pin_point $iterm]
            }
        }
        dict set sinks $leaf $count
        dict set points $leaf $leaf_points
        dict set before $leaf [worst_clock_slew $leaf]
        dict set arrivals $leaf [sink_arrivals $leaf]
    }
    set most [tcl::mathfunc::max {*}[dict values $sinks]]

    set choices [dict create]
    foreach inst $flops {
        set point [pin_point [$inst findITerm CLK]]
        set ranked {}
        foreach leaf $leaves {
            set nearest Inf
            foreach leaf_point [dict get $points $leaf] {
                set nearest [expr {min($nearest, [distance $point $leaf_point])}]
            }
            lappend ranked [list $nearest $leaf]
        }
        dict set choices $inst [lsort -real -index 0 $ranked]
    }
    set order [lsort -real -index 0 [lmap inst $flops { list [lindex [dict get $choices $inst] 0 0] $inst }]]

    set taken [dict create]
    set left {}
    foreach entry $order {
        set inst [lindex $entry 1]
        set pin [$inst findITerm CLK]
        set found ""
        foreach choice [lrange [dict get $choices $inst] 0 7] {
            set leaf [lindex $choice 1]
            set count [expr {[dict get $sinks $leaf] + ([dict exists $taken $leaf] ? [llength [dict get $taken $leaf]] : 0)}]
            if {[llength $leaves] > 1 && $count >= $most} continue
            $pin connect $leaf
            estimate_parasitics -placement
            if {[within_limits $leaf [dict get $arrivals $leaf]]} {
                set found $leaf
                break
            }
            $pin disconnect
        }
        if {$found eq ""} {
            lappend left $inst
        } else {
            dict lappend taken $found $inst
        }
    }
    foreach inst $left {
        set leaf [lindex [dict get $choices $inst] 0 1]
        [$inst findITerm CLK] connect $leaf
        dict lappend taken $leaf $inst
    }
    estimate_parasitics -placement

    dict for {leaf added} $taken {
        set row [list [$leaf getName] [[driver_of $leaf] getInst] [dict get $sinks $leaf] [llength $added] \
            [dict get $before $leaf] $leaf [dict get $arrivals $leaf]]
        if {[within_limits $leaf [dict get $arrivals $leaf]]} {
            lappend leaf_rows $row
            continue
        }
        set index [llength $clock_cells]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $clock_buffers 0]] eco_clkbuf_$index]
        set net [odb::dbNet_create $block eco_clknet_$index]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $leaf
        [$buffer findITerm Y] connect $net
        set x 0
        set y 0
        foreach inst $added {
            set pin [$inst findITerm CLK]
            $pin disconnect
            $pin connect $net
            lassign [pin_point $pin] flop_x flop_y
            incr x [expr {int($flop_x / [llength $added])}]
            incr y [expr {int($flop_y / [llength $added])}]
        }
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set best ""
        set earliest Inf
        foreach master $clock_buffers {
            $buffer swapMaster [[ord::get_db] findMaster $master]
            estimate_parasitics -placement
            if {[worst_clock_slew $net] > $clock_slew_limit || ![within_limits $leaf [dict get $arrivals $leaf]]} continue
            set latest [tcl::mathfunc::max {*}[lmap inst $added {
                get_property [get_pins [$inst getName]/CLK] arrival_max_rise
            }]]
            if {$latest < $earliest} {
                set best $master
                set earliest $latest
            }
        }
        if {$best eq ""} { error "no clock buffer keeps [llength $added] new flops under [$leaf getName] within the limits" }
        $buffer swapMaster [[ord::get_db] findMaster $best]
        lappend clock_cells $buffer
        lappend leaf_rows [lreplace $row 3 3 0] [list [$net getName] $buffer 0 [llength $added] 0.0 $net {}]
    }
    puts "tree [$root getName]: [llength $leaves] leaves, [llength $flops] new flops, [llength $left] beyond the limits"
}
if {[llength $clock_cells]} {
    connect_supplies
    legalise_cells $clock_cells
}

# scan enable
# each new flop takes the scan enable net of the nearest released scan flop,
# which must lead back to scan_en through buffers
set enables {}
foreach inst [$block getInsts] {
    if {[dict exists $is_new $inst] || ![string match SDF* [[$inst getMaster] getName]]} continue
    set pin [$inst findITerm SE]
    lappend enables [list {*}[pin_point $pin] [$pin getNet]]
}
set enable_nets [dict create]
foreach inst $new_flops {
    set point [pin_point [$inst findITerm SE]]
    set nearest Inf
    foreach enable $enables {
        lassign $enable x y net
        set gap [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
        if {$gap < $nearest} {
            set nearest $gap
            set enable_net $net
        }
    }
    if {![reaches_scan_enable $enable_net]} { error "[$enable_net getName] does not come from scan_en" }
    set pin [$inst findITerm SE]
    if {[$pin getNet] ne $enable_net} {
        if {[$pin getNet] ne "NULL"} { $pin disconnect }
        $pin connect $enable_net
    }
    dict incr enable_nets [$enable_net getName]
}

# chains
# the core_clk flops join the chain that ends nearest to them and the
# cfg_clk flops the cfg_clk chain; each is appended after the last flop, in
# the order of a short path from it to the pin that leads on to scan_out
set chains [dict create]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    dict set chains $chain [scan_chain $chain]
}

set groups [dict create]
foreach inst $new_flops {
    set domain [clock_root [$inst findITerm CLK]]
    if {$domain ni [list $core_clock $cfg_clock]} { error "new flop [$inst getName] has no known clock" }
    dict lappend groups $domain $inst
}

proc path_length {points} {
    set length 0
    for {set i 1} {$i < [llength $points]} {incr i} {
        set length [expr {$length + [distance [lindex $points [expr {$i - 1}]] [lindex $points $i]]}]
    }
    return $length
}

# nearest neighbour from the start, then reversals of any stretch that
# shorten the path, with both ends held
proc short_path {start items finish} {
    set order {}
    set here [lindex $start 0]
    set left $items
    while {[llength $left]} {
        set best 0
        set nearest Inf
        for {set i 0} {$i < [llength $left]} {incr i} {
            set gap [distance $here [lindex $left $i 1]]
            if {$gap < $nearest} {
                set nearest $gap
                set best $i
            }
        }
        lappend order [lindex $left $best]
        set here [lindex $left $best 1]
        set left [lreplace $left $best $best]
    }
    set count [llength $order]
    set improved 1
    while {$improved} {
        set improved 0
        for {set i 0} {$i < $count - 1} {incr i} {
            for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
                set before [expr {$i == 0 ? [lindex $start 0] : [lindex $order [expr {$i - 1}] 1]}]
                set after [expr {$j == $count - 1 ? $finish : [lindex $order [expr {$j + 1}] 1]}]
                set old [expr {[distance $before [lindex $order $i 1]] + [distance [lindex $order $j 1] $after]}]
                set new [expr {[distance $before [lindex $order $j 1]] + [distance [lindex $order $i 1] $after]}]
                if {$new < $old - 1} {
                    set order [concat [lrange $order 0 [expr {$i - 1}]] [lreverse [lrange $order $i $j]] \
                        [lrange $order [expr {$j + 1}] end]]
                    set improved 1
                }
            }
        }
    }
    return $order
}

set chain_report {}
dict for {domain flops} $groups {
    set items [lmap inst $flops { list $inst [pin_point [$inst findITerm SI]] }]
    if {$domain eq $cfg_clock} {
        set chain $cfg_chain
    } else {
        set centre [list 0.0 0.0]
        foreach item $items {
            lset centre 0 [expr {[lindex $centre 0] + [lindex $item 1 0] / double([llength $items])}]
            lset centre 1 [expr {[lindex $centre 1] + [lindex $item 1 1] / double([llength $items])}]
        }
        set nearest Inf
        dict for {candidate found} $chains {
            if {$candidate == $cfg_chain} continue
            set last [lindex $found 0 end]
            set gap [distance $centre [pin_point [$last findITerm QN]]]
            if {$gap < $nearest} {
                set nearest $gap
                set chain $candidate
            }
        }
    }
    lassign [dict get $chains $chain] chain_flops link
    set last [lindex $chain_flops end]
    set start [list [pin_point [$last findITerm QN]]]
    set order [short_path $start $items [link_point $link]]
    set points [concat $start [lmap item $order { lindex $item 1 }] [list [link_point $link]]]

    set previous [[$last findITerm QN] getNet]
    foreach item $order {
        set pin [[lindex $item 0] findITerm SI]
        if {[$pin getNet] ne "NULL"} { $pin disconnect }
        $pin connect $previous
        set previous [[[lindex $item 0] findITerm QN] getNet]
    }
    $link disconnect
    $link connect $previous

    lassign [scan_chain $chain] traced
    set appended [lmap item $order { lindex $item 0 }]
    if {[lrange $traced end-[expr {[llength $appended] - 1}] end] ne $appended ||
        [llength $traced] != [llength $chain_flops] + [llength $appended]} {
        error "scan chain $chain does not trace as stitched"
    }
    lappend chain_report [list $chain $domain [llength $chain_flops] [llength $appended] [llength $traced] \
        [expr {[path_length $points] / double($dbu)}] [$last getName] [[lindex $appended end] getName]]
}

# clock slews after the new loads
estimate_parasitics -placement
set out [open $flow_dir/reports/eco_scan.txt w]
puts $out [format "%-5s %-8s %7s %8s %7s %9s  %-44s %s" chain clock before appended after "path um" "last released flop" "last flop"]
foreach row [lsort -integer -index 0 $chain_report] {
    lassign $row chain domain before appended after length last new_last
    puts $out [format "%-5d %-8s %7d %8d %7d %9.1f  %-44s %s" $chain $domain $before $appended $after $length $last $new_last]
}
puts $out ""
puts $out [format "%-28s %-36s %-20s %6s %6s %11s %11s %11s" "clock leaf" driver master before after "slew before" "slew after" "shift"]
foreach row $leaf_rows {
    lassign $row name driver before added slew net arrivals
    puts $out [format "%-28s %-36s %-20s %6d %6d %8.1f ps %8.1f ps %8.1f ps" $name [$driver getName] \
        [[$driver getMaster] getName] $before [expr {$before + $added}] $slew [worst_clock_slew $net] [arrival_shift $net $arrivals]]
}
puts $out ""
puts $out "scan enable nets: [join [lmap {name count} $enable_nets { format "%s (%d)" $name $count }] {, }]"
puts $out "slew and load limits missed: [limit_misses]"
close $out

write_db $flow_dir/3_scan.odb
