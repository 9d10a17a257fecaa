# SCAN CLOCK BALANCE
# In scan shift every register runs on scan_clk through the three root muxes, but the pclk and rx_clk
# trees are far shorter than the clk_core tree, and shift paths between the domains then miss hold.
# Delay cells on the scan_clk branch into each short domain's mux bring its registers to the
# clk_core mean at the slow corner. The functional clocks never pass them.
set scan_mux_pins {rx_clk u_rx_clock_mux.u_cell/A1 pclk u_apb_clock_mux.u_cell/A1}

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
  # neither stops short nor overshoots by a whole delay cell.
  set step 0.0
  foreach {cell limit} [list $scan_balance_cell $scan_balance_cells $scan_balance_fine_cell $scan_balance_fine_cells] {
    set added 0
    while {$added < $limit} {
      set gap [expr {$target - $arrival}]
      if {$gap <= $scan_balance_tolerance || ($step > 0.0 && $gap < $step / 2.0)} {
        break
      }
      insert_buffer -load_pins [get_pins $mux_pin] -buffer_cell $cell \
        -buffer_name "scan_balance_${clock}_$count" -net_name "scan_balance_${clock}_$count" \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
      incr count
      incr added
      estimate_parasitics -placement
      set previous $arrival
      set arrival [scan_mean_arrival [dict get $scan_samples $clock]]
      set step [expr {$arrival - $previous}]
    }
    set step 0.0
  }
  utl::info FLW 61 [format "scan_clk into %s: %d delay cells, mean %.3f ns against %.3f ns for clk_core" \
    $clock $count $arrival $target]
}

# Repair would take the delay cells for surplus buffers on an untimed net, so they are kept.
set balance_cells [get_cells -quiet scan_balance_*]
if {[llength $balance_cells]} {
  set_dont_touch $balance_cells
  set_dont_touch [get_nets -quiet scan_balance_*]
}

delete_clock -all
unset_case_analysis [get_ports {test_mode scan_en}]
