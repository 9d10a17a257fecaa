# A register moved to 1 um above the upper SRAM of port 2, inside its halo
set sram [$block findInst {g_port\[2\].u_store.u_sram_hi.u_macro}]
set cell [$block findInst {g_port\[2\].u_store.write_data_q\[0\]$_DFF_PP0_}]
set box [$sram getBBox]
$cell setLocation [expr {[$box xMin] + 100 * $dbu}] [expr {[$box yMax] + $dbu}]
