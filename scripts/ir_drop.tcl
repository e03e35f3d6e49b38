set level $::env(IR_LEVEL)
set layout $::env(IR_LAYOUT)
array set volts {VDD 0.63 VSS 0.0}
set stem [file rootname $::env(IR_RESULT)]

if {![file exists $layout]} {
  puts "FAIL $level: missing layout $layout"
  exit 1
}
if {[file extension $layout] eq ".def"} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
  read_def $layout
} else {
  read_db $layout
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Sheet and cut resistances come from the kit's wire values at each layer's
# minimum width. The kit stops at M7 and V8, so M8 and M9 take M7's value and
# V9 takes V8's.
set rc_file [open $::env(PLATFORM_DIR)/setRC.tcl]
set rc [read $rc_file]
close $rc_file
foreach {-> kind name value} [regexp -all -inline {set_layer_rc -(layer|via) (\w+) -resistance (\S+)} $rc] {
  set layer [$tech findLayer $name]
  if {$kind eq "layer"} {
    set ohms($name) [expr {$value * 1e3 * [$layer getWidth] / double($dbu)}]
  } else {
    set ohms($name) [expr {$value * 1e3}]
  }
}
foreach {name like} {M8 M7 M9 M7 V9 V8} {
  set ohms($name) $ohms($like)
}
foreach name [lsort [array names ohms]] {
  [$tech findLayer $name] setResistance $ohms($name)
}

foreach net {VDD VSS} {
  set_pdnsim_net_voltage -net $net -voltage $volts($net)
}

# The top is fed at sign-off's bump points, each a square of its strap's
# width. A partition is fed over its supply pins on their highest layer, as a
# square of the pin's width every half micron along each.
proc boxes_of {net layer_name} {
  set boxes {}
  foreach wire [[$::block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $layer_name} {
        lappend boxes [lmap edge [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$edge / double($::dbu)} }]
      }
    }
  }
  return $boxes
}

foreach net {VDD VSS} {
  set sources($net) $stem.$net.vsrc
  set file [open $sources($net) w]
  set count 0
  if {$level eq "top"} {
    set points [open $::env(IR_SOURCES)]
    while {[gets $points line] >= 0} {
      lassign $line point_net layer x y
      if {$point_net ne $net} {
        continue
      }
      if {![info exists straps($net,$layer)]} {
        set straps($net,$layer) [boxes_of $net $layer]
      }
      set size 0
      foreach box $straps($net,$layer) {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
          set size [expr {min($x1 - $x0, $y1 - $y0)}]
          break
        }
      }
      if {!$size} {
        puts "FAIL $level: feed point $x $y lies on no $net wire of $layer"
        exit 1
      }
      puts $file [format "%.3f, %.3f, %.3f, %s" $x $y $size $volts($net)]
      incr count
    }
    close $points
  } else {
    set boxes {}
    set top_layer 0
    foreach port [[$block findNet $net] getBTerms] {
      foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
          set number [[$box getTechLayer] getRoutingLevel]
          if {$number > $top_layer} {
            set top_layer $number
            set boxes {}
          }
          if {$number == $top_layer} {
            lappend boxes [lmap edge [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$edge / double($dbu)} }]
          }
        }
      }
    }
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      set size [expr {min($x1 - $x0, $y1 - $y0)}]
      set length [expr {max($x1 - $x0, $y1 - $y0)}]
      set steps [expr {max(1, int($length / 0.5))}]
      for {set step 0} {$step <= $steps} {incr step} {
        set along [expr {$size / 2 + $step * ($length - $size) / $steps}]
        if {$x1 - $x0 > $y1 - $y0} {
          puts $file [format "%.3f, %.3f, %.3f, %s" [expr {$x0 + $along}] [expr {($y0 + $y1) / 2}] $size $volts($net)]
        } else {
          puts $file [format "%.3f, %.3f, %.3f, %s" [expr {($x0 + $x1) / 2}] [expr {$y0 + $along}] $size $volts($net)]
        }
        incr count
      }
    }
  }
  close $file
  if {!$count} {
    puts "FAIL $level: $net has no feed point"
    exit 1
  }
  puts "$level $net: $count feed points"
}

# instance powers of each load
# Names are matched without escapes, since the netlist and the database escape
# them differently.
foreach inst [$block getInsts] {
  set instance([string map {\\ {}} [$inst getName]]) [$inst getName]
}
set file [open $::env(IR_LOADS)]
set unmatched {}
while {[gets $file line] >= 0} {
  lassign [split $line \t] load name watts
  if {![string match $::env(IR_LOAD_NAMES) $load]} {
    continue
  }
  if {![info exists instance($name)]} {
    lappend unmatched $name
    continue
  }
  lappend powers($load) $instance($name) $watts
}
close $file
if {[llength $unmatched]} {
  puts "FAIL $level: [llength $unmatched] loaded instances are not in $layout, such as [lindex $unmatched 0]"
  exit 1
}
if {![array size powers]} {
  puts "FAIL $level: no load matches $::env(IR_LOAD_NAMES) in $::env(IR_LOADS)"
  exit 1
}

# worst drop of the cells, and the drop at each partition's pin node
# The solver takes a partition as one load whose current enters its M6 pins at
# the partition's centre line, so the drop at that node bounds its pins' drop.
proc read_drops {path nominal} {
  set file [open $path]
  gets $file
  set worst 0.0
  set pins {}
  while {[gets $file line] >= 0} {
    lassign [split $line ,] inst terminal layer x y voltage
    set drop [expr {abs($nominal - $voltage)}]
    if {[regexp {^u_part\d+$} $inst]} {
      lappend pins $inst $drop
    } else {
      set worst [expr {max($worst, $drop)}]
    }
  }
  close $file
  list $worst $pins
}

set result [open $::env(IR_RESULT) w]
foreach load [lsort [array names powers]] {
  foreach scale $::env(IR_SCALES) {
    set total 0.0
    foreach {name watts} $powers($load) {
      set_pdnsim_inst_power -inst $name -power [expr {$scale * $watts}]
      set total [expr {$total + $scale * $watts}]
    }
    foreach net {VDD VSS} {
      set voltages $stem.$load.$scale.$net.csv
      analyze_power_grid -net $net -vsrc $sources($net) -voltage_file $voltages
      lassign [read_drops $voltages $volts($net)] worst pins
      puts $result [format "drop %s %s %s %s %.4f %.4f" $level $load $scale $net [expr {1e3 * $worst}] [expr {1e3 * $total}]]
      set pin_worst 0.0
      foreach {copy drop} $pins {
        puts $result [format "pin %s %s %s %.4f" $copy $scale $net [expr {1e3 * $drop}]]
        set pin_worst [expr {max($pin_worst, $drop)}]
      }
      set pin_text [expr {[llength $pins] ? [format ", partition pins %.3f mV" [expr {1e3 * $pin_worst}]] : ""}]
      puts [format "ir %s %s x%s %s: cells %.3f mV%s, at %.2f mW" $level $load $scale $net \
        [expr {1e3 * $worst}] $pin_text [expr {1e3 * $total}]]
      if {$scale ne $::env(IR_KEEP_SCALE)} {
        file delete $voltages
      }
    }
  }
}
close $result
