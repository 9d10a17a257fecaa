source flow/settings.tcl

# TARGETS
set target_utilization 62.0         ;# percent of the core outside the macros
set utilization_tolerance 1.0       ;# points
set target_aspect 1.5               ;# core height over width
set aspect_tolerance 0.01
set target_srams 12
set target_ports {0 1 2 3 4 5}
set target_channel 60.0             ;# um between the macros of a pair, to within a row
set target_pair_gap 10.0            ;# um, least
set target_chains 16
set chain_tolerance 0.10            ;# longest chain over shortest, less one
set target_top_layer Metal5
set edge_ports {
  west  {rx_clk rx_rst_n hit*}
  south {req_*}
  east  {clk_core core_rst_n link*}
  north {pclk presetn apb_* scan_clk test_mode scan_en scan_in* scan_out*}
}

# INPUTS
foreach name {CHECK_DB FLOORPLAN_DEF SYNTH_SDC SLOW_LIB MACRO_SLOW_LIBS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL  inputs             $name is not set"
    exit 1
  }
}
foreach file [list $::env(CHECK_DB) $::env(FLOORPLAN_DEF) $::env(SYNTH_SDC) $::env(SLOW_LIB) {*}$::env(MACRO_SLOW_LIBS)] {
  if {![file readable $file]} {
    puts "FAIL  inputs             $file cannot be read"
    exit 1
  }
}

read_liberty $::env(SLOW_LIB)
foreach liberty $::env(MACRO_SLOW_LIBS) {
  read_liberty $liberty
}
read_db $::env(CHECK_DB)
read_sdc $::env(SYNTH_SDC)

set db [ord::get_db]
set tech [$db getTech]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# A test case plants one fault in the loaded database or the settings.
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  source $::env(CHECK_CASE)
}

set passed 0
set failed 0
proc report {name ok figure} {
  if {$ok} {
    puts [format "PASS  %-18s %s" $name $figure]
    incr ::passed
  } else {
    puts [format "FAIL  %-18s %s" $name $figure]
    incr ::failed
  }
}

proc um {value} {
  expr {double($value) / $::dbu}
}

proc plain {name} {
  string map {\\ {}} $name
}

proc box_area {box} {
  expr {[um [$box dx]] * [um [$box dy]]}
}

proc overlaps {box x0 y0 x1 y1} {
  expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}
}

proc first_few {items} {
  set text [join [lrange $items 0 4] ", "]
  if {[llength $items] > 5} {
    append text ", ..."
  }
  return $text
}

set core [$block getCoreArea]
set die [$block getDieArea]
set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]

set macros {}
set standard_cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend standard_cells $inst
  }
}

# STARTING UTILIZATION
# The placed database holds the repair buffers and resized cells, so the starting cell area is
# taken from the floorplan DEF, which is written after the scan swap. The lockup latches and
# their tie cells come later, with the stitch, and are added from the placed database.
set master_area {}
foreach library [$db getLibs] {
  foreach master [$library getMasters] {
    dict set master_area [$master getName] [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set def [open $::env(FLOORPLAN_DEF)]
set in_components 0
set start_area 0.0
set start_cells 0
set unknown {}
set def_die ""
while {[gets $def line] >= 0} {
  if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} {
    set def_die [list $x0 $y0 $x1 $y1]
  } elseif {[string match "COMPONENTS *" $line]} {
    set in_components 1
  } elseif {[string match "END COMPONENTS*" $line]} {
    break
  } elseif {$in_components && [regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> name master]} {
    if {![dict exists $master_area $master]} {
      lappend unknown $master
      continue
    }
    if {![[$db findMaster $master] isBlock]} {
      set start_area [expr {$start_area + [dict get $master_area $master]}]
      incr start_cells
    }
  }
}
close $def
foreach inst $standard_cells {
  if {[[$inst getMaster] getName] ne $lockup_latch} {
    continue
  }
  set start_area [expr {$start_area + [dict get $master_area $lockup_latch]}]
  set reset_net [[$inst findITerm RESET_B] getNet]
  if {$reset_net ne "NULL"} {
    foreach iterm [$reset_net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isOutputSignal] && [string match sg13g2_tie* [$master getName]]} {
        set start_area [expr {$start_area + [dict get $master_area [$master getName]]}]
      }
    }
  }
}

