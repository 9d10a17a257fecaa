# The upper SRAM of port 3 mirrored, so its pins face away from the channel
set sram [$block findInst {g_port\[3\].u_store.u_sram_hi.u_macro}]
$sram setPlacementStatus PLACED
$sram setOrient MX
