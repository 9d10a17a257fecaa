source flow/corners.tcl
set stage_start [clock seconds]

read_db $build/4_cts.odb
set ::clock_tree_built 1
read_sdc $::env(SYNTH_SDC)
set_routing_layers -signal $signal_layers
set db [ord::get_db]
set block [ord::get_db_block]
set reports $build/reports

# SRAM PIN DIODES
# The SRAM abstract carries no antenna values, so the checker cannot see a long wire into an SRAM
# input or out of an SRAM output. A diode is placed at each SRAM input and at each gate that an SRAM
# drives, before the wires are drawn.
set diode_master [$db findMaster $diode_cell]
set diodes 0
proc add_diode {net x y} {
  global block diode_master diodes
  set diode [odb::dbInst_create $block $diode_master "sram_diode_$diodes"]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
  incr diodes
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] ok x y
      add_diode $net $x $y
    } else {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
          lassign [[$load getInst] getLocation] x y
          add_diode $net $x $y
        }
      }
    }
  }
}
global_connect
detailed_placement
utl::info FLW 100 "$diodes diodes at SRAM pins"

# GLOBAL ROUTE
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $reports/5_route_congestion.rpt
estimate_parasitics -global_routing

# Judgement at global route
set stage 5_groute
source flow/report_stage.tcl

# REPAIR ON GLOBAL ROUTES
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_route_congestion_repair.rpt
estimate_parasitics -global_routing

# ANTENNAS
repair_antennas $diode_cell -ratio_margin $antenna_margin
detailed_placement
check_placement

# FILL
# Plain fill cells only, because the kit's decap cells break M1.b.
filler_placement $fill_cells
global_connect

# DETAILED ROUTE
set stage_start [clock seconds]
detailed_route -output_drc $reports/5_route_drc.rpt -verbose 1
check_antennas -report_file $reports/5_route_antenna.rpt

write_db $build/5_route.odb

set violations 0
if {[file exists $reports/5_route_drc.rpt]} {
  set drc [open $reports/5_route_drc.rpt]
  set violations [regexp -all -line {^\s*violation type} [read $drc]]
  close $drc
}
estimate_parasitics -global_routing
set stage 5_route
set stage_extra [list drc $violations]
source flow/report_stage.tcl
