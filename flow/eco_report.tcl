source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] eco_common.tcl]
lassign [read_base_layout] base_places base_pins base_lengths
read_tree_stage 5_3_eco
read_spef $flow_dir/eco_droute_timing.spef

set block [ord::get_db_block]
set cell_limit 440

# cells
set added [dict create]
set added_count 0
foreach inst [new_insts $base_places] {
    set master [[$inst getMaster] getName]
    if {[string match FILLER* $master] || [string match TAPCELL* $master]} continue
    dict incr added $master
    incr added_count
}
set present [dict create]
set moved {}
set resized {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set present $name 1
    if {![dict exists $base_places $name]} continue
    lassign [dict get $base_places $name] master x y orient
    if {[[$inst getMaster] getName] ne $master} { lappend resized $name }
    if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} { lappend moved $name }
}
set netlist_removed [dict create]
set text [open $flow_dir/reports/eco_apply_removed.txt]
while {[gets $text line] >= 0} { dict set netlist_removed $line 1 }
close $text
set removed {}
set dropped {}
foreach name [dict keys $base_places] {
    if {[dict exists $present $name]} continue
    if {[dict exists $netlist_removed $name]} { lappend removed $name } else { lappend dropped $name }
}

# released cells on other nets
set base_nets [dict create]
dict for {net pins} $base_pins {
    foreach pin $pins { dict set base_nets $pin $net }
}
set reconnected [dict create]
foreach inst [$block getInsts] {
    if {![dict exists $base_places [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [is_supply $net]} continue
        set pin [$inst getName]/[[$iterm getMTerm] getName]
        if {![dict exists $base_nets $pin] || [dict get $base_nets $pin] ne [$net getName]} {
            dict lappend reconnected [$inst getName] [[$iterm getMTerm] getName]
        }
    }
}

# nets
set new_nets 0
set changed_nets 0
foreach net [$block getNets] {
    if {[is_supply $net]} continue
    set name [$net getName]
    if {![dict exists $base_pins $name]} {
        incr new_nets
    } elseif {[dict get $base_pins $name] ne [net_pins $net]} {
        incr changed_nets
    }
}
set reasons [dict create]
set text [open $flow_dir/reports/eco_rerouted.txt]
while {[gets $text line] >= 0} { dict incr reasons [lrange $line 1 end] }
close $text

# timing
# func comes from the routing stage, on the same parasitics
report_corners $flow_dir/reports/eco_shift_timing.txt
proc read_corners_report {file} {
    set rows [dict create]
    set text [open $file]
    while {[gets $text line] >= 0} {
        if {[regexp {^(slow|fast)\s+(setup|hold)\s+wns\s+(\S+) ps.*failing\s+(\d+)\s+worst (\S+)} $line -> corner check wns failing worst]} {
            dict set rows "$corner $check" [list $wns $failing $worst]
        } elseif {[regexp {limits missed: (\d+)} $line -> misses]} {
            dict set rows limits $misses
        }
    }
    close $text
    if {[dict size $rows] != 5} { error "$file does not hold the timing of both corners" }
    return $rows
}
set timing [dict create func [read_corners_report $flow_dir/reports/eco_droute_timing.txt] \
    shift [read_corners_report $flow_dir/reports/eco_shift_timing.txt]]

# clock pins on the changed clock nets
set worst_slew 0.0
set worst_pin ""
foreach net [changed_nets $base_places $base_pins] {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || [[$iterm getMTerm] getSigType] ne "CLOCK"} continue
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set slew [get_property $pin slew_max]
        if {$slew > $worst_slew} {
            set worst_slew $slew
            set worst_pin [get_full_name $pin]
        }
    }
}

set out [open $flow_dir/reports/eco_changes.txt w]
puts $out [format "cells added %d (limit %d), removed %d by the netlist and %d by the layout, resized %d, moved %d, of %d released cells" \
    $added_count $cell_limit [llength $removed] [llength $dropped] [llength $resized] [llength $moved] [dict size $base_places]]
foreach {label names} [list "removed by the netlist" $removed "removed by the layout" $dropped resized $resized moved $moved] {
    if {[llength $names]} { puts $out "  $label: [join [lrange $names 0 19] {, }]" }
}
puts $out ""
puts $out "cells added by type"
foreach master [lsort [dict keys $added]] {
    puts $out [format "  %-28s %4d" $master [dict get $added $master]]
}
puts $out ""
puts $out "released cells on other nets: [dict size $reconnected]"
dict for {name pins} $reconnected {
    puts $out [format "  %-48s %s" $name [join $pins { }]]
}
puts $out ""
puts $out "nets new $new_nets, released nets with other pins $changed_nets"
puts $out "nets routed again: [tcl::mathop::+ 0 {*}[dict values $reasons]] ([join [lmap {reason count} $reasons { format "%d %s" $count $reason }] {, }])"
puts $out ""
puts $out [format "%-5s %-8s %6s %6s" chain clock before after]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set length [llength [lindex [scan_chain $chain] 0]]
    set before [lindex $base_lengths $chain]
    if {$length == $before} continue
    puts $out [format "%-5d %-8s %6d %6d" $chain [expr {$chain == $cfg_chain ? $cfg_clock : $core_clock}] $before $length]
}
puts $out ""
puts $out "timing on extracted parasitics"
puts $out [format "%-6s %-6s %11s %8s %11s %8s  %s" mode corner "setup wns" failing "hold wns" failing "worst hold end"]
foreach mode {func shift} {
    foreach corner {slow fast} {
        lassign [dict get $timing $mode "$corner setup"] setup_wns setup_failing
        lassign [dict get $timing $mode "$corner hold"] hold_wns hold_failing hold_worst
        puts $out [format "%-6s %-6s %8s ps %8d %8s ps %8d  %s" $mode $corner $setup_wns $setup_failing \
            $hold_wns $hold_failing $hold_worst]
    }
}
puts $out "slew and load limits missed: func [dict get $timing func limits], shift [dict get $timing shift limits]"
puts $out [format "worst slew at the clock pins of the changed clock nets: %.1f ps at SS (%s)" $worst_slew $worst_pin]
close $out

# limits
set faults {}
if {$added_count > $cell_limit} { lappend faults "$added_count cells added, over $cell_limit" }
if {[llength $dropped]} { lappend faults "[llength $dropped] released cells removed by the layout" }
if {[llength $moved]} { lappend faults "[llength $moved] released cells moved" }
foreach mode {func shift} {
    foreach key {{slow setup} {slow hold} {fast setup} {fast hold}} {
        if {[lindex [dict get $timing $mode $key] 1] > 0} { lappend faults "$mode $key misses" }
    }
    if {[dict get $timing $mode limits] > 0} { lappend faults "$mode slew or load limits missed" }
}
if {[llength $faults]} { error "the ECO breaks its limits: [join $faults {; }]" }
