# RESET TREES
# Placement repair buffers the core reset as repeaters along one long wire, and the store registers
# then saw the release through some 50 buffers. A reset net with many loads is built here as a tree
# instead. Its loads are split by position into clusters of at most reset_tree_fanout pins, each
# cluster gets a buffer at its centre, and the buffers are clustered in turn up to the driver. The
# loads in each SRAM channel get a subtree of their own, so that a single reset wire enters a channel.
# The tree's nets are then kept from repair, which would otherwise chain buffers on them again.
proc split_by_position {entries size} {
  if {[llength $entries] <= $size} {
    return [list $entries]
  }
  set xs [lmap entry $entries { lindex $entry 0 }]
  set ys [lmap entry $entries { lindex $entry 1 }]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -integer -index $axis $entries]
  set half [expr {$size * ((([llength $sorted] + $size - 1) / $size + 1) / 2)}]
  concat [split_by_position [lrange $sorted 0 $half-1] $size] [split_by_position [lrange $sorted $half end] $size]
}

proc buffer_level {entries cell} {
  global reset_tree_fanout dbu reset_tree_nets
  set inputs {}
  foreach cluster [split_by_position $entries $reset_tree_fanout] {
    set x [expr {[tcl::mathop::+ {*}[lmap entry $cluster { lindex $entry 0 }]] / [llength $cluster]}]
    set y [expr {[tcl::mathop::+ {*}[lmap entry $cluster { lindex $entry 1 }]] / [llength $cluster]}]
    set buffer [insert_buffer -buffer_cell $cell -load_pins [lmap entry $cluster { lindex $entry 2 }] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name reset_tree -net_name reset_tree]
    lappend inputs [list $x $y [get_pins -of_objects $buffer -filter "direction == input"]]
    lappend reset_tree_nets [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]
  }
  return $inputs
}

proc build_reset_tree {net_name} {
  global reset_tree_fanout reset_tree_leaf reset_tree_buffer
  set block [ord::get_db_block]
  set zones {}
  foreach pin [get_pins -of_objects [get_nets $net_name] -filter "direction == input"] {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] ok x y
    set zone outside
    foreach region [$block getRegions] {
      set box [lindex [$region getBoundaries] 0]
      if {[string match store_channel_* [$region getName]] && $x >= [$box xMin] && $x <= [$box xMax]
          && $y >= [$box yMin] && $y <= [$box yMax]} {
        set zone [$region getName]
        break
      }
    }
    dict lappend zones $zone [list $x $y $pin]
  }
  set roots [expr {[dict exists $zones outside] ? [dict get $zones outside] : {}}]
  set buffers 0
  dict for {zone entries} $zones {
    if {$zone eq "outside"} {
      continue
    }
    set cell $reset_tree_leaf
    while {[llength $entries] > 1} {
      set entries [buffer_level $entries $cell]
      set cell $reset_tree_buffer
    }
    lappend roots {*}$entries
  }
  set cell $reset_tree_leaf
  while {[llength $roots] > $reset_tree_fanout} {
    set roots [buffer_level $roots $cell]
    set cell $reset_tree_buffer
  }
  # The roots hang on one strong buffer at their centre, so that no root is further from it than half
  # the spread. Put beside the driver in a corner of the core, it drove 0.7 pF to roots across the die.
  global dbu reset_tree_nets reset_tree_span
  set x [expr {[tcl::mathop::+ {*}[lmap entry $roots { lindex $entry 0 }]] / [llength $roots]}]
  set y [expr {[tcl::mathop::+ {*}[lmap entry $roots { lindex $entry 1 }]] / [llength $roots]}]
  set buffer [insert_buffer -buffer_cell $reset_tree_buffer -load_pins [lmap entry $roots { lindex $entry 2 }] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name reset_tree -net_name reset_tree]
  lappend reset_tree_nets [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]

  # A single inverter or buffer that drives the net stands with the gate ahead of it, since the
  # placer, which leaves nets this large out, had put one at the far edge of the core from the
  # synchronizer. The wire from it to the root buffer gets repeaters every reset_tree_span, and is
  # kept from repair, which had chained 17 repeaters on it.
  set driver [sta::sta_to_db_inst [get_cells -of_objects [lindex [get_pins -of_objects [get_nets $net_name] -filter "direction == output"] 0]]]
  set inputs [lmap iterm [$driver getITerms] { expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? $iterm : [continue]} }]
  if {[llength $inputs] == 1 && [regexp {^sg13g2_(inv|buf)_} [[$driver getMaster] getName]]} {
    foreach source [[[lindex $inputs 0] getNet] getITerms] {
      if {[$source isOutputSignal]} {
        $driver setLocation {*}[[$source getInst] getLocation]
      }
    }
  }
  lassign [$driver getLocation] x0 y0
  set length [expr {abs($x - $x0) + abs($y - $y0)}]
  set repeaters [expr {int($length / ($reset_tree_span * $dbu))}]
  set head [get_pins -of_objects $buffer -filter "direction == input"]
  for {set index $repeaters} {$index > 0} {incr index -1} {
    set along [expr {$length * $index / ($repeaters + 1.0)}]
    set step_x [expr {min($along, abs($x - $x0))}]
    set point_x [expr {$x0 + ($x >= $x0 ? $step_x : -$step_x)}]
    set point_y [expr {$y0 + ($y >= $y0 ? 1 : -1) * ($along - $step_x)}]
    set repeater [insert_buffer -buffer_cell $reset_tree_buffer -load_pins $head \
      -location [list [expr {double($point_x) / $dbu}] [expr {double($point_y) / $dbu}]] -buffer_name reset_tree -net_name reset_tree]
    lappend reset_tree_nets [get_nets -of_objects [get_pins -of_objects $repeater -filter "direction == output"]]
    set head [get_pins -of_objects $repeater -filter "direction == input"]
  }
}

set reset_counts {}
set reset_tree_nets {}
foreach inst [$block getInsts] {
  set iterm [$inst findITerm RESET_B]
  if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
    dict incr reset_counts [[$iterm getNet] getName]
  }
}
dict for {net_name count} $reset_counts {
  set driver [lindex [get_pins -quiet -of_objects [get_nets $net_name] -filter "direction == output"] 0]
  if {$count >= $reset_tree_loads && $driver ne "" && ![string match sg13g2_tie* [get_property [get_cells -of_objects $driver] ref_name]]} {
    set before [llength [$block getInsts]]
    build_reset_tree $net_name
    utl::info FLW 85 "reset net $net_name: $count reset pins, tree of [expr {[llength [$block getInsts]] - $before}] buffers"
  }
}
if {[llength $reset_tree_nets]} {
  set_dont_touch $reset_tree_nets
}
