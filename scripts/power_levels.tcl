source scripts/flat_design.tcl
read_mode constraints/pvc_top/func.sdc

set run $::env(POWER_RUN)
set out $::env(POWER_OUT)
set scene [sta::cmd_scene]

# The SRAM view is typical only, so an active macro is counted at 1.8 mW in
# place of its own figure. A second load file keeps the view's figure, so that
# the drop can also be solved with it.
set sram_active_w 1.8e-3
set min_coverage 95.0

if {![file exists $::env(POWER_VCD)]} {
  puts "FAIL $run: no activity file $::env(POWER_VCD)"
  exit 1
}
if {[info commands read_activity] ne ""} {
  read_activity pvc_tb/dut $::env(POWER_VCD)
} else {
  read_vcd -scope pvc_tb/dut $::env(POWER_VCD)
}

# per leaf cell: level, clock tree or not, power
foreach level [concat top $partitions] {
  set cells_w($level) 0.0
  set clock_w($level) 0.0
  set sram_count($level) 0
  set sram_active($level) 0
  set sram_view_w($level) 0.0
  set sram_active_view_w($level) 0.0
  set sram_model_w($level) 0.0
}
set outputs 0
set annotated 0
set unknown_enables {}
set loads [open $out/$run.loads w]
set view_loads [open $out/$run.view.loads w]
foreach inst [get_cells -hierarchical *] {
  if {[get_property $inst is_hierarchical]} {
    continue
  }
  set name [get_full_name $inst]
  set level top
  set local $name
  if {[regexp {^(u_part\d+)/(.*)$} $name -> copy rest]} {
    set level $copy
    set local $rest
  }
  set watts [lindex [sta::instance_power $inst $scene] 3]
  set view_watts $watts

  set pins [get_pins -quiet -of_objects $inst -filter "direction == output"]
  set in_clock_tree [expr {[llength $pins] > 0}]
  foreach pin $pins {
    incr outputs
    if {[lindex [get_property $pin activity] 2] in {vcd saif user}} {
      incr annotated
    }
    if {![sta::is_clock $pin]} {
      set in_clock_tree 0
    }
  }

  if {[get_property [get_lib_cells -of_objects $inst] is_memory]} {
    incr sram_count($level)
    set sram_view_w($level) [expr {$sram_view_w($level) + $watts}]
    # The dump ends every net in x, which reads as one toggle, so an enable
    # counts as used only where it was high for some of the window.
    set enable [get_pins -quiet $name/ce_in]
    set activity {0 0 none}
    if {$enable ne ""} {
      set activity [get_property $enable activity]
    }
    lassign $activity density duty origin
    if {$origin ne "vcd"} {
      lappend unknown_enables $name
    }
    if {$duty > 0} {
      incr sram_active($level)
      set sram_active_view_w($level) [expr {$sram_active_view_w($level) + $watts}]
      set watts $sram_active_w
    }
    set sram_model_w($level) [expr {$sram_model_w($level) + $watts}]
  } else {
    set cells_w($level) [expr {$cells_w($level) + $watts}]
    if {$in_clock_tree} {
      set clock_w($level) [expr {$clock_w($level) + $watts}]
    }
  }
  puts $loads [format "%s\t%s\t%.6e" $level [string map {\\ {}} $local] $watts]
  puts $view_loads [format "%s\t%s\t%.6e" $level [string map {\\ {}} $local] $view_watts]
}

# partitions load the top as blocks
foreach copy $partitions {
  puts $loads [format "top\t%s\t%.6e" $copy [expr {$cells_w($copy) + $sram_model_w($copy)}]]
  puts $view_loads [format "top\t%s\t%.6e" $copy [expr {$cells_w($copy) + $sram_view_w($copy)}]]
}
close $loads
close $view_loads

set coverage [expr {100.0 * $annotated / max($outputs, 1)}]

# whole design by the tool's own groups, as a cross-check of the sums
set groups [sta::design_power $scene]
set result [open $out/$run.power w]
puts $result "run $run"
puts $result [format "coverage %.2f %d %d" $coverage $annotated $outputs]
puts $result "parasitics [expr {[llength $missing] ? "missing" : "complete"}]"
foreach group {total sequential combinational clock macro pad} index {3 7 11 15 19 23} {
  puts $result [format "group %s %.6f" $group [expr {1e3 * [lindex $groups $index]}]]
}
foreach level [concat top $partitions] {
  puts $result [format "level %s cells %.6f clock %.6f srams %d active %d view %.6f active_view %.6f model %.6f" \
    $level [expr {1e3 * $cells_w($level)}] [expr {1e3 * $clock_w($level)}] $sram_count($level) $sram_active($level) \
    [expr {1e3 * $sram_view_w($level)}] [expr {1e3 * $sram_active_view_w($level)}] [expr {1e3 * $sram_model_w($level)}]]
}
close $result

set cells 0.0
set srams 0
foreach level [concat top $partitions] {
  set cells [expr {$cells + $cells_w($level)}]
  set srams [expr {$srams + $sram_active($level)}]
}
puts [format "power %s: standard cells %.3f mW, %d active SRAMs, %.1f%% of output pins from the dump" \
  $run [expr {1e3 * $cells}] $srams $coverage]
set problems {}
if {$coverage < $min_coverage} {
  lappend problems [format "the activity covers %.1f%% of output pins, fewer than %.0f%%" $coverage $min_coverage]
}
if {[llength $unknown_enables]} {
  lappend problems "the dump gives no activity for the enables of [llength $unknown_enables] SRAMs, such as [lindex $unknown_enables 0]"
}
if {[llength $missing]} {
  lappend problems "missing parasitics $missing"
}
foreach problem $problems {
  puts "FAIL $run: $problem"
}
if {[llength $problems]} {
  exit 1
}
