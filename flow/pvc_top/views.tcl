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

# the longest arc between two pins of a cell that ends on this edge
proc late_delay {from to edge} {
  set delay 0.0
  foreach arc [get_timing_edges -from $from -to $to] {
    set delay [expr {max($delay, [get_property $arc delay_max_$edge])}]
  }
  return $delay
}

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

  # The timing model leaves out an adder's arcs from CON to SN, so it takes
  # the sum straight from the inputs, where the timer goes through CON, and
  # rel_ready's setup came out 5.9 ps optimistic at FF. Each sum arc is given
  # the late delay through CON where that is longer.
  set assigned 0
  foreach adder [get_cells -quiet -filter "ref_name =~ FAx1* || ref_name =~ HAxp5*" *] {
    set name [get_full_name $adder]
    foreach input [get_pins -quiet [list $name/A $name/B $name/CI]] {
      foreach sum_edge {rise fall} carry_edge {fall rise} {
        set direct [late_delay $input $name/SN $sum_edge]
        set through [expr {[late_delay $input $name/CON $carry_edge] + [late_delay $name/CON $name/SN $sum_edge]}]
        if {$through > $direct} {
          set_assigned_delay -cell -max -$sum_edge -from $input -to [get_pins $name/SN] $through
          incr assigned
        }
      }
    }
  }
  puts "views: $assigned sum arcs of adders given their delay through CON"

  write_timing_model -library_name pvc_top_$corner $views/pvc_top_$corner.lib

  # one abstract serves every corner
  if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/pvc_top.lef
  }
}
