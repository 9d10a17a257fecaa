# SCAN CLOCK BALANCE
# In scan shift every register runs on scan_clk through the three root muxes, but the pclk and rx_clk
# trees are far shorter than the clk_core tree, and shift paths between the domains then miss hold.
# Delay cells on the scan_clk branch into each short domain's mux bring its registers to the
# clk_core mean at the slow corner. The functional clocks never pass them.
set scan_mux_pins {rx_clk u_rx_clock_mux.u_cell/A1 pclk u_apb_clock_mux.u_cell/A1}
set scan_root_pins [list clk_core u_core_clock_mux.u_cell/A1 {*}$scan_mux_pins]

# SCAN CLOCK ROOT
# scan_clk reaches the three muxes over about 2 mm of wire, which placement repair left to two small
# buffers: the clk_core branch took 2.1 ns at the slow corner before its mux, much of it in wire
# resistance, which scales differently from cell delay between the corners. The branches balanced at
# the slow corner then parted at the fast one (clk_core 0.16 ns later against pclk, and a pclk to
# clk_core shift path missed hold). Each mux's scan_clk input gets its own chain of buffers from the
# port's buffer, one every scan_root_spacing at most, before the branches are balanced.
proc balance_location {inst} {
  lassign [$inst getLocation] x y
  list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]
}
set root_net [[$block findBTerm scan_clk] getNet]
set port_loads [lmap iterm [$root_net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
set root_point [balance_location [[lindex $port_loads 0] getInst]]
if {[llength $port_loads] == 1 && [string match sg13g2_buf_* [[[[lindex $port_loads 0] getInst] getMaster] getName]]} {
  set port_buffer [[lindex $port_loads 0] getInst]
  set root_point [balance_location $port_buffer]
  set root_net [[$port_buffer findITerm X] getNet]
}
# Buffers on the old wires from the port's buffer to the muxes
set old_buffers {}
foreach {clock mux_pin} $scan_root_pins {
  set net [[$block findITerm $mux_pin] getNet]
  while {$net ne $root_net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    dict set old_buffers [[$driver getInst] getName] 1
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

foreach {clock mux_pin} $scan_root_pins {
  set mux_inst [$block findInst [lindex [split $mux_pin /] 0]]
  set target [balance_location $mux_inst]
  set distance [expr {abs([lindex $target 0] - [lindex $root_point 0]) + abs([lindex $target 1] - [lindex $root_point 1])}]
  set segments [expr {max(1, int(ceil($distance / $scan_root_spacing)))}]
  set load [get_pins $mux_pin]
  for {set i [expr {$segments - 1}]} {$i >= 0} {incr i -1} {
    set share [expr {double($i) / $segments}]
    set location [list [expr {[lindex $root_point 0] + $share * ([lindex $target 0] - [lindex $root_point 0])}] \
      [expr {[lindex $root_point 1] + $share * ([lindex $target 1] - [lindex $root_point 1])}]]
    set cell [insert_buffer -buffer_cell $scan_root_buffer -load_pins $load -location $location \
      -buffer_name scan_root_${clock}_$i -net_name scan_root_${clock}_$i]
    set load [get_pins -of_objects $cell -filter "direction == input"]
  }
  set first [$block findInst [get_full_name $cell]]
  [$first findITerm A] disconnect
  [$first findITerm A] connect $root_net
}
# Old buffers that now drive nothing
set removed 0
set dead 1
while {$dead} {
  set dead 0
  foreach name [dict keys $old_buffers] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    set out [[$inst findITerm X] getNet]
    if {$out eq "NULL" || ([llength [$out getITerms]] == 1 && [llength [$out getBTerms]] == 0)} {
      odb::dbInst_destroy $inst
      if {$out ne "NULL"} {
        odb::dbNet_destroy $out
      }
      dict unset old_buffers $name
      incr removed
      set dead 1
    }
  }
}
utl::info FLW 62 "scan_clk root: [llength [get_cells -quiet scan_root_*]] buffers on the branches to [expr {[llength $scan_root_pins] / 2}] muxes, $removed old buffers removed"

set ::clock_tree_built 1
read_sdc $::env(SYNTH_SDC)
estimate_parasitics -placement
set scan_samples {}
foreach clock {clk_core rx_clk pclk} {
  set pins [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins]
  set step [expr {max(1, [llength $pins] / 150)}]
  set chosen {}
  for {set i 0} {$i < [llength $pins]} {incr i $step} {
    lappend chosen [lindex $pins $i]
  }
  dict set scan_samples $clock $chosen
}

delete_clock -all
read_sdc $scan_sdc

proc scan_mean_arrival {pins} {
  set total 0.0
  set count 0
  foreach pin $pins {
    with_output_to_variable text { report_arrival -scene slow -digits 4 $pin }
    if {[regexp {\(scan_clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
      set total [expr {$total + ($early + $late) / 2.0}]
      incr count
    }
  }
  if {$count == 0} {
    utl::error FLW 60 "no scan_clk arrival found on the sampled clock pins"
  }
  expr {$total / $count}
}

set target [scan_mean_arrival [dict get $scan_samples clk_core]]
foreach {clock mux_pin} $scan_mux_pins {
  set mux_inst [$block findInst [lindex [split $mux_pin /] 0]]
  lassign [$mux_inst getLocation] x y
  set count 0
  set arrival [scan_mean_arrival [dict get $scan_samples $clock]]

  # Delay cells while the gap is over half of one, then buffers for the rest, so the branch
  # neither stops short nor overshoots by a whole delay cell. A delay cell that overshoots by more
  # than the tolerance is taken out again and the buffers close the gap; a buffer is taken out where
  # it leaves the branch further past the mean than it was short of it.
  set step 0.0
  foreach {cell limit} [list $scan_balance_cell $scan_balance_cells $scan_balance_fine_cell $scan_balance_fine_cells] {
    set added 0
    while {$added < $limit} {
      set gap [expr {$target - $arrival}]
      if {$gap <= $scan_balance_tolerance || ($step > 0.0 && $gap < $step / 2.0)} {
        break
      }
      set inserted [insert_buffer -load_pins [get_pins $mux_pin] -buffer_cell $cell \
        -buffer_name "scan_balance_${clock}_$count" -net_name "scan_balance_${clock}_$count" \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]]
      estimate_parasitics -placement
      set previous $arrival
      set arrival [scan_mean_arrival [dict get $scan_samples $clock]]
      set step [expr {$arrival - $previous}]
      if {$arrival - $target > ($cell eq $scan_balance_cell ? $scan_balance_tolerance : $gap)} {
        set inst [$block findInst [get_full_name $inserted]]
        set input_net [[$inst findITerm A] getNet]
        set output_net [[$inst findITerm X] getNet]
        odb::dbInst_destroy $inst
        [$block findITerm $mux_pin] connect $input_net
        odb::dbNet_destroy $output_net
        estimate_parasitics -placement
        set arrival $previous
        break
      }
      incr count
      incr added
    }
    set step 0.0
  }
  utl::info FLW 61 [format "scan_clk into %s: %d delay cells, mean %.3f ns against %.3f ns for clk_core" \
    $clock $count $arrival $target]
}

# Repair would take the delay cells and the root buffers for surplus buffers on an untimed net, so
# they are kept.
set balance_cells [get_cells -quiet {scan_balance_* scan_root_*}]
if {[llength $balance_cells]} {
  set_dont_touch $balance_cells
  set_dont_touch [get_nets -quiet {scan_balance_* scan_root_*}]
}

delete_clock -all
unset_case_analysis [get_ports {test_mode scan_en}]
