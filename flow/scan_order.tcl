# SCAN CHAIN ORDER BY CLOCK ARRIVAL
# The chains were stitched by location before the tree existed, so most shift steps ran between
# registers whose clock paths part near the root: the derates on the unshared paths and the skew
# between the branches left such steps with little hold slack, and hold repair padded thousands of
# them. Once the tree and its schedule are built, the chains are stitched again in the order of the
# tree as built, read from the clock nets and the timer in scan shift:
# - A branch whose registers all stay within scan_shift_skew of each other, counted against the
#   pessimism of the path they share, is one cluster, and runs in any order: nearest first.
# - At a branch point the branches run latest first, so that a step between them goes to an earlier
#   or equal clock; branches within scan_order_tolerance run nearest first.
# - The domains lie end to end, smallest first, and are cut into equal chains, so a chain crosses
#   once at most, through a lockup latch. A cut moves a little so that tails lie near the mean
#   arrival (the port skew) and no chain ends on a synchronizer's first stage.
# - Each chain starts on its latest flop where the scan_in port can reach it (see HEADS).
# - A step whose hold skew comes within scan_lockup_guard of scan_lockup_skew at a corner gets a
#   lockup latch on the launching flop's clock (transparent low), as does every crossing. The guard
#   is for the arrivals that the ECO moves after the order is fixed.
# - Each chain starts with a latch that is transparent while the head flop's clock is high, on that
#   clock's net: it holds the bit that scan_in gave until the head flop's next rising edge, so the
#   scan_in budget, which counts from the mean arrival, no longer meets the head flop's own clock.
# Nothing here assumes a tree shape: parents are the clock inputs of each net's driver, and every
# figure is an arrival from the timer.

set head_master [$db findMaster $head_latch]
set scan_master [$db findMaster $scan_flop]
set latch_master [$db findMaster $lockup_latch]
set tie_master [$db findMaster sg13g2_tiehi]
set order_start [clock milliseconds]

proc order_location {inst} {
  lassign [$inst getLocation] x y
  list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]
}

proc order_port_location {bterm} {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
    }
  }
  return {0 0}
}

proc order_distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc order_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc order_is_repeater {master} {
  if {[$master isBlock] || [$master isSequential]} {
    return 0
  }
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    switch [$mterm getIoType] {
      INPUT { incr inputs }
      OUTPUT { incr outputs }
      default { return 0 }
    }
  }
  expr {$inputs == 1 && $outputs == 1}
}

proc order_is_latch {master} {
  expr {$master eq $::latch_master || $master eq $::head_master}
}

proc order_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "scan_[$inst getId]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc order_loads {net} {
  expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}
}

# CHAINS AS STITCHED
# Each chain runs from scan_in through buffers, scan data pins and latches to scan_out.
proc order_next {net} {
  set found {}
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match "scan_out*" [$bterm getName]]} {
        lappend found [list port $bterm $net]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {$master eq $::scan_master && $pin eq "SCD"} {
        lappend found [list flop $inst $net]
      } elseif {[order_is_latch $master] && $pin eq "D"} {
        lappend found [list latch $inst $net]
      } elseif {[order_is_repeater $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

# {members head_net} of chain k: members as {kind inst}, head_net the net at the first member's input
proc order_trace {chain} {
  set scan_in [$::block findBTerm "scan_in\[$chain\]"]
  set net [$scan_in getNet]
  set members {}
  set head_net NULL
  while {1} {
    set next [order_next $net]
    if {[llength $next] != 1} {
      utl::error FLW 130 "scan chain $chain [expr {[llength $next] ? "branches" : "stops"}] after [llength $members] members"
    }
    lassign [lindex $next 0] kind item at
    if {$head_net eq "NULL"} {
      set head_net $at
    }
    if {$kind eq "port"} {
      if {[$item getName] ne "scan_out\[$chain\]"} {
        utl::error FLW 131 "scan chain $chain ends at [$item getName]"
      }
      break
    }
    lappend members [list $kind $item]
    set net [order_net $item Q]
  }
  list $members $head_net
}

# Manhattan length from scan_in through every member to scan_out, in um
proc order_wire {chain members} {
  set previous [order_port_location [$::block findBTerm "scan_in\[$chain\]"]]
  set length 0.0
  foreach member $members {
    set here [order_location [lindex $member 1]]
    set length [expr {$length + [order_distance $previous $here]}]
    set previous $here
  }
  expr {$length + [order_distance $previous [order_port_location [$::block findBTerm "scan_out\[$chain\]"]]]}
}

# The input that the scan_out port takes the chain from: the port itself or the first buffer on its
# way, with the net of the chain's last Q that it sits on
proc order_out_sink {chain} {
  set bterm [$::block findBTerm "scan_out\[$chain\]"]
  set sink $bterm
  set net [$bterm getNet]
  while {1} {
    set driver [order_driver $net]
    if {$driver eq "NULL" || ![order_is_repeater [[$driver getInst] getMaster]]} {
      return [list $sink $net]
    }
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal]} {
        set sink $iterm
        set net [$iterm getNet]
      }
    }
  }
}

