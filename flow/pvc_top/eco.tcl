set corners {SS FF}
source flow/pvc_top/setup.tcl
source flow/common/report.tcl
source flow/common/eco.tcl

# The port budgets count from the register nearest the mean clock arrival,
# which is chosen when the constraints are read. Read before the parasitics,
# the choice lay 18 ps before sign-off's at SS and left the fill inputs without
# setup at sign-off (pvc_top-clock-3), so the constraints come after the
# routed extraction here, and the extraction is read again for their loads.
set ::clock_tree_built 1
read_db $results/route.odb
read_spef $results/route.spef
read_sdc $sdc
free_top_test_ports
wire_values
repair_to_limits_only
set_wire_rc -clock -layer $clock_wire_layer
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment

read_spef $results/route.spef
report_stage $results/reports eco_before
report_clock_arrivals "routed"

# Hold buffers between the read-return ports and the partition pins were put
# in while the tree was only estimated, and each later stage added more: on
# one layout rd_valid[8] had five and held by 80 ps at FF while its setup
# missed by 4 ps at SS. They go, and hold repair on the extracted and balanced
# layout puts back whatever is needed.
set block [ord::get_db_block]
set ready_holds {}
set ready_nets {}
foreach bterm [$block getBTerms] {
  if {![string match rd_* [$bterm getName]] || [$bterm getNet] eq "NULL"} {
    continue
  }
  set forward [expr {[$bterm getIoType] eq "INPUT"}]
  set queue [list [$bterm getNet]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] == $forward || [$inst findITerm A] eq "NULL"
          || ![regexp {^(hold|input|output)} [$inst getName] -> kind]} {
        continue
      }
      set input [[$inst findITerm A] getNet]
      set output [[$inst findITerm Y] getNet]
      if {$kind eq "hold"} {
        lappend ready_holds [$inst getName]
        lappend ready_nets [$input getName] [$output getName]
      }
      lappend queue [expr {$forward ? $output : $input}]
    }
  }
}
puts "eco: [llength $ready_holds] hold buffers between the read-return ports and the partitions"

# Hold buffers on paths within the setup margin go as well, so that hold
# repair puts back what is needed at the endpoints that need it, off the paths
# that other endpoints share (rec_tready to the record buffer missed by 7 ps
# at SS through three of them).
set setup_holds 0
foreach path_end [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max $setup_margin] {
  foreach point [get_property $path_end points] {
    if {[catch {get_cells -of_objects [get_property $point pin]} inst] || $inst eq ""} {
      continue
    }
    set name [get_full_name $inst]
    if {[string match hold* $name] && [lsearch -exact $ready_holds $name] < 0} {
      set odb_inst [$block findInst $name]
      lappend ready_holds $name
      lappend ready_nets [[[$odb_inst findITerm A] getNet] getName] [[[$odb_inst findITerm Y] getNet] getName]
      incr setup_holds
    }
  }
}
puts "eco: $setup_holds hold buffers on paths within the setup margin"

# One round of repair on the extracted layout. The placement's estimate of
# the tree leaves the partitions' registers up to 16 ps late against the top's
# once routed, so the tree is balanced again on the extraction first.
set before [cell_snapshot]
remove_fillers
global_route -start_incremental
balance_clock_tree extraction
report_clock_arrivals "balanced on the extraction"

# The routed tree ends short of the placement's estimate (570.9 against
# 585.9 ps in release 1.4), so the clk port is padded again on the
# extraction. Each pad takes the size that brings the hierarchy nearest the
# target, and is kept only if that is nearer than without it.
set port [[$block findBTerm clk] getBBox]
set pads {}
foreach inst [$block getInsts] {
  if {[string match clock_pad_* [$inst getName]]} {
    lappend pads [get_cells [$inst getName]]
    unset_dont_touch [get_cells [$inst getName]]
  }
}
set pad_index [llength $pads]
for {set step 0} {$step < 8} {incr step} {
  set unpadded [lindex [clock_balance SS] 1]
  if {$unpadded >= $clock_target} {
    break
  }
  set name clock_pad_$pad_index
  set buffer [insert_buffer -net clk -buffer_cell $clock_pad_buffer -buffer_name $name -net_name $name]
  set inst [$block findInst [get_full_name $buffer]]
  $inst setLocation [$port xCenter] [expr {[$port yMin] - ($pad_index % 4 + 1) * 270}]
  [[$inst findITerm Y] getNet] setSigType CLOCK
  set best ""
  set best_gap [expr {$clock_target - $unpadded}]
  foreach size $clock_pad_sizes {
    replace_cell $buffer $size
    set gap [expr {abs([lindex [clock_balance SS] 1] - $clock_target)}]
    if {$gap < $best_gap} {
      set best $size
      set best_gap $gap
    }
  }
  if {$best eq ""} {
    remove_clock_buffer $inst
    puts [format "eco: no pad brings the hierarchy nearer the %.0f ps target than %.1f ps" $clock_target $unpadded]
    break
  }
  replace_cell $buffer $best
  lappend pads $buffer
  puts [format "eco: pad %s of %s takes the hierarchy from %.1f to %.1f ps" [get_full_name $buffer] $best $unpadded \
    [lindex [clock_balance SS] 1]]
  incr pad_index
}

