# rows of a pin plan: port layer x_low y_low x_high y_high (um)
proc read_pin_plan {path} {
  set rows {}
  set stream [open $path]
  while {[gets $stream line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} {
      continue
    }
    if {[llength $line] != 6} {
      close $stream
      error "pin plan: $path: row with [llength $line] fields: $line"
    }
    lappend rows $line
  }
  close $stream
  return $rows
}

# Places every signal port at its row of the plan. A port without a row, a
# row without a port, or a rectangle that leaves the die, misses its edge
# or stands between tracks stops the stage before anything is placed.
# edges: pairs of port pattern and edge (north, south, east, west), first match wins
proc place_pin_plan {path edges} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set problems {}
  set planned {}

  foreach row [read_pin_plan $path] {
    lassign $row name layer_name x1 y1 x2 y2
    set box [lmap value [list $x1 $y1 $x2 $y2] { expr {round($value * $dbu)} }]
    lassign $box left bottom right top
    if {[dict exists $planned $name]} {
      lappend problems "$name has two rows"
      continue
    }
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getSigType] in {POWER GROUND}} {
      lappend problems "$name has a row but no signal port"
      continue
    }
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
      lappend problems "$name is on $layer_name, which is no routing layer"
      continue
    }

    # the edge that the port is planned on
    set edge ""
    foreach {pattern side} $edges {
      if {[string match $pattern $name]} {
        set edge $side
        break
      }
    }
    if {$left < [$die xMin] || $bottom < [$die yMin] || $right > [$die xMax] || $top > [$die yMax] ||
        $left >= $right || $bottom >= $top} {
      lappend problems "$name ($x1 $y1 $x2 $y2) lies off the die boundary"
      continue
    }
    set touches [dict create south [expr {$bottom == [$die yMin]}] north [expr {$top == [$die yMax]}] \
      west [expr {$left == [$die xMin]}] east [expr {$right == [$die xMax]}]]
    if {$edge eq "" || ![dict get $touches $edge]} {
      lappend problems "$name ($x1 $y1 $x2 $y2) lies off its planned edge [expr {$edge eq "" ? "(none)" : $edge}]"
      continue
    }

    # the pin's centre line on a track of its layer, across the edge
    set grid [$block findTrackGrid $layer]
    if {$edge in {north south}} {
      set direction VERTICAL
      set centre [expr {($left + $right) / 2.0}]
      set tracks [expr {$grid eq "NULL" ? {} : [$grid getGridX]}]
    } else {
      set direction HORIZONTAL
      set centre [expr {($bottom + $top) / 2.0}]
      set tracks [expr {$grid eq "NULL" ? {} : [$grid getGridY]}]
    }
    if {[$layer getDirection] ne $direction} {
      lappend problems "$name is on $layer_name, whose tracks do not cross the $edge edge"
      continue
    }
    if {$centre != round($centre) || [lsearch -exact -integer $tracks [expr {round($centre)}]] < 0} {
      lappend problems "$name ($x1 $y1 $x2 $y2) lies off the routing grid of $layer_name"
      continue
    }
    dict set planned $name [list $layer_name $box]
  }

  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && ![dict exists $planned [$bterm getName]]} {
      lappend problems "[$bterm getName] is a port without a row"
    }
  }
  if {[llength $problems]} {
    foreach problem $problems {
      puts "pin plan: $problem"
    }
    error "pin plan: $path: [llength $problems] problems"
  }

  # place, then read each shape back against its row
  dict for {name plan} $planned {
    lassign $plan layer_name box
    lassign $box left bottom right top
    place_pin -pin_name $name -layer $layer_name \
      -location [list [expr {($left + $right) / 2.0 / $dbu}] [expr {($bottom + $top) / 2.0 / $dbu}]] \
      -pin_size [list [expr {double($right - $left) / $dbu}] [expr {double($top - $bottom) / $dbu}]]
  }
  dict for {name plan} $planned {
    set shapes {}
    foreach bpin [[$block findBTerm $name] getBPins] {
      foreach box [$bpin getBoxes] {
        lappend shapes [list [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
      }
    }
    if {$shapes ne [list $plan]} {
      lappend problems "$name was placed at $shapes, not at its row $plan"
    }
  }
  if {[llength $problems]} {
    foreach problem $problems {
      puts "pin plan: $problem"
    }
    error "pin plan: $path: [llength $problems] pins off their rows"
  }
  puts "pin plan: [dict size $planned] ports placed from $path"
}
