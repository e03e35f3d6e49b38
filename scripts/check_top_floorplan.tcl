read_db $::env(CHECK_DB)

# targets of the specification
set target_copies 8
set target_channel 10.0
set partition_layer M7
set pin_margin 2.0
set south_ports {rd_*}
set north_ports {fill_* rec_* act_* rel_* clk rst_n}
set west_ports {pclk presetn apb_* scan_* test_mode}

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

proc verdict {name passed text} {
  global failures
  puts "[expr {$passed ? "PASS" : "FAIL"}] $name: $text"
  incr failures [expr {!$passed}]
}

proc matches {patterns name} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc um {value} {
  global micron
  expr {double($value) / $micron}
}

# partitions: one row, u_part0 at the west, R0, fixed
set boxes {}
set row_ok 1
set row_y ""
set previous ""
for {set index 0} {$index < $target_copies} {incr index} {
  set inst [$block findInst u_part$index]
  if {$inst eq "NULL" || ![$inst isPlaced]} {
    set row_ok 0
    continue
  }
  set box [$inst getBBox]
  lappend boxes $box
  if {$row_y eq ""} {
    set row_y [$box yMin]
  }
  if {[$box yMin] != $row_y || [$inst getOrient] ne "R0" || ![$inst isFixed]} {
    set row_ok 0
  }
  if {$previous ne "" && [$box xMin] <= [$previous xMax] - 1} {
    set row_ok 0
  }
  set previous $box
}
verdict partition_row [expr {$row_ok && [llength $boxes] == $target_copies}] \
  "[llength $boxes] copies fixed in one row, west to east in index order"

# plain channels no wider than the specification's limit
set widest 0.0
for {set index 1} {$index < [llength $boxes]} {incr index} {
  set gap [um [expr {[[lindex $boxes $index] xMin] - [[lindex $boxes $index-1] xMax]}]]
  set widest [expr {max($widest, $gap)}]
}
set plain 1
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach partition $boxes {
    if {[$box yMin] < [$partition yMax] && [$partition yMin] < [$box yMax]} {
      set plain 0
    }
  }
}
verdict channels [expr {$widest <= $target_channel && $plain}] \
  [format "widest channel %.2f um, limit %.0f um, %s" $widest $target_channel [expr {$plain ? "no rows beside the partitions" : "rows beside the partitions"}]]

# south edge: below the partitions only the port rows, holding the rd_* buffers, spare sets, taps and fill
set row_bottom [tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]]
set row_top [tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]]
set port_nets {}
set pending {}
foreach bterm [$block getBTerms] {
  if {[string match $south_ports [$bterm getName]] && [$bterm getNet] ne "NULL"} {
    lappend pending [$bterm getNet]
  }
}

# the ports' nets, and those behind buffers and inverters in either direction
while {[llength $pending]} {
  set net [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  if {[dict exists $port_nets [$net getName]]} {
    continue
  }
  dict set port_nets [$net getName] 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      continue
    }
    foreach other [$inst getITerms] {
      if {[$other getSigType] ni {POWER GROUND} && [$other getNet] ne "NULL" && ![dict exists $port_nets [[$other getNet] getName]]} {
        lappend pending [$other getNet]
      }
    }
  }
}
set strangers 0
set stranger_names {}
set port_buffers 0
set spares 0
set between 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMin] >= $row_top} {
    continue
  }
  if {[$box yMax] > $row_bottom} {
    incr between
    continue
  }
  if {[$master getType] ne "CORE" || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  if {[regexp {^spare_\d+_} [$inst getName]]} {
    incr spares
    continue
  }
  set serves_port 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [dict exists $port_nets [[$iterm getNet] getName]]} {
      set serves_port 1
    }
  }
  if {$serves_port} {
    incr port_buffers
  } else {
    incr strangers
    lappend stranger_names "[$inst getName] ([$master getName])"
  }
}
verdict south_edge [expr {$strangers == 0 && $between == 0 && $port_buffers > 0}] \
  [format "partitions %.2f um above the die's south edge, %d port buffers and %d spare cells below them, %d other cells below%s, %d cells level with them" \
  [um [expr {$row_bottom - [$die yMin]}]] $port_buffers $spares $strangers \
  [expr {$strangers ? " ([join [lrange $stranger_names 0 2] {, }])" : ""}] $between]

