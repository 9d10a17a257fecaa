# SPEF OF EACH CORNER
# Sign-off scales the kit's extracted capacitance by 1.12 at the slow corner and by 0.88 at the fast
# one. Each corner's SPEF is the nominal one with its capacitance unit scaled by that factor.
proc write_corner_spefs {nominal} {
  global corner_capacitance
  set stem [file rootname $nominal]
  foreach corner {slow fast} {
    set scale [dict get $corner_capacitance $corner]
    exec sed -e "1,20s/^\\*C_UNIT 1 PF\$/*C_UNIT $scale PF/" $nominal >${stem}_$corner.spef
    if {[exec head -20 ${stem}_$corner.spef | grep -c "^\\*C_UNIT $scale PF\$"] != 1} {
      error "no capacitance unit scaled in ${stem}_$corner.spef"
    }
  }
}

proc read_corner_spefs {stem} {
  foreach corner {slow fast} {
    read_spef -corner $corner ${stem}_$corner.spef
  }
}

# Extraction as sign-off runs it (flow/signoff_extract.tcl, command in SIGNOFF_EXTRACT), on a DEF of
# the database as it stands, read back for each corner
proc extract_signoff {name} {
  global build
  write_def $build/$name.def
  set ::env(DEF) $build/$name.def
  set ::env(SPEF) $build/$name.spef
  file delete -force $build/$name.spef
  if {[catch {exec {*}$::env(SIGNOFF_EXTRACT) >& $build/logs/${name}_extract.log}]} {
    error "extraction of $name failed, see $build/logs/${name}_extract.log"
  }
  if {![file exists $build/$name.spef]} {
    error "extraction of $name wrote no SPEF, see $build/logs/${name}_extract.log"
  }
  read_corner_spefs $build/$name
}
