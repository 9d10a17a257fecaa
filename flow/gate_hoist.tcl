source flow/branch_delay.tcl

# CLOCK GATES AT THE BRANCH POINTS
# The stock tree runs free up to every clock gate. Where a branch of the free tree leads to clock gates
# and nothing else, a gate is put at the head of that branch, opened when any gate behind it is open
# (the OR of their enables) and by scan_en like every gate. Each gate behind it still has its own
# enable, so every register is clocked in the same cycles as before; while the branch's gates are all
# closed, its buffers and wires stop too. Branches that lead to a store's gates are left alone,
# because the skew schedule moves those gates up the trunk.
#
# gate_hoist in flow/settings.tcl chooses the form: "branch" puts a gate in front of the highest
# buffer of each such branch, before the tree is evened out; "leaf" puts a gate in place of each buffer
# that drives clock gates alone, after it; "raised" puts the gate in front of the highest buffer after
# the tree is evened out, and then moves the gate up the tree to an earlier net by the delay that it
# added, so that the branch keeps its arrival. A branch takes a gate only where its latest register
# arrives hoist_lead ahead of the mean of its clock (late rising arrival at the slow corner).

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
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set load [$iterm getInst]
    set master [[$load getMaster] getName]
    if {$master eq $hoist_gate_master && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend gates $load
    } elseif {[hoist_is_buffer $load] && $::gate_hoist ne "leaf"} {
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
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set load [$iterm getInst]
    if {![hoist_is_buffer $load] && [[$load getMaster] getName] ne "sg13g2_mux2_2"} {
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
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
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
set hoisted_gates 0
set placed {}
set too_late 0
foreach port {clk_core rx_clk} {
  set root [[$block findBTerm $port] getNet]
  set limit [expr {[hoist_mean $port] - $hoist_lead}]
  foreach head [hoist_heads $root] {
    lassign $head buffer gates
    set latest [hoist_latest $gates]
    if {$latest ne ""} {
      utl::info FLW 141 [format "branch %s: %d gates, latest register %.3f ns after the limit" \
        [$buffer getName] [llength $gates] [expr {$latest - $limit}]]
    }
    if {$latest eq "" || $latest > $limit} {
      incr too_late
      continue
    }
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
    set head_pin [get_pins [[$buffer findITerm A] getName]]
    set before [arrival $head_pin]
    set gate [odb::dbInst_create $block [$db findMaster $hoist_gate_master] ${name}_gate]
    hoist_place $gate $x $y
    set clock_in [hoist_input_net $buffer A]
    if {$gate_hoist eq "leaf"} {
      # The gate takes the buffer's place, so that the branch keeps about its delay.
      set clock_out [hoist_output_net $buffer]
      odb::dbInst_destroy $buffer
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
    lappend placed [list $gate $head_pin $before]
    incr hoisted
    incr hoisted_gates [llength $gates]
  }
}

# Each gate moves up by the delay that it added in front of its branch.
if {$gate_hoist eq "raised"} {
  estimate_parasitics -placement
  foreach entry $placed {
    lassign $entry gate head_pin before
    set shift [expr {[arrival $head_pin] - $before}]
    if {$shift > 0} {
      raise_gate $gate $shift 1
    }
  }
}
utl::info FLW 140 "$hoisted clock gates put at the heads of branches that lead to $hoisted_gates clock gates alone; $too_late branches too late for one"
