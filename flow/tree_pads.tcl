# PADDING BUFFERS OF THE FREE TREE
# The evened tree delays its early branches with buffers that each drive one cell beside them. Those
# ahead of every clock gate switch in every cycle, idle or not, so each takes the smallest buffer that
# keeps the arrival at the output of the cell it drives within pad_tolerance of what it was, and the
# edge at that cell's input under pad_max_slew (late rising arrival and slew at the slow corner).

proc pad_gated {inst} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set iterm [$inst findITerm A]
    if {$iterm eq "NULL"} {
      set iterm [$inst findITerm CLK]
    }
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      return 0
    }
    set driver ""
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    if {[string match *lgcp* [[$driver getMaster] getName]]} {
      return 1
    }
    set inst $driver
  }
  return 0
}

# The pin whose arrival judges a padding buffer: the output of the cell it drives, else that cell's pin
proc pad_probe {load_iterm} {
  set load [$load_iterm getInst]
  foreach iterm [$load getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [get_pins "[$load getName]/[[$iterm getMTerm] getName]"]
    }
  }
  return [get_pins "[$load getName]/[[$load_iterm getMTerm] getName]"]
}

set pad_sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set pads_resized 0
set pads_kept 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set rank [lsearch -exact $pad_sizes $master]
  if {$rank <= 0} {
    continue
  }
  set out [$inst findITerm X]
  if {$out eq "NULL" || [$out getNet] eq "NULL" || [[$out getNet] getSigType] ne "CLOCK"} {
    continue
  }
  set loads {}
  foreach iterm [[$out getNet] getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1 || [llength [[$out getNet] getBTerms]] > 0} {
    continue
  }
  lassign [$inst getLocation] x0 y0
  lassign [[[lindex $loads 0] getInst] getLocation] x1 y1
  if {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu) > $pad_reach || [pad_gated $inst]} {
    continue
  }
  set cell [get_cells [$inst getName]]
  set probe [pad_probe [lindex $loads 0]]
  set load_pin [get_pins "[[[lindex $loads 0] getInst] getName]/[[[lindex $loads 0] getMTerm] getName]"]
  set before [get_property $probe arrival_max_rise]
  set chosen $master
  foreach size [lrange $pad_sizes 0 [expr {$rank - 1}]] {
    replace_cell $cell $size
    if {abs([get_property $probe arrival_max_rise] - $before) <= $pad_tolerance
        && [get_property $load_pin slew_max_rise] <= $pad_max_slew} {
      set chosen $size
      break
    }
  }
  replace_cell $cell $chosen
  if {$chosen ne $master} {
    incr pads_resized
  } else {
    incr pads_kept
  }
}
utl::info FLW 151 "$pads_resized padding buffers of the free tree made smaller, $pads_kept kept their size"
