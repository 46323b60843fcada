source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] .. flow corners.tcl]
source [file join [file dirname [info script]] .. flow report.tcl]

# slow corner, one session
define_corners slow
read_corner_libraries SS slow
read_db $::env(PATH_GROUPS_DB)
read_spef -corner slow $::env(PATH_GROUPS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(PATH_GROUPS_SDC)
set_propagated_clock [all_clocks]

set group_count $::env(PATH_GROUPS_COUNT)
set period [get_property [get_clocks core_clk] period]

# rising clock arrival at the clock pin behind a register's output, late as
# the launch takes it
proc launch_clock {pin} {
    if {[get_property $pin is_port]} { return "" }
    foreach edge [get_timing_edges -to $pin] {
        set from [get_property $edge from_pin]
        if {[get_property $from is_clock]} { return [format %.1f [get_property $from arrival_max_rise]] }
    }
    return ""
}

# early rising arrival at the capturing clock pin
proc capture_clock {path} {
    set pin [get_property $path endpoint_clock_pin]
    if {$pin eq "" || $pin eq "NULL"} { return "-" }
    format %.1f [get_property $pin arrival_min_rise]
}

# the register bus of a pin: its word, with the indices of generated rows
# and entries inside a unit dropped, so that a table's rows make one bus
proc bus_of {name} {
    set word [word_of $name]
    if {![regexp {^([^.]+)(\..*)?$} $word -> unit rest]} { return $word }
    regsub -all {\[[0-9]+\]} $rest {[*]} rest
    return $unit$rest
}

proc vt_of {master} {
    if {[regexp {_75t_(L|SL|R)$} $master -> vt]} { return $vt }
    return ""
}

# the cells between the startpoint and the endpoint, each once
proc logic_cells {path} {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set skip {}
    foreach pin [list $start $end] {
        if {![get_property $pin is_port]} { lappend skip [get_full_name [get_property $pin instance]] }
    }
    set cells {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port]} continue
        set name [get_full_name [get_property $pin instance]]
        if {$name in $skip || $name in $cells} continue
        lappend cells $name
    }
    return $cells
}

# one path split into the launch clock, the startpoint's own delay, cell
# and wire delay behind it, and the capture side
proc path_fields {path} {
    set points [get_property $path points]
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set first [lindex $points 0]
    set launch [launch_clock $start]
    set start_time [expr {$launch eq "" ? 0.0 : $launch}]
    set start_delay [expr {[get_property $first arrival] - $start_time}]
    set cell_delay 0.0
    set wire_delay 0.0
    set previous [get_property $first arrival]
    foreach point [lrange $points 1 end] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
            set cell_delay [expr {$cell_delay + $arrival - $previous}]
        } else {
            set wire_delay [expr {$wire_delay + $arrival - $previous}]
        }
        set previous $arrival
    }
    set cells [logic_cells $path]
    set counts [dict create L 0 SL 0 R 0]
    set buffers 0
    foreach name $cells {
        set master [get_property [get_cells $name] ref_name]
        set vt [vt_of $master]
        if {$vt ne ""} { dict incr counts $vt }
        if {[regexp {^(BUF|INV|HB)} $master]} { incr buffers }
    }
    set clock [get_property $path endpoint_clock]
    list [format %.1f [get_property $path slack]] [get_full_name $start] [get_full_name $end] \
        [expr {$clock eq "" ? "-" : [get_name $clock]}] [expr {$launch eq "" ? "-" : $launch}] \
        [format %.1f $start_delay] [format %.1f $cell_delay] [format %.1f $wire_delay] \
        [llength $cells] $buffers [dict get $counts L] [dict get $counts SL] [dict get $counts R] \
        [capture_clock $path] \
        [format %.1f [get_property [lindex $points end] required]]
}

# the same path again, through the output pins of its cells in order, so
# that a what-if is judged on this path and not on the endpoint's next one
proc path_options {path} {
    set start [get_property $path startpoint]
    set from [expr {[get_property $start is_port] ? $start : [get_property $start instance]}]
    set options [list -from $from]
    foreach point [lrange [get_property $path points] 1 end-1] {
        set pin [get_property $point pin]
        if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
            lappend options -through $pin
        }
    }
    lappend options -to [get_property $path endpoint]
}