# The net that the scan_in port's own buffer drives, where the head latch's path starts; the port
# net itself where the port has no buffer
proc order_in_net {chain} {
  set net [[$::block findBTerm "scan_in\[$chain\]"] getNet]
  set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  if {[llength $loads] == 1 && [order_is_repeater [[[lindex $loads 0] getInst] getMaster]]} {
    foreach iterm [[[lindex $loads 0] getInst] getITerms] {
      if {[$iterm isOutputSignal]} {
        return [list [$iterm getNet] [order_location [$iterm getInst]]]
      }
    }
  }
  list $net [order_port_location [$::block findBTerm "scan_in\[$chain\]"]]
}

set old_chains {}
set wire_before 0.0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lassign [order_trace $chain] members head_net
  dict set old_chains $chain [list $members [order_in_net $chain] [order_out_sink $chain]]
  set wire_before [expr {$wire_before + [order_wire $chain $members]}]
}

# DOMAINS
# Each flop belongs to the functional clock that reaches it, read with the functional constraints.
set ::clock_tree_built 1
read_sdc $::env(SYNTH_SDC)
set domain {}
foreach clock [all_clocks] {
  foreach cell [all_registers -clock $clock -cells] {
    set inst [$block findInst [get_full_name $cell]]
    if {$inst ne "NULL" && [$inst getMaster] eq $scan_master} {
      dict set domain $inst [get_name $clock]
    }
  }
}
set flops {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $scan_master} {
    lappend flops $inst
    if {![dict exists $domain $inst]} {
      dict set domain $inst [get_name [lindex [all_clocks] 0]]
    }
  }
}
# The functional exceptions would outlive their clocks, and bound scan_in as a crossing.
delete_clock -all
unset_case_analysis [get_ports {test_mode scan_en}]
unset_path_exceptions -from [all_registers -cells]
unset_path_exceptions -from [all_inputs]
unset_path_exceptions -to [all_outputs]

# ARRIVALS IN SCAN SHIFT
read_sdc $scan_sdc
estimate_parasitics -placement
set corners [dict keys $scan_shift_skew]

