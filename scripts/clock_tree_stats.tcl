# clock tree of a routed partition, counted from its database
read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}
proc spread {values} {
  set centre [mean $values]
  expr {sqrt([tcl::mathop::+ {*}[lmap value $values { expr {($value - $centre) ** 2} }]] / [llength $values])}
}

# walk from the clk port through buffers and clock gates
set clk_net [[$block findBTerm clk] getNet]
set queue [list [list $clk_net 0]]
set buffers 0
set leaf_buffers 0
set gates 0
set deepest 0
set sinks {}
set depth_of_sink {}
set buffer_masters {}
set buffer_levels {}
set net_sinks {}
while {[llength $queue]} {
  set queue [lassign $queue item]
  lassign $item net depth
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^BUF} $master] && [[$iterm getMTerm] getName] eq "A"} {
      incr buffers
      dict incr buffer_masters $master
      dict incr buffer_levels "[string map {_ASAP7_75t_L {}} $master]@[expr {$depth + 1}]"
      if {[string match *leaf* [$inst getName]]} {
        incr leaf_buffers
      }
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL"} {
        lappend queue [list $out [expr {$depth + 1}]]
      }
    } elseif {[regexp {^ICG} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      incr gates
      set out [[$inst findITerm GCLK] getNet]
      if {$out ne "NULL"} {
        lappend queue [list $out $depth]
      }
    } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {CLK clk}} {
      lappend sinks $iterm
      dict incr depth_of_sink $depth
      dict incr net_sinks [$net getName]
      set deepest [expr {max($deepest, $depth)}]
    }
  }
}

set xs {}
set ys {}
set macros 0
foreach iterm $sinks {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    incr macros
    continue
  }
  lassign [$iterm getAvgXY] ok x y
  lappend xs [expr {double($x) / $micron}]
  lappend ys [expr {double($y) / $micron}]
}
puts [format "clock buffers %d, of them leaf buffers %d" $buffers $leaf_buffers]
puts [format "clock gates on the tree %d" $gates]
puts "clock buffers by cell: [join [lmap master [lsort [dict keys $buffer_masters]] { format "%s %d" $master [dict get $buffer_masters $master] }] {, }]"
puts "clock buffers by cell and level: [join [lmap key [lsort [dict keys $buffer_levels]] { format "%s %d" $key [dict get $buffer_levels $key] }] {, }]"
set counts [dict values $net_sinks]
puts [format "nets that drive sinks %d, sinks per net: mean %.1f, largest %d, nets with 1 to 4 sinks %d" \
  [llength $counts] [mean $counts] [tcl::mathfunc::max {*}$counts] [llength [lmap count $counts { if {$count > 4} continue; set count }]]]
puts [format "sinks %d (registers %d, macros %d)" [llength $sinks] [llength $xs] $macros]
puts [format "buffer levels from clk: deepest %d; sinks by level: %s" $deepest \
  [join [lmap level [lsort -integer [dict keys $depth_of_sink]] { format "%d:%d" $level [dict get $depth_of_sink $level] }] " "]]
puts [format "register clock pins: x %.1f to %.1f um (sd %.1f), y %.1f to %.1f um (sd %.1f)" \
  [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] [spread $xs] \
  [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys] [spread $ys]]
