source scripts/flat_design.tcl
read_mode constraints/pvc_top/func.sdc

set run $::env(POWER_RUN)
set out $::env(POWER_OUT)
set scene [sta::cmd_scene]

if {![file exists $::env(POWER_VCD)]} {
  puts "FAIL $run: no activity file $::env(POWER_VCD)"
  exit 1
}
read_activity pvc_tb/dut $::env(POWER_VCD)

proc local_name {name} {
  regsub {^u_part\d+/} [string map {\\ {}} $name] {} name
  return $name
}

proc level_of {name} {
  if {[regexp {^(u_part\d+)/} $name -> copy]} {
    return $copy
  }
  return top
}

# leaf cells by kind
set leaves {}
set registers {}
foreach inst [get_cells -hierarchical *] {
  if {[get_property $inst is_hierarchical]} {
    continue
  }
  lappend leaves $inst
  set master [get_property $inst ref_name]
  set lib_cell [get_lib_cells -of_objects $inst]
  if {[get_property $lib_cell is_memory]} {
    set kind($inst) memory
  } elseif {[string match ICG* $master]} {
    set kind($inst) gate
  } elseif {[get_property $lib_cell is_sequential]} {
    set kind($inst) register
    lappend registers $inst
  } else {
    set kind($inst) logic
  }
}

# first evaluation, with the dump's activity everywhere
set outputs 0
set annotated 0
foreach inst $leaves {
  set power($inst) [lrange [sta::instance_power $inst $scene] 0 2]
  set pins [get_pins -quiet -of_objects $inst -filter "direction == output"]
  set clock_out [expr {[llength $pins] > 0}]
  set wire_cap 0.0
  set pin_cap 0.0
  foreach pin $pins {
    incr outputs
    if {[lindex [get_property $pin activity] 2] in {vcd saif user}} {
      incr annotated
    }
    if {![sta::is_clock $pin]} {
      set clock_out 0
    }
  }
  if {$clock_out && $kind($inst) ni {register memory}} {
    set kind($inst) [expr {$kind($inst) eq "gate" ? "gate" : "clock"}]
    foreach pin $pins {
      set net [get_nets -quiet -of_objects $pin]
      if {$net ne ""} {
        set wire_cap [expr {$wire_cap + [$net wire_capacitance $scene max]}]
        set pin_cap [expr {$pin_cap + [$net pin_capacitance $scene max]}]
      }
    }
  }
  set caps($inst) [list $wire_cap $pin_cap]
}
set design [sta::design_power $scene]

# The registers' clock pins are separated by a second evaluation in which
# every other pin of every register has no toggles but keeps its duty, so
# that the clock pin's state-dependent tables are weighted as before. The
# duties are all read before any is set, because each read after a change
# propagates the activity through the whole design again.
set held {}
foreach inst $registers {
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin direction] ni {input output} || [sta::is_clock $pin]} {
      continue
    }
    lappend held $pin [lindex [get_property $pin activity] 1]
  }
}
foreach {pin duty} $held {
  set_power_activity -pins $pin -density 0 -duty $duty
}
foreach inst $registers {
  set clock_internal($inst) [lindex [sta::instance_power $inst $scene] 0]
}

set cells [open $out/$run.cells w]
foreach inst $leaves {
  lassign $power($inst) internal switching leakage
  set clock_part [expr {[info exists clock_internal($inst)] ? $clock_internal($inst) : 0.0}]
  set name [get_full_name $inst]
  puts $cells [format "%s\t%s\t%s\t%s\t%.6e\t%.6e\t%.6e\t%.6e\t%.6e\t%.6e" [level_of $name] [local_name $name] \
    [get_property $inst ref_name] $kind($inst) $internal $switching $leakage $clock_part {*}$caps($inst)]
}
close $cells

# connectivity of the top and of one partition copy
set pins [open $out/$run.pins w]
foreach inst $leaves {
  set name [get_full_name $inst]
  if {[level_of $name] ni {top u_part0}} {
    continue
  }
  foreach pin [get_pins -of_objects $inst] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || [get_property $pin direction] ni {input output}} {
      continue
    }
    puts $pins [format "%s\t%s\t%s\t%s\t%s" [level_of $name] [local_name $name] [get_property $pin lib_pin_name] \
      [get_property $pin direction] [local_name [get_full_name $net]]]
  }
}
close $pins

set coverage [expr {100.0 * $annotated / max($outputs, 1)}]
set summary [open $out/$run.summary w]
puts $summary [format "coverage %.2f" $coverage]
puts $summary "parasitics [expr {[llength $missing] ? "missing" : "complete"}]"
foreach group {total macro pad} index {3 19 23} {
  puts $summary [format "group %s %.6e" $group [lindex $design $index]]
}
close $summary
puts [format "breakdown %s: %d cells, %d registers, %.1f%% of output pins from the dump" \
  $run [llength $leaves] [llength $registers] $coverage]
if {[llength $missing]} {
  puts "FAIL $run: missing parasitics $missing"
  exit 1
}
