# SCAN ORDER BY CLOCK ARRIVAL
# The chains were stitched by location before the tree was built, so a shift step often ran into a
# flop clocked later than the one before it, and hold repair padded the step. With the tree built,
# each run of a chain inside one clock domain and one skew group is put in order of falling clock
# arrival inside squares of the die, in steps of scan_order_step. A shift step then goes to an
# earlier-clocked flop, or to one inside the same step, except where the chain passes from one
# square to the next, and the shift paths leave less hold to repair.
#
# What stays as stitched: the members of each chain and of each run, the lockup latches between
# domains and at group entries, and the last flop of each run, which feeds the next latch, run or
# scan_out port and is never a synchronizer's first stage. Only SCD pins are connected again.
# Buffers and inverters that placement repair had put on the old shift nets, and that drive nothing
# afterwards, are removed.
#
# Arrivals are read on placement wires with the SDC read for the built tree. A sink's arrival is the
# midpoint of its earliest and latest rising arrival over the flow's two corners, that is of the fast
# corner's earliest and the slow corner's latest; the steps of scan_order_step count in that measure.

proc scan_order_latency {inst} {
  set pin [get_pins -quiet "[$inst getName]/CLK"]
  if {[llength $pin] != 1} {
    return ""
  }
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    return ""
  }
  expr {($early + $late) / 2.0}
}

proc scan_order_group {inst} {
  set name [$inst getName]
  foreach {group pattern} $::scan_groups {
    if {[string match $pattern $name]} {
      return $group
    }
  }
  return ""
}

proc scan_order_q_net {inst} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getId]_Q"]
    $iterm connect $net
  }
  return $net
}

proc scan_order_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc scan_order_pass_through {master} {
  foreach pattern {sg13g2_buf_* sg13g2_inv_* sg13g2_dlygate*} {
    if {[string match $pattern $master]} {
      return 1
    }
  }
  return 0
}

# The scan predecessor of a flop: {flop INST inversions}, {boundary SOURCE 0} for a latch or port.
proc scan_order_source {inst} {
  set net [[$inst findITerm SCD] getNet]
  set inversions 0
  while {$net ne "NULL"} {
    set driver [scan_order_driver $net]
    if {$driver eq "NULL"} {
      return [list boundary $net 0]
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {$master eq $::scan_flop} {
      return [list flop $cell $inversions]
    }
    if {![scan_order_pass_through $master]} {
      return [list boundary $net 0]
    }
    if {[string match sg13g2_inv_* $master]} {
      incr inversions
    }
    set net [[$cell findITerm A] getNet]
  }
  return [list boundary NULL 0]
}

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set scan_master [$db findMaster $scan_flop]
set order_flops {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $scan_master} {
    lappend order_flops $inst
  }
}

# CHAINS AS RUNS
set next_flop {}
set run_heads {}
set odd_steps 0
foreach inst $order_flops {
  lassign [scan_order_source $inst] kind source inversions
  if {$kind eq "flop"} {
    dict set next_flop $source $inst
    if {$inversions % 2} {
      incr odd_steps
    }
  } else {
    lappend run_heads $inst
  }
}
if {$odd_steps} {
  utl::error FLW 140 "$odd_steps shift steps pass an odd number of inverters; the scan order keeps no polarity"
}

set runs {}
foreach head $run_heads {
  set run [list $head]
  set inst $head
  while {[dict exists $next_flop $inst]} {
    set following [dict get $next_flop $inst]
    if {[scan_order_group $following] ne [scan_order_group $inst]} {
      lappend runs $run
      set run {}
    }
    lappend run $following
    set inst $following
  }
  lappend runs $run
}
set ordered 0
foreach run $runs {
  incr ordered [llength $run]
}
if {$ordered != [llength $order_flops]} {
  utl::error FLW 141 "scan order: [llength $order_flops] scan flops, but the chains hold $ordered"
}

