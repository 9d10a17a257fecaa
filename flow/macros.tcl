# SRAM PAIRS
# Each port has a face-to-face pair: the hi macro upright above, the lo macro mirrored below, so that the
# pins of both (on the master's south edge) face the channel between them.
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set sram [$db findMaster $sram_master]
set sram_width [expr {double([$sram getWidth]) / $dbu}]
set sram_height [expr {double([$sram getHeight]) / $dbu}]
set pair_height [expr {2 * $sram_height + $pair_channel}]

set pairs {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  if {![regexp "^$sram_pattern\$" [$inst getName] -> port half]} {
    utl::error FLW 20 "[$inst getName] is no SRAM of a port store"
  }
  dict set pairs $port $half $inst
}
set ports [lsort -integer [dict keys $pairs]]

# One column along the west edge if it fits, else as many columns as the height needs.
set column_height [expr {[llength $ports] * $pair_height + ([llength $ports] - 1) * $pair_gap}]
set columns [expr {int(ceil($column_height / ($core_height - 2 * $pair_gap)))}]
set per_column [expr {int(ceil(double([llength $ports]) / $columns))}]
set slot [expr {$core_height / $per_column}]
utl::info FLW 21 [format "%d SRAM pairs in %d column(s), slot %.1f um for a pair of %.1f um" \
  [llength $ports] $columns $slot $pair_height]
if {$slot < $pair_height + $pair_gap} {
  utl::error FLW 22 "the core is too short for the SRAM pairs"
}

proc snap {value grid} {
  expr {$grid * round($value / $grid)}
}

# The first pair stands on the bottom of the core and the last under its top, and the height to spare
# is shared out between the pairs, so that each aligner finds room in the gaps beside its pair, between
# its FIFO in the west strip and its channel.
proc row_down {value} {
  expr {$::core_y0 + $::row_height * floor(($value - $::core_y0) / $::row_height + 1e-6)}
}
set hi_step [snap [expr {$sram_height + $pair_channel}] $row_height]
set pair_span [expr {$hi_step + $sram_height}]
set gap_step [expr {$per_column > 1 ? ($core_height - $per_column * $pair_span) / ($per_column - 1) : 0.0}]
set pair_bottom {}
for {set row 0} {$row < $per_column} {incr row} {
  dict set pair_bottom $row [row_down [expr {$core_y0 + $row * ($pair_span + $gap_step)}]]
}
set pair_centre {}
foreach port $ports {
  set column [expr {$port / $per_column}]
  set row [expr {$port % $per_column}]
  set x [snap [expr {$core_x0 + $west_strip + $column * ($sram_width + $west_strip)}] $site_width]
  set y_low [dict get $pair_bottom $row]
  set y_high [expr {$y_low + $hi_step}]
  place_macro -macro_name [[dict get $pairs $port lo] getName] -location [list $x $y_low] -orientation MX
  place_macro -macro_name [[dict get $pairs $port hi] getName] -location [list $x $y_high] -orientation R0
  dict set pair_centre $port [expr {($y_low + $sram_height + $y_high) / 2}]
  dict set pair_box $port [list $x $y_low [expr {$x + $sram_width}] [expr {$y_high + $sram_height}]]
  dict set channel_box $port [list $x [expr {$y_low + $sram_height}] [expr {$x + $sram_width}] $y_high]
}

# GAPS BETWEEN PAIRS
# A narrow gap would hold cells whose wires can leave only at its two ends, so it is blocked. A wider
# one is open to cells only at its west end, beside the west strip, for the aligners. Left open along
# its whole length it took lane and framer logic in at its east mouth, and global routing overflowed
# there. The legalizer treats a partial blockage as a full one, so the rest is blocked outright.
set stacked [lsort -real -index 1 [dict values $pair_box]]
set edges [list [list - - - $core_y0]]
lappend edges {*}$stacked [list - [expr {$core_y0 + $core_height}] - -]
lassign [lindex $stacked 0] left - right
for {set i 1} {$i < [llength $edges]} {incr i} {
  set below [lindex $edges $i-1 3]
  set above [lindex $edges $i 1]
  if {$above - $below > 0.0 && $above - $below < 2 * $pair_gap + 1e-6} {
    odb::dbBlockage_create $block {*}[lmap value [list $left $below $right $above] { expr {int(round($value * $dbu))} }]
  } elseif {$above - $below > 0.0 && $left + $pair_gap_open < $right} {
    odb::dbBlockage_create $block {*}[lmap value [list [expr {$left + $pair_gap_open}] $below $right $above] { expr {int(round($value * $dbu))} }]
  }
}

cut_rows -halo_width_x $macro_halo_x -halo_width_y $macro_halo

# STORE REGISTERS IN THEIR CHANNEL
# The write, address and capture registers of each store are held in a region over their channel, so
# that the SRAM read data reaches the capture flops over a short wire. Other cells may share it.
dict for {port box} $channel_box {
  lassign $box left bottom right top
  set region [odb::dbRegion_create $block "store_channel_$port"]
  $region setRegionType INCLUSIVE
  set row_bottom [expr {$core_y0 + $row_height * ceil(($bottom + $macro_halo - $core_y0) / $row_height)}]
  set row_top [expr {$core_y0 + $row_height * floor(($top - $macro_halo - $core_y0) / $row_height)}]
  odb::dbBox_create $region {*}[lmap value [list $left $row_bottom $right $row_top] { expr {int(round($value * $dbu))} }]
  set group [odb::dbGroup_create $region "store_channel_$port"]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [regexp "^g_port\\\\?\\\[$port\\\\?\\\]\\.u_store\\." [$inst getName]]} {
      $group addInst $inst
    }
  }
  utl::info FLW 23 "[llength [$group getInsts]] cells of store $port held over its channel"
}

# WINDOW IN THE STORE COLUMN
# The window registers are held in the store column east of the SRAMs, where the capture data leaves
# the channels and the quarter bus runs to the lanes. Left free, the placer split them between the
# west strip and the open band, and the capture paths wound in and out of the channels.
set window_left [expr {$core_x0 + $west_strip + $sram_width + $macro_halo}]
set region [odb::dbRegion_create $block window_column]
$region setRegionType INCLUSIVE
odb::dbBox_create $region {*}[lmap value [list $window_left $core_y0 [expr {$window_left + $store_width}] \
  [expr {$core_y0 + $core_height}]] { expr {int(round($value * $dbu))} }]
set group [odb::dbGroup_create $region window_column]
foreach inst [$block getInsts] {
  if {[string match {u_window.*} [$inst getName]]} {
    $group addInst $inst
  }
}
utl::info FLW 24 "[llength [$group getInsts]] window registers held in the store column"
