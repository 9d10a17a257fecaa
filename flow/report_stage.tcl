# STAGE REPORT
# Slack at each corner, cell and hold-cell area, and one summary line with the stage's wall time.
set reports $build/reports
set summary [list stage $stage wall_s [expr {[clock seconds] - $stage_start}]]

# Worst and total negative slack over the failing endpoints of one corner and side
proc slack_totals {corner side} {
  with_output_to_variable worst_text {
    report_checks -path_delay $side -corner $corner -format end
  }
  with_output_to_variable failing_text {
    report_checks -path_delay $side -corner $corner -group_path_count 100000 -endpoint_path_count 1 -slack_max 0 -format end
  }
  set pattern {(-?\d+\.\d+) \((?:VIOLATED|MET)\)\s*$}
  set worst NA
  foreach line [split $worst_text \n] {
    if {[regexp $pattern $line -> slack] && ($worst eq "NA" || $slack < $worst)} {
      set worst $slack
    }
  }
  set total 0.0
  foreach line [split $failing_text \n] {
    if {[regexp $pattern $line -> slack] && $slack < 0} {
      set total [expr {$total + $slack}]
    }
  }
  list $worst [format %.2f $total]
}

set timing [open $reports/${stage}_timing.txt w]
foreach corner {slow fast} {
  lassign [slack_totals $corner max] setup_wns setup_tns
  lassign [slack_totals $corner min] hold_wns hold_tns
  puts $timing [format "%-5s setup WNS %s TNS %s, hold WNS %s TNS %s" $corner $setup_wns $setup_tns $hold_wns $hold_tns]
  lappend summary ${corner}_setup_wns $setup_wns ${corner}_setup_tns $setup_tns ${corner}_hold_wns $hold_wns ${corner}_hold_tns $hold_tns
}
close $timing
report_checks -path_delay max -corner slow -group_path_count 10 -format end > $reports/${stage}_setup_endpoints.txt
report_checks -path_delay max -corner slow -group_path_count 3 -fields {slew cap fanout} > $reports/${stage}_setup_paths.txt
report_checks -path_delay min -corner fast -group_path_count 10 -format end > $reports/${stage}_hold_endpoints.txt
report_checks -path_delay min -corner fast -group_path_count 3 > $reports/${stage}_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.txt

# Cell and hold-cell area
set cell_area 0.0
set hold_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [string match sg13g2_antenna* [$master getName]]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match $hold_cell_pattern [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
  }
}
lappend summary cell_area_um2 [format %.0f $cell_area] hold_area_um2 [format %.0f $hold_area] \
  hold_share_pct [format %.2f [expr {100.0 * $hold_area / $cell_area}]]
foreach {key value} [expr {[info exists stage_extra] ? $stage_extra : {}}] {
  lappend summary $key $value
}
set line [open $reports/stages.txt a]
puts $line $summary
close $line
utl::info FLW 90 $summary
