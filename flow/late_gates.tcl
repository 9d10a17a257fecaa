# LATE GATED BRANCHES
# The clock gate cell is weak, and the tree builder puts the first buffer of a gated branch at the
# centre of its registers, wherever the placer left the gate. A gate far from there drives that wire
# itself: in run rD the store write gate of port 0 drove 51 fF with a 0.33 ns edge, 0.47 ns of delay,
# and its registers were the latest of the tree. Moving every such gate at once made the tree worse
# (run rC: mean 0.26 ns later), since each move also lengthens the net above the gate. So a gate moves
# beside the first cell of its branch only where its branch is late, one gate at a time, and the move
# stays only if that branch arrives earlier and no register of the clock arrives later than before.
# Arrivals are the late rising ones at the slow corner on estimated wires. The SRAM and capture gates
# are left to the skew schedule, which moves them up the tree.

proc gate_branch_load {gate} {
  set loads {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  if {[llength $loads] != 1} {
    return NULL
  }
  return [lindex $loads 0]
}

# Register clock pins that a gate reaches through buffers, delay cells and inner gates
proc gate_branch_pins {gate} {
  global clock_gate_master
  set pins {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[[$iterm getInst] getMaster] getName]
      if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master] || $master eq $clock_gate_master} {
        foreach output [[$iterm getInst] getITerms] {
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

proc latest_arrival {pins} {
  set latest 0.0
  foreach pin $pins {
    set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
  }
  return $latest
}

# One round: every late branch, latest first. A later round sees the branches that the moves of the
# round before left latest.
proc move_late_gates {clock_pins late_window} {
  set moved 0
  for {set round 0} {$round < 4} {incr round} {
    set round_moved [move_late_gates_once $clock_pins $late_window]
    incr moved $round_moved
    if {$round_moved == 0} {
      break
    }
  }
  return $moved
}

proc move_late_gates_once {clock_pins late_window} {
  global clock_gate_master gate_branch_distance sram_gate_pattern capture_gate_pattern dbu
  set block [ord::get_db_block]
  set total 0.0
  foreach pin $clock_pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  set mean [expr {$total / [llength $clock_pins]}]
  set latest [latest_arrival $clock_pins]
  set on_clock {}
  foreach pin $clock_pins {
    dict set on_clock [get_full_name $pin] 1
  }

  set candidates {}
  foreach gate [$block getInsts] {
    if {[[$gate getMaster] getName] ne $clock_gate_master || [string match $sram_gate_pattern [$gate getName]]
        || [string match $capture_gate_pattern [$gate getName]]} {
      continue
    }
    set load [gate_branch_load $gate]
    if {$load eq "NULL"} {
      continue
    }
    set gate_box [$gate getBBox]
    set load_box [$load getBBox]
    set distance [expr {(abs([$gate_box xMin] - [$load_box xMin]) + abs([$gate_box yMin] - [$load_box yMin])) / double($dbu)}]
    if {$distance <= $gate_branch_distance} {
      continue
    }
    set pins [gate_branch_pins $gate]
    if {![llength $pins] || ![dict exists $on_clock [get_full_name [lindex $pins 0]]]} {
      continue
    }
    set branch_latest [latest_arrival $pins]
    if {$branch_latest > $mean + $late_window} {
      lappend candidates [list $branch_latest $gate $pins]
    }
  }

  set moved 0
  foreach candidate [lsort -real -decreasing -index 0 $candidates] {
    lassign $candidate branch_latest gate pins
    lassign [$gate getLocation] old_x old_y
    set load_box [[gate_branch_load $gate] getBBox]
    $gate setLocation [$load_box xMin] [$load_box yMin]
    estimate_parasitics -placement
    set new_branch [latest_arrival $pins]
    set new_latest [latest_arrival $clock_pins]
    if {$new_branch < $branch_latest - 0.01 && $new_latest <= $latest + 0.001} {
      utl::info FLW 78 [format "%s moved beside its branch: %.3f to %.3f ns" [$gate getName] $branch_latest $new_branch]
      set latest $new_latest
      incr moved
    } else {
      $gate setLocation $old_x $old_y
      estimate_parasitics -placement
    }
  }
  utl::info FLW 79 [format "%d of %d late gated branches moved, latest register %.3f ns, mean %.3f ns" \
    $moved [llength $candidates] $latest $mean]
  return $moved
}
