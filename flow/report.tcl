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

proc report_placed_timing {file count} {
    set out [open $file w]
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
    close $out
    report_checks -path_delay max -path_group core_clk -group_path_count 5 -fields {fanout capacitance slew} -digits 1 >> $file
}
