# cells a path passes after its startpoint, and how many of them are buffers
proc path_cells {path_end} {
    set cells {}
    foreach point [lrange [get_property $path_end points] 1 end] {
        set inst [[get_property $point pin] instance]
        if {$inst eq "NULL" || ![$inst is_leaf]} continue
        set name [get_full_name $inst]
        if {[lsearch -exact $cells $name] < 0} { lappend cells $name }
    }
    set buffers 0
    foreach name [lrange $cells 0 end-1] {
        if {[regexp {^(BUF|INV|HB)} [get_property [get_cells $name] ref_name]]} { incr buffers }
    }
    list [expr {[llength $cells] - 1}] $buffers
}

# the register word of a pin, without bit, cell tag and pin
proc word_of {name} {
    regsub {/[^/]*$} $name {} name
    regsub {\$_[A-Z0-9_]+_$} $name {} name
    regsub -all {\[[0-9]+\]$} $name {} name
    return $name
}

proc report_placed_timing {file count} {
    set out [open $file w]

    # cells, threshold mix and the share of the area left by macros and halos
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set counts [dict create L 0 SL 0 R 0]
    set cells 0
    set cell_area 0.0
    set halo_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
        if {[$master isBlock]} {
            set halo [expr {2 * $::macro_halo}]
            set halo_area [expr {$halo_area + ([$master getWidth] / double($dbu) + $halo) * ([$master getHeight] / double($dbu) + $halo)}]
            continue
        }
        if {[$master getType] ne "CORE"} continue
        incr cells
        set cell_area [expr {$cell_area + $area}]
        if {[regexp {_75t_(L|SL|R)$} [$master getName] -> vt]} { dict incr counts $vt }
    }
    set core [$block getCoreArea]
    set free [expr {[$core dx] * [$core dy] / double($dbu) / $dbu - $halo_area}]
    puts $out [format "cells %d, LVT %d, SLVT %d (%.1f %%), RVT %d" $cells [dict get $counts L] \
        [dict get $counts SL] [expr {100.0 * [dict get $counts SL] / $cells}] [dict get $counts R]]
    puts $out [format "cell area %.1f um2, %.1f %% of the area left by macros and halos" $cell_area [expr {100 * $cell_area / $free}]]
    puts $out [format "wns %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
    puts $out [format "tns %.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
    puts $out [format "failing endpoints %d" [llength [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100000]]]
    puts $out ""
    puts $out [format "%9s %6s %8s  %-50s %s" slack cells buffers startpoint endpoint]
    foreach path_end [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
        lassign [path_cells $path_end] cells buffers
        puts $out [format "%9.1f %6d %8d  %-50s %s" [get_property $path_end slack] $cells $buffers \
            [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
    }

    # register groups within 50 ps of failing, by launching and capturing word
    puts $out ""
    puts $out [format "%9s %6s %6s  %-44s %s" worst ends cells "from word" "to word"]
    set groups [dict create]
    foreach path_end [find_timing_paths -path_delay max -slack_max 50 -group_path_count 20000 -endpoint_path_count 1] {
        set from [word_of [get_full_name [get_property $path_end startpoint]]]
        set to [word_of [get_full_name [get_property $path_end endpoint]]]
        set slack [get_property $path_end slack]
        set cells [lindex [path_cells $path_end] 0]
        if {[dict exists $groups "$from $to"]} {
            lassign [dict get $groups "$from $to"] worst count deepest
            dict set groups "$from $to" [list [expr {min($worst, $slack)}] [incr count] [expr {max($deepest, $cells)}]]
        } else {
            dict set groups "$from $to" [list $slack 1 $cells]
        }
    }
    set rows {}
    dict for {key value} $groups { lappend rows [concat $value $key] }
    foreach row [lsort -real -index 0 $rows] {
        lassign $row worst count deepest from to
        puts $out [format "%9.1f %6d %6d  %-44s %s" $worst $count $deepest $from $to]
    }
    close $out
    report_checks -path_delay max -path_group core_clk -group_path_count 5 -fields {fanout capacitance slew} -digits 1 >> $file
}
