source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] .. flow corners.tcl]

set corner $::env(CLOCK_CORNER)
set tag [dict get {slow SS fast FF} $corner]
define_corners $corner
read_corner_libraries $tag $corner
read_db $::env(CLOCK_DB)
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
    read_spef -corner $corner $::env(CLOCK_SPEF)
    set parasitics "extracted ([file tail $::env(CLOCK_SPEF)])"
} else {
    set_estimate_rc
    set parasitics "estimated"
}
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

set faults {}

# optional skew limits, as CLOCK ps pairs
set skew_limits [expr {[info exists ::env(CLOCK_SKEW_LIMITS)] ? $::env(CLOCK_SKEW_LIMITS) : {}}]

# ports of each clock, as the constraints budget them
set port_groups {
    core_clk {inputs {cand_valid cand_header* cand_data* dec_ready} outputs {cand_ready dec_valid dec_data*}}
    cfg_clk {inputs {reg_req reg_we reg_addr* reg_wdata*} outputs {reg_ack reg_rdata*}}
}

# rising arrival at a clock pin, midway between early and late
proc arrival {pin clock} {
    global corner
    with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        return ""
    }
    expr {($early + $late) / 2}
}

proc is_flop {cell} {
    set master [get_property $cell ref_name]
    expr {[regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL)} $master]}
}

proc clock_pin {cell} {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {[get_property $pin is_clock]} { return $pin }
    }
    return ""
}

# statistics of a list of arrivals
proc stats {values} {
    set values [lsort -real $values]
    set sum 0.0
    foreach value $values { set sum [expr {$sum + $value}] }
    list [llength $values] [lindex $values 0] [expr {$sum / [llength $values]}] [lindex $values end]
}

set out [open $::env(CLOCK_REPORT) w]
puts $out "corner $corner ($tag), parasitics $parasitics"
puts $out [format "%-8s %-14s %6s %9s %9s %9s %9s %9s" clock group count min mean max "min-mean" "max-mean"]

# a built tree has a few buffers on the clock port's net, never the sinks
set block [ord::get_db_block]
dict for {clock groups} $port_groups {
    set loads [llength [[[$block findBTerm $clock] getNet] getITerms]]
    if {$loads > 16} {
        lappend faults "$clock: its port drives $loads pins directly, so there is no tree"
    }
    set flops {}
    set macros {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set cell [get_cells -of_objects $pin]
        set master [get_property $cell ref_name]
        if {[string match fake* $master]} {
            lappend macros $pin
        } elseif {[is_flop $cell]} {
            lappend flops $pin
        }
    }
    set sets [dict create flops $flops macros $macros]
    foreach {direction patterns} $groups {
        set ports [get_ports $patterns]
        if {[llength $ports] == 0} {
            lappend faults "$clock: no $direction ports match $patterns"
            continue
        }
        if {$direction eq "inputs"} {
            set cells [get_fanout -from $ports -endpoints_only -only_cells]
        } else {
            set cells [get_fanin -to $ports -startpoints_only -only_cells]
        }
        set pins {}
        foreach cell $cells {
            if {[get_full_name $cell] eq "" || ![is_flop $cell]} continue
            set pin [clock_pin $cell]
            if {$pin ne ""} { lappend pins $pin }
        }
        dict set sets "port $direction" $pins
    }
    set mean ""
    foreach group {flops {port inputs} {port outputs} macros} {
        set pins [dict get $sets $group]
        if {[llength $pins] == 0} {
            if {$group ne "macros" || $clock eq "core_clk"} {
                lappend faults "$clock: no $group found"
            }
            continue
        }
        set values {}
        foreach pin $pins {
            set value [arrival $pin $clock]
            if {$value eq ""} {
                lappend faults "$clock: no arrival at [get_full_name $pin]"
                continue
            }
            lappend values $value
        }
        if {[llength $values] == 0} continue
        lassign [stats $values] count low average high
        if {$group eq "flops"} {
            set mean $average
            set skew [expr {$high - $low}]
        }
        puts $out [format "%-8s %-14s %6d %9.1f %9.1f %9.1f %+9.1f %+9.1f" $clock $group $count $low $average $high \
            [expr {$low - $mean}] [expr {$high - $mean}]]
    }
    if {$mean ne ""} {
        puts $out [format "%-8s skew among the flops %.1f ps" $clock $skew]
        if {[dict exists $skew_limits $clock] && $skew > [dict get $skew_limits $clock]} {
            lappend faults [format "%s: skew among the flops %.1f ps, above %s ps" $clock $skew [dict get $skew_limits $clock]]
        }
    }
}
foreach fault $faults { puts $out "FAIL $fault" }
if {[llength $faults]} {
    puts $out "CLOCK FAIL"
} else {
    puts $out "CLOCK PASS"
}
close $out
if {[llength $faults]} { exit 1 }
