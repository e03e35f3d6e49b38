proc is_register {inst} {
  set master [$inst getMaster]
  expr {![$master isBlock] && [$inst findITerm CLK] ne "NULL" && [$inst findITerm GCLK] eq "NULL"}
}

# Macro clock pins leave their net while the tree is built. Each is kept with
# the pin that drove it, whose net is the root of the tree that it rejoins.
proc detach_macro_clocks {master_name pin_name} {
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} {
      continue
    }
    set pin [$inst findITerm $pin_name]
    set driver [driver_of [$pin getNet]]
    $pin disconnect
    lappend detached [list $pin $driver]
  }
  puts "clock: [llength $detached] macro clock pins detached"
  return $detached
}

# nets of the tree below a driver that reach register clock pins, without
# passing another clock gate
proc register_leaf_nets {driver} {
  set leaves {}
  set queue [list [$driver getNet]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set is_leaf 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|HB)} $master_name]} {
        set output [driver_pin_of $inst]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      } elseif {[is_register $inst]} {
        set is_leaf 1
      }
    }
    if {$is_leaf} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc driver_pin_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc pin_center {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Each macro clock pin gets a buffer of its own beside the pin, a twin of the
# nearest register leaf buffer, fed from the tree levels_up levels above that
# leaf. The macro then adds no load to the leaves, and its arrival is set by
# the choice of level.
proc attach_macro_clocks {detached halo levels_up} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  foreach entry $detached {
    lassign $entry pin driver
    set macro [$pin getInst]
    lassign [pin_center $pin] x y
    set nearest NULL
    set nearest_distance 0
    foreach net [register_leaf_nets $driver] {
      set leaf [[driver_of $net] getInst]
      lassign [$leaf getLocation] leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$nearest eq "NULL" || $distance < $nearest_distance} {
        set nearest $leaf
        set nearest_distance $distance
      }
    }
    if {$nearest eq "NULL"} {
      error "clock: no register leaf below [[$driver getInst] getName] for [$macro getName]"
    }

    set name "clkbuf_[regsub -all {[^A-Za-z0-9]+} [$macro getName] _]"
    set buffer [odb::dbInst_create $block [$nearest getMaster] $name]
    set net [odb::dbNet_create $block "${name}_out"]
    $net setSigType CLOCK
    set source [[$nearest findITerm A] getNet]
    for {set level 1} {$level < $levels_up} {incr level} {
      set above [[driver_of $source] getInst]
      if {[$above findITerm A] eq "NULL"} {
        break
      }
      set source [[$above findITerm A] getNet]
    }
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
    $pin connect $net

    set box [$macro getBBox]
    set outward [expr {$x < ([$box xMin] + [$box xMax]) / 2 ? -1 : 1}]
    $buffer setLocation [expr {$x + $outward * round(($halo + 0.5) * $micron)}] $y
    $buffer setPlacementStatus PLACED
    puts [format "clock: %s on %s beside its pin, nearest leaf %s %.1f um away" [$macro getName] $name \
      [$nearest getName] [expr {double($nearest_distance) / $micron}]]
  }
}
