source flow/common/setup.tcl

set platform $::env(PLATFORM_DIR)
set sdc $::env(TOP_SDC)
set results $::env(TOP_OUT)
set pin_plan [expr {[info exists ::env(PIN_PLAN)] ? $::env(PIN_PLAN) : "flow/pvc_top/pin_plan.txt"}]

# the partition's abstract, and its timing view at each corner of the session
read_lef $::env(PART_LEF)
if {[info exists corners]} {
  foreach corner $corners {
    read_liberty -corner $corner $::env(PART_VIEW_DIR)/pvc_part_$corner.lib
  }
} elseif {[file exists $::env(PART_VIEW_DIR)/pvc_part_SS.lib]} {
  read_liberty $::env(PART_VIEW_DIR)/pvc_part_SS.lib
}

set_dont_use $::env(DONT_USE)

# a layout tool without such an option repairs to limits and timing alone
if {[info commands repair_to_limits_only] eq ""} {
  proc repair_to_limits_only {} {}
}

# scan
set scan_enable scan_en
set scan_test_mode test_mode
set scan_buffer BUFx2_ASAP7_75t_R
set sync_first_stage {*u_sync.stage1*}

# spare sets: their largest grid pitch, and the farthest any row point may lie from one (um)
set spare_pitch [expr {[info exists ::env(SPARE_PITCH)] ? $::env(SPARE_PITCH) : 140}]
set spare_reach 100

# clock tree
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_wire_layer M5
set clock_max_skew 60
set clock_max_slew 55
# Left to itself, the tree builder once spanned the trunk along the strip in
# hops of 120 to 180 um at 60 to 73 ps a stage, and the hierarchy's registers
# came 609 ps from clk. Hops of at most 100 um take 30 to 44 ps
# (pvc_top-clock-4).
set clock_buffer_distance 100
set clock_target 595
# The partitions follow the top's registers, so branch buffers that would put
# those past the target less this are left out, and the latest partition stays
# late instead.
set clock_balance_headroom 5
set clock_pad_buffer BUFx4_ASAP7_75t_L
set clock_pad_sizes {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L
  BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L}
set clock_root_sizes {BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}

# repair, at both corners
# sign-off found port paths up to 19 ps short that the flow had passed at a
# margin of 5 ps (pvc_top-signoff-2)
set setup_margin 25
# Flat timing reads the top's output paths up to 24 ps tighter than the flow.
# It counts their budgets from a partition register near the hierarchy's
# mean, whose clock leaves the top's tree at the trunk, so the launch gets
# none of the reconvergence credit that a top register gives, and the top's
# registers sit up to 8 ps after that mean at SS. The last repair, on the
# extraction, therefore keeps twice the margin (pvc_top-flat-1).
set eco_setup_margin 50
set hold_margin 20
# Hold repair on the extracted layout may spend setup slack down to this.
# While the flow chose the fill inputs' reference register before reading
# parasitics, sign-off read them 15 ps short of the flow's figure: at 12 ps
# the eighth hold buffer on fill_tdata left -3.8 ps at sign-off, at 30 ps
# +11.0 ps (pvc_top-clock-2). The offset is now 1.5 ps (pvc_top-clock-3).
set hold_setup_margin 30

# routing
set signal_layers M2-M7
set clock_layers M4-M7
# The strip's horizontal layers are full beside the centre, where the record
# and fill buses meet the partition pins, so global routing gets every track.
set route_adjustment 0.0
set route_top_layer M7
set fill_cells {DECAPx*_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

# Scan enable, test mode, the scan inputs and both resets are freed in layout,
# so that shift paths get buffer trees and hold repair. Sign-off holds the
# test ports by case analysis in each mode. The pclk chain enters on
# scan_in[3] and is timed on pclk.
proc free_top_test_ports {} {
  free_test_ports "scan_en test_mode" rst_n
  unset_path_exceptions -hold -from [get_ports presetn]
  set_input_delay {*}[at_mean_arrival pclk] -min 0 [get_ports presetn]
  unset_case_analysis [get_ports scan_in*]
  set clk_scan_in {}
  foreach port [get_ports scan_in*] {
    if {[get_full_name $port] ne "scan_in\[3\]"} {
      lappend clk_scan_in $port
    }
  }
  set_input_delay {*}[at_mean_arrival clk] -min 0 $clk_scan_in
  set_input_delay {*}[at_mean_arrival pclk] -min 0 [get_ports {scan_in[3]}]

  # Scan enable and test mode reach every flop and clock gate across the die.
  # Shift runs them against a 10 ns clock, so only their hold is repaired here.
  set_false_path -setup -from [get_ports {scan_en test_mode}]
}

# Cells on the read-return nets, from port to partition pin through buffers,
# inverters and hold buffers. They alone belong in the port rows.
proc read_return_cells {} {
  set block [ord::get_db_block]
  set cells {}
  set queue {}
  foreach bterm [$block getBTerms] {
    if {[string match rd_* [$bterm getName]] && [$bterm getNet] ne "NULL"} {
      lappend queue [$bterm getNet]
    }
  }
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[dict exists $cells [$inst getName]] || [[$inst getMaster] isBlock]
          || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        continue
      }
      dict set cells [$inst getName] 1
      foreach other [$inst getITerms] {
        if {[$other getNet] ne "NULL" && [[$other getNet] getSigType] eq "SIGNAL"} {
          lappend queue [$other getNet]
        }
      }
    }
  }
  return $cells
}

