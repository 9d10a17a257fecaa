read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
foreach liberty $::env(VIEW_LIBS) {
  read_liberty $liberty
}
read_db $::env(BUILD)/6_final.odb

# CONSTRAINTS AFTER THE TREE
# The SPEF goes in ahead of the SDC, so that the port budgets count from the extracted clock arrival.
read_spef $::env(VIEW_SPEF)
set ::clock_tree_built 1
read_sdc constraints/$::env(VIEW_MODE).sdc

write_sdc $::env(VIEWS_DIR)/$::env(TOP)_$::env(VIEW_MODE).sdc
