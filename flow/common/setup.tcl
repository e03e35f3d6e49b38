# kit and macro views
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}

# A stage that times several corners names them in $corners before this file
# is sourced. The SRAM view is typical only and serves every corner.
if {[info exists corners]} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [concat $::env([dict get {SS SLOW_LIBS TT TYPICAL_LIBS FF FAST_LIBS} $corner]) $::env(MACRO_LIBS)] {
      read_liberty -corner $corner $lib
    }
  }
} else {
  foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
  }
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

# Scan enable and test mode are left free in layout, so that their nets get
# buffer trees and shift paths get hold repair. Sign-off holds them by case
# analysis in each mode. In shift mode the reset is timed into the first stage
# of its synchronizer with a minimum input delay of 0, so its hold gets that
# check here too.
proc free_test_ports {ports reset} {
  unset_case_analysis [get_ports $ports]
  set_input_delay {*}[at_mean_arrival clk] 0 [get_ports $ports]
  unset_path_exceptions -hold -from [get_ports $reset]
  set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports $reset]
}

# Options that only some layout tools have come from their hooks. Without
# them the tree is built to the tool's own defaults.
proc clock_tree_bounds {skew slew} {
  return {}
}
if {[info exists ::env(LAYOUT_HOOKS)]} {
  source $::env(LAYOUT_HOOKS)
}

# Extraction runs in OpenROAD on the DEF that the stage has just written, with
# the kit's via resistances, as sign-off's does. The layout tool's own
# extraction gave the top's clock tree up to 26 ps less delay at SS than
# sign-off's, and a tree balanced on it was off by as much.
proc extract_layout {def spef {lefs {}}} {
  set log [file rootname $spef]_extraction.log
  file delete $spef
  if {[catch {exec env EXTRACT_DEF=$def EXTRACT_SPEF=$spef EXTRACT_LEFS=$lefs \
      openroad -no_splash -threads 4 -exit flow/common/extract.tcl > $log 2>@1} message]} {
    error "extraction of $def failed, see $log: $message"
  }
  if {![file exists $spef]} {
    error "extraction of $def wrote no $spef"
  }
}
