source [file join [file dirname [info script]] common.tcl]
read_stage 3_2_scan_stitch

write_verilog $flow_dir/pse_stitched.v
write_def $flow_dir/pse_stitched.def
