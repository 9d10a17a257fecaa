source flow/corners.tcl
set stage_start [clock seconds]

read_db $build/5_eco.odb
set ::clock_tree_built 1
read_sdc $::env(SYNTH_SDC)
set block [ord::get_db_block]

# SUPPLY CONNECTIONS
global_connect
check_placement

# The database and the DEF are written ahead of extraction, which drops the router's patches.
write_db $build/6_final.odb
write_def $build/6_final.def

# PARASITICS
extract_corners 6_final

set stage 6_final
source flow/report_stage.tcl
