read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_lef $::env(PART_LEF)
read_def $::env(PICTURE_DEF)

# partitions, strip cells and the M7 and M9 power straps; signal wires hidden
gui::set_display_controls "Nets/Signal" visible false
gui::set_display_controls "Nets/Clock" visible false
gui::set_display_controls "Instances/Physical/*" visible false
foreach layer {M1 M2 M3 M4 M5 M6 M8 V1 V2 V3 V4 V5 V6 V7 V8} {
  gui::set_display_controls "Layers/$layer" visible false
}
gui::set_display_controls "Misc/Scale bar" visible true

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set area [lmap edge [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {double($edge) / $micron} }]
save_image -area $area -width 2400 $::env(PICTURE_PNG)

# the strip's centre, where the fill, record and queue ports meet
set middle [expr {([lindex $area 0] + [lindex $area 2]) / 2}]
save_image -area [list [expr {$middle - 150}] [lindex $area 1] [expr {$middle + 150}] [lindex $area 3]] \
  -width 1500 $::env(PICTURE_ZOOM_PNG)
