set top $env(SYNTH_TOP)
set out $env(SYNTH_OUT)

set_thread_count $env(SYNTH_THREADS)

# libraries, macros last since the first one sets the units
foreach lib $env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lef $env(SYNTH_LEFS) {
  read_lef $lef
}
set_dont_use $env(SYNTH_DONT_USE)

# registers pair by name with the RTL for the sign-off checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set_clock_gating -cells $env(SYNTH_CLOCK_GATE)

set blackboxes {}
foreach module $env(SYNTH_BLACKBOX) {
  lappend blackboxes -blackbox $module
}
read_rtl -top $top {*}$blackboxes {*}$env(SYNTH_FILES)

read_sdc -read_dir $env(SYNTH_SDC_DIR) $env(SYNTH_SDC)

# the SDC counts port delays from the mean register arrival once the tree is built,
# so ports are timed against ideal clocks here rather than from the clock source
set_clock_latency 0 [all_clocks]

file delete -force $out/stages
synthesize -stages $out/stages

write_hints $out/hints
write_netlist $out/$top.v
write_register_record $out/registers.tsv

report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
report_self_check > $out/self_check.txt
