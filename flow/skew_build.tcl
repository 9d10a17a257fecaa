# SKEW SCHEDULE ON THE TREE
# The tree builder balances every sink, so the offsets are built into the finished tree. Each SRAM gate
# and each port's capture gate moves up the trunk to an earlier net, and one chain of delay cells in
# front of the branch then sets its offset, so that a group's sinks keep the small spread of their own
# subtree. Arrivals are the late rising ones at the slow corner.
source flow/branch_delay.tcl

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
# load, and its own subtree moves with it. It never joins the clock multiplexer's output, whose cell
# is too weak to drive a far gate.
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
    if {$up_driver eq "NULL" || ![string match sg13g2_buf_* [[[$up_driver getInst] getMaster] getName]]} {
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

# Each SRAM and capture gate moves up until its latest sink lands under its offset, so that its branch
# delay only has to make up the rest and the capture group is not built on top of the deepest branch.
foreach {pattern group} [list $sram_gate_pattern SRAM_CLK $capture_gate_pattern WIN_CAPTURE] {
  set offset [expr {[lindex $skew_groups [expr {[lsearch -exact $skew_groups $group] + 1}]] + [dict get $schedule_aim $group]}]
  foreach gate [$block getInsts] {
    if {[string match $pattern [$gate getName]]} {
      set shift [expr {[tcl::mathfunc::max {*}[lmap pin [gate_sinks $gate] { arrival $pin }]] - ($mean + $offset) + $schedule_raise_margin}]
      if {$shift > 0} {
        raise_gate $gate $shift
      }
    }
  }
  estimate_parasitics -placement
}

# BRANCH DELAYS
proc group_target {group} {
  global skew_groups schedule_aim mean
  expr {$mean + [lindex $skew_groups [expr {[lsearch -exact $skew_groups $group] + 1}]] + [dict get $schedule_aim $group]}
}

proc gate_port {gate} {
  regexp {g_port\\?\[(\d)\\?\]} [$gate getName] -> port
  return $port
}

# The SRAM pins of a pair keep the driver that feeds only them, and the chain goes in front of it.
set schedule_cells 0
foreach gate [$block getInsts] {
  if {[string match $sram_gate_pattern [$gate getName]]} {
    set pins [gate_sinks $gate]
    set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [lindex $pins 0]] -filter "direction == output"]]
    incr schedule_cells [tune_branch $pins [cell_input $driver] [group_target SRAM_CLK] \
      sram_clk_p[gate_port $gate] $schedule_tolerance 1]
  } elseif {[string match $capture_gate_pattern [$gate getName]]} {
    incr schedule_cells [tune_branch [gate_sinks $gate] [get_pins [[$gate findITerm CLK] getName]] \
      [group_target WIN_CAPTURE] win_capture_p[gate_port $gate] $schedule_tolerance 1]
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
    incr early_cells [tune_branch $pins $pins [expr {$mean - $early_window + $schedule_tolerance}] early_$index $schedule_tolerance 1]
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
  set arrivals [lmap pin $pins { arrival $pin }]
  utl::info FLW 73 [format "%-12s planned %+.2f ns, built %+.3f ns (%+.3f to %+.3f), %d pins" $group $offset \
    [expr {[mean_arrival $pins] - $mean}] [expr {[tcl::mathfunc::min {*}$arrivals] - $mean}] \
    [expr {[tcl::mathfunc::max {*}$arrivals] - $mean}] [llength $pins]]
}
utl::info FLW 74 "$schedule_cells schedule cells"
