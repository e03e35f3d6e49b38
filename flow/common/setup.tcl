# kit and macro views
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}

proc load_netlist {netlist top sdc} {
  read_verilog $netlist
  link_design $top
  read_sdc $sdc
}

proc load_stage {database sdc} {
  read_db $database
  read_sdc $sdc
}

proc save_stage {results name} {
  write_db $results/$name.odb
  write_def $results/$name.def
}

proc wire_values {} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_dont_use $::env(DONT_USE)
}

# Every endpoint must be timed. The first stage behind an asynchronous input has only
# the bound of its set_max_delay, which the timer lists as unconstrained, so it is let pass.
proc check_constraints {asynchronous} {
  with_output_to_variable text { check_setup -verbose -unconstrained_endpoints }
  set unconstrained {}
  foreach line [split $text \n] {
    if {![regexp {^\s+(\S+)$} $line -> pin]} {
      continue
    }
    set starts [lmap start [get_fanin -to [get_pins $pin] -startpoints_only] { get_full_name $start }]
    if {[llength $starts] == 0 || [llength [lsearch -all -inline -not -regexp $starts "^([join $asynchronous |])$"]] > 0} {
      lappend unconstrained $pin
    }
  }
  if {[llength $unconstrained]} {
    error "[llength $unconstrained] unconstrained endpoints: [lrange $unconstrained 0 9]"
  }
  puts "constraints: every endpoint is timed"
}
