source flow/pvc_part/setup.tcl
read_db $::env(CHECK_DB)

# targets of the specification
set target_utilization 0.53
set utilization_growth 0.05
set target_chains 4
set target_top_layer M6
set target_halo 2.0
set north_pins {clk rst_n fill_* rec_* rel_* cfg_* evt_fill_error scan_en test_mode scan_in* scan_out*}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set micron [$block getDbUnitsPerMicron]
set failures 0

proc verdict {name passed text} {
  global failures
  if {$passed} {
    puts "PASS $name: $text"
  } else {
    puts "FAIL $name: $text"
    incr failures
  }
}

proc um {value} {
  global micron
  return [expr {double($value) / $micron}]
}

# nets that a net reaches through buffers, and the other pins on them
proc nets_through_buffers {net} {
  set nets [list $net]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      }
    }
  }
  return $nets
}

proc loads_through_buffers {net} {
  set loads {}
  foreach reached [nets_through_buffers $net] {
    foreach iterm [$reached getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
  }
  return $loads
}

set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]

# utilization
set cell_area 0.0
set macros {}
set placed 0
set stitched 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[string match SDF* [$master getName]] && ![regexp {^spare_\d+_} [$inst getName]]} {
    set placed [expr {$placed || [$inst isPlaced]}]
    set stitched [expr {$stitched || [[$inst findITerm SI] getNet] ne "NULL"}]
  }
}
set utilization [expr {$cell_area / $core_area}]
set stage_growth [expr {$placed ? $utilization_growth : 0.01}]
verdict utilization [expr {$utilization >= $target_utilization - 0.01 && $utilization <= $target_utilization + $stage_growth}] \
  [format "%.1f%% of the core, target %.0f%%" [expr {100 * $utilization}] [expr {100 * $target_utilization}]]

# macros: inside the core, apart, and facing in pairs
set legal 1
set boxes {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    set legal 0
  }
  if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} {
    set legal 0
  }
  foreach other $boxes {
    if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
      set legal 0
    }
  }
  lappend boxes $box
}
verdict macros [expr {$legal && [llength $macros] == 6}] "[llength $macros] macros placed inside the core without overlap"

set facing 1
set rows {}
foreach inst $macros {
  regexp {g_bank\\?\[(\d+)\\?\]\..*g_macro\\?\[(\d+)\\?\]} [$inst getName] -> bank macro
  dict set pairs $bank $macro $inst
  dict set rows [[$inst getBBox] yMin] 1
}
dict for {bank pair} $pairs {
  set west [dict get $pair 0]
  set east [dict get $pair 1]
  if {[$west getOrient] ne "MY" || [$east getOrient] ne "R0" || [[$west getBBox] xMax] >= [[$east getBBox] xMin]} {
    set facing 0
  }
}
set order [lmap bank [lsort -integer [dict keys $pairs]] { [[dict get $pairs $bank 0] getBBox] xMin }]
verdict orientation [expr {$facing && [dict size $rows] == 1 && $order eq [lsort -integer $order]}] \
  "each bank's macros mirrored MY west and R0 east in one row, bank 0 west"

# keep-outs: no standard cell within the halo of a macro
set halo [expr {round($target_halo * $micron)}]
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set cell [$inst getBBox]
  foreach box $boxes {
    if {[$cell xMin] < [$box xMax] + $halo && [$box xMin] - $halo < [$cell xMax] &&
        [$cell yMin] < [$box yMax] + $halo && [$box yMin] - $halo < [$cell yMax]} {
      incr intruders
    }
  }
}
verdict keepouts [expr {$intruders == 0}] "$intruders cells within $target_halo um of a macro"

