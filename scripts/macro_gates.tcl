source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] .. flow corners.tcl]

# one corner a session, with the routed parasitics
set corner $::env(MACRO_GATES_CORNER)
define_corners $corner
read_corner_libraries $::env(MACRO_GATES_LIBS) $corner
read_db $::env(MACRO_GATES_DB)
read_spef -corner $corner $::env(MACRO_GATES_SPEF)
set ::clock_tree_built 1
read_sdc $::env(MACRO_GATES_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set out [open $::env(MACRO_GATES_REPORT) w]
set mean [mean_clock_arrival core_clk $corner]
puts $out [format "corner %s, flops' mean arrival %.1f ps" $corner $mean]
puts $out [format "%-32s %-4s %-22s %-18s %9s %9s %9s %8s %7s" macro pin gate "pin buffer" "en setup" "en hold" arrival "to mean" slew]

# macro pin, the buffer that drives it, and the gate behind that buffer
proc driver_of {iterm} {
    foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} { return [$other getInst] }
    }
    return ""
}

set pins 0
foreach inst [macro_insts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "CLOCK"} continue
        set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        set buffer [driver_of $iterm]
        set gate [driver_of [$buffer findITerm A]]
        if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
            error "[get_full_name $pin]: no clock gate behind [$buffer getName]"
        }
        set enable [get_pins [$gate getName]/ENA]
        set setup [get_property $enable slack_max]
        set hold [get_property $enable slack_min]
        with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
        if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
            error "no rising core_clk arrival at [get_full_name $pin]"
        }
        set arrival [expr {($early + $late) / 2}]
        puts $out [format "%-32s %-4s %-22s %-18s %9.1f %9.1f %9.1f %+8.1f %7.1f" [$inst getName] [[$iterm getMTerm] getName] \
            [[$gate getMaster] getName] [[$buffer getMaster] getName] $setup $hold $arrival [expr {$arrival - $mean}] \
            [get_property $pin slew_max]]
        incr pins
    }
}
puts $out "gated macro clock pins: $pins"
close $out
