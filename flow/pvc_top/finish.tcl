set corners {SS FF}
source flow/pvc_top/setup.tcl
source flow/common/report.tcl

set ::clock_tree_built 1
load_stage $results/eco.odb $sdc
wire_values
set_propagated_clock [all_clocks]

# every row filled, every supply pin on its net
check_placement -verbose
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# sign-off reads the final layout and netlist beside the synthesis folder
set final $::env(TOP_FINAL)
save_stage $final final
write_verilog $final/final.v

extract_parasitics -ext_model_file $extraction_rules
write_spef $final/final.spef
read_spef $final/final.spef
report_stage $results/reports final
report_clock_arrivals "final"
report_checks -path_delay max -through [get_pins u_core_gate.u_icg/ENA] -format full_clock_expanded \
  -digits 1 -fields {fanout capacitance slew} > $results/reports/final_core_gate.rpt
