source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]
read_tree_stage 5_3_eco

# fill
# plain fillers of each threshold, whose implant must match the neighbours;
# decaps placed under finished wires can break their spacing, so none are
# used, and the taps stay where they are
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
    FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
connect_supplies
check_placement -verbose

write_db $flow_dir/6_1_fill.odb
