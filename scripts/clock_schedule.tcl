source flow/settings.tcl

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_liberty $::env(SLOW_LIB)
foreach liberty $::env(MACRO_SLOW_LIBS) {
  read_liberty $liberty
}
set build $::env(BUILD)
read_db $build/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(SYNTH_SDC)
read_spef $build/6_final_slow.spef
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# LIMITS
set insertion_limit 3.0
set skew_limit 0.6
set offset_tolerance 0.1

# A planned offset can be overridden (SCHEDULE_PLAN="WIN_CAPTURE 0.9") to show that a wrong plan fails,
# with the table sent elsewhere (SCHEDULE_TABLE).
set plan {}
foreach {group offset patterns} $skew_groups {
  dict set plan $group $offset
}
if {[info exists ::env(SCHEDULE_PLAN)]} {
  foreach {group offset} $::env(SCHEDULE_PLAN) {
    dict set plan $group $offset
  }
}
set table [expr {[info exists ::env(SCHEDULE_TABLE)] ? $::env(SCHEDULE_TABLE) : "doc/schedule_table.rst"}]

# ARRIVALS
# The targets are stated at the slow corner with 5% OCV, so a sink's latency is its late rising
# arrival with the constraints' derate.
proc latency {pin} {
  get_property $pin arrival_max_rise
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

set member {}
foreach {group offset patterns} $skew_groups {
  foreach pattern $patterns {
    foreach pin [get_pins -quiet -hierarchical $pattern] {
      dict set member [get_full_name $pin] $group
    }
  }
}

set sink_rows {}
set latencies {}
set group_latencies {}
set worst_insertion 0.0
set worst_sink ""
set sinks 0
foreach clock {clk_core rx_clk pclk} {
  foreach pin [all_registers -clock $clock -clock_pins] {
    set name [get_full_name $pin]
    set value [latency $pin]
    incr sinks
    set box [[$block findInst [get_full_name [get_cells -of_objects $pin]]] getBBox]
    lappend sink_rows [format "%s,%.1f,%.1f,%.4f" $clock [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
      [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] $value]
    if {$value > $worst_insertion} {
      set worst_insertion $value
      set worst_sink $name
    }
    if {[dict exists $member $name]} {
      dict lappend group_latencies [dict get $member $name] $value
    } elseif {![get_property [get_cells -of_objects $pin] is_macro]} {
      dict lappend latencies $clock $value
    }
  }
}

# FIGURES
set failures {}
if {$worst_insertion > $insertion_limit} {
  lappend failures [format "insertion delay %.3f ns at %s, limit %.1f ns" $worst_insertion $worst_sink $insertion_limit]
}
set skew_rows {}
dict for {clock values} $latencies {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set skew [expr {$high - $low}]
  lappend skew_rows [list $clock [llength $values] [mean $values] $low $high $skew]
  if {$skew > $skew_limit} {
    lappend failures [format "%s skew %.3f ns outside the groups, limit %.1f ns" $clock $skew $skew_limit]
  }
}
set reference [mean [dict get $latencies clk_core]]
set group_rows {}
dict for {group planned} $plan {
  if {![dict exists $group_latencies $group]} {
    lappend failures "$group has no sinks"
    continue
  }
  set values [dict get $group_latencies $group]
  set earliest [expr {[tcl::mathfunc::min {*}$values] - $reference}]
  set average [expr {[mean $values] - $reference}]
  set latest [expr {[tcl::mathfunc::max {*}$values] - $reference}]
  lappend group_rows [list $group [llength $values] $planned $earliest $average $latest]
  foreach {which offset} [list earliest $earliest mean $average latest $latest] {
    if {abs($offset - $planned) > $offset_tolerance} {
      lappend failures [format "%s %s sink at %+.3f ns against %+.2f ns planned" $group $which $offset $planned]
    }
  }
}

# SINKS FOR THE PICTURE
set sink_file [open $build/reports/clock_sinks.csv w]
puts $sink_file "# die_um [expr {double([[$block getDieArea] dx]) / $dbu}] [expr {double([[$block getDieArea] dy]) / $dbu}] mean_ns [format %.4f $reference]"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $sink_file [format "macro,%.1f,%.1f,%.1f,%.1f" [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
      [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
  }
}
puts $sink_file [join $sink_rows "\n"]
close $sink_file

# HOLD CELLS BY CAUSE
# Functional hold repair names its cells hold*, and the ECO renames those that the scan shift repair
# added to scan_hold*.
set cell_area 0.0
set hold_cells {functional 0 scan_shift 0}
set hold_areas {functional 0.0 scan_shift 0.0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [$master getName] eq $diode_cell} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  foreach {cause pattern} [list functional $hold_cell_pattern scan_shift $scan_hold_cell_pattern] {
    if {[string match $pattern [$inst getName]]} {
      dict incr hold_cells $cause
      dict set hold_areas $cause [expr {[dict get $hold_areas $cause] + $area}]
    }
  }
}
set hold_area [tcl::mathop::+ {*}[dict values $hold_areas]]
set hold_share [expr {$hold_area / $cell_area}]

# HOLD CELLS BY ENDPOINT CLASS
# Each hold cell is followed through the hold cells after it to the pins that it pads: a flop's scan
# data pin (a shift step), a flop's functional data pin, an SRAM pin, an output port, or another pin. A cell that pads
# pins of several classes is counted once, as "several".
proc hold_cell_class {inst} {
  set classes {}
  set pending [list $inst]
  set seen {}
  while {[llength $pending]} {
    set cell [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$cell getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      if {[llength [[$iterm getNet] getBTerms]]} {
        dict set classes port 1
      }
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isOutputSignal]} {
          continue
        }
        set next [$load getInst]
        set name [$next getName]
        if {[string match $::hold_cell_pattern $name] || [string match $::scan_hold_cell_pattern $name]} {
          if {![dict exists $seen $name]} {
            dict set seen $name 1
            lappend pending $next
          }
          continue
        }
        set master [$next getMaster]
        set pin [[$load getMTerm] getName]
        if {[$master isBlock]} {
          dict set classes sram 1
        } elseif {[$master getName] eq $::scan_flop && $pin eq "SCD"} {
          dict set classes scan_data 1
        } elseif {[$master getName] eq $::scan_flop && $pin eq "D"} {
          dict set classes flop_data 1
        } else {
          dict set classes other 1
        }
      }
    }
  }
  if {[dict size $classes] == 0} {
    return none
  }
  if {[dict size $classes] > 1} {
    return several
  }
  lindex [dict keys $classes] 0
}
set class_labels {scan_data "flop scan data (SCD)" flop_data "flop data (D)" sram "SRAM pins" port "output ports" \
  other "other pins" \
  several "several classes" none "no load"}
