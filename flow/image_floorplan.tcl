set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $platform/lef/fakeram7_256x256.lef
read_def $::env(ROUTED_DEF)

set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]

# pin marks
# a pin is a few nm wide and vanishes at this scale, so each signal pin gets
# a 2 x 0.6 um box on M9, which carries no signal routing, in this session only
set mark_layer [[ord::get_db_tech] findLayer M9]
set depth [expr {2 * $dbu}]
set half [expr {3 * $dbu / 10}]
set marks 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set gaps [list [expr {$x - [$die xMin]}] west [expr {[$die xMax] - $x}] east \
    [expr {$y - [$die yMin]}] south [expr {[$die yMax] - $y}] north]
  switch [lindex [lsort -integer -stride 2 -index 0 $gaps] 1] {
    west { set mark [list [$die xMin] [expr {$y - $half}] [expr {[$die xMin] + $depth}] [expr {$y + $half}]] }
    east { set mark [list [expr {[$die xMax] - $depth}] [expr {$y - $half}] [$die xMax] [expr {$y + $half}]] }
    south { set mark [list [expr {$x - $half}] [$die yMin] [expr {$x + $half}] [expr {[$die yMin] + $depth}]] }
    north { set mark [list [expr {$x - $half}] [expr {[$die yMax] - $depth}] [expr {$x + $half}] [$die yMax]] }
  }
  odb::dbBox_create [lindex [$bterm getBPins] 0] $mark_layer {*}$mark
  incr marks
}
if {$marks == 0} { error "no signal pins in $::env(ROUTED_DEF)" }
puts "pin marks: $marks"

# cells, M7 routing and the pin marks
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/M7" visible true
gui::set_display_controls "Layers/M7" color "#2a2a46"
gui::set_display_controls "Layers/M9" visible true
gui::set_display_controls "Layers/M9" color "#ff4040"

# macros
proc label_macro {name group text size} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst == "NULL"} { error "no macro $name" }
  gui::highlight_inst $name $group
  set bbox [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set x [expr {([$bbox xMin] + [$bbox xMax]) / 2.0 / $dbu}]
  set y [expr {([$bbox yMin] + [$bbox yMax]) / 2.0 / $dbu}]
  add_label -position [list $x $y] -size $size -color white $text
}
for {set bank 0} {$bank < 8} {incr bank} {
  label_macro "g_bank\\\[$bank\\\].u_bank.u_regfile" 0 "bank $bank" 12
}
for {set buffer 0} {$buffer < 2} {incr buffer} {
  label_macro "g_mode\\\[$buffer\\\].u_mode_buffer.u_ram" 1 "buffer $buffer" 22
}

set area [list [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
  [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
file delete -force $::env(IMAGE)
save_image -width 1100 -area $area $::env(IMAGE)
if {![file exists $::env(IMAGE)]} { error "no image written to $::env(IMAGE)" }
