set corner $::env(VIEW_CORNER)
set corners [list $corner]
source flow/pvc_part/setup.tcl

set ::clock_tree_built 1
load_stage $results/final.odb $::env(VIEW_SDC)
wire_values
read_spef $results/final.spef

file mkdir $results/views
write_timing_model -library_name pvc_part_$corner $results/views/pvc_part_$corner.lib

# one abstract serves every corner
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $results/views/$design.lef
}
