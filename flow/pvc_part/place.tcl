source flow/pvc_part/setup.tcl
source flow/common/scan.tcl

load_stage $results/floorplan.odb $sdc
wire_values

# scan_en and test_mode are freed here so that their nets get buffer trees and the
# shift paths get hold repair; sign-off holds them by case analysis in each mode
unset_case_analysis [get_ports "$scan_enable $scan_test_mode"]
set_input_delay -clock clk 0 [get_ports "$scan_enable $scan_test_mode"]

# first placement, then chains stitched by location
global_placement -timing_driven -density $place_density
stitch_scan_chains $scan_chains $scan_in_port $scan_out_port $scan_buffer $sync_first_stage
global_placement -timing_driven -incremental -density $place_density
buffer_ports

global_connect
check_constraints $asynchronous_inputs

# spare sets over the rows, kept out of the chains stitched above
source flow/common/spares.tcl
insert_spares $spare_pitch

source flow/common/place.tcl

# port buffers held beside their pins
# Repair later moves cells off the most sagging rails, and a port buffer moved
# away from its pin leaves a wire that the timing view can give only as a
# lumped pin load. Each port keeps its buffer where it stands now.
set block [ord::get_db_block]
set held 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getSigType] in {POWER GROUND} || $net eq "NULL" || [llength [$net getITerms]] != 1} {
    continue
  }
  set inst [[lindex [$net getITerms] 0] getInst]
  if {[string match BUF* [[$inst getMaster] getName]]} {
    $inst setPlacementStatus FIRM
    incr held
  }
}
puts "place: $held port buffers held beside their pins"

hold_spares
spare_map $results/place_spares.csv $spare_reach

save_stage $results place
write_verilog $results/place.v
