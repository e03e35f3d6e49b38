source scripts/flat_design.tcl

set mode $::env(FLAT_MODE)
read_mode [expr {[info exists ::env(FLAT_SDC)] ? $::env(FLAT_SDC) : "constraints/pvc_top/$mode.sdc"}]
set result $::env(FLAT_RESULT)

# setup and hold over every path group of the hierarchy
set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold [expr {[sta::worst_slack_cmd min] * 1e12}]

set report [file rootname $result].rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 >> $report
report_tns -digits 1 >> $report
report_parasitic_annotation >> $report

set out [open $result w]
puts $out [format "%s %s %.1f %.1f %s" $corner $mode $setup $hold [expr {[llength $missing] ? "missing" : "complete"}]]
close $out
puts [format "flat %s %s: setup %+.1f ps, hold %+.1f ps" $corner $mode $setup $hold]
if {[llength $missing]} {
  puts "FAIL missing parasitics: $missing"
}
