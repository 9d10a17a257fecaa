source flow/corners.tcl
source flow/channels.tcl
set stage_start [clock seconds]

read_db $build/4_cts.odb
set ::clock_tree_built 1
read_sdc $::env(SYNTH_SDC)
set_routing_layers -signal $signal_layers
set db [ord::get_db]
set block [ord::get_db_block]
set reports $build/reports

# GLOBAL ROUTE
# The SRAM abstract gives every input its gate area and every output its diffusion area, so antenna
# repair sees the SRAM pins like any cell's, and no diodes are placed ahead of it.
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $reports/5_route_congestion.rpt
estimate_parasitics -global_routing

# Judgement at global route
set stage 5_groute
source flow/report_stage.tcl

# REPAIR ON GLOBAL ROUTES
# Detailed routes into the channels run longer than their global routes, so repair keeps a margin on
# slew, load and setup here.
global_route -start_incremental
repair_design -slew_margin $route_slew_margin -cap_margin $route_slew_margin
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $hold_margin
hold_in_channels 1
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_route_congestion_repair.rpt
estimate_parasitics -global_routing

# ANTENNAS
repair_antennas $diode_cell -ratio_margin $antenna_margin
hold_in_channels 1
detailed_placement
check_placement

# FILL
# Plain fill cells only, because the kit's decap cells break M1.b.
filler_placement $fill_cells
global_connect

# DETAILED ROUTE
set stage_start [clock seconds]
detailed_route -output_drc $reports/5_route_drc.rpt -verbose 1
check_antennas -report_file $reports/5_route_antenna.rpt

write_db $build/5_route.odb

set violations 0
if {[file exists $reports/5_route_drc.rpt]} {
  set drc [open $reports/5_route_drc.rpt]
  set violations [regexp -all -line {^\s*violation type} [read $drc]]
  close $drc
}
estimate_parasitics -global_routing
set stage 5_route
set stage_extra [list drc $violations]
source flow/report_stage.tcl
