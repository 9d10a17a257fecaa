# COLUMN WIDTHS FROM UNIT AREAS
# Logic cells lose their unit's name in the flat netlist. Each one is given to the unit whose registers
# it feeds, by a search backwards from the register inputs that runs level by level for every unit at
# once, so a shared cell goes to the nearest register. Cells that feed no named register (clock gates,
# ties, logic to the ports) are spread over the units in proportion. Each column east of the SRAMs,
# and the receiver strip, is then sized to start at the core utilization.
set column_units {
  receivers {*u_rx.*}
  srams     {*u_align.* *u_store.*}
  stores    {u_window.*}
  lanes     {g_lane* u_dispatch.*}
  east      {u_framer.* u_config.* u_timer.* u_*reset_sync.*}
}

proc inst_area {inst} {
  set master [$inst getMaster]
  expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}
}

set net_driver {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      dict set net_driver [$iterm getNet] $inst
    }
  }
}

set owner {}
set frontier {}
set all_total 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set all_total [expr {$all_total + [inst_area $inst]}]
  if {![[$inst getMaster] isSequential]} {
    continue
  }
  foreach {column patterns} $column_units {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        dict set owner $inst $column
        lappend frontier $inst
        break
      }
    }
    if {[dict exists $owner $inst]} {
      break
    }
  }
}
while {[llength $frontier]} {
  set next {}
  foreach inst $frontier {
    set column [dict get $owner $inst]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || ![dict exists $net_driver $net]} {
        continue
      }
      set driver [dict get $net_driver $net]
      if {[dict exists $owner $driver] || [[$driver getMaster] isSequential] || [[$driver getMaster] isBlock]} {
        continue
      }
      dict set owner $driver $column
      lappend next $driver
    }
  }
  set frontier $next
}

set column_area {}
set owned_total 0.0
foreach column [dict keys $column_units] {
  dict set column_area $column 0.0
}
dict for {inst column} $owner {
  set area [inst_area $inst]
  dict set column_area $column [expr {[dict get $column_area $column] + $area}]
  set owned_total [expr {$owned_total + $area}]
}
set logic_scale [expr {$all_total / $owned_total}]
dict for {column area} $column_area {
  dict set column_area $column [expr {$area * $logic_scale}]
}

proc column_width {area} {
  expr {$::site_width * ceil($area / $::core_utilization / $::core_height / $::site_width)}
}
# The SRAM column has room only in its channels, which hold the stores, and in the gaps between the
# pairs, which take cells up to their density limit. What the aligners and stores need beyond that
# room goes into the west strip, beside the pairs, rather than east of the column, where their wires
# would cross the macros. The west strip and the lane column then share what is left of the width
# in proportion to their cell area, so that both start at the same density.
set sram_master_cell [[ord::get_db] findMaster $sram_master]
set sram_count [llength [lmap inst [$block getInsts] { expr {[$inst getMaster] eq $sram_master_cell ? $inst : [continue]} }]]
set sram_width [expr {double([$sram_master_cell getWidth]) / $dbu}]
set sram_height [expr {double([$sram_master_cell getHeight]) / $dbu}]
set pair_count [expr {$sram_count / 2}]
set pair_span [expr {2 * $sram_height + $row_height * round(($sram_height + $pair_channel) / $row_height) - $sram_height}]
set channel_room [expr {$pair_count * $sram_width * ($pair_span - 2 * $sram_height - 2 * $macro_halo)}]
set gap_room [expr {min($sram_width, $pair_gap_open) * max(0.0, $core_height - $pair_count * $pair_span - 2 * $macro_halo * ($pair_count - 1))}]
set sram_room [expr {$channel_room * $core_utilization + $gap_room * $pair_gap_density / 100.0}]
set sram_spill [expr {max(0.0, [dict get $column_area srams] - $sram_room)}]
set east_width [column_width [dict get $column_area east]]
set store_width [column_width [dict get $column_area stores]]
set west_area [expr {[dict get $column_area receivers] + $sram_spill}]
set shared_width [expr {$core_width - $sram_width - $store_width - $east_width}]
set west_strip [expr {max($west_strip, $site_width * round($shared_width * $west_area
  / ($west_area + [dict get $column_area lanes]) / $site_width))}]
utl::info FLW 50 [format "unit areas (um2, unowned share %.2f): %s; %.0f um2 of the SRAM column's share in the west strip" \
  $logic_scale [join [lmap {column area} $column_area { format "%s %.0f" $column $area }] ", "] $sram_spill]
