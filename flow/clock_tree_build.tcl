# DESIGNED CLOCK TREE FOR clk_core
# The stock tree builder splits every net in two at each level, so a register sits ten or eleven
# buffers deep. This step takes the stock tree off the core clock and builds it again with up to
# seven loads a buffer: first under each clock gate, nested gates first, then from the root clock
# multiplexer to the gates and the free registers. A gate with a deep subtree joins the free tree
# as many levels up as its subtree is deep, so that it gets the clock earlier. The clock trees of
# rx_clk and pclk and the nets into the SRAM clock pins are left as built.

set tree_fanout 7                     ;# loads a tree buffer drives, one under the flow's fanout limit
set tree_leaf_span 100.0              ;# um, largest half-perimeter of a register cluster
set tree_leaf_buffer sg13g2_buf_8
set tree_buffer sg13g2_buf_16
set tree_gate_pattern *lgcp*
set tree_wire_cap 1.8e-4              ;# pF/um, clock wires at the slow corner
set tree_cap_limit {sg13g2_buf_8 0.10 sg13g2_buf_16 0.30 driver 0.04}  ;# pF a net may carry
set tree_pin_cap {sg13g2_buf_8 0.008 sg13g2_buf_16 0.016 other 0.004}

proc tree_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc tree_is_buffer {inst} {
  string match sg13g2_buf_* [[$inst getMaster] getName]
}

proc tree_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}

proc tree_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Loads under a net through the buffers that the stock tree put there, and those buffers
proc tree_loads {net} {
  set loads {}
  set buffers {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[tree_is_buffer $inst] && [string match clkbuf_* [$inst getName]]} {
        lappend buffers $inst
        set out [[tree_output $inst] getNet]
        if {$out ne "NULL"} {
          lappend nets $out
        }
      } else {
        lappend loads $iterm
      }
    }
  }
  list $loads $buffers
}

