# macro clock gates
# each macro clock pin is driven by a clock gate of its own, whose clock
# input leaves the tree while the register tree is built. The gate and its
# buffers add about 85 ps, so a macro must take its clock three levels above
# a leaf, where every buffer added slows the flops below that net by 1 to
# 2 ps. The macros therefore share one branch buffer on the root buffer's
# net, which slows every flop alike, and each macro gets a buffer of its own
# on that branch. The gate drives the pin through a clock buffer of its own,
# since no gate of the kit gives the pin's load a clock edge within the slew
# limit.
set macro_gate_master ICGx1_ASAP7_75t_L
set pin_buffers {BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
# about 60 ps at TT
set pin_slew_limit 60.0

# a grade may aim the macro pins off the flops' mean (MACRO_CLOCK_AIM, ps),
# since the routed branch comes out later than the placement estimate, and
# may let each macro's gates and pin buffers take other thresholds together
# (MACRO_CLOCK_VTS, such as "SL R"), which move its pins earlier or later
# without moving the gates' own clock
set macro_clock_aim [expr {[info exists ::env(MACRO_CLOCK_AIM)] ? $::env(MACRO_CLOCK_AIM) : 0.0}]
set pin_pairs [lmap master $pin_buffers { list $macro_gate_master $master }]
set macro_clock_vts [expr {[info exists ::env(MACRO_CLOCK_VTS)] ? $::env(MACRO_CLOCK_VTS) : ""}]
set macro_clock_vt_swap [expr {[llength $macro_clock_vts] > 0}]
foreach vt $macro_clock_vts {
    foreach master $pin_buffers {
        lappend pin_pairs [list [regsub {_L$} $macro_gate_master _$vt] [regsub {_L$} $master _$vt]]
    }
}

proc is_clock_gate {inst} {
    string match ICG* [[$inst getMaster] getName]
}

# the clock gate that drives a macro clock pin straight from the clock net
proc macro_gate {iterm clock_net} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} continue
        set gate [$driver getInst]
        if {[is_clock_gate $gate] && [[$gate findITerm CLK] getNet] eq $clock_net} { return $gate }
    }
    return ""
}

# macro -> {gate pin ...}; every gate's clock input leaves the clock net
proc take_macro_gates {clock_net} {
    set gates [dict create]
    foreach inst [macro_insts] {
        foreach iterm [$inst getITerms] {
            set gate [macro_gate $iterm $clock_net]
            if {$gate eq ""} continue
            dict lappend gates $inst $gate $iterm
        }
    }
    dict for {inst pairs} $gates {
        foreach {gate iterm} $pairs { [$gate findITerm CLK] disconnect }
    }
    return $gates
}

proc pin_slew {pin} {
    get_property $pin slew_max
}

# gap: the pins' mean arrival against the flops', slew: the worst pin
proc measure {probes flop_mean} {
    set sum 0.0
    set slew 0.0
    foreach probe $probes {
        set sum [expr {$sum + [clock_arrival $probe]}]
        set slew [expr {max($slew, [pin_slew $probe])}]
    }
    list [expr {$sum / [llength $probes] - $flop_mean}] $slew
}

proc swap_all {cells master} {
    set db [ord::get_db]
    foreach cell $cells { $cell swapMaster [$db findMaster $master] }
}

# the net that the tree's root buffer drives
proc root_net {clock_net} {
    foreach iterm [$clock_net getITerms] {
        if {[$iterm isOutputSignal]} continue
        if {[regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} { return [[[$iterm getInst] findITerm Y] getNet] }
    }
    error "no root buffer on [$clock_net getName]"
}

# a clock buffer clkbuf_NAME driving its own net clknet_NAME
proc new_clock_cell {master name x y} {
    set block [ord::get_db_block]
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] clkbuf_$name]
    set net [odb::dbNet_create $block clknet_$name]
    $net setSigType CLOCK
    $cell setLocation [expr {int($x)}] [expr {int($y)}]
    $cell setPlacementStatus PLACED
    [$cell findITerm Y] connect $net
    return $cell
}

proc output_net {cell} {
    [$cell findITerm Y] getNet
}