# The port rows hold the read returns alone. Repair and legalization drop
# strip logic there, 150 um from its registers, since they are the nearest
# rows under a partition, so each legalization is followed by this. A
# placement blockage would also keep out the read returns' own hold buffers.
proc clear_port_rows {} {
  set block [ord::get_db_block]
  set part_low [[[$block findInst u_part0] getBBox] yMin]
  set strip_low [[[$block findInst u_part0] getBBox] yMax]
  set keep [read_return_cells]
  set moved 0
  foreach inst [$block getInsts] {
    lassign [$inst getLocation] x y
    if {$y >= $part_low || [$inst isFixed] || [[$inst getMaster] isBlock] || [dict exists $keep [$inst getName]]} {
      continue
    }
    $inst setLocation $x $strip_low
    incr moved
  }
  puts "place: $moved cells taken from the port rows to the strip"
  if {$moved} {
    detailed_placement
  }
}

# the partition's insertion from its clk pin to its registers at a pin slew,
# from the figures that its views session measured on the built partition:
# mean, least and greatest arrival, and the register count
proc partition_insertion {corner slew} {
  set path $::env(PART_VIEW_DIR)/pvc_part_$corner.insertion
  set file [open $path]
  set points {}
  foreach line [split [read $file] \n] {
    if {[regexp {^([0-9.]+) ([-0-9.]+) ([-0-9.]+) ([-0-9.]+) ([0-9]+)$} $line -> point_slew mean low high count]} {
      lappend points [list $point_slew $mean $low $high $count]
    }
  }
  close $file
  if {[llength $points] < 2} {
    error "clock: $path gives no insertion figures"
  }

  # linear between the two points around the slew, or along the last two
  set last [expr {[llength $points] - 2}]
  for {set index 0} {$index < $last && $slew > [lindex $points $index+1 0]} {incr index} {}
  set below [lindex $points $index]
  set above [lindex $points $index+1]
  set weight [expr {($slew - [lindex $below 0]) / double([lindex $above 0] - [lindex $below 0])}]
  set figures {}
  foreach field {1 2 3} {
    lappend figures [expr {[lindex $below $field] + $weight * ([lindex $above $field] - [lindex $below $field])}]
  }
  lappend figures [lindex $below 4]
  return $figures
}

# clock arrival at the partitions' registers: each clk pin's arrival, midway
# between early and late, with the insertion at that pin's slew
# {instance {mean least greatest registers}}
proc partition_register_arrivals {corner} {
  set found {}
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name == pvc_part" *] -filter "name == clk"] {
    with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      error "clock: no arrival of clk at [get_full_name $pin]"
    }
    with_output_to_variable text { report_slews -scenes $corner -digits 3 $pin }
    if {![regexp {\^ ([-0-9.]+):([-0-9.]+)} $text -> least_slew slew]} {
      error "clock: no slew at [get_full_name $pin]"
    }
    set arrival [expr {($early + $late) / 2.0}]
    lassign [partition_insertion $corner $slew] mean low high count
    dict set found [get_full_name [get_cells -of_objects $pin]] \
      [list [expr {$arrival + $mean}] [expr {$arrival + $low}] [expr {$arrival + $high}] $count]
  }
  return $found
}

# the top's registers and every register of the hierarchy at one corner:
# {top_mean hierarchy_mean least greatest partitions}
proc clock_balance {corner} {
  set top [register_clock_arrivals clk $corner]
  set parts [partition_register_arrivals $corner]
  set sum [tcl::mathop::+ {*}$top]
  set count [llength $top]
  set low [tcl::mathfunc::min {*}$top]
  set high [tcl::mathfunc::max {*}$top]
  dict for {name figures} $parts {
    lassign $figures mean part_low part_high part_count
    set sum [expr {$sum + $mean * $part_count}]
    incr count $part_count
    set low [expr {min($low, $part_low)}]
    set high [expr {max($high, $part_high)}]
  }
  list [expr {[tcl::mathop::+ {*}$top] / [llength $top]}] [expr {$sum / $count}] $low $high $parts
}

