source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]
read_tree_stage 4_1_cts
tighten_input_hold

set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# repair
# setup and hold are repaired against the propagated tree at both corners;
# the hold margin covers the spread between estimated and extracted wires
estimate_parasitics -placement
repair_limits
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 10
connect_supplies

detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_corners $flow_dir/reports/cts_repair_timing.txt
report_clock_skew -digits 1 > $flow_dir/reports/cts_repair_skew.txt

write_db $flow_dir/4_2_cts_repair.odb
