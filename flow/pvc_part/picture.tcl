read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# cells and the upper signal layers, supplies, fill and the crowded lower layers hidden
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
save_image -area $area -width 700 $::env(PICTURE_PNG)

# close view of the west row end of bank 1's channel, with its strap pair
if {[info exists ::env(PICTURE_ZOOM_PNG)]} {
  set middle [expr {([$die xMin] + [$die xMax]) / 2}]
  set row_end [$die xMin]
  set row_low [$die yMax]
  set row_high [$die yMin]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] > [[$block getCoreArea] xMin] && [$box xMin] < $middle} {
      set row_end [expr {max($row_end, [$box xMin])}]
    }
  }
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] == $row_end} {
      set row_low [expr {min($row_low, [$box yMin])}]
      set row_high [expr {max($row_high, [$box yMax])}]
    }
  }
  set x [expr {double($row_end) / $micron}]
  set y [expr {double($row_low + $row_high) / 2 / $micron}]
  gui::set_display_controls "Nets/Power" visible true
  gui::set_display_controls "Nets/Ground" visible true
  gui::set_display_controls "Nets/Signal" visible false
  gui::set_display_controls "Nets/Clock" visible false
  foreach layer {M1 M2 V1 V2 V3} {
    gui::set_display_controls "Layers/$layer" visible true
  }
  save_image -area [list [expr {$x - 6}] [expr {$y - 6}] [expr {$x + 10}] [expr {$y + 6}]] -width 1200 $::env(PICTURE_ZOOM_PNG)
}

# close view of the spare set nearest the centre, with its neighbours
if {[info exists ::env(PICTURE_SPARE_PNG)]} {
  set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
  set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]
  set boxes [dict create]
  foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+)_} [$inst getName] -> set]} {
      continue
    }
    set box [$inst getBBox]
    if {[dict exists $boxes $set]} {
      lassign [dict get $boxes $set] x_low y_low x_high y_high
      dict set boxes $set [list [expr {min($x_low, [$box xMin])}] [expr {min($y_low, [$box yMin])}] \
        [expr {max($x_high, [$box xMax])}] [expr {max($y_high, [$box yMax])}]]
    } else {
      dict set boxes $set [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set nearest ""
  dict for {set box} $boxes {
    lassign $box x_low y_low x_high y_high
    set distance [expr {abs(($x_low + $x_high) / 2 - $centre_x) + abs(($y_low + $y_high) / 2 - $centre_y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $set
      set nearest_distance $distance
    }
  }
  lassign [lmap edge [dict get $boxes $nearest] { expr {double($edge) / $micron} }] x_low y_low x_high y_high
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Nets/Signal" visible false
  gui::set_display_controls "Nets/Clock" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  select -type Inst -name "spare_${nearest}_*" -highlight 0
  puts "picture: spare set $nearest at ($x_low, $y_low) to ($x_high, $y_high) um"
  save_image -area [list [expr {$x_low - 4}] [expr {$y_low - 3}] [expr {$x_high + 4}] [expr {$y_high + 3}]] -width 600 $::env(PICTURE_SPARE_PNG)
}
