# electrical repair and legal rows
estimate_parasitics -placement
repair_design
detailed_placement
global_connect
check_placement -verbose

# placed timing
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded -digits 1 > $results/place_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $results/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/place_electrical.rpt
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_design_area
