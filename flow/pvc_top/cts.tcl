set corners {SS FF}
source flow/pvc_top/setup.tcl
source flow/common/scan.tcl
source flow/common/report.tcl

load_stage $results/place.odb $sdc
wire_values
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
free_top_test_ports
repair_to_limits_only

# Both trees in one call. The partitions are sinks with the insertion of
# their own trees, which their timing views give.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -distance_between_buffers $clock_buffer_distance {*}[clock_tree_bounds $clock_max_skew $clock_max_slew]
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
estimate_parasitics -placement
report_clock_arrivals "tree built"

# The partitions' registers are brought to the arrival of the top's own, from
# the insertion that the partition's views session measured on its layout.
set block [ord::get_db_block]
balance_clock_tree placement
report_clock_arrivals "balanced"

# The whole tree is padded at the port to bring the hierarchy's registers to
# the plan's arrival. The pad buffers stand beside the clk port and are kept
# from repair. A pad that would overshoot the target by more than it closes
# is taken out again: the first pad of a tree 0.7 ps short of the target
# added 19.8 ps and left the hierarchy at 599.9 ps (release-1.4-trial-3).
set port [[$block findBTerm clk] getBBox]
set pads 0
while {$pads < 40} {
  set before [lindex [clock_balance SS] 1]
  if {$before >= $clock_target} {
    break
  }
  set name clock_pad_$pads
  set buffer [insert_buffer -net clk -buffer_cell $clock_pad_buffer -buffer_name $name -net_name $name]
  set_dont_touch $buffer
  set inst [$block findInst [get_full_name $buffer]]
  $inst setLocation [$port xCenter] [expr {[$port yMin] - ($pads % 4 + 1) * 270}]
  [[$inst findITerm Y] getNet] setSigType CLOCK
  estimate_parasitics -placement
  set after [lindex [clock_balance SS] 1]
  if {$after - $clock_target > $clock_target - $before} {
    unset_dont_touch $buffer
    remove_clock_buffer $inst
    estimate_parasitics -placement
    puts [format "clock: a pad would take the hierarchy from %.1f to %.1f ps, past the %.0f ps target, and is left out" \
      $before $after $clock_target]
    break
  }
  incr pads
}
detailed_placement
clear_port_rows
estimate_parasitics -placement
puts [format "clock: %d pad buffers of %s at the clk port" $pads $clock_pad_buffer]
report_clock_arrivals "tree padded"

# port budgets now count from the mean register arrival
read_sdc $sdc
free_top_test_ports

estimate_parasitics -placement
report_checks -path_delay min -group_path_count 5000 -format end > $results/reports/cts_hold_before.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# setup first, then hold at both corners
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
clear_port_rows
global_connect
check_placement -verbose

estimate_parasitics -placement
report_stage $results/reports cts
report_clock_arrivals "repaired"
set gate_report $results/reports/cts_strip_gates.rpt
file delete $gate_report
foreach gate [get_cells {u_core_gate.u_icg g_*_gate*.u_gate.u_icg}] {
  report_checks -path_delay max -to [get_pins -of_objects $gate -filter "name == ENA"] -format full_clock_expanded \
    -digits 1 -fields {fanout capacitance slew} >> $gate_report
}

save_stage $results cts
