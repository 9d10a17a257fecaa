# CLOCK GATES AT THE BRANCH POINTS
# The tree runs free up to every clock gate. Where a branch of the free tree leads to clock gates and
# nothing else, a gate is put at the head of that branch, opened when any gate behind it is open (the
# OR of their enables) and by scan_en like every gate. Each gate behind it keeps its own enable, so
# every register is clocked in the same cycles as before; while the branch's gates are all closed, its
# buffers and wires stop too. Branches that lead to a store's gates are left to the skew schedule.
#
# The step runs after the tree is evened out, so a gate must not make its branch later than the
# latest register of its clock, which the tree is balanced to. Where the branch head only pads the
# branch (it drives one cell beside it), the gate takes its place and its delay; elsewhere the gate
# goes in front of the head, and only where the branch's latest register leaves room for the gate's
# delay (hoist_gate_delay). A head that has no room hands the question down to its buffers.

proc hoist_input_net {inst pin} {
  set iterm [$inst findITerm $pin]
  expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}
}

proc hoist_output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# The input pins on a net
proc hoist_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc hoist_is_buffer {inst} {
  string match sg13g2_buf_* [[$inst getMaster] getName]
}

# The clock gates that a buffer leads to through buffers alone, or "mixed" where it also reaches a
# register, a macro or any other cell.
proc hoist_leaves {inst} {
  global hoist_gate_master
  set net [hoist_output_net $inst]
  if {$net eq "NULL"} {
    return mixed
  }
  set gates {}
  foreach iterm [hoist_loads $net] {
    set load [$iterm getInst]
    set master [[$load getMaster] getName]
    if {$master eq $hoist_gate_master && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend gates $load
    } elseif {[hoist_is_buffer $load]} {
      set below [hoist_leaves $load]
      if {$below eq "mixed"} {
        return mixed
      }
      lappend gates {*}$below
    } else {
      return mixed
    }
  }
  if {[llength [$net getBTerms]] > 0} {
    return mixed
  }
  return $gates
}

# Branch heads: the highest buffers of the free tree whose branch holds clock gates alone
proc hoist_heads {net} {
  global hoist_excluded
  set heads {}
  foreach iterm [hoist_loads $net] {
    set load [$iterm getInst]
    # The clock multiplexer at the root is passed at any drive strength: the tree's evening resizes it.
    if {![hoist_is_buffer $load] && ![string match sg13g2_mux2_* [[$load getMaster] getName]]} {
      continue
    }
    set leaves [expr {[hoist_is_buffer $load] ? [hoist_leaves $load] : "mixed"}]
    if {$leaves ne "mixed" && [llength $leaves] > 0} {
      set excluded 0
      foreach gate $leaves {
        if {[string match $hoist_excluded [$gate getName]]} {
          set excluded 1
        }
      }
      if {!$excluded} {
        lappend heads [list $load $leaves]
        continue
      }
    }
    set below [hoist_output_net $load]
    if {$below ne "NULL"} {
      lappend heads {*}[hoist_heads $below]
    }
  }
  return $heads
}

# Register clock pins behind a clock net, through buffers, delay cells and clock gates
proc hoist_sinks {net} {
  global hoist_gate_master
  set pins {}
  foreach iterm [hoist_loads $net] {
    set load [$iterm getInst]
    set master [[$load getMaster] getName]
    if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master] || $master eq $hoist_gate_master} {
      set below [hoist_output_net $load]
      if {$below ne "NULL"} {
        lappend pins {*}[hoist_sinks $below]
      }
    } else {
      lappend pins [get_pins [$iterm getName]]
    }
  }
  return $pins
}

proc hoist_latest {gates} {
  set latest {}
  foreach gate $gates {
    foreach pin [hoist_sinks [hoist_output_net $gate]] {
      set time [get_property $pin arrival_max_rise]
      if {$latest eq "" || $time > $latest} {
        set latest $time
      }
    }
  }
  return $latest
}

proc hoist_mean {clock} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  expr {$total / $count}
}

