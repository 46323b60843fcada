source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] scan.tcl]
read_stage 3_1_place_global

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set domains [flop_domains $block]

# order
# the flops of a domain follow a serpentine over the die in bands of 5 um,
# west to east and back, so that each chain is a compact run of neighbours
proc serpentine {insts dbu} {
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set band [expr {int($y / (5.0 * $dbu))}]
        set key [expr {$band % 2 ? -$x : $x}]
        lappend keyed [list $band $key $inst]
    }
    lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

set core_flops {}
set cfg_flops {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    switch -- [dict get $domains [$inst getName]] {
        core_clk { lappend core_flops $inst }
        cfg_clk { lappend cfg_flops $inst }
        default { error "scan flop [$inst getName] has no known clock" }
    }
}

# chains
# the core_clk flops are cut into equal runs for chains 0 to 14, and the
# cfg_clk flops form chain 15 alone, so no chain crosses a clock domain
set chains [dict create]
set core_chains [expr {$scan_chains - 1}]
set core_order [serpentine $core_flops $dbu]
set length [expr {int(ceil([llength $core_order] / double($core_chains)))}]
for {set chain 0} {$chain < $core_chains} {incr chain} {
    dict set chains $chain [lrange $core_order [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
}
dict set chains $cfg_chain [serpentine $cfg_flops $dbu]

# stitch
# SI of each flop takes the QN of the one before, so the chain inverts at
# every stage; the scan port of each end replaces the tie that drove it
set report [open $flow_dir/reports/scan_chains.txt w]
dict for {chain flops} $chains {
    if {![llength $flops]} { error "scan chain $chain has no flop" }
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach inst $flops {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
    }
    set output [$block findBTerm "scan_out\[$chain\]"]
    set tie_net [$output getNet]
    $output disconnect
    $output connect $previous
    set loads [lmap iterm [$tie_net getITerms] { expr {[$iterm isOutputSignal] ? [continue] : $iterm} }]
    if {![llength [$tie_net getBTerms]] && ![llength $loads]} {
        foreach iterm [$tie_net getITerms] { odb::dbInst_destroy [$iterm getInst] }
        odb::dbNet_destroy $tie_net
    }
    set first [lindex $flops 0]
    set last [lindex $flops end]
    puts $report [format "chain %2d %-8s %5d flops  first %s  last %s" $chain \
        [dict get $domains [$first getName]] [llength $flops] [$first getName] [$last getName]]
}
close $report

write_db $flow_dir/3_2_scan_stitch.odb
