set corners {SS FF}
source flow/pvc_top/setup.tcl
source flow/common/report.tcl
source flow/common/eco.tcl

set ::clock_tree_built 1
load_stage $results/route.odb $sdc
free_top_test_ports
wire_values
repair_to_limits_only
set_wire_rc -clock -layer $clock_wire_layer
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment

read_spef $results/route.spef
report_stage $results/reports eco_before
report_clock_arrivals "routed"

# Hold buffers on the read-ready outputs were put in while the tree was only
# estimated, and the routed layout holds these ports by about 90 ps at FF
# without them. In the flat hierarchy they cost the setup of the partitions'
# reset-to-ready paths (-2.5 ps at rd_ready[1]), so they go, and hold repair
# on the extracted layout puts back whatever is needed.
set block [ord::get_db_block]
set ready_holds {}
set ready_nets {}
foreach bterm [$block getBTerms] {
  if {![string match rd_ready* [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^(hold|output)} [[$driver getInst] getName] -> kind]} {
      break
    }
    if {$kind eq "hold"} {
      lappend ready_holds [[$driver getInst] getName]
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  lappend ready_nets [$bterm getName]
}
puts "eco: [llength $ready_holds] hold buffers on the read-ready outputs"

# One round of repair on the extracted layout. The placement's estimate of
# the tree leaves the partitions' registers up to 16 ps late against the top's
# once routed, so the tree is balanced again on the extraction first.
set before [cell_snapshot]
remove_fillers
global_route -start_incremental
balance_clock_tree extraction
report_clock_arrivals "balanced on the extraction"
set clock_changes [llength [lmap {name cell} [cell_snapshot] {
  if {[dict exists $before $name] && [dict get $before $name] eq $cell} continue
  set name
}]]
puts "eco: $clock_changes clock buffers added or sized"
if {$clock_changes || [llength $ready_holds] || [worst_slack_of max] < 0 || [worst_slack_of min] < 0 || [electrical_violations] > 0} {
  if {[llength $ready_holds]} {
    remove_buffers {*}$ready_holds
    foreach name $ready_nets {
      set driver [[[$block findBTerm $name] getNet] getFirstOutput]
      set wire [[[[$driver getInst] findITerm A] getNet] getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
  }
  repair_design
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement
  clear_port_rows
  unroute_changed $before
  global_route -end_incremental
  filler_placement $fill_cells
  global_connect
  check_placement -verbose
  detailed_route -output_drc $results/reports/eco_drc.rpt -top_routing_layer $route_top_layer
  check_antennas -report_file $results/reports/eco_antenna.rpt
} else {
  global_route -end_incremental
  filler_placement $fill_cells
  global_connect
  puts "eco: nothing fails on the extracted layout"
}

save_stage $results eco

extract_layout $results/eco.def $results/eco.spef $::env(PART_LEF)
read_spef $results/eco.spef
report_stage $results/reports eco
report_clock_arrivals "after the repair"
