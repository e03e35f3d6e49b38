# A valid codeword of lane L with any state saturated takes relocate (2). The
# verdict register of lane L, bit B is u_verdict.verdict[2L+B]. Neither has a
# clock gate of its own: each holds its value through a hold term merged into
# the gate in front of its D pin, with ~valid and the register's own output on
# one side and the new value, gated by valid, on the other. The change gates
# that new value with clear(L) = valid(L) and none saturated(L):
#   bit 1: D = not (clear and keep or ~valid and QN), an AOI22 in place of the
#          old hold gate, where keep is the old gate's "no state over its
#          relocate threshold" input
#   bit 0: the valid input of the load term becomes clear, or, where valid
#          enters that term through an AOI21 as ~valid, that input becomes
#          not clear
# When the result is not valid, clear is 0 and both registers keep their value
# as before. The old bit-1 hold gate and its buffers are left without a load.

# the one register whose name matches
proc register_named {pattern} {
  set found [get_cells -quiet $pattern]
  if {[llength $found] != 1} {
    error "spare eco: [llength $found] registers match $pattern"
  }
  return [get_full_name $found]
}

# driver of a net, through buffers and inverters: {instance inversions}
proc driver_through_buffers {net_name} {
  global block
  set net [$block findNet $net_name]
  set inversions 0
  while 1 {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      error "spare eco: net [$net getName] has no driver"
    }
    set master [[$driver getMaster] getName]
    if {![regexp {^(BUF|INV)} $master -> kind]} {
      return [list $driver $inversions]
    }
    if {$kind eq "INV"} {
      incr inversions
    }
    set net [[$driver findITerm A] getNet]
  }
}

# +1 if the net carries the register's true value, -1 if its inverse, else 0
proc polarity_of {net_name register} {
  lassign [driver_through_buffers $net_name] driver inversions
  if {[string map {\\ {}} [$driver getName]] ne [string map {\\ {}} $register]} {
    return 0
  }
  return [expr {$inversions % 2 ? 1 : -1}]
}

# The lane's none-saturated net is the output of the AND cell whose fan-in
# starts at exactly the lane's eight count-saturated registers.
proc none_saturated_net {lane} {
  set registers [lsort [lmap cell [get_cells "g_lane\\\[$lane\\\].u_lane.result_saturated*"] { get_full_name $cell }]]
  if {[llength $registers] != 8} {
    error "spare eco: lane $lane has [llength $registers] count-saturated registers"
  }
  set found {}
  foreach cell [get_cells -filter "ref_name =~ AND*"] {
    set output [get_pins -of_objects $cell -filter "direction == output"]
    set starts [lsort -unique [lmap start [get_fanin -to $output -only_cells -startpoints_only] { get_full_name $start }]]
    if {$starts eq $registers} {
      lappend found [get_full_name [get_nets -of_objects $output]]
    }
  }
  if {[llength $found] != 1} {
    error "spare eco: lane $lane has [llength $found] none-saturated nets: $found"
  }
  return [lindex $found 0]
}

# the keep input of a bit-1 hold gate (OAI21 or OAI22): the input outside the
# group that holds the register's own output, and not ~valid
proc keep_input {gate register valid} {
  set master [[$gate getMaster] getName]
  if {[string match OAI21* $master]} {
    set groups {{A1 A2} {B}}
  } elseif {[string match OAI22* $master]} {
    set groups {{A1 A2} {B1 B2}}
  } else {
    error "spare eco: hold gate [$gate getName] is a $master"
  }
  set keep {}
  foreach group $groups {
    set own 0
    foreach pin $group {
      if {[polarity_of [[[$gate findITerm $pin] getNet] getName] $register] == -1} {
        set own 1
      }
    }
    if {$own} {
      continue
    }
    foreach pin $group {
      set net [[[$gate findITerm $pin] getNet] getName]
      if {[polarity_of $net $valid] == 0} {
        lappend keep $net
      }
    }
  }
  if {[llength $keep] != 1} {
    error "spare eco: hold gate [$gate getName] has keep inputs {$keep}"
  }
  return [lindex $keep 0]
}

