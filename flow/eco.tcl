source flow/corners.tcl
source flow/channels.tcl
set stage_start [clock seconds]

read_db $build/5_route.odb
set_routing_layers -signal $signal_layers
set db [ord::get_db]
set block [ord::get_db_block]
set reports $build/reports
source flow/eco_route.tcl

# EXTRACTED TIMING
# Extracted as sign-off extracts. The SDC is read after the parasitics, so that each port budget
# counts from the mean clock arrival on the routed wires.
extract_signoff 5_eco_before
set ::clock_tree_built 1
read_sdc $::env(SYNTH_SDC)
set stage 5_eco_before
source flow/report_stage.tcl

# REPAIR ON EXTRACTED WIRES
# Only slew, load and hold are repaired here. Setup repair on the routed design resized so many cells
# that the router could not finish, so setup stays with the earlier stages.
remove_fillers
set before [cell_states]
global_route -start_incremental

# EARLY CLOCK LEAVES
# The extracted tree has a few leaf nets of unscheduled registers far before the mean, which the
# estimates did not show. Each gets one buffer in front of its registers to keep the skew outside the
# groups under its limit. Late rising arrivals at the slow corner are used throughout.
set scheduled {}
foreach {group offset patterns} $skew_groups {
  foreach pattern $patterns {
    foreach pin [get_pins -quiet -hierarchical $pattern] {
      dict set scheduled [get_full_name $pin] 1
    }
  }
}
set by_net {}
set total 0.0
set count 0
foreach pin [all_registers -clock clk_core -clock_pins] {
  if {[dict exists $scheduled [get_full_name $pin]] || [get_property [get_cells -of_objects $pin] is_macro]} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  set total [expr {$total + $arrival}]
  incr count
  dict lappend by_net [get_full_name [get_nets -of_objects $pin]] [list $pin $arrival]
}
set mean [expr {$total / $count}]
set early_nets 0
dict for {net entries} $by_net {
  set arrivals [lmap entry $entries { lindex $entry 1 }]
  if {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] < $mean - $eco_early_window} {
    unset_dont_touch [get_nets $net]
    insert_buffer -buffer_cell $eco_clock_delay -load_pins [lmap entry $entries { lindex $entry 0 }] \
      -buffer_name early_clock -net_name early_clock
    set_dont_touch [get_nets $net]
    incr early_nets
  }
}
utl::info FLW 121 [format "%d early clock leaves delayed, mean %.3f ns" $early_nets $mean]

# LATE CLOCK BRANCHES
# The evening judged the tree on estimated wires and left weak buffers on some branches that come out
# late once extracted (run x4b: a buf_8 on 0.42 pF with a 0.33 ns edge, and the port 0 and 1 aligner
# lines up to 0.43 ns after the mean). Each buffer on the way to a register over the late window,
# through the gates, is sized up, leaves first, where that brings the latest of those registers behind
# it earlier, moves no other late register later, and leaves every unscheduled register behind it
# inside the early window.
proc clock_path_buffers {pin} {
  set cells {}
  set net [get_nets -of_objects $pin]
  while {1} {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      break
    }
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    if {$master eq "sg13g2_slgcp_1"} {
      set net [get_nets -of_objects [get_pins -of_objects $cell -filter "name == CLK"]]
      continue
    }
    if {![string match sg13g2_buf_* $master]} {
      break
    }
    lappend cells $cell
    set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
  }
  return $cells
}

proc clock_sinks_below {cell} {
  set pins {}
  set nets [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set load [get_cells -of_objects $pin]
      set master [get_property $load ref_name]
      if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master] || $master eq "sg13g2_slgcp_1"} {
        lappend nets {*}[get_nets -quiet -of_objects [get_pins -of_objects $load -filter "direction == output"]]
      } else {
        lappend pins $pin
      }
    }
  }
  return $pins
}

