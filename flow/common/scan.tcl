# ASAP7 has a scan twin only for the QN flops: DFFHQNxN becomes SDFHxN
proc scan_twin {master_name} {
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive flavour]} {
    return SDFHx${drive}_ASAP7_75t_$flavour
  }
  return ""
}

proc net_of_port {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "scan: no port $port"
  }
  return [$bterm getNet]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# swapMaster refuses masters with other pins, so each flop is made again under its
# own name, with its pins on the same nets
proc swap_scan_flops {scan_enable} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [net_of_port $scan_enable]
  set count 0
  foreach inst [$block getInsts] {
    set twin [scan_twin [[$inst getMaster] getName]]
    if {$twin eq ""} {
      continue
    }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block [$db findMaster $twin] $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$flop findITerm $pin] connect $net
      }
    }
    [$flop findITerm SE] connect $enable_net
    incr count
  }
  puts "scan: $count flops swapped for their scan twins"
  return $count
}

# Synthesis ties the test pins of the clock gates that it infers low, which would
# stop shifting behind them: hand them the test-mode port like the RTL's own gates.
proc open_clock_gates_in_test {test_mode} {
  set block [ord::get_db_block]
  set test_net [net_of_port $test_mode]
  set count 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set pin [$inst findITerm SE]
    set net [$pin getNet]
    if {$net eq "NULL" || $net eq $test_net} {
      continue
    }
    set driver [driver_of $net]
    if {$driver ne "NULL" && [string match TIELO* [[[$driver getInst] getMaster] getName]]} {
      $pin connect $test_net
      incr count
    }
  }
  remove_unloaded_ties
  puts "scan: $count clock gates opened by $test_mode"
}

proc remove_unloaded_ties {} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} {
      continue
    }
    set loads 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm isOutputSignal]} {
        incr loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
      }
    }
    if {$loads == 0} {
      odb::dbInst_destroy $inst
    }
  }
}

# Chains are cut into vertical strips of equal length. Each one runs down the west
# half of its strip and back up the east half, so both ends lie near the north pins.
proc stitch_scan_chains {chains scan_in scan_out buffer sync_first_stage} {
  set db [ord::get_db]
  set block [ord::get_db_block]

  set flops {}
  foreach inst [$block getInsts] {
    if {[$inst findITerm SI] ne "NULL" && [string match SDF* [[$inst getMaster] getName]]} {
      lassign [$inst getLocation] x y
      lappend flops [list $x $y $inst]
    }
  }
  set flops [lsort -integer -index 0 $flops]
  set total [llength $flops]
  set per_chain [expr {($total + $chains - 1) / $chains}]

  for {set chain 0} {$chain < $chains} {incr chain} {
    set strip [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
    set half [expr {[llength $strip] / 2}]
    set down [lsort -integer -decreasing -index 1 [lrange $strip 0 [expr {$half - 1}]]]
    set up [lsort -integer -increasing -index 1 [lrange $strip $half end]]
    set order [lmap item [concat $down $up] { lindex $item 2 }]

    if {[llength $order] > 1 && [string match $sync_first_stage [[lindex $order end] getName]]} {
      set order [lreplace $order end-1 end [lindex $order end] [lindex $order end-1]]
    }
    set last [lindex $order end]

    set source [net_of_port "${scan_in}\[$chain\]"]
    foreach inst $order {
      [$inst findITerm SI] connect $source
      set output [$inst findITerm QN]
      if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create $block "scan_[$inst getName]"]
      }
      set source [$output getNet]
    }

    set out_net [net_of_port "${scan_out}\[$chain\]"]
    set driver [driver_of $out_net]
    if {$driver ne "NULL" && [regexp {^(BUF|TIE)} [[[$driver getInst] getMaster] getName]]} {
      odb::dbInst_destroy [$driver getInst]
    }
    set out_buffer [odb::dbInst_create $block [$db findMaster $buffer] "scan_out_buffer_$chain"]
    [$out_buffer findITerm A] connect $source
    [$out_buffer findITerm Y] connect $out_net
    $out_buffer setLocation {*}[$last getLocation]
    $out_buffer setPlacementStatus PLACED
    puts "scan: chain $chain has [llength $order] flops"
  }
  remove_unloaded_ties
}
