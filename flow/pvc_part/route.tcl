set corners {SS FF}
source flow/pvc_part/setup.tcl
source flow/common/report.tcl

set ::clock_tree_built 1
load_stage $results/cts.odb $sdc
free_test_ports "$scan_enable $scan_test_mode" $asynchronous_inputs
wire_values
set_wire_rc -clock -layer $clock_wire_layer

# global route, which must end without overflow
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -verbose -congestion_report_file $results/route_congestion.rpt

estimate_parasitics -global_routing
report_stage $results groute

# repair on the global routes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -setup_margin $hold_setup_margin
detailed_placement
global_route -end_incremental -congestion_report_file $results/route_congestion_repaired.rpt

# fill before detailed routing, so that the router sees the decaps
filler_placement $fill_cells
global_connect
check_placement -verbose

check_antennas -report_file $results/route_antenna_global.rpt
detailed_route -output_drc $results/route_drc.rpt -top_routing_layer $route_top_layer
check_antennas -report_file $results/route_antenna.rpt

save_stage $results route

extract_layout $results/route.def $results/route.spef
read_spef $results/route.spef
report_stage $results route
