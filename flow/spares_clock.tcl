source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] eco_common.tcl]
lassign [read_base_layout] base_places base_pins
read_tree_stage 1_start
estimate_parasitics -placement

set block [ord::get_db_block]
set db [ord::get_db]

proc flop_clock_pins {net} {
    lmap iterm [$net getITerms] {
        expr {![$iterm isOutputSignal] && [is_flop [$iterm getInst]] ? $iterm : [continue]}
    }
}

proc mean_arrival {iterms} {
    set sum 0.0
    foreach iterm $iterms {
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        with_output_to_variable text { report_arrival -scene slow -digits 3 $pin }
        if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
            error "no rising clock arrival at [get_full_name $pin]"
        }
        set sum [expr {$sum + ($early + $late) / 2}]
    }
    expr {$sum / [llength $iterms]}
}

proc centre_of {iterms} {
    set x 0
    set y 0
    foreach iterm $iterms {
        lassign [pin_point $iterm] pin_x pin_y
        incr x [expr {int($pin_x / [llength $iterms])}]
        incr y [expr {int($pin_y / [llength $iterms])}]
    }
    list $x $y
}

# clock leaves of the 1.1 flops
# each flop that 1.1 added (prefix eco_) is traced up its clock net through
# the buffers that 1.1 added to the first released cell, a clock gate or a
# leaf buffer of the tree
set under_gate [dict create]
set under_leaf [dict create]
set eco_buffers {}
foreach inst [$block getInsts] {
    if {![string match eco_* [$inst getName]] || ![is_flop $inst]} continue
    set net [[$inst findITerm CLK] getNet]
    set driver [[driver_of $net] getInst]
    while {[string match eco_* [$driver getName]] && [is_single_input [$driver getMaster]]} {
        if {$driver ni $eco_buffers} { lappend eco_buffers $driver }
        set driver [[driver_of [[$driver findITerm A] getNet]] getInst]
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
        dict lappend under_gate $driver $inst
    } elseif {[is_single_input [$driver getMaster]]} {
        dict lappend under_leaf $driver $inst
    } else {
        error "[$inst getName]: clock driven by [$driver getName], neither a gate nor a buffer"
    }
}
if {![dict size $under_gate] && ![dict size $under_leaf]} { error "no flop of 1.1 found on the tree" }

# clones
# a clone of each released gate or leaf buffer takes the 1.1 flops behind
# it, on the same clock input and, for a gate, the same enables, so the
# released flops get their 1.0 load back; the 1.1 buffers in between go. A
# gate whose clock comes from a buffer of its own gets a copy of that
# buffer as well, on the buffer's input, so that the shared net gains a
# buffer input and the clone sees the original's clock slew.
set clones {}
set branches {}
set index 0
foreach {kind groups} [list gate $under_gate leaf $under_leaf] {
    dict for {original flops} $groups {
        set clone [odb::dbInst_create $block [$original getMaster] clkfix_${kind}_$index]
        set net [odb::dbNet_create $block clkfix_clk_$index]
        $net setSigType CLOCK
        foreach iterm [$original getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {[$iterm isOutputSignal]} {
                [$clone findITerm $pin] connect $net
            } elseif {[$iterm getNet] ne "NULL" && ![is_supply [$iterm getNet]]} {
                [$clone findITerm $pin] connect [$iterm getNet]
            }
        }
        set moved {}
        foreach flop $flops {
            set pin [$flop findITerm CLK]
            $pin disconnect
            $pin connect $net
            lappend moved $pin
        }
        set centre [centre_of $moved]
        $clone setLocation {*}$centre
        $clone setPlacementStatus PLACED

        set clock_net [[$original findITerm [expr {$kind eq "gate" ? "CLK" : "A"}]] getNet]
        set driver [[driver_of $clock_net] getInst]
        if {$kind eq "gate" && [llength [$clock_net getITerms]] == 3 && [is_single_input [$driver getMaster]]} {
            set branch [odb::dbInst_create $block [$driver getMaster] clkfix_branch_$index]
            set branch_net [odb::dbNet_create $block clkfix_branch_clk_$index]
            $branch_net setSigType CLOCK
            [$branch findITerm A] connect [[$driver findITerm A] getNet]
            [$branch findITerm Y] connect $branch_net
            [$clone findITerm CLK] disconnect
            [$clone findITerm CLK] connect $branch_net
            $branch setLocation {*}$centre
            $branch setPlacementStatus PLACED
            lappend branches $branch
        }
        lappend clones [list $clone $original $moved]
        incr index
    }
}
set removed [lmap buffer $eco_buffers { $buffer getName }]
foreach buffer $eco_buffers {
    set net [[$buffer findITerm Y] getNet]
    if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} {
        error "[$buffer getName] still drives [expr {[llength [$net getITerms]] - 1}] pins"
    }
    puts "removed [$buffer getName] ([[$buffer getMaster] getName])"
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
}
connect_supplies
legalise_cells [concat [lmap clone $clones { lindex $clone 0 }] $branches]

