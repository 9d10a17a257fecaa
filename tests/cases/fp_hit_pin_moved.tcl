# One bit of receiver 2 placed on the west edge beside the SRAM pair of port 4
set sram [$block findInst {g_port\[4\].u_store.u_sram_lo.u_macro}]
set y [expr {double([[$sram getBBox] yMin]) / $dbu + 5.0}]
place_pin -pin_name {hit2_word[5]} -layer $pin_layer_west_east -location [list 0 $y] -force_to_die_boundary
