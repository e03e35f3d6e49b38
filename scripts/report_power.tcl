source scripts/flat_design.tcl
read_mode constraints/pvc_top/func.sdc

set run $::env(POWER_RUN)
if {[info commands read_activity] ne ""} {
  read_activity pvc_tb/dut $::env(POWER_VCD)
} else {
  read_vcd -scope pvc_tb/dut $::env(POWER_VCD)
}

# share of the cells' output pins whose activity came from the dump
set outputs 0
set annotated 0
foreach inst [get_cells -hierarchical *] {
  if {[get_property $inst is_hierarchical]} {
    continue
  }
  foreach pin [get_pins -quiet -of_objects $inst -filter "direction == output"] {
    incr outputs
    if {[lindex [get_property $pin activity] 2] in {vcd saif user}} {
      incr annotated
    }
  }
}
set coverage [expr {100.0 * $annotated / max($outputs, 1)}]

set report [file rootname $::env(POWER_RESULT)].rpt
report_power -digits 6 > $report
with_output_to_variable text { report_power -digits 6 }

# standard cells are every group but the SRAMs and pads
foreach group {Sequential Combinational Clock Macro Pad Total} {
  if {![regexp -line "^$group\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)" $text -> internal switching leakage total]} {
    puts "FAIL no $group row in the power report"
    exit 1
  }
  set power($group) [expr {$total * 1e3}]
}
set cells [expr {$power(Total) - $power(Macro) - $power(Pad)}]

set out [open $::env(POWER_RESULT) w]
puts $out [format "%s %.4f %.4f %.4f %.1f %s" $run $cells $power(Macro) $power(Total) $coverage [expr {[llength $missing] ? "missing" : "complete"}]]
close $out
puts [format "power %s: standard cells %.3f mW, SRAMs %.3f mW, total %.3f mW, %.1f%% of output pins from the dump" \
  $run $cells $power(Macro) $power(Total) $coverage]
if {[llength $missing]} {
  puts "FAIL missing parasitics: $missing"
}
