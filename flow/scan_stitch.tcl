# SCAN CHAINS BY LOCATION
# The domains are laid end to end, smallest first, and cut into chains of equal length, so a chain
# crosses from one domain to the next at most once, through a lockup latch. The functional constraints
# bound that link like any crossing, since it carries data only in scan shift. A skew group stays one
# segment and is entered through a lockup latch, because its late clock would otherwise take hold from
# the shift path.
set scan_master [$db findMaster $scan_flop]
set latch_master [$db findMaster $lockup_latch]
set tie_master [$db findMaster sg13g2_tiehi]

proc location {inst} {
  lassign [$inst getLocation] x y
  list $x $y
}

# Serpentine order over vertical strips, so that neighbours in a chain are neighbours on the die.
proc serpentine {insts strip} {
  set keyed {}
  foreach inst $insts {
    lassign [location $inst] x y
    set band [expr {int($x / $strip)}]
    lappend keyed [list $band [expr {$band % 2 ? -$y : $y}] $inst]
  }
  lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

set strip [expr {int(50.0 * $dbu)}]
set registers {}
foreach clock {clk_core rx_clk pclk} {
  foreach cell [all_registers -clock $clock -cells] {
    set inst [$block findInst [get_full_name $cell]]
    if {$inst ne "NULL" && [$inst getMaster] eq $scan_master && ![dict exists $registers $inst]} {
      dict set registers $inst $clock
    }
  }
}
set domains {}
set registers_clock {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $scan_master} {
    continue
  }
  set clock [expr {[dict exists $registers $inst] ? [dict get $registers $inst] : "clk_core"}]
  dict lappend domains $clock $inst
  dict set registers_clock $inst $clock
}

# Skew groups as segments, each placed where its first member falls in the domain's order.
proc group_of {inst} {
  set name [$inst getName]
  foreach {group pattern} $::scan_groups {
    if {[string match $pattern $name]} {
      return $group
    }
  }
  return ""
}

proc domain_order {insts strip} {
  set order {}
  set groups {}
  foreach inst [serpentine $insts $strip] {
    set group [group_of $inst]
    if {$group eq ""} {
      lappend order $inst
    } elseif {![dict exists $groups $group]} {
      lappend order "group:$group"
      dict set groups $group [list $inst]
    } else {
      dict lappend groups $group $inst
    }
  }
  set result {}
  foreach item $order {
    if {[string match group:* $item]} {
      lappend result {*}[serpentine [dict get $groups [string range $item 6 end]] $strip]
    } else {
      lappend result $item
    }
  }
  return $result
}

# CHAIN CUTS
set sizes {}
dict for {clock insts} $domains {
  lappend sizes [list [llength $insts] $clock]
}
set sequence {}
foreach entry [lsort -integer -index 0 $sizes] {
  lappend sequence {*}[domain_order [dict get $domains [lindex $entry 1]] $strip]
}
set length [expr {double([llength $sequence]) / $scan_chains}]
set chains {}
for {set i 0} {$i < $scan_chains} {incr i} {
  set first [expr {int(round($i * $length))}]
  set last [expr {int(round(($i + 1) * $length)) - 1}]
  set members [lrange $sequence $first $last]
  set crossings 0
  for {set k 1} {$k < [llength $members]} {incr k} {
    if {[dict get $registers_clock [lindex $members $k]] ne [dict get $registers_clock [lindex $members $k-1]]} {
      incr crossings
    }
  }
  if {$crossings > 1} {
    utl::error FLW 41 "scan chain $i would cross clock domains $crossings times"
  }
  lappend chains $members
}

# STITCH
proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "scan_[$inst getId]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc clock_net {inst} {
  [$inst findITerm CLK] getNet
}

proc lockup {previous kind} {
  set name "scan_lockup_${kind}[$previous getId]"
  set latch [odb::dbInst_create $::block $::latch_master $name]
  set tie [odb::dbInst_create $::block $::tie_master "${name}_tie"]
  foreach cell [list $latch $tie] {
    $cell setLocation {*}[location $previous]
    $cell setPlacementStatus PLACED
  }
  [$latch findITerm D] connect [output_net $previous Q]
  [$latch findITerm GATE_N] connect [clock_net $previous]
  [$latch findITerm RESET_B] connect [output_net $tie L_HI]
  return $latch
}

proc is_sync_first {inst} {
  foreach pattern $::sync_first_stage {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  return 0
}

set latches 0
set report [open $build/reports/scan_chains.txt w]
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set members [lindex $chains $chain]
  # The last flop of a chain must not be a synchronizer's first stage, so the nearest other flop
  # is moved to the end.
  for {set k [expr {[llength $members] - 1}]} {$k >= 0 && [is_sync_first [lindex $members $k]]} {incr k -1} {}
  if {$k < [llength $members] - 1} {
    set members [concat [lreplace $members $k $k] [list [lindex $members $k]]]
  }
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in_$chain"]
    $scan_in connect $net
  }
  set previous ""
  foreach inst $members {
    if {$previous ne ""} {
      set entering [expr {[group_of $inst] ne "" && [group_of $inst] ne [group_of $previous]}]
      set crossing [expr {[dict get $registers_clock $inst] ne [dict get $registers_clock $previous]}]
      if {$entering || $crossing} {
        set net [output_net [lockup $previous [expr {$crossing ? "cross_" : ""}]] Q]
        incr latches
      } else {
        set net [output_net $previous Q]
      }
    }
    [$inst findITerm SCD] connect $net
    set previous $inst
  }

  # The RTL drives scan_out low, so its tie cell and any buffers after it go, and the port takes
  # the chain's last Q. A buffer left on the old net would keep driving the port's name.
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set old [$scan_out getNet]
  $scan_out disconnect
  while {$old ne "NULL"} {
    set upstream "NULL"
    foreach iterm [$old getITerms] {
      set cell [$iterm getInst]
      set master [[$cell getMaster] getName]
      if {![$iterm isOutputSignal]} {
        continue
      }
      if {[string match sg13g2_buf_* $master]} {
        set upstream [[$cell findITerm A] getNet]
        odb::dbInst_destroy $cell
      } elseif {[string match sg13g2_tie* $master]} {
        odb::dbInst_destroy $cell
      }
    }
    if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
      odb::dbNet_destroy $old
    }
    set old $upstream
    if {$old ne "NULL" && [llength [$old getITerms]] > 1} {
      break
    }
  }
  $scan_out connect [output_net $previous Q]
  set clocks [lsort -unique [lmap inst $members { dict get $registers_clock $inst }]]
  puts $report [format "chain %2d  %-16s %5d flops  first %s  last %s" $chain [join $clocks ,] \
    [llength $members] [[lindex $members 0] getName] [$previous getName]]
}
close $report
# The lockup latches and their ties join the supply nets like every other cell.
global_connect
utl::info FLW 40 "[llength $chains] scan chains stitched, $latches lockup latches"
