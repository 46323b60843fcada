source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]
read_corners
# a layout with spare groups builds its tree on the stage that placed them
set cts_from [expr {[info exists ::env(CTS_FROM)] ? $::env(CTS_FROM) : "3_3_place_detail"}]
read_db $flow_dir/$cts_from.odb
set_estimate_rc
read_sdc $sdc_file

set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set clock_net [$block findNet $core_clock]

# port buffers
# a port that switches must meet a buffer or an inverter before any logic,
# as the top's drivers and loads are set for that; the clocks, and scan_en
# and scan_mode, which are held by case analysis in both modes, are left out
# BUFFER_EVERY_OUTPUT=1 buffers an output that already meets a buffer or an
# inverter too, since the placement repair may have left that one at the
# smallest size
set buffer_every_output [expr {[info exists ::env(BUFFER_EVERY_OUTPUT)] && $::env(BUFFER_EVERY_OUTPUT) eq "1"}]
set port_buffers 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    if {[$net getSigType] in {POWER GROUND} || $name in [list $core_clock $cfg_clock scan_en scan_mode]} continue
    set logic [lmap iterm [$net getITerms] {
        expr {[regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]] ? [continue] : $iterm}
    }]
    if {![llength $logic] && !($buffer_every_output && [$bterm getIoType] eq "OUTPUT")} continue
    if {[$bterm getIoType] eq "INPUT"} {
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets $name] -buffer_name port_buffer -net_name port_net
    } else {
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_ports $name] -buffer_name port_buffer -net_name port_net
    }
    incr port_buffers
}
puts "ports buffered: $port_buffers"

# at 842 ps the repair that follows takes a port buffer out of a tight input
# path and ties the port to logic again, so a grade can hold the buffers
if {[info exists ::env(HOLD_PORT_BUFFERS)] && $::env(HOLD_PORT_BUFFERS) eq "1"} {
    foreach inst [$block getInsts] {
        if {[string match port_buffer* [$inst getName]]} { $inst setDoNotTouch 1 }
    }
}

# macro clock pins
# the builder would give the banks and buffers a tree of their own, clocked
# apart from the flops, so their clock pins leave the net while the register
# tree is built and are hung on it afterwards
set macro_clock_pins {}
foreach inst [macro_insts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq $clock_net} {
            lappend macro_clock_pins $iterm
            $iterm disconnect
        }
    }
}
puts "macro clock pins off the tree: [llength $macro_clock_pins]"

# with GATED_MACRO_CLOCKS=1 every macro clock pin lies behind a clock gate,
# whose clock input leaves the tree in its place
set gated_macro_clocks [expr {[info exists ::env(GATED_MACRO_CLOCKS)] && $::env(GATED_MACRO_CLOCKS) eq "1"}]
if {$gated_macro_clocks} {
    source [file join [file dirname [info script]] macro_gates.tcl]
    set macro_gates [take_macro_gates $clock_net]
    puts "macro clock gates off the tree: [expr {[llength [concat {*}[dict values $macro_gates]]] / 2}]"
}

# tree
# strong buffers and wires estimated on M5 keep the insertion delay short
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
estimate_parasitics -placement
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers {*}$clock_tree_options
report_cts -out_file $flow_dir/reports/cts.txt

# root buffer near the clock pin
# the builder places the root toward the centre of its first level, and the
# wire from the core_clk pin to it sets the pin's load; CLOCK_ROOT_REACH (um)
# moves the root along that line to within the given distance of the pin
if {[info exists ::env(CLOCK_ROOT_REACH)] && $::env(CLOCK_ROOT_REACH) ne ""} {
    set roots [lmap iterm [$clock_net getITerms] { expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]} }]
    if {[llength $roots] != 1} { error "$core_clock drives [llength $roots] cells after the tree, not one root buffer" }
    set root [lindex $roots 0]
    set units [$block getDbUnitsPerMicron]
    set pin_box [[lindex [[$block findBTerm $core_clock] getBPins] 0] getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    lassign [$root getLocation] root_x root_y
    set distance [expr {abs($root_x - $pin_x) + abs($root_y - $pin_y)}]
    set reach [expr {$::env(CLOCK_ROOT_REACH) * $units}]
    if {$distance > $reach} {
        set scale [expr {double($reach) / $distance}]
        $root setLocation [expr {int($pin_x + ($root_x - $pin_x) * $scale)}] [expr {int($pin_y + ($root_y - $pin_y) * $scale)}]
    }
    lassign [$root getLocation] moved_x moved_y
    puts [format "clock root %s: %.1f um from the pin, %.1f um after the move" [$root getName] \
        [expr {double($distance) / $units}] [expr {double(abs($moved_x - $pin_x) + abs($moved_y - $pin_y)) / $units}]]
}

