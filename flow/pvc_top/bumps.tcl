source flow/pvc_top/setup.tcl

read_db $::env(TOP_OUT)/pdn.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

# One bump array at 50 um, VDD and VSS alternating as a checkerboard, so each
# rail has one bump per 5,000 um2. Its feed points lie on the M9 straps of
# its own net across the bump's 20 um pad.
set pitch 50.0
set pad 20.0
set columns [expr {int($die_width / $pitch)}]
set rows [expr {int($die_height / $pitch)}]

# M9 strap centres of each net
foreach net {VDD VSS} {
  set straps($net) {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps($net) [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      }
    }
  }
  set straps($net) [lsort -real -unique $straps($net)]
  set points($net) {}
}

for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set x [expr {($column + 0.5) * $pitch}]
    set y [expr {($row + 0.5) * $pitch}]
    set net [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
    set found 0
    foreach strap $straps($net) {
      if {abs($strap - $x) <= $pad / 2} {
        foreach offset {-7.5 -2.5 2.5 7.5} {
          lappend points($net) [list $strap [expr {$y + $offset}]]
        }
        incr found
      }
    }
    if {!$found} {
      error "bump at $x $y has no $net strap under its pad"
    }
  }
}

# sign-off feed points, and the same points as sources for the grid analysis
# at the slow corner's supply
array set volts {VDD 0.63 VSS 0}
set toml [open $::env(TOP_OUT)/bumps.toml w]
puts $toml "\[power\]"
foreach net {VDD VSS} {
  set entries [lmap point $points($net) { format {["M9", %.3f, %.3f]} {*}$point }]
  puts $toml "sources.$net = \[\n  [join $entries ",\n  "]\n\]"
  set sources [open $::env(TOP_OUT)/$net.vsrc w]
  foreach point $points($net) {
    puts $sources [format "%.3f, %.3f, 0.5, %s" {*}$point $volts($net)]
  }
  close $sources
  puts "bumps: $net [llength $points($net)] feed points"
}
close $toml
