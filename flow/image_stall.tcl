set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $platform/lef/fakeram7_256x256.lef
read_def $::env(ROUTED_DEF)
source $::env(STALL_CHANGE_NETS)

set block [ord::get_db_block]

# the change's nets in one colour, the spares that it uses in another
set nets 0
dict for {name record} $change_nets {
  if {[$block findNet $name] eq "NULL"} { error "no net $name in $::env(ROUTED_DEF)" }
  gui::highlight_net $name 0
  incr nets
}
set used 0
dict for {name record} $change_nets {
  foreach pin [dict get $record gained] {
    set cell [lindex $pin 0]
    if {[string match spare_* $cell]} {
      gui::highlight_inst $cell 2
      incr used
    }
  }
}
if {$nets == 0 || $used == 0} { error "no changed net or used spare in $::env(ROUTED_DEF)" }
puts "changed nets: $nets, spare pins: $used"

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
