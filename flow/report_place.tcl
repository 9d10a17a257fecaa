set reports $build/reports
estimate_parasitics -placement

# TIMING AT THE SLOW CORNER
report_worst_slack -max > $reports/3_place_wns.txt
report_tns >> $reports/3_place_wns.txt
report_checks -path_delay max -group_path_count 20 -format end > $reports/3_place_endpoints.txt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $reports/3_place_paths.txt

# Named paths, each only where its pins exist
proc report_named {file args} {
  foreach {option pattern} $args {
    set pins [get_pins -quiet -hierarchical $pattern]
    if {![llength $pins]} {
      set out [open $file w]
      puts $out "no pins match $pattern"
      close $out
      return
    }
    lappend words $option $pins
  }
  report_checks -path_delay max -group_path_count 5 {*}$words > $file
}

# SRAM read into the capture flops
report_named $reports/3_place_sram_read.txt -from {*u_macro/B_CLK}

# Window bus into the lanes
report_named $reports/3_place_window_bus.txt -from {u_window.*/CLK} -to {g_lane*/D}

# Framer fill level and lane select
report_named $reports/3_place_framer_fill.txt -to {*u_framer.fill_*/D}

# DENSITY BY COLUMN
# Column edges come from the floorplan, west to east: receiver strip, SRAM column, store column, lane
# column, east strip.
source $build/columns.tcl
set core [$block getCoreArea]
set x0 [$core xMin]
set edges [lmap edge $column_edges { expr {$x0 + int(round($edge * $dbu))} }]
set names {receivers srams stores lanes east}
set cells [lrepeat 5 0.0]
set blocked [lrepeat 5 0.0]
set height [expr {double([$core dy])}]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set master [$inst getMaster]
  for {set i 0} {$i < 5} {incr i} {
    set left [expr {max([$box xMin], [lindex $edges $i])}]
    set right [expr {min([$box xMax], [lindex $edges $i+1])}]
    if {$right <= $left} {
      continue
    }
    set area [expr {double($right - $left) * [$box dy]}]
    if {[$master isBlock]} {
      lset blocked $i [expr {[lindex $blocked $i] + $area}]
    } else {
      lset cells $i [expr {[lindex $cells $i] + $area}]
    }
  }
}
set density [open $reports/3_place_density.txt w]
puts $density [format "%-10s %10s %10s %12s %12s %8s" column x_um width_um planned_um2 placed_um2 density]
for {set i 0} {$i < 5} {incr i} {
  set width [expr {double([lindex $edges $i+1] - [lindex $edges $i])}]
  set free [expr {$width * $height - [lindex $blocked $i]}]
  puts $density [format "%-10s %10.1f %10.1f %12.0f %12.0f %7.1f%%" [lindex $names $i] \
    [expr {double([lindex $edges $i] - $x0) / $dbu}] [expr {$width / $dbu}] \
    [dict get $column_area [lindex $names $i]] [expr {[lindex $cells $i] / $dbu / $dbu}] \
    [expr {100.0 * [lindex $cells $i] / $free}]]
}
close $density

# CELL COUNTS
set counts [open $reports/3_place_cells.txt w]
set total 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  incr total
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts $counts [format "standard cells %d, area %.0f um2" $total $area]
close $counts