set class_cells {}
foreach class [dict keys $class_labels] {
  foreach cause {functional scan_shift} {
    dict set class_cells $class $cause 0
  }
}
foreach inst [$block getInsts] {
  foreach {cause pattern} [list functional $hold_cell_pattern scan_shift $scan_hold_cell_pattern] {
    if {[string match $pattern [$inst getName]]} {
      set class [hold_cell_class $inst]
      dict set class_cells $class $cause [expr {[dict get $class_cells $class $cause] + 1}]
    }
  }
}
if {$hold_share > $hold_area_limit} {
  lappend failures [format "hold cells %.2f%% of cell area, limit %.0f%%" [expr {100 * $hold_share}] [expr {100 * $hold_area_limit}]]
}

# TABLE
proc rule {widths} {
  join [lmap width $widths { string repeat = $width }] "  "
}
proc row {widths cells} {
  set text {}
  foreach width $widths cell $cells {
    lappend text [format "%-*s" $width $cell]
  }
  string trimright [join $text "  "]
}

set source [expr {[info exists ::env(SCHEDULE_SOURCE)] ? $::env(SCHEDULE_SOURCE) : "a working build"}]
set out [open $table w]
puts $out ".. Generated by scripts/clock_schedule.tcl from the final routed database. Do not edit."
puts $out ""
puts $out "Skew schedule as built"
puts $out "======================"
puts $out ""
puts $out "This table comes from $source. Latencies are read at the slow corner (1.08 V, 125 C) on the\
  extracted parasitics that sign-off uses there (the kit's rules with the capacitance raised by 12%),\
  each sink's latency its late rising arrival with the 5% OCV derate of the constraints."
