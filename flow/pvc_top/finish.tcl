set corners {SS FF}
source flow/pvc_top/setup.tcl
source flow/common/report.tcl

# constraints after the parasitics, as in the repair stage
set ::clock_tree_built 1
read_db $results/eco.odb
read_spef $results/eco.spef
read_sdc $sdc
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

source flow/common/spares.tcl
spare_map $final/final_spares.csv $spare_reach

extract_layout $final/final.def $final/final.spef $::env(PART_LEF)
read_spef $final/final.spef
report_stage $results/reports final
report_clock_arrivals "final"
set gate_report $results/reports/final_strip_gates.rpt
file delete $gate_report
foreach gate [get_cells {u_core_gate.u_icg g_*_gate*.u_gate.u_icg}] {
  report_checks -path_delay max -to [get_pins -of_objects $gate -filter "name == ENA"] -format full_clock_expanded \
    -digits 1 -fields {fanout capacitance slew} >> $gate_report
}
