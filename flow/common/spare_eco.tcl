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

save_stage $out spare_eco
write_verilog $out/spare_eco.v

extract_layout $out/spare_eco.def $out/spare_eco.spef
read_spef $out/spare_eco.spef
report_stage $out spare_eco
