# A 100 um TopMetal1 wire on a link output net, in place of its routed wire where it has one
set net [[$block findBTerm {link0_word[0]}] getNet]
if {[$net getWire] ne "NULL"} {
  odb::dbWire_destroy [$net getWire]
}
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [$tech findLayer TopMetal1] ROUTED
$encoder addPoint [expr {1400 * $dbu}] [expr {1000 * $dbu}]
$encoder addPoint [expr {1400 * $dbu}] [expr {1100 * $dbu}]
$encoder end
