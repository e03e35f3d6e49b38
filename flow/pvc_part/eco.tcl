set corners {SS FF}
source flow/pvc_part/setup.tcl
source flow/common/report.tcl
source flow/common/eco.tcl

set ::clock_tree_built 1
load_stage $results/route.odb $sdc
free_test_ports "$scan_enable $scan_test_mode" $asynchronous_inputs
wire_values
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment

read_spef $results/route.spef
report_stage $results eco_before

# one round of repair on the extracted layout, where something fails or hold
# is short of the floor
if {[worst_slack_of max] < 0 || [worst_slack_of min] < $eco_hold_floor || [electrical_violations] > 0} {
  set before [cell_snapshot]
  remove_fillers
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin -setup_margin $hold_setup_margin
  detailed_placement
  unroute_changed $before
  global_route -end_incremental
  filler_placement $fill_cells
  global_connect
  check_placement -verbose
  detailed_route -output_drc $results/eco_drc.rpt -top_routing_layer $route_top_layer
  check_antennas -report_file $results/eco_antenna.rpt
} else {
  puts "eco: nothing fails on the extracted layout"
}

save_stage $results eco

extract_layout $results/eco.def $results/eco.spef
read_spef $results/eco.spef
report_stage $results eco
