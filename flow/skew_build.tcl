# SKEW SCHEDULE ON THE TREE
# The tree builder balances every sink, so the offsets are built on the finished tree. An SRAM gate
# moves up the tree to an earlier net, and each group is then padded up to its offset by a driver
# buffer and delay cells in front of its pins. Arrivals are the late rising ones at the slow corner.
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

proc group_pins {patterns} {
  set pins {}
  foreach pattern $patterns {
    lappend pins {*}[get_pins -quiet -hierarchical $pattern]
  }
  return $pins
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc sink_count {net} {
  expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}
}

# Unscheduled clk_core registers
set scheduled {}
foreach {group offset patterns} $skew_groups {
  foreach pin [group_pins $patterns] {
    dict set scheduled [get_full_name $pin] $group
  }
}
set unscheduled {}
foreach pin [all_registers -clock clk_core -clock_pins] {
  if {![dict exists $scheduled [get_full_name $pin]] && ![get_property [get_cells -of_objects $pin] is_macro]} {
    lappend unscheduled $pin
  }
}
set mean [mean_arrival $unscheduled]
utl::info FLW 70 [format "mean clk_core arrival %.3f ns over %d registers" $mean [llength $unscheduled]]

# SRAM CLOCK DRIVERS
# A clock gate cell drives the four SRAM clock pins of a pair with a 0.5 ns edge, which slows the read
# by as much, so each gate gets a strong buffer behind it.
foreach gate [$block getInsts] {
  if {[string match $sram_gate_pattern [$gate getName]]} {
    set output_net [[$gate findITerm GCLK] getNet]
    insert_buffer -buffer_cell $sram_clock_driver -net [get_nets [$output_net getName]] \
      -buffer_name sram_clock_drive -net_name sram_clock
  }
}
estimate_parasitics -placement

# GATES UP THE TREE
# A gate joins the latest net of its branch that is early enough by the given shift and has a free
# load, and its own subtree moves with it.
proc raise_gate {gate shift} {
  set clock_pin [$gate findITerm CLK]
  set net [$clock_pin getNet]
  set gate_arrival [arrival [get_pins [$clock_pin getName]]]
  set chosen NULL
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set net [[lindex [lmap iterm [[$driver getInst] getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0] getNet]
    set up_driver [driver_of $net]
    if {$up_driver eq "NULL"} {
      break
    }
    set up_arrival [arrival [get_pins [$up_driver getName]]]
    if {[sink_count $net] < 8} {
      set chosen $net
      if {$gate_arrival - $up_arrival >= $shift} {
        break
      }
    }
  }
  if {$chosen eq "NULL"} {
    utl::warn FLW 71 "no earlier net with a free load for [$gate getName]"
    return
  }
  $clock_pin disconnect
  $clock_pin connect $chosen
  utl::info FLW 72 [format "%s moved to %s, %.3f ns to gain" [$gate getName] [$chosen getName] $shift]
}

# Clock pins that a gate reaches through the buffers and delay cells of its own subtree
proc gate_sinks {gate} {
  set pins {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set cell [$iterm getInst]
      if {[string match sg13g2_buf_* [[$cell getMaster] getName]] || [string match sg13g2_dlygate* [[$cell getMaster] getName]]} {
        foreach output [$cell getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } else {
        lappend pins [get_pins [$iterm getName]]
      }
    }
  }
  return $pins
}

# The SRAM gates move up so that the padding below only has to make up the rest. The capture gates
# move up by what their latest register arrives after the WIN_CAPTURE offset, so that the padding can
# bring every leaf up to it and the latest capture flop stays under the insertion limit.
foreach {pattern group} [list $sram_gate_pattern SRAM_CLK $capture_gate_pattern WIN_CAPTURE] {
  set offset [expr {[lindex $skew_groups [expr {[lsearch -exact $skew_groups $group] + 1}]] + [dict get $schedule_aim $group]}]
  foreach gate [$block getInsts] {
    if {[string match $pattern [$gate getName]]} {
      set shift [expr {[tcl::mathfunc::max {*}[lmap pin [gate_sinks $gate] { arrival $pin }]] - ($mean + $offset)}]
      if {$shift > 0} {
        raise_gate $gate $shift
      }
    }
  }
  estimate_parasitics -placement
}

# PADDING
# A driver buffer takes the group's pins of one leaf net, and delay cells go in front of it until the
# pins reach their offset.
proc pad_pins {pins target name} {
  global schedule_driver schedule_delays schedule_tolerance
  if {$target - [mean_arrival $pins] < $schedule_tolerance} {
    return 0
  }
  # A buffer that drives only these pins serves as the driver.
  set net [get_nets -of_objects [lindex $pins 0]]
  set driver [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]
  set loads [get_pins -of_objects $net -filter "direction == input"]
  if {[llength $loads] == [llength $pins] && [string match sg13g2_buf_* [get_property $driver ref_name]]} {
    set head $driver
    set added 0
  } else {
    set head [insert_buffer -buffer_cell $schedule_driver -load_pins $pins -buffer_name ${name}_drive -net_name ${name}_clock]
    set added 1
  }
  for {set round 0} {$round < 6} {incr round} {
    estimate_parasitics -placement
    set gap [expr {$target - [mean_arrival $pins]}]
    if {$gap < $schedule_tolerance} {
      break
    }
    set cell [lindex $schedule_delays end]
    foreach candidate $schedule_delays {
      if {[dict get $::delay_estimate $candidate] <= $gap + $schedule_tolerance} {
        set cell $candidate
        break
      }
    }
    set input [get_pins -of_objects $head -filter "direction == input"]
    set head [insert_buffer -buffer_cell $cell -load_pins $input -buffer_name ${name}_delay -net_name ${name}_delayed]
    incr added
  }
  return $added
}

# Slow-corner delays of the padding cells at a light load, with derate
set delay_estimate {sg13g2_dlygate4sd3_1 0.58 sg13g2_dlygate4sd2_1 0.29 sg13g2_dlygate4sd1_1 0.20 sg13g2_buf_2 0.10}

set schedule_cells 0
foreach {group offset patterns} $skew_groups {
  set by_net {}
  foreach pin [group_pins $patterns] {
    dict lappend by_net [get_full_name [get_nets -of_objects $pin]] $pin
  }
  set index 0
  dict for {net pins} $by_net {
    incr schedule_cells [pad_pins $pins [expr {$mean + $offset + [dict get $schedule_aim $group]}] [string tolower $group]_$index]
    incr index
  }
}

# EARLY BRANCHES
# Leaf nets of unscheduled registers that arrive far before the mean are padded up, so that the skew
# outside the groups stays under its limit. The late end cannot be pulled in after the tree.
set by_net {}
foreach pin $unscheduled {
  dict lappend by_net [get_full_name [get_nets -of_objects $pin]] $pin
}
set early_cells 0
set index 0
dict for {net pins} $by_net {
  if {[mean_arrival $pins] < $mean - $early_window} {
    incr early_cells [pad_pins $pins [expr {$mean - $early_window + $schedule_tolerance}] early_$index]
    incr index
  }
}
utl::info FLW 76 "$early_cells cells on $index early leaf nets"
estimate_parasitics -placement
hold_in_channels
detailed_placement
estimate_parasitics -placement
foreach {group offset patterns} $skew_groups {
  set pins [group_pins $patterns]
  set achieved [expr {[mean_arrival $pins] - $mean}]
  utl::info FLW 73 [format "%-12s planned %+.2f ns, built %+.3f ns, %d pins" $group $offset $achieved [llength $pins]]
}
utl::info FLW 74 "$schedule_cells schedule cells"
