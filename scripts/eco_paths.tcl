# worst setup and hold slack through each net of a change, on the partition's
# sign-off netlist and extraction at one corner
set corner $::env(PATHS_CORNER)
set corners [list $corner]
source flow/pvc_part/setup.tcl

set ::clock_tree_built 1
load_netlist $::env(PATHS_NETLIST) pvc_part $sdc
read_spef $::env(PATHS_SPEF)
set_propagated_clock [all_clocks]

set nets [get_nets -quiet $::env(PATHS_NETS)]
if {![llength $nets]} {
  puts "FAIL no net matches $::env(PATHS_NETS)"
  exit 1
}
foreach net $nets {
  set name [get_full_name $net]
  set line "paths $corner $name"
  foreach side {max min} {
    set paths [find_timing_paths -through $net -path_delay $side]
    if {![llength $paths]} {
      puts "FAIL no $side path through $name"
      exit 1
    }
    set path [lindex $paths 0]
    append line [format " %s %.1f ps to %s" [dict get {max setup min hold} $side] [get_property $path slack] \
      [get_full_name [get_property $path endpoint]]]
  }
  puts $line
}
