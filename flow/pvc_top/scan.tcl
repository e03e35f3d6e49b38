# clock port behind a register, through buffers, inverters and clock gates
proc clock_port_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [[lindex $bterms 0] getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set cell [$driver getInst]
    set input [$cell findITerm CLK]
    if {$input eq "NULL"} {
      set input [$cell findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# The strip is eight times wider than high, so a chain runs east along the
# south half of its stretch and back west along the north half, and both of
# its ends lie near the scan ports on the west edge.
proc chain_order {flops} {
  if {[llength $flops] < 2} {
    return [lmap item $flops { lindex $item 2 }]
  }
  set by_y [lsort -integer -index 1 $flops]
  set half [expr {[llength $by_y] / 2}]
  set east [lsort -integer -increasing -index 0 [lrange $by_y 0 [expr {$half - 1}]]]
  set west [lsort -integer -decreasing -index 0 [lrange $by_y $half end]]
  lmap item [concat $east $west] { lindex $item 2 }
}

# one chain from its scan input to its scan output, through the flops in order
proc stitch_chain {order chain scan_in scan_out buffer sync_first_stage} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  if {[llength $order] > 1 && [string match $sync_first_stage [[lindex $order end] getName]]} {
    set order [lreplace $order end-1 end [lindex $order end] [lindex $order end-1]]
  }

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
  $out_buffer setLocation {*}[[lindex $order end] getLocation]
  $out_buffer setPlacementStatus PLACED
  puts "scan: chain $chain has [llength $order] flops, last [[lindex $order end] getName]"
}

# The top's own flops form chains 0 to clk_chains - 1 on clk, cut into
# stretches of equal count from west to east, and one more chain on pclk, so
# that no chain crosses between the two clocks.
proc stitch_top_chains {clk_chains scan_in scan_out buffer sync_first_stage} {
  set block [ord::get_db_block]
  set flops(clk) {}
  set flops(pclk) {}
  foreach inst [$block getInsts] {
    if {[$inst findITerm SI] eq "NULL" || ![string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    set port [clock_port_of $inst]
    if {$port ni {clk pclk}} {
      error "scan: [$inst getName] is clocked from no clock port"
    }
    lassign [$inst getLocation] x y
    lappend flops($port) [list $x $y $inst]
  }
  puts "scan: [llength $flops(clk)] flops on clk, [llength $flops(pclk)] on pclk"

  set sorted [lsort -integer -index 0 $flops(clk)]
  set per_chain [expr {([llength $sorted] + $clk_chains - 1) / $clk_chains}]
  for {set chain 0} {$chain < $clk_chains} {incr chain} {
    set stretch [lrange $sorted [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
    stitch_chain [chain_order $stretch] $chain $scan_in $scan_out $buffer $sync_first_stage
  }
  stitch_chain [chain_order $flops(pclk)] $clk_chains $scan_in $scan_out $buffer $sync_first_stage
  remove_unloaded_ties
}