proc path_slack {options} {
    set path [lindex [find_timing_paths -path_delay max {*}$options -group_path_count 1] 0]
    if {$path eq ""} { error "the path of a what-if is no longer timed: $options" }
    get_property $path slack
}

# masters of the same function one drive up, in the same Vt, that the flow
# may use
proc upsized {master} {
    if {![regexp {^(.*)x([0-9p]+)(f?)_ASAP7_75t_(L|SL|R)$} $master -> base drive suffix vt]} { return "" }
    set current [string map {p .} $drive]
    set best ""
    set best_drive 0
    foreach cell [get_lib_cells */${base}x*_ASAP7_75t_$vt] {
        set name [get_name $cell]
        if {![regexp "^${base}x(\[0-9p\]+)f?_ASAP7_75t_$vt\$" $name -> other]} continue
        set skip 0
        foreach pattern $::dont_use { if {[string match $pattern $name]} { set skip 1 } }
        if {$skip} continue
        set other [string map {p .} $other]
        if {[string index $other 0] eq "."} { set other 0$other }
        if {$other > $current && ($best eq "" || $other < $best_drive)} {
            set best $cell
            set best_drive $other
        }
    }
    return $best
}

proc slvt_of {master} {
    if {![regsub {_75t_(L|R)$} $master {_75t_SL} swapped]} { return "" }
    lindex [get_lib_cells -quiet */$swapped] 0
}

# cells that the flow holds, such as the port buffers, keep their master
proc held {cell} {
    [[ord::get_db_block] findInst [get_full_name $cell]] isDoNotTouch
}

proc swap_cell {cell master} {
    set old [lindex [get_lib_cells */[get_property $cell ref_name]] 0]
    replace_cell $cell $master
    return [list $cell $old]
}

proc restore_cells {changes} {
    for {set i [expr {[llength $changes] - 2}]} {$i >= 0} {incr i -2} {
        replace_cell [lindex $changes $i] [lindex $changes [expr {$i + 1}]]
    }
}

# every cell of the path in SLVT
proc to_slvt {cells} {
    set changes {}
    foreach cell $cells {
        if {[held $cell]} continue
        set target [slvt_of [get_property $cell ref_name]]
        if {$target ne ""} { lappend changes {*}[swap_cell $cell $target] }
    }
    return $changes
}

# each cell of the path one drive up, kept only where the path gains, since
# a larger input slows the stage ahead
proc upsize_greedy {cells options} {
    set changes {}
    set slack [path_slack $options]
    foreach cell $cells {
        if {[held $cell]} continue
        set target [upsized [get_property $cell ref_name]]
        if {$target eq ""} continue
        set change [swap_cell $cell $target]
        set trial [path_slack $options]
        if {$trial > $slack + 0.05} {
            set slack $trial
            lappend changes {*}$change
        } else {
            restore_cells $change
        }
    }
    return $changes
}

# the worst path's own slack with its cells in SLVT, sized up, and both;
# the design is left as it was
proc what_ifs {path} {
    set options [path_options $path]
    set cells [lmap name [logic_cells $path] { get_cells $name }]
    set results {}
    foreach steps {slvt size {slvt size}} {
        set changes {}
        if {"slvt" in $steps} { lappend changes {*}[to_slvt $cells] }
        if {"size" in $steps} { lappend changes {*}[upsize_greedy $cells $options] }
        lappend results [format %.1f [path_slack $options]]
        restore_cells $changes
    }
    return $results
}

# worst setup slack of the paths that a register launches and of those it
# captures, the room that moving its clock can take
proc clock_room {pin direction} {
    if {$pin eq "" || [get_property $pin is_port]} { return "-" }
    set inst [get_property $pin instance]
    set path [lindex [find_timing_paths -path_delay max -$direction $inst -group_path_count 1] 0]
    if {$path eq ""} { return "-" }
    format %.1f [get_property $path slack]
}

