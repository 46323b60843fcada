source [file join [file dirname [info script]] common.tcl]
read_stage 2_1_floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

set banks [find_macros $bank_master]
set buffers [find_macros $buffer_master]
if {[llength $banks] != 8 || [llength $buffers] != 2} {
    error "expected 8 $bank_master and 2 $buffer_master, found [llength $banks] and [llength $buffers]"
}
set bank_master_db [[lindex $banks 0] getMaster]
set buffer_master_db [[lindex $buffers 0] getMaster]
set bank_width [expr {[$bank_master_db getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master_db getHeight] / double($dbu)}]
set buffer_width [expr {[$buffer_master_db getWidth] / double($dbu)}]
set buffer_height [expr {[$buffer_master_db getHeight] / double($dbu)}]

proc up_to_grid {value step} { expr {ceil($value / $step - 1e-9) * $step} }
proc to_grid {value step} { expr {round($value / $step) * $step} }

# columns
# buffer 0, the two bank pairs and buffer 1 form one block across the die,
# halo against halo, with an 18 um gap between the pairs that holds tapped
# rows for the crossbar; the input stage and the traceback get what is left
# at either side
set pair_width [expr {2 * $bank_width + 2 * $macro_halo}]
set pair_gap [expr {14 + 2 * $macro_halo}]
set block_width [expr {2 * $buffer_width + 2 * $pair_width + 4 * $macro_halo + $pair_gap}]
set column [expr {($core_x1 - $core_x0 - $block_width) / 2}]
if {$column - $macro_halo < 14} {
    error "input and traceback columns of [format %.1f $column] um leave rows under 14 um"
}

# the banks that face their pins west sit off the grid by the amount that
# puts their pins between the same M3 and M5 tracks as the mirrored banks'
# pins. On the grid a track runs through each pin, and the via that the
# router drops there comes too close to the bank's own M4 supply rail.
set pin_box [lindex [[lindex [[$bank_master_db findMTerm rclk] getMPins] 0] getGeometry] 0]
set pin_width [expr {[$pin_box dx] / double($dbu)}]
set pin_offset [expr {fmod($bank_width - $pin_width, $macro_grid_x)}]

set buffer_0_x [to_grid [expr {$core_x0 + $column}] $macro_grid_x]
set pair_0_x [up_to_grid [expr {$buffer_0_x + $buffer_width + 2 * $macro_halo}] $macro_grid_x]
set pair_0_pins_x [expr {[up_to_grid [expr {$pair_0_x + $bank_width + 2 * $macro_halo}] $macro_grid_x] + $pin_offset}]
set pair_1_x [up_to_grid [expr {$pair_0_pins_x + $bank_width + $pair_gap}] $macro_grid_x]
set pair_1_pins_x [expr {[up_to_grid [expr {$pair_1_x + $bank_width + 2 * $macro_halo}] $macro_grid_x] + $pin_offset}]
set buffer_1_x [up_to_grid [expr {$pair_1_pins_x + $bank_width + 2 * $macro_halo}] $macro_grid_x]
set east_column [expr {$core_x1 - $buffer_1_x - $buffer_width}]
if {$east_column - $macro_halo < 14} {
    error "traceback column of [format %.1f $east_column] um leaves rows under 14 um"
}

# rows
# the two bank rows split the height left by them into three equal bands:
# lane 0 above, the crossbar between and lane 1 below
set band [expr {($core_y1 - $core_y0 - 2 * ($bank_height + 2 * $macro_halo)) / 3}]
set south_row_y [to_grid [expr {$core_y0 + $band + $macro_halo}] $macro_grid_y]
set north_row_y [up_to_grid [expr {$south_row_y + $bank_height + 2 * $macro_halo + $band}] $macro_grid_y]
set buffer_y [to_grid [expr {($core_y0 + $core_y1 - $buffer_height) / 2}] $macro_grid_y]

# mode-record buffers
# buffer 0 faces its pins west to the input stage, buffer 1 east to the traceback
place_macro -macro_name [[lindex $buffers 0] getName] -location [list $buffer_0_x $buffer_y] -orientation R0 -exact
place_macro -macro_name [[lindex $buffers 1] getName] -location [list $buffer_1_x $buffer_y] -orientation MY -exact

# cost banks
# each pair faces its pin edges across a shared channel: [B0>|<B1] [B2>|<B3]
# in the north row and banks 4 to 7 alike in the south row
set columns [list $pair_0_x $pair_0_pins_x $pair_1_x $pair_1_pins_x]
foreach bank $banks index {0 1 2 3 4 5 6 7} {
    set x [lindex $columns [expr {$index % 4}]]
    set y [expr {$index < 4 ? $north_row_y : $south_row_y}]
    set orientation [expr {$index % 2 ? "R0" : "MY"}]
    place_macro -macro_name [$bank getName] -location [list $x $y] -orientation $orientation -exact
}

foreach inst [concat $buffers $banks] {
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "%-40s %-6s %8.3f %8.3f" [$inst getName] [$inst getOrient] \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}

write_db $flow_dir/2_2_macros.odb
