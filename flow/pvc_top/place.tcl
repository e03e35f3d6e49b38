source flow/pvc_top/setup.tcl

read_db $::env(TOP_OUT)/pdn.odb
read_sdc $::env(TOP_SDC)
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# Scan inputs are constant in func mode but shift in test, so they are freed
# here to get their port buffers and repeaters.
unset_case_analysis [get_ports scan_in*]

# a buffer on every port that switches
buffer_ports

# Inputs that reach nothing but partition pins (read returns and the
# partitions' scan inputs) are passed over by buffer_ports while the partition
# has no timing view, so they get their buffers here. The buffers are held
# and put back at their ports after global placement, since a two-pin net
# leaves them anywhere along the wire and repair then drives a long scan
# input from an inverter at the port.
set block [ord::get_db_block]
set port_buffers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || ![regexp {^(rd|scan_in)} [$bterm getName] -> kind]} {
    continue
  }
  set loads [lmap iterm [$net getITerms] { [[$iterm getInst] getMaster] getName }]
  if {[lsort -unique $loads] eq "pvc_part"} {
    set buffer [insert_buffer -net [$net getName] -buffer_cell BUFx4_ASAP7_75t_R -buffer_name ${kind}_input -net_name ${kind}_input]
    set_dont_touch $buffer
    lappend port_buffers [list $bterm [$block findInst [get_full_name $buffer]]]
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
  if {[regexp {^u_(?:rec_merge|act_queue)\.g_(pair|half)\[(\d)\]\.} $name -> level node]} {
    return [list $level $node]
  }
  if {[regexp {^(u_fill_dist\.(pair|half)_\w+|u_regs\.cfg_(pair|half)_\w+)\[(\d+)\]} $name -> vector level other index]} {
    if {$level eq ""} {
      set level $other
    }
    set nodes [expr {$level eq "pair" ? 4 : 2}]
    return [list $level [expr {$index * $nodes / $vector_size($vector)}]]
  }
  if {[regexp {^u_(?:fill_dist\.credit_near|regs\.fill_error_near)\[(\d)\]} $name -> partition]} {
    return [list half [expr {$partition / 4}]]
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
  if {[regexp {^u_(act_queue|regs)\.} $name]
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
  if {[regexp {^(u_fill_dist\.(?:pair|half)_\w+|u_regs\.cfg_(?:pair|half)_\w+)\[(\d+)\]} [string map {\\ {}} [$inst getName]] -> vector index]} {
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

global_placement -timing_driven -virtual_cts -density 0.6

# The regions only steer global placement: buffers that repair adds in a
# group's net join that group, and legalization would drag them back into
# its region from wherever they were put.
foreach name [array names group] {
  set region [$group($name) getRegion]
  odb::dbGroup_destroy $group($name)
  odb::dbRegion_destroy $region
}

foreach pair $port_buffers {
  lassign $pair bterm buffer
  set pin [$bterm getBBox]
  set x [expr {min(max([$pin xCenter], [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
  set y [expr {min(max([$pin yCenter], [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
  $buffer setLocation $x $y
}

estimate_parasitics -placement
repair_design
repair_timing -setup -skip_pin_swap -repair_tns 100
detailed_placement

estimate_parasitics -placement
repair_timing -setup -skip_pin_swap -repair_tns 100
repair_design
detailed_placement
check_placement

# placed timing at the slow corner, ideal clocks
set reports $::env(TOP_OUT)/reports
file mkdir $reports
check_setup -verbose > $reports/place_check_setup.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock -fields {fanout capacitance slew} > $reports/place_setup.rpt
report_checks -path_delay min -group_path_count 5 > $reports/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_design_area

write_db $::env(TOP_OUT)/place.odb
write_def $::env(TOP_OUT)/place.def
write_verilog $::env(TOP_OUT)/place.v