# ORDER
# A run is cut into squares of scan_order_tile, taken in the order in which the stitch reached them,
# so that the chain keeps about the wire of the stitch by location: ordered over a whole run, the
# chain swept its region once for every step of arrival, and its long shift nets doubled. Inside a
# square the flops go by falling step of arrival, and inside a step by nearest neighbour, from the end
# of the step before (or the run's old first flop, which lies by its scan_in port or latch).
proc scan_order_nearest {insts x y} {
  set left $insts
  set path {}
  while {[llength $left]} {
    set best 0
    set best_distance ""
    set index 0
    foreach inst $left {
      lassign [$inst getLocation] ix iy
      set distance [expr {abs($ix - $x) + abs($iy - $y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set inst [lindex $left $best]
    set left [lreplace $left $best $best]
    lappend path $inst
    lassign [$inst getLocation] x y
  }
  return $path
}

proc scan_order_steps {run latency} {
  foreach inst $run {
    if {![dict exists $latency $inst]} {
      return {0 0}
    }
  }
  set late 0
  set length 0
  foreach a [lrange $run 0 end-1] b [lrange $run 1 end] {
    if {[dict get $latency $b] - [dict get $latency $a] > $::scan_order_step} {
      incr late
    }
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    incr length [expr {abs($ax - $bx) + abs($ay - $by)}]
  }
  list $late $length
}

set tile [expr {int($scan_order_tile * $dbu)}]
set latency {}
set unknown 0
foreach inst $order_flops {
  set value [scan_order_latency $inst]
  if {$value eq ""} {
    incr unknown
  } else {
    dict set latency $inst $value
  }
}
# A run with a flop of unknown arrival is left as stitched; the report counts those flops.
set before_late 0
set before_length 0
set after_late 0
set after_length 0
set connected 0
set old_nets {}
foreach run $runs {
  lassign [scan_order_steps $run $latency] late length
  incr before_late $late
  incr before_length $length
  set known 1
  foreach inst $run {
    if {![dict exists $latency $inst]} {
      set known 0
    }
  }
  if {[llength $run] < 3 || !$known} {
    incr after_late $late
    incr after_length $length
    continue
  }
  set tiles {}
  foreach inst [lrange $run 0 end-1] {
    lassign [$inst getLocation] x y
    dict lappend tiles "[expr {$x / $tile}] [expr {$y / $tile}]" $inst
  }
  set order {}
  lassign [[lindex $run 0] getLocation] x y
  foreach members [dict values $tiles] {
    set steps {}
    foreach inst $members {
      dict lappend steps [expr {int(floor([dict get $latency $inst] / $scan_order_step))}] $inst
    }
    foreach step [lsort -integer -decreasing [dict keys $steps]] {
      set path [scan_order_nearest [dict get $steps $step] $x $y]
      lappend order {*}$path
      lassign [[lindex $path end] getLocation] x y
    }
  }
  lappend order [lindex $run end]
  lassign [scan_order_steps $order $latency] late length
  incr after_late $late
  incr after_length $length

  # The run's source net (scan_in, a latch or the flop before a group) feeds the new first flop.
  set source [[[lindex $run 0] findITerm SCD] getNet]
  foreach inst $run {
    set iterm [$inst findITerm SCD]
    set net [$iterm getNet]
    if {$net ne $source} {
      dict set old_nets $net 1
    }
    $iterm disconnect
  }
  set previous ""
  foreach inst $order {
    if {$previous eq ""} {
      set net $source
    } else {
      set net [scan_order_q_net $previous]
    }
    [$inst findITerm SCD] connect $net
    incr connected
    set previous $inst
  }
}

# Cells that drove only old shift steps go, back to the first net that still has a load.
set removed 0
set pending [dict keys $old_nets]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr loads
    }
  }
  if {$loads || [llength [$net getBTerms]]} {
    continue
  }
  set driver [scan_order_driver $net]
  if {$driver eq "NULL"} {
    odb::dbNet_destroy $net
    continue
  }
  set cell [$driver getInst]
  if {![scan_order_pass_through [[$cell getMaster] getName]]} {
    continue
  }
  set upstream [[$cell findITerm A] getNet]
  odb::dbInst_destroy $cell
  odb::dbNet_destroy $net
  incr removed
  if {$upstream ne "NULL"} {
    lappend pending $upstream
  }
}

# LATCHES
# Each chain gets a latch at its head that is transparent while the clock is high. It stands by the
# scan_in port, after the port's input buffer and a gate that passes scan_in only while scan_en is 1,
# so that scan_in has half a cycle to reach it and reaches nothing in functional operation. It is
# clocked from a leaf net there of the head flop's domain: of the nearest scan_head_candidates flops
# of that domain whose leaf net has room, the one clocked latest. The latch's output changes only
# after its own clock edge and then runs the wire to the head flop with a whole cycle to spare, so the
# bit from scan_in is held until the head flop's edge, and scan_in need not arrive after the head
# flop's late clock.
# A shift step to a flop clocked later than its source by more than scan_lockup_margin gets a lockup
# latch transparent while the source's clock is low, so that the step's data moves half a cycle after
# the source's edge. A source that is a synchronizer's first stage gets none, since that stage must
# feed its second stage alone.
# A latch joins a leaf net only where the net stays within the Liberty fanout limit. Where the source's
# own leaf net is full, a lockup latch takes the leaf net of the nearest flop of the same run that is
# clocked no later than the source, so that it still closes before the source's next bit arrives. A
# latch left without a leaf net is counted, and hold repair pads its step.
set head_master [$db findMaster $scan_head_latch]
set head_enable_master [$db findMaster $scan_head_enable]
set lockup_master [$db findMaster $lockup_latch]
set tie_master [$db findMaster sg13g2_tiehi]

proc scan_order_clock_room {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  expr {$loads < $::scan_latch_fanout}
}

# A latch between the net at a flop's SCD pin and that pin, clocked from the given clock net.
proc scan_order_latch {flop master name enable clock near} {
  set block [ord::get_db_block]
  set latch [odb::dbInst_create $block $master $name]
  lassign [$near getLocation] x y
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED
  lappend ::placed_latches [list $latch $x $y]
  set scd [$flop findITerm SCD]
  set source [$scd getNet]
  $scd disconnect
  [$latch findITerm D] connect $source
  set output [odb::dbNet_create $block "${name}_Q"]
  [$latch findITerm Q] connect $output
  $scd connect $output
  set kept [$clock isDoNotTouch]
  $clock setDoNotTouch 0
  [$latch findITerm $enable] connect $clock
  $clock setDoNotTouch $kept
  if {[$latch findITerm RESET_B] ne "NULL"} {
    set tie [odb::dbInst_create $block $::tie_master "${name}_tie"]
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    set high [odb::dbNet_create $block "${name}_tie_H"]
    [$tie findITerm L_HI] connect $high
    [$latch findITerm RESET_B] connect $high
  }
  return $latch
}

set run_of {}
set index 0
foreach run $runs {
  foreach inst $run {
    dict set run_of $inst $index
  }
  incr index
}

# The leaf net for a lockup latch and the flop beside which the latch goes: the source flop's own net
# if there is room, else that of the nearest flop of its run clocked no later, or NULL. The latch
# stands by the flop whose net it joins, so that the leaf net keeps its span.
proc scan_order_latch_clock {flop} {
  set own [[$flop findITerm CLK] getNet]
  if {$own ne "NULL" && [scan_order_clock_room $own]} {
    return [list $own $flop]
  }
  if {![dict exists $::latency $flop] || ![dict exists $::run_of $flop]} {
    return [list NULL NULL]
  }
  set arrival [dict get $::latency $flop]
  lassign [$flop getLocation] x y
  set best [list NULL NULL]
  set best_distance ""
  foreach other [lindex $::runs [dict get $::run_of $flop]] {
    if {![dict exists $::latency $other]} {
      continue
    }
    set difference [expr {[dict get $::latency $other] - $arrival}]
    if {$difference > 0.0} {
      continue
    }
    set net [[$other findITerm CLK] getNet]
    if {$net eq "NULL" || ![scan_order_clock_room $net]} {
      continue
    }
    lassign [$other getLocation] ox oy
    set distance [expr {abs($ox - $x) + abs($oy - $y)}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best [list $net $other]
      set best_distance $distance
    }
  }
  return $best
}

set flop_domain {}
foreach clock {clk_core rx_clk pclk} {
  foreach cell [all_registers -clock $clock -cells] {
    set inst [$block findInst [get_full_name $cell]]
    if {$inst ne "NULL" && ![dict exists $flop_domain $inst]} {
      dict set flop_domain $inst $clock
    }
  }
}

proc scan_order_port_location {bterm} {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  return ""
}

# The head latch of the chain that scan_in port bterm starts, whose head flop is head. Returns the
# latch's distance from the port in database units and its clock arrival less the head flop's, or
# an empty list where no leaf net of the head's domain has room.
proc scan_order_head_latch {bterm head} {
  set block [ord::get_db_block]
  set location [scan_order_port_location $bterm]
  if {$location eq "" || ![dict exists $::flop_domain $head] || ![dict exists $::latency $head]} {
    return ""
  }
  lassign $location px py
  set domain [dict get $::flop_domain $head]
  set near {}
  foreach inst $::order_flops {
    if {![dict exists $::flop_domain $inst] || [dict get $::flop_domain $inst] ne $domain
        || ![dict exists $::latency $inst]} {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL" || ![scan_order_clock_room $net]} {
      continue
    }
    lassign [$inst getLocation] x y
    lappend near [list [expr {abs($x - $px) + abs($y - $py)}] $inst]
  }
  if {![llength $near]} {
    return ""
  }
  set chosen ""
  foreach entry [lrange [lsort -integer -index 0 $near] 0 [expr {$::scan_head_candidates - 1}]] {
    lassign $entry distance inst
    if {$chosen eq "" || [dict get $::latency $inst] > [dict get $::latency $chosen]} {
      set chosen $inst
      set chosen_distance $distance
    }
  }

  # The latch takes the port's net after its input buffer, and drives all that the net drove.
  set feed [$bterm getNet]
  set loads {}
  foreach iterm [$feed getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 1} {
    set buffer [[lindex $loads 0] getInst]
    if {[string match sg13g2_buf_* [[$buffer getMaster] getName]]} {
      set output [$buffer findITerm X]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        set feed [$output getNet]
      }
    }
  }
  regexp {\[([0-9]+)\]} [$bterm getName] -> chain
  set name "scan_lockup_head_$chain"
  set latch [odb::dbInst_create $block $::head_master $name]
  lassign [$chosen getLocation] x y
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED
  lappend ::placed_latches [list $latch $x $y]
  set moved {}
  foreach iterm [$feed getITerms] {
    if {[$iterm isInputSignal]} {
      lappend moved $iterm
    }
  }
  set output [odb::dbNet_create $block "${name}_Q"]
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $output
  }
  # The latch takes scan_in only while scan_en is 1, through a gate on the scan enable of the flop
  # whose leaf net it joins, so that in functional operation it holds and scan_in reaches nothing.
  set enable [odb::dbInst_create $block $::head_enable_master "${name}_enable"]
  $enable setLocation $x $y
  $enable setPlacementStatus PLACED
  set gated [odb::dbNet_create $block "${name}_D"]
  [$enable findITerm A] connect $feed
  [$enable findITerm B] connect [[$chosen findITerm SCE] getNet]
  [$enable findITerm X] connect $gated
  [$latch findITerm D] connect $gated
  [$latch findITerm Q] connect $output
  set clock [[$chosen findITerm CLK] getNet]
  set kept [$clock isDoNotTouch]
  $clock setDoNotTouch 0
  [$latch findITerm GATE] connect $clock
  $clock setDoNotTouch $kept
  list $chosen_distance [expr {[dict get $::latency $chosen] - [dict get $::latency $head]}]
}

