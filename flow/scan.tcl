# clock domains and synchronisers of the flops, shared by the scan swap and stitch

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc is_single_input {master} {
    regexp {^(BUF|INV|HB)[x0-9]} [$master getName]
}

# the port that a clock pin's net comes from, through clock gates and buffers
proc clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver [driver_of $net]
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[string match ICG* [$master getName]]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[is_single_input $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# the flop that drives a data pin through buffers and inverters only
proc flop_behind {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 16} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[$master isSequential]} { return $inst }
        if {![is_single_input $master]} { return "" }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

proc is_flop {inst} {
    regexp {^(DFF|SDF)[HL]} [[$inst getMaster] getName]
}

# flop name -> clock port
proc flop_domains {block} {
    set domains [dict create]
    foreach inst [$block getInsts] {
        if {![is_flop $inst]} continue
        dict set domains [$inst getName] [clock_root [$inst findITerm CLK]]
    }
    return $domains
}

# the pins that a flop's output reaches through buffers and inverters
proc loads_behind {iterm} {
    set found {}
    set pending [list [$iterm getNet]]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {$net eq "NULL"} continue
        foreach load [$net getITerms] {
            if {[$load isOutputSignal]} continue
            set inst [$load getInst]
            if {[is_single_input [$inst getMaster]]} {
                lappend pending [[$inst findITerm Y] getNet]
            } else {
                lappend found $load
            }
        }
    }
    return $found
}

# a synchroniser stage is fed straight by a flop of another domain or by a
# reset synchroniser's asynchronous flop, and feeds one flop of its own
# domain and nothing else; that flop is its second stage, and both stay
# plain flops. Qualified copies on gated clocks feed logic, so they scan.
proc synchroniser_flops {block domains} {
    set found {}
    foreach inst [$block getInsts] {
        if {![is_flop $inst]} continue
        set name [$inst getName]
        set source [flop_behind [$inst findITerm D]]
        if {$source eq ""} continue
        set source_name [$source getName]
        set foreign [expr {![dict exists $domains $source_name] ||
                           [dict get $domains $source_name] ne [dict get $domains $name]}]
        if {!$foreign} continue
        set loads [loads_behind [$inst findITerm QN]]
        if {[llength $loads] != 1} continue
        set next [[lindex $loads 0] getInst]
        if {![is_flop $next] || [[[lindex $loads 0] getMTerm] getName] ne "D"} continue
        if {[dict get $domains [$next getName]] ne [dict get $domains $name]} continue
        lappend found $name [$next getName]
    }
    return [lsort -unique $found]
}
