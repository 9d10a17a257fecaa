set_thread_count $::env(THREADS)

# LIBRARIES
# The SRAM's slow Liberty is read last, because the first file sets the units.
read_liberty $::env(SLOW_LIB)
foreach liberty $::env(MACRO_SLOW_LIBS) {
  read_liberty $liberty
}
read_lef -tech $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}

# Only sg13g2_dfrbp_1 is mapped, so that the scan swap after the floorplan has one master to replace.
# Clock gates and lockup latches are instantiated by the wrappers or the scan script and are kept.
set_dont_use {
  sg13g2_dfrbp_2 sg13g2_dfrbpq_* sg13g2_sdf* sg13g2_dl* sg13g2_lgcp_1 sg13g2_slgcp_1
  sg13g2_sighold sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*
  sg13g2_buf_16 sg13g2_inv_16
}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# REGISTERS
# Registers keep their names and polarity so that the equivalence proof and the RTL checks pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# SOURCES
read_rtl -top $::env(TOP) {*}$::env(RTL_FILES)
read_sdc -read_dir $::env(SDC_HELPER_DIR) $::env(SYNTH_SDC)

synthesize -stages $::env(STAGES_DIR)

# REPORTS
report_results > $::env(REPORT_DIR)/synth_results.txt
report_cell_usage -flat > $::env(REPORT_DIR)/synth_cells.txt
report_estimate > $::env(REPORT_DIR)/synth_estimate.txt
report_checks -path_count 20 > $::env(REPORT_DIR)/synth_paths.txt
write_register_record -flat $::env(REPORT_DIR)/synth_registers.tsv

write_netlist -flat $::env(NETLIST)