set placed_latches {}
set head_latches 0
set head_rows {}
set borrowed 0
set sync_sources 0
set late_latches 0
set no_room 0
set head_no_room 0
foreach inst $order_flops {
  lassign [scan_order_source $inst] kind source inversions
  if {$kind eq "boundary"} {
    set port "NULL"
    if {$source ne "NULL"} {
      foreach bterm [$source getBTerms] {
        if {[string match "scan_in*" [$bterm getName]]} {
          set port $bterm
        }
      }
    }
    if {$port eq "NULL"} {
      continue
    }
    set placed [scan_order_head_latch $port $inst]
    if {$placed eq ""} {
      incr head_no_room
      continue
    }
    lassign $placed distance skew
    lappend head_rows [format "head latch %-12s %5.0f um from the port, clocked %+.3f ns from the head flop" \
      [$port getName] [expr {double($distance) / $dbu}] $skew]
    incr head_latches
    continue
  }
  set sync 0
  foreach pattern $sync_first_stage {
    if {[string match $pattern [$source getName]]} {
      set sync 1
    }
  }
  if {![dict exists $latency $inst] || ![dict exists $latency $source]} {
    continue
  }
  if {[dict get $latency $inst] - [dict get $latency $source] <= $scan_lockup_margin} {
    continue
  }
  if {$sync} {
    incr sync_sources
    continue
  }
  lassign [scan_order_latch_clock $source] source_clock donor
  if {$source_clock eq "NULL"} {
    incr no_room
    continue
  }
  if {$source_clock ne [[$source findITerm CLK] getNet]} {
    incr borrowed
  }
  scan_order_latch $inst $lockup_master "scan_lockup_late_[$inst getId]" GATE_N $source_clock $donor
  incr late_latches
}
# The latches and their ties join the supply nets like every other cell.
global_connect

