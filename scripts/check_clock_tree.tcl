source scripts/flat_design.tcl
read_mode constraints/pvc_top/func.sdc

# the limits are those of the slow corner; the fast one is reported alone
set judged [expr {$corner eq "SS"}]
# the hierarchy's mean is held to the neighbours' arrival both ways; the
# target moves only for the check's own failing runs
set hierarchy_target [expr {[info exists ::env(CLOCK_HIERARCHY_TARGET)] ? $::env(CLOCK_HIERARCHY_TARGET) : 595.0}]
set hierarchy_tolerance 8.0
set hierarchy_skew_limit 100.0
set partition_limit 350.0
set partition_skew_limit 80.0

# arrival of the rising edge at a pin, midway between early and late
proc arrival {pin} {
  expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
}

# registers only: clock gates and SRAM clock pins are not sinks of the tree
set arrivals {}
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
  set cell [get_property [get_property $pin instance] ref_name]
  if {[string match ICG* $cell] || [string match fakeram* $cell]} {
    continue
  }
  set name [get_full_name $pin]
  set owner top
  regexp {^(u_part\d)/} $name -> owner
  dict lappend arrivals $owner [arrival $pin]
}

proc spread {values} {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  list [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] $low $high [expr {$high - $low}]
}

proc verdict {passed} {
  if {!$::judged} {
    return INFO
  }
  expr {$passed ? "PASS" : "FAIL"}
}

set failures 0
set worst_mean 0.0
set worst_skew 0.0
set out [open $::env(CLOCK_RESULT) w]

# each partition copy from its own clk pin
foreach partition $partitions {
  set pin_arrival [arrival [get_pins $partition/clk]]
  set values [lmap value [dict get $arrivals $partition] { expr {$value - $pin_arrival} }]
  lassign [spread $values] mean low high skew
  set passed [expr {$mean <= $partition_limit && $skew <= $partition_skew_limit}]
  incr failures [expr {!$passed}]
  set worst_mean [expr {max($worst_mean, $mean)}]
  set worst_skew [expr {max($worst_skew, $skew)}]
  set line [format "%s %s %s: %d registers, pin at %.1f ps, insertion mean %.1f ps (%.1f to %.1f), skew %.1f ps" \
    [verdict $passed] $corner $partition [llength $values] $pin_arrival $mean $low $high $skew]
  puts $line
  puts $out $line
}

# every register of the hierarchy from the clk port
set values [concat {*}[dict values $arrivals]]
lassign [spread $values] mean low high skew
# the target is an SS figure, so the fast corner's mean is only reported
set passed [expr {(!$judged || abs($mean - $hierarchy_target) <= $hierarchy_tolerance) && $skew <= $hierarchy_skew_limit}]
incr failures [expr {!$passed}]
set line [format "%s %s hierarchy: %d registers, insertion mean %.1f ps (%.1f to %.1f), %+.1f ps from %.0f ps, skew %.1f ps" \
  [verdict $passed] $corner [llength $values] $mean $low $high [expr {$mean - $hierarchy_target}] $hierarchy_target $skew]
puts $line
puts $out $line
set hierarchy_mean $mean
lassign [spread [dict get $arrivals top]] mean low high skew
set line [format "INFO %s top registers: %d, insertion mean %.1f ps (%.1f to %.1f), %+.1f ps from the hierarchy's mean" \
  $corner [llength [dict get $arrivals top]] $mean $low $high [expr {$mean - $hierarchy_mean}]]
puts $line
puts $out $line
if {[llength $missing]} {
  puts "FAIL missing parasitics: $missing"
  incr failures
}
close $out

if {!$judged} {
  exit [expr {$failures > 0}]
}
lassign [spread $values] mean low high skew
puts [format "%s check-clock-tree: partitions %.1f ps from their pins with %.1f ps skew (limits %.0f and %.0f), hierarchy %.1f ps from clk with %.1f ps skew (limits %.0f within %.0f, and %.0f)" \
  [expr {$failures ? "FAIL" : "PASS"}] $worst_mean $worst_skew $partition_limit $partition_skew_limit \
  $mean $skew $hierarchy_target $hierarchy_tolerance $hierarchy_skew_limit]
if {$failures} {
  exit 1
}
