source flow/corners.tcl
source flow/channels.tcl
set stage_start [clock seconds]

read_db $build/3_place.odb
read_sdc $::env(SYNTH_SDC)
set_routing_layers -signal $signal_layers
set db [ord::get_db]
set block [ord::get_db_block]
estimate_parasitics -placement

# CLOCK TREE
# Tree nets are held one load under the Liberty fanout limit, so that an SRAM gate can later join an
# earlier net of the tree without breaking the limit.
set_max_fanout $cts_fanout [current_design]
clock_tree_synthesis -sink_clustering_size $cts_fanout \
  -buf_list $cts_buffers {*}$::env(CTS_TOOL_ARGS)
set_max_fanout 8 [current_design]
hold_in_channels
estimate_parasitics -placement

# BUFFER SIZES
source flow/tree_sizing.tcl

# TREE HOOK
# The tools may even out the stock tree before the schedule is built on it.
if {[info exists ::env(CTS_TREE_HOOK)] && $::env(CTS_TREE_HOOK) ne ""} {
  source $::env(CTS_TREE_HOOK)
  hold_in_channels
  estimate_parasitics -placement
}

# ROOT MULTIPLEXERS
# The evening resizes cells by its own estimate and took the clk_core multiplexer down to
# sg13g2_mux2_1, which added about 0.07 ns to every sink (run x3b). The wrappers' cell is put back; a
# change at the root moves every sink of its clock alike, so the evened balance stays.
set clock_mux_master sg13g2_mux2_2
foreach inst [$block getInsts] {
  if {[string match u_*_clock_mux.u_cell [$inst getName]] && [[$inst getMaster] getName] ne $clock_mux_master} {
    utl::info FLW 146 "[$inst getName]: [[$inst getMaster] getName] put back to $clock_mux_master"
    replace_cell [get_cells [$inst getName]] $clock_mux_master
  }
}
estimate_parasitics -placement

# GATES AT THE BRANCH POINTS
source flow/gate_hoist.tcl
hold_in_channels
estimate_parasitics -placement
source flow/skew_build.tcl

source flow/scan_balance.tcl


# TIMING WITH THE TREE
# The SDC is read again with the tree built, so that the port budgets count from its mean arrival.
# The placement's latencies on the group pins are not read here: the tree now holds the offsets.
set ::clock_tree_built 1
read_sdc $::env(SYNTH_SDC)
set_max_fanout 8 [current_design]
estimate_parasitics -placement

# SCAN ORDER
source flow/scan_order.tcl
estimate_parasitics -placement

# The tree and the schedule cells are kept out of repair, so that the offsets stay as built.
set clock_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    lappend clock_nets [$net getName]
  }
}
set_dont_touch [get_nets $clock_nets]

# REPAIR AT BOTH CORNERS
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
# Hold cells in front of the SRAM pins join their channel here already. Left outside, they were
# legalized past the macros, and every later repair chained repeaters on the long wires back.
hold_in_channels 1
detailed_placement
check_placement

write_db $build/4_cts.odb
write_def $build/4_cts.def

set stage cts
source flow/report_stage.tcl
