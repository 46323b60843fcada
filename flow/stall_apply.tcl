source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]
read_tree_stage 1_start

set block [ord::get_db_block]
set change_tcl $::env(STALL_CHANGE_TCL)
set leaf [$block findNet $::env(STALL_LEAF)]
set register $::env(STALL_REGISTER)

# clock arrival of the leaf's flops, placement estimate
proc leaf_arrivals {leaf} {
    set arrivals {}
    foreach iterm [$leaf getITerms] {
        if {[$iterm isOutputSignal]} continue
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        lappend arrivals [clock_arrival $pin]
    }
    return $arrivals
}

proc flop_arrivals {} {
    set arrivals {}
    foreach pin [all_registers -clock core_clk -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {![regexp {^(DFF|SDF)} [get_property $cell ref_name]]} continue
        if {[string match spare_* [get_full_name $cell]]} continue
        lappend arrivals [clock_arrival $pin]
    }
    lsort -real $arrivals
}

proc spread {values} {
    set sum 0.0
    foreach value $values { set sum [expr {$sum + $value}] }
    format "min %.1f mean %.1f max %.1f ps" [tcl::mathfunc::min {*}$values] [expr {$sum / [llength $values]}] \
        [tcl::mathfunc::max {*}$values]
}

estimate_parasitics -placement
set before_leaf [leaf_arrivals $leaf]
set before_flops [flop_arrivals]

# change
source $change_tcl

estimate_parasitics -placement
set after_leaf [leaf_arrivals $leaf]
set after_flops [flop_arrivals]
set new_arrival [clock_arrival [get_pins $register/CLK]]

set out [open $flow_dir/reports/stall_estimate.txt w]
puts $out "placement estimate of core_clk at the slow corner, before and after the change"
puts $out "flops before: [spread $before_flops], skew [format %.1f [expr {[lindex $before_flops end] - [lindex $before_flops 0]}]] ps"
puts $out "flops after:  [spread $after_flops], skew [format %.1f [expr {[lindex $after_flops end] - [lindex $after_flops 0]}]] ps"
puts $out "leaf [$leaf getName] before: [spread $before_leaf]"
puts $out "leaf [$leaf getName] after:  [spread $after_leaf]"
puts $out [format "new register %s: %.1f ps" $register $new_arrival]
close $out

# the leaf must arrive inside the spread of the flops, and the estimate must
# leave the skew limit of 30 ps
foreach arrival $before_leaf {
    if {$arrival < [lindex $before_flops 0] || $arrival > [lindex $before_flops end]} {
        error "the leaf [$leaf getName] arrives outside the spread of the flops"
    }
}
if {[lindex $after_flops end] - [lindex $after_flops 0] > 30.0 || $new_arrival - [lindex $after_flops 0] > 30.0} {
    error "the estimated skew after the change exceeds 30 ps"
}

write_db $flow_dir/2_apply.odb
write_def $flow_dir/2_apply.def
