source flow/settings.tcl

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_liberty $::env(SLOW_LIB)
foreach liberty $::env(MACRO_SLOW_LIBS) {
  read_liberty $liberty
}

set build $::env(BUILD)
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use {
  sg13g2_dfrbp_2 sg13g2_dfrbpq_* sg13g2_sdf* sg13g2_dlh* sg13g2_dll* sg13g2_lgcp_1 sg13g2_slgcp_1
  sg13g2_sighold sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*
}
