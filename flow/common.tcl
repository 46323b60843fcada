source [file join [file dirname [info script]] settings.tcl]

set platform $::env(FLOW_HOME)/platforms/asap7
set flow_dir $::env(FLOW_DIR)
set sdc_file $::env(SDC_FILE)

proc read_libraries {} {
    global platform
    foreach vt {L SL R} {
        foreach group {SEQ INVBUF SIMPLE AO OA} {
            read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib*] 0]
        }
    }
    read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
    read_liberty $platform/lib/NLDM/fakeram7_256x256.lib
}

proc read_stage {name} {
    global flow_dir sdc_file platform
    read_libraries
    read_db $flow_dir/$name.odb
    read_sdc $sdc_file
    source $platform/setRC.tcl
}

# every cell, those added by later steps too, joins the supplies by name
proc connect_supplies {} {
    add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
    global_connect
}

proc find_macros {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} { lappend found $inst }
    }
    return [lsort -command compare_names $found]
}

# bank and buffer numbers follow the numbers in the instance names
proc compare_names {a b} {
    set a_numbers [regexp -all -inline {[0-9]+} [$a getName]]
    set b_numbers [regexp -all -inline {[0-9]+} [$b getName]]
    foreach x $a_numbers y $b_numbers {
        if {$x eq "" || $y eq ""} break
        if {$x != $y} { return [expr {$x < $y ? -1 : 1}] }
    }
    return [string compare [$a getName] [$b getName]]
}
