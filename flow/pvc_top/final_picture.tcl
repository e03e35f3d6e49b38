read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_lef $::env(PART_LEF)
read_def $::env(PICTURE_DEF)

# signal routing over the partitions and in the strip; supplies, fill and the
# crowded lower layers hidden
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
foreach layer {M1 M2 M3 V1 V2 V3} {
  gui::set_display_controls "Layers/$layer" visible false
}
gui::set_display_controls "Misc/Scale bar" visible true

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set area [lmap edge [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {double($edge) / $micron} }]
save_image -area $area -width 1600 $::env(PICTURE_PNG)
