source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] report.tcl]
read_stage 3_2_scan_stitch

set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# repair
# scan_en is held by case analysis in the functional constraints, so its
# nets are buffered only on request; it reaches every scan flop
estimate_parasitics -placement
repair_design -case_ports
repair_timing -setup
connect_supplies

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_placed_timing $flow_dir/reports/place_timing.txt 50

write_db $flow_dir/3_3_place_detail.odb
write_def $flow_dir/pse_placed.def