# {corner {early late}} at a pin, rising edge of scan_clk
proc order_arrivals {pin} {
  set result {}
  foreach corner $::corners {
    with_output_to_variable text { report_arrival -scene $corner -digits 4 $pin }
    if {![regexp {\(scan_clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
      return {}
    }
    dict set result $corner [list $early $late]
  }
  return $result
}

# TREE
# A node is a clock net; its parent is the net at its driver's clock input. Each node keeps the
# arrivals at its driver's output, whose spread between early and late is the pessimism that a step
# between two registers below it does not pay.
set parent {}
set node_arrival {}
set node_net {}
proc order_node {net} {
  set id [$net getId]
  if {[dict exists $::node_net $id]} {
    return $id
  }
  dict set ::node_net $id $net
  set driver [order_driver $net]
  set up ""
  if {$driver ne "NULL"} {
    dict set ::node_arrival $id [order_arrivals [get_pins [$driver getName]]]
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [sta::is_clock [get_pins [$iterm getName]]]} {
        set up [order_node [$iterm getNet]]
        break
      }
    }
  } else {
    dict set ::node_arrival $id {}
  }
  dict set ::parent $id $up
  return $id
}

set flop_arrival {}
set flop_node {}
set flop_location {}
set children {}
set sinks {}
set subtree {}
set mean_slow 0.0
foreach inst $flops {
  set clock_net [[$inst findITerm CLK] getNet]
  set arrivals [order_arrivals [get_pins [[$inst findITerm CLK] getName]]]
  if {$clock_net eq "NULL" || $arrivals eq ""} {
    utl::error FLW 132 "[$inst getName] has no scan_clk arrival"
  }
  dict set flop_arrival $inst $arrivals
  dict set flop_location $inst [order_location $inst]
  set mean_slow [expr {$mean_slow + [tcl::mathop::+ {*}[dict get $arrivals slow]] / 2.0}]
  set node [order_node $clock_net]
  dict set flop_node $inst $node
  dict lappend sinks $node $inst
  while {$node ne ""} {
    dict lappend subtree $node $inst
    set up [dict get $parent $node]
    if {$up ne "" && (![dict exists $children $up] || $node ni [dict get $children $up])} {
      dict lappend children $up $node
    }
    set node $up
  }
}
set mean_slow [expr {$mean_slow / [llength $flops]}]

proc order_mid {inst corner} {
  expr {[tcl::mathop::+ {*}[dict get $::flop_arrival $inst $corner]] / 2.0}
}

proc order_pessimism {node corner} {
  set arrivals [dict get $::node_arrival $node]
  if {$arrivals eq ""} {
    return 0.0
  }
  lassign [dict get $arrivals $corner] early late
  expr {$late - $early}
}

# Hold skew of a step from a to b at a corner, against the pessimism of their shared path
proc order_skew {a b corner} {
  set above {}
  for {set node [dict get $::flop_node $a]} {$node ne ""} {set node [dict get $::parent $node]} {
    dict set above $node 1
  }
  for {set node [dict get $::flop_node $b]} {$node ne "" && ![dict exists $above $node]} {set node [dict get $::parent $node]} {}
  set shared [expr {$node eq "" ? 0.0 : [order_pessimism $node $corner]}]
  expr {[lindex [dict get $::flop_arrival $b $corner] 1] - [lindex [dict get $::flop_arrival $a $corner] 0] - $shared}
}

# ORDER WITHIN A DOMAIN
proc order_members {node dom} {
  set key "$node,$dom"
  if {![dict exists $::member_cache $key]} {
    dict set ::member_cache $key [lmap inst [dict get $::subtree $node] {
      expr {[dict get $::domain $inst] eq $dom ? $inst : [continue]}
    }]
  }
  dict get $::member_cache $key
}

proc order_safe {node dom} {
  set members [order_members $node $dom]
  dict for {corner limit} $::scan_shift_skew {
    set late [tcl::mathfunc::max {*}[lmap inst $members { lindex [dict get $::flop_arrival $inst $corner] 1 }]]
    set early [tcl::mathfunc::min {*}[lmap inst $members { lindex [dict get $::flop_arrival $inst $corner] 0 }]]
    if {$late - $early - [order_pessimism $node $corner] > $limit} {
      return 0
    }
  }
  return 1
}

# Nearest first from a point
proc order_nearest {members point} {
  set result {}
  while {[llength $members]} {
    set best 0
    set best_distance Inf
    set index 0
    foreach inst $members {
      set distance [order_distance $point [dict get $::flop_location $inst]]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set inst [lindex $members $best]
    lappend result $inst
    set point [dict get $::flop_location $inst]
    set members [lreplace $members $best $best]
  }
  return $result
}

# A unit of a branch point: {key box members-or-node}
proc order_unit {members node} {
  set xs [lmap inst $members { lindex [dict get $::flop_location $inst] 0 }]
  set ys [lmap inst $members { lindex [dict get $::flop_location $inst] 1 }]
  set key [expr {[tcl::mathop::+ {*}[lmap inst $members { order_mid $inst fast }]] / [llength $members]}]
  list $key [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]] $node $members
}

proc order_box_distance {box point} {
  lassign $box x0 y0 x1 y1
  lassign $point x y
  expr {max($x0 - $x, 0, $x - $x1) + max($y0 - $y, 0, $y - $y1)}
}

# Registers of a domain below a node, in shift order, from a point
proc order_branch {node dom point} {
  set members [order_members $node $dom]
  if {[order_safe $node $dom]} {
    incr ::clusters
    return [order_nearest $members $point]
  }
  set units {}
  if {[dict exists $::sinks $node]} {
    foreach inst [dict get $::sinks $node] {
      if {[dict get $::domain $inst] eq $dom} {
        lappend units [order_unit [list $inst] ""]
      }
    }
  }
  if {[dict exists $::children $node]} {
    foreach child [dict get $::children $node] {
      set below [order_members $child $dom]
      if {[llength $below]} {
        lappend units [order_unit $below $child]
      }
    }
  }
  set units [lsort -real -decreasing -index 0 $units]
  set result {}
  while {[llength $units]} {
    set top [lindex $units 0 0]
    set best 0
    set best_distance Inf
    set index 0
    foreach unit $units {
      if {[lindex $unit 0] < $top - $::scan_order_tolerance} {
        break
      }
      set distance [order_box_distance [lindex $unit 1] $point]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lassign [lindex $units $best] key box child members
    set units [lreplace $units $best $best]
    if {$child eq ""} {
      set part $members
    } else {
      set part [order_branch $child $dom $point]
    }
    lappend result {*}$part
    set point [dict get $::flop_location [lindex $part end]]
  }
  return $result
}

set member_cache {}
set clusters 0
set roots {}
foreach inst $flops {
  set node [dict get $flop_node $inst]
  while {[dict get $parent $node] ne ""} {
    set node [dict get $parent $node]
  }
  dict set roots $node 1
}
set sizes {}
foreach inst $flops {
  dict incr sizes [dict get $domain $inst]
}
set sequence {}
set start [order_port_location [$block findBTerm "scan_in\[0\]"]]
foreach dom [lmap {dom count} [lsort -integer -stride 2 -index 1 $sizes] { set dom }] {
  foreach root [dict keys $roots] {
    if {[llength [order_members $root $dom]]} {
      set part [order_branch $root $dom $start]
      lappend sequence {*}$part
      set start [dict get $flop_location [lindex $part end]]
    }
  }
}
if {[llength $sequence] != [llength $flops]} {
  utl::error FLW 133 "the order holds [llength $sequence] of [llength $flops] scan flops"
}

# CUTS
proc order_sync_first {inst} {
  foreach pattern $::sync_first_stage {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  return 0
}

proc order_near_mean {inst} {
  expr {abs([order_mid $inst slow] - $::mean_slow) <= $::scan_port_window}
}

proc order_group {inst} {
  foreach {group pattern} $::scan_groups {
    if {[string match $pattern [$inst getName]]} {
      return $group
    }
  }
  return ""
}

# A cut may move a little, so that the chain before it ends near the mean arrival (the port skew
# of scan_out) and not on a synchronizer's first stage.
proc order_cut_fits {position} {
  if {$position < 1 || $position >= [llength $::sequence]} {
    return 0
  }
  set tail [lindex $::sequence $position-1]
  expr {[order_near_mean $tail] && ![order_sync_first $tail]}
}

set length [expr {double([llength $sequence]) / $scan_chains}]
set shift_limit [expr {max(1, int($scan_cut_shift * $length))}]
set cuts [list 0]
for {set i 1} {$i < $scan_chains} {incr i} {
  set ideal [expr {int(round($i * $length))}]
  set chosen $ideal
  for {set shift 0} {$shift <= $shift_limit} {incr shift} {
    if {[order_cut_fits [expr {$ideal + $shift}]]} {
      set chosen [expr {$ideal + $shift}]
      break
    }
    if {$shift && [order_cut_fits [expr {$ideal - $shift}]]} {
      set chosen [expr {$ideal - $shift}]
      break
    }
  }
  if {$chosen == $ideal && ![order_cut_fits $ideal]} {
    utl::warn FLW 134 "no cut near flop $ideal ends its chain near the mean arrival and off a synchronizer"
  }
  lappend cuts $chosen
}
lappend cuts [llength $sequence]
set pieces {}
for {set i 0} {$i < $scan_chains} {incr i} {
  lappend pieces [lrange $sequence [lindex $cuts $i] [expr {[lindex $cuts $i+1] - 1}]]
}

# HEADS
# The order runs latest first, so each chain's first flop is its latest or within the shift skew of
# it. The head latch goes on the head flop's clock net and closes half a period after the edge that
# launches scan_in, which leaves about 2 ns of the 10 for the wire from the port. So the head is the
# first flop in the chain's order, of its first domain, within scan_head_reach of the port's buffer.
# Where the chain lies further away, the head is the latest flop of that domain within reach, taken
# from another chain, and the long wire is the full period from the head to the rest of its chain.
# A head that is not its chain's first flop is always followed by a lockup latch: the step leaves
# for another part of the tree, whose clocks the ECO moves again. Every head lies near the mean arrival
# (the port skew of scan_in), outside the skew groups, off a synchronizer's first stage and with a
# free load on its clock net.
set latch_loads {}
proc order_free_load {net} {
  set added [expr {[dict exists $::latch_loads [$net getId]] ? [dict get $::latch_loads [$net getId]] : 0}]
  expr {[order_loads $net] + $added < $::clock_fanout_limit}
}
proc order_head_fits {inst first} {
  expr {[order_near_mean $inst] && ($first || [order_group $inst] eq "") && ![order_sync_first $inst]
    && ![dict exists $::chosen $inst] && [order_free_load [[$inst findITerm CLK] getNet]]}
}
proc order_in_reach {inst start} {
  expr {[order_distance $start [dict get $::flop_location $inst]] <= $::scan_head_reach}
}
set heads {}
set chosen {}
set heads_moved 0
set heads_taken 0
set moved_heads {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set piece [lindex $pieces $chain]
  set first_domain [dict get $domain [lindex $piece 0]]
  set start [lindex [dict get $old_chains $chain] 1 1]
  set best ""
  foreach inst $piece {
    if {[dict get $domain $inst] ne $first_domain} {
      break
    }
    if {[order_head_fits $inst [expr {$inst eq [lindex $piece 0]}]] && [order_in_reach $inst $start]} {
      set best $inst
      break
    }
  }
  if {$best eq ""} {
    set latest -Inf
    foreach inst $flops {
      if {[dict get $domain $inst] eq $first_domain && [order_head_fits $inst 0] && [order_in_reach $inst $start]
          && [order_mid $inst slow] > $latest} {
        set best $inst
        set latest [order_mid $inst slow]
      }
    }
    if {$best eq ""} {
      utl::error FLW 140 "no head flop for scan chain $chain within [format %.0f $scan_head_reach] um of scan_in"
    }
    incr heads_taken
  }
  if {$best ne [lindex $piece 0]} {
    dict set moved_heads $best 1
    incr heads_moved
  }
  dict set chosen $best $chain
  dict incr latch_loads [[[$best findITerm CLK] getNet] getId]
  lappend heads $best
}

set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set head [lindex $heads $chain]
  set members [concat [list $head] [lmap inst [lindex $pieces $chain] { expr {[dict exists $chosen $inst] ? [continue] : $inst} }]]
  # A synchronizer's first stage at the end changes place with the nearest flop before it.
  for {set k [expr {[llength $members] - 1}]} {$k >= 0 && [order_sync_first [lindex $members $k]]} {incr k -1} {}
  if {$k < [llength $members] - 1} {
    set members [concat [lreplace $members $k $k] [list [lindex $members $k]]]
  }
  set crossings 0
  for {set k 1} {$k < [llength $members]} {incr k} {
    if {[dict get $domain [lindex $members $k]] ne [dict get $domain [lindex $members $k-1]]} {
      incr crossings
    }
  }
  if {$crossings > 1} {
    utl::error FLW 135 "scan chain $chain would cross clock domains $crossings times"
  }
  # Each skew group lies in whole runs: one run in a chain.
  set runs {}
  set previous ""
  foreach inst $members {
    set group [order_group $inst]
    if {$group ne "" && $group ne $previous} {
      dict incr runs $group
    }
    set previous $group
  }
  dict for {group count} $runs {
    if {$count > 1} {
      utl::error FLW 136 "scan chain $chain holds $count runs of $group"
    }
  }
  lappend chains $members
}

# RESTITCH
# Scan data pins and the old latches come off; the port buffers stay, and the head latch takes the
# net that fed the old head. Buffers left with no load go.
foreach inst $flops {
  [$inst findITerm SCD] disconnect
}
set old_latches [lmap inst [$block getInsts] {
  expr {[order_is_latch [$inst getMaster]] && [string match scan_lockup_* [$inst getName]] ? $inst : [continue]}
}]
foreach inst $old_latches {
  if {1} {
    set reset [$inst findITerm RESET_B]
    if {$reset ne "NULL" && [$reset getNet] ne "NULL"} {
      set tie [order_driver [$reset getNet]]
      if {$tie ne "NULL" && [string match sg13g2_tie* [[[$tie getInst] getMaster] getName]]} {
        odb::dbInst_destroy [$tie getInst]
      }
    }
    odb::dbInst_destroy $inst
  }
}

proc order_latch {name master location} {
  set latch [odb::dbInst_create $::block $master $name]
  $latch setLocation {*}[lmap value $location { expr {int(round($value * $::dbu))} }]
  $latch setPlacementStatus PLACED
  return $latch
}

# A lockup latch on the launching flop's clock, or on the nearest net above it with a free load: an
# earlier gate only closes the latch sooner after the launch and opens it sooner before the capture.
proc order_lockup {previous kind} {
  set name "scan_lockup_${kind}[$previous getId]"
  set location [dict get $::flop_location $previous]
  set latch [order_latch $name $::latch_master $location]
  set tie [order_latch "${name}_tie" $::tie_master $location]
  [$latch findITerm D] connect [order_net $previous Q]
  set net [[$previous findITerm CLK] getNet]
  while {![order_free_load $net]} {
    set driver [order_driver $net]
    set up NULL
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [sta::is_clock [get_pins [$iterm getName]]]} {
        set up [$iterm getNet]
      }
    }
    if {$up eq "NULL"} {
      utl::warn FLW 137 "no clock net with a free load above [$previous getName]"
      break
    }
    set net $up
  }
  [$latch findITerm GATE_N] connect $net
  [$latch findITerm RESET_B] connect [order_net $tie L_HI]
  return $latch
}

