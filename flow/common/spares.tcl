# one set: {kind master count}
# The flops are the scan flops that every register of the design becomes, so
# an ECO can replace any register with one. Their scan pins are tied like the
# rest, and they join no chain.
set spare_kinds {
  {nand2 NAND2x1_ASAP7_75t_R 2}
  {nor2 NOR2x1_ASAP7_75t_R 2}
  {inv INVx1_ASAP7_75t_R 2}
  {aoi22 AOI22x1_ASAP7_75t_R 1}
  {oai22 OAI22x1_ASAP7_75t_R 1}
  {xnor2 XNOR2x1_ASAP7_75t_R 1}
  {buf BUFx2_ASAP7_75t_R 1}
  {flop SDFHx1_ASAP7_75t_R 2}
}
set spare_tie TIELOx1_ASAP7_75t_R

proc is_spare {name} {
  regexp {^spare_\d+_} $name
}

proc spare_set_of {name} {
  regexp {^spare_(\d+)_} $name -> set
  return $set
}

# Row segments as {x_low x_high y_centre}, in database units, without the
# parts under placement blockages (the macro halos).
proc row_segments {} {
  set block [ord::get_db_block]
  set blockages [lmap blockage [$block getBlockages] { $blockage getBBox }]
  set segments {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set pieces [list [list [$box xMin] [$box xMax]]]
    foreach blocked $blockages {
      if {[$blocked yMin] >= [$box yMax] || [$blocked yMax] <= [$box yMin]} {
        continue
      }
      set kept {}
      foreach piece $pieces {
        lassign $piece low high
        if {[$blocked xMin] > $low} {
          lappend kept [list $low [expr {min($high, [$blocked xMin])}]]
        }
        if {[$blocked xMax] < $high} {
          lappend kept [list [expr {max($low, [$blocked xMax])}] $high]
        }
      }
      set pieces $kept
    }
    foreach piece $pieces {
      lassign $piece low high
      if {$high > $low} {
        lappend segments [list $low $high [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
  }
  return $segments
}

# Bands are runs of adjacent rows whose free segments have the same extent:
# {x_low x_high y_low y_high row_centres}, in database units.
proc row_bands {} {
  set block [ord::get_db_block]
  set row_height [[[lindex [$block getRows] 0] getBBox] dy]
  set bands {}
  foreach segment [lsort -integer -index 2 [row_segments]] {
    lassign $segment low high centre
    set joined 0
    for {set index 0} {$index < [llength $bands]} {incr index} {
      lassign [lindex $bands $index] band_low band_high bottom top centres
      if {$band_low == $low && $band_high == $high && $centre - [lindex $centres end] == $row_height} {
        lappend centres $centre
        lset bands $index [list $low $high $bottom [expr {$centre + $row_height / 2}] $centres]
        set joined 1
        break
      }
    }
    if {!$joined} {
      lappend bands [list $low $high [expr {$centre - $row_height / 2}] [expr {$centre + $row_height / 2}] [list $centre]]
    }
  }
  return $bands
}

# Each band gets a regular grid of set positions at no more than the given
# pitch (um) each way, and each set is a cluster of three rows at its grid
# point for detailed placement to legalize. Inputs are tied low through one tie
# cell for the gates and one for the flops, and the tie nets are kept from repair.
proc insert_spares {pitch} {
  global spare_kinds spare_tie
  set db [ord::get_db]
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set row_height [[[lindex [$block getRows] 0] getBBox] dy]
  set tie [$db findMaster $spare_tie]
  set pitch [expr {$pitch * $micron}]

  set width 0
  foreach kind $spare_kinds {
    lassign $kind name master count
    incr width [expr {$count * [[$db findMaster $master] getWidth]}]
  }
  set cluster_width [expr {$width / 3 + 2 * [$tie getWidth] + [[$db findMaster SDFHx1_ASAP7_75t_R] getWidth]}]

  set points {}
  foreach band [row_bands] {
    lassign $band low high bottom top centres
    if {$high - $low < $cluster_width || [llength $centres] < 3} {
      continue
    }
    set columns [expr {max(1, int(ceil(double($high - $low) / $pitch)))}]
    set rows [expr {max(1, int(ceil(double($top - $bottom) / $pitch)))}]
    for {set row 0} {$row < $rows} {incr row} {
      set y [expr {$bottom + ($row + 0.5) * ($top - $bottom) / $rows}]
      set line [expr {min(max(int(($y - $bottom) / $row_height) - 1, 0), [llength $centres] - 3)}]
      set y [expr {[lindex $centres $line] - $row_height / 2}]
      for {set column 0} {$column < $columns} {incr column} {
        set x [expr {$low + ($column + 0.5) * ($high - $low) / $columns - $cluster_width / 2}]
        set x [expr {int(min(max($x, $low), $high - $cluster_width))}]
        lappend points [list $x $y]
      }
    }
  }

  set set_index 0
  foreach point $points {
    lassign $point x y
    set ties {}
    foreach group {logic flop} {
      set cell [odb::dbInst_create $block $tie spare_${set_index}_tie_$group]
      set net [odb::dbNet_create $block spare_${set_index}_low_$group]
      [$cell findITerm L] connect $net
      dict set ties $group [list $cell $net]
    }

    set cells {}
    foreach kind $spare_kinds {
      lassign $kind name master count
      for {set index 0} {$index < $count} {incr index} {
        set inst [odb::dbInst_create $block [$db findMaster $master] spare_${set_index}_${name}_$index]
        set group [expr {$name eq "flop" ? "flop" : "logic"}]
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm connect [lindex [dict get $ties $group] 1]
          }
        }
        lappend cells $inst
      }
    }
    lappend cells {*}[lmap {group pair} $ties { lindex $pair 0 }]

    # three rows, filled west to east in turn
    set offsets {0 0 0}
    set line 0
    foreach inst $cells {
      $inst setLocation [expr {$x + [lindex $offsets $line]}] [expr {$y + $line * $row_height}]
      $inst setPlacementStatus PLACED
      lset offsets $line [expr {[lindex $offsets $line] + [[$inst getMaster] getWidth]}]
      set line [expr {($line + 1) % 3}]
      set_dont_touch [get_cells [$inst getName]]
    }
    dict for {group pair} $ties {
      set_dont_touch [get_nets [[lindex $pair 1] getName]]
    }
    incr set_index
  }
  puts [format "spares: %d sets of %d cells at a pitch of %.0f um or less" $set_index [llength $cells] [expr {$pitch / $micron}]]
  return $set_index
}

# Spares keep their legal places from here on, so that later legalization
# moves no set apart.
proc hold_spares {} {
  set held 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_spare [$inst getName]]} {
      $inst setPlacementStatus FIRM
      incr held
    }
  }
  puts "spares: $held cells held in place"
}

