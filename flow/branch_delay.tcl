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
        break
      }
    }
  }
  set error [expr {[branch_centre $pins] - $target}]
  utl::info FLW 77 [format "%-16s %d delay cells, %+.3f ns from its target" $name [llength [chain_cells $name]] $error]
  return $added
}