proc tree_point {iterm} {
  set box [[$iterm getInst] getBBox]
  if {[[[$iterm getInst] getMaster] isBlock]} {
    # A macro's clock pin: the centre of the pin's shapes
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        set x [expr {[$box xMin] + ([$shape xMin] + [$shape xMax]) / 2}]
        set y [expr {[$box yMin] + ([$shape yMin] + [$shape yMax]) / 2}]
        return [list $x $y]
      }
    }
  }
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Load of a net from (x, y) to the nodes {iterm x y cap}: their pins and a wire estimated as three
# quarters of the star from that point, and no less than the half-perimeter.
proc tree_load {nodes x y} {
  global tree_wire_cap dbu
  set star 0.0
  set pins 0.0
  set xs [list $x]
  set ys [list $y]
  foreach node $nodes {
    lassign $node iterm nx ny cap
    set star [expr {$star + abs($nx - $x) + abs($ny - $y)}]
    set pins [expr {$pins + $cap}]
    lappend xs $nx
    lappend ys $ny
  }
  set hpwl [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  expr {$pins + max(0.75 * $star, $hpwl) / $dbu * $tree_wire_cap}
}

# Splits the nodes {iterm x y cap} into groups of at most $size, each cut along the longer side of the
# box at the share of nodes that its groups take, until each group is small enough, no wider than the
# span (registers only) and its net from the centre carries no more than the limit.
proc tree_groups {nodes size span limit} {
  set count [llength $nodes]
  set xs [lmap node $nodes { lindex $node 1 }]
  set ys [lmap node $nodes { lindex $node 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  lassign [tree_centre $nodes] cx cy
  if {$count <= $size && ($span <= 0 || $width + $height <= $span) && [tree_load $nodes $cx $cy] <= $limit} {
    return [list $nodes]
  }
  if {$count == 1} {
    return [list $nodes]
  }
  set groups [expr {max(2, ($count + $size - 1) / $size)}]
  set left_groups [expr {$groups / 2}]
  set left_count [expr {max(1, min($count - 1, round(double($count) * $left_groups / $groups)))}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $nodes]
  concat [tree_groups [lrange $sorted 0 [expr {$left_count - 1}]] $size $span $limit] \
    [tree_groups [lrange $sorted $left_count end] $size $span $limit]
}

set tree_count 0
proc tree_buffer_at {master x y} {
  global tree_count block
  incr tree_count
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] tree_buf_$tree_count]
  set net [odb::dbNet_create $block tree_net_$tree_count]
  $net setSigType CLOCK
  set cell_master [$inst getMaster]
  $inst setLocation [expr {$x - [$cell_master getWidth] / 2}] [expr {$y - [$cell_master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  [tree_output $inst] connect $net
  return $inst
}

proc tree_centre {nodes} {
  set x 0
  set y 0
  foreach node $nodes {
    incr x [lindex $node 1]
    incr y [lindex $node 2]
  }
  list [expr {$x / [llength $nodes]}] [expr {$y / [llength $nodes]}]
}

# Connects the node {iterm x y} to the output net of a tree buffer
proc tree_attach {node inst} {
  set iterm [lindex $node 0]
  $iterm connect [[tree_output $inst] getNet]
}

# Builds the tree under one net. Each load has a height: 0 for a register or macro pin, the depth of
# its own tree for a gate. The tree grows level by level until its top nodes are few and near enough
# for the net's own driver, or one buffer is left. Returns the depth of the built tree in buffers.
proc tree_build {net loads heights} {
  global tree_fanout tree_leaf_span tree_leaf_buffer tree_buffer dbu tree_cap_limit tree_pin_cap
  set pool {}
  foreach iterm $loads height $heights {
    lassign [tree_point $iterm] x y
    dict lappend pool $height [list $iterm $x $y [dict get $tree_pin_cap other]]
    $iterm disconnect
  }
  lassign [tree_point [tree_driver $net]] dx dy
  set top [tcl::mathfunc::max {*}[dict keys $pool]]
  set level 0
  set carried {}
  while {1} {
    set nodes [concat $carried [expr {[dict exists $pool $level] ? [dict get $pool $level] : {}}]]
    set carried {}
    if {$level >= $top && ([llength $nodes] == 1 || ([llength $nodes] <= $tree_fanout
        && [tree_load $nodes $dx $dy] <= [dict get $tree_cap_limit driver]))} {
      break
    }
    if {[llength $nodes] == 0} {
      incr level
      continue
    }
    set master [expr {$level == 0 ? $tree_leaf_buffer : $tree_buffer}]
    set span [expr {$level == 0 ? $tree_leaf_span * $dbu : 0}]
    set groups [tree_groups $nodes $tree_fanout $span [dict get $tree_cap_limit $master]]
    if {$level >= $top && [llength $groups] == [llength $nodes]} {
      # No two top nodes fit under one buffer by the limit: they are grouped by count alone.
      set groups [tree_groups $nodes $tree_fanout 0 1e9]
    }
    foreach group $groups {
      if {[llength $group] == 1} {
        lappend carried [lindex $group 0]
        continue
      }
      lassign [tree_centre $group] x y
      set inst [tree_buffer_at $master $x $y]
      foreach node $group {
        tree_attach $node $inst
      }
      lappend carried [list [tree_input_iterm $inst] $x $y [dict get $tree_pin_cap $master]]
    }
    incr level
  }
  # A far single top node gets a buffer beside the driver, which drives the wire to it.
  if {[llength $nodes] == 1 && [tree_load $nodes $dx $dy] > [dict get $tree_cap_limit driver]} {
    set inst [tree_buffer_at $tree_buffer $dx $dy]
    tree_attach [lindex $nodes 0] $inst
    set nodes [list [list [tree_input_iterm $inst] $dx $dy 0]]
    incr level
  }
  foreach node $nodes {
    [lindex $node 0] connect $net
  }
  return $level
}

proc tree_input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
}

# THE CORE CLOCK'S GATES
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set root_net [[[$block findInst u_core_clock_mux.u_cell] findITerm X] getNet]

# Gates under the root, nested gates included, and the loads of each through the stock buffers
set gate_loads {}
set removed {}
set pending [list $root_net]
while {[llength $pending]} {
  set pending [lassign $pending net]
  lassign [tree_loads $net] loads buffers
  lappend removed {*}$buffers
  dict set gate_loads [$net getName] $loads
  foreach iterm $loads {
    set inst [$iterm getInst]
    if {[string match $tree_gate_pattern [[$inst getMaster] getName]]} {
      lappend pending [[tree_output $inst] getNet]
    }
  }
}

# Nets that feed only macro clock pins keep their stock tree.
set kept {}
dict for {name loads} $gate_loads {
  set macros 1
  foreach iterm $loads {
    if {![[[$iterm getInst] getMaster] isBlock]} {
      set macros 0
    }
  }
  if {$macros} {
    dict unset gate_loads $name
    lappend kept $name
  }
}

# The stock buffers go, with the nets that they drive, except on the kept nets.
set keep_buffers {}
foreach name $kept {
  lassign [tree_loads [$block findNet $name]] loads buffers
  lappend keep_buffers {*}$buffers
}
set taken 0
foreach inst $removed {
  if {[lsearch -exact $keep_buffers $inst] >= 0} {
    continue
  }
  set out [[tree_output $inst] getNet]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ne "POWER" && [[$iterm getNet] getSigType] ne "GROUND"} {
      $iterm disconnect
    }
  }
  odb::dbInst_destroy $inst
  if {$out ne "NULL" && [llength [$out getITerms]] == 0 && [llength [$out getBTerms]] == 0} {
    odb::dbNet_destroy $out
  }
  incr taken
}
utl::info FLW 120 "$taken stock buffers taken off clk_core, [llength $kept] nets to macro clock pins kept"

# Trees under the gates, innermost first, then the root
set depth {}
set built 0
while {[dict size $gate_loads]} {
  set progress 0
  dict for {name loads} $gate_loads {
    set ready 1
    set heights {}
    foreach iterm $loads {
      set inst [$iterm getInst]
      if {[string match $tree_gate_pattern [[$inst getMaster] getName]]} {
        set gate_net [[tree_output $inst] getName]
        if {[dict exists $gate_loads $gate_net]} {
          set ready 0
          break
        }
        lappend heights [expr {1 + ([dict exists $depth $gate_net] ? [dict get $depth $gate_net] : 0)}]
      } else {
        lappend heights 0
      }
    }
    if {!$ready} {
      continue
    }
    dict set depth $name [tree_build [$block findNet $name] $loads $heights]
    dict unset gate_loads $name
    incr built
    set progress 1
  }
  if {!$progress} {
    utl::error FLW 121 "gates of clk_core form a loop"
  }
}
utl::info FLW 122 "$built clk_core trees built with $tree_count buffers, root depth [dict get $depth [$root_net getName]]"
detailed_placement