# complete spare sets, nearest to the verdict registers first
set verdict_registers [lmap bit {0 1 2 3} { register_named "u_verdict.verdict\\\[$bit\\\]*" }]
set centre_x 0
set centre_y 0
foreach name $verdict_registers {
  lassign [[$block findInst $name] getLocation] x y
  set centre_x [expr {$centre_x + $x / 4}]
  set centre_y [expr {$centre_y + $y / 4}]
}
set distances {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_nand2_0$} [$inst getName] -> set]} {
    lassign [$inst getLocation] x y
    lappend distances [list $set [expr {abs($x - $centre_x) + abs($y - $centre_y)}]]
  }
}
set sets [lmap pair [lsort -integer -index 1 $distances] { lindex $pair 0 }]

# lane 0 holds the least slack, so it takes the nearest set
foreach lane {0 1} {
  set set [lindex $sets $lane]
  set low [lindex $verdict_registers [expr {2 * $lane}]]
  set high [lindex $verdict_registers [expr {2 * $lane + 1}]]
  set valid [register_named "g_lane\\\[$lane\\\].u_lane.result_valid*"]
  set not_valid [pin_net $valid QN]
  set none_saturated [none_saturated_net $lane]
  puts "spare eco: lane $lane in set $set, ~valid $not_valid, none saturated $none_saturated"

  # clear = valid and none saturated
  set any saturated_relocate_any_$lane
  set clear saturated_relocate_clear_$lane
  spare_connect spare_${set}_inv_0 A $none_saturated
  spare_connect spare_${set}_inv_0 Y $any
  spare_connect spare_${set}_nor2_0 A $not_valid
  spare_connect spare_${set}_nor2_0 B $any
  spare_connect spare_${set}_nor2_0 Y $clear

  # bit 1: a new hold gate
  lassign [driver_through_buffers [pin_net $high D]] gate inversions
  if {$inversions} {
    error "spare eco: $high/D is inverted from [$gate getName]"
  }
  set keep [keep_input $gate $high $valid]
  puts "spare eco: $high holds through [$gate getName] ([[$gate getMaster] getName]), keep $keep"
  set next saturated_relocate_high_$lane
  spare_connect spare_${set}_aoi22_0 A1 $clear
  spare_connect spare_${set}_aoi22_0 A2 $keep
  spare_connect spare_${set}_aoi22_0 B1 $not_valid
  spare_connect spare_${set}_aoi22_0 B2 [pin_net $high QN]
  spare_connect spare_${set}_aoi22_0 Y $next
  design_pin_connect $high D $next

  # bit 0: the load term's valid input
  lassign [driver_through_buffers [pin_net $low D]] gate inversions
  if {$inversions || ![string match AO32* [[$gate getMaster] getName]]} {
    error "spare eco: $low/D is not driven by an AO32"
  }
  set moved 0
  foreach pin {A1 A2 A3} {
    set net [[[$gate findITerm $pin] getNet] getName]
    if {[polarity_of $net $valid] == 1} {
      design_pin_connect [$gate getName] $pin $clear
      set moved 1
      break
    }
  }
  foreach pin {A1 A2 A3} {
    if {$moved} {
      break
    }
    lassign [driver_through_buffers [[[$gate findITerm $pin] getNet] getName]] term inversions
    if {$inversions || ![string match AOI21* [[$term getMaster] getName]]} {
      continue
    }
    if {[polarity_of [[[$term findITerm B] getNet] getName] $valid] == -1} {
      spare_connect spare_${set}_inv_1 A $clear
      spare_connect spare_${set}_inv_1 Y saturated_relocate_clear_n_$lane
      design_pin_connect [$term getName] B saturated_relocate_clear_n_$lane
      set moved 1
    }
  }
  if {!$moved} {
    error "spare eco: no valid input found in the load term of $low"
  }
}
