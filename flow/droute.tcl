source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]
read_tree_stage 5_1_groute

set_routing_layers -signal $signal_layers -clock $clock_layers

# route
# signals stay on M7 and below, as the specification asks; M1 serves only
# to reach the cells' pins
file delete $flow_dir/reports/droute_drc.rpt
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
    -output_drc $flow_dir/reports/droute_drc.rpt -verbose 1

# a route with violations is kept under another name for inspection, and
# the stage fails; the router's patches are lost to extraction, so the
# database is written first
set violations [route_violations $flow_dir/reports/droute_drc.rpt]
if {$violations} {
    write_db $flow_dir/5_2_droute_failed.odb
    error "detailed routing left $violations violations"
}
write_db $flow_dir/5_2_droute.odb

report_routed_timing $flow_dir/reports/droute_timing.txt
