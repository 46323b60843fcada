source [file join [file dirname [info script]] common.tcl]
read_stage 2_3_pins

# rows are cut around the macros by their halos; row pieces too short for a
# tap are dropped, so no cell can land out of reach of a tap
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 14

write_db $flow_dir/2_4_taps.odb
