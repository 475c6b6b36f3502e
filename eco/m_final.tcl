# The spliced DEF of the metal-only round, saved as the level's final database
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(ECO_PATCHED_DEF)
write_db $::env(RESULTS_DIR)/6_final.odb
