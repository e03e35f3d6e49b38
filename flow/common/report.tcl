# timing and clock figures of a stage, at every corner of the session
proc report_stage {results stage} {
  report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded -digits 1 > $results/${stage}_setup.rpt
  report_checks -path_delay min -group_path_count 20 -sort_by_slack -format full_clock_expanded -digits 1 > $results/${stage}_hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/${stage}_electrical.rpt
  file delete $results/${stage}_clock.rpt
  foreach corner $::corners {
    report_clock_latency -scenes $corner -digits 1 >> $results/${stage}_clock.rpt
    report_clock_skew -scenes $corner -digits 1 >> $results/${stage}_clock.rpt
  }
  report_worst_slack -max -digits 1
  report_tns -digits 1
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
  report_design_area
}

# clock arrival of each macro against the mean of the registers, by corner
proc report_macro_clocks {master_name pin_name} {
  set pins [get_pins -of_objects [get_cells -filter "ref_name == $master_name" *] -filter "name == $pin_name"]
  foreach corner $::corners {
    set mean [mean_clock_arrival clk $corner]
    foreach pin $pins {
      with_output_to_variable text { report_arrival -scene $corner -digits 1 $pin }
      if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        puts [format "macro clock %s %s: %.1f to %.1f ps, mean register %.1f ps, offset %+.1f ps" \
          $corner [get_full_name $pin] $early $late $mean [expr {($early + $late) / 2 - $mean}]]
      }
    }
  }
}

# worst slack of one side (max or min) and the count of electrical violators
proc worst_slack_of {side} {
  with_output_to_variable text { report_worst_slack -$side -digits 3 }
  if {![regexp {worst slack \S+ (\S+)} $text -> slack]} {
    error "no worst slack in: $text"
  }
  return $slack
}

proc electrical_violations {} {
  with_output_to_variable text { report_check_types -max_slew -max_capacitance -max_fanout -violators }
  regexp -all {VIOLATED} $text
}

# clock arrival at every rising-edge register of a clock, midway between early
# and late, in the way that the sign-off counts port budgets from it; macros
# and clock gates are left out
proc register_clock_arrivals {clock corner} {
  set arrivals {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro] || [get_pins -quiet -of_objects $cell -filter "name == GCLK"] ne ""} {
      continue
    }
    with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
    if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      lappend arrivals [expr {($early + $late) / 2.0}]
    }
  }
  return $arrivals
}
