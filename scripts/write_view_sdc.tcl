source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] .. flow corners.tcl]

set mode $::env(VIEW_MODE)
set view_dir $::env(VIEW_DIR)
set out_file $::env(VIEW_SDC)

# both corners in one session
# each port budget names one register as its clock reference, so the register
# is chosen nearest the mean arrival at SS and at FF together, and the one
# file serves both corners
read_corners
read_db $flow_dir/6_2_final.odb
read_spef -corner slow $view_dir/pse_ss.spef
read_spef -corner fast $view_dir/pse_ff.spef

set ::clock_tree_built 1
read_sdc $::env(VIEW_SOURCE)
set_propagated_clock [all_clocks]

# with both corners loaded the writer names the slow library of the port
# driver, which a session at FF lacks, so the driver is left to be found by
# its cell name. The comment lines that name the slow libraries are dropped,
# and so is the second copy of each macro derate.
set written $out_file.written
write_sdc -digits 4 $written
set text [open $written]
set out [open $out_file w]
set derates {}
while {[gets $text line] >= 0} {
    if {[regexp {^#\s*(generated-by|libraries):} $line]} continue
    if {[string match set_timing_derate* $line]} {
        if {$line in $derates} continue
        lappend derates $line
    }
    regsub {^(set_driving_cell) -library \S+} $line {\1} line
    puts $out $line
}
close $text
close $out
file delete $written

# plain commands only, with no variable or helper left for the reader
set commands {current_design create_clock set_clock_uncertainty set_propagated_clock set_input_delay
    set_output_delay set_max_delay set_false_path set_case_analysis set_timing_derate set_load set_driving_cell}
set text [open $out_file]
set content [read $text]
close $text
foreach line [split $content \n] {
    if {[regexp {^\s*(#|$|-|\[)} $line]} continue
    if {[lindex [split [string trim $line]] 0] ni $commands} { error "$out_file: not a plain command: $line" }
}
if {[regexp {\$[A-Za-z]|\[(expr|at_mean_arrival|mean_clock_arrival)\M} $content found]} {
    error "$out_file still holds '$found'"
}
puts "wrote $out_file: [regexp -all -line {^set_input_delay} $content] input and [regexp -all -line {^set_output_delay} $content] output delays"
