source flow/settings.tcl

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}

# CORNERS
# The SRAM view for the fast corner is characterized at -55 C, the cells at -40 C.
define_corners slow fast
read_liberty -corner slow $::env(SLOW_LIB)
foreach liberty $::env(MACRO_SLOW_LIBS) {
  read_liberty -corner slow $liberty
}
read_liberty -corner fast $::env(FAST_LIB)
foreach liberty $::env(MACRO_FAST_LIBS) {
  read_liberty -corner fast $liberty
}

set build $::env(BUILD)
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# WIRE RC
# The fitted values are nominal, so the slow corner takes them raised by the RC spread and the fast
# corner lowered by it. Vias and Metal1 keep the platform's values.
source $::env(PLATFORM_DIR)/setRC.tcl
foreach {corner scale} [list slow [expr {1 + $rc_spread}] fast [expr {1 - $rc_spread}]] {
  foreach {layer resistance capacitance} $layer_rc {
    set_layer_rc -corner $corner -layer $layer -resistance [expr {$resistance * $scale}] \
      -capacitance [expr {$capacitance * $scale}]
  }
  foreach {kind values} [list -signal $signal_wire_rc -clock $clock_wire_rc] {
    lassign $values resistance capacitance
    set_wire_rc -corner $corner $kind -resistance [expr {$resistance * $scale}] -capacitance [expr {$capacitance * $scale}]
  }
}

set_dont_use {
  sg13g2_dfrbp_2 sg13g2_dfrbpq_* sg13g2_sdf* sg13g2_dlh* sg13g2_dll* sg13g2_lgcp_1 sg13g2_slgcp_1
  sg13g2_sighold sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*
}

# EXTRACTION FOR EACH CORNER
# The platform's RC script lowers the cut resistances for its estimates, so the LEF's are set back
# before extraction. Each corner reads the nominal SPEF with its capacitance unit scaled.
source flow/spef_corners.tcl

proc extract_corners {name} {
  global build extraction_rules via_resistance
  set tech [ord::get_db_tech]
  set estimated {}
  foreach {layer ohms} $via_resistance {
    set cut [$tech findLayer $layer]
    dict set estimated $layer [$cut getResistance]
    $cut setResistance $ohms
  }
  extract_parasitics -ext_model_file $extraction_rules
  write_spef $build/$name.spef
  foreach {layer ohms} $estimated {
    [$tech findLayer $layer] setResistance $ohms
  }
  write_corner_spefs $build/$name.spef
  read_corner_spefs $build/$name
}