# wire and total load on the nets that the path drives, as report_net
# gives them at the slow corner
proc path_loads {path} {
    set wire 0.0
    set total 0.0
    foreach point [lrange [get_property $path points] 0 end-1] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output" && ![get_property $pin is_port]} continue
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} continue
        with_output_to_variable text { report_net -digits 3 [get_full_name $net] }
        if {![regexp {Wire capacitance: ([0-9.]+)} $text -> net_wire]
            || ![regexp {Total capacitance: (?:[0-9.]+-)?([0-9.]+)} $text -> net_total]} {
            error "no load of [get_full_name $net] in report_net"
        }
        set wire [expr {$wire + $net_wire}]
        set total [expr {$total + $net_total}]
    }
    list [format %.2f $wire] [format %.2f $total]
}

set out [open $::env(PATH_GROUPS_REPORT) w]
puts $out "# scripts/path_groups.tcl, setup at SS: $::env(PATH_GROUPS_DB), $::env(PATH_GROUPS_SPEF), $::env(PATH_GROUPS_SDC)"
puts $out [join [list period [format %.1f $period]] \t]

# every timed endpoint's worst path
set paths [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1000000 -endpoint_path_count 1]
if {[llength $paths] == 0} {
    puts "ERROR no setup path in the design"
    exit 1
}
set groups [dict create]
foreach path $paths {
    set fields [path_fields $path]
    puts $out [join [concat end $fields] \t]
    set key [list [bus_of [lindex $fields 1]] [bus_of [lindex $fields 2]]]
    if {[dict exists $groups $key]} {
        dict set groups $key ends [expr {[dict get $groups $key ends] + 1}]
    } else {
        dict set groups $key [dict create ends 1 path $path fields $fields]
    }
}

# every group by launching and capturing bus, worst first; the worst ones
# also get what SLVT, one drive up and both would give their worst path, and
# the room at its registers
set rows {}
dict for {key group} $groups { lappend rows [list [lindex [dict get $group fields] 0] $key] }
set rank 0
foreach row [lsort -real -index 0 $rows] {
    set group [dict get $groups [lindex $row 1]]
    set path [dict get $group path]
    set changes {- - - - -}
    if {[incr rank] <= $group_count} {
        set changes [concat [what_ifs $path] \
            [clock_room [get_property $path endpoint] from] [clock_room [get_property $path startpoint] to]]
    }
    puts $out [join [concat group [lindex $row 1] [dict get $group ends] [path_loads $path] $changes \
        [dict get $group fields]] \t]
}

# crossings between units, macros and ports, each by its worst path
set objects {}
foreach object [concat [all_registers -cells] [get_cells -filter "ref_name =~ fake*"] [all_inputs] [all_outputs]] {
    lappend objects [get_full_name $object] $object
}

proc matching {pattern} {
    set found {}
    foreach {name object} $::objects {
        if {[regexp -- $pattern $name]} { lappend found $object }
    }
    if {[llength $found] == 0} { error "no register, macro or port matches $pattern" }
    return $found
}

set crossings [open $::env(PATH_GROUPS_CROSSINGS)]
while {[gets $crossings line] >= 0} {
    if {[regexp {^\s*(#|$)} $line]} continue
    set fields [split $line \t]
    if {[llength $fields] != 3} { error "crossing line not of three fields: $line" }
    lassign $fields name from to
    set options {}
    if {$from ne "-"} { lappend options -from [matching $from] }
    if {$to ne "-"} { lappend options -to [matching $to] }
    set path [lindex [find_timing_paths -path_delay max {*}$options -sort_by_slack -group_path_count 1] 0]
    if {$path eq ""} { error "no timed path for the crossing $name" }
    puts $out [join [concat crossing [list $name] [path_loads $path] [path_fields $path]] \t]
}
close $crossings
close $out

report_checks -path_delay max -format full_clock_expanded -fields {fanout cap slew} -digits 1
