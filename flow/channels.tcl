# CELLS IN THE SRAM CHANNELS
# The legalizer keeps every cell outside a group out of the channel regions, and the tree builder
# legalizes its own buffers, so a buffer, tie cell or diode meant for the channel ends up past the
# macros, and its wires have to go round them. Before each legalization every cell outside a group
# joins a channel's group when it stands in that channel. A clock buffer or tie cell that drives pins
# in one channel alone is also moved to their centre and joins, and from global routing on so is a buffer
# between two cells of that channel. Other repair buffers stay where repair put them, since they often
# drive a long wire into the channel from its far end.
proc channel_boxes {} {
  set margin [expr {int(6.0 * $::dbu)}]  ;# SRAM pins lie on the macro edge, just outside the region
  set channels {}
  foreach region [[ord::get_db_block] getRegions] {
    if {[string match store_channel_* [$region getName]]} {
      set box [lindex [$region getBoundaries] 0]
      lappend channels [list [$box xMin] [expr {[$box yMin] - $margin}] [$box xMax] [expr {[$box yMax] + $margin}] \
        [lindex [$region getGroups] 0]]
    }
  }
  return $channels
}

proc channel_at {channels x y} {
  foreach channel $channels {
    lassign $channel x0 y0 x1 y1 group
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return $group
    }
  }
  return NULL
}

# A buffer or delay cell on a data net that belongs to no group yet. Clock buffers are left out: the
# tree's upper levels pulled into a channel made its registers 0.4 ns late.
proc free_repeater {inst} {
  if {[$inst getGroup] ne "NULL" || ![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 0
    }
  }
  return 1
}

# The channel that holds every pin a cell drives, with their centre, or NULL. A free repeater among the
# loads counts by the pins at the end of its own chain, so that a chain of hold cells and repeaters
# between a channel's registers and its SRAM pins joins the channel as a whole.
proc driven_channel {channels inst {depth 0}} {
  set group NULL
  set points {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {[$load getInst] eq $inst} {
        continue
      }
      if {$depth < 8 && [free_repeater [$load getInst]]} {
        set chain [driven_channel $channels [$load getInst] [expr {$depth + 1}]]
        if {$chain eq "NULL" || ($group ne "NULL" && [lindex $chain 0] ne $group)} {
          return NULL
        }
        lassign $chain group x y
        lappend points [list $x $y]
        continue
      }
      lassign [$load getAvgXY] ok x y
      set here [channel_at $channels $x $y]
      if {!$ok || $here eq "NULL" || ($group ne "NULL" && $here ne $group)} {
        return NULL
      }
      set group $here
      lappend points [list $x $y]
    }
    if {[llength [[$iterm getNet] getBTerms]]} {
      return NULL
    }
  }
  if {$group eq "NULL"} {
    return NULL
  }
  set x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]
  list $group $x $y
}

# The group of the first cell ahead of a chain of free repeaters, or NULL
proc chain_source_group {inst {depth 0}} {
  if {$depth >= 8 || ![free_repeater $inst]} {
    return [$inst getGroup]
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      foreach source [[$iterm getNet] getITerms] {
        if {[$source isOutputSignal]} {
          return [chain_source_group [$source getInst] [expr {$depth + 1}]]
        }
      }
    }
  }
  return NULL
}

proc movable {inst buffers channels} {
  if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
    return 1
  }
  # From global routing on, a buffer or delay cell between two cells of a channel, such as a hold cell in
  # front of an SRAM pin, stays in that channel. Left out, the legalizer put it past the macros, up to a
  # millimetre away. Before routing this is left to the placer, which judges the whole net.
  if {$buffers && [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        foreach source [[$iterm getNet] getITerms] {
          if {[$source isOutputSignal]} {
            set group [chain_source_group [$source getInst]]
            if {$group eq "NULL" || ![string match store_channel_* [$group getName]]} {
              return 0
            }
            # Only with every load in the same channel: a repeater on a net that leaves the channel
            # must stay where repair put it, or the long wire comes back on its output.
            set target [driven_channel $channels $inst]
            return [expr {$target ne "NULL" && [lindex $target 0] eq $group}]
          }
        }
      }
    }
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

proc hold_in_channels {{buffers 0}} {
  set block [ord::get_db_block]
  set channels [channel_boxes]
  set joined 0
  set moved 0
  # A moved buffer can leave its own driver with every load in the channel, so this goes round again.
  for {set round 0} {$round < 4} {incr round} {
    set changed 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$inst getGroup] ne "NULL" || [$master isBlock] || [$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}} {
        continue
      }
      if {[$inst getPlacementStatus] ni {NONE UNPLACED}} {
        set box [$inst getBBox]
        set group [channel_at $channels [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        if {$group eq "NULL"} {
          if {![movable $inst $buffers $channels]} {
            continue
          }
          set target [driven_channel $channels $inst]
          if {$target eq "NULL"} {
            continue
          }
          lassign $target group x y
          $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
          incr moved
        }
      } else {
        if {![movable $inst $buffers $channels]} {
          continue
        }
        set target [driven_channel $channels $inst]
        if {$target eq "NULL"} {
          continue
        }
        set group [lindex $target 0]
      }
      $group addInst $inst
      incr joined
      incr changed
    }
    if {!$changed} {
      break
    }
  }
  utl::info FLW 81 "$joined cells joined the SRAM channel groups, $moved of them moved into a channel"
}

# STORE LOGIC WITH ITS REGISTERS
# The flat netlist names only the registers of a store, so its next-state logic would be placed
# outside the channel and reach the registers round the macros. Before global placement, a logic cell
# whose every load is in one channel group, or on that channel's SRAM pins, joins the group, and so on
# back through the cone for a few levels.
proc gather_channel_logic {levels} {
  set block [ord::get_db_block]
  set channels [channel_boxes]
  set joined 0
  for {set level 0} {$level < $levels} {incr level} {
    set added {}
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$inst getGroup] ne "NULL" || [$master isBlock] || [$master isSequential]} {
        continue
      }
      set group NULL
      set loads 0
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        if {[llength [[$iterm getNet] getBTerms]]} {
          set group NULL
          break
        }
        foreach load [[$iterm getNet] getITerms] {
          set cell [$load getInst]
          if {$cell eq $inst} {
            continue
          }
          if {[[$cell getMaster] isBlock]} {
            lassign [$load getAvgXY] ok x y
            set here [channel_at $channels $x $y]
          } else {
            set here [$cell getGroup]
          }
          if {$here eq "NULL" || ($group ne "NULL" && $here ne $group)} {
            set group NULL
            break
          }
          set group $here
          incr loads
        }
        if {$group eq "NULL"} {
          break
        }
      }
      if {$group ne "NULL" && $loads} {
        lappend added $inst $group
      }
    }
    foreach {inst group} $added {
      $group addInst $inst
      incr joined
    }
    if {![llength $added]} {
      break
    }
  }
  utl::info FLW 82 "$joined logic cells joined the SRAM channel groups with their store registers"
}