set macro_area 0.0
foreach inst $macros {
  set box [$inst getBBox]
  set width [expr {min([$box xMax], [$core xMax]) - max([$box xMin], [$core xMin])}]
  set height [expr {min([$box yMax], [$core yMax]) - max([$box yMin], [$core yMin])}]
  if {$width > 0 && $height > 0} {
    set macro_area [expr {$macro_area + [um $width] * [um $height]}]
  }
}
set free_area [expr {[box_area $core] - $macro_area}]
set placed_die [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
if {$start_cells == 0 || [llength $unknown] || $def_die ne $placed_die} {
  report utilization 0 [format "floorplan DEF unusable: %d cells, unknown masters {%s}, die {%s} against {%s}" \
    $start_cells [first_few [lsort -unique $unknown]] $def_die $placed_die]
} else {
  set utilization [expr {100.0 * $start_area / $free_area}]
  report utilization [expr {abs($utilization - $target_utilization) <= $utilization_tolerance
                            && abs(100.0 * $core_utilization - $target_utilization) < 1e-6}] \
    [format "%.2f %% (%.0f um2 of cells over %.0f um2 outside the macros, target %.0f +- %.0f, settings %.2f)" \
      $utilization $start_area $free_area $target_utilization $utilization_tolerance $core_utilization]
}

set aspect [expr {double([$core dy]) / [$core dx]}]
report aspect [expr {abs($aspect / $target_aspect - 1.0) <= $aspect_tolerance && $core_aspect == $target_aspect}] \
  [format "%.4f (core %.2f x %.2f um, target %.2f within %.0f %%, settings %.2f)" \
    $aspect [um [$core dx]] [um [$core dy]] $target_aspect [expr {100 * $aspect_tolerance}] $core_aspect]

# SRAM PAIRS
set pairs {}
set strangers {}
foreach inst $macros {
  if {[[$inst getMaster] getName] eq $sram_master && [regexp "^$sram_pattern\$" [$inst getName] -> port half]} {
    dict set pairs $port $half $inst
  } else {
    lappend strangers [plain [$inst getName]]
  }
}
set ports [lsort -integer [dict keys $pairs]]

set faults {}
if {[llength $macros] != $target_srams} {
  lappend faults "[llength $macros] macros"
}
if {[llength $strangers]} {
  lappend faults "not a store SRAM: [first_few $strangers]"
}
if {$ports ne $target_ports} {
  lappend faults "pairs for ports {$ports}"
}
set columns {}
set channels {}
set pair_boxes {}
foreach port $ports {
  if {![dict exists $pairs $port lo] || ![dict exists $pairs $port hi]} {
    lappend faults "port $port has no lo and hi macro"
    continue
  }
  set lo [dict get $pairs $port lo]
  set hi [dict get $pairs $port hi]
  set lo_box [$lo getBBox]
  set hi_box [$hi getBBox]
  if {[$lo getOrient] ne "MX" || [$hi getOrient] ne "R0"} {
    lappend faults "port $port lo [$lo getOrient] hi [$hi getOrient]"
  }
  if {[$lo_box xMin] != [$hi_box xMin]} {
    lappend faults "port $port macros not stacked"
  }
  set channel [um [expr {[$hi_box yMin] - [$lo_box yMax]}]]
  lappend channels $channel
  if {abs($channel - $target_channel) > $row_height} {
    lappend faults [format "port %d channel %.2f um" $port $channel]
  }

  # The signal pins of both macros must face the channel.
  foreach inst [list $lo $hi] side {1 -1} {
    set box [$inst getBBox]
    set centre [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set sum 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      lassign [$iterm getAvgXY] ok x y
      if {$ok} {
        set sum [expr {$sum + $y}]
        incr count
      }
    }
    if {$count == 0 || $side * ($sum / $count - $centre) <= 0} {
      lappend faults "port $port [plain [$inst getName]] pins face away from the channel"
    }
  }
  lappend columns [$lo_box xMin]
  dict set pair_boxes $port [list [$lo_box xMin] [$lo_box yMin] [$hi_box xMax] [$hi_box yMax]]
}

# Pairs in one column on the west side, port 0 at the south, at least the pair gap apart
set column_west 0.0
if {$pair_channel != $target_channel || $pair_gap < $target_pair_gap} {
  lappend faults "settings give a channel of $pair_channel um and a gap of $pair_gap um"
}
if {[dict size $pair_boxes]} {
  if {[llength [lsort -unique $columns]] != 1} {
    lappend faults "pairs in [llength [lsort -unique $columns]] columns"
  }
  lassign [dict get $pair_boxes [lindex $ports 0]] left bottom right top
  set column_west [um [expr {$left - [$core xMin]}]]
  if {($left + $right) / 2.0 >= ([$core xMin] + [$core xMax]) / 2.0} {
    lappend faults "column not on the west side"
  }
  set previous ""
  foreach port $ports {
    if {![dict exists $pair_boxes $port]} {
      continue
    }
    if {$previous ne ""} {
      set gap [um [expr {[lindex [dict get $pair_boxes $port] 1] - [lindex [dict get $pair_boxes $previous] 3]}]]
      if {$gap < $target_pair_gap} {
        lappend faults [format "port %d only %.2f um above port %d" $port $gap $previous]
      }
    }
    set previous $port
  }
}
report macro_orientation [expr {[llength $faults] == 0}] [expr {[llength $faults] ? [first_few $faults] : \
  [format "%d SRAMs in %d face-to-face pairs (lo MX, hi R0), one column %.2f um from the west core edge,\
 channels %.2f to %.2f um (target %.0f)" [llength $macros] [llength $ports] $column_west \
    [tcl::mathfunc::min {*}$channels] [tcl::mathfunc::max {*}$channels] $target_channel]}]

# SRAM HALOS
set halo [expr {int(round($macro_halo * $dbu))}]
set row_faults {}
set cell_faults {}
foreach inst $macros {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  foreach row [$block getRows] {
    if {[overlaps [$row getBBox] $x0 $y0 $x1 $y1]} {
      lappend row_faults [$row getName]
    }
  }
  foreach cell $standard_cells {
    if {[overlaps [$cell getBBox] $x0 $y0 $x1 $y1]} {
      lappend cell_faults [plain [$cell getName]]
    }
  }
}
report sram_halo [expr {[llength $row_faults] == 0 && [llength $cell_faults] == 0 && [llength $macros]}] \
  [format "%d rows and %d cells within %.1f um of %d SRAMs%s" [llength $row_faults] [llength $cell_faults] \
    $macro_halo [llength $macros] [expr {[llength $row_faults] + [llength $cell_faults] ? \
      ": [first_few [concat $row_faults $cell_faults]]" : ""}]]

# PAIR CHANNELS
# Each channel holds a region of its own store's registers, between the halo rows of its two SRAMs.
set faults {}
set held 0
foreach port $ports {
  if {![dict exists $pairs $port lo] || ![dict exists $pairs $port hi]} {
    continue
  }
  set region [$block findRegion "store_channel_$port"]
  if {$region eq "NULL"} {
    lappend faults "port $port has no channel region"
    continue
  }
  set boundaries [$region getBoundaries]
  if {[$region getRegionType] ne "INCLUSIVE" || [llength $boundaries] != 1} {
    lappend faults "port $port channel region is [$region getRegionType] with [llength $boundaries] boxes"
    continue
  }
  set box [lindex $boundaries 0]
  set lo_box [[dict get $pairs $port lo] getBBox]
  set hi_box [[dict get $pairs $port hi] getBBox]
  if {[$box yMin] < [$lo_box yMax] + $halo || [$box yMax] > [$hi_box yMin] - $halo
      || [$box dy] < [$hi_box yMin] - [$lo_box yMax] - 2 * $halo - 2 * int(round($row_height * $dbu))
      || abs([$box xMin] - [$lo_box xMin]) > $halo || abs([$box xMax] - [$lo_box xMax]) > $halo} {
    lappend faults [format "port %d region %.2f %.2f %.2f %.2f off its channel" $port \
      [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
  set members {}
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      dict set members $inst 1
    }
  }
  # Repair buffers are named after the nets that they drive, so only the netlist's own cells count.
  foreach inst $standard_cells {
    if {[$inst getSourceType] eq "TIMING" || ![string match "g_port\\\[$port\\\].u_store.*" [plain [$inst getName]]]} {
      continue
    }
    incr held
    if {![dict exists $members $inst]} {
      lappend faults "[plain [$inst getName]] not in its channel group"
    }
    set cell [$inst getBBox]
    if {[$cell xMin] < [$box xMin] || [$cell xMax] > [$box xMax] || [$cell yMin] < [$box yMin] || [$cell yMax] > [$box yMax]} {
      lappend faults "[plain [$inst getName]] outside its channel"
    }
  }
}
report pair_channels [expr {[llength $faults] == 0 && [llength $ports]}] [expr {[llength $faults] ? \
  "[llength $faults] faults: [first_few $faults]" : "$held store cells inside the regions of [llength $ports] channels"}]

# PIN SIDES
set faults {}
set pins 0
set hit_heights {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set expected ""
  dict for {edge patterns} $edge_ports {
    foreach pattern $patterns {
      if {$expected eq "" && [string match $pattern $name]} {
        set expected $edge
      }
    }
  }
  set boxes {}
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] ne "NONE"} {
      lappend boxes {*}[$bpin getBoxes]
    }
  }
  if {$expected eq "" || [llength $boxes] == 0} {
    lappend faults "$name [expr {$expected eq "" ? "has no specified edge" : "has no pin"}]"
    continue
  }
  incr pins
  foreach box $boxes {
    set edges {}
    if {[$box xMin] <= [$die xMin]} { lappend edges west }
    if {[$box xMax] >= [$die xMax]} { lappend edges east }
    if {[$box yMin] <= [$die yMin]} { lappend edges south }
    if {[$box yMax] >= [$die yMax]} { lappend edges north }
    if {$edges ne [list $expected]} {
      lappend faults "$name on [expr {[llength $edges] ? [join $edges /] : "no edge"}], not $expected"
    }
    if {[regexp {^hit(\d+)_} $name -> port]} {
      dict lappend hit_heights $port [list $name [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
}

# Receiver pins at the height of their own SRAM pair
foreach port $ports {
  if {![dict exists $hit_heights $port] || ![dict exists $pair_boxes $port]} {
    lappend faults "receiver $port has no pins or no pair"
    continue
  }
  lassign [dict get $pair_boxes $port] left bottom right top
  foreach pin [dict get $hit_heights $port] {
    lassign $pin name y
    if {$y < $bottom || $y > $top} {
      lappend faults [format "%s at %.2f um, outside its pair at %.2f to %.2f um" $name [um $y] [um $bottom] [um $top]]
    }
  }
}
report pin_sides [expr {[llength $faults] == 0 && $pins > 0}] [expr {[llength $faults] ? \
  "[llength $faults] faults: [first_few $faults]" : "$pins pins on their edges, hit pins of ports $ports within their pairs"}]

# CLOCK DOMAINS
set domain {}
foreach clock {clk_core rx_clk pclk} {
  foreach cell [all_registers -clock $clock -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[dict exists $domain $inst] && [dict get $domain $inst] ne $clock} {
      dict set domain $inst "several"
    } else {
      dict set domain $inst $clock
    }
  }
}

set flops {}
set plain_flops {}
foreach inst $standard_cells {
  set master [$inst getMaster]
  if {![$master isSequential] || [$inst findITerm D] eq "NULL" || [$inst findITerm CLK] eq "NULL"} {
    continue
  }
  lappend flops $inst
  if {[$master getName] ne $scan_flop} {
    lappend plain_flops [plain [$inst getName]]
  }
}

# Synchronizer first stages
# Every synchronizer sits behind sync_2ff or reset_sync, so the first stages are found by the
# flow's name for their first flop. A structural search also finds the APB payload captures,
# which sample another domain directly but only while it holds still.
set first_stage {}
foreach inst $flops {
  foreach pattern $sync_first_stage {
    if {[string match $pattern [$inst getName]] || [string match $pattern [plain [$inst getName]]]} {
      dict set first_stage $inst 1
    }
  }
}

# SCAN CHAINS
# A chain is traced from its scan_in port through SCD pins, lockup latches and the buffers or
# inverters that repair puts on long scan nets.
set repeater {}
proc is_repeater {master} {
  set name [$master getName]
  if {![dict exists $::repeater $name]} {
    set inputs 0
    set outputs 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      switch [$mterm getIoType] {
        INPUT { incr inputs }
        OUTPUT { incr outputs }
        default { incr inputs 2 }
      }
    }
    dict set ::repeater $name [expr {![$master isBlock] && ![$master isSequential] && $inputs == 1 && $outputs == 1}]
  }
  dict get $::repeater $name
}

proc next_in_chain {net} {
  set found {}
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match "scan_out*" [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[$master getName] eq $::scan_flop && $pin eq "SCD"} {
        lappend found [list flop $inst]
      } elseif {[$master getName] eq $::lockup_latch && $pin eq "D"} {
        lappend found [list latch $inst]
      } elseif {[is_repeater $master]} {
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

set chain_faults {}
set on_chain {}
set chains {}
for {set chain 0} {$chain < $target_chains} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
    lappend chain_faults "scan_in\[$chain\] missing or open"
    dict set chains $chain {}
    continue
  }
  set net [$scan_in getNet]
  set members {}
  set end ""
  while {1} {
    set next [next_in_chain $net]
    if {[llength $next] != 1} {
      set last [expr {[llength $members] ? [plain [[lindex $members end 1] getName]] : "scan_in\[$chain\]"}]
      lappend chain_faults "chain $chain [expr {[llength $next] ? "branches" : "stops"}] after $last"
      break
    }
    lassign [lindex $next 0] kind item
    if {$kind eq "port"} {
      set end $item
      break
    }
    if {[dict exists $on_chain $item]} {
      dict lappend on_chain $item $chain
      lappend chain_faults "chain $chain meets [plain [$item getName]] again"
      break
    }
    dict lappend on_chain $item $chain
    lappend members [list $kind $item]
    set net [[$item findITerm Q] getNet]
    if {$net eq "NULL"} {
      lappend chain_faults "chain $chain stops at the open Q of [plain [$item getName]]"
      break
    }
  }
  if {$end ne "" && $end ne "scan_out\[$chain\]"} {
    lappend chain_faults "chain $chain ends at $end"
  }
  dict set chains $chain $members
}
set flop_counts [lmap chain [dict keys $chains] {
  llength [lsearch -all -index 0 [dict get $chains $chain] flop]
}]
report scan_chains [expr {[llength $chain_faults] == 0 && $scan_chains == $target_chains}] [expr {[llength $chain_faults] ? \
  "[llength $chain_faults] faults: [first_few $chain_faults]" : \
  "$target_chains chains from scan_in to scan_out of the same index (settings $scan_chains)"}]

set missing {}
set repeated {}
foreach inst $flops {
  if {![dict exists $on_chain $inst]} {
    lappend missing [plain [$inst getName]]
  } elseif {[llength [dict get $on_chain $inst]] > 1} {
    lappend repeated [plain [$inst getName]]
  }
}
report scan_flops [expr {[llength $missing] == 0 && [llength $repeated] == 0 && [llength $plain_flops] == 0 && [llength $flops]}] \
  [format "%d flops, %d on no chain, %d on several, %d not scan flops%s" [llength $flops] [llength $missing] \
    [llength $repeated] [llength $plain_flops] [expr {[llength $missing] + [llength $repeated] + [llength $plain_flops] ? \
      ": [first_few [concat $missing $repeated $plain_flops]]" : ""}]]

# Domains along each chain: one, or two with a lockup latch at the change
set faults {}
set chain_domains {}
dict for {chain members} $chains {
  set previous ""
  set latch 0
  set changes 0
  foreach member $members {
    lassign $member kind inst
    if {$kind eq "latch"} {
      set latch 1
      continue
    }
    set clock [expr {[dict exists $domain $inst] ? [dict get $domain $inst] : "none"}]
    if {$clock in {none several}} {
      lappend faults "[plain [$inst getName]] clocked by $clock"
    }
    if {$previous ne "" && $clock ne $previous} {
      incr changes
      if {!$latch} {
        lappend faults "chain $chain goes from $previous to $clock without a lockup latch"
      }
    }
    set previous $clock
    set latch 0
  }
  if {$changes > 1} {
    lappend faults "chain $chain changes domain $changes times"
  }
  dict lappend chain_domains $previous $chain
}
report scan_domains [expr {[llength $faults] == 0}] [expr {[llength $faults] ? \
  "[llength $faults] faults: [first_few $faults]" : \
  [join [lmap {clock list} $chain_domains { format "%s %d" $clock [llength $list] }] ", "]}]

set faults {}
dict for {chain members} $chains {
  set flops_only [lsearch -all -inline -index 0 $members flop]
  if {[llength $flops_only] && [dict exists $first_stage [lindex $flops_only end 1]]} {
    lappend faults "chain $chain ends on [plain [[lindex $flops_only end 1] getName]]"
  }
}
report scan_ends [expr {[llength $faults] == 0 && [dict size $chains] && [dict size $first_stage]}] [expr {[llength $faults] ? [first_few $faults] : \
  "no chain ends on one of [dict size $first_stage] synchronizer first stages"}]

set longest [tcl::mathfunc::max {*}$flop_counts]
set shortest [tcl::mathfunc::min {*}$flop_counts]
report scan_lengths [expr {$shortest > 0 && $longest <= (1.0 + $chain_tolerance) * $shortest}] \
  [format "%d to %d flops (longest %.0f %% over shortest, limit %.0f %%): %s" $shortest $longest \
    [expr {$shortest > 0 ? 100.0 * ($longest - $shortest) / $shortest : 0}] [expr {100 * $chain_tolerance}] [join $flop_counts " "]]

# ROUTING LAYERS
# The layers of routed signal wires are read from the database, so this also holds after routing.
set faults {}
set setting_top [lindex [split $signal_layers -] end]
if {$setting_top ne $target_top_layer} {
  lappend faults "settings end at $setting_top"
}
set top_layer [$tech findLayer $target_top_layer]
set top_level [$top_layer getRoutingLevel]
set block_top [$tech findRoutingLayer [$block getMaxRoutingLayer]]
if {$block_top eq "NULL" || [$block_top getName] ne $target_top_layer} {
  lappend faults "database ends at [expr {$block_top eq "NULL" ? "no layer" : [$block_top getName]}]"
}

set highest_pin 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set level [[$box getTechLayer] getRoutingLevel]
      set highest_pin [expr {max($highest_pin, $level)}]
      if {$level > $top_level} {
        lappend faults "pin [$bterm getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}

set decoder [odb::dbWireDecoder]
set highest_wire 0
set wired 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set levels {}
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
      if {$opcode == $::odb::dbWireDecoder_TECH_VIA} {
        lappend levels [[[$decoder getTechVia] getTopLayer] getRoutingLevel]
      } elseif {$opcode == $::odb::dbWireDecoder_VIA} {
        lappend levels [[[$decoder getVia] getTopLayer] getRoutingLevel]
      } elseif {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT \
                             $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_RECT]} {
        lappend levels [[$decoder getLayer] getRoutingLevel]
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        lappend levels [[$box getTechLayer] getRoutingLevel]
      } elseif {[$box getTechVia] ne "NULL"} {
        lappend levels [[[$box getTechVia] getTopLayer] getRoutingLevel]
      } else {
        lappend levels [[[$box getBlockVia] getTopLayer] getRoutingLevel]
      }
    }
  }
  if {[llength $levels]} {
    incr wired
    set level [tcl::mathfunc::max {*}$levels]
    set highest_wire [expr {max($highest_wire, $level)}]
    if {$level > $top_level} {
      lappend faults "net [plain [$net getName]] on [[$tech findRoutingLayer $level] getName]"
    }
  }
}

proc level_name {level} {
  expr {$level ? [[$::tech findRoutingLayer $level] getName] : "none"}
}
report routing_layers [expr {[llength $faults] == 0}] [expr {[llength $faults] ? \
  "[llength $faults] faults: [first_few $faults]" : \
  "settings $signal_layers, database up to [$block_top getName], pins up to [level_name $highest_pin],\
 $wired wired signal nets up to [level_name $highest_wire]"}]

puts "floorplan checks: $passed passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
