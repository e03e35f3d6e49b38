source flow/pvc_top/setup.tcl
source flow/common/scan.tcl
source flow/pvc_top/scan.tcl

load_stage $::env(TOP_OUT)/pdn.odb $sdc
wire_values
repair_to_limits_only
set_routing_layers -signal $signal_layers -clock $clock_layers

# Test ports are constant in func mode but switch in shift, so they are freed
# here to get their port buffers, buffer trees and hold repair.
free_top_test_ports

# a buffer on every port that switches
buffer_ports

# The buffers of the read-return and partition scan ports are held and put
# back at their ports after global placement, since a two-pin net leaves them
# anywhere along the wire. Inputs that buffer_ports passed over get theirs here.
set block [ord::get_db_block]
set port_buffers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {![regexp {^(rd|scan_in)} [$bterm getName] -> kind] || $net eq "NULL" || [llength [$net getITerms]] == 0} {
    continue
  }
  set cells [lmap iterm [$net getITerms] { $iterm getInst }]
  if {[$bterm getIoType] eq "INPUT" && [lsort -unique [lmap cell $cells { [$cell getMaster] getName }]] eq "pvc_part"} {
    set buffer [insert_buffer -net [$net getName] -buffer_cell BUFx4_ASAP7_75t_R -buffer_name ${kind}_input -net_name ${kind}_input]
    set cells [list [$block findInst [get_full_name $buffer]]]
  }
  if {[llength $cells] == 1 && ![[[lindex $cells 0] getMaster] isBlock]} {
    set_dont_touch [get_cells [[lindex $cells 0] getName]]
    lappend port_buffers [list $bterm [lindex $cells 0]]
  }
}

# The record, fill, queue and configuration trees keep their nodes over the
# channels: pair nodes between partitions 2k and 2k+1, half nodes at the
# quarter points. Wirelength alone pulls every node towards the strip's centre.
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set strip_low [[[$block findInst u_part0] getBBox] yMax]

proc channel_centre {west} {
  set block [ord::get_db_block]
  set left [[$block findInst u_part$west] getBBox]
  set right [[$block findInst u_part[expr {$west + 1}]] getBBox]
  expr {([$left xMax] + [$right xMin]) / 2}
}

# region of a register, from its name; flat vectors are split evenly over the
# nodes of their level
proc region_of {name} {
  global vector_size
  if {[regexp {^(?:u_(?:rec_merge|act_queue|fill_dist)\.)?g_(pair|half)(?:_gate)?\[(\d)\]\.} $name -> level node]} {
    return [list $level $node]
  }
  if {[regexp {^(u_regs\.cfg_(pair|half)_\w+)\[(\d+)\]} $name -> vector level index]} {
    set nodes [expr {$level eq "pair" ? 4 : 2}]
    return [list $level [expr {$index * $nodes / $vector_size($vector)}]]
  }
  if {[regexp {^(?:rec|rel)_pending\[(\d)\]} $name -> partition]} {
    return [list pair [expr {$partition / 2}]]
  }
  if {[regexp {^u_rec_merge\.u_root\.} $name]} {
    return {records 0}
  }
  if {[regexp {^u_fill_dist\.} $name]} {
    return {fill 0}
  }
  if {[regexp {^u_rst_sync\.} $name]} {
    return {reset 0}
  }
  if {[regexp {^u_(act_queue|regs)\.} $name] || [regexp {^(u_core_gate\.|fill_error_taken)} $name]
      || [regexp {^u_apb\.(access_|response_|armed|acknowledge|reset_status|u_request_sync)} $name]} {
    return {centre 0}
  }
  if {[regexp {^u_(apb|prst_sync)\.} $name]} {
    return {apb 0}
  }
  return {}
}

# Synthesis drops constant bits, so a vector's width is taken from its
# highest index.
array set vector_size {}
foreach inst [$block getInsts] {
  if {[regexp {^(u_regs\.cfg_(?:pair|half)_\w+)\[(\d+)\]} [string map {\\ {}} [$inst getName]] -> vector index]} {
    if {![info exists vector_size($vector)] || $index >= $vector_size($vector)} {
      set vector_size($vector) [expr {$index + 1}]
    }
  }
}

