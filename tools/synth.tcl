lassign $argv out_dir sdc_file
set rtl_files [lrange $argv 2 end]
set platform $::env(FLOW_HOME)/platforms/asap7

set_thread_count $::env(SYNTH_THREADS)

# libraries at SS, LVT first so that flops and clock buffers are LVT
foreach vt {L SL R} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        set name [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib*] 0]
        read_liberty $name
    }
}

# the macros' Liberty is in ns, so it comes after the cells that set the unit
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_liberty $platform/lib/NLDM/fakeram7_256x256.lib

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $platform/lef/fakeram7_256x256.lef
source $platform/setRC.tcl

# cells
# x1p and xp cells crowd the M1 pins, and flops that have no scan twin would
# block the swap to SDFH after the floorplan
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DHL* DLL*}
set_dont_use {DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL}

# registers stay as the RTL writes them, for the equivalence and rtl checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top pse {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

# instantiated clock gates stay, also those that are always enabled
set_dont_touch [get_cells -hierarchical -filter {ref_name =~ ICG*}]

# the reset bypass is instantiated as kit cells and must stay as written
set_dont_touch [get_cells -hierarchical -filter {ref_name =~ AO22x1_ASAP7_75t_R}]
set_dont_touch [get_cells -hierarchical -filter {ref_name =~ INVx1_ASAP7_75t_R}]

# a later release built like an earlier run keeps that run's operators, so
# its netlist can be proved against the earlier layout
set like {}
if {[info exists ::env(SYNTH_LIKE)]} { set like [list -like $::env(SYNTH_LIKE)] }

# a grade whose logic must fit an outline sized for another may ask for area
# first, paying less for the estimate of a missed clock
set goal {}
if {[info exists ::env(SYNTH_GOAL)] && $::env(SYNTH_GOAL) ne ""} { set goal [list -goal $::env(SYNTH_GOAL)] }
synthesize -effort $::env(SYNTH_EFFORT) -stages $out_dir/stages {*}$like {*}$goal
write_netlist $out_dir/pse.v
if {[info exists ::env(SYNTH_CHOICES)]} { report_choices > $::env(SYNTH_CHOICES) }

report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cell_usage.txt
report_checks -path_count 20 > $out_dir/checks.txt
report_estimate > $out_dir/estimate.txt
report_design_area > $out_dir/area.txt

# cell count and threshold mix
set counts [dict create L 0 SL 0 R 0 other 0]
set cells [get_cells *]
foreach cell $cells {
    if {![regexp {_ASAP7_75t_(L|SL|R)$} [get_property $cell ref_name] -> vt]} { set vt other }
    dict incr counts $vt
}
puts "cells: [llength $cells]"
puts [format "vt: LVT %d, SLVT %d (%.1f %%), RVT %d, other %d" [dict get $counts L] [dict get $counts SL] \
    [expr {100.0 * [dict get $counts SL] / [llength $cells]}] [dict get $counts R] [dict get $counts other]]
