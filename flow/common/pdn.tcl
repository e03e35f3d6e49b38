add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# rails on M1 and M2 under every row, straps on M5 and M6
set strap_spacing(M5) 0.072
set strap_offset(M5) 0.3
define_pdn_grid -name core -pins $pin_layer_power
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width(M5) -spacing $strap_spacing(M5) -pitch $strap_pitch(M5) -offset $strap_offset(M5)
add_pdn_stripe -grid core -layer M6 -width $strap_width(M6) -spacing 0.096 -pitch $strap_pitch(M6) -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# strap pairs at the row ends beside the macros
# The regular M5 pitch leaves some row ends in the macro channels several
# microns of thin rail away from their first via, and the static drop peaks
# there. Each such end gets a pair of its own, held to the macro band by M5
# blockages that are removed again once the grid is built.
set core [$block getCoreArea]
set die [$block getDieArea]
set m5 [[ord::get_db_tech] findLayer M5]
proc to_dbu {microns} {
  expr {round($microns * $::micron)}
}
set width [to_dbu $strap_width(M5)]
set spacing [to_dbu $strap_spacing(M5)]
set pitch [to_dbu $strap_pitch(M5)]
set strap_pair_width [expr {2 * $width + $spacing}]
set row_height [[[lindex [$block getRows] 0] getBBox] dy]
set inset [to_dbu $edge_strap_inset]
set reach [to_dbu $edge_strap_reach]

set regular_pairs {}
for {set left [expr {[$core xMin] + [to_dbu $strap_offset(M5)] - $width / 2}]} {$left < [$core xMax]} {incr left $pitch} {
  lappend regular_pairs $left
}

set row_ends {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] > [$core xMin]} {
    dict lappend row_ends [list west [$box xMin]] [$box yMin] [$box yMax]
  }
  if {[$box xMax] < [$core xMax]} {
    dict lappend row_ends [list east [$box xMax]] [$box yMin] [$box yMax]
  }
}

set edge_blockages {}
dict for {end spans} $row_ends {
  lassign $end side x
  set inside {}
  foreach left $regular_pairs {
    set right [expr {$left + $strap_pair_width}]
    if {$side eq "west" && $left >= $x} {
      lappend inside [expr {$left - $x}]
    } elseif {$side eq "east" && $right <= $x} {
      lappend inside [expr {$x - $right}]
    }
  }
  set nearest [tcl::mathfunc::min {*}$inside]
  if {$nearest <= $reach} {
    continue
  }
  set left [expr {$side eq "west" ? $x + $inset : $x - $inset - $strap_pair_width}]
  set right [expr {$left + $strap_pair_width}]
  foreach regular $regular_pairs {
    if {$regular < $right + 2 * $spacing && $regular + $strap_pair_width > $left - 2 * $spacing} {
      error "pdn: the strap pair at the $side row end x [expr {double($x) / $micron}] meets a regular pair"
    }
  }
  set bottom [tcl::mathfunc::min {*}$spans]
  set top [tcl::mathfunc::max {*}$spans]
  lappend edge_blockages [odb::dbObstruction_create $block $m5 $left [$die yMin] $right [expr {$bottom - $row_height}]]
  lappend edge_blockages [odb::dbObstruction_create $block $m5 $left [expr {$top + $row_height}] $right [$die yMax]]
  add_pdn_stripe -grid core -layer M5 -width $strap_width(M5) -spacing $strap_spacing(M5) -pitch $strap_pitch(M5) \
    -offset [format %.3f [expr {double($left + $width / 2 - [$core xMin]) / $micron}]] -number_of_straps 1
  puts [format "pdn: strap pair at the %s row end x %.3f, %.3f um from the nearest regular pair, band y %.3f to %.3f" \
    $side [expr {double($x) / $micron}] [expr {double($nearest) / $micron}] [expr {double($bottom) / $micron}] [expr {double($top) / $micron}]]
}

# SRAM supply pins run on M4 under the M5 straps
define_pdn_grid -name sram -macro -cells $sram_master -halo "$macro_halo $macro_halo $macro_halo $macro_halo"
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
foreach blockage $edge_blockages {
  odb::dbObstruction_destroy $blockage
}
