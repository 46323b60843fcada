source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]

# one corner a session, so that each timing view has its own corner's
# clock-to-output and no other
set corner $::env(VIEW_CORNER)
set view_dir $::env(VIEW_DIR)
set tag [dict get {slow SS fast FF} $corner]
set suffix [string tolower $tag]
read_corner_libraries $tag
read_db $flow_dir/6_2_final.odb

# parasitics
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $view_dir/pse_$suffix.spef
read_spef $view_dir/pse_$suffix.spef

# constraints without the port driver
# the top times the block's inputs with its own drivers, so a driver here
# would be counted twice in every arc
set model_sdc_dir $view_dir/model_sdc
file mkdir $model_sdc_dir
# every file of the folder, since a grade's file reads the base grade's
foreach source [glob [file join [file dirname $sdc_file] *.sdc]] {
    set text [open $source]
    set out [open $model_sdc_dir/[file tail $source] w]
    while {[gets $text line] >= 0} {
        if {[regexp {^\s*set_driving_cell\M} $line]} continue
        puts $out $line
    }
    close $text
    close $out
}
set ::clock_tree_built 1
read_sdc $model_sdc_dir/[file tail $sdc_file]
set_propagated_clock [all_clocks]

write_timing_model -library_name pse_$suffix -cell_name pse $view_dir/pse_$suffix.lib

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/pse.lef
}

# the writer's own first line gives way to the project's, so that the
# released copies in views/ read the same as the files built here
proc mark_generated {file opening closing} {
    set in [open $file]
    set text [read $in]
    close $in
    regsub {^(#|/\*)[^\n]*generated-by:[^\n]*\n} $text {} text
    set out [open $file w]
    puts -nonewline $out "$opening make views writes this file from the routed database$closing\n$text"
    close $out
}
mark_generated $view_dir/pse_$suffix.lib "/*" " */"
if {$corner eq "slow"} {
    mark_generated $view_dir/pse.lef "#" ""
}
