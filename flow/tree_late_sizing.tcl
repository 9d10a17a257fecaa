# LATE BRANCHES SIZED AGAIN
# After the tree is evened out, a clock buffer whose every register lies later than the mean of its
# clock by tree_late_margin takes the size that its load asks for again, so that the late end of the
# tree comes in without making its early end earlier. Branches that hold a scheduled group's sink keep
# their sizes, since their offsets are built on purpose.
estimate_parasitics -placement
set block [ord::get_db_block]
set late_scheduled {}
foreach {group offset patterns} $skew_groups {
  foreach pattern $patterns {
    foreach pin [get_pins -quiet -hierarchical $pattern] {
      dict set late_scheduled [get_full_name $pin] 1
    }
  }
}
proc late_min_below {inst} {
  global late_memo late_scheduled
  set name [$inst getName]
  if {[dict exists $late_memo $name]} {
    return [dict get $late_memo $name]
  }
  set least 1e9
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set cell [$load getInst]
      set master [[$cell getMaster] getName]
      if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master] || [string match *lgcp* $master]} {
        set least [expr {min($least, [late_min_below $cell])}]
      } elseif {[dict exists $late_scheduled [get_full_name [get_pins [$load getName]]]]} {
        set least -1e9
      } else {
        set least [expr {min($least, [get_property [get_pins [$load getName]] arrival_max_rise])}]
      }
    }
  }
  dict set late_memo $name $least
  return $least
}
set late_sized 0
foreach clock {clk_core rx_clk} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] is_macro] || [dict exists $late_scheduled [get_full_name $pin]]} {
      continue
    }
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  set limit [expr {$total / $count + $tree_late_margin}]
  set late_memo {}
  set chosen {}
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      continue
    }
    if {[late_min_below $inst] > $limit} {
      lappend chosen $inst
    }
  }
  foreach inst $chosen {
    set master [[$inst getMaster] getName]
    set net [get_nets -of_objects [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]]
    with_output_to_variable text { report_net -digits 4 [get_full_name $net] }
    regexp {Total capacitance: [0-9.e-]*?-?([0-9.e]+)\s*$} [lindex [regexp -all -inline -line {^ Total capacitance:.*$} $text] 0] -> load
    foreach {step size} $tree_size_steps {
      set rank [dict get {sg13g2_buf_1 1 sg13g2_buf_2 2 sg13g2_buf_4 4 sg13g2_buf_8 8 sg13g2_buf_16 16} $master]
      if {$load >= $step && [dict get {sg13g2_buf_8 8 sg13g2_buf_16 16} $size] > $rank} {
        replace_cell [get_cells [$inst getName]] $size
        incr late_sized
        break
      }
    }
  }
}
utl::info FLW 132 "$late_sized clock buffers on late branches sized again"
estimate_parasitics -placement
