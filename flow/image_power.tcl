set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $platform/lef/fakeram7_256x256.lef
read_def $::env(ROUTED_DEF)

set block [ord::get_db_block]

# macro clock gates and their buffers in one colour, the spares in another,
# the branch and macro clock nets highlighted
set gates 0
set buffers 0
set spares 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {u_(read|write|ram)_gate} $name]} {
    gui::highlight_inst $name 0
    incr gates
  } elseif {[string match clkbuf_macro_* $name]} {
    gui::highlight_inst $name 0
    incr buffers
  } elseif {[string match spare_* $name]} {
    gui::highlight_inst $name 2
    incr spares
  }
}
foreach net [$block getNets] {
  if {[string match clknet_macro_* [$net getName]]} { gui::highlight_net [$net getName] 4 }
}
if {$gates != 18 || $buffers == 0 || $spares == 0} { error "$gates macro clock gates, $buffers macro clock buffers and $spares spares in $::env(ROUTED_DEF)" }
puts "macro clock gates: $gates, macro clock buffers: $buffers, spare cells: $spares"

gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Layers/*" visible false

set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {$value / double($dbu)} }]
set width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 1100}]
file delete -force $::env(IMAGE)
save_image -width $width -area $area $::env(IMAGE)
if {![file exists $::env(IMAGE)]} { error "no image written to $::env(IMAGE)" }
