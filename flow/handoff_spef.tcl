# Parasitics of the finished block, extracted from its DEF. The kit has one set of extraction
# rules, so the file serves every corner.

foreach lib [concat $::env(WC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(HANDOFF_DEF)

# The platform's RC file also gives the cut layers their resistance, which the extractor reads
source $::env(PLATFORM_DIR)/setRC.tcl

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(HANDOFF_DIR)/fec_rx.spef
