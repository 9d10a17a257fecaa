# COLUMN WIDTHS FROM UNIT AREAS
# Logic cells lose their unit's name in the flat netlist, so a unit's area is its registers' area
# scaled by the ratio of all cell area to named register area. Each column east of the SRAMs, and
# the receiver strip, is then sized to start at the core utilization.
set column_units {
  receivers {*u_rx.*}
  srams     {*u_align.* *u_store.*}
  stores    {u_window.*}
  lanes     {g_lane* u_dispatch.*}
  east      {u_framer.* u_config.* u_timer.* u_*reset_sync.*}
}
set named {}
set named_total 0.0
set all_total 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set all_total [expr {$all_total + $area}]
  if {![$master isSequential]} {
    continue
  }
  foreach {column patterns} $column_units {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        dict set named $column [expr {[dict exists $named $column] ? [dict get $named $column] + $area : $area}]
        set named_total [expr {$named_total + $area}]
        break
      }
    }
  }
}
set logic_scale [expr {$all_total / $named_total}]
set column_area {}
foreach column [dict keys $column_units] {
  dict set column_area $column [expr {([dict exists $named $column] ? [dict get $named $column] : 0.0) * $logic_scale}]
}

proc column_width {area} {
  expr {$::site_width * ceil($area / $::core_utilization / $::core_height / $::site_width)}
}
# The SRAM column has room only in its channels and the gaps between pairs. What the aligners and
# stores need beyond that room at the core utilization goes into the west strip, beside the pairs,
# rather than east of the column, where their wires would cross the macros.
set sram_master_cell [[ord::get_db] findMaster $sram_master]
set sram_count [llength [lmap inst [$block getInsts] { expr {[$inst getMaster] eq $sram_master_cell ? $inst : [continue]} }]]
set sram_room [expr {double([$sram_master_cell getWidth]) / $dbu * $core_height
  - $sram_count * double([$sram_master_cell getWidth]) * [$sram_master_cell getHeight] / $dbu / $dbu}]
set sram_spill [expr {max(0.0, [dict get $column_area srams] - $core_utilization * $sram_room)}]
set west_strip [expr {max($west_strip, [column_width [expr {[dict get $column_area receivers] + $sram_spill}]])}]
set east_width [column_width [dict get $column_area east]]
set store_width [column_width [dict get $column_area stores]]
utl::info FLW 50 [format "unit areas (um2, logic scale %.2f): %s; %.0f um2 of the SRAM column's share in the west strip" \
  $logic_scale [join [lmap {column area} $column_area { format "%s %.0f" $column $area }] ", "] $sram_spill]