proc hoist_constant {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc hoist_place {inst x y} {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# OR of the enable nets, as a tree of four-input cells at (x, y); returns the net of the result
proc hoist_or {nets name x y} {
  global block db
  set level 0
  while {[llength $nets] > 1} {
    set next {}
    for {set i 0} {$i < [llength $nets]} {incr i 4} {
      set inputs [lrange $nets $i [expr {$i + 3}]]
      if {[llength $inputs] == 1} {
        lappend next [lindex $inputs 0]
        continue
      }
      set width [llength $inputs]
      set cell [odb::dbInst_create $block [$db findMaster sg13g2_or${width}_1] ${name}_or${level}_$i]
      hoist_place $cell $x $y
      foreach input $inputs pin {A B C D} {
        if {$input ne ""} {
          [$cell findITerm $pin] connect $input
        }
      }
      set out [odb::dbNet_create $block ${name}_en${level}_$i]
      [$cell findITerm X] connect $out
      lappend next $out
    }
    set nets $next
    incr level
  }
  lindex $nets 0
}

set hoist_gate_master sg13g2_slgcp_1
set hoist_excluded *u_store.*
set scan_enable [$block findNet scan_en]
set hoisted 0
set replaced 0
set hoisted_gates 0
set too_late 0

proc hoist_pad_delay {buffer} {
  global hoist_pad_reach dbu
  set out [hoist_output_net $buffer]
  if {$out eq "NULL"} {
    return ""
  }
  set loads [hoist_loads $out]
  if {[llength $loads] != 1} {
    return ""
  }
  lassign [$buffer getLocation] x0 y0
  lassign [[[lindex $loads 0] getInst] getLocation] x1 y1
  if {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu) > $hoist_pad_reach} {
    return ""
  }
  set name [$buffer getName]
  expr {[get_property [get_pins $name/X] arrival_max_rise] - [get_property [get_pins $name/A] arrival_max_rise]}
}

# Places a gate on each branch, or hands the branch down to its buffers
proc hoist_branch {buffer gates limit} {
  global hoist_gate_delay hoist_margin too_late
  set latest [hoist_latest $gates]
  if {$latest eq ""} {
    return {}
  }
  set pad [hoist_pad_delay $buffer]
  set added [expr {$pad eq "" ? $hoist_gate_delay : $hoist_gate_delay - $pad}]
  utl::info FLW 141 [format "branch %s: %d gates, latest register %.3f ns, gate adds %.3f ns, limit %.3f ns" \
    [$buffer getName] [llength $gates] $latest $added $limit]
  if {$latest + $added <= $limit - $hoist_margin} {
    return [list [list $buffer $gates [expr {$pad ne ""}]]]
  }
  set placed {}
  set out [hoist_output_net $buffer]
  foreach iterm [hoist_loads $out] {
    set load [$iterm getInst]
    if {[hoist_is_buffer $load]} {
      set below [hoist_leaves $load]
      if {$below ne "mixed" && [llength $below] > 0} {
        lappend placed {*}[hoist_branch $load $below $limit]
      }
    }
  }
  if {[llength $placed] == 0} {
    incr too_late
  }
  return $placed
}

proc hoist_latest_all {clock} {
  set latest 0.0
  foreach pin [all_registers -clock $clock -clock_pins] {
    set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
  }
  return $latest
}

foreach port {clk_core rx_clk} {
  set root [[$block findBTerm $port] getNet]
  set limit [hoist_latest_all $port]
  set branches {}
  foreach head [hoist_heads $root] {
    lassign $head buffer gates
    lappend branches {*}[hoist_branch $buffer $gates $limit]
  }
  foreach branch $branches {
    lassign $branch buffer gates pad
    set enables {}
    set constant 0
    foreach gate $gates {
      set enable [hoist_input_net $gate GATE]
      if {$enable eq "NULL" || [hoist_constant $enable]} {
        set constant 1
      } elseif {[lsearch -exact $enables $enable] < 0} {
        lappend enables $enable
      }
    }
    if {$constant} {
      continue
    }
    set name hoist_$hoisted
    lassign [$buffer getLocation] x y
    set gate [odb::dbInst_create $block [$db findMaster $hoist_gate_master] ${name}_gate]
    hoist_place $gate $x $y
    set clock_in [hoist_input_net $buffer A]
    if {$pad} {
      # The gate takes the padding buffer's place and about its delay.
      set clock_out [hoist_output_net $buffer]
      odb::dbInst_destroy $buffer
      incr replaced
    } else {
      set clock_out [odb::dbNet_create $block ${name}_clk]
      $clock_out setSigType CLOCK
      [$buffer findITerm A] disconnect
      [$buffer findITerm A] connect $clock_out
    }
    [$gate findITerm CLK] connect $clock_in
    [$gate findITerm GCLK] connect $clock_out
    [$gate findITerm SCE] connect $scan_enable
    [$gate findITerm GATE] connect [hoist_or $enables $name $x $y]
    incr hoisted
    incr hoisted_gates [llength $gates]
  }
}
utl::info FLW 140 "$hoisted clock gates at the heads of branches that lead to $hoisted_gates clock gates alone, $replaced of them in place of a padding buffer; $too_late branches too late for one"