# pin sides and layers
set die [$block getDieArea]
set half [expr {([$die xMin] + [$die xMax]) / 2}]
set misplaced {}
set top_level [[$tech findLayer $target_top_layer] getRoutingLevel]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$bterm getSigType] in {POWER GROUND}} {
        if {[$layer getName] ne $target_top_layer} {
          lappend misplaced $name
        }
        continue
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      if {[$layer getRoutingLevel] > $top_level} {
        lappend misplaced $name
      } elseif {[regexp {^rd_(\w+)\[(\d+)\]$} $name -> bus index]} {
        set width [expr {$bus eq "data" ? 32 : $bus eq "slot" ? 3 : $bus eq "page" ? 2 : 1}]
        set west [expr {$index / $width == 0}]
        if {[$box yMin] != [$die yMin] || $west != ($x < $half)} {
          lappend misplaced $name
        }
      } elseif {[$box yMax] != [$die yMax]} {
        lappend misplaced $name
      }
    }
  }
}
verdict pins [expr {[llength $misplaced] == 0}] \
  "[llength [lsort -unique $misplaced]] pins off their edge, half or layer [lrange [lsort -unique $misplaced] 0 4]"

# every signal pin exactly at its row of the pin plan
source flow/common/pin_plan.tcl
set plan {}
foreach row [read_pin_plan $pin_plan] {
  lassign $row name layer x1 y1 x2 y2
  dict set plan $name [list $layer {*}[lmap value [list $x1 $y1 $x2 $y2] { expr {round($value * $micron)} }]]
}
set differ {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {![dict exists $plan $name] || $shapes ne [list [dict get $plan $name]]} {
    lappend differ $name
  }
  dict unset plan $name
}
verdict pin_plan [expr {[llength $differ] == 0 && [dict size $plan] == 0}] \
  "[llength $differ] pins off their rows [lrange $differ 0 4], [dict size $plan] rows without a pin [lrange [dict keys $plan] 0 4]"

# routing layers of the flow
regexp {M(\d)-M(\d)} $signal_layers -> low high
verdict layers [expr {"M$high" eq $target_top_layer && $pin_layer_power eq $target_top_layer}] \
  "signals on $signal_layers, supply pins on $pin_layer_power"

# supplies
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr floating
    }
  }
}
verdict supplies [expr {$floating == 0}] "$floating supply pins on no net"

# scan chains, traced from each scan input to its scan output; spare flops
# stay off them, and a chain that reaches one counts as broken
set scan_flops {}
set spare_flops 0
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  if {[regexp {^spare_\d+_} [$inst getName]]} {
    incr spare_flops
  } else {
    dict set scan_flops [$inst getName] 0
  }
}
if {!$stitched} {
  verdict chains [expr {[dict size $scan_flops] > 0}] "[dict size $scan_flops] scan flops, not yet stitched"
} else {
  set lengths {}
  set broken {}
  for {set chain 0} {$chain < $target_chains} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set last ""
    while {1} {
      set next ""
      foreach iterm [loads_through_buffers $net] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
          set next [$iterm getInst]
        }
      }
      if {$next eq ""} {
        break
      }
      set name [$next getName]
      if {![dict exists $scan_flops $name] || [dict get $scan_flops $name]} {
        lappend broken $chain
        break
      }
      dict set scan_flops $name 1
      incr length
      set last $next
      set net [[$next findITerm QN] getNet]
    }
    lappend lengths $length
    set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    if {$out_net ni [nets_through_buffers $net] || ($last ne "" && [string match $sync_first_stage [$last getName]])} {
      lappend broken $chain
    }
  }
  set unchained [llength [lsearch -all [dict values $scan_flops] 0]]
  verdict chains [expr {[llength $broken] == 0 && $unchained == 0}] \
    "lengths $lengths, $unchained flops on no chain, broken chains: [lsort -unique $broken], $spare_flops spare flops kept off"

  # one clock per chain: every scan flop is clocked from the clk port through gates and buffers
  set foreign 0
  foreach name [dict keys $scan_flops] {
    set net [[[$block findInst $name] findITerm CLK] getNet]
    for {set depth 0} {$depth < 32} {incr depth} {
      if {[llength [$net getBTerms]]} {
        break
      }
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq ""} {
        break
      }
      set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
      set net [[$driver findITerm $input] getNet]
    }
    if {![llength [$net getBTerms]] || [[lindex [$net getBTerms] 0] getName] ne "clk"} {
      incr foreign
    }
  }
  verdict chain_clocks [expr {$foreign == 0}] "$foreign scan flops not clocked from clk"
}

puts "$failures checks failed"
if {$failures} {
  exit 1
}
