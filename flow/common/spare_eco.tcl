set corners {SS FF}
source $::env(ECO_SETUP)
source flow/common/report.tcl
source flow/common/spares.tcl
source flow/common/eco.tcl

set out $::env(ECO_OUT)
set ::clock_tree_built 1
load_stage $::env(ECO_DB) $sdc
wire_values
set_wire_rc -clock -layer $clock_wire_layer
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment

set block [ord::get_db_block]
set before [cell_snapshot]
set touched {}

# Moves one spare pin onto a net, creating the net if it is new. The pin's
# old net and its new one lose their wires, so both are routed again.
proc spare_connect {inst_name pin_name net_name} {
  global block touched
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL" || ![is_spare $inst_name]} {
    error "spare eco: $inst_name is no spare cell"
  }
  set iterm [$inst findITerm $pin_name]
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
  }
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    $iterm disconnect
    dict set touched [$old getName] $old
  }
  $iterm connect $net
  dict set touched $net_name $net
  puts "spare eco: $inst_name/$pin_name onto $net_name"
}

# Moves one input pin of a design cell, such as a register's D pin, onto a
# net that the spares drive. The cell itself stays as it is.
proc design_pin_connect {inst_name pin_name net_name} {
  global block touched
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL" || [is_spare $inst_name]} {
    error "spare eco: $inst_name is no design cell"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL" || ![$iterm isInputSignal]} {
    error "spare eco: $inst_name/$pin_name is no signal input"
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    $iterm disconnect
    dict set touched [$old getName] $old
  }
  $iterm connect $net
  dict set touched $net_name $net
  puts "spare eco: design pin $inst_name/$pin_name from [expr {$old eq "NULL" ? "no net" : [$old getName]}] onto $net_name"
}

# the net on one pin of a design cell
proc pin_net {inst_name pin_name} {
  global block
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "spare eco: no cell $inst_name"
  }
  set net [[$inst findITerm $pin_name] getNet]
  if {$net eq "NULL"} {
    error "spare eco: $inst_name/$pin_name is on no net"
  }
  return [$net getName]
}

# the design register nearest to a cell, for its clock leaf and its data
proc nearest_register {inst} {
  global block
  lassign [$inst getLocation] x y
  set nearest NULL
  set nearest_distance 0
  foreach other [$block getInsts] {
    if {![string match SDF* [[$other getMaster] getName]] || [is_spare [$other getName]]} {
      continue
    }
    lassign [$other getLocation] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$nearest eq "NULL" || $distance < $nearest_distance} {
      set nearest $other
      set nearest_distance $distance
    }
  }
  return $nearest
}

# The base map's columns and a last one that names the change which took the
# cell. A spare is taken when any of its inputs is off its set's tie nets or
# its output drives a net.
proc spare_map_used {path change limit} {
  global spare_kinds
  set block [ord::get_db_block]
  set micron [expr {double([$block getDbUnitsPerMicron])}]

  set file [open $path w]
  puts $file "instance,cell,x_um,y_um,set,used"
  array set bounds {}
  array set kinds {}
  array set taken {}
  set used_cells 0
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    set name [$inst getName]
    if {![is_spare $name]} {
      continue
    }
    set master [$inst getMaster]
    set set [spare_set_of $name]
    set used ""
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isInputSignal] && $net ne "NULL" && ![string match spare_${set}_low_* [$net getName]]} {
        set used $change
      }
      if {[$iterm isOutputSignal] && $net ne "NULL" && ![string match spare_${set}_low_* [$net getName]]} {
        set used $change
      }
    }
    lassign [$inst getLocation] x y
    puts $file [format "%s,%s,%.3f,%.3f,%d,%s" $name [$master getName] [expr {$x / $micron}] [expr {$y / $micron}] $set $used]
    if {$used ne ""} {
      set taken($set) 1
      incr used_cells
    }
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

  set complete {}
  foreach set [array names bounds] {
    set whole [expr {![info exists taken($set)]}]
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
  if {![llength $complete]} {
    error "spares: no complete unused set"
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
  puts [format "spares: %s uses %d cells in %d sets, %d of %d sets complete and unused" \
    $change $used_cells [array size taken] [llength $complete] [array size bounds]]
  puts [format "spares: farthest row point (%.1f, %.1f) um is %.1f um from a complete unused set, %s the %.0f um of the base" \
    {*}$worst_point $worst [expr {$worst > $limit ? "over" : "within"}] $limit]
}

# edits, then routing of the touched nets alone; no cell is placed or moved
global_route -start_incremental
source $::env(ECO_EDITS)
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "spare eco: [dict size $touched] nets to route again"
global_route -end_incremental
detailed_route -output_drc $out/spare_eco_drc.rpt -top_routing_layer $route_top_layer
check_antennas -report_file $out/spare_eco_antenna.rpt

# A metal-only change leaves every cell where it stood.
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
    incr changed
  }
}
foreach name [dict keys $before] {
  if {[$block findInst $name] eq "NULL"} {
    incr changed
  }
}
if {$changed} {
  error "spare eco: $changed cells were added, removed, moved or resized"
}
puts "spare eco: every cell where it stood"

set stage [expr {[info exists ::env(ECO_STAGE)] ? $::env(ECO_STAGE) : "spare_eco"}]
save_stage $out $stage
write_verilog $out/$stage.v

extract_layout $out/$stage.def $out/$stage.spef
read_spef $out/$stage.spef
report_stage $out $stage

# each rerouted net: routed length, and the worst setup and hold slack
# through it at each corner
proc slack_through {net side corner} {
  set paths [find_timing_paths -through [get_nets $net] -path_delay $side -scenes $corner]
  if {![llength $paths]} {
    return "none"
  }
  return [format "%.1f" [get_property [lindex $paths 0] slack]]
}

set micron [expr {double([$block getDbUnitsPerMicron])}]
set lines {}
dict for {name net} $touched {
  if {[regexp {^spare_\d+_low_} $name]} {
    continue
  }
  set wire [$net getWire]
  set length [expr {$wire eq "NULL" ? 0.0 : [$wire getLength] / $micron}]
  lappend lines [format "spare eco: net %s %.1f um, setup SS %s FF %s ps, hold SS %s FF %s ps" $name $length \
    [slack_through $name max SS] [slack_through $name max FF] [slack_through $name min SS] [slack_through $name min FF]]
}
puts [join $lines \n]

# The change's own map marks each spare that is off its tie net as used, and
# measures the reach over complete sets with no used cell.
if {[info exists ::env(ECO_NAME)]} {
  spare_map_used $out/${stage}_spares.csv $::env(ECO_NAME) $spare_reach
}
