source flow/corners.tcl
source flow/channels.tcl
set stage_start [clock seconds]

read_db $build/5_route.odb
set ::clock_tree_built 1
read_sdc $::env(SYNTH_SDC)
set_routing_layers -signal $signal_layers
set db [ord::get_db]
set block [ord::get_db_block]
set reports $build/reports
# Cell masters and places, to find what the repair changed
proc cell_states {} {
  set states {}
  foreach inst [[ord::get_db_block] getInsts] {
    lassign [$inst getLocation] x y
    dict set states [$inst getName] [list [[$inst getMaster] getName] $x $y]
  }
  return $states
}

# EXTRACTED TIMING
extract_corners 5_eco_before
set stage 5_eco_before
source flow/report_stage.tcl

# REPAIR ON EXTRACTED WIRES
# Only slew, load and hold are repaired here. Setup repair on the routed design resized so many cells
# that the router could not finish, so setup stays with the earlier stages.
remove_fillers
set before [cell_states]
global_route -start_incremental

# EARLY CLOCK LEAVES
# The extracted tree has a few leaf nets of unscheduled registers far before the mean, which the
# estimates did not show. Each gets one buffer in front of its registers to keep the skew outside the
# groups under its limit. Late rising arrivals at the slow corner are used throughout.
set scheduled {}
foreach {group offset patterns} $skew_groups {
  foreach pattern $patterns {
    foreach pin [get_pins -quiet -hierarchical $pattern] {
      dict set scheduled [get_full_name $pin] 1
    }
  }
}
set by_net {}
set total 0.0
set count 0
foreach pin [all_registers -clock clk_core -clock_pins] {
  if {[dict exists $scheduled [get_full_name $pin]] || [get_property [get_cells -of_objects $pin] is_macro]} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  set total [expr {$total + $arrival}]
  incr count
  dict lappend by_net [get_full_name [get_nets -of_objects $pin]] [list $pin $arrival]
}
set mean [expr {$total / $count}]
set early_nets 0
dict for {net entries} $by_net {
  set arrivals [lmap entry $entries { lindex $entry 1 }]
  if {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] < $mean - $eco_early_window} {
    unset_dont_touch [get_nets $net]
    insert_buffer -buffer_cell $eco_clock_delay -load_pins [lmap entry $entries { lindex $entry 0 }] \
      -buffer_name early_clock -net_name early_clock
    set_dont_touch [get_nets $net]
    incr early_nets
  }
}
utl::info FLW 121 [format "%d early clock leaves delayed, mean %.3f ns" $early_nets $mean]

# SCHEDULE TRIM
# The branch delays were sized on estimated wires. Each branch is refitted on the extracted ones, so
# that every group lies at its offset from the mean of this database.
source flow/branch_delay.tcl
proc branch_nets {name loads} {
  set nets [get_nets -of_objects $loads]
  foreach cell [chain_cells $name] {
    lappend nets {*}[get_nets -of_objects [get_pins -of_objects $cell]]
  }
  return $nets
}

foreach {group offset patterns} $skew_groups {
  set target [expr {$mean + $offset}]
  foreach gate [get_cells -quiet [expr {$group eq "SRAM_CLK" ? $sram_gate_pattern : $capture_gate_pattern}]] {
    regexp {g_port\\?\[(\d)\\?\]} [get_full_name $gate] -> port
    if {$group eq "SRAM_CLK"} {
      set pins [get_pins -hierarchical "g_port\\\[$port\\\].u_store.u_sram_*.u_macro/?_CLK"]
      set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [lindex $pins 0]] -filter "direction == output"]]
      set loads [cell_input $driver]
      set name sram_clk_p$port
    } else {
      set pins [get_pins -hierarchical "g_port\\\[$port\\\].u_store.capture_q*/CLK"]
      set loads [get_pins -of_objects $gate -filter "name == CLK"]
      set name win_capture_p$port
    }
    unset_dont_touch [branch_nets $name $loads]
    tune_branch $pins $loads $target $name $eco_schedule_tolerance 0
    set_dont_touch [branch_nets $name $loads]
  }
}

repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $eco_hold_buffer_percent -warn_on_max_buffer_count

# HOLD IN SCAN SHIFT
# Shift paths between the clock trees see the trees' skew only in scan shift, which the functional
# constraints never time, so hold is repaired once more with the scan constraints loaded.
delete_clock -all
read_sdc $scan_sdc
set functional_holds [lsort [lmap inst [$block getInsts] { expr {[string match $hold_cell_pattern [$inst getName]] ? [$inst getName] : [continue]} }]]
repair_timing -hold -hold_margin $eco_scan_hold_margin -max_buffer_percent 1 -warn_on_max_buffer_count
set scan_holds [lmap inst [$block getInsts] {
  expr {[string match $hold_cell_pattern [$inst getName]] && [lsearch -exact -sorted $functional_holds [$inst getName]] < 0 ? [$inst getName] : [continue]}
}]
delete_clock -all
unset_case_analysis [get_ports {test_mode scan_en}]
read_sdc $::env(SYNTH_SDC)

# Hold cells in front of the SRAM pins slow their edges, so slew is repaired once more.
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
hold_in_channels 1

# Cells that kept their master and place are locked while the others are legalized, so that only
# new, resized and moved cells have their nets routed again.
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  lassign [$inst getLocation] x y
  if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] $x $y]} {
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

# Wires of every net at a changed cell are routed again.
set touched {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 120 "[llength $changed] cells changed, [dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file $reports/5_eco_congestion.rpt

# FILL AND ROUTE
filler_placement $fill_cells
global_connect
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

# The router can stop with shorts where the west strip is full, and extraction then keeps no
# parasitics. The signal nets of each violation lose their wires, are routed globally again and
# then in detail, up to three times.
detailed_route -output_drc $reports/5_eco_drc.rpt -verbose 1
set route_rounds 3
for {set round 1} {$round <= $route_rounds && [route_violations $reports/5_eco_drc.rpt] > 0} {incr round} {
  global_route -start_incremental
  set ripped 0
  foreach name [violating_nets $reports/5_eco_drc.rpt] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr ripped
    }
  }
  utl::warn FLW 124 "[route_violations $reports/5_eco_drc.rpt] router violations left, $ripped nets routed again"
  global_route -end_incremental
  detailed_route -output_drc $reports/5_eco_drc.rpt -verbose 1
}
check_antennas -report_file $reports/5_eco_antenna.rpt

# The cells of the scan-shift repair are renamed, so that the hold-cell area can be given by cause.
set index 0
foreach name $scan_holds {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst rename scan_hold[incr index]
  }
}
utl::info FLW 122 "$index hold cells of the scan-shift repair"

write_db $build/5_eco.odb

set violations [route_violations $reports/5_eco_drc.rpt]
extract_corners 5_eco
set stage 5_eco
set stage_extra [list drc $violations changed_cells [llength $changed] rerouted_nets [dict size $touched]]
source flow/report_stage.tcl