proc report_clock_arrivals {label} {
  foreach corner $::corners {
    lassign [clock_balance $corner] top hierarchy low high parts
    set part_means [lmap {name figures} $parts { lindex $figures 0 }]
    puts [format "clock %s %s: top registers %.1f ps, hierarchy %.1f ps (top %+.1f ps), partition registers %.1f to %.1f ps, every register %.1f to %.1f ps" \
      $label $corner $top $hierarchy [expr {$top - $hierarchy}] [tcl::mathfunc::min {*}$part_means] \
      [tcl::mathfunc::max {*}$part_means] $low $high]
  }
}
proc add_clock_buffer {load_pins name} {
  global block clock_pad_buffer
  set micron [$block getDbUnitsPerMicron]
  set box [[$block findITerm [get_full_name [lindex $load_pins 0]]] getBBox]
  set location [list [expr {double([$box xCenter]) / $micron}] [expr {double([$box yCenter]) / $micron}]]
  set buffer [insert_buffer -load_pins $load_pins -buffer_cell $clock_pad_buffer -buffer_name $name -net_name $name \
    -location $location]
  set inst [$block findInst [get_full_name $buffer]]
  [[$inst findITerm Y] getNet] setSigType CLOCK
  return $inst
}

proc remove_clock_buffer {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# loads that lead to the top's registers alone, on each net of the trunk from
# the clk port to the partitions
proc top_branch_loads {} {
  global block
  set trunk {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set net [[$inst findITerm clk] getNet]
    while {$net ne "NULL" && ![dict exists $trunk [$net getName]]} {
      dict set trunk [$net getName] $net
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} {
        break
      }
      set net [[[$driver getInst] findITerm A] getNet]
    }
  }
  set branches {}
  dict for {name net} $trunk {
    set loads {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || [[$inst getMaster] isBlock]} {
        continue
      }
      set on_trunk 0
      foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL" && [dict exists $trunk [[$pin getNet] getName]]} {
          set on_trunk 1
        }
      }
      if {$on_trunk} {
        continue
      }
      lappend loads "[$inst getName]/[[$iterm getMTerm] getName]"
    }
    if {[llength $loads]} {
      lappend branches $loads
    }
  }
  return $branches
}

# the top's mean register arrival and each partition's, averaged over the
# session's corners, since the two trees do not scale alike from SS to FF
proc corner_balance {} {
  set top 0.0
  set parts {}
  foreach corner $::corners {
    lassign [clock_balance $corner] corner_top hierarchy low high corner_parts
    set top [expr {$top + $corner_top / [llength $::corners]}]
    dict for {name figures} $corner_parts {
      dict set parts $name [expr {([dict exists $parts $name] ? [dict get $parts $name] : 0.0) + [lindex $figures 0] / [llength $::corners]}]
    }
  }
  list $top [dict map {name mean} $parts { list $mean }]
}

proc partition_mean {name} {
  set mean 0.0
  foreach corner $::corners {
    set mean [expr {$mean + [lindex [dict get [partition_register_arrivals $corner] $name] 0] / [llength $::corners]}]
  }
  return $mean
}

# after an edit, parasitics from the placement, or none for an extracted
# layout, whose new nets are short
proc estimate_clock {source} {
  if {$source ne "extraction"} {
    estimate_parasitics -$source
  }
}

