source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] scan.tcl]
read_stage 2_5_pdn

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

set domains [flop_domains $block]
set synchronisers [synchroniser_flops $block $domains]

# swap
# DFFHQN and SDFH store the same QN, so the swap keeps the function while
# scan_en is low. The kit's scan flop has no reset, so the asynchronous flops
# of the reset synchronisers stay as they are.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QNx([0-9])(_ASAP7_75t_.*)$} $master_name -> edge size suffix]} continue
    set name [$inst getName]
    if {$name in $synchronisers} {
        lappend kept $name
        continue
    }
    set scan_master [$db findMaster SDF${edge}x${size}$suffix]
    if {$scan_master eq "NULL"} { error "no scan flop for $master_name" }

    set nets {}
    foreach pin {CLK D QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets { [$inst findITerm $pin] connect $net }
    [$inst findITerm SE] connect $scan_enable
    incr swapped
}

connect_supplies

set report [open $flow_dir/reports/scan_swap.txt w]
puts $report "swapped $swapped"
puts $report "synchroniser flops kept plain [llength $kept]"
foreach name $kept { puts $report "  $name [dict get $domains $name]" }
set counts [dict create]
dict for {name root} $domains { dict incr counts $root }
dict for {root count} $counts { puts $report "domain $root $count flops" }
close $report
puts "swapped $swapped flops, kept [llength $kept] synchroniser flops"

write_db $flow_dir/2_6_scan_swap.odb