# port registers
# released flops that launch an output or capture an input of the
# interfaces, scan inputs included; a leaf clone hangs on a net whose tree
# clocks the fewest of them, so that the load it adds moves as few port arcs as possible. A
# macro's clock counts as a thousand, to keep clones off the macro trees.
set port_flops [dict create]
set outputs [get_ports {cand_ready dec_valid dec_data* reg_ack reg_rdata*}]
set inputs [get_ports {cand_valid cand_header* cand_data* dec_ready reg_req reg_we reg_addr* reg_wdata* scan_in*}]
foreach cell [concat [get_fanin -to $outputs -startpoints_only -only_cells] [get_fanout -from $inputs -endpoints_only -only_cells]] {
    dict set port_flops [get_full_name $cell] 1
}

proc port_flops_under {net depth} {
    global port_flops
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(eco|clkfix)_} [$inst getName]]} continue
        if {[[$inst getMaster] isBlock]} {
            incr count 1000
        } elseif {[is_flop $inst]} {
            if {[dict exists $port_flops [get_full_name [sta::db_to_sta_inst $inst]]]} { incr count }
        } elseif {$depth < 4 && ([is_single_input [$inst getMaster]] || [string match ICG* $master])} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    incr count [port_flops_under [$output getNet] [expr {$depth + 1}]]
                }
            }
        }
    }
    return $count
}

proc clock_input {inst} {
    $inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
}

# clock inputs
# a gate clone keeps the clock net it was given; a leaf clone takes the
# input net of a leaf buffer beside the original, under the same branch
proc input_candidates {original clone kind} {
    if {$kind eq "gate"} { return [list [[clock_input $clone] getNet]] }
    set net [[clock_input $original] getNet]
    set candidates [list $net]
    set driver [[driver_of $net] getInst]
    foreach iterm [[[$driver findITerm A] getNet] getITerms] {
        set sibling [$iterm getInst]
        if {[$iterm isOutputSignal] || ![is_single_input [$sibling getMaster]]} continue
        set sibling_net [[$sibling findITerm Y] getNet]
        if {$sibling_net ni $candidates} { lappend candidates $sibling_net }
    }
    set fewest [tcl::mathfunc::min {*}[lmap candidate $candidates { port_flops_under $candidate 0 }]]
    lmap candidate $candidates { expr {[port_flops_under $candidate 0] == $fewest ? $candidate : [continue]} }
}