# The partitions' registers are brought to the arrival of the top's own, as a
# mean over SS and FF, on the placement's estimate or the extraction. An early
# partition gets a buffer in front of its clk pin. When the latest partition is
# late by more than half a buffer, each branch of the top's tree gets one where
# it leaves the partitions' trunk. Each new buffer stands beside the pin that it
# drives, and is kept only if it brings them closer. The drivers are then sized
# to bring them nearest.
proc balance_clock_tree {source} {
  global block
  foreach inst [$block getInsts] {
    if {[string match clock_balance* [$inst getName]]} {
      unset_dont_touch [get_cells [$inst getName]]
    }
  }

  for {set round 0} {$round < 8} {incr round} {
    set changed 0
    lassign [corner_balance] top parts
    dict for {name figures} $parts {
      set gap [expr {$top - [lindex $figures 0]}]
      if {$gap <= 0} {
        continue
      }
      set inst [add_clock_buffer [get_pins $name/clk] clock_balance_part]
      estimate_clock $source
      set after [expr {$top - [partition_mean $name]}]
      if {abs($after) < $gap} {
        puts [format "clock: %s delayed by a buffer at its clk pin, from %+.1f to %+.1f ps against the top" $name $gap $after]
        incr changed
      } else {
        remove_clock_buffer $inst
        estimate_clock $source
      }
    }

    lassign [corner_balance] top parts
    set late [expr {[tcl::mathfunc::max {*}[lmap {name figures} $parts { lindex $figures 0 }]] - $top}]
    if {$late > 0} {
      set added {}
      foreach loads [top_branch_loads] {
        lappend added [add_clock_buffer [get_pins $loads] clock_balance_top]
      }
      estimate_clock $source
      lassign [corner_balance] top parts
      set after [expr {[tcl::mathfunc::max {*}[lmap {name figures} $parts { lindex $figures 0 }]] - $top}]
      set top_slow [lindex [clock_balance SS] 0]
      if {abs($after) < $late && $top_slow <= $::clock_target - $::clock_balance_headroom} {
        puts [format "clock: %d branches of the top delayed by a buffer, the latest partition from %+.1f to %+.1f ps against the top" \
          [llength $added] $late $after]
        incr changed
      } else {
        foreach inst $added {
          remove_clock_buffer $inst
        }
        estimate_clock $source
      }
    }
    if {!$changed} {
      break
    }
  }

  set sizes {}
  foreach size {BUFx2 BUFx3 BUFx4 BUFx5 BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f} {
    if {[get_lib_cells -quiet */${size}_ASAP7_75t_L] ne ""} {
      lappend sizes ${size}_ASAP7_75t_L
    }
  }
  # The top's branch buffers are sized together, or without them the first
  # buffers of the top's branches, then each partition's driver.
  set branch_buffers [lmap inst [$block getInsts] {
    if {![string match clock_balance_top* [$inst getName]]} continue
    get_cells [$inst getName]
  }]
  if {![llength $branch_buffers]} {
    foreach loads [top_branch_loads] {
      foreach load $loads {
        set inst [$block findInst [file dirname $load]]
        if {[string match BUF* [[$inst getMaster] getName]] && ![$inst isFixed]} {
          lappend branch_buffers [get_cells [$inst getName]]
        }
      }
    }
  }
  if {[llength $branch_buffers]} {
    set originals [lmap buffer $branch_buffers { get_property $buffer ref_name }]
    lassign [corner_balance] top parts
    set best ""
    set best_gap [expr {abs([tcl::mathop::+ {*}[lmap {name figures} $parts { lindex $figures 0 }]] / [dict size $parts] - $top)}]
    foreach size $sizes {
      foreach buffer $branch_buffers {
        replace_cell $buffer $size
      }
      estimate_clock $source
      lassign [corner_balance] top parts
      set gap [expr {abs([tcl::mathop::+ {*}[lmap {name figures} $parts { lindex $figures 0 }]] / [dict size $parts] - $top)}]
      if {$gap < $best_gap} {
        set best $size
        set best_gap $gap
      }
    }
    foreach buffer $branch_buffers original $originals {
      replace_cell $buffer [expr {$best eq "" ? $original : $best}]
    }
    estimate_clock $source
    puts [format "clock: %d branch buffers of the top sized to %s, partitions %.1f ps from the top" \
      [llength $branch_buffers] [expr {$best eq "" ? "their own sizes" : $best}] $best_gap]
  }

  lassign [corner_balance] top parts
  dict for {name figures} $parts {
    set net [[[$block findInst $name] findITerm clk] getNet]
    set driver [[$net getFirstOutput] getInst]
    if {[llength [$net getITerms]] != 2 || ![string match BUF* [[$driver getMaster] getName]]} {
      continue
    }
    set before [[$driver getMaster] getName]
    set best $before
    set best_gap [expr {abs($top - [lindex $figures 0])}]
    foreach size $sizes {
      replace_cell [get_cells [$driver getName]] $size
      estimate_clock $source
      set gap [expr {abs($top - [partition_mean $name])}]
      if {$gap < $best_gap} {
        set best $size
        set best_gap $gap
      }
    }
    replace_cell [get_cells [$driver getName]] $best
    puts [format "clock: %s driven by %s, was %s, %.1f ps from the top" $name $best $before $best_gap]
  }
  estimate_clock $source

  foreach inst [$block getInsts] {
    if {[string match clock_balance* [$inst getName]]} {
      set_dont_touch [get_cells [$inst getName]]
    }
  }
}
