# A 100 um TopMetal1 wire on a link output net
set wire [odb::dbWire_create [[$block findBTerm {link0_word[0]}] getNet]]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [$tech findLayer TopMetal1] ROUTED
$encoder addPoint [expr {1400 * $dbu}] [expr {1000 * $dbu}]
$encoder addPoint [expr {1400 * $dbu}] [expr {1100 * $dbu}]
$encoder end
