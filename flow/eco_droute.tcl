source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] eco_common.tcl]
lassign [read_base_layout] base_places base_pins
read_tree_stage 4_groute

set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]

# wires
# every net that is new, or whose pins changed or moved since the release,
# is routed again from its guides; the other nets keep their wires
set rerouted [dict create]
foreach net [changed_nets $base_places $base_pins] {
    dict set rerouted [$net getName] changed
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}

# route
# a pin without an access point stops the router (DRT-1231), also on nets
# that the ECO did not touch; their wires are removed as well and the route
# is run again
proc nets_named_in {text} {
    set block [ord::get_db_block]
    set found {}
    foreach line [split $text \n] {
        if {![string match *DRT-1231* $line]} continue
        foreach word [regexp -all -inline {[^\s,;:()'"]+} $line] {
            set net [$block findNet $word]
            if {$net eq "NULL" && [regexp {^(.+)/([^/]+)$} $word -> inst_name pin_name]} {
                set inst [$block findInst $inst_name]
                if {$inst ne "NULL" && [$inst findITerm $pin_name] ne "NULL"} {
                    set net [[$inst findITerm $pin_name] getNet]
                }
            }
            if {$net ne "NULL" && $net ni $found} { lappend found $net }
        }
    }
    return $found
}

file delete $flow_dir/reports/eco_droute_drc.rpt
for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {
        detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
            -output_drc $flow_dir/reports/eco_droute_drc.rpt -verbose 1
    } message]
    set text [utl::teeStringEnd]
    if {!$failed} break
    set blocked [nets_named_in "$message\n$text"]
    if {$attempt >= 3 || ![llength $blocked]} { error "detailed routing stopped: $message" }
    foreach net $blocked {
        dict set rerouted [$net getName] "no access"
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    puts "route $attempt stopped on [llength $blocked] pins without access, their nets are routed again"
}

set out [open $flow_dir/reports/eco_rerouted.txt w]
dict for {name reason} $rerouted { puts $out "$name $reason" }
close $out

# a route with violations is kept under another name and the stage fails;
# the database is written before extraction, which would drop the router's
# patches
set violations [route_violations $flow_dir/reports/eco_droute_drc.rpt]
if {$violations} {
    write_db $flow_dir/5_3_eco_failed.odb
    error "detailed routing of the ECO left $violations violations"
}
check_placement -verbose
write_db $flow_dir/5_3_eco.odb

report_routed_timing $flow_dir/reports/eco_droute_timing.txt
