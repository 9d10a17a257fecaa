# HOLD CELLS BY CAUSE AND ENDPOINT CLASS
# Hold repair names every cell it adds hold<N>, whichever mode it repairs, so the flow lists the hold
# cells after each repair step (write_hold_cells) and the cause of a cell is the first step whose list
# holds it. The ECO renames its scan-shift cells scan_hold<N> once they are routed, which the lists
# after it show. Its endpoint class is read from the pins that it feeds, through other buffers and delay
# cells. The flow sources this file; run alone (HOLD_DB, HOLD_REPORTS, HOLD_OUT) it reads a database.

proc is_hold_cell {name} {
  expr {[string match $::hold_cell_pattern $name] || [string match $::scan_hold_cell_pattern $name]}
}

# Names of the hold cells of the loaded block, one a line
proc write_hold_cells {file} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_hold_cell [$inst getName]]} {
      lappend names [$inst getName]
    }
  }
  set out [open $file w]
  puts -nonewline $out [join [concat [lsort $names] {{}}] \n]
  close $out
  llength $names
}

proc hold_repeater {master} {
  if {[$master isBlock] || [$master isSequential]} {
    return 0
  }
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    switch [$mterm getIoType] {
      INPUT { incr inputs }
      OUTPUT { incr outputs }
      default { return 0 }
    }
  }
  expr {$inputs == 1 && $outputs == 1}
}

# Class of one endpoint pin
proc hold_endpoint_class {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set pin [[$iterm getMTerm] getName]
  if {[$master isBlock]} {
    return "SRAM pin"
  }
  if {[$master getName] eq $::scan_flop} {
    switch $pin {
      SCD { return "scan data (SCD)" }
      D { return "flop data (D)" }
      default { return "flop $pin" }
    }
  }
  if {[string match *lgcp* [$master getName]]} {
    return "clock gate $pin"
  }
  if {[$master isSequential]} {
    return "latch $pin"
  }
  return "logic"
}

# Endpoint classes that a cell's output reaches through repeaters
proc hold_cell_classes {inst} {
  set classes {}
  set seen {}
  set queue {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend queue [$iterm getNet]
    }
  }
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        dict set classes [expr {[string match scan_out* [$bterm getName]] ? "scan_out port" : "output port"}] 1
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[hold_repeater [$load getMaster]]} {
        foreach output [$load getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      } else {
        dict set classes [hold_endpoint_class $iterm] 1
      }
    }
  }
  set classes [lsort [dict keys $classes]]
  expr {[llength $classes] == 1 ? [lindex $classes 0] : [llength $classes] ? "mixed: [join $classes {, }]" : "no load"}
}

# The split as a table. steps: list file, cause and stage, in the order the flow runs them.
proc hold_cell_split {out steps {title ""}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set origin {}
  set rank {}
  foreach {file cause stage} $steps {
    dict set rank [list $cause $stage] [dict size $rank]
    if {![file readable $file]} {
      continue
    }
    set in [open $file]
    foreach name [split [read $in] \n] {
      if {$name ne "" && ![dict exists $origin $name]} {
        dict set origin $name [list $cause $stage]
      }
    }
    close $in
  }
  set cell_area 0.0
  set rows {}
  set totals {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [string match sg13g2_antenna* [$master getName]]} {
      continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    set name [$inst getName]
    if {![is_hold_cell $name]} {
      continue
    }
    lassign [expr {[dict exists $origin $name] ? [dict get $origin $name] : {unknown unknown}}] cause stage
    set key [list $cause $stage [hold_cell_classes $inst]]
    dict set rows $key [list [expr {[dict exists $rows $key] ? [lindex [dict get $rows $key] 0] + 1 : 1}] \
      [expr {[dict exists $rows $key] ? [lindex [dict get $rows $key] 1] + $area : $area}]]
    foreach total [list $cause all] {
      dict set totals $total [list [expr {[dict exists $totals $total] ? [lindex [dict get $totals $total] 0] + 1 : 1}] \
        [expr {[dict exists $totals $total] ? [lindex [dict get $totals $total] 1] + $area : $area}]]
    }
  }
  set file [open $out w]
  if {$title ne ""} {
    puts $file $title
  }
  puts $file [format "%-12s %-10s %-46s %6s %9s %6s" cause stage "endpoint class" cells "area um2" "%"]
  dict set rank {unknown unknown} [dict size $rank]
  set keys [lmap key [dict keys $rows] { list [dict get $rank [lrange $key 0 1]] {*}$key }]
  foreach key [lmap key [lsort -integer -index 0 [lsort -index 3 $keys]] { lrange $key 1 end }] {
    lassign [dict get $rows $key] count area
    puts $file [format "%-12s %-10s %-46s %6d %9.0f %6.2f" {*}$key $count $area [expr {100.0 * $area / $cell_area}]]
  }
  foreach total [lsort [dict keys $totals]] {
    lassign [dict get $totals $total] count area
    puts $file [format "%-12s %-10s %-46s %6d %9.0f %6.2f" $total total "" $count $area [expr {100.0 * $area / $cell_area}]]
  }
  puts $file [format "cell area %.0f um2, limit %.0f%% for hold cells" $cell_area [expr {100.0 * $::hold_area_limit}]]
  close $file
}

# The flow's steps that add hold cells, in order
proc hold_steps {reports} {
  list $reports/cts_hold_cells.txt functional tree \
    $reports/5_route_hold_cells.txt functional routing \
    $reports/5_eco_functional_hold_cells.txt functional ECO \
    $reports/5_eco_hold_cells.txt "scan shift" ECO
}

# STANDALONE
if {[info exists ::env(HOLD_DB)] && [info commands ord::get_db_block] ne "" && [ord::get_db_block] eq "NULL"} {
  source flow/settings.tcl
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
  }
  read_db $::env(HOLD_DB)
  hold_cell_split $::env(HOLD_OUT) [hold_steps $::env(HOLD_REPORTS)] "Hold cells of $::env(HOLD_DB)"
}
