read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
foreach liberty $::env(VIEW_LIBS) {
  read_liberty $liberty
}
read_db $::env(BUILD)/6_final.odb

# CONSTRAINTS AND PARASITICS
# The SPEF goes in ahead of the SDC, so that the port budgets count from the extracted clock arrival.
read_spef $::env(VIEW_SPEF)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)

# TIMING MODEL
set corner $::env(VIEW_CORNER)
write_timing_model -library_name $::env(TOP)_$corner -cell_name $::env(TOP) $::env(VIEWS_DIR)/$::env(TOP)_$corner.lib
