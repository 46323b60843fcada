set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $platform/lef/fakeram7_256x256.lef
read_def $::env(ROUTED_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# new cells and the area around them
set new 0
set box {}
foreach inst [$block getInsts] {
  if {![string match eco_* [$inst getName]]} continue
  gui::highlight_inst [$inst getName] 3
  set bbox [$inst getBBox]
  if {![llength $box]} {
    set box [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
  } else {
    lassign $box x0 y0 x1 y1
    set box [list [expr {min($x0, [$bbox xMin])}] [expr {min($y0, [$bbox yMin])}] \
      [expr {max($x1, [$bbox xMax])}] [expr {max($y1, [$bbox yMax])}]]
  }
  incr new
}
if {$new == 0} { error "no new cells in $::env(ROUTED_DEF)" }
puts "new cells: $new"

gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Layers/*" visible false

# the die's lower edge stays in view, since the register port's pins are there
set die [$block getDieArea]
set margin [expr {8 * $dbu}]
lassign $box x0 y0 x1 y1
set area [list [expr {max([$die xMin], $x0 - $margin) / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
  [expr {min([$die xMax], $x1 + $margin) / double($dbu)}] [expr {min([$die yMax], $y1 + $margin) / double($dbu)}]]
file delete -force $::env(IMAGE)
save_image -width 1100 -area $area $::env(IMAGE)
if {![file exists $::env(IMAGE)]} { error "no image written to $::env(IMAGE)" }
