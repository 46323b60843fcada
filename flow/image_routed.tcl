set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $platform/lef/fakeram7_256x256.lef
read_def $::env(ROUTED_DEF)

# signal routing on M4 to M7 over the macros, without the supply grid, the
# cells and the short wires of M1 to M3
set hidden {Nets/Power false Nets/Ground false Instances/StdCells/* false Instances/Physical/* false}
foreach layer {M1 M2 M3 V1 V2 V3 V4 V5 V6 M8 M9 V7 V8} { lappend hidden Layers/$layer false }
set options {}
foreach {option value} $hidden { lappend options -display_option [list $option $value] }
set resolution 0.3
if {[info exists ::env(IMAGE_RESOLUTION)]} { set resolution $::env(IMAGE_RESOLUTION) }
save_image -resolution $resolution {*}$options $::env(IMAGE)
