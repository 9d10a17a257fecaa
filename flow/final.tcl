source flow/corners.tcl
set stage_start [clock seconds]

read_db $build/5_eco_hold.odb
set ::clock_tree_built 1
read_sdc $::env(SYNTH_SDC)
set block [ord::get_db_block]

# SUPPLY CONNECTIONS
global_connect
check_placement

# The database and the DEF are written ahead of extraction, which drops the router's patches. The
# extraction and the final reports follow in steps of their own (flow/signoff_extract.tcl and
# flow/final_report.tcl).
write_db $build/6_final.odb
write_def $build/6_final.def