# Regions: the tree nodes span the strip's height over their channel. At the
# centre the record root and the fill port and queue sit at the north edge
# beside their ports, the action queue, register file and clk side of the apb
# bridge below them. The reset synchronizer sits between the fill and record
# ports, since the ready outputs are forced low straight from its output.
proc guide {name centre low high bottom top} {
  global block dbu group
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {$centre + round($low * $dbu)}] $bottom [expr {$centre + round($high * $dbu)}] $top
  set group([string map {_ ,} $name]) [odb::dbGroup_create $region $name]
}

set top [$core yMax]
set port_side [expr {$top - round(30 * $dbu)}]
for {set node 0} {$node < 4} {incr node} {
  guide pair_$node [channel_centre [expr {2 * $node}]] -20 20 $strip_low $top
}
for {set node 0} {$node < 2} {incr node} {
  guide half_$node [channel_centre [expr {4 * $node + 1}]] -20 20 $strip_low $top
}
set middle [channel_centre 3]
guide fill_0 $middle -60 0 $port_side $top
guide records_0 $middle 0 60 $port_side $top
guide reset_0 $middle -6 6 $port_side $top
guide centre_0 $middle -50 50 $strip_low $top

# the pclk side of the apb bridge beside its ports on the west edge
guide apb_0 [$core xMin] 0 60 $strip_low $top

foreach inst [$block getInsts] {
  set region [region_of [string map {\\ {}} [$inst getName]]]
  if {$region ne ""} {
    $group([join $region ,]) addInst $inst
  }
}
foreach name [lsort [array names group]] {
  puts "region $name: [llength [$group($name) getInsts]] registers"
}

global_placement -timing_driven -routability_driven -virtual_cts -density 0.35

# The regions only steer global placement: buffers that repair adds in a
# group's net join that group, and legalization would drag them back into
# its region from wherever they were put.
foreach name [array names group] {
  set region [$group($name) getRegion]
  odb::dbGroup_destroy $group($name)
  odb::dbRegion_destroy $region
}

# The fill input registers go straight under their pins, which leaves the
# port budget to the wire from the die edge alone.
set top_row [expr {[$core yMax] - round(0.27 * $dbu)}]
set port_registers {}
foreach bterm [$block getBTerms] {
  if {![string match fill_t* [$bterm getName]] || [$bterm getIoType] ne "INPUT"} {
    continue
  }
  set nets [list [$bterm getNet]]
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend nets [[$inst findITerm Y] getNet]
    }
  }
  set x [[$bterm getBBox] xCenter]
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [[$inst getMaster] isSequential]} {
        $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $top_row
        lappend port_registers $inst
      }
    }
  }
}
puts "place: [llength $port_registers] fill input registers under their pins"

# Repair leaves long nets from partition outputs unbuffered, so each one
# gets a buffer beside its pin, from which repair can go on.
set count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "pvc_part"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL" || [llength [$net getITerms]] < 2} {
      continue
    }
    set box [$net getTermBBox]
    if {[$box dx] + [$box dy] < 50 * $dbu} {
      continue
    }
    set pin [$iterm getBBox]
    set name "part_out_buffer_$count"
    set buffer [insert_buffer -net [$net getName] -buffer_cell BUFx6f_ASAP7_75t_R -buffer_name $name -net_name $name]
    set_dont_touch $buffer
    set y [expr {[$pin yMax] > $strip_low ? $strip_low + round(1.08 * $dbu) : [$core yMin]}]
    [$block findInst [get_full_name $buffer]] setLocation [$pin xCenter] $y
    incr count
  }
}
puts "place: $count partition outputs buffered beside their pins"

# the top's own chains, by location, with buffers at their scan inputs
stitch_top_chains 3 scan_in scan_out $scan_buffer $sync_first_stage
for {set chain 0} {$chain < 4} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  set buffer [insert_buffer -net [[$bterm getNet] getName] -buffer_cell BUFx4_ASAP7_75t_R \
    -buffer_name scan_in_buffer_$chain -net_name scan_in_buffer_$chain]
  set_dont_touch $buffer
  lappend port_buffers [list $bterm [$block findInst [get_full_name $buffer]]]
}

