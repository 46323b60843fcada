source [file join [file dirname [info script]] common.tcl]
read_stage 2_6_scan_swap

set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

global_placement -timing_driven -routability_driven -density $place_density
connect_supplies

write_db $flow_dir/3_1_place_global.odb
