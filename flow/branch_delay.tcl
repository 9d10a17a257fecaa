# BRANCH DELAYS
# A scheduled branch is one chain of delay cells in front of its loads: an SRAM pair's clock driver, or
# a port's capture gate. The chain's cells are named after the branch, so that a later stage can find
# and trim it. Arrivals are the late rising ones at the slow corner.
proc arrival {pin} {
  get_property $pin arrival_max_rise
}

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [arrival $pin]}]
  }
  expr {$total / [llength $pins]}
}

# A branch is judged by the middle of its range, so that its earliest and latest sinks lie equally far
# from the offset.
proc branch_centre {pins} {
  set arrivals [lmap pin $pins { arrival $pin }]
  expr {([tcl::mathfunc::min {*}$arrivals] + [tcl::mathfunc::max {*}$arrivals]) / 2}
}

proc chain_cells {name} {
  get_cells -quiet ${name}_delay*
}

proc cell_input {cell} {
  get_pins -of_objects $cell -filter "direction == input"
}

# Tries each delay master on one cell and keeps the one that brings the branch nearest the target.
proc fit_cell {cell pins target} {
  global schedule_delays
  set best_master [get_property $cell ref_name]
  set best_error [expr {abs([branch_centre $pins] - $target)}]
  foreach master $schedule_delays {
    replace_cell $cell $master
    set error [expr {abs([branch_centre $pins] - $target)}]
    if {$error < $best_error - 0.001} {
      set best_master $master
      set best_error $error
    }
  }
  replace_cell $cell $best_master
  return $best_error
}

# Takes the top cell out of a branch's chain, its loads onto the net that fed it, where the branch is
# late by more than half the cell's own delay, so that the middle of its arrivals comes nearer the
# target (run x3b: an SRAM branch 0.100 ns late after the trim, with one delay cell left in its chain).
# The net that fed the cell is listed in ::rewired_nets, since it gains pins while no cell on it
# changes.
proc drop_chain_cell {name pins target estimate} {
  set top {}
  foreach cell [chain_cells $name] {
    set input [cell_input $cell]
    set source [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $input] -filter "direction == output"]]
    if {![string match ${name}_delay* [get_full_name $source]]} {
      set top $cell
    }
  }
  if {$top eq ""} {
    return 0
  }
  set error [expr {[branch_centre $pins] - $target}]
  set output [get_pins -of_objects $top -filter "direction == output"]
  set delay [expr {[arrival $output] - [arrival [cell_input $top]]}]
  if {$error <= $delay / 2} {
    return 0
  }
  set inst [[ord::get_db_block] findInst [get_full_name $top]]
  set in_net [[$inst findITerm A] getNet]
  set out_net [[$inst findITerm X] getNet]
  set loads {}
  foreach iterm [$out_net getITerms] {
    if {[$iterm getInst] ne $inst} {
      lappend loads $iterm
    }
  }
  set inst_name [$inst getName]
  odb::dbInst_destroy $inst
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $in_net
  }
  odb::dbNet_destroy $out_net
  lappend ::rewired_nets [$in_net getName]
  if {$estimate} {
    estimate_parasitics -placement
  }
  utl::info FLW 147 [format "%s: %s (%.3f ns) taken out of its chain, %+.3f ns from its target" $name \
    $inst_name $delay [expr {[branch_centre $pins] - $target}]]
  return 1
}

# Brings the middle of the branch's arrivals to the target: a cell is added at the top of the chain
# while the branch is early, and the chain's cells are refitted while it is late. The chain hangs in
# front of the branch's load pin. Several loads, such as the registers of one leaf net, first get a
# driver of their own, because a delay cell is too weak to drive them.
proc tune_branch {pins loads target name tolerance estimate} {
  global schedule_delays schedule_driver
  set added 0
  for {set round 0} {$round < 8} {incr round} {
    if {$estimate} {
      estimate_parasitics -placement
    }
    set error [expr {[branch_centre $pins] - $target}]
    if {abs($error) <= $tolerance} {
      break
    }
    set chain [chain_cells $name]
    if {$error < 0} {
      if {[llength $loads] > 1} {
        set driver [insert_buffer -buffer_cell $schedule_driver -load_pins $loads \
          -buffer_name ${name}_drive -net_name ${name}_clock]
        set loads [cell_input $driver]
        incr added
      }
      set top $loads
      foreach cell $chain {
        set input [cell_input $cell]
        set source [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $input] -filter "direction == output"]]
        if {![string match ${name}_delay* [get_full_name $source]]} {
          set top $input
        }
      }
      set cell [insert_buffer -buffer_cell [lindex $schedule_delays 0] -load_pins $top \
        -buffer_name ${name}_delay -net_name ${name}_delayed]
      incr added
      if {$estimate} {
        estimate_parasitics -placement
      }
      fit_cell $cell $pins $target
    } else {
      if {![llength $chain]} {
        break
      }
      set before [expr {abs($error)}]
      foreach cell $chain {
        fit_cell $cell $pins $target
      }
      if {abs([branch_centre $pins] - $target) >= $before - 0.001} {
        # Refitting is done: the chain's top cell comes out where that brings the branch nearer.
        if {![drop_chain_cell $name $pins $target $estimate]} {
          break
        }
      }
    }
  }
  set error [expr {[branch_centre $pins] - $target}]
  utl::info FLW 77 [format "%-16s %d delay cells, %+.3f ns from its target" $name [llength [chain_cells $name]] $error]
  return $added
}

