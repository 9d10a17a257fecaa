source flow/setup.tcl

# Counts that the landing gate holds the flow to, on the latest database of the stage named by STAGE.
set stage $::env(STAGE)
read_db $build/$stage.odb
set block [ord::get_db_block]
set out [open $build/reports/gate_$stage.txt w]

# PLACEMENT
set illegal 0
if {[catch {check_placement -verbose} message]} {
  set illegal 1
  puts $out "# $message"
}
puts $out "placement_illegal $illegal"

# MACROS
set die [$block getDieArea]
set macros {}
set outside 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {![$inst isPlaced] || [$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    incr outside
  }
  lappend macros $box
}
set overlaps 0
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set k [expr {$i + 1}]} {$k < [llength $macros]} {incr k} {
    set a [lindex $macros $i]
    set b [lindex $macros $k]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      incr overlaps
    }
  }
}
puts $out "macros [llength $macros]"
puts $out "macro_illegal [expr {$outside + $overlaps}]"

# SUPPLIES
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
puts $out "supply_unconnected $unconnected"

# ROUTING
# A signal net with a driver and a load needs wire once the design is routed.
if {[info exists ::env(ROUTED)] && $::env(ROUTED)} {
  set unrouted 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    if {[$net getWire] eq "NULL"} {
      incr unrouted
    }
  }
  puts $out "unrouted_nets $unrouted"
}

close $out
