set platform $::env(PLATFORM_DIR)

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_lef $::env(PART_LEF)

foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}

set_dont_use $::env(DONT_USE)
