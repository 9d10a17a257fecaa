source flow/setup.tcl

read_verilog $build/1_synth.v
link_design $::env(TOP)

# CELL AREA AFTER SCAN SWAP
set db [ord::get_db]
set block [ord::get_db_block]
set flop_gain [expr {[[$db findMaster $scan_flop] getArea] - [[$db findMaster $plain_flop] getArea]}]
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[$master getName] eq $plain_flop} {
    incr flops
  }
}
set cell_area [expr {$cell_area + $flops * double($flop_gain) / $dbu / $dbu}]

# CORE OUTLINE
set core_total [expr {$cell_area / $core_utilization + $macro_area}]
set site_width 0.48
set row_height 3.78
set core_width [expr {$site_width * round(sqrt($core_total / $core_aspect) / $site_width)}]
set core_height [expr {$row_height * round($core_aspect * $core_width / $row_height)}]
utl::info FLW 1 [format "cells %.0f um2 (%d flops as scan flops), macros %.0f um2, core %.1f x %.1f um" \
  $cell_area $flops $macro_area $core_width $core_height]

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 [expr {$core_width + 2 * $core_margin}] [expr {$core_height + 2 * $core_margin}]] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $::env(PLATFORM_DIR)/make_tracks.tcl

source flow/scan_swap.tcl
read_sdc $::env(SYNTH_SDC)
source flow/columns.tcl
source flow/macros.tcl
source flow/pins.tcl
source flow/pdn.tcl

set columns [open $build/columns.tcl w]
puts $columns [list set column_edges [list 0.0 $west_strip [expr {$west_strip + $sram_width}] \
  [expr {$west_strip + $sram_width + $store_width}] [expr {$core_width - $east_width}] $core_width]]
puts $columns [list set column_area $column_area]
close $columns

write_db $build/2_floorplan.odb
write_def $build/2_floorplan.def