set head_latches {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set head [lindex $chains $chain 0]
  set latch [order_latch "scan_lockup_head_$chain" $head_master [dict get $flop_location $head]]
  [$latch findITerm D] connect [lindex [dict get $old_chains $chain] 1 0]
  [$latch findITerm GATE] connect [[$head findITerm CLK] getNet]
  lappend head_latches $latch
}
set latch_loads {}

set latches 0
set cross_latches 0
set over_shift 0
set report_lines {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set members [lindex $chains $chain]
  set out_sink [lindex [dict get $old_chains $chain] 2]
  set net [order_net [lindex $head_latches $chain] Q]
  set previous ""
  set chain_latches 0
  set chain_over 0
  foreach inst $members {
    if {$previous ne ""} {
      set kind ""
      if {[dict get $domain $inst] ne [dict get $domain $previous]} {
        set kind cross_
        incr cross_latches
      } elseif {[dict exists $moved_heads $previous]} {
        set kind after_head_
      } else {
        set over 0
        set lockup 0
        dict for {corner limit} $scan_lockup_skew {
          set skew [order_skew $previous $inst $corner]
          if {$skew > [dict get $scan_shift_skew $corner]} {
            set over 1
          }
          if {$skew > $limit - $scan_lockup_guard} {
            set lockup 1
          }
        }
        incr chain_over $over
        if {!$lockup} {
          set kind none
        }
      }
      if {$kind eq "none"} {
        set net [order_net $previous Q]
      } else {
        set net [order_net [order_lockup $previous $kind] Q]
        incr chain_latches
        incr latches
      }
    }
    [$inst findITerm SCD] connect $net
    set previous $inst
  }
  incr over_shift $chain_over
  lassign $out_sink sink old_net
  $sink disconnect
  $sink connect [order_net $previous Q]
  lappend report_lines [list $chain $members $chain_latches $chain_over]
}

