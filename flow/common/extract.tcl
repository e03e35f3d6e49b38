foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS) $::env(EXTRACT_LEFS)] {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# The technology LEF gives the cuts no resistance, so they take the kit's via
# values. V9 takes V8's.
set file [open $::env(PLATFORM_DIR)/setRC.tcl]
set values [read $file]
close $file
set ohms {}
foreach {-> name value} [regexp -all -inline {set_layer_rc -via (\w+) -resistance (\S+)} $values] {
  dict set ohms $name [expr {$value * 1e3}]
}
if {![dict exists $ohms V8]} {
  error "extract: no via resistances in $::env(PLATFORM_DIR)/setRC.tcl"
}
dict set ohms V9 [dict get $ohms V8]
dict for {name value} $ohms {
  [[ord::get_db_tech] findLayer $name] setResistance $value
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