# pins on their edges, each read-return port over its own partition
set misplaced {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      if {[matches $south_ports $name]} {
        set partition ""
        if {[regexp {^rd_(\w+)\[(\d+)\]$} $name -> bus bit]} {
          set width [dict get {data 32 slot 3 page 2 valid 1 ready 1 ref 1 last 1} $bus]
          set partition [lindex $boxes [expr {$bit / $width / 2}]]
        }
        if {[$box yMin] != [$die yMin] || $partition eq "" || $x < [$partition xMin] || $x > [$partition xMax]} {
          lappend misplaced $name
        }
      } elseif {[matches $north_ports $name]} {
        if {[$box yMax] != [$die yMax]} {
          lappend misplaced $name
        }
      } elseif {![matches $west_ports $name] || [$box xMin] != [$die xMin]} {
        lappend misplaced $name
      }
    }
  }
}
set misplaced [lsort -unique $misplaced]
verdict pins [expr {[llength $misplaced] == 0}] "[llength $misplaced] ports off their edge or partition [lrange $misplaced 0 4]"

# every signal pin exactly at its row of the pin plan
source flow/common/pin_plan.tcl
set pin_plan [expr {[info exists ::env(PIN_PLAN)] ? $::env(PIN_PLAN) : "flow/pvc_top/pin_plan.txt"}]
set plan {}
foreach row [read_pin_plan $pin_plan] {
  lassign $row name layer x1 y1 x2 y2
  dict set plan $name [list $layer {*}[lmap value [list $x1 $y1 $x2 $y2] { expr {round($value * $micron)} }]]
}
set differ {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {![dict exists $plan $name] || $shapes ne [list [dict get $plan $name]]} {
    lappend differ $name
  }
  dict unset plan $name
}
verdict pin_plan [expr {[llength $differ] == 0 && [dict size $plan] == 0}] \
  "[llength $differ] pins off their rows [lrange $differ 0 4], [dict size $plan] rows without a pin [lrange [dict keys $plan] 0 4]"

# signal wires over a partition only on M7, apart from the drops to its pins
set partition_level [[[ord::get_db_tech] findLayer $partition_layer] getRoutingLevel]
set margin [expr {round($pin_margin * $micron)}]
set low_nets {}
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [set wire [$net getWire]] eq "NULL"} {
    continue
  }
  incr routed
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op != $odb::dbWireDecoder_POINT && $op != $odb::dbWireDecoder_POINT_EXT} {
      continue
    }
    set level [[$decoder getLayer] getRoutingLevel]
    if {$level >= $partition_level} {
      continue
    }
    lassign [$decoder getPoint] x y
    foreach box $boxes {
      if {$x > [$box xMin] + $margin && $x < [$box xMax] - $margin && $y > [$box yMin] + $margin && $y < [$box yMax] - $margin} {
        lappend low_nets [$net getName]
        break
      }
    }
  }
}
set low_nets [lsort -unique $low_nets]
verdict layers_over_partitions [expr {$routed > 0 && [llength $low_nets] == 0}] \
  "$routed routed signal nets, [llength $low_nets] with wires below $partition_layer over a partition [lrange $low_nets 0 4]"

# utilization of the strip and port rows, for the record
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![regexp {^(FILLER|DECAP)} [$master getName]]} {
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
}
puts [format "INFO utilization: %.1f%% of the top's rows (%.0f of %.0f um2)" [expr {100 * $cell_area / $row_area}] $cell_area $row_area]

puts "$failures checks failed"
if {$failures} {
  exit 1
}
