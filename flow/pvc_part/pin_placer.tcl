# pins by the pin placer: each lane's read return under its half, everything else on the north edge
set half [expr {$die_width / 2}]
set lane_pins {{} {}}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![regexp {^(rd_\w+)\[(\d+)\]$} $name -> bus index]} {
    continue
  }
  set width 1
  if {[dict exists {rd_data 32 rd_slot 3 rd_page 2} $bus]} {
    set width [dict get {rd_data 32 rd_slot 3 rd_page 2} $bus]
  }
  set lane [expr {$index / $width}]
  lset lane_pins $lane [concat [lindex $lane_pins $lane] [list $name]]
}
set_io_pin_constraint -pin_names [lindex $lane_pins 0] -region bottom:0-$half
set_io_pin_constraint -pin_names [lindex $lane_pins 1] -region bottom:$half-$die_width
set_io_pin_constraint -pin_names clk -region top:[expr {$half - 5}]-[expr {$half + 5}]
set north {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND} || [string match rd_* $name] || $name eq "clk"} {
    continue
  }
  lappend north $name
}
set_io_pin_constraint -pin_names $north -region top:*
place_pins -hor_layers M4 -ver_layers $pin_layer
