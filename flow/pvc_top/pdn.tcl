source flow/pvc_top/setup.tcl

read_db $::env(TOP_OUT)/floorplan.odb
read_sdc $::env(TOP_SDC)

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# rails, and straps that stay outside the partitions (their abstract blocks
# M1 to M6)
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.5
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.504

# mesh over everything, fed from the bumps on M9
add_pdn_stripe -grid top -layer M7 -width 0.544 -pitch 10.0 -offset 2.0 -extend_to_boundary
add_pdn_stripe -grid top -layer M8 -width 1.6 -pitch 10.0 -offset 2.5 -extend_to_boundary
add_pdn_stripe -grid top -layer M9 -width 1.6 -pitch 10.0 -offset 2.5 -extend_to_boundary

# V6 and V8 cuts are spread to meet the deck's cut spacing, which pdngen's
# default arrays break
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# partitions: their M6 supply pins meet the M7 straps
define_pdn_grid -name partitions -macro -cells pvc_part -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(TOP_OUT)/pdn.odb
write_def $::env(TOP_OUT)/pdn.def
