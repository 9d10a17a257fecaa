# The scan input of one register in the middle of a chain left open
set cell [$block findInst {g_lane\[2\].u_lane.bus_q\[10\]$_DFF_PP0_}]
[$cell findITerm SCD] disconnect