set late_pins {}
set unscheduled_pins {}
dict for {net entries} $by_net {
  foreach entry $entries {
    dict set unscheduled_pins [get_full_name [lindex $entry 0]] 1
    if {[lindex $entry 1] > $mean + $eco_late_window} {
      lappend late_pins [lindex $entry 0]
    }
  }
}
set late_buffers {}
foreach pin $late_pins {
  set depth 0
  foreach cell [clock_path_buffers $pin] {
    set name [get_full_name $cell]
    if {![dict exists $late_buffers $name] || [dict get $late_buffers $name] > $depth} {
      dict set late_buffers $name $depth
    }
    incr depth
  }
}
proc latest_arrival {pins} {
  tcl::mathfunc::max {*}[lmap pin $pins { get_property $pin arrival_max_rise }]
}
set late_start [expr {[llength $late_pins] ? [latest_arrival $late_pins] : 0.0}]
set late_latest $late_start
set sized_late 0
foreach name [lmap entry [lsort -integer -index 1 [lmap {name depth} $late_buffers { list $name $depth }]] { lindex $entry 0 }] {
  set cell [get_cells $name]
  set below {}
  set late_below {}
  foreach pin [clock_sinks_below $cell] {
    if {[dict exists $unscheduled_pins [get_full_name $pin]]} {
      lappend below $pin
      if {[get_property $pin arrival_max_rise] > $mean + $eco_late_window} {
        lappend late_below $pin
      }
    }
  }
  if {![llength $late_below]} {
    continue
  }
  set nets [get_nets -of_objects [get_pins -of_objects $cell]]
  unset_dont_touch $nets
  foreach master [lrange $cts_buffers [expr {[lsearch -exact $cts_buffers [get_property $cell ref_name]] + 1}] end] {
    set previous [get_property $cell ref_name]
    set local_latest [latest_arrival $late_below]
    replace_cell $cell $master
    set earliest [tcl::mathfunc::min {*}[lmap pin $below { get_property $pin arrival_max_rise }]]
    set latest [latest_arrival $late_pins]
    if {[latest_arrival $late_below] < $local_latest - 0.001 && $latest <= $late_latest + 0.001
        && $earliest >= $mean - $eco_early_window} {
      set late_latest [expr {min($late_latest, $latest)}]
      incr sized_late
    } else {
      replace_cell $cell $previous
    }
  }
  set_dont_touch $nets
}
utl::info FLW 150 [format "%d late clock registers behind %d buffers, %d sizes taken, latest %.3f to %.3f ns" \
  [llength $late_pins] [dict size $late_buffers] $sized_late $late_start $late_latest]

# SCHEDULE TRIM
# The branch delays were sized on estimated wires. Each branch is refitted on the extracted ones, so
# that every group lies at its offset from the mean of this database.
source flow/branch_delay.tcl
trim_schedule $mean $eco_schedule_tolerance

set scan_holds [repair_holds $eco_hold_margin $eco_scan_hold_margin]

# MACRO PIN SLEW
# Repair can leave a macro input over its slew limit where the driver's net also runs far the other
# way: it buffers the far loads at their end and leaves their wire on the driver (run so4: an SRAM read
# address pin at 1.29 ns against 0.60 ns, through every repair). Each such pin gets a buffer of its own
# beside its driver, and the buffer's net is kept from later repair.
with_output_to_variable slews { report_check_types -max_slew -violators -digits 3 }
set macro_pins {}
foreach {line pin} [regexp -all -inline -line {^(\S+/\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $slews] {
  set cell [get_cells -quiet -of_objects [get_pins -quiet $pin]]
  if {[llength $cell] == 1 && [[[$block findInst [get_full_name $cell]] getMaster] isBlock]} {
    lappend macro_pins $pin
  }
}
foreach pin [lsort -unique $macro_pins] {
  set driver [get_pins -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == output"]
  set driver_inst [$block findInst [get_full_name [get_cells -of_objects $driver]]]
  lassign [$driver_inst getLocation] x y
  set name "macro_slew_[llength [get_cells -quiet macro_slew_*]]"
  insert_buffer -load_pins [get_pins $pin] -buffer_cell $eco_macro_slew_buffer -buffer_name $name -net_name $name \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  set_dont_touch [get_nets $name]
  utl::info FLW 144 "$pin over its slew limit: $name beside [get_full_name $driver]"
}
finish_round $before 5_eco
source flow/report_stage.tcl
