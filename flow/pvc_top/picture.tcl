read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_lef $::env(PART_LEF)
read_def $::env(PICTURE_DEF)

# the strip's units in their own colours, power grid and rows hidden
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
set group 0
foreach unit {u_fill_dist u_rec_merge u_act_queue u_regs u_apb} {
  select -type Inst -name "$unit.*" -highlight $group
  incr group
}
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set area [lmap edge [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {double($edge) / $micron} }]
save_image -area $area -width 1600 $::env(PICTURE_PNG)