# spare sets over the port rows and the strip, kept out of the chains stitched above
source flow/common/spares.tcl
insert_spares $spare_pitch

foreach pair $port_buffers {
  lassign $pair bterm buffer
  set pin [$bterm getBBox]
  set x [expr {min(max([$pin xCenter], [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
  set y [expr {min(max([$pin yCenter], [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
  $buffer setLocation $x $y
}

# read-return buffers and fill input registers fixed at their ports
detailed_placement
foreach pair $port_buffers {
  lassign $pair bterm buffer
  if {[string match rd_* [$bterm getName]]} {
    $buffer setPlacementStatus FIRM
  }
}
foreach register $port_registers {
  $register setPlacementStatus FIRM
}
hold_spares
clear_port_rows

# The ready outputs are forced low straight from the reset synchronizer. Left
# among the loads of the core reset, repair hung the fill_tready gate eight
# buffers down the reset's tree, 281 ps from the synchronizer, and flat timing
# missed that output by 14.3 ps. The gates that drive outputs from the reset
# get a branch of their own at the synchronizer, and the synchronizer's own
# net is held from repair, which otherwise buffers that branch down the tree
# again.
set sync [$block findInst {u_rst_sync.u_sync.stage2$_DFF_P_}]
set sync_net [[$sync findITerm QN] getNet]
set inverted [dict create [$sync_net getName] 0]
set queue [list $sync_net]
while {[llength $queue]} {
  set queue [lassign $queue net]
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {![$iterm isInputSignal] || ![regexp {^(BUF|INV)} $master -> kind]} {
      continue
    }
    set next [[[$iterm getInst] findITerm Y] getNet]
    if {$next ne "NULL" && ![dict exists $inverted [$next getName]]} {
      dict set inverted [$next getName] [expr {[dict get $inverted [$net getName]] ^ ($kind eq "INV")}]
      lappend queue $next
    }
  }
}
set output_gates {0 {} 1 {}}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} {
    continue
  }
  set driver [[$bterm getNet] getFirstOutput]
  if {$driver ne "NULL" && [string match output* [[$driver getInst] getName]]} {
    set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
  }
  if {$driver eq "NULL" || [[[$driver getInst] getMaster] isBlock] || [regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  foreach iterm [[$driver getInst] getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [dict exists $inverted [[$iterm getNet] getName]]} {
      dict lappend output_gates [dict get $inverted [[$iterm getNet] getName]] $iterm
    }
  }
}
set sync_box [$sync getBBox]
set branches {}
foreach {parity iterms} $output_gates {
  if {![llength $iterms]} {
    continue
  }
  set name [expr {$parity ? "ready_reset_inverter" : "ready_reset_buffer"}]
  set branch_net [odb::dbNet_create $block ${name}_out]
  set branch [odb::dbInst_create $block [[ord::get_db] findMaster [expr {$parity ? "INVx4_ASAP7_75t_R" : "BUFx4_ASAP7_75t_R"}]] $name]
  [$branch findITerm A] connect $sync_net
  [$branch findITerm Y] connect $branch_net
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $branch_net
  }
  $branch setLocation [$sync_box xMax] [$sync_box yMin]
  lappend branches $name
  puts "place: [llength $iterms] output gates on $name: [lmap iterm $iterms { [$iterm getInst] getName }]"
}
if {![llength $branches]} {
  error "place: no output gate reads the core reset"
}

# The top's chain leaves the synchronizer on that held net, where hold repair
# cannot reach the next flop's scan input. One candidate missed hold there by
# 9.0 ps at FF, into a flop clocked 57 ps later behind the core gate
# (release-1.5-trial-1), so the scan load gets a buffer and a net of its own.
set scan_loads [lmap iterm [$sync_net getITerms] {
  if {[[$iterm getMTerm] getName] ne "SI"} continue
  set iterm
}]
if {[llength $scan_loads] != 1} {
  error "place: the core reset synchronizer drives [llength $scan_loads] scan inputs"
}
set scan_branch [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] reset_scan_buffer]
set scan_branch_net [odb::dbNet_create $block reset_scan_net]
[$scan_branch findITerm A] connect $sync_net
[$scan_branch findITerm Y] connect $scan_branch_net
[lindex $scan_loads 0] disconnect
[lindex $scan_loads 0] connect $scan_branch_net
$scan_branch setLocation [$sync_box xMax] [$sync_box yMax]
lappend branches reset_scan_buffer

detailed_placement
clear_port_rows
foreach name $branches {
  set_dont_touch [get_cells $name]
}
foreach name [lrange $branches 0 end-1] {
  set_dont_touch [get_nets ${name}_out]
}
set_dont_touch [get_nets [$sync_net getName]]

estimate_parasitics -placement
repair_design
repair_timing -setup -skip_pin_swap -repair_tns 100
detailed_placement
clear_port_rows

estimate_parasitics -placement
repair_timing -setup -skip_pin_swap -repair_tns 100
repair_design

# Timing repair takes a port buffer out where it finds one in its way, but
# every switching port must keep one. A port left without gets its buffer
# back beside its pin, held from here on.
set restored 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getName] in {clk pclk} || $net eq "NULL"} {
    continue
  }
  if {[$bterm getIoType] eq "INPUT"} {
    set iterms [$net getITerms]
  } else {
    set iterms [list [$net getFirstOutput]]
  }
  if {![llength $iterms] || [lindex $iterms 0] eq "NULL"} {
    continue
  }
  set inst [[lindex $iterms 0] getInst]
  if {[llength $iterms] == 1 && [string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  set name port_buffer_$restored
  set buffer [insert_buffer -net [$net getName] -buffer_cell BUFx4_ASAP7_75t_R -buffer_name $name -net_name $name]
  set_dont_touch $buffer
  set pin [$bterm getBBox]
  [$block findInst [get_full_name $buffer]] setLocation [expr {min(max([$pin xCenter], [$core xMin]), [$core xMax] - 1000)}] \
    [expr {min(max([$pin yCenter], [$core yMin]), [$core yMax] - 1000)}]
  puts "place: port buffer put back on [$bterm getName]"
  incr restored
}
if {$restored} {
  estimate_parasitics -placement
  repair_timing -setup -skip_pin_swap -repair_tns 100
}

# Every port buffer is then put beside its pin and held there once legal, as in
# the partition. One that repair left far from its pin gives the timing view a
# lumped wire: the buffer of rel_ready stood 100 um away and the view read its
# setup 9.8 ps optimistic at FF.
set held {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getName] in {clk pclk} || $net eq "NULL" || [$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getIoType] eq "INPUT"} {
    set iterms [$net getITerms]
  } else {
    set iterms [list [$net getFirstOutput]]
  }
  if {[llength $iterms] != 1 || [lindex $iterms 0] eq "NULL"} {
    continue
  }
  set inst [[lindex $iterms 0] getInst]
  if {![string match BUF* [[$inst getMaster] getName]] || [$inst getPlacementStatus] eq "FIRM"} {
    continue
  }
  set pin [$bterm getBBox]
  $inst setLocation [expr {min(max([$pin xCenter], [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}] \
    [expr {min(max([$pin yCenter], [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
  lappend held $inst
}

detailed_placement
clear_port_rows
check_placement
foreach inst $held {
  $inst setPlacementStatus FIRM
}
puts "place: [llength $held] more port buffers held beside their pins"

# placed timing at the slow corner, ideal clocks
set reports $results/reports
file mkdir $reports
check_setup -verbose > $reports/place_check_setup.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock -fields {fanout capacitance slew} > $reports/place_setup.rpt
report_checks -path_delay min -group_path_count 5 > $reports/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_design_area

global_connect
spare_map $results/place_spares.csv $spare_reach
save_stage $results place
write_verilog $results/place.v