# Legalized where the rows are full, a latch can land far from its leaf net (up to 384 um in the first
# run of this step), which stretches that net and breaks the clock slew limit. A latch that legalizing
# moves more than scan_latch_reach from its place is taken out again, and its step is padded by hold
# repair.
proc scan_order_unlatch {latch} {
  set block [ord::get_db_block]
  set output [[$latch findITerm Q] getNet]
  set input [[$latch findITerm D] getNet]
  set enable "NULL"
  foreach iterm [$input getITerms] {
    if {[$iterm isOutputSignal] && [string match scan_lockup_head_*_enable [[$iterm getInst] getName]]} {
      set enable [$iterm getInst]
    }
  }
  if {$enable ne "NULL"} {
    set gated $input
    set input [[$enable findITerm A] getNet]
    odb::dbInst_destroy $enable
  }
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  set reset [$latch findITerm RESET_B]
  if {$reset ne "NULL" && [$reset getNet] ne "NULL"} {
    set high [$reset getNet]
    foreach iterm [$high getITerms] {
      if {[$iterm isOutputSignal]} {
        odb::dbInst_destroy [$iterm getInst]
      }
    }
    odb::dbInst_destroy $latch
    odb::dbNet_destroy $high
  } else {
    odb::dbInst_destroy $latch
  }
  odb::dbNet_destroy $output
  if {$enable ne "NULL"} {
    odb::dbNet_destroy $gated
  }
}

