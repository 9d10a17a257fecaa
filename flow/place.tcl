source flow/setup.tcl

read_db $build/2_floorplan.odb
read_sdc $::env(SYNTH_SDC)
source flow/skew_schedule.tcl
set_routing_layers -signal $signal_layers
set db [ord::get_db]
set block [ord::get_db_block]

# GLOBAL PLACEMENT
# The placer's own repairs are left out: they chained buffers on the reset nets, which repair_design
# then builds as trees.
global_placement -timing_driven -density $place_density -keep_resize_below_overflow 0

source flow/scan_stitch.tcl
source flow/channel_pull.tcl

# The lockup latches where chains cross clock domains exist only now, so the constraints are read
# again to bound their links.
read_sdc $::env(SYNTH_SDC)
source flow/skew_schedule.tcl

# REPAIR AND LEGALIZATION
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement

write_db $build/3_place.odb
write_def $build/3_place.def

source flow/report_place.tcl
