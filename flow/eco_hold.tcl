source flow/corners.tcl
source flow/channels.tcl
source flow/eco_route.tcl
set stage_start [clock seconds]

read_db $build/5_eco.odb
set_routing_layers -signal $signal_layers
set db [ord::get_db]
set block [ord::get_db_block]
set reports $build/reports
set ::clock_tree_built 1

# SECOND ROUND OF THE ECO
# The first round repaired hold and limits with its new cells on estimated wires, and then routed
# them. This round reads the new routes, extracted as sign-off extracts, and mends what they left, in
# the same order of causes.
extract_signoff 5_eco_hold_before
read_sdc $::env(SYNTH_SDC)
set stage 5_eco_hold_before
source flow/report_stage.tcl

remove_fillers
set before [cell_states]
global_route -start_incremental

# SCHEDULE TRIM
# The first round's trim timed its new chain cells without wires, and their routes came out up to
# 0.15 ns late (run x4d: the port 0 capture branch from its offset to +0.39 ns). The branches are
# refitted once more on the routed wires, from the mean of this database. Only a branch well off its
# target is touched: a change reroutes the leaf net that feeds its chain, which can feed another
# port's chain too (R24: port 4's refit moved port 5's capture branch 0.09 ns later).
source flow/branch_delay.tcl
set unscheduled {}
foreach {group offset patterns} $skew_groups {
  foreach pattern $patterns {
    foreach pin [get_pins -quiet -hierarchical $pattern] {
      dict set unscheduled [get_full_name $pin] 0
    }
  }
}
set arrivals {}
foreach pin [all_registers -clock clk_core -clock_pins] {
  if {![dict exists $unscheduled [get_full_name $pin]] && ![get_property [get_cells -of_objects $pin] is_macro]} {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
}
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
utl::info FLW 151 [format "schedule trimmed again from a mean of %.3f ns" $mean]
trim_schedule $mean $eco_mend_schedule_tolerance

# SETUP
# Repair buffers of the first round can lengthen a path that met before, so the few endpoints that
# miss on the routed wires are repaired ahead of hold, which then keeps their slack.
repair_timing -setup -setup_margin $eco_mend_setup_margin

# HOLD, SLEW AND LOAD
# The first round padded every endpoint to its margin, so this one mends only what the routes took
# below a small margin, and pads nothing that still meets it.
set scan_holds [repair_holds $eco_mend_hold_margin $eco_mend_hold_margin]
finish_round $before 5_eco_hold
source flow/report_stage.tcl
