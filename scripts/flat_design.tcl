# Both levels' routed netlists linked into one design at one corner, with the
# partition's extraction read once for every copy.

if {[info exists ::env(LAYOUT_HOOKS)]} {
  source $::env(LAYOUT_HOOKS)
}

set corner $::env(FLAT_CORNER)
set libraries [dict get {SS SLOW_LIBS TT TYPICAL_LIBS FF FAST_LIBS} $corner]
foreach lib [concat $::env($libraries) $::env(MACRO_LIBS)] {
  read_liberty $lib
}

# A missing input fails the check, but the netlists alone still give figures.
set missing {}
foreach name {FLAT_PART_NETLIST FLAT_TOP_NETLIST FLAT_PART_SPEF FLAT_TOP_SPEF} {
  if {![file exists $::env($name)]} {
    lappend missing $::env($name)
  }
}
if {$::env(FLAT_PART_NETLIST) in $missing || $::env(FLAT_TOP_NETLIST) in $missing} {
  puts "FAIL missing netlist: $missing"
  exit 1
}

read_verilog $::env(FLAT_PART_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design pvc_top

set partitions [lsort [lmap inst [get_cells u_part*] { get_full_name $inst }]]
if {[llength $partitions] != 8} {
  puts "FAIL [llength $partitions] partition copies linked, expected 8"
  exit 1
}

if {$::env(FLAT_TOP_SPEF) ni $missing} {
  read_spef $::env(FLAT_TOP_SPEF)
}
if {$::env(FLAT_PART_SPEF) ni $missing} {
  foreach partition $partitions {
    read_spef -path $partition $::env(FLAT_PART_SPEF)
  }
}

proc read_mode {sdc} {
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
}