# The map lists every spare cell with its master, lower-left corner (um) and
# set. The distance from a point of the rows to a set is the Manhattan
# distance to the farthest cell centre of that set, so that every cell of the
# nearest set is within it. Rows are sampled every micron along their length.
proc spare_map {path limit} {
  global spare_kinds
  set block [ord::get_db_block]
  set micron [expr {double([$block getDbUnitsPerMicron])}]

  set file [open $path w]
  puts $file "instance,cell,x_um,y_um,set"
  set spare_cells 0
  set placed_cells 0
  array set bounds {}
  array set kinds {}
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![string match CORE* [$master getType]] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      continue
    }
    incr placed_cells
    set name [$inst getName]
    if {![is_spare $name]} {
      continue
    }
    incr spare_cells
    set set [spare_set_of $name]
    lassign [$inst getLocation] x y
    puts $file [format "%s,%s,%.3f,%.3f,%d" $name [$master getName] [expr {$x / $micron}] [expr {$y / $micron}] $set]
    set centre_x [expr {($x + [$master getWidth] / 2) / $micron}]
    set centre_y [expr {($y + [$master getHeight] / 2) / $micron}]
    set sum [expr {$centre_x + $centre_y}]
    set difference [expr {$centre_x - $centre_y}]
    if {![info exists bounds($set)]} {
      set bounds($set) [list $sum $sum $difference $difference]
    }
    lassign $bounds($set) sum_low sum_high difference_low difference_high
    set bounds($set) [list [expr {min($sum_low, $sum)}] [expr {max($sum_high, $sum)}] \
      [expr {min($difference_low, $difference)}] [expr {max($difference_high, $difference)}]]
    regexp {^spare_\d+_([a-z0-9]+)_} $name -> kind
    incr kinds($set,$kind)
  }
  close $file

  # a set counts only with its whole list of kinds
  set complete {}
  foreach set [array names bounds] {
    set whole 1
    foreach kind $spare_kinds {
      lassign $kind name master count
      if {![info exists kinds($set,$name)] || $kinds($set,$name) < $count} {
        set whole 0
      }
    }
    if {$whole} {
      lappend complete $bounds($set)
    }
  }

  set worst 0.0
  set worst_point {}
  foreach segment [row_segments] {
    lassign $segment low high centre
    set y [expr {$centre / $micron}]
    set low [expr {$low / $micron}]
    set high [expr {$high / $micron}]
    set steps [expr {int(ceil($high - $low))}]
    for {set step 0} {$step <= $steps} {incr step} {
      set x [expr {min($low + $step, $high)}]
      set nearest Inf
      foreach bound $complete {
        lassign $bound sum_low sum_high difference_low difference_high
        set distance [expr {max($x + $y - $sum_low, $sum_high - $x - $y, $x - $y - $difference_low, $difference_high - $x + $y)}]
        if {$distance < $nearest} {
          set nearest $distance
        }
      }
      if {$nearest > $worst} {
        set worst $nearest
        set worst_point [list $x $y]
      }
    }
  }

  set share [expr {100.0 * $spare_cells / max($placed_cells, 1)}]
  puts [format "spares: %d complete sets of %d, %d cells, %.2f%% of %d placed cells" \
    [llength $complete] [array size bounds] $spare_cells $share $placed_cells]
  if {$worst_point eq ""} {
    error "spares: no complete set"
  }
  puts [format "spares: farthest row point (%.1f, %.1f) um is %.1f um from a complete set, limit %.0f um" \
    {*}$worst_point $worst $limit]
  if {$worst > $limit} {
    error [format "spares: a row point lies %.1f um from the nearest complete set, over the limit of %.0f um" $worst $limit]
  }
}
