# ECO ROUTING
# Shared by the rounds of the ECO on the routed database: what a repair changed, the legalization of
# the changed cells alone, and the routing of their nets again.

# Cell masters and places, to find what the repair changed
proc cell_states {} {
  set states {}
  foreach inst [[ord::get_db_block] getInsts] {
    lassign [$inst getLocation] x y
    dict set states [$inst getName] [list [[$inst getMaster] getName] $x $y]
  }
  return $states
}

proc route_violations {report} {
  if {![file exists $report]} {
    return 0
  }
  set drc [open $report]
  set count [regexp -all -line {^\s*violation type} [read $drc]]
  close $drc
  return $count
}

proc violating_nets {report} {
  set names {}
  set drc [open $report]
  foreach {match list} [regexp -all -inline -line {^\s*srcs:(.*)$} [read $drc]] {
    foreach source $list {
      if {[string match net:* $source]} {
        dict set names [string map {\\ {}} [string range $source 4 end]] 1
      }
    }
  }
  close $drc
  return [dict keys $names]
}

# Legalizes the cells that changed since the states in before, routes every net at one of them again,
# fills, and routes in detail. Cells that kept their master and place are locked while the others are
# legalized, so that only new, resized and moved cells have their nets routed again. The router can
# stop with shorts where the west strip is full, and extraction then keeps no parasitics, so the
# signal nets of each violation lose their wires and are routed again, up to three times. Returns the
# changed cells; ::rerouted_nets holds the count of nets routed again.
proc reroute_changed {before name} {
  global fill_cells reports
  set block [ord::get_db_block]
  set changed {}
  set locked {}
  foreach inst [$block getInsts] {
    set inst_name [$inst getName]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    lassign [$inst getLocation] x y
    if {![dict exists $before $inst_name] || [dict get $before $inst_name] ne [list [[$inst getMaster] getName] $x $y]} {
      lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement

  set touched {}
  # Nets that gained pins while no cell on them changed, such as a branch's feed once a chain cell is out
  if {[info exists ::rewired_nets]} {
    foreach net_name $::rewired_nets {
      set net [$block findNet $net_name]
      if {$net ne "NULL"} {
        dict set touched $net_name $net
      }
    }
    set ::rewired_nets {}
  }
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {net_name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  set ::rerouted_nets [dict size $touched]
  utl::info FLW 120 "[llength $changed] cells changed, [dict size $touched] nets to route again"
  global_route -end_incremental -congestion_report_file $reports/${name}_congestion.rpt

  filler_placement $fill_cells
  global_connect
  detailed_route -output_drc $reports/${name}_drc.rpt -verbose 1
  for {set round 1} {$round <= 3 && [route_violations $reports/${name}_drc.rpt] > 0} {incr round} {
    global_route -start_incremental
    set ripped 0
    foreach net_name [violating_nets $reports/${name}_drc.rpt] {
      set net [$block findNet $net_name]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr ripped
      }
    }
    utl::warn FLW 124 "[route_violations $reports/${name}_drc.rpt] router violations left, $ripped nets routed again"
    global_route -end_incremental
    detailed_route -output_drc $reports/${name}_drc.rpt -verbose 1
  }
  return $changed
}

# Hold cells of the scan-shift repair get names of their own, numbered on from those that the design
# already has, so that the hold-cell area can be given by cause.
proc rename_scan_holds {names} {
  set block [ord::get_db_block]
  set index 0
  foreach inst [$block getInsts] {
    if {[regexp {^scan_hold(\d+)$} [$inst getName] -> number] && $number > $index} {
      set index $number
    }
  }
  set renamed 0
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      $inst rename scan_hold[incr index]
      incr renamed
    }
  }
  return $renamed
}

# Names of the hold cells in the design, sorted
proc hold_cell_names {} {
  lsort [lmap inst [[ord::get_db_block] getInsts] {
    expr {[string match $::hold_cell_pattern [$inst getName]] ? [$inst getName] : [continue]}
  }]
}

# Hold repair of one round on the wires at hand: functional hold at both corners, then scan shift in
# a timing mode of its own, which drops the functional constraints. Their exceptions (no hold check
# from scan_in, none into the pointer synchronizers) would otherwise stay and hide exactly the shift
# paths that sign-off checks. Slew and load are repaired before and after, since hold cells in front
# of the SRAM pins slow their edges. Returns the names of the scan-shift hold cells.
proc repair_holds {functional_margin scan_margin} {
  global eco_slew_margin eco_hold_buffer_percent scan_sdc
  repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
  repair_timing -hold -hold_margin $functional_margin -max_buffer_percent $eco_hold_buffer_percent -warn_on_max_buffer_count

  set_mode scan_shift
  read_sdc $scan_sdc
  set functional_holds [hold_cell_names]
  repair_timing -hold -hold_margin $scan_margin -max_buffer_percent 1 -warn_on_max_buffer_count
  set scan_holds [lmap name [hold_cell_names] { expr {[lsearch -exact -sorted $functional_holds $name] < 0 ? $name : [continue]} }]
  delete_clock -all
  unset_case_analysis [get_ports {test_mode scan_en}]
  read_sdc $::env(SYNTH_SDC)

  repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
  hold_in_channels 1
  return $scan_holds
}

# The end of a round: routing of what changed, antennas, the scan-shift hold cells named by cause,
# the database, and the stage report on a new extraction.
proc finish_round {before name} {
  global build reports stage stage_extra scan_holds
  set changed [reroute_changed $before $name]
  check_antennas -report_file $reports/${name}_antenna.rpt
  utl::info FLW 122 "[rename_scan_holds $scan_holds] hold cells of the scan-shift repair"
  write_db $build/$name.odb
  set violations [route_violations $reports/${name}_drc.rpt]
  extract_corners $name
  set stage $name
  set stage_extra [list drc $violations changed_cells [llength $changed] rerouted_nets $::rerouted_nets]
}