# the branch buffer sits at the centre of the macro clock pins, each macro
# buffer at its macro's first pin, each gate and pin buffer at its pin. The
# branch buffer's size is the one that brings the macro pins' mean nearest
# the flops' mean; each macro's buffer and pin buffers are then the sizes
# that bring its own pins nearest, within the slew limit.
proc hang_macro_gates {gates clock_net} {
    global clock_buffers clock_root_buffer macro_gate_master pin_buffers pin_slew_limit macro_clock_aim pin_pairs macro_clock_vt_swap
    set db [ord::get_db]
    set sizes [concat $clock_buffers $clock_root_buffer]

    set sum_x 0.0
    set sum_y 0.0
    set count 0
    dict for {macro pairs} $gates {
        foreach {gate iterm} $pairs {
            lassign [pin_location $iterm] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr count
        }
    }
    set branch [new_clock_cell [lindex $clock_buffers 0] macro_branch [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    [$branch findITerm A] connect [root_net $clock_net]

    set macros {}
    set index 0
    dict for {macro pairs} $gates {
        lassign [pin_location [lindex $pairs 1]] macro_x macro_y
        set buffer [new_clock_cell [lindex $clock_buffers 0] macro_$index $macro_x $macro_y]
        [$buffer findITerm A] connect [output_net $branch]
        set probes {}
        set pin_cells {}
        set gate_cells {}
        set k 0
        foreach {gate iterm} $pairs {
            lassign [pin_location $iterm] x y
            $gate swapMaster [$db findMaster $macro_gate_master]
            $gate setLocation [expr {int($x)}] [expr {int($y)}]
            [$gate findITerm CLK] connect [output_net $buffer]
            set gated_net [$iterm getNet]
            $gated_net setSigType CLOCK
            set pin_buffer [new_clock_cell [lindex $pin_buffers 0] macro_${index}_$k $x $y]
            [$pin_buffer findITerm A] connect $gated_net
            $iterm disconnect
            $iterm connect [output_net $pin_buffer]
            lappend pin_cells $pin_buffer
            lappend gate_cells $gate
            lappend probes [get_pins [$macro getName]/[[$iterm getMTerm] getName]]
            incr k
        }
        lappend macros $macro $buffer [list $gate_cells $pin_cells] $probes
        incr index
    }

    # the branch loads the root net, which moves every flop alike
    estimate_parasitics -placement
    set flop_mean [mean_clock_arrival core_clk slow]

    # branch size: the macro pins' mean nearest the flops'
    set best_gap Inf
    foreach master $sizes {
        $branch swapMaster [$db findMaster $master]
        estimate_parasitics -placement
        set sum 0.0
        foreach {macro buffer cells probes} $macros {
            set sum [expr {$sum + [lindex [measure $probes $flop_mean] 0]}]
        }
        set gap [expr {$sum / ([llength $macros] / 4)}]
        if {abs($gap - $macro_clock_aim) < abs($best_gap - $macro_clock_aim)} {
            set best_gap $gap
            set branch_master $master
        }
    }
    $branch swapMaster [$db findMaster $branch_master]
    puts [format "macro clock branch %s (%s) on %s, macro pins %+.1f ps from the flops' mean" \
        [$branch getName] $branch_master [[root_net $clock_net] getName] $best_gap]

    # each macro's buffer and pin buffers
    foreach {macro buffer cells probes} $macros {
        lassign $cells gate_cells pin_cells
        set best {}
        set best_gap Inf
        foreach master $sizes {
            $buffer swapMaster [$db findMaster $master]
            foreach pair $pin_pairs {
                lassign $pair gate_master pin_master
                if {$macro_clock_vt_swap} { swap_all $gate_cells $gate_master }
                swap_all $pin_cells $pin_master
                estimate_parasitics -placement
                lassign [measure $probes $flop_mean] gap slew
                if {$slew <= $pin_slew_limit && abs($gap - $macro_clock_aim) < abs($best_gap - $macro_clock_aim)} {
                    set best [list $master $gate_master $pin_master]
                    set best_gap $gap
                }
            }
        }
        if {![llength $best]} { error "[$macro getName]: no pin buffer keeps its pins within $pin_slew_limit ps" }
        lassign $best master gate_master pin_master
        $buffer swapMaster [$db findMaster $master]
        if {$macro_clock_vt_swap} { swap_all $gate_cells $gate_master }
        swap_all $pin_cells $pin_master
        estimate_parasitics -placement
        lassign [measure $probes $flop_mean] gap slew
        if {!$macro_clock_vt_swap} {
            puts [format "%s: %d gated clock pins on %s (%s), pin buffers %s, %+.1f ps from the flops' mean, slew %.1f ps" \
                [$macro getName] [llength $probes] [$buffer getName] $master $pin_master $gap $slew]
        } else {
            puts [format "%s: %d gated clock pins on %s (%s), gates %s, pin buffers %s, %+.1f ps from the flops' mean, slew %.1f ps" \
                [$macro getName] [llength $probes] [$buffer getName] $master $gate_master $pin_master $gap $slew]
        }
    }
}
