set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $platform/lef/fakeram7_256x256.lef
read_def $::env(ROUTED_DEF)

set block [ord::get_db_block]

# spare groups in one colour, the clock repair's cells in another
set spares 0
set repairs 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match spare_* $name]} {
    gui::highlight_inst $name 2
    incr spares
  } elseif {[string match clkfix_* $name]} {
    gui::highlight_inst $name 0
    incr repairs
  }
}
# a layout that took its spares with the design has no repair cells
set need_repairs [expr {![info exists ::env(IMAGE_SPARES_ONLY)]}]
if {$spares == 0 || ($need_repairs && $repairs == 0)} { error "no spare or repair cells in $::env(ROUTED_DEF)" }
puts "spare cells: $spares, repair cells: $repairs"

gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Layers/*" visible false

set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {$value / double($dbu)} }]
file delete -force $::env(IMAGE)
save_image -width 1100 -area $area $::env(IMAGE)
if {![file exists $::env(IMAGE)]} { error "no image written to $::env(IMAGE)" }