detailed_placement
set reach [expr {int($scan_latch_reach * $dbu)}]
set moved_heads 0
set moved_late 0
foreach entry $placed_latches {
  lassign $entry latch x y
  lassign [$latch getLocation] lx ly
  if {abs($lx - $x) + abs($ly - $y) <= $reach} {
    continue
  }
  if {[string match scan_lockup_head_* [$latch getName]]} {
    incr moved_heads
    incr head_latches -1
    set chain [string range [$latch getName] [string length scan_lockup_head_] end]
    set head_rows [lsearch -all -inline -not $head_rows "head latch scan_in\\\[$chain\\\] *"]
  } else {
    incr moved_late
    incr late_latches -1
  }
  scan_order_unlatch $latch
}

set order_report [open $build/reports/scan_order.txt w]
puts $order_report [format "runs %d, flops %d, SCD pins connected %d, cells removed %d, flops of unknown arrival %d" \
  [llength $runs] $ordered $connected $removed $unknown]
puts $order_report [format "steps to a flop clocked over %.3f ns later: %d before, %d after" $scan_order_step \
  $before_late $after_late]
puts $order_report [format "shift step length, Manhattan: %.0f um before, %.0f um after" \
  [expr {double($before_length) / $dbu}] [expr {double($after_length) / $dbu}]]
puts $order_report [format "head latches %d (%d heads left without a leaf net, %d taken out after legalizing); lockup latches at steps over %.3f ns later: %d (%d steps left without a leaf net, %d from a synchronizer's first stage, %d taken out after legalizing); %d lockup latches on a neighbour's leaf net" \
  $head_latches $head_no_room $moved_heads $scan_lockup_margin $late_latches $no_room $sync_sources $moved_late $borrowed]
foreach row [lsort $head_rows] {
  puts $order_report $row
}
close $order_report
utl::info FLW 142 [format "scan order: %d runs, late steps %d to %d, step length %.0f to %.0f um, %d cells removed" \
  [llength $runs] $before_late $after_late [expr {double($before_length) / $dbu}] \
  [expr {double($after_length) / $dbu}] $removed]
utl::info FLW 145 [format "scan latches: %d at chain heads, %d at late steps, %d on a neighbour's leaf net; left without: %d heads and %d late steps (no leaf net), %d late steps from a synchronizer's first stage, %d heads and %d late steps moved too far by legalizing" \
  $head_latches $late_latches $borrowed $head_no_room $no_room $sync_sources $moved_heads $moved_late]
