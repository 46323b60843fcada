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

# a synchroniser's first stage is fed straight by a flop of another domain,
# and its second stage straight by the first; both stay plain flops
proc synchroniser_flops {block domains} {
    set first {}
    foreach inst [$block getInsts] {
        if {![is_flop $inst]} continue
        set source [flop_behind [$inst findITerm D]]
        if {$source eq "" || ![dict exists $domains [$source getName]]} continue
        if {[dict get $domains [$source getName]] ne [dict get $domains [$inst getName]]} {
            lappend first [$inst getName]
        }
    }
    set found $first
    foreach inst [$block getInsts] {
        if {![is_flop $inst]} continue
        set source [flop_behind [$inst findITerm D]]
        if {$source ne "" && [$source getName] in $first} { lappend found [$inst getName] }
    }
    return [lsort -unique $found]
}
