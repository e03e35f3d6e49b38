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

# source of a net through buffers and inverters, with the count of inversions
proc net_source {net} {
  set inversions 0
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return "[[lindex [$net getBTerms] 0] getName] [expr {$inversions % 2}]"
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return "[$net getName] [expr {$inversions % 2}]"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV)} $master]} {
      return "[$inst getName] [expr {$inversions % 2}]"
    }
    if {[string match INV* $master]} {
      incr inversions
    }
    set net [[$inst findITerm A] getNet]
  }
  return "NULL $inversions"
}

# buffers and inverters left driving nothing, up to the first net with other loads
proc remove_unloaded_drivers {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      return
    }
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input
  }
}

# Synthesis splits the registers of one enable over gates of about a dozen
# registers each. Gates that share the clock, the enable and the source of the
# test enable are merged into one at the centre of its registers, and the tree
# builder buffers below it. The part of the tree that runs every cycle then
# reaches a third as many gates.
proc merge_clock_gates {pattern} {
  set block [ord::get_db_block]
  set groups [dict create]
  foreach inst [$block getInsts] {
    if {![string match $pattern [[$inst getMaster] getName]]} {
      continue
    }
    set key {}
    foreach pin {CLK ENA} {
      set net [[$inst findITerm $pin] getNet]
      lappend key [expr {$net eq "NULL" ? "NULL" : [$net getName]}]
    }
    lappend key [net_source [[$inst findITerm SE] getNet]]
    dict lappend groups $key $inst
  }
  set removed 0
  dict for {key gates} $groups {
    set kept [lindex $gates 0]
    set kept_net [[$kept findITerm GCLK] getNet]
    foreach gate [lrange $gates 1 end] {
      set net [[$gate findITerm GCLK] getNet]
      foreach iterm [$net getITerms] {
        if {[$iterm getInst] ne $gate} {
          $iterm disconnect
          $iterm connect $kept_net
        }
      }
      set test_net [[$gate findITerm SE] getNet]
      odb::dbInst_destroy $gate
      odb::dbNet_destroy $net
      remove_unloaded_drivers $test_net
      incr removed
    }
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$kept_net getITerms] {
      if {[$iterm getInst] eq $kept} {
        continue
      }
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
    if {$count} {
      $kept setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    }
  }
  puts "clock: [dict size $groups] clock gates kept, $removed merged into them"
}