# Buffers that fed only scan data pins now drive nothing.
set removed 0
set dead 1
while {$dead} {
  set dead 0
  foreach inst [$block getInsts] {
    if {![order_is_repeater [$inst getMaster]]} {
      continue
    }
    set out NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set out [$iterm getNet]
      }
    }
    if {$out ne "NULL" && [order_loads $out] == 0 && [llength [$out getBTerms]] == 0 && [$out getSigType] ne "CLOCK"} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $out
      incr removed
      set dead 1
    }
  }
}
foreach net [$block getNets] {
  if {[string match scan_* [$net getName]] && [llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
global_connect

# CHECK AND REPORT
# The new chains are traced again from their ports, and every figure is written down. The head
# latch's margin is the time that it could still lend beyond what scan_in borrows, at the slow corner.
estimate_parasitics -placement
proc order_head_margin {latch} {
  with_output_to_variable text { report_checks -path_delay max -corner slow -to [get_pins [[$latch findITerm D] getName]] }
  if {![regexp {(-?[0-9.]+)\s+slack} $text -> slack]} {
    return NaN
  }
  if {$slack >= 0 && [regexp {max time borrow\s+(-?[0-9.]+)} $text -> most] && [regexp {actual time borrow\s+(-?[0-9.]+)} $text -> used]} {
    return [expr {$slack + $most - $used}]
  }
  return $slack
}
set wire_after 0.0
set head_margins {}
set report [open $build/reports/scan_chains.txt w]
set order_report [open $build/reports/scan_order.txt w]
puts $order_report [format "Scan order after the tree, %d flops, scan_clk mean %.3f ns at the slow corner" [llength $flops] $mean_slow]
puts $order_report "head and tail: clock arrival against the mean; over: steps over the shift skew; wire: Manhattan, port to port;"
puts $order_report "in: time that the head latch could still lend to scan_in (slow corner, placement estimates)"
puts $order_report [format "%5s %-18s %6s %8s %8s %8s %7s %9s %8s" chain domains flops "head ns" "tail ns" lockups "over" "wire um" "in ns"]
foreach line $report_lines {
  lassign $line chain members chain_latches chain_over
  lassign [order_trace $chain] traced
  set traced_flops [lmap member $traced { expr {[lindex $member 0] eq "flop" ? [lindex $member 1] : [continue]} }]
  if {$traced_flops ne $members} {
    utl::error FLW 138 "scan chain $chain traces [llength $traced_flops] flops, [llength $members] were stitched"
  }
  set wire [order_wire $chain $traced]
  set wire_after [expr {$wire_after + $wire}]
  set clocks [lsort -unique [lmap inst $members { dict get $domain $inst }]]
  set head [lindex $members 0]
  set tail [lindex $members end]
  puts $report [format "chain %2d  %-16s %5d flops  first %s  last %s" $chain [join $clocks ,] \
    [llength $members] [$head getName] [$tail getName]]
  set margin [order_head_margin [lindex $head_latches $chain]]
  lappend head_margins $margin
  puts $order_report [format "%5d %-18s %6d %+8.3f %+8.3f %8d %7d %9.0f %+8.3f" $chain [join $clocks ,] [llength $members] \
    [expr {[order_mid $head slow] - $mean_slow}] [expr {[order_mid $tail slow] - $mean_slow}] $chain_latches $chain_over $wire $margin]
}
close $report

# What the scan balance cells add to each domain's arrival, to judge whether they are still needed
puts $order_report ""
puts $order_report "Domain means against the mean of all scan flops, and the delay of the scan_balance cells on their branch:"
set mean_fast [expr {[tcl::mathop::+ {*}[lmap inst $flops { order_mid $inst fast }]] / [llength $flops]}]
foreach dom [dict keys $sizes] {
  set members [lmap inst $flops { expr {[dict get $domain $inst] eq $dom ? $inst : [continue]} }]
  set line [format "  %-9s %5d flops" $dom [llength $members]]
  foreach corner {slow fast} {
    set mean [expr {[tcl::mathop::+ {*}[lmap inst $members { order_mid $inst $corner }]] / [llength $members]}]
    set balance 0.0
    for {set node [dict get $flop_node [lindex $members 0]]} {$node ne ""} {set node [dict get $parent $node]} {
      set driver [order_driver [dict get $node_net $node]]
      if {$driver ne "NULL" && [string match scan_balance_* [[$driver getInst] getName]]} {
        set up [dict get $parent $node]
        set balance [expr {$balance + [tcl::mathop::+ {*}[dict get $node_arrival $node $corner]] / 2.0 \
          - [tcl::mathop::+ {*}[dict get $node_arrival $up $corner]] / 2.0}]
      }
    }
    append line [format ", %s %+.3f ns (balance cells %.3f ns)" $corner \
      [expr {$mean - ($corner eq "slow" ? $mean_slow : $mean_fast)}] $balance]
  }
  puts $order_report $line
}
set summary [format "%d chains of %d to %d flops, %d clusters, %d lockup latches (%d crossings), %d head latches,\
 %d not on their first flop (%d from another chain), %d steps over the shift skew, %d buffers removed, least head latch margin %.3f ns,\
 scan wire %.0f um before, %.0f um after, %.1f s" \
  $scan_chains [tcl::mathfunc::min {*}[lmap c $chains { llength $c }]] [tcl::mathfunc::max {*}[lmap c $chains { llength $c }]] \
  $clusters $latches $cross_latches $scan_chains $heads_moved $heads_taken $over_shift $removed [tcl::mathfunc::min {*}$head_margins] $wire_before $wire_after \
  [expr {([clock milliseconds] - $order_start) / 1000.0}]]
puts $order_report ""
puts $order_report $summary
close $order_report
utl::info FLW 139 $summary

delete_clock -all
unset_case_analysis [get_ports {test_mode scan_en}]
