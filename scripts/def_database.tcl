# A DEF as a database of the open layout tool, for a sign-off check that reads
# databases of that tool's schema only.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS) $::env(DATABASE_LEFS)] {
  read_lef $lef
}
read_def $::env(DATABASE_DEF)
write_db $::env(DATABASE_ODB)
