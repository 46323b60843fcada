source [file join [file dirname [info script]] common.tcl]

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_lef $platform/lef/$bank_master.lef
read_lef $platform/lef/$buffer_master.lef
read_libraries

read_verilog $::env(NETLIST)
link_design pse
read_sdc $sdc_file

# outline
source $flow_dir/outline.tcl
initialize_floorplan -die_area $die_area -core_area $core_area -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

write_db $flow_dir/2_1_floorplan.odb
write_def $flow_dir/2_1_floorplan.def