# sizes
# each clone takes the input and size at which its flops arrive closest to
# the released flops of the cell it copies, with those flops held closest
# to their arrival without the clone. A gate on a shared clock net keeps to
# the sizes without the doubled clock input, whose 5.7 fF would slow that
# net; one behind its own branch buffer may take them.
set sizes {
    ICG {ICGx2_ASAP7_75t_SL ICGx3_ASAP7_75t_SL ICGx4_ASAP7_75t_SL ICGx5_ASAP7_75t_SL ICGx2_ASAP7_75t_L
        ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L}
    ICG_BRANCH {ICGx3_ASAP7_75t_SL ICGx4_ASAP7_75t_SL ICGx5_ASAP7_75t_SL ICGx4DC_ASAP7_75t_SL
        ICGx5p33DC_ASAP7_75t_SL ICGx6p67DC_ASAP7_75t_SL ICGx8DC_ASAP7_75t_SL}
    BUF {BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L
        BUFx12f_ASAP7_75t_L}
}
set clock_report {}
foreach item $clones {
    lassign $item clone original moved
    set output [lindex [lmap iterm [$original getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
    set reference [flop_clock_pins [$output getNet]]
    set kind [expr {[string match ICG* [[$clone getMaster] getName]] ? "gate" : "leaf"}]
    set family [expr {$kind eq "gate" ? "ICG" : "BUF"}]
    if {$kind eq "gate" && [string match clkfix_branch_* [[[clock_input $clone] getNet] getName]]} {
        set family ICG_BRANCH
    }
    set input [clock_input $clone]
    set candidates [input_candidates $original $clone $kind]
    $input disconnect
    estimate_parasitics -placement
    set released [mean_arrival $reference]
    set best ""
    set closest Inf
    foreach net $candidates {
        $input connect $net
        foreach master [dict get $sizes $family] {
            $clone swapMaster [$db findMaster $master]
            estimate_parasitics -placement
            set gap [expr {abs([mean_arrival $moved] - $released) + abs([mean_arrival $reference] - $released)}]
            if {$gap < $closest} {
                set closest $gap
                set best [list $net $master]
            }
        }
        $input disconnect
    }
    lassign $best net master
    $input connect $net
    $clone swapMaster [$db findMaster $master]
    estimate_parasitics -placement
    lappend clock_report [list $clone $original $master [$net getName] [port_flops_under $net 0] \
        [llength $reference] [llength $moved] $released [mean_arrival $reference] [mean_arrival $moved]]
}
legalise_cells [concat [lmap clone $clones { lindex $clone 0 }] $branches]

# reset of the count
# 1.1 tapped the core reset for the count at the output of the reset
# stage's first inverter, whose only other load leads to cand_ready, and
# that load cost cand_ready about 10 ps. The tap moves to a later inverter of
# the same polarity whose fanout reaches no port.
proc inversions_from {net root} {
    set count 0
    for {set depth 0} {$net ne $root} {incr depth} {
        set driver [driver_of $net]
        if {$depth > 16 || $driver eq "" || ![regexp {^(BUF|INV|CKINV|HB)} [[[$driver getInst] getMaster] getName]]} {
            error "[$net getName] does not lead back to [$root getName] through buffers and inverters"
        }
        if {[string match *INV* [[[$driver getInst] getMaster] getName]]} { incr count }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return $count
}

set reset_root [[[$block findInst u_core_reset.u_bypass] findITerm Y] getNet]
set reset_from [[[$block findInst rebuffer1488] findITerm Y] getNet]
set reset_to [[[$block findInst rebuffer1493] findITerm Y] getNet]
if {[inversions_from $reset_from $reset_root] % 2 != [inversions_from $reset_to $reset_root] % 2} {
    error "[$reset_from getName] and [$reset_to getName] differ in polarity"
}
set reset_moves {}
foreach iterm [$reset_from getITerms] {
    if {[$iterm isOutputSignal] || ![string match eco_* [[$iterm getInst] getName]]} continue
    $iterm disconnect
    $iterm connect $reset_to
    lappend reset_moves "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
if {![llength $reset_moves]} { error "no 1.1 pin on [$reset_from getName]" }

# taps of 1.1
# 1.1 fed its logic from released nets through tap buffers that its repair
# then sized up, which loaded those nets with up to 2 fF (the out_valid
# inverter before dec_valid, for one). Each larger tap on a released cell's
# output gets a small buffer ahead of it, beside the driver. A tap on an
# input port keeps its place, because a buffer there lengthens the count's
# path across the die and moved dec_ready's setup arcs by 9 to 12 ps.
set dbu [$block getDbUnitsPerMicron]
set tap_buffers {}
foreach inst [$block getInsts] {
    if {![string match eco_tap* [$inst getName]] || [string match BUFx2_* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm A] getNet]
    if {[string match eco_* [$net getName]]} continue
    set driver [driver_of $net]
    if {$driver eq ""} continue
    set point [pin_point $driver]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_SL -load_pins [get_pins [$inst getName]/A] \
        -location [list [expr {[lindex $point 0] / double($dbu)}] [expr {[lindex $point 1] / double($dbu)}]] \
        -buffer_name clkfix_tap -net_name clkfix_tap_net
    lappend tap_buffers "[$inst getName] ([[$inst getMaster] getName]) on [$net getName]"
}
set new_taps [lmap inst [$block getInsts] { expr {[string match clkfix_tap* [$inst getName]] ? $inst : [continue]} }]
if {[llength $new_taps]} {
    connect_supplies
    legalise_cells $new_taps
}

# report
estimate_parasitics -placement
set out [open $flow_dir/reports/clock_repair.txt w]
puts $out "estimated at SS on placement wires"
puts $out [format "%-16s %-36s %-22s %-26s %5s %6s %6s %10s %10s %10s" clone copies master "clock input" ports flops moved \
    "without" "released" "moved"]
foreach row $clock_report {
    lassign $row clone original master net ports reference moved released after arrival
    puts $out [format "%-16s %-36s %-22s %-26s %5d %6d %6d %7.1f ps %7.1f ps %7.1f ps" [$clone getName] [$original getName] \
        $master $net $ports $reference $moved $released $after $arrival]
}
puts $out "branch buffers: [join [lmap branch $branches { format "%s (%s)" [$branch getName] [[$branch getMaster] getName] }] {, }]"
puts $out ""
puts $out "removed: [join $removed {, }]"
puts $out "reset pins moved from [$reset_from getName] to [$reset_to getName]: [join $reset_moves {, }]"
puts $out "small buffers ahead of 1.1 taps: [join $tap_buffers {, }]"
puts $out "slew and load limits missed: [limit_misses]"
close $out

write_db $flow_dir/2_clock.odb
