# Port timing of one level at one corner, either from its flat netlists with
# parasitics or from its Liberty view in a harness, under the same neutral
# constraints, so that the two can be compared arc by arc.

if {[info exists ::env(LAYOUT_HOOKS)]} {
  source $::env(LAYOUT_HOOKS)
}

set level $::env(VIEW_LEVEL)
set corner $::env(VIEW_CORNER)
set side $::env(VIEW_SIDE)
set result $::env(VIEW_RESULT)

# the partition's views in the top, against the flat hierarchy, under the
# top's own constraints
if {[info exists ::env(VIEW_CONTEXT)]} {
  if {$side eq "flat"} {
    source scripts/flat_design.tcl
  } else {
    set libraries [dict get {SS SLOW_LIBS TT TYPICAL_LIBS FF FAST_LIBS} $corner]
    foreach lib [concat $::env($libraries) $::env(MACRO_LIBS) $::env(VIEW_LIB)] {
      read_liberty $lib
    }
    read_verilog $::env(FLAT_TOP_NETLIST)
    link_design pvc_top
    read_spef $::env(FLAT_TOP_SPEF)
  }
  # The top's port delays count from the register nearest the mean clock
  # arrival. The view hides the partition's registers, so the flat hierarchy
  # would pick another register; it takes the view session's instead, which
  # keeps that choice out of the comparison.
  set references {}
  if {$side eq "flat"} {
    set file [open $::env(VIEW_REFERENCE)]
    foreach line [split [read $file] \n] {
      if {[lindex $line 0] eq "reference"} {
        dict set references [lindex $line 1] [lindex $line 2]
      }
    }
    close $file
    if {![dict size $references]} {
      puts "FAIL no launch reference in $::env(VIEW_REFERENCE)"
      exit 1
    }
    foreach command {set_input_delay set_output_delay} {
      rename $command top_$command
      proc $command {args} [string map [list COMMAND top_$command] {
        set clock [lindex $args [expr {[lsearch -exact $args -clock] + 1}]]
        set at [lsearch -exact $args -reference_pin]
        if {$at >= 0 && [dict exists $::references $clock]} {
          lset args [expr {$at + 1}] [get_pins [dict get $::references $clock]]
        }
        uplevel 1 [list COMMAND {*}$args]
      }]
    }
  }

  set ::clock_tree_built 1
  read_sdc $::env(VIEW_SDC)
  set_propagated_clock [all_clocks]

  set out [open $result w]
  puts $out "# $level $corner $side in pvc_top"
  foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
    set words [at_mean_arrival $clock]
    set own [lindex $words [expr {[lsearch -exact $words -reference_pin] + 1}]]
    if {$own eq ""} {
      continue
    }
    set own [get_full_name [get_pins $own]]
    set used [expr {[dict exists $references $clock] ? [dict get $references $clock] : $own}]
    puts $out "reference $clock $used"
    if {$used ne $own} {
      set shift [expr {[get_property [get_pins $own] arrival_max_rise] - [get_property [get_pins $used] arrival_max_rise]}]
      puts $out [format "# %s: the flat hierarchy's own reference %s is %+.1f ps from %s" $clock $own $shift $used]
    }
  }
  set count 0
  foreach pin [get_pins u_part*/*] {
    set name [get_full_name $pin]
    if {[string match */clk $name]} {
      continue
    }
    if {[get_property $pin direction] eq "output"} {
      # a pin that the top leaves open
      if {![llength [get_fanout -from $pin -endpoints_only]]} {
        puts $out "open top $name"
      }
      set values {}
      # a pin that nothing drives has no arrival
      foreach property {arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall} {
        set arrival [get_property $pin $property]
        lappend values [expr {$arrival eq "" ? "INF" : $arrival}]
      }
      puts $out "out top $name $values"
    } else {
      puts $out "in top $name [get_property $pin slack_max] [get_property $pin slack_min]"
    }
    incr count
  }
  puts $out "end"
  close $out
  puts "view timing $level $corner $side in pvc_top: $count pins"
  exit 0
}

# netlists
if {$side eq "flat" && $level eq "pvc_top"} {
  source scripts/flat_design.tcl
} else {
  set libraries [dict get {SS SLOW_LIBS TT TYPICAL_LIBS FF FAST_LIBS} $corner]
  foreach lib [concat $::env($libraries) $::env(MACRO_LIBS)] {
    read_liberty $lib
  }
  foreach name {VIEW_NETLIST VIEW_SPEF VIEW_LIB} {
    if {[info exists ::env($name)] && ![file exists $::env($name)]} {
      puts "FAIL missing $::env($name)"
      exit 1
    }
  }
  if {$side eq "flat"} {
    read_verilog $::env(VIEW_NETLIST)
    link_design $level
    read_spef $::env(VIEW_SPEF)
  } else {
    read_liberty $::env(VIEW_LIB)
    read_verilog $::env(VIEW_NETLIST)
    link_design view_harness
  }
}

# neutral constraints
# Both sides see the same clocks, derates, input slews and loads. The two
# clocks are taken apart, since crossings are bounded by the level's own
# constraints and carry no arc.
create_clock -name clk -period 833.3 [get_ports clk]
set clock_ports [get_ports clk]
if {[llength [get_ports -quiet pclk]]} {
  create_clock -name pclk -period 10000 [get_ports pclk]
  set_false_path -from [get_clocks clk] -to [get_clocks pclk]
  set_false_path -from [get_clocks pclk] -to [get_clocks clk]
  lappend clock_ports [get_ports pclk]
}
set_propagated_clock [all_clocks]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the level's functional mode holds its test inputs constant
set constant {}
set file [open $::env(VIEW_SDC)]
set sdc [read $file]
close $file
foreach {-> value patterns} [regexp -all -inline {set_case_analysis (\d) \[get_ports \{?([^\]\}]+)\}?\]} $sdc] {
  foreach port [get_ports $patterns] {
    set_case_analysis $value $port
    lappend constant [get_full_name $port]
  }
}

# and its exceptions on ports, such as the untimed hold of an asynchronous reset
foreach line [split $sdc \n] {
  if {[regexp {^set_false_path( -setup| -hold)? -(from|to) \[get_ports [^\]]+\]$} $line]} {
    eval $line
  }
}

set inputs {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name in {clk pclk} || $name in $constant} {
    continue
  }
  set clock clk
  foreach pattern $::env(VIEW_PCLK_INPUTS) {
    if {[string match $pattern $name]} {
      set clock pclk
    }
  }
  set_input_delay 0 -clock $clock $port
  lappend inputs $port
}
set_output_delay 0 -clock clk [all_outputs]

# arrivals at each output and required times at each input, at each point
set out [open $result w]
puts $out "# $level $corner $side"
foreach point $::env(VIEW_POINTS) {
  lassign [split $point /] slew load
  set_input_transition $slew [all_inputs]
  set_load $load [all_outputs]
  foreach port [all_outputs] {
    set values {}
    foreach property {arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall} {
      lappend values [get_property $port $property]
    }
    puts $out "out $point [get_full_name $port] $values"
  }
  foreach port $inputs {
    puts $out "in $point [get_full_name $port] [get_property $port slack_max] [get_property $port slack_min]"
  }
}
puts $out "end"
close $out
puts "view timing $level $corner $side: [llength [all_outputs]] outputs, [llength $inputs] inputs"