# A pad moves the mean by 15 ps or more, so the last pad and the root buffer
# after the pads are then sized together to bring the mean nearest the target.
set net [[$block findBTerm clk] getNet]
while 1 {
  set loads [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} continue; $iterm getInst }]
  if {[llength $loads] != 1} {
    error "eco: a net of the clock root after the pads has [llength $loads] loads"
  }
  if {![string match clock_pad_* [[lindex $loads 0] getName]]} {
    break
  }
  set last_pad [get_cells [[lindex $loads 0] getName]]
  set net [[[lindex $loads 0] findITerm Y] getNet]
}
set root [get_cells [[lindex $loads 0] getName]]
set sized [list $root]
set choices [lmap size $clock_root_sizes { list $size }]
if {[llength $pads]} {
  lappend sized $last_pad
  set choices [concat {*}[lmap root_size $clock_root_sizes { lmap pad_size $clock_pad_sizes { list $root_size $pad_size } }]]
}
set originals [lmap cell $sized { get_property $cell ref_name }]
set best $originals
set best_gap [expr {abs([lindex [clock_balance SS] 1] - $clock_target)}]
foreach choice $choices {
  foreach cell $sized size $choice {
    replace_cell $cell $size
  }
  set gap [expr {abs([lindex [clock_balance SS] 1] - $clock_target)}]
  if {$gap < $best_gap} {
    set best $choice
    set best_gap $gap
  }
}
foreach cell $sized size $best {
  replace_cell $cell $size
}
puts [format "eco: %s sized to %s, was %s, hierarchy %.1f ps" [lmap cell $sized { get_full_name $cell }] $best $originals \
  [lindex [clock_balance SS] 1]]
foreach buffer $pads {
  set_dont_touch $buffer
}
report_clock_arrivals "padded on the extraction"
set clock_changes [llength [lmap {name cell} [cell_snapshot] {
  if {[dict exists $before $name] && [dict get $before $name] eq $cell} continue
  set name
}]]
puts "eco: $clock_changes clock buffers added or sized"
set hold_last_margin 5
if {$clock_changes || [llength $ready_holds] || [worst_slack_of max] < 0 || [worst_slack_of min] < 0 || [electrical_violations] > 0} {
  if {[llength $ready_holds]} {
    remove_buffers {*}$ready_holds
    foreach name $ready_nets {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  repair_design
  repair_timing -setup -setup_margin $eco_setup_margin
  repair_timing -hold -hold_margin $hold_margin -setup_margin $hold_setup_margin

  # Hold repair without a setup margin took port paths down to a few
  # picoseconds, which sign-off read 4.6 ps worse (rel_ready, -1.1 ps), so
  # setup gets a second round.
  repair_timing -setup -setup_margin $eco_setup_margin
  repair_timing -hold -hold_margin $hold_margin -setup_margin $hold_setup_margin

  # An endpoint that cannot reach the hold margin within the setup margin is
  # passed over whole (RSZ-0064): one candidate kept -6.5 ps at FF on
  # rec_tready into the record root's head_data[59], which had 51 ps of setup
  # at SS (release-1.5-trial-2). A last round aims at a small margin.
  repair_timing -hold -hold_margin $hold_last_margin -setup_margin $hold_setup_margin
  detailed_placement
  clear_port_rows
  unroute_changed $before
  global_route -end_incremental
  filler_placement $fill_cells
  global_connect
  check_placement -verbose
  detailed_route -output_drc $results/reports/eco_drc.rpt -top_routing_layer $route_top_layer
  check_antennas -report_file $results/reports/eco_antenna.rpt
} else {
  global_route -end_incremental
  filler_placement $fill_cells
  global_connect
  puts "eco: nothing fails on the extracted layout"
}

save_stage $results eco

extract_layout $results/eco.def $results/eco.spef $::env(PART_LEF)
read_spef $results/eco.spef

# The repair times its own changes on estimated wires, and once they were
# routed and extracted the same head_data[59] missed hold again by 6.1 ps at
# FF where the repair had left it met (release-1.5-trial-2). Hold misses on
# the extracted layout get one more round of their own.
set hold_worst [worst_slack_of min]
if {$hold_worst < $hold_last_margin} {
  puts [format "eco: hold %.1f ps on the extraction, one more round" $hold_worst]
  set before [cell_snapshot]
  remove_fillers
  global_route -start_incremental
  repair_timing -hold -hold_margin $hold_last_margin -setup_margin $hold_setup_margin
  detailed_placement
  clear_port_rows
  unroute_changed $before
  global_route -end_incremental
  filler_placement $fill_cells
  global_connect
  check_placement -verbose
  detailed_route -output_drc $results/reports/eco_drc.rpt -top_routing_layer $route_top_layer
  check_antennas -report_file $results/reports/eco_antenna.rpt
  save_stage $results eco
  extract_layout $results/eco.def $results/eco.spef $::env(PART_LEF)
  read_spef $results/eco.spef
}
report_stage $results/reports eco
report_clock_arrivals "after the repair"