puts $out ""
puts $out [format "Offsets count from the mean latency of the unscheduled clk_core registers, %.3f ns.\
  Every sink of a group must lie within %.0f ps of the group's planned offset." $reference [expr {1000 * $offset_tolerance}]]
puts $out ""
set widths {12 6 9 18 18 18}
puts $out [rule $widths]
puts $out [row $widths {group sinks planned "earliest (error)" "mean (error)" "latest (error)"}]
puts $out [rule $widths]
foreach entry $group_rows {
  lassign $entry group count planned earliest average latest
  set cells [list $group $count [format "%+.2f ns" $planned]]
  foreach offset [list $earliest $average $latest] {
    lappend cells [format "%+.3f (%+.3f)" $offset [expr {$offset - $planned}]]
  }
  puts $out [row $widths $cells]
}
puts $out [rule $widths]
puts $out ""
puts $out "Latency of the sinks outside the groups, in ns:"
puts $out ""
set widths {9 6 9 9 9 9}
puts $out [rule $widths]
puts $out [row $widths {clock sinks mean min max skew}]
puts $out [rule $widths]
foreach entry $skew_rows {
  lassign $entry clock count average low high skew
  puts $out [row $widths [list $clock $count [format %.3f $average] [format %.3f $low] [format %.3f $high] [format %.3f $skew]]]
}
puts $out [rule $widths]
puts $out ""
puts $out [format "The latest of %d sinks, SRAM clock pins included, is %s at %.3f ns (limit %.1f ns)." \
  $sinks [string map {* \\*} $worst_sink] $worst_insertion $insertion_limit]
puts $out ""
puts $out "Hold cells by cause:"
puts $out ""
set widths {22 7 10 10}
puts $out [rule $widths]
puts $out [row $widths {cause cells um2 share}]
puts $out [rule $widths]
foreach cause {functional scan_shift} label {"functional hold" "scan-shift hold"} {
  set area [dict get $hold_areas $cause]
  puts $out [row $widths [list $label [dict get $hold_cells $cause] [format %.0f $area] [format "%.2f%%" [expr {100 * $area / $cell_area}]]]]
}
puts $out [row $widths [list total [tcl::mathop::+ {*}[dict values $hold_cells]] [format %.0f $hold_area] [format "%.2f%%" [expr {100 * $hold_share}]]]]
puts $out [rule $widths]
puts $out ""
puts $out [format "The share is of %.0f um2 of cell area (fill and antenna diodes aside), limit %.0f%%." $cell_area [expr {100 * $hold_area_limit}]]
puts $out ""
puts $out "Hold cells by the class of the pins that they pad, through the hold cells after them:"
puts $out ""
set widths {22 10 10 7}
puts $out [rule $widths]
puts $out [row $widths {"endpoint class" functional "scan shift" total}]
puts $out [rule $widths]
dict for {class label} $class_labels {
  set functional [dict get $class_cells $class functional]
  set shift [dict get $class_cells $class scan_shift]
  puts $out [row $widths [list $label $functional $shift [expr {$functional + $shift}]]]
}
puts $out [rule $widths]
if {[llength $failures]} {
  puts $out ""
  puts $out "Outside the limits:"
  puts $out ""
  foreach failure $failures {
    puts $out "* [string map {* \\*} $failure]"
  }
}
close $out

foreach failure $failures {
  utl::warn FLW 110 $failure
}
if {[llength $failures]} {
  exit 1
}
