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
# them. This round reads the new routes and mends what they left, in the same order of causes.
extract_corners 5_eco_hold_before
read_sdc $::env(SYNTH_SDC)
set stage 5_eco_hold_before
source flow/report_stage.tcl

remove_fillers
set before [cell_states]
global_route -start_incremental

# SETUP
# Repair buffers of the first round can lengthen a path that met before, so the few endpoints that
# miss on the routed wires are repaired ahead of hold, which then keeps their slack.
repair_timing -setup -setup_margin $eco_mend_setup_margin

# FUNCTIONAL HOLD, SLEW AND LOAD
# The first round padded every endpoint to its margin, so this one mends only what the routes took
# below a small margin, and pads nothing that still meets it.
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
repair_timing -hold -hold_margin $eco_mend_hold_margin -max_buffer_percent $eco_hold_buffer_percent -warn_on_max_buffer_count

# HOLD IN SCAN SHIFT
# A mode of its own drops the functional constraints and their exceptions, as in the first round.
set_mode scan_shift
read_sdc $scan_sdc
set functional_holds [hold_cell_names]
repair_timing -hold -hold_margin $eco_mend_hold_margin -max_buffer_percent 1 -warn_on_max_buffer_count
set scan_holds [lmap name [hold_cell_names] { expr {[lsearch -exact -sorted $functional_holds $name] < 0 ? $name : [continue]} }]
delete_clock -all
unset_case_analysis [get_ports {test_mode scan_en}]
read_sdc $::env(SYNTH_SDC)
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
hold_in_channels 1

set changed [reroute_changed $before 5_eco_hold]
check_antennas -report_file $reports/5_eco_hold_antenna.rpt
utl::info FLW 122 "[rename_scan_holds $scan_holds] hold cells of the scan-shift repair"

write_db $build/5_eco_hold.odb

set violations [route_violations $reports/5_eco_hold_drc.rpt]
extract_corners 5_eco_hold
set stage 5_eco_hold
set stage_extra [list drc $violations changed_cells [llength $changed] rerouted_nets $::rerouted_nets]
source flow/report_stage.tcl
