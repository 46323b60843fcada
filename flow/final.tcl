source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]
read_tree_stage 6_1_fill

# checks
check_placement -verbose
foreach net {VDD VSS} { check_power_grid -net $net }

write_db $flow_dir/6_2_final.odb
write_def $flow_dir/final.def
write_verilog -remove_cells {TAPCELL* FILLER*} $flow_dir/final.v

report_routed_timing $flow_dir/reports/final_timing.txt
report_macro_clocks $flow_dir/reports/final_macro_clocks.txt
report_design_figures $flow_dir/reports/final_figures.txt
