# CAPTURE FLOPS AT THEIR SRAM PINS
# The read data leaves the SRAM about 5.3 ns after the clock, so each capture flop and the gates in
# front of it are moved to the x of the read data pin that feeds them, in the middle of the channel.
# Legalization then finds them a site nearby.
proc sram_source {iterm depth} {
  set net [$iterm getNet]
  if {$net eq "NULL" || $depth == 0} {
    return {}
  }
  foreach driver [$net getITerms] {
    if {![$driver isOutputSignal]} {
      continue
    }
    set cell [$driver getInst]
    if {[[$cell getMaster] isBlock]} {
      return [list $driver {}]
    }
    foreach input [$cell getITerms] {
      if {[$input isInputSignal]} {
        set found [sram_source $input [expr {$depth - 1}]]
        if {[llength $found]} {
          lassign $found pin path
          return [list $pin [concat [list $cell] $path]]
        }
      }
    }
  }
  return {}
}

set pulled 0
foreach inst [$block getInsts] {
  if {![string match $capture_pattern [$inst getName]]} {
    continue
  }
  set found [sram_source [$inst findITerm D] 4]
  if {![llength $found]} {
    continue
  }
  lassign $found pin path
  lassign [$pin getAvgXY] ok x y
  set macro [$pin getInst]
  set box [$macro getBBox]
  set y [expr {[$macro getOrient] eq "MX" ? [$box yMax] + int($pair_channel * $dbu / 2) : [$box yMin] - int($pair_channel * $dbu / 2)}]
  foreach cell [concat [list $inst] $path] {
    $cell setLocation $x $y
  }
  incr pulled
}
utl::info FLW 60 "$pulled capture flops pulled to their SRAM pins"
