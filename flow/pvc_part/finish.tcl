set corners {SS FF}
source flow/pvc_part/setup.tcl
source flow/common/report.tcl

set ::clock_tree_built 1
load_stage $results/eco.odb $sdc
wire_values

# every row filled, every supply pin on its net
check_placement -verbose
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

save_stage $results final
write_verilog $results/final.v

source flow/common/spares.tcl
spare_map $results/final_spares.csv $spare_reach

extract_layout $results/final.def $results/final.spef
read_spef $results/final.spef
report_stage $results final
report_macro_clocks $sram_master $sram_clock_pin
report_clock_min_period
