source flow/pvc_part/setup.tcl
source flow/common/scan.tcl

load_netlist $::env(NETLIST) $design $sdc
wire_values

set db [ord::get_db]
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# srams by bank (page type) and by macro within the bank
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  if {![regexp {g_bank\\?\[(\d+)\\?\]\..*g_macro\\?\[(\d+)\\?\]} [$inst getName] -> bank macro]} {
    error "floorplan: $sram_master instance [$inst getName] names no bank and macro"
  }
  dict set srams $bank $macro $inst
}
set banks [lsort -integer [dict keys $srams]]
set sram [$db findMaster $sram_master]
set sram_width [expr {double([$sram getWidth]) / $micron}]
set sram_height [expr {double([$sram getHeight]) / $micron}]

# core size from the cells as they will stand with scan flops
set cell_area 0.0
set macro_area 0.0
set lane_flops 0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
    continue
  }
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set master [$db findMaster $twin]
    incr flops
    if {[string match g_lane* [$inst getName]]} {
      incr lane_flops
    }
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
}
set row_height 0.27
set site_width 0.054
set pair_width [expr {2 * $sram_width + $channel_width}]
set core_width [expr {ceil([llength $banks] * $pair_width / $site_width) * $site_width}]
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set core_height [expr {ceil($core_area / $core_width / $row_height) * $row_height}]
if {![info exists ::env(UTILIZATION)]} {
  set core_height $frozen_core_height
}
set lane_band [expr {floor(($core_height - $sram_height) * $lane_flops / $flops / $row_height) * $row_height}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, %.1f%% used, lane band %.2f um" \
  $cell_area $macro_area $core_width $core_height [expr {100.0 * ($cell_area + $macro_area) / $core_width / $core_height}] $lane_band]

# the margin keeps the rails off the die edge, so that the only supply pins are the M6 straps
set die_width [expr {$core_width + 2 * $die_margin_x}]
set die_height [expr {$core_height + 2 * $die_margin_y}]
initialize_floorplan -site $site -die_area "0 0 $die_width $die_height" \
  -core_area "$die_margin_x $die_margin_y [expr {$die_margin_x + $core_width}] [expr {$die_margin_y + $core_height}]"
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# srams: one facing pair per bank, bank 0 at the west
set x $die_margin_x
foreach bank $banks {
  foreach macro {0 1} orientation {MY R0} offset [list 0.0 [expr {$sram_width + $channel_width}]] {
    set inst [dict get $srams $bank $macro]
    place_macro -macro_name [$inst getName] -location [list [expr {$x + $offset}] [expr {$die_margin_y + $lane_band}]] -orientation $orientation
    $inst setPlacementStatus FIRM
  }
  set x [expr {$x + $pair_width}]
}

# keep-outs around the srams
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set halo [expr {round($macro_halo * $micron)}]
  odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

source flow/common/pdn.tcl

# Pins stand where the pin plan puts them, so that a netlist change moves no
# pin. A new outline takes a new plan from the pin placer (make pin-plan).
source flow/common/pin_plan.tcl
if {[info exists ::env(PIN_PLACER)]} {
  source flow/pvc_part/pin_placer.tcl
} else {
  place_pin_plan $pin_plan {rd_* south * north}
}

# scan flops in, and the inferred clock gates opened in test mode
swap_scan_flops $scan_enable
open_clock_gates_in_test $scan_test_mode
global_connect

save_stage $results floorplan
