# a constraint session loads both signed-off corners, so that the register
# taken as the mean arrival suits both
if {[info exists ::env(VIEW_MODE)]} {
  set corners {SS FF}
} else {
  set corners [list $::env(VIEW_CORNER)]
}
source flow/pvc_top/setup.tcl

set final $::env(TOP_FINAL)
set views $::env(VIEW_DIR)
file mkdir $views

set ::clock_tree_built 1
load_stage $final/final.odb $::env(VIEW_SDC)
wire_values
set_propagated_clock [all_clocks]

# constraints of one mode, with the port delays bound to the register that
# stands at the mean clock arrival
if {[info exists ::env(VIEW_MODE)]} {
  write_sdc -digits 1 $views/pvc_top_$::env(VIEW_MODE).sdc
} else {
  set corner $::env(VIEW_CORNER)

  # The kit's rules hold a single model, so every corner gets the same
  # extraction under its own name.
  extract_layout $final/final.def $views/pvc_top_$corner.spef $::env(PART_LEF)
  read_spef $views/pvc_top_$corner.spef

  write_timing_model -library_name pvc_top_$corner $views/pvc_top_$corner.lib

  # one abstract serves every corner
  if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/pvc_top.lef
  }
}