# Buffers of the tree below a gate, deepest last
proc branch_buffers {gate} {
  set cells {}
  set nets [get_nets -of_objects [get_pins -of_objects $gate -filter "direction == output"]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      if {[string match sg13g2_buf_* [get_property $cell ref_name]]} {
        lappend cells $cell
        lappend nets {*}[get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      }
    }
  }
  return $cells
}

proc arrival_spread {pins} {
  set arrivals [lmap pin $pins { arrival $pin }]
  expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}
}

# Resizes the buffers of the tree below a gate, leaves first, each to the master that gives the
# branch's sinks the smallest spread of arrivals. Masters are given from the smallest up, and a buffer
# only grows, so that no edge gets slower than the tree builder made it. A change must narrow the
# spread by a picosecond.
proc even_branch {gate pins masters} {
  set cells [lreverse [branch_buffers $gate]]
  set nets {}
  foreach cell $cells {
    lappend nets {*}[get_nets -of_objects [get_pins -of_objects $cell]]
  }
  unset_dont_touch $nets
  set spread [arrival_spread $pins]
  set start $spread
  for {set pass 0} {$pass < 2} {incr pass} {
    foreach cell $cells {
      set best [get_property $cell ref_name]
      foreach master [lrange $masters [expr {[lsearch -exact $masters $best] + 1}] end] {
        set previous [get_property $cell ref_name]
        replace_cell $cell $master
        set trial [arrival_spread $pins]
        if {$trial < $spread - 0.001} {
          set spread $trial
          set best $master
        } else {
          replace_cell $cell $previous
        }
      }
    }
  }
  set_dont_touch $nets
  utl::info FLW 122 [format "%s: spread of its sinks %.3f to %.3f ns" [get_full_name $gate] $start $spread]
  return $spread
}

# Nets of a branch's chain and its loads, which the trim frees from dont_touch
proc branch_nets {name loads} {
  set nets [get_nets -of_objects $loads]
  foreach cell [chain_cells $name] {
    lappend nets {*}[get_nets -of_objects [get_pins -of_objects $cell]]
  }
  return $nets
}

# Refits every scheduled branch that lies more than the tolerance from its offset from the given mean,
# on the parasitics that the timer holds. The capture group is the latest on purpose, and the insertion limit holds its latest sink:
# its branch comes earlier, inside the group's tolerance, where the offset would put that sink over
# the aim.
proc trim_schedule {mean tolerance} {
  global skew_groups sram_gate_pattern capture_gate_pattern cts_buffers
  global eco_insertion_aim eco_offset_reach
  foreach {group offset patterns} $skew_groups {
    set target [expr {$mean + $offset}]
    foreach gate [get_cells -quiet [expr {$group eq "SRAM_CLK" ? $sram_gate_pattern : $capture_gate_pattern}]] {
      regexp {g_port\\?\[(\d)\\?\]} [get_full_name $gate] -> port
      if {$group eq "SRAM_CLK"} {
        set pins [get_pins -hierarchical "g_port\\\[$port\\\].u_store.u_sram_*.u_macro/?_CLK"]
        set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [lindex $pins 0]] -filter "direction == output"]]
        set loads [cell_input $driver]
        set name sram_clk_p$port
      } else {
        set pins [get_pins -hierarchical "g_port\\\[$port\\\].u_store.capture_q*/CLK"]
        set loads [get_pins -of_objects $gate -filter "name == CLK"]
        set name win_capture_p$port
        # The capture flops of a port lie along both SRAMs of its pair, up to 700 um apart, and their
        # leaves arrived up to 0.2 ns apart (run rD: the group from +0.02 to +0.22 ns, against 100 ps
        # allowed). The branch's buffers are resized to narrow that before its chain is refitted.
        even_branch $gate $pins $cts_buffers
      }
      set branch_target $target
      if {$group eq "WIN_CAPTURE"} {
        set arrivals [lmap pin $pins { arrival $pin }]
        set half [expr {([tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]) / 2}]
        set lowest [expr {$target - $eco_offset_reach + $half}]
        set branch_target [expr {max($lowest, min($target, $eco_insertion_aim - $tolerance - $half))}]
        if {$branch_target < $target} {
          utl::info FLW 149 [format "%s aimed %+.3f ns from its offset to keep its latest sink under %.3f ns" \
            $name [expr {$branch_target - $target}] $eco_insertion_aim]
        }
      }
      unset_dont_touch [branch_nets $name $loads]
      tune_branch $pins $loads $branch_target $name $tolerance 0
      set_dont_touch [branch_nets $name $loads]
    }
  }
}
