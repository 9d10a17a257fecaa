# LIBRARIES
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
foreach liberty $::env(POWER_LIBS) {
  read_liberty $liberty
}

# NETLIST
# A layout database brings placement, so wires can be estimated. Without one the netlist has no wire load.
if {$::env(POWER_DEF) ne ""} {
  read_def $::env(POWER_DEF)
} else {
  read_verilog $::env(POWER_NETLIST)
  link_design $::env(TOP)
}
read_sdc $::env(POWER_SDC)

# PARASITICS
if {$::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
} elseif {$::env(POWER_DEF) ne ""} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

# ACTIVITY AND POWER
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)
report_power
