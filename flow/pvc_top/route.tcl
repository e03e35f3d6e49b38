set corners {SS FF}
source flow/pvc_top/setup.tcl
source flow/common/report.tcl

set ::clock_tree_built 1
load_stage $results/cts.odb $sdc
free_top_test_ports
wire_values
repair_to_limits_only
set_wire_rc -clock -layer $clock_wire_layer
set_propagated_clock [all_clocks]

# global route, which must end without overflow; the partitions' abstract
# blocks M1 to M6 over them, so only M7 crosses
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -verbose -congestion_report_file $results/reports/route_congestion.rpt

estimate_parasitics -global_routing
report_stage $results/reports groute

# repair on the global routes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
clear_port_rows
global_route -end_incremental -congestion_report_file $results/reports/route_congestion_repaired.rpt

# fill before detailed routing, so that the router sees the decaps
filler_placement $fill_cells
global_connect
check_placement -verbose

detailed_route -output_drc $results/reports/route_drc.rpt -top_routing_layer $route_top_layer
check_antennas -report_file $results/reports/route_antenna.rpt

save_stage $results route

extract_layout $results/route.def $results/route.spef $::env(PART_LEF)
read_spef $results/route.spef
report_stage $results/reports route
report_clock_arrivals "routed"
set gate_report $results/reports/route_strip_gates.rpt
file delete $gate_report
foreach gate [get_cells {u_core_gate.u_icg g_*_gate*.u_gate.u_icg}] {
  report_checks -path_delay max -to [get_pins -of_objects $gate -filter "name == ENA"] -format full_clock_expanded \
    -digits 1 -fields {fanout capacitance slew} >> $gate_report
}
