# A flop of the late skew group taken out of the middle of its run and put after an early flop of
# another part of the core, with no lockup latch: the step into it goes to a clock about 0.4 ns later.
proc fault_scan_driver {inst} {
  set net [[$inst findITerm SCD] getNet]
  if {$net eq "NULL"} {
    return NULL
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "Q" && [[$iterm getInst] getMaster] eq [$inst getMaster]} {
      return [$iterm getInst]
    }
  }
  return NULL
}
proc fault_scan_load {inst} {
  set net [[$inst findITerm Q] getNet]
  if {$net eq "NULL"} {
    return NULL
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      return [$iterm getInst]
    }
  }
  return NULL
}
set group_pattern [lindex $scan_groups 1]
set late NULL
set early NULL
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $scan_flop} {
    continue
  }
  set before [fault_scan_driver $inst]
  set after [fault_scan_load $inst]
  if {$before eq "NULL" || $after eq "NULL"} {
    continue
  }
  if {$late eq "NULL" && [string match $group_pattern [$inst getName]] && [string match $group_pattern [$before getName]]
      && [string match $group_pattern [$after getName]]} {
    set late $inst
    set late_before $before
    set late_after $after
  } elseif {$early eq "NULL" && [string match {g_lane*} [$inst getName]] && [string match {g_lane*} [$after getName]]} {
    set early $inst
    set early_after $after
  }
}
if {$late eq "NULL" || $early eq "NULL"} {
  error "no group flop inside a run or no lane flop to plant the late step at"
}
[$late_after findITerm SCD] disconnect
[$late_after findITerm SCD] connect [[$late_before findITerm Q] getNet]
[$late findITerm SCD] disconnect
[$late findITerm SCD] connect [[$early findITerm Q] getNet]
[$early_after findITerm SCD] disconnect
[$early_after findITerm SCD] connect [[$late findITerm Q] getNet]
puts "fault: [$late getName] moved after [$early getName]"
