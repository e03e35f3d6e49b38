set corner $::env(VIEW_CORNER)
set corners [list $corner]
source flow/pvc_part/setup.tcl
source flow/common/report.tcl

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

# The top balances its own registers against these, so the insertion to the
# registers is measured on this layout at a few slews of the clk pin.
set_propagated_clock [all_clocks]
set insertion [open $results/views/pvc_part_$corner.insertion w]
puts $insertion "# clk pin slew, mean, least and greatest arrival at the registers (ps), registers"
foreach slew {0 20 40 80} {
  set_input_transition $slew [get_ports clk]
  set arrivals [register_clock_arrivals clk $corner]
  if {![llength $arrivals]} {
    error "views: no register arrival of clk at $corner"
  }
  puts $insertion [format "%d %.2f %.2f %.2f %d" $slew [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [llength $arrivals]]
}
close $insertion
