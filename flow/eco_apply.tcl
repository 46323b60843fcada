source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]
read_corners
read_db $::env(ECO_BASE)

set block [ord::get_db_block]
set prefix eco_
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [lmap iterm [$inst getITerms] { $iterm getNet }]
}
set base_nets [llength [$block getNets]]

# cells that drive nothing, counted before and after the change
proc idle_cells {block} {
    set idle {}
    foreach inst [$block getInsts] {
        set outputs [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }]
        if {![llength $outputs]} continue
        set used 0
        foreach iterm $outputs {
            set net [$iterm getNet]
            if {$net ne "NULL" && ([llength [$net getBTerms]] || [llength [$net getITerms]] > 1)} { set used 1 }
        }
        if {!$used} { lappend idle [$inst getName] }
    }
    return $idle
}
set idle_before [idle_cells $block]

# new and changed logic
source $::env(ECO_COMMANDS)
connect_supplies

# checks
# every base cell stays, and every new cell is left unplaced with each of
# its signal pins connected. Every new cell carries the prefix, new flops
# before the register name that synthesis gave them.
set added {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} continue
    if {![string match $prefix* $name]} {
        error "new cell $name lacks the prefix $prefix"
    }
    if {[$inst getPlacementStatus] ne "NONE"} { error "new cell $name is placed" }
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL"} { error "pin [[$iterm getMTerm] getName] of new cell $name is open" }
    }
    lappend added $inst
}
set changed {}
dict for {name nets} $before {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "base cell $name was removed" }
    if {[lmap iterm [$inst getITerms] { $iterm getNet }] ne $nets} { lappend changed $inst }
}
set new_nets {}
foreach net [$block getNets] {
    if {![string match $prefix* [$net getName]]} continue
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { incr drivers } else { incr loads }
    }
    if {$drivers != 1 || !$loads} { error "new net [$net getName] has $drivers drivers and $loads loads" }
    lappend new_nets $net
}
if {[llength [$block getNets]] != $base_nets + [llength $new_nets]} {
    error "nets without the prefix were added or removed"
}

set idle [lmap name [idle_cells $block] { expr {$name in $idle_before ? [continue] : $name} }]
if {[llength $idle]} { error "base cells left driving nothing: $idle" }

set report [open $flow_dir/reports/1_apply.txt w]
puts $report "cells added [llength $added], nets added [llength $new_nets]"
set masters [dict create]
foreach inst $added { dict incr masters [[$inst getMaster] getName] }
foreach master [lsort [dict keys $masters]] { puts $report [format "  %4d %s" [dict get $masters $master] $master] }
puts $report "base cells with changed connections [llength $changed]"
foreach inst $changed { puts $report "  [$inst getName] [[$inst getMaster] getName]" }
puts $report "cells removed 0"
puts $report "cells left driving nothing 0"
close $report
puts "added [llength $added] cells and [llength $new_nets] nets, changed [llength $changed] base cells"

write_db $flow_dir/1_apply.odb
write_verilog -remove_cells {TAPCELL*} $flow_dir/1_apply.v
