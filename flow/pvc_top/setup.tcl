source flow/common/setup.tcl

set platform $::env(PLATFORM_DIR)
set sdc $::env(TOP_SDC)
set results $::env(TOP_OUT)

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

# clock tree
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_wire_layer M5
set clock_max_skew 60
set clock_max_slew 55
set clock_target 595
set clock_pad_buffer BUFx4_ASAP7_75t_L

# repair, at both corners
# sign-off found port paths up to 19 ps short that the flow had passed at a
# margin of 5 ps (pvc_top-signoff-2)
set setup_margin 25
set hold_margin 20

# routing
set signal_layers M2-M7
set clock_layers M4-M7
# The strip's horizontal layers are full beside the centre, where the record
# and fill buses meet the partition pins, so global routing gets every track.
set route_adjustment 0.0
set route_top_layer M7
set fill_cells {DECAPx*_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
set extraction_rules $::env(PLATFORM_DIR)/rcx_patterns.rules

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

# mean arrival of clk at the top's registers and at the partitions' own
# registers (pin arrival and the insertion that the view gives), by corner
proc report_clock_arrivals {label} {
  foreach corner $::corners {
    set pins {}
    foreach pin [get_pins -of_objects [get_cells -filter "ref_name == pvc_part" *] -filter "name == clk"] {
      with_output_to_variable text { report_arrival -scene $corner -digits 1 $pin }
      if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        lappend pins $late
      }
    }
    set low [tcl::mathfunc::min {*}$pins]
    set high [tcl::mathfunc::max {*}$pins]
    puts [format "clock %s %s: top registers %.1f ps, partition clk pins %.1f to %.1f ps" \
      $label $corner [mean_clock_arrival clk $corner] $low $high]
  }
}
