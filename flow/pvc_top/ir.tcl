source flow/pvc_top/setup.tcl

read_db $::env(TOP_OUT)/place.odb
read_sdc $::env(TOP_SDC)
source $platform/setRC.tcl

# the platform leaves M8 and M9 without resistance; these are the extraction
# rules' values
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.4e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.4e-1

# Until the partitions have power figures of their own, each one draws
# 1.6 W/mm2 over its outline, the density at which the drop budget was set.
set density 1.6e-6
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "pvc_part"} {
    set box [$inst getBBox]
    set area [expr {[$box dx] * [$box dy] / double($dbu * $dbu)}]
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$density * $area}]
  }
}

set reports $::env(TOP_OUT)/reports
file mkdir $reports
foreach net {VDD VSS} {
  analyze_power_grid -net $net -vsrc $::env(TOP_OUT)/$net.vsrc -voltage_file $reports/ir_$net.csv
}
