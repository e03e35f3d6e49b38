read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# the spares that a change took, the cells whose pins it moved, and its nets
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set pattern $::env(PICTURE_NETS)
set cells {}
foreach net [$block getNets] {
  if {![string match $pattern [$net getName]]} {
    continue
  }
  foreach iterm [$net getITerms] {
    lappend cells [$iterm getInst]
  }
}
if {![llength $cells]} {
  error "picture: no net matches $pattern"
}
set x_low Inf
set y_low Inf
set x_high -Inf
set y_high -Inf
foreach inst $cells {
  set box [$inst getBBox]
  set x_low [expr {min($x_low, [$box xMin])}]
  set y_low [expr {min($y_low, [$box yMin])}]
  set x_high [expr {max($x_high, [$box xMax])}]
  set y_high [expr {max($y_high, [$box yMax])}]
}
lassign [lmap edge [list $x_low $y_low $x_high $y_high] { expr {double($edge) / $micron} }] x_low y_low x_high y_high

gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Nets/Signal" visible false
gui::set_display_controls "Nets/Clock" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Instances/StdCells/*" visible false
foreach layer {M1 M2 M3 V1 V2 V3} {
  gui::set_display_controls "Layers/$layer" visible false
}
foreach inst $cells {
  select -type Inst -name [$inst getName] -highlight 0
}
select -type Net -name $pattern -highlight 1
puts [format "picture: %d cells from (%.1f, %.1f) to (%.1f, %.1f) um" [llength [lsort -unique $cells]] $x_low $y_low $x_high $y_high]
save_image -area [list [expr {$x_low - 5}] [expr {$y_low - 5}] [expr {$x_high + 5}] [expr {$y_high + 5}]] -width 600 $::env(PICTURE_PNG)
