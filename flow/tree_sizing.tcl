# GATE OUTPUTS
# A clock gate cell is weak, and the tree builder puts the first buffer behind a store's gate among
# the store's registers, up to 280 um away. Those gates took 0.29 to 0.42 ns at the slow corner against
# about 0.2 ns elsewhere, and their registers were the latest outside the groups (R23's build, late
# arrivals up to 3.01 ns). The buffer moves beside its gate and drives the long wire itself, sized below
# by its new load.
set moved 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  if {[llength $loads] != 1 || ![string match clkbuf_* [[[lindex $loads 0] getInst] getName]]} {
    continue
  }
  set buffer [[lindex $loads 0] getInst]
  lassign [$inst getLocation] gate_x gate_y
  lassign [$buffer getLocation] x y
  if {abs($x - $gate_x) + abs($y - $gate_y) > $gate_output_reach * $dbu} {
    $buffer setLocation $gate_x $gate_y
    incr moved
  }
}
utl::info FLW 148 "$moved clock buffers moved beside the gate that drives them"

# CLOCK BUFFER SIZES BY LOAD
# The stock tree leaves weak buffers on long upper nets (in R18 a buf_4 driving 0.16 pF took 0.45 ns
# at the slow corner, and the gated branches, which set the tree's latency, carry no padding). Each
# buffer of the clock trees takes the size that its load on estimated wires asks for (tree_size_steps),
# before the tree is evened out, so that every branch is shorter by its own delay.
estimate_parasitics -placement
set sized 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match clkbuf_* [$inst getName]] || ![string match sg13g2_buf_* $master]} {
    continue
  }
  set output [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
  set net [get_nets -of_objects $output]
  with_output_to_variable text { report_net -digits 4 [get_full_name $net] }
  if {![regexp {Total capacitance: [0-9.e-]*?-?([0-9.e]+)\s*$} [lindex [regexp -all -inline -line {^ Total capacitance:.*$} $text] 0] -> load]} {
    utl::error FLW 130 "no load for [get_full_name $net]"
  }
  foreach {limit size} $tree_size_steps {
    set rank [dict get {sg13g2_buf_1 1 sg13g2_buf_2 2 sg13g2_buf_4 4 sg13g2_buf_8 8 sg13g2_buf_16 16} $master]
    set new_rank [dict get {sg13g2_buf_8 8 sg13g2_buf_16 16} $size]
    if {$load >= $limit && $new_rank > $rank} {
      replace_cell [get_cells [$inst getName]] $size
      incr sized
      break
    }
  }
}
utl::info FLW 131 "$sized clock buffers sized up by load"
estimate_parasitics -placement
