source flow/pvc_top/setup.tcl
source flow/common/scan.tcl

read_verilog $::env(TOP_NETLIST)
link_design pvc_top
read_sdc $::env(TOP_SDC)
source $platform/setRC.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} {
  global dbu
  expr {$value / double($dbu)}
}

# partition outline, from whichever abstract was read
set part_master [[$block findInst u_part0] getMaster]
set part_width [microns [$part_master getWidth]]
set part_height [microns [$part_master getHeight]]

# Partition origins sit on a 0.432 um grid in x and 4.32 um in y, so that the
# partition's own sites, pin tracks and M6 straps line up with the top's.
set x_grid 0.432
set y_grid 4.32
proc snap_up {value grid} {
  expr {ceil($value / $grid - 1e-9) * $grid}
}

# sizes and margins (um)
set row_height 0.27
set bump_pitch 50.0
set core_margin 1.08
set channel_min 5.0
set side_min 5.0
set halo 1.08
set port_rows 16
set strip_min 25.0

set part_pitch [snap_up [expr {$part_width + $channel_min}] $x_grid]
set row_width [expr {7 * $part_pitch + $part_width}]
set die_width [snap_up [expr {$row_width + 2 * $side_min}] $bump_pitch]
set part_x0 [snap_up [expr {($die_width - $row_width) / 2}] $x_grid]

set part_y [snap_up [expr {$core_margin + $port_rows * $row_height + $halo}] $y_grid]
set strip_y [expr {$part_y + $part_height + $halo}]
set die_height [snap_up [expr {$strip_y + $strip_min + $core_margin}] $bump_pitch]

puts [format "floorplan: die %.3f x %.3f um, partition %.3f x %.3f um at pitch %.3f, channel %.3f um" \
  $die_width $die_height $part_width $part_height $part_pitch [expr {$part_pitch - $part_width}]]
puts [format "floorplan: port rows below %.3f um, strip %.3f to %.3f um" \
  [expr {$part_y - $halo}] $strip_y [expr {$die_height - $core_margin}]]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]] \
  -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# partitions in one row, u_part0 at the west
for {set i 0} {$i < 8} {incr i} {
  place_macro -macro_name u_part$i -location [list [expr {$part_x0 + $i * $part_pitch}] $part_y] -orientation R0 -exact
}

# No rows beside the partitions: the channels and side margins stay plain,
# and the rows below and above them are long enough for taps.
set band_low [expr {round(($part_y - $halo) * $dbu)}]
set band_high [expr {round($strip_y * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] > $band_low && [$box yMin] < $band_high} {
    odb::dbRow_destroy $row
  }
}

tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 0 -halo_width_y 0

# Read-return ports stand straight below their partition pins, at the x of
# the pin that each one drives.
set below {}
foreach port [get_ports rd_*] {
  set name [get_full_name $port]
  set bterm [$block findBTerm $name]
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[$iterm getInst] getMaster] eq $part_master} {
      dict set below $name [microns [lindex [$iterm getAvgXY] 1]]
    }
  }
}

# Ports stand where the pin plan puts them. A new outline takes a new plan
# from the pin placer (make pin-plan).
source flow/common/pin_plan.tcl
if {[info exists ::env(PIN_PLACER)]} {
  source flow/pvc_top/pin_placer.tcl
} else {
  place_pin_plan $pin_plan {rd_* south {fill_*} north {act_*} north {rel_*} north clk north rst_n north \
    {rec_*} north pclk west presetn west {apb_*} west {scan_*} west test_mode west}
}
set off {}
dict for {name x} $below {
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  if {abs([microns [$box xCenter]] - $x) > 1e-6} {
    lappend off $name
  }
}
if {[llength $off]} {
  error "floorplan: [llength $off] read-return ports not straight below their partition pins: [lrange $off 0 4]"
}

# scan flops in, and the inferred clock gates opened in test mode
swap_scan_flops $scan_enable
open_clock_gates_in_test $scan_test_mode

write_db $::env(TOP_OUT)/floorplan.odb
write_def $::env(TOP_OUT)/floorplan.def
