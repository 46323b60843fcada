source [file join [file dirname [info script]] scan.tcl]

proc placement_of {inst} {
    list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]
}

proc net_pins {net} {
    set names [lmap bterm [$net getBTerms] { $bterm getName }]
    foreach iterm [$net getITerms] {
        lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    lsort $names
}

proc pin_point {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {$found} { return [list $x $y] }
    set box [[$iterm getInst] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc reaches_scan_enable {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        if {"scan_en" in [lmap bterm [$net getBTerms] { $bterm getName }]} { return 1 }
        set driver [driver_of $net]
        if {$driver eq "" || ![is_single_input [[$driver getInst] getMaster]]} { return 0 }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return 0
}

proc is_supply {net} {
    expr {[$net isSpecial] || [$net getSigType] in {POWER GROUND}}
}

# places of the released cells, pins of the released nets and lengths of
# the released scan chains, read from the 1.0 database before the stage
# reads its own; a session holds one database, so it is cleared again
proc read_base_layout {} {
    global scan_chains
    read_db $::env(ECO_BASE)
    set block [ord::get_db_block]
    set places [dict create]
    foreach inst [$block getInsts] {
        dict set places [$inst getName] [placement_of $inst]
    }
    set pins [dict create]
    foreach net [$block getNets] {
        if {[is_supply $net]} continue
        dict set pins [$net getName] [net_pins $net]
    }
    set lengths {}
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
        lappend lengths [llength [lindex [scan_chain $chain] 0]]
    }
    ord::clear
    list $places $pins $lengths
}

proc new_insts {base_places} {
    lmap inst [[ord::get_db_block] getInsts] {
        expr {[dict exists $base_places [$inst getName]] ? [continue] : $inst}
    }
}

# signal nets that are new, whose pins differ from the release, or that reach
# a released cell which moved or changed size
proc changed_nets {base_places base_pins} {
    set changed [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $base_places $name] || [dict get $base_places $name] eq [placement_of $inst]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![is_supply $net]} { dict set changed $net 1 }
        }
    }
    foreach net [[ord::get_db_block] getNets] {
        if {[is_supply $net]} continue
        set name [$net getName]
        if {![dict exists $base_pins $name] || [dict get $base_pins $name] ne [net_pins $net]} {
            dict set changed $net 1
        }
    }
    dict keys $changed
}

# every placed cell but the given ones is locked, so that the legaliser and
# the repair move only those; free_cells sets them back to PLACED after, and
# fails the stage if any of them moved, turned or changed size
proc hold_cells {movable} {
    set free [dict create]
    foreach inst $movable { dict set free $inst 1 }
    set before [dict create]
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $free $inst]} continue
        dict set before $inst [placement_of $inst]
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    list $before $locked
}

proc free_cells {held} {
    lassign $held before locked
    foreach inst $locked { $inst setPlacementStatus PLACED }
    set moved {}
    dict for {inst place} $before {
        if {[placement_of $inst] ne $place} {
            lappend moved "[$inst getName] ($place -> [placement_of $inst])"
        }
    }
    if {[llength $moved]} {
        error "[llength $moved] held cells moved: [join [lrange $moved 0 9] {, }]"
    }
    puts "[dict size $before] cells held in place"
}

proc legalise_cells {movable} {
    set held [hold_cells $movable]
    detailed_placement
    free_cells $held
}

# flops of a chain from scan_in to scan_out, traced back from the port
# through buffers, inverters and scan inputs, and the pin or port on the last
# flop's QN net that carries the chain on to scan_out
proc scan_chain {chain} {
    set block [ord::get_db_block]
    set link [$block findBTerm "scan_out\[$chain\]"]
    set net [$link getNet]
    set flops {}
    set end_link ""
    for {set steps 0} {$steps < 100000} {incr steps} {
        if {"scan_in\[$chain\]" in [lmap bterm [$net getBTerms] { $bterm getName }]} {
            return [list [lreverse $flops] $end_link]
        }
        set driver [driver_of $net]
        if {$driver eq ""} { error "scan chain $chain: [$net getName] has no driver" }
        set inst [$driver getInst]
        if {[is_flop $inst]} {
            if {$end_link eq ""} { set end_link $link }
            lappend flops $inst
            set link [$inst findITerm SI]
        } elseif {[is_single_input [$inst getMaster]]} {
            set link [$inst findITerm A]
        } else {
            error "scan chain $chain: [$inst getName] is neither a flop nor a buffer"
        }
        set net [$link getNet]
        if {$net eq "NULL"} { error "scan chain $chain: [$inst getName] has an open input" }
    }
    error "scan chain $chain does not reach scan_in"
}
