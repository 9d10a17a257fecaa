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
set rules $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
source scripts/hold_cells.tcl

proc extract_routed {name} {
  global rules build
  extract_parasitics -ext_model_file $rules
  write_spef $build/$name.spef
  read_spef $build/$name.spef
}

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
extract_routed 5_eco_before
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

repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent 1
write_hold_cells $reports/5_eco_functional_hold_cells.txt

# HOLD IN SCAN SHIFT
# Shift paths between the clock trees see the trees' skew only in scan shift, which the functional
# constraints never time, so hold is repaired once more with the scan constraints loaded. The
# functional exceptions go first: they outlive their clocks, and their false paths for hold would
# hide every crossing that scan shift times, as sign-off times each mode in a session of its own.
delete_clock -all
unset_path_exceptions -from [all_registers -cells]
unset_path_exceptions -from [all_inputs]
unset_path_exceptions -to [all_outputs]
read_sdc $scan_sdc
repair_timing -hold -hold_margin $eco_scan_hold_margin -max_buffer_percent 1
delete_clock -all
unset_case_analysis [get_ports {test_mode scan_en}]
read_sdc $::env(SYNTH_SDC)

# Hold cells in front of the SRAM pins slow their edges, so slew is repaired once more.
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
hold_in_channels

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
detailed_route -output_drc $reports/5_eco_drc.rpt -verbose 1
check_antennas -report_file $reports/5_eco_antenna.rpt

write_db $build/5_eco.odb

set violations 0
if {[file exists $reports/5_eco_drc.rpt]} {
  set drc [open $reports/5_eco_drc.rpt]
  set violations [regexp -all -line {^\s*violation type} [read $drc]]
  close $drc
}
extract_routed 5_eco
set stage 5_eco
set stage_extra [list drc $violations changed_cells [llength $changed] rerouted_nets [dict size $touched]]
source flow/report_stage.tcl
