source flow/settings.tcl

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(BUILD)/6_final.def

# NOMINAL EXTRACTION
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules

# CORNERS
# Each adjust_rc scales the extracted values afresh, not the ones that the call before it left.
foreach corner $::env(VIEW_CORNERS) {
  set scale [dict get $extraction_scale [lindex [split $corner _] 0]]
  adjust_rc -res_factor $scale -cc_factor $scale -gndc_factor $scale
  write_spef $::env(VIEWS_DIR)/$::env(TOP)_$corner.spef
}
