# PORT PINS
# Pins follow the data flow: receivers on the west at the height of their SRAM pair, requests on the
# south under the lanes, links on the east with the core clock in the middle, configuration and test on
# the north above the configuration registers. Bits go in port order, lowest bit first.
proc port_bits {block pattern} {
  set names {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[string match $pattern $name]} {
      regexp {\[(\d+)\]$} $name -> bit
      lappend names [list [expr {[info exists bit] ? $bit : -1}] $name]
      unset -nocomplain bit
    }
  }
  lmap entry [lsort -integer -index 0 $names] { lindex $entry 1 }
}

proc place_row {names layer edge start pitch die} {
  set place $start
  foreach name $names {
    switch $edge {
      west  { set location [list 0 $place] }
      east  { set location [list [lindex $die 2] $place] }
      south { set location [list $place 0] }
      north { set location [list $place [lindex $die 3]] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    set place [expr {$place + $pitch}]
  }
}

set die_box [$block getDieArea]
set die [list 0 0 [expr {double([$die_box xMax]) / $dbu}] [expr {double([$die_box yMax]) / $dbu}]]
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]

# WEST: receivers
foreach port $ports {
  set names [concat [port_bits $block "hit${port}_valid"] [port_bits $block "hit${port}_word*"]]
  set start [expr {[dict get $pair_centre $port] - ([llength $names] - 1) * $pin_pitch / 2}]
  place_row $names $pin_layer_west_east west $start $pin_pitch $die
}
set names {rx_clk rx_rst_n}
place_row $names $pin_layer_west_east west [expr {$core_y0 + $core_height / 2 - $pin_pitch / 2}] $pin_pitch $die

# SOUTH: requests, under the lane column
set names {}
foreach pattern {req_valid req_band* req_phi* req_bcid* req_bcr} {
  lappend names {*}[port_bits $block $pattern]
}
set lanes_centre [expr {$core_x0 + ($west_strip + $sram_width + $store_width + $core_width - $east_width) / 2}]
place_row $names $pin_layer_south_north south [expr {$lanes_centre - ([llength $names] - 1) * $pin_pitch / 2}] $pin_pitch $die

# EAST: links, with the core clock and reset in the middle
set names {}
foreach pattern {link0_word* link1_word* clk_core core_rst_n link2_word* link3_word*} {
  lappend names {*}[port_bits $block $pattern]
}
set start [expr {$core_y0 + $core_height / 2 - ([llength $names] - 1) * $pin_pitch / 2}]
place_row $names $pin_layer_west_east east $start $pin_pitch $die

# NORTH: configuration and test, ending at the north-east corner
set names {}
foreach pattern {pclk presetn apb_sel apb_enable apb_write apb_addr* apb_wdata* apb_rdata* apb_ready apb_slverr
                 scan_clk test_mode scan_en scan_in* scan_out*} {
  lappend names {*}[port_bits $block $pattern]
}
set start [expr {$core_x1 - 20.0 - ([llength $names] - 1) * $pin_pitch}]
place_row $names $pin_layer_south_north north $start $pin_pitch $die

set unplaced [lmap bterm [$block getBTerms] { expr {[$bterm getFirstPinPlacementStatus] eq "NONE" ? [$bterm getName] : [continue]} }]
if {[llength $unplaced]} {
  utl::error FLW 30 "ports without a pin: $unplaced"
}
