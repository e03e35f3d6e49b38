set corners {SS FF}
source flow/pvc_part/setup.tcl
source flow/common/scan.tcl
source flow/common/cts.tcl
source flow/common/report.tcl

load_stage $results/place.odb $sdc
wire_values
set_wire_rc -clock -layer $clock_wire_layer

merge_clock_gates ICG*
detailed_placement

# The SRAMs would get a tree of their own, clocked well ahead of the registers
# around them, so they are taken off until the register tree stands.
set macro_clocks [detach_macro_clocks $sram_master $sram_clock_pin]

clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  {*}[clock_tree_bounds $clock_max_skew $clock_max_slew]
attach_macro_clocks $macro_clocks $macro_halo $sram_clock_levels_up

# clock entry
# The tree builder places the root buffer at the centre of its sinks, 86 um
# from the pin, and a timing view can give that wire only as a lumped pin load.
# The root buffer is moved under the pin, so the top sees one buffer input
# there and the wire's delay lies inside the view's arcs.
set block [ord::get_db_block]
set loads [[[$block findBTerm clk] getNet] getITerms]
set root [[lindex $loads 0] getInst]
if {[llength $loads] != 1 || ![string match BUF* [[$root getMaster] getName]]} {
  error "cts: the clk pin drives [llength $loads] cells rather than the root buffer alone"
}
set pin [[$block findBTerm clk] getBBox]
set row_height [[[lindex [$block getRows] 0] getBBox] dy]
$root setLocation [expr {[$pin xCenter] - [[$root getMaster] getWidth] / 2}] [expr {[[$block getCoreArea] yMax] - $row_height}]
$root setPlacementStatus PLACED
set_dont_touch [get_cells [$root getName]]
set_propagated_clock [all_clocks]

# port budgets now count from the mean register arrival
set ::clock_tree_built 1
read_sdc $sdc
free_test_ports "$scan_enable $scan_test_mode" $asynchronous_inputs

estimate_parasitics -placement
report_clock_latency -scenes SS -digits 1 > $results/cts_clock_before.rpt
report_checks -path_delay min -group_path_count 5000 -format end > $results/cts_hold_before.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# setup first, then hold at both corners
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -setup_margin $hold_setup_margin
detailed_placement
global_connect
check_placement -verbose

estimate_parasitics -placement
report_stage $results cts
report_macro_clocks $sram_master $sram_clock_pin

save_stage $results cts
