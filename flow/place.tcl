source flow/setup.tcl
source flow/channels.tcl

read_db $build/2_floorplan.odb
read_sdc $::env(SYNTH_SDC)
source flow/skew_schedule.tcl
set_routing_layers -signal $signal_layers

# REPAIR SETTINGS
# Kept in the database, so that every later stage repairs with them.
set_opt_config {*}$::env(REPAIR_TOOL_CONFIG)
set db [ord::get_db]
set block [ord::get_db_block]

# CELL COUNT BY STEP
proc cell_count {step} {
  set count 0
  set area 0.0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      incr count
      set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
    }
  }
  utl::info FLW 80 [format "%-22s %6d cells, %8.0f um2" $step $count $area]
}
cell_count "after the floorplan"

# TIE CELLS AT THEIR LOADS
# Synthesis leaves one tie-low and one tie-high cell for the whole block, mostly on the SRAMs' BIST,
# mask and delay pins. Each load gets its own tie cell, which placement then puts beside it, so that
# no constant net crosses the die or the SRAM channels.
foreach {cell port} {sg13g2_tielo L_LO sg13g2_tiehi L_HI} {
  set library [get_name [get_property [get_lib_cells $cell] library]]
  repair_tie_fanout $library/$cell/$port
}
cell_count "after tie repair"

# STORE CELLS IN THEIR CHANNELS
hold_in_channels
gather_channel_logic $channel_logic_levels

# GLOBAL PLACEMENT
# The placer's own repairs are left out, because they chained buffers on the reset net. The placer
# judges congestion with the router's layer adjustments, so that it makes room where global routing
# will look for it.
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_placement -timing_driven -density $place_density -keep_resize_below_overflow 0

cell_count "after global placement"

source flow/scan_stitch.tcl
source flow/channel_pull.tcl

# The lockup latches where chains cross clock domains exist only now, so the constraints are read
# again to bound their links.
read_sdc $::env(SYNTH_SDC)
source flow/skew_schedule.tcl

source flow/reset_tree.tcl
cell_count "after the reset tree"

# PORT BUFFERS
# Each port that switches drives or sees one buffer at its pin, the pin of a hardened block's edge.
buffer_ports -inputs -outputs
cell_count "after port buffers"

# REPAIR AND LEGALIZATION
estimate_parasitics -placement
repair_design
cell_count "after repair_design"
hold_in_channels
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
cell_count "after repair_timing"
hold_in_channels
detailed_placement
check_placement

write_db $build/3_place.odb
write_def $build/3_place.def

source flow/report_place.tcl
