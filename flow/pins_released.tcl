source [file join [file dirname [info script]] common.tcl]
read_stage 2_2_macros

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# released pins
# a later layout of the same block keeps every signal pin of the released
# abstract, on its layer and with its shape, so the top sees the same block
set lef [open $::env(PINS_LEF)]
set name ""
set layer ""
set shapes [dict create]
while {[gets $lef line] >= 0} {
    set words [string map {";" ""} [string trim $line]]
    switch -- [lindex $words 0] {
        PIN { set name [lindex $words 1] }
        USE { if {[lindex $words 1] ne "SIGNAL"} { set name "" } }
        LAYER { set layer [lindex $words 1] }
        RECT {
            if {$name ne ""} { dict lappend shapes $name [list $layer {*}[lrange $words 1 4]] }
        }
        END { if {[lindex $words 1] eq $name} { set name "" } }
    }
}
close $lef

foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set port [$bterm getName]
    if {![dict exists $shapes $port]} { error "port $port has no pin in $::env(PINS_LEF)" }
    set bpin [odb::dbBPin_create $bterm]
    foreach shape [dict get $shapes $port] {
        lassign $shape layer x0 y0 x1 y1
        set box [lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * $dbu)} }]
        odb::dbBox_create $bpin [$tech findLayer $layer] {*}$box
    }
    $bpin setPlacementStatus "FIRM"
    dict unset shapes $port
}
if {[dict size $shapes]} { error "pins without a port: [dict keys $shapes]" }

write_db $flow_dir/2_3_pins.odb
