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

# M7 pairs over everything
# The drop analysis takes a partition's current in at the middle of each of
# its M6 supply pins, and a third of the top's drop to a partition lay in the
# M6 run from there to the nearest M7 strap (pvc_top-grid-1). A VDD and VSS pair
# is therefore placed astride each partition's centre line, at a pitch that
# divides the partition pitch, so that every partition sees the same straps.
# The pitch stays near 10 um because M7 carries the top's signals over the
# partitions.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m7 [[ord::get_db_tech] findLayer M7]
set first_part [$block findInst u_part0]
set part_pitch [expr {[lindex [[$block findInst u_part1] getLocation] 0] - [lindex [$first_part getLocation] 0]}]
set m7_pitch [expr {$part_pitch / 18}]
if {$part_pitch % 18 || $m7_pitch % [$m7 getPitch]} {
  error "pdn: the partition pitch of [expr {$part_pitch / double($dbu)}] um gives no M7 strap pitch on the track grid"
}
set m7_pitch [expr {$m7_pitch / double($dbu)}]
set m7_width 0.544
set m7_spacing 0.224
set pin [[$first_part findITerm VDD] getBBox]
set part_centre [expr {([$pin xMin] + [$pin xMax]) / 2.0 / $dbu}]
set vdd_centre [expr {$part_centre - ($m7_width + $m7_spacing) / 2}]
set m7_offset [expr {fmod($vdd_centre - [[$block getCoreArea] xMin] / double($dbu), $m7_pitch)}]
if {$m7_offset < $m7_width} {
  set m7_offset [expr {$m7_offset + $m7_pitch}]
}
puts [format "pdn: M7 pairs at a pitch of %.3f um, VDD %.3f um west of the partitions' centre lines" \
  $m7_pitch [expr {$part_centre - $vdd_centre}]]
add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset \
  -starts_with POWER -extend_to_boundary

# mesh fed from the bumps on M9
# M8 alone carries current east and west to a partition's centre line, and
# held most of the rest of the drop, so it is as wide as the layer allows,
# with the 1 um spacing of wide metal.
add_pdn_stripe -grid top -layer M8 -width 2.0 -pitch 6.08 -offset 2.5 -extend_to_boundary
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
