source flow/corners.tcl
set stage_start [clock seconds]

read_db $build/6_final.odb
set block [ord::get_db_block]

# PARASITICS
# The final SPEF of each corner, from the extraction that sign-off runs (flow/signoff_extract.tcl). The
# SDC is read after it, so that each port budget counts from the mean clock arrival on the final
# wires, as in sign-off; read before, the budget of R16's request ports counted from a sink 73 ps later.
read_corner_spefs $build/6_final
set ::clock_tree_built 1
read_sdc $::env(SYNTH_SDC)

set stage 6_final
source flow/report_stage.tcl

# WORST SLACK TO A PICOSECOND
# For comparison with sign-off's figures of each mode and corner
proc worst_slack {corner side} {
  set worst NA
  foreach path [find_timing_paths -path_delay $side -corner $corner -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "NA" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq "NA"} {
    error "no timed path at the $corner corner ($side)"
  }
  format %.3f $worst
}

set slack_table [open $reports/6_final_slack.txt w]
puts $slack_table "mode        corner  setup_ns  hold_ns"
foreach corner {slow fast} {
  puts $slack_table [format "%-10s  %-6s  %8s  %7s" func $corner [worst_slack $corner max] [worst_slack $corner min]]
}

# SCAN-SHIFT HOLD
# The functional report above times no shift path. A mode of its own drops the functional constraints,
# whose exceptions would hide shift paths, and the scan constraints are timed at both corners.
set_mode scan_shift
read_sdc $scan_sdc
set scan_timing [open $reports/6_final_scan_timing.txt w]
foreach corner {slow fast} {
  lassign [slack_totals $corner min] hold_wns hold_tns
  puts $scan_timing [format "%-5s scan-shift hold WNS %s TNS %s" $corner $hold_wns $hold_tns]
  puts $slack_table [format "%-10s  %-6s  %8s  %7s" scan_shift $corner [worst_slack $corner max] [worst_slack $corner min]]
}
close $scan_timing
close $slack_table
report_checks -path_delay min -corner fast -group_path_count 10 -format end > $reports/6_final_scan_hold_endpoints.txt
