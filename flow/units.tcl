# UNITS
# Synthesis flattens the netlist, so only registers keep their unit's name, and a logic cell joins
# the unit that most of its neighbours belong to. Returns a dict from instance to unit.
proc unit_of {name} {
  if {[regexp {^(u_[a-z_]+|g_[a-z_]+\[[0-9]+\])\.} [string map {\\ {}} $name] -> unit]} {
    return $unit
  }
  return ""
}

proc unit_members {block} {
  set units [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set unit [unit_of [$inst getName]]
    if {$unit ne ""} {
      dict set units $inst $unit
    }
  }
  for {set pass 0} {$pass < 8} {incr pass} {
    set joined [dict create]
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] || [dict exists $units $inst]} continue
      set votes [dict create]
      foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 32} continue
        foreach other [$net getITerms] {
          if {[dict exists $units [$other getInst]]} {
            dict incr votes [dict get $units [$other getInst]]
          }
        }
      }
      if {[dict size $votes]} {
        dict set joined $inst [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
      }
    }
    set units [dict merge $units $joined]
  }
  return $units
}
