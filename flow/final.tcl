source flow/corners.tcl
set stage_start [clock seconds]

read_db $build/5_eco_hold.odb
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

# SCAN-SHIFT HOLD
# The functional report above times no shift path. A mode of its own drops the functional constraints,
# whose exceptions would hide shift paths, and the scan constraints are timed at both corners.
set_mode scan_shift
read_sdc $scan_sdc
set scan_timing [open $reports/6_final_scan_timing.txt w]
foreach corner {slow fast} {
  lassign [slack_totals $corner min] hold_wns hold_tns
  puts $scan_timing [format "%-5s scan-shift hold WNS %s TNS %s" $corner $hold_wns $hold_tns]
}
close $scan_timing
report_checks -path_delay min -corner fast -group_path_count 10 -format end > $reports/6_final_scan_hold_endpoints.txt