# each macro gets a clock buffer of its own beside its clock pins, so that
# the macros' pin loads do not slow the edges of the flops on a leaf net.
# The buffer's input (the nearest leaf net of flops, the net above it or the
# one above that) and its size are those that bring the macro's clock
# nearest the flops' mean arrival. Clock gates hang higher in the tree and
# serve as no leaf.
proc is_flop_pin {iterm} {
    regexp {^(DFF|SDF)} [[[$iterm getInst] getMaster] getName]
}

proc leaf_nets {clock_net} {
    set leaves {}
    set pending [list $clock_net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set flops 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {[regexp {^(BUF|INV|CKINV)} [$master getName]]} {
                lappend pending [[[$iterm getInst] findITerm Y] getNet]
            } elseif {[is_flop_pin $iterm]} {
                incr flops
            }
        }
        if {$flops} { lappend leaves $net }
    }
    return $leaves
}

proc pin_location {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    list $x $y
}

# the net that feeds the buffer which drives a clock net, if a buffer does
proc net_above {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set input [[$iterm getInst] findITerm A]
        if {$input ne "NULL"} { return [$input getNet] }
    }
    return ""
}

set db [ord::get_db]
set ::clock_tree_built 1
estimate_parasitics -placement
set flop_mean [mean_clock_arrival core_clk slow]
set leaves [leaf_nets $clock_net]
set macro_pins [dict create]
foreach iterm $macro_clock_pins { dict lappend macro_pins [$iterm getInst] $iterm }
if {$gated_macro_clocks} { hang_macro_gates $macro_gates $clock_net }
set index 0
dict for {macro pins} $macro_pins {
    lassign [pin_location [lindex $pins 0]] macro_x macro_y
    set leaf ""
    set best_distance Inf
    foreach net $leaves {
        foreach load [$net getITerms] {
            if {[$load isOutputSignal] || ![is_flop_pin $load]} continue
            lassign [pin_location $load] x y
            set distance [expr {abs($x - $macro_x) + abs($y - $macro_y)}]
            if {$distance < $best_distance} {
                set leaf $net
                set best_distance $distance
            }
        }
    }
    set candidates [list $leaf]
    set above [net_above $leaf]
    if {$above ne ""} {
        lappend candidates $above
        set higher [net_above $above]
        if {$higher ne ""} { lappend candidates $higher }
    }

    set leaf_buffer [[lindex [lmap iterm [$leaf getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0] getInst]
    set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] clkbuf_macro_$index]
    set net [odb::dbNet_create $block clknet_macro_$index]
    $net setSigType CLOCK
    $buffer setLocation [expr {int($macro_x)}] [expr {int($macro_y)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm Y] connect $net
    foreach iterm $pins { $iterm connect $net }
    set probe [get_pins [$macro getName]/[[[lindex $pins 0] getMTerm] getName]]

    set best {}
    set best_gap Inf
    foreach input $candidates {
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect $input
        foreach master [concat $clock_buffers $clock_root_buffer] {
            $buffer swapMaster [$db findMaster $master]
            estimate_parasitics -placement
            set gap [expr {[clock_arrival $probe] - $flop_mean}]
            if {abs($gap) < abs($best_gap)} {
                set best [list $input $master]
                set best_gap $gap
            }
        }
    }
    lassign $best input master
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $input
    $buffer swapMaster [$db findMaster $master]
    puts [format "%s: %d clock pins on %s (%s) under %s, %+.1f ps from the flops' mean" [$macro getName] \
        [llength $pins] [$buffer getName] $master [$input getName] $best_gap]
    incr index
}

# constraints again, with the port budgets on the tree's mean arrival
read_sdc $sdc_file
set_propagated_clock [all_clocks]
time_reset_removal

connect_supplies
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew -digits 1 > $flow_dir/reports/cts_skew.txt
report_clock_latency -digits 1 >> $flow_dir/reports/cts_skew.txt
report_corners $flow_dir/reports/cts_timing.txt
report_macro_clocks $flow_dir/reports/cts_macro_clocks.txt

write_db $flow_dir/4_1_cts.odb
